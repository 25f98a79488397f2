// Behaviour of the kit's scan flop and clock gate models, as the shift relies on it
`timescale 1ns/1ps

// QN is the complement of SI with SE high and of D with SE low, taken at the
// rising edge and held until the next one.
module scan_flop_probe #(
  parameter string CELL = ""
) (
  input logic clk,
  input logic d,
  input logic se,
  input logic si,
  input logic qn,
  input logic check_high,
  input logic check_low
);

  logic expected;
  logic armed = 1'b0;

  always @(posedge clk) begin
    expected <= ~(se ? si : d);
    armed <= 1'b1;
  end

  always @(posedge check_high or posedge check_low) begin
    if (armed) begin
      if (qn !== expected)
        $error("%s: QN is %b, expected %b", CELL, qn, expected);
    end
  end

endmodule

// GCLK follows CLK in the high phase when ENA or SE was high at the rising
// edge, is low otherwise, and is low in every low phase.
module clock_gate_probe #(
  parameter string CELL = ""
) (
  input logic clk,
  input logic ena,
  input logic se,
  input logic gclk,
  input logic check_high,
  input logic check_low
);

  logic open;
  logic armed = 1'b0;

  always @(posedge clk) begin
    open <= ena | se;
    armed <= 1'b1;
  end

  always @(posedge check_high) begin
    if (armed) begin
      if (gclk !== open)
        $error("%s: GCLK is %b in the high phase, expected %b", CELL, gclk, open);
    end
  end

  always @(posedge check_low) begin
    if (armed) begin
      if (gclk !== 1'b0)
        $error("%s: GCLK is %b in the low phase", CELL, gclk);
    end
  end

endmodule

module scan_cell_tb;

  localparam int CYCLES = 400;

  logic clk = 1'b0;
  logic d = 1'b0;
  logic se = 1'b0;
  logic si = 1'b0;
  logic ena = 1'b0;
  logic check_high = 1'b0;
  logic check_low = 1'b0;
  logic [15:0] lfsr = 16'hace1;
  integer cycle;

  scan_cell_set u_cells (
    .clk        (clk),
    .d          (d),
    .se         (se),
    .si         (si),
    .ena        (ena),
    .check_high (check_high),
    .check_low  (check_low)
  );

  task automatic step_inputs;
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    {d, se, si, ena} = lfsr[3:0];
  endtask

  // Inputs change in both phases, so a latch or a glitching gate shows up
  // at the checks that follow in the same phase.
  initial begin
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #1 step_inputs();
      #2 check_low = 1'b1;
      #1 check_low = 1'b0;
      #1 clk = 1'b1;
      #1 check_high = 1'b1;
      #1 check_high = 1'b0;
      #1 step_inputs();
      #1 check_high = 1'b1;
      #1 check_high = 1'b0;
      clk = 1'b0;
    end
    $display("scan cells: %0d cycles", CYCLES);
    $finish;
  end

endmodule
