// Stress registers
module pso_stress_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_data,
  output logic [31:0]  cfg_rdata,
  output logic [767:0] table_entries,
  output logic [27:0]  map_a_base,
  output logic [27:0]  map_b_base,
  input  logic [11:0]  lost_increment,
  input  logic         overrun_event,
  input  logic         read_error_event,
  input  logic         write_error_event,
  input  logic         frame_done,
  input  logic [7:0]   frame_done_tag,
  input  logic [1:0]   map_busy,
  output logic         status_overrun,
  output logic         status_read_error,
  output logic         status_write_error,
  output logic [1:0]   status_map_busy
);

  logic        hit;
  logic        write_hit;
  logic        table_write;
  logic        clear_write;
  logic        read_pending;
  logic [7:0]  read_address;
  logic [31:0] read_value;
  logic [7:0]  done_tag;
  logic [31:0] lost_count;
  logic [12:0] low_sum;
  logic [11:0] count_low;
  logic [19:0] count_high;
  logic        low_carry;
  logic        count_full;

  // decode addresses 0x100 to 0x1FF of the window
  assign hit = cfg_valid & (cfg_addr[11:8] == 4'h1);
  assign write_hit = hit & cfg_write;
  assign table_write = write_hit & (cfg_addr[7:0] < 8'h30);
  assign clear_write = write_hit & (cfg_addr[7:0] == 8'h34);

  // hold each PWL entry behind its own clock gate
  for (genvar index = 0; index < 48; index++) begin : g_table
    logic        enable;
    logic        gated_clk;
    logic [15:0] entry;

    assign enable = !rst_n | (table_write & (cfg_addr[5:0] == 6'(index)));

    pso_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= cfg_data[15:0];
      end
    end

    assign table_entries[16 * index +: 16] = entry;
  end

  // hold the map base addresses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_a_base <= '0;
      map_b_base <= '0;
    end else if (write_hit && cfg_addr[7:0] == 8'h30) begin
      map_a_base <= cfg_data[31:4];
    end else if (write_hit && cfg_addr[7:0] == 8'h31) begin
      map_b_base <= cfg_data[31:4];
    end
  end

  // Sticky flags and the lost count take events of the clearing cycle, so
  // nothing that happens during a clear is missed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_overrun <= 1'b0;
      status_read_error <= 1'b0;
      status_write_error <= 1'b0;
    end else begin
      status_overrun <= (status_overrun & !(clear_write & cfg_data[0])) | overrun_event;
      status_read_error <= (status_read_error & !(clear_write & cfg_data[1])) | read_error_event;
      status_write_error <= (status_write_error & !(clear_write & cfg_data[2])) | write_error_event;
    end
  end

  // Count in two halves, so that no carry runs through 32 bits in one cycle.
  // A carry out of the low half reaches the high half one cycle later, and
  // a carry out of the high half saturates the count.
  assign low_sum = {1'b0, count_low} + {1'b0, lost_increment};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_low <= '0;
      count_high <= '0;
      low_carry <= 1'b0;
      count_full <= 1'b0;
    end else if (clear_write && cfg_data[3]) begin
      count_low <= lost_increment;
      count_high <= '0;
      low_carry <= 1'b0;
      count_full <= 1'b0;
    end else begin
      count_low <= low_sum[11:0];
      low_carry <= low_sum[12];
      count_high <= count_high + 20'(low_carry);
      count_full <= count_full | (low_carry & (count_high == 20'hFFFFF));
    end
  end

  assign lost_count = count_full ? 32'hFFFFFFFF : {count_high, count_low};

  // record merge completion and map status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_tag <= '0;
      status_map_busy <= '0;
    end else begin
      if (frame_done) begin
        done_tag <= frame_done_tag;
      end
      status_map_busy <= map_busy;
    end
  end

  // return read data two cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_address <= '0;
    end else begin
      read_pending <= hit & !cfg_write;
      read_address <= cfg_addr[7:0];
    end
  end

  always_comb begin
    read_value = '0;
    if (read_address < 8'h30) begin
      read_value[15:0] = table_entries[16 * read_address[5:0] +: 16];
    end else if (read_address == 8'h30) begin
      read_value = {map_a_base, 4'd0};
    end else if (read_address == 8'h31) begin
      read_value = {map_b_base, 4'd0};
    end else if (read_address == 8'h32) begin
      read_value = {16'd0, done_tag, 3'd0, status_map_busy, status_write_error, status_read_error, status_overrun};
    end else if (read_address == 8'h33) begin
      read_value = lost_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_pending ? read_value : 32'd0;
    end
  end

endmodule
