-- Wear merge and AXI4 ordering

const
  -- size: one lane, W = 16 (two beats of two blocks), H = 8, two frames
  BEATS: 2;
  FRAME_ROWS: 2;
  FRAMES: 2;

  -- environment
  READ_ERRORS: true;
  WRITE_ERRORS: true;
  EARLY_FRAMES: true;
  SOURCE_STOPS: true;
  SPLIT_BURSTS: true;
  HOST_SWAP: true;

  -- behaviour under check
  ORDER_RULE: true;
  ABANDON_CUT_ROW: true;
  HOST_WAITS_FOR_LAUNCH: true;

  -- derived
  BLOCKS: 2 * BEATS;
  ROWS: FRAMES * FRAME_ROWS;
  STEPS: 2 * BLOCKS;

type
  frame_t: 0..FRAMES - 1;
  launch_t: 0..FRAMES;
  row_t: 0..ROWS - 1;
  row_pointer_t: 0..ROWS;
  step_t: 0..STEPS;
  beat_t: 0..BEATS - 1;
  beat_pointer_t: 0..BEATS;
  length_t: 1..BEATS;
  block_t: 0..BLOCKS - 1;
  half_t: 0..1;
  map_t: 0..1;
  slot_t: 0..1;
  value_t: 0..2 * ROWS;
  total_t: 0..ROWS * BLOCKS;
  lost_count_t: 0..2 * ROWS * BLOCKS;

  lane_phase_t: enum {LANE_WAIT_SOF, LANE_RUN, LANE_CUT, LANE_ENDED};

  entry_state_t: enum {ENTRY_EMPTY, ENTRY_ACCUM, ENTRY_FINISHED, ENTRY_TAKEN};
  entry_t: record
    state: entry_state_t;
    row: row_t;
  end;

  beat_state_t: enum {BEAT_FREE, BEAT_READ, BEAT_WRITE, BEAT_APPLIED, BEAT_DROPPED};
  beat_record_t: record
    state: beat_state_t;
    first: boolean;
    last: boolean;
    data: array [half_t] of value_t;
    strobe: array [half_t] of boolean;
  end;

  host_state_t: enum {HOST_IDLE, HOST_WAIT_LAUNCH, HOST_POLL, HOST_FOLD_READ, HOST_FOLD_CLEAR, HOST_DONE};

var
  -- frame starts and per-frame sets
  launched: launch_t;
  control_map: map_t;
  set_map: array [frame_t] of map_t;
  set_enable: array [frame_t] of boolean;

  -- lane and its bank entries
  lane_frame: frame_t;
  lane_phase: lane_phase_t;
  lane_row: row_t;
  source_stopped: boolean;
  progress: array [row_t] of step_t;
  row_dropped: array [row_t] of boolean;
  entry: array [block_t] of entry_t;

  -- merge
  issue_row: row_pointer_t;
  issue_beat: beat_pointer_t;
  done_row: row_pointer_t;
  beat: array [slot_t] of array [beat_t] of beat_record_t;
  write_error: boolean;
  lost_count: lost_count_t;

  -- DRAM and host
  dram: array [map_t] of array [block_t] of value_t;
  folded: array [map_t] of array [block_t] of value_t;
  host_state: host_state_t;
  host_map: map_t;
  host_launch: launch_t;
  host_beat: beat_t;

  -- accounting
  expected: array [map_t] of array [block_t] of value_t;
  tainted: array [map_t] of array [block_t] of boolean;
  started_total: total_t;
  merged_total: total_t;
  lost_total: total_t;
  cut_total: total_t;
  ended: boolean;

-- Row and frame helpers

function frame_of(row: row_t): frame_t;
begin
  return row / FRAME_ROWS;
end;

function last_row_of(frame: frame_t): row_t;
begin
  return frame * FRAME_ROWS + FRAME_ROWS - 1;
end;

function slot_of(row: row_t): slot_t;
begin
  return row % 2;
end;

