# Change list of the keep_all ECO on release 1.1's routed abt_top
#
# Each line is one of
#   cell INSTANCE CELL beside INSTANCE   a new instance, placed next to another
#   cell INSTANCE CELL at X Y            a new instance, placed near a point (um)
#   pin  INSTANCE/PIN NET                connects a pin; a net named eco_* is new,
#                                        and INSTANCE/PIN in place of NET names
#                                        the net on that pin
#   move INSTANCE/PIN NET                takes a pin off its net and puts it on NET
#   take OUTPUT INPUT REGISTER/PIN       INPUT joins the register output's net
#                                        where its scan path branches off, below
#                                        any buffers that carry both, and OUTPUT
#                                        drives the other loads there
# Net names are those of release 1.1's routed netlist. The registers take the
# names that synthesis gives them in the new RTL, so that the proofs pair them.
#
# Release 1.1 nets used below
#   net7842                  ring reset, synchronized, high when running
#   _08086_                  CONTROL addressed and answered locally
#   _07656_ / _02946_        the flit's write bit / its inverse
#   _07550_                  the flit's data bit 1
#   _07676_                  CONTROL addressed
#   _07684_                  no counter response is being captured
#   _07687_                  D of response_flit[1]
#   net8032                  core reset, synchronized, high in reset
#   clknet_leaf_1_ring_clk   ring clock leaf of control_hold
#   clknet_leaf_37_clk       free-running core clock leaf of the mask store's
#                            ready_q, beside the keep register
#   net56 / net1026          scan enables of control_hold and ready_q
#   _03133_ / _03138_        QN of control_hold and of ready_q, which go on to
#                            the next flop of chains 68 and 67

# CONTROL[1] register beside CONTROL[0], with the same write and reset terms
cell u_ring_node.control_keep_all$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R beside u_ring_node.control_hold$_SDFFE_PP0P_
cell eco_keep_all_kept AOI21x1_ASAP7_75t_R beside u_ring_node.control_hold$_SDFFE_PP0P_
cell eco_keep_all_written AND2x2_ASAP7_75t_R beside u_ring_node.control_hold$_SDFFE_PP0P_
cell eco_keep_all_next AO32x1_ASAP7_75t_R beside u_ring_node.control_hold$_SDFFE_PP0P_
pin u_ring_node.control_keep_all$_SDFFE_PP0P_/CLK clknet_leaf_1_ring_clk
pin u_ring_node.control_keep_all$_SDFFE_PP0P_/SE net56
pin u_ring_node.control_keep_all$_SDFFE_PP0P_/D eco_keep_all_next_out
pin u_ring_node.control_keep_all$_SDFFE_PP0P_/QN eco_keep_all_ring_n
pin eco_keep_all_kept/A1 _07656_
pin eco_keep_all_kept/A2 _08086_
pin eco_keep_all_kept/B eco_keep_all_ring_n
pin eco_keep_all_kept/Y eco_keep_all_kept_out
pin eco_keep_all_written/A _07550_
pin eco_keep_all_written/B _07656_
pin eco_keep_all_written/Y eco_keep_all_written_out
pin eco_keep_all_next/A1 net7842
pin eco_keep_all_next/A2 _08086_
pin eco_keep_all_next/A3 eco_keep_all_written_out
pin eco_keep_all_next/B1 net7842
pin eco_keep_all_next/B2 eco_keep_all_kept_out
pin eco_keep_all_next/Y eco_keep_all_next_out

# Chain 68 runs from control_hold through control_keep_all
pin u_ring_node.control_keep_all$_SDFFE_PP0P_/SI _03133_
move u_ring_node.in_flit[20]$_DFF_P_/SI eco_keep_all_ring_n

