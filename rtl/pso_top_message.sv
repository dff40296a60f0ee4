// Core to ring message channel
module pso_top_message (
  input  logic        clk,
  input  logic        link_core_rst_n,
  input  logic        fetch_valid,
  input  logic [31:0] fetch_value,
  input  logic [31:0] status_word,
  input  logic        ring_clk,
  input  logic        link_ring_rst_n,
  output logic        message_arrived,
  output logic [32:0] message_data
);

  logic        fetch_waiting;
  logic [31:0] fetch_data;
  logic        request_toggle;
  logic [32:0] message_q;
  logic        acknowledge_core;
  logic        channel_free;
  logic        request_ring;
  logic        acknowledge_toggle;

  // core side
  pso_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (link_core_rst_n),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_core)
  );

  assign channel_free = request_toggle == acknowledge_core;

  // keep a fetched value until the channel takes it
  always_ff @(posedge clk) begin
    if (!link_core_rst_n) begin
      fetch_waiting <= 1'b0;
      fetch_data <= '0;
    end else begin
      fetch_waiting <= fetch_valid | (fetch_waiting & !channel_free);
      if (fetch_valid) begin
        fetch_data <= fetch_value;
      end
    end
  end

  // send the fetched value, else the status word
  always_ff @(posedge clk) begin
    if (!link_core_rst_n) begin
      request_toggle <= 1'b0;
      message_q <= '0;
    end else if (channel_free) begin
      request_toggle <= !request_toggle;
      message_q <= fetch_waiting ? {1'b1, fetch_data} : {1'b0, status_word};
    end
  end

  // ring side
  pso_sync u_request_sync (
    .clk      (ring_clk),
    .rst_n    (link_ring_rst_n),
    .async_in (request_toggle),
    .sync_out (request_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (!link_ring_rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else begin
      acknowledge_toggle <= request_ring;
    end
  end

  // message_q stays stable until the acknowledge is back
  assign message_arrived = request_ring != acknowledge_toggle;
  assign message_data = message_q;

endmodule
