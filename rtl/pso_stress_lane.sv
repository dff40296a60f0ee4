// Stress lane input
module pso_stress_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_valid,
  input  logic [29:0] lane_data,
  input  logic        lane_sof,
  input  logic        lane_eol,
  output logic [29:0] pixel_data,
  output logic        pixel_valid,
  output logic        pixel_sof,
  output logic        pixel_eol,
  output logic [1:0]  pixel_phase,
  output logic [8:0]  pixel_block,
  output logic [12:0] pixel_row
);

  logic       input_valid;
  logic       input_sof;
  logic       input_eol;
  logic [1:0] delay_valid;
  logic [1:0] delay_sof;
  logic [1:0] delay_eol;

  // capture the stream at the partition edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    pixel_data <= lane_data;
    input_sof <= lane_sof;
    input_eol <= lane_eol;
  end

  // follow the wear map pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[0], input_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_sof <= {delay_sof[0], input_sof & input_valid};
    delay_eol <= {delay_eol[0], input_eol & input_valid};
  end

  // count the position of each pixel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_sof <= 1'b0;
      pixel_eol <= 1'b0;
      pixel_phase <= '0;
      pixel_block <= '0;
      pixel_row <= '0;
    end else begin
      pixel_valid <= delay_valid[1];
      if (delay_valid[1]) begin
        pixel_sof <= delay_sof[1];
        pixel_eol <= delay_eol[1];
        if (delay_sof[1]) begin
          pixel_phase <= '0;
          pixel_block <= '0;
          pixel_row <= '0;
        end else if (pixel_eol) begin
          pixel_phase <= '0;
          pixel_block <= '0;
          pixel_row <= pixel_row + 13'd1;
        end else begin
          pixel_phase <= pixel_phase + 2'd1;
          if (pixel_phase == 2'd3) begin
            pixel_block <= pixel_block + 9'd1;
          end
        end
      end
    end
  end

endmodule
