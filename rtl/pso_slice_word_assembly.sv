// Word assembly
module pso_slice_word_assembly (
  input  logic         clk,
  input  logic [29:0]  in_data,
  output logic [119:0] word,
  output logic [29:0]  current_pixel
);

  logic [5:0][29:0] pixels;

  // shift one pixel per cycle
  always_ff @(posedge clk) begin
    pixels <= {pixels[4:0], in_data};
  end

  // The word drives the SRAM write data directly. The current line leaves two
  // stages later, in step with the stored words of the same column.
  assign word = {pixels[0], pixels[1], pixels[2], pixels[3]};
  assign current_pixel = pixels[5];

endmodule
