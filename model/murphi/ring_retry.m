-- Ring node refusal and retry

const
  -- size: two senders on one core-held address, four-entry write FIFO
  SENDERS: 2;
  REQUESTS: 4;
  DEPTH: 4;

  -- environment
  CORE_RESETS: 1;
  RING_RESETS: 1;
  MAX_OUTSTANDING: 1;

  -- behaviour under check
  CLEAR_FETCH_ON_LINK_RESET: true;
  DROP_STALE_FETCH: true;

  -- derived
  WRITES: SENDERS * REQUESTS;
  ORDINALS: WRITES + CORE_RESETS + 1;

type
  sender_t: 0..SENDERS - 1;
  request_t: 0..REQUESTS - 1;
  request_pointer_t: 0..REQUESTS;
  slot_t: 0..MAX_OUTSTANDING - 1;
  write_id_t: 0..WRITES - 1;
  ordinal_t: 0..ORDINALS - 1;
  depth_t: 0..DEPTH;
  position_t: 0..DEPTH - 1;

  flit_place_t: enum {FLIT_NONE, FLIT_TO_NODE, FLIT_BACK};
  flit_t: record
    place: flit_place_t;
    write: boolean;
    request: request_t;
    response: boolean;
    data: ordinal_t;
    behind: boolean;
  end;

  sender_record_t: record
    next_request: request_pointer_t;
    stopped: boolean;
    flit: array [slot_t] of flit_t;
    floor: array [slot_t] of ordinal_t;
  end;

  fifo_entry_t: record
    write: boolean;
    id: write_id_t;
  end;

  fetch_state_t: enum {FETCH_NONE, FETCH_IN_FLIGHT, FETCH_HELD};
  write_state_t: enum {WRITE_NONE, WRITE_ACCEPTED, WRITE_EXECUTED, WRITE_DROPPED};

var
  -- senders on the ring
  sender: array [sender_t] of sender_record_t;

  -- ring node
  core_active: boolean;
  fetch: fetch_state_t;
  fetch_stale: boolean;
  held: ordinal_t;
  fifo: array [position_t] of fifo_entry_t;
  fifo_count: depth_t;

  -- core side
  core_in_reset: boolean;
  register: ordinal_t;
  message_valid: boolean;
  message: ordinal_t;
  core_resets: 0..CORE_RESETS;
  ring_resets: 0..RING_RESETS;

  -- accounting
  last_ordinal: ordinal_t;
  request_is_write: array [write_id_t] of boolean;
  write_state: array [write_id_t] of write_state_t;
  write_ordinal: array [write_id_t] of ordinal_t;
  ended: boolean;

-- Sender and FIFO helpers

function write_id(s: sender_t; r: request_t): write_id_t;
begin
  return s * REQUESTS + r;
end;

function outstanding(s: sender_t): 0..MAX_OUTSTANDING;
var
  count: 0..MAX_OUTSTANDING;
begin
  count := 0;
  for k: slot_t do
    if sender[s].flit[k].place != FLIT_NONE then
      count := count + 1;
    end;
  end;
  return count;
end;

function sender_done(s: sender_t): boolean;
begin
  return sender[s].stopped | (sender[s].next_request = REQUESTS & outstanding(s) = 0);
end;

function run_complete(): boolean;
begin
  return forall s: sender_t do sender_done(s) end
       & fifo_count = 0
       & !message_valid;
end;

procedure free_flit(s: sender_t; k: slot_t);
begin
  sender[s].flit[k].place := FLIT_NONE;
  undefine sender[s].flit[k].write;
  undefine sender[s].flit[k].request;
  undefine sender[s].flit[k].response;
  undefine sender[s].flit[k].data;
  undefine sender[s].flit[k].behind;
  undefine sender[s].floor[k];
end;

-- Keep the flits of one sender in order on their way to the node
function behind_other(s: sender_t; k: slot_t): boolean;
begin
  return exists o: slot_t do o != k & sender[s].flit[o].place = FLIT_TO_NODE end;
end;