# Read of CONTROL[1], ORed into bit 1 of the response
cell eco_keep_all_read_enable NAND3x1_ASAP7_75t_R beside u_ring_node.response_flit[1]$_DFF_P_
cell eco_keep_all_read NOR2x1_ASAP7_75t_R beside u_ring_node.response_flit[1]$_DFF_P_
cell eco_keep_all_response OR2x2_ASAP7_75t_R beside u_ring_node.response_flit[1]$_DFF_P_
pin eco_keep_all_read_enable/A _07684_
pin eco_keep_all_read_enable/B _02946_
pin eco_keep_all_read_enable/C _07676_
pin eco_keep_all_read_enable/Y eco_keep_all_read_enable_n
pin eco_keep_all_read/A eco_keep_all_read_enable_n
pin eco_keep_all_read/B eco_keep_all_ring_n
pin eco_keep_all_read/Y eco_keep_all_read_out
move u_ring_node.response_flit[1]$_DFF_P_/D eco_keep_all_response_out
pin eco_keep_all_response/A _07687_
pin eco_keep_all_response/B eco_keep_all_read_out
pin eco_keep_all_response/Y eco_keep_all_response_out

# Crossing to the core, repeated along the channel between the tile rows
# and up the hub's west side, as the hold bit's wire runs
cell eco_keep_all_crossing_0 BUFx4_ASAP7_75t_R at 36 118.5
pin eco_keep_all_crossing_0/A eco_keep_all_ring_n
pin eco_keep_all_crossing_0/Y eco_keep_all_crossing_0_out
cell eco_keep_all_crossing_1 BUFx4_ASAP7_75t_R at 72 118.5
pin eco_keep_all_crossing_1/A eco_keep_all_crossing_0_out
pin eco_keep_all_crossing_1/Y eco_keep_all_crossing_1_out
cell eco_keep_all_crossing_2 BUFx4_ASAP7_75t_R at 108 118.5
pin eco_keep_all_crossing_2/A eco_keep_all_crossing_1_out
pin eco_keep_all_crossing_2/Y eco_keep_all_crossing_2_out
cell eco_keep_all_crossing_3 BUFx4_ASAP7_75t_R at 144 118.5
pin eco_keep_all_crossing_3/A eco_keep_all_crossing_2_out
pin eco_keep_all_crossing_3/Y eco_keep_all_crossing_3_out
cell eco_keep_all_crossing_4 BUFx4_ASAP7_75t_R at 180 118.5
pin eco_keep_all_crossing_4/A eco_keep_all_crossing_3_out
pin eco_keep_all_crossing_4/Y eco_keep_all_crossing_4_out
cell eco_keep_all_crossing_5 BUFx4_ASAP7_75t_R at 216 118.5
pin eco_keep_all_crossing_5/A eco_keep_all_crossing_4_out
pin eco_keep_all_crossing_5/Y eco_keep_all_crossing_5_out
cell eco_keep_all_crossing_6 BUFx4_ASAP7_75t_R at 252 118.5
pin eco_keep_all_crossing_6/A eco_keep_all_crossing_5_out
pin eco_keep_all_crossing_6/Y eco_keep_all_crossing_6_out
cell eco_keep_all_crossing_7 BUFx4_ASAP7_75t_R at 281 121
pin eco_keep_all_crossing_7/A eco_keep_all_crossing_6_out
pin eco_keep_all_crossing_7/Y eco_keep_all_crossing_7_out
cell eco_keep_all_crossing_8 BUFx4_ASAP7_75t_R at 282 142
pin eco_keep_all_crossing_8/A eco_keep_all_crossing_7_out
pin eco_keep_all_crossing_8/Y eco_keep_all_crossing_8_out

