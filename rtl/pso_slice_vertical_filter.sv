// Vertical filter
module pso_slice_vertical_filter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_restart,
  input  logic [3:0][29:0] taps,
  input  logic             taps_start,
  input  logic [31:0]      set_vcoef,
  input  logic [39:0]      set_vtriple,
  output logic [29:0]      sample,
  output logic             sample_start
);

  logic [29:0] filtered;
  logic        filtered_start;

  pso_slice_filter #(
    .TAPS     (4),
    .MARKER_W (1)
  ) u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (frame_restart),
    .coefficient (set_vcoef),
    .triple      (set_vtriple),
    .sample      (taps),
    .marker_in   (taps_start),
    .result      (filtered),
    .marker_out  (filtered_start)
  );

  // The sample register is also the newest column of the aligner.
  always_ff @(posedge clk) begin
    sample <= filtered;
  end

  // align the line start with the sample
  always_ff @(posedge clk) begin
    if (!rst_n || frame_restart) begin
      sample_start <= 1'b0;
    end else begin
      sample_start <= filtered_start;
    end
  end

endmodule
