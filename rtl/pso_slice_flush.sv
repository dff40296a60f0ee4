// Slice line sequencer and flush
module pso_slice_flush (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic [10:0] set_width,
  input  logic [12:0] set_height,
  input  logic [1:0]  set_dy,
  input  logic        output_last,
  output logic        frame_restart,
  output logic        frame_error,
  output logic        column_valid,
  output logic [10:0] column_index,
  output logic        line_start,
  output logic        line_write,
  output logic [2:0]  line_pair,
  output logic [4:0]  row_mode,
  output logic        row_output,
  output logic        row_first,
  output logic        row_last
);

  typedef enum logic [1:0] {
    PHASE_INPUT,
    PHASE_GAP,
    PHASE_FLUSH,
    PHASE_DRAIN
  } phase_t;

  phase_t      phase;
  logic        busy;
  logic [10:0] column;
  logic [12:0] row;
  logic [1:0]  flush_line;
  logic [2:0]  pair;

  logic        input_column;
  logic        flush_column;
  logic        flush_end;
  logic        line_end;
  logic        last_input_row;
  logic        last_flush_line;
  logic        input_line;
  logic [12:0] line_row;
  logic [12:0] first_output_row;

  // A sof at the port while the frame is busy drops what is left of it. The
  // port is used so that the output register shows no pixel after the sof.
  assign frame_restart = pix_in_valid & pix_in_sof & busy;

  // take the column from the stream or the flush
  assign input_column = busy & (phase == PHASE_INPUT) & in_valid & !in_sof;
  assign flush_column = busy & (phase == PHASE_FLUSH) & !in_sof;
  assign column_valid = in_sof | input_column | flush_column;
  assign column_index = in_sof ? '0 : column;
  assign line_start = column_valid & (column_index == '0);
  assign line_write = phase == PHASE_INPUT;
  assign line_pair = pair;

  // Register the geometry compares. A flush line ends on column W + 7, one
  // cycle after column W + 6, and a row changes long before its eol.
  always_ff @(posedge clk) begin
    line_end <= column == set_width + 11'd6;
    last_input_row <= row == set_height - 13'd1;
  end

  assign flush_end = flush_column & line_end;
  assign last_flush_line = flush_line == 2'(set_dy + 2'd1);

  // count columns, rows and flush lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= PHASE_INPUT;
      column <= '0;
      row <= '0;
      flush_line <= '0;
      pair <= 3'b001;
    end else if (in_sof) begin
      busy <= 1'b1;
      phase <= PHASE_INPUT;
      column <= 11'd1;
      row <= '0;
      flush_line <= '0;
      pair <= 3'b001;
    end else begin
      if (busy) begin
        case (phase)
          PHASE_INPUT: begin
            if (input_column) begin
              if (in_eol) begin
                column <= '0;
                pair <= {pair[1:0], pair[2]};
                if (last_input_row) begin
                  phase <= PHASE_GAP;
                end else begin
                  row <= row + 13'd1;
                end
              end else begin
                column <= column + 11'd1;
              end
            end
          end
          PHASE_GAP: begin
            if (column == 11'd2) begin
              column <= '0;
              phase <= PHASE_FLUSH;
            end else begin
              column <= column + 11'd1;
            end
          end
          PHASE_FLUSH: begin
            if (flush_end) begin
              column <= '0;
              pair <= {pair[1:0], pair[2]};
              if (last_flush_line) begin
                phase <= PHASE_DRAIN;
              end else begin
                flush_line <= flush_line + 2'd1;
              end
            end else begin
              column <= column + 11'd1;
            end
          end
          default: begin
          end
        endcase
      end
      if (output_last) begin
        busy <= 1'b0;
      end
    end
  end

  // Output row o is formed during row o + dy + 2. Every flush line forms one,
  // and the last forms row H - 1.
  assign input_line = in_sof | (phase == PHASE_INPUT);
  assign line_row = in_sof ? '0 : row;
  assign first_output_row = {11'd0, 2'(set_dy + 2'd2)};

  // hold the row state of the line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_mode <= '0;
      row_output <= 1'b0;
      row_first <= 1'b0;
      row_last <= 1'b0;
    end else if (line_start) begin
      row_mode[0] <= input_line & (line_row == 13'd1);
      row_mode[1] <= input_line & (line_row == 13'd2);
      row_mode[2] <= !input_line & (flush_line == 2'd0);
      row_mode[3] <= !input_line & (flush_line == 2'd1);
      row_mode[4] <= !input_line & (flush_line == 2'd2);
      row_output <= !input_line | (line_row >= first_output_row);
      row_first <= input_line & (line_row == first_output_row);
      row_last <= !input_line & last_flush_line;
    end
  end

  // pulse the frame error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= frame_restart;
    end
  end

endmodule
