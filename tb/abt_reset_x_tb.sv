// Reset from an unknown start: control outputs of the top, and the tile's valid chain

`timescale 1ps/1ps

// The top under test (ABT_TOP) and its tile count (ABT_TILES) come from the
// check, which finds them in the sources or netlists. A run of the tile alone
// leaves both out.
`ifdef ABT_TOP

module abt_reset_x_tb;

  // Four chains a tile, the top's four clk chains and its ring_clk chain
  localparam int CHAINS = 4 * `ABT_TILES + 5;
  localparam int LANES = 2 * `ABT_TILES;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_PERIOD_PS = 5000;
  localparam int REPORT_LIMIT = 5;

  localparam int SCORE_READY = 0;
  localparam int MASK_WR_READY = 1;
  localparam int STAT_WR_READY = 2;
  localparam int GRAD_VALID = 3;
  localparam int RING_OUT_VALID = 4;
  localparam int CONTROLS = 5;
  localparam string CONTROL_NAMES [CONTROLS] = '{"score_ready", "mask_wr_ready", "stat_wr_ready", "grad_valid", "ring_out_valid"};

  // Run options
  int period_ps = 889;
  int cycles = 400;
  int ring_phase_ps;

  // Ports, every input idle
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic score_valid = 1'b0;
  logic score_ready;
  logic [6:0] score_row = '0;
  logic [9:0] score_col = '0;
  logic [32*LANES-1:0] score_s = '0;
  logic [32*LANES-1:0] score_dp = '0;
  logic grad_valid;
  logic [16*LANES-1:0] grad_data;
  logic grad_credit = 1'b0;
  logic mask_wr_valid = 1'b0;
  logic mask_wr_ready;
  logic [10:0] mask_wr_addr = '0;
  logic [63:0] mask_wr_data = '0;
  logic stat_wr_valid = 1'b0;
  logic stat_wr_ready;
  logic [6:0] stat_wr_row = '0;
  logic [63:0] stat_wr_data = '0;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;

  `ABT_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .score_valid(score_valid),
    .score_ready(score_ready),
    .score_row(score_row),
    .score_col(score_col),
    .score_s(score_s),
    .score_dp(score_dp),
    .grad_valid(grad_valid),
    .grad_data(grad_data),
    .grad_credit(grad_credit),
    .mask_wr_valid(mask_wr_valid),
    .mask_wr_ready(mask_wr_ready),
    .mask_wr_addr(mask_wr_addr),
    .mask_wr_data(mask_wr_data),
    .stat_wr_valid(stat_wr_valid),
    .stat_wr_ready(stat_wr_ready),
    .stat_wr_row(stat_wr_row),
    .stat_wr_data(stat_wr_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // Edge counts and the reset edges of each domain
  int core_edge = 0;
  int core_assert_edge = 0;
  int core_release_edge = 0;
  int ring_edge = 0;
  int ring_assert_edge = 0;
  int ring_release_edge = 0;

  always @(posedge clk) begin
    core_edge = core_edge + 1;
    if (rst_n === 1'b0 && core_assert_edge == 0)
      core_assert_edge = core_edge;
    if (rst_n === 1'b1 && core_assert_edge != 0 && core_release_edge == 0)
      core_release_edge = core_edge;
  end

  always @(posedge ring_clk) begin
    ring_edge = ring_edge + 1;
    if (ring_rst_n === 1'b0 && ring_assert_edge == 0)
      ring_assert_edge = ring_edge;
    if (ring_rst_n === 1'b1 && ring_assert_edge != 0 && ring_release_edge == 0)
      ring_release_edge = ring_edge;
  end

  // Results per control output
  int checks = 0;
  int unknown_count [CONTROLS];
  int wrong_count [CONTROLS];
  int first_unknown_cycle [CONTROLS];

  task automatic check_control(input int index, input logic value, input logic expected, input int cycle, input string clock_name);
    checks++;
    if ($isunknown(value)) begin
      unknown_count[index]++;
      if (first_unknown_cycle[index] < 0)
        first_unknown_cycle[index] = cycle;
      if (unknown_count[index] <= REPORT_LIMIT)
        $error("%s is %b in %s cycle %0d", CONTROL_NAMES[index], value, clock_name, cycle);
    end else if (value !== expected) begin
      wrong_count[index]++;
      if (wrong_count[index] <= REPORT_LIMIT)
        $error("%s is %b in %s cycle %0d, expected %b", CONTROL_NAMES[index], value, clock_name, cycle, expected);
    end
  endtask

  // Core outputs, checked in the middle of every clk cycle from A+1, when
  // the synchronized reset first closes the ports
  always @(negedge clk) begin
    int cycle;
    bit released;
    cycle = core_edge;
    released = core_release_edge != 0;
    if (core_assert_edge != 0 && cycle >= core_assert_edge + 1) begin
      check_control(SCORE_READY, score_ready, released && cycle >= core_release_edge + 4, cycle, "clk");
      check_control(MASK_WR_READY, mask_wr_ready, released && cycle >= core_release_edge + 2, cycle, "clk");
      check_control(STAT_WR_READY, stat_wr_ready, released && cycle >= core_release_edge + 2, cycle, "clk");
      check_control(GRAD_VALID, grad_valid, 1'b0, cycle, "clk");
    end
  end

  // ring_out_valid from Ar+2, when its register is first reset
  always @(negedge ring_clk) begin
    int cycle;
    cycle = ring_edge;
    if (ring_assert_edge != 0 && cycle >= ring_assert_edge + 2)
      check_control(RING_OUT_VALID, ring_out_valid, 1'b0, cycle, "ring_clk");
  end

  // Clocks
  task automatic run_clock();
    forever begin
      #(period_ps - period_ps / 2) clk = 1'b1;
      #(period_ps / 2) clk = 1'b0;
    end
  endtask

  task automatic run_ring_clock();
    #(ring_phase_ps) ring_clk = 1'b1;
    forever begin
      #(RING_PERIOD_PS / 2) ring_clk = 1'b0;
      #(RING_PERIOD_PS - RING_PERIOD_PS / 2) ring_clk = 1'b1;
    end
  endtask

  function automatic int unknown_bits(input logic [1023:0] value, input int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index]))
        count++;
    return count;
  endfunction

  initial begin
    string unknown_list;
    string wrong_list;
    int failed;

    void'($value$plusargs("period_ps=%d", period_ps));
    void'($value$plusargs("cycles=%d", cycles));
    ring_phase_ps = $urandom_range(RING_PERIOD_PS - 1, 1);
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_count[index] = 0;
      wrong_count[index] = 0;
      first_unknown_cycle[index] = -1;
    end
    $display("reset_x: clk %0d ps, ring_clk %0d ps with its first edge at %0d ps", period_ps, RING_PERIOD_PS, ring_phase_ps);

    fork
      run_clock();
      run_ring_clock();
    join_none

    // Both resets from time 0, each released after its minimum length. The
    // release times fall between rising edges of their clocks.
    fork
      #(CORE_RESET_CYCLES * period_ps) rst_n = 1'b1;
      #(RING_RESET_CYCLES * RING_PERIOD_PS) ring_rst_n = 1'b1;
    join

    wait (core_release_edge != 0);
    repeat (cycles) @(posedge clk);
    @(negedge clk);

    // Results
    if (core_release_edge - core_assert_edge != CORE_RESET_CYCLES)
      $error("rst_n was sampled low at %0d edges, not %0d", core_release_edge - core_assert_edge, CORE_RESET_CYCLES);
    if (ring_release_edge - ring_assert_edge != RING_RESET_CYCLES)
      $error("ring_rst_n was sampled low at %0d edges, not %0d", ring_release_edge - ring_assert_edge, RING_RESET_CYCLES);
    $display("reset_x: clk edges A %0d, B %0d, checked through cycle %0d", core_assert_edge, core_release_edge, core_edge);
    $display("reset_x: ring_clk edges Ar %0d, Br %0d, checked through cycle %0d", ring_assert_edge, ring_release_edge, ring_edge);

    unknown_list = "";
    wrong_list = "";
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      $display("reset_x: %s unknown in %0d cycles (first %0d), wrong in %0d", CONTROL_NAMES[index],
               unknown_count[index], first_unknown_cycle[index], wrong_count[index]);
      if (unknown_count[index] != 0)
        unknown_list = {unknown_list, " ", CONTROL_NAMES[index]};
      if (wrong_count[index] != 0)
        wrong_list = {wrong_list, " ", CONTROL_NAMES[index]};
      failed += unknown_count[index] + wrong_count[index];
    end
    $display("reset_x: unknown on:%s", unknown_list == "" ? " none" : unknown_list);
    $display("reset_x: wrong value on:%s", wrong_list == "" ? " none" : wrong_list);

    // Data outputs may stay unknown while their valid is low
    $display("reset_x: unknown data bits, grad_data %0d of %0d, ring_out_data %0d of 48, scan_out %0d of %0d",
             unknown_bits(1024'(grad_data), 16 * LANES), 16 * LANES, unknown_bits(1024'(ring_out_data), 48),
             unknown_bits(1024'(scan_out), CHAINS), CHAINS);

    $display("reset_x: %0d passed, %0d failed", checks - failed, failed);
    $finish;
  end

endmodule

`endif


