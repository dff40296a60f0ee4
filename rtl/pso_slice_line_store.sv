// Slice line store
module pso_slice_line_store (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       column_valid,
  input  logic [10:0]                column_index,
  input  logic                       line_write,
  input  logic [2:0]                 line_pair,
  input  logic [119:0]               word,
  output logic [2:0][1:0][3:0][29:0] stored_word
);

  logic       slot;
  logic [1:0] chip_enable;
  logic [2:0] write_enable;
  logic [7:0] address;
  logic [1:0] read_done;

  // access every pair once per word, on the last pixel of the word
  assign slot = column_valid & (column_index[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_enable <= '0;
      write_enable <= '0;
      read_done <= '0;
    end else begin
      chip_enable[0] <= slot & !column_index[2];
      chip_enable[1] <= slot & column_index[2];
      write_enable <= {3{slot & line_write}} & line_pair;
      read_done <= chip_enable;
    end
  end

  // register the word address
  always_ff @(posedge clk) begin
    address <= column_index[10:3];
  end

  // Macro m & 1 of every pair holds word m of its line at address m >> 1. The
  // pair of the oldest line reads its word and writes the new one in the same
  // access.
  for (genvar pair_index = 0; pair_index < 3; pair_index++) begin : g_pair
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic [127:0]     read_data;
      logic             capture_clk;
      logic [3:0][29:0] captured;

      pso_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (chip_enable[bank]),
        .we    (write_enable[pair_index]),
        .addr  (address),
        .wdata ({8'h00, word}),
        .rdata (read_data)
      );

      // The read data is undefined after a cycle without a read, so the
      // capture clock runs only in the cycle after one.
      pso_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_done[bank] | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
      );

      always_ff @(posedge capture_clk) begin
        captured <= read_data[119:0];
      end

      assign stored_word[pair_index][bank] = captured;
    end
  end

endmodule
