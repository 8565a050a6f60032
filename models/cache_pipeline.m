-- Session cache pipeline, cycle by cycle

const
  STAGES: 7;
  REQUESTERS: 6;
  RADIO0_FIRST: 0;
  RADIO0_SECOND: 1;
  RADIO1_FIRST: 2;
  BA_READ: 3;
  EVICTION: 4;
  FILL: 5;
  NONE: 6;
  RECORDS: 3;

  -- Protocol switches, both true for the design
  HANDLE_LOCK: true;
  ONE_RECORD_PER_HANDLE: true;

type
  stage_t: 0..STAGES-1;
  requester_t: 0..REQUESTERS-1;
  requester_or_none_t: 0..REQUESTERS;
  value_t: 0..RECORDS;
  part_t: 1..2;

  operation_t: record
    valid: boolean;
    requester: requester_t;
    part: part_t;
    miss: boolean;
  end;

  phase_t: enum { RQ_WAIT, RQ_WANT, RQ_BUSY, RQ_PARKED, RQ_DONE };

  context_t: record
    tag_valid: boolean;
    header: value_t;
    row_a: value_t;
    row_b: value_t;
    value: value_t;
    expected_header: value_t;
    expected_row_a: value_t;
    expected_row_b: value_t;
  end;

var
  stage: array[stage_t] of operation_t;
  phase: array[requester_t] of phase_t;
  context: array[requester_t] of context_t;

  tag_valid: boolean;
  header: value_t;
  row_a: value_t;
  row_b: value_t;
  entry: context_t;
  committed: value_t;
  radio0_committed: 0..2;
  reference_header: value_t;
  reference_row_a: value_t;
  reference_row_b: value_t;

  radio0_port: requester_or_none_t;
  lock_owner: requester_or_none_t;
  active: array[requester_t] of boolean;
  older: array[requester_t] of array[requester_t] of boolean;
  pending_tag: array[requester_t] of boolean;
  pending_header: array[requester_t] of boolean;
  pending_row_a: array[requester_t] of boolean;
  pending_row_b: array[requester_t] of boolean;
  writing: array[requester_t] of boolean;

function is_record(q: requester_t): boolean;
begin
  return q = RADIO0_FIRST | q = RADIO0_SECOND | q = RADIO1_FIRST;
end;

function reads_header(q: requester_t): boolean;
begin
  return q != FILL;
end;

-- Radio 1 sends a one-row record whose bit lands in row B, every other
-- sequence has two operations, row A first
function two_part(q: requester_t): boolean;
begin
  return q != RADIO1_FIRST;
end;

function row_of(q: requester_t; p: part_t): 1..2;
begin
  if p = 2 | q = RADIO1_FIRST then
    return 2;
  end;
  return 1;
end;

-- Requests presented at S0, highest priority first
function requesting(q: requester_t): boolean;
begin
  if phase[q] != RQ_WANT then
    return false;
  end;
  if q = RADIO0_FIRST | q = RADIO0_SECOND then
    return radio0_port = q;
  end;
  return true;
end;

-- Radio 0 presents one record at a time and holds it until the grant
function radio0_next(): requester_or_none_t;
begin
  if phase[RADIO0_FIRST] = RQ_WANT then
    return RADIO0_FIRST;
  end;
  if phase[RADIO0_SECOND] = RQ_WANT
     & (phase[RADIO0_FIRST] = RQ_DONE | (!ONE_RECORD_PER_HANDLE & phase[RADIO0_FIRST] = RQ_BUSY)) then
    return RADIO0_SECOND;
  end;
  return NONE;
end;

function winner(): requester_or_none_t;
begin
  if HANDLE_LOCK & lock_owner != NONE then
    return NONE;
  end;
  if requesting(FILL) then return FILL; end;
  if requesting(BA_READ) then return BA_READ; end;
  if requesting(RADIO0_FIRST) then return RADIO0_FIRST; end;
  if requesting(RADIO0_SECOND) then return RADIO0_SECOND; end;
  if requesting(RADIO1_FIRST) then return RADIO1_FIRST; end;
  if requesting(EVICTION) then return EVICTION; end;
  return NONE;
end;

function pipeline_empty(): boolean;
begin
  return forall s: stage_t do !stage[s].valid endforall;
end;

function all_done(): boolean;
begin
  return forall q: requester_t do phase[q] = RQ_DONE endforall & pipeline_empty();
end;

-- Check one read against every older sequence of the handle
procedure check_read(q: requester_t; tag_or_header: boolean; row: 0..2);
begin
  for a: requester_t do
    if a != q & active[a] & older[a][q] then
      if tag_or_header & (pending_tag[a] | pending_header[a]) then
        error "stale header read";
      end;
      if row = 1 & pending_row_a[a] then
        error "stale row read";
      end;
      if row = 2 & pending_row_b[a] then
        error "stale row read";
      end;
    end;
    if a != q & writing[a] then
      error "operation between a record's header update and its row clear";
    end;
  end;