-- Only rows done_row and done_row + 1 can hold beats.
function row_of_slot(slot: slot_t): row_pointer_t;
begin
  if slot = done_row % 2 then
    return done_row;
  else
    return done_row + 1;
  end;
end;

function finished(row: row_t; block: block_t): boolean;
begin
  return progress[row] > BLOCKS + block;
end;

function eligible(row: row_t; first: beat_t; length: length_t): boolean;
begin
  for j: beat_t do
    if j >= first & j < first + length then
      if !finished(row, 2 * j) | !finished(row, 2 * j + 1) then
        return false;
      end;
    end;
  end;
  return true;
end;

function open_beat(state: beat_state_t): boolean;
begin
  return state != BEAT_FREE;
end;

-- The merge holds a block row from the start of its row 3 until its last
-- write response. Only rows done_row and done_row + 1 can have bursts.
function held(row: row_t): boolean;
begin
  if row < done_row | launched <= frame_of(row) then
    return false;
  elsif !set_enable[frame_of(row)] then
    return false;
  elsif row < issue_row then
    return row <= done_row + 1
         & exists j: beat_t do open_beat(beat[slot_of(row)][j].state) end;
  else
    return progress[row] > BLOCKS & !row_dropped[row];
  end;
end;

-- Report a map busy while the lane or the merge uses it
function lane_uses(map: map_t): boolean;
begin
  return (lane_phase = LANE_RUN | lane_phase = LANE_CUT) & set_map[lane_frame] = map;
end;

function merge_holds(map: map_t): boolean;
begin
  return exists g: row_t do held(g) & set_map[frame_of(g)] = map end;
end;

function map_busy(map: map_t): boolean;
begin
  return lane_uses(map) | merge_holds(map);
end;

-- Take a block row into the merge. A row that comes while the merge holds
-- three rows pushes out the older waiting row, whose entries the rows after
-- it have overwritten.
procedure take_row(row: row_t);
var
  count: 0..ROWS;
  waiting: row_t;
begin
  count := 0;
  for g: row_t do
    if g < row & held(g) then
      count := count + 1;
      if count = 2 then
        waiting := g;
      end;
    end;
  end;

  if count = 3 then
    assert waiting >= issue_row & !(waiting = issue_row & issue_beat > 0)
      "the older waiting row already has bursts";
    for b: block_t do
      assert entry[b].row > waiting
        "a full row queue drops a block row whose entries are still in the banks";
    end;
    row_dropped[waiting] := true;
    lost_total := lost_total + BLOCKS;
    lost_count := lost_count + BLOCKS;
  end;
end;

-- Detect the end of the run, with or without the last frame's pixels
function run_complete(): boolean;
begin
  return launched = FRAMES
       & lane_phase = LANE_ENDED
       & done_row = issue_row
       & issue_beat = 0
       & ((lane_frame = FRAMES - 1 & done_row = ROWS)
          | (source_stopped & done_row >= (FRAMES - 1) * FRAME_ROWS))
       & (host_state = HOST_IDLE
          | host_state = HOST_DONE
          | (host_state = HOST_WAIT_LAUNCH & host_launch = FRAMES));
end;

-- Close every row whose bursts are issued and answered
procedure advance_done_row();
var
  busy: boolean;
begin
  while done_row < issue_row do
    busy := false;
    for j: beat_t do
      if open_beat(beat[slot_of(done_row)][j].state) then
        busy := true;
      end;
    end;
    if busy then
      return;
    end;
    done_row := done_row + 1;
  end;
end;

-- Forget the progress of rows that both the lane and the merge have left
procedure release_rows();
begin
  for g: row_t do
    if g < issue_row & g < lane_frame * FRAME_ROWS then
      undefine progress[g];
      undefine row_dropped[g];
    end;
  end;
end;

procedure free_beat(slot: slot_t; j: beat_t);
begin
  beat[slot][j].state := BEAT_FREE;
  undefine beat[slot][j].first;
  undefine beat[slot][j].last;
  undefine beat[slot][j].data;
  undefine beat[slot][j].strobe;
