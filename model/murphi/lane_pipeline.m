-- ============================================================================
-- lane_pipeline.m
-- Lane packer cycle by cycle, two lanes
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LANES         : 2;
  ROWS          : 2;
  FRAMES        : 2;
  LINE          : 2;
  REGION        : 6;
  RESERVE       : 2;
  START_LEN     : 1;
  RUN_LEN       : 2;
  HEADER_LEN    : 1;
  TRAILER_LEN   : HEADER_LEN + ROWS;
  QUEUE         : 2;
  FIFO_DEPTH    : 2;
  FETCH_FREE    : 1;
  TAGS          : 16;
  MAX_BACKLOG   : 24;
  WAIT_LIMIT    : 4;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  lane_t    : 0..LANES-1;
  pick_t    : 0..LANES;
  row_t     : 0..ROWS-1;
  rows_t    : 0..ROWS;
  frame_t   : 0..FRAMES-1;
  frames_t  : 0..FRAMES;
  table_t   : 0..1;
  pos_t     : 0..REGION-1;
  words_t   : 0..REGION;
  line_t    : 0..LINE;
  tag_t     : 0..TAGS-1;
  fifo_t    : 0..FIFO_DEPTH-1;
  ffill_t   : 0..FIFO_DEPTH;
  queue_t   : 0..QUEUE-1;
  qfill_t   : 0..QUEUE;
  backlog_t : 0..MAX_BACKLOG;
  ready_t   : 0..3;

  action_t  : enum { NONE, START, RUN, EOR, ABORT, TRAILER };
  phase_t   : enum { NEED_START, IN_ROWS, NEED_TRAILER, DONE };
  word_t    : enum { ALLOC, WRITTEN };

  cell_t : record
    state : word_t;
    tag   : tag_t;
  end;

  stage_t : record
    count : line_t;
    tag   : tag_t;
  end;

  trailer_t : record
    frame     : frame_t;
    rows      : rows_t;
    next      : rows_t;
    header    : pos_t;
    tag       : tag_t;
    abandoned : boolean;
  end;

  index_write_t : record
    valid : boolean;
    frame : frame_t;
    row   : row_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- record source
  src_phase  : phase_t;
  src_frame  : frames_t;
  src_row    : row_t;
  src_runs   : 0..1;
  src_done   : rows_t;

  -- dealer
  backlog    : array[lane_t] of backlog_t;
  sent_reg   : array[lane_t] of boolean;
  resync     : array[lane_t] of boolean;
  stream     : array[lane_t] of tag_t;
  tq         : array[lane_t] of array[queue_t] of trailer_t;
  tq_fill    : array[lane_t] of qfill_t;

  -- index builder and tables
  iw         : index_write_t;
  owner      : array[table_t] of frame_t;
  entry      : array[table_t] of array[row_t] of frame_t;

  -- run buffer regions and write assemblers
  region     : array[lane_t] of array[pos_t] of cell_t;
  wp         : array[lane_t] of pos_t;
  pending    : array[lane_t] of words_t;
  unread     : array[lane_t] of words_t;

  -- lane readers
  rp         : array[lane_t] of pos_t;
  entries    : array[lane_t] of boolean;
  rr         : lane_t;
  read_stage : array[lane_t] of stage_t;
  capture    : array[lane_t] of stage_t;

  -- lane FIFOs and ports
  fifo       : array[lane_t] of array[fifo_t] of tag_t;
  fill       : array[lane_t] of ffill_t;
  out_valid  : array[lane_t] of boolean;
  out_tag    : array[lane_t] of tag_t;
  expect     : array[lane_t] of tag_t;
  wait       : array[lane_t] of 0..WAIT_LIMIT;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function wrap(p : 0..2*REGION) : pos_t;
begin
  return p % REGION;
end;

function next_tag(t : tag_t; n : 0..TAGS) : tag_t;
begin
  return (t + n) % TAGS;
end;

function line_of(p : pos_t) : 0..REGION/LINE-1;
begin
  return p / LINE;
end;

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

-- Words from the read pointer that one fetch may take: written, in the
-- same line, and not past the head trailer's header.
function region_words(l : lane_t) : line_t;
  var n : line_t;
  var p : pos_t;
begin
  n := 0;
  p := rp[l];
  while n < unread[l] & (n = 0 | p % LINE != 0) do
    n := n + 1;
    if tq_fill[l] > 0 & tq[l][0].header = p then
      return n;
    end;
    p := wrap(p + 1);
  end;
  return n;
end;

