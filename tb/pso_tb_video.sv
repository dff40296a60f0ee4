// Pixel source and scoreboard
`timescale 1ns/1ps
module pso_tb_video (
  input  logic            clk,
  output logic [3:0]      in_valid,
  output logic [3:0][29:0] in_data,
  output logic [3:0]      in_sof,
  output logic [3:0]      in_eol,
  input  logic [3:0]      out_valid,
  input  logic [3:0][29:0] out_data,
  input  logic [3:0]      out_sof,
  input  logic [3:0]      out_eol
);

  localparam int H_TAPS = pso_pkg::H_TAPS;
  localparam int LEFT = (H_TAPS - 1) / 2;
  localparam int RIGHT = H_TAPS / 2;
  localparam int FRAMES = 64;
  localparam int ROWS = 64;
  localparam int LINE = 1928;
  localparam int VECTORS = 65536;

  localparam logic [31:0] GEOMETRY_RESET = 32'h10E00780;

  pso_tb_ref u_ref ();

  // register model of the core-held registers
  logic [31:0] control;
  logic [31:0] geometry;
  logic [31:0] work_config;
  logic [31:0] shadow_config;
  logic [31:0] work_table [16];
  logic [31:0] shadow_table [16];
  logic [17:0] work_hkernel [6][4];
  logic [17:0] shadow_hkernel [6][4];
  logic [17:0] work_vkernel [4][4];
  logic [17:0] shadow_vkernel [4][4];
  logic [15:0] pwl [48];
  logic [31:0] map_base [2];
  logic        commit_pending;
  logic        started_since_reset;
  int          position;
  int          step;
  int          tag_count;
  longint      hazard_edge;
  longint      commit_edge;

  // frames in the order they are driven
  typedef struct {
    int          width;
    int          height;
    int          rows;
    int          hblank;
    int          gap;
    int          seed;
    int          style;
    int          tag;
    int          dx;
    int          fx;
    int          dy;
    int          fy;
    logic        wear_enable;
    logic        wear_map;
    logic [31:0] base;
    longint      sof_edge;
    longint      eol_edge;
    logic        started;
    logic        input_done;
    logic        cut;
    logic        early_cut;
    longint      cut_edge;
    longint      earliest;
    int          lead;
    int          trail;
  } frame_t;

  frame_t      frames [FRAMES];
  int          hcoef [FRAMES][6];
  int          vcoef [FRAMES][4];
  longint      line_edge [FRAMES][ROWS];
  longint      out_row_edge [FRAMES][4][ROWS];
  int          left_count [FRAMES][4];
  logic [15:0] frame_pwl [FRAMES][48];
  logic [3:0]  frame_done [FRAMES];
  int          frame_count = 0;
  int          frames_driven = 0;
  int          frames_started = 0;

  // source state
  longint edge_count = 0;
  longint last_eol_edge = -1;
  logic   abort_request = 1'b0;
  logic   driving = 1'b0;
  logic   ignore_output = 1'b1;
  longint active_cycles = 0;
  longint output_pixels = 0;
  int     errors = 0;
  int     pixel_errors = 0;

  // output checker state, per stream
  int     out_frame [4];
  int     next_out_frame [4];
  int     out_row [4];
  int     out_col [4];
  longint out_last_edge [4];
  int     expected_row [4][LINE];
  logic   row_known [4];
  int     cut_pixels = 0;

  // vectors of the model
  logic        model_mode = 1'b0;
  int          model_width = 0;
  int          model_height = 0;
  logic [29:0] model_input [4][VECTORS];
  logic [29:0] model_output [4][VECTORS];
  logic [29:0] vector_file [VECTORS];
  int          model_disagree = 0;

  // wear sums of one frame, {B, G, R} by entry address / 8
  logic [35:0] wear_sum [int unsigned];

  initial begin
    in_valid = '0;
    in_data = '0;
    in_sof = '0;
    in_eol = '0;
    for (int k = 0; k < 4; k++) begin
      out_frame[k] = -1;
      next_out_frame[k] = 0;
      out_row[k] = 0;
      out_col[k] = 0;
      out_last_edge[k] = -10;
      row_known[k] = 1'b0;
    end
    for (int f = 0; f < FRAMES; f++) frame_done[f] = '0;
    model_reset();
  end

  always @(posedge clk) edge_count <= edge_count + 1;

  // number of the edge being processed, as driven values are sampled at the next one
  function automatic longint now_edge();
    return edge_count + 1;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("BENCH FAIL video edge %0d: %s", now_edge(), message);
  endfunction

  // register model

  function automatic logic [17:0] hkernel_reset(input int tap, input int term);
    if (tap == LEFT && term == 0) return 18'd65536;
    if (tap == LEFT && term == 1) return -18'sd4096;
    if (tap == LEFT + 1 && term == 1) return 18'd4096;
    return '0;
  endfunction

  function automatic logic [17:0] vkernel_reset(input int tap, input int term);
    if (tap == 1 && term == 0) return 18'd65536;
    if (tap == 1 && term == 1) return -18'sd4096;
    if (tap == 2 && term == 1) return 18'd4096;
    return '0;
  endfunction

  function automatic void model_reset();
    control = '0;
    geometry = GEOMETRY_RESET;
    work_config = '0;
    shadow_config = '0;
    for (int index = 0; index < 16; index++) begin
      work_table[index] = '0;
      shadow_table[index] = '0;
    end
    for (int tap = 0; tap < 6; tap++) begin
      for (int term = 0; term < 4; term++) begin
        work_hkernel[tap][term] = (tap < H_TAPS) ? hkernel_reset(tap, term) : '0;
        shadow_hkernel[tap][term] = work_hkernel[tap][term];
      end
    end
    for (int tap = 0; tap < 4; tap++) begin
      for (int term = 0; term < 4; term++) begin
        work_vkernel[tap][term] = vkernel_reset(tap, term);
        shadow_vkernel[tap][term] = work_vkernel[tap][term];
      end
    end
    for (int index = 0; index < 48; index++) pwl[index] = '0;
    map_base[0] = '0;
    map_base[1] = '0;
    commit_pending = 1'b0;
    started_since_reset = 1'b0;
    position = 0;
    step = 0;
    tag_count = 0;
    hazard_edge = -1000;
    commit_edge = -1000;
  endfunction

  function automatic void apply_commit();
    shadow_config = work_config;
    shadow_table = work_table;
    shadow_hkernel = work_hkernel;
    shadow_vkernel = work_vkernel;
    position = 0;
    step = 0;
  endfunction

  // a write that the node answered as executed
  function automatic void model_write(input logic [15:0] address, input logic [31:0] data);
    int offset;
    offset = int'(address[11:0]);
    if (offset == 'h000) begin
      control = data & 32'h3;
      hazard_edge = now_edge();
    end else if (offset == 'h001) begin
      hazard_edge = now_edge();
      if (!started_since_reset) begin
        apply_commit();
        commit_edge = now_edge();
      end else begin
        commit_pending = 1'b1;
      end
    end else if (offset == 'h002) begin
      work_config = data & 32'h0000FF0F;
      if (commit_pending) hazard_edge = now_edge();
    end else if (offset == 'h003) begin
      geometry = data & 32'h1FFF07FF;
      hazard_edge = now_edge();
    end else if (offset >= 'h010 && offset < 'h020) begin
      work_table[offset - 'h010] = data & 32'h3F7F;
      if (commit_pending) hazard_edge = now_edge();
    end else if (offset >= 'h020 && offset < 'h020 + 4 * H_TAPS) begin
      work_hkernel[(offset - 'h020) / 4][(offset - 'h020) % 4] = data[17:0];
      if (commit_pending) hazard_edge = now_edge();
    end else if (offset >= 'h040 && offset < 'h050) begin
      work_vkernel[(offset - 'h040) / 4][(offset - 'h040) % 4] = data[17:0];
      if (commit_pending) hazard_edge = now_edge();
    end else if (offset >= 'h100 && offset < 'h130) begin
      pwl[offset - 'h100] = data[15:0];
    end else if (offset == 'h130 || offset == 'h131) begin
      map_base[offset - 'h130] = data & 32'hFFFFFFF0;
    end
  endfunction

  // expected value of a readable register that only the ring changes
  function automatic logic [31:0] model_read(input logic [15:0] address);
    int offset;
    offset = int'(address[11:0]);
    if (offset == 'h000) return control;
    if (offset == 'h001) return {31'h0, commit_pending};
    if (offset == 'h002) return work_config;
    if (offset == 'h003) return geometry;
    if (offset >= 'h010 && offset < 'h020) return work_table[offset - 'h010];
    if (offset >= 'h020 && offset < 'h020 + 4 * H_TAPS)
      return {14'h0, work_hkernel[(offset - 'h020) / 4][(offset - 'h020) % 4]};
    if (offset >= 'h040 && offset < 'h050)
      return {14'h0, work_vkernel[(offset - 'h040) / 4][(offset - 'h040) % 4]};
    if (offset >= 'h100 && offset < 'h130) return {16'h0, pwl[offset - 'h100]};
    if (offset == 'h130 || offset == 'h131) return map_base[offset - 'h130];
    return '0;
  endfunction

  // launch at frame start, then step the sequencer
  function automatic void frame_start(input int f, input longint sample_edge);
    int entry;
    int x;
    int y;
    if (sample_edge - hazard_edge < 40)
      fail($sformatf("bench hazard: frame %0d starts %0d cycles after a set write", f,
                     sample_edge - hazard_edge));
    if (!started_since_reset && sample_edge - commit_edge < 100)
      fail($sformatf("bench hazard: frame %0d starts %0d cycles after an early commit", f,
                     sample_edge - commit_edge));
    entry = position;
    x = u_ref.orbit_x(shadow_table[entry]);
    y = u_ref.orbit_y(shadow_table[entry]);
    frames[f].dx = x >>> 4;
    frames[f].fx = x & 15;
    frames[f].dy = y >>> 4;
    frames[f].fy = y & 15;
    for (int tap = 0; tap < H_TAPS; tap++)
      hcoef[f][tap] = u_ref.coefficient(shadow_hkernel[tap][0], shadow_hkernel[tap][1],
                                        shadow_hkernel[tap][2], shadow_hkernel[tap][3],
                                        frames[f].fx);
    for (int tap = 0; tap < 4; tap++)
      vcoef[f][tap] = u_ref.coefficient(shadow_vkernel[tap][0], shadow_vkernel[tap][1],
                                        shadow_vkernel[tap][2], shadow_vkernel[tap][3],
                                        frames[f].fy);
    frames[f].tag = tag_count & 255;
    tag_count++;
    frames[f].width = int'(geometry[10:0]);
    frames[f].height = int'(geometry[28:16]);
    frames[f].wear_enable = control[0];
    frames[f].wear_map = control[1];
    frames[f].base = map_base[control[1]];
    frame_pwl[f] = pwl;
    frames[f].sof_edge = sample_edge;
    frames[f].started = 1'b1;
    if (f > 0 && frames[f - 1].started && !frames[f - 1].cut) begin
      if (!frames[f - 1].input_done || frames[f - 1].rows < frames[f - 1].height ||
          sample_edge - frames[f - 1].eol_edge < vblank_min(frames[f - 1].width)) begin
        frames[f - 1].cut = 1'b1;
        frames[f - 1].early_cut = 1'b1;
        frames[f - 1].cut_edge = sample_edge;
      end
    end
    frames_started = f + 1;

    if (commit_pending) begin
      apply_commit();
      commit_pending = 1'b0;
    end else if (step == int'(shadow_config[15:8])) begin
      step = 0;
      position = (position >= int'(shadow_config[3:0])) ? 0 : position + 1;
    end else begin
      step++;
    end
    started_since_reset = 1'b1;
  endfunction

  function automatic int vblank_min(input int width);
    return (4 * (width + 8) > 3 * (width + 8) + 64) ? 4 * (width + 8) : 3 * (width + 8) + 64;
  endfunction

  // cut every frame in flight and return the registers to reset
  function automatic void core_reset();
    for (int f = 0; f < frames_driven + 1 && f < FRAMES; f++) begin
      if (frames[f].started && !frames[f].cut && frame_done[f] != 4'hF) begin
        frames[f].cut = 1'b1;
        frames[f].cut_edge = now_edge();
      end
    end
    model_reset();
  endfunction

  // pixel source

  // forget frames that were queued but not started
  function automatic void drop_queue();
    frame_count = driving ? frames_driven + 1 : frames_driven;
  endfunction

  function automatic int add_frame(input int gap, input int rows, input int hblank,
                                   input int seed, input int style);
    int f;
    f = frame_count;
    frames[f] = '{default: 0};
    frames[f].gap = gap;
    frames[f].rows = rows;
    frames[f].hblank = hblank;
    frames[f].seed = seed;
    frames[f].style = style;
    frames[f].cut_edge = -1;
    for (int row = 0; row < ROWS; row++) line_edge[f][row] = -1;
    for (int k = 0; k < 4; k++) begin
      left_count[f][k] = 0;
      for (int row = 0; row < ROWS; row++) out_row_edge[f][k][row] = -1;
    end
    frame_done[f] = '0;
    frame_count = f + 1;
    return f;
  endfunction

  // input frames, generated at frame start
  localparam int POOL = 1 << 18;

  logic [29:0] pool [4][POOL];
  int          frame_base [FRAMES];
  int          pool_used = 0;

  function automatic void fill_frame(input int f);
    int width;
    int size;
    int index;
    logic [29:0] value;
    width = frames[f].width;
    size = frames[f].rows * (width + 8);
    if (pool_used + size > POOL) begin
      fail("input store full");
      pool_used = 0;
    end
    frame_base[f] = pool_used;
    pool_used += size;
    for (int k = 0; k < 4; k++) begin
      for (int row = 0; row < frames[f].rows; row++) begin
        for (int column = 0; column < width + 8; column++) begin
          if (model_mode) begin
            index = (f * model_height + row) * (model_width + 8) + column;
            value = (index < VECTORS) ? model_input[k][index] : 30'h0;
          end else begin
            value = u_ref.picture(frames[f].seed, frames[f].style, row, k * width + column - 4);
          end
          pool[k][frame_base[f] + row * (width + 8) + column] = value;
        end
      end
    end
  endfunction

  function automatic logic [29:0] pixel(input int f, input int k, input int row, input int column);
    return pool[k][frame_base[f] + row * (frames[f].width + 8) + column];
  endfunction

  // source position
  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_WAIT = 1;
  localparam int SOURCE_LINE = 2;
  localparam int SOURCE_BLANK = 3;
  localparam int SOURCE_STRAY = 4;

  int     source_state = SOURCE_IDLE;
  int     source_frame = 0;
  int     source_row = 0;
  int     source_column = 0;
  int     source_width = 0;
  int     source_blank = 0;
  longint source_target = 0;
  longint stray_edge = -1;

  // Lines before the sof (negative rows) and after row H - 1 lie outside the frame and carry
  // their own pixels.
  function automatic logic [29:0] stray_pixel(input int f, input int k, input int row,
                                              input int column);
    return u_ref.picture(frames[f].seed ^ 16'h5A5A, 0, row + 4096, k * source_width + column - 4);
  endfunction

  // drive one cycle of the source
  always @(posedge clk) begin
    logic [3:0][29:0] data;
    longint sample;
    int f;
    logic in_frame;
    sample = now_edge() + 1;

    // send a lone line with a sof on the edge asked for, outside every frame
    if (source_state == SOURCE_IDLE && stray_edge >= 0 && sample >= stray_edge) begin
      if (sample > stray_edge) fail($sformatf("stray line %0d edges late", sample - stray_edge));
      source_width = int'(geometry[10:0]);
      source_column = 0;
      source_state = SOURCE_STRAY;
      driving = 1'b1;
    end

    // pick the next queued frame
    if (source_state == SOURCE_IDLE && stray_edge < 0 && frames_driven < frame_count &&
        !abort_request) begin
      f = frames_driven;
      source_frame = f;
      source_width = int'(geometry[10:0]);
      if (frames[f].rows <= 0) frames[f].rows = int'(geometry[28:16]);
      source_target = (last_eol_edge >= 0) ? last_eol_edge + frames[f].gap : 0;
      if (frames[f].earliest > source_target) source_target = frames[f].earliest;
      source_row = -frames[f].lead;
      source_column = 0;
      source_state = SOURCE_WAIT;
      driving = 1'b1;
    end
    if (source_state == SOURCE_WAIT && sample >= source_target) source_state = SOURCE_LINE;
    if (source_state == SOURCE_BLANK && source_blank == 0) source_state = SOURCE_LINE;

    // stop at a line start when asked to
    if (source_state == SOURCE_LINE && source_column == 0 && abort_request) begin
      if (source_row < frames[source_frame].rows)
        frames[source_frame].rows = (source_row > 0) ? source_row : 0;
      if (source_row <= 0) begin
        frames[source_frame].cut = 1'b1;
        frames[source_frame].cut_edge = sample;
      end
      end_frame();
    end

    if (source_state == SOURCE_LINE) begin
      f = source_frame;
      in_frame = source_row >= 0 && source_row < frames[f].rows;
      if (source_row == 0 && source_column == 0) begin
        frame_start(f, sample);
        source_width = frames[f].width;
        fill_frame(f);
      end
      if (in_frame && source_column == 0 && source_row < ROWS) line_edge[f][source_row] = sample;
      for (int k = 0; k < 4; k++)
        data[k] = in_frame ? pixel(f, k, source_row, source_column) :
                           stray_pixel(f, k, source_row, source_column);
      in_valid <= '1;
      in_data <= data;
      in_sof <= (source_row == 0 && source_column == 0) ? 4'hF : 4'h0;
      in_eol <= (source_column == source_width + 7) ? 4'hF : 4'h0;
      if (in_frame && source_column >= 4 && source_column < source_width + 4) active_cycles++;
      source_column++;
      if (source_column == source_width + 8) begin
        last_eol_edge = sample;
        if (in_frame) frames[f].eol_edge = sample;
        source_column = 0;
        source_row++;
        if (source_row == frames[f].rows + frames[f].trail) begin
          end_frame();
        end else if (frames[f].hblank > 0) begin
          source_blank = frames[f].hblank;
          source_state = SOURCE_BLANK;
        end
      end
    end else if (source_state == SOURCE_STRAY) begin
      for (int k = 0; k < 4; k++)
        data[k] = u_ref.picture(16'hA5A5, 0, 8191, k * source_width + source_column - 4);
      in_valid <= '1;
      in_data <= data;
      in_sof <= (source_column == 0) ? 4'hF : 4'h0;
      in_eol <= (source_column == source_width + 7) ? 4'hF : 4'h0;
      source_column++;
      if (source_column == source_width + 8) begin
        stray_edge = -1;
        driving = 1'b0;
        source_state = SOURCE_IDLE;
      end
    end else begin
      if (source_state == SOURCE_BLANK) source_blank--;
      in_valid <= '0;
      in_sof <= '0;
      in_eol <= '0;
    end
  end

  function automatic void end_frame();
    frames[source_frame].input_done = 1'b1;
    frames_driven++;
    driving = 1'b0;
    source_state = SOURCE_IDLE;
  endfunction

  // reference

  // input pixel of a row tap, predicted beyond the first and last rows
  function automatic logic [29:0] row_pixel(input int f, input int k, input int row,
                                            input int column);
    logic [29:0] edge0;
    logic [29:0] edge1;
    int distance;
    int height;
    height = frames[f].height;
    if (row >= 0 && row <= height - 1) return pixel(f, k, row, column);
    if (row < 0) begin
      edge0 = pixel(f, k, 0, column);
      edge1 = pixel(f, k, 1, column);
      distance = -row;
    end else begin
      edge0 = pixel(f, k, height - 1, column);
      edge1 = pixel(f, k, height - 2, column);
      distance = row - height + 1;
    end
    return u_ref.pack(u_ref.predict(int'(edge0[29:20]), int'(edge1[29:20]), distance),
                      u_ref.predict(int'(edge0[19:10]), int'(edge1[19:10]), distance),
                      u_ref.predict(int'(edge0[9:0]), int'(edge1[9:0]), distance));
  endfunction

  // expected output row o of frame f on stream k, or 0 when its input was never driven
  int computed [LINE];
  int vertical [LINE][3];
  int block_sums [LINE / 4][3];

  function automatic logic compute_row(input int f, input int k, input int o);
    int width;
    int sum;
    int active;
    int value;
    int top_row;
    width = frames[f].width;
    top_row = o + frames[f].dy - 1;
    if (top_row + 3 > frames[f].rows - 1 && frames[f].rows < frames[f].height) return 1'b0;
    for (int column = 0; column < width + 8; column++) begin
      logic [29:0] taps [4];
      for (int tap = 0; tap < 4; tap++) taps[tap] = row_pixel(f, k, top_row + tap, column);
      for (int index = 0; index < 3; index++) begin
        sum = 0;
        for (int tap = 0; tap < 4; tap++)
          sum += vcoef[f][tap] * u_ref.colour(taps[tap], index);
        vertical[column][index] = u_ref.filter_out(sum);
      end
    end
    for (int c = 0; c < width; c++) begin
      int red_green_blue [3];
      for (int index = 0; index < 3; index++) begin
        sum = 0;
        for (int tap = 0; tap < H_TAPS; tap++) begin
          active = c + frames[f].dx - LEFT + tap;
          if (k == 0 && active < 0)
            value = u_ref.predict(vertical[4][index], vertical[5][index], -active);
          else if (k == 3 && active > width - 1)
            value = u_ref.predict(vertical[width + 3][index], vertical[width + 2][index],
                                  active - width + 1);
          else
            value = vertical[(active + 4 > width + 7) ? width + 7 : active + 4][index];
          sum += hcoef[f][tap] * value;
        end
        red_green_blue[index] = u_ref.filter_out(sum);
      end
      computed[c] = int'(u_ref.pack(red_green_blue[0], red_green_blue[1], red_green_blue[2]));
    end
    return 1'b1;
  endfunction

  // cycle by which output (o, c) must have left
  function automatic longint deadline(input int f, input int o, input int c);
    int input_row;
    int column;
    int width;
    width = frames[f].width;
    input_row = o + frames[f].dy + 2;
    column = c + 6 + RIGHT;
    if (column > width + 7) column = width + 7;
    if (input_row < frames[f].height) begin
      if (input_row >= ROWS || input_row >= frames[f].rows) return -1;
      return line_edge[f][input_row] + column + 48;
    end
    return frames[f].eol_edge + 4 + (input_row - frames[f].height) * (width + 8) + column + 48;
  endfunction

  // output checker

  always @(posedge clk) begin
    longint edge_now;
    int f;
    int width;
    int expected;
    longint limit;
    edge_now = now_edge();
    for (int k = 0; k < 4; k++) begin
      if (ignore_output) begin
        out_frame[k] = -1;
        continue;
      end
      if (out_valid[k] !== 1'b1) begin
        if (out_valid[k] !== 1'b0) fail($sformatf("pix_out%0d_valid is %b", k, out_valid[k]));
        continue;
      end
      output_pixels++;

      // start of a frame
      if (out_sof[k] === 1'b1) begin
        if (out_frame[k] >= 0) begin
          f = out_frame[k];
          if (!(frames[f].cut && edge_now > frames[f].cut_edge))
            fail($sformatf("stream %0d: sof inside frame %0d at row %0d column %0d", k, f,
                           out_row[k], out_col[k]));
        end
        f = next_out_frame[k];
        while (f < frames_started - 1 && frames[f].cut && frames[f].cut_edge < edge_now &&
               frame_done[f][k] == 1'b0 && out_frame[k] != f)
          f++;
        if (f >= frames_started) begin
          fail($sformatf("stream %0d: sof with no frame started", k));
          out_frame[k] = -1;
          continue;
        end
        out_frame[k] = f;
        next_out_frame[k] = f + 1;
        out_row[k] = 0;
        out_col[k] = 0;
      end
      if (out_frame[k] < 0) begin
        fail($sformatf("stream %0d: pixel %08h outside a frame", k, out_data[k]));
        continue;
      end
      f = out_frame[k];
      width = frames[f].width;

      // A frame cut by an early frame may end at any pixel, but what still leaves must be its
      // own next pixels, and no eol may follow the cut.
      if (frames[f].cut && edge_now > frames[f].cut_edge) begin
        cut_pixels++;
        if (out_eol[k] === 1'b1)
          fail($sformatf("stream %0d frame %0d row %0d column %0d: eol after the frame was cut", k,
                         f, out_row[k], out_col[k]));
      end

      left_count[f][k]++;
      if (out_col[k] == 0) begin
        if (out_row[k] < ROWS) out_row_edge[f][k][out_row[k]] = edge_now;
        row_known[k] = compute_row(f, k, out_row[k]);
        for (int c = 0; c < width; c++) expected_row[k][c] = computed[c];
        if (!row_known[k])
          fail($sformatf("stream %0d: frame %0d row %0d leaves before its input", k, f, out_row[k]));
      end else if (edge_now != out_last_edge[k] + 1) begin
        fail($sformatf("stream %0d: frame %0d row %0d has a gap before column %0d", k, f,
                       out_row[k], out_col[k]));
      end
      out_last_edge[k] = edge_now;

      expected = expected_row[k][out_col[k]];
      if (model_mode) begin
        if (int'(model_output[k][model_index(f, out_row[k], out_col[k])]) != expected)
          model_disagree++;
        expected = int'(model_output[k][model_index(f, out_row[k], out_col[k])]);
      end
      if (row_known[k] && out_data[k] !== expected[29:0]) begin
        pixel_errors++;
        if (pixel_errors <= 12)
          fail($sformatf("stream %0d frame %0d row %0d column %0d: expected %08h seen %08h", k, f,
                         out_row[k], out_col[k], expected[29:0], out_data[k]));
        else
          errors++;
      end
      if (out_sof[k] !== (out_row[k] == 0 && out_col[k] == 0))
        fail($sformatf("stream %0d frame %0d row %0d column %0d: sof %b", k, f, out_row[k],
                       out_col[k], out_sof[k]));
      if (out_eol[k] !== (out_col[k] == width - 1))
        fail($sformatf("stream %0d frame %0d row %0d column %0d: eol %b", k, f, out_row[k],
                       out_col[k], out_eol[k]));
      limit = deadline(f, out_row[k], out_col[k]);
      if (limit >= 0 && edge_now > limit)
        fail($sformatf("stream %0d frame %0d row %0d column %0d: %0d cycles past the latency bound",
                       k, f, out_row[k], out_col[k], edge_now - limit));
      if (out_row[k] == frames[f].height - 1 && out_col[k] == width - 1 &&
          edge_now > frames[f].eol_edge + 3 * (width + 8) + 56)
        fail($sformatf("stream %0d frame %0d: flush ends %0d cycles after the last eol", k, f,
                       edge_now - frames[f].eol_edge));

      out_col[k]++;
      if (out_col[k] == width) begin
        out_col[k] = 0;
        out_row[k]++;
        if (out_row[k] == frames[f].height) begin
          frame_done[f][k] = 1'b1;
          out_frame[k] = -1;
        end
      end
    end
  end

  // read one stream's vectors, or return 0 when the file is missing or short
  function automatic logic load_vectors(input string name, input logic output_side, input int k,
                                        input int count);
    for (int index = 0; index < VECTORS; index++) vector_file[index] = 30'h3FFFFFFF;
    $readmemh(name, vector_file);
    for (int index = 0; index < VECTORS; index++) begin
      if (output_side) model_output[k][index] = vector_file[index];
      else model_input[k][index] = vector_file[index];
    end
    if (vector_file[0] === 30'h3FFFFFFF || vector_file[count - 1] === 30'h3FFFFFFF) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int model_index(input int f, input int o, input int c);
    int index;
    index = (f * model_height + o) * model_width + c;
    return (index < VECTORS) ? index : VECTORS - 1;
  endfunction

  // every frame that was not cut has left on all four streams
  function automatic int frames_missing();
    int missing;
    missing = 0;
    for (int f = 0; f < frames_started; f++)
      if (!frames[f].cut && frame_done[f] != 4'hF) missing++;
    return missing;
  endfunction

  // wear reference

  // block sums of frame f into wear_sum
  function automatic void frame_wear(input int f);
    int width;
    int height;
    int segment;
    int rows_left;
    int columns_left;
    logic [31:0] address;
    wear_sum.delete();
    if (!frames[f].wear_enable || (frames[f].cut && !frames[f].early_cut)) return;
    width = frames[f].width;
    height = frames[f].height;
    segment = 16 * ((width + 7) / 8);
    for (int k = 0; k < 4; k++) begin
      rows_left = frames[f].cut ? left_count[f][k] / width : height;
      columns_left = frames[f].cut ? left_count[f][k] % width : 0;
      for (int block_row = 0; block_row < height / 4; block_row++) begin
        // A block row that an early frame cut in its rows 0 to 2 is dropped. One cut in its
        // row 3 keeps its first three rows and the whole groups of row 3 that left.
        if (4 * block_row + 3 > rows_left || (4 * block_row + 3 == rows_left && columns_left == 0))
          continue;
        for (int b = 0; b < width / 4; b++)
          for (int index = 0; index < 3; index++) block_sums[b][index] = 0;
        for (int o = 4 * block_row; o < 4 * block_row + 4; o++) begin
          void'(compute_row(f, k, o));
          for (int c = 0; c < width; c++) begin
            if (o == rows_left && c >= 4 * (columns_left / 4)) break;
            for (int index = 0; index < 3; index++) begin
              block_sums[c / 4][index] += u_ref.wear_increment(
                frame_pwl[f][16 * index + (u_ref.colour(computed[c][29:0], index) >> 6)],
                u_ref.colour(computed[c][29:0], index));
            end
          end
        end
        for (int b = 0; b < width / 4; b++) begin
          address = frames[f].base + block_row * 4 * segment + k * segment + 8 * b;
          wear_sum[address >> 3] = {block_sums[b][2][11:0], block_sums[b][1][11:0], block_sums[b][0][11:0]};
        end
      end
    end
  endfunction

endmodule
