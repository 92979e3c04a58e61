-- CONFIGURATION

const
  TAGS: 2;                     -- IN_FLIGHT
  KEYS: 3;                     -- keys 1 and 2 share a signature, key 3 does not
  LOCATIONS: 2;
  RESET_CLEARS_MAPPING: true;  -- integration rule, rst_n clears the mapping engine's queues
  DRAIN_INTAKE: true;          -- BIST also waits for the parser, hasher and dispatch
  STORES_ALWAYS_FILL: true;    -- a successful store fills whatever FILL_ENABLE says
  RETIRING_EXCLUDED: true;     -- an entry retiring in the allocation cycle does not match

-- TYPES

type
  tag_t: 0..TAGS-1;
  wire_tag_t: 0..TAGS;         -- TAGS stands for every tag from IN_FLIGHT up
  key_t: 1..KEYS;
  location_t: 1..LOCATIONS;
  opcode_t: enum { STORE, RETRIEVE };

  entry_state_t: enum {
    WAITING,                   -- dependency vector not empty
    LOOKUP_SEND,
    LOOKUP_OUT,
    MAP_SEND,                  -- miss marked, or store ready, request not yet transferred
    MAP_OUT,                   -- request transferred, response awaited
    RESULT                     -- completion and fill under way
  };
  result_t: enum { FOUND, NOT_FOUND, FAILED };
  fill_t: enum { NO_FILL, FILL_SEND, FILL_OUT, FILL_ACKED };
  slice_request_t: enum { NO_REQUEST, LOOKUP, FILL };
  slice_response_t: enum { NO_RESPONSE, HIT, MISS, ACK };

  entry_t: record
    valid: boolean;
    opcode: opcode_t;
    key: key_t;
    dependency: array[tag_t] of boolean;
    older: array[tag_t] of boolean;     -- ghost, accepted before this one
    state: entry_state_t;
    result: result_t;
    location: location_t;
    completion_sent: boolean;
    fill: fill_t;
    slice_request: slice_request_t;      -- in the slice
    slice_response: slice_response_t;    -- on its way back
    slice_location: location_t;
  end;

  mapping_t: record
    valid: boolean;
    opcode: opcode_t;
    key: key_t;
    stale: boolean;                      -- ghost, issued before the last core reset
  end;

  intake_kind_t: enum { GOOD, MALFORMED };
  intake_t: record
    valid: boolean;
    kind: intake_kind_t;
    opcode: opcode_t;
    key: key_t;
  end;

  cached_t: record
    valid: boolean;
    location: location_t;
  end;

  bist_t: enum { BIST_IDLE, BIST_DRAIN, BIST_RUN };

-- STATE

var
  entry: array[tag_t] of entry_t;
  intake: intake_t;                      -- stages 1 to 4 and the dispatch stage
  error_completion: boolean;
  mapping: array[tag_t] of mapping_t;    -- requests held by the mapping engine
  flash: array[key_t] of 0..LOCATIONS;   -- mapping engine's record, 0 for absent
  cache: array[key_t] of cached_t;
  bist: bist_t;
  resets_left: 0..1;

-- HELPERS

function Signature(k: key_t): 0..1;
begin
  if k = KEYS then return 1; else return 0; end;
end;

procedure EmptyEntry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure EmptyMapping(var m: mapping_t);
begin
  undefine m;
  m.valid := false;
end;

procedure EmptyIntake();
begin
  undefine intake;
  intake.valid := false;
end;

procedure EmptyCache();
begin
  for k: key_t do
    undefine cache[k];
    cache[k].valid := false;
  end;
end;

function FreeTags(): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if !entry[t].valid then n := n + 1; end;
  end;
  return n;
end;

function TrackerEmpty(): boolean;
begin
  return forall t: tag_t do !entry[t].valid end;
end;

function CmdReady(): boolean;
begin
  return bist = BIST_IDLE & !intake.valid & FreeTags() > 0;
end;

function Drained(): boolean;
begin
  return TrackerEmpty() &
         (forall t: tag_t do !mapping[t].valid end) &
         (!DRAIN_INTAKE | (!intake.valid & !error_completion));
end;

function Ready(t: tag_t): boolean;
begin
  return forall j: tag_t do !entry[t].dependency[j] end;
end;

