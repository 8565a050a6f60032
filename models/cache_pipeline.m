-- Session cache pipeline, cycle by cycle

const
  -- Requesters of handle H, then of handle G
  R0_FIRST: 0;
  R0_SECOND: 1;
  R1_RECORD: 2;
  BA_READ: 3;
  EVICT_H: 4;
  FILL_H: 5;
  ALLOC_H: 6;
  ALLOC_G: 7;
  FILL_G: 8;
  OPEN_G: 9;
  EVICT_G: 10;
  RECORD_G: 11;
  -- Requesters of windows in other sets
  OTHER_A: 12;
  OTHER_B: 13;
  EVICT_OTHER: 14;
  REQUESTERS: 15;
  NONE: 15;

  -- Pipeline positions after the pick register
  S1A: 0;
  S1B: 1;
  S1C: 2;
  S1D: 3;
  S2: 4;
  S3: 5;
  S5: 7;
  S6: 8;
  POSITIONS: 9;

  RECORDS: 3;
  G_DATA: 4;

  -- Protocol switches, all true for the design
  HANDLE_LOCK: true;
  ONE_RECORD_PER_HANDLE: true;
  DIRECTORY_BYPASS: true;
  VICTIM_REDO: true;
  WAY_FLAGS: true;
  OPEN_BUSY: true;
  SPARE_FREE_CYCLES: true;
  SPARE_LOCK: true;
  SPARE_S0_RULE: true;
  FREE_WAY_BUSY: true;

type
  position_t: 0..POSITIONS-1;
  requester_t: 0..REQUESTERS-1;
  requester_or_none_t: 0..REQUESTERS;
  value_t: 0..G_DATA;
  part_t: 1..2;

  handle_t: enum { T_NONE, T_H, T_G, T_A, T_B, T_C };
  line_t: enum { INVALID, FILLING, CLEAN, DIRTY };
  class_t: enum { K_PLAN, K_MISS, K_ALLOC, K_OPEN, K_EVICT, K_INSTALL, K_NOP, K_OTHER };
  victim_t: enum { V_NONE, V_INVALID, V_CLEAN, V_DIRTY };

  word_t: record
    tag: handle_t;
    state: line_t;
  end;

  operation_t: record
    valid: boolean;
    requester: requester_t;
    part: part_t;
    word: word_t;
    class: class_t;
    busy: boolean;
    behind: boolean;
    victim: victim_t;
    redo: boolean;
  end;

  phase_t: enum { RQ_IDLE, RQ_WAIT, RQ_WANT, RQ_BUSY, RQ_PARKED, RQ_RETRY, RQ_DONE };

  context_t: record
    header: value_t;
    row_a: value_t;
    row_b: value_t;
    value: value_t;
    expected_header: value_t;
    expected_row_a: value_t;
    expected_row_b: value_t;
  end;

var
  pick: requester_or_none_t;
  stage: array[position_t] of operation_t;
  inserting: requester_or_none_t;
  insert_class: class_t;
  spare: requester_or_none_t;
  phase: array[requester_t] of phase_t;
  context: array[requester_t] of context_t;

  directory: word_t;
  header: value_t;
  row_a: value_t;
  row_b: value_t;
  entry_valid: boolean;
  entry: context_t;
  table: context_t;

  committed: 0..RECORDS;
  records_sent: 0..RECORDS;
  radio0_committed: 0..2;
  reference_header: value_t;
  reference_row_a: value_t;
  reference_row_b: value_t;

  radio0_port: requester_or_none_t;
  active: array[requester_t] of boolean;
  older: array[requester_t] of array[requester_t] of boolean;
  pending_header: array[requester_t] of boolean;
  pending_row_a: array[requester_t] of boolean;
  pending_row_b: array[requester_t] of boolean;
  writing: array[requester_t] of boolean;

function handle_of(q: requester_t): handle_t;
begin
  if q = ALLOC_G | q = FILL_G | q = OPEN_G | q = EVICT_G | q = RECORD_G then
    return T_G;
  end;
  if q = OTHER_A then
    return T_A;
  end;
  if q = OTHER_B then
    return T_B;
  end;
  if q = EVICT_OTHER then
    return T_C;
  end;
  return T_H;
