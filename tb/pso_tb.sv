// Aomori-PSO top-level testbench
`timescale 1ns/1ps
module pso_tb;

  localparam int H_TAPS = pso_pkg::H_TAPS;
  localparam int LEFT = (H_TAPS - 1) / 2;
  localparam int WEAR_MAX = (1 << 21) - 1;

  // Small frames with wear get a long horizontal blanking, so that each finished block row
  // can be merged within a line period. Only full width has a no-loss bound in the specification.
  localparam int WEAR_HBLANK = 200;

  // register addresses
  localparam logic [15:0] CONTROL = 16'h4000;
  localparam logic [15:0] COMMIT = 16'h4001;
  localparam logic [15:0] ORBIT_CONFIG = 16'h4002;
  localparam logic [15:0] GEOMETRY = 16'h4003;
  localparam logic [15:0] STATUS = 16'h4004;
  localparam logic [15:0] STATUS_CLEAR = 16'h4005;
  localparam logic [15:0] ORBIT_TABLE = 16'h4010;
  localparam logic [15:0] HKERNEL = 16'h4020;
  localparam logic [15:0] VKERNEL = 16'h4040;
  localparam logic [15:0] PWL = 16'h4100;
  localparam logic [15:0] MAP_A_BASE = 16'h4130;
  localparam logic [15:0] MAP_B_BASE = 16'h4131;
  localparam logic [15:0] STRESS_STATUS = 16'h4132;
  localparam logic [15:0] LOST_COUNT = 16'h4133;
  localparam logic [15:0] STRESS_CLEAR = 16'h4134;
  localparam logic [15:0] RING_ID = 16'h4F00;
  localparam logic [15:0] MIRROR = 16'h4F01;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic clk_hold = 1'b0;
  real  period_ns = 0.941;
  real  clk_high_ns = 0.470;
  real  clk_low_ns = 0.471;
  real  ring_phase_ns = 1.0;

  // run settings
  string  test_name = "workload";
  int     seed = 1;
  int     errors = 0;
  int     phase_number = 0;
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;
  logic   strict_fetch = 1'b0;

  // pixel streams
  logic [3:0]       in_valid;
  logic [3:0][29:0] in_data;
  logic [3:0]       in_sof;
  logic [3:0]       in_eol;
  logic [3:0]       out_valid;
  logic [3:0][29:0] out_data;
  logic [3:0]       out_sof;
  logic [3:0]       out_eol;

  // AXI4
  logic [3:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic [3:0]   axi_arqos;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  // ring and test
  logic        ring_in_valid;
  logic [49:0] ring_in_flit;
  logic        ring_out_valid;
  logic [49:0] ring_out_flit;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;

  pso_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pix_in0_valid  (in_valid[0]),
    .pix_in0_data   (in_data[0]),
    .pix_in0_sof    (in_sof[0]),
    .pix_in0_eol    (in_eol[0]),
    .pix_in1_valid  (in_valid[1]),
    .pix_in1_data   (in_data[1]),
    .pix_in1_sof    (in_sof[1]),
    .pix_in1_eol    (in_eol[1]),
    .pix_in2_valid  (in_valid[2]),
    .pix_in2_data   (in_data[2]),
    .pix_in2_sof    (in_sof[2]),
    .pix_in2_eol    (in_eol[2]),
    .pix_in3_valid  (in_valid[3]),
    .pix_in3_data   (in_data[3]),
    .pix_in3_sof    (in_sof[3]),
    .pix_in3_eol    (in_eol[3]),
    .pix_out0_valid (out_valid[0]),
    .pix_out0_data  (out_data[0]),
    .pix_out0_sof   (out_sof[0]),
    .pix_out0_eol   (out_eol[0]),
    .pix_out1_valid (out_valid[1]),
    .pix_out1_data  (out_data[1]),
    .pix_out1_sof   (out_sof[1]),
    .pix_out1_eol   (out_eol[1]),
    .pix_out2_valid (out_valid[2]),
    .pix_out2_data  (out_data[2]),
    .pix_out2_sof   (out_sof[2]),
    .pix_out2_eol   (out_eol[2]),
    .pix_out3_valid (out_valid[3]),
    .pix_out3_data  (out_data[3]),
    .pix_out3_sof   (out_sof[3]),
    .pix_out3_eol   (out_eol[3]),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awlock     (axi_awlock),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_awqos      (axi_awqos),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arlock     (axi_arlock),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_arqos      (axi_arqos),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_flit   (ring_in_flit),
    .ring_out_valid (ring_out_valid),
    .ring_out_flit  (ring_out_flit)
  );

  pso_tb_video u_video (
    .clk       (clk),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_sof    (in_sof),
    .in_eol    (in_eol),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_sof   (out_sof),
    .out_eol   (out_eol)
  );

  pso_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_rst_n     (rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_flit   (ring_in_flit),
    .ring_out_valid (ring_out_valid),
    .ring_out_flit  (ring_out_flit)
  );

  pso_tb_axi u_axi (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awlock  (axi_awlock),
    .awcache (axi_awcache),
    .awprot  (axi_awprot),
    .awqos   (axi_awqos),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arlock  (axi_arlock),
    .arcache (axi_arcache),
    .arprot  (axi_arprot),
    .arqos   (axi_arqos),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  // clocks

  initial begin
    longint period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low_ns);
      if (!clk_hold) clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // ring_clk is asynchronous, with a phase that the seed moves
  initial begin
    void'($value$plusargs("seed=%d", seed));
    ring_phase_ns = real'((seed * 7919) % 5000) / 1000.0 + 0.013;
    #(ring_phase_ns);
    forever #2.5 ring_clk = ~ring_clk;
  end

  // random numbers, messages and waits

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL %s edge %0d: %s", test_name, u_video.now_edge(), message);
  endfunction

  task automatic phase(input string name);
    phase_number++;
    $display("phase %0d: %s (%0.1f ns, edge %0d)", phase_number, name, $realtime,
             u_video.now_edge());
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int vblank_min(input int width);
    return u_video.vblank_min(width);
  endfunction

  function automatic logic [31:0] table_entry(input int x, input int y);
    logic [6:0] x_field;
    logic [5:0] y_field;
    x_field = x[6:0];
    y_field = y[5:0];
    return {18'h0, y_field, 1'b0, x_field};
  endfunction

  // register access

  // requests go through one server process, so that each call stays small
  localparam int REQUEST_WRITE = 0;
  localparam int REQUEST_READ = 1;
  localparam int REQUEST_RAW_WRITE = 2;
  localparam int REQUEST_RAW_READ = 3;

  typedef struct {
    int          kind;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic        check;
    logic        two_pass;
    string       name;
  } request_t;

  request_t    request_queue [$];
  logic [31:0] request_result [int];
  int          requests_posted = 0;
  int          requests_done = 0;

  function automatic logic core_held(input logic [15:0] address);
    return address[15:8] != 8'h4F;
  endfunction

  task automatic request(input int kind, input logic [15:0] address, input logic [31:0] data,
                         input logic [31:0] mask, input logic check, input string name,
                         output logic [31:0] result);
    request_t entry;
    int ticket;
    entry.kind = kind;
    entry.address = address;
    entry.data = data;
    entry.mask = mask;
    entry.check = check;
    entry.two_pass = strict_fetch && core_held(address);
    entry.name = name;
    ticket = requests_posted;
    requests_posted++;
    request_queue.push_back(entry);
    while (requests_done <= ticket) @(posedge ring_clk);
    result = request_result[ticket];
    request_result.delete(ticket);
  endtask

  initial begin : register_server
    request_t entry;
    logic [31:0] data;
    forever begin
      while (request_queue.size() == 0) @(posedge ring_clk);
      entry = request_queue.pop_front();
      data = '0;
      if (entry.kind == REQUEST_WRITE || entry.kind == REQUEST_RAW_WRITE) begin
        u_ring.write(entry.address, entry.data);
        if (entry.kind == REQUEST_WRITE) u_video.model_write(entry.address, entry.data);
      end else begin
        u_ring.read(entry.address, entry.two_pass, data);
        if (entry.check && (data & entry.mask) !== (entry.data & entry.mask))
          fail($sformatf("%s (%04h) reads %08h, expected %08h under mask %08h", entry.name,
                         entry.address, data, entry.data, entry.mask));
      end
      request_result[requests_done] = data;
      requests_done++;
    end
  end

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    request(REQUEST_WRITE, address, data, '0, 1'b0, "", ignored);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    request(REQUEST_READ, address, '0, '0, 1'b0, "", data);
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected,
                           input logic [31:0] mask, input string name);
    logic [31:0] ignored;
    request(REQUEST_READ, address, expected, mask, 1'b1, name, ignored);
  endtask

  // ring access that leaves the register model alone
  task automatic raw_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    request(REQUEST_RAW_WRITE, address, data, '0, 1'b0, "", ignored);
  endtask

  task automatic raw_read(input logic [15:0] address, output logic [31:0] data);
    request(REQUEST_RAW_READ, address, '0, '0, 1'b0, "", data);
  endtask

  // ring-domain register, executed on the first attempt
  task automatic ring_register(input logic [15:0] address, output logic [31:0] data);
    int status;
    u_ring.attempt(1'b0, address, 32'h0, data, status);
    if (status != 1) fail($sformatf("read of %04h not executed at once (status %0d)", address, status));
  endtask

  task automatic set_geometry(input int width, input int height);
    reg_write(GEOMETRY, {3'b0, height[12:0], 5'b0, width[10:0]});
  endtask

  task automatic program_pwl(input int style);
    logic [15:0] entry;
    for (int index = 0; index < 48; index++) begin
      if (style == 0) entry = {8'(random_range(0, 255)), 8'(random_range(1, 60))};
      else entry = 16'h00C8;
      reg_write(PWL + 16'(index), {16'h0, entry});
    end
  endtask

  task automatic program_maps(input logic [31:0] base_a, input logic [31:0] base_b);
    reg_write(MAP_A_BASE, base_a);
    reg_write(MAP_B_BASE, base_b);
  endtask

  // kernels whose taps add to 64 at every phase
  task automatic program_kernels();
    int term_sum [4];
    int terms [6][4];
    int limit [4];
    limit[0] = 12 * 1024;
    limit[1] = 1024;
    limit[2] = 40;
    limit[3] = 2;
    for (int pass = 0; pass < 2; pass++) begin
      int taps;
      int centre;
      taps = (pass == 0) ? H_TAPS : 4;
      centre = (pass == 0) ? LEFT : 1;
      for (int term = 0; term < 4; term++) term_sum[term] = 0;
      for (int tap = 0; tap < taps; tap++) begin
        for (int term = 0; term < 4; term++) begin
          terms[tap][term] = (tap == centre) ? 0 : random_range(-limit[term], limit[term]);
          term_sum[term] += terms[tap][term];
        end
      end
      for (int term = 0; term < 4; term++)
        terms[centre][term] = ((term == 0) ? 65536 : 0) - term_sum[term];
      for (int tap = 0; tap < taps; tap++)
        for (int term = 0; term < 4; term++)
          reg_write(((pass == 0) ? HKERNEL : VKERNEL) + 16'(4 * tap + term),
                    {14'h0, 18'(terms[tap][term])});
    end
  endtask

  // orbit table and frames per step
  task automatic program_orbit(input int count, input int xs [16], input int ys [16],
                               input int frames_per_step);
    for (int index = 0; index < count; index++)
      reg_write(ORBIT_TABLE + 16'(index), table_entry(xs[index], ys[index]));
    reg_write(ORBIT_CONFIG, {16'h0, 8'(frames_per_step - 1), 4'h0, 4'(count - 1)});
  endtask

  task automatic commit_now();
    reg_write(COMMIT, 32'h1);
  endtask

  // poll STRESS_STATUS until both maps are idle
  task automatic wait_merge_idle(input int limit_polls);
    logic [31:0] data;
    for (int poll = 0; poll < limit_polls; poll++) begin
      reg_read(STRESS_STATUS, data);
      if (data[4:3] == 2'b00) return;
      u_ring.wait_edges(20);
    end
    fail("wear maps still busy");
  endtask

  task automatic wait_map_idle(input int map, input int limit_polls);
    logic [31:0] data;
    for (int poll = 0; poll < limit_polls; poll++) begin
      reg_read(STRESS_STATUS, data);
      if (data[3 + map] == 1'b0) return;
      u_ring.wait_edges(10);
    end
    fail($sformatf("map %0d still busy", map));
  endtask

  // frames

  function automatic int frame(input int gap, input int rows, input int hblank, input int style);
    return u_video.add_frame(gap, rows, hblank, int'(random_word() & 32'hFFFF), style);
  endfunction

  task automatic wait_started(input int f);
    while (u_video.frames_started <= f) @(posedge clk);
  endtask

  task automatic wait_input(input int f);
    while (!(u_video.frames[f].input_done && u_video.frames_driven > f)) @(posedge clk);
  endtask

  task automatic wait_output(input int f);
    int limit;
    limit = 0;
    wait_input(f);
    while (u_video.frame_done[f] != 4'hF && !u_video.frames[f].cut) begin
      @(posedge clk);
      limit++;
      if (limit > 4 * 1928 + 2000) begin
        fail($sformatf("frame %0d output incomplete (streams done %b)", f, u_video.frame_done[f]));
        return;
      end
    end
  endtask

  task automatic wait_row(input int f, input int row, input int column);
    wait_started(f);
    while (u_video.frames[f].rows <= row || u_video.line_edge[f][row] <= 0 ||
           u_video.now_edge() < u_video.line_edge[f][row] + column ||
           u_video.line_edge[f][row] < u_video.frames[f].sof_edge)
      @(posedge clk);
  endtask

  // resets

  task automatic release_output();
    repeat (7) @(posedge clk);
    @(negedge clk);
    u_video.ignore_output = 1'b0;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    u_video.ignore_output = 1'b1;
    #50;
    @(posedge ring_clk);
    #1.3;
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    release_output();
    u_ring.wait_edges(8);
  endtask

  // core reset, which returns the number of the first clk edge after the rise
  task automatic core_reset(input real length_ns, output longint first_edge);
    @(posedge clk);
    #(period_ns * 0.3);
    u_video.ignore_output = 1'b1;
    u_video.core_reset();
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    first_edge = u_video.edge_count + 1;
    fork
      release_output();
    join_none
  endtask

  task automatic ring_reset(input real length_ns);
    @(posedge ring_clk);
    #1.3;
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  // both resets asserted together, each for its minimum length
  task automatic both_reset();
    u_video.ignore_output = 1'b1;
    u_video.core_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #10;
    rst_n = 1'b1;
    fork
      release_output();
    join_none
    #15;
    ring_rst_n = 1'b1;
  endtask

  // wear checks

  logic [63:0] snapshot [int unsigned];
  logic        lost_mark [longint];

  task automatic wear_begin();
    snapshot = u_axi.mem;
    lost_mark.delete();
    u_axi.read_log_address.delete();
    u_axi.read_log_length.delete();
    u_axi.read_log_edge.delete();
  endtask

  // check that each block row reads its lanes in round-robin order and each lane segment in order
  function automatic void check_burst_order(input int first, input int last);
    int width;
    int height;
    int segment;
    int beats;
    int group_row;
    logic [31:0] group_base;
    int next_beat [4];
    int count [4];
    int issued [4];
    int pointer;
    int errors_seen;
    int start;
    int groups;
    logic [31:0] address;
    logic [31:0] base;
    logic found;
    int lane;
    int beat;
    int expected;
    width = u_video.frames[first].width;
    height = u_video.frames[first].height;
    for (int f = first; f <= last; f++) begin
      if (u_video.frames[f].width != width || u_video.frames[f].height != height) return;
    end
    segment = 16 * ((width + 7) / 8);
    beats = (width + 7) / 8;
    errors_seen = 0;
    groups = 0;
    start = 0;
    while (start < u_axi.read_log_address.size() && errors_seen < 4) begin
      int stop;
      // find the block row of this burst
      found = 1'b0;
      for (int f = first; f <= last && !found; f++) begin
        base = u_video.frames[f].base;
        address = u_axi.read_log_address[start];
        if (u_video.frames[f].wear_enable && address >= base &&
            address < base + (height / 4) * 4 * segment) found = 1'b1;
      end
      if (!found) begin
        fail($sformatf("read burst at %08h outside every wear map in use",
                       u_axi.read_log_address[start]));
        return;
      end
      group_base = base;
      group_row = int'((address - base) / (4 * segment));
      stop = start;
      for (int k = 0; k < 4; k++) begin
        count[k] = 0;
        issued[k] = 0;
        next_beat[k] = 0;
      end
      while (stop < u_axi.read_log_address.size()) begin
        address = u_axi.read_log_address[stop];
        if (address < group_base || int'((address - group_base) / (4 * segment)) != group_row) break;
        count[int'(((address - group_base) % (4 * segment)) / segment)]++;
        stop++;
      end
      pointer = 0;
      for (int index = start; index < stop; index++) begin
        address = u_axi.read_log_address[index];
        lane = int'(((address - group_base) % (4 * segment)) / segment);
        beat = int'(((address - group_base) % segment) / 16);
        expected = -1;
        for (int step = 0; step < 4 && expected < 0; step++)
          if (issued[(pointer + step) % 4] < count[(pointer + step) % 4]) expected = (pointer + step) % 4;
        if (lane != expected && errors_seen < 4) begin
          errors_seen++;
          fail($sformatf("read burst at %08h is lane %0d of block row %0d, round-robin expects lane %0d",
                         address, lane, group_row, expected));
        end
        if (beat != next_beat[lane] && errors_seen < 4) begin
          errors_seen++;
          fail($sformatf("read burst at %08h starts at beat %0d of its lane segment, expected %0d",
                         address, beat, next_beat[lane]));
        end
        next_beat[lane] = beat + u_axi.read_log_length[index] + 1;
        issued[lane]++;
        pointer = (lane + 1) % 4;
      end
      for (int k = 0; k < 4; k++) begin
        if (next_beat[k] != beats && errors_seen < 4) begin
          errors_seen++;
          fail($sformatf("block row %0d at %08h: lane %0d read %0d of %0d beats", group_row,
                         group_base, k, next_beat[k], beats));
        end
      end
      groups++;
      start = stop;
    end
    $display("  %0d read bursts in %0d block rows checked for order", u_axi.read_log_address.size(),
             groups);
  endfunction

  // A block's row 3 reaches its bank through the wear tap, the lane input, the block sum and
  // the bank write-back, and the merge checks a burst a cycle ahead. So a read burst that
  // waits for its blocks is handshaken no earlier than 17 edges after their last pixel leaves.
  localparam int ISSUE_DELAY = 17;

  function automatic longint distance(input longint a, input longint b);
    return (a > b) ? a - b : b - a;
  endfunction

  // check the AR handshake of each read burst against the output of the blocks that it covers
  function automatic void check_burst_timing(input int first, input int last);
    int checked;
    int errors_seen;
    longint shortest;
    checked = 0;
    errors_seen = 0;
    shortest = -1;
    for (int index = 0; index < u_axi.read_log_address.size(); index++) begin
      logic [31:0] address;
      longint issued;
      longint left;
      longint nearest;
      int found;
      logic unjudged;
      address = u_axi.read_log_address[index];
      issued = u_axi.read_log_edge[index];
      found = -1;
      nearest = 0;
      unjudged = 1'b0;

      // find the frame whose blocks left nearest the handshake
      for (int f = first; f <= last; f++) begin
        int width;
        int height;
        int segment;
        int offset;
        int block_row;
        int lane;
        int end_beat;
        int last_block;
        longint row_edge;
        if (!u_video.frames[f].wear_enable) continue;
        width = u_video.frames[f].width;
        height = u_video.frames[f].height;
        segment = 16 * ((width + 7) / 8);
        if (address < u_video.frames[f].base ||
            address >= u_video.frames[f].base + (height / 4) * 4 * segment) continue;

        // a cut block row is finished by the next frame's start, not by its pixels
        if (u_video.frames[f].cut) unjudged = 1'b1;
        offset = int'(address - u_video.frames[f].base);
        block_row = offset / (4 * segment);
        lane = (offset % (4 * segment)) / segment;
        end_beat = (offset % segment) / 16 + u_axi.read_log_length[index] + 1;
        last_block = (2 * end_beat > width / 4) ? width / 4 - 1 : 2 * end_beat - 1;
        if (4 * block_row + 3 >= u_video.ROWS) continue;
        row_edge = u_video.out_row_edge[f][lane][4 * block_row + 3];
        if (row_edge < 0) continue;
        left = row_edge + 4 * last_block + 3;
        if (found < 0 || distance(issued, left) < distance(issued, nearest)) begin
          found = f;
          nearest = left;
        end
      end
      if (found < 0 || unjudged) continue;

      checked++;
      if (shortest < 0 || issued - nearest < shortest) shortest = issued - nearest;
      if (issued - nearest < ISSUE_DELAY && errors_seen < 4) begin
        errors_seen++;
        fail($sformatf("read burst at %08h of frame %0d handshaken %0d edges after the last pixel of its blocks left, expected at least %0d",
                       address, found, issued - nearest, ISSUE_DELAY));
      end
    end
    if (checked > 0)
      $display("  %0d read bursts checked for their issue time, the earliest %0d edges after its last pixel",
               checked, shortest);
  endfunction

  function automatic longint lost_key(input int f, input int unsigned entry);
    return (longint'(f) << 32) | longint'(entry);
  endfunction

  // compare the memory with the snapshot plus frames first to last, where a loose frame may lose blocks
  int          wear_first = 0;
  int          wear_last = 0;
  int          wear_loose = -1;
  logic [31:0] wear_low = '0;
  logic [31:0] wear_high = '0;
  int          wear_lost = 0;
  logic        wear_request = 1'b0;

  task automatic check_wear(input int first, input int last, input int loose,
                            input logic [31:0] low, input logic [31:0] high, output int lost);
    wear_first = first;
    wear_last = last;
    wear_loose = loose;
    wear_low = low;
    wear_high = high;
    wear_request = 1'b1;
    while (wear_request) @(posedge clk);
    lost = wear_lost;
  endtask

  initial begin : wear_server
    forever begin
      while (!wear_request) @(posedge clk);
      compare_wear(wear_first, wear_last, wear_loose, wear_low, wear_high, wear_lost);
      if (wear_low == 32'h0) begin
        check_burst_order(wear_first, wear_last);
        check_burst_timing(wear_first, wear_last);
      end
      wear_request = 1'b0;
    end
  end

  function automatic void compare_wear(input int first, input int last, input int loose,
                                       input logic [31:0] low, input logic [31:0] high,
                                       output int lost);
    logic [63:0] expected [int unsigned];
    logic [63:0] previous;
    logic [63:0] merged;
    logic [35:0] sums;
    int mismatches;
    int checked;
    expected = snapshot;
    lost = 0;
    mismatches = 0;
    checked = 0;
    for (int f = first; f <= last; f++) begin
      u_video.frame_wear(f);
      foreach (u_video.wear_sum[entry]) begin
        if ((entry << 3) < low || (entry << 3) >= high) continue;
        previous = expected.exists(entry) ? expected[entry] : 64'h0;
        sums = u_video.wear_sum[entry];
        merged = u_video.u_ref.merge(previous, int'(sums[11:0]), int'(sums[23:12]),
                                     int'(sums[35:24]));
        if (lost_mark.exists(lost_key(f, entry))) continue;
        if (f == loose && u_axi.entry(entry << 3) == previous && merged != previous) begin
          lost++;
          continue;
        end
        expected[entry] = merged;
        checked++;
      end
    end
    foreach (expected[entry]) begin
      if ((entry << 3) < low || (entry << 3) >= high) continue;
      if (u_axi.entry(entry << 3) !== expected[entry]) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("wear entry %08h is %016h, expected %016h", entry << 3,
                         u_axi.entry(entry << 3), expected[entry]));
      end
    end
    foreach (u_axi.mem[entry]) begin
      if ((entry << 3) < low || (entry << 3) >= high) continue;
      if (!expected.exists(entry) && u_axi.mem[entry] !== 64'h0) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("wear entry %08h written with %016h where no block lies", entry << 3,
                         u_axi.mem[entry]));
      end
    end
    $display("  wear: %0d entries merged, %0d lost, %0d mismatches", checked, lost, mismatches);
  endfunction

  task automatic check_stress_status(input logic [2:0] flags, input int lost_count,
                                     input string where);
    reg_check(STRESS_STATUS, {27'h0, 2'b00, flags}, 32'h1F, {where, " STRESS_STATUS"});
    reg_check(LOST_COUNT, lost_count, 32'hFFFFFFFF, {where, " LOST_COUNT"});
  endtask

  // STRESS_STATUS[15:8] names the last frame whose merge completed
  task automatic check_merge_tag(input int first, input int last, input string where);
    int merged;
    merged = -1;
    for (int f = first; f <= last; f++)
      if (u_video.frames[f].wear_enable && !u_video.frames[f].cut) merged = f;
    if (merged < 0) return;
    reg_check(STRESS_STATUS, {16'h0, 8'(u_video.frames[merged].tag), 8'h0}, 32'h0000FF00,
              $sformatf("%s STRESS_STATUS merge tag of frame %0d", where, merged));
  endtask

  // background ring traffic

  logic        traffic_run = 1'b0;
  logic        traffic_pause = 1'b0;
  logic [15:0] traffic_scratch = 16'h4010;
  int          traffic_count = 0;

  initial begin : traffic
    logic [31:0] data;
    int status;
    int tries;
    forever begin
      while (!traffic_run || traffic_pause) @(posedge ring_clk);
      case (traffic_count % 3)
        0: u_ring.attempt(1'b0, MIRROR, 32'h0, data, status);
        1: u_ring.access(1'b1, traffic_scratch, 32'(traffic_count), 400, data, tries, status);
        default: u_ring.access(1'b0, GEOMETRY, 32'h0, 400, data, tries, status);
      endcase
      traffic_count++;
    end
  end

  // tests

  task automatic test_workload();
    int xs [16];
    int ys [16];
    int f0;
    int f1;
    int lost;
    real ratio;
    logic [31:0] data;

    phase("configure wear, orbit and kernels");
    program_pwl(0);
    program_maps(32'h0010_0000, 32'h0030_0000);
    set_geometry(1920, 8);
    reg_write(CONTROL, 32'h1);
    xs[0] = 5;
    ys[0] = -3;
    xs[1] = -19;
    ys[1] = 7;
    program_orbit(2, xs, ys, 1);
    program_kernels();
    commit_now();
    reg_check(COMMIT, 32'h0, 32'h1, "COMMIT before the first frame");
    u_axi.read_latency = 300;
    wear_begin();
    wait_clk(120);

    phase("two full-width frames at minimum vertical blanking");
    f0 = frame(0, 0, 0, 1);
    f1 = frame(vblank_min(1920), 0, 0, 0);
    wait_output(f0);
    $display("  frame %0d out", f0);
    wait_row(f1, 6, 0);
    reg_check(STRESS_STATUS, 32'h08, 32'h18, "STRESS_STATUS in a frame on map A, map B never used");
    ring_register(MIRROR, data);
    if (data[9:8] !== 2'b01) fail($sformatf("MIRROR map busy bits %b in a frame on map A", data[9:8]));
    wait_output(f1);
    $display("  frame %0d out", f1);

    phase("wear map and status");
    wait_merge_idle(200);
    check_wear(f0, f1, -1, 32'h0, 32'hFFFF_FFFF, lost);
    check_stress_status(3'b000, 0, "workload");
    reg_check(STRESS_STATUS, {16'h0, 8'(u_video.frames[f1].tag), 8'h0}, 32'h0000FF00,
              "STRESS_STATUS merge tag");
    reg_check(STATUS, {8'h0, 8'(u_video.frames[f1].tag), 7'h0, 1'b0, 4'h0, 4'h0}, 32'h00FF010F,
              "STATUS");
    ring_register(MIRROR, data);
    if (data[10:0] !== 11'h001 || data[23:16] !== 8'(u_video.frames[f1].tag))
      fail($sformatf("MIRROR reads %08h", data));

    ratio = real'(u_video.output_pixels) / real'(u_video.active_cycles);
    $display("FIGURE pixels_per_cycle %0.4f", ratio);
    if (ratio < 3.999) fail($sformatf("%0.4f output pixels per active input cycle", ratio));
  endtask

  // MIRROR shows a new tag within 16 ring_clk cycles plus one handshake
  task automatic mirror_follows_tag(input int tag);
    logic [31:0] data;
    longint start;
    start = u_ring.edge_count;
    forever begin
      ring_register(MIRROR, data);
      if (data[23:16] == 8'(tag)) break;
      if (u_ring.edge_count - start > 24) begin
        fail($sformatf("MIRROR tag %0d, %0d ring_clk cycles after the launch of tag %0d",
                       data[23:16], u_ring.edge_count - start, tag));
        break;
      end
    end
    $display("  MIRROR tag %0d after %0d ring_clk cycles", tag, u_ring.edge_count - start);
  endtask

  // kernel writes from twelve senders, one per ring_clk cycle, across the evaluation after a frame start
  logic kernel_writes_done = 1'b0;

  task automatic kernel_writes_around(input longint start_edge);
    int slots [12];
    logic [15:0] address;
    logic [31:0] data;
    longint first;
    if (kernel_writes_done) return;
    kernel_writes_done = 1'b1;
    first = u_video.now_edge();
    for (int index = 0; index < 12; index++) begin
      address = (index < 8) ? HKERNEL + 16'(4 * LEFT + index) : VKERNEL + 16'(4 + index - 8);
      data = (index % 4 == 0) ? 32'h0000_8000 + 32'(index * 256) : 32'(index * 16);
      u_ring.post({2'b01, address, data}, slots[index]);
    end
    for (int index = 0; index < 12; index++) begin
      u_ring.await(slots[index]);
      address = u_ring.sent_flit[slots[index]][47:32];
      data = u_ring.sent_flit[slots[index]][31:0];
      if (u_ring.slot_state[slots[index]] == 1 && u_ring.returned_flit[slots[index]][49])
        u_video.model_write(address, data);
      else
        reg_write(address, data);
    end
    $display("  kernel writes from %0d to %0d cycles after the frame start", first - start_edge,
             u_video.now_edge() - start_edge);
  endtask

  task automatic test_orbit();
    int xs [16];
    int ys [16];
    int f [20];
    logic [31:0] controls [20];
    int lost;
    longint first_edge;
    logic [31:0] data;

    phase("first frame after reset, reset kernels");
    set_geometry(64, 8);
    wait_clk(60);
    f[0] = frame(0, 0, 0, 1);
    wait_output(f[0]);
    reg_check(STATUS, 32'h0, 32'h00FF010F, "STATUS after the first frame");

    phase("orbit extremes, one frame each");
    program_pwl(0);
    program_maps(32'h0000_1000, 32'h0000_8000);
    xs[0] = -32;
    ys[0] = -16;
    xs[1] = 32;
    ys[1] = 16;
    xs[2] = 32;
    ys[2] = -16;
    xs[3] = -32;
    ys[3] = 16;
    xs[4] = 63;
    ys[4] = 31;
    xs[5] = -64;
    ys[5] = -32;
    xs[6] = 17;
    ys[6] = -1;
    xs[7] = -9;
    ys[7] = 9;
    program_orbit(8, xs, ys, 1);
    program_kernels();
    wear_begin();
    controls[1] = 32'h0;
    controls[2] = 32'h0;
    controls[3] = 32'h1;
    controls[4] = 32'h3;
    controls[5] = 32'h0;
    controls[6] = 32'h1;
    controls[7] = 32'h3;
    controls[8] = 32'h1;
    controls[9] = 32'h2;
    controls[10] = 32'h3;
    controls[11] = 32'h1;
    controls[12] = 32'h3;
    controls[13] = 32'h1;
    controls[14] = 32'h0;
    for (int index = 1; index <= 14; index++) f[index] = frame(vblank_min(64), 0, WEAR_HBLANK, index % 2);

    wait_started(f[1]);
    wait_clk(100);
    commit_now();
    reg_check(COMMIT, 32'h1, 32'h1, "COMMIT pending");
    reg_check(STATUS, 32'h100, 32'h100, "STATUS commit pending");
    u_ring.wait_edges(20);
    ring_register(MIRROR, data);
    if (data[10] !== 1'b1) fail($sformatf("MIRROR commit pending bit clear (%08h)", data));
    reg_write(CONTROL, controls[2]);

    for (int index = 2; index <= 13; index++) begin
      wait_started(f[index]);
      if (index == 6) kernel_writes_around(u_video.frames[f[index]].sof_edge);
      if (index == 3) mirror_follows_tag(u_video.frames[f[index]].tag);
      wait_clk(60);
      if (index == 2) reg_check(COMMIT, 32'h0, 32'h1, "COMMIT after it was taken");
      if (index == 10) begin
        xs[0] = -32;
        ys[0] = -16;
        xs[1] = 31;
        ys[1] = 5;
        program_orbit(2, xs, ys, 2);
        commit_now();
      end
      reg_write(CONTROL, controls[index + 1]);
      if (index == 11) reg_check(COMMIT, 32'h0, 32'h1, "second COMMIT taken");
      if (index == 5) begin
        wait_input(f[5]);
        while (u_video.now_edge() < u_video.frames[f[5]].eol_edge + vblank_min(64) - 25)
          @(posedge clk);
        kernel_writes_around(u_video.frames[f[5]].eol_edge + vblank_min(64));
      end
    end
    wait_output(f[14]);
    reg_check(STATUS, {8'h0, 8'(u_video.frames[f[14]].tag), 16'h0}, 32'h00FF010F,
              "STATUS after the extremes");

    phase("wear of each frame in its own map");
    wait_merge_idle(200);
    check_wear(f[1], f[14], -1, 32'h0, 32'hFFFF_FFFF, lost);
    check_stress_status(3'b000, 0, "orbit");
    check_merge_tag(f[1], f[14], "orbit");

    phase("commit before the first frame after reset");
    core_reset(40.0, first_edge);
    u_ring.wait_edges(10);
    set_geometry(64, 8);
    xs[0] = 32;
    ys[0] = 8;
    xs[1] = 31;
    ys[1] = -16;
    program_orbit(2, xs, ys, 1);
    program_kernels();
    commit_now();
    reg_check(COMMIT, 32'h0, 32'h1, "COMMIT before the first frame");
    wait_clk(120);
    f[15] = frame(0, 0, 2, 0);
    f[16] = frame(vblank_min(64), 0, 0, 1);
    wait_output(f[16]);
    reg_check(STATUS, 32'h0001_0000, 32'h00FF010F, "STATUS tag after reset");
  endtask

  task automatic test_blanking();
    int xs [16];
    int ys [16];
    int f [8];
    int early;
    int outside [2];
    int cut;
    int restart;
    int rows_left;
    int columns_left;
    longint delay;
    int lost;
    logic [31:0] data;

    phase("configure dy = -1, 0, +1");
    set_geometry(32, 8);
    program_pwl(0);
    program_maps(32'h0000_4000, 32'h0000_6000);
    reg_write(CONTROL, 32'h1);
    xs[0] = 3;
    ys[0] = -13;
    xs[1] = -20;
    ys[1] = 5;
    xs[2] = 30;
    ys[2] = 16;
    program_orbit(3, xs, ys, 1);
    program_kernels();
    commit_now();
    reg_check(COMMIT, 32'h0, 32'h1, "COMMIT before the first frame");
    wear_begin();
    wait_clk(120);

    phase("frames at exactly the minimum vertical blanking, a line before the first sof");
    f[0] = frame(0, 0, WEAR_HBLANK, 1);
    u_video.frames[f[0]].lead = 1;
    for (int index = 1; index <= 4; index++) f[index] = frame(vblank_min(32), 0, WEAR_HBLANK, index % 2);
    wait_started(f[3]);
    wait_clk(60);
    reg_write(CONTROL, 32'h0);
    wait_output(f[3]);
    reg_check(STATUS, 32'h0, 32'h0000000F, "STATUS after minimum blanking");

    phase("early frame");
    f[5] = frame(vblank_min(32) / 2, 0, 0, 0);
    f[6] = frame(vblank_min(32), 0, 0, 1);
    wait_started(f[5]);
    wait_clk(100);
    reg_check(STATUS, 32'hF, 32'h0000000F, "STATUS after an early frame");
    u_ring.wait_edges(20);
    ring_register(MIRROR, data);
    if (data[4:1] !== 4'hF) fail($sformatf("MIRROR frame errors %h", data[4:1]));
    reg_write(STATUS_CLEAR, 32'h5);
    reg_check(STATUS, 32'hA, 32'h0000000F, "STATUS after clearing slices 0 and 2");
    reg_write(STATUS_CLEAR, 32'hA);
    reg_check(STATUS, 32'h0, 32'h0000000F, "STATUS after clearing");
    wait_output(f[6]);
    reg_check(STATUS, 32'h0, 32'h0000000F, "STATUS after a frame in time");
    u_ring.wait_edges(20);
    ring_register(MIRROR, data);
    if (data[4:1] !== 4'h0) fail($sformatf("MIRROR frame errors %h after clearing", data[4:1]));

    phase("wear of the frames at minimum blanking");
    wait_merge_idle(200);
    check_wear(f[0], f[3], -1, 32'h0, 32'hFFFF_FFFF, lost);
    check_stress_status(3'b000, 0, "blanking");

    phase("early frames swept across the first flush line");
    for (int gap = 8; gap < 24; gap++) early = frame(gap, 0, 0, gap % 2);
    f[7] = frame(vblank_min(32), 0, 0, 1);
    wait_output(f[7]);
    reg_check(STATUS, 32'hF, 32'h0000000F, "STATUS after the early frames");
    reg_write(STATUS_CLEAR, 32'hF);
    reg_check(STATUS, 32'h0, 32'h0000000F, "STATUS after clearing");

    phase("lines outside a frame, during the flush and before the sof");
    outside[0] = frame(vblank_min(32), 0, 0, 0);
    u_video.frames[outside[0]].lead = 2;
    u_video.frames[outside[0]].trail = 3;
    outside[1] = frame(vblank_min(32), 0, 40, 1);
    u_video.frames[outside[1]].lead = 1;
    u_video.frames[outside[1]].trail = 1;
    wait_output(outside[1]);
    reg_check(STATUS, 32'h0, 32'h0000000F, "STATUS after lines outside a frame");

    phase("early frame in row 3 of the last block row, with wear");
    wear_begin();
    reg_write(CONTROL, 32'h1);
    wait_clk(60);
    cut = frame(vblank_min(32), 0, WEAR_HBLANK, 1);
    restart = frame(0, 0, 0, 0);
    wait_started(cut);

    // Disable wear for the next frame, so that only the cut itself can finish row 7's block row.
    reg_write(CONTROL, 32'h0);

    // Output row 7 leaves during flush line 1 + dy. Take its delay in the line from the last
    // whole frame, and start the next frame when half of the row has left.
    delay = u_video.out_row_edge[outside[1]][0][7] - u_video.frames[outside[1]].eol_edge - 4 -
            (1 + u_video.frames[outside[1]].dy) * 40;
    u_video.frames[restart].gap = 4 + (1 + u_video.frames[cut].dy) * 40 + int'(delay) + 16;
    wait_output(restart);
    rows_left = u_video.left_count[cut][0] / 32;
    columns_left = u_video.left_count[cut][0] % 32;
    $display("  frame %0d cut after %0d rows and %0d pixels, row 7 %0d cycles into its line", cut,
             rows_left, columns_left, delay);
    if (rows_left != 7 || columns_left < 4)
      fail($sformatf("frame %0d cut after %0d rows and %0d pixels, not in a whole group of row 7",
                     cut, rows_left, columns_left));
    wait_merge_idle(200);
    check_wear(cut, cut, -1, 32'h0, 32'hFFFF_FFFF, lost);
    check_stress_status(3'b000, 0, "after a block row cut in row 3");
    reg_write(STATUS_CLEAR, 32'hF);
  endtask

  task automatic test_merge();
    int xs [16];
    int ys [16];
    int f0;
    int f1;
    int f2;
    int f3;
    int lost;

    phase("configure full width");
    set_geometry(1920, 8);
    program_pwl(0);
    program_maps(32'h0010_0000, 32'h0040_0000);
    reg_write(CONTROL, 32'h1);
    xs[0] = 9;
    ys[0] = -5;
    program_orbit(1, xs, ys, 1);
    commit_now();
    reg_check(COMMIT, 32'h0, 32'h1, "COMMIT before the first frame");
    wait_clk(120);

    phase("read latency just inside the bound");
    u_axi.read_latency = 1620;
    wear_begin();
    f0 = frame(0, 0, 0, 0);
    wait_output(f0);
    wait_merge_idle(400);
    $display("  worst read latency %0d cycles", u_axi.worst_latency);
    if (u_axi.worst_latency > 1700) fail("the slave model exceeded the latency bound");
    check_wear(f0, f0, -1, 32'h0, 32'hFFFF_FFFF, lost);
    check_stress_status(3'b000, 0, "inside the bound");

    phase("read latency past the bound");
    reg_write(CONTROL, 32'h3);
    u_axi.read_latency = 2600;
    wait_clk(60);
    wear_begin();
    f1 = frame(0, 0, 0, 1);
    wait_output(f1);
    wait_merge_idle(400);
    check_wear(f1, f1, f1, 32'h0, 32'hFFFF_FFFF, lost);
    $display("  %0d blocks lost", lost);
    if (lost == 0) fail("no block lost past the latency bound");
    check_stress_status(3'b001, lost, "past the bound");
    reg_write(STRESS_CLEAR, 32'h9);
    check_stress_status(3'b000, 0, "after STRESS_CLEAR");

    phase("ready stalls on AW, W and AR");
    reg_write(CONTROL, 32'h1);
    u_axi.read_latency = 60;
    u_axi.ar_ready_percent = 60;
    u_axi.aw_ready_percent = 60;
    u_axi.w_ready_percent = 75;
    u_axi.r_gap_percent = 20;
    u_axi.b_delay_spread = 30;
    wait_clk(60);
    wear_begin();
    f2 = frame(0, 0, 0, 0);
    wait_output(f2);
    wait_merge_idle(400);
    check_wear(f2, f2, f2, 32'h0, 32'hFFFF_FFFF, lost);
    $display("  %0d blocks lost under stalls", lost);
    check_stress_status((lost > 0) ? 3'b001 : 3'b000, lost, "under stalls");

    // At W = 588 a lane segment is 74 beats and a block has no partner in the last beat. With
    // map A 177 beats into a 4 KB page, lane 1 of block row 0 and lanes 0 and 3 of block row 1
    // take one burst more than the other lanes, so the last turns skip finished lanes.
    phase("map base inside a 4 KB page, uneven lane segments");
    reg_write(STRESS_CLEAR, 32'hF);
    set_geometry(588, 8);
    program_maps(32'h0020_0B10, 32'h0040_0000);
    reg_write(CONTROL, 32'h1);

    // restore a slave without stalls
    u_axi.read_latency = 60;
    u_axi.ar_ready_percent = 100;
    u_axi.aw_ready_percent = 100;
    u_axi.w_ready_percent = 100;
    u_axi.r_gap_percent = 0;
    u_axi.b_delay_spread = 0;

    // Hold the write response of lane 0's first burst for 700 cycles, so that the responses of the
    // rest of block row 0 return behind it on consecutive cycles.
    u_axi.slow_low = 32'h0020_0B10;
    u_axi.slow_high = 32'h0020_0B20;
    u_axi.slow_response = 700;
    u_axi.longest_run = 0;
    wait_clk(60);
    wear_begin();
    f3 = frame(0, 0, 0, 1);
    wait_output(f3);
    wait_merge_idle(400);
    $display("  at most %0d write responses on consecutive cycles", u_axi.longest_run);
    check_wear(f3, f3, -1, 32'h0, 32'hFFFF_FFFF, lost);
    check_stress_status(3'b000, 0, "inside a page");
    u_axi.slow_low = '0;
    u_axi.slow_high = '0;
    u_axi.slow_response = 0;
  endtask

  task automatic test_errors();
    int f0;
    int f1;
    int f2;
    int f3;
    int lost;
    int blocks;
    int segment;
    logic [31:0] base_a;
    logic [31:0] base_b;
    logic [31:0] address;
    logic [31:0] data;
    logic [63:0] preload;

    phase("configure");
    base_a = 32'h0000_2000;
    base_b = 32'h0000_6000;
    segment = 16 * 8;
    set_geometry(64, 8);
    program_pwl(0);
    program_maps(base_a, base_b);
    reg_write(CONTROL, 32'h1);
    u_axi.read_latency = 40;
    wait_clk(60);

    phase("SLVERR on R and on B");
    wear_begin();
    u_axi.read_error_address = base_a + segment + 32;
    u_axi.read_error_armed = 1'b1;
    u_axi.write_error_address = base_a + 4 * segment + 2 * segment;
    u_axi.write_error_armed = 1'b1;
    f0 = frame(0, 0, WEAR_HBLANK, 1);
    wait_output(f0);
    wait_merge_idle(200);
    if (u_axi.read_error_armed || u_axi.write_error_armed) fail("an injected error was not used");
    lost_mark[lost_key(f0, (base_a + segment + 32) >> 3)] = 1'b1;
    lost_mark[lost_key(f0, (base_a + segment + 40) >> 3)] = 1'b1;
    blocks = 2;
    for (int b = 0; b < 16; b++) begin
      address = base_a + 4 * segment + 2 * segment + 8 * b;
      if (address >= u_axi.write_error_low && address < u_axi.write_error_high) begin
        lost_mark[lost_key(f0, address >> 3)] = 1'b1;
        blocks++;
      end
    end
    check_wear(f0, f0, -1, 32'h0, 32'hFFFF_FFFF, lost);
    check_stress_status(3'b110, blocks, "after SLVERR");
    u_ring.wait_edges(20);
    ring_register(MIRROR, data);
    if (data[7:5] !== 3'b110) fail($sformatf("MIRROR error flags %b", data[7:5]));
    reg_write(STRESS_CLEAR, 32'h2);
    check_stress_status(3'b100, blocks, "after clearing the read error");
    reg_write(STRESS_CLEAR, 32'hC);
    check_stress_status(3'b000, 0, "after clearing the write error and count");

    phase("counter saturation");
    for (int index = 0; index < 48; index++) reg_write(PWL + 16'(index), 32'h0000_00C8);
    for (int b = 0; b < 16; b++) begin
      preload = '0;
      case (b)
        0: begin
          preload[20:0] = 21'(WEAR_MAX - 1000);
          preload[41:21] = 21'(WEAR_MAX - 3201);
          preload[62:42] = 21'd100;
        end
        1: begin
          preload[20:0] = 21'(WEAR_MAX - 3199);
          preload[41:21] = 21'd5;
          preload[62:42] = 21'(WEAR_MAX);
          preload[63] = 1'b1;
        end
        2: preload = {1'b1, 21'(WEAR_MAX), 21'(WEAR_MAX), 21'(WEAR_MAX)};
        3: preload[41:21] = 21'(WEAR_MAX - 3201);
        default: preload = {1'b0, 21'(random_range(0, 1 << 20)), 21'(random_range(0, 1 << 20)),
                            21'(WEAR_MAX - 6400 - random_range(0, 100))};
      endcase
      u_axi.mem[(base_a + 8 * b) >> 3] = preload;
    end
    wear_begin();
    wait_clk(60);

    // Hold every write request for 12 cycles, so that the next burst's request waits behind it
    // in the master.
    u_axi.aw_wait = 12;
    f1 = frame(vblank_min(64), 0, WEAR_HBLANK, 0);
    wait_output(f1);
    wait_merge_idle(200);
    u_axi.aw_wait = 0;
    check_wear(f1, f1, -1, 32'h0, 32'hFFFF_FFFF, lost);
    for (int b = 0; b < 4; b++)
      $display("  entry %0d: %016h", b, u_axi.entry(base_a + 8 * b));
    if (u_axi.entry(base_a)[63] !== 1'b1 || u_axi.entry(base_a + 24)[63] !== 1'b0)
      fail("saturation flags wrong");
    check_stress_status(3'b000, 0, "after saturation");

    phase("map swap at a frame start, busy and idle");
    program_pwl(0);
    // Delay the response of lane 0's burst in block row 1 only. The responses of lanes 1 to 3
    // queue behind it and then return on consecutive cycles.
    u_axi.slow_low = base_a + 4 * segment;
    u_axi.slow_high = base_a + 5 * segment;
    u_axi.slow_response = 800;
    u_axi.watch_low[0] = base_a;
    u_axi.watch_high[0] = base_a + 32'h1000;
    u_axi.watch_low[1] = base_b;
    u_axi.watch_high[1] = base_b + 32'h1000;
    wear_begin();
    wait_clk(60);
    f2 = frame(vblank_min(64), 0, WEAR_HBLANK, 1);
    f3 = frame(vblank_min(64), 0, WEAR_HBLANK, 0);
    wait_started(f2);
    wait_clk(60);
    reg_write(CONTROL, 32'h3);
    wait_started(f3);
    wait_clk(40);
    reg_read(STRESS_STATUS, data);
    if (data[3] !== 1'b1) fail($sformatf("map A idle while its last block row merges (%08h)", data));
    wait_clk(560);
    reg_read(STRESS_STATUS, data);
    if (data[4:3] !== 2'b11) fail($sformatf("maps not both busy in the frame after the swap (%08h)", data));
    ring_register(MIRROR, data);
    if (data[9:8] !== 2'b11) fail($sformatf("MIRROR map busy bits %b", data[9:8]));
    wait_map_idle(0, 400);
    if (u_axi.watch_flight[0] != 0)
      fail($sformatf("map A reported idle with %0d bursts open", u_axi.watch_flight[0]));
    u_axi.quiet_low = base_a;
    u_axi.quiet_high = base_a + 32'h1000;
    u_axi.quiet_armed = 1'b1;
    check_wear(f2, f2, -1, base_a, base_a + 32'h1000, lost);
    wait_output(f3);
    wait_map_idle(1, 400);
    if (u_axi.watch_flight[1] != 0)
      fail($sformatf("map B reported idle with %0d bursts open", u_axi.watch_flight[1]));
    check_wear(f3, f3, -1, base_b, base_b + 32'h1000, lost);
    reg_check(STRESS_STATUS, {16'h0, 8'(u_video.frames[f3].tag), 8'h0}, 32'h0000FF1F,
              "STRESS_STATUS after both merges");
    u_axi.quiet_armed = 1'b0;
  endtask

  task automatic test_ring();
    logic [31:0] data;
    logic [31:0] values [48];
    int slots [6];
    int status;
    int refusals;

    phase("reset values");
    strict_fetch = 1'b1;
    ring_register(RING_ID, data);
    if (data !== 32'h50534F01) fail($sformatf("RING_ID reads %08h", data));
    u_ring.wait_edges(20);
    ring_register(MIRROR, data);
    if (data !== 32'h0000_0001) fail($sformatf("MIRROR reads %08h out of reset", data));
    reg_check(CONTROL, 32'h0, 32'hFFFFFFFF, "CONTROL");
    reg_check(COMMIT, 32'h0, 32'hFFFFFFFF, "COMMIT");
    reg_check(ORBIT_CONFIG, 32'h0, 32'hFFFFFFFF, "ORBIT_CONFIG");
    reg_check(GEOMETRY, 32'h10E00780, 32'hFFFFFFFF, "GEOMETRY");
    reg_check(STATUS, 32'h0, 32'hFFFFFFFF, "STATUS");
    for (int index = 0; index < 16; index += 5)
      reg_check(ORBIT_TABLE + 16'(index), 32'h0, 32'hFFFFFFFF, "ORBIT_TABLE");
    for (int index = 0; index < 4 * H_TAPS; index++)
      reg_check(HKERNEL + 16'(index), u_video.model_read(HKERNEL + 16'(index)), 32'hFFFFFFFF,
                $sformatf("HKERNEL[%0d]", index));
    for (int index = 0; index < 16; index++)
      reg_check(VKERNEL + 16'(index), u_video.model_read(VKERNEL + 16'(index)), 32'hFFFFFFFF,
                $sformatf("VKERNEL[%0d]", index));
    reg_check(PWL, 32'h0, 32'hFFFFFFFF, "PWL[0]");
    reg_check(PWL + 16'd47, 32'h0, 32'hFFFFFFFF, "PWL[47]");
    reg_check(MAP_A_BASE, 32'h0, 32'hFFFFFFFF, "MAP_A_BASE");
    reg_check(MAP_B_BASE, 32'h0, 32'hFFFFFFFF, "MAP_B_BASE");
    reg_check(STRESS_STATUS, 32'h0, 32'hFFFFFFFF, "STRESS_STATUS");
    reg_check(LOST_COUNT, 32'h0, 32'hFFFFFFFF, "LOST_COUNT");
    strict_fetch = 1'b0;
    reg_check(16'h4006, 32'h0, 32'hFFFFFFFF, "unnamed 4006");
    if (H_TAPS < 6) reg_check(HKERNEL + 16'(4 * H_TAPS), 32'h0, 32'hFFFFFFFF, "unused HKERNEL");
    strict_fetch = 1'b1;

    phase("field masks and read-only registers");
    reg_write(CONTROL, 32'hFFFFFFFF);
    reg_check(CONTROL, 32'h3, 32'hFFFFFFFF, "CONTROL mask");
    reg_write(ORBIT_CONFIG, 32'hFFFFFFFF);
    reg_check(ORBIT_CONFIG, 32'h0000FF0F, 32'hFFFFFFFF, "ORBIT_CONFIG mask");
    reg_write(GEOMETRY, 32'hFFFFFFFF);
    reg_check(GEOMETRY, 32'h1FFF07FF, 32'hFFFFFFFF, "GEOMETRY mask");
    reg_write(ORBIT_TABLE + 16'd15, 32'hFFFFFFFF);
    reg_check(ORBIT_TABLE + 16'd15, 32'h00003F7F, 32'hFFFFFFFF, "ORBIT_TABLE mask");
    reg_write(HKERNEL, 32'hFFFFFFFF);
    reg_check(HKERNEL, 32'h0003FFFF, 32'hFFFFFFFF, "HKERNEL mask");
    reg_write(VKERNEL + 16'd15, 32'hFFFFFFFF);
    reg_check(VKERNEL + 16'd15, 32'h0003FFFF, 32'hFFFFFFFF, "VKERNEL mask");
    reg_write(PWL + 16'd47, 32'hFFFFFFFF);
    reg_check(PWL + 16'd47, 32'h0000FFFF, 32'hFFFFFFFF, "PWL mask");
    reg_write(MAP_A_BASE, 32'hFFFFFFFF);
    reg_check(MAP_A_BASE, 32'hFFFFFFF0, 32'hFFFFFFFF, "MAP_A_BASE mask");
    reg_write(STATUS, 32'hFFFFFFFF);
    reg_write(STRESS_STATUS, 32'hFFFFFFFF);
    reg_write(LOST_COUNT, 32'hFFFFFFFF);
    reg_check(STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after a write");
    reg_check(STRESS_STATUS, 32'h0, 32'hFFFFFFFF, "STRESS_STATUS after a write");
    reg_check(LOST_COUNT, 32'h0, 32'hFFFFFFFF, "LOST_COUNT after a write");
    reg_write(RING_ID, 32'h0);
    reg_write(MIRROR, 32'hFFFFFFFF);
    ring_register(RING_ID, data);
    if (data !== 32'h50534F01) fail($sformatf("RING_ID reads %08h after a write", data));
    reg_write(CONTROL, 32'h0);
    reg_write(GEOMETRY, 32'h10E00780);
    reg_write(MAP_A_BASE, 32'h0);

    phase("back-to-back load of every PWL entry");
    refusals = u_ring.refusals;
    for (int index = 0; index < 48; index++) begin
      values[index] = {16'h0, 16'(random_word())};
      reg_write(PWL + 16'(index), values[index]);
    end
    $display("  %0d refusals during the load", u_ring.refusals - refusals);
    for (int index = 0; index < 48; index++)
      reg_check(PWL + 16'(index), values[index], 32'hFFFFFFFF, $sformatf("PWL[%0d]", index));

    phase("write FIFO full");
    u_ring.wait_edges(10);
    @(negedge clk);
    clk_hold = 1'b1;
    for (int index = 0; index < 6; index++)
      u_ring.post({2'b01, ORBIT_TABLE + 16'(10 + index), 32'h0000_0100 + 32'(index)}, slots[index]);
    for (int index = 0; index < 6; index++) u_ring.await(slots[index]);
    for (int index = 0; index < 6; index++) begin
      status = u_ring.returned_flit[slots[index]][49];
      if (status != ((index < 4) ? 1 : 0))
        fail($sformatf("write %0d to a stopped core: response %0d, expected %0d", index, status,
                       (index < 4) ? 1 : 0));
      else if (index < 4)
        u_video.model_write(ORBIT_TABLE + 16'(10 + index), 32'h0000_0100 + 32'(index));
    end
    ring_register(RING_ID, data);
    if (data !== 32'h50534F01) fail("RING_ID not executed while the core clock stops");
    clk_hold = 1'b0;
    reg_write(ORBIT_TABLE + 16'd14, 32'h0000_0104);
    reg_write(ORBIT_TABLE + 16'd14, 32'h0000_0204);
    reg_write(ORBIT_TABLE + 16'd15, 32'h0000_0105);
    for (int index = 10; index < 16; index++)
      reg_check(ORBIT_TABLE + 16'(index), u_video.model_read(ORBIT_TABLE + 16'(index)), 32'hFFFFFFFF,
                $sformatf("ORBIT_TABLE[%0d] after the full FIFO", index));

    phase("fetch order and release of a held value");
    strict_fetch = 1'b0;
    reg_write(ORBIT_TABLE + 16'd3, 32'h0000_1234);
    reg_check(ORBIT_TABLE + 16'd3, 32'h0000_1234, 32'hFFFFFFFF, "read behind a write");
    reg_write(ORBIT_TABLE + 16'd4, 32'h0000_0567);
    u_ring.attempt(1'b0, ORBIT_TABLE + 16'd3, 32'h0, data, status);
    if (status != 0) fail("first read attempt executed");
    u_ring.wait_edges(40);
    u_ring.attempt(1'b0, ORBIT_TABLE + 16'd4, 32'h0, data, status);
    if (status != 0) fail("read of another address executed with a held value");
    reg_write(ORBIT_TABLE + 16'd5, 32'h0000_0011);
    u_ring.attempt(1'b0, ORBIT_TABLE + 16'd3, 32'h0, data, status);
    if (status != 0) fail("held value not released by an accepted write");
    reg_check(ORBIT_TABLE + 16'd3, 32'h0000_1234, 32'hFFFFFFFF, "read after a release");
    u_ring.attempt(1'b0, ORBIT_TABLE + 16'd4, 32'h0, data, status);
    if (status != 0) fail("first read attempt executed");
    u_ring.wait_edges(300);
    u_ring.attempt(1'b0, ORBIT_TABLE + 16'd4, 32'h0, data, status);
    if (status != 0) fail("held value not released after 256 ring_clk cycles");
    reg_check(ORBIT_TABLE + 16'd4, 32'h0000_0567, 32'hFFFFFFFF, "read after a timed release");

    phase("flits that pass unchanged");
    foreach (slots[index]) slots[index] = 0;
    u_ring.post({2'b00, 16'h1234, 32'hDEADBEEF}, slots[0]);
    u_ring.post({2'b01, 16'h3FFF, 32'h00000001}, slots[1]);
    u_ring.post({2'b00, 16'h5000, 32'h00000002}, slots[2]);
    u_ring.post({2'b11, CONTROL, 32'h00000003}, slots[3]);
    u_ring.post({2'b10, MIRROR, 32'h00000004}, slots[4]);
    for (int index = 0; index < 5; index++) begin
      u_ring.await(slots[index]);
      if (u_ring.returned_flit[slots[index]] !== u_ring.sent_flit[slots[index]])
        fail($sformatf("flit %0d changed", index));
    end
    reg_check(CONTROL, 32'h0, 32'hFFFFFFFF, "CONTROL after a passing response");
  endtask

  task automatic test_reset_core();
    int f0;
    int f1;
    int f2;
    int f3;
    int f4;
    int lost;
    int reads;
    int writes;
    int status;
    int refusals;
    longint first_edge;
    logic [31:0] data;

    phase("traffic before the reset");
    set_geometry(64, 16);
    program_pwl(0);
    program_maps(32'h0000_3000, 32'h0000_9000);
    reg_write(CONTROL, 32'h1);
    u_axi.read_latency = 500;
    wait_clk(60);
    f0 = frame(0, 0, 0, 1);
    wait_row(f0, 9, 30);
    for (int wait_count = 0; wait_count < 400 && u_axi.outstanding() == 0; wait_count++)
      @(posedge clk);
    $display("  %0d bursts open at the reset, input row %0d", u_axi.outstanding(),
             u_video.source_row);

    phase("core reset of minimum length in mid-frame");
    traffic_scratch = ORBIT_TABLE + 16'd9;
    traffic_run = 1'b1;
    u_ring.wait_edges(3);
    u_video.abort_request = 1'b1;
    refusals = u_ring.refusals;

    // Stall AR so that the reset falls on a waiting read request. The valid outputs must
    // drop with rst_n itself, ahead of the registered reset of the stress partition.
    u_axi.ar_ready_percent = 0;
    for (int wait_count = 0; wait_count < 1000 && axi_arvalid !== 1'b1; wait_count++)
      @(posedge clk);
    if (axi_arvalid !== 1'b1) fail("no read request waiting at the reset");
    $display("  arvalid %0d awvalid %0d wvalid %0d as rst_n falls", axi_arvalid, axi_awvalid,
             axi_wvalid);
    core_reset(10.0, first_edge);
    u_axi.ar_ready_percent = 100;
    wait_clk(10);
    u_ring.wait_edges(12);
    traffic_run = 1'b0;
    wait_input(f0);
    u_video.abort_request = 1'b0;
    u_ring.wait_edges(10);
    $display("  %0d ring refusals around the reset", u_ring.refusals - refusals);
    reads = u_axi.read_bursts;
    writes = u_axi.write_bursts;

    phase("clean frame after the reset");
    wear_begin();
    set_geometry(64, 16);
    program_pwl(0);
    program_maps(32'h0000_3000, 32'h0000_9000);
    reg_write(CONTROL, 32'h1);
    u_axi.read_latency = 30;
    wait_clk(60);
    if (u_axi.read_bursts != reads || u_axi.write_bursts != writes)
      fail("AXI bursts issued between the reset and the next frame");
    f1 = frame(0, 0, WEAR_HBLANK, 0);
    wait_output(f1);
    wait_merge_idle(200);
    check_wear(f1, f1, -1, 32'h0, 32'hFFFF_FFFF, lost);
    check_stress_status(3'b000, 0, "after the core reset");
    reg_check(STATUS, {8'h0, 8'(u_video.frames[f1].tag), 16'h0}, 32'h00FF010F, "STATUS");

    phase("ring requests during a long core reset");
    @(posedge clk);
    #(period_ns * 0.3);
    u_video.ignore_output = 1'b1;
    u_video.core_reset();
    rst_n = 1'b0;
    refusals = u_ring.refusals;
    u_ring.wait_edges(4);
    ring_register(MIRROR, data);
    if (data !== 32'h0) fail($sformatf("MIRROR reads %08h during core reset", data));
    ring_register(RING_ID, data);
    for (int index = 0; index < 6; index++) begin
      u_ring.attempt(1'b1, CONTROL, 32'h1, data, status);
      if (status != 0) fail("write executed during core reset");
      u_ring.attempt(1'b0, GEOMETRY, 32'h0, data, status);
      if (status != 0) fail("read executed during core reset");
    end
    fork
      reg_write(CONTROL, 32'h1);
    join_none
    u_ring.wait_edges(10);
    rst_n = 1'b1;
    release_output();
    u_ring.wait_edges(20);
    reg_check(CONTROL, 32'h1, 32'hFFFFFFFF, "CONTROL written after the reset");
    u_ring.wait_edges(20);
    ring_register(MIRROR, data);
    if (data[0] !== 1'b1) fail($sformatf("MIRROR reads %08h after the reset", data));

    phase("sof on the first accepted cycle after reset");
    u_ring.wait_edges(10);
    core_reset(10.0, first_edge);
    f2 = frame(0, 6, 0, 1);
    u_video.frames[f2].earliest = first_edge + 7;
    wait_started(f2);
    if (u_video.frames[f2].sof_edge != first_edge + 7)
      fail($sformatf("sof sampled on edge %0d after the rise", u_video.frames[f2].sof_edge - first_edge + 1));
    set_geometry(64, 8);
    wait_input(f2);
    f3 = frame(200, 0, 0, 0);
    f4 = frame(vblank_min(64), 0, 0, 1);
    wait_started(f3);
    wait_clk(100);
    reg_check(STATUS, 32'hF, 32'h0000000F, "STATUS after the cut frame");
    reg_write(STATUS_CLEAR, 32'hF);
    wait_output(f4);
    reg_check(STATUS, {8'h0, 8'(u_video.frames[f4].tag), 16'h0}, 32'h00FF010F,
              "STATUS after the frames");
  endtask

  // Drop rst_n for 10 ns, 0.2 ns after the ring edge at which the flit enters the node. The master
  // drives the flit at one edge and the node takes it at the next, 5 ns later.
  task automatic reset_after_entry(input int slot);
    while (u_ring.sent_time[slot] < 0.0) @(posedge ring_clk);
    #(u_ring.sent_time[slot] + 5.2 - $realtime);
    u_video.ignore_output = 1'b1;
    u_video.core_reset();
    rst_n = 1'b0;
    $display("  rst_n falls at %0.1f ns, flit sent at %0.1f ns", $realtime, u_ring.sent_time[slot]);
    #10.0;
    rst_n = 1'b1;
    release_output();
    u_ring.await(slot);
    $display("  flit %s returned as %s", u_ring.show(u_ring.sent_flit[slot]),
             u_ring.show(u_ring.returned_flit[slot]));
    u_ring.wait_edges(20);
  endtask

  task automatic test_reset_fall();
    int slot;
    int status;
    logic [31:0] data;

    phase("write to ORBIT_TABLE[6] as rst_n falls");
    reg_write(ORBIT_TABLE + 16'd6, 32'h0000_0102);
    u_ring.post({2'b01, ORBIT_TABLE + 16'd6, 32'h0000_0A05}, slot);
    reset_after_entry(slot);
    if (u_ring.returned_flit[slot] !== u_ring.sent_flit[slot])
      fail("write answered in the ring cycle in which rst_n fell");
    reg_check(ORBIT_TABLE + 16'd6, 32'h0, 32'hFFFFFFFF, "ORBIT_TABLE[6] after the reset");
    reg_write(ORBIT_TABLE + 16'd6, 32'h0000_0A05);
    reg_check(ORBIT_TABLE + 16'd6, 32'h0000_0A05, 32'hFFFFFFFF, "ORBIT_TABLE[6] after the retry");

    // Check first that 40 edges are enough for the fetch to be held, then repeat it with the reset.
    phase("read of a held value as rst_n falls");
    reg_write(ORBIT_TABLE + 16'd7, 32'h0000_0B06);
    u_ring.attempt(1'b0, ORBIT_TABLE + 16'd7, 32'h0, data, status);
    u_ring.wait_edges(40);
    u_ring.attempt(1'b0, ORBIT_TABLE + 16'd7, 32'h0, data, status);
    if (status != 1 || data !== 32'h0000_0B06)
      fail($sformatf("held read returned status %0d data %08h", status, data));
    u_ring.attempt(1'b0, ORBIT_TABLE + 16'd7, 32'h0, data, status);
    if (status != 0) fail("first read attempt executed");
    u_ring.wait_edges(40);
    u_ring.post({2'b00, ORBIT_TABLE + 16'd7, 32'h0}, slot);
    reset_after_entry(slot);
    if (u_ring.returned_flit[slot] !== u_ring.sent_flit[slot])
      fail("held value read in the ring cycle in which rst_n fell");
    reg_check(ORBIT_TABLE + 16'd7, 32'h0, 32'hFFFFFFFF, "ORBIT_TABLE[7] after the reset");

    phase("MIRROR read as rst_n falls");
    ring_register(MIRROR, data);
    if (data[0] !== 1'b1) fail($sformatf("MIRROR reads %08h before the reset", data));
    u_ring.post({2'b00, MIRROR, 32'h0}, slot);
    reset_after_entry(slot);
    if (u_ring.returned_flit[slot] !== {2'b10, MIRROR, 32'h0})
      fail("MIRROR not read as in reset in the ring cycle in which rst_n fell");
  endtask

  task automatic test_reset_ring();
    int f0;
    int f1;
    int lost;
    int slot;
    int status;
    logic [31:0] data;
    realtime fall_time;

    phase("configure");
    set_geometry(64, 16);
    program_pwl(0);
    program_maps(32'h0000_5000, 32'h0000_A000);
    reg_write(CONTROL, 32'h1);
    u_axi.read_latency = 30;
    wear_begin();
    wait_clk(60);

    phase("ring reset of minimum length during a frame");
    f0 = frame(0, 0, WEAR_HBLANK, 1);
    f1 = frame(vblank_min(64), 0, WEAR_HBLANK, 0);
    traffic_scratch = ORBIT_TABLE + 16'd12;
    traffic_run = 1'b1;
    wait_row(f0, 6, 10);
    @(posedge ring_clk);
    #1.3;
    traffic_pause = 1'b1;
    fall_time = $realtime;
    ring_rst_n = 1'b0;
    u_ring.wait_edges(2);
    u_ring.post({2'b00, RING_ID, 32'h0}, slot);
    #(fall_time + 25.0 - $realtime);
    ring_rst_n = 1'b1;
    u_ring.await(slot);
    if (u_ring.slot_state[slot] != 1 || u_ring.returned_flit[slot] !== {2'b10, RING_ID, 32'h50534F01})
      fail($sformatf("flit on the 4th edge after ring reset returned %s",
                     u_ring.show(u_ring.returned_flit[slot])));
    if (u_ring.due_edge[slot] != u_ring.rise_edge + 5)
      fail($sformatf("first flit after ring reset entered on edge %0d after the rise",
                     u_ring.due_edge[slot] - 2 - u_ring.rise_edge + 1));
    traffic_pause = 1'b0;
    u_ring.wait_edges(30);
    traffic_run = 1'b0;
    u_ring.wait_edges(20);
    ring_register(MIRROR, data);
    if (data[0] !== 1'b1) fail($sformatf("MIRROR reads %08h after ring reset", data));
    reg_check(CONTROL, 32'h1, 32'hFFFFFFFF, "CONTROL kept");
    reg_check(GEOMETRY, {3'b0, 13'd16, 5'b0, 11'd64}, 32'hFFFFFFFF, "GEOMETRY kept");
    reg_check(PWL + 16'd5, u_video.model_read(PWL + 16'd5), 32'hFFFFFFFF, "PWL kept");
    reg_check(MAP_A_BASE, 32'h0000_5000, 32'hFFFFFFFF, "MAP_A_BASE kept");

    phase("video and wear undisturbed");
    wait_output(f0);
    wait_output(f1);
    wait_merge_idle(200);
    check_wear(f0, f1, -1, 32'h0, 32'hFFFF_FFFF, lost);
    check_stress_status(3'b000, 0, "after the ring reset");
    reg_check(STATUS, {8'h0, 8'(u_video.frames[f1].tag), 16'h0}, 32'h00FF010F, "STATUS");

    // Scan mode bypasses the synchronizers, and the link reset must still clear both sides of
    // every crossing, so nothing fetched or queued before the reset may come back after it.
    phase("ring resets in scan mode");
    scan_mode = 1'b1;
    for (int round = 0; round < 8; round++) begin
      for (int index = 0; index <= round % 4; index++)
        reg_write(ORBIT_TABLE + 16'(2 + index), 32'h0000_0300 + 32'(16 * round + index));
      u_ring.attempt(1'b0, GEOMETRY, 32'h0, data, status);
      u_ring.wait_edges(round / 4);
      ring_reset(25.0);
      reg_check(MAP_A_BASE, 32'h0000_5000, 32'hFFFFFFFF, $sformatf("round %0d MAP_A_BASE", round));
      reg_check(ORBIT_TABLE + 16'd2, u_video.model_read(ORBIT_TABLE + 16'd2), 32'hFFFFFFFF,
                $sformatf("round %0d ORBIT_TABLE[2]", round));
      reg_check(CONTROL, 32'h1, 32'hFFFFFFFF, $sformatf("round %0d CONTROL", round));
    end
    scan_mode = 1'b0;
  endtask

  task automatic test_reset_both();
    int xs [16];
    int ys [16];
    int width;
    int height;
    int f0;
    int f2;
    int lost;
    int slot;
    int prior;
    longint stop_edge;
    logic [31:0] data;
    realtime sent;

    phase($sformatf("random start state, seed %0d", seed));
    random_state = random_state ^ (64'(seed) * 64'hD1B54A32D192ED03);
    void'(random_word());
    width = 16 * random_range(1, 6);
    height = 4 * random_range(2, 4);
    set_geometry(width, height);
    program_pwl(0);
    program_maps(32'h0000_2000, 32'h0000_C000);
    for (int index = 0; index < 4; index++) begin
      xs[index] = random_range(-40, 40);
      ys[index] = random_range(-20, 20);
    end
    program_orbit(4, xs, ys, random_range(1, 2));
    program_kernels();
    commit_now();
    reg_write(CONTROL, random_range(0, 3));
    u_axi.read_latency = random_range(20, 800);
    u_axi.ar_ready_percent = random_range(50, 100);
    u_axi.w_ready_percent = random_range(50, 100);
    wait_clk(120);
    f0 = frame(0, 0, random_range(0, 3), 0);
    void'(frame(vblank_min(width) + random_range(0, 100), 0, 0, 1));
    traffic_scratch = ORBIT_TABLE + 16'd7;
    traffic_run = 1'b1;
    wait_started(f0);
    stop_edge = u_video.now_edge() + random_range(100, 2 * height * (width + 8) + 400);
    while (u_video.now_edge() < stop_edge) @(posedge clk);
    $display("  W %0d H %0d, reset %0d cycles after the first frame start", width, height,
             stop_edge - u_video.frames[f0].sof_edge);
    u_video.abort_request = 1'b1;
    u_video.drop_queue();
    traffic_pause = 1'b1;
    #(real'(random_range(0, 941)) / 1000.0);
    both_reset();
    traffic_run = 1'b0;
    traffic_pause = 1'b0;
    u_ring.wait_edges(12);
    while (u_video.driving) @(posedge clk);
    u_video.abort_request = 1'b0;
    wait_clk(2000);
    u_axi.ar_ready_percent = 100;
    u_axi.w_ready_percent = 100;

    phase("registers after both resets");
    strict_fetch = 1'b1;
    ring_register(RING_ID, data);
    if (data !== 32'h50534F01) fail($sformatf("RING_ID reads %08h", data));
    u_ring.wait_edges(20);
    ring_register(MIRROR, data);
    if (data !== 32'h0000_0001) fail($sformatf("MIRROR reads %08h after both resets", data));
    reg_check(CONTROL, 32'h0, 32'hFFFFFFFF, "CONTROL");
    reg_check(COMMIT, 32'h0, 32'hFFFFFFFF, "COMMIT");
    reg_check(ORBIT_CONFIG, 32'h0, 32'hFFFFFFFF, "ORBIT_CONFIG");
    reg_check(GEOMETRY, 32'h10E00780, 32'hFFFFFFFF, "GEOMETRY");
    reg_check(STATUS, 32'h0, 32'hFFFFFFFF, "STATUS");
    for (int index = 0; index < 4; index++)
      reg_check(ORBIT_TABLE + 16'(index), 32'h0, 32'hFFFFFFFF, "ORBIT_TABLE");
    reg_check(ORBIT_TABLE + 16'd7, 32'h0, 32'hFFFFFFFF, "ORBIT_TABLE[7]");
    for (int index = 0; index < 4 * H_TAPS; index++)
      reg_check(HKERNEL + 16'(index), u_video.model_read(HKERNEL + 16'(index)), 32'hFFFFFFFF,
                $sformatf("HKERNEL[%0d]", index));
    reg_check(PWL + 16'd9, 32'h0, 32'hFFFFFFFF, "PWL[9]");
    reg_check(MAP_A_BASE, 32'h0, 32'hFFFFFFFF, "MAP_A_BASE");
    reg_check(STRESS_STATUS, 32'h0, 32'hFFFFFFFF, "STRESS_STATUS");
    reg_check(LOST_COUNT, 32'h0, 32'hFFFFFFFF, "LOST_COUNT");
    strict_fetch = 1'b0;

    phase("clean frame");
    wear_begin();
    set_geometry(32, 8);
    program_pwl(0);
    program_maps(32'h0000_2000, 32'h0000_C000);
    reg_write(CONTROL, 32'h1);
    u_axi.read_latency = 30;
    wait_clk(60);
    f2 = frame(0, 0, WEAR_HBLANK, 0);
    wait_output(f2);
    wait_merge_idle(200);
    check_wear(f2, f2, -1, 32'h0, 32'hFFFF_FFFF, lost);
    check_stress_status(3'b000, 0, "after both resets");

    phase("both resets swept across a ring-to-core write");
    for (int offset = 0; offset < 28; offset++) begin
      prior = (offset % 2 == 0) ? 3 : 7;
      for (int index = 0; index < prior; index++)
        raw_write(ORBIT_TABLE + 16'(1 + index % 3), 32'h0000_0010 + 32'(index));
      u_ring.post({2'b01, ORBIT_TABLE + 16'd5, 32'h0000_0100 + 32'(offset)}, slot);
      while (u_ring.sent_time[slot] < 0.0) #0.05;
      sent = u_ring.sent_time[slot];
      #(sent + 0.1 + real'(offset) * period_ns - $realtime);
      both_reset();
      u_ring.await(slot);
      u_ring.wait_edges(10);
      raw_write(ORBIT_TABLE + 16'd6, 32'h0000_0200 + 32'(offset));
      for (int index = 1; index <= 6; index++) begin
        raw_read(ORBIT_TABLE + 16'(index), data);
        if (index == 6 && data !== 32'h0000_0200 + 32'(offset))
          fail($sformatf("offset %0d: ORBIT_TABLE[6] reads %08h after its write", offset, data));
        if (index != 4 && index != 6 && data !== 32'h0)
          fail($sformatf("offset %0d (%0d prior writes, target %s): ORBIT_TABLE[%0d] reads %08h after both resets",
                         offset, prior, (u_ring.slot_state[slot] == 1) ? "answered" : "dropped",
                         index, data));
      end
    end
    u_ring.wait_edges(20);
    ring_register(MIRROR, data);
    if (data[0] !== 1'b1) fail($sformatf("MIRROR reads %08h at the end", data));
  endtask

  task automatic test_reset_blank();
    int xs [16];
    int ys [16];
    int f0;
    int f1;
    int f2;
    int lost;
    longint first_edge;

    phase("frame before the reset");
    set_geometry(64, 8);
    program_pwl(0);
    program_maps(32'h0000_1000, 32'h0000_3000);
    reg_write(CONTROL, 32'h1);
    u_axi.read_latency = 300;
    wait_clk(60);
    f0 = frame(0, 0, WEAR_HBLANK, 1);
    wait_output(f0);
    while (u_video.now_edge() < u_video.frames[f0].eol_edge + 3 * 72 + 70) @(posedge clk);

    phase("core reset of minimum length in vertical blanking");
    $display("  %0d bursts open at the reset", u_axi.outstanding());
    core_reset(10.0, first_edge);

    // The 5th edge after the rise is still inside the reset pipeline, so a sof on it must
    // reach neither the sequencer nor a partition.
    u_video.stray_edge = first_edge + 4;
    u_ring.wait_edges(12);
    wear_begin();

    phase("frame after the reset, correct from its first line");
    u_axi.read_latency = 30;
    set_geometry(64, 8);
    program_pwl(0);
    program_maps(32'h0000_1000, 32'h0000_3000);
    reg_write(CONTROL, 32'h1);
    xs[0] = -27;
    ys[0] = 11;
    program_orbit(1, xs, ys, 1);
    program_kernels();
    commit_now();
    reg_check(COMMIT, 32'h0, 32'h1, "COMMIT before the first frame");
    wait_clk(120);
    f1 = frame(0, 0, WEAR_HBLANK, 0);
    f2 = frame(vblank_min(64), 0, WEAR_HBLANK, 1);
    wait_output(f2);
    wait_merge_idle(200);
    check_wear(f1, f2, -1, 32'h0, 32'hFFFF_FFFF, lost);
    check_stress_status(3'b000, 0, "after the reset in blanking");
    reg_check(STATUS, {8'h0, 8'(u_video.frames[f2].tag), 16'h0}, 32'h00FF010F, "STATUS");
  endtask

  // Cut the last block row of a W = 32, H = 8 frame at one pixel of its output. With dy = +1,
  // output rows 5 to 7 leave in the flush and row 4 ends after the last eol, so an early frame
  // can reach every row of block row 1.
  localparam int CUT_WIDTH = 32;
  localparam int CUT_HEIGHT = 8;

  // edges from the last eol to pixel (row, column) of stream 0 in the reference frame
  function automatic longint cut_offset(input int reference, input int row, input int column);
    return u_video.out_row_edge[reference][0][row] - u_video.frames[reference].eol_edge + column;
  endfunction

  task automatic test_cut_rows();
    int xs [16];
    int ys [16];
    string names [11];
    int rows [11];
    int columns [11];
    int reference;
    int cut;
    int restart;
    int lost;
    int errors_before;
    int first_row;
    int first_column;
    int segment;
    int bursts;
    int unchanged;
    int failed_cases;
    longint latency;
    longint gap;
    logic expect_merge;
    string expected_merge;
    logic [31:0] row_low;
    logic [31:0] row_high;

    // list the cuts by the first pixel of stream 0 that must not leave
    names[0] = "row 2 near its middle";
    rows[0] = 6;
    columns[0] = 16;
    names[1] = "row 0 after 16 pixels";
    rows[1] = 4;
    columns[1] = 16;
    names[2] = "row 1 after 16 pixels";
    rows[2] = 5;
    columns[2] = 16;
    names[3] = "row 2 complete, row 3 not begun";
    rows[3] = 7;
    columns[3] = 0;
    names[4] = "row 3 after 1 pixel";
    rows[4] = 7;
    columns[4] = 1;
    names[5] = "row 3 after 2 pixels";
    rows[5] = 7;
    columns[5] = 2;
    names[6] = "row 3 after 3 pixels";
    rows[6] = 7;
    columns[6] = 3;
    names[7] = "row 3 after 1 group";
    rows[7] = 7;
    columns[7] = 4;
    names[8] = "row 3 after 1 group and 2 pixels";
    rows[8] = 7;
    columns[8] = 6;
    names[9] = "row 3 after 5 groups";
    rows[9] = 7;
    columns[9] = 20;
    names[10] = "row 3 after 7 groups and 3 pixels";
    rows[10] = 7;
    columns[10] = 31;

    phase("configure dy = +1 at W = 32, H = 8");
    set_geometry(CUT_WIDTH, CUT_HEIGHT);
    program_pwl(0);
    program_maps(32'h0000_4000, 32'h0000_6000);
    reg_write(CONTROL, 32'h1);
    xs[0] = 7;
    ys[0] = 16;
    program_orbit(1, xs, ys, 1);
    program_kernels();
    commit_now();
    reg_check(COMMIT, 32'h0, 32'h1, "COMMIT before the first frame");
    u_axi.read_latency = 60;
    segment = 16 * ((CUT_WIDTH + 7) / 8);
    wait_clk(120);

    phase("reference frame for the output timing of the flush");
    wear_begin();
    reference = frame(0, 0, WEAR_HBLANK, 1);
    wait_output(reference);
    wait_merge_idle(200);
    check_wear(reference, reference, -1, 32'h0, 32'hFFFF_FFFF, lost);
    check_stress_status(3'b000, 0, "reference");
    $display("  rows 4 to 7 of stream 0 start %0d, %0d, %0d and %0d edges after the last eol",
             cut_offset(reference, 4, 0), cut_offset(reference, 5, 0), cut_offset(reference, 6, 0),
             cut_offset(reference, 7, 0));

    // Take the delay from a sof to the first pixel that it stops from the first cut, which
    // aims mid-row so that it cannot fall between two rows.
    latency = 0;
    failed_cases = 0;
    for (int index = 0; index < 11; index++) begin
      phase($sformatf("early frame cuts block row 1 in %s", names[index]));
      errors_before = errors + u_video.errors + u_axi.errors;
      gap = cut_offset(reference, rows[index], columns[index]) - latency;
      if (gap < 1) begin
        fail($sformatf("bench setup: %s needs a sof %0d edges after the last eol", names[index], gap));
        continue;
      end
      wear_begin();
      cut = frame(vblank_min(CUT_WIDTH), 0, WEAR_HBLANK, index % 2);
      restart = frame(int'(gap), 0, 0, (index + 1) % 2);
      wait_started(cut);

      // Disable wear in the early frame, so that only the cut decides what block row 1 merges.
      reg_write(CONTROL, 32'h0);
      wait_output(restart);
      first_row = u_video.left_count[cut][0] / CUT_WIDTH;
      first_column = u_video.left_count[cut][0] % CUT_WIDTH;
      $display("  sof %0d edges after the last eol, stream 0 stops before row %0d column %0d",
               u_video.frames[restart].sof_edge - u_video.frames[cut].eol_edge, first_row,
               first_column);
      if (index == 0) begin
        if (first_column == 0 || first_row >= CUT_HEIGHT) begin
          fail($sformatf("bench setup: the first cut stops before row %0d column %0d, not inside a row",
                         first_row, first_column));
          return;
        end
        latency = cut_offset(reference, first_row, first_column) -
                  (u_video.frames[restart].sof_edge - u_video.frames[cut].eol_edge);
        $display("  a sof stops the pixel that would leave %0d edges after it", latency);
      end
      for (int k = 0; k < 4; k++) begin
        if (u_video.left_count[cut][k] != u_video.left_count[cut][0])
          fail($sformatf("bench setup: stream %0d left %0d pixels of frame %0d, stream 0 %0d", k,
                         u_video.left_count[cut][k], cut, u_video.left_count[cut][0]));
      end

      // The first cut is aimed before the delay is known, so only its row must match.
      if (first_row != rows[index] || (index > 0 && first_column != columns[index]))
        fail($sformatf("bench setup: frame %0d stops before row %0d column %0d, aimed at row %0d column %0d",
                       cut, first_row, first_column, rows[index], columns[index]));
      reg_write(CONTROL, 32'h1);

      // check the wear map against the frame's reference
      wait_merge_idle(200);
      check_wear(cut, cut, -1, 32'h0, 32'hFFFF_FFFF, lost);
      check_stress_status(3'b000, 0, names[index]);

      // count the read bursts of block row 1, which only a cut in row 3 merges
      expect_merge = first_row == CUT_HEIGHT - 1 && first_column > 0;
      if (!expect_merge) expected_merge = "no merge";
      else if (first_column < 4) expected_merge = "a merge of rows 0 to 2";
      else expected_merge = "a merge of rows 0 to 2 and the whole groups of row 3";
      row_low = u_video.frames[cut].base + 4 * segment;
      row_high = row_low + 4 * segment;
      bursts = 0;
      foreach (u_axi.read_log_address[burst])
        if (u_axi.read_log_address[burst] >= row_low && u_axi.read_log_address[burst] < row_high)
          bursts++;
      unchanged = 0;
      for (logic [31:0] address = row_low; address < row_high; address += 8)
        if (u_axi.entry(address) === (snapshot.exists(address >> 3) ? snapshot[address >> 3] : 64'h0))
          unchanged++;
      $display("  block row 1 read in %0d bursts, %0d of its %0d entries as before the frame, %s expected",
               bursts, unchanged, 4 * segment / 8, expected_merge);
      if (expect_merge && bursts == 0)
        fail($sformatf("%s: block row 1 of frame %0d dropped without a merge, expected %s",
                       names[index], cut, expected_merge));
      if (!expect_merge && bursts > 0)
        fail($sformatf("%s: block row 1 of frame %0d read in %0d bursts, expected %s",
                       names[index], cut, bursts, expected_merge));

      // clear the flags, so that each cut is judged alone
      reg_write(STRESS_CLEAR, 32'hF);
      reg_write(STATUS_CLEAR, 32'hF);
      if (errors + u_video.errors + u_axi.errors != errors_before) begin
        failed_cases++;
        $display("  case %0d (%s): fail", index, names[index]);
      end else begin
        $display("  case %0d (%s): pass", index, names[index]);
      end
      wait_clk(60);
    end
    $display("  %0d of 11 cuts disagree with the specification", failed_cases);
  endtask

  // Full width at the no-loss bound. Every write response returns 2,000 cycles after its last W
  // beat, so that a whole block row of write bursts is open at once. Map B is 0xB10 bytes into a
  // 4 KB page, so that most lane segments are split at a 4 KB boundary.
  task automatic test_wear_bound();
    int f [3];
    int lost;

    phase("configure W = 1920, H = 16, map A on a 4 KB boundary");
    set_geometry(1920, 16);
    program_pwl(0);
    program_maps(32'h0010_0000, 32'h0040_0B10);
    reg_write(CONTROL, 32'h1);
    u_axi.read_latency = 1600;
    u_axi.b_delay = 2000;
    wear_begin();
    wait_clk(120);

    phase("two frames on map A with lines back to back, read data and write responses at their bounds");
    f[0] = frame(0, 0, 0, 1);
    f[1] = frame(vblank_min(1920), 0, 0, 0);
    wait_started(f[1]);
    wait_clk(60);
    reg_write(CONTROL, 32'h3);
    wait_output(f[1]);
    $display("  at most %0d write bursts outstanding", u_axi.write_peak);
    u_axi.write_peak = 0;

    phase("a third frame on map B, with 4 KB splits");
    f[2] = frame(vblank_min(1920), 0, 0, 1);
    wait_output(f[2]);
    wait_merge_idle(400);
    $display("  at most %0d write bursts outstanding, worst read latency %0d cycles", u_axi.write_peak,
             u_axi.worst_latency);
    check_wear(f[0], f[2], -1, 32'h0, 32'hFFFF_FFFF, lost);
    check_stress_status(3'b000, 0, "at the bound");
    u_axi.b_delay = 2;
  endtask

  // At W = 20 a lane segment is 3 beats. With map A at 0x10000F50, lane 3's segment of block
  // row 0 at 0x10000FE0 is split at the 4 KB boundary into bursts of 2 beats and 1 beat.
  task automatic test_split_response();
    int f [3];
    int lost;
    logic [31:0] base;

    phase("configure W = 20, H = 8, lane 3 of block row 0 split at 4 KB");
    base = 32'h1000_0F50;
    set_geometry(20, 8);
    program_pwl(0);
    program_maps(base, 32'h2000_0000);
    reg_write(CONTROL, 32'h1);
    u_axi.read_latency = 20;
    u_axi.b_delay = 1;

    // Delay the response of lane 2's burst in block row 0 to 10 cycles, so that it and the
    // responses of lane 3's two bursts return on consecutive cycles.
    u_axi.slow_low = base + 2 * 48;
    u_axi.slow_high = base + 3 * 48;
    u_axi.slow_response = 9;
    wear_begin();
    wait_clk(120);

    phase("three frames with a 300-cycle line period");
    f[0] = frame(0, 0, 272, 1);
    f[1] = frame(vblank_min(20), 0, 272, 0);
    f[2] = frame(vblank_min(20), 0, 272, 1);
    wait_output(f[2]);
    wait_merge_idle(200);
    $display("  at most %0d write responses on consecutive cycles", u_axi.longest_run);
    if (u_axi.longest_run < 3) fail("bench setup: no three write responses on consecutive cycles");
    check_wear(f[0], f[2], -1, 32'h0, 32'hFFFF_FFFF, lost);
    check_stress_status(3'b000, 0, "after split bursts");
    u_axi.slow_low = '0;
    u_axi.slow_high = '0;
    u_axi.slow_response = 0;
    u_axi.b_delay = 2;
  endtask

  // Compare the map with the snapshot plus the frames first to last when the merge falls behind
  // by block rows. Each entry must hold the sums of some of the frames, and the entries of the
  // last frame's last block row must hold its own. Returns the blocks left out.
  function automatic int compare_row_queue(input int first, input int last);
    logic [35:0] sums [8][int unsigned];
    logic [63:0] value;
    logic [63:0] seen;
    logic [31:0] live_low;
    int count;
    int best;
    int taken;
    int lost;
    int mismatches;
    int missed;
    count = last - first + 1;
    for (int f = first; f <= last; f++) begin
      u_video.frame_wear(f);
      sums[f - first] = u_video.wear_sum;
    end
    live_low = u_video.frames[last].base +
               (u_video.frames[last].height / 4 - 1) * 64 * ((u_video.frames[last].width + 7) / 8);
    lost = 0;
    mismatches = 0;
    missed = 0;
    foreach (sums[0][entry]) begin
      seen = u_axi.entry(entry << 3);
      best = -1;
      for (int mask = 0; mask < (1 << count); mask++) begin
        value = snapshot.exists(entry) ? snapshot[entry] : 64'h0;
        taken = 0;
        for (int index = 0; index < count; index++) begin
          if (mask[index]) begin
            value = u_video.u_ref.merge(value, int'(sums[index][entry][11:0]),
                                        int'(sums[index][entry][23:12]),
                                        int'(sums[index][entry][35:24]));
            taken++;
          end
        end
        if (value === seen && (best < 0 || taken > $countones(best))) best = mask;
      end
      if (best < 0) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("wear entry %08h is %016h, the sum of no set of frames %0d to %0d",
                         entry << 3, seen, first, last));
        continue;
      end
      lost += count - $countones(best);
      if ((entry << 3) >= live_low && !best[count - 1]) begin
        missed++;
        if (missed <= 8)
          fail($sformatf("wear entry %08h of the last block row lacks frame %0d", entry << 3, last));
      end
    end
    $display("  wear: %0d entries, %0d blocks lost, %0d mismatches, %0d of the last block row missed",
             sums[0].size(), lost, mismatches, missed);
    return lost;
  endfunction

  // Six frames at W = 16, H = 8, lines back to back and minimum vertical blanking, with read data
  // 150 cycles after AR in frames 0 and 1, 250 in frames 2 and 3 and 400 in frames 4 and 5. The
  // merge falls behind by block rows, and the last frame's last block row must still be merged.
  task automatic test_row_queue();
    int f [6];
    int lost;

    phase("configure W = 16, H = 8");
    set_geometry(16, 8);
    program_pwl(0);
    program_maps(32'h0000_4000, 32'h0000_8000);
    reg_write(CONTROL, 32'h1);
    u_axi.read_latency = 150;
    u_axi.b_delay = 2;
    u_axi.b_delay_spread = 8;
    wear_begin();
    wait_clk(120);

    phase("six frames with read data 150, then 250, then 400 cycles after AR");
    f[0] = frame(0, 0, 0, 1);
    for (int index = 1; index < 6; index++) f[index] = frame(vblank_min(16), 0, 0, index % 2);
    wait_started(f[2]);
    u_axi.read_latency = 250;
    wait_started(f[4]);
    u_axi.read_latency = 400;
    wait_output(f[5]);
    wait_merge_idle(200);
    $display("  %0d of 12 block rows read", u_axi.read_bursts / 4);
    if (u_axi.read_bursts > 4 * 10) fail("bench setup: the merge did not fall behind by block rows");
    lost = compare_row_queue(f[0], f[5]);
    check_stress_status((lost > 0) ? 3'b001 : 3'b000, lost, "behind by block rows");
    u_axi.b_delay_spread = 0;
  endtask

  // Frame next starts early and gives no output. Map A must show idle soon after the later of the
  // last write response and the start of frame next.
  task automatic await_idle_after_cut(input int next, input string where);
    longint ready;
    longint seen;
    logic [31:0] data;
    wait_input(next);
    u_video.frames[next].cut = 1'b1;
    u_video.frames[next].cut_edge = u_video.now_edge();
    while (u_axi.outstanding() > 0) @(posedge clk);
    ready = (u_axi.response_edge > u_video.frames[next].sof_edge) ? u_axi.response_edge :
            u_video.frames[next].sof_edge;
    $display("  last write response %0d cycles after the sof of frame %0d",
             u_axi.response_edge - u_video.frames[next].sof_edge, next);
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(STRESS_STATUS, data);
      if (data[3] == 1'b0) break;
      if (u_video.now_edge() - ready > 20000) break;
      u_ring.wait_edges(10);
    end
    seen = u_video.now_edge();
    if (data[3] !== 1'b0)
      fail($sformatf("%s: map A busy %0d cycles after the last write response and the sof (%08h)",
                     where, seen - ready, data));
    else
      $display("  map A idle seen %0d cycles after the last write response and the sof", seen - ready);
    if (data[3] == 1'b0 && seen - ready > 2000)
      fail($sformatf("%s: map A idle only %0d cycles after the last write response and the sof",
                     where, seen - ready));
    u_ring.wait_edges(20);
    ring_register(MIRROR, data);
    if (data[9:8] !== 2'b00) fail($sformatf("%s: MIRROR reads %08h", where, data));
  endtask

  // W = 16, H = 16 and 300-cycle lines. A frame cut after block row 1, and then one cut in row 3 of
  // block row 2, each by an early frame of one row that gives no output.
  task automatic test_cut_idle();
    int f [4];
    int lost;
    int rows_left;
    int columns_left;
    logic [31:0] data;

    phase("configure W = 16, H = 16, map A");
    set_geometry(16, 16);
    program_pwl(0);
    program_maps(32'h0000_7000, 32'h0000_9000);
    reg_write(CONTROL, 32'h1);
    u_axi.read_latency = 40;
    wear_begin();
    wait_clk(120);

    phase("frame of 10 rows, then an early frame of one row, then no video");
    f[0] = frame(0, 10, 276, 1);
    f[1] = frame(276, 1, 276, 0);
    wait_row(f[0], 5, 0);
    reg_read(STRESS_STATUS, data);
    if (data[3] !== 1'b1) fail($sformatf("map A idle during a frame that uses it (%08h)", data));
    await_idle_after_cut(f[1], "cut after block row 1");
    check_wear(f[0], f[0], -1, 32'h0, 32'hFFFF_FFFF, lost);
    check_stress_status(3'b000, 0, "cut after block row 1");

    phase("frame cut in row 3 of block row 2, then an early frame of one row");
    wear_begin();
    f[2] = frame(276, 14, 276, 0);
    f[3] = frame(20, 1, 276, 1);
    wait_input(f[3]);
    rows_left = u_video.left_count[f[2]][0] / 16;
    columns_left = u_video.left_count[f[2]][0] % 16;
    $display("  frame %0d cut after %0d rows and %0d pixels", f[2], rows_left, columns_left);
    if (rows_left != 11 || columns_left < 4)
      fail($sformatf("bench setup: frame %0d cut after %0d rows and %0d pixels, not in a whole group of row 11",
                     f[2], rows_left, columns_left));
    await_idle_after_cut(f[3], "cut in row 3");
    check_wear(f[2], f[2], -1, 32'h0, 32'hFFFF_FFFF, lost);
    check_stress_status(3'b000, 0, "cut in row 3");
    reg_write(STATUS_CLEAR, 32'hF);
  endtask

  // STRESS_STATUS[15:8] after frames first to last, where a frame with wear enabled completes its
  // merge unless it was cut before the first four pixels of row 3 of its last block row
  function automatic int merge_tag_after(input int first, input int last, input int previous);
    int tag;
    tag = previous;
    for (int f = first; f <= last; f++) begin
      int row3_start;
      if (!u_video.frames[f].wear_enable) continue;
      if (u_video.frames[f].cut && !u_video.frames[f].early_cut) continue;
      row3_start = (u_video.frames[f].height - 1) * u_video.frames[f].width;
      if (u_video.frames[f].cut && u_video.left_count[f][0] < row3_start + 4) continue;
      tag = u_video.frames[f].tag;
    end
    return tag;
  endfunction

  // The geometry of cut_rows, with cuts before, inside and after the first group of row 7. Where the
  // last pixel to leave ends that group, stress sums it in the last cycle before it acts on the cut,
  // and the frame's merge must still complete and set the merge tag.
  task automatic test_cut_depth();
    int xs [16];
    int ys [16];
    string names [5];
    int rows [5];
    int columns [5];
    int reference;
    int cut;
    int restart;
    int lost;
    int merged_tag;
    int first_row;
    int first_column;
    longint latency;
    longint gap;

    // aim each cut at the first pixel of stream 0 that must not leave
    names[0] = "row 2 near its middle";
    rows[0] = 6;
    columns[0] = 16;
    names[1] = "row 3 after exactly 1 group";
    rows[1] = 7;
    columns[1] = 4;
    names[2] = "row 2 complete, row 3 not begun";
    rows[2] = 7;
    columns[2] = 0;
    names[3] = "row 3 after 2 groups";
    rows[3] = 7;
    columns[3] = 8;
    names[4] = "row 3 after 1 pixel";
    rows[4] = 7;
    columns[4] = 1;

    phase("configure dy = +1 at W = 32, H = 8");
    set_geometry(CUT_WIDTH, CUT_HEIGHT);
    program_pwl(0);
    program_maps(32'h0000_4000, 32'h0000_6000);
    reg_write(CONTROL, 32'h1);
    xs[0] = -11;
    ys[0] = 16;
    program_orbit(1, xs, ys, 1);
    program_kernels();
    commit_now();
    reg_check(COMMIT, 32'h0, 32'h1, "COMMIT before the first frame");
    u_axi.read_latency = 60;
    wait_clk(120);

    phase("reference frame for the output timing of the flush");
    wear_begin();
    reference = frame(0, 0, WEAR_HBLANK, 1);
    wait_output(reference);
    wait_merge_idle(200);
    check_wear(reference, reference, -1, 32'h0, 32'hFFFF_FFFF, lost);
    check_stress_status(3'b000, 0, "reference");
    merged_tag = merge_tag_after(reference, reference, 0);
    reg_check(STRESS_STATUS, {16'h0, 8'(merged_tag), 8'h0}, 32'h0000FF00,
              "reference STRESS_STATUS merge tag");

    // Measure how far ahead a sof stops the output on the first cut, whose aim lies mid-row so
    // that it cannot land between two rows.
    latency = 0;
    for (int index = 0; index < 5; index++) begin
      phase($sformatf("early frame cuts block row 1 in %s", names[index]));
      gap = cut_offset(reference, rows[index], columns[index]) - latency;
      if (gap < 1) begin
        fail($sformatf("bench setup: %s needs a sof %0d edges after the last eol", names[index], gap));
        continue;
      end
      wear_begin();
      cut = frame(vblank_min(CUT_WIDTH), 0, WEAR_HBLANK, index % 2);
      restart = frame(int'(gap), 0, 0, (index + 1) % 2);
      wait_started(cut);

      // disable wear in the early frame, so that only the cut frame can move the merge tag
      reg_write(CONTROL, 32'h0);
      wait_output(restart);
      first_row = u_video.left_count[cut][0] / CUT_WIDTH;
      first_column = u_video.left_count[cut][0] % CUT_WIDTH;
      $display("  sof %0d edges after the last eol, stream 0 stops before row %0d column %0d",
               u_video.frames[restart].sof_edge - u_video.frames[cut].eol_edge, first_row,
               first_column);
      if (index == 0) begin
        if (first_column == 0 || first_row >= CUT_HEIGHT) begin
          fail($sformatf("bench setup: the first cut stops before row %0d column %0d, not inside a row",
                         first_row, first_column));
          return;
        end
        latency = cut_offset(reference, first_row, first_column) -
                  (u_video.frames[restart].sof_edge - u_video.frames[cut].eol_edge);
        $display("  a sof stops the pixel that would leave %0d edges after it", latency);
      end
      for (int k = 0; k < 4; k++) begin
        if (u_video.left_count[cut][k] != u_video.left_count[cut][0])
          fail($sformatf("bench setup: stream %0d left %0d pixels of frame %0d, stream 0 %0d", k,
                         u_video.left_count[cut][k], cut, u_video.left_count[cut][0]));
      end
      if (first_row != rows[index] || (index > 0 && first_column != columns[index]))
        fail($sformatf("bench setup: frame %0d stops before row %0d column %0d, aimed at row %0d column %0d",
                       cut, first_row, first_column, rows[index], columns[index]));
      reg_write(CONTROL, 32'h1);

      // check the wear map, the flags and the merge tag
      wait_merge_idle(200);
      check_wear(cut, cut, -1, 32'h0, 32'hFFFF_FFFF, lost);
      check_stress_status(3'b000, 0, names[index]);
      merged_tag = merge_tag_after(cut, restart, merged_tag);
      $display("  merge tag %0d expected, frame %0d has tag %0d", merged_tag, cut,
               u_video.frames[cut].tag);
      reg_check(STRESS_STATUS, {16'h0, 8'(merged_tag), 8'h0}, 32'h0000FF00,
                $sformatf("%s: STRESS_STATUS merge tag", names[index]));
      reg_write(STATUS_CLEAR, 32'hF);
      wait_clk(60);
    end
  endtask

  // note the address and edge of each write response
  logic [31:0] written_address [$];
  logic [31:0] answered_address [$];
  longint      answered_edge [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      written_address.delete();
    end else begin
      if (axi_bvalid && axi_bready && written_address.size() > 0) begin
        answered_address.push_back(written_address.pop_front());
        answered_edge.push_back(u_video.now_edge());
      end
      if (axi_awvalid && axi_awready) written_address.push_back(axi_awaddr);
    end
  end

  // W = 20, H = 16 and 300-cycle lines. With map A at 0x10000DD0, lane 3's segment of block row 2
  // at 0x10000FE0 is split at the 4 KB boundary into bursts of 2 beats and 1 beat. The frame is cut
  // in row 3 of block row 2 by an early frame without wear, and lane 2's response in that row is
  // held back, so that it and both responses of lane 3 return on consecutive cycles and the last of
  // them ends the row. The idle probe judges the map's idle edge.
  task automatic test_split_idle();
    int f [2];
    int lost;
    int rows_left;
    int columns_left;
    int first;
    int count;
    int last;
    longint sof;
    logic [31:0] base;
    logic [31:0] row_low;
    logic [31:0] row_high;
    logic [31:0] split_low;

    phase("configure W = 20, H = 16, lane 3 of block row 2 split at 4 KB");
    base = 32'h1000_0DD0;
    row_low = base + 2 * 4 * 48;
    row_high = row_low + 4 * 48;
    split_low = row_low + 3 * 48;
    set_geometry(20, 16);
    program_pwl(0);
    program_maps(base, 32'h2000_0000);
    reg_write(CONTROL, 32'h1);
    u_axi.read_latency = 40;
    u_axi.b_delay = 1;

    // hold back lane 2's response in block row 2 by 9 cycles
    u_axi.slow_low = row_low + 2 * 48;
    u_axi.slow_high = split_low;
    u_axi.slow_response = 9;
    wear_begin();
    wait_clk(120);

    phase("frame of 14 rows, then an early frame of one row without wear");
    f[0] = frame(0, 14, 272, 1);
    f[1] = frame(20, 1, 272, 0);
    wait_started(f[0]);
    reg_write(CONTROL, 32'h0);
    wait_input(f[1]);
    rows_left = u_video.left_count[f[0]][0] / 20;
    columns_left = u_video.left_count[f[0]][0] % 20;
    $display("  frame %0d cut after %0d rows and %0d pixels", f[0], rows_left, columns_left);
    if (rows_left != 11 || columns_left < 4)
      fail($sformatf("bench setup: frame %0d cut after %0d rows and %0d pixels, not in a whole group of row 11",
                     f[0], rows_left, columns_left));
    await_idle_after_cut(f[1], "split in the cut row");
    check_wear(f[0], f[0], -1, 32'h0, 32'hFFFF_FFFF, lost);
    check_stress_status(3'b000, 0, "split in the cut row");

    // check that the last three responses of block row 2 came as intended
    first = -1;
    count = 0;
    foreach (answered_address[index]) begin
      if (answered_address[index] >= row_low && answered_address[index] < row_high) begin
        if (first < 0) first = index;
        count++;
      end
    end
    sof = u_video.frames[f[1]].sof_edge;
    if (count != 5) begin
      fail($sformatf("bench setup: block row 2 answered by %0d write responses, expected 5", count));
    end else begin
      last = first + 4;
      $display("  block row 2 answered in cycles %0d, %0d, %0d, %0d and %0d of the early frame",
               answered_edge[first] - sof, answered_edge[first + 1] - sof, answered_edge[first + 2] - sof,
               answered_edge[first + 3] - sof, answered_edge[last] - sof);
      if (answered_address[last - 1] != split_low || answered_address[last] != split_low + 32)
        fail($sformatf("bench setup: the last two responses of block row 2 are for %08h and %08h, not lane 3's bursts at %08h and %08h",
                       answered_address[last - 1], answered_address[last], split_low, split_low + 32));
      if (answered_edge[last - 1] != answered_edge[last - 2] + 1 ||
          answered_edge[last] != answered_edge[last - 1] + 1)
        fail("bench setup: the last three responses of block row 2 are not on consecutive cycles");
      if (answered_edge[last] - sof < 7)
        fail("bench setup: the last response comes before cycle 7 of the early frame, where cycle 13 sets the bound");
    end
    reg_write(STATUS_CLEAR, 32'hF);
    u_axi.slow_low = '0;
    u_axi.slow_high = '0;
    u_axi.slow_response = 0;
    u_axi.b_delay = 2;
  endtask

  logic [31:0] model_parameters [8];
  logic [47:0] model_writes [512];
  logic [95:0] model_wear [4096];

  function automatic logic terminated_writes();
    foreach (model_writes[index]) begin
      if (model_writes[index] === '1) return 1'b0;
      if (model_writes[index] == '0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic terminated_wear();
    foreach (model_wear[index]) begin
      if (model_wear[index] === '1) return 1'b0;
      if (model_wear[index] == '0) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic test_model();
    int width;
    int height;
    int count;
    int hblank;
    int vblank;
    int f;
    int mismatches;
    logic [31:0] address;
    logic [63:0] seen;

    phase("read the model vectors");
    // a file that is missing leaves its array at the fill value
    foreach (model_parameters[index]) model_parameters[index] = '1;
    $readmemh("tests/cases/model/params.hex", model_parameters);
    if (model_parameters[4] === '1) begin
      fail("tests/cases/model/params.hex missing or short");
      return;
    end
    width = int'(model_parameters[0]);
    height = int'(model_parameters[1]);
    count = int'(model_parameters[2]);
    hblank = int'(model_parameters[3]);
    vblank = int'(model_parameters[4]);
    $display("  W %0d H %0d, %0d frames, hblank %0d, vblank %0d", width, height, count, hblank,
             vblank);
    if (width < 16 || width > 1920 || height < 8 || count < 1 ||
        count * height * (width + 8) > u_video.VECTORS || count > 32) begin
      fail("model parameters out of the bench's range");
      return;
    end
    for (int k = 0; k < 4; k++) begin
      if (!u_video.load_vectors($sformatf("tests/cases/model/input_s%0d.hex", k), 1'b0, k,
                                count * height * (width + 8)))
        fail($sformatf("input_s%0d.hex missing or short", k));
      if (!u_video.load_vectors($sformatf("tests/cases/model/expected_s%0d.hex", k), 1'b1, k,
                                count * height * width))
        fail($sformatf("expected_s%0d.hex missing or short", k));
    end
    foreach (model_writes[index]) model_writes[index] = '1;
    foreach (model_wear[index]) model_wear[index] = '1;
    $readmemh("tests/cases/model/writes.hex", model_writes);
    $readmemh("tests/cases/model/expected_wear.hex", model_wear);
    if (!terminated_writes()) fail("writes.hex missing or without its final zero line");
    if (!terminated_wear()) fail("expected_wear.hex missing or without its final zero line");
    if (errors > 0) return;

    phase("configuration writes");
    for (int index = 0; index < 512 && model_writes[index] != 48'h0; index++)
      reg_write(model_writes[index][47:32], model_writes[index][31:0]);
    if (u_video.geometry[10:0] != 11'(width) || u_video.geometry[28:16] != 13'(height))
      fail("GEOMETRY written by the vectors differs from their model_parameters");
    u_axi.read_latency = 50;
    wear_begin();
    wait_clk(120);

    phase("frames");
    if (hblank < WEAR_HBLANK) begin
      $display("  hblank raised from %0d to %0d cycles, so that no block is lost", hblank,
               WEAR_HBLANK);
      hblank = WEAR_HBLANK;
    end
    u_video.model_width = width;
    u_video.model_height = height;
    u_video.model_mode = 1'b1;
    for (int index = 0; index < count; index++) begin
      f = frame((index == 0) ? 0 : ((vblank + 1 > vblank_min(width)) ? vblank + 1 : vblank_min(width)),
                0, hblank, 0);
      if (f != index) fail("frame numbering");
    end
    wait_output(count - 1);
    $display("  bench reference differs from the vectors at %0d pixels", u_video.model_disagree);

    phase("wear entries");
    wait_merge_idle(400);
    mismatches = 0;
    for (int index = 0; index < 4096 && model_wear[index] != 96'h0; index++) begin
      address = model_wear[index][95:64];
      seen = u_axi.entry(address);
      if (seen !== model_wear[index][63:0]) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("wear entry %08h is %016h, expected %016h", address, seen,
                         model_wear[index][63:0]));
      end
    end
    foreach (u_axi.mem[entry]) begin
      logic listed;
      listed = 1'b0;
      for (int index = 0; index < 4096 && model_wear[index] != 96'h0; index++)
        if (model_wear[index][95:64] == (entry << 3)) listed = 1'b1;
      if (!listed && u_axi.mem[entry] != 64'h0) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("wear entry %08h written with %016h but not in the vectors", entry << 3,
                         u_axi.mem[entry]));
      end
    end
    $display("  %0d wear entries compared, %0d mismatches", u_axi.mem.size(), mismatches);
    reg_check(STATUS, 32'h0, 32'h0000000F, "STATUS");
    check_stress_status(3'b000, 0, "model");
  endtask

  // run

  // each test in its own process
  logic test_running = 1'b0;

  initial begin : run_workload
    while (!test_running) @(posedge clk);
    if (test_name == "workload") begin
      test_workload();
      test_running = 1'b0;
    end
  end

  initial begin : run_orbit
    while (!test_running) @(posedge clk);
    if (test_name == "orbit") begin
      test_orbit();
      test_running = 1'b0;
    end
  end

  initial begin : run_blanking
    while (!test_running) @(posedge clk);
    if (test_name == "blanking") begin
      test_blanking();
      test_running = 1'b0;
    end
  end

  initial begin : run_merge
    while (!test_running) @(posedge clk);
    if (test_name == "merge") begin
      test_merge();
      test_running = 1'b0;
    end
  end

  initial begin : run_errors
    while (!test_running) @(posedge clk);
    if (test_name == "errors") begin
      test_errors();
      test_running = 1'b0;
    end
  end

  initial begin : run_ring
    while (!test_running) @(posedge clk);
    if (test_name == "ring") begin
      test_ring();
      test_running = 1'b0;
    end
  end

  initial begin : run_reset_core
    while (!test_running) @(posedge clk);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_running = 1'b0;
    end
  end

  initial begin : run_reset_fall
    while (!test_running) @(posedge clk);
    if (test_name == "reset_fall") begin
      test_reset_fall();
      test_running = 1'b0;
    end
  end

  initial begin : run_reset_ring
    while (!test_running) @(posedge clk);
    if (test_name == "reset_ring") begin
      test_reset_ring();
      test_running = 1'b0;
    end
  end

  initial begin : run_reset_both
    while (!test_running) @(posedge clk);
    if (test_name == "reset_both") begin
      test_reset_both();
      test_running = 1'b0;
    end
  end

  initial begin : run_reset_blank
    while (!test_running) @(posedge clk);
    if (test_name == "reset_blank") begin
      test_reset_blank();
      test_running = 1'b0;
    end
  end

  initial begin : run_model
    while (!test_running) @(posedge clk);
    if (test_name == "model") begin
      test_model();
      test_running = 1'b0;
    end
  end

  initial begin : run_cut_rows
    while (!test_running) @(posedge clk);
    if (test_name == "cut_rows") begin
      test_cut_rows();
      test_running = 1'b0;
    end
  end

  initial begin : run_wear_bound
    while (!test_running) @(posedge clk);
    if (test_name == "wear_bound") begin
      test_wear_bound();
      test_running = 1'b0;
    end
  end

  initial begin : run_split_response
    while (!test_running) @(posedge clk);
    if (test_name == "split_response") begin
      test_split_response();
      test_running = 1'b0;
    end
  end

  initial begin : run_row_queue
    while (!test_running) @(posedge clk);
    if (test_name == "row_queue") begin
      test_row_queue();
      test_running = 1'b0;
    end
  end

  initial begin : run_cut_idle
    while (!test_running) @(posedge clk);
    if (test_name == "cut_idle") begin
      test_cut_idle();
      test_running = 1'b0;
    end
  end

  initial begin : run_cut_depth
    while (!test_running) @(posedge clk);
    if (test_name == "cut_depth") begin
      test_cut_depth();
      test_running = 1'b0;
    end
  end

  initial begin : run_split_idle
    while (!test_running) @(posedge clk);
    if (test_name == "split_idle") begin
      test_split_idle();
      test_running = 1'b0;
    end
  end


  task automatic finish_run();
    int total;
    int missing;
    missing = u_video.frames_missing();
    if (missing > 0) fail($sformatf("%0d frames did not leave on every stream", missing));
    total = errors + u_video.errors + u_ring.errors + u_axi.errors;
    $display("summary: %0d frames, %0d output pixels, %0d pixels after a cut, %0d ring refusals, %0d AXI bursts",
             u_video.frames_started, u_video.output_pixels, u_video.cut_pixels,
             u_ring.refusals, u_axi.read_bursts);
    $display("FIGURE cycles %0d", u_video.now_edge());
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", total);
    $finish;
  endtask

  initial begin
    real limit_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ 64'(seed);
    void'(random_word());
    case (test_name)
      "workload": limit_us = 150.0;
      "merge": limit_us = 200.0;
      "wear_bound": limit_us = 200.0;
      default: limit_us = 80.0;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        $display("BENCH FAIL %s: watchdog after %0.0f us", test_name, limit_us);
        $finish;
      end
    join_none
    $display("test %s, seed %0d, period %0.3f ns, H_TAPS %0d", test_name, seed, period_ns, H_TAPS);
    power_on();
    test_running = 1'b1;
    if (!(test_name inside {"workload", "orbit", "blanking", "merge", "errors", "ring", "reset_core",
                            "reset_fall", "reset_ring", "reset_both", "reset_blank", "model", "cut_rows",
                            "wear_bound", "split_response", "row_queue", "cut_idle", "cut_depth",
                            "split_idle"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_running = 1'b0;
    end
    while (test_running) @(posedge clk);
    wait_clk(200);
    finish_run();
  end

endmodule
