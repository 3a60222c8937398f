-- ============================================================================
-- lane_messages.m
-- Lane dealing, frame order and trailers as messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LANES         : 2;
  ROWS          : 2;
  FRAMES        : 5;
  RUNS_PER_ROW  : 1;
  REGION        : 16;
  RESERVE       : 8;
  START_LEN     : 4;
  HEADER_LEN    : 2;
  ENTRY_LEN     : 2;
  RUN_LEN       : 4;
  TRAILER_LEN   : HEADER_LEN + ROWS * ENTRY_LEN;
  QUEUE         : 2;
  SLOTS         : REGION / HEADER_LEN;
  MAX_BACKLOG   : REGION + QUEUE * ROWS * ENTRY_LEN;

  -- Set to 1 to abandon a trailer only for a write by the frame two on.
  LITERAL_ABANDON : 0;

  -- Set to 1 to fail when two lanes may read one index table together.
  SHARED_INDEX_PORT : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  lane_t     : 0..LANES-1;
  pick_t     : 0..LANES;
  row_t      : 0..ROWS-1;
  rows_t     : 0..ROWS;
  frame_t    : 0..FRAMES-1;
  frames_t   : 0..FRAMES;
  table_t    : 0..1;
  words_t    : 0..REGION;
  backlog_t  : 0..MAX_BACKLOG;
  slot_t     : 0..SLOTS-1;
  fill_t     : 0..SLOTS;
  queue_t    : 0..QUEUE-1;
  qfill_t    : 0..QUEUE;
  runs_t     : 0..RUNS_PER_ROW;

  kind_t     : enum { START, RUN, TRAILER };
  phase_t    : enum { NEED_START, IN_ROWS, NEED_TRAILER, DONE };

  item_t : record
    kind  : kind_t;
    frame : frame_t;
    row   : row_t;
    len   : words_t;
  end;

  trailer_t : record
    frame     : frame_t;
    rows      : rows_t;
    next      : rows_t;
    abandoned : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- record source
  src_phase     : phase_t;
  src_frame     : frames_t;
  src_row       : row_t;
  src_runs      : runs_t;

  -- index tables
  owner         : array[table_t] of frame_t;
  written       : array[table_t] of rows_t;
  entry         : array[table_t] of array[row_t] of frame_t;

  -- lanes
  items         : array[lane_t] of array[slot_t] of item_t;
  fill          : array[lane_t] of fill_t;
  used          : array[lane_t] of words_t;
  backlog       : array[lane_t] of backlog_t;
  resync        : array[lane_t] of boolean;
  tq            : array[lane_t] of array[queue_t] of trailer_t;
  tq_fill       : array[lane_t] of qfill_t;
  in_trailer    : array[lane_t] of boolean;

  -- link receivers
  rx_frame      : array[lane_t] of frame_t;
  rx_closed     : array[lane_t] of boolean;
  rx_row        : array[lane_t] of row_t;

  -- scoreboard
  omitted_start : array[lane_t] of array[frame_t] of boolean;
  trailer_lane  : array[frame_t] of lane_t;

-- ----------------------------------------------------------------------------
-- Dealer helpers
-- ----------------------------------------------------------------------------

function least_backlog() : pick_t;
  var best : pick_t;
begin
  best := LANES;
  for l : lane_t do
    if !resync[l] then
      if best = LANES then
        best := l;
      elsif backlog[l] < backlog[best] then
        best := l;
      end;
    end;
  end;
  return best;
end;

procedure append(l : lane_t; kind : kind_t; frame : frame_t; row : row_t; len : words_t);
begin
  assert fill[l] < SLOTS "lane item slots overflow";
  items[l][fill[l]].kind  := kind;
  items[l][fill[l]].frame := frame;
  if kind = RUN then
    items[l][fill[l]].row := row;
  end;
  items[l][fill[l]].len := len;
  fill[l] := fill[l] + 1;
  used[l] := used[l] + len;
end;

procedure pop_item(l : lane_t);
begin
  for s : slot_t do
    if s + 1 < fill[l] then
      items[l][s] := items[l][s + 1];
    end;
  end;
  fill[l] := fill[l] - 1;
  undefine items[l][fill[l]];
