// AXI4 slave memory model
`timescale 1ns/1ps
module pso_tb_axi (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // memory of 64-bit wear-map entries, by address / 8
  logic [63:0] mem [int unsigned];

  // settings
  int read_latency = 20;
  int ar_ready_percent = 100;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int r_gap_percent = 0;
  int b_delay = 2;
  int b_delay_spread = 0;
  int aw_wait = 0;
  logic [31:0] slow_low = '0;
  logic [31:0] slow_high = '0;
  int slow_latency = 0;
  int slow_response = 0;

  // one-shot error injection
  logic        read_error_armed = 1'b0;
  logic [31:0] read_error_address = '0;
  logic        write_error_armed = 1'b0;
  logic [31:0] write_error_address = '0;
  logic [31:0] write_error_low = '0;
  logic [31:0] write_error_high = '0;

  typedef struct {
    logic [31:0] address;
    int          length;
    longint      ar_edge;
    int          error_beat;
    longint      first_beat_edge;
  } burst_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic         last;
  } beat_t;

  typedef struct {
    logic [1:0] response;
    longint     due;
  } response_t;

  burst_t    read_queue [$];
  burst_t    flight [$];
  burst_t    write_expect [$];
  burst_t    write_queue [$];
  beat_t     beat_queue [$];
  response_t response_queue [$];
  logic      write_is_error [$];
  int        write_beat = 0;
  int        read_beat = 0;

  // statistics
  longint edge_count = 0;
  longint fall_edge = -100;
  longint rise_edge = -100;
  logic   fall_seen = 1'b0;
  logic   rise_seen = 1'b0;
  int     errors = 0;
  int     worst_latency = 0;
  int     read_bursts = 0;
  int     write_bursts = 0;
  int     responses = 0;
  longint response_edge = -1;
  int     response_run = 0;
  int     longest_run = 0;
  int     write_peak = 0;
  logic [31:0] watch_low [2];
  logic [31:0] watch_high [2];
  int     watch_flight [2];
  logic [31:0] quiet_low = '0;
  logic [31:0] quiet_high = '0;
  logic   quiet_armed = 1'b0;

  // read bursts in the order of their AR handshakes
  logic [31:0] read_log_address [$];
  int          read_log_length [$];
  longint      read_log_edge [$];
  int          aw_age = 0;

  // random readies and delays
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic logic chance(input int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bid = '0;
    bresp = '0;
    bvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    rvalid = 1'b0;
    for (int index = 0; index < 2; index++) begin
      watch_low[index] = '0;
      watch_high[index] = '0;
      watch_flight[index] = 0;
    end
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL axi edge %0d: %s", edge_count, message);
  endfunction

  function automatic logic [63:0] entry(input logic [31:0] address);
    if (mem.exists(address >> 3)) return mem[address >> 3];
    return 64'h0;
  endfunction

  function automatic logic overlaps(input logic [31:0] low_a, input int length_a,
                                    input logic [31:0] low_b, input int length_b);
    longint end_a;
    longint end_b;
    end_a = longint'(low_a) + 16 * (length_a + 1);
    end_b = longint'(low_b) + 16 * (length_b + 1);
    return longint'(low_a) < end_b && longint'(low_b) < end_a;
  endfunction

  task automatic count_watch(input logic [31:0] address, input int length, input int step);
    for (int index = 0; index < 2; index++) begin
      if (watch_high[index] > watch_low[index] &&
          overlaps(address, length, watch_low[index],
                   int'((watch_high[index] - watch_low[index]) / 16) - 1)) begin
        watch_flight[index] += step;
      end
    end
    if (quiet_armed && step > 0 &&
        overlaps(address, length, quiet_low, int'((quiet_high - quiet_low) / 16) - 1))
      fail($sformatf("burst at %08h to a map that was reported idle", address));
  endtask

  task automatic check_request(input string channel, input logic [3:0] id,
                               input logic [31:0] address, input logic [7:0] length,
                               input logic [2:0] size, input logic [1:0] burst,
                               input logic lock, input logic [3:0] cache,
                               input logic [2:0] protection, input logic [3:0] qos);
    if (id !== 4'd0 || size !== 3'd4 || burst !== 2'd1 || lock !== 1'b0 || cache !== 4'b0011 ||
        protection !== 3'd0 || qos !== 4'd0)
      fail($sformatf("%s fields id %0d size %0d burst %0d lock %0d cache %0d prot %0d qos %0d",
                     channel, id, size, burst, lock, cache, protection, qos));
    if (length > 8'd15) fail($sformatf("%s burst of %0d beats at %08h", channel, length + 1, address));
    if (address[3:0] !== 4'd0) fail($sformatf("%s address %08h not 16-byte aligned", channel, address));
    if (int'(address[11:0]) + 16 * (int'(length) + 1) > 4096)
      fail($sformatf("%s burst at %08h of %0d beats crosses 4 KB", channel, address, length + 1));
  endtask

  always @(negedge rst_n) fall_seen = 1'b1;
  always @(posedge rst_n) rise_seen = 1'b1;

  // No valid may be 1 while rst_n is low. A gate-level run deposits its random values after
  // the time-zero reset event, so the rule is armed by the first clk edge and then checked on
  // both edges.
  logic reset_rule_armed = 1'b0;

  always @(posedge clk) reset_rule_armed <= 1'b1;

  valid_low_in_reset_posedge: assert property (@(posedge clk) disable iff (!reset_rule_armed)
    rst_n || !(arvalid || awvalid || wvalid))
    else $error("AXI4 valid during reset: arvalid %0d awvalid %0d wvalid %0d", arvalid, awvalid, wvalid);

  valid_low_in_reset_negedge: assert property (@(negedge clk) disable iff (!reset_rule_armed)
    rst_n || !(arvalid || awvalid || wvalid))
    else $error("AXI4 valid during reset: arvalid %0d awvalid %0d wvalid %0d", arvalid, awvalid, wvalid);

  task automatic clear_state();
    read_queue.delete();
    flight.delete();
    write_expect.delete();
    write_queue.delete();
    beat_queue.delete();
    response_queue.delete();
    write_is_error.delete();
    write_beat = 0;
    read_beat = 0;
    aw_age = 0;
    for (int index = 0; index < 2; index++) watch_flight[index] = 0;
    awready <= 1'b0;
    wready <= 1'b0;
    arready <= 1'b0;
    bvalid <= 1'b0;
    rvalid <= 1'b0;
    rlast <= 1'b0;
  endtask

  always @(posedge clk) begin
    burst_t burst;
    beat_t beat;
    response_t response;
    logic [127:0] merged;
    longint edges_since_fall;
    longint edges_since_rise;
    edge_count = edge_count + 1;
    if (fall_seen) begin
      fall_seen = 1'b0;
      fall_edge = edge_count;
    end
    if (rise_seen) begin
      rise_seen = 1'b0;
      rise_edge = edge_count;
    end
    edges_since_fall = edge_count - fall_edge + 1;
    edges_since_rise = edge_count - rise_edge + 1;

    // master quiet from the second edge after reset until the core leaves it
    if (fall_edge > 0 && edges_since_fall >= 3 && (rise_edge < fall_edge || edges_since_rise <= 7)) begin
      if (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0)
        fail($sformatf("valid outputs %0d %0d %0d during core reset", arvalid, awvalid, wvalid));
    end
    if (rise_edge > fall_edge && edges_since_rise >= 8 && bready !== 1'b1)
      fail("bready is 0 out of reset");

    if (!rst_n) begin
      clear_state();
    end else begin
      // read requests
      if (arvalid && arready) begin
        check_request("AR", arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos);
        burst.address = araddr;
        burst.length = int'(arlen);
        burst.ar_edge = edge_count;
        burst.first_beat_edge = -1;
        burst.error_beat = -1;
        if (read_error_armed && read_error_address >= araddr &&
            longint'(read_error_address) < longint'(araddr) + 16 * (int'(arlen) + 1)) begin
          burst.error_beat = int'((read_error_address - araddr) >> 4);
          read_error_armed = 1'b0;
        end
        foreach (flight[index]) begin
          if (overlaps(araddr, int'(arlen), flight[index].address, flight[index].length))
            fail($sformatf("read at %08h overlaps the burst at %08h whose write has not completed",
                           araddr, flight[index].address));
        end
        read_queue.push_back(burst);
        flight.push_back(burst);
        read_log_address.push_back(araddr);
        read_log_length.push_back(int'(arlen));
        read_log_edge.push_back(edge_count);
        write_expect.push_back(burst);
        count_watch(araddr, int'(arlen), 1);
        read_bursts++;
        if (read_queue.size() > 64) fail($sformatf("%0d read bursts outstanding", read_queue.size()));
      end
      arready <= chance(ar_ready_percent);

      // read data
      if (rvalid && rready) begin
        if (read_beat == 0) read_queue[0].first_beat_edge = edge_count;
        read_beat++;
        if (read_beat > read_queue[0].length) begin
          for (int index = 0; index < write_expect.size(); index++) begin
            if (write_expect[index].ar_edge == read_queue[0].ar_edge &&
                write_expect[index].address == read_queue[0].address) begin
              write_expect[index].first_beat_edge = read_queue[0].first_beat_edge;
              write_expect[index].error_beat = read_queue[0].error_beat;
            end
          end
          void'(read_queue.pop_front());
          read_beat = 0;
        end else if (read_beat == 1) begin
          for (int index = 0; index < write_expect.size(); index++) begin
            if (write_expect[index].ar_edge == read_queue[0].ar_edge)
              write_expect[index].first_beat_edge = edge_count;
          end
        end
      end
      if (!(rvalid && !rready)) begin
        if (read_queue.size() > 0 && edge_count + 1 - read_queue[0].ar_edge >= latency_of(read_queue[0].address) &&
            !(read_beat > 0 && chance(r_gap_percent))) begin
          burst = read_queue[0];
          merged = {entry(burst.address + 16 * read_beat + 8), entry(burst.address + 16 * read_beat)};
          rvalid <= 1'b1;
          rdata <= merged;
          rid <= 4'd0;
          rresp <= (read_beat == burst.error_beat) ? SLVERR : OKAY;
          rlast <= (read_beat == burst.length);
          if (read_beat == 0 && int'(edge_count + 1 - burst.ar_edge) > worst_latency)
            worst_latency = int'(edge_count + 1 - burst.ar_edge);
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end

      // write requests, in the order of the reads
      if (awvalid && awready) begin
        check_request("AW", awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos);
        if (write_expect.size() == 0) begin
          fail($sformatf("write burst at %08h with no read before it", awaddr));
          burst.address = awaddr;
          burst.length = int'(awlen);
          burst.error_beat = -1;
          burst.first_beat_edge = edge_count;
        end else begin
          burst = write_expect.pop_front();
          if (burst.address != awaddr || burst.length != int'(awlen))
            fail($sformatf("write burst %08h len %0d, expected %08h len %0d as read", awaddr, awlen,
                           burst.address, burst.length));
          if (burst.first_beat_edge < 0 || burst.first_beat_edge > edge_count)
            fail($sformatf("write burst at %08h before its read data", awaddr));
        end
        write_queue.push_back(burst);
        if (write_error_armed && write_error_address >= awaddr &&
            longint'(write_error_address) < longint'(awaddr) + 16 * (int'(awlen) + 1)) begin
          write_is_error.push_back(1'b1);
          write_error_armed = 1'b0;
          write_error_low = awaddr;
          write_error_high = awaddr + 16 * (32'(awlen) + 1);
        end else begin
          write_is_error.push_back(1'b0);
        end
        write_bursts++;
        if (write_queue.size() + response_queue.size() > write_peak)
          write_peak = write_queue.size() + response_queue.size();
        if (write_queue.size() + response_queue.size() > 64)
          fail($sformatf("%0d write bursts outstanding", write_queue.size() + response_queue.size()));
      end
      // With aw_wait set, every write request waits that many cycles for its handshake, so
      // that the next one queues behind it in the master.
      if (aw_wait > 0) begin
        aw_age = (awvalid === 1'b1 && !(awvalid && awready)) ? aw_age + 1 : 0;
        awready <= aw_age >= aw_wait;
      end else begin
        awready <= chance(aw_ready_percent);
      end

      // write data, applied as it arrives unless the burst gets an error
      if (wvalid && wready) begin
        beat.data = wdata;
        beat.strobe = wstrb;
        beat.last = wlast;
        beat_queue.push_back(beat);
        if (!(wstrb inside {16'h0000, 16'h00FF, 16'hFF00, 16'hFFFF}))
          fail($sformatf("write strobes %04h split an entry", wstrb));
      end
      while (beat_queue.size() > 0 && write_queue.size() > 0) begin
        beat = beat_queue.pop_front();
        burst = write_queue[0];
        if (beat.last !== (write_beat == burst.length))
          fail($sformatf("wlast %0d on beat %0d of a %0d-beat burst at %08h", beat.last, write_beat,
                         burst.length + 1, burst.address));
        if (write_beat == burst.error_beat && beat.strobe !== 16'h0)
          fail($sformatf("beat %0d at %08h read with an error but written with strobes %04h",
                         write_beat, burst.address, beat.strobe));
        if (!write_is_error[0]) begin
          if (beat.strobe[7:0] == 8'hFF) mem[(burst.address + 16 * write_beat) >> 3] = beat.data[63:0];
          if (beat.strobe[15:8] == 8'hFF)
            mem[(burst.address + 16 * write_beat + 8) >> 3] = beat.data[127:64];
        end
        write_beat++;
        if (write_beat > burst.length) begin
          response.response = write_is_error[0] ? SLVERR : OKAY;
          response.due = edge_count + b_delay + ((b_delay_spread > 0) ? (next_random() % b_delay_spread) : 0);
          if (burst.address >= slow_low && burst.address < slow_high) response.due += slow_response;
          response_queue.push_back(response);
          void'(write_queue.pop_front());
          void'(write_is_error.pop_front());
          write_beat = 0;
        end
      end
      wready <= chance(w_ready_percent);

      // write responses
      if (bvalid && bready) begin
        response_run = (response_edge == edge_count - 1) ? response_run + 1 : 1;
        if (response_run > longest_run) longest_run = response_run;
        response_edge = edge_count;
        void'(response_queue.pop_front());
        if (flight.size() > 0) begin
          count_watch(flight[0].address, flight[0].length, -1);
          void'(flight.pop_front());
        end
        responses++;
      end
      if (!(bvalid && !bready)) begin
        if (response_queue.size() > 0 && response_queue[0].due <= edge_count + 1) begin
          bvalid <= 1'b1;
          bresp <= response_queue[0].response;
          bid <= 4'd0;
        end else begin
          bvalid <= 1'b0;
        end
      end
    end
  end

  function automatic int latency_of(input logic [31:0] address);
    if (address >= slow_low && address < slow_high && slow_latency > 0) return slow_latency;
    return read_latency;
  endfunction

  // bursts still open
  function automatic int outstanding();
    return flight.size();
  endfunction

endmodule
