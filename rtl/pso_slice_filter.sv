// Pixel filter
module pso_slice_filter #(
  parameter int TAPS = 4,
  parameter int MARKER_W = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic [TAPS-1:0][7:0]  coefficient,
  input  logic [TAPS-1:0][9:0]  triple,
  input  logic [TAPS-1:0][29:0] sample,
  input  logic [MARKER_W-1:0]   marker_in,
  output logic [29:0]           result,
  output logic [MARKER_W-1:0]   marker_out
);

  localparam int LEVELS = $clog2(TAPS);
  localparam int STAGES = LEVELS + 2;
  localparam int SUM_W = 18 + LEVELS;

  logic [STAGES-1:0][MARKER_W-1:0] marker;

  function automatic int level_nodes(int level);
    int count;
    count = TAPS;
    for (int step = 0; step < level; step++) begin
      count = (count + 1) / 2;
    end
    return count;
  endfunction

  // Multiply by a 5-bit half of the sample in radix 4. The digit products
  // 0, c, 2c and 3c need no adder because 3c comes with the set.
  function automatic logic signed [12:0] half_product(
    input logic signed [7:0] weight,
    input logic signed [9:0] weight3,
    input logic [4:0]        half
  );
    logic signed [9:0] digit0;
    logic signed [9:0] digit1;
    logic signed [7:0] digit2;
    case (half[1:0])
      2'd0: digit0 = '0;
      2'd1: digit0 = 10'(weight);
      2'd2: digit0 = 10'(weight) <<< 1;
      default: digit0 = weight3;
    endcase
    case (half[3:2])
      2'd0: digit1 = '0;
      2'd1: digit1 = 10'(weight);
      2'd2: digit1 = 10'(weight) <<< 1;
      default: digit1 = weight3;
    endcase
    digit2 = half[4] ? weight : 8'sd0;
    return 13'(digit0) + (13'(digit1) <<< 2) + (13'(digit2) <<< 4);
  endfunction

  for (genvar colour = 0; colour < 3; colour++) begin : g_colour
    logic signed [SUM_W-1:0] sum;
    logic signed [SUM_W:0]   biased;
    logic signed [SUM_W-6:0] shifted;

    // The two halves of the products are summed apart, one adder level per
    // stage, so that no stage holds an adder wider than 13 + LEVELS bits.
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      logic signed [12+level:0] low [level_nodes(level)];
      logic signed [12+level:0] high [level_nodes(level)];

      if (level == 0) begin : g_products
        for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
          always_ff @(posedge clk) begin
            low[tap] <= half_product(coefficient[tap], triple[tap], sample[tap][10*colour +: 5]);
            high[tap] <= half_product(coefficient[tap], triple[tap], sample[tap][10*colour+5 +: 5]);
          end
        end
      end else begin : g_sums
        for (genvar node = 0; node < level_nodes(level); node++) begin : g_node
          if (2 * node + 1 < level_nodes(level - 1)) begin : g_pair
            always_ff @(posedge clk) begin
              low[node] <= (13 + level)'(g_level[level-1].low[2*node]) +
                           (13 + level)'(g_level[level-1].low[2*node+1]);
              high[node] <= (13 + level)'(g_level[level-1].high[2*node]) +
                            (13 + level)'(g_level[level-1].high[2*node+1]);
            end
          end else begin : g_single
            always_ff @(posedge clk) begin
              low[node] <= (13 + level)'(g_level[level-1].low[2*node]);
              high[node] <= (13 + level)'(g_level[level-1].high[2*node]);
            end
          end
        end
      end
    end

    // join the halves
    always_ff @(posedge clk) begin
      sum <= (SUM_W'(g_level[LEVELS].high[0]) <<< 5) + SUM_W'(g_level[LEVELS].low[0]);
    end

    // round, shift and clamp
    assign biased = (SUM_W + 1)'(sum) + (SUM_W + 1)'(32);
    assign shifted = (SUM_W - 5)'(biased >>> 6);
    assign result[10*colour +: 10] = shifted < 0 ? 10'd0 : shifted > 1023 ? 10'd1023 : shifted[9:0];
  end

  // carry the markers along the stages
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      marker <= '0;
    end else begin
      marker <= {marker[STAGES-2:0], marker_in};
    end
  end

  assign marker_out = marker[STAGES-1];

endmodule
