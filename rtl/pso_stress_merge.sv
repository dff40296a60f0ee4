// Wear merge
module pso_stress_merge (
  input  logic              clk,
  input  logic              rst_n,

  // block rows announced by lane 0
  input  logic              frame_start,
  input  logic              frame_map,
  input  logic              row_push,
  input  logic              row_last,
  input  logic [7:0]        row_tag,
  input  logic              row_map,
  input  logic [10:0]       row_width,

  // lane progress
  input  logic [3:0]        issue_start,
  input  logic [3:0][8:0]   issue_row0_block,
  input  logic [3:0]        written_start,
  input  logic [3:0][8:0]   written_count,

  // wear banks
  input  logic [7:0]        bank_busy,
  output logic [7:0]        bank_read,
  output logic [7:0]        bank_address,
  input  logic [7:0][35:0]  bank_data,

  // settings and status
  input  logic [27:0]       map_a_base,
  input  logic [27:0]       map_b_base,
  output logic [11:0]       lost_increment,
  output logic              overrun_event,
  output logic              read_error_event,
  output logic              write_error_event,
  output logic              frame_done,
  output logic [7:0]        frame_done_tag,
  output logic [1:0]        map_busy,

  // AXI4 master
  output logic [3:0]        axi_awid,
  output logic [31:0]       axi_awaddr,
  output logic [7:0]        axi_awlen,
  output logic [2:0]        axi_awsize,
  output logic [1:0]        axi_awburst,
  output logic              axi_awlock,
  output logic [3:0]        axi_awcache,
  output logic [2:0]        axi_awprot,
  output logic [3:0]        axi_awqos,
  output logic              axi_awvalid,
  input  logic              axi_awready,
  output logic [127:0]      axi_wdata,
  output logic [15:0]       axi_wstrb,
  output logic              axi_wlast,
  output logic              axi_wvalid,
  input  logic              axi_wready,
  input  logic [3:0]        axi_bid,
  input  logic [1:0]        axi_bresp,
  input  logic              axi_bvalid,
  output logic              axi_bready,
  output logic [3:0]        axi_arid,
  output logic [31:0]       axi_araddr,
  output logic [7:0]        axi_arlen,
  output logic [2:0]        axi_arsize,
  output logic [1:0]        axi_arburst,
  output logic              axi_arlock,
  output logic [3:0]        axi_arcache,
  output logic [2:0]        axi_arprot,
  output logic [3:0]        axi_arqos,
  output logic              axi_arvalid,
  input  logic              axi_arready,
  input  logic [3:0]        axi_rid,
  input  logic [127:0]      axi_rdata,
  input  logic [1:0]        axi_rresp,
  input  logic              axi_rlast,
  input  logic              axi_rvalid,
  output logic              axi_rready
);

  localparam int SLOTS = 3;
  localparam int W_DEPTH = 8;

  // register the lane progress once
  logic            frame_start_q;
  logic            frame_map_q;
  logic            row_push_q;
  logic            row_last_q;
  logic [7:0]      row_tag_q;
  logic            row_map_q;
  logic [10:0]     row_width_q;
  logic [3:0]      issue_start_q;
  logic [3:0][8:0] issue_row0_q;
  logic [3:0][8:0] issue_row0_qq;
  logic [3:0]      written_start_q;
  logic [3:0][8:0] written_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start_q <= 1'b0;
      row_push_q <= 1'b0;
      issue_start_q <= '0;
      written_start_q <= '0;
      issue_row0_q <= '0;
      issue_row0_qq <= '0;
      written_count_q <= '0;
    end else begin
      frame_start_q <= frame_start;
      row_push_q <= row_push;
      issue_start_q <= issue_start;
      written_start_q <= written_start;
      issue_row0_q <= issue_row0_block;
      issue_row0_qq <= issue_row0_q;
      written_count_q <= written_count;
    end
  end

  always_ff @(posedge clk) begin
    frame_map_q <= frame_map;
    row_last_q <= row_last;
    row_tag_q <= row_tag;
    row_map_q <= row_map;
    row_width_q <= row_width;
  end

  // queue the block rows, slot 0 is being merged
  logic [27:0]            row_address;
  logic [7:0]             push_beats;
  logic [46:0]            push_fields;
  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0][46:0] slot_fields;
  logic [SLOTS-1:0][3:0]  slot_begun;
  logic [SLOTS-1:0][35:0] slot_reach;
  logic [SLOTS-1:0][3:0]  slot_written_ahead;
  logic [SLOTS-1:0]       slot_map;
  logic [SLOTS-1:0]       shifted_valid;
  logic [SLOTS-1:0]       free_slot;
  logic [27:0]            row_base;
  logic [7:0]             row_beats;
  logic                   row_odd;
  logic                   row_final;
  logic [7:0]             row_tag_merged;
  logic [3:0]             row_begun;
  logic [3:0][8:0]        row_reach;
  logic [3:0]             row_written_ahead;
  logic                   row_done;
  logic                   row_drop;

  // size lane segments of S = 16 ceil(W / 8) bytes
  assign push_beats = row_width_q[10:3] + {7'd0, row_width_q[2]};
  assign push_fields = {row_tag_q, row_last_q, row_map_q, row_width_q[2], push_beats, row_address};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_address <= '0;
    end else if (frame_start_q) begin
      row_address <= frame_map_q ? map_b_base : map_a_base;
    end else if (row_push_q) begin
      row_address <= row_address + {18'd0, push_beats, 2'b00};
    end
  end

  // A row that arrives with every slot taken pushes out the older waiting
  // row, which is dropped and counted lost. The rows after it have
  // overwritten its entries unless they are narrower, while the arriving
  // row's entries are all still in the banks.
  assign row_drop = row_push_q & !row_done & (&slot_valid);
  assign free_slot = ~shifted_valid & {shifted_valid[SLOTS-2:0], 1'b1};

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        move;
    logic        valid;
    logic [46:0] fields;
    logic [3:0]  begun;
    logic [35:0] reach;
    logic [3:0]  written_ahead;
    logic [46:0] shifted_fields;
    logic [3:0]  shifted_begun;
    logic [35:0] shifted_reach;
    logic [3:0]  shifted_written;
    logic [35:0] raised_reach;

    // retire the merged row, or close up behind the dropped one
    if (slot == 0) begin : g_merged
      assign move = row_done;
    end else begin : g_waiting
      assign move = row_done | row_drop;
    end

    if (slot < SLOTS - 1) begin : g_shift
      assign shifted_valid[slot] = move ? slot_valid[slot + 1] : valid;
      assign shifted_fields = move ? slot_fields[slot + 1] : fields;
      assign shifted_begun = move ? slot_begun[slot + 1] : begun;
      assign shifted_reach = move ? slot_reach[slot + 1] : reach;
      assign shifted_written = move ? slot_written_ahead[slot + 1] : written_ahead;
    end else begin : g_end
      assign shifted_valid[slot] = valid & !move;
      assign shifted_fields = fields;
      assign shifted_begun = begun;
      assign shifted_reach = reach;
      assign shifted_written = written_ahead;
    end

    // highest block each lane has overwritten in later block rows
    for (genvar lane = 0; lane < 4; lane++) begin : g_reach
      assign raised_reach[9 * lane +: 9] = (shifted_begun[lane] && issue_row0_qq[lane] > shifted_reach[9 * lane +: 9]) ? issue_row0_qq[lane] : shifted_reach[9 * lane +: 9];
    end

    // append a new row behind the last one
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        begun <= '0;
        reach <= '0;
        written_ahead <= '0;
      end else if (row_push_q && free_slot[slot]) begin
        valid <= 1'b1;
        begun <= '0;
        reach <= '0;
        written_ahead <= '0;
      end else begin
        valid <= shifted_valid[slot];
        begun <= shifted_begun | issue_start_q;
        reach <= raised_reach;
        written_ahead <= shifted_written | written_start_q;
      end
    end

    always_ff @(posedge clk) begin
      if (row_push_q && free_slot[slot]) begin
        fields <= push_fields;
      end else begin
        fields <= shifted_fields;
      end
    end

    assign slot_valid[slot] = valid;
    assign slot_fields[slot] = fields;
    assign slot_begun[slot] = begun;
    assign slot_reach[slot] = reach;
    assign slot_written_ahead[slot] = written_ahead;
    assign slot_map[slot] = fields[37];
  end

  // decode the row being merged
  assign row_base = slot_fields[0][27:0];
  assign row_beats = slot_fields[0][35:28];
  assign row_odd = slot_fields[0][36];
  assign row_final = slot_fields[0][38];
  assign row_tag_merged = slot_fields[0][46:39];
  assign row_begun = slot_begun[0];
  assign row_reach = slot_reach[0];
  assign row_written_ahead = slot_written_ahead[0];

  // start each row with the three burst sequences in step
  logic             running;
  logic             setup;
  logic [3:0][27:0] segment_base;
  logic [9:0]       double_beats;
  logic [9:0]       triple_beats;

  assign setup = slot_valid[0] & !running;
  assign double_beats = {1'b0, row_beats, 1'b0};
  assign triple_beats = double_beats + {2'd0, row_beats};
  assign segment_base[0] = row_base;
  assign segment_base[1] = row_base + {20'd0, row_beats};
  assign segment_base[2] = row_base + {18'd0, double_beats};
  assign segment_base[3] = row_base + {18'd0, triple_beats};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (setup) begin
      running <= 1'b1;
    end else if (row_done) begin
      running <= 1'b0;
    end
  end

  // issue each read burst once row 3 of its blocks is in the banks
  logic        ar_valid;
  logic [1:0]  ar_lane;
  logic [27:0] ar_address;
  logic [4:0]  ar_length;
  logic [7:0]  ar_first_beat;
  logic [7:0]  ar_end_beat;
  logic        ar_segment_end;
  logic        ar_idle;
  logic [8:0]  ar_needed;
  logic        ar_lane_ready;
  logic        ar_ready;
  logic        ar_checked;
  logic        ar_issue;
  logic [6:0]  read_outstanding;
  logic [1:0]  ar_count;
  logic [31:0] ar_out;

  pso_stress_burst u_read_bursts (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (setup),
    .segment_base      (segment_base),
    .segment_beats     (row_beats),
    .take              (ar_issue),
    .burst_valid       (ar_valid),
    .burst_lane        (ar_lane),
    .burst_address     (ar_address),
    .burst_length      (ar_length),
    .burst_first_beat  (ar_first_beat),
    .burst_end_beat    (ar_end_beat),
    .burst_segment_end (ar_segment_end),
    .idle              (ar_idle)
  );

  // Readiness is checked a cycle ahead. It only rises for a given burst,
  // so the registered check is safe once it covers the burst presented.
  assign ar_needed = {ar_end_beat, 1'b0} - {8'd0, ar_segment_end & row_odd};
  assign ar_lane_ready = row_written_ahead[ar_lane] | written_start_q[ar_lane] | (written_count_q[ar_lane] >= ar_needed);
  assign ar_issue = running & ar_valid & ar_ready & ar_checked & (read_outstanding != 7'd64) & (ar_count != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_ready <= 1'b0;
      ar_checked <= 1'b0;
    end else begin
      ar_ready <= ar_valid & ar_lane_ready;
      ar_checked <= ar_valid & !ar_issue & !setup;
    end
  end

  pso_stress_queue #(
    .WIDTH      (32),
    .DEPTH      (2),
    .COUNT_W    (2),
    .CLEAR_DATA (1'b1)
  ) u_ar_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (ar_issue),
    .push_data ({ar_address, ar_length[3:0] - 4'd1}),
    .out_ready (axi_arready),
    .out_valid (axi_arvalid),
    .out_data  (ar_out),
    .count     (ar_count)
  );

  assign axi_araddr = {ar_out[31:4], 4'd0};
  assign axi_arlen = {4'd0, ar_out[3:0]};

  // capture read data at the partition edge
  logic         r_capture_valid;
  logic [127:0] r_capture_data;
  logic [1:0]   r_capture_resp;
  logic         head_valid;
  logic [129:0] head;
  logic [2:0]   r_count;
  logic [2:0]   r_count_next;
  logic         beat_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_capture_valid <= 1'b0;
    end else begin
      r_capture_valid <= axi_rvalid & axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    r_capture_data <= axi_rdata;
    r_capture_resp <= axi_rresp;
  end

  pso_stress_queue #(
    .WIDTH   (130),
    .DEPTH   (4),
    .COUNT_W (3)
  ) u_r_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (r_capture_valid),
    .push_data ({r_capture_resp, r_capture_data}),
    .out_ready (beat_done),
    .out_valid (head_valid),
    .out_data  (head),
    .count     (r_count)
  );

  // take beats only with room for every beat that can still arrive
  assign r_count_next = r_count + {2'd0, r_capture_valid} - {2'd0, beat_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= (r_count_next + {2'd0, axi_rready}) <= 3'd3;
    end
  end

  // follow the burst of the head beat, the next waits in the sequence
  logic        next_valid;
  logic [1:0]  next_lane;
  logic [27:0] next_address;
  logic [4:0]  next_length;
  logic [7:0]  next_first_beat;
  logic [7:0]  next_end_beat;
  logic        next_segment_end;
  logic        next_idle;
  logic        burst_valid;
  logic [1:0]  burst_lane;
  logic [3:0]  burst_select;
  logic [27:0] burst_address;
  logic [4:0]  burst_length;
  logic        burst_segment_end;
  logic [4:0]  beats_left;
  logic        beat_first;
  logic [7:0]  beat_index;
  logic        beat_last;
  logic        burst_free;
  logic        burst_load;
  logic        next_taken;

  pso_stress_burst u_data_bursts (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (setup),
    .segment_base      (segment_base),
    .segment_beats     (row_beats),
    .take              (next_taken),
    .burst_valid       (next_valid),
    .burst_lane        (next_lane),
    .burst_address     (next_address),
    .burst_length      (next_length),
    .burst_first_beat  (next_first_beat),
    .burst_end_beat    (next_end_beat),
    .burst_segment_end (next_segment_end),
    .idle              (next_idle)
  );

  // The sequence is told of a take one cycle late to keep the beat logic
  // out of its path. The burst it still presents then is skipped.
  assign beat_last = (beats_left == 5'd1);
  assign burst_free = !burst_valid | (beat_done & beat_last);
  assign burst_load = burst_free & next_valid & !next_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
      next_taken <= 1'b0;
    end else begin
      next_taken <= burst_load;
      if (burst_free) begin
        burst_valid <= burst_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_lane <= '0;
      burst_select <= '0;
      burst_address <= '0;
      burst_length <= '0;
      burst_segment_end <= 1'b0;
      beats_left <= '0;
      beat_first <= 1'b0;
      beat_index <= '0;
    end else if (burst_load) begin
      burst_lane <= next_lane;
      burst_select <= 4'd1 << next_lane;
      burst_address <= next_address;
      burst_length <= next_length;
      burst_segment_end <= next_segment_end;
      beats_left <= next_length;
      beat_first <= 1'b1;
      beat_index <= next_first_beat;
    end else if (beat_done) begin
      beats_left <= beats_left - 5'd1;
      beat_first <= 1'b0;
      beat_index <= beat_index + 8'd1;
    end
  end

  // read the two bank entries of each beat
  logic       has_odd;
  logic       read_error;
  logic       even_overrun;
  logic       odd_overrun;
  logic       even_done;
  logic       odd_done;
  logic       even_lost;
  logic       odd_lost;
  logic       even_late;
  logic       odd_late;
  logic       even_lost_now;
  logic       odd_lost_now;
  logic       even_late_now;
  logic       odd_late_now;
  logic       even_read_now;
  logic       odd_read_now;
  logic       even_ok;
  logic       odd_ok;
  logic [3:0] lane_even_overrun;
  logic [3:0] lane_odd_overrun;
  logic [3:0] lane_even_busy;
  logic [3:0] lane_odd_busy;
  logic       even_busy;
  logic       odd_busy;
  logic       w_room;
  logic       aw_room;
  logic       aw_credit;
  logic       beat_active;
  logic [1:0] aw_count;
  logic [6:0] write_outstanding;
  logic [3:0] w_count;
  logic [3:0] w_inflight;
  logic [4:0] w_stage_valid;
  logic       aw_push;

  assign has_odd = !(row_odd & burst_segment_end & beat_last);
  assign read_error = (head[129:128] != 2'b00);

  // Lost once the lane has issued row 0 of the block in a later block row.
  // The lane's row 0 position is delayed to line up with the begun flag,
  // and the reach keeps the highest block of every later block row, so a
  // narrower frame in between does not hide an overwrite.
  for (genvar lane = 0; lane < 4; lane++) begin : g_overrun
    logic even_reached;
    logic odd_reached;

    assign even_reached = (issue_row0_qq[lane] >= {beat_index, 1'b0}) | (row_reach[lane] >= {beat_index, 1'b0});
    assign odd_reached = (issue_row0_qq[lane] >= {beat_index, 1'b1}) | (row_reach[lane] >= {beat_index, 1'b1});
    assign lane_even_overrun[lane] = row_begun[lane] & even_reached;
    assign lane_odd_overrun[lane] = row_begun[lane] & odd_reached;
    assign lane_even_busy[lane] = bank_busy[2 * lane];
    assign lane_odd_busy[lane] = bank_busy[2 * lane + 1];
  end

  assign even_overrun = |(lane_even_overrun & burst_select);
  assign odd_overrun = |(lane_odd_overrun & burst_select);
  assign even_busy = |(lane_even_busy & burst_select);
  assign odd_busy = |(lane_odd_busy & burst_select);

  // Room for the write beat and, on the first beat, for its burst. The
  // checks are registered and assume a beat finishes in the cycle before.
  assign w_inflight = 4'(w_stage_valid[0]) + 4'(w_stage_valid[1]) + 4'(w_stage_valid[2]) + 4'(w_stage_valid[3]) + 4'(w_stage_valid[4]);
  assign aw_credit = !beat_first | aw_room;
  assign beat_active = running & head_valid & burst_valid & w_room & aw_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_room <= 1'b0;
      aw_room <= 1'b0;
    end else begin
      w_room <= (w_count + w_inflight + 4'(beat_done)) < 4'(W_DEPTH);
      aw_room <= ((aw_count + 2'(aw_push)) < 2'd2) & ((write_outstanding + 7'(aw_push)) < 7'd64);
    end
  end

  // Each entry takes the first cycle in which the lane leaves its bank
  // free, so the two reads of a beat may fall in different cycles.
  assign even_lost_now = !even_done & (read_error | even_overrun);
  assign even_late_now = even_lost_now & !read_error;
  assign even_read_now = !even_done & !read_error & !even_overrun & !even_busy;
  assign even_ok = even_done | even_lost_now | even_read_now;
  assign odd_lost_now = has_odd & !odd_done & (read_error | odd_overrun);
  assign odd_late_now = odd_lost_now & !read_error;
  assign odd_read_now = has_odd & !odd_done & !read_error & !odd_overrun & !odd_busy;
  assign odd_ok = !has_odd | odd_done | odd_lost_now | odd_read_now;
  assign beat_done = beat_active & even_ok & odd_ok;

  for (genvar bank = 0; bank < 8; bank++) begin : g_read
    if (bank % 2 == 0) begin : g_even
      assign bank_read[bank] = beat_active & even_read_now & burst_select[bank / 2];
    end else begin : g_odd
      assign bank_read[bank] = beat_active & odd_read_now & burst_select[bank / 2];
    end
  end

  assign bank_address = beat_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_done <= 1'b0;
      odd_done <= 1'b0;
      even_lost <= 1'b0;
      odd_lost <= 1'b0;
      even_late <= 1'b0;
      odd_late <= 1'b0;
    end else if (beat_done) begin
      even_done <= 1'b0;
      odd_done <= 1'b0;
      even_lost <= 1'b0;
      odd_lost <= 1'b0;
      even_late <= 1'b0;
      odd_late <= 1'b0;
    end else if (beat_active) begin
      even_done <= even_ok;
      odd_done <= odd_ok;
      even_lost <= even_lost | even_lost_now;
      odd_lost <= odd_lost | odd_lost_now;
      even_late <= even_late | even_late_now;
      odd_late <= odd_late | odd_late_now;
    end
  end

  // Write beats follow the last bank read of their beat by five cycles.
  // Stages 1 to 3 wait for the capture, stage 3 selects the lane's bank
  // sums, stage 4 adds and stage 5 saturates.
  logic [3:0][127:0] w_stage_data;
  logic [4:0]        w_stage_even;
  logic [4:0]        w_stage_odd;
  logic [4:0]        w_stage_last;
  logic [2:0][1:0]   w_stage_lane;
  logic [35:0]       even_sums;
  logic [35:0]       odd_sums;
  logic [5:0][21:0]  total;
  logic [5:0][21:0]  total_q;
  logic [1:0]        flag_q;
  logic [63:0]       even_entry;
  logic [63:0]       odd_entry;
  logic [144:0]      w_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_stage_valid <= '0;
    end else begin
      w_stage_valid <= {w_stage_valid[3:0], beat_done};
    end
  end

  always_ff @(posedge clk) begin
    w_stage_data <= {w_stage_data[2:0], head[127:0]};
    w_stage_even <= {w_stage_even[3:0], !(even_lost | even_lost_now)};
    w_stage_odd <= {w_stage_odd[3:0], has_odd & !(odd_lost | odd_lost_now)};
    w_stage_last <= {w_stage_last[3:0], beat_last};
    w_stage_lane <= {w_stage_lane[1:0], burst_lane};
  end

  // take the bank sums of the beat's lane
  always_ff @(posedge clk) begin
    even_sums <= bank_data[{w_stage_lane[2], 1'b0}];
    odd_sums <= bank_data[{w_stage_lane[2], 1'b1}];
  end

  // add to the counters
  for (genvar colour = 0; colour < 3; colour++) begin : g_sum
    assign total[colour] = {1'b0, w_stage_data[3][21 * colour +: 21]} + {10'd0, even_sums[12 * colour +: 12]};
    assign total[colour + 3] = {1'b0, w_stage_data[3][64 + 21 * colour +: 21]} + {10'd0, odd_sums[12 * colour +: 12]};
  end

  always_ff @(posedge clk) begin
    total_q <= total;
    flag_q <= {w_stage_data[3][127], w_stage_data[3][63]};
  end

  // saturate
  for (genvar colour = 0; colour < 3; colour++) begin : g_saturate
    assign even_entry[21 * colour +: 21] = total_q[colour][21] ? 21'h1FFFFF : total_q[colour][20:0];
    assign odd_entry[21 * colour +: 21] = total_q[colour + 3][21] ? 21'h1FFFFF : total_q[colour + 3][20:0];
  end

  assign even_entry[63] = flag_q[0] | total_q[0][21] | total_q[1][21] | total_q[2][21];
  assign odd_entry[63] = flag_q[1] | total_q[3][21] | total_q[4][21] | total_q[5][21];

  // write lost entries as zero with strobes 0
  pso_stress_queue #(
    .WIDTH      (145),
    .DEPTH      (W_DEPTH),
    .COUNT_W    (4),
    .CLEAR_DATA (1'b1)
  ) u_w_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (w_stage_valid[4]),
    .push_data ({w_stage_last[4], {8{w_stage_odd[4]}}, {8{w_stage_even[4]}}, w_stage_odd[4] ? odd_entry : 64'd0, w_stage_even[4] ? even_entry : 64'd0}),
    .out_ready (axi_wready),
    .out_valid (axi_wvalid),
    .out_data  (w_out),
    .count     (w_count)
  );

  assign axi_wdata = w_out[127:0];
  assign axi_wstrb = w_out[143:128];
  assign axi_wlast = w_out[144];

  // issue each write burst with the first beat of its read data
  logic [31:0] aw_out;

  assign aw_push = beat_done & beat_first;

  pso_stress_queue #(
    .WIDTH      (32),
    .DEPTH      (2),
    .COUNT_W    (2),
    .CLEAR_DATA (1'b1)
  ) u_aw_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (aw_push),
    .push_data ({burst_address, burst_length[3:0] - 4'd1}),
    .out_ready (axi_awready),
    .out_valid (axi_awvalid),
    .out_data  (aw_out),
    .count     (aw_count)
  );

  assign axi_awaddr = {aw_out[31:4], 4'd0};
  assign axi_awlen = {4'd0, aw_out[3:0]};

  // count write responses
  logic        b_capture_valid;
  logic [1:0]  b_capture_resp;
  logic        b_waiting;
  logic [1:0]  b_waiting_resp;
  logic        b_valid;
  logic [1:0]  b_lane;
  logic [27:0] b_address;
  logic [4:0]  b_length;
  logic [7:0]  b_first_beat;
  logic [7:0]  b_end_beat;
  logic        b_segment_end;
  logic        b_idle;
  logic        b_take;
  logic        b_error;
  logic [5:0]  b_blocks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      b_capture_valid <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      b_capture_valid <= axi_bvalid & axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_capture_resp <= axi_bresp;
  end

  // A response waits in the queue until the sequence presents its burst,
  // because the sequence presents none in the cycle after it takes a lane
  // that it loaded in the cycle before.
  pso_stress_queue #(
    .WIDTH   (2),
    .DEPTH   (2),
    .COUNT_W (2)
  ) u_b_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (b_capture_valid),
    .push_data (b_capture_resp),
    .out_ready (running & b_valid),
    .out_valid (b_waiting),
    .out_data  (b_waiting_resp),
    .count     ()
  );

  pso_stress_burst u_response_bursts (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (setup),
    .segment_base      (segment_base),
    .segment_beats     (row_beats),
    .take              (b_take),
    .burst_valid       (b_valid),
    .burst_lane        (b_lane),
    .burst_address     (b_address),
    .burst_length      (b_length),
    .burst_first_beat  (b_first_beat),
    .burst_end_beat    (b_end_beat),
    .burst_segment_end (b_segment_end),
    .idle              (b_idle)
  );

  // lose every block of a burst answered with an error
  assign b_take = running & b_waiting & b_valid;
  assign b_error = (b_waiting_resp != 2'b00);
  assign b_blocks = {b_length, 1'b0} - {5'd0, b_segment_end & row_odd};
  assign row_done = running & b_idle;

  // count outstanding bursts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_outstanding <= '0;
      write_outstanding <= '0;
    end else begin
      read_outstanding <= read_outstanding + 7'(ar_issue) - 7'(beat_done & beat_last);
      write_outstanding <= write_outstanding + 7'(aw_push) - 7'(b_capture_valid & (write_outstanding != 7'd0));
    end
  end

  // report lost blocks, errors and completed frames
  logic [1:0]  beat_lost;
  logic [5:0]  burst_lost;
  logic [10:0] row_lost;
  logic [10:0] drop_blocks;

  // count the W blocks of the dropped row
  assign drop_blocks = {slot_fields[1][35:28], 3'b000} - {8'd0, slot_fields[1][36], 2'b00};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_lost <= '0;
      burst_lost <= '0;
      row_lost <= '0;
      lost_increment <= '0;
      overrun_event <= 1'b0;
      read_error_event <= 1'b0;
      write_error_event <= 1'b0;
      frame_done <= 1'b0;
      frame_done_tag <= '0;
      map_busy <= '0;
    end else begin
      beat_lost <= beat_done ? {1'b0, even_lost | even_lost_now} + {1'b0, has_odd & (odd_lost | odd_lost_now)} : 2'd0;
      burst_lost <= (b_take & b_error) ? b_blocks : 6'd0;
      row_lost <= row_drop ? drop_blocks : 11'd0;
      lost_increment <= {10'd0, beat_lost} + {6'd0, burst_lost} + {1'd0, row_lost};
      overrun_event <= row_drop | (beat_done & (even_late | odd_late | even_late_now | odd_late_now));
      read_error_event <= beat_done & read_error;
      write_error_event <= b_take & b_error;
      frame_done <= row_done & row_final;
      frame_done_tag <= row_tag_merged;
      map_busy[0] <= |(slot_valid & ~slot_map);
      map_busy[1] <= |(slot_valid & slot_map);
    end
  end

  // tie the fixed AXI4 attributes
  assign axi_awid = 4'd0;
  assign axi_awsize = 3'd4;
  assign axi_awburst = 2'd1;
  assign axi_awlock = 1'b0;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'd0;
  assign axi_awqos = 4'd0;
  assign axi_arid = 4'd0;
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'd1;
  assign axi_arlock = 1'b0;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'd0;
  assign axi_arqos = 4'd0;

endmodule
