# The patch's ports on abt_top_spares' routed netlist (eco/status_clear/patch.v)
#
# input NAME net PIN    the net on PIN
# input NAME tap PIN    that net or a copy of it behind buffers, whichever
#                       lies nearest the gates that take it
# output NAME pins PIN  these input pins move to the patch's output
# rewire NAME pins PIN  these input pins move to the net of the patch's
#                       input NAME, with no gate between
# output NAME loads PIN every load of the net on PIN moves to it
#
# The instances with synthesized names (_10967_ and so on) are those of the
# netlist that synthesis gives for release 1.2's RTL.

# Ring side: request decode
input take             tap  _10962_/Y
input is_counter       tap  _10966_/Y
input is_control       tap  _10972_/Y
input counter_start    net  _10967_/Y
input in_write         tap  _10973_/Y
input in_write_n       tap  u_ring_node.in_flit[40]$_DFF_P_/QN
input in_addr1_n       tap  u_ring_node.in_flit[33]$_DFF_P_/QN
input in_addr0         tap  _10971_/Y
input in_addr0_n       tap  u_ring_node.in_flit[32]$_DFF_P_/QN
input in_data0_n       tap  u_ring_node.in_flit[0]$_DFF_P_/QN

# Ring side: counter capture and the response register's old data
input capture          tap  _11199_/Y
input capture_n        tap  _12094_/Y
input select1_n        tap  u_ring_node.counter_select[1]$_DFF_P_/QN
input select0_n        tap  u_ring_node.counter_select[0]$_DFF_P_/QN
input error_d          net  u_ring_node.response_flit[42]$_DFF_P_/D
input write_d          net  u_ring_node.response_flit[40]$_DFF_P_/D
input addr0_d          net  u_ring_node.response_flit[32]$_DFF_P_/D
input in_data24         tap  _12031_/Y

# Core side: the snapshot load, the select and the sticky bit
input snapshot_load    tap  _11202_/Y
input select1          tap  _12160_/Y
input select0          tap  _12158_/Y
input overflow         tap  _12171_/Y
input overflow_n       tap  u_score_in.credit_overflow$_SDFF_PP0_/QN

# The counter start reaches the select's clock gate, the pending flag and the
# local answer.
output counter_start_new loads _10967_/Y
output select0_d_new   pins u_ring_node.counter_select[0]$_DFF_P_/D
output error_d_new     pins u_ring_node.response_flit[42]$_DFF_P_/D
output write_d_new     pins u_ring_node.response_flit[40]$_DFF_P_/D
output addr0_d_new     pins u_ring_node.response_flit[32]$_DFF_P_/D
# Bit 24 of the response register: (A1 & A2 & A3) | (B1 & B2) of its AO32,
# with the capture on B1 and the snapshot's bit on B2. A1 takes the capture's
# inverse in place of a write without capture.
rewire capture_n       pins _12143_/A1
output data24_value    pins _12143_/A2 _12143_/A3

# The sticky bit's own term in its next value
output overflow_kept   pins _12464_/B2