end;

function other_set(q: requester_t): boolean;
begin
  return q = OTHER_A | q = OTHER_B | q = EVICT_OTHER;
end;

function is_record(q: requester_t): boolean;
begin
  return q = R0_FIRST | q = R0_SECOND | q = R1_RECORD;
end;

function planned(q: requester_t): boolean;
begin
  return is_record(q) | q = BA_READ;
end;

-- Radio 1's record, the record of G and the location requests are one
-- operation, every other sequence has two, row A first
function two_part(q: requester_t): boolean;
begin
  return q != R1_RECORD & q != RECORD_G & q != ALLOC_H & q != ALLOC_G;
end;

-- Evictions and the open put their second row into S3 from the spare
-- inserter
function spare_kind(q: requester_t): boolean;
begin
  return q = EVICT_H | q = EVICT_G | q = OPEN_G | q = EVICT_OTHER;
end;

function row_of(q: requester_t; p: part_t): 1..2;
begin
  if p = 2 | q = R1_RECORD | q = RECORD_G then
    return 2;
  end;
  return 1;
end;

-- Handles held by the waiting pick, S1a to S5 and both inserters
function locked(h: handle_t): boolean;
begin
  if pick != NONE & handle_of(pick) = h then
    return true;
  end;
  if inserting != NONE & handle_of(inserting) = h then
    return true;
  end;
  if SPARE_LOCK & spare != NONE & handle_of(spare) = h then
    return true;
  end;
  for p: position_t do
    if p != S6 & stage[p].valid & handle_of(stage[p].requester) = h then
      return true;
    end;
  end;
  return false;
end;

-- An operation of the handle that has read the directory before this cycle.
-- One in S1a reads this cycle's S2 write, and the pick reads it later.
function in_flight(h: handle_t): boolean;
begin
  if inserting != NONE & handle_of(inserting) = h then
    return true;
  end;
  if spare != NONE & handle_of(spare) = h then
    return true;
  end;
  for p: position_t do
    if p >= S1B & stage[p].valid & handle_of(stage[p].requester) = h then
      return true;
    end;
  end;
  return false;
end;

function requesting(q: requester_t): boolean;
begin
  if phase[q] != RQ_WANT then
    return false;
  end;
  if q = R0_FIRST | q = R0_SECOND then
    return radio0_port = q;
  end;
  return true;
end;

-- Radio 0 presents one record at a time and holds it until the grant
function radio0_next(): requester_or_none_t;
begin
  if phase[R0_FIRST] = RQ_WANT then
    return R0_FIRST;
  end;
  if phase[R0_SECOND] = RQ_WANT
     & (phase[R0_FIRST] = RQ_DONE | (!ONE_RECORD_PER_HANDLE & phase[R0_FIRST] = RQ_BUSY)) then
    return R0_SECOND;
  end;
  return NONE;
end;

-- An eviction or open between its grant and its last row insertion: in the
-- pick register, S1a to S2 or the spare inserter
function spare_pending(): boolean;
begin
  if spare != NONE then
    return true;
  end;
  if pick != NONE & spare_kind(pick) then
    return true;
  end;
  for p: position_t do
    if p <= S2 & stage[p].valid & spare_kind(stage[p].requester) then
      return true;
    end;
  end;
  return false;
end;

-- Fixed priority: the line engine's fill slot, the BA requester, the radios,
-- the eviction slot, the host
function eligible(q: requester_t): boolean;
begin
  if SPARE_S0_RULE & spare_kind(q) & spare_pending() then
    return false;
  end;
  return requesting(q) & (!HANDLE_LOCK | !locked(handle_of(q)));
end;

