// Register ring master
`timescale 1ns/1ps
module pso_tb_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  output logic        ring_in_valid,
  output logic [49:0] ring_in_flit,
  input  logic        ring_out_valid,
  input  logic [49:0] ring_out_flit
);

  localparam int SLOTS = 256;
  localparam int STATE_WAITING = 0;
  localparam int STATE_RETURNED = 1;
  localparam int STATE_DROPPED = 2;

  // flits in flight, by slot
  logic [49:0] sent_flit [SLOTS];
  logic [49:0] returned_flit [SLOTS];
  longint      due_edge [SLOTS];
  int          slot_state [SLOTS];
  int          send_queue [$];
  int          flight_queue [$];
  int          next_slot = 0;

  // ring_clk edges and reset windows
  longint edge_count = 0;
  // The power-on reset reaches the node's output register on the second edge, so its output is
  // judged from the third.
  longint fall_edge = 2;
  longint rise_edge = -100;
  logic   fall_seen = 1'b0;
  logic   rise_seen = 1'b0;
  logic   in_reset = 1'b1;

  int errors = 0;
  int refusals = 0;
  int executions = 0;
  int drops = 0;
  logic verbose = 1'b0;
  logic core_low [16];
  realtime sent_time [SLOTS];

  initial begin
    ring_in_valid = 1'b0;
    ring_in_flit = '0;
    for (int slot = 0; slot < SLOTS; slot++) slot_state[slot] = STATE_DROPPED;
    for (int index = 0; index < 16; index++) core_low[index] = 1'b0;
  end

  function automatic logic in_window(input logic [49:0] flit);
    return flit[47:32] >= 16'h4000 && flit[47:32] <= 16'h4FFF;
  endfunction

  function automatic string show(input logic [49:0] flit);
    return $sformatf("{resp %0d wr %0d addr %04h data %08h}", flit[49], flit[48], flit[47:32],
                     flit[31:0]);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL ring edge %0d: %s", edge_count, message);
  endfunction

  always @(negedge ring_rst_n) begin
    fall_seen = 1'b1;
    in_reset = 1'b1;
  end

  always @(posedge ring_rst_n) rise_seen = 1'b1;

  // check returns, drive the next flit
  always @(posedge ring_clk) begin
    int slot;
    logic matched;
    edge_count = edge_count + 1;
    core_low[int'(edge_count % 16)] = (core_rst_n !== 1'b1);

    // mark reset edges, drop every sender's request
    if (fall_seen) begin
      fall_seen = 1'b0;
      fall_edge = edge_count;
      foreach (send_queue[index]) begin
        slot_state[send_queue[index]] = STATE_DROPPED;
        drops++;
      end
      send_queue.delete();
    end
    if (rise_seen) begin
      rise_seen = 1'b0;
      rise_edge = edge_count;
      in_reset = 1'b0;
    end

    // match the flit that entered two edges ago
    matched = 1'b0;
    while (flight_queue.size() > 0 && due_edge[flight_queue[0]] <= edge_count) begin
      slot = flight_queue.pop_front();
      if (due_edge[slot] < edge_count) begin
        slot_state[slot] = STATE_DROPPED;
        drops++;
      end else if (quiet_edge(edge_count)) begin
        slot_state[slot] = STATE_DROPPED;
        drops++;
      end else if (!ring_out_valid) begin
        if (edge_count == fall_edge) begin
          slot_state[slot] = STATE_DROPPED;
          drops++;
        end else begin
          fail($sformatf("flit %s not returned two cycles after entry", show(sent_flit[slot])));
          slot_state[slot] = STATE_DROPPED;
        end
        matched = 1'b1;
      end else begin
        check_return(sent_flit[slot], ring_out_flit);
        if (ring_out_flit[49] && !sent_flit[slot][49] && in_window(sent_flit[slot]) &&
            sent_flit[slot][47:40] != 8'h4F && core_low[int'((edge_count - 2) % 16)] &&
            core_low[int'((edge_count - 3) % 16)])
          fail($sformatf("request %s executed during core reset", show(sent_flit[slot])));
        returned_flit[slot] = ring_out_flit;
        slot_state[slot] = STATE_RETURNED;
        if (ring_out_flit[49] && !sent_flit[slot][49]) executions++;
        else if (!sent_flit[slot][49] && in_window(sent_flit[slot])) refusals++;
        matched = 1'b1;
      end
    end
    if (ring_out_valid && !matched) begin
      if (quiet_edge(edge_count))
        fail($sformatf("flit %s sent during or just after ring reset", show(ring_out_flit)));
      else if (edge_count > fall_edge)
        fail($sformatf("unexpected flit %s", show(ring_out_flit)));
    end

    // send one queued flit, to be sampled no earlier than the 4th edge after ring reset
    if (!in_reset && ring_rst_n && edge_count >= rise_edge + 2 && send_queue.size() > 0) begin
      slot = send_queue.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_flit <= sent_flit[slot];
      due_edge[slot] = edge_count + 3;
      sent_time[slot] = $realtime;
      flight_queue.push_back(slot);
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_flit <= '0;
    end
  end

  // edges at which the node must send nothing
  function automatic logic quiet_edge(input longint edge_number);
    if (edge_number > fall_edge && (in_reset || edge_number <= rise_edge + 4)) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_return(input logic [49:0] sent, input logic [49:0] seen);
    if (sent[49] || !in_window(sent) || !seen[49]) begin
      if (seen !== sent)
        fail($sformatf("flit %s should leave unchanged, seen %s", show(sent), show(seen)));
    end else if (seen[48:32] !== sent[48:32] || (sent[48] && seen[31:0] !== sent[31:0])) begin
      fail($sformatf("executed request %s returned as %s", show(sent), show(seen)));
    end
  endtask

  // queue one flit and return its slot
  task automatic post(input logic [49:0] flit, output int slot);
    slot = next_slot;
    next_slot = (next_slot + 1) % SLOTS;
    if (slot_state[slot] == STATE_WAITING) fail("too many flits in flight");
    sent_flit[slot] = flit;
    sent_time[slot] = -1.0;
    due_edge[slot] = -1;
    slot_state[slot] = STATE_WAITING;
    send_queue.push_back(slot);
  endtask

  task automatic await(input int slot);
    while (slot_state[slot] == STATE_WAITING) @(posedge ring_clk);
  endtask

  // one attempt, with status 1 for executed, 0 for returned unchanged and 2 for dropped
  task automatic attempt(input logic write, input logic [15:0] address, input logic [31:0] data,
                         output logic [31:0] read_data, output int status);
    int slot;
    post({1'b0, write, address, data}, slot);
    await(slot);
    if (slot_state[slot] == STATE_DROPPED) begin
      status = 2;
      read_data = '0;
    end else begin
      status = returned_flit[slot][49] ? 1 : 0;
      read_data = returned_flit[slot][31:0];
    end
    if (verbose)
      $display("ring %s %04h %08h -> status %0d data %08h", write ? "write" : "read", address,
               data, status, read_data);
  endtask

  // repeat a request until the node executes it, counting the refusals
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        input int limit, output logic [31:0] read_data, output int tries,
                        output int status);
    tries = 0;
    forever begin
      attempt(write, address, data, read_data, status);
      if (status != 0) break;
      tries++;
      if (tries >= limit) begin
        fail($sformatf("%s of %04h refused %0d times", write ? "write" : "read", address, tries));
        break;
      end
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int tries;
    int status;
    access(1'b1, address, data, 4000, ignored, tries, status);
    if (status == 2) fail($sformatf("write of %04h dropped", address));
  endtask

  // read with retries, where two_pass requires the first attempt to be refused
  task automatic read(input logic [15:0] address, input logic two_pass, output logic [31:0] data);
    int tries;
    int status;
    access(1'b0, address, 32'h0, 4000, data, tries, status);
    if (status == 2) fail($sformatf("read of %04h dropped", address));
    if (two_pass && tries == 0)
      fail($sformatf("read of core-held %04h executed on its first attempt", address));
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

endmodule
