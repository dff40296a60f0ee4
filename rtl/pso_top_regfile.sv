// Top register file
module pso_top_regfile
  import pso_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,
  input  logic                          pop_valid,
  input  logic [41:0]                   pop_entry,
  output logic                          read_valid,
  output logic [CFG_DATA_W-1:0]         read_data,
  output logic                          commit_request,
  input  logic                          shadow_load,
  input  logic                          commit_pending,
  input  logic [TAG_W-1:0]              last_tag,
  input  logic [3:0]                    frame_error,
  input  logic                          status_overrun,
  input  logic                          status_read_error,
  input  logic                          status_write_error,
  input  logic [1:0]                    status_map_busy,
  input  logic                          core_active,
  output logic [31:0]                   status_word,
  output logic [1:0]                    control,
  output logic [WIDTH_W-1:0]            frame_width,
  output logic [HEIGHT_W-1:0]           frame_height,
  output logic [3:0]                    shadow_last_index,
  output logic [7:0]                    shadow_step_frames,
  output logic [15:0][12:0]             shadow_table,
  output logic [4*H_TAPS-1:0][17:0]     shadow_hkernel,
  output logic [4*V_TAPS-1:0][17:0]     shadow_vkernel
);

  localparam int H_CENTRE = (H_TAPS - 1) / 2;
  localparam int V_CENTRE = 1;
  localparam logic [17:0] TERM_UNITY = 18'h10000;
  localparam logic [17:0] TERM_SLOPE = 18'h01000;
  localparam logic [17:0] TERM_SLOPE_NEGATIVE = 18'h3F000;

  logic                      request_valid;
  logic                      request_write;
  logic [7:0]                request_address;
  logic [28:0]               request_data;
  logic                      write_request;
  logic                      control_write;
  logic                      config_write;
  logic                      geometry_write;
  logic                      clear_write;
  logic [3:0]                last_index;
  logic [7:0]                step_frames;
  logic [3:0]                frame_error_flag;
  logic [4:0]                stress_status;
  logic [15:0][12:0]         orbit_table;
  logic [4*H_TAPS-1:0][17:0] hkernel;
  logic [4*V_TAPS-1:0][17:0] vkernel;
  logic                      shadow_clk;
  logic [12:0]               table_entry;
  logic [CFG_DATA_W-1:0]     read_value;
  logic [CFG_DATA_W-1:0]     read_result;

  // Register the top's own requests here, straight from the write FIFO and in the same cycle as
  // the configuration port registers those for stress. The port's registers lie along the channel
  // to stress, too far away to drive the write decode and the read mux.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      request_valid <= pop_valid & !pop_entry[40];
      if (pop_valid && !pop_entry[40]) begin
        request_write <= pop_entry[41];
        request_address <= pop_entry[39:32];
        request_data <= pop_entry[28:0];
      end
    end
  end

  // decode writes
  assign write_request = request_valid & request_write;
  assign control_write = write_request & (request_address == 8'h00);
  assign commit_request = write_request & (request_address == 8'h01);
  assign config_write = write_request & (request_address == 8'h02);
  assign geometry_write = write_request & (request_address == 8'h03);
  assign clear_write = write_request & (request_address == 8'h05);

  // CONTROL, ORBIT_CONFIG and GEOMETRY
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      control <= '0;
    end else if (control_write) begin
      control <= request_data[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      last_index <= '0;
      step_frames <= '0;
    end else if (config_write) begin
      last_index <= request_data[3:0];
      step_frames <= request_data[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      frame_width <= 11'd1920;
      frame_height <= 13'd4320;
    end else if (geometry_write) begin
      frame_width <= request_data[10:0];
      frame_height <= request_data[28:16];
    end
  end

  // sticky frame errors, a new error wins over a clear
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      frame_error_flag <= '0;
    end else begin
      frame_error_flag <= frame_error | (frame_error_flag & ~({4{clear_write}} & request_data[3:0]));
    end
  end

  // register the stress status on its way west
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stress_status <= '0;
    end else begin
      stress_status <= {status_map_busy, status_write_error, status_read_error, status_overrun};
    end
  end

  // open the shadow bank at a commit
  pso_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // shadow copies of ORBIT_CONFIG
  always_ff @(posedge shadow_clk) begin
    if (!core_rst_n) begin
      shadow_last_index <= '0;
      shadow_step_frames <= '0;
    end else begin
      shadow_last_index <= last_index;
      shadow_step_frames <= step_frames;
    end
  end

  // orbit table, one gated entry each
  for (genvar i = 0; i < 16; i++) begin : g_table
    logic        entry_clk;
    logic [12:0] entry;

    pso_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_request & (request_address == 8'(8'h10 + i))) | !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!core_rst_n) begin
        entry <= '0;
      end else begin
        entry <= {request_data[13:8], request_data[6:0]};
      end
    end

    assign orbit_table[i] = entry;

    always_ff @(posedge shadow_clk) begin
      if (!core_rst_n) begin
        shadow_table[i] <= '0;
      end else begin
        shadow_table[i] <= entry;
      end
    end
  end

  // horizontal kernel terms, reset to linear interpolation
  for (genvar k = 0; k < 4 * H_TAPS; k++) begin : g_hkernel
    localparam logic [17:0] RESET_VALUE =
      (k == 4 * H_CENTRE) ? TERM_UNITY :
      (k == 4 * H_CENTRE + 1) ? TERM_SLOPE_NEGATIVE :
      (k == 4 * H_CENTRE + 5) ? TERM_SLOPE : 18'd0;

    logic        term_clk;
    logic [17:0] term;

    pso_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_request & (request_address == 8'(8'h20 + k))) | !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (term_clk)
    );

    always_ff @(posedge term_clk) begin
      if (!core_rst_n) begin
        term <= RESET_VALUE;
      end else begin
        term <= request_data[17:0];
      end
    end

    assign hkernel[k] = term;

    always_ff @(posedge shadow_clk) begin
      if (!core_rst_n) begin
        shadow_hkernel[k] <= RESET_VALUE;
      end else begin
        shadow_hkernel[k] <= term;
      end
    end
  end

  // vertical kernel terms
  for (genvar k = 0; k < 4 * V_TAPS; k++) begin : g_vkernel
    localparam logic [17:0] RESET_VALUE =
      (k == 4 * V_CENTRE) ? TERM_UNITY :
      (k == 4 * V_CENTRE + 1) ? TERM_SLOPE_NEGATIVE :
      (k == 4 * V_CENTRE + 5) ? TERM_SLOPE : 18'd0;

    logic        term_clk;
    logic [17:0] term;

    pso_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_request & (request_address == 8'(8'h40 + k))) | !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (term_clk)
    );

    always_ff @(posedge term_clk) begin
      if (!core_rst_n) begin
        term <= RESET_VALUE;
      end else begin
        term <= request_data[17:0];
      end
    end

    assign vkernel[k] = term;

    always_ff @(posedge shadow_clk) begin
      if (!core_rst_n) begin
        shadow_vkernel[k] <= RESET_VALUE;
      end else begin
        shadow_vkernel[k] <= term;
      end
    end
  end

  // read the working copies and status
  assign table_entry = orbit_table[request_address[3:0]];

  always_comb begin
    read_value = '0;
    case (request_address[7:4])
      4'h0: begin
        case (request_address[3:0])
          4'h0: read_value = {30'd0, control};
          4'h1: read_value = {31'd0, commit_pending};
          4'h2: read_value = {16'd0, step_frames, 4'd0, last_index};
          4'h3: read_value = {3'd0, frame_height, 5'd0, frame_width};
          4'h4: read_value = {8'd0, last_tag, 7'd0, commit_pending, 4'd0, frame_error_flag};
          default: ;
        endcase
      end
      4'h1: read_value = {18'd0, table_entry[12:7], 1'b0, table_entry[6:0]};
      4'h2, 4'h3: begin
        if (request_address[4:0] < 5'(4 * H_TAPS)) begin
          read_value = {14'd0, hkernel[request_address[4:0]]};
        end
      end
      4'h4: read_value = {14'd0, vkernel[request_address[3:0]]};
      default: ;
    endcase
  end

  // Register the read result and hand it on one cycle later, so that the read mux and the
  // capture into the core-to-ring message each have a cycle of their own.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      read_result <= '0;
    end else begin
      read_valid <= request_valid & !request_write;
      read_result <= read_value;
    end
  end

  // The output reads 0 outside the read cycle. The gate also keeps read_result from being named
  // after the top-level net, which would take it out of the west region's placement fence.
  assign read_data = read_valid ? read_result : '0;

  // status word for the ring mirror
  assign status_word = {8'd0, last_tag, 5'd0, commit_pending, stress_status, frame_error_flag, core_active};

endmodule
