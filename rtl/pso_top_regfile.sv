// Top register file
module pso_top_regfile
  import pso_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,
  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [8:0]                    cfg_addr,
  input  logic [CFG_DATA_W-1:0]         cfg_data,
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

  // decode writes
  assign write_request = cfg_valid & cfg_write & !cfg_addr[8];
  assign control_write = write_request & (cfg_addr[7:0] == 8'h00);
  assign commit_request = write_request & (cfg_addr[7:0] == 8'h01);
  assign config_write = write_request & (cfg_addr[7:0] == 8'h02);
  assign geometry_write = write_request & (cfg_addr[7:0] == 8'h03);
  assign clear_write = write_request & (cfg_addr[7:0] == 8'h05);

  // CONTROL, ORBIT_CONFIG and GEOMETRY
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      control <= '0;
    end else if (control_write) begin
      control <= cfg_data[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      last_index <= '0;
      step_frames <= '0;
    end else if (config_write) begin
      last_index <= cfg_data[3:0];
      step_frames <= cfg_data[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      frame_width <= 11'd1920;
      frame_height <= 13'd4320;
    end else if (geometry_write) begin
      frame_width <= cfg_data[10:0];
      frame_height <= cfg_data[28:16];
    end
  end

  // sticky frame errors, a new error wins over a clear
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      frame_error_flag <= '0;
    end else begin
      frame_error_flag <= frame_error | (frame_error_flag & ~({4{clear_write}} & cfg_data[3:0]));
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
      .enable      ((write_request & (cfg_addr[7:0] == 8'(8'h10 + i))) | !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!core_rst_n) begin
        entry <= '0;
      end else begin
        entry <= {cfg_data[13:8], cfg_data[6:0]};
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
      .enable      ((write_request & (cfg_addr[7:0] == 8'(8'h20 + k))) | !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (term_clk)
    );

    always_ff @(posedge term_clk) begin
      if (!core_rst_n) begin
        term <= RESET_VALUE;
      end else begin
        term <= cfg_data[17:0];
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
      .enable      ((write_request & (cfg_addr[7:0] == 8'(8'h40 + k))) | !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (term_clk)
    );

    always_ff @(posedge term_clk) begin
      if (!core_rst_n) begin
        term <= RESET_VALUE;
      end else begin
        term <= cfg_data[17:0];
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
  assign table_entry = orbit_table[cfg_addr[3:0]];

  always_comb begin
    read_data = '0;
    case (cfg_addr[7:4])
      4'h0: begin
        case (cfg_addr[3:0])
          4'h0: read_data = {30'd0, control};
          4'h1: read_data = {31'd0, commit_pending};
          4'h2: read_data = {16'd0, step_frames, 4'd0, last_index};
          4'h3: read_data = {3'd0, frame_height, 5'd0, frame_width};
          4'h4: read_data = {8'd0, last_tag, 7'd0, commit_pending, 4'd0, frame_error_flag};
          default: ;
        endcase
      end
      4'h1: read_data = {18'd0, table_entry[12:7], 1'b0, table_entry[6:0]};
      4'h2, 4'h3: begin
        if (cfg_addr[4:0] < 5'(4 * H_TAPS)) begin
          read_data = {14'd0, hkernel[cfg_addr[4:0]]};
        end
      end
      4'h4: read_data = {14'd0, vkernel[cfg_addr[3:0]]};
      default: ;
    endcase
  end

  // status word for the ring mirror
  assign status_word = {8'd0, last_tag, 5'd0, commit_pending, stress_status, frame_error_flag, core_active};

endmodule