end;

procedure pop_trailer(l : lane_t);
begin
  for q : queue_t do
    if q + 1 < tq_fill[l] then
      tq[l][q] := tq[l][q + 1];
    end;
  end;
  tq_fill[l] := tq_fill[l] - 1;
  undefine tq[l][tq_fill[l]];
end;

-- A table write by a later frame abandons every queued trailer of the table
-- that would still read that entry as valid.
procedure write_entry(f : frame_t; r : row_t);
  var t : table_t;
begin
  t := f % 2;
  entry[t][r] := f;
  written[t] := r + 1;

  for l : lane_t do
    for q : queue_t do
      if q < tq_fill[l] then
        if tq[l][q].frame != f & tq[l][q].frame % 2 = t & !tq[l][q].abandoned
           & r >= tq[l][q].next & r < tq[l][q].rows
           & (LITERAL_ABANDON = 0 | tq[l][q].frame + 2 = f) then
          tq[l][q].abandoned := true;
        end;
      end;
    end;
  end;
end;

procedure next_frame();
begin
  src_frame := src_frame + 1;
  undefine src_row;
  undefine src_runs;
  if src_frame = FRAMES then
    src_phase := DONE;
  else
    src_phase := NEED_START;
  end;
end;

-- ----------------------------------------------------------------------------
-- Dealer
-- ----------------------------------------------------------------------------

rule "deal start records"
  src_phase = NEED_START
==>
  var f : frame_t;
begin
  f := src_frame;

  for l : lane_t do
    if used[l] + START_LEN <= REGION then
      append(l, START, f, 0, START_LEN);
      backlog[l] := backlog[l] + START_LEN;
      resync[l] := false;
    else
      resync[l] := true;
      omitted_start[l][f] := true;
    end;
  end;

  owner[f % 2] := f;
  written[f % 2] := 0;

  src_phase := IN_ROWS;
  src_row := 0;
  src_runs := 0;
end;

rule "deal run record"
  src_phase = IN_ROWS & src_runs < RUNS_PER_ROW
==>
  var l : pick_t;
begin
  l := least_backlog();
  if l != LANES & used[l] + RUN_LEN + RESERVE <= REGION then
    append(l, RUN, src_frame, src_row, RUN_LEN);
    backlog[l] := backlog[l] + RUN_LEN;
  end;
  src_runs := src_runs + 1;
end;

rule "deal end of row"
  src_phase = IN_ROWS
==>
begin
  write_entry(src_frame, src_row);
  if src_row = ROWS - 1 then
    undefine src_row;
    undefine src_runs;
    src_phase := NEED_TRAILER;
  else
    src_row := src_row + 1;
    src_runs := 0;
  end;
end;

rule "abort frame"
  src_phase = IN_ROWS
==>
begin
  undefine src_row;
  undefine src_runs;
  src_phase := NEED_TRAILER;
end;

rule "deal trailer"
  src_phase = NEED_TRAILER
==>
  var f : frame_t;
  var l : pick_t;
begin
  f := src_frame;
  assert owner[f % 2] = f "trailer dealt after its table changed owner";

  l := least_backlog();
  if l != LANES & tq_fill[l] < QUEUE & used[l] + HEADER_LEN <= REGION then
    append(l, TRAILER, f, 0, HEADER_LEN);
    backlog[l] := backlog[l] + TRAILER_LEN;
    tq[l][tq_fill[l]].frame := f;
    tq[l][tq_fill[l]].rows := written[f % 2];
    tq[l][tq_fill[l]].next := 0;
    tq[l][tq_fill[l]].abandoned := false;
    tq_fill[l] := tq_fill[l] + 1;
    trailer_lane[f] := l;
  end;

  next_frame();
end;

-- ----------------------------------------------------------------------------
-- Lane ports and link receivers
-- ----------------------------------------------------------------------------

