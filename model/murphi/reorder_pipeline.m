-- SIZES
-- One source with all of its tables, a window of 4 slots in two bank groups of
-- two words each, sequence numbers modulo 8. One rule is one clk_half cycle.
-- Arrivals are chosen freely each cycle relative to the expected number, so
-- the model covers every order, duplicate, old and beyond-window arrival that
-- the lanes can produce. The other sources appear only as an input that takes
-- the cycle's release from this one; with SOURCES at 2 the model runs past
-- five minutes.
const
  SOURCES: 1;
  SEQ_MOD: 8;
  HALF: 6;
  WIN: 4;
  WORDS: 2;
  GAP_TIMEOUT: 2;
  OUT_DEPTH: 2;
  CHOICES: 4;

-- RULE SET
-- ARRIVAL_AFTER_RELEASE computes an arrival's slot against the expected
-- number after a release of the same cycle. That lets an arrival write the
-- word whose read the release registers on the same edge. Off, the slot is
-- computed against the expected number registered at the start of the cycle.
  ARRIVAL_AFTER_RELEASE: false;

type
  source_t: 0..SOURCES-1;
  seq_t: 0..SEQ_MOD-1;
  slot_t: 0..WIN-1;
  group_t: 0..1;
  word_t: 0..WORDS-1;
  timer_t: 0..GAP_TIMEOUT;
  count_t: 0..OUT_DEPTH;

  -- one input per bank group and cycle: none, a CRC error, or a good flit
  -- from a source whose number has the group's parity and lies from two
  -- behind to five ahead of the source's registered expected number
  input_t: 0..2+SOURCES*CHOICES-1;

  source_state_t: record
    expected: seq_t;
    bitmap: array [slot_t] of boolean;
    gap_pending: boolean;
    gap_limit: seq_t;
    probe: boolean;
    timer: timer_t;
  end;

  out_entry_t: record
    source: source_t;
    number: seq_t;
  end;

var
  -- REORDER TABLES
  src: array [source_t] of source_state_t;
  last_source: source_t;

  -- BANKS
  -- each word holds the number of the flit written to it, undefined when free
  bank: array [group_t] of array [source_t] of array [word_t] of seq_t;

  -- RELEASE PIPELINE
  read_valid: boolean;
  read_source: source_t;
  read_group: group_t;
  read_word: word_t;
  read_number: seq_t;
  out_count: count_t;
  out_fifo: array [0..OUT_DEPTH-1] of out_entry_t;

  -- CHECKER
  out_next: array [source_t] of seq_t;

-- HELPERS
function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function group_of(n: seq_t): group_t;
begin
  return n % 2;
end;

function word_of(n: seq_t): word_t;
begin
  return (n / 2) % WORDS;
end;

function bitmap_empty(s: source_t): boolean;
begin
  for k: slot_t do
    if src[s].bitmap[k] then
      return false;
    end;
  end;
  return true;
end;

function timer_running(s: source_t): boolean;
begin
  return !src[s].bitmap[0] & (!bitmap_empty(s) | src[s].gap_pending | src[s].probe);
end;

-- a word is owned while the bitmap holds the flit written to it
function word_owned(s: source_t; g: group_t; w: word_t): boolean;
var n: seq_t;
begin
  for k: slot_t do
    n := (src[s].expected + k) % SEQ_MOD;
    if src[s].bitmap[k] & group_of(n) = g & word_of(n) = w then
      return true;
    end;
  end;
  return false;
end;

function idle(): boolean;
begin
  if read_valid | out_count != 0 then
    return false;
  end;
  for s: source_t do
    if !bitmap_empty(s) then
      return false;
    end;
  end;
  return true;
end;

startstate
begin
  for s: source_t do
    src[s].expected := 0;
    for k: slot_t do
      src[s].bitmap[k] := false;
    end;
    src[s].gap_pending := false;
    undefine src[s].gap_limit;
    src[s].probe := false;
    src[s].timer := 0;
    out_next[s] := 0;
  end;
  last_source := SOURCES-1;
  undefine bank;
  read_valid := false;
  undefine read_source;
  undefine read_group;
  undefine read_word;
  undefine read_number;
  out_count := 0;
  undefine out_fifo;
end;

-- ONE CLK_HALF CYCLE
ruleset in0: input_t; in1: input_t; ready: boolean; other: boolean do
rule "cycle"
  true
==>
var
  old: array [source_t] of source_state_t;
  accepted: array [source_t] of boolean;
  released: boolean;
  rel_source: source_t;
  rel_group: group_t;
  rel_word: word_t;
  input: input_t;
  s: source_t;
  choice: 0..CHOICES-1;
  n: seq_t;
  d: seq_t;
  g: group_t;
  w: word_t;
  pick: source_t;
