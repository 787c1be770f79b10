-- ============================================================================
-- cta_msg.m
-- Records, order events and home for one line
-- ============================================================================

-- Two tiles with one thread each share one line, homed at tile 0. The home
-- tile's thread has two entries, so that a store acknowledge and a load can
-- meet in one cycle, and the other thread has one. A stored value is the
-- number of its writing tile. The fabric serializes every request at one
-- point, returns store acknowledges in that order at least one cycle apart,
-- and may return load data up to FABRIC_SKEW cycles before the acknowledge
-- of the store it read. The event, grant and record paths have one latency
-- for both tiles, which the model takes as one cycle from grant to home. The
-- home keeps versions as commit distances, exact up to AGE_LIMIT, and counts
-- a load older than that as unverifiable. The version window is the subject
-- of the pipeline model.

const
  TILES        : 2;
  HOME         : 0;
  ENTRIES      : 2;
  PENDING      : 2;
  CODES        : 2;
  SERIALS      : 4;
  AGE_LIMIT    : 2;
  FABRIC_SKEW  : 2;

  -- Cycles from load data to the release of its check. Set below
  -- FABRIC_SKEW to see a check overtake the commit it depends on.
  CHECK_DELAY  : 2;

  -- Free a load's entry when its data arrives, instead of when its check
  -- has been released. Set to true to see the tag reused too early.
  FREE_AT_DATA : false;

  -- Keep the fabric's requests across a core reset. Set to true to see
  -- responses reach a reset tile.
  KEEP_ON_RESET : false;

type
  tile_t    : 0..TILES-1;
  entry_t   : 0..ENTRIES-1;
  value_t   : 0..CODES;
  serial_t  : 0..SERIALS-1;
  place_t   : 0..PENDING;
  age_t     : 0..AGE_LIMIT;
  timer_t   : 0..CHECK_DELAY;
  skew_t    : 0..FABRIC_SKEW;
  slot_t    : 0..TILES*PENDING-1;

  kind_t    : enum { NONE, ISSUE, COMMIT, CHECK };
  entry_state_t : enum { FREE, LOAD_SENT, LOAD_ANSWERED, STORE_SENT };
  request_state_t : enum { NO_REQUEST, WAITING, PERFORMED };

  record_t : record
    kind   : kind_t;
    tile   : tile_t;
    entry  : entry_t;
    value  : value_t;
    serial : serial_t;
  end;

  check_slot_t : record
    busy  : boolean;
    timer : timer_t;
    value : value_t;
  end;

  tile_state_t : record
    entry    : array [entry_t] of entry_state_t;
    queue    : array [0..PENDING-1] of record_t;
    count    : place_t;
    reserved : place_t;
    check    : array [entry_t] of check_slot_t;
    response : record_t;
    request  : record_t;
  end;

  fabric_request_t : record
    state   : request_state_t;
    store   : boolean;
    value   : value_t;
    serial  : serial_t;
    unacked : boolean;
  end;

  issue_entry_t : record
    live : boolean;
    age  : age_t;
  end;

var
  running  : boolean;
  reset_used : boolean;

  tiles    : array [tile_t] of tile_state_t;

  fabric   : array [tile_t] of array [entry_t] of fabric_request_t;
  memory   : value_t;
  written_by : serial_t;
  written_acked : boolean;
  next_serial : serial_t;
  next_ack : serial_t;
  deadline_on : boolean;
  deadline : skew_t;

  fifo       : array [slot_t] of tile_t;
  fifo_count : 0..TILES*PENDING;
  in_flight  : record_t;

  home_empty    : boolean;
  last_value    : value_t;
  last_age      : age_t;
  previous_value : value_t;
  previous_age  : age_t;
  issues        : array [tile_t] of array [entry_t] of issue_entry_t;
  expected_serial : serial_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_record(var item : record_t);
begin
  undefine item;
  item.kind := NONE;
end;

function places_free(tile : tile_t) : boolean;
begin
  return tiles[tile].count + tiles[tile].reserved < PENDING;
end;

function older(age : age_t) : age_t;
begin
  if age < AGE_LIMIT then
    return age + 1;
  endif;
  return AGE_LIMIT;
end;

function quiet() : boolean;
begin
  return fifo_count = 0 & in_flight.kind = NONE
    & forall tile : tile_t do
        tiles[tile].count = 0 & tiles[tile].reserved = 0
        & forall entry : entry_t do
            tiles[tile].entry[entry] = FREE & !tiles[tile].check[entry].busy
            & fabric[tile][entry].state = NO_REQUEST
          endforall
      endforall;
end;

-- ----------------------------------------------------------------------------
-- Start and core reset
-- ----------------------------------------------------------------------------

