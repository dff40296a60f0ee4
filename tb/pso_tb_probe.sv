// Wear map idle probe
`timescale 1ns/1ps
module pso_tb_probe (
  input logic        clk,
  input logic        test_running,
  input logic [1:0]  map_busy,
  input logic        frame_start,
  input logic        frame_enable,
  input logic        frame_map,
  input logic        merge_valid,
  input logic        merge_map,
  input logic        arvalid,
  input logic        arready,
  input logic [31:0] araddr,
  input logic [7:0]  arlen,
  input logic        awvalid,
  input logic        awready,
  input logic [31:0] awaddr,
  input logic [7:0]  awlen
);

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

  initial begin
    for (int map = 0; map < 2; map++) begin
      idle_edge[map] = -1;
      falls[map] = 0;
    end
  end

  function automatic string map_name(input int map);
    return (map == 0) ? "A" : "B";
  endfunction

  function automatic void check_burst(input string channel, input logic [31:0] address,
                                      input logic [7:0] length);
    int map;
    if (!merge_valid) begin
      violations++;
      pso_tb.fail($sformatf("idle probe: %s burst at %08h of %0d beats while the merge holds no row",
                            channel, address, int'(length) + 1));
      return;
    end
    map = int'(merge_map);
    if (!fallen[map]) return;
    bursts_checked++;
    if (idle[map]) begin
      violations++;
      pso_tb.fail($sformatf("idle probe: %s burst at %08h of %0d beats to map %s, which read idle at edge %0d with no frame on it since",
                            channel, address, int'(length) + 1, map_name(map), idle_edge[map]));
    end
  endfunction

  // A lane 0 frame start reaches STRESS_STATUS two edges later, so the probe takes it then.
  // Taken at once, a fall that the register shows in the next edge would hide the new frame.
  always @(posedge clk) begin
    for (int map = 0; map < 2; map++) begin
      start_late[map] <= frame_start & frame_enable & (int'(frame_map) == map);
    end
    start_later <= start_late;
  end

  // record each fall of a busy bit, and each frame that uses the map again
  always @(posedge clk) begin
    for (int map = 0; map < 2; map++) begin
      if (busy_before[map] && !map_busy[map]) begin
        idle[map] = 1'b1;
        fallen[map] = 1'b1;
        idle_edge[map] = pso_tb.u_video.now_edge();
        falls[map]++;
      end
      if (start_later[map]) idle[map] = 1'b0;
    end
    busy_before <= map_busy;

    // check every burst against the map of the row in the merge
    if (arvalid && arready) check_burst("AR", araddr, arlen);
    if (awvalid && awready) check_burst("AW", awaddr, awlen);
  end

  // report the counts once, as the test ends
  always @(posedge clk) begin
    if (was_running && !test_running)
      $display("idle probe: %0d idle falls (map A %0d, map B %0d), %0d later bursts checked, %0d to an idle map",
               falls[0] + falls[1], falls[0], falls[1], bursts_checked, violations);
    was_running <= test_running;
  end

endmodule

bind pso_tb pso_tb_probe u_idle_probe (
  .clk          (clk),
  .test_running (test_running),
  .map_busy     (dut.u_stress.status_map_busy),
  .frame_start  (dut.u_stress.g_lane[0].u_block_sum.start_pixel),
  .frame_enable (dut.u_stress.g_lane[0].u_block_sum.set_enable),
  .frame_map    (dut.u_stress.g_lane[0].u_block_sum.set_map),
  .merge_valid  (dut.u_stress.u_merge.slot_valid[0]),
  .merge_map    (dut.u_stress.u_merge.slot_map[0]),
  .arvalid      (axi_arvalid),
  .arready      (axi_arready),
  .araddr       (axi_araddr),
  .arlen        (axi_arlen),
  .awvalid      (axi_awvalid),
  .awready      (axi_awready),
  .awaddr       (axi_awaddr),
  .awlen        (axi_awlen)
);
