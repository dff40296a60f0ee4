// Per-frame set capture
module pso_slice_frame_set #(
  parameter int H_TAPS = pso_pkg::H_TAPS
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 orbit_load,
  input  logic [2:0]           orbit_dx,
  input  logic [1:0]           orbit_dy,
  input  logic [8*H_TAPS-1:0]  orbit_hcoef,
  input  logic [31:0]          orbit_vcoef,
  input  logic [10:0]          frame_width,
  input  logic [12:0]          frame_height,
  output logic [2:0]           set_dx,
  output logic [1:0]           set_dy,
  output logic [8*H_TAPS-1:0]  set_hcoef,
  output logic [31:0]          set_vcoef,
  output logic [10*H_TAPS-1:0] set_htriple,
  output logic [39:0]          set_vtriple,
  output logic [10:0]          set_width,
  output logic [12:0]          set_height
);

  localparam int CENTRE = (H_TAPS - 1) / 2;

  // identity kernels, their triples and the GEOMETRY reset value
  localparam logic [8*H_TAPS-1:0] HCOEF_RESET = (8 * H_TAPS)'(64) << (8 * CENTRE);
  localparam logic [10*H_TAPS-1:0] HTRIPLE_RESET = (10 * H_TAPS)'(192) << (10 * CENTRE);
  localparam logic [31:0] VCOEF_RESET = 32'h0000_4000;
  localparam logic [39:0] VTRIPLE_RESET = 40'h00_0003_0000;
  localparam logic [10:0] WIDTH_RESET = 11'd1920;
  localparam logic [12:0] HEIGHT_RESET = 13'd4320;

  logic                 set_clk;
  logic                 triple_clk;
  logic                 triple_load;
  logic [10*H_TAPS-1:0] htriple;
  logic [39:0]          vtriple;

  // open the gates on a load and during reset
  pso_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (orbit_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    if (!rst_n) begin
      set_dx <= '0;
      set_dy <= '0;
      set_hcoef <= HCOEF_RESET;
      set_vcoef <= VCOEF_RESET;
      set_width <= WIDTH_RESET;
      set_height <= HEIGHT_RESET;
    end else begin
      set_dx <= orbit_dx;
      set_dy <= orbit_dy;
      set_hcoef <= orbit_hcoef;
      set_vcoef <= orbit_vcoef;
      set_width <= frame_width;
      set_height <= frame_height;
    end
  end

  // form 3c of every coefficient in the cycle after the load
  for (genvar tap = 0; tap < H_TAPS; tap++) begin : g_htriple
    assign htriple[10*tap +: 10] = 10'($signed(set_hcoef[8*tap +: 8])) * 10'sd3;
  end

  for (genvar tap = 0; tap < 4; tap++) begin : g_vtriple
    assign vtriple[10*tap +: 10] = 10'($signed(set_vcoef[8*tap +: 8])) * 10'sd3;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      triple_load <= 1'b0;
    end else begin
      triple_load <= orbit_load;
    end
  end

  pso_clock_gate u_triple_gate (
    .clk         (clk),
    .enable      (triple_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (triple_clk)
  );

  always_ff @(posedge triple_clk) begin
    if (!rst_n) begin
      set_htriple <= HTRIPLE_RESET;
      set_vtriple <= VTRIPLE_RESET;
    end else begin
      set_htriple <= htriple;
      set_vtriple <= vtriple;
    end
  end

endmodule