procedure reset_core();
begin
  running := false;
  for tile : tile_t do
    for entry : entry_t do
      tiles[tile].entry[entry] := FREE;
      undefine tiles[tile].check[entry];
      tiles[tile].check[entry].busy := false;
      undefine issues[tile][entry];
      issues[tile][entry].live := false;
    endfor;
    for place : 0..PENDING-1 do
      clear_record(tiles[tile].queue[place]);
    endfor;
    tiles[tile].count := 0;
    tiles[tile].reserved := 0;
    clear_record(tiles[tile].response);
    clear_record(tiles[tile].request);
  endfor;
  undefine fifo;
  fifo_count := 0;
  clear_record(in_flight);
  home_empty := true;
  undefine last_value;
  undefine last_age;
  undefine previous_value;
  undefine previous_age;
  expected_serial := next_serial;
end;

-- Interface requirement 5: the fabric completes or discards every request
-- it holds and returns no response.
procedure discard_fabric();
begin
  for tile : tile_t do
    for entry : entry_t do
      undefine fabric[tile][entry];
      fabric[tile][entry].state := NO_REQUEST;
    endfor;
  endfor;
  next_ack := next_serial;
  written_acked := true;
  deadline_on := false;
  undefine deadline;
end;

startstate "power up"
begin
  memory := CODES;
  undefine written_by;
  next_serial := 0;
  discard_fabric();
  reset_used := false;
  reset_core();
end;

rule "core reset"
  !reset_used
==>
begin
  reset_used := true;
  if !KEEP_ON_RESET then
    discard_fabric();
  endif;
  reset_core();
end;

-- ----------------------------------------------------------------------------
-- Fabric and threads
-- ----------------------------------------------------------------------------

function ack_waiting(tile : tile_t) : boolean;
begin
  return exists entry : entry_t do
    fabric[tile][entry].state = PERFORMED & fabric[tile][entry].store
    & fabric[tile][entry].serial = next_ack
  endexists;
end;

-- A response choice of ENTRIES stands for no response. While load data
-- waits for the acknowledge of the store that it read, the fabric sends
-- nothing else to that store's tile, and sends the acknowledge at the latest
-- FABRIC_SKEW cycles after the data.
function can_respond(tile : tile_t; choice : 0..ENTRIES) : boolean;
begin
  if choice = ENTRIES then
    return !(deadline_on & deadline = 0 & ack_waiting(tile));
  endif;
  if fabric[tile][choice].state != PERFORMED then
    return false;
  endif;
  if fabric[tile][choice].store then
    return fabric[tile][choice].serial = next_ack;
  endif;
  return (!fabric[tile][choice].unacked | fabric[tile][choice].serial = next_ack)
    & !(deadline_on & ack_waiting(tile));
end;

-- A send choice of 0 stands for no request, 1 to ENTRIES for a load and
-- ENTRIES + 1 to 2 * ENTRIES for a store. Before the run the home tile sends
-- its image store, and no load is sent until that store is acknowledged.
function can_send(tile : tile_t; choice : 0..2*ENTRIES) : boolean;
var
  entry : entry_t;
  store : boolean;
begin
  if choice = 0 then
    return true;
  endif;
  store := choice > ENTRIES;
  entry := (choice - 1) % ENTRIES;
  return (tile = HOME | entry = 0) & tiles[tile].entry[entry] = FREE & places_free(tile)
    & (running | store & tile = HOME
       & forall other : entry_t do tiles[HOME].entry[other] = FREE endforall);
end;

procedure serialize(tile : tile_t; entry : entry_t);
begin
  alias request : fabric[tile][entry] do
    assert request.state = WAITING "serialization of a request that is not waiting";
    request.state := PERFORMED;
    if request.store then
      memory := request.value;
      written_by := next_serial;
      written_acked := false;
      request.serial := next_serial;
      next_serial := (next_serial + 1) % SERIALS;
    else
      request.value := memory;
      if memory = CODES | written_acked then
        request.unacked := false;
      else
        request.unacked := true;
        request.serial := written_by;
      endif;
    endif;
  endalias;
end;

