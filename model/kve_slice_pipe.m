-- CONFIGURATION

const
  WAYS: 2;
  KEYS: 3;
  LOCATIONS: 2;
  HISTORY: 2;                -- past write cycles kept besides the write-back register
  FORWARD_META: true;
  FORWARD_KEYS: true;        -- drop replaced stage-10 hits, fifth comparator
  SAME_KEY_OVERLAP: true;    -- false as the tracker sends them, one operation per key at a time
  LOOKUPS: true;             -- false for runs of fills alone

-- TYPES

type
  way_t: 0..WAYS-1;
  key_t: 1..KEYS;
  location_t: 1..LOCATIONS;
  age_t: 0..WAYS-1;
  history_t: 0..HISTORY-1;
  kind_t: enum { LOOKUP, FILL };

  meta_way_t: record
    valid: boolean;
    location: location_t;
    age: age_t;
  end;

  meta_t: array[way_t] of meta_way_t;
  keys_t: array[way_t] of key_t;

  op_t: record
    valid: boolean;
    kind: kind_t;
    key: key_t;
    location: location_t;    -- fill only
  end;

  -- stage 9, registered read data
  read_t: record
    op: op_t;
    keys: keys_t;
    meta: meta_t;
  end;

  -- stages 10 and 11, compare result and read meta
  compared_t: record
    op: op_t;
    hit: array[way_t] of boolean;
    meta: meta_t;
  end;

  write_t: record
    valid: boolean;
    keyed: boolean;          -- key way written as well as the meta word
    way: way_t;
    key: key_t;
    meta: meta_t;
  end;

  response_t: record
    hit: boolean;
    way: way_t;
    location: location_t;
  end;

-- STATE

var
  sram_keys: keys_t;
  sram_meta: meta_t;

  stage7: op_t;
  stage9: read_t;
  stage10: compared_t;
  stage11: compared_t;
  stage12: write_t;
  history: array[history_t] of write_t;   -- index 0 is the newest

-- IDLE FIELDS