ruleset l : lane_t do

  rule "send start record"
    !in_trailer[l] & fill[l] > 0 & items[l][0].kind = START
  ==>
    var f : frame_t;
  begin
    f := items[l][0].frame;

    if !isundefined(rx_frame[l]) then
      assert f > rx_frame[l] "start record out of frame order";
      if !isundefined(trailer_lane[rx_frame[l]]) then
        assert trailer_lane[rx_frame[l]] != l "start record before the trailer of its lane";
      end;
    end;
    for h : frame_t do
      if h < f & (isundefined(rx_frame[l]) | h > rx_frame[l]) then
        assert omitted_start[l][h] "frame without start record or count";
      end;
      if h <= f then
        omitted_start[l][h] := false;
      end;
    end;

    rx_frame[l] := f;
    rx_closed[l] := false;
    rx_row[l] := 0;

    used[l] := used[l] - START_LEN;
    backlog[l] := backlog[l] - START_LEN;
    pop_item(l);
  end;

  rule "send run record"
    !in_trailer[l] & fill[l] > 0 & items[l][0].kind = RUN
  ==>
  begin
    assert !isundefined(rx_frame[l]) "run record before any start record";
    assert items[l][0].frame = rx_frame[l] "run record of another frame";
    assert !rx_closed[l] "run record after its trailer";
    assert items[l][0].row >= rx_row[l] "run record out of row order";
    rx_row[l] := items[l][0].row;

    used[l] := used[l] - items[l][0].len;
    backlog[l] := backlog[l] - items[l][0].len;
    pop_item(l);
  end;

  rule "send trailer header"
    !in_trailer[l] & fill[l] > 0 & items[l][0].kind = TRAILER
  ==>
  begin
    assert tq_fill[l] > 0 "trailer header without queue entry";
    assert tq[l][0].frame = items[l][0].frame "trailer queue out of order";
    assert !isundefined(rx_frame[l]) "trailer before any start record";
    assert items[l][0].frame = rx_frame[l] "trailer of another frame";
    assert !rx_closed[l] "second trailer in one frame";
    rx_closed[l] := true;
    undefine trailer_lane[items[l][0].frame];

    used[l] := used[l] - HEADER_LEN;
    backlog[l] := backlog[l] - HEADER_LEN;
    pop_item(l);
    in_trailer[l] := true;
  end;

  rule "send index entry"
    in_trailer[l]
  ==>
    var t : table_t;
    var r : row_t;
  begin
    t := tq[l][0].frame % 2;
    r := tq[l][0].next;

    if !tq[l][0].abandoned & r < tq[l][0].rows then
      assert !isundefined(entry[t][r]) "index entry read before written";
      assert entry[t][r] = tq[l][0].frame "index entry of another frame sent";
    end;

    backlog[l] := backlog[l] - ENTRY_LEN;
    if r = ROWS - 1 then
      pop_trailer(l);
      in_trailer[l] := false;
    else
      tq[l][0].next := r + 1;
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function drained() : boolean;
begin
  return src_phase = DONE
       & forall l : lane_t do fill[l] = 0 & tq_fill[l] = 0 & !in_trailer[l] end;
end;

rule "idle when drained"
  drained()
==>
begin
end;

function reads_table(l : lane_t; t : table_t) : boolean;
begin
  return in_trailer[l] & tq[l][0].frame % 2 = t & !tq[l][0].abandoned
       & tq[l][0].next < tq[l][0].rows;
end;

invariant "one lane reads an index table at a time"
  SHARED_INDEX_PORT = 0
  | forall t : table_t do !(reads_table(0, t) & reads_table(1, t)) end;

invariant "drained lanes hold no words"
  drained() -> forall l : lane_t do used[l] = 0 & backlog[l] = 0 end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate
begin
  src_phase := NEED_START;
  src_frame := 0;
  undefine src_row;
  undefine src_runs;

  undefine owner;
  written[0] := 0;
  written[1] := 0;
  undefine entry;

  undefine items;
  undefine tq;
  for l : lane_t do
    fill[l] := 0;
    used[l] := 0;
    backlog[l] := 0;
    resync[l] := false;
    tq_fill[l] := 0;
    in_trailer[l] := false;
    rx_closed[l] := false;
    for f : frame_t do
      omitted_start[l][f] := false;
    end;
  end;
  undefine rx_frame;
  undefine rx_row;

  undefine trailer_lane;
end;
