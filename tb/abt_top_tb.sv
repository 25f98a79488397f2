// Self-checking testbench of abt_top and its 12-tile derivative

`timescale 1ns/1ps

// The design's tile count and top module. The 12-tile derivative is its own
// module, so the bench names it here rather than overriding a parameter.
`ifndef ABT_TILES
`define ABT_TILES 16
`endif
`ifndef ABT_TOP
`define ABT_TOP abt_top
`endif

module abt_top_tb;

  import abt_ref_pkg::*;
  import abt_stimulus_pkg::*;

  localparam int TILES = `ABT_TILES;
  localparam int LANES = 2 * TILES;
  localparam int LATENCY = 16;
  localparam int CREDITS = 32;
  localparam int CHAINS = 4 * TILES + 5;
  localparam logic [31:0] CONFIG_VALUE = {8'(TILES), 8'(CREDITS), 8'(LATENCY), 8'(LANES)};
  // Beats of a row-major pass over one row, the last one wrapping to column 0 when LANES does not divide 1024
  localparam int ROW_BEATS = (1024 + LANES - 1) / LANES;
  // Longest wait of a mask write in a row-major stream, as the interface states it: cycles that
  // mask_wr_ready stays low after the accept (2 waits and 3 low at 32 lanes, 4 and 5 at 24)
  localparam int ROW_MAJOR_READY_LOW = (LANES == 32) ? 3 : (LANES == 24) ? 5 : 0;
  localparam real RING_PERIOD = 5.0;
  localparam real RING_PHASE = 1.732;
  localparam int RING_TIMEOUT = 64;
  localparam int VECTOR_ROWS = 2048;
  localparam string TABLE_PATH = "rtl/abt_exp2_table.sv";

  localparam logic [7:0] ADDR_CONFIG = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_BEATS = 8'h10;
  localparam logic [7:0] ADDR_STALLS = 8'h11;
  localparam logic [7:0] ADDR_STATUS = 8'h12;

  // Run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.889;
  bit options_ready = 1'b0;

  // Ports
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

  // Clocks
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

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Reset samples at the clock edges. A reset acts at the edge SYNC_STAGES after the first edge that
  // samples it low, through the two-flop synchronizer of each domain.
  localparam int SYNC_STAGES = 2;

  longint edge_count = 0;
  logic [3:0] rst_samples = '1;
  longint reset_fall_edge = 0;

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (rst_n !== 1'b1 && rst_samples[0] === 1'b1)
      reset_fall_edge = edge_count;
    rst_samples = {rst_samples[2:0], rst_n};
  end

  longint ring_edge = 0;
  logic [3:0] ring_rst_samples = '1;

  always @(posedge ring_clk) begin
    ring_edge = ring_edge + 1;
    ring_rst_samples = {ring_rst_samples[2:0], ring_rst_n};
  end

  // Failures
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s (edge %0d, ring edge %0d, %0t)", message, edge_count, ring_edge, $realtime);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  // Stimulus items
  typedef struct {
    logic [6:0] row;
    logic [9:0] col;
    logic [32*LANES-1:0] s;
    logic [32*LANES-1:0] dp;
    int gap;
    int tag;
    logic [LANES-1:0] file_lanes;
    logic [16*LANES-1:0] file_grad;
  } beat_t;

  typedef struct {
    logic [10:0] addr;
    logic [63:0] data;
    int gap;
  } mask_t;

  typedef struct {
    logic [6:0] row;
    logic [63:0] data;
    int gap;
  } stat_t;

  typedef struct {
    longint accept_edge;
    longint due;
    logic [16*LANES-1:0] grad;
    logic [6:0] row;
    logic [9:0] col;
    logic [32*LANES-1:0] s;
    logic [32*LANES-1:0] dp;
    logic [31:0] l;
    logic [31:0] d;
    logic [LANES-1:0] keep;
    int tag;
    logic [LANES-1:0] file_lanes;
    logic [16*LANES-1:0] file_grad;
  } expect_t;

  beat_t beat_queue[$];
  mask_t mask_queue[$];
  stat_t stat_queue[$];
  int beat_gap_left = 0;
  int mask_gap_left = 0;
  int stat_gap_left = 0;
  bit beat_head_new = 1'b1;
  bit mask_head_new = 1'b1;
  bit stat_head_new = 1'b1;

  // Gradient receiver
  longint credit_due[$];
  bit credit_enable = 1'b1;
  int credit_delay_min = 1;
  int credit_delay_max = 1;
  int credit_extra = 0;
  int credit_skip = 0;
  bit credit_reset_pulses = 1'b0;
  int credit_pulses_in_reset = 0;

  // Model of the block
  logic [63:0] mask_mem [2048];
  bit mask_known [2048];
  logic [63:0] stat_mem [128];
  bit stat_known [128];
  bit model_valid = 1'b0;
  longint last_reset = 0;
  int credits = CREDITS;
  bit sticky = 1'b0;
  int beats_count = 0;
  int stalls_count = 0;
  bit mask_full = 1'b0;
  logic [10:0] mask_buffer_addr = '0;
  logic [63:0] mask_buffer_old = '0;
  bit mask_buffer_old_known = 1'b0;
  int mask_wait = 0;
  bit stat_full = 1'b0;
  logic [6:0] stat_buffer_row = '0;
  logic [63:0] stat_buffer_old = '0;
  bit stat_buffer_old_known = 1'b0;
  int stat_wait = 0;
  bit have_previous = 1'b0;
  logic [6:0] previous_row = '0;
  logic [9:0] previous_col = '0;
  logic [63:0] held_stat = '0;
  bit held_known = 1'b0;
  bit port_valid = 1'b0;
  logic [7:0] port_banks = '0;
  bit port_row_start = 1'b0;
  expect_t expect_queue[$];

  // Ready expectations for the coming cycle
  bit expect_mask_ready = 1'b0;
  bit expect_stat_ready = 1'b0;
  bit score_may = 1'b0;
  bit score_must = 1'b0;

  // Hold bit as seen by the core
  typedef enum int {HOLD_RELEASED, HOLD_HELD, HOLD_CHANGING} hold_t;
  hold_t hold_state = HOLD_RELEASED;
  bit hold_target = 1'b0;
  realtime hold_settle_time = 0;

  // Figures and coverage
  longint first_accept [int];
  longint last_accept [int];
  int latency_min = 1000;
  int latency_max = 0;
  int gradients_checked = 0;
  int file_lanes_checked = 0;
  int cover_mask_same_edge = 0;
  int cover_mask_bypass = 0;
  int cover_mask_long_wait = 0;
  int cover_stat_same_edge = 0;
  int cover_stat_bypass = 0;
  int cover_stat_long_wait = 0;
  int cover_stat_in_use = 0;
  int cover_col_not_above = 0;
  int cover_w1 = 0;
  int cover_wrap = 0;
  int cover_credit_zero = 0;
  int cover_sticky = 0;
  int cover_reset_drops = 0;
  int cover_first_access = 0;
  int cover_held_stall = 0;
  int cover_status_waiting = 0;
  int cover_write_dropped = 0;
  int cover_load_dropped = 0;
  int cover_offsets [1024];
  int cover_second_word_limit = 0;
  int cover_beat_at_b5 = 0;
  int cover_large_equal = 0;
  int cover_transfer_at_b3 = 0;
  int cover_wrap_told = 0;
  int mask_writes = 0;
  int stat_loads = 0;

  // Mask writes timed from the accept until mask_wr_ready rises. The test sets row_major while the score
  // stream is a row-major pass at full rate, where the interface bounds the wait.
  bit row_major = 1'b0;
  bit write_timed = 1'b0;
  bit write_row_major = 1'b0;
  int write_ready_low = 0;
  int row_major_writes = 0;
  int row_major_low_max = 0;
  int cover_row_major_bound = 0;

  // First accepts after the last core reset
  bit watch_first = 1'b0;
  bit first_seen [3];

  // Counter values while a counter read is outstanding
  typedef struct {
    int beats;
    int stalls;
    logic [31:0] status;
  } counters_t;

  counters_t counter_history[$];
  bit history_on = 1'b0;

  function automatic logic [31:0] status_value();
    return {18'd0, 6'(credits), 5'd0, stat_full, mask_full, sticky};
  endfunction

  function automatic counters_t counters_now();
    counters_t value;
    value.beats = beats_count;
    value.stalls = stalls_count;
    value.status = status_value();
    return value;
  endfunction

  // Random values
  function automatic logic [31:0] random_fp(input int low, input int high);
    return abt_stimulus::random_fp(low, high);
  endfunction

  function automatic logic [63:0] random_word();
    return abt_stimulus::random_word();
  endfunction

  function automatic logic [31:0] special_fp();
    return abt_stimulus::special_fp();
  endfunction

  function automatic logic [63:0] typical_stat();
    return abt_stimulus::typical_stat();
  endfunction

  function automatic beat_t make_beat(input int row, input int col, input int kind, input int gap);
    beat_t beat;
    logic [1023:0] s;
    logic [1023:0] dp;
    beat.row = 7'(row);
    beat.col = 10'(col);
    beat.gap = gap;
    beat.tag = 0;
    beat.file_lanes = '0;
    beat.file_grad = '0;
    abt_stimulus::lanes(kind, LANES, s, dp);
    beat.s = s[32*LANES-1:0];
    beat.dp = dp[32*LANES-1:0];
    return beat;
  endfunction

  // Driver and model step, in the middle of every clock cycle
  always @(negedge clk) begin
    bit score_hs;
    bit mask_hs;
    bit stat_hs;
    beat_t beat;
    mask_t write;
    stat_t load;

    if (hold_state == HOLD_CHANGING && $realtime >= hold_settle_time)
      hold_state = hold_target ? HOLD_HELD : HOLD_RELEASED;

    check_outputs();
    drive_inputs(score_hs, beat, mask_hs, write, stat_hs, load);
    model_edge(score_hs, beat, mask_hs, write, stat_hs, load);
  end

  // Check each gradient again late in its cycle. A slice register that loads on the falling edge still
  // matches at the falling edge and only differs once the next beat has reached it.
  expect_t late_item;
  bit late_pending = 1'b0;
  int late_checked = 0;

  always @(negedge clk) begin
    #(late_delay);
    if (late_pending) begin
      late_pending = 1'b0;
      late_checked++;
      if (grad_valid !== 1'b1) begin
        fail("grad_valid fell within its cycle");
      end else if (grad_data !== late_item.grad) begin
        for (int i = 0; i < LANES; i++)
          if (grad_data[16*i +: 16] !== late_item.grad[16*i +: 16])
            $display("  lane %0d late in the cycle: expected %h, got %h", i, late_item.grad[16*i +: 16],
                     grad_data[16*i +: 16]);
        fail($sformatf("grad_data changed within the cycle of the beat accepted at edge %0d",
                       late_item.accept_edge));
      end
    end
  end

  task automatic check_outputs();
    expect_t item;
    if (!model_valid)
      return;

    // Gradients
    if (grad_valid === 1'b1) begin
      if (expect_queue.size() == 0 || expect_queue[0].due != edge_count) begin
        fail($sformatf("grad_valid is high with no beat due (edge %0d after rst_n last fell)",
                       edge_count - reset_fall_edge + 1));
      end else begin
        item = expect_queue.pop_front();
        compare_gradient(item);
        late_item = item;
        late_pending = grad_data === item.grad;
        if (rst_n === 1'b1) begin
          if (credit_skip > 0)
            credit_skip--;
          else
            credit_due.push_back(edge_count + longint'($urandom_range(credit_delay_max, credit_delay_min)));
        end
      end
    end else if (grad_valid !== 1'b0) begin
      fail("grad_valid is unknown");
    end else if (expect_queue.size() != 0 && expect_queue[0].due <= edge_count) begin
      fail($sformatf("gradient of the beat accepted at edge %0d (row %0d, column %0d) is missing",
                     expect_queue[0].accept_edge, expect_queue[0].row, expect_queue[0].col));
      void'(expect_queue.pop_front());
    end

    // Ready registers
    if (mask_wr_ready !== expect_mask_ready)
      fail($sformatf("mask_wr_ready is %b, expected %b (%0d edges after reset)", mask_wr_ready, expect_mask_ready,
                     edge_count - last_reset));
    if (stat_wr_ready !== expect_stat_ready)
      fail($sformatf("stat_wr_ready is %b, expected %b (%0d edges after reset)", stat_wr_ready, expect_stat_ready,
                     edge_count - last_reset));
    if (score_ready !== 1'b0 && score_ready !== 1'b1)
      fail("score_ready is unknown");
    else if (score_ready && !score_may)
      fail($sformatf("score_ready is high (credits %0d, hold %s, %0d edges after reset)",
                     credits, hold_state.name(), edge_count - last_reset));
    else if (!score_ready && score_must)
      fail($sformatf("score_ready is low with %0d credits free (%0d edges after reset)", credits,
                     edge_count - last_reset));

    // Cycles of mask_wr_ready low after each accepted write, against the bound of a row-major stream
    if (write_timed) begin
      if (mask_wr_ready === 1'b0) begin
        write_ready_low++;
      end else begin
        write_timed = 1'b0;
        if (write_row_major) begin
          row_major_writes++;
          if (write_ready_low > row_major_low_max)
            row_major_low_max = write_ready_low;
          if (write_ready_low == ROW_MAJOR_READY_LOW)
            cover_row_major_bound++;
          if (write_ready_low > ROW_MAJOR_READY_LOW)
            fail($sformatf("a mask write in a row-major stream kept mask_wr_ready low for %0d cycles, over the %0d stated",
                           write_ready_low, ROW_MAJOR_READY_LOW));
        end
      end
    end
  endtask

  task automatic compare_gradient(input expect_t item);
    int latency;
    int shown;
    latency = int'(edge_count - item.accept_edge);
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    gradients_checked++;

    if (grad_data !== item.grad) begin
      shown = 0;
      for (int i = 0; i < LANES && shown < 4; i++) begin
        if (grad_data[16*i +: 16] !== item.grad[16*i +: 16]) begin
          $display("  lane %0d: S %h dP %h L' %h D' %h keep %b: expected %h, got %h", i,
                   item.s[32*i +: 32], item.dp[32*i +: 32], item.l, item.d, item.keep[i],
                   item.grad[16*i +: 16], grad_data[16*i +: 16]);
          shown++;
        end
      end
      fail($sformatf("gradient mismatch for the beat accepted at edge %0d (row %0d, column %0d)",
                     item.accept_edge, item.row, item.col));
    end

    for (int i = 0; i < LANES; i++) begin
      if (item.file_lanes[i]) begin
        file_lanes_checked++;
        if (grad_data[16*i +: 16] !== item.file_grad[16*i +: 16])
          fail($sformatf("lane %0d differs from the vector file: expected %h, got %h", i,
                         item.file_grad[16*i +: 16], grad_data[16*i +: 16]));
      end
    end
  endtask

  task automatic drive_inputs(output bit score_hs, output beat_t beat, output bit mask_hs, output mask_t write,
                              output bit stat_hs, output stat_t load);
    bit present;

    // Scores
    present = 1'b0;
    if (beat_queue.size() != 0) begin
      if (beat_head_new) begin
        beat_gap_left = beat_queue[0].gap;
        beat_head_new = 1'b0;
      end
      if (beat_gap_left > 0)
        beat_gap_left--;
      else
        present = 1'b1;
    end
    score_valid = present;
    if (present) begin
      beat = beat_queue[0];
      score_row = beat.row;
      score_col = beat.col;
      score_s = beat.s;
      score_dp = beat.dp;
    end else begin
      score_row = 7'($urandom);
      score_col = 10'($urandom);
      for (int i = 0; i < LANES; i++) begin
        score_s[32*i +: 32] = $urandom;
        score_dp[32*i +: 32] = $urandom;
      end
    end
    score_hs = present && score_ready === 1'b1;
    if (score_hs) begin
      void'(beat_queue.pop_front());
      beat_head_new = 1'b1;
    end

    // Mask writes
    present = 1'b0;
    if (mask_queue.size() != 0) begin
      if (mask_head_new) begin
        mask_gap_left = mask_queue[0].gap;
        mask_head_new = 1'b0;
      end
      if (mask_gap_left > 0)
        mask_gap_left--;
      else
        present = 1'b1;
    end
    mask_wr_valid = present;
    if (present) begin
      write = mask_queue[0];
      mask_wr_addr = write.addr;
      mask_wr_data = write.data;
    end else begin
      mask_wr_addr = 11'($urandom);
      mask_wr_data = random_word();
    end
    mask_hs = present && mask_wr_ready === 1'b1;
    if (mask_hs) begin
      void'(mask_queue.pop_front());
      mask_head_new = 1'b1;
    end

    // Statistics loads
    present = 1'b0;
    if (stat_queue.size() != 0) begin
      if (stat_head_new) begin
        stat_gap_left = stat_queue[0].gap;
        stat_head_new = 1'b0;
      end
      if (stat_gap_left > 0)
        stat_gap_left--;
      else
        present = 1'b1;
    end
    stat_wr_valid = present;
    if (present) begin
      load = stat_queue[0];
      stat_wr_row = load.row;
      stat_wr_data = load.data;
    end else begin
      stat_wr_row = 7'($urandom);
      stat_wr_data = random_word();
    end
    stat_hs = present && stat_wr_ready === 1'b1;
    if (stat_hs) begin
      void'(stat_queue.pop_front());
      stat_head_new = 1'b1;
    end

    // Credits
    grad_credit = 1'b0;
    if (rst_n !== 1'b1) begin
      credit_due.delete();
      if (credit_reset_pulses && edge_count[0]) begin
        grad_credit = 1'b1;
        credit_pulses_in_reset++;
      end
    end else if (credit_extra > 0) begin
      grad_credit = 1'b1;
      credit_extra--;
    end else if (credit_enable && credit_due.size() != 0 && credit_due[0] <= edge_count) begin
      grad_credit = 1'b1;
      void'(credit_due.pop_front());
    end
  endtask

  task automatic model_edge(input bit score_hs, input beat_t beat, input bit mask_hs, input mask_t write,
                            input bit stat_hs, input stat_t load);
    longint next_edge;
    bit reset_now;
    bit row_start;
    logic [LANES-1:0] keep;
    logic [9:0] column;
    logic [10:0] word;
    logic [7:0] banks;
    expect_t item;

    next_edge = edge_count + 1;
    reset_now = (edge_count >= SYNC_STAGES) && (rst_samples[SYNC_STAGES - 1] !== 1'b1);

    if (!model_valid) begin
      if (!reset_now)
        return;
      model_valid = 1'b1;
    end

    if (reset_now) begin
      if (score_hs || mask_hs || stat_hs)
        fail($sformatf("transfer during core reset, edge %0d after rst_n fell (score %b, mask %b, statistics %b)",
                       next_edge - reset_fall_edge + 1, score_hs, mask_hs, stat_hs));
      if (expect_queue.size() != 0)
        cover_reset_drops += expect_queue.size();
      expect_queue.delete();
      // A write or load that waits through the reset edge is dropped, and one free to drain there may land
      if (mask_full && port_valid && port_banks[mask_buffer_addr[2:0]]) begin
        mask_mem[mask_buffer_addr] = mask_buffer_old;
        mask_known[mask_buffer_addr] = mask_buffer_old_known;
        cover_write_dropped++;
      end else if (mask_full) begin
        mask_known[mask_buffer_addr] = 1'b0;
      end
      if (stat_full && port_valid && port_row_start) begin
        stat_mem[stat_buffer_row] = stat_buffer_old;
        stat_known[stat_buffer_row] = stat_buffer_old_known;
        cover_load_dropped++;
      end else if (stat_full) begin
        stat_known[stat_buffer_row] = 1'b0;
      end
      mask_full = 1'b0;
      stat_full = 1'b0;
      write_timed = 1'b0;
      mask_wait = 0;
      stat_wait = 0;
      credits = CREDITS;
      sticky = 1'b0;
      beats_count = 0;
      stalls_count = 0;
      have_previous = 1'b0;
      held_known = 1'b0;
      port_valid = 1'b0;
      last_reset = next_edge;
      watch_first = 1'b1;
      first_seen = '{default: 1'b0};
      set_expectations(next_edge);
      return;
    end

    // First accesses after a reset take the first cycle with ready high
    if (watch_first) begin
      if (mask_wr_ready === 1'b1 && !first_seen[0]) begin
        first_seen[0] = 1'b1;
        if (mask_hs)
          cover_first_access++;
      end
      if (stat_wr_ready === 1'b1 && !first_seen[1]) begin
        first_seen[1] = 1'b1;
        if (stat_hs)
          cover_first_access++;
      end
      if (score_ready === 1'b1 && !first_seen[2]) begin
        first_seen[2] = 1'b1;
        if (score_hs)
          cover_first_access++;
      end
      if (score_hs && next_edge - last_reset == 4)
        cover_beat_at_b5++;
      if ((mask_hs || stat_hs) && next_edge - last_reset == 2)
        cover_transfer_at_b3++;
    end

    // Mask write buffer drains into a bank that the port registers do not read
    if (mask_full && !(port_valid && port_banks[mask_buffer_addr[2:0]]))
      mask_full = 1'b0;
    if (mask_hs) begin
      mask_buffer_old = mask_mem[write.addr];
      mask_buffer_old_known = mask_known[write.addr];
      mask_mem[write.addr] = write.data;
      mask_known[write.addr] = 1'b1;
      mask_full = 1'b1;
      mask_buffer_addr = write.addr;
      mask_writes++;
      write_timed = 1'b1;
      write_row_major = row_major;
      write_ready_low = 0;
    end
    mask_wait = mask_full ? mask_wait + 1 : 0;
    if (mask_wait == 100)
      cover_mask_long_wait++;

    // Load buffer drains in a cycle without a row-start read
    if (stat_full && !(port_valid && port_row_start))
      stat_full = 1'b0;
    if (stat_hs) begin
      if (have_previous && load.row == previous_row)
        cover_stat_in_use++;
      stat_buffer_old = stat_mem[load.row];
      stat_buffer_old_known = stat_known[load.row];
      stat_mem[load.row] = load.data;
      stat_known[load.row] = 1'b1;
      stat_full = 1'b1;
      stat_buffer_row = load.row;
      stat_loads++;
    end
    stat_wait = stat_full ? stat_wait + 1 : 0;
    if (stat_wait == 100)
      cover_stat_long_wait++;

    // Stalls count the cycle before this edge
    if (score_valid && score_ready === 1'b0) begin
      stalls_count++;
      if (hold_state == HOLD_HELD)
        cover_held_stall++;
      if (credits == 0)
        cover_credit_zero++;
    end

    port_valid = 1'b0;
    if (score_hs) begin
      if (next_edge - last_reset < 4)
        fail($sformatf("score beat accepted %0d edges after the last reset edge, before edge B+5", next_edge - last_reset));
      if (credits < 1)
        fail("score beat accepted with no credit free");
      if (hold_state == HOLD_HELD)
        fail("score beat accepted while the hold bit is set");

      row_start = !have_previous || beat.row != previous_row || beat.col <= previous_col;
      if (have_previous && beat.row == previous_row && beat.col <= previous_col)
        cover_col_not_above++;

      // Keep bits by column
      for (int i = 0; i < LANES; i++) begin
        column = beat.col + 10'(i);
        word = {beat.row, column[9:6]};
        if (!mask_known[word])
          fail($sformatf("testbench error: beat reads mask word %0d, which is not defined", word));
        keep[i] = mask_mem[word][column[5:0]];
        if (mask_full && mask_buffer_addr == word && i == 0)
          cover_mask_bypass++;
        if (mask_hs && write.addr == word && i == 0)
          cover_mask_same_edge++;
      end
      column = beat.col + 10'(LANES - 1);
      if (mask_full && mask_buffer_addr == {beat.row, column[9:6]} && column[9:6] != beat.col[9:6])
        cover_mask_bypass++;
      if (mask_hs && write.addr == {beat.row, column[9:6]} && column[9:6] != beat.col[9:6])
        cover_mask_same_edge++;

      banks = '0;
      banks[beat.col[8:6]] = 1'b1;
      if (beat.col[5:0] > 6'(64 - LANES)) begin
        column = beat.col + 10'd64;
        banks[column[8:6]] = 1'b1;
        cover_w1++;
      end
      if (beat.col[5:0] == 6'(64 - LANES))
        cover_second_word_limit++;
      if (int'(beat.col) + LANES - 1 > 1023)
        cover_wrap++;
      cover_offsets[beat.col]++;

      if (row_start) begin
        if (!stat_known[beat.row])
          fail($sformatf("testbench error: row start on row %0d, whose statistics are not defined", beat.row));
        held_stat = stat_mem[beat.row];
        held_known = 1'b1;
        if (stat_hs && load.row == beat.row)
          cover_stat_same_edge++;
        if (stat_full && stat_buffer_row == beat.row)
          cover_stat_bypass++;
      end else if (!held_known) begin
        fail("testbench error: beat without held statistics");
      end

      item.accept_edge = next_edge;
      item.due = next_edge + LATENCY;
      item.row = beat.row;
      item.col = beat.col;
      item.s = beat.s;
      item.dp = beat.dp;
      item.l = held_stat[31:0];
      item.d = held_stat[63:32];
      item.keep = keep;
      item.tag = beat.tag;
      item.file_lanes = beat.file_lanes;
      item.file_grad = beat.file_grad;
      for (int i = 0; i < LANES; i++)
        item.grad[16*i +: 16] = abt_ref::lane(beat.s[32*i +: 32], beat.dp[32*i +: 32], item.l, item.d, keep[i]);
      if (wrap_told(item))
        cover_wrap_told++;
      for (int i = 0; i < LANES; i++)
        if (beat.s[32*i +: 32] == item.l && item.l[30:23] >= 8'd134 && item.l[30:23] != 8'hff)
          cover_large_equal++;
      expect_queue.push_back(item);

      if (!first_accept.exists(beat.tag))
        first_accept[beat.tag] = next_edge;
      last_accept[beat.tag] = next_edge;

      credits--;
      beats_count++;
      have_previous = 1'b1;
      previous_row = beat.row;
      previous_col = beat.col;
      port_valid = 1'b1;
      port_banks = banks;
      port_row_start = row_start;
    end

    // Credit return, dropped above the maximum
    if (grad_credit) begin
      if (credits + 1 > CREDITS) begin
        sticky = 1'b1;
        cover_sticky++;
      end else begin
        credits++;
      end
    end

    set_expectations(next_edge);
  endtask

  // Lanes past column 1023 take the keep bits of columns 0 onwards of the beat's own row. A beat tells this
  // apart when its gradients differ both from those with the next row's keep bits in the wrapped lanes and
  // from those with the wrapped lanes dropped, as if no second word were read.
  function automatic bit wrap_told(input expect_t item);
    logic [6:0] next_row;
    logic [9:0] column;
    logic [10:0] word;
    logic [15:0] other;
    bit differs_next;
    bit differs_dropped;

    if (int'(item.col) + LANES - 1 <= 1023)
      return 1'b0;
    next_row = item.row + 7'd1;
    differs_next = 1'b0;
    differs_dropped = 1'b0;
    for (int i = 1024 - int'(item.col); i < LANES; i++) begin
      column = item.col + 10'(i);
      word = {next_row, column[9:6]};
      if (mask_known[word]) begin
        other = abt_ref::lane(item.s[32*i +: 32], item.dp[32*i +: 32], item.l, item.d, mask_mem[word][column[5:0]]);
        if (other !== item.grad[16*i +: 16])
          differs_next = 1'b1;
      end
      other = abt_ref::lane(item.s[32*i +: 32], item.dp[32*i +: 32], item.l, item.d, 1'b0);
      if (other !== item.grad[16*i +: 16])
        differs_dropped = 1'b1;
    end
    return differs_next && differs_dropped;
  endfunction

  // Outputs for the cycle after `next_edge`. The core counts as in reset from the cycle before the
  // first edge at which the reset acts, so no port accepts at that edge and the gradient due there is lost.
  task automatic set_expectations(input longint next_edge);
    bit reset_coming;
    reset_coming = (edge_count >= SYNC_STAGES - 1) && (rst_samples[SYNC_STAGES - 2] !== 1'b1);
    if (reset_coming) begin
      while (expect_queue.size() != 0 && expect_queue[0].due <= next_edge) begin
        void'(expect_queue.pop_front());
        cover_reset_drops++;
      end
    end
    // With last_reset at edge B+1, the write and load ports open in cycle B+2 and the score port in cycle
    // B+4, after the hold synchronizer has settled.
    expect_mask_ready = !reset_coming && !mask_full && next_edge - last_reset >= 1;
    expect_stat_ready = !reset_coming && !stat_full && next_edge - last_reset >= 1;
    score_may = !reset_coming && (next_edge - last_reset >= 3) && hold_state != HOLD_HELD && credits >= 1;
    score_must = score_may && hold_state == HOLD_RELEASED;
    if (history_on)
      counter_history.push_back(counters_now());
  endtask

  // Register ring master and checker
  typedef enum int {RING_LOCAL, RING_FORWARD, RING_PASS} ring_kind_t;

  bit ring_valid_model = 1'b0;
  bit ring_reset_previous = 1'b0;
  bit control_hold = 1'b0;
  bit ring_junk = 1'b0;
  int cover_ring_first_access = 0;
  int cover_ring_drops = 0;
  int cover_counter_reads = 0;
  int cover_reads_across_reset = 0;
  int ring_junk_flits = 0;

  // The master keeps one transaction outstanding
  bit ring_request = 1'b0;
  bit ring_sent = 1'b0;
  bit ring_done = 1'b0;
  bit ring_dropped = 1'b0;
  ring_kind_t ring_kind = RING_LOCAL;
  int ring_stage = 0;
  logic [47:0] ring_flit = '0;
  logic [47:0] ring_reply = '0;

  // Expected output flit
  bit out_pending = 1'b0;
  bit out_exact = 1'b0;
  longint out_due = 0;
  longint out_deadline = 0;
  logic [47:0] out_flit = '0;
  logic [47:0] out_mask = '0;
  int out_counter = 0;
  bit read_saw_reset = 1'b0;

  function automatic logic [47:0] make_flit(input int hop, input bit error, input bit response, input bit write,
                                            input logic [7:0] addr, input logic [31:0] data);
    return {5'(hop), error, response, write, addr, data};
  endfunction

  function automatic bit known_address(input logic [7:0] addr);
    return addr == ADDR_CONFIG || addr == ADDR_CONTROL || addr == ADDR_BEATS || addr == ADDR_STALLS
        || addr == ADDR_STATUS;
  endfunction

  always @(negedge ring_clk) begin
    longint next_edge;
    bit reset_now;
    bit present;
    bit request;
    logic [47:0] flit;

    next_edge = ring_edge + 1;
    reset_now = (ring_edge >= SYNC_STAGES) && (ring_rst_samples[SYNC_STAGES - 1] !== 1'b1);
    ring_check_output();

    // Drive ring_in for the next edge
    present = 1'b0;
    request = 1'b0;
    flit = 48'({$urandom, $urandom});
    if (ring_valid_model && ring_request && !ring_sent && !out_pending && !reset_now) begin
      present = 1'b1;
      request = 1'b1;
      flit = ring_flit;
    end else if (ring_junk && reset_now) begin
      present = 1'b1;
      ring_junk_flits++;
    end
    ring_in_valid = present;
    ring_in_data = flit;

    if (!ring_valid_model) begin
      if (reset_now) begin
        ring_valid_model = 1'b1;
        ring_reset_previous = 1'b1;
      end
    end else if (reset_now) begin
      ring_reset_previous = 1'b1;
      if (control_hold || hold_state != HOLD_RELEASED) begin
        hold_state = HOLD_CHANGING;
        hold_target = 1'b0;
        hold_settle_time = $realtime + RING_PERIOD / 2.0 + 8.0 * period_ns;
      end
      control_hold = 1'b0;
      if (ring_request && ring_sent) begin
        ring_dropped = 1'b1;
        ring_done = 1'b1;
        ring_request = 1'b0;
        history_on = 1'b0;
        cover_ring_drops++;
      end
      out_pending = 1'b0;
    end else begin
      if (ring_reset_previous && request)
        cover_ring_first_access++;
      ring_reset_previous = 1'b0;
      if (request) begin
        ring_sent = 1'b1;
        expect_ring_output(flit, next_edge);
      end
    end
  end

  // What the node must send for a flit registered at edge `edge_in`
  task automatic expect_ring_output(input logic [47:0] flit, input longint edge_in);
    logic [7:0] addr;
    bit write;
    logic [31:0] data;

    addr = flit[39:32];
    write = flit[40];
    data = flit[31:0];
    out_pending = 1'b1;
    out_mask = '1;
    out_counter = 0;

    if (flit[41]) begin
      out_exact = 1'b1;
      out_due = edge_in + 1;
      out_flit = flit;
      return;
    end
    if (flit[47:43] != 5'd0) begin
      out_exact = 1'b1;
      out_due = edge_in + 1;
      out_flit = {flit[47:43] - 5'd1, flit[42:0]};
      return;
    end

    out_flit = make_flit(0, 1'b0, 1'b1, write, addr, 32'd0);
    out_due = edge_in + 2;
    out_deadline = edge_in + RING_TIMEOUT;
    if (addr == ADDR_CONFIG) begin
      out_exact = 1'b1;
      if (write) begin
        out_flit[42] = 1'b1;
        out_mask[31:0] = '0;
      end else begin
        out_flit[31:0] = CONFIG_VALUE;
      end
    end else if (addr == ADDR_CONTROL) begin
      out_exact = 1'b1;
      if (write) begin
        out_flit[31:0] = data;
        if (data[0] != control_hold || hold_state == HOLD_CHANGING) begin
          hold_state = HOLD_CHANGING;
          hold_target = data[0];
          hold_settle_time = 1.0e12;
        end
      end else begin
        out_flit[31:0] = {31'd0, control_hold};
      end
    end else begin
      // Counters answer after the core handshake, and other addresses are given the same window
      out_exact = 1'b0;
      if (!known_address(addr) || write) begin
        out_flit[42] = 1'b1;
        out_mask[31:0] = '0;
      end else begin
        out_mask[31:0] = '0;
        out_counter = int'(addr - ADDR_BEATS) + 1;
        counter_history.delete();
        counter_history.push_back(counters_now());
        history_on = 1'b1;
        read_saw_reset = 1'b0;
        cover_counter_reads++;
      end
    end
  endtask

  task automatic ring_check_output();
    bit due;
    if (!ring_valid_model)
      return;

    due = out_pending && (out_exact ? ring_edge == out_due : (ring_edge >= out_due && ring_edge <= out_deadline));
    if (ring_out_valid === 1'b1) begin
      if (!due) begin
        fail($sformatf("ring_out_valid is high with no flit due (data %h)", ring_out_data));
        return;
      end
      out_pending = 1'b0;
      if ((ring_out_data & out_mask) !== (out_flit & out_mask))
        fail($sformatf("ring flit %h, expected %h (compared bits %h)", ring_out_data, out_flit, out_mask));
      if (out_counter != 0)
        check_counter(out_counter, ring_out_data[31:0]);
      ring_progress(ring_out_data);
    end else if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid is unknown");
    end else if (out_pending) begin
      if ((out_exact && ring_edge >= out_due) || (!out_exact && ring_edge > out_deadline)) begin
        fail($sformatf("ring flit %h did not come out", out_flit));
        out_pending = 1'b0;
        ring_dropped = 1'b1;
        ring_done = 1'b1;
        ring_request = 1'b0;
        history_on = 1'b0;
      end
    end
  endtask

  task automatic check_counter(input int which, input logic [31:0] value);
    bit found;
    found = 1'b0;
    foreach (counter_history[i]) begin
      case (which)
        1: found |= counter_history[i].beats == int'(value);
        2: found |= counter_history[i].stalls == int'(value);
        default: found |= counter_history[i].status == value;
      endcase
    end
    if (which == 3 && (value[1] || value[2]))
      cover_status_waiting++;
    if (read_saw_reset)
      cover_reads_across_reset++;
    history_on = 1'b0;
    if (!found)
      fail($sformatf("counter read %0d returned %h, which the counter never held during the read", which, value));
  endtask

  task automatic ring_progress(input logic [47:0] flit);
    if (ring_kind == RING_FORWARD && ring_stage == 0) begin
      // The rest of the ring answers with a response that passes through
      ring_stage = 1;
      ring_flit = make_flit($urandom_range(31, 0), 1'($urandom), 1'b1, 1'($urandom), 8'($urandom), $urandom);
      ring_sent = 1'b0;
      return;
    end
    if (ring_kind == RING_LOCAL && ring_flit[40] && ring_flit[39:32] == ADDR_CONTROL) begin
      control_hold = ring_flit[0];
      hold_state = HOLD_CHANGING;
      hold_target = control_hold;
      hold_settle_time = $realtime + 8.0 * period_ns;
    end
    ring_reply = flit;
    ring_dropped = 1'b0;
    ring_done = 1'b1;
    ring_request = 1'b0;
  endtask

  task automatic ring_access(input logic [47:0] flit, input ring_kind_t kind, output logic [47:0] reply,
                             output bit dropped);
    while (ring_request)
      @(posedge ring_clk);
    ring_flit = flit;
    ring_kind = kind;
    ring_stage = 0;
    ring_sent = 1'b0;
    ring_done = 1'b0;
    ring_dropped = 1'b0;
    ring_request = 1'b1;
    while (!ring_done)
      @(posedge ring_clk);
    reply = ring_reply;
    dropped = ring_dropped;
    ring_sent = 1'b0;
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [31:0] data);
    logic [47:0] reply;
    bit dropped;
    ring_access(make_flit(0, 1'b0, 1'b0, 1'b0, addr, $urandom), RING_LOCAL, reply, dropped);
    if (dropped)
      fail($sformatf("ring read of %h was dropped", addr));
    data = reply[31:0];
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [31:0] data, output bit error);
    logic [47:0] reply;
    bit dropped;
    ring_access(make_flit(0, 1'b0, 1'b0, 1'b1, addr, data), RING_LOCAL, reply, dropped);
    if (dropped)
      fail($sformatf("ring write of %h was dropped", addr));
    error = reply[42];
  endtask

  // Background ring traffic
  bit ring_background = 1'b0;
  bit ring_background_busy = 1'b0;

  task automatic ring_background_loop();
    logic [47:0] reply;
    bit dropped;
    logic [7:0] addresses [5] = '{ADDR_CONFIG, ADDR_CONTROL, ADDR_BEATS, ADDR_STALLS, ADDR_STATUS};
    forever begin
      if (ring_background) begin
        ring_background_busy = 1'b1;
        ring_access(make_flit(0, 1'b0, 1'b0, 1'b0, addresses[$urandom_range(4, 0)], $urandom), RING_LOCAL,
                    reply, dropped);
        ring_background_busy = 1'b0;
      end else begin
        @(posedge ring_clk);
      end
    end
  endtask

  task automatic stop_ring_background();
    ring_background = 1'b0;
    while (ring_background_busy)
      @(posedge ring_clk);
  endtask

  // Background core traffic: beats on live rows, writes and loads on scratch rows
  bit traffic_on = 1'b0;
  bit scratch_on = 1'b0;
  int live_rows = 32;

  task automatic traffic_loop();
    int row;
    int col;
    row = 0;
    col = 992;
    forever begin
      @(posedge clk);
      if (traffic_on && beat_queue.size() < 4) begin
        if ($urandom_range(1, 0) == 1 && col + LANES < 1024) begin
          col = col + LANES;
        end else begin
          row = $urandom_range(live_rows - 1, 0);
          col = $urandom_range(1023, 0);
        end
        beat_queue.push_back(make_beat(row, col, 0, 0));
      end
      if (scratch_on && mask_queue.size() < 2)
        push_write($urandom_range(2047, 1024), random_word(), 0);
      if (scratch_on && stat_queue.size() < 2)
        push_load($urandom_range(127, 64), typical_stat(), 0);
    end
  endtask

  // Stimulus helpers
  real clock_period = 0.889;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic push_beat(input int row, input int col, input int kind, input int gap);
    beat_queue.push_back(make_beat(row, col, kind, gap));
  endtask

  task automatic push_write(input int addr, input logic [63:0] data, input int gap);
    mask_t write;
    write.addr = 11'(addr);
    write.data = data;
    write.gap = gap;
    mask_queue.push_back(write);
  endtask

  task automatic push_load(input int row, input logic [63:0] data, input int gap);
    stat_t load;
    load.row = 7'(row);
    load.data = data;
    load.gap = gap;
    stat_queue.push_back(load);
  endtask

  task automatic write_rows(input int first, input int last);
    for (int row = first; row <= last; row++)
      for (int word = 0; word < 16; word++)
        push_write(row * 16 + word, random_word(), 0);
  endtask

  task automatic load_rows(input int first, input int last);
    for (int row = first; row <= last; row++)
      push_load(row, typical_stat(), 0);
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (beat_queue.size() != 0 || mask_queue.size() != 0 || stat_queue.size() != 0
           || expect_queue.size() != 0 || mask_full || stat_full || (credit_enable && credit_due.size() != 0)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain (beats %0d, writes %0d, loads %0d, expected %0d)",
                       beat_queue.size(), mask_queue.size(), stat_queue.size(), expect_queue.size()));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_ports_drained(input int limit);
    int waited;
    waited = 0;
    while (mask_queue.size() != 0 || stat_queue.size() != 0 || mask_full || stat_full) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("mask writes and statistics loads did not drain");
        return;
      end
    end
  endtask

  function automatic real fraction();
    return 0.1 + 0.8 * real'($urandom_range(1000, 0)) / 1000.0;
  endfunction

  int core_resets = 0;

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(clock_period * fraction());
    rst_n = 1'b0;
    if (history_on)
      read_saw_reset = 1'b1;
    core_resets++;
    #(clock_period * cycles);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    @(posedge ring_clk);
    #(RING_PERIOD * fraction());
    ring_rst_n = 1'b0;
    #(RING_PERIOD * cycles);
    ring_rst_n = 1'b1;
  endtask

  task automatic require(input int count, input string what);
    $display("  %s: %0d", what, count);
    if (count == 0)
      fail($sformatf("the run never reached: %s", what));
  endtask

  // Workload: one whole score tile at full rate
  task automatic test_workload();
    logic [31:0] value;
    longint tile_cycles;

    write_rows(0, 127);
    load_rows(0, 127);
    wait_drained(10000);

    // At 24 lanes a row takes 43 beats, and the last one wraps its lanes 16 to 23 onto columns 0 to 7
    for (int row = 0; row < 128; row++) begin
      for (int block = 0; block < ROW_BEATS; block++) begin
        beat_t beat;
        beat = make_beat(row, LANES * block, 0, 0);
        beat.tag = 1;
        beat_queue.push_back(beat);
      end
    end
    wait_drained(10000);

    tile_cycles = last_accept[1] - first_accept[1] + 1;
    $display("FIGURE tile_cycles %0d", tile_cycles);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (tile_cycles != 128 * ROW_BEATS)
      fail($sformatf("the tile took %0d cycles, not %0d", tile_cycles, 128 * ROW_BEATS));
    if (latency_min != LATENCY || latency_max != LATENCY)
      fail("latency is not fixed at LATENCY");
    if (LANES < 32)
      require(cover_wrap_told, "wrapping beats whose keep bits tell the beat's own row from the next");

    ring_read(ADDR_BEATS, value);
    ring_read(ADDR_STALLS, value);
    ring_read(ADDR_STATUS, value);
  endtask

  // Credits: starvation, isolated beats, extra pulses, pulses during reset
  task automatic test_credits();
    logic [31:0] value;

    write_rows(0, 7);
    load_rows(0, 7);
    wait_drained(2000);

    // Starvation stops the port after exactly the free credits
    credit_enable = 1'b0;
    for (int i = 0; i < 48; i++)
      push_beat($urandom_range(7, 0), $urandom_range(1023, 0), 0, 0);
    wait_cycles(120);
    if (beat_queue.size() != 48 - CREDITS)
      fail($sformatf("%0d beats were accepted without credit returns", 48 - beat_queue.size()));
    ring_read(ADDR_STATUS, value);
    ring_read(ADDR_STALLS, value);
    credit_enable = 1'b1;
    wait_drained(2000);

    // Slow returns keep the counter near zero
    credit_delay_min = 1;
    credit_delay_max = 24;
    for (int i = 0; i < 200; i++)
      push_beat($urandom_range(7, 0), $urandom_range(1023, 0), 0, 0);
    wait_drained(20000);

    // Single beats after idle, with other data on the bus in between
    credit_delay_min = 1;
    credit_delay_max = 3;
    for (int i = 0; i < 120; i++)
      push_beat($urandom_range(7, 0), $urandom_range(1023, 0), 0, $urandom_range(40, 1));
    wait_drained(20000);
    credit_delay_max = 1;

    // A return at the accept edge with the counter full is no overflow
    credit_skip = 1;
    @(posedge clk);
    push_beat(1, 0, 0, 0);
    credit_extra = 1;
    wait_drained(200);
    if (sticky)
      fail("testbench error: the return did not meet the accept");
    ring_read(ADDR_STATUS, value);

    // Pulses beyond the maximum set the sticky bit
    credit_extra = 3;
    wait_cycles(10);
    ring_read(ADDR_STATUS, value);
    if (!value[0])
      fail("credit_overflow is not set after extra credit pulses");
    for (int i = 0; i < 40; i++)
      push_beat($urandom_range(7, 0), $urandom_range(1023, 0), 0, 0);
    wait_drained(2000);
    ring_read(ADDR_STATUS, value);

    // Pulses during a reset in mid-traffic are ignored
    for (int i = 0; i < 24; i++)
      push_beat($urandom_range(7, 0), $urandom_range(1023, 0), 0, 0);
    wait_cycles(12);
    credit_reset_pulses = 1'b1;
    core_reset(32);
    credit_reset_pulses = 1'b0;
    wait_drained(2000);
    if (credit_pulses_in_reset == 0)
      fail("testbench error: no credit pulse during reset");
    ring_read(ADDR_STATUS, value);
    if (value[0] || value[13:8] != 6'(CREDITS))
      fail($sformatf("STATUS after reset is %h", value));

    // The counter restarts at 32
    credit_enable = 1'b0;
    for (int i = 0; i < 40; i++)
      push_beat($urandom_range(7, 0), $urandom_range(1023, 0), 0, 0);
    wait_cycles(120);
    if (beat_queue.size() != 40 - CREDITS)
      fail($sformatf("%0d beats were accepted after reset without credit returns", 40 - beat_queue.size()));
    credit_enable = 1'b1;
    wait_drained(2000);

    // A reset while the port stalls, with the beats withdrawn during the reset, leaves no stall counted
    credit_enable = 1'b0;
    for (int i = 0; i < 40; i++)
      push_beat($urandom_range(7, 0), $urandom_range(1023, 0), 0, 0);
    wait_cycles(60);
    fork
      core_reset(32);
      begin
        wait_cycles(8);
        beat_queue.delete();
        beat_head_new = 1'b1;
      end
    join
    credit_enable = 1'b1;
    wait_drained(2000);
    ring_read(ADDR_STALLS, value);
    if (value != 0)
      fail($sformatf("STALLS is %0d after a reset with no stall since", value));

    require(cover_credit_zero, "stall cycles with no credit");
    require(cover_sticky, "credit returns beyond the maximum");
    require(cover_first_access, "accesses in the first cycle after reset");
    require(cover_reset_drops, "beats dropped by reset");
  endtask

  // Mask writes against reads of the same bank and word
  task automatic test_mask();
    logic [63:0] data;
    int col;

    load_rows(0, 127);
    write_rows(0, 15);
    wait_drained(2000);

    // Row-major beats on one word, the write at the first beat, the second or later. The bound of a
    // row-major stream holds for offsets in steps of LANES from 0, which excludes the start at 40.
    for (int k = 0; k < 24; k++) begin
      int row;
      row = k % 16;
      col = (k < 12) ? 0 : 40;
      row_major = k < 12;
      @(posedge clk);
      push_beat(row, col, 0, 0);
      push_beat(row, col + LANES, 0, 0);
      push_beat(row, col + 2 * LANES, 0, 0);
      push_write(row * 16 + ((k < 12) ? 0 : 1), random_word(), k % 3);
      wait_drained(200);
    end

    // Whole rows with writes into the row being read
    row_major = 1'b1;
    for (int row = 0; row < 8; row++) begin
      @(posedge clk);
      for (int block = 0; block < ROW_BEATS; block++)
        push_beat(row, LANES * block, 0, 0);
      for (int i = 0; i < 8; i++)
        push_write(row * 16 + $urandom_range(15, 0), random_word(), $urandom_range(6, 0));
      wait_drained(500);
    end

    // Across the end of a row, with a write into bank 0 accepted at each beat in turn. At 24 lanes the beat
    // at offset 1008 reads word 0 of its own row for lanes 16 to 23, and offsets 0, 24 and 48 of the next
    // row read that row's word 0, so bank 0 is read by four beats in a row. At 32 lanes offsets 0 and 32
    // read it.
    for (int k = 0; k < 24; k++) begin
      int row;
      int target;
      row = k % 15;
      case (k % 3)
        0: target = row * 16;
        1: target = (row + 1) * 16;
        default: target = $urandom_range(15, 0) * 16 + 8 * $urandom_range(1, 0);
      endcase
      @(posedge clk);
      for (int block = ROW_BEATS - 4; block < ROW_BEATS; block++)
        push_beat(row, LANES * block, 0, 0);
      for (int block = 0; block < 5; block++)
        push_beat(row + 1, LANES * block, 0, 0);
      push_write(target, random_word(), k % 8);
      wait_drained(200);
    end
    row_major = 1'b0;
    $display("  mask_wr_ready low in a row-major stream: at most %0d cycles over %0d writes, %0d stated",
             row_major_low_max, row_major_writes, ROW_MAJOR_READY_LOW);
    if (ROW_MAJOR_READY_LOW == 0)
      fail($sformatf("no bound on the wait of a mask write is stated for %0d lanes", LANES));
    require(cover_row_major_bound, "writes in a row-major stream that hold mask_wr_ready low for the whole bound");
    if (LANES < 32)
      require(cover_wrap_told, "wrapping beats whose keep bits tell the beat's own row from the next");

    // Down one column, every beat in the same bank, with writes held for the whole pass
    for (int pass = 0; pass < 2; pass++) begin
      col = (pass == 0) ? 128 : 240;
      @(posedge clk);
      for (int i = 0; i < 128; i++)
        push_beat(i % 16, col, 0, 0);
      push_write(9 * 16 + col / 64, random_word(), 2);
      push_write(12 * 16 + col / 64, random_word(), 0);
      push_write(3 * 16 + (col / 64 + 1) % 16, random_word(), 0);
      wait_drained(1000);
    end

    // Words overwritten with fewer ones
    for (int step = 0; step < 4; step++) begin
      for (int row = 0; row < 4; row++) begin
        for (int word = 0; word < 16; word++) begin
          case (step)
            0: data = '1;
            1: data = '0;
            2: data = random_word();
            default: data = mask_mem[row * 16 + word] & random_word();
          endcase
          push_write(row * 16 + word, data, 0);
        end
      end
      wait_drained(1000);
      for (int row = 0; row < 4; row++)
        for (int block = 0; block < ROW_BEATS; block++)
          push_beat(row, LANES * block + (step == 3 ? 37 : 0), 0, 0);
      wait_drained(1000);
    end

    // Random mix
    for (int i = 0; i < 300; i++)
      push_write($urandom_range(255, 0), random_word(), $urandom_range(5, 0));
    for (int i = 0; i < 1200; i++)
      push_beat($urandom_range(15, 0), $urandom_range(1023, 0), 0, $urandom_range(2, 0) == 0 ? 1 : 0);
    wait_drained(10000);

    require(cover_mask_same_edge, "writes at the edge of a beat reading the word");
    require(cover_mask_bypass, "beats reading a word whose write waits");
    require(cover_mask_long_wait, "writes waiting 100 cycles or more");
    require(cover_w1, "beats reading a second word");
  endtask

  // Statistics loads against row starts
  task automatic test_stats();
    logic [31:0] value;

    write_rows(0, 15);
    load_rows(0, 127);
    wait_drained(2000);

    // A load at the edge of the row start, one edge later and two edges later
    for (int k = 0; k < 12; k++) begin
      int row;
      row = k;
      @(posedge clk);
      push_beat(row, 0, 0, 0);
      push_beat(row, LANES, 0, 0);
      push_beat(row, 2 * LANES, 0, 0);
      push_load(row, typical_stat(), k % 3);
      push_beat(row, 0, 0, 4);
      push_beat(row, LANES, 0, 0);
      wait_drained(200);
    end

    // Two one-row tiles back to back on one row, the load at various beats of the first
    for (int variant = 0; variant < 6; variant++) begin
      int gaps [6] = '{0, 5, ROW_BEATS - 2, ROW_BEATS - 1, ROW_BEATS, ROW_BEATS + 1};
      int row;
      row = 4 + variant;
      @(posedge clk);
      for (int pass = 0; pass < 2; pass++)
        for (int block = 0; block < ROW_BEATS; block++)
          push_beat(row, LANES * block, 0, 0);
      push_load(row, typical_stat(), gaps[variant]);
      wait_drained(500);
    end

    // A column offset not above the previous one starts the row again
    for (int k = 0; k < 4; k++) begin
      int row;
      row = 10 + k;
      @(posedge clk);
      push_beat(row, 0, 0, 0);
      push_beat(row, LANES, 0, 0);
      push_beat(row, 2 * LANES, 0, 0);
      push_load(row, typical_stat(), 3);
      push_beat(row, (k % 2 == 0) ? LANES : 2 * LANES, 0, 4);
      push_beat(row, 3 * LANES, 0, 0);
      push_load(row, typical_stat(), 8);
      push_beat(row, 3 * LANES, 0, 6);
      wait_drained(200);
    end

    // Down one column, every beat a row start, with loads held for the whole pass
    @(posedge clk);
    for (int i = 0; i < 128; i++)
      push_beat(i % 16, 64, 0, 0);
    push_load(9, typical_stat(), 2);
    push_load(13, typical_stat(), 0);
    wait_drained(1000);
    ring_read(ADDR_STATUS, value);

    // Random mix
    for (int i = 0; i < 200; i++)
      push_load($urandom_range(15, 0), typical_stat(), $urandom_range(8, 0));
    for (int i = 0; i < 1200; i++) begin
      int row;
      row = $urandom_range(15, 0);
      push_beat(row, $urandom_range(1023, 0), 0, $urandom_range(3, 0) == 0 ? 1 : 0);
    end
    wait_drained(10000);

    require(cover_stat_same_edge, "loads at the edge of a row start of that row");
    require(cover_stat_bypass, "row starts of a row whose load waits");
    require(cover_stat_long_wait, "loads waiting 100 cycles or more");
    require(cover_stat_in_use, "loads to the row in use");
    require(cover_col_not_above, "row starts by a column not above the previous");
  endtask

  // Every column offset
  task automatic test_columns();
    int missing;

    write_rows(0, 7);
    load_rows(0, 7);
    wait_drained(2000);

    for (int col = 0; col < 1024; col++)
      push_beat(3, col, 0, 0);
    wait_drained(5000);
    for (int col = 1023; col >= 0; col--)
      push_beat($urandom_range(7, 0), col, 0, 0);
    wait_drained(5000);

    missing = 0;
    for (int col = 0; col < 1024; col++)
      if (cover_offsets[col] < 2)
        missing++;
    if (missing != 0)
      fail($sformatf("%0d column offsets were not accepted twice", missing));
    require(cover_w1, "beats reading a second word");
    require(cover_second_word_limit, "beats at the last offset in a word that reads no second word");
    require(cover_wrap, "beats wrapping to column 0");
    require(cover_wrap_told, "wrapping beats whose keep bits tell the beat's own row from the next");
  endtask

  // Special operand values through the block
  task automatic test_specials();
    logic [63:0] pairs [16] = '{
      {32'h3f80_0000, 32'h0000_0000}, {32'h0000_0000, 32'h8000_0000}, {32'h8000_0001, 32'h0000_0001},
      {32'h3f80_0000, 32'h7f80_0000}, {32'h3f80_0000, 32'hff80_0000}, {32'h3f80_0000, 32'h7fc0_0000},
      {32'h7fc0_0000, 32'h3f80_0000}, {32'h7f80_0000, 32'h3f80_0000}, {32'hff80_0000, 32'h3f80_0000},
      {32'h3f80_0000, 32'hc2c8_0000}, {32'h3f80_0000, 32'h42c8_0000}, {32'hff7f_ffff, 32'h7f7f_ffff},
      {32'h0080_0000, 32'h0080_0000}, {32'h0000_0000, 32'h42fe_0000}, {32'h8000_0000, 32'hc2fc_0000},
      {32'h7e80_0000, 32'h4b00_0000}
    };
    // L' of magnitude 128 or more: the smallest, 2^23, 2^30, 2^63 and the largest finite, of either sign
    logic [31:0] large_l [8] = '{
      32'h4300_0000, 32'hc300_0000, 32'h4b00_0000, 32'hcb00_0000, 32'h4e80_0000, 32'hdf00_0000, 32'h7f7f_ffff,
      32'hff7f_ffff
    };

    write_rows(0, 31);
    load_rows(0, 15);
    for (int row = 16; row < 32; row++)
      push_load(row, pairs[row - 16], 0);
    wait_drained(2000);

    for (int i = 0; i < 1500; i++) begin
      int row;
      row = $urandom_range(31, 0);
      push_beat(row, $urandom_range(1023, 0), ($urandom_range(3, 0) == 0) ? 2 : 1, $urandom_range(1, 0));
    end
    wait_drained(10000);

    // Random special statistics as well
    for (int row = 16; row < 32; row++)
      push_load(row, {special_fp(), special_fp()}, 0);
    wait_drained(2000);
    for (int i = 0; i < 500; i++)
      push_beat($urandom_range(31, 16), $urandom_range(1023, 0), 1, 0);
    wait_drained(10000);

    // S equal to L' of magnitude 128 or more in every lane, so S - L' is +0 and P' is exactly 1 however large
    // the operands are. Other beats take dP equal to D', where a kept lane has u = +0.
    write_rows(32, 47);
    for (int row = 32; row < 48; row++) begin
      logic [31:0] l;
      l = (row < 40) ? large_l[row - 32] : {1'($urandom), 8'($urandom_range(254, 134)), 23'($urandom)};
      push_load(row, {random_fp(100, 140), l}, 0);
    end
    wait_drained(2000);
    for (int i = 0; i < 200; i++) begin
      beat_t beat;
      int row;
      row = $urandom_range(47, 32);
      beat = make_beat(row, $urandom_range(1023, 0), 0, 0);
      for (int lane = 0; lane < LANES; lane++)
        if (i % 4 != 3)
          beat.s[32*lane +: 32] = stat_mem[row][31:0];
        else
          beat.dp[32*lane +: 32] = stat_mem[row][63:32];
      beat_queue.push_back(beat);
    end
    wait_drained(10000);
    require(cover_large_equal, "lanes with S equal to L' of magnitude 128 or more");
  endtask

  // Lane vectors of the model, checked on the function and through the block
  task automatic test_vectors();
    string path;
    int fd;
    int count;
    int bad;
    logic [31:0] fields [6];
    logic [31:0] vs [$];
    logic [31:0] vdp [$];
    logic [31:0] vl [$];
    logic [31:0] vd [$];
    bit vk [$];
    logic [15:0] ve [$];
    int group_of [logic [63:0]];
    int group_size [$];
    int group_start [$];
    int group_fill [$];
    int members [$];
    int group_key [$];
    int order [$];
    int group;
    int position;
    int chunk;
    int row;
    int rows_used;
    int sent;

    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/lane_vectors.hex";
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fscanf(fd, "%h %h %h %h %h %h", fields[0], fields[1], fields[2], fields[3], fields[4], fields[5])
           == 6) begin
      vs.push_back(fields[0]);
      vdp.push_back(fields[1]);
      vl.push_back(fields[2]);
      vd.push_back(fields[3]);
      vk.push_back(fields[4][0]);
      ve.push_back(fields[5][15:0]);
    end
    $fclose(fd);
    count = vs.size();
    if (count == 0)
      fail("the vector file holds no vectors");

    // The function against every vector
    bad = 0;
    for (int i = 0; i < count; i++) begin
      logic [15:0] result;
      result = abt_ref::lane(vs[i], vdp[i], vl[i], vd[i], vk[i]);
      if (result !== ve[i]) begin
        bad++;
        if (bad <= 8)
          $display("  vector %0d: %h %h %h %h %b expected %h, function gives %h", i, vs[i], vdp[i], vl[i], vd[i],
                   vk[i], ve[i], result);
      end
    end
    $display("  %0d vectors, %0d differ from the lane function", count, bad);
    if (bad != 0)
      fail("the lane function differs from the vector file");

    // Vectors sharing L' and D' share a row
    for (int i = 0; i < count; i++) begin
      logic [63:0] key;
      key = {vd[i], vl[i]};
      if (!group_of.exists(key)) begin
        group_of[key] = group_size.size();
        group_size.push_back(0);
        group_key.push_back(i);
      end
      group_size[group_of[key]]++;
    end
    for (int g = 0; g < group_size.size(); g++) begin
      group_start.push_back(g == 0 ? 0 : group_start[g - 1] + group_size[g - 1]);
      group_fill.push_back(0);
    end
    for (int i = 0; i < count; i++)
      members.push_back(0);
    for (int i = 0; i < count; i++) begin
      group = group_of[{vd[i], vl[i]}];
      members[group_start[group] + group_fill[group]] = i;
      group_fill[group]++;
    end

    // Groups of several vectors first, then single ones up to the row budget
    for (int g = 0; g < group_size.size(); g++)
      if (group_size[g] > 1)
        order.push_back(g);
    for (int g = 0; g < group_size.size(); g++)
      if (group_size[g] == 1)
        order.push_back(g);

    // Batches of up to 128 rows: loads and mask words first, then the beats
    write_rows(0, 127);
    wait_drained(10000);
    position = 0;
    chunk = 0;
    rows_used = 0;
    sent = 0;
    while (position < order.size() && rows_used < VECTOR_ROWS) begin
      int batch_group [128];
      int batch_chunk [128];
      int rows;
      rows = 0;
      while (rows < 128 && position < order.size() && rows_used < VECTOR_ROWS) begin
        int first;
        group = order[position];
        first = group_key[group];
        batch_group[rows] = group;
        batch_chunk[rows] = chunk;
        push_load(rows, {vd[first], vl[first]}, 0);
        rows++;
        rows_used++;
        chunk++;
        if (chunk * 1024 >= group_size[group]) begin
          position++;
          chunk = 0;
        end
      end
      for (row = 0; row < rows; row++) begin
        int base;
        int used;
        logic [63:0] word;
        base = group_start[batch_group[row]] + batch_chunk[row] * 1024;
        used = group_size[batch_group[row]] - batch_chunk[row] * 1024;
        if (used > 1024)
          used = 1024;
        for (int w = 0; w < (used + 63) / 64; w++) begin
          word = random_word();
          for (int j = 0; j < 64; j++)
            if (w * 64 + j < used)
              word[j] = vk[members[base + w * 64 + j]];
          push_write(row * 16 + w, word, 0);
        end
      end
      wait_ports_drained(10000);
      for (row = 0; row < rows; row++) begin
        int base;
        int used;
        base = group_start[batch_group[row]] + batch_chunk[row] * 1024;
        used = group_size[batch_group[row]] - batch_chunk[row] * 1024;
        if (used > 1024)
          used = 1024;
        sent += used;
        for (int b = 0; b < (used + LANES - 1) / LANES; b++) begin
          beat_t beat;
          beat = make_beat(row, LANES * b, 0, 0);
          for (int i = 0; i < LANES; i++) begin
            if (b * LANES + i < used) begin
              int v;
              v = members[base + b * LANES + i];
              beat.s[32*i +: 32] = vs[v];
              beat.dp[32*i +: 32] = vdp[v];
              beat.file_lanes[i] = 1'b1;
              beat.file_grad[16*i +: 16] = ve[v];
            end
          end
          beat_queue.push_back(beat);
        end
      end
      while (beat_queue.size() != 0)
        @(posedge clk);
    end
    wait_drained(10000);
    $display("  %0d of %0d vectors compared with the file through the block", file_lanes_checked, count);
    if (file_lanes_checked != sent || sent == 0)
      fail("vectors sent to the block were not all compared");
  endtask

  // Each reset alone and both together, in mid-traffic
  task automatic test_resets();
    int resets_before;

    write_rows(0, 31);
    load_rows(0, 127);
    wait_drained(2000);

    live_rows = 32;
    credit_delay_min = 1;
    credit_delay_max = 4;
    traffic_on = 1'b1;
    scratch_on = 1'b1;
    ring_background = 1'b1;
    wait_cycles(100);

    for (int k = 0; k < 9; k++) begin
      // Live rows change between resets and settle before the next one
      scratch_on = 1'b0;
      for (int i = 0; i < 6; i++)
        push_write($urandom_range(32 * 16 - 1, 0), random_word(), $urandom_range(3, 0));
      for (int i = 0; i < 3; i++)
        push_load($urandom_range(live_rows - 1, 0), typical_stat(), $urandom_range(3, 0));
      wait_ports_drained(3000);
      scratch_on = 1'b1;
      wait_cycles($urandom_range(60, 20));

      resets_before = cover_first_access;
      case (k % 3)
        0: core_reset(32);
        1: begin
          ring_junk = 1'b1;
          ring_reset(4);
          ring_junk = 1'b0;
        end
        default: begin
          ring_junk = 1'b1;
          fork
            core_reset(32);
            begin
              #(clock_period * $urandom_range(20, 0));
              ring_reset(4);
            end
          join
          ring_junk = 1'b0;
        end
      endcase
      wait_cycles(80);
      if (k % 3 != 1 && cover_first_access != resets_before + 3)
        fail("a port did not accept in the first cycle of its ready after reset");
    end

    traffic_on = 1'b0;
    scratch_on = 1'b0;
    stop_ring_background();
    wait_drained(5000);

    // A reset during a column pass drops the write and the load that wait for it
    for (int k = 0; k < 2; k++) begin
      int col;
      col = (k == 0) ? 64 : 104;
      @(posedge clk);
      for (int i = 0; i < 128; i++)
        push_beat(i % 16, col, 0, 0);
      push_write(5 * 16 + col / 64, random_word(), 2);
      push_load(7, typical_stat(), 2);
      wait_cycles(40);
      core_reset(32);
      wait_drained(2000);
    end

    require(cover_write_dropped, "waiting writes dropped by reset");
    require(cover_load_dropped, "waiting loads dropped by reset");
    require(cover_reset_drops, "beats dropped by reset");
    require(cover_first_access, "accesses in the first cycle after reset");
    require(cover_beat_at_b5, "beats accepted at edge B+5 of a core reset");
    require(cover_transfer_at_b3, "writes or loads accepted at edge B+3 of a core reset");
    require(cover_ring_first_access, "ring requests at the first edge after ring reset");
    require(ring_junk_flits, "flits ignored during ring reset");
  endtask

  // Ring accesses, hold bit, counters and forwarding
  task automatic test_ring();
    logic [31:0] value;
    logic [47:0] reply;
    bit error;
    bit dropped;
    logic [7:0] unknown [8] = '{8'h02, 8'h03, 8'h0f, 8'h13, 8'h20, 8'h7f, 8'h80, 8'hff};

    write_rows(0, 15);
    load_rows(0, 15);
    wait_drained(2000);

    ring_read(ADDR_CONFIG, value);
    ring_write(ADDR_CONFIG, 32'h1234_5678, error);
    if (!error)
      fail("a write to CONFIG gave no error");
    ring_read(ADDR_CONFIG, value);
    ring_read(ADDR_CONTROL, value);
    ring_write(ADDR_CONTROL, 32'hffff_fffe, error);
    ring_read(ADDR_CONTROL, value);
    ring_write(ADDR_CONTROL, 32'hffff_ffff, error);
    ring_read(ADDR_CONTROL, value);
    ring_write(ADDR_CONTROL, 32'h0000_0000, error);
    ring_read(ADDR_CONTROL, value);

    // Unknown addresses and read-only registers
    foreach (unknown[i]) begin
      ring_access(make_flit(0, 1'b0, 1'b0, 1'b0, unknown[i], $urandom), RING_LOCAL, reply, dropped);
      ring_write(unknown[i], $urandom, error);
    end
    ring_write(ADDR_BEATS, $urandom, error);
    ring_write(ADDR_STALLS, $urandom, error);
    ring_write(ADDR_STATUS, $urandom, error);
    ring_read(ADDR_BEATS, value);
    ring_read(ADDR_STALLS, value);
    ring_read(ADDR_STATUS, value);

    // Flits for other nodes
    for (int i = 0; i < 40; i++) begin
      ring_access(make_flit($urandom_range(31, 1), 1'($urandom), 1'b0, 1'($urandom), 8'($urandom), $urandom),
                  RING_FORWARD, reply, dropped);
      ring_access(make_flit($urandom_range(31, 0), 1'($urandom), 1'b1, 1'($urandom), 8'($urandom), $urandom),
                  RING_PASS, reply, dropped);
    end

    // Counters under traffic
    live_rows = 16;
    traffic_on = 1'b1;
    for (int i = 0; i < 12; i++)
      ring_read(ADDR_BEATS + 8'(i % 3), value);

    // Hold stops the port and the stalls count
    ring_write(ADDR_CONTROL, 32'h1, error);
    wait_cycles(150);
    ring_read(ADDR_STALLS, value);
    ring_read(ADDR_CONTROL, value);
    ring_write(ADDR_CONTROL, 32'h0, error);
    wait_cycles(100);

    // Hold survives a core reset alone
    ring_write(ADDR_CONTROL, 32'h1, error);
    wait_cycles(40);
    core_reset(32);
    wait_cycles(100);
    ring_read(ADDR_BEATS, value);
    ring_write(ADDR_CONTROL, 32'h0, error);
    wait_cycles(100);

    // A ring reset alone releases the hold
    ring_write(ADDR_CONTROL, 32'h1, error);
    wait_cycles(60);
    ring_reset(4);
    wait_cycles(100);
    ring_read(ADDR_CONTROL, value);

    // Waiting bits of STATUS during a column pass
    traffic_on = 1'b0;
    wait_drained(2000);
    @(posedge clk);
    for (int i = 0; i < 256; i++)
      push_beat(i % 16, 64, 0, 0);
    push_write(9 * 16 + 1, random_word(), 4);
    push_load(9, typical_stat(), 4);
    wait_cycles(20);
    ring_read(ADDR_STATUS, value);
    ring_read(ADDR_STATUS, value);
    wait_drained(2000);
    ring_read(ADDR_STATUS, value);

    require(cover_held_stall, "stall cycles with the hold bit set");
    require(cover_status_waiting, "STATUS reads with a write or load waiting");
    require(cover_counter_reads, "counter reads");
  endtask

  // Core and ring resets in every cycle of a counter read
  task automatic test_crossing();
    logic [47:0] reply;
    bit dropped;
    logic [7:0] addr;
    logic [7:0] other;

    write_rows(0, 31);
    load_rows(0, 31);
    wait_drained(2000);
    live_rows = 32;
    credit_delay_max = 3;
    traffic_on = 1'b1;
    wait_cycles(200);

    // Core reset alone: one coherent value
    for (int phase = 0; phase < 12; phase++) begin
      for (int part = 0; part < 3; part++) begin
        addr = ADDR_BEATS + 8'((phase + part) % 3);
        fork
          ring_access(make_flit(0, 1'b0, 1'b0, 1'b0, addr, $urandom), RING_LOCAL, reply, dropped);
          begin
            wait (ring_sent);
            #(RING_PERIOD * (0.5 + real'(phase) + real'(part) / 3.0));
            core_reset(32);
          end
        join
        if (dropped)
          fail("a counter read was dropped by a core reset");
        wait_cycles($urandom_range(60, 30));
      end
    end

    // Ring reset alone, in half-cycle steps from a read that follows another at once. The read is
    // dropped or answered, and the retry answers.
    for (int phase = 0; phase < 20; phase++) begin
      addr = ADDR_BEATS + 8'(phase % 3);
      other = ADDR_BEATS + 8'((phase + 1) % 3);
      ring_read(other, reply[31:0]);
      ring_read(addr, reply[31:0]);
      ring_read(other, reply[31:0]);
      fork
        ring_access(make_flit(0, 1'b0, 1'b0, 1'b0, addr, $urandom), RING_LOCAL, reply, dropped);
        begin
          wait (ring_sent);
          #(0.3 + RING_PERIOD / 2.0 * real'(phase));
          ring_rst_n = 1'b0;
          #(RING_PERIOD * 4);
          ring_rst_n = 1'b1;
        end
      join
      ring_read(other, reply[31:0]);
      wait_cycles($urandom_range(30, 10));
    end

    // Both together
    for (int phase = 0; phase < 12; phase++) begin
      addr = ADDR_BEATS + 8'(phase % 3);
      fork
        ring_access(make_flit(0, 1'b0, 1'b0, 1'b0, addr, $urandom), RING_LOCAL, reply, dropped);
        begin
          wait (ring_sent);
          #(0.3 + RING_PERIOD * real'(phase));
          fork
            core_reset(32);
            begin
              ring_rst_n = 1'b0;
              #(RING_PERIOD * 4);
              ring_rst_n = 1'b1;
            end
          join
        end
      join
      ring_read(ADDR_BEATS + 8'((phase + 1) % 3), reply[31:0]);
      wait_cycles($urandom_range(60, 30));
    end

    traffic_on = 1'b0;
    wait_drained(3000);
    require(cover_reads_across_reset, "counter reads that met a core reset");
    require(cover_ring_drops, "counter reads dropped by ring reset");
  endtask

  // Random mixture
  task automatic test_random();
    logic [31:0] value;
    bit error;

    write_rows(0, 15);
    load_rows(0, 15);
    wait_drained(2000);
    ring_background = 1'b1;

    for (int segment = 0; segment < 60; segment++) begin
      int row;
      int col;
      int count;
      credit_delay_min = 1;
      credit_delay_max = $urandom_range(12, 1);
      case ($urandom_range(3, 0))
        0: begin
          row = $urandom_range(15, 0);
          col = $urandom_range(1023, 0);
          for (int i = 0; i < ROW_BEATS; i++)
            push_beat(row, (col + LANES * i) % 1024, 0, $urandom_range(4, 0) == 0 ? $urandom_range(3, 1) : 0);
        end
        1: begin
          col = $urandom_range(1023, 0);
          count = $urandom_range(48, 8);
          for (int i = 0; i < count; i++)
            push_beat($urandom_range(15, 0), col, 0, 0);
        end
        2: begin
          for (int i = 0; i < 40; i++)
            push_beat($urandom_range(15, 0), $urandom_range(1023, 0), 2, $urandom_range(2, 0));
        end
        default: begin
          credit_enable = 1'b0;
          for (int i = 0; i < 40; i++)
            push_beat($urandom_range(15, 0), $urandom_range(1023, 0), 0, 0);
          wait_cycles($urandom_range(60, 10));
          credit_enable = 1'b1;
        end
      endcase
      count = $urandom_range(6, 0);
      for (int i = 0; i < count; i++)
        push_write($urandom_range(255, 0), random_word(), $urandom_range(8, 0));
      count = $urandom_range(3, 0);
      for (int i = 0; i < count; i++)
        push_load($urandom_range(15, 0), typical_stat(), $urandom_range(8, 0));
      if (segment % 20 == 10) begin
        stop_ring_background();
        ring_write(ADDR_CONTROL, 32'h1, error);
        wait_cycles($urandom_range(40, 5));
        ring_write(ADDR_CONTROL, 32'h0, error);
        ring_background = 1'b1;
      end
      while (beat_queue.size() > 8)
        @(posedge clk);
    end
    stop_ring_background();
    wait_drained(5000);
    ring_read(ADDR_BEATS, value);
  endtask

  // Test sequence
  initial begin
    foreach (mask_known[i])
      mask_known[i] = 1'b0;
    foreach (stat_known[i])
      stat_known[i] = 1'b0;
    foreach (cover_offsets[i])
      cover_offsets[i] = 0;
    foreach (mask_mem[i])
      mask_mem[i] = '0;
    foreach (stat_mem[i])
      stat_mem[i] = '0;
    first_seen = '{default: 1'b0};

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    void'($urandom(seed));
    if (abt_ref::load_table(TABLE_PATH) != 64)
      fail($sformatf("cannot read the 64 entries of %s", TABLE_PATH));
    clock_period = real'(int'(period_ns * 1000.0)) / 1000.0;
    period_ns = clock_period;
    options_ready = 1'b1;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clock_period);

    // Both resets from time zero
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(2);
    #(RING_PERIOD * 6);
    ring_rst_n = 1'b1;
    wait_cycles(40);
    #(clock_period * 0.4);
    rst_n = 1'b1;
    wait_cycles(20);
    if (!model_valid || !ring_valid_model)
      fail("the resets did not act");

    fork
      traffic_loop();
      ring_background_loop();
    join_none

    case (test_name)
      "workload": test_workload();
      "credits": test_credits();
      "mask": test_mask();
      "stats": test_stats();
      "columns": test_columns();
      "specials": test_specials();
      "vectors": test_vectors();
      "resets": test_resets();
      "ring": test_ring();
      "crossing": test_crossing();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    stop_ring_background();
    wait_drained(5000);
    wait_cycles(40);

    $display("  %s: %0d", "gradients checked", gradients_checked);
    $display("  %s: %0d", "gradients checked late in their cycle", late_checked);
    $display("  %s: %0d", "mask writes", mask_writes);
    $display("  %s: %0d", "statistics loads", stat_loads);
    $display("  %s: %0d", "counter reads", cover_counter_reads);
    $display("  %s: %0d", "core resets", core_resets);
    $display("  %s: %0d", "edges", edge_count);
    if (gradients_checked == 0 && test_name != "ring")
      fail("no gradient was checked");
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    wait (options_ready);
    #(400000.0);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