begin
  old := src;
  for t: source_t do
    accepted[t] := false;
  end;

  -- FABRIC OUTPUT
  if ready & out_count > 0 then
    alias head: out_fifo[0] do
      assert head.number = out_next[head.source] "flits of a source leave in order, once each";
      out_next[head.source] := (out_next[head.source] + 1) % SEQ_MOD;
    end;
    for k: 0..OUT_DEPTH-1 do
      if k + 1 < OUT_DEPTH then
        out_fifo[k] := out_fifo[k+1];
      end;
    end;
    undefine out_fifo[OUT_DEPTH-1];
    out_count := out_count - 1;
  end;

  -- BANK READ DATA
  -- the read address was registered at the end of the decision cycle; the data
  -- is captured into the output FIFO at the end of this one
  if read_valid then
    assert !isundefined(bank[read_group][read_source][read_word]) "a released word holds a flit";
    assert bank[read_group][read_source][read_word] = read_number "the released flit is the one written for its number";
    out_fifo[out_count].source := read_source;
    out_fifo[out_count].number := read_number;
    out_count := out_count + 1;
    undefine bank[read_group][read_source][read_word];
    read_valid := false;
    undefine read_source;
    undefine read_group;
    undefine read_word;
    undefine read_number;
  end;

  -- RELEASE DECISION
  -- reads the registered bitmap, so a slot written last cycle can be released
  -- now and never one written in this cycle
  released := false;
  if out_count < OUT_DEPTH & !other then
    for k: 1..SOURCES do
      pick := (last_source + k) % SOURCES;
      if !released & old[pick].bitmap[0] then
        released := true;
        rel_source := pick;
      end;
    end;
  end;
  if released then
    last_source := rel_source;
    alias r: src[rel_source] do
      rel_group := group_of(r.expected);
      rel_word := word_of(r.expected);
      read_valid := true;
      read_source := rel_source;
      read_group := rel_group;
      read_word := rel_word;
      read_number := r.expected;
      r.expected := (r.expected + 1) % SEQ_MOD;
      for k: 0..WIN-2 do
        r.bitmap[k] := r.bitmap[k+1];
      end;
      r.bitmap[WIN-1] := false;
      if r.gap_pending then
        d := distance(r.expected, r.gap_limit);
        if d >= 1 & d < HALF then
          r.gap_pending := false;
          undefine r.gap_limit;
        end;
      end;
    end;
  end;

  -- ARRIVALS AT THE BANK WRITE GRANT
  -- even group first, then odd
  for gi: group_t do
    if gi = 0 then
      input := in0;
    else
      input := in1;
    end;
    if input = 1 then
      for t: source_t do
        src[t].probe := true;
      end;
    elsif input >= 2 then
      s := (input - 2) / CHOICES;
      choice := (input - 2) % CHOICES;
      n := (old[s].expected + SEQ_MOD - 2 + (old[s].expected + gi) % 2 + 2 * choice) % SEQ_MOD;
      alias r: src[s] do
        if ARRIVAL_AFTER_RELEASE then
          d := distance(n, r.expected);
        else
          d := distance(n, old[s].expected);
          if released & rel_source = s & d < WIN then
            -- slot 0 of the registered state is the one released this cycle
            if d = 0 then
              d := SEQ_MOD - 1;
            else
              d := d - 1;
            end;
          end;
        end;
        g := group_of(n);
        w := word_of(n);
        if d < WIN then
          if !r.bitmap[d] then
            assert !word_owned(s, g, w) "a bank word is never written while it holds an unreleased flit";
            assert !(released & rel_source = s & rel_group = g & rel_word = w) "a bank word is never written on the edge that registers its read";
            bank[g][s][w] := n;
            r.bitmap[d] := true;
            accepted[s] := true;
          end;
        elsif d < HALF then
          if !r.gap_pending then
            r.gap_pending := true;
            r.gap_limit := n;
          elsif distance(n, r.expected) > distance(r.gap_limit, r.expected) then
            r.gap_limit := n;
          end;
        end;
      end;
    end;
  end;

  -- GAP TIMERS
  -- a timeout queues a request in the retransmit unit, outside this model
  for t: source_t do
    alias r: src[t] do
      if accepted[t] | !timer_running(t) then
        r.timer := 0;
      elsif r.timer + 1 = GAP_TIMEOUT then
        r.timer := 0;
        r.probe := false;
      else
        r.timer := r.timer + 1;
      end;
    end;
  end;
end;
end;

-- PROPERTIES
invariant "every held slot's word holds its flit"
  forall t: source_t do
    forall k: slot_t do
      src[t].bitmap[k] ->
        bank[group_of((src[t].expected + k) % SEQ_MOD)][t][word_of((src[t].expected + k) % SEQ_MOD)]
          = (src[t].expected + k) % SEQ_MOD
    end
  end;

liveness "the pipeline can always drain"
  idle();
