-- SIZES
const
  WORDS: 3;              -- words 0 and 1 in bank 0, word 2 in bank 1 (512 words in 4 banks in the design)
  ENTRIES: 3;            -- bundles in flight (4 a remote in the design)
  MAX_COUNT: 2;          -- records a bundle (16 in the design)
  SATURATION: 7;         -- outstanding saturates (65535 in the design)
  GRANTS: 4;             -- granted wraps (2**24 in the design)
  NONE_WORD: 3;          -- no notice this cycle (WORDS)
  NONE_ENTRY: 3;         -- lane idle this cycle (ENTRIES)

type
  word_t: 0..WORDS-1;
  bank_t: 0..1;
  entry_index_t: 0..ENTRIES-1;
  count_t: 1..MAX_COUNT;
  outstanding_t: 0..SATURATION;
  granted_t: 0..GRANTS-1;
  lane_t: 0..1;          -- 0 audit lane, 1 drain lane
  kind_t: enum { INCREMENT, DECREMENT, CANCEL };

  value_t: record
    outstanding: outstanding_t;
    granted: granted_t;
  end;

  entry_t: record
    valid: boolean;
    word: word_t;
    count: count_t;
    pending: boolean;    -- increment pending
  end;

  stage_t: record
    valid: boolean;
    word: word_t;
    kind: kind_t;
    count: count_t;
    value: value_t;
  end;

-- Granted values are held less the counts of the bundles closed so far on their word, so that a
-- word that has counted every bundle reads zero. Only modular sums of granted are compared.
var
  memory: array [word_t] of value_t;
  entries: array [entry_index_t] of entry_t;
  read_stage: array [lane_t] of stage_t;
  data_stage: array [lane_t] of stage_t;
  update_stage: array [lane_t] of stage_t;

-- HELPERS
function bank_of(w: word_t): bank_t;
begin
  return (w = 2) ? 1 : 0;
end;

function written(s: stage_t): value_t;
var v: value_t;
begin
  -- Word value with the write of this edge, if one goes to the same word.
  v := s.value;
  for m: lane_t do
    if update_stage[m].valid then
      if update_stage[m].word = s.word then
        v := update_stage[m].value;
      end;
    end;
  end;
  return v;
end;

function updated(s: stage_t): value_t;
var v: value_t;
begin
  v := written(s);
  switch s.kind
  case INCREMENT:
    assert v.outstanding + s.count <= SATURATION "outstanding saturated high";
    v.outstanding := v.outstanding + s.count;
    v.granted := (v.granted + s.count) % GRANTS;
  case DECREMENT:
    assert v.outstanding >= s.count "decrement before its increment";
    v.outstanding := v.outstanding - s.count;
  case CANCEL:
    v.granted := (v.granted + s.count) % GRANTS;
  end;
  return v;
end;

procedure start(var s: stage_t; e: entry_t; k: kind_t);
begin
  s.valid := true;
  s.word := e.word;
  s.kind := k;
  s.count := e.count;
  s.value := memory[e.word];
end;

procedure lower_granted(var s: stage_t; w: word_t; c: count_t);
begin
  if s.valid then
    if s.word = w then
      s.value.granted := (s.value.granted + GRANTS - c) % GRANTS;
    end;
  end;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- CLOCK EDGE
