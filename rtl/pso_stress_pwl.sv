// Wear increment lookup
module pso_stress_pwl (
  input  logic         clk,
  input  logic [29:0]  pixel_data,
  input  logic [767:0] table_entries,
  output logic [23:0]  increment
);

  // colour 0 is R in the top bits of the pixel
  for (genvar colour = 0; colour < 3; colour++) begin : g_colour
    logic [9:0]  drive;
    logic [15:0] entry;
    logic [7:0]  select_base;
    logic [7:0]  select_slope;
    logic [5:0]  select_fraction;
    logic [7:0]  product_base;
    logic [10:0] product_high;
    logic [10:0] product_low;
    logic [14:0] total;

    assign drive = pixel_data[29 - 10 * colour -: 10];
    assign entry = table_entries[256 * colour + 16 * drive[9:6] +: 16];

    // select the segment
    always_ff @(posedge clk) begin
      select_base <= entry[7:0];
      select_slope <= entry[15:8];
      select_fraction <= drive[5:0];
    end

    // multiply slope and fraction in two halves of three bits
    always_ff @(posedge clk) begin
      product_base <= select_base;
      product_high <= select_slope * select_fraction[5:3];
      product_low <= select_slope * select_fraction[2:0];
    end

    // add the base to the product over 64 and clamp at 255
    assign total = {1'b0, product_base, 6'd0} + {1'b0, product_high, 3'd0} + {4'd0, product_low};

    always_ff @(posedge clk) begin
      increment[8 * colour +: 8] <= total[14] ? 8'hFF : total[13:6];
    end
  end

endmodule
