// Register ring node
module pso_top_ring_node
  import pso_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_node_rst_n,
  input  logic              link_ring_rst_n,
  input  logic              ring_in_valid,
  input  logic [FLIT_W-1:0] ring_in_flit,
  output logic              ring_out_valid,
  output logic [FLIT_W-1:0] ring_out_flit,
  input  logic              core_active,
  input  logic              fifo_full,
  output logic              fifo_push,
  output logic [41:0]       fifo_entry,
  input  logic              message_arrived,
  input  logic [32:0]       message_data
);

  localparam logic [31:0] RING_ID = 32'h5053_4F01;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_FLIGHT,
    FETCH_HELD
  } fetch_state_t;

  logic              flit_valid;
  logic [FLIT_W-1:0] flit;
  logic              request;
  logic              write;
  logic [15:0]       address;
  logic [31:0]       data;
  logic              in_window;
  logic              core_held;
  logic              ring_held;
  logic              can_queue;
  logic              accept_write;
  logic              start_fetch;
  logic              read_hit;
  logic              execute;
  logic [31:0]       ring_read_data;
  logic [31:0]       read_data;
  logic              fetch_arrived;
  logic              hold_expired;
  fetch_state_t      fetch_state;
  logic              fetch_stale;
  logic [8:0]        fetch_address;
  logic [31:0]       held_data;
  logic [7:0]        hold_count;
  logic [31:0]       mirror;
  logic              out_valid;

  // take the flit
  always_ff @(posedge ring_clk) begin
    if (!ring_node_rst_n) begin
      flit_valid <= 1'b0;
      flit <= '0;
    end else begin
      flit_valid <= ring_in_valid;
      flit <= ring_in_flit;
    end
  end

  // decode the request
  assign request = flit_valid & !flit[49];
  assign write = flit[48];
  assign address = flit[47:32];
  assign data = flit[31:0];
  assign in_window = request & (address[15:12] == RING_WINDOW);
  assign core_held = in_window & (address[11:9] == 3'd0);
  assign ring_held = in_window & (address[11:9] != 3'd0);

  // Decide on core-held requests. rst_n asserts the link reset at once, but core_active, the fetch
  // state and the mirror clear only at the next ring edge, so the link reset qualifies their answers.
  assign can_queue = core_active & link_ring_rst_n & !fifo_full;
  assign accept_write = core_held & write & can_queue;
  assign start_fetch = core_held & !write & can_queue & (fetch_state == FETCH_IDLE);
  assign read_hit = core_held & !write & link_ring_rst_n & (fetch_state == FETCH_HELD) &
                    (fetch_address == address[8:0]);
  assign execute = ring_held | accept_write | read_hit;

  // queue writes and fetches
  assign fifo_push = accept_write | start_fetch;
  assign fifo_entry = {write, address[8:0], data};

  // read ring-domain registers
  always_comb begin
    case (address[11:0])
      12'hF00: ring_read_data = RING_ID;
      12'hF01: ring_read_data = link_ring_rst_n ? mirror : '0;
      default: ring_read_data = '0;
    endcase
  end

  assign read_data = core_held ? held_data : ring_read_data;

  // send the flit on, answered where executed
  always_ff @(posedge ring_clk) begin
    if (!ring_node_rst_n) begin
      out_valid <= 1'b0;
      ring_out_flit <= '0;
    end else begin
      out_valid <= flit_valid;
      ring_out_flit[49] <= flit[49] | execute;
      ring_out_flit[48:32] <= flit[48:32];
      ring_out_flit[31:0] <= (execute & !write) ? read_data : data;
    end
  end

  // The synchronizer asserts the node reset at once, so the output is quiet before the first ring edge too
  assign ring_out_valid = out_valid & ring_node_rst_n;

  // track the fetch of one core-held address
  assign fetch_arrived = message_arrived & message_data[32];
  assign hold_expired = hold_count == 8'hFF;

  // a write accepted while a fetch is in flight makes the fetched value stale
  always_ff @(posedge ring_clk) begin
    if (!link_ring_rst_n) begin
      fetch_state <= FETCH_IDLE;
      fetch_stale <= 1'b0;
    end else begin
      if (fetch_state == FETCH_IDLE) begin
        if (start_fetch) begin
          fetch_state <= FETCH_FLIGHT;
        end
        fetch_stale <= 1'b0;
      end else if (fetch_state == FETCH_FLIGHT) begin
        if (fetch_arrived & (fetch_stale | accept_write)) begin
          fetch_state <= FETCH_IDLE;
        end else if (fetch_arrived) begin
          fetch_state <= FETCH_HELD;
        end
        fetch_stale <= fetch_stale | accept_write;
      end else if (read_hit | accept_write | hold_expired) begin
        fetch_state <= FETCH_IDLE;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!link_ring_rst_n) begin
      fetch_address <= '0;
    end else if (start_fetch) begin
      fetch_address <= address[8:0];
    end
  end

  // hold the fetched value for 256 cycles
  always_ff @(posedge ring_clk) begin
    if (!link_ring_rst_n) begin
      held_data <= '0;
      hold_count <= '0;
    end else if (fetch_arrived & (fetch_state == FETCH_FLIGHT)) begin
      held_data <= message_data[31:0];
      hold_count <= '0;
    end else if (fetch_state == FETCH_HELD) begin
      hold_count <= hold_count + 8'd1;
    end
  end

  // refresh the status mirror
  always_ff @(posedge ring_clk) begin
    if (!link_ring_rst_n) begin
      mirror <= '0;
    end else if (message_arrived & !message_data[32]) begin
      mirror <= message_data[31:0];
    end
  end

endmodule