end;

procedure check_write(q: requester_t);
begin
  for a: requester_t do
    if a != q & writing[a] then
      error "operation between a record's header update and its row clear";
    end;
  end;
end;

procedure empty_stage(s: stage_t);
begin
  stage[s].valid := false;
  undefine stage[s].requester;
  undefine stage[s].part;
  undefine stage[s].miss;
end;

procedure retire(q: requester_t);
begin
  active[q] := false;
  writing[q] := false;
  pending_tag[q] := false;
  pending_header[q] := false;
  pending_row_a[q] := false;
  pending_row_b[q] := false;
  for a: requester_t do
    older[q][a] := false;
    older[a][q] := false;
  end;
  if lock_owner = q then
    lock_owner := NONE;
  end;
  undefine context[q];
end;

procedure initialize();
begin
  for s: stage_t do
    empty_stage(s);
  end;
  for q: requester_t do
    phase[q] := RQ_WAIT;
    undefine context[q];
    active[q] := false;
    writing[q] := false;
    pending_tag[q] := false;
    pending_header[q] := false;
    pending_row_a[q] := false;
    pending_row_b[q] := false;
    for a: requester_t do
      older[q][a] := false;
    end;
  end;
  tag_valid := true;
  header := 0;
  row_a := 0;
  row_b := 0;
  undefine entry;
  committed := 0;
  radio0_committed := 0;
  reference_header := 0;
  reference_row_a := 0;
  reference_row_b := 0;
  lock_owner := NONE;
  radio0_port := NONE;
end;

startstate "line valid, all requesters idle"
begin
  initialize();
end;

-- Requests arrive. The fill is requested once the eviction has left.
ruleset q: requester_t do
  rule "request arrives"
    phase[q] = RQ_WAIT
    & (q != RADIO0_SECOND | phase[RADIO0_FIRST] != RQ_WAIT)
    & (q != FILL | phase[EVICTION] = RQ_DONE)
  ==>
  begin
    phase[q] := RQ_WANT;
  end;
end;

-- One engine clock. Every stage works on the memories as they were at the
-- start of the cycle, and the S6 writes are seen from the next cycle on, so
-- the reads are checked before the writes retire their sequences.
rule "clock"
  !all_done()
==>
var
  q: requester_t;
  follow: boolean;
  follow_requester: requester_t;
  grant: requester_or_none_t;
  new_tag_valid: boolean;
  new_header: value_t;
  new_row_a: value_t;
  new_row_b: value_t;
  wake: boolean;