procedure respond(tile_number : tile_t; entry : entry_t);
begin
  alias request : fabric[tile_number][entry];
        tile : tiles[tile_number];
        state : tiles[tile_number].entry[entry] do

    if request.store then
      -- Acknowledge, and the commit record in the same cycle
      assert state = STORE_SENT "acknowledge for an entry with no store";
      next_ack := (next_ack + 1) % SERIALS;
      if written_by = request.serial then
        written_acked := true;
      endif;
      deadline_on := false;
      undefine deadline;
      for other_tile : tile_t do
        for other : entry_t do
          if fabric[other_tile][other].state = PERFORMED & !fabric[other_tile][other].store then
            if fabric[other_tile][other].unacked
               & fabric[other_tile][other].serial = request.serial then
              fabric[other_tile][other].unacked := false;
              undefine fabric[other_tile][other].serial;
            endif;
          endif;
        endfor;
      endfor;
      state := FREE;
      tile.response.kind := COMMIT;
      tile.response.tile := tile_number;
      tile.response.entry := entry;
      tile.response.value := request.value;
      tile.response.serial := request.serial;
      if tile_number = HOME then
        running := true;
      endif;
    else
      -- Load data, and the start of its check delay
      assert state = LOAD_SENT "load data for an entry with no load";
      if request.unacked & !deadline_on then
        deadline_on := true;
        deadline := FABRIC_SKEW;
      endif;
      assert !tile.check[entry].busy "check slot still busy";
      tile.check[entry].busy := true;
      tile.check[entry].timer := CHECK_DELAY;
      tile.check[entry].value := request.value;
      if FREE_AT_DATA then
        state := FREE;
      else
        state := LOAD_ANSWERED;
      endif;
    endif;

    undefine request;
    request.state := NO_REQUEST;
  endalias;
end;

procedure send(tile_number : tile_t; choice : 0..2*ENTRIES);
var
  entry : entry_t;
begin
  entry := (choice - 1) % ENTRIES;
  alias tile : tiles[tile_number];
        request : fabric[tile_number][entry] do
    assert request.state = NO_REQUEST "request table entry still held by the fabric";
    request.state := WAITING;
    request.store := choice > ENTRIES;
    tile.reserved := tile.reserved + 1;
    if request.store then
      tile.entry[entry] := STORE_SENT;
      request.value := tile_number;
    else
      tile.entry[entry] := LOAD_SENT;
      tile.request.kind := ISSUE;
      tile.request.tile := tile_number;
      tile.request.entry := entry;
    endif;
  endalias;
end;

-- ----------------------------------------------------------------------------
-- Home
-- ----------------------------------------------------------------------------

procedure apply_record(item : record_t);
var
  issue_age : age_t;
  loaded    : value_t;
begin
  switch item.kind
  case ISSUE:
    assert !issues[item.tile][item.entry].live "issue record for an entry whose check has not arrived";
    issues[item.tile][item.entry].live := true;
    issues[item.tile][item.entry].age := 0;

  case COMMIT:
    assert item.serial = expected_serial "commits applied out of serialization order";
    expected_serial := (expected_serial + 1) % SERIALS;
    for tile : tile_t do
      for entry : entry_t do
        if issues[tile][entry].live then
          issues[tile][entry].age := older(issues[tile][entry].age);
        endif;
      endfor;
    endfor;
    if home_empty then
      previous_value := CODES;
      previous_age := AGE_LIMIT;
    else
      previous_value := last_value;
      previous_age := older(last_age);
    endif;
    last_value := item.value;
    last_age := 0;
    home_empty := false;

  case CHECK:
    assert issues[item.tile][item.entry].live "check record with no issue record";
    issue_age := issues[item.tile][item.entry].age;
    undefine issues[item.tile][item.entry];
    issues[item.tile][item.entry].live := false;
    loaded := item.value;
    if !home_empty & issue_age < AGE_LIMIT then
      if loaded != last_value
         & !(loaded = previous_value & last_age < issue_age)
         & !(previous_age < issue_age) then
        error "legal load counted as an error";
      endif;
    endif;
  endswitch;
end;

procedure append(tile : tile_t; item : record_t);
begin
  assert tiles[tile].count < PENDING "record queue overflow";
  tiles[tile].queue[tiles[tile].count] := item;
  tiles[tile].count := tiles[tile].count + 1;
  tiles[tile].reserved := tiles[tile].reserved - 1;
  fifo[fifo_count] := tile;
  fifo_count := fifo_count + 1;
end;

-- ----------------------------------------------------------------------------
-- One cycle: fabric, threads, home, allocator, check release, order events
-- ----------------------------------------------------------------------------

-- Every choice of the cycle is a parameter of one rule, so that only states
-- between cycles are stored. A serialization choice of TILES * ENTRIES
-- stands for none.
ruleset chosen : 0..TILES*ENTRIES; respond_zero : 0..ENTRIES; respond_one : 0..ENTRIES;
        send_zero : 0..2*ENTRIES; send_one : 0..2*ENTRIES do
rule "cycle"
  (chosen = TILES*ENTRIES
   | fabric[chosen / ENTRIES][chosen % ENTRIES].state = WAITING)
  & can_respond(0, respond_zero) & can_respond(1, respond_one)
  & can_send(0, send_zero) & can_send(1, send_one)
