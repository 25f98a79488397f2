The metal fix: its stage on abt_top_spares' routed database
==========================================================

``abt_top_metal_eco`` is the STATUS write-one-to-clear and the metal
revision (interface description, sections Clearing the credit overflow and
Metal revision), made on the routed ``abt_top_spares`` of run 34 by
``make status-eco-layout`` (``eco/status_clear/layout.mk``,
``flow/metal_eco.tcl``). The stage was brought up over eleven runs in the
working checkout with the base check set aside (``STATUS_BASE_CHECK=off``),
then run again on the released base with the check in place.

The patch and its gates
-----------------------

``eco/status_clear/patch.v`` writes the change as logic between nets of the
base netlist, which ``connections.txt`` names by their driving pins;
``rtl.patch`` is the same change in the RTL. Synthesis onto a Liberty file of
the spare masters alone (``PATCH_SYNTH``) gave 24 gates: 11 INV, 6 NAND2,
3 OAI21, 2 AOI21, 1 NOR2 and 1 AO22 (as the 2:1 mux). Each went onto the
nearest free spare of its master:

======  =====  =====  =====  ===  ===  ===
Island  ring0  ring1  beat1  i23  i26  i09
======  =====  =====  =====  ===  ===  ===
Spares  6      7      4      3    3    1
======  =====  =====  =====  ===  ===  ===

The two ring node islands hold 13 of the 20 ring side gates; the other 7
come from three islands further out, which the 5 ns ring clock allows. The
core side's four gates are in ``beat1``. 508 spares are left, the 76 flops
among them.

What failed on the way
----------------------

- The first patch put an OR behind the response register's bit 24, on the
  snapshot's path, which the core period bounds across the crossing: the
  fix's own path report read -72.4 ps at SS. The patch now feeds the
  register's AO32 instead (a mux of the written bit and the CONTROL decode
  on its A pins, the capture's inverse on A1 by a rewire), and the path is
  untouched: +4,458.8 ps, the ring clock's.
- With every other net dont_touch, the router still moved the wires of 7
  nets (4 after the first fix), the ring clock's trunk among them. The
  stage now holds every net whose wire lies within 20 µm of a changed pin
  as a special net while the router works, its shapes copied as special
  shapes, and takes the copies away afterwards.
- With the held wires back, the check found 3 end-of-line violations on M2
  between two of the fix's nets. Routing the two again from scratch left
  the same three; in the third round the four held nets with wires within
  0.1 µm of them on M2 were routed as well, and the result was clean.

The run on the released base
----------------------------

``base.ok`` passed (``sha256sum --check`` of ``eco/status_clear/base.sha256``
against the rebuilt ``abt_top_spares``), and the same rule failed on a copy
of the sums with one digit changed (``the base differs from the released
abt_top_spares``).

====================================  ======================================
Instances, fill included              211,839 before and after: 0 added,
                                      removed, moved or resized
Nets routed again                     55 whose pins changed, and 4 neighbours
                                      (``_02953_ _02984_ _06579_ net8317``)
Nets with the same wires              24,741 of 24,775
Supply nets                           unchanged
Masks changed (GDS, every cell)       M1 to M7, V1 to V6; V7, M8, V8, M9 and
                                      every base layer unchanged
Detailed route check, wires back      0 violations
Paths through the fix's nets          setup +68.0 ps at SS (into
                                      ``credit_overflow``), hold +51.7 ps
                                      at FF
Flow's timing, whole top              +20.5 ps setup at SS, +6.6 ps hold at
                                      FF (the base: +20.6, +6.6)
Routed netlist against patched RTL    equivalent (proof of 4 s)
====================================  ======================================

The stage takes about 7 minutes on 8 threads, three rounds of detailed
routing of some 80 s each among them.
