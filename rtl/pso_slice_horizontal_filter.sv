// Horizontal filter
module pso_slice_horizontal_filter #(
  parameter int H_TAPS = pso_pkg::H_TAPS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    frame_restart,
  input  logic [H_TAPS-1:0][29:0] window,
  input  logic                    window_valid,
  input  logic                    window_sof,
  input  logic                    window_eol,
  input  logic                    window_last,
  input  logic [8*H_TAPS-1:0]     set_hcoef,
  input  logic [10*H_TAPS-1:0]    set_htriple,
  output logic [29:0]             result,
  output logic                    result_valid,
  output logic                    result_sof,
  output logic                    result_eol,
  output logic                    result_last
);

  pso_slice_filter #(
    .TAPS     (H_TAPS),
    .MARKER_W (4)
  ) u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (frame_restart),
    .coefficient (set_hcoef),
    .triple      (set_htriple),
    .sample      (window),
    .marker_in   ({window_last, window_eol, window_sof, window_valid}),
    .result      (result),
    .marker_out  ({result_last, result_eol, result_sof, result_valid})
  );

endmodule