==>
var
  granted : tile_t;
  shift   : serial_t;
begin
  -- Fabric and threads
  if chosen != TILES*ENTRIES then
    serialize(chosen / ENTRIES, chosen % ENTRIES);
  endif;
  if respond_zero != ENTRIES then
    respond(0, respond_zero);
  endif;
  if respond_one != ENTRIES then
    respond(1, respond_one);
  endif;
  if send_zero != 0 then
    send(0, send_zero);
  endif;
  if send_one != 0 then
    send(1, send_one);
  endif;

  -- Home takes the record granted last cycle
  if in_flight.kind != NONE then
    apply_record(in_flight);
    clear_record(in_flight);
  endif;

  -- Allocator grants the head of the order FIFO, and the tile launches it
  if fifo_count > 0 then
    granted := fifo[0];
    assert tiles[granted].count > 0 "grant to a tile with no record";
    in_flight := tiles[granted].queue[0];
    for place : 0..PENDING-2 do
      tiles[granted].queue[place] := tiles[granted].queue[place + 1];
    endfor;
    clear_record(tiles[granted].queue[PENDING-1]);
    tiles[granted].count := tiles[granted].count - 1;
    for slot : slot_t do
      if slot + 1 < fifo_count then
        fifo[slot] := fifo[slot + 1];
      else
        undefine fifo[slot];
      endif;
    endfor;
    fifo_count := fifo_count - 1;
  endif;

  -- Check release on the response lane, after a commit of the same cycle
  for tile : tile_t do
    for entry : entry_t do
      alias slot : tiles[tile].check[entry] do
        if slot.busy & slot.timer = 0 & tiles[tile].response.kind = NONE & places_free(tile) then
          tiles[tile].response.kind := CHECK;
          tiles[tile].response.tile := tile;
          tiles[tile].response.entry := entry;
          tiles[tile].response.value := slot.value;
          tiles[tile].reserved := tiles[tile].reserved + 1;
          undefine slot;
          slot.busy := false;
          if !FREE_AT_DATA then
            assert tiles[tile].entry[entry] = LOAD_ANSWERED "check of an entry that is not answered";
            tiles[tile].entry[entry] := FREE;
          endif;
        elsif slot.busy & slot.timer > 0 then
          slot.timer := slot.timer - 1;
        endif;
      endalias;
    endfor;
  endfor;

  -- Order events: commits, then checks, then issues, by tile
  for tile : tile_t do
    if tiles[tile].response.kind = COMMIT then
      append(tile, tiles[tile].response);
      clear_record(tiles[tile].response);
    endif;
  endfor;
  for tile : tile_t do
    if tiles[tile].response.kind = CHECK then
      append(tile, tiles[tile].response);
      clear_record(tiles[tile].response);
    endif;
  endfor;
  for tile : tile_t do
    if tiles[tile].request.kind = ISSUE then
      append(tile, tiles[tile].request);
      clear_record(tiles[tile].request);
    endif;
  endfor;

  -- Fabric skew limit
  if deadline_on then
    assert deadline > 0 "acknowledge later than the skew limit after dependent data";
    deadline := deadline - 1;
  endif;

  -- Serial numbers are only compared for equality, so they are turned to
  -- keep the home's expected serial at zero.
  shift := expected_serial;
  expected_serial := 0;
  next_serial := (next_serial + SERIALS - shift) % SERIALS;
  next_ack := (next_ack + SERIALS - shift) % SERIALS;
  if !isundefined(written_by) then
    written_by := (written_by + SERIALS - shift) % SERIALS;
  endif;
  for tile : tile_t do
    for entry : entry_t do
      if !isundefined(fabric[tile][entry].serial) then
        fabric[tile][entry].serial := (fabric[tile][entry].serial + SERIALS - shift) % SERIALS;
      endif;
    endfor;
    if tiles[tile].response.kind = COMMIT then
      tiles[tile].response.serial := (tiles[tile].response.serial + SERIALS - shift) % SERIALS;
    endif;
    for place : 0..PENDING-1 do
      if tiles[tile].queue[place].kind = COMMIT then
        tiles[tile].queue[place].serial := (tiles[tile].queue[place].serial + SERIALS - shift) % SERIALS;
      endif;
    endfor;
  endfor;
  if in_flight.kind = COMMIT then
    in_flight.serial := (in_flight.serial + SERIALS - shift) % SERIALS;
  endif;

end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "shadow holds the last store once every commit is applied"
  (running & quiet() & !home_empty) -> last_value = memory;

liveness "the cluster drains"
  quiet();
