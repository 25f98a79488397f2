// The keep_all synchronizer, the keep OR and one tile, beside a copy with the mutant synchronizer
module keep_all_tile_pair (
  input logic        clk,
  input logic        rst_n,
  input logic        control_keep_all,
  input logic        lane_valid,
  input logic [63:0] lane_s,
  input logic [63:0] lane_dp,
  input logic [31:0] stat_l,
  input logic [31:0] stat_d,
  input logic [1:0]  keep
);

  // Original
  logic keep_all;

  abt_sync #(
    .RESET_VALUE(1'b0)
  ) u_keep_all_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(control_keep_all),
    .q(keep_all)
  );

  abt_tile u_tile (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(),
    .lane_valid(lane_valid),
    .lane_s(lane_s),
    .lane_dp(lane_dp),
    .stat_l(stat_l),
    .stat_d(stat_d),
    .keep(keep | {2{keep_all}}),
    .grad()
  );

  // Mutant
  logic keep_all_mutant;

  abt_sync_mutant #(
    .RESET_VALUE(1'b0)
  ) u_keep_all_sync_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .d(control_keep_all),
    .q(keep_all_mutant)
  );

  abt_tile u_tile_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(),
    .lane_valid(lane_valid),
    .lane_s(lane_s),
    .lane_dp(lane_dp),
    .stat_l(stat_l),
    .stat_d(stat_d),
    .keep(keep | {2{keep_all_mutant}}),
    .grad()
  );

  // Same register contents at the start
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      // Start with the clock low, so that every clock gate's latch is open and
      // holds its own enable.
      assume (!clk);
      assume (u_keep_all_sync.meta == u_keep_all_sync_mutant.meta);
      assume (u_keep_all_sync.q == u_keep_all_sync_mutant.q);
      assume (u_tile.reset_n == u_tile_mutant.reset_n);
      assume (u_tile.valid == u_tile_mutant.valid);
      assume (u_tile.s_stage1 == u_tile_mutant.s_stage1);
      assume (u_tile.dp_stage1 == u_tile_mutant.dp_stage1);
      assume (u_tile.s_stage2 == u_tile_mutant.s_stage2);
      assume (u_tile.dp_stage2 == u_tile_mutant.dp_stage2);
      assume (u_tile.s_stage3 == u_tile_mutant.s_stage3);
      assume (u_tile.dp_stage3 == u_tile_mutant.dp_stage3);
      assume (u_tile.l_stage3 == u_tile_mutant.l_stage3);
      assume (u_tile.d_stage3 == u_tile_mutant.d_stage3);
      assume (u_tile.keep_stage3 == u_tile_mutant.keep_stage3);
    end
  end

  // Lane inputs
  // The lanes are boxes, so we compare what they are given. keep_stage3 may differ
  // while stage 4 is idle, because the next beat reloads it before stage 4 reads it.
  always_comb begin
    assert (u_tile.stage_clk == u_tile_mutant.stage_clk);
    assert (u_tile.reset_n == u_tile_mutant.reset_n);
    assert (u_tile.valid == u_tile_mutant.valid);
    assert (u_tile.s_stage1 == u_tile_mutant.s_stage1);
    assert (u_tile.dp_stage1 == u_tile_mutant.dp_stage1);
    assert (u_tile.s_stage2 == u_tile_mutant.s_stage2);
    assert (u_tile.dp_stage2 == u_tile_mutant.dp_stage2);
    assert (u_tile.s_stage3 == u_tile_mutant.s_stage3);
    assert (u_tile.dp_stage3 == u_tile_mutant.dp_stage3);
    assert (u_tile.l_stage3 == u_tile_mutant.l_stage3);
    assert (u_tile.d_stage3 == u_tile_mutant.d_stage3);
    if (u_tile.stage_enable[4]) begin
      assert (u_tile.keep_stage3 == u_tile_mutant.keep_stage3);
    end
  end

endmodule
