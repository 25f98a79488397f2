// Stage enables of the tile after reset in functional mode: stage k + 1 is enabled at an
// edge only where stage k was enabled at the edge before, and none past the first is
// enabled at the first edge after reset. The tile's stage_enable is made a port by the
// proof script.
module tile_stage_order (
  input logic        clk,
  input logic        rst_n,
  input logic        lane_valid,
  input logic [63:0] lane_s,
  input logic [63:0] lane_dp,
  input logic [31:0] stat_l,
  input logic [31:0] stat_d,
  input logic [1:0]  keep
);

  logic [15:1] stage_enable;

  abt_tile_exposed u_tile (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (),
    .lane_valid   (lane_valid),
    .lane_s       (lane_s),
    .lane_dp      (lane_dp),
    .stat_l       (stat_l),
    .stat_d       (stat_d),
    .keep         (keep),
    .grad         (),
    .stage_enable (stage_enable)
  );

  // Reset for the first two edges
  logic [1:0]  edges = 2'd0;
  logic [15:1] previous_enable;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
    previous_enable <= stage_enable;
  end

  always_comb begin
    if (edges < 2'd2) begin
      assume (!rst_n);
    end
    if (edges == 2'd2) begin
      assert (stage_enable[15:2] == 14'd0);
    end
    if (edges == 2'd3) begin
      assert ((stage_enable[15:2] & ~previous_enable[14:1]) == 14'd0);
    end
  end

endmodule
