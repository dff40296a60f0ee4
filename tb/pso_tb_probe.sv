// Wear map idle probe
`timescale 1ns/1ps
module pso_tb_probe (
  input logic        clk,
  input logic        test_running,
  input logic        rst_n,
  input logic        stress_rst_n,
  input logic [1:0]  map_busy,
  input logic        lane_valid,
  input logic        lane_sof,
  input logic        orbit_load,
  input logic        wear_enable,
  input logic        wear_map,
  input logic [10:0] frame_width,
  input logic [12:0] frame_height,
  input logic        cfg_valid,
  input logic        cfg_write,
  input logic [11:0] cfg_addr,
  input logic [31:0] cfg_data,
  input logic        arvalid,
  input logic        arready,
  input logic [31:0] araddr,
  input logic [7:0]  arlen,
  input logic        awvalid,
  input logic        awready,
  input logic [31:0] awaddr,
  input logic [7:0]  awlen,
  input logic        bvalid,
  input logic        bready
);

  // A cut frame's map must read idle from the later of two edges. A write response taken at
  // edge b passes the capture, the response queue, the response sequence, the merge slot, the
  // merge's map_busy and status_map_busy, so the bit falls at edge b + 6, the cycle after the
  // response plus RESPONSE_TO_IDLE. The early frame's set reaches stress in cycle 5 after its sof
  // at pix_in0, frame_over follows in cycle 11 and the lanes release the map in cycle 12, so
  // status_map_busy falls in cycle 13, the specification's cycle, with no register added.
  localparam longint RESPONSE_TO_IDLE = 5;
  localparam longint SOF_TO_IDLE = 13;

  // A lane 0 sof at the stress port reaches the block sum's start_pixel five edges later (input
  // capture, two delay stages, pixel counter, start_pixel), which applies the pending set.
  // STRESS_STATUS shows the frame two edges after start_pixel, and the merge loads the row
  // address from the map base two edges after it, from frame_start and frame_start_q.
  localparam int SOF_TO_START = 5;

  typedef struct {
    logic   map;
    longint base;
    longint beats;
  } region_t;

  logic [SOF_TO_START-1:0] lane_start = '0;
  logic        set_enable = 1'b0;
  logic        set_map = 1'b0;
  logic [10:0] set_width = 11'h780;
  logic [12:0] set_height = 13'h10E0;
  logic [27:0] map_base [2];
  logic [1:0]  merge_start = 2'b00;
  logic [1:0]  merge_map = 2'b00;
  longint      merge_beats [2];
  region_t     regions [$];
  int          response_map [$];

  logic [1:0] busy_before = 2'b00;
  logic [1:0] idle = 2'b00;
  logic [1:0] fallen = 2'b00;
  logic [1:0] start_late = 2'b00;
  logic [1:0] start_later = 2'b00;
  longint     idle_edge [2];
  int         falls [2];
  int         bursts_checked = 0;
  int         violations = 0;
  logic       was_running = 1'b0;

  logic [1:0] cut_armed = 2'b00;
  logic [1:0] cut_same_map = 2'b00;
  longint     cut_sof_edge [2];
  int         cut_frame [2];
  longint     response_edge [2];
  int         frames_seen = 0;
  int         cuts_checked = 0;
  int         cuts_late = 0;
  int         cuts_same_map = 0;
  int         cuts_superseded = 0;
  int         cuts_open = 0;

  initial begin
    for (int map = 0; map < 2; map++) begin
      idle_edge[map] = -1;
      falls[map] = 0;
      map_base[map] = '0;
      merge_beats[map] = 0;
      cut_sof_edge[map] = -1;
      cut_frame[map] = -1;
      response_edge[map] = -1;
    end
  end

  function automatic string map_name(input int map);
    return (map == 0) ? "A" : "B";
  endfunction

  // map beats of a frame, H / 4 block rows of four lane segments
  function automatic longint frame_beats(input logic [10:0] width, input logic [12:0] height);
    return longint'(height[12:2]) * 4 * (longint'(width[10:3]) + longint'(width[2]));
  endfunction

  // Take the map of the newest frame whose region holds the burst. Where the regions of the two
  // maps overlap, a burst of an older frame would be given the newer frame's map.
  function automatic int burst_map(input logic [31:0] address);
    longint beat;
    beat = longint'(address[31:4]);
    for (int index = regions.size() - 1; index >= 0; index--) begin
      if (beat >= regions[index].base && beat < regions[index].base + regions[index].beats)
        return int'(regions[index].map);
    end
    return -1;
  endfunction

  function automatic int check_burst(input string channel, input logic [31:0] address,
                                     input logic [7:0] length);
    int map;
    map = burst_map(address);
    if (map < 0) begin
      violations++;
      pso_tb.fail($sformatf("idle probe: %s burst at %08h of %0d beats outside the map of every frame with wear since reset",
                            channel, address, int'(length) + 1));
      return -1;
    end
    if (!fallen[map]) return map;
    bursts_checked++;
    if (idle[map]) begin
      violations++;
      pso_tb.fail($sformatf("idle probe: %s burst at %08h of %0d beats to map %s, which read idle at edge %0d with no frame on it since",
                            channel, address, int'(length) + 1, map_name(map), idle_edge[map]));
    end
    return map;
  endfunction

  // first edge that must read idle
  function automatic longint cut_bound(input int map);
    longint by_response;
    by_response = response_edge[map] + 1 + RESPONSE_TO_IDLE;
    return (by_response > cut_sof_edge[map] + SOF_TO_IDLE) ? by_response : cut_sof_edge[map] + SOF_TO_IDLE;
  endfunction

  // judge a cut at its first idle edge
  function automatic void judge_cut(input int map, input longint idle_at);
    longint bound;
    longint sof;
    bound = cut_bound(map);
    sof = cut_sof_edge[map];
    cuts_checked++;
    cut_armed[map] = 1'b0;
    if (idle_at > bound) begin
      cuts_late++;
      pso_tb.fail($sformatf("idle probe: map %s of frame %0d, cut by frame %0d, reads idle only from cycle %0d of the early frame, allowed from cycle %0d (last write response in cycle %0d)",
                            map_name(map), cut_frame[map], cut_frame[map] + 1, idle_at - sof, bound - sof,
                            response_edge[map] - sof));
    end else begin
      $display("idle probe: map %s of frame %0d, cut by frame %0d, idle from cycle %0d of the early frame, allowed from cycle %0d (last write response in cycle %0d)",
               map_name(map), cut_frame[map], cut_frame[map] + 1, idle_at - sof, bound - sof,
               response_edge[map] - sof);
    end
  endfunction

  // Close a cut whose map a later frame takes before it reads idle. The edge at which the new
  // frame reaches the register may read busy, so only the edges before it are judged.
  function automatic void close_cut(input int map, input longint now, input string reason);
    longint bound;
    bound = cut_bound(map);
    cut_armed[map] = 1'b0;
    if (now - 1 >= bound) begin
      cuts_checked++;
      cuts_late++;
      pso_tb.fail($sformatf("idle probe: map %s of frame %0d, cut by frame %0d, still busy in cycle %0d of the early frame (%s), allowed idle from cycle %0d (last write response in cycle %0d)",
                            map_name(map), cut_frame[map], cut_frame[map] + 1, now - 1 - cut_sof_edge[map],
                            reason, bound - cut_sof_edge[map], response_edge[map] - cut_sof_edge[map]));
    end else if (cut_same_map[map]) begin
      cuts_same_map++;
    end else begin
      cuts_superseded++;
    end
  endfunction

  // arm a check for each cut frame with wear
  function automatic void arm_cuts(input longint now);
    while (frames_seen < pso_tb.u_video.frames_started) begin
      int cut;
      int map;
      cut = frames_seen - 1;
      frames_seen++;
      if (cut < 0) continue;
      if (!pso_tb.u_video.frames[cut].early_cut || !pso_tb.u_video.frames[cut].wear_enable) continue;
      map = int'(pso_tb.u_video.frames[cut].wear_map);
      if (cut_armed[map]) close_cut(map, now, "a later cut took the map");
      cut_armed[map] = 1'b1;
      cut_frame[map] = cut;
      cut_sof_edge[map] = pso_tb.u_video.frames[cut + 1].sof_edge;
      cut_same_map[map] = pso_tb.u_video.frames[cut + 1].wear_enable &
                          (int'(pso_tb.u_video.frames[cut + 1].wear_map) == map);
    end
  endfunction

  // follow the frame start, the pending set and the map bases as stress sees them
  always @(posedge clk) begin
    if (!stress_rst_n) begin
      lane_start <= '0;
      set_enable <= 1'b0;
      set_map <= 1'b0;
      set_width <= 11'h780;
      set_height <= 13'h10E0;
      map_base[0] <= '0;
      map_base[1] <= '0;
      merge_start <= 2'b00;
    end else begin
      lane_start <= {lane_start[SOF_TO_START-2:0], lane_valid & lane_sof};
      if (orbit_load) begin
        set_enable <= wear_enable;
        set_map <= wear_map;
        set_width <= frame_width;
        set_height <= frame_height;
      end
      if (cfg_valid && cfg_write && cfg_addr == 12'h130) map_base[0] <= cfg_data[31:4];
      if (cfg_valid && cfg_write && cfg_addr == 12'h131) map_base[1] <= cfg_data[31:4];
      merge_start <= {merge_start[0], lane_start[SOF_TO_START-1] & set_enable};
    end
    merge_map <= {merge_map[0], set_map};
    merge_beats[1] <= merge_beats[0];
    merge_beats[0] <= frame_beats(set_width, set_height);
  end

  // The probe takes a frame start when STRESS_STATUS can show it, two edges after start_pixel.
  // Taken at once, a fall that the register shows in the next edge would hide the new frame.
  always @(posedge clk) begin
    for (int map = 0; map < 2; map++) begin
      start_late[map] <= lane_start[SOF_TO_START-1] & set_enable & (int'(set_map) == map);
    end
    start_later <= start_late;
  end

  // record each fall of a busy bit, and each frame that uses the map again
  always @(posedge clk) begin
    longint now;
    now = pso_tb.u_video.now_edge();
    arm_cuts(now);

    // give each write response the map of its burst, in order
    if (bvalid && bready && response_map.size() > 0) begin
      int map;
      map = response_map.pop_front();
      if (map >= 0) response_edge[map] = now;
    end

    // note the map region of each frame that the merge starts
    if (!stress_rst_n) begin
      regions.delete();
    end else if (merge_start[1]) begin
      regions.push_back('{map: merge_map[1], base: longint'(map_base[merge_map[1]]),
                          beats: merge_beats[1]});
    end

    for (int map = 0; map < 2; map++) begin
      if (busy_before[map] && !map_busy[map]) begin
        idle[map] = 1'b1;
        fallen[map] = 1'b1;
        idle_edge[map] = now;
        falls[map]++;
      end
      if (cut_armed[map] && now >= cut_sof_edge[map] && !map_busy[map]) judge_cut(map, now);
      if (start_later[map]) begin
        idle[map] = 1'b0;
        if (cut_armed[map]) close_cut(map, now, "a frame reached the lanes on it");
      end
    end
    busy_before <= map_busy;

    // check every burst against the map that its address lies in
    if (arvalid && arready) void'(check_burst("AR", araddr, arlen));
    if (awvalid && awready) response_map.push_back(check_burst("AW", awaddr, awlen));

    // The AXI4 model drops every outstanding burst while rst_n is low, so the queue is
    // cleared with it.
    if (!rst_n) response_map.delete();
  end

  // report the counts once, as the test ends
  always @(posedge clk) begin
    if (was_running && !test_running) begin
      // fail the cuts left open
      for (int map = 0; map < 2; map++) begin
        if (!cut_armed[map]) continue;
        cuts_open++;
        pso_tb.fail($sformatf("idle probe: map %s of frame %0d, cut by frame %0d, still busy as the test ends, in cycle %0d of the early frame, allowed idle from cycle %0d",
                              map_name(map), cut_frame[map], cut_frame[map] + 1,
                              pso_tb.u_video.now_edge() - cut_sof_edge[map],
                              cut_bound(map) - cut_sof_edge[map]));
      end
      $display("idle probe: %0d idle falls (map A %0d, map B %0d), %0d later bursts checked, %0d to an idle map",
               falls[0] + falls[1], falls[0], falls[1], bursts_checked, violations);
      $display("idle probe: %0d cut frames checked against the idle bound, %0d late, %0d open at the end, %0d not checked because the early frame took the same map on the lanes, %0d because a later frame took it",
               cuts_checked, cuts_late, cuts_open, cuts_same_map, cuts_superseded);
    end
    was_running <= test_running;
  end

endmodule

bind pso_tb pso_tb_probe u_idle_probe (
  .clk          (clk),
  .test_running (test_running),
  .rst_n        (rst_n),
  .stress_rst_n (dut.u_stress.rst_n),
  .map_busy     (dut.u_stress.status_map_busy),
  .lane_valid   (dut.u_stress.lane0_valid),
  .lane_sof     (dut.u_stress.lane0_sof),
  .orbit_load   (dut.u_stress.orbit_load),
  .wear_enable  (dut.u_stress.wear_enable),
  .wear_map     (dut.u_stress.wear_map),
  .frame_width  (dut.u_stress.frame_width),
  .frame_height (dut.u_stress.frame_height),
  .cfg_valid    (dut.u_stress.cfg_valid),
  .cfg_write    (dut.u_stress.cfg_write),
  .cfg_addr     (dut.u_stress.cfg_addr),
  .cfg_data     (dut.u_stress.cfg_data),
  .arvalid      (axi_arvalid),
  .arready      (axi_arready),
  .araddr       (axi_araddr),
  .arlen        (axi_arlen),
  .awvalid      (axi_awvalid),
  .awready      (axi_awready),
  .awaddr       (axi_awaddr),
  .awlen        (axi_awlen),
  .bvalid       (axi_bvalid),
  .bready       (axi_bready)
);
