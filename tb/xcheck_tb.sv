// Unknown-value check after reset
`timescale 1ns/1ps

// AXI4 master outputs, shared by the top and stress benches
`define XCHECK_AXI(tally, cycle) \
  tally.sample("axi_awid", "known", axi_awid, 1'b1, 1'b0, cycle); \
  tally.sample("axi_awaddr", "known while valid", axi_awaddr, axi_awvalid !== 1'b0, 1'b0, cycle); \
  tally.sample("axi_awlen", "known", axi_awlen, 1'b1, 1'b0, cycle); \
  tally.sample("axi_awsize", "known", axi_awsize, 1'b1, 1'b0, cycle); \
  tally.sample("axi_awburst", "known", axi_awburst, 1'b1, 1'b0, cycle); \
  tally.sample("axi_awlock", "known", axi_awlock, 1'b1, 1'b0, cycle); \
  tally.sample("axi_awcache", "known", axi_awcache, 1'b1, 1'b0, cycle); \
  tally.sample("axi_awprot", "known", axi_awprot, 1'b1, 1'b0, cycle); \
  tally.sample("axi_awqos", "known", axi_awqos, 1'b1, 1'b0, cycle); \
  tally.sample("axi_awvalid", "known", axi_awvalid, 1'b1, 1'b0, cycle); \
  tally.sample("axi_wdata", "known while valid", axi_wdata, axi_wvalid !== 1'b0, 1'b0, cycle); \
  tally.sample("axi_wstrb", "known", axi_wstrb, 1'b1, 1'b0, cycle); \
  tally.sample("axi_wlast", "known", axi_wlast, 1'b1, 1'b0, cycle); \
  tally.sample("axi_wvalid", "known", axi_wvalid, 1'b1, 1'b0, cycle); \
  tally.sample("axi_bready", "known", axi_bready, 1'b1, 1'b0, cycle); \
  tally.sample("axi_arid", "known", axi_arid, 1'b1, 1'b0, cycle); \
  tally.sample("axi_araddr", "known while valid", axi_araddr, axi_arvalid !== 1'b0, 1'b0, cycle); \
  tally.sample("axi_arlen", "known", axi_arlen, 1'b1, 1'b0, cycle); \
  tally.sample("axi_arsize", "known", axi_arsize, 1'b1, 1'b0, cycle); \
  tally.sample("axi_arburst", "known", axi_arburst, 1'b1, 1'b0, cycle); \
  tally.sample("axi_arlock", "known", axi_arlock, 1'b1, 1'b0, cycle); \
  tally.sample("axi_arcache", "known", axi_arcache, 1'b1, 1'b0, cycle); \
  tally.sample("axi_arprot", "known", axi_arprot, 1'b1, 1'b0, cycle); \
  tally.sample("axi_arqos", "known", axi_arqos, 1'b1, 1'b0, cycle); \
  tally.sample("axi_arvalid", "known", axi_arvalid, 1'b1, 1'b0, cycle); \
  tally.sample("axi_rready", "known", axi_rready, 1'b1, 1'b0, cycle);