end;

-- Find the oldest open beat, or the oldest beat waiting for read data, in
-- AXI order (row, then beat)
function matches(state: beat_state_t; reads_only: boolean): boolean;
begin
  if reads_only then
    return state = BEAT_READ;
  else
    return state != BEAT_FREE;
  end;
end;

function any_beat(reads_only: boolean): boolean;
begin
  return exists s: slot_t do exists j: beat_t do
    matches(beat[s][j].state, reads_only)
  end end;
end;

function oldest_slot(reads_only: boolean): slot_t;
var
  slot: slot_t;
begin
  for k: slot_t do
    slot := (done_row + k) % 2;
    for j: beat_t do
      if matches(beat[slot][j].state, reads_only) then
        return slot;
      end;
    end;
  end;
  return 0;
end;

function oldest_beat(reads_only: boolean): beat_t;
var
  slot: slot_t;
begin
  for k: slot_t do
    slot := (done_row + k) % 2;
    for j: beat_t do
      if matches(beat[slot][j].state, reads_only) then
        return j;
      end;
    end;
  end;
  return 0;
end;

-- The oldest open burst can answer once every beat of it is in memory
function burst_answerable(response_error: boolean): boolean;
var
  slot: slot_t;
  j: beat_pointer_t;
  dropped: boolean;
begin
  if !any_beat(false) then
    return false;
  end;
  slot := oldest_slot(false);
  j := oldest_beat(false);
  dropped := false;
  while j < BEATS do
    if beat[slot][j].state = BEAT_READ | beat[slot][j].state = BEAT_WRITE then
      return false;
    end;
    if beat[slot][j].state = BEAT_DROPPED then
      dropped := true;
    end;
    if beat[slot][j].last then
      j := BEATS;
    else
      j := j + 1;
    end;
  end;
  return dropped -> response_error;
end;

-- Reset state

startstate "reset"
begin
  launched := 0;
  control_map := 0;
  undefine set_map;
  undefine set_enable;

  lane_frame := 0;
  lane_phase := LANE_WAIT_SOF;
  undefine lane_row;
  source_stopped := false;
  for g: row_t do
    progress[g] := 0;
    row_dropped[g] := false;
  end;
  for b: block_t do
    entry[b].state := ENTRY_EMPTY;
    undefine entry[b].row;
  end;

  issue_row := 0;
  issue_beat := 0;
  done_row := 0;
  for s: slot_t do
    for j: beat_t do
      free_beat(s, j);
    end;
  end;
  write_error := false;
  lost_count := 0;

  for m: map_t do
    for b: block_t do
      dram[m][b] := 0;
      folded[m][b] := 0;
      expected[m][b] := 0;
      tainted[m][b] := false;
    end;
  end;
  host_state := HOST_IDLE;
  undefine host_map;
  undefine host_launch;
  undefine host_beat;

  started_total := 0;
  merged_total := 0;
  lost_total := 0;
  cut_total := 0;
  ended := false;
end;

-- Frame start

-- The launch takes CONTROL as it stands. Without an early frame the lane has
-- seen the whole previous frame, because the flush has ended.
ruleset enable: boolean do
  rule "frame start"
    launched < FRAMES
    & (launched = 0
       | (lane_frame = launched - 1
          & (lane_phase = LANE_ENDED
             | (EARLY_FRAMES & lane_phase = LANE_RUN & lane_row = last_row_of(lane_frame)))))
  ==>
  begin
    set_map[launched] := control_map;
    set_enable[launched] := enable;

    -- cut the old frame's stream short
    if launched > 0 & lane_phase = LANE_RUN then
      lane_phase := LANE_CUT;
    end;

    launched := launched + 1;
  end;
end;

-- Lane

