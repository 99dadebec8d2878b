-- SIZES
const
  WINDOW: 2;              -- window entries of the remote (4 in the design)
  SEQUENCES: 8;           -- sequence numbers modulo 8 (16 bits in the design)
  HALF: 4;                -- SEQUENCES / 2
  CREDITS: 3;             -- credits requested in one run
  RECORDS: 2;             -- records in a bundle (16 in the design)
  TOTALS: 4;              -- credit counts modulo 4 (16 bits in the design)
  LINK_DEPTH: 1;          -- frames on the way to the remote (the frame buffer holds the rest)
  AUDIT_DEPTH: 2;         -- audits on the way back
  QUEUE_DEPTH: 3;         -- frame buffer, a window of bundles and one request
  REISSUE_CREDITS: 1;     -- the slice has 2, shared by all its remotes
  REQUEST_CREDITS: 1;     -- likewise
  UNASKED_AUDITS: false;  -- true lets the remote send an audit at any time

type
  credit_t: 0..CREDITS-1;
  credit_set_t: array [credit_t] of boolean;
  sequence_t: 0..SEQUENCES-1;
  slot_t: 0..WINDOW-1;
  total_t: 0..TOTALS-1;
  frame_kind_t: enum { BUNDLE, REQUEST };

  frame_t: record
    kind: frame_kind_t;
    sequence: sequence_t;
    credits: credit_set_t;  -- bundle only
  end;

  audit_t: record
    sequence: sequence_t;
    map: array [slot_t] of boolean;
    credits: total_t;
  end;

  entry_t: record
    valid: boolean;
    credits: credit_set_t;
    reached: boolean;       -- the remote accepted this bundle (checking only)
  end;

-- Sequences are held as offsets from the last audited sequence, and credit totals as offsets from
-- the slice's audited total. Every comparison in the protocol is a modular difference, so this
-- removes only states that differ by a constant. The low bits of the audited sequence stay in
-- base, because they place the log word.
var
  -- SCHEDULER
  backlog: credit_set_t;
  open_valid: boolean;
  open_credits: credit_set_t;
  held: 0..WINDOW;                                        -- window entries held
  reissues: array [0..REISSUE_CREDITS-1] of credit_set_t;
  reissues_used: 0..REISSUE_CREDITS;
  requests: array [0..REQUEST_CREDITS-1] of sequence_t;
  requests_used: 0..REQUEST_CREDITS;
  queue: array [0..QUEUE_DEPTH-1] of frame_t;             -- frame buffer
  queue_used: 0..QUEUE_DEPTH;

  -- LINKS
  link: array [0..LINK_DEPTH-1] of frame_t;               -- in order, lossy
  link_used: 0..LINK_DEPTH;
  audits: array [0..AUDIT_DEPTH-1] of audit_t;            -- taken in any order, lossy
  audits_used: 0..AUDIT_DEPTH;
  sent_notices: 0..WINDOW;                                -- on their way to the slice

  -- REMOTE
  remote_sequence: sequence_t;
  remote_received: array [slot_t] of boolean;             -- bit j is remote_sequence - j
  remote_credits: total_t;
  remote_owes: boolean;
  accepted: array [credit_t] of 0..2;                     -- times each credit reached the remote

  -- SLICE
  base: slot_t;                                           -- audited sequence modulo WINDOW
  last: sequence_t;                                       -- last sequence given out
  transmitted: 0..WINDOW;                                 -- transmitted and not audited
  inflight: array [slot_t] of entry_t;                    -- in-flight flops, by sequence
  log: array [slot_t] of entry_t;                         -- log words still needed, by sequence
  outstanding: 0..WINDOW*RECORDS;
  reissue_credits: 0..REISSUE_CREDITS;
  request_credits: 0..REQUEST_CREDITS;
  walk_active: boolean;
  walk: audit_t;
  walk_length: 1..WINDOW;
  walk_step: 1..WINDOW;
  walk_found: total_t;
  mismatch: boolean;

