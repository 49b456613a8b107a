-- Return write pipeline, one rule firing per clock edge

-- Decisions are named by their age, the edges since they were taken, and a
-- decision is taken at every edge. The slot of age a is the one written a
-- edges ago, its bank matches the exit read's bank when a and LATENCY - 1
-- have the same parity, and a return's lap matches its slot when its age is
-- below SLOT_COUNT. Keeping the state relative to the current edge makes
-- each state stand for all its rotations in slot number and lap.

const
  SLOT_COUNT: 10;
  BANK_COUNT: 2;
  LAP_COUNT: 2;
  LATENCY: 9;
  QUEUE_DEPTH: 3;
  COPY_LIMIT: 2;
  FLIGHT_LIMIT: 2;

  AGE_COUNT: SLOT_COUNT * LAP_COUNT;
  EXIT_AGE: LATENCY - 1;
  NO_AGE: AGE_COUNT;

type
  age_t: 0..AGE_COUNT - 1;
  slot_age_t: 0..SLOT_COUNT - 1;
  copy_t: 0..COPY_LIMIT;
  queue_index_t: 0..QUEUE_DEPTH - 1;
  queue_count_t: 0..QUEUE_DEPTH;
  flight_index_t: 0..FLIGHT_LIMIT - 1;
  flight_count_t: 0..FLIGHT_LIMIT;
  verdict_t: enum { PASS, LATE, STALE };
  promise_t: enum { NONE, IN_TIME, BEHIND, TOO_LATE };

  entry_t: record
    requested: boolean;
    filled: boolean;
  end;

  flight_t: record
    age: age_t;
    copies: copy_t;
  end;

var
  table: array [slot_age_t] of entry_t;

  input_valid: boolean;
  input_age: 0..AGE_COUNT;
  queue: array [queue_index_t] of age_t;
  promise: array [queue_index_t] of promise_t;
  queue_count: queue_count_t;

  -- ghost state
  buffer: array [slot_age_t] of age_t;
  fetched: array [slot_age_t] of boolean;

  -- memory controller: requests owing returns, oldest first
  flight: array [flight_index_t] of flight_t;
  flight_count: flight_count_t;

-- helpers

function present(age: slot_age_t): boolean;
begin
  return age < EXIT_AGE;
end;

function same_bank(age: age_t; other: age_t): boolean;
begin
  return (age + AGE_COUNT - other) % BANK_COUNT = 0;
end;

function check(age: 0..AGE_COUNT): verdict_t;
var slot: slot_age_t;
begin
  slot := age % SLOT_COUNT;
  if !present(slot) then
    return LATE;
  endif;
  if age % AGE_COUNT < SLOT_COUNT
   & table[slot].requested
   & !table[slot].filled then
    return PASS;
  endif;
  return STALE;
end;

procedure insert_flight(age: age_t; copies: copy_t);
var position: flight_count_t;
begin
  if flight_count = FLIGHT_LIMIT then
    error "controller holds too many requests";
  endif;
  position := flight_count;
  for i := FLIGHT_LIMIT - 1 to 0 by -1 do
    if i < flight_count then
      if flight[i].age < age then
        flight[i + 1] := flight[i];
        position := i;
      endif;
    endif;
  endfor;
  flight[position].age := age;
  flight[position].copies := copies;
  flight_count := flight_count + 1;
end;

procedure remove_flight(index: flight_index_t);
begin
  for i: flight_index_t do
    if i >= index & i + 1 < flight_count then
      flight[i] := flight[i + 1];
    endif;
  endfor;
  flight_count := flight_count - 1;
  undefine flight[flight_count];
end;

startstate "decisions every edge, nothing requested"
begin
  for a: slot_age_t do
    if present(a) then
      table[a].requested := false;
      table[a].filled := false;
    else
      undefine table[a].requested;
      undefine table[a].filled;
    endif;
    undefine buffer[a];
    fetched[a] := false;
  endfor;
  input_valid := false;
  undefine input_age;
  for i: queue_index_t do
    undefine queue[i];
    undefine promise[i];
  endfor;
  queue_count := 0;
  for i: flight_index_t do
    undefine flight[i];
  endfor;
  flight_count := 0;
end;

