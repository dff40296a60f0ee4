-- Wear bank port pipeline

const
  -- size: one lane, W = 16, line period W + 8 with optional blanking
  BLOCKS: 4;
  BEATS: 2;
  LINE: 24;
  TAGS: 8;
  MAX_LAG: 2;

  -- lane update: read at stage 0, write-back at WRITE_STAGE (1 to 3)
  WRITE_STAGE: 3;

  -- environment
  HBLANK: true;
  SPLIT_BURSTS: true;

  -- behaviour under check
  CHECK_AT_GRANT: true;

type
  x_t: 0..LINE - 1;
  y_t: 0..3;
  tag_t: 0..TAGS - 1;
  lag_t: -1..TAGS - 2;
  rows_t: 0..4;
  block_t: 0..BLOCKS - 1;
  beat_t: 0..BEATS - 1;
  half_t: 0..1;

  entry_t: record
    tag: tag_t;
    rows: rows_t;
  end;

  merge_phase_t: enum {MERGE_WAIT_AR, MERGE_WAIT_R, MERGE_READ};
  read_state_t: enum {READ_PENDING, READ_DONE};
  fate_t: enum {FATE_NONE, FATE_MERGED, FATE_LOST};

var
  -- lane position and its one update in flight
  x: x_t;
  y: y_t;
  lane_tag: tag_t;
  lane_read_value: entry_t;
  entry: array [block_t] of entry_t;

  -- merge
  merge_tag: tag_t;
  merge_beat: beat_t;
  burst_end: beat_t;
  merge_phase: merge_phase_t;
  read_state: array [half_t] of read_state_t;
  fate: array [half_t] of fate_t;
  early_lost: array [half_t] of boolean;
  wait_cycles: 0..2;

-- Position helpers

-- Block rows by which the lane leads the merge. The merge waits one row
-- ahead (-1) once it has finished the row that the lane is still in.
function lag(): lag_t;
var
  difference: 0..TAGS - 1;
begin
  difference := (lane_tag - merge_tag + TAGS) % TAGS;
  if difference = TAGS - 1 then
    return -1;
  else
    return difference;
  end;
end;

-- The lane has passed cycle (cycle, row) of block row merge_tag + ahead
function past(ahead: 0..1; row: y_t; cycle: x_t): boolean;
begin
  return lag() > ahead | (lag() = ahead & (y > row | (y = row & x > cycle)));
end;

function read_cycle(block: block_t): x_t;
begin
  return 4 * block + 4;
end;

function write_cycle(block: block_t): x_t;
begin
  return 4 * block + 4 + WRITE_STAGE;
end;

-- Lane bank use in this cycle
function lane_reads(block: block_t): boolean;
begin
  return y > 0 & x = read_cycle(block);
end;

function lane_writes(block: block_t): boolean;
begin
  return x = write_cycle(block);
end;

function lane_uses_bank(bank: half_t): boolean;
begin
  return exists b: block_t do
    b % 2 = bank & (lane_reads(b) | lane_writes(b))
  end;
end;

-- A block is lost once its first update in the next block row has been
-- written to the bank in an earlier cycle
function overrun(block: block_t): boolean;
begin
  return past(1, 0, write_cycle(block));
end;

function burst_eligible(last: beat_t): boolean;
begin
  return past(0, 3, write_cycle(2 * last + 1));
end;

-- Reset state

startstate "reset"
begin
  x := 0;
  y := 0;
  lane_tag := 0;
  undefine lane_read_value;
  for b: block_t do
    undefine entry[b];
  end;

  merge_tag := 0;
  merge_beat := 0;
  undefine burst_end;
  merge_phase := MERGE_WAIT_AR;
  for h: half_t do
    undefine read_state[h];
    fate[h] := FATE_NONE;
    undefine early_lost[h];
  end;
  wait_cycles := 0;
end;

-- One clock cycle

-- Stretch the last line of a block row while the merge is MAX_LAG rows
-- behind. A merge further behind loses every block, as at MAX_LAG, and the
-- stretched line is a legal horizontal blanking.