# Synchronizer, next to the keep register, reset to 0 by the core reset. Its
# second stage drives the 32 keep gates itself, since a buffer there cost the
# farthest lane 60 ps at SS.
cell u_ring_node.u_keep_all_sync.meta$_SDFF_PP0_ SDFHx1_ASAP7_75t_R beside u_mask_store.ready_q$_SDFF_PP0_
cell u_ring_node.u_keep_all_sync.q$_SDFF_PP0_ SDFHx4_ASAP7_75t_R beside u_mask_store.ready_q$_SDFF_PP0_
cell eco_keep_all_meta_next NOR2x1_ASAP7_75t_R beside u_mask_store.ready_q$_SDFF_PP0_
cell eco_keep_all_q_next NOR2x1_ASAP7_75t_R beside u_mask_store.ready_q$_SDFF_PP0_
pin eco_keep_all_meta_next/A net8032
pin eco_keep_all_meta_next/B eco_keep_all_crossing_8_out
pin eco_keep_all_meta_next/Y eco_keep_all_meta_next_out
pin u_ring_node.u_keep_all_sync.meta$_SDFF_PP0_/CLK clknet_leaf_37_clk
pin u_ring_node.u_keep_all_sync.meta$_SDFF_PP0_/SE net1026
pin u_ring_node.u_keep_all_sync.meta$_SDFF_PP0_/D eco_keep_all_meta_next_out
pin u_ring_node.u_keep_all_sync.meta$_SDFF_PP0_/QN eco_keep_all_meta_n
pin eco_keep_all_q_next/A net8032
pin eco_keep_all_q_next/B eco_keep_all_meta_n
pin eco_keep_all_q_next/Y eco_keep_all_q_next_out
pin u_ring_node.u_keep_all_sync.q$_SDFF_PP0_/CLK clknet_leaf_37_clk
pin u_ring_node.u_keep_all_sync.q$_SDFF_PP0_/SE net1026
pin u_ring_node.u_keep_all_sync.q$_SDFF_PP0_/D eco_keep_all_q_next_out
pin u_ring_node.u_keep_all_sync.q$_SDFF_PP0_/QN eco_keep_all_core_n

# Chain 67 runs from ready_q through both synchronizer stages
pin u_ring_node.u_keep_all_sync.meta$_SDFF_PP0_/SI _03138_
pin u_ring_node.u_keep_all_sync.q$_SDFF_PP0_/SI eco_keep_all_meta_n
move u_mask_store.hit_second_q$_SDFF_PP0_/SI eco_keep_all_core_n