function fifo_free(l : lane_t) : 0..FIFO_DEPTH;
begin
  return FIFO_DEPTH - fill[l] - read_stage[l].count - capture[l].count;
end;

procedure allocate(l : lane_t; n : words_t);
  var p : pos_t;
begin
  p := wrap(wp[l] + pending[l]);
  for i : 1..REGION do
    if i <= n then
      assert isundefined(region[l][p].state) "dealer allocates a word in use";
      region[l][p].state := ALLOC;
      region[l][p].tag := stream[l];
      stream[l] := next_tag(stream[l], 1);
      p := wrap(p + 1);
    end;
  end;
  pending[l] := pending[l] + n;
end;

function room(l : lane_t) : words_t;
begin
  return REGION - pending[l] - unread[l];
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure cycle(act : action_t; ready : ready_t);
  var sent      : array[lane_t] of boolean;
  var pop       : array[lane_t] of boolean;
  var a_lane    : pick_t;
  var a_words   : line_t;
  var a_full    : boolean;
  var b_lane    : pick_t;
  var b_words   : line_t;
  var e_read    : array[lane_t] of boolean;
  var e_mode    : array[lane_t] of boolean;
  var free      : array[lane_t] of 0..FIFO_DEPTH;
  var e_table   : array[lane_t] of table_t;
  var e_row     : array[lane_t] of row_t;
  var ready_l   : boolean;
  var moved     : array[lane_t] of boolean;
  var l2        : pick_t;
  var t         : table_t;
  var f         : frame_t;
  var p         : pos_t;
  var dealt     : array[lane_t] of 0..TRAILER_LEN+START_LEN;