ruleset arrive: boolean; issue: boolean; split: boolean; blank: boolean do
  rule "clock"
    (blank -> (HBLANK & x = LINE - 1))
    & (split -> (SPLIT_BURSTS & issue))
    & !(x = LINE - 1 & y = 3 & lag() = MAX_LAG & !blank)
  ==>
  var
    block: block_t;
    waiting: boolean;
  begin
    -- grant merge reads on banks that the lane leaves free
    waiting := false;
    if merge_phase = MERGE_READ then
      for h: half_t do
        if read_state[h] = READ_PENDING then
          block := 2 * merge_beat + h;
          if lane_uses_bank(h) then
            waiting := true;
          else
            if (CHECK_AT_GRANT & overrun(block)) | (!CHECK_AT_GRANT & early_lost[h]) then
              assert isundefined(entry[block].tag) | entry[block].tag != merge_tag | entry[block].rows != 4
                "merge counts a readable finished entry as lost";
              fate[h] := FATE_LOST;
            else
              assert entry[block].tag = merge_tag & entry[block].rows = 4
                "merge read sees an entry that is not the finished entry of its block row";
              fate[h] := FATE_MERGED;
            end;
            read_state[h] := READ_DONE;
          end;
        end;
      end;
    end;

    -- count cycles that a merge read waits for its bank
    if waiting then
      assert wait_cycles < 2 "merge read waits more than two cycles";
      wait_cycles := wait_cycles + 1;
    else
      wait_cycles := 0;
    end;

    -- lane read and write-back
    for b: block_t do
      if lane_reads(b) then
        assert entry[b].tag = lane_tag & entry[b].rows = y
          "lane reads an entry that is not its own partial sum";
        lane_read_value := entry[b];
      end;
      if lane_writes(b) then
        if y = 0 then
          entry[b].tag := lane_tag;
          entry[b].rows := 1;
        else
          entry[b].tag := lane_tag;
          entry[b].rows := lane_read_value.rows + 1;
          undefine lane_read_value;
        end;
      end;
    end;

    -- close a beat once both bank entries are decided
    if merge_phase = MERGE_READ & read_state[0] = READ_DONE & read_state[1] = READ_DONE then
      for h: half_t do
        assert fate[h] != FATE_NONE "block of a beat neither merged nor lost";
        fate[h] := FATE_NONE;
        undefine read_state[h];
        undefine early_lost[h];
      end;
      if merge_beat = BEATS - 1 then
        merge_beat := 0;
        merge_tag := (merge_tag + 1) % TAGS;
        merge_phase := MERGE_WAIT_AR;
        undefine burst_end;
      elsif merge_beat = burst_end then
        merge_beat := merge_beat + 1;
        merge_phase := MERGE_WAIT_AR;
        undefine burst_end;
      else
        merge_beat := merge_beat + 1;
        merge_phase := MERGE_WAIT_R;
      end;
    end;

    -- take a read beat, with bank reads from the next cycle
    if merge_phase = MERGE_WAIT_R & arrive then
      for h: half_t do
        read_state[h] := READ_PENDING;
        if !CHECK_AT_GRANT then
          early_lost[h] := overrun(2 * merge_beat + h);
        end;
      end;
      merge_phase := MERGE_READ;
    end;

    -- issue a read burst once row 3 of every block in it is written
    if merge_phase = MERGE_WAIT_AR & issue then
      if split then
        burst_end := merge_beat;
      else
        burst_end := BEATS - 1;
      end;
      if burst_eligible(burst_end) then
        merge_phase := MERGE_WAIT_R;
      else
        undefine burst_end;
      end;
    end;

    -- advance the pixel position
    if !blank then
      if x = LINE - 1 then
        x := 0;
        if y = 3 then
          y := 0;
          lane_tag := (lane_tag + 1) % TAGS;
        else
          y := y + 1;
        end;
      else
        x := x + 1;
      end;
    end;
  end;
end;

liveness "the merge finishes a block row"
  merge_phase = MERGE_WAIT_AR & merge_beat = 0;

-- Reachability of the cases above
cover "a merge read waits for the lane"
  wait_cycles = 1;

cover "a block is merged"
  fate[0] = FATE_MERGED | fate[1] = FATE_MERGED;

cover "a block is lost"
  fate[0] = FATE_LOST | fate[1] = FATE_LOST;

cover "the merge runs two block rows behind"
  lag() = MAX_LAG & merge_phase = MERGE_READ;
