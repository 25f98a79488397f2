// Ports of abt_lane, whose inputs the proof compares in place of its outputs
(* blackbox *)
module abt_lane (
  input  logic [15:4] stage_clk,
  input  logic [31:0] s,
  input  logic [31:0] dp,
  input  logic [31:0] l,
  input  logic [31:0] d,
  input  logic        keep,
  output logic [15:0] grad
);
endmodule