function winner(): requester_or_none_t;
begin
  if eligible(FILL_H) then return FILL_H; end;
  if eligible(FILL_G) then return FILL_G; end;
  if eligible(ALLOC_H) then return ALLOC_H; end;
  if eligible(ALLOC_G) then return ALLOC_G; end;
  if eligible(BA_READ) then return BA_READ; end;
  if eligible(R0_FIRST) then return R0_FIRST; end;
  if eligible(R0_SECOND) then return R0_SECOND; end;
  if eligible(R1_RECORD) then return R1_RECORD; end;
  if eligible(RECORD_G) then return RECORD_G; end;
  if eligible(OTHER_A) then return OTHER_A; end;
  if eligible(OTHER_B) then return OTHER_B; end;
  if eligible(EVICT_H) then return EVICT_H; end;
  if eligible(EVICT_G) then return EVICT_G; end;
  if eligible(EVICT_OTHER) then return EVICT_OTHER; end;
  if eligible(OPEN_G) then return OPEN_G; end;
  return NONE;
end;

function pipeline_empty(): boolean;
begin
  return pick = NONE & inserting = NONE & spare = NONE & forall p: position_t do !stage[p].valid endforall;
end;

function all_done(): boolean;
begin
  return pipeline_empty()
       & forall q: requester_t do phase[q] = RQ_IDLE | phase[q] = RQ_DONE endforall;
end;

function present(w: word_t; h: handle_t): boolean;
begin
  return w.tag = h & (w.state = CLEAN | w.state = DIRTY);
end;

-- An invalid way keeps its old tag, which is no location
function located(w: word_t; h: handle_t): boolean;
begin
  return w.tag = h & w.state != INVALID;
end;

-- Victim of a location request: the way if it is invalid and not busy, or
-- valid and neither busy nor behind
function victim_of(w: word_t; busy: boolean; behind: boolean): victim_t;
begin
  if w.state = INVALID then
    if FREE_WAY_BUSY & busy then
      return V_NONE;
    end;
    return V_INVALID;
  end;
  if (w.state = CLEAN | w.state = DIRTY) & !(WAY_FLAGS & (busy | behind)) then
    if w.state = CLEAN then
      return V_CLEAN;
    end;
    return V_DIRTY;
  end;
  return V_NONE;
end;

function class_of(q: requester_t; w: word_t): class_t;
begin
  if other_set(q) then
    return K_OTHER;
  end;
  if q = RECORD_G then
    if present(w, T_G) then
      return K_PLAN;
    end;
    return K_MISS;
  end;
  if planned(q) then
    if present(w, T_H) then
      return K_PLAN;
    end;
    return K_MISS;
  end;
  if q = ALLOC_H | q = ALLOC_G then
    if located(w, handle_of(q)) then
      return K_NOP;
    end;
    return K_ALLOC;
  end;
  if q = OPEN_G then
    return K_OPEN;
  end;
  if q = EVICT_H | q = EVICT_G then
    if w.tag = handle_of(q) & w.state = DIRTY then
      return K_EVICT;
    end;
    return K_NOP;
  end;
  return K_INSTALL;
end;

-- Start a requester again after a miss, a refused location or a done sequence
procedure request(q: requester_t);
begin
  if phase[q] = RQ_IDLE | phase[q] = RQ_DONE then
    phase[q] := RQ_WAIT;
  end;
end;

-- Check one header or row read against every older sequence of its handle
procedure check_read(q: requester_t; read_header: boolean; row: 0..2);
begin
  for a: requester_t do
    if handle_of(a) = handle_of(q) then
      if a != q & active[a] & older[a][q] then
        if read_header & pending_header[a] then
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
end;

procedure check_write(q: requester_t);
begin
  for a: requester_t do
    if a != q & writing[a] then
      error "operation between a record's header update and its row clear";
    end;
  end;
end;

-- Rows of the way may be read or written only by the handle it holds. The
-- eviction copy reads a way that its S2 left invalid, and no other handle
-- may have it before the last row is read.
procedure check_owner(q: requester_t);
begin
  if q = EVICT_H | q = EVICT_G then
    if directory.tag != handle_of(q) | directory.state != INVALID then
      error "eviction read of a way given to another handle";
    end;
  elsif directory.tag != handle_of(q) then
    error "row operation on a way that another handle holds";
  end;
end;

procedure empty_position(p: position_t);
begin
  stage[p].valid := false;
  undefine stage[p].requester;
  undefine stage[p].part;
  undefine stage[p].word;
  undefine stage[p].class;
  undefine stage[p].busy;
  undefine stage[p].behind;
  undefine stage[p].victim;
  undefine stage[p].redo;
