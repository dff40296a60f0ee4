// Reset synchronizer
module pso_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // assert asynchronously, release after two edges
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // hand the raw pin to the logic in scan test
  assign sync_rst_n = scan_mode ? async_rst_n : stage2;

endmodule
