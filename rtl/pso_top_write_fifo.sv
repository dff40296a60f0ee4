// Ring to core write FIFO
module pso_top_write_fifo #(
  parameter int WIDTH = 42
) (
  input  logic             ring_clk,
  input  logic             link_ring_rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  output logic             full,
  input  logic             clk,
  input  logic             link_core_rst_n,
  output logic             pop_valid,
  output logic [WIDTH-1:0] pop_entry
);

  logic [3:0][WIDTH-1:0] entries;
  logic [2:0]            write_count;
  logic [2:0]            write_count_next;
  logic [2:0]            write_gray;
  logic [2:0]            read_gray_ring;
  logic [2:0]            read_count;
  logic [2:0]            read_count_next;
  logic [2:0]            read_gray;
  logic [2:0]            write_gray_core;

  // write side
  assign write_count_next = write_count + 3'd1;
  assign full = write_gray == {~read_gray_ring[2:1], read_gray_ring[0]};

  always_ff @(posedge ring_clk) begin
    if (!link_ring_rst_n) begin
      entries <= '0;
      write_count <= '0;
      write_gray <= '0;
    end else if (push) begin
      entries[write_count[1:0]] <= push_entry;
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  pso_sync #(
    .WIDTH (3)
  ) u_read_pointer_sync (
    .clk      (ring_clk),
    .rst_n    (link_ring_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_ring)
  );

  // read side
  pso_sync #(
    .WIDTH (3)
  ) u_write_pointer_sync (
    .clk      (clk),
    .rst_n    (link_core_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_core)
  );

  // take an entry in every cycle that one waits
  assign read_count_next = read_count + 3'd1;
  assign pop_valid = read_gray != write_gray_core;
  assign pop_entry = entries[read_count[1:0]];

  always_ff @(posedge clk) begin
    if (!link_core_rst_n) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (pop_valid) begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

endmodule
