// Per-frame set broadcast
module pso_top_broadcast
  import pso_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_rst_n,
  input  logic                     frame_start,
  input  logic [TAG_W-1:0]         launch_tag,
  input  logic [1:0]               control,
  input  logic [WIDTH_W-1:0]       frame_width,
  input  logic [HEIGHT_W-1:0]      frame_height,
  input  logic [2:0]               set_dx,
  input  logic [1:0]               set_dy,
  input  logic [COEF_W*H_TAPS-1:0] set_hcoef,
  input  logic [COEF_W*V_TAPS-1:0] set_vcoef,
  output logic                     orbit_load,
  output logic [TAG_W-1:0]         frame_tag,
  output logic                     wear_enable,
  output logic                     wear_map,
  output logic [WIDTH_W-1:0]       orbit_width,
  output logic [HEIGHT_W-1:0]      orbit_height,
  output logic [2:0]               orbit_dx,
  output logic [1:0]               orbit_dy,
  output logic [COEF_W*H_TAPS-1:0] orbit_hcoef,
  output logic [COEF_W*V_TAPS-1:0] orbit_vcoef
);

  localparam int SET_W = TAG_W + 2 + WIDTH_W + HEIGHT_W + 5 + COEF_W * (H_TAPS + V_TAPS);

  logic [1:0]            sampled_control;
  logic [WIDTH_W-1:0]    sampled_width;
  logic [HEIGHT_W-1:0]   sampled_height;
  logic [3:0]            load;
  logic [3:0][SET_W-1:0] set;

  // keep CONTROL and GEOMETRY as they were in the cycle of the sof
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sampled_control <= '0;
      sampled_width <= '0;
      sampled_height <= '0;
    end else begin
      sampled_control <= control;
      sampled_width <= frame_width;
      sampled_height <= frame_height;
    end
  end

  // launch stage and three broadcast stages of equal depth to every partition
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      load <= '0;
      set <= '0;
    end else begin
      load <= {load[2:0], frame_start};
      set[3:1] <= set[2:0];
      set[0] <= {launch_tag, sampled_control, sampled_width, sampled_height,
                 set_dx, set_dy, set_hcoef, set_vcoef};
    end
  end

  assign orbit_load = load[3];
  assign {frame_tag, wear_map, wear_enable, orbit_width, orbit_height,
          orbit_dx, orbit_dy, orbit_hcoef, orbit_vcoef} = set[3];

endmodule