// AXI4 valid outputs in reset
`define XCHECK_AXI_RESET(tally, cycle) \
  tally.sample("axi_awvalid", "0 in reset", axi_awvalid, 1'b1, 1'b1, cycle); \
  tally.sample("axi_wvalid", "0 in reset", axi_wvalid, 1'b1, 1'b1, cycle); \
  tally.sample("axi_arvalid", "0 in reset", axi_arvalid, 1'b1, 1'b1, cycle);

// Tally of unknown samples per output
module xcheck_tally #(
  parameter int OUTPUTS = 64
);

  string names [OUTPUTS];
  string rules [OUTPUTS];
  int    samples [OUTPUTS];
  int    failures [OUTPUTS];
  int    first_failure [OUTPUTS];
  int    slot;
  int    used;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      failures[index] = 0;
      first_failure[index] = -1;
    end
    slot = 0;
    used = 0;
  end

  // start a new sampling instant
  task automatic restart();
    slot = 0;
  endtask

  // A sample fails when it holds X or Z, or when it must be 0 and is not.
  task automatic sample(input string name, input string rule, input logic [127:0] value,
                        input logic checked, input logic must_be_zero, input int cycle);
    if (slot >= OUTPUTS) begin
      $display("xcheck: tally overflow at %0s", name);
      $finish;
    end
    names[slot] = name;
    rules[slot] = rule;
    if (checked) begin
      samples[slot]++;
      if ((^value) === 1'bx || (must_be_zero && value !== '0)) begin
        failures[slot]++;
        if (first_failure[slot] < 0) first_failure[slot] = cycle;
      end
    end
    slot++;
    if (slot > used) used = slot;
  endtask

  // print one line per output and return the number of failing outputs
  function automatic int report(input string level);
    int failing = 0;
    for (int index = 0; index < used; index++) begin
      if (failures[index] != 0) begin
        failing++;
        $display("xcheck: %0s %-22s FAIL  %0d of %0d samples bad, first at cycle %0d (%0s)", level,
                 names[index], failures[index], samples[index], first_failure[index], rules[index]);
      end else begin
        $display("xcheck: %0s %-22s ok    %0d samples (%0s)", level, names[index], samples[index],
                 rules[index]);
      end
    end
    return failing;
  endfunction

endmodule

// Clocks for every bench
module xcheck_clocks (
  output logic clk,
  output logic ring_clk
);

  // core clock of 941 ps
  initial begin
    clk = 1'b0;
    forever begin
      #0.470 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  // Start the 5 ns ring clock off the core clock's edges, because the two are asynchronous.
  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever begin
      #2.5 ring_clk = 1'b1;
      #2.5 ring_clk = 1'b0;
    end
  end

endmodule

// pso_top with both resets, a read of every register through the ring and a few frames
module xcheck_top_tb;
  import pso_pkg::*;

  localparam realtime CORE_RESET_NS = 12.0;
  localparam realtime RING_RESET_NS = 30.0;
  localparam int IDLE_CYCLES = 512;
  localparam int RING_ATTEMPTS = 16;
  localparam int FRAME_WIDTH = 16;
  localparam int FRAME_HEIGHT = 8;
  localparam int FRAMES = 3;
  localparam int LINE_GAP = 4;
  localparam int FRAME_GAP = 200;
  localparam int DRAIN_CYCLES = 600;

  logic                    pix_in0_valid, pix_in1_valid, pix_in2_valid, pix_in3_valid;
  logic [PIX_W-1:0]        pix_in0_data, pix_in1_data, pix_in2_data, pix_in3_data;
  logic                    pix_in0_sof, pix_in1_sof, pix_in2_sof, pix_in3_sof;
  logic                    pix_in0_eol, pix_in1_eol, pix_in2_eol, pix_in3_eol;
  logic                    pix_out0_valid, pix_out1_valid, pix_out2_valid, pix_out3_valid;
  logic [PIX_W-1:0]        pix_out0_data, pix_out1_data, pix_out2_data, pix_out3_data;
  logic                    pix_out0_sof, pix_out1_sof, pix_out2_sof, pix_out3_sof;
  logic                    pix_out0_eol, pix_out1_eol, pix_out2_eol, pix_out3_eol;
  logic [AXI_ID_W-1:0]     axi_awid, axi_arid, axi_bid, axi_rid;
  logic [AXI_ADDR_W-1:0]   axi_awaddr, axi_araddr;
  logic [7:0]              axi_awlen, axi_arlen;
  logic [2:0]              axi_awsize, axi_arsize, axi_awprot, axi_arprot;
  logic [1:0]              axi_awburst, axi_arburst, axi_bresp, axi_rresp;
  logic                    axi_awlock, axi_arlock;
  logic [3:0]              axi_awcache, axi_arcache, axi_awqos, axi_arqos;
  logic                    axi_awvalid, axi_awready, axi_arvalid, axi_arready;
  logic [AXI_DATA_W-1:0]   axi_wdata, axi_rdata;
  logic [AXI_DATA_W/8-1:0] axi_wstrb;
  logic                    axi_wlast, axi_wvalid, axi_wready;
  logic                    axi_bvalid, axi_bready;
  logic                    axi_rlast, axi_rvalid, axi_rready;
  logic                    ring_in_valid, ring_out_valid;
  logic [FLIT_W-1:0]       ring_in_flit, ring_out_flit;
  logic                    clk, rst_n, ring_clk, ring_rst_n;
  logic                    scan_en, scan_mode;
  logic [9:0]              scan_in, scan_out;

  int   core_cycle;
  int   ring_cycle;
  logic core_checking;
  logic finished;
  int   unanswered;
  int   unknown_reads;
  int   output_pixels;

  xcheck_clocks u_clocks (.clk(clk), .ring_clk(ring_clk));

  pso_top dut (.*);

  xcheck_tally core_tally ();
  xcheck_tally ring_tally ();
  xcheck_tally core_reset_tally ();
  xcheck_tally ring_reset_tally ();

  // Hold every input idle. Payloads that their valid qualifies are X, as the interface allows.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    {pix_in0_valid, pix_in1_valid, pix_in2_valid, pix_in3_valid} = '0;
    {pix_in0_data, pix_in1_data, pix_in2_data, pix_in3_data} = 'x;
    {pix_in0_sof, pix_in1_sof, pix_in2_sof, pix_in3_sof} = 'x;
    {pix_in0_eol, pix_in1_eol, pix_in2_eol, pix_in3_eol} = 'x;
    {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} = '0;
    {axi_bid, axi_bresp, axi_rid, axi_rdata, axi_rresp, axi_rlast} = 'x;
    ring_in_valid = 1'b0;
    ring_in_flit = 'x;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  // Assert both resets just after time 0, so that the fall is an edge, and release each after its
  // minimum length plus 20 %.
  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("xcheck: pso_top resets asserted at %0t", $realtime);
    fork
      #(CORE_RESET_NS) rst_n = 1'b1;
      #(RING_RESET_NS) ring_rst_n = 1'b1;
    join
    $display("xcheck: pso_top resets released after %0.1f ns and %0.1f ns", CORE_RESET_NS, RING_RESET_NS);
  end

  // check valid outputs in reset from the second edge after the fall
  initial begin
    @(negedge rst_n);
    repeat (2) @(posedge clk);
    while (!rst_n) begin
      @(negedge clk);
      core_reset_tally.restart();
      `XCHECK_AXI_RESET(core_reset_tally, 0)
    end
  end

  initial begin
    @(negedge ring_rst_n);
    repeat (2) @(posedge ring_clk);
    while (!ring_rst_n) begin
      @(negedge ring_clk);
      ring_reset_tally.restart();
      ring_reset_tally.sample("ring_out_valid", "0 in reset", ring_out_valid, 1'b1, 1'b1, 0);
    end
  end

  // check core-domain outputs from the 8th edge after rst_n rises
  initial begin
    core_checking = 1'b0;
    finished = 1'b0;
    @(posedge rst_n);
    repeat (8) @(posedge clk);
    core_checking = 1'b1;
    $display("xcheck: pso_top core-domain checks start at %0t", $realtime);
    for (core_cycle = 0; !finished; core_cycle++) begin
      @(negedge clk);
      core_tally.restart();
      core_tally.sample("pix_out0_valid", "known", pix_out0_valid, 1'b1, 1'b0, core_cycle);
      core_tally.sample("pix_out0_sof", "known", pix_out0_sof, 1'b1, 1'b0, core_cycle);
      core_tally.sample("pix_out0_eol", "known", pix_out0_eol, 1'b1, 1'b0, core_cycle);
      core_tally.sample("pix_out0_data", "known while valid", pix_out0_data, pix_out0_valid !== 1'b0, 1'b0, core_cycle);
      core_tally.sample("pix_out1_valid", "known", pix_out1_valid, 1'b1, 1'b0, core_cycle);
      core_tally.sample("pix_out1_sof", "known", pix_out1_sof, 1'b1, 1'b0, core_cycle);
      core_tally.sample("pix_out1_eol", "known", pix_out1_eol, 1'b1, 1'b0, core_cycle);
      core_tally.sample("pix_out1_data", "known while valid", pix_out1_data, pix_out1_valid !== 1'b0, 1'b0, core_cycle);
      core_tally.sample("pix_out2_valid", "known", pix_out2_valid, 1'b1, 1'b0, core_cycle);
      core_tally.sample("pix_out2_sof", "known", pix_out2_sof, 1'b1, 1'b0, core_cycle);
      core_tally.sample("pix_out2_eol", "known", pix_out2_eol, 1'b1, 1'b0, core_cycle);
      core_tally.sample("pix_out2_data", "known while valid", pix_out2_data, pix_out2_valid !== 1'b0, 1'b0, core_cycle);
      core_tally.sample("pix_out3_valid", "known", pix_out3_valid, 1'b1, 1'b0, core_cycle);
      core_tally.sample("pix_out3_sof", "known", pix_out3_sof, 1'b1, 1'b0, core_cycle);
      core_tally.sample("pix_out3_eol", "known", pix_out3_eol, 1'b1, 1'b0, core_cycle);
      core_tally.sample("pix_out3_data", "known while valid", pix_out3_data, pix_out3_valid !== 1'b0, 1'b0, core_cycle);
      `XCHECK_AXI(core_tally, core_cycle)
      core_tally.sample("scan_out", "known", scan_out, 1'b1, 1'b0, core_cycle);
    end
  end

  // count the output pixels of stream 0
  initial begin
    output_pixels = 0;
    forever begin
      @(negedge clk);
      if (pix_out0_valid === 1'b1) output_pixels++;
    end
  end

  // check ring-domain outputs from the 4th ring edge after ring_rst_n rises
  initial begin
    @(posedge ring_rst_n);
    repeat (4) @(posedge ring_clk);
    $display("xcheck: pso_top ring-domain checks start at %0t", $realtime);
    for (ring_cycle = 0; !finished; ring_cycle++) begin
      @(negedge ring_clk);
      ring_tally.restart();
      ring_tally.sample("ring_out_valid", "known", ring_out_valid, 1'b1, 1'b0, ring_cycle);
      ring_tally.sample("ring_out_flit", "known while valid", ring_out_flit, ring_out_valid !== 1'b0, 1'b0, ring_cycle);
    end
  end

  // Send one request through the ring. The node returns a core-held read unchanged until its
  // fetch is held, and a write while the core cannot take it, so the request is sent again until it
  // comes back answered.
  task automatic ring_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    logic answered;
    answered = 1'b0;
    for (int attempt = 0; attempt < RING_ATTEMPTS && !answered; attempt++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_flit = {1'b0, write, address, data};
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_flit = 'x;
      @(negedge ring_clk);
      if (ring_out_valid !== 1'b1 || ring_out_flit[47:32] !== address) begin
        $display("xcheck: pso_top request to 0x%04h did not leave two ring_clk cycles after it entered", address);
        unanswered++;
        return;
      end
      if (ring_out_flit[49] === 1'b1) begin
        answered = 1'b1;
        if (!write && (^ring_out_flit[31:0]) === 1'bx) begin
          unknown_reads++;
          $display("xcheck: pso_top register 0x%04h reads %h", address, ring_out_flit[31:0]);
        end
      end else begin
        repeat (4) @(negedge ring_clk);
      end
    end
    if (!answered) begin
      unanswered++;
      $display("xcheck: pso_top request to 0x%04h not answered after %0d attempts", address, RING_ATTEMPTS);
    end
  endtask

  task automatic ring_read(input logic [15:0] address);
    ring_access(1'b0, address, 32'd0);
  endtask

  // One frame on all four streams in lockstep, with known pixels
  task automatic send_frame();
    for (int row = 0; row < FRAME_HEIGHT; row++) begin
      for (int column = 0; column < FRAME_WIDTH + 8; column++) begin
        @(negedge clk);
        {pix_in0_valid, pix_in1_valid, pix_in2_valid, pix_in3_valid} = '1;
        {pix_in0_data, pix_in1_data, pix_in2_data, pix_in3_data} = {$urandom, $urandom, $urandom, $urandom};
        {pix_in0_sof, pix_in1_sof, pix_in2_sof, pix_in3_sof} = {4{row == 0 && column == 0}};
        {pix_in0_eol, pix_in1_eol, pix_in2_eol, pix_in3_eol} = {4{column == FRAME_WIDTH + 7}};
      end

      // blank the payload again between lines
      @(negedge clk);
      {pix_in0_valid, pix_in1_valid, pix_in2_valid, pix_in3_valid} = '0;
      {pix_in0_data, pix_in1_data, pix_in2_data, pix_in3_data} = 'x;
      {pix_in0_sof, pix_in1_sof, pix_in2_sof, pix_in3_sof} = 'x;
      {pix_in0_eol, pix_in1_eol, pix_in2_eol, pix_in3_eol} = 'x;
      repeat (LINE_GAP - 1) @(negedge clk);
    end
    repeat (FRAME_GAP) @(negedge clk);
  endtask

  // Wait out the idle window, then read every register, so that a register that reset missed shows X.
  initial begin
    int failing;
    int reads;
    unanswered = 0;
    unknown_reads = 0;
    reads = 0;
    wait (core_checking);
    wait (core_cycle == IDLE_CYCLES);
    wait (ring_rst_n);
    @(negedge ring_clk);
    $display("xcheck: pso_top %0d idle cycles done, reading the registers back at %0t", IDLE_CYCLES, $realtime);
    for (int address = 'h4000; address <= 'h4004; address++) begin
      ring_read(16'(address));
      reads++;
    end
    for (int address = 'h4010; address < 'h4020 + 4 * H_TAPS; address++) begin
      ring_read(16'(address));
      reads++;
    end
    for (int address = 'h4040; address < 'h4040 + 4 * V_TAPS; address++) begin
      ring_read(16'(address));
      reads++;
    end
    for (int address = 'h4100; address <= 'h4133; address++) begin
      ring_read(16'(address));
      reads++;
    end
    ring_read(16'h4F00);
    ring_read(16'h4F01);
    reads += 2;
    $display("xcheck: pso_top read %0d registers, %0d unanswered, %0d with X", reads, unanswered, unknown_reads);

    // Send a few small frames, so that registers that only a frame reads reach the outputs. The
    // read of GEOMETRY after its write returns once the write has been executed.
    ring_access(1'b1, 16'h4003, 32'((FRAME_HEIGHT << 16) | FRAME_WIDTH));
    ring_read(16'h4003);
    $display("xcheck: pso_top sending %0d frames of %0d x %0d pixels at %0t", FRAMES, FRAME_WIDTH, FRAME_HEIGHT,
             $realtime);
    repeat (FRAMES) send_frame();
    repeat (DRAIN_CYCLES) @(negedge clk);
    $display("xcheck: pso_top %0d output pixels seen on stream 0", output_pixels);
    if (output_pixels != FRAMES * FRAME_WIDTH * FRAME_HEIGHT) begin
      $display("xcheck: pso_top expected %0d output pixels on stream 0", FRAMES * FRAME_WIDTH * FRAME_HEIGHT);
      unanswered++;
    end
    repeat (16) @(negedge ring_clk);
    finished = 1'b1;
    @(negedge clk);

    failing = core_reset_tally.report("pso_top") + ring_reset_tally.report("pso_top") +
              core_tally.report("pso_top") + ring_tally.report("pso_top");
    if (unanswered != 0) failing++;
    if (failing == 0) $display("XCHECK PASS pso_top");
    else $display("XCHECK FAIL pso_top: %0d outputs or requests", failing);
    $finish;
  end

  initial begin
    #200us;
    $display("XCHECK FAIL pso_top: time-out");
    $finish;
  end

endmodule

// pso_slice alone, with its strap from +slice_index, then a few frames
module xcheck_slice_tb;
  import pso_pkg::*;

  // The shortest core reset that the top's pipeline gives a partition at the minimum rst_n of
  // 10 ns is 15 edges (10 inside the pulse and 6 after it, less the one that clears the pipeline).
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 512;
  localparam int FRAME_WIDTH = 16;
  localparam int FRAME_HEIGHT = 8;
  localparam int FRAMES = 3;
  localparam int LINE_GAP = 4;
  localparam int FRAME_GAP = 200;
  localparam int DRAIN_CYCLES = 600;
  localparam int SET_CYCLE = 6;

  logic                clk, ring_clk, rst_n;
  logic [1:0]          slice_index;
  logic                pix_in_valid, pix_in_sof, pix_in_eol;
  logic [PIX_W-1:0]    pix_in_data;
  logic                pix_out_valid, pix_out_sof, pix_out_eol;
  logic [PIX_W-1:0]    pix_out_data;
  logic                orbit_load;
  logic [2:0]          orbit_dx;
  logic [1:0]          orbit_dy;
  logic [8*H_TAPS-1:0] orbit_hcoef;
  logic [31:0]         orbit_vcoef;
  logic [10:0]         frame_width;
  logic [12:0]         frame_height;
  logic                frame_error;
  logic                scan_en;
  logic [3:0]          scan_in, scan_out;
  int                  index;
  int                  cycle;
  int                  output_pixels;
  logic                checking;
  logic                finished;
  string               level;

  xcheck_clocks u_clocks (.clk(clk), .ring_clk(ring_clk));

  pso_slice dut (.*);

  xcheck_tally tally ();

  // Hold every input idle. The top's broadcast registers drive the set with known values.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("slice_index=%d", index)) index = 0;
    slice_index = 2'(index);
    level = $sformatf("pso_slice[%0d]", index);
    pix_in_valid = 1'b0;
    {pix_in_data, pix_in_sof, pix_in_eol} = 'x;
    orbit_load = 1'b0;
    {orbit_dx, orbit_dy, orbit_hcoef, orbit_vcoef, frame_width, frame_height} = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    $display("xcheck: %0s reset for %0d cycles", level, RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
  end

  // check outputs from the second edge after the release
  initial begin
    finished = 1'b0;
    output_pixels = 0;
    @(posedge rst_n);
    repeat (2) @(posedge clk);
    checking = 1'b1;
    $display("xcheck: %0s checks start at %0t", level, $realtime);
    for (cycle = 0; !finished; cycle++) begin
      @(negedge clk);
      tally.restart();
      tally.sample("pix_out_valid", "known", pix_out_valid, 1'b1, 1'b0, cycle);
      tally.sample("pix_out_sof", "known", pix_out_sof, 1'b1, 1'b0, cycle);
      tally.sample("pix_out_eol", "known", pix_out_eol, 1'b1, 1'b0, cycle);
      tally.sample("pix_out_data", "known while valid", pix_out_data, pix_out_valid !== 1'b0, 1'b0, cycle);
      tally.sample("frame_error", "known", frame_error, 1'b1, 1'b0, cycle);
      tally.sample("scan_out", "known", scan_out, 1'b1, 1'b0, cycle);
      if (pix_out_valid === 1'b1) output_pixels++;
    end
  end

  // One frame with known pixels, and the identity set in the cycle in which the top would load it
  task automatic send_frame();
    for (int row = 0; row < FRAME_HEIGHT; row++) begin
      for (int column = 0; column < FRAME_WIDTH + 8; column++) begin
        @(negedge clk);
        pix_in_valid = 1'b1;
        pix_in_data = $urandom;
        pix_in_sof = row == 0 && column == 0;
        pix_in_eol = column == FRAME_WIDTH + 7;
        orbit_load = row == 0 && column == SET_CYCLE;
      end

      // blank the payload again between lines
      @(negedge clk);
      pix_in_valid = 1'b0;
      {pix_in_data, pix_in_sof, pix_in_eol} = 'x;
      repeat (LINE_GAP - 1) @(negedge clk);
    end
    repeat (FRAME_GAP) @(negedge clk);
  endtask

  // wait out the idle window, then send a few frames
  initial begin
    int failing;
    checking = 1'b0;
    wait (checking);
    wait (cycle == IDLE_CYCLES);
    {orbit_dx, orbit_dy, orbit_hcoef, orbit_vcoef} = '0;
    orbit_hcoef[8 * ((H_TAPS - 1) / 2) +: 8] = 8'd64;
    orbit_vcoef[15:8] = 8'd64;
    frame_width = 11'(FRAME_WIDTH);
    frame_height = 13'(FRAME_HEIGHT);
    $display("xcheck: %0s sending %0d frames of %0d x %0d pixels at %0t", level, FRAMES, FRAME_WIDTH, FRAME_HEIGHT,
             $realtime);
    repeat (FRAMES) send_frame();
    repeat (DRAIN_CYCLES) @(negedge clk);
    finished = 1'b1;
    @(negedge clk);

    $display("xcheck: %0s %0d output pixels seen", level, output_pixels);
    failing = tally.report(level);
    if (output_pixels != FRAMES * FRAME_WIDTH * FRAME_HEIGHT) begin
      $display("xcheck: %0s expected %0d output pixels", level, FRAMES * FRAME_WIDTH * FRAME_HEIGHT);
      failing++;
    end
    if (failing == 0) $display("XCHECK PASS %0s", level);
    else $display("XCHECK FAIL %0s: %0d outputs or counts", level, failing);
    $finish;
  end

endmodule

// pso_stress alone
module xcheck_stress_tb;
  import pso_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 512;

  logic                    clk, ring_clk, rst_n;
  logic                    lane0_valid, lane1_valid, lane2_valid, lane3_valid;
  logic [PIX_W-1:0]        lane0_data, lane1_data, lane2_data, lane3_data;
  logic                    lane0_sof, lane1_sof, lane2_sof, lane3_sof;
  logic                    lane0_eol, lane1_eol, lane2_eol, lane3_eol;
  logic                    orbit_load;
  logic [TAG_W-1:0]        frame_tag;
  logic                    wear_enable, wear_map;
  logic [WIDTH_W-1:0]      frame_width;
  logic [HEIGHT_W-1:0]     frame_height;
  logic                    cfg_valid, cfg_write;
  logic [CFG_ADDR_W-1:0]   cfg_addr;
  logic [CFG_DATA_W-1:0]   cfg_data, cfg_rdata;
  logic                    status_overrun, status_read_error, status_write_error;
  logic [1:0]              status_map_busy;
  logic [AXI_ID_W-1:0]     axi_awid, axi_arid, axi_bid, axi_rid;
  logic [AXI_ADDR_W-1:0]   axi_awaddr, axi_araddr;
  logic [7:0]              axi_awlen, axi_arlen;
  logic [2:0]              axi_awsize, axi_arsize, axi_awprot, axi_arprot;
  logic [1:0]              axi_awburst, axi_arburst, axi_bresp, axi_rresp;
  logic                    axi_awlock, axi_arlock;
  logic [3:0]              axi_awcache, axi_arcache, axi_awqos, axi_arqos;
  logic                    axi_awvalid, axi_awready, axi_arvalid, axi_arready;
  logic [AXI_DATA_W-1:0]   axi_wdata, axi_rdata;
  logic [AXI_DATA_W/8-1:0] axi_wstrb;
  logic                    axi_wlast, axi_wvalid, axi_wready;
  logic                    axi_bvalid, axi_bready;
  logic                    axi_rlast, axi_rvalid, axi_rready;
  logic                    scan_en;
  logic [SCAN_CHAINS-1:0]  scan_in, scan_out;
  int                      cycle;
  logic                    checking;
  logic                    finished;

  xcheck_clocks u_clocks (.clk(clk), .ring_clk(ring_clk));

  pso_stress dut (.*);

  xcheck_tally tally ();
  xcheck_tally reset_tally ();

  // Hold every input idle. The wear taps leave lane payloads unreset, so they are X here.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    {lane0_valid, lane1_valid, lane2_valid, lane3_valid} = '0;
    {lane0_data, lane1_data, lane2_data, lane3_data} = 'x;
    {lane0_sof, lane1_sof, lane2_sof, lane3_sof, lane0_eol, lane1_eol, lane2_eol, lane3_eol} = 'x;
    orbit_load = 1'b0;
    {frame_tag, wear_enable, wear_map, frame_width, frame_height} = '0;
    {cfg_valid, cfg_write, cfg_addr, cfg_data} = '0;
    {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} = '0;
    {axi_bid, axi_bresp, axi_rid, axi_rdata, axi_rresp, axi_rlast} = 'x;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    $display("xcheck: pso_stress reset for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
  end

  // check valid outputs in reset from the second edge
  initial begin
    repeat (2) @(posedge clk);
    while (!rst_n) begin
      @(negedge clk);
      reset_tally.restart();
      `XCHECK_AXI_RESET(reset_tally, 0)
    end
  end

  // check outputs from the second edge after the release
  initial begin
    finished = 1'b0;
    @(posedge rst_n);
    repeat (2) @(posedge clk);
    checking = 1'b1;
    $display("xcheck: pso_stress checks start at %0t", $realtime);
    for (cycle = 0; !finished; cycle++) begin
      @(negedge clk);
      tally.restart();
      tally.sample("cfg_rdata", "known", cfg_rdata, 1'b1, 1'b0, cycle);
      tally.sample("status_overrun", "known", status_overrun, 1'b1, 1'b0, cycle);
      tally.sample("status_read_error", "known", status_read_error, 1'b1, 1'b0, cycle);
      tally.sample("status_write_error", "known", status_write_error, 1'b1, 1'b0, cycle);
      tally.sample("status_map_busy", "known", status_map_busy, 1'b1, 1'b0, cycle);
      `XCHECK_AXI(tally, cycle)
      tally.sample("scan_out", "known", scan_out, 1'b1, 1'b0, cycle);
    end
  end

  // wait out the idle window, then read every register through the configuration port
  initial begin
    int failing;
    int reads;
    int unknown_reads;
    reads = 0;
    unknown_reads = 0;
    checking = 1'b0;
    wait (checking);
    wait (cycle == IDLE_CYCLES);
    $display("xcheck: pso_stress %0d idle cycles done, reading the registers back at %0t", IDLE_CYCLES, $realtime);
    for (int address = 'h100; address <= 'h133; address++) begin
      logic unknown;
      @(negedge clk);
      {cfg_valid, cfg_write, cfg_addr} = {1'b1, 1'b0, 12'(address)};
      @(negedge clk);
      cfg_valid = 1'b0;
      unknown = 1'b0;

      // look at the read data in the cycles around its slot
      repeat (3) begin
        if ((^cfg_rdata) === 1'bx) unknown = 1'b1;
        @(negedge clk);
      end
      if (unknown) begin
        unknown_reads++;
        $display("xcheck: pso_stress register 0x%03h reads X", address);
      end
      reads++;
    end
    $display("xcheck: pso_stress read %0d registers, %0d with X", reads, unknown_reads);
    repeat (8) @(negedge clk);
    finished = 1'b1;
    @(negedge clk);

    failing = reset_tally.report("pso_stress") + tally.report("pso_stress");
    if (failing == 0) $display("XCHECK PASS pso_stress");
    else $display("XCHECK FAIL pso_stress: %0d outputs", failing);
    $finish;
  end

endmodule
