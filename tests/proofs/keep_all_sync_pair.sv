// The keep_all synchronizer and its mutant side by side, compared at their own ports
module keep_all_sync_pair (
  input logic clk,
  input logic rst_n,
  input logic control_keep_all
);

  logic keep_all;
  logic keep_all_mutant;

  abt_sync #(
    .RESET_VALUE(1'b0)
  ) u_keep_all_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(control_keep_all),
    .q(keep_all)
  );

  abt_sync_mutant #(
    .RESET_VALUE(1'b0)
  ) u_keep_all_sync_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .d(control_keep_all),
    .q(keep_all_mutant)
  );

  // Same register contents at the start
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (u_keep_all_sync.meta == u_keep_all_sync_mutant.meta);
      assume (u_keep_all_sync.q == u_keep_all_sync_mutant.q);
    end
    assert (keep_all == keep_all_mutant);
  end

endmodule
