// Row taps and row edge fill
module pso_slice_row_taps (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       frame_restart,
  input  logic                       line_start,
  input  logic [2:0]                 line_pair,
  input  logic [4:0]                 row_mode,
  input  logic [2:0][1:0][3:0][29:0] stored_word,
  input  logic [29:0]                current_pixel,
  output logic [3:0][29:0]           taps,
  output logic                       taps_start
);

  // row modes, one-hot
  localparam int TOP1 = 0;
  localparam int TOP2 = 1;
  localparam int FLUSH0 = 2;
  localparam int FLUSH1 = 3;
  localparam int FLUSH2 = 4;

  logic [9:1]            start_delay;
  logic [2:0]            phase;
  logic [2:0]            tap_pair;
  logic [4:0]            edge_mode;
  logic [4:0]            fill_mode;
  logic [2:0][29:0]      line_pixel;
  logic [3:0][29:0]      column_taps;
  logic [29:0]           edge_next;
  logic [29:0]           inner_next;
  logic [3:0][29:0]      raw;
  logic [29:0]           edge_pixel;
  logic [29:0]           inner_pixel;
  logic [3:0][29:0]      held;
  logic [2:0][2:0][13:0] prediction;
  logic [2:0][2:0][13:0] predicted;
  logic [2:0][29:0]      limited;
  logic [3:0][29:0]      filled;

  // delay the line start to each stage
  always_ff @(posedge clk) begin
    if (!rst_n || frame_restart) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[8:1], line_start};
    end
  end

  // The stored word of column 4m + q is held for four cycles from q = 0, and
  // the pixel phase restarts with each line.
  always_ff @(posedge clk) begin
    if (start_delay[5]) begin
      phase <= '0;
      tap_pair <= line_pair;
      edge_mode <= row_mode;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // take the row mode again for the fill stage
  always_ff @(posedge clk) begin
    if (start_delay[7]) begin
      fill_mode <= row_mode;
    end
  end

  // select the column from every pair
  for (genvar pair_index = 0; pair_index < 3; pair_index++) begin : g_pair
    logic [3:0][29:0] bank_word;
    logic [29:0]      pixel;

    assign bank_word = phase[2] ? stored_word[pair_index][1] : stored_word[pair_index][0];

    always_comb begin
      case (phase[1:0])
        2'd0: pixel = bank_word[0];
        2'd1: pixel = bank_word[1];
        2'd2: pixel = bank_word[2];
        default: pixel = bank_word[3];
      endcase
    end

    assign line_pixel[pair_index] = pixel;
  end

  // Sort the pairs by age. The pair of the line itself still holds row r - 3,
  // because the read comes before the write.
  assign column_taps[0] = ({30{tap_pair[0]}} & line_pixel[0]) |
                          ({30{tap_pair[1]}} & line_pixel[1]) |
                          ({30{tap_pair[2]}} & line_pixel[2]);
  assign column_taps[1] = ({30{tap_pair[0]}} & line_pixel[1]) |
                          ({30{tap_pair[1]}} & line_pixel[2]) |
                          ({30{tap_pair[2]}} & line_pixel[0]);
  assign column_taps[2] = ({30{tap_pair[0]}} & line_pixel[2]) |
                          ({30{tap_pair[1]}} & line_pixel[0]) |
                          ({30{tap_pair[2]}} & line_pixel[1]);
  assign column_taps[3] = current_pixel;

  // In the flush the pairs keep rotating without writes, so rows H - 1 and
  // H - 2 move down the taps. On the last flush line row H - 2 is found in the
  // pair read as row r - 1.
  always_comb begin
    edge_next = column_taps[2];
    inner_next = column_taps[1];
    if (edge_mode[TOP1]) begin
      inner_next = column_taps[3];
    end
    if (edge_mode[TOP2]) begin
      edge_next = column_taps[1];
      inner_next = column_taps[2];
    end
    if (edge_mode[FLUSH1]) begin
      edge_next = column_taps[1];
      inner_next = column_taps[0];
    end
    if (edge_mode[FLUSH2]) begin
      edge_next = column_taps[0];
      inner_next = column_taps[2];
    end
  end

  // register the taps and the edge rows
  always_ff @(posedge clk) begin
    raw <= column_taps;
    edge_pixel <= edge_next;
    inner_pixel <= inner_next;
  end

  // extrapolate the rows beyond the edge
  pso_slice_predict #(
    .DISTANCES (3)
  ) u_predict (
    .edge_pixel  (edge_pixel),
    .inner_pixel (inner_pixel),
    .predicted   (prediction)
  );

  always_ff @(posedge clk) begin
    held <= raw;
    predicted <= prediction;
  end

  // clamp the predictions
  for (genvar distance = 0; distance < 3; distance++) begin : g_limit
    for (genvar colour = 0; colour < 3; colour++) begin : g_colour
      logic signed [13:0] value;

      assign value = predicted[distance][colour];
      assign limited[distance][10*colour +: 10] = value < 0 ? 10'd0 : value > 1023 ? 10'd1023 : value[9:0];
    end
  end

  // replace the rows outside the picture
  always_comb begin
    filled = held;
    if (fill_mode[TOP1]) begin
      filled[0] = limited[1];
      filled[1] = limited[0];
    end
    if (fill_mode[TOP2]) begin
      filled[0] = limited[0];
    end
    if (fill_mode[FLUSH0]) begin
      filled[3] = limited[0];
    end
    if (fill_mode[FLUSH1]) begin
      filled[2] = limited[0];
      filled[3] = limited[1];
    end
    if (fill_mode[FLUSH2]) begin
      filled[1] = limited[0];
      filled[2] = limited[1];
      filled[3] = limited[2];
    end
  end

  always_ff @(posedge clk) begin
    taps <= filled;
  end

  assign taps_start = start_delay[9];

endmodule