-- Stages, by the edge that loads them for an operation whose read is at edge e:
--   read    e    the regfile's read data, which misses the write made at the same edge
--   data    e+1  decoded and corrected word
--   update  e+2  updated word, written to the regfile at e+3
-- Every stage that is loaded at an edge takes the word written at that edge when the word
-- addresses match, so an operation always sees every older operation of either lane.
-- One rule firing is one edge. The audit lane takes any reconciled bundle, the drain lane any
-- flagged bundle in a bank that the audit lane leaves free, and a notice takes the lowest free entry.
ruleset audit: 0..ENTRIES; drain: 0..ENTRIES; notice_word: 0..WORDS; notice_count: count_t do
  rule "clock edge"
    (audit = NONE_ENTRY | entries[audit].valid)
    & (drain = NONE_ENTRY
       | (entries[drain].valid & entries[drain].pending & drain != audit
          & (audit = NONE_ENTRY | bank_of(entries[drain].word) != bank_of(entries[audit].word))))
    & (notice_word = NONE_WORD ? notice_count = 1 : exists i: entry_index_t do !entries[i].valid end)
  ==>
  var next_read: array [lane_t] of stage_t;
  var next_data: array [lane_t] of stage_t;
  var next_update: array [lane_t] of stage_t;
  var free: entry_index_t;
  begin
    -- pipeline registers
    for l: lane_t do
      clear_stage(next_read[l]);
      clear_stage(next_data[l]);
      clear_stage(next_update[l]);
      if data_stage[l].valid then
        next_update[l] := data_stage[l];
        next_update[l].value := updated(data_stage[l]);
      end;
      if read_stage[l].valid then
        next_data[l] := read_stage[l];
        next_data[l].value := written(read_stage[l]);
      end;
    end;

    -- new reads
    if audit != NONE_ENTRY then
      start(next_read[0], entries[audit], entries[audit].pending ? CANCEL : DECREMENT);
      next_read[0].value := written(next_read[0]);
    end;
    if drain != NONE_ENTRY then
      start(next_read[1], entries[drain], INCREMENT);
      next_read[1].value := written(next_read[1]);
      entries[drain].pending := false;
    end;

    -- regfile writes
    if update_stage[0].valid & update_stage[1].valid then
      assert bank_of(update_stage[0].word) != bank_of(update_stage[1].word) "two writes to one bank";
    end;
    for l: lane_t do
      if update_stage[l].valid then
        memory[update_stage[l].word] := update_stage[l].value;
      end;
    end;

    -- in-flight table
    if notice_word != NONE_WORD then
      free := 0;
      while entries[free].valid do
        free := free + 1;
      end;
      entries[free].valid := true;
      entries[free].word := notice_word;
      entries[free].count := notice_count;
      entries[free].pending := true;
    end;
    if audit != NONE_ENTRY then
      undefine entries[audit];
      entries[audit].valid := false;
    end;

    read_stage := next_read;
    data_stage := next_data;
    update_stage := next_update;

    -- granted offsets
    if notice_word != NONE_WORD then
      memory[notice_word].granted := (memory[notice_word].granted + GRANTS - notice_count) % GRANTS;
      for l: lane_t do
        lower_granted(read_stage[l], notice_word, notice_count);
        lower_granted(data_stage[l], notice_word, notice_count);
        lower_granted(update_stage[l], notice_word, notice_count);
      end;
    end;
  end;
end;

startstate "reset"
begin
  for w: word_t do
    memory[w].outstanding := 0;
    memory[w].granted := 0;
  end;
  undefine entries;
  for i: entry_index_t do
    entries[i].valid := false;
  end;
  for l: lane_t do
    clear_stage(read_stage[l]);
    clear_stage(data_stage[l]);
    clear_stage(update_stage[l]);
  end;
end;

-- PROPERTIES
function live(w: word_t; pending_only: boolean): 0..ENTRIES*MAX_COUNT;
var n: 0..ENTRIES*MAX_COUNT;
begin
  n := 0;
  for i: entry_index_t do
    if entries[i].valid then
      if entries[i].word = w & (entries[i].pending | !pending_only) then
        n := n + entries[i].count;
      end;
    end;
  end;
  return n;
end;

function drained(): boolean;
begin
  return forall l: lane_t do
    !read_stage[l].valid & !data_stage[l].valid & !update_stage[l].valid
  end;
end;

invariant "outstanding is sent less audited once the pipeline drains"
  drained() -> forall w: word_t do
    memory[w].outstanding + live(w, true) = live(w, false)
  end;

invariant "granted counts every closed bundle once the pipeline drains"
  drained() -> forall w: word_t do
    (memory[w].granted + live(w, true)) % GRANTS = 0
  end;

invariant "the two lanes read different banks"
  read_stage[0].valid & read_stage[1].valid -> bank_of(read_stage[0].word) != bank_of(read_stage[1].word);
