// Resampler slice
module pso_slice #(
  parameter int H_TAPS = pso_pkg::H_TAPS
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          slice_index,
  input  logic                pix_in_valid,
  input  logic [29:0]         pix_in_data,
  input  logic                pix_in_sof,
  input  logic                pix_in_eol,
  output logic                pix_out_valid,
  output logic [29:0]         pix_out_data,
  output logic                pix_out_sof,
  output logic                pix_out_eol,
  input  logic                orbit_load,
  input  logic [2:0]          orbit_dx,
  input  logic [1:0]          orbit_dy,
  input  logic [8*H_TAPS-1:0] orbit_hcoef,
  input  logic [31:0]         orbit_vcoef,
  input  logic [10:0]         frame_width,
  input  logic [12:0]         frame_height,
  output logic                frame_error,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  // input registers
  logic                       in_valid;
  logic [29:0]                in_data;
  logic                       in_sof;
  logic                       in_eol;

  // per-frame set
  logic [2:0]                 set_dx;
  logic [1:0]                 set_dy;
  logic [8*H_TAPS-1:0]        set_hcoef;
  logic [31:0]                set_vcoef;
  logic [10*H_TAPS-1:0]       set_htriple;
  logic [39:0]                set_vtriple;
  logic [10:0]                set_width;
  logic [12:0]                set_height;

  // line sequencer
  logic                       frame_restart;
  logic                       column_valid;
  logic [10:0]                column_index;
  logic                       line_start;
  logic                       line_write;
  logic [2:0]                 line_pair;
  logic [4:0]                 row_mode;
  logic                       row_output;
  logic                       row_first;
  logic                       row_last;
  logic                       output_last;

  // datapath
  logic [119:0]               word;
  logic [29:0]                current_pixel;
  logic [2:0][1:0][3:0][29:0] stored_word;
  logic [3:0][29:0]           taps;
  logic                       taps_start;
  logic [29:0]                sample;
  logic                       sample_start;
  logic [H_TAPS-1:0][29:0]    window;
  logic                       window_valid;
  logic                       window_sof;
  logic                       window_eol;
  logic                       window_last;
  logic [29:0]                result;
  logic                       result_valid;
  logic                       result_sof;
  logic                       result_eol;
  logic                       result_last;

  // tie off the scan chains until they are stitched
  assign scan_out = '0;

  pso_slice_input u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .pix_in_valid (pix_in_valid),
    .pix_in_data  (pix_in_data),
    .pix_in_sof   (pix_in_sof),
    .pix_in_eol   (pix_in_eol),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_sof       (in_sof),
    .in_eol       (in_eol)
  );

  pso_slice_frame_set #(
    .H_TAPS (H_TAPS)
  ) u_frame_set (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .orbit_load   (orbit_load),
    .orbit_dx     (orbit_dx),
    .orbit_dy     (orbit_dy),
    .orbit_hcoef  (orbit_hcoef),
    .orbit_vcoef  (orbit_vcoef),
    .frame_width  (frame_width),
    .frame_height (frame_height),
    .set_dx       (set_dx),
    .set_dy       (set_dy),
    .set_hcoef    (set_hcoef),
    .set_vcoef    (set_vcoef),
    .set_htriple  (set_htriple),
    .set_vtriple  (set_vtriple),
    .set_width    (set_width),
    .set_height   (set_height)
  );

  pso_slice_flush u_flush (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_sof    (pix_in_sof),
    .in_valid      (in_valid),
    .in_sof        (in_sof),
    .in_eol        (in_eol),
    .set_width     (set_width),
    .set_height    (set_height),
    .set_dy        (set_dy),
    .output_last   (output_last),
    .frame_restart (frame_restart),
    .frame_error   (frame_error),
    .column_valid  (column_valid),
    .column_index  (column_index),
    .line_start    (line_start),
    .line_write    (line_write),
    .line_pair     (line_pair),
    .row_mode      (row_mode),
    .row_output    (row_output),
    .row_first     (row_first),
    .row_last      (row_last)
  );

  pso_slice_word_assembly u_word_assembly (
    .clk           (clk),
    .in_data       (in_data),
    .word          (word),
    .current_pixel (current_pixel)
  );

  pso_slice_line_store u_line_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .column_valid (column_valid),
    .column_index (column_index),
    .line_write   (line_write),
    .line_pair    (line_pair),
    .word         (word),
    .stored_word  (stored_word)
  );

  pso_slice_row_taps u_row_taps (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_restart (frame_restart),
    .line_start    (line_start),
    .line_pair     (line_pair),
    .row_mode      (row_mode),
    .stored_word   (stored_word),
    .current_pixel (current_pixel),
    .taps          (taps),
    .taps_start    (taps_start)
  );

  pso_slice_vertical_filter u_vertical_filter (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_restart (frame_restart),
    .taps          (taps),
    .taps_start    (taps_start),
    .set_vcoef     (set_vcoef),
    .set_vtriple   (set_vtriple),
    .sample        (sample),
    .sample_start  (sample_start)
  );

  pso_slice_aligner #(
    .H_TAPS (H_TAPS)
  ) u_aligner (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .frame_restart (frame_restart),
    .slice_index   (slice_index),
    .sample        (sample),
    .sample_start  (sample_start),
    .row_output    (row_output),
    .row_first     (row_first),
    .row_last      (row_last),
    .set_dx        (set_dx),
    .set_width     (set_width),
    .window        (window),
    .window_valid  (window_valid),
    .window_sof    (window_sof),
    .window_eol    (window_eol),
    .window_last   (window_last)
  );

  pso_slice_horizontal_filter #(
    .H_TAPS (H_TAPS)
  ) u_horizontal_filter (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_restart (frame_restart),
    .window        (window),
    .window_valid  (window_valid),
    .window_sof    (window_sof),
    .window_eol    (window_eol),
    .window_last   (window_last),
    .set_hcoef     (set_hcoef),
    .set_htriple   (set_htriple),
    .result        (result),
    .result_valid  (result_valid),
    .result_sof    (result_sof),
    .result_eol    (result_eol),
    .result_last   (result_last)
  );

  pso_slice_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_restart (frame_restart),
    .result        (result),
    .result_valid  (result_valid),
    .result_sof    (result_sof),
    .result_eol    (result_eol),
    .result_last   (result_last),
    .pix_out_valid (pix_out_valid),
    .pix_out_data  (pix_out_data),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .output_last   (output_last)
  );

endmodule