end;

procedure retire(q: requester_t);
begin
  active[q] := false;
  writing[q] := false;
  pending_header[q] := false;
  pending_row_a[q] := false;
  pending_row_b[q] := false;
  for a: requester_t do
    older[q][a] := false;
    older[a][q] := false;
  end;
  undefine context[q];
end;

procedure initialize();
begin
  pick := NONE;
  inserting := NONE;
  undefine insert_class;
  spare := NONE;
  for p: position_t do
    empty_position(p);
  end;
  for q: requester_t do
    phase[q] := RQ_IDLE;
    undefine context[q];
    active[q] := false;
    writing[q] := false;
    pending_header[q] := false;
    pending_row_a[q] := false;
    pending_row_b[q] := false;
    for a: requester_t do
      older[q][a] := false;
    end;
  end;
  phase[R0_FIRST] := RQ_WAIT;
  phase[R0_SECOND] := RQ_WAIT;
  phase[R1_RECORD] := RQ_WAIT;
  phase[BA_READ] := RQ_WAIT;
  directory.tag := T_H;
  directory.state := CLEAN;
  header := 0;
  row_a := 0;
  row_b := 0;
  entry_valid := false;
  undefine entry;
  undefine table;
  table.header := 0;
  table.row_a := 0;
  table.row_b := 0;
  committed := 0;
  records_sent := RECORDS;
  radio0_committed := 0;
  reference_header := 0;
  reference_row_a := 0;
  reference_row_b := 0;
  radio0_port := NONE;
end;

startstate "H clean in the way, G comes by a location request and a fill"
begin
  initialize();
  phase[ALLOC_G] := RQ_WAIT;
end;

startstate "H clean in the way, G comes by an open"
begin
  initialize();
  phase[OPEN_G] := RQ_WAIT;
end;

-- Keep radio 1's record only, so that other sets' traffic fits in the run
procedure radio1_only();
begin
  phase[R0_FIRST] := RQ_IDLE;
  phase[R0_SECOND] := RQ_IDLE;
  phase[BA_READ] := RQ_IDLE;
  records_sent := 1;
end;

startstate "G comes by a location request while other sets keep S2 busy"
begin
  initialize();
  radio1_only();
  phase[ALLOC_G] := RQ_WAIT;
  phase[OTHER_A] := RQ_WAIT;
  phase[OTHER_B] := RQ_WAIT;
end;

startstate "G opened and then updated while other sets keep S2 busy"
begin
  initialize();
  radio1_only();
  phase[OPEN_G] := RQ_WAIT;
  phase[RECORD_G] := RQ_WAIT;
  phase[OTHER_A] := RQ_WAIT;
  phase[OTHER_B] := RQ_WAIT;
end;

startstate "G opened while another set evicts"
begin
  initialize();
  radio1_only();
  phase[OPEN_G] := RQ_WAIT;
  phase[EVICT_OTHER] := RQ_WAIT;
  phase[OTHER_A] := RQ_WAIT;
end;

-- Requests arrive. The second record of radio 0 follows the first.
ruleset q: requester_t do
  rule "request arrives"
    phase[q] = RQ_WAIT & (q != R0_SECOND | phase[R0_FIRST] != RQ_WAIT)
  ==>
  begin
    phase[q] := RQ_WANT;
  end;

  rule "location request tried again"
    phase[q] = RQ_RETRY
  ==>
  begin
    phase[q] := RQ_WANT;
  end;
end;

-- One engine clock. Every position works on the memories and the directory
-- as they were at the start of the cycle. S2's directory write reaches the
-- S1a read and the words held in S1b to S2 in the same cycle, and the S6
-- writes are seen from the next cycle on.
rule "clock"
  !all_done()
==>
var
  q: requester_t;
  fire: boolean;
  moves: boolean;
  wrote: boolean;
  reserved: boolean;
  new_word: word_t;
  new_header: value_t;
  new_row_a: value_t;
  new_row_b: value_t;
  wake: boolean;
  into_s3: operation_t;
  grant: requester_or_none_t;
  busy: boolean;
  behind: boolean;