-- ARITHMETIC
function plus(a: sequence_t; b: 0..SEQUENCES): sequence_t;
begin
  return (a + b) % SEQUENCES;
end;

function minus(a: sequence_t; b: sequence_t): sequence_t;
begin
  return (a + SEQUENCES - b) % SEQUENCES;
end;

function slot_of(s: sequence_t): slot_t;
begin
  return (base + s) % WINDOW;
end;

function count_of(c: credit_set_t): 0..CREDITS;
var n: 0..CREDITS;
begin
  n := 0;
  for i: credit_t do
    if c[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

function any_credit(c: credit_set_t): boolean;
begin
  return exists i: credit_t do c[i] end;
end;

function done(): boolean;
begin
  return !any_credit(backlog)
       & !open_valid
       & reissues_used = 0
       & (forall s: slot_t do !inflight[s].valid end)
       & (forall c: credit_t do accepted[c] = 1 end);
end;

-- QUEUES
procedure drop_audit(i: 0..AUDIT_DEPTH-1);
begin
  for j: 0..AUDIT_DEPTH-1 do
    if j >= i & j + 1 < audits_used then
      audits[j] := audits[j + 1];
    end;
  end;
  audits_used := audits_used - 1;
  undefine audits[audits_used];
end;

procedure drop_request(i: 0..REQUEST_CREDITS-1);
begin
  for j: 0..REQUEST_CREDITS-1 do
    if j >= i & j + 1 < requests_used then
      requests[j] := requests[j + 1];
    end;
  end;
  requests_used := requests_used - 1;
  undefine requests[requests_used];
end;

procedure drop_queued(i: 0..QUEUE_DEPTH-1);
begin
  for j: 0..QUEUE_DEPTH-1 do
    if j >= i & j + 1 < queue_used then
      queue[j] := queue[j + 1];
    end;
  end;
  queue_used := queue_used - 1;
  undefine queue[queue_used];
end;

procedure drop_linked(i: 0..LINK_DEPTH-1);
begin
  for j: 0..LINK_DEPTH-1 do
    if j >= i & j + 1 < link_used then
      link[j] := link[j + 1];
    end;
  end;
  link_used := link_used - 1;
  undefine link[link_used];
end;

procedure forget_old();
var i: 0..QUEUE_DEPTH;
begin
  -- Audits and audit requests left behind by half the sequence space are dropped. They stand for
  -- messages delayed by 32768 bundles of one remote, far beyond any round trip or queueing delay.
  i := 0;
  while i < audits_used do
    if minus(last, audits[i].sequence) >= HALF then
      drop_audit(i);
    else
      i := i + 1;
    end;
  end;
  i := 0;
  while i < requests_used do
    if minus(last, requests[i]) >= HALF then
      drop_request(i);
      request_credits := request_credits + 1;
    else
      i := i + 1;
    end;
  end;
  i := 0;
  while i < queue_used do
    if minus(last, queue[i].sequence) >= HALF then
      drop_queued(i);
    else
      i := i + 1;
    end;
  end;
  i := 0;
  while i < link_used do
    if minus(last, link[i].sequence) >= HALF then
      drop_linked(i);
    else
      i := i + 1;
    end;
  end;
end;

-- OFFSETS
procedure advance_audited();
begin
  base := (base + 1) % WINDOW;
  last := minus(last, 1);
  remote_sequence := minus(remote_sequence, 1);
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_used then
      queue[i].sequence := minus(queue[i].sequence, 1);
    end;
  end;
  for i: 0..LINK_DEPTH-1 do
    if i < link_used then
      link[i].sequence := minus(link[i].sequence, 1);
    end;
  end;
  for i: 0..AUDIT_DEPTH-1 do
    if i < audits_used then
      audits[i].sequence := minus(audits[i].sequence, 1);
    end;
  end;
  for i: 0..REQUEST_CREDITS-1 do
    if i < requests_used then
      requests[i] := minus(requests[i], 1);
    end;
  end;
  if walk_active then
    walk.sequence := minus(walk.sequence, 1);
  end;
end;

procedure take_total(t: total_t);
begin
  remote_credits := (remote_credits + TOTALS - t) % TOTALS;
  for i: 0..AUDIT_DEPTH-1 do
    if i < audits_used then
      audits[i].credits := (audits[i].credits + TOTALS - t) % TOTALS;
    end;
  end;
end;

-- SLICE ACTIONS
procedure close_bundle(c: credit_set_t);
var s: sequence_t;
begin
  s := plus(last, 1);
  assert !log[slot_of(s)].valid "log word of an unaudited bundle overwritten";
  assert !inflight[slot_of(s)].valid "in-flight entry overwritten";
  last := s;
  inflight[slot_of(s)].valid := true;
  inflight[slot_of(s)].credits := c;
  inflight[slot_of(s)].reached := false;
  log[slot_of(s)] := inflight[slot_of(s)];
  outstanding := outstanding + count_of(c);
  queue[queue_used].kind := BUNDLE;
  queue[queue_used].sequence := s;
  queue[queue_used].credits := c;
  queue_used := queue_used + 1;
  forget_old();
end;

procedure remote_advance(s: sequence_t; received: boolean);
var step: sequence_t;
var shifted: array [slot_t] of boolean;
begin
  step := minus(s, remote_sequence);
  for j: slot_t do
    if j >= step then
      shifted[j] := remote_received[j - step];
    else
      shifted[j] := false;
    end;
  end;
  shifted[0] := received;
  remote_received := shifted;
  remote_sequence := s;
end;

-- SCHEDULER RULES
-- A grant that finds neither room nor a free entry is given back, which leaves the state as it was.
rule "grant"
  any_credit(backlog) & (open_valid ? count_of(open_credits) < RECORDS : held < WINDOW)
==>
var c: credit_t;
begin
  c := 0;
  while !backlog[c] do
    c := c + 1;
  end;
  backlog[c] := false;
  if !open_valid then
    open_valid := true;
    for i: credit_t do
      open_credits[i] := false;
    end;
    held := held + 1;
  end;
  open_credits[c] := true;
end;

rule "close open bundle"
  open_valid & reissues_used = 0 & queue_used < QUEUE_DEPTH
==>
begin
  close_bundle(open_credits);
  open_valid := false;
  undefine open_credits;
end;

rule "close reissued bundle"
  reissues_used > 0 & queue_used < QUEUE_DEPTH
==>
var c: credit_set_t;
begin
  c := reissues[0];
  for i: 0..REISSUE_CREDITS-1 do
    if i + 1 < reissues_used then
      reissues[i] := reissues[i + 1];
    end;
  end;
  reissues_used := reissues_used - 1;
  undefine reissues[reissues_used];
  reissue_credits := reissue_credits + 1;
  close_bundle(c);
end;

-- The request goes behind the requests already waiting and ahead of every waiting bundle frame.
rule "take audit request"
  requests_used > 0 & queue_used < QUEUE_DEPTH
==>
var ahead: 0..QUEUE_DEPTH;
var j: 0..QUEUE_DEPTH;
begin
  ahead := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_used then
      if queue[i].kind = REQUEST then
        ahead := i + 1;
      end;
    end;
  end;
  for k: 0..QUEUE_DEPTH-1 do
    if k < queue_used - ahead then
      j := queue_used - k;
      queue[j] := queue[j - 1];
    end;
  end;
  undefine queue[ahead];
  queue[ahead].kind := REQUEST;
  queue[ahead].sequence := requests[0];
  queue_used := queue_used + 1;
  drop_request(0);
  request_credits := request_credits + 1;
end;

rule "transmit frame"
  queue_used > 0 & link_used < LINK_DEPTH
==>
begin
  link[link_used] := queue[0];
  link_used := link_used + 1;
  if queue[0].kind = BUNDLE then
    assert sent_notices < WINDOW "more transmitted notices than bundles";
    sent_notices := sent_notices + 1;
  end;
  drop_queued(0);
end;

-- LINK RULES
rule "deliver frame"
  link_used > 0
==>
var f: frame_t;
var d: sequence_t;
begin
  f := link[0];
  drop_linked(0);
  d := minus(f.sequence, remote_sequence);
  if f.kind = BUNDLE then
    if d > 0 & d < HALF then
      remote_advance(f.sequence, true);
      remote_credits := (remote_credits + count_of(f.credits)) % TOTALS;
      for c: credit_t do
        if f.credits[c] & accepted[c] < 2 then
          accepted[c] := accepted[c] + 1;
        end;
      end;
      if f.sequence >= 1 & f.sequence <= last then
        inflight[slot_of(f.sequence)].reached := true;
      end;
    end;
  else
    if d > 0 & d < HALF then
      remote_advance(f.sequence, false);
    end;
    remote_owes := true;
  end;
end;

rule "lose frame"
  link_used > 0
==>
begin
  drop_linked(0);
end;

rule "remote sends audit"
  (remote_owes | UNASKED_AUDITS) & audits_used < AUDIT_DEPTH
==>
begin
  audits[audits_used].sequence := remote_sequence;
  audits[audits_used].map := remote_received;
  audits[audits_used].credits := remote_credits;
  audits_used := audits_used + 1;
  remote_owes := false;
end;

ruleset i: 0..AUDIT_DEPTH-1 do
  rule "lose audit"
    i < audits_used
  ==>
  begin
    drop_audit(i);
  end;

  rule "slice takes audit"
    i < audits_used & !walk_active
  ==>
  var a: audit_t;
  begin
    a := audits[i];
    drop_audit(i);
    if a.sequence >= 1 & a.sequence <= transmitted then
      walk_active := true;
      walk := a;
      walk_length := a.sequence;
      walk_step := 1;
      walk_found := 0;
    elsif a.sequence = 0 then
      if a.credits != 0 then
        mismatch := true;
      end;
      take_total(a.credits);
    end;
  end;
end;

-- SLICE RULES
rule "transmitted notice"
  sent_notices > 0
==>
begin
  assert transmitted < last "transmitted notice with no bundle waiting";
  transmitted := transmitted + 1;
  sent_notices := sent_notices - 1;
end;

-- A lost bundle holds the walk until a reissue credit is free. Passing it by would free window
-- entries for new bundles whose sequences can take the lost bundle's log word before it is read.
rule "reconcile one bundle"
  walk_active & (walk.map[walk_length - walk_step] | reissue_credits > 0)
==>
var slot: slot_t;
var n: 0..CREDITS;
begin
  slot := slot_of(1);
  assert inflight[slot].valid "audit walk found no bundle";
  n := count_of(inflight[slot].credits);
  outstanding := outstanding - n;
  if walk.map[walk_length - walk_step] then
    walk_found := (walk_found + n) % TOTALS;
    assert held > 0 "release with no window entry held";
    held := held - 1;
  else
    assert !inflight[slot].reached "bundle reissued after the remote accepted it";
    reissues[reissues_used] := log[slot].credits;
    reissues_used := reissues_used + 1;
    reissue_credits := reissue_credits - 1;
  end;
  undefine log[slot];
  log[slot].valid := false;
  undefine inflight[slot];
  inflight[slot].valid := false;
  transmitted := transmitted - 1;
  advance_audited();
  if walk_step = walk_length then
    if walk_found != walk.credits then
      mismatch := true;
    end;
    take_total(walk.credits);
    walk_active := false;
    undefine walk;
    undefine walk_length;
    undefine walk_step;
    undefine walk_found;
  else
    walk_step := walk_step + 1;
  end;
end;

rule "audit timer expires"
  transmitted > 0 & request_credits > 0
==>
begin
  requests[requests_used] := transmitted;
  requests_used := requests_used + 1;
  request_credits := request_credits - 1;
end;

-- NEXT RUN
rule "start next run"
  done()
==>
begin
  for c: credit_t do
    backlog[c] := true;
    accepted[c] := 0;
  end;
end;

startstate "reset"
begin
  for c: credit_t do
    backlog[c] := true;
    accepted[c] := 0;
  end;
  open_valid := false;
  undefine open_credits;
  held := 0;
  undefine reissues;
  reissues_used := 0;
  undefine requests;
  requests_used := 0;
  undefine queue;
  queue_used := 0;
  undefine link;
  link_used := 0;
  undefine audits;
  audits_used := 0;
  sent_notices := 0;
  remote_sequence := 0;
  for j: slot_t do
    remote_received[j] := false;
  end;
  remote_credits := 0;
  remote_owes := false;
  base := 0;
  last := 0;
  transmitted := 0;
  undefine inflight;
  undefine log;
  for s: slot_t do
    inflight[s].valid := false;
    log[s].valid := false;
  end;
  outstanding := 0;
  reissue_credits := REISSUE_CREDITS;
  request_credits := REQUEST_CREDITS;
  walk_active := false;
  undefine walk;
  undefine walk_length;
  undefine walk_step;
  undefine walk_found;
  mismatch := false;
end;

-- PROPERTIES
function places(c: credit_t): 0..8;
var n: 0..8;
begin
  n := 0;
  if backlog[c] then
    n := n + 1;
  end;
  if open_valid then
    if open_credits[c] then
      n := n + 1;
    end;
  end;
  for i: 0..REISSUE_CREDITS-1 do
    if i < reissues_used then
      if reissues[i][c] then
        n := n + 1;
      end;
    end;
  end;
  for s: slot_t do
    if inflight[s].valid then
      if inflight[s].credits[c] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function reached_in_flight(c: credit_t): boolean;
begin
  return exists s: slot_t do
    inflight[s].valid & inflight[s].credits[c] & inflight[s].reached
  end;
end;

function queued_bundles(): 0..QUEUE_DEPTH;
var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_used then
      if queue[i].kind = BUNDLE then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function unaudited_records(): 0..WINDOW*RECORDS;
var n: 0..WINDOW*RECORDS;
begin
  n := 0;
  for s: slot_t do
    if inflight[s].valid then
      n := n + count_of(inflight[s].credits);
    end;
  end;
  return n;
end;

invariant "no credit reaches the remote twice"
  forall c: credit_t do accepted[c] <= 1 end;

invariant "every credit is held in exactly one place"
  forall c: credit_t do
    accepted[c] = 0 ? places(c) = 1
                    : (places(c) = 0 | (places(c) = 1 & reached_in_flight(c)))
  end;

invariant "window count matches the bundles that hold entries"
  held = (open_valid ? 1 : 0) + last + reissues_used;

invariant "at most a window of bundles in flight"
  last <= WINDOW;

invariant "in-flight entries are exactly the unaudited bundles"
  forall k: 1..WINDOW do inflight[slot_of(k)].valid = (k <= last) end;

invariant "every unaudited bundle is queued, on its way or counted"
  last = transmitted + sent_notices + queued_bundles();

invariant "ledger holds the counts of unaudited bundles"
  outstanding = unaudited_records();

invariant "remote sequence lies between audited and last"
  remote_sequence <= last;

invariant "bundle frames stay within the window"
  (forall i: 0..LINK_DEPTH-1 do i < link_used -> (link[i].kind = BUNDLE -> minus(last, link[i].sequence) < WINDOW) end)
  & (forall i: 0..QUEUE_DEPTH-1 do i < queue_used -> (queue[i].kind = BUNDLE -> minus(last, queue[i].sequence) < WINDOW) end);

invariant "credit totals agree"
  !mismatch;

liveness "every credit is received and audited"
  done();