-- The cut is acted on once the early frame's set has passed the lane
-- pipeline, lines before that frame's first lane pixel. The source can stop
-- after the last frame's sof, so that this pixel never comes.
ruleset row3_pixel: boolean; stop: boolean do
  rule "set passes the lane pipeline"
    lane_phase = LANE_CUT
    & (row3_pixel -> progress[lane_row] = BLOCKS)
    & (stop -> SOURCE_STOPS & launched = FRAMES)
  ==>
  var
    row: row_t;
  begin
    row := lane_row;
    cover "an early frame cuts a started block row"
      progress[row] > 0;
    cover "a cut row is finished in its row 3"
      progress[row] > BLOCKS | row3_pixel;
    cover "a started cut row is dropped"
      progress[row] > 0 & progress[row] <= BLOCKS & !row3_pixel;

    -- finish a row whose row 3 has begun, drop any other
    if ABANDON_CUT_ROW then
      if progress[row] > BLOCKS | row3_pixel then
        for b: block_t do
          if entry[b].state = ENTRY_ACCUM & entry[b].row = row then
            entry[b].state := ENTRY_FINISHED;
          end;
        end;
        if progress[row] = BLOCKS then
          take_row(row);
        end;
        progress[row] := STEPS;
      else
        cut_total := cut_total + progress[row];
        row_dropped[row] := true;
      end;
    end;

    lane_phase := LANE_ENDED;
    undefine lane_row;
    source_stopped := stop;
  end;
end;

rule "lane sof"
  (lane_phase = LANE_WAIT_SOF & launched > lane_frame)
  | (lane_phase = LANE_ENDED & lane_frame < FRAMES - 1 & launched > lane_frame + 1 & !source_stopped)
==>
begin
  if lane_phase = LANE_ENDED then
    lane_frame := lane_frame + 1;
  end;

  if set_enable[lane_frame] then
    lane_phase := LANE_RUN;
    lane_row := lane_frame * FRAME_ROWS;
  else
    lane_phase := LANE_ENDED;
  end;
  release_rows();
end;

-- Row 0 of a block (first update) overwrites the entry whatever it holds.
-- Row 3 (last update) hands a finished entry to the merge.
rule "lane update"
  lane_phase = LANE_RUN
==>
var
  step: step_t;
  block: block_t;
begin
  step := progress[lane_row];
  if step < BLOCKS then
    block := step;
    entry[block].state := ENTRY_ACCUM;
    entry[block].row := lane_row;
    started_total := started_total + 1;
  else
    block := step - BLOCKS;
    assert entry[block].state = ENTRY_ACCUM & entry[block].row = lane_row
      "lane finishes an entry that it does not own";
    entry[block].state := ENTRY_FINISHED;
  end;

  -- announce the row as its row 3 begins
  if step = BLOCKS then
    take_row(lane_row);
  end;

  progress[lane_row] := step + 1;
  if step + 1 = STEPS then
    if lane_row = last_row_of(lane_frame) then
      lane_phase := LANE_ENDED;
      undefine lane_row;
    else
      lane_row := lane_row + 1;
    end;
  end;
end;

-- Merge read bursts

ruleset length: length_t do
  rule "issue read burst"
    issue_row < ROWS
    & issue_beat < BEATS
    & launched > frame_of(issue_row)
    & set_enable[frame_of(issue_row)]
    & !row_dropped[issue_row]
    & issue_beat + length <= BEATS
    & (length = BEATS - issue_beat | SPLIT_BURSTS)
    & eligible(issue_row, issue_beat, length)
    & (ORDER_RULE -> done_row = issue_row)
    & issue_row <= done_row + 1
  ==>
  var
    slot: slot_t;
    other: slot_t;
    map: map_t;
  begin
    slot := slot_of(issue_row);
    other := 1 - slot;
    map := set_map[frame_of(issue_row)];

    -- check that no earlier access to the same address is still open
    for j: beat_t do
      if j >= issue_beat & j < issue_beat + length then
        assert beat[slot][j].state = BEAT_FREE "beat slot in use";
        if open_beat(beat[other][j].state) then
          assert set_map[frame_of(row_of_slot(other))] != map
            "read of a block row overtakes a write of an earlier block row to the same address";
        end;
        beat[slot][j].state := BEAT_READ;
        beat[slot][j].first := j = issue_beat;
        beat[slot][j].last := j = issue_beat + length - 1;
      end;
    end;

    issue_beat := issue_beat + length;
    if issue_beat = BEATS then
      issue_row := issue_row + 1;
      issue_beat := 0;
      release_rows();
    end;
  end;