function CanRetire(t: tag_t): boolean;
begin
  return entry[t].valid & entry[t].state = RESULT & entry[t].completion_sent &
         (entry[t].fill = NO_FILL | entry[t].fill = FILL_ACKED);
end;

procedure Launch(t: tag_t);
begin
  if entry[t].opcode = RETRIEVE then
    entry[t].state := LOOKUP_SEND;
  else
    entry[t].state := MAP_SEND;
  end;
end;

-- RETIREMENT
-- Clearing the retiring tag in every dependency vector is what releases
-- the next entry on the same signature.

procedure Retire(t: tag_t; spared: wire_tag_t);
begin
  assert entry[t].slice_request = NO_REQUEST & entry[t].slice_response = NO_RESPONSE
    "retired with a slice operation outstanding";
  assert !mapping[t].valid "retired with a mapping request outstanding";
  EmptyEntry(entry[t]);
  for j: tag_t do
    if entry[j].valid then
      if j != spared then entry[j].dependency[t] := false; end;
      entry[j].older[t] := false;
      if entry[j].state = WAITING & Ready(j) then Launch(j); end;
    end;
  end;
end;

-- ALLOCATION, STAGE 5

procedure Allocate(skip: wire_tag_t; var t: tag_t);
var
  found: boolean;
begin
  assert bist != BIST_RUN "entry allocated while BIST holds the SRAMs";
  found := false;
  for j := TAGS - 1 to 0 by -1 do
    if !entry[j].valid then t := j; found := true; end;
  end;
  assert found "stage 5 found the tracker full";

  undefine entry[t];
  entry[t].valid := true;
  entry[t].opcode := intake.opcode;
  entry[t].key := intake.key;
  entry[t].completion_sent := false;
  entry[t].fill := NO_FILL;
  entry[t].slice_request := NO_REQUEST;
  entry[t].slice_response := NO_RESPONSE;
  for j: tag_t do
    entry[t].older[j] := entry[j].valid & j != t;
    entry[t].dependency[j] := entry[j].valid & j != t & j != skip &
                              Signature(entry[j].key) = Signature(intake.key);
  end;
  cover "same-signature match excluded as it retires"
    skip < TAGS & Signature(entry[skip].key) = Signature(intake.key);
  cover "dependent on a different key" exists j: tag_t do
    entry[t].dependency[j] & entry[j].key != intake.key end;
  if Ready(t) then
    Launch(t);
  else
    entry[t].state := WAITING;
  end;
  EmptyIntake();
end;

-- HOST

ruleset op: opcode_t; k: key_t do
  rule "host sends an entry"
    CmdReady()
  ==>
  begin
    intake.valid := true;
    intake.kind := GOOD;
    intake.opcode := op;
    intake.key := k;
  end;
end;

rule "host sends a malformed entry"
  CmdReady()
==>
begin
  undefine intake;
  intake.valid := true;
  intake.kind := MALFORMED;
end;

rule "stage 5 takes the entry"
  intake.valid & intake.kind = GOOD
==>
var t: tag_t;
begin
  Allocate(TAGS, t);
end;

ruleset r: tag_t do
  rule "stage 5 takes the entry as another retires"
    intake.valid & intake.kind = GOOD & CanRetire(r)
  ==>
  var t: tag_t;
  begin
    -- Both happen at one clock edge. The compare still sees the retiring
    -- entry as valid, and the new vector is written over the retire clear.
    if RETIRING_EXCLUDED then
      Allocate(r, t);
    else
      Allocate(TAGS, t);
    end;
    Retire(r, t);
  end;
end;

ruleset t: tag_t do
  rule "entry retires"
    CanRetire(t)
  ==>
  begin
    Retire(t, TAGS);
  end;
end;

rule "parser turns a malformed entry into an error completion"
  intake.valid & intake.kind = MALFORMED & !error_completion
==>
begin
  error_completion := true;
  EmptyIntake();
end;

rule "host accepts the error completion"
  error_completion
==>
begin
  error_completion := false;
end;

