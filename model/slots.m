-- Slot table messages: intake, pick, guard drop, transfer, return, exit, core reset

const
  SLOT_COUNT: 4;
  LAP_COUNT: 2;
  LATENCY: 3;
  FETCH_GUARD: 2;
  COPY_LIMIT: 2;
  RESET_LIMIT: 2;

  TAG_COUNT: SLOT_COUNT * LAP_COUNT;

  -- Ghost stamps count edges modulo twice the tag period, so that a return
  -- that outlives its tag is told apart from the decision that reuses it.
  STAMP_COUNT: 2 * TAG_COUNT;
  OLD_DATA: STAMP_COUNT;

type
  slot_t: 0..SLOT_COUNT - 1;
  lap_t: 0..LAP_COUNT - 1;
  tag_t: 0..TAG_COUNT - 1;
  stamp_t: 0..STAMP_COUNT - 1;
  data_t: 0..STAMP_COUNT;
  copy_t: 0..COPY_LIMIT;
  old_copy_t: 0..COPY_LIMIT * RESET_LIMIT;
  fetch_t: enum { IN_WINDOW, GRANTED, PRESENTED, GUARD_DROPPED };

  entry_t: record
    present: boolean;
    lap: lap_t;
    requested: boolean;
    filled: boolean;
  end;

var
  now: stamp_t;
  table: array [slot_t] of entry_t;

  -- ghost state
  owner: array [slot_t] of stamp_t;
  buffer: array [slot_t] of data_t;
  fetch: array [slot_t] of fetch_t;

  -- grant register and request port
  grant_valid: boolean;
  grant_stamp: stamp_t;
  port_valid: boolean;
  port_stamp: stamp_t;

  -- memory controller
  flight: array [tag_t] of copy_t;
  flight_stamp: array [tag_t] of stamp_t;
  old_flight: array [tag_t] of old_copy_t;

  hold: boolean;
  resets: 0..RESET_LIMIT;

-- helpers

function tag_of(stamp: stamp_t): tag_t;
begin
  return stamp % TAG_COUNT;
end;

function lap_of(stamp: stamp_t): lap_t;
begin
  return (stamp / SLOT_COUNT) % LAP_COUNT;
end;

function age(stamp: stamp_t; edge: stamp_t): stamp_t;
begin
  return (edge + STAMP_COUNT - stamp) % STAMP_COUNT;
end;

function in_window(slot: slot_t): boolean;
begin
  return !isundefined(fetch[slot]) & fetch[slot] = IN_WINDOW;
end;

-- The controller returns every request before its tag comes round again,
-- as 480 + 512 + 1,024 < 4 x 512 makes it do in the design.
function tag_due(edge: stamp_t): boolean;
begin
  return flight[tag_of(edge)] != 0
       | (port_valid & tag_of(port_stamp) = tag_of(edge));
end;

procedure clear_slot(slot: slot_t);
begin
  table[slot].present := false;
  undefine table[slot].lap;
  undefine table[slot].requested;
  undefine table[slot].filled;
  undefine owner[slot];
  undefine buffer[slot];
  undefine fetch[slot];
end;

procedure deliver(tag: tag_t; data: data_t);
var slot: slot_t;
begin
  slot := tag % SLOT_COUNT;
  if table[slot].present then
    if table[slot].lap = tag / SLOT_COUNT
     & table[slot].requested
     & !table[slot].filled then
      table[slot].filled := true;
      buffer[slot] := data;
    endif;
  endif;
end;

startstate "after reset"
begin
  now := STAMP_COUNT - 1;
  for s: slot_t do
    clear_slot(s);
  endfor;
  grant_valid := false;
  undefine grant_stamp;
  port_valid := false;
  undefine port_stamp;
  for t: tag_t do
    flight[t] := 0;
    undefine flight_stamp[t];
    old_flight[t] := 0;
  endfor;
  hold := true;
  resets := 0;
end;