-- Inputs of one edge: at most one request transfer, for a decision whose slot
-- has not been reused yet, and at most one return into the input register.
ruleset transfer_age: 1..SLOT_COUNT; copies: 1..COPY_LIMIT; return_index: 0..FLIGHT_LIMIT do
  rule "edge"
    (transfer_age = SLOT_COUNT -> copies = 1)
    & (return_index = FLIGHT_LIMIT | return_index < flight_count)
    & (transfer_age != SLOT_COUNT -> !fetched[transfer_age - 1])
    & (transfer_age != SLOT_COUNT ->
         (flight_count < FLIGHT_LIMIT
          | (return_index != FLIGHT_LIMIT & flight[return_index].copies = 1)))
  ==>
  var
    slot: slot_age_t;
    age: age_t;
    kept: array [queue_index_t] of age_t;
    kept_promise: array [queue_index_t] of promise_t;
    kept_count: queue_count_t;
    held: 0..QUEUE_DEPTH + 1;
    written: 0..1;
    late: 0..QUEUE_DEPTH + 1;
    stale: 0..QUEUE_DEPTH + 1;
    overflow: 0..1;
    chosen: 0..QUEUE_DEPTH;
    returned: 0..NO_AGE;
    written_slot: 0..SLOT_COUNT;
  begin
    held := queue_count;
    if input_valid then
      held := held + 1;
    endif;
    written := 0;
    written_slot := SLOT_COUNT;
    late := 0;
    stale := 0;
    overflow := 0;

    -- every decision is one edge older
    for a := SLOT_COUNT - 1 to 1 by -1 do
      if a <= EXIT_AGE then
        table[a] := table[a - 1];
      else
        undefine table[a];
      endif;
      if isundefined(buffer[a - 1]) then
        undefine buffer[a];
      else
        buffer[a] := (buffer[a - 1] + 1) % AGE_COUNT;
      endif;
      fetched[a] := fetched[a - 1];
    endfor;
    undefine table[0];
    undefine buffer[0];
    undefine fetched[0];
    for i: flight_index_t do
      if i < flight_count then
        if flight[i].age = AGE_COUNT - 1 then
          error "return owed past its tag";
        endif;
        flight[i].age := flight[i].age + 1;
      endif;
    endfor;
    for i: queue_index_t do
      if i < queue_count then
        queue[i] := queue[i] + 1;
      endif;
    endfor;
    if input_valid then
      input_age := input_age + 1;
    endif;
    returned := NO_AGE;
    if return_index != FLIGHT_LIMIT then
      returned := flight[return_index].age;
      if flight[return_index].copies = 1 then
        remove_flight(return_index);
      else
        flight[return_index].copies := flight[return_index].copies - 1;
      endif;
    endif;

    -- 1. exit read, filled as of the previous edge
    if !isundefined(buffer[EXIT_AGE]) & !table[EXIT_AGE].filled then
      error "written cell leaves with error high";
    endif;
    if table[EXIT_AGE].filled then
      if isundefined(buffer[EXIT_AGE]) then
        error "cell leaves with error low and no data written";
      endif;
      if buffer[EXIT_AGE] != EXIT_AGE then
        error "cell leaves with error low and another request's data";
      endif;
    endif;
    cover table[EXIT_AGE].filled "cell leaves filled";
    cover !table[EXIT_AGE].filled & table[EXIT_AGE].requested "requested cell leaves as error";
    undefine table[EXIT_AGE];
    undefine buffer[EXIT_AGE];

    -- 2. write the oldest queued return outside the exit's bank
    chosen := QUEUE_DEPTH;
    for i: queue_index_t do
      if chosen = QUEUE_DEPTH & i < queue_count then
        if !same_bank(queue[i], EXIT_AGE) then
          chosen := i;
        endif;
      endif;
    endfor;
    kept_count := 0;
    for i: queue_index_t do
      undefine kept[i];
      undefine kept_promise[i];
    endfor;
    for i: queue_index_t do
      if i < queue_count & i != chosen then
        kept[kept_count] := queue[i];
        kept_promise[kept_count] := promise[i];
        kept_count := kept_count + 1;
      endif;
    endfor;
    if chosen != QUEUE_DEPTH then
      age := queue[chosen];
      slot := age % SLOT_COUNT;
      if same_bank(slot, EXIT_AGE) then
        error "write and exit read in one bank";
      endif;
      if !present(slot) then
        error "return written into a slot whose exit read has started";
      endif;
      if age >= SLOT_COUNT | !table[slot].requested then
        error "return written into another decision's slot";
      endif;
      if table[slot].filled then
        error "slot written twice";
      endif;
      if promise[chosen] = TOO_LATE then
        error "return sampled at LATENCY - 3 was written";
      endif;
      cover promise[chosen] = IN_TIME "return into an empty queue written";
      table[slot].filled := true;
      buffer[slot] := age;
      written := 1;
      written_slot := slot;
    endif;

    -- 3. intake of this edge's decision
    table[0].requested := false;
    table[0].filled := false;
    fetched[0] := false;

    -- 4. request transfer
    if transfer_age != SLOT_COUNT then
      fetched[transfer_age] := true;
      if present(transfer_age) then
        table[transfer_age].requested := true;
      else
        cover true "late accept";
      endif;
      insert_flight(transfer_age, copies);
    endif;

    -- 5. check the rest of the queue, then the input register, in arrival order
    for i: queue_index_t do
      undefine queue[i];
      undefine promise[i];
    endfor;
    queue_count := 0;
    for i: queue_index_t do
      if i < kept_count then
        switch check(kept[i])
        case PASS:
          queue[queue_count] := kept[i];
          promise[queue_count] := kept_promise[i];
          queue_count := queue_count + 1;
        case LATE:
          if kept_promise[i] = IN_TIME then
            error "return sampled by LATENCY - 4 into an empty queue was late";
          endif;
          cover kept_promise[i] = TOO_LATE "return sampled at LATENCY - 3 dropped";
          cover kept_promise[i] = BEHIND "return made late by a return ahead";
          late := late + 1;
          cover true "queued return dropped as late";
        case STALE:
          stale := stale + 1;
          cover true "queued return dropped as stale";
        endswitch;
      endif;
    endfor;
    if input_valid then
      switch check(input_age)
      case PASS:
        if queue_count = QUEUE_DEPTH then
          overflow := 1;
        else
          queue[queue_count] := input_age;
          promise[queue_count] := NONE;
          if input_age <= LATENCY - 3 then
            if queue_count = 0 then
              promise[queue_count] := IN_TIME;
            else
              promise[queue_count] := BEHIND;
            endif;
          endif;
          if input_age = LATENCY - 2 then
            promise[queue_count] := TOO_LATE;
          endif;
          queue_count := queue_count + 1;
        endif;
      case LATE:
        late := late + 1;
      case STALE:
        stale := stale + 1;
        cover input_age >= SLOT_COUNT & present(input_age % SLOT_COUNT) "return for a reused slot";
        cover input_age = written_slot "arrival stale by this edge's write";
      endswitch;
    endif;

    -- 6. input register samples this edge's return
    if returned != NO_AGE then
      input_valid := true;
      input_age := returned;
    else
      input_valid := false;
      undefine input_age;
    endif;

    -- every return leaves the pipe once, written or in one drop class
    if held != queue_count + written + late + stale + overflow then
      error "return lost or counted twice";
    endif;
    cover overflow = 1 "queue overflow";
    cover queue_count = QUEUE_DEPTH "queue full";
    cover input_valid & queue_count >= 2 "return queued behind two";
  end;
endruleset;

-- The controller takes one return a cycle and must deliver every return
-- before its tag comes round again, at age AGE_COUNT. States from which no
-- earliest-deadline order meets every deadline are outside the contract and
-- are cut.
function controller_ok(): boolean;
var due: 0..FLIGHT_LIMIT * COPY_LIMIT;
begin
  due := 0;
  for i: flight_index_t do
    if i < flight_count then
      due := due + flight[i].copies;
      if due > AGE_COUNT - 1 - flight[i].age then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

assume "controller keeps its return bound" controller_ok();

-- properties

invariant "queued return passes the check"
  forall i: queue_index_t do
    i < queue_count -> check(queue[i]) = PASS
  endforall;

invariant "filled slot holds its own decision's data"
  forall a: slot_age_t do
    (present(a) & !isundefined(table[a].filled)) ->
      (table[a].filled -> (!isundefined(buffer[a]) & buffer[a] = a))
  endforall;