begin
  new_tag_valid := tag_valid;
  new_header := header;
  new_row_a := row_a;
  new_row_b := row_b;
  wake := false;
  follow := false;

  -- S2 hit or miss, record plan
  if stage[2].valid & stage[2].part = 1 & stage[2].requester != FILL then
    q := stage[2].requester;
    if !context[q].tag_valid then
      if q = EVICTION then
        error "eviction of a line that is not valid";
      end;
      stage[2].miss := true;
      pending_header[q] := false;
      pending_row_a[q] := false;
      pending_row_b[q] := false;
    else
      if is_record(q) then
        context[q].value := context[q].header + 1;
      end;
      if two_part(q) then
        follow := true;
        follow_requester := q;
      end;
    end;
  end;

  -- Plan the second fill write
  if stage[2].valid & stage[2].part = 1 & stage[2].requester = FILL then
    follow := true;
    follow_requester := FILL;
  end;

  -- S3 row reads
  if stage[3].valid & !stage[3].miss & stage[3].requester != FILL then
    q := stage[3].requester;
    if row_of(q, stage[3].part) = 1 then
      check_read(q, false, 1);
      context[q].row_a := row_a;
    else
      check_read(q, false, 2);
      context[q].row_b := row_b;
    end;
  end;

  -- S1 tag and header read
  if stage[1].valid & stage[1].part = 1 & reads_header(stage[1].requester) then
    q := stage[1].requester;
    check_read(q, true, 0);
    context[q].tag_valid := tag_valid;
    context[q].header := header;
    context[q].expected_header := reference_header;
    context[q].expected_row_a := reference_row_a;
    context[q].expected_row_b := reference_row_b;
  end;

  -- S6 row and tag writes, responses
  if stage[6].valid then
    q := stage[6].requester;
    if stage[6].miss then
      cover "record parked on a miss" is_record(q);
      cover "BA read parked on a miss" q = BA_READ;
      phase[q] := RQ_PARKED;
      retire(q);
    elsif is_record(q) then
      check_write(q);
      if stage[6].part = 1 then
        assert context[q].value = reference_header + 1 "record planned on a stale header";
        reference_header := context[q].value;
        new_header := context[q].value;
        pending_header[q] := false;
        if q = RADIO1_FIRST then
          reference_row_b := context[q].value;
          new_row_b := context[q].value;
        else
          reference_row_a := context[q].value;
          reference_row_b := context[q].value;
          new_row_a := context[q].value;
          pending_row_a[q] := false;
          writing[q] := true;
        end;
        if q = RADIO0_FIRST then
          assert radio0_committed = 0 "radio 0 records committed out of order";
          radio0_committed := 1;
        elsif q = RADIO0_SECOND then
          assert radio0_committed = 1 "radio 0 records committed out of order";
          radio0_committed := 2;
        end;
        committed := committed + 1;
        if q = RADIO1_FIRST then
          phase[q] := RQ_DONE;
          retire(q);
        end;
      else
        new_row_b := context[q].value;
        phase[q] := RQ_DONE;
        retire(q);
      end;
    elsif q = BA_READ then
      if stage[6].part = 2 then
        assert context[q].header = context[q].expected_header
             & context[q].row_a = context[q].expected_row_a
             & context[q].row_b = context[q].expected_row_b
          "BA read saw an inconsistent window";
        cover "BA read between two records" committed > 0 & committed < RECORDS;
        phase[q] := RQ_DONE;
        retire(q);
      end;
    elsif q = EVICTION then
      if stage[6].part = 2 then
        check_write(q);
        assert context[q].header = header & context[q].row_a = row_a & context[q].row_b = row_b
          "eviction copy differs from the line";
        entry := context[q];
        new_tag_valid := false;
        phase[q] := RQ_DONE;
        retire(q);
      end;
    else
      check_write(q);
      if stage[6].part = 1 then
        new_row_a := entry.row_a;
        pending_row_a[q] := false;
      else
        new_row_b := entry.row_b;
        new_header := entry.header;
        new_tag_valid := true;
        wake := true;
        phase[q] := RQ_DONE;
        retire(q);
      end;
    end;
  end;

  -- Advance the stages
  for s: stage_t do
    if s < STAGES - 1 then
      stage[STAGES - 1 - s] := stage[STAGES - 2 - s];
    end;
  end;
  empty_stage(0);

  -- Wake parked requesters of the handle
  if wake then
    for a: requester_t do
      if phase[a] = RQ_PARKED then
        cover "parked record woken by the fill" is_record(a);
        phase[a] := RQ_WANT;
      end;
    end;
  end;

  -- Present the next record of radio 0
  if radio0_port = NONE then
    radio0_port := radio0_next();
  end;

  -- S0 inserts the second row operation ahead of every requester
  if follow then
    stage[0].valid := true;
    stage[0].requester := follow_requester;
    stage[0].part := 2;
    stage[0].miss := false;
  else
    grant := winner();
    if grant != NONE then
      stage[0].valid := true;
      stage[0].requester := grant;
      stage[0].part := 1;
      stage[0].miss := false;
      phase[grant] := RQ_BUSY;
      if radio0_port = grant then
        radio0_port := NONE;
      end;
      for a: requester_t do
        older[a][grant] := active[a];
      end;
      active[grant] := true;
      writing[grant] := false;
      pending_tag[grant] := grant = EVICTION | grant = FILL;
      pending_header[grant] := is_record(grant) | grant = FILL;
      pending_row_a[grant] := grant = RADIO0_FIRST | grant = RADIO0_SECOND | grant = FILL;
      pending_row_b[grant] := is_record(grant) | grant = FILL;
      if HANDLE_LOCK then
        lock_owner := grant;
      end;
      context[grant].tag_valid := false;
      context[grant].header := 0;
      context[grant].row_a := 0;
      context[grant].row_b := 0;
      context[grant].value := 0;
      context[grant].expected_header := 0;
      context[grant].expected_row_a := 0;
      context[grant].expected_row_b := 0;
    end;
  end;

  tag_valid := new_tag_valid;
  header := new_header;
  row_a := new_row_a;
  row_b := new_row_b;
end;

-- Check the window and start again
rule "all requests answered"
  all_done()
==>
begin
  assert committed = RECORDS "record lost";
  assert tag_valid "line not valid at the end";
  assert header = reference_header & row_a = reference_row_a & row_b = reference_row_b
    "window differs from the records applied";
  initialize();
end;

invariant "lock held by an active sequence"
  lock_owner != NONE -> active[lock_owner];

invariant "one sequence writing at a time"
  forall a: requester_t do
    forall b: requester_t do
      (a != b & writing[a]) -> !writing[b]
    endforall
  endforall;