procedure push(write: boolean; id: write_id_t);
begin
  fifo[fifo_count].write := write;
  if write then
    fifo[fifo_count].id := id;
  end;
  fifo_count := fifo_count + 1;
end;

procedure pop();
begin
  for p: position_t do
    if p + 1 < fifo_count then
      fifo[p] := fifo[p + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

-- Clear both sides of every crossing (link reset)
procedure clear_crossings();
begin
  for p: position_t do
    if p < fifo_count & fifo[p].write then
      write_state[fifo[p].id] := WRITE_DROPPED;
    end;
  end;
  undefine fifo;
  fifo_count := 0;
  message_valid := false;
  undefine message;
  core_active := false;
  if CLEAR_FETCH_ON_LINK_RESET then
    fetch := FETCH_NONE;
    fetch_stale := false;
    undefine held;
  end;
end;

-- Reset state

startstate "reset"
begin
  for s: sender_t do
    sender[s].next_request := 0;
    sender[s].stopped := false;
    for k: slot_t do
      free_flit(s, k);
    end;
  end;

  core_active := true;
  fetch := FETCH_NONE;
  fetch_stale := false;
  undefine held;
  undefine fifo;
  fifo_count := 0;

  core_in_reset := false;
  register := 0;
  message_valid := false;
  undefine message;
  core_resets := 0;
  ring_resets := 0;

  last_ordinal := 0;
  for w: write_id_t do
    undefine request_is_write[w];
    write_state[w] := WRITE_NONE;
    undefine write_ordinal[w];
  end;
  ended := false;
end;

-- Senders

ruleset s: sender_t do
  ruleset k: slot_t do
    ruleset write: boolean do
      rule "sender issues a request"
        !sender[s].stopped
        & sender[s].next_request < REQUESTS
        & sender[s].flit[k].place = FLIT_NONE
        & outstanding(s) < MAX_OUTSTANDING
      ==>
      begin
        sender[s].flit[k].place := FLIT_TO_NODE;
        sender[s].flit[k].write := write;
        sender[s].flit[k].request := sender[s].next_request;
        sender[s].flit[k].response := false;
        sender[s].flit[k].behind := behind_other(s, k);
        request_is_write[write_id(s, sender[s].next_request)] := write;
        if !write then
          -- every write accepted so far must be visible to this read
          sender[s].floor[k] := last_ordinal;
        end;
        sender[s].next_request := sender[s].next_request + 1;
      end;
    end;

    rule "sender takes a returned flit"
      sender[s].flit[k].place = FLIT_BACK
    ==>
    begin
      if sender[s].flit[k].response then
        if !sender[s].flit[k].write then
          assert sender[s].flit[k].data >= sender[s].floor[k]
            "read returns a value older than a write accepted before the read was issued";
        end;
        free_flit(s, k);
      else
        -- resend a refused request
        sender[s].flit[k].place := FLIT_TO_NODE;
        sender[s].flit[k].behind := behind_other(s, k);
      end;
    end;
  end;
end;

-- Ring node

ruleset s: sender_t do
  ruleset k: slot_t do
    rule "node handles a request"
      sender[s].flit[k].place = FLIT_TO_NODE & !sender[s].flit[k].behind
    ==>
    var
      id: write_id_t;
    begin
      alias f: sender[s].flit[k] do
        if f.write then
          if core_active & fifo_count < DEPTH then
            id := write_id(s, f.request);
            assert write_state[id] = WRITE_NONE "write accepted twice";
            last_ordinal := last_ordinal + 1;
            write_state[id] := WRITE_ACCEPTED;
            write_ordinal[id] := last_ordinal;
            push(true, id);
            f.response := true;

            -- release a held value, and spoil a fetch still in flight
            if fetch = FETCH_HELD then
              fetch := FETCH_NONE;
              undefine held;
            elsif fetch = FETCH_IN_FLIGHT & DROP_STALE_FETCH then
              fetch_stale := true;
            end;
          end;
        else
          if core_active & fetch = FETCH_HELD then
            f.response := true;
            f.data := held;
            fetch := FETCH_NONE;
            undefine held;
          elsif core_active & fetch = FETCH_NONE & fifo_count < DEPTH then
            push(false, 0);
            fetch := FETCH_IN_FLIGHT;
          end;
        end;
        cover "a request is refused while the core is in reset" CORE_RESETS = 0 | !core_active;
        f.place := FLIT_BACK;
      end;
      for o: slot_t do
        if sender[s].flit[o].place = FLIT_TO_NODE then
          sender[s].flit[o].behind := false;
        end;
      end;
    end;
  end;
end;

rule "held value times out"
  fetch = FETCH_HELD
==>
begin
  fetch := FETCH_NONE;
  undefine held;
end;

rule "node takes the core message"
  message_valid
==>
begin
  assert fetch = FETCH_IN_FLIGHT "core message arrives with no fetch in flight";
  cover "a fetch spoiled by a later write is dropped" !DROP_STALE_FETCH | fetch_stale;
  if fetch_stale then
    fetch := FETCH_NONE;
    fetch_stale := false;
  else
    fetch := FETCH_HELD;
    held := message;
  end;
  message_valid := false;
  undefine message;
end;

-- Core side of the write FIFO

rule "core executes a FIFO entry"
  fifo_count > 0 & !core_in_reset & (fifo[0].write | !message_valid)
==>
var
  id: write_id_t;
begin
  if fifo[0].write then
    id := fifo[0].id;
    assert write_state[id] = WRITE_ACCEPTED "write executed twice or never accepted";
    assert write_ordinal[id] > register "write executes after a later one";
    for w: write_id_t do
      if w / REQUESTS = id / REQUESTS & w < id then
        if request_is_write[w] then
          assert write_state[w] = WRITE_EXECUTED | write_state[w] = WRITE_DROPPED
            "write executes before an earlier write of its sender";
        end;
      end;
    end;
    write_state[id] := WRITE_EXECUTED;
    register := write_ordinal[id];
  else
    message := register;
    message_valid := true;
  end;
  pop();
end;

-- Resets

-- A core reset sets the registers to their reset value, which counts as the
-- newest value for the freshness check.
rule "core reset asserted"
  core_resets < CORE_RESETS & !core_in_reset
==>
begin
  cover "a core reset drops a write answered as executed"
    exists p: position_t do p < fifo_count & fifo[p].write end;
  core_resets := core_resets + 1;
  core_in_reset := true;
  clear_crossings();
  last_ordinal := last_ordinal + 1;
  register := last_ordinal;
end;

rule "core leaves reset"
  core_in_reset
==>
begin
  core_in_reset := false;
end;

rule "core active reaches the node"
  !core_in_reset & !core_active
==>
begin
  core_active := true;
end;

-- A ring reset also resets the senders, so their open requests end there.
rule "ring reset"
  ring_resets < RING_RESETS
==>
begin
  ring_resets := ring_resets + 1;
  clear_crossings();
  fetch := FETCH_NONE;
  fetch_stale := false;
  undefine held;
  for s: sender_t do
    sender[s].stopped := true;
    for k: slot_t do
      free_flit(s, k);
    end;
  end;
end;

-- End of run

rule "run complete"
  run_complete()
==>
begin
  ended := !ended;
end;

invariant "every write answered as executed is executed or lost in a reset"
  run_complete() ->
    forall w: write_id_t do write_state[w] != WRITE_ACCEPTED end;

liveness "every sender finishes"
  run_complete();

cover "a write is refused because the FIFO is full"
  fifo_count = DEPTH & exists s: sender_t do exists k: slot_t do
    sender[s].flit[k].place = FLIT_TO_NODE & sender[s].flit[k].write
  end end;

cover "a read takes a value fetched for the other sender"
  fetch = FETCH_HELD & sender[0].flit[0].place = FLIT_TO_NODE & !sender[0].flit[0].write
    & sender[1].flit[0].place = FLIT_TO_NODE & !sender[1].flit[0].write;