-- One clock edge: the grant reaches the port, the exit read, the guard and
-- the intake. Messages between two edges are the rules further down.
ruleset take: boolean do
  rule "edge"
    !tag_due((now + 1) % STAMP_COUNT)
  ==>
  var
    edge: stamp_t;
    exit_stamp: stamp_t;
    slot: slot_t;
  begin
    edge := (now + 1) % STAMP_COUNT;

    -- grant register to port
    if grant_valid then
      if port_valid then
        error "grant while the port holds a request";
      endif;
      port_valid := true;
      port_stamp := grant_stamp;
      slot := grant_stamp % SLOT_COUNT;
      if isundefined(owner[slot]) | owner[slot] != grant_stamp then
        error "grant for a decision that is gone";
      endif;
      if fetch[slot] != GRANTED then
        error "window entry both dropped and fetched";
      endif;
      fetch[slot] := PRESENTED;
      grant_valid := false;
      undefine grant_stamp;
    endif;

    -- exit read
    exit_stamp := (edge + STAMP_COUNT - (LATENCY - 1)) % STAMP_COUNT;
    slot := exit_stamp % SLOT_COUNT;
    if table[slot].present then
      if isundefined(owner[slot]) then
        error "cell without a decision";
      endif;
      if owner[slot] != exit_stamp then
        error "cell out of order or at the wrong latency";
      endif;
      if fetch[slot] = IN_WINDOW | fetch[slot] = GRANTED then
        error "window entry still open at its exit read";
      endif;
      if table[slot].filled & buffer[slot] != owner[slot] then
        error "cell leaves with error low and another request's data";
      endif;
      cover table[slot].filled "cell leaves filled";
      cover !table[slot].filled & fetch[slot] = PRESENTED "fetched cell leaves as error";
    else
      if !isundefined(owner[slot]) then
        error "taken decision left no cell";
      endif;
    endif;
    clear_slot(slot);

    -- fetch guard
    for s: slot_t do
      if in_window(s) then
        if age(owner[s], edge) >= LATENCY - FETCH_GUARD then
          fetch[s] := GUARD_DROPPED;
        endif;
      endif;
    endfor;

    -- intake
    if take then
      slot := edge % SLOT_COUNT;
      if table[slot].present then
        error "decision into a live slot";
      endif;
      table[slot].present := true;
      table[slot].lap := lap_of(edge);
      table[slot].requested := false;
      table[slot].filled := false;
      owner[slot] := edge;
      undefine buffer[slot];
      fetch[slot] := IN_WINDOW;
    endif;

    now := edge;
  end;
endruleset;

-- Eligibility (bank timers, age order, refresh) is left free: any window
-- entry may be picked while the channel is idle and the hold is over.
ruleset slot: slot_t do
  rule "pick"
    !hold & !grant_valid & !port_valid & in_window(slot)
  ==>
  begin
    fetch[slot] := GRANTED;
    grant_valid := true;
    grant_stamp := owner[slot];
  end;
endruleset;

ruleset copies: 1..COPY_LIMIT do
  rule "transfer"
    port_valid
  ==>
  var
    tag: tag_t;
    slot: slot_t;
  begin
    tag := tag_of(port_stamp);
    slot := tag % SLOT_COUNT;
    if hold then
      error "transfer during the fetch hold";
    endif;
    if flight[tag] != 0 then
      error "second request in flight for one tag";
    endif;
    if table[slot].present & table[slot].lap = tag / SLOT_COUNT then
      if table[slot].requested then
        error "slot requested twice";
      endif;
      table[slot].requested := true;
    else
      cover true "late accept";
    endif;
    flight[tag] := copies;
    flight_stamp[tag] := port_stamp;
    port_valid := false;
    undefine port_stamp;
  end;
endruleset;

ruleset tag: tag_t do
  rule "return"
    flight[tag] != 0
  ==>
  begin
    deliver(tag, flight_stamp[tag]);
    flight[tag] := flight[tag] - 1;
    if flight[tag] = 0 then
      undefine flight_stamp[tag];
    endif;
  end;

  rule "return from before the reset"
    old_flight[tag] != 0
  ==>
  begin
    deliver(tag, OLD_DATA);
    old_flight[tag] := old_flight[tag] - 1;
  end;
endruleset;

rule "core reset"
  resets < RESET_LIMIT
==>
begin
  resets := resets + 1;
  for t: tag_t do
    old_flight[t] := old_flight[t] + flight[t];
    flight[t] := 0;
    undefine flight_stamp[t];
  endfor;
  for s: slot_t do
    clear_slot(s);
  endfor;
  grant_valid := false;
  undefine grant_stamp;
  port_valid := false;
  undefine port_stamp;
  hold := true;
  now := STAMP_COUNT - 1;
end;

-- The hold lasts 1,024 edges, longer than any return takes, so in the model
-- it ends once every request from before the reset has returned.
rule "fetch hold ends"
  hold & forall t: tag_t do old_flight[t] = 0 endforall
==>
begin
  hold := false;
end;

-- properties

invariant "present slot has a decision"
  forall s: slot_t do
    table[s].present -> !isundefined(owner[s])
  endforall;

invariant "filled slot holds its own decision's data"
  forall s: slot_t do
    (table[s].present & table[s].filled) -> buffer[s] = owner[s]
  endforall;

invariant "filled slot was requested"
  forall s: slot_t do
    (table[s].present & table[s].filled) -> table[s].requested
  endforall;

cover "return from before the reset owed during the hold"
  hold & exists t: tag_t do old_flight[t] != 0 endexists;
cover "return owed after its slot is reused"
  exists t: tag_t do
    flight[t] != 0
    & table[t % SLOT_COUNT].present
    & table[t % SLOT_COUNT].lap != t / SLOT_COUNT
  endexists;
