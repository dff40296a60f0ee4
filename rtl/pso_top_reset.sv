// Top reset block
module pso_top_reset (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic scan_mode,
  input  logic core_rst_n,
  output logic core_sync_rst_n,
  output logic core_pipe_rst_n,
  output logic ring_node_rst_n,
  output logic link_core_rst_n,
  output logic link_ring_rst_n,
  output logic core_active,
  output logic core_active_ring
);

  logic       link_rst_n;
  logic [2:0] core_pipe;

  // synchronize each reset in its own domain
  pso_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_sync_rst_n)
  );

  pso_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (ring_node_rst_n)
  );

  // combine the raw resets for the crossings
  assign link_rst_n = rst_n & ring_rst_n;

  pso_reset_sync u_link_core_reset_sync (
    .clk         (clk),
    .async_rst_n (link_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (link_core_rst_n)
  );

  pso_reset_sync u_link_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (link_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (link_ring_rst_n)
  );

  // delay the core release by three stages, the fourth is in the top
  always_ff @(posedge clk) begin
    if (!core_sync_rst_n) begin
      core_pipe <= '0;
    end else begin
      core_pipe <= {core_pipe[1:0], 1'b1};
    end
  end

  assign core_pipe_rst_n = core_pipe[2];

  // flag the core as active
  always_ff @(posedge clk) begin
    if (!link_core_rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= core_rst_n;
    end
  end

  pso_sync u_core_active_sync (
    .clk      (ring_clk),
    .rst_n    (link_ring_rst_n),
    .async_in (core_active),
    .sync_out (core_active_ring)
  );

endmodule