end;

-- Skip disabled and dropped block rows
rule "skip block row"
  issue_row < ROWS
  & issue_beat = 0
  & launched > frame_of(issue_row)
  & (!set_enable[frame_of(issue_row)] | row_dropped[issue_row])
==>
begin
  issue_row := issue_row + 1;
  advance_done_row();
  release_rows();
end;

-- Merge read data, bank read and write beat

ruleset read_error: boolean do
  rule "read beat"
    any_beat(true)
    & (read_error -> READ_ERRORS)
  ==>
  var
    slot: slot_t;
    j: beat_t;
    row: row_t;
    map: map_t;
    block: block_t;
    overrun: boolean;
  begin
    slot := oldest_slot(true);
    j := oldest_beat(true);
    row := row_of_slot(slot);
    map := set_map[frame_of(row)];
    overrun := false;

    for h: half_t do
      block := 2 * j + h;
      alias e: entry[block] do
        if e.state = ENTRY_FINISHED & e.row = row then
          -- take the finished entry
          e.state := ENTRY_TAKEN;
          if read_error then
            beat[slot][j].strobe[h] := false;
            lost_total := lost_total + 1;
            lost_count := lost_count + 1;
          else
            beat[slot][j].data[h] := dram[map][block] + 1;
            beat[slot][j].strobe[h] := true;
            merged_total := merged_total + 1;
          end;
        elsif e.state != ENTRY_EMPTY & e.row > row then
          -- count an overrun
          overrun := true;
          beat[slot][j].strobe[h] := false;
          lost_total := lost_total + 1;
          lost_count := lost_count + 1;
        else
          error "merge reads a bank entry that is not finished for its block row";
        end;
      end;
    end;

    beat[slot][j].state := BEAT_WRITE;
    cover "a finished entry is overwritten before the merge reads it" overrun;
    cover "a read error loses a block" !READ_ERRORS | read_error;
  end;
end;

-- AXI4 slave writes and responses

ruleset s: slot_t do
  ruleset j: beat_t do
    ruleset drop: boolean do
      rule "slave applies write beat"
        beat[s][j].state = BEAT_WRITE
        & (drop -> WRITE_ERRORS)
      ==>
      var
        map: map_t;
      begin
        map := set_map[frame_of(row_of_slot(s))];
        if drop then
          beat[s][j].state := BEAT_DROPPED;
        else
          for h: half_t do
            if beat[s][j].strobe[h] then
              dram[map][2 * j + h] := beat[s][j].data[h];
            end;
          end;
          beat[s][j].state := BEAT_APPLIED;
        end;
      end;
    end;
  end;
end;

ruleset response_error: boolean do
  rule "write response"
    (response_error -> WRITE_ERRORS)
    & burst_answerable(response_error)
  ==>
  var
    slot: slot_t;
    map: map_t;
    j: beat_pointer_t;
  begin
    slot := oldest_slot(false);
    j := oldest_beat(false);
    map := set_map[frame_of(row_of_slot(slot))];
    assert beat[slot][j].first "oldest open beat does not start a burst";

    while j < BEATS do
      for h: half_t do
        if response_error then
          lost_count := lost_count + 1;
          if beat[slot][j].strobe[h] then
            tainted[map][2 * j + h] := true;
          end;
        elsif beat[slot][j].strobe[h] then
          expected[map][2 * j + h] := expected[map][2 * j + h] + 1;
        end;
      end;
      if beat[slot][j].last then
        free_beat(slot, j);
        j := BEATS;
      else
        free_beat(slot, j);
        j := j + 1;
      end;
    end;

    if response_error then
      write_error := true;
    end;
    advance_done_row();
    cover "a write error leaves a counter unknown" !WRITE_ERRORS | response_error;
  end;