begin

  -- lane ports
  for l : lane_t do
    if l = 0 then
      ready_l := ready % 2 = 1;
    else
      ready_l := ready / 2 = 1;
    end;
    sent[l] := out_valid[l] & ready_l;
    if sent[l] then
      assert out_tag[l] = expect[l] "lane word out of order";
      expect[l] := next_tag(expect[l], 1);
    end;
    pop[l] := (!out_valid[l] | ready_l) & fill[l] > 0;
  end;

  -- port A choice, full line first
  a_lane := LANES;
  a_full := false;
  a_words := 0;
  for l : lane_t do
    if pending[l] > 0 then
      if wp[l] % LINE = 0 & pending[l] >= LINE then
        if !a_full then
          a_lane := l;
          a_full := true;
        end;
      elsif a_lane = LANES then
        a_lane := l;
      end;
    end;
  end;
  if a_lane != LANES then
    a_words := LINE - wp[a_lane] % LINE;
    if pending[a_lane] < a_words then
      a_words := pending[a_lane];
    end;
  end;

  -- index write, counted before a read of the same entry
  if iw.valid then
    t := iw.frame % 2;
    entry[t][iw.row] := iw.frame;
    for l : lane_t do
      for q : queue_t do
        if q < tq_fill[l] then
          if tq[l][q].frame != iw.frame & tq[l][q].frame % 2 = t
             & !tq[l][q].abandoned
             & iw.row >= tq[l][q].next & iw.row < tq[l][q].rows then
            tq[l][q].abandoned := true;
          end;
        end;
      end;
    end;
  end;

  -- index reads
  for l : lane_t do
    e_mode[l] := entries[l];
    free[l] := fifo_free(l);
    e_read[l] := false;
    if entries[l] & free[l] >= FETCH_FREE then
      e_table[l] := tq[l][0].frame % 2;
      e_row[l] := tq[l][0].next;
      if !tq[l][0].abandoned & e_row[l] < tq[l][0].rows then
        e_read[l] := true;
      end;
    end;
  end;
  for l : lane_t do
    if e_read[l] then
      assert !(iw.valid & iw.frame % 2 = e_table[l] & iw.row = e_row[l])
        "index table read and written at one address";
      assert entry[e_table[l]][e_row[l]] = tq[l][0].frame
        "trailer reads another frame's entry";
      for k : lane_t do
        if k != l & e_read[k] then
          assert e_table[k] != e_table[l] "two lanes read one index table";
        end;
      end;
    end;
  end;

  -- port B choice, round robin
  b_lane := LANES;
  b_words := 0;
  for i : 0..LANES-1 do
    l2 := (rr + i) % LANES;
    if b_lane = LANES & !entries[l2] & unread[l2] > 0
       & free[l2] >= FETCH_FREE
       & !(a_lane = l2 & line_of(wp[l2]) = line_of(rp[l2])) then
      b_lane := l2;
    end;
  end;
  if b_lane != LANES then
    b_words := region_words(b_lane);
    if free[b_lane] < b_words then
      b_words := free[b_lane];
    end;
    rr := (b_lane + 1) % LANES;
  end;

  -- progress of each lane, for the stall check
  for l : lane_t do
    moved[l] := out_valid[l] | expect[l] = stream[l] | a_lane = l | b_lane = l
              | e_read[l] | fill[l] > 0 | read_stage[l].count > 0
              | capture[l].count > 0
              | (e_mode[l] & free[l] >= FETCH_FREE);
  end;

  -- FIFO and output registers
  for l : lane_t do
    if pop[l] then
      out_valid[l] := true;
      out_tag[l] := fifo[l][0];
      for i : fifo_t do
        if i + 1 < fill[l] then
          fifo[l][i] := fifo[l][i + 1];
        end;
      end;
      fill[l] := fill[l] - 1;
      undefine fifo[l][fill[l]];
    elsif sent[l] then
      out_valid[l] := false;
      undefine out_tag[l];
    end;

    for i : 0..LINE-1 do
      if i < capture[l].count then
        assert fill[l] < FIFO_DEPTH "lane FIFO overflow";
        fifo[l][fill[l]] := next_tag(capture[l].tag, i);
        fill[l] := fill[l] + 1;
      end;
    end;
    capture[l] := read_stage[l];
    read_stage[l].count := 0;
    undefine read_stage[l].tag;
    if capture[l].count = 0 then
      undefine capture[l].tag;
    end;
  end;

  -- port B read
  if b_lane != LANES then
    p := rp[b_lane];
    read_stage[b_lane].count := b_words;
    read_stage[b_lane].tag := region[b_lane][p].tag;
    for i : 1..LINE do
      if i <= b_words then
        assert !isundefined(region[b_lane][p].state) "reader reads a free word";
        assert region[b_lane][p].state = WRITTEN "reader reads a word not yet written";
        assert region[b_lane][p].tag = next_tag(read_stage[b_lane].tag, i - 1)
          "region words out of order";
        if tq_fill[b_lane] > 0 & tq[b_lane][0].header = p then
          entries[b_lane] := true;
        end;
        undefine region[b_lane][p];
        p := wrap(p + 1);
      end;
    end;
    rp[b_lane] := p;
    unread[b_lane] := unread[b_lane] - b_words;
  end;

  -- trailer entries, read or sent as the invalid code
  for l : lane_t do
    if e_mode[l] & free[l] >= FETCH_FREE
       & (e_read[l] | tq[l][0].abandoned | tq[l][0].next >= tq[l][0].rows) then
      read_stage[l].count := 1;
      read_stage[l].tag := next_tag(tq[l][0].tag, HEADER_LEN + tq[l][0].next);
      if tq[l][0].next = ROWS - 1 then
        for q : queue_t do
          if q + 1 < tq_fill[l] then
            tq[l][q] := tq[l][q + 1];
          end;
        end;
        tq_fill[l] := tq_fill[l] - 1;
        undefine tq[l][tq_fill[l]];
        entries[l] := false;
      else
        tq[l][0].next := tq[l][0].next + 1;
      end;
    end;
  end;

  -- port A write
  if a_lane != LANES then
    p := wp[a_lane];
    for i : 1..LINE do
      if i <= a_words then
        assert !isundefined(region[a_lane][p].state) "write into a free word";
        assert region[a_lane][p].state = ALLOC "write overwrites an unread word";
        region[a_lane][p].state := WRITTEN;
        p := wrap(p + 1);
      end;
    end;
    wp[a_lane] := p;
    pending[a_lane] := pending[a_lane] - a_words;
    unread[a_lane] := unread[a_lane] + a_words;
  end;

  -- dealer
  for l : lane_t do
    dealt[l] := 0;
  end;
  iw.valid := false;
  undefine iw.frame;
  undefine iw.row;

  switch act
  case START:
    f := src_frame;
    for l : lane_t do
      if room(l) >= START_LEN then
        allocate(l, START_LEN);
        dealt[l] := START_LEN;
        resync[l] := false;
      else
        resync[l] := true;
      end;
    end;
    owner[f % 2] := f;
    src_phase := IN_ROWS;
    src_row := 0;
    src_runs := 0;
    src_done := 0;

  case RUN:
    l2 := least_backlog();
    if l2 != LANES then
      if room(l2) >= RUN_LEN + RESERVE then
        allocate(l2, RUN_LEN);
        dealt[l2] := RUN_LEN;
      end;
    end;
    src_runs := 1;

  case EOR:
    iw.valid := true;
    iw.frame := src_frame;
    iw.row := src_row;
    src_done := src_row + 1;
    if src_row = ROWS - 1 then
      src_phase := NEED_TRAILER;
      undefine src_row;
      undefine src_runs;
    else
      src_row := src_row + 1;
      src_runs := 0;
    end;

  case ABORT:
    src_phase := NEED_TRAILER;
    undefine src_row;
    undefine src_runs;

  case TRAILER:
    f := src_frame;
    l2 := least_backlog();
    if l2 != LANES then
      if tq_fill[l2] < QUEUE & room(l2) >= HEADER_LEN then
        tq[l2][tq_fill[l2]].frame := f;
        tq[l2][tq_fill[l2]].rows := src_done;
        tq[l2][tq_fill[l2]].next := 0;
        tq[l2][tq_fill[l2]].header := wrap(wp[l2] + pending[l2]);
        tq[l2][tq_fill[l2]].tag := stream[l2];
        tq[l2][tq_fill[l2]].abandoned := false;
        tq_fill[l2] := tq_fill[l2] + 1;
        allocate(l2, HEADER_LEN);
        stream[l2] := next_tag(stream[l2], ROWS);
        dealt[l2] := TRAILER_LEN;
      end;
    end;
    src_frame := src_frame + 1;
    undefine src_done;
    if src_frame = FRAMES then
      src_phase := DONE;
    else
      src_phase := NEED_START;
    end;

  case NONE:
  end;

  for l : lane_t do
    if moved[l] then
      wait[l] := 0;
    else
      assert wait[l] < WAIT_LIMIT "lane stalls with words due and a free FIFO";
      wait[l] := wait[l] + 1;
    end;

    if sent_reg[l] then
      backlog[l] := backlog[l] + dealt[l] - 1;
    else
      backlog[l] := backlog[l] + dealt[l];
    end;
    sent_reg[l] := sent[l];
  end;
