// Self-checking testbench of abt_tile

`timescale 1ns/1ps

module abt_tile_tb;

  import abt_ref_pkg::*;
  import abt_stimulus_pkg::*;

  localparam int STAT_DELAY = 2;
  localparam int GRAD_DELAY = 15;
  localparam string TABLE_PATH = "rtl/abt_exp2_table.sv";

  string test_name = "vectors";
  int seed = 1;
  real period_ns = 0.889;
  bit options_ready = 1'b0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic lane_valid = 1'b0;
  logic [63:0] lane_s = '0;
  logic [63:0] lane_dp = '0;
  logic [31:0] stat_l = '0;
  logic [31:0] stat_d = '0;
  logic [1:0] keep = '0;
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

  longint edge_count = 0;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s (edge %0d)", message, edge_count);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  real late_delay = 0.3;

  initial begin
    int total_ps;
    int high_ps;
    wait (options_ready);
    total_ps = int'(period_ns * 1000.0);
    high_ps = total_ps / 2;
    late_delay = real'(total_ps - high_ps) * 0.75 / 1000.0;
    #0.3;
    forever begin
      #(real'(total_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  always @(posedge clk)
    edge_count = edge_count + 1;

  // Beats to send: operands, broadcast and the vector file's results where known
  typedef struct {
    logic [63:0] s;
    logic [63:0] dp;
    logic [31:0] l;
    logic [31:0] d;
    logic [1:0] keep;
    int gap;
    logic [1:0] file_lanes;
    logic [31:0] file_grad;
  } beat_t;

  typedef struct {
    longint presented;
    logic [31:0] grad;
    beat_t beat;
  } flight_t;

  beat_t beat_queue[$];
  flight_t flight[$];
  beat_t broadcast [longint];
  int gap_left = 0;
  bit head_new = 1'b1;

  // Reset requests: cycles of rst_n low, from the next cycle
  int reset_cycles = 0;
  longint clear_edges[$];

  // Output register as the model sees it: up to two candidates while a reset makes one load uncertain
  bit output_known = 1'b0;
  logic [31:0] output_value [2];
  int output_count = 0;
  int beats_checked = 0;
  int beats_dropped = 0;
  int beats_uncertain = 0;
  int file_lanes_checked = 0;

  // Value that grad matched at the falling edge, checked again late in the same cycle
  logic [31:0] late_value;
  bit late_pending = 1'b0;
  int late_checked = 0;

  always @(negedge clk) begin
    bit present;
    beat_t beat;
    flight_t item;

    // Loads due at the last edge
    while (flight.size() != 0 && flight[0].presented + GRAD_DELAY <= edge_count) begin
      int verdict;
      item = flight.pop_front();
      verdict = 0;
      foreach (clear_edges[i]) begin
        if (clear_edges[i] >= item.presented + 1 && clear_edges[i] <= item.presented + GRAD_DELAY - 1)
          verdict = 2;
        else if (clear_edges[i] == item.presented + GRAD_DELAY && verdict == 0)
          verdict = 1;
      end
      if (verdict == 2) begin
        beats_dropped++;
      end else if (verdict == 1) begin
        beats_uncertain++;
        output_value[1] = item.grad;
        output_count = 2;
      end else begin
        output_known = 1'b1;
        output_value[0] = item.grad;
        output_count = 1;
        beats_checked++;
        for (int i = 0; i < 2; i++) begin
          if (item.beat.file_lanes[i]) begin
            file_lanes_checked++;
            if (item.grad[16*i +: 16] !== item.beat.file_grad[16*i +: 16])
              fail($sformatf("lane function gives %h where the vector file has %h",
                             item.grad[16*i +: 16], item.beat.file_grad[16*i +: 16]));
          end
        end
      end
    end
    while (clear_edges.size() != 0 && clear_edges[0] + GRAD_DELAY < edge_count)
      void'(clear_edges.pop_front());

    // Output check
    if (output_known) begin
      if (grad !== output_value[0] && !(output_count == 2 && grad === output_value[1])) begin
        fail($sformatf("grad is %h, expected %h", grad, output_value[0]));
        output_known = 1'b0;
      end else begin
        late_value = grad;
        late_pending = 1'b1;
        if (output_count == 2) begin
          output_value[0] = grad;
          output_count = 1;
        end
      end
    end

    // Reset: rst_n low in this cycle is taken at the next edge and clears the valid bits one edge later
    if (reset_cycles > 0) begin
      rst_n = 1'b0;
      reset_cycles--;
      clear_edges.push_back(edge_count + 2);
    end else begin
      rst_n = 1'b1;
    end

    // Lane inputs
    present = 1'b0;
    if (beat_queue.size() != 0) begin
      if (head_new) begin
        gap_left = beat_queue[0].gap;
        head_new = 1'b0;
      end
      if (gap_left > 0)
        gap_left--;
      else
        present = 1'b1;
    end
    lane_valid = present;
    if (present) begin
      beat = beat_queue.pop_front();
      head_new = 1'b1;
      lane_s = beat.s;
      lane_dp = beat.dp;
      item.presented = edge_count;
      item.beat = beat;
      for (int i = 0; i < 2; i++)
        item.grad[16*i +: 16] = abt_ref::lane(beat.s[32*i +: 32], beat.dp[32*i +: 32], beat.l, beat.d, beat.keep[i]);
      flight.push_back(item);
      broadcast[edge_count + STAT_DELAY] = beat;
    end else begin
      lane_s = {$urandom, $urandom};
      lane_dp = {$urandom, $urandom};
    end

    // Broadcast two cycles after the lanes, other values in between
    if (broadcast.exists(edge_count)) begin
      beat = broadcast[edge_count];
      broadcast.delete(edge_count);
      stat_l = beat.l;
      stat_d = beat.d;
      keep = beat.keep;
    end else begin
      stat_l = $urandom;
      stat_d = $urandom;
      keep = 2'($urandom);
    end
  end

  // Late output check. An output stage that loads on the falling edge still matches at that edge
  // and only differs once the next beat has reached it.
  always @(negedge clk) begin
    #(late_delay);
    if (late_pending) begin
      late_pending = 1'b0;
      late_checked++;
      if (grad !== late_value)
        fail($sformatf("grad changed within its cycle to %h, expected %h", grad, late_value));
    end
  end

  function automatic beat_t random_beat(input int kind, input int gap);
    beat_t beat;
    logic [1023:0] s;
    logic [1023:0] dp;
    abt_stimulus::lanes(kind, 2, s, dp);
    beat.s = s[63:0];
    beat.dp = dp[63:0];
    if (kind == 0) begin
      beat.l = abt_stimulus::random_fp(124, 131);
      beat.d = abt_stimulus::random_fp(112, 134);
    end else begin
      beat.l = ($urandom_range(1, 0) == 1) ? abt_stimulus::special_fp() : abt_stimulus::random_fp(1, 254);
      beat.d = ($urandom_range(1, 0) == 1) ? abt_stimulus::special_fp() : abt_stimulus::random_fp(1, 254);
    end
    beat.keep = 2'($urandom);
    beat.gap = gap;
    beat.file_lanes = '0;
    beat.file_grad = '0;
    return beat;
  endfunction

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (beat_queue.size() != 0 || flight.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("beats did not drain");
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // Every vector of a file at full rate, paired on the two lanes where the statistics match,
  // or on both lanes at once when mirrored
  task automatic test_vectors(input bit mirrored);
    string path;
    string line;
    int fd;
    int count;
    int bad;
    logic [31:0] fields [6];
    beat_t beat;
    bit half;

    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/lane_vectors.hex";
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    count = 0;
    bad = 0;
    half = 1'b0;
    while ($fgets(line, fd) != 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%h %h %h %h %h %h", fields[0], fields[1], fields[2], fields[3], fields[4], fields[5]) != 6)
        continue;
      count++;
      if (abt_ref::lane(fields[0], fields[1], fields[2], fields[3], fields[4][0]) !== fields[5][15:0])
        bad++;

      if (mirrored) begin
        beat = random_beat(0, 0);
        beat.s = {2{fields[0]}};
        beat.dp = {2{fields[1]}};
        beat.l = fields[2];
        beat.d = fields[3];
        beat.keep = {2{fields[4][0]}};
        beat.file_lanes = 2'b11;
        beat.file_grad = {2{fields[5][15:0]}};
        beat_queue.push_back(beat);
        while (beat_queue.size() > 64)
          @(posedge clk);
        continue;
      end

      // Two vectors share a beat when their statistics match
      if (half && fields[2] == beat.l && fields[3] == beat.d) begin
        beat.s[63:32] = fields[0];
        beat.dp[63:32] = fields[1];
        beat.keep[1] = fields[4][0];
        beat.file_lanes[1] = 1'b1;
        beat.file_grad[31:16] = fields[5][15:0];
        beat_queue.push_back(beat);
        half = 1'b0;
        continue;
      end
      if (half)
        beat_queue.push_back(beat);
      beat = random_beat(0, 0);
      beat.s[31:0] = fields[0];
      beat.dp[31:0] = fields[1];
      beat.l = fields[2];
      beat.d = fields[3];
      beat.keep[0] = fields[4][0];
      beat.file_lanes = 2'b01;
      beat.file_grad[15:0] = fields[5][15:0];
      half = 1'b1;
      while (beat_queue.size() > 64)
        @(posedge clk);
    end
    if (half)
      beat_queue.push_back(beat);
    $fclose(fd);
    $display("  %0d vectors from %s, %0d differ from the lane function", count, path, bad);
    if (count == 0 || bad != 0)
      fail("the lane function does not match the vector file");
    wait_drained(1000);
    if (file_lanes_checked != (mirrored ? 2 * count : count))
      fail($sformatf("%0d lane results of %0d vectors went through the tile", file_lanes_checked, count));
  endtask

  // Isolated beats with other data on every input in between, and bursts
  task automatic test_isolated();
    for (int i = 0; i < 3000; i++) begin
      beat_queue.push_back(random_beat($urandom_range(3, 0) == 0 ? 1 : 0,
                                       ($urandom_range(2, 0) == 0) ? 0 : $urandom_range(24, 1)));
      while (beat_queue.size() > 16)
        @(posedge clk);
    end
    wait_drained(1000);
  endtask

  // Resets of one to three cycles in mid-traffic
  task automatic test_reset();
    for (int k = 0; k < 120; k++) begin
      int count;
      count = $urandom_range(30, 1);
      for (int i = 0; i < count; i++)
        beat_queue.push_back(random_beat(0, ($urandom_range(3, 0) == 0) ? $urandom_range(4, 1) : 0));
      repeat ($urandom_range(24, 1)) @(posedge clk);
      reset_cycles = $urandom_range(3, 1);
      repeat ($urandom_range(20, 0)) @(posedge clk);
    end
    wait_drained(1000);
    $display("  %0d beats dropped by reset, %0d at the uncertain edge", beats_dropped, beats_uncertain);
    if (beats_dropped == 0)
      fail("no beat was dropped by reset");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "vectors";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    void'($urandom(seed));
    if (abt_ref::load_table(TABLE_PATH) != 64)
      fail($sformatf("cannot read the 64 entries of %s", TABLE_PATH));
    options_ready = 1'b1;
    $display("test %s, seed %0d", test_name, seed);

    // Valid bits from a random start clear after the reset
    reset_cycles = 4;
    repeat (8) @(posedge clk);

    case (test_name)
      "vectors": test_vectors(1'b0);
      "mirrored": test_vectors(1'b1);
      "isolated": test_isolated();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("  beats checked %0d", beats_checked);
    $display("  outputs checked late in their cycle %0d", late_checked);
    if (beats_checked == 0)
      fail("no beat was checked");
    if (late_checked == 0)
      fail("no output was checked late in its cycle");
    if (errors != 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    wait (options_ready);
    #(200000.0);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