procedure EmptyOp(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure EmptyWrite(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure EmptyRead(var r: read_t);
begin
  undefine r;
  r.op.valid := false;
end;

procedure EmptyCompared(var c: compared_t);
begin
  undefine c;
  c.op.valid := false;
end;

-- LRU AGES

function ValidCount(m: meta_t): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if m[w].valid then n := n + 1; end;
  end;
  return n;
end;

function Touch(m: meta_t; w: way_t): meta_t;
var r: meta_t;
begin
  r := m;
  for u: way_t do
    if u != w & m[u].valid & m[u].age < m[w].age then
      r[u].age := m[u].age + 1;
    end;
  end;
  r[w].age := 0;
  return r;
end;

function InsertInvalid(m: meta_t; w: way_t; loc: location_t): meta_t;
var r: meta_t;
begin
  r := m;
  for u: way_t do
    if m[u].valid then r[u].age := m[u].age + 1; end;
  end;
  r[w].valid := true;
  r[w].location := loc;
  r[w].age := 0;
  return r;
end;

-- DECISION
-- Both the pipeline and the reference use this. Only the inputs differ:
-- the pipeline passes its read data corrected by forwarding, the reference
-- passes the set as it stands once every older write is in place.

procedure Decide(op: op_t; hit: array[way_t] of boolean; m: meta_t;
                 var response: response_t; var w: write_t);
var
  victim: way_t;
  found: boolean;
begin
  undefine response;
  EmptyWrite(w);
  found := false;
  for u: way_t do
    if hit[u] then
      assert !found "key in two ways at decision";
      found := true;
      response.way := u;
    end;
  end;
  response.hit := found;

  switch op.kind
  case LOOKUP:
    if found then
      response.location := m[response.way].location;
      w.valid := true;
      w.keyed := false;
      w.way := response.way;
      w.meta := Touch(m, response.way);
    end;

  case FILL:
    w.valid := true;
    if found then
      w.keyed := false;
      w.way := response.way;
      w.meta := Touch(m, response.way);
      w.meta[response.way].location := op.location;
    else
      w.keyed := true;
      w.key := op.key;
      if ValidCount(m) < WAYS then
        victim := WAYS - 1;
        for u := WAYS - 1 to 0 by -1 do
          if !m[u].valid then victim := u; end;
        end;
        w.way := victim;
        w.meta := InsertInvalid(m, victim, op.location);
      else
        for u: way_t do
          if m[u].age = WAYS - 1 then victim := u; end;
        end;
        w.way := victim;
        w.meta := Touch(m, victim);
        w.meta[victim].location := op.location;
      end;
    end;
  end;
end;

-- STAGE 11 WITH FORWARDING
-- The history holds the writes issued after this operation's read, oldest
-- applied first, and the write-back register is the newest of them.

procedure Forward(src: write_t; var m: meta_t;
                  var replaced: array[way_t] of boolean; var forwarded: keys_t);
begin
  if src.valid then
    if FORWARD_META then
      m := src.meta;
    end;
    if FORWARD_KEYS & src.keyed then
      replaced[src.way] := true;
      forwarded[src.way] := src.key;
    end;
  end;
end;

procedure PipelineDecision(var response: response_t; var w: write_t);
var
  m: meta_t;
  replaced: array[way_t] of boolean;
  forwarded: keys_t;
  hit: array[way_t] of boolean;
begin
  m := stage11.meta;
  undefine forwarded;
  for u: way_t do replaced[u] := false; end;

  for i := HISTORY - 1 to 0 by -1 do
    Forward(history[i], m, replaced, forwarded);
  end;
  Forward(stage12, m, replaced, forwarded);
  cover "three writes forwarded to one decision"
    stage12.valid & forall i: history_t do history[i].valid end;

  for u: way_t do
    if !m[u].valid then
      hit[u] := false;
    elsif replaced[u] then
      hit[u] := forwarded[u] = stage11.op.key;
      cover "stage-10 hit dropped on a replaced way" stage11.hit[u] & !hit[u];
      cover "fifth comparator hit" hit[u];
    else
      hit[u] := stage11.hit[u];
    end;
  end;

  Decide(stage11.op, hit, m, response, w);
end;

-- REFERENCE
-- The set with the write-back register applied, as if every older operation
-- had completed before this one read.

procedure ReferenceDecision(var response: response_t; var w: write_t);
var
  m: meta_t;
  k: keys_t;
  hit: array[way_t] of boolean;
begin
  m := sram_meta;
  k := sram_keys;
  if stage12.valid then
    m := stage12.meta;
    if stage12.keyed then k[stage12.way] := stage12.key; end;
  end;
  for u: way_t do
    hit[u] := m[u].valid & k[u] = stage11.op.key;
  end;
  Decide(stage11.op, hit, m, response, w);
end;

procedure CheckDecision(response: response_t; w: write_t;
                        expect: response_t; expect_w: write_t);
begin
  if stage11.op.kind = LOOKUP then
    assert !(response.hit & !expect.hit) "lookup hit on a key the set no longer holds";
    assert !(!response.hit & expect.hit) "lookup missed a key the set holds";
    if expect.hit then
      assert response.way = expect.way "lookup hit the wrong way";
      assert response.location = expect.location "lookup returned a stale location";
    end;
  else
    assert response.hit = expect.hit "fill disagrees on whether the key is cached";
    assert w.way = expect_w.way "fill chose a different way";
  end;

  assert w.valid = expect_w.valid "write-back disagrees with the reference";
  if w.valid then
    assert w.keyed = expect_w.keyed "key way write disagrees with the reference";
    for u: way_t do
      assert w.meta[u].valid = expect_w.meta[u].valid "meta valid bit disagrees";
      if w.meta[u].valid then
        assert w.meta[u].location = expect_w.meta[u].location "meta location disagrees";
        assert w.meta[u].age = expect_w.meta[u].age "LRU age disagrees";
      end;
    end;
  end;
end;

-- ONE CLOCK CYCLE

procedure Cycle(arrival: op_t);
var
  response: response_t;
  expect: response_t;
  w: write_t;
  expect_w: write_t;
  read_issued: boolean;
  next9: read_t;
  next10: compared_t;
  next12: write_t;
  older: array[history_t] of write_t;
begin
  -- stage 11, decision
  EmptyWrite(next12);
  if stage11.op.valid then
    PipelineDecision(response, w);
    ReferenceDecision(expect, expect_w);
    CheckDecision(response, w, expect, expect_w);
    next12 := w;
  end;

  -- stage 12, write-back, which wins the port over a new read
  if stage12.valid then
    sram_meta := stage12.meta;
    if stage12.keyed then
      sram_keys[stage12.way] := stage12.key;
    end;
  end;

  -- stage 8, read
  EmptyRead(next9);
  read_issued := stage7.valid & !stage12.valid;
  cover "read held by a write-back" stage7.valid & stage12.valid;
  if read_issued then
    next9.op := stage7;
    next9.meta := sram_meta;
    for u: way_t do
      if sram_meta[u].valid then next9.keys[u] := sram_keys[u]; end;
    end;
  end;

  -- stage 10, four-way compare
  EmptyCompared(next10);
  if stage9.op.valid then
    next10.op := stage9.op;
    next10.meta := stage9.meta;
    for u: way_t do
      next10.hit[u] := stage9.meta[u].valid & stage9.keys[u] = stage9.op.key;
    end;
  end;

  -- history of writes since the oldest read still in the pipeline
  older := history;
  for i: history_t do
    if i > 0 then history[i] := older[i - 1]; end;
  end;
  history[0] := stage12;
  for i: history_t do
    if !((i < 2 & stage10.op.valid) | (i < 1 & stage9.op.valid)) then
      EmptyWrite(history[i]);
    end;
  end;

  -- registers advance
  stage12 := next12;
  stage11 := stage10;
  stage10 := next10;
  stage9 := next9;
  if read_issued | !stage7.valid then
    stage7 := arrival;
  end;
end;

-- INPUTS

function KeyInPipeline(k: key_t): boolean;
begin
  return (stage7.valid & stage7.key = k) |
         (stage9.op.valid & stage9.op.key = k) |
         (stage10.op.valid & stage10.op.key = k) |
         (stage11.op.valid & stage11.op.key = k);
end;

function Accepts(k: key_t): boolean;
begin
  return (!stage7.valid | !stage12.valid) & (SAME_KEY_OVERLAP | !KeyInPipeline(k));
end;

startstate "after meta sweep"
begin
  undefine sram_keys;
  undefine sram_meta;
  for u: way_t do sram_meta[u].valid := false; end;
  EmptyOp(stage7);
  EmptyRead(stage9);
  EmptyCompared(stage10);
  EmptyCompared(stage11);
  EmptyWrite(stage12);
  for i: history_t do EmptyWrite(history[i]); end;
end;

rule "no request"
  true
==>
var op: op_t;
begin
  EmptyOp(op);
  Cycle(op);
end;

ruleset k: key_t do
  rule "lookup"
    LOOKUPS & Accepts(k)
  ==>
  var op: op_t;
  begin
    undefine op;
    op.valid := true;
    op.kind := LOOKUP;
    op.key := k;
    Cycle(op);
  end;
end;

ruleset k: key_t; l: location_t do
  rule "fill"
    Accepts(k)
  ==>
  var op: op_t;
  begin
    op.valid := true;
    op.kind := FILL;
    op.key := k;
    op.location := l;
    Cycle(op);
  end;
end;

-- SET INVARIANTS

invariant "key in two ways"
  forall u: way_t do forall v: way_t do
    (u < v & sram_meta[u].valid & sram_meta[v].valid) -> sram_keys[u] != sram_keys[v]
  end end;

invariant "LRU ages not distinct from 0 upward"
  forall u: way_t do
    sram_meta[u].valid ->
      (sram_meta[u].age < ValidCount(sram_meta) &
       forall v: way_t do
         (v != u & sram_meta[v].valid) -> sram_meta[v].age != sram_meta[u].age
       end)
  end;

invariant "lowest invalid way filled first"
  forall u: way_t do forall v: way_t do
    (u < v & sram_meta[v].valid) -> sram_meta[u].valid
  end end;
