// Block row sums
module pso_stress_block_sum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pixel_valid,
  input  logic        pixel_sof,
  input  logic        pixel_eol,
  input  logic [1:0]  pixel_phase,
  input  logic [8:0]  pixel_block,
  input  logic [12:0] pixel_row,
  input  logic [23:0] pixel_increment,
  input  logic [7:0]  set_tag,
  input  logic        set_enable,
  input  logic        set_map,
  input  logic [10:0] set_width,
  input  logic [12:0] set_height,
  input  logic        frame_over,
  output logic        update_valid,
  output logic        update_overwrite,
  output logic        update_start,
  output logic        update_last_row,
  output logic        update_finish,
  output logic [8:0]  update_block,
  output logic [29:0] update_sum,
  output logic        issue_start,
  output logic [8:0]  issue_row0_block,
  output logic        frame_start,
  output logic        frame_map,
  output logic        row_push,
  output logic        row_last,
  output logic [7:0]  row_tag,
  output logic        row_map,
  output logic [10:0] row_width,
  output logic [1:0]  map_busy
);

  logic        sum_valid;
  logic        sum_eol;
  logic [8:0]  sum_block;
  logic [12:0] sum_row;
  logic        start_pixel;
  logic [7:0]  active_tag;
  logic        active_enable;
  logic        active_map;
  logic [10:0] active_width;
  logic [12:0] active_height;
  logic        in_block_row;
  logic [1:0]  last_row;
  logic        using_map;
  logic        using_valid;
  logic        issue;
  logic [1:0]  row_in_block;
  logic        first_block;
  logic        row_begin;
  logic        row3_begin;
  logic        row3_end;
  logic        final_block_row;
  logic        row3_pixel;
  logic        cut_push;
  logic [3:0]  handover;
  logic        handover_map;

  // add four increments per colour
  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      for (int colour = 0; colour < 3; colour++) begin
        if (pixel_phase == 2'd0) begin
          update_sum[10 * colour +: 10] <= {2'b00, pixel_increment[8 * colour +: 8]};
        end else begin
          update_sum[10 * colour +: 10] <= update_sum[10 * colour +: 10] + {2'b00, pixel_increment[8 * colour +: 8]};
        end
      end
      sum_block <= pixel_block;
      sum_row <= pixel_row;
      sum_eol <= pixel_eol;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      start_pixel <= 1'b0;
    end else begin
      sum_valid <= pixel_valid & (pixel_phase == 2'd3);
      start_pixel <= pixel_valid & pixel_sof;
    end
  end

  // decode the finished row of a block
  assign issue = sum_valid & active_enable;
  assign row_in_block = sum_row[1:0];
  assign first_block = (sum_block == 9'd0);
  assign row_begin = issue & (row_in_block == 2'd0) & first_block;
  assign row3_begin = issue & (row_in_block == 2'd3) & first_block;
  assign row3_end = issue & (row_in_block == 2'd3) & sum_eol;
  assign final_block_row = (sum_row[12:2] == active_height[12:2] - 11'd1);

  // request the update from the wear banks
  assign update_valid = issue;
  assign update_overwrite = (row_in_block == 2'd0);
  assign update_start = row_begin;
  assign update_last_row = (row_in_block == 2'd3);
  assign update_block = sum_block;

  // note a row 3 that has begun with a group still incomplete
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row3_pixel <= 1'b0;
    end else if (start_pixel || row_begin) begin
      row3_pixel <= 1'b0;
    end else if (pixel_valid && pixel_row[1:0] == 2'd3) begin
      row3_pixel <= 1'b1;
    end
  end

  // A frame that starts before the last block row ended leaves that row
  // unfinished. If it was in row 3 the merge must not wait for it, so the
  // row is declared complete and the entries keep the rows added so far.
  // A row 3 cut before its first group was never announced, so the cut
  // announces it. The cut is acted on once the next frame's set has passed
  // the lane pipeline, not at that frame's first pixel, which may never come.
  assign update_finish = frame_over & in_block_row & ((last_row == 2'd3) | row3_pixel);
  assign cut_push = frame_over & in_block_row & (last_row != 2'd3) & row3_pixel;

  // take the pending set with the first pixel of a frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_tag <= '0;
      active_enable <= 1'b0;
      active_map <= 1'b0;
      active_width <= 11'h780;
      active_height <= 13'h10E0;
    end else if (start_pixel) begin
      active_tag <= set_tag;
      active_enable <= set_enable;
      active_map <= set_map;
      active_width <= set_width;
      active_height <= set_height;
    end
  end

  // track the block row in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block_row <= 1'b0;
      last_row <= '0;
      issue_start <= 1'b0;
      issue_row0_block <= '0;
    end else begin
      if (start_pixel || frame_over) begin
        in_block_row <= 1'b0;
      end else if (row_begin) begin
        in_block_row <= 1'b1;
      end else if (row3_end) begin
        in_block_row <= 1'b0;
      end
      if (issue) begin
        last_row <= row_in_block;
      end
      issue_start <= row_begin;
      if (issue && row_in_block == 2'd0) begin
        issue_row0_block <= sum_block;
      end
    end
  end

  // announce each block row as its row 3 begins, a cut row as never the last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_map <= 1'b0;
      row_push <= 1'b0;
      row_last <= 1'b0;
      row_tag <= '0;
      row_map <= 1'b0;
      row_width <= '0;
    end else begin
      frame_start <= start_pixel & set_enable;
      frame_map <= set_map;
      row_push <= row3_begin | cut_push;
      row_last <= final_block_row & !frame_over;
      row_tag <= active_tag;
      row_map <= active_map;
      row_width <= active_width;
    end
  end

  // mark the map in use until the frame's last block row is summed or cut
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      using_valid <= 1'b0;
      using_map <= 1'b0;
    end else if (start_pixel) begin
      using_valid <= set_enable;
      using_map <= set_map;
    end else if ((row3_end && final_block_row) || frame_over) begin
      using_valid <= 1'b0;
    end
  end

  // Keep a pushed row's map busy until the merge holds the row, which it
  // does four cycles after the push, since a cut can end the lane's own use
  // of that map in the cycle after the push.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handover <= '0;
    end else begin
      handover <= {handover[2:0], row3_begin | cut_push};
    end
  end

  always_ff @(posedge clk) begin
    if (row3_begin || cut_push) begin
      handover_map <= active_map;
    end
  end

  assign map_busy = {using_valid & using_map, using_valid & !using_map}
                  | {|handover & handover_map, |handover & !handover_map};

endmodule
