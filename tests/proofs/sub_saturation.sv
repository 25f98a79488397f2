// The two subtracts differ only where both results saturate exp2 (exponent 134 or
// more, not NaN) with one sign. The mutant instance is retyped by the proof script.
module sub_saturation (
  input  logic [3:0]  stage_clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        bad
);

  logic [31:0] original;
  logic [31:0] mutant;

  abt_fp32_sub u_original (.stage_clk(stage_clk), .a(a), .b(b), .difference(original));
  abt_fp32_sub u_mutant (.stage_clk(stage_clk), .a(a), .b(b), .difference(mutant));

  function automatic logic saturating(logic [31:0] value);
    return (value[30:23] >= 8'd134) && !((value[30:23] == 8'hFF) && (value[22:0] != 23'd0));
  endfunction

  assign bad = (original != mutant)
             && !(saturating(original) && saturating(mutant) && (original[31] == mutant[31]));

endmodule