ruleset t: tag_t do
  rule "host accepts a completion"
    entry[t].valid & entry[t].state = RESULT & !entry[t].completion_sent
  ==>
  begin
    -- order within one signature
    for j: tag_t do
      if entry[j].valid & entry[t].older[j] &
         Signature(entry[j].key) = Signature(entry[t].key) then
        assert entry[j].state = RESULT & entry[j].completion_sent
          "same-signature entries completed out of acceptance order";
      end;
    end;

    -- data against the mapping engine's record
    if entry[t].result = FOUND then
      assert flash[entry[t].key] = entry[t].location "completion carries a stale location";
    elsif entry[t].result = NOT_FOUND then
      assert flash[entry[t].key] = 0 "not found reported for a stored key";
    end;

    entry[t].completion_sent := true;
  end;
end;

-- SLICE

ruleset t: tag_t do
  rule "dispatch sends the lookup"
    entry[t].valid & entry[t].state = LOOKUP_SEND
  ==>
  begin
    assert bist != BIST_RUN "lookup dispatched during BIST";
    assert entry[t].slice_request = NO_REQUEST & entry[t].slice_response = NO_RESPONSE
      "second slice operation on one tag";
    entry[t].slice_request := LOOKUP;
    entry[t].state := LOOKUP_OUT;
  end;

  rule "dispatch sends the fill"
    entry[t].valid & entry[t].fill = FILL_SEND
  ==>
  begin
    assert bist != BIST_RUN "fill dispatched during BIST";
    assert entry[t].slice_request = NO_REQUEST & entry[t].slice_response = NO_RESPONSE
      "second slice operation on one tag";
    entry[t].slice_request := FILL;
    entry[t].fill := FILL_OUT;
  end;

  rule "slice performs the operation"
    entry[t].valid & entry[t].slice_request != NO_REQUEST
  ==>
  var k: key_t;
  begin
    assert bist != BIST_RUN "slice operation during BIST";
    k := entry[t].key;
    switch entry[t].slice_request
    case LOOKUP:
      if cache[k].valid then
        entry[t].slice_response := HIT;
        entry[t].slice_location := cache[k].location;
      else
        entry[t].slice_response := MISS;
      end;
    case FILL:
      cache[k].valid := true;
      cache[k].location := entry[t].location;
      entry[t].slice_response := ACK;
    end;
    entry[t].slice_request := NO_REQUEST;
  end;

  rule "tracker takes the slice response"
    entry[t].valid & entry[t].slice_response != NO_RESPONSE
  ==>
  begin
    switch entry[t].slice_response
    case HIT:
      assert entry[t].state = LOOKUP_OUT "hit for an entry not looking up";
      cover "lookup hit" true;
      entry[t].state := RESULT;
      entry[t].result := FOUND;
      entry[t].location := entry[t].slice_location;
    case MISS:
      assert entry[t].state = LOOKUP_OUT "miss for an entry not looking up";
      entry[t].state := MAP_SEND;
    case ACK:
      assert entry[t].state = RESULT & entry[t].fill = FILL_OUT "fill ack without a fill";
      entry[t].fill := FILL_ACKED;
    end;
    entry[t].slice_response := NO_RESPONSE;
    undefine entry[t].slice_location;
  end;
end;

ruleset k: key_t do
  rule "another key's fill evicts the key"
    cache[k].valid
  ==>
  begin
    undefine cache[k];
    cache[k].valid := false;
  end;
end;

-- MAPPING ENGINE

ruleset t: tag_t do
  rule "request builder sends the mapping request"
    entry[t].valid & entry[t].state = MAP_SEND
  ==>
  begin
    assert !mapping[t].valid "second mapping request outstanding on one tag";
    mapping[t].valid := true;
    mapping[t].opcode := entry[t].opcode;
    mapping[t].key := entry[t].key;
    mapping[t].stale := false;
    entry[t].state := MAP_OUT;
  end;
end;

-- FILL_ENABLE is sampled once per entry, when its response is taken, so the
-- model draws it there rather than holding the register.

procedure Respond(t: wire_tag_t; result: result_t; loc: location_t; fill_enable: boolean);
var taken: boolean;
begin
  taken := false;
  if t < TAGS then
    if entry[t].valid & entry[t].state = MAP_OUT then
      taken := true;
    end;
  end;
  if !taken then
    cover "response dropped" true;
    return;                    -- ERROR.STALE_RESPONSE set
  end;

  assert !mapping[t].valid | !mapping[t].stale "response from before the reset taken";
  entry[t].state := RESULT;
  entry[t].result := result;
  if result = FOUND then
    entry[t].location := loc;
    if fill_enable | (entry[t].opcode = STORE & STORES_ALWAYS_FILL) then
      entry[t].fill := FILL_SEND;
    end;
    if !fill_enable & entry[t].opcode = STORE then
      cover "store filled with FILL_ENABLE clear" true;
    end;
  end;