begin
  -- S1c way flags, from the occupancy at the start of the cycle
  if stage[S1C].valid then
    busy := false;
    behind := false;
    for p: position_t do
      if p >= S1D & stage[p].valid & handle_of(stage[p].requester) = stage[S1C].word.tag then
        busy := true;
      end;
      if p <= S1B & stage[p].valid & handle_of(stage[p].requester) = stage[S1C].word.tag then
        behind := true;
      end;
    end;
    if inserting != NONE & handle_of(inserting) = stage[S1C].word.tag then
      busy := true;
    end;
    if spare != NONE & handle_of(spare) = stage[S1C].word.tag then
      busy := true;
    end;
    if pick != NONE & handle_of(pick) = stage[S1C].word.tag then
      behind := true;
    end;
    stage[S1C].busy := busy;
    stage[S1C].behind := behind;
  end;

  -- S1d class and victim from the word and flags as held
  if stage[S1D].valid then
    stage[S1D].class := class_of(stage[S1D].requester, stage[S1D].word);
    stage[S1D].victim := victim_of(stage[S1D].word, stage[S1D].busy, stage[S1D].behind);
    cover "valid way kept from the victim choice by its flags"
      stage[S1D].class = K_ALLOC & stage[S1D].victim = V_NONE & stage[S1D].word.state != FILLING;
  end;

  new_word := directory;
  new_header := header;
  new_row_a := row_a;
  new_row_b := row_b;
  wake := false;
  wrote := false;
  reserved := false;
  into_s3.valid := false;

  -- Check that the main inserter's rows follow each other. row_modify hands
  -- its context from one S5 cycle to the next in a single register.
  if stage[S5].valid & stage[S5].part = 2 & !spare_kind(stage[S5].requester) then
    if !stage[S6].valid | stage[S6].requester != stage[S5].requester then
      error "main sequence split by another row";
    end;
  end;

  -- Fire S2 unless the main inserter holds it or an open redoes its victim.
  -- A location request in the redo position decides without a victim. An
  -- eviction or open meeting a busy spare inserter would take the guard
  -- hold, which the S0 rule must keep unused, so it is reported.
  fire := false;
  if stage[S2].valid & inserting = NONE then
    if spare_kind(stage[S2].requester) & stage[S2].class != K_NOP & stage[S2].class != K_MISS
       & spare != NONE then
      error "eviction or open held in S2 by a busy spare inserter";
    elsif VICTIM_REDO & stage[S2].redo & stage[S2].class = K_OPEN then
      cover "open's victim redone after an S2 write of the set" true;
      stage[S2].victim := victim_of(stage[S2].word, stage[S2].busy, stage[S2].behind);
      stage[S2].redo := false;
    elsif VICTIM_REDO & stage[S2].redo & stage[S2].class = K_ALLOC then
      cover "location request decided without a victim after an S2 write of the set"
        stage[S2].victim != V_NONE;
      stage[S2].victim := V_NONE;
      fire := true;
    else
      fire := true;
    end;
  end;
  moves := !stage[S2].valid | fire;

  -- S0 pick for a free handle, into a register that is empty or granted now
  grant := NONE;
  if pick = NONE | moves then
    grant := winner();
  end;

  -- S2 decision, directory write
  if fire then
    q := stage[S2].requester;
    switch stage[S2].class
    case K_PLAN:
      if is_record(q) then
        context[q].value := context[q].header + 1;
        new_word.state := DIRTY;
        wrote := true;
      elsif q = RECORD_G then
        new_word.state := DIRTY;
        wrote := true;
      end;
    case K_MISS:
      if handle_of(q) = T_H & !located(stage[S2].word, T_H) then
        request(ALLOC_H);
      end;
      pending_header[q] := false;
      pending_row_a[q] := false;
      pending_row_b[q] := false;
    case K_ALLOC:
      switch stage[S2].victim
      case V_INVALID, V_CLEAN:
        if directory.state != INVALID & directory.state != CLEAN then
          error "way reserved over a live or filling line";
        end;
        if directory.state = CLEAN & in_flight(directory.tag) then
          error "clean line replaced while an operation of its handle is in flight";
        end;
        if directory.state = CLEAN & directory.tag = T_H then
          assert header = table.header & row_a = table.row_a & row_b = table.row_b
            "clean line differs from the table";
        end;
        cover "clean line replaced by a location request" stage[S2].victim = V_CLEAN;
        new_word.tag := handle_of(q);
        new_word.state := FILLING;
        wrote := true;
        reserved := true;
        if q = ALLOC_H then
          request(FILL_H);
        else
          request(FILL_G);
        end;
      case V_DIRTY:
        if stage[S2].word.tag = T_G then
          request(EVICT_G);
        else
          request(EVICT_H);
        end;
      else
      end;
    case K_OPEN:
      if located(stage[S2].word, T_G) then
        new_word.state := DIRTY;
        wrote := true;
        reserved := true;
      elsif stage[S2].victim = V_INVALID | stage[S2].victim = V_CLEAN then
        if directory.state != INVALID & directory.state != CLEAN then
          error "way reserved over a live or filling line";
        end;
        if directory.state = CLEAN & in_flight(directory.tag) then
          error "clean line replaced while an operation of its handle is in flight";
        end;
        if directory.state = CLEAN & directory.tag = T_H then
          assert header = table.header & row_a = table.row_a & row_b = table.row_b
            "clean line differs from the table";
        end;
        cover "window opened in a way" true;
        new_word.tag := T_G;
        new_word.state := DIRTY;
        wrote := true;
        reserved := true;
      else
        stage[S2].class := K_MISS;
      end;
    case K_EVICT:
      new_word.state := INVALID;
      wrote := true;
    case K_INSTALL:
      if directory.tag != handle_of(q) | directory.state != FILLING then
        error "install without its reservation";
      end;
      new_word.state := (q = FILL_H) ? DIRTY : CLEAN;
      wrote := true;
    else
    end;
    into_s3 := stage[S2];
    if two_part(q) & stage[S2].class != K_MISS & stage[S2].class != K_NOP then
      if spare_kind(q) then
        spare := q;
      else
        inserting := q;
        insert_class := stage[S2].class;
      end;
    end;
  elsif inserting != NONE & (SPARE_FREE_CYCLES | spare = NONE) then
    into_s3 := stage[S2];
    into_s3.valid := true;
    into_s3.requester := inserting;
    into_s3.part := 2;
    into_s3.class := insert_class;
    inserting := NONE;
    undefine insert_class;
  elsif spare != NONE then
    -- Insert the spare row in a cycle that S2 and the main inserter leave
    -- free
    cover "spare row inserted after other operations"
      !stage[S3].valid | stage[S3].requester != spare;
    cover "spare row inserted while a record waits in the front end"
      exists p: position_t do
        p <= S2 & stage[p].valid & is_record(stage[p].requester)
      endexists;
    into_s3.valid := true;
    into_s3.requester := spare;
    into_s3.part := 2;
    if spare = OPEN_G then
      into_s3.class := K_OPEN;
    elsif spare = EVICT_OTHER then
      into_s3.class := K_OTHER;
    else
      into_s3.class := K_EVICT;
    end;
    spare := NONE;
  end;

  -- S3 row reads
  if stage[S3].valid & (stage[S3].class = K_PLAN | stage[S3].class = K_EVICT) then
    q := stage[S3].requester;
    check_owner(q);
    if row_of(q, stage[S3].part) = 1 then
      check_read(q, false, 1);
      context[q].row_a := row_a;
    else
      check_read(q, false, 2);
      context[q].row_b := row_b;
    end;
  end;

  -- S1b hot header read
  if stage[S1B].valid & stage[S1B].part = 1
     & (handle_of(stage[S1B].requester) = T_H | stage[S1B].requester = EVICT_G
        | stage[S1B].requester = RECORD_G)
     & stage[S1B].requester != FILL_H then
    q := stage[S1B].requester;
    check_read(q, true, 0);
    context[q].header := header;
    context[q].expected_header := reference_header;
    context[q].expected_row_a := reference_row_a;
    context[q].expected_row_b := reference_row_b;
  end;

  -- S6 row and header writes, responses
  if stage[S6].valid then
    q := stage[S6].requester;
    switch stage[S6].class
    case K_MISS:
      cover "record parked on a miss" is_record(q);
      cover "BA read parked on a miss" q = BA_READ;
      if q = OPEN_G | q = RECORD_G then
        phase[q] := RQ_RETRY;
      else
        phase[q] := RQ_PARKED;
      end;
      retire(q);
    case K_NOP:
      phase[q] := RQ_DONE;
      retire(q);
    case K_ALLOC:
      if stage[S6].victim = V_INVALID | stage[S6].victim = V_CLEAN then
        phase[q] := RQ_DONE;
      else
        phase[q] := RQ_RETRY;
      end;
      retire(q);
    case K_PLAN:
      if q = RECORD_G then
        check_write(q);
        check_owner(q);
        cover "record of the opened window applied" true;
        new_header := G_DATA;
        new_row_b := G_DATA;
        phase[q] := RQ_DONE;
        retire(q);
      elsif is_record(q) then
        check_write(q);
        check_owner(q);
        if stage[S6].part = 1 then
          assert context[q].value = reference_header + 1 "record planned on a stale header";
          reference_header := context[q].value;
          new_header := context[q].value;
          pending_header[q] := false;
          if q = R1_RECORD then
            reference_row_b := context[q].value;
            new_row_b := context[q].value;
          else
            reference_row_a := context[q].value;
            reference_row_b := context[q].value;
            new_row_a := context[q].value;
            pending_row_a[q] := false;
            writing[q] := true;
          end;
          if q = R0_FIRST then
            assert radio0_committed = 0 "radio 0 records committed out of order";
            radio0_committed := 1;
          elsif q = R0_SECOND then
            assert radio0_committed = 1 "radio 0 records committed out of order";
            radio0_committed := 2;
          end;
          committed := committed + 1;
          if q = R1_RECORD then
            phase[q] := RQ_DONE;
            retire(q);
          end;
        else
          new_row_b := context[q].value;
          phase[q] := RQ_DONE;
          retire(q);
        end;
      elsif stage[S6].part = 2 then
        assert context[q].header = context[q].expected_header
             & context[q].row_a = context[q].expected_row_a
             & context[q].row_b = context[q].expected_row_b
          "BA read saw an inconsistent window";
        cover "BA read between two records" committed > 0 & committed < RECORDS;
        phase[q] := RQ_DONE;
        retire(q);
      end;
    case K_EVICT:
      if stage[S6].part = 2 & q = EVICT_G then
        check_write(q);
        assert context[q].header = G_DATA & context[q].row_a = G_DATA & context[q].row_b = G_DATA
          "eviction copy differs from the line";
        cover "opened window evicted for a location request" true;
        phase[q] := RQ_DONE;
        retire(q);
      elsif stage[S6].part = 2 then
        check_write(q);
        assert context[q].header = reference_header & context[q].row_a = reference_row_a
             & context[q].row_b = reference_row_b
          "eviction copy differs from the line";
        cover "dirty line evicted for a location request" true;
        entry_valid := true;
        entry := context[q];
        phase[q] := RQ_DONE;
        retire(q);
      end;
    case K_OPEN:
      check_write(q);
      check_owner(q);
      if stage[S6].part = 1 then
        new_row_a := G_DATA;
        pending_row_a[q] := false;
      else
        new_row_b := G_DATA;
        new_header := G_DATA;
        phase[q] := RQ_DONE;
        retire(q);
      end;
    case K_OTHER:
      if stage[S6].part = 2 then
        phase[q] := RQ_DONE;
        retire(q);
      end;
    case K_INSTALL:
      check_write(q);
      check_owner(q);
      if q = FILL_G then
        if stage[S6].part = 1 then
          new_row_a := G_DATA;
        else
          new_row_b := G_DATA;
          new_header := G_DATA;
          phase[q] := RQ_DONE;
          retire(q);
        end;
      elsif stage[S6].part = 1 then
        new_row_a := entry_valid ? entry.row_a : table.row_a;
        pending_row_a[q] := false;
      else
        new_row_b := entry_valid ? entry.row_b : table.row_b;
        new_header := entry_valid ? entry.header : table.header;
        cover "fill served from the write-back entry" entry_valid;
        cover "fill served from the table" !entry_valid;
        entry_valid := false;
        undefine entry;
        wake := true;
        phase[q] := RQ_DONE;
        retire(q);
      end;
    else
    end;
  end;

  -- S1a directory read
  if stage[S1A].valid then
    stage[S1A].word := (DIRECTORY_BYPASS & wrote) ? new_word : directory;
  end;

  -- Advance S3 to S6
  for p: position_t do
    if p >= S3 & p < S6 then
      stage[S6 + S3 - p] := stage[S6 + S3 - 1 - p];
    end;
  end;
  if into_s3.valid then
    stage[S3] := into_s3;
  else
    empty_position(S3);
  end;

  -- Advance the front end, or hold it
  if moves then
    for p: position_t do
      if p < S2 then
        stage[S2 - p] := stage[S2 - 1 - p];
      end;
    end;
    if stage[S2].valid then
      stage[S2].redo := wrote;
    end;
    empty_position(S1A);
    if pick != NONE then
      q := pick;
      stage[S1A].valid := true;
      stage[S1A].requester := q;
      stage[S1A].part := 1;
      stage[S1A].word := (DIRECTORY_BYPASS & wrote) ? new_word : directory;
      stage[S1A].busy := false;
      stage[S1A].behind := false;
      stage[S1A].victim := V_NONE;
      stage[S1A].redo := false;
      stage[S1A].class := K_NOP;
      for a: requester_t do
        older[a][q] := active[a];
      end;
      active[q] := true;
      writing[q] := false;
      pending_header[q] := is_record(q) | q = FILL_H | q = OPEN_G | q = RECORD_G;
      pending_row_a[q] := q = R0_FIRST | q = R0_SECOND | q = FILL_H | q = OPEN_G;
      pending_row_b[q] := is_record(q) | q = FILL_H | q = OPEN_G | q = RECORD_G;
      context[q].header := 0;
      context[q].row_a := 0;
      context[q].row_b := 0;
      context[q].value := 0;
      context[q].expected_header := 0;
      context[q].expected_row_a := 0;
      context[q].expected_row_b := 0;
      pick := NONE;
    end;
  elsif !stage[S1A].valid then
    undefine stage[S1A].word;
  end;

  -- S2's write reaches the words held in S1b to S2, and a reserve makes the
  -- reserved way busy for the flags held in S1d and S2
  if wrote & DIRECTORY_BYPASS then
    for p: position_t do
      if p >= S1B & p <= S2 & stage[p].valid then
        stage[p].word := new_word;
      end;
    end;
  end;
  if reserved & OPEN_BUSY then
    for p: position_t do
      if p >= S1D & p <= S2 & stage[p].valid then
        stage[p].busy := true;
      end;
    end;
  end;

  -- Wake the parked requesters of H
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

  -- Load the pick register
  if grant != NONE then
    pick := grant;
    phase[grant] := RQ_BUSY;
    if radio0_port = grant then
      radio0_port := NONE;
    end;
  end;

  directory := new_word;
  header := new_header;
  row_a := new_row_a;
  row_b := new_row_b;
end;

-- Check the window and start again
rule "all requests answered"
  all_done()
==>
begin
  assert committed = records_sent "record lost";
  if present(directory, T_H) then
    assert header = reference_header & row_a = reference_row_a & row_b = reference_row_b
      "window differs from the records applied";
  elsif entry_valid then
    assert entry.header = reference_header & entry.row_a = reference_row_a
         & entry.row_b = reference_row_b
      "write-back entry differs from the records applied";
  else
    assert table.header = reference_header & table.row_a = reference_row_a
         & table.row_b = reference_row_b
      "table differs from the records applied";
  end;
  initialize();
end;

invariant "one sequence writing at a time"
  forall a: requester_t do
    forall b: requester_t do
      (a != b & writing[a]) -> !writing[b]
    endforall
  endforall;