# Keep gates, one a lane after the keep register. With both inputs inverted,
# each gate drives ~(keep | keep_all) where the register's QN drove ~keep,
# and the scan path stays off it.
cell eco_keep_all_lane_0 AND2x2_ASAP7_75t_R beside u_mask_store.keep[0]$_DFF_P_
take eco_keep_all_lane_0/Y eco_keep_all_lane_0/A u_mask_store.keep[0]$_DFF_P_/QN
pin eco_keep_all_lane_0/B eco_keep_all_core_n
cell eco_keep_all_lane_1 AND2x2_ASAP7_75t_R beside u_mask_store.keep[1]$_DFF_P_
take eco_keep_all_lane_1/Y eco_keep_all_lane_1/A u_mask_store.keep[1]$_DFF_P_/QN
pin eco_keep_all_lane_1/B eco_keep_all_core_n
cell eco_keep_all_lane_2 AND2x2_ASAP7_75t_R beside u_mask_store.keep[2]$_DFF_P_
take eco_keep_all_lane_2/Y eco_keep_all_lane_2/A u_mask_store.keep[2]$_DFF_P_/QN
pin eco_keep_all_lane_2/B eco_keep_all_core_n
cell eco_keep_all_lane_3 AND2x2_ASAP7_75t_R beside u_mask_store.keep[3]$_DFF_P_
take eco_keep_all_lane_3/Y eco_keep_all_lane_3/A u_mask_store.keep[3]$_DFF_P_/QN
pin eco_keep_all_lane_3/B eco_keep_all_core_n
cell eco_keep_all_lane_4 AND2x2_ASAP7_75t_R beside u_mask_store.keep[4]$_DFF_P_
take eco_keep_all_lane_4/Y eco_keep_all_lane_4/A u_mask_store.keep[4]$_DFF_P_/QN
pin eco_keep_all_lane_4/B eco_keep_all_core_n
cell eco_keep_all_lane_5 AND2x2_ASAP7_75t_R beside u_mask_store.keep[5]$_DFF_P_
take eco_keep_all_lane_5/Y eco_keep_all_lane_5/A u_mask_store.keep[5]$_DFF_P_/QN
pin eco_keep_all_lane_5/B eco_keep_all_core_n
cell eco_keep_all_lane_6 AND2x2_ASAP7_75t_R beside u_mask_store.keep[6]$_DFF_P_
take eco_keep_all_lane_6/Y eco_keep_all_lane_6/A u_mask_store.keep[6]$_DFF_P_/QN
pin eco_keep_all_lane_6/B eco_keep_all_core_n
cell eco_keep_all_lane_7 AND2x2_ASAP7_75t_R beside u_mask_store.keep[7]$_DFF_P_
take eco_keep_all_lane_7/Y eco_keep_all_lane_7/A u_mask_store.keep[7]$_DFF_P_/QN
pin eco_keep_all_lane_7/B eco_keep_all_core_n
cell eco_keep_all_lane_8 AND2x2_ASAP7_75t_R beside u_mask_store.keep[8]$_DFF_P_
take eco_keep_all_lane_8/Y eco_keep_all_lane_8/A u_mask_store.keep[8]$_DFF_P_/QN
pin eco_keep_all_lane_8/B eco_keep_all_core_n
cell eco_keep_all_lane_9 AND2x2_ASAP7_75t_R beside u_mask_store.keep[9]$_DFF_P_
take eco_keep_all_lane_9/Y eco_keep_all_lane_9/A u_mask_store.keep[9]$_DFF_P_/QN
pin eco_keep_all_lane_9/B eco_keep_all_core_n
cell eco_keep_all_lane_10 AND2x2_ASAP7_75t_R beside u_mask_store.keep[10]$_DFF_P_
take eco_keep_all_lane_10/Y eco_keep_all_lane_10/A u_mask_store.keep[10]$_DFF_P_/QN
pin eco_keep_all_lane_10/B eco_keep_all_core_n
cell eco_keep_all_lane_11 AND2x2_ASAP7_75t_R beside u_mask_store.keep[11]$_DFF_P_
take eco_keep_all_lane_11/Y eco_keep_all_lane_11/A u_mask_store.keep[11]$_DFF_P_/QN
pin eco_keep_all_lane_11/B eco_keep_all_core_n
cell eco_keep_all_lane_12 AND2x2_ASAP7_75t_R beside u_mask_store.keep[12]$_DFF_P_
take eco_keep_all_lane_12/Y eco_keep_all_lane_12/A u_mask_store.keep[12]$_DFF_P_/QN
pin eco_keep_all_lane_12/B eco_keep_all_core_n
cell eco_keep_all_lane_13 AND2x2_ASAP7_75t_R beside u_mask_store.keep[13]$_DFF_P_
take eco_keep_all_lane_13/Y eco_keep_all_lane_13/A u_mask_store.keep[13]$_DFF_P_/QN
pin eco_keep_all_lane_13/B eco_keep_all_core_n
cell eco_keep_all_lane_14 AND2x2_ASAP7_75t_R beside u_mask_store.keep[14]$_DFF_P_
take eco_keep_all_lane_14/Y eco_keep_all_lane_14/A u_mask_store.keep[14]$_DFF_P_/QN
pin eco_keep_all_lane_14/B eco_keep_all_core_n
cell eco_keep_all_lane_15 AND2x2_ASAP7_75t_R beside u_mask_store.keep[15]$_DFF_P_
take eco_keep_all_lane_15/Y eco_keep_all_lane_15/A u_mask_store.keep[15]$_DFF_P_/QN
pin eco_keep_all_lane_15/B eco_keep_all_core_n
cell eco_keep_all_lane_16 AND2x2_ASAP7_75t_R beside u_mask_store.keep[16]$_DFF_P_
take eco_keep_all_lane_16/Y eco_keep_all_lane_16/A u_mask_store.keep[16]$_DFF_P_/QN
pin eco_keep_all_lane_16/B eco_keep_all_core_n
cell eco_keep_all_lane_17 AND2x2_ASAP7_75t_R beside u_mask_store.keep[17]$_DFF_P_
take eco_keep_all_lane_17/Y eco_keep_all_lane_17/A u_mask_store.keep[17]$_DFF_P_/QN
pin eco_keep_all_lane_17/B eco_keep_all_core_n
cell eco_keep_all_lane_18 AND2x2_ASAP7_75t_R beside u_mask_store.keep[18]$_DFF_P_
take eco_keep_all_lane_18/Y eco_keep_all_lane_18/A u_mask_store.keep[18]$_DFF_P_/QN
pin eco_keep_all_lane_18/B eco_keep_all_core_n
cell eco_keep_all_lane_19 AND2x2_ASAP7_75t_R beside u_mask_store.keep[19]$_DFF_P_
take eco_keep_all_lane_19/Y eco_keep_all_lane_19/A u_mask_store.keep[19]$_DFF_P_/QN
pin eco_keep_all_lane_19/B eco_keep_all_core_n
cell eco_keep_all_lane_20 AND2x2_ASAP7_75t_R beside u_mask_store.keep[20]$_DFF_P_
take eco_keep_all_lane_20/Y eco_keep_all_lane_20/A u_mask_store.keep[20]$_DFF_P_/QN
pin eco_keep_all_lane_20/B eco_keep_all_core_n
cell eco_keep_all_lane_21 AND2x2_ASAP7_75t_R beside u_mask_store.keep[21]$_DFF_P_
take eco_keep_all_lane_21/Y eco_keep_all_lane_21/A u_mask_store.keep[21]$_DFF_P_/QN
pin eco_keep_all_lane_21/B eco_keep_all_core_n
cell eco_keep_all_lane_22 AND2x2_ASAP7_75t_R beside u_mask_store.keep[22]$_DFF_P_
take eco_keep_all_lane_22/Y eco_keep_all_lane_22/A u_mask_store.keep[22]$_DFF_P_/QN
pin eco_keep_all_lane_22/B eco_keep_all_core_n
cell eco_keep_all_lane_23 AND2x2_ASAP7_75t_R beside u_mask_store.keep[23]$_DFF_P_
take eco_keep_all_lane_23/Y eco_keep_all_lane_23/A u_mask_store.keep[23]$_DFF_P_/QN
pin eco_keep_all_lane_23/B eco_keep_all_core_n
cell eco_keep_all_lane_24 AND2x2_ASAP7_75t_R beside u_mask_store.keep[24]$_DFF_P_
take eco_keep_all_lane_24/Y eco_keep_all_lane_24/A u_mask_store.keep[24]$_DFF_P_/QN
pin eco_keep_all_lane_24/B eco_keep_all_core_n
cell eco_keep_all_lane_25 AND2x2_ASAP7_75t_R beside u_mask_store.keep[25]$_DFF_P_
take eco_keep_all_lane_25/Y eco_keep_all_lane_25/A u_mask_store.keep[25]$_DFF_P_/QN
pin eco_keep_all_lane_25/B eco_keep_all_core_n
cell eco_keep_all_lane_26 AND2x2_ASAP7_75t_R beside u_mask_store.keep[26]$_DFF_P_
take eco_keep_all_lane_26/Y eco_keep_all_lane_26/A u_mask_store.keep[26]$_DFF_P_/QN
pin eco_keep_all_lane_26/B eco_keep_all_core_n
cell eco_keep_all_lane_27 AND2x2_ASAP7_75t_R beside u_mask_store.keep[27]$_DFF_P_
take eco_keep_all_lane_27/Y eco_keep_all_lane_27/A u_mask_store.keep[27]$_DFF_P_/QN
pin eco_keep_all_lane_27/B eco_keep_all_core_n
cell eco_keep_all_lane_28 AND2x2_ASAP7_75t_R beside u_mask_store.keep[28]$_DFF_P_
take eco_keep_all_lane_28/Y eco_keep_all_lane_28/A u_mask_store.keep[28]$_DFF_P_/QN
pin eco_keep_all_lane_28/B eco_keep_all_core_n
cell eco_keep_all_lane_29 AND2x2_ASAP7_75t_R beside u_mask_store.keep[29]$_DFF_P_
take eco_keep_all_lane_29/Y eco_keep_all_lane_29/A u_mask_store.keep[29]$_DFF_P_/QN
pin eco_keep_all_lane_29/B eco_keep_all_core_n
cell eco_keep_all_lane_30 AND2x2_ASAP7_75t_R beside u_mask_store.keep[30]$_DFF_P_
take eco_keep_all_lane_30/Y eco_keep_all_lane_30/A u_mask_store.keep[30]$_DFF_P_/QN
pin eco_keep_all_lane_30/B eco_keep_all_core_n
cell eco_keep_all_lane_31 AND2x2_ASAP7_75t_R beside u_mask_store.keep[31]$_DFF_P_
take eco_keep_all_lane_31/Y eco_keep_all_lane_31/A u_mask_store.keep[31]$_DFF_P_/QN
pin eco_keep_all_lane_31/B eco_keep_all_core_n
