// exp2 of an input with exponent 134 or more, not NaN, equals exp2 of the infinity of its sign.
module exp2_saturation (
  input  logic [3:0]  stage_clk,
  input  logic [31:0] x,
  output logic        bad
);

  logic [31:0] result;
  logic [31:0] infinity_result;

  abt_exp2 u_exp2 (.stage_clk(stage_clk), .x(x), .result(result));
  abt_exp2 u_infinity (.stage_clk(stage_clk), .x({x[31], 8'hFF, 23'd0}), .result(infinity_result));

  assign bad = (x[30:23] >= 8'd134) && !((x[30:23] == 8'hFF) && (x[22:0] != 23'd0))
             && (result != infinity_result);

endmodule
