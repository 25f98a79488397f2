// Ports of abt_tile with its stage enables made a port, for the harness to elaborate against
(* blackbox *)
module abt_tile_exposed (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        lane_valid,
  input  logic [63:0] lane_s,
  input  logic [63:0] lane_dp,
  input  logic [31:0] stat_l,
  input  logic [31:0] stat_d,
  input  logic [1:0]  keep,
  output logic [31:0] grad,
  output logic [15:1] stage_enable
);
endmodule