end;

-- Host map swap, fold and clear

rule "host swaps maps"
  HOST_SWAP & host_state = HOST_IDLE
==>
begin
  host_map := control_map;
  control_map := 1 - control_map;
  if HOST_WAITS_FOR_LAUNCH then
    -- STATUS is read behind the write, so this tag already counts it
    host_launch := launched;
    host_state := HOST_WAIT_LAUNCH;
  else
    host_state := HOST_POLL;
  end;
end;

rule "host sees a later frame start"
  host_state = HOST_WAIT_LAUNCH & launched > host_launch
==>
begin
  undefine host_launch;
  host_state := HOST_POLL;
end;

rule "host sees the old map idle"
  host_state = HOST_POLL & !map_busy(host_map)
==>
begin
  host_beat := 0;
  host_state := HOST_FOLD_READ;
end;

rule "host folds a beat"
  host_state = HOST_FOLD_READ
==>
begin
  for h: half_t do
    folded[host_map][2 * host_beat + h] := folded[host_map][2 * host_beat + h] + dram[host_map][2 * host_beat + h];
  end;
  host_state := HOST_FOLD_CLEAR;
end;

rule "host clears a beat"
  host_state = HOST_FOLD_CLEAR
==>
begin
  for h: half_t do
    dram[host_map][2 * host_beat + h] := 0;
  end;
  if host_beat = BEATS - 1 then
    undefine host_beat;
    host_state := HOST_DONE;
  else
    host_beat := host_beat + 1;
    host_state := HOST_FOLD_READ;
  end;
end;

-- End of run

-- Toggle a flag so that the final state is neither stuck nor stuttering.
-- Every other rule moves the run forward, so the state graph has no other
-- cycle and the deadlock check also shows that every run can complete.
rule "run complete"
  run_complete()
==>
begin
  ended := !ended;
end;

-- Properties

invariant "map contents equal the merged wear"
  run_complete() ->
    forall m: map_t do forall b: block_t do
      tainted[m][b] | dram[m][b] + folded[m][b] = expected[m][b]
    end end;

invariant "every started block is merged, counted lost or cut before its row 3"
  run_complete() -> started_total = merged_total + lost_total + cut_total;

invariant "LOST_COUNT holds every lost block"
  lost_count >= lost_total;

invariant "a write error is flagged"
  (exists m: map_t do exists b: block_t do tainted[m][b] end end) -> write_error;

-- LANE_CUT lasts until the early frame's set has passed the lane pipeline
invariant "a cut frame's map goes idle without a later lane pixel"
  forall f: frame_t do
    (f + 1 < launched & lane_frame = f & lane_phase != LANE_CUT & map_busy(set_map[f]))
      -> merge_holds(set_map[f])
  end;

-- Reachability of the cases above

cover "a burst of one beat is open"
  !SPLIT_BURSTS | exists s: slot_t do
    beat[s][0].state != BEAT_FREE & beat[s][0].last
  end;

cover "the merge reads while the lane is two block rows ahead"
  lane_phase = LANE_RUN & lane_row >= done_row + 2 & any_beat(true);

cover "the host folds a map while the other map is being merged"
  !HOST_SWAP | (host_state = HOST_FOLD_READ & map_busy(1 - host_map));

cover "the host folds a cut frame's map with the source stopped"
  !SOURCE_STOPS | !EARLY_FRAMES | !HOST_SWAP
  | (source_stopped & host_state = HOST_FOLD_READ
     & set_enable[FRAMES - 2] & host_map = set_map[FRAMES - 2]);

cover "a full row queue drops the older waiting row"
  exists g: row_t do g >= issue_row & row_dropped[g] & progress[g] = STEPS end;
