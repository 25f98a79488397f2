# The ECO'd top with keep_all tied to 0, for the proof against release 1.1.
# Both registers of the bit give only QN, so their output nets are tied to 1
# and the registers themselves are left with nothing to drive.

source flow/open.tcl
source eco/keep_all/common.tcl

set db [ord::get_db]
foreach {net_name register} {
  eco_keep_all_ring_n u_ring_node.control_keep_all$_SDFFE_PP0P_
  eco_keep_all_core_n u_ring_node.u_keep_all_sync.q$_SDFF_PP0_
} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  [find_iterm $register/QN] disconnect
  set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] ${net_name}_tie]
  [$tie findITerm H] connect $net
  puts "tied $net_name to 1 in place of $register/QN"
}
write_db $::env(OUTPUT)