end;

-- ----------------------------------------------------------------------------
-- Inputs
-- ----------------------------------------------------------------------------

function offered(act : action_t) : boolean;
begin
  switch act
  case NONE:    return true;
  case START:   return src_phase = NEED_START;
  case RUN:     return src_phase = IN_ROWS & src_runs = 0;
  case EOR:     return src_phase = IN_ROWS;
  case ABORT:   return src_phase = IN_ROWS;
  case TRAILER: return src_phase = NEED_TRAILER;
  end;
  return false;
end;

-- Ready is only varied on lanes that offer a word, because it has no
-- effect on the others.
function ready_used(ready : ready_t) : boolean;
begin
  return (out_valid[0] | ready % 2 = 0) & (out_valid[1] | ready / 2 = 0);
end;

ruleset act : action_t; ready : ready_t do
  rule "clock"
    offered(act) & ready_used(ready)
  ==>
  begin
    cycle(act, ready);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function empty() : boolean;
begin
  return src_phase = DONE & !iw.valid
       & forall l : lane_t do
           expect[l] = stream[l] & !sent_reg[l] & tq_fill[l] = 0
         end;
end;

invariant "an empty packer holds no words"
  empty() ->
    forall l : lane_t do
      backlog[l] = 0 & pending[l] = 0 & unread[l] = 0 & fill[l] = 0
      & !out_valid[l] & read_stage[l].count = 0 & capture[l].count = 0
      & !entries[l]
    end;

invariant "words in a region add up"
  forall l : lane_t do pending[l] + unread[l] <= REGION end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate
begin
  src_phase := NEED_START;
  src_frame := 0;
  undefine src_row;
  undefine src_runs;
  undefine src_done;

  iw.valid := false;
  undefine iw.frame;
  undefine iw.row;
  undefine owner;
  undefine entry;

  undefine tq;
  undefine region;
  undefine fifo;
  undefine out_tag;
  rr := 0;
  for l : lane_t do
    backlog[l] := 0;
    sent_reg[l] := false;
    resync[l] := false;
    stream[l] := 0;
    tq_fill[l] := 0;
    wp[l] := 0;
    pending[l] := 0;
    unread[l] := 0;
    rp[l] := 0;
    entries[l] := false;
    read_stage[l].count := 0;
    undefine read_stage[l].tag;
    capture[l].count := 0;
    undefine capture[l].tag;
    fill[l] := 0;
    out_valid[l] := false;
    expect[l] := 0;
    wait[l] := 0;
  end;
end;
