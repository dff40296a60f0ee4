// Slice input registers
module pso_slice_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_in_valid,
  input  logic [29:0] pix_in_data,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  output logic        in_valid,
  output logic [29:0] in_data,
  output logic        in_sof,
  output logic        in_eol
);

  // qualify the markers with valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
      in_eol <= 1'b0;
    end else begin
      in_valid <= pix_in_valid;
      in_sof <= pix_in_valid & pix_in_sof;
      in_eol <= pix_in_valid & pix_in_eol;
    end
  end

  // capture the pixel
  always_ff @(posedge clk) begin
    in_data <= pix_in_data;
  end

endmodule