end;

ruleset t: tag_t; l: location_t; fill_enable: boolean do
  rule "mapping engine stores"
    mapping[t].valid & mapping[t].opcode = STORE
  ==>
  begin
    flash[mapping[t].key] := l;
    EmptyMapping(mapping[t]);
    Respond(t, FOUND, l, fill_enable);
  end;
end;

ruleset t: tag_t; fill_enable: boolean do
  rule "mapping engine finds"
    mapping[t].valid & mapping[t].opcode = RETRIEVE & flash[mapping[t].key] != 0
  ==>
  var l: location_t;
  begin
    l := flash[mapping[t].key];
    EmptyMapping(mapping[t]);
    Respond(t, FOUND, l, fill_enable);
  end;
end;

ruleset t: tag_t do
  rule "mapping engine answers not found"
    mapping[t].valid & mapping[t].opcode = RETRIEVE & flash[mapping[t].key] = 0
  ==>
  begin
    EmptyMapping(mapping[t]);
    Respond(t, NOT_FOUND, 1, false);
  end;

  rule "mapping engine fails"
    mapping[t].valid
  ==>
  begin
    EmptyMapping(mapping[t]);
    Respond(t, FAILED, 1, false);
  end;
end;

function StrayAllowed(t: wire_tag_t): boolean;
begin
  if t = TAGS then return true; end;
  return !mapping[t].valid & !(entry[t].valid & entry[t].state = MAP_OUT);
end;

ruleset t: wire_tag_t do
  rule "stray mapping response"
    StrayAllowed(t)
  ==>
  begin
    Respond(t, FOUND, 1, false);
  end;
end;

-- BIST

rule "BIST requested"
  bist = BIST_IDLE
==>
begin
  bist := BIST_DRAIN;
end;

rule "BIST starts"
  bist = BIST_DRAIN & Drained()
==>
begin
  cover "BIST starts after a drain" true;
  bist := BIST_RUN;
end;

rule "BIST ends, meta sweep"
  bist = BIST_RUN
==>
begin
  EmptyCache();
  bist := BIST_IDLE;
end;

-- CORE RESET

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for t: tag_t do
    EmptyEntry(entry[t]);
    if RESET_CLEARS_MAPPING then
      EmptyMapping(mapping[t]);
    elsif mapping[t].valid then
      mapping[t].stale := true;
    end;
  end;
  EmptyIntake();
  error_completion := false;
  EmptyCache();
  bist := BIST_IDLE;
end;

-- START

startstate "after reset and meta sweep"
begin
  for t: tag_t do
    EmptyEntry(entry[t]);
    EmptyMapping(mapping[t]);
  end;
  EmptyIntake();
  error_completion := false;
  for k: key_t do flash[k] := 0; end;
  EmptyCache();
  bist := BIST_IDLE;
  resets_left := 1;
end;

-- INVARIANTS

invariant "cache holds a location older than the mapping engine's"
  forall k: key_t do
    (cache[k].valid & cache[k].location != flash[k]) ->
      exists t: tag_t do
        entry[t].valid & entry[t].key = k & entry[t].opcode = STORE &
        entry[t].state = RESULT & entry[t].fill != NO_FILL & entry[t].fill != FILL_ACKED
      end
  end;

invariant "dependency on an entry that is not older"
  forall t: tag_t do forall j: tag_t do
    (entry[t].valid & entry[t].dependency[j]) -> (entry[j].valid & entry[t].older[j])
  end end;

invariant "two same-signature entries past the hazard check"
  forall t: tag_t do forall j: tag_t do
    (t != j & entry[t].valid & entry[j].valid & entry[t].state != WAITING &
     entry[j].state != WAITING) -> Signature(entry[t].key) != Signature(entry[j].key)
  end end;

invariant "BIST running with work in the tracker"
  bist = BIST_RUN -> (TrackerEmpty() & forall t: tag_t do !mapping[t].valid end);

liveness "core can always drain, BIST included"
  resets_left = 0 & TrackerEmpty() & !intake.valid & bist = BIST_IDLE;
