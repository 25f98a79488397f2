// Scan shift through every chain of a netlist, recorded cycle by cycle
`timescale 1ns/1ps

module scan_shift_tb;

  import scan_shift_config::*;

  logic clk;
  logic ring_clk;
  logic scan_en;
  logic test_mode;
  logic rst_n;
  logic ring_rst_n;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [0:CYCLES-1];
  integer response;
  integer cycle;

  scan_shift_dut u_dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Shift mode
  // Both clocks run in phase at the shift period. The resets are held
  // released. With scan_en high every flop takes its scan input, so their
  // value does not reach the chains.
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_in = '0;

    $readmemb(STIMULUS_FILE, stimulus);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      if ($isunknown(stimulus[cycle]))
        $error("stimulus cycle %0d not loaded from %s", cycle, STIMULUS_FILE);
    end
    response = $fopen(RESPONSE_FILE, "w");
    if (response == 0)
      $error("cannot write %s", RESPONSE_FILE);

    // Each line of the response is scan_out after as many edges as the
    // line's index, sampled late in the low phase, before the next edge.
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #(PERIOD_NS * 0.1);
      scan_in = stimulus[cycle];
      #(PERIOD_NS * 0.3);
      $fwrite(response, "%b\n", scan_out);
      #(PERIOD_NS * 0.1);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD_NS * 0.5);
      clk = 1'b0;
      ring_clk = 1'b0;
    end

    $fclose(response);
    $display("scan shift: %0d cycles on %0d chains", CYCLES, CHAINS);
    $finish;
  end

endmodule
