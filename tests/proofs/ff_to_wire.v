// Register as a wire, for the pipeline's function from a sample to its result
(* techmap_celltype = "$dff" *)
module _90_dff_to_wire #(parameter WIDTH = 1, parameter CLK_POLARITY = 1) (
  input CLK,
  input [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);
  assign Q = D;
endmodule
