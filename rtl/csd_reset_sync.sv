// Reset synchronizer: release after two edges of clk, assertion either at once or also after two edges.
module csd_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end else begin : g_sync
    // Used as a synchronous clear, so that a reset edge never lands inside a macro's setup window
    always_ff @(posedge clk) begin
      stage1 <= rst_in_n;
      stage2 <= stage1;
    end
  end

  // scan controls the reset directly
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
