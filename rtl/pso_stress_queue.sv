// Registered output queue
module pso_stress_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter int COUNT_W = 2,
  parameter bit CLEAR_DATA = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               out_ready,
  output logic               out_valid,
  output logic [WIDTH-1:0]   out_data,
  output logic [COUNT_W-1:0] count
);

  localparam int SPARE = DEPTH - 1;

  logic [SPARE-1:0][WIDTH-1:0] spare_data;
  logic [COUNT_W-1:0]          spare_count;
  logic [COUNT_W-1:0]          write_pointer;
  logic [COUNT_W-1:0]          read_pointer;
  logic                        spare_empty;
  logic                        take;
  logic                        load_output;
  logic                        from_spare;
  logic                        to_spare;
  logic                        taken;

  // The port ready only steers the output register and the pointers, so
  // every push writes a spare entry, also one that bypasses them.
  assign spare_empty = (spare_count == '0);
  assign take = out_valid & out_ready;
  assign load_output = !out_valid | take;
  assign from_spare = load_output & !spare_empty;
  assign to_spare = push & !(load_output & spare_empty);

  always_ff @(posedge clk) begin
    if (push) begin
      spare_data[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      spare_count <= spare_count + COUNT_W'(to_spare) - COUNT_W'(from_spare);
      if (to_spare) begin
        write_pointer <= (write_pointer == COUNT_W'(SPARE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_spare) begin
        read_pointer <= (read_pointer == COUNT_W'(SPARE - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // load the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load_output) begin
      out_valid <= !spare_empty | push;
    end
  end

  if (CLEAR_DATA) begin : g_clear
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_data <= '0;
      end else if (load_output && !spare_empty) begin
        out_data <= spare_data[read_pointer];
      end else if (load_output && push) begin
        out_data <= push_data;
      end
    end
  end else begin : g_hold
    always_ff @(posedge clk) begin
      if (load_output && !spare_empty) begin
        out_data <= spare_data[read_pointer];
      end else if (load_output && push) begin
        out_data <= push_data;
      end
    end
  end

  // Occupancy including the output register. A take is counted one cycle
  // late to keep the port ready out of the adder, so the count can be one
  // high, which only delays a caller that waits for room.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      count <= '0;
    end else begin
      taken <= take;
      count <= count + COUNT_W'(push) - COUNT_W'(taken);
    end
  end

  // note that a reset has reached the partition, since its registered reset starts from a random value
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // check that no push meets a full queue
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(to_spare && spare_count == COUNT_W'(SPARE) && !from_spare));

endmodule
