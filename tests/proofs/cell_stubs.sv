// Kit cells as empty boxes, ports only
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

(* blackbox *)
module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);
endmodule

(* blackbox *)
module AO22x1_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
endmodule