// The tile has no control output, so we check its valid chain through grad.
// After one cycle of reset grad must hold still while the lanes are idle, and
// a single beat must give a known result from edge n+15 on.
module abt_tile_reset_x_tb;

  localparam int GRAD_DELAY = 15;
  localparam int IDLE_CYCLES = 20;
  localparam int REPORT_LIMIT = 5;

  // S = 1.0 and dP = 2.0 in both lanes, L' = 0 and D' = 0.5, lane 0 kept
  localparam logic [31:0] S_VALUE = 32'h3F80_0000;
  localparam logic [31:0] DP_VALUE = 32'h4000_0000;
  localparam logic [31:0] L_VALUE = 32'h0000_0000;
  localparam logic [31:0] D_VALUE = 32'h3F00_0000;
  localparam logic [1:0] KEEP_VALUE = 2'b01;
  // dS is 3.0 in the kept lane and -1.0 in the dropped one
  localparam logic [31:0] GRAD_EXPECTED = {16'hBF80, 16'h4040};

  int period_ps = 889;
  int cycles = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic lane_valid = 1'b0;
  logic [63:0] lane_s = {S_VALUE, S_VALUE};
  logic [63:0] lane_dp = {DP_VALUE, DP_VALUE};
  logic [31:0] stat_l = L_VALUE;
  logic [31:0] stat_d = D_VALUE;
  logic [1:0] keep = KEEP_VALUE;
  logic [31:0] grad;

  abt_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lane_valid(lane_valid),
    .lane_s(lane_s),
    .lane_dp(lane_dp),
    .stat_l(stat_l),
    .stat_d(stat_d),
    .keep(keep),
    .grad(grad)
  );

  int core_edge = 0;
  int reset_edge = 0;
  int beat_cycle = 0;
  int checks = 0;
  int failed = 0;
  logic [31:0] grad_idle;

  always @(posedge clk) begin
    core_edge = core_edge + 1;
    if (rst_n === 1'b0 && reset_edge == 0)
      reset_edge = core_edge;
  end

  // The valid bits reset at edge A+1, one edge after the re-register, so
  // grad is taken as its idle value in cycle A+1 and must not move until the
  // beat's result arrives.
  always @(negedge clk) begin
    int cycle;
    cycle = core_edge;
    if (reset_edge != 0 && cycle == reset_edge + 1)
      grad_idle = grad;
    if (reset_edge != 0 && cycle > reset_edge + 1) begin
      checks++;
      if (beat_cycle == 0 || cycle < beat_cycle + GRAD_DELAY) begin
        if (grad !== grad_idle) begin
          failed++;
          if (failed <= REPORT_LIMIT)
            $error("grad moved from %h to %h in cycle %0d, with no beat due", grad_idle, grad, cycle);
        end
      end else if (grad !== GRAD_EXPECTED) begin
        failed++;
        if (failed <= REPORT_LIMIT)
          $error("grad is %h in cycle %0d, expected %h from the beat of cycle %0d", grad, cycle, GRAD_EXPECTED, beat_cycle);
      end
    end
  end

  task automatic run_clock();
    forever begin
      #(period_ps - period_ps / 2) clk = 1'b1;
      #(period_ps / 2) clk = 1'b0;
    end
  endtask

  initial begin
    void'($value$plusargs("period_ps=%d", period_ps));
    void'($value$plusargs("cycles=%d", cycles));

    fork
      run_clock();
    join_none

    // One edge of reset, then idle lanes and a single beat
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);
    lane_valid = 1'b1;
    beat_cycle = core_edge;
    @(negedge clk);
    lane_valid = 1'b0;
    repeat (cycles) @(negedge clk);

    $display("reset_x: tile reset at edge %0d, beat in cycle %0d, grad %h, checked through cycle %0d",
             reset_edge, beat_cycle, grad, core_edge);
    $display("reset_x: %0d passed, %0d failed", checks - failed, failed);
    $finish;
  end

endmodule
