// Wear tap pipeline
module pso_top_wear_tap
  import pso_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             tap_valid,
  input  logic [PIX_W-1:0] tap_data,
  input  logic             tap_sof,
  input  logic             tap_eol,
  output logic             lane_valid,
  output logic [PIX_W-1:0] lane_data,
  output logic             lane_sof,
  output logic             lane_eol
);

  logic                  tap_rst_n;
  logic [4:0]            valid;
  logic [4:0][PIX_W+1:0] stream;

  // Take the core reset through a register of the tap's own, so that the
  // long reset net from the west region ends at one flip-flop per lane.
  always_ff @(posedge clk) begin
    tap_rst_n <= core_rst_n;
  end

  // tap register and four stages, the same depth for every lane
  always_ff @(posedge clk) begin
    if (!tap_rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], tap_valid};
    end
  end

  // Pixel data, sof and eol count only with valid, so they need no reset.
  always_ff @(posedge clk) begin
    stream <= {stream[3:0], {tap_data, tap_sof, tap_eol}};
  end

  assign lane_valid = valid[4];
  assign {lane_data, lane_sof, lane_eol} = stream[4];

endmodule
