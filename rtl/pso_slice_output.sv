// Slice output registers
module pso_slice_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_restart,
  input  logic [29:0] result,
  input  logic        result_valid,
  input  logic        result_sof,
  input  logic        result_eol,
  input  logic        result_last,
  output logic        pix_out_valid,
  output logic [29:0] pix_out_data,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  output logic        output_last
);

  // drive the markers
  always_ff @(posedge clk) begin
    if (!rst_n || frame_restart) begin
      pix_out_valid <= 1'b0;
      pix_out_sof <= 1'b0;
      pix_out_eol <= 1'b0;
      output_last <= 1'b0;
    end else begin
      pix_out_valid <= result_valid;
      pix_out_sof <= result_sof;
      pix_out_eol <= result_eol;
      output_last <= result_last;
    end
  end

  // hold the data between pixels to keep the output bus quiet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_out_data <= '0;
    end else if (result_valid) begin
      pix_out_data <= result;
    end
  end

endmodule
