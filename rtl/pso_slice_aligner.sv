// Aligner and column edge fill
module pso_slice_aligner #(
  parameter int H_TAPS = pso_pkg::H_TAPS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    frame_restart,
  input  logic [1:0]              slice_index,
  input  logic [29:0]             sample,
  input  logic                    sample_start,
  input  logic                    row_output,
  input  logic                    row_first,
  input  logic                    row_last,
  input  logic [2:0]              set_dx,
  input  logic [10:0]             set_width,
  output logic [H_TAPS-1:0][29:0] window,
  output logic                    window_valid,
  output logic                    window_sof,
  output logic                    window_eol,
  output logic                    window_last
);

  localparam int LEFT = (H_TAPS - 1) / 2;
  localparam int RIGHT = H_TAPS - 1 - LEFT;
  localparam int COLUMNS = H_TAPS + 4;
  localparam int DISTANCES = RIGHT + 2;

  logic [COLUMNS-1:1][29:0]        history;
  logic [COLUMNS-1:0][29:0]        columns;
  logic                            slice_left;
  logic                            slice_right;
  logic                            active;
  logic [3:0]                      column;
  logic [11:0]                     right_count;
  logic                            armed;
  logic [3:0]                      right_over;
  logic                            line_output;
  logic                            line_first;
  logic                            line_last;
  logic                            right_edge;
  logic                            left_load;
  logic                            right_load;
  logic                            edge_loaded;
  logic                            run_begin;
  logic                            run_end;
  logic                            run;
  logic                            run_first;
  logic [29:0]                     edge_pixel;
  logic [29:0]                     inner_pixel;
  logic [DISTANCES-1:0][2:0][13:0] prediction;
  logic [DISTANCES-1:0][2:0][13:0] predicted;
  logic                            edge_clk;
  logic                            predict_clk;
  logic [H_TAPS-1:0][29:0]         selected;
  logic [H_TAPS-1:0][2:0]          fill_code;
  logic [H_TAPS-1:0][29:0]         aligned;
  logic [H_TAPS-1:0][2:0]          aligned_code;
  logic [29:0]                     limited [DISTANCES];
  logic [H_TAPS-1:0][29:0]         filled;
  logic [3:0]                      marker;

  // register the slice strap
  always_ff @(posedge clk) begin
    slice_left <= slice_index == 2'd0;
    slice_right <= slice_index == 2'd3;
  end

  // shift the filtered columns
  assign columns = {history, sample};

  always_ff @(posedge clk) begin
    history <= columns[COLUMNS-2:0];
  end

  // Column counts input columns up to 15. Right_count reaches 0 on input
  // column W + 3 (active W - 1), and right_over then counts the columns beyond.
  assign right_edge = active & (right_count == '0);
  assign left_load = active & slice_left & (column == 4'd5);
  assign right_load = right_edge & slice_right;
  assign run_begin = active & (column == 4'(5 + RIGHT));
  assign run_end = run & armed & (right_over == 4'(2 + RIGHT));

  always_ff @(posedge clk) begin
    if (!rst_n || frame_restart) begin
      active <= 1'b0;
      run <= 1'b0;
      run_first <= 1'b0;
    end else begin
      run_first <= run_begin;
      if (sample_start) begin
        active <= 1'b1;
      end else if (run_end) begin
        active <= 1'b0;
      end
      if (run_begin) begin
        run <= 1'b1;
      end else if (run_end) begin
        run <= 1'b0;
      end
    end
  end

  // count from the line start, taking the row state with it
  always_ff @(posedge clk) begin
    if (sample_start) begin
      column <= 4'd1;
      right_count <= {1'b0, set_width} + 12'd2;
      armed <= 1'b0;
      line_output <= row_output;
      line_first <= row_first;
      line_last <= row_last;
    end else if (active) begin
      if (column != 4'd15) begin
        column <= column + 4'd1;
      end
      right_count <= right_count - 12'd1;
      if (right_edge) begin
        armed <= 1'b1;
        right_over <= 4'd1;
      end else if (right_over != 4'd15) begin
        right_over <= right_over + 4'd1;
      end
    end
  end

  // take columns 0 and 1 in slice 0, W - 1 and W - 2 in slice 3
  pso_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (left_load | right_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    edge_pixel <= slice_right ? columns[0] : columns[1];
    inner_pixel <= slice_right ? columns[1] : columns[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_loaded <= 1'b0;
    end else begin
      edge_loaded <= left_load | right_load;
    end
  end

  pso_slice_predict #(
    .DISTANCES (DISTANCES)
  ) u_predict (
    .edge_pixel  (edge_pixel),
    .inner_pixel (inner_pixel),
    .predicted   (prediction)
  );

  // The right predictions are first needed two cycles after their edge column.
  pso_clock_gate u_predict_gate (
    .clk         (clk),
    .enable      (edge_loaded | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (predict_clk)
  );

  always_ff @(posedge predict_clk) begin
    predicted <= prediction;
  end

  // Select the window for dx. Entry k of the shift register holds active
  // column column - 4 - k, or W - 1 + right_over - k.
  for (genvar tap = 0; tap < H_TAPS; tap++) begin : g_tap
    logic [3:0]  index;
    logic [4:0]  left_reach;
    logic [2:0]  left_code;
    logic [2:0]  right_code;
    logic        repeat_guard;
    logic [29:0] value;

    assign index = 4'(H_TAPS + 1 - tap) - 4'($signed(set_dx));
    assign left_reach = 5'(index) + 5'd4;
    assign left_code = slice_left && left_reach > 5'(column) ? 3'(left_reach - 5'(column)) : 3'd0;
    assign right_code = slice_right && armed && right_over > index ? 3'(right_over - index) : 3'd0;

    // Only tap 5 of six reaches input column W + 8, at dx = +2 on the last
    // output column, and it takes the last guard column again.
    assign repeat_guard = H_TAPS == 6 && tap == 5 && !slice_right && armed && right_over == 4'd5 && index == 4'd0;

    always_comb begin
      case (set_dx)
        3'b110: value = columns[H_TAPS + 3 - tap];
        3'b111: value = columns[H_TAPS + 2 - tap];
        3'b000: value = columns[H_TAPS + 1 - tap];
        3'b001: value = columns[H_TAPS - tap];
        default: value = columns[H_TAPS - 1 - tap];
      endcase
      if (repeat_guard) begin
        value = columns[1];
      end
    end

    assign selected[tap] = value;
    assign fill_code[tap] = left_code | right_code;
  end

  // register the window and its fill codes
  always_ff @(posedge clk) begin
    aligned <= selected;
    aligned_code <= fill_code;
  end

  // clamp the predictions
  for (genvar distance = 0; distance < DISTANCES; distance++) begin : g_limit
    logic [2:0][9:0] pixel;

    for (genvar colour = 0; colour < 3; colour++) begin : g_colour
      logic signed [13:0] value;

      assign value = predicted[distance][colour];
      assign pixel[colour] = value < 0 ? 10'd0 : value > 1023 ? 10'd1023 : value[9:0];
    end

    assign limited[distance] = pixel;
  end

  // replace the columns outside the picture
  for (genvar tap = 0; tap < H_TAPS; tap++) begin : g_fill
    logic [29:0] value;

    always_comb begin
      value = aligned[tap];
      for (int distance = 1; distance <= DISTANCES; distance++) begin
        if (aligned_code[tap] == 3'(distance)) begin
          value = limited[distance-1];
        end
      end
    end

    assign filled[tap] = value;
  end

  always_ff @(posedge clk) begin
    window <= filled;
  end

  // mark the output pixels
  always_ff @(posedge clk) begin
    if (!rst_n || frame_restart) begin
      marker <= '0;
      window_valid <= 1'b0;
      window_sof <= 1'b0;
      window_eol <= 1'b0;
      window_last <= 1'b0;
    end else begin
      marker <= {run_end & line_last, run_end & line_output, run_first & line_first, run & line_output};
      {window_last, window_eol, window_sof, window_valid} <= marker;
    end
  end

endmodule
