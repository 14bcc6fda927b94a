-- Angelfish-CROP store access, message level

const
  ADDRESSES : 2;
  QUEUE_DEPTH : 4;
  SCOREBOARD_SIZE : 4;
  MAX_QUADS : 9;
  LOAD_BEATS : 2;
  FLUSH_BEATS : 2;
  COMMAND_SLOTS : 2;
  CORE_RESETS : 2;

  -- The quad port closes at the edge where FLUSH takes effect. Set false to
  -- let quad_ready follow the phase one cycle late, as a flop fed from the
  -- phase flop would.
  READY_FROM_NEXT_PHASE : true;

  -- A quad taken outside BLEND is an error at the port. Set false to see
  -- where such a quad ends up.
  STRICT_QUAD_PORT : true;

type
  address_t : 0..ADDRESSES-1;
  count_t : 0..MAX_QUADS;
  queue_count_t : 0..QUEUE_DEPTH;
  entry_count_t : 0..SCOREBOARD_SIZE;
  load_count_t : 0..LOAD_BEATS;
  flush_count_t : 0..FLUSH_BEATS;
  command_count_t : 0..COMMAND_SLOTS;
  phase_t : enum { IDLE, LOAD, BLEND, FLUSH };
  command_t : enum { CMD_LOAD, CMD_FLUSH, CMD_BOTH };
  owner_t : enum { LOAD_UNIT, PIPELINE, FLUSH_UNIT };
  flush_state_t : enum { FLUSH_OFF, FLUSH_DRAIN, FLUSH_READ };
  event_t : enum { NO_EVENT, LOAD_DONE, FLUSH_DONE };

  quad_t : record
    valid : boolean;
    address : address_t;
    seq : count_t;
  end;

  flight_t : record
    address : address_t;
    seq : count_t;
    read_version : count_t;
  end;

  beat_t : record
    valid : boolean;
    address : address_t;
    version : count_t;
  end;

var
  -- phase and resets
  phase : phase_t;
  core_reset : boolean;
  axi_reset : boolean;
  core_resets_left : 0..CORE_RESETS;

  -- command toggles in flight from the aclk domain
  commands : array [0..COMMAND_SLOTS-1] of command_t;
  command_count : command_count_t;
  control_event : event_t;

  -- quad port, queue, input register, scoreboard
  port_open : boolean;
  queue : array [0..QUEUE_DEPTH-1] of quad_t;
  queue_count : queue_count_t;
  input_register : quad_t;
  in_flight : array [0..SCOREBOARD_SIZE-1] of flight_t;
  in_flight_count : entry_count_t;

  -- load and flush units
  load_taken : load_count_t;
  load_register : beat_t;
  flush_state : flush_state_t;
  flush_next : flush_count_t;
  flush_sent : flush_count_t;
  flush_buffer : beat_t;

  -- stored tile, one version per quad address
  store : array [address_t] of count_t;

  -- quads accepted since the LOAD command
  accepted : array [address_t] of count_t;
  accepted_total : count_t;

-- queries

function pipeline_empty() : boolean;
begin
  return queue_count = 0 & !input_register.valid & in_flight_count = 0;
end;

function hazard(a : address_t) : boolean;
begin
  for i : 0..SCOREBOARD_SIZE-1 do
    if i < in_flight_count & in_flight[i].address = a then
      return true;
    end;
  end;
  return false;
end;

function port_should_open() : boolean;
begin
  return phase = BLEND & !core_reset & !axi_reset;
end;

-- store accesses
-- Every access names its owner, and the store rejects an owner that the
-- phase does not expect.

procedure store_write(owner : owner_t; a : address_t; version : count_t);
begin
  switch owner
  case LOAD_UNIT:
    if phase != LOAD then
      error "load unit writes the store outside LOAD";
    end;
    if !pipeline_empty() then
      error "load unit writes the store while quads are in the pipeline";
    end;
  case PIPELINE:
    if phase != BLEND & phase != FLUSH then
      error "pipeline writes the store outside BLEND and FLUSH";
    end;
    if flush_state = FLUSH_READ then
      error "pipeline writes the store after the flush started reading";
    end;
    if isundefined(store[a]) then
      error "pipeline writes a word of an undefined tile";
    end;
    if store[a] + 1 != version then
      error "pipeline write loses an earlier write to its address";
    end;
  case FLUSH_UNIT:
    error "flush unit writes the store";
  end;
  store[a] := version;
end;

function store_read(owner : owner_t; a : address_t) : count_t;
begin
  switch owner
  case LOAD_UNIT:
    error "load unit reads the store";
  case PIPELINE:
    if phase != BLEND & phase != FLUSH then
      error "pipeline reads the store outside BLEND and FLUSH";
    end;
    if flush_state = FLUSH_READ then
      error "pipeline reads the store after the flush started reading";
    end;
  case FLUSH_UNIT:
    if phase != FLUSH then
      error "flush unit reads the store outside FLUSH";
    end;
    if !pipeline_empty() then
      error "flush reads the store before every accepted quad wrote back";
    end;
  end;
  if isundefined(store[a]) then
    error "store read of an undefined tile";
  end;
  return store[a];
end;

-- reset steps

procedure clear_core();
begin
  phase := IDLE;
  port_open := false;
  for i : 0..COMMAND_SLOTS-1 do
    undefine commands[i];
  end;
  command_count := 0;
  control_event := NO_EVENT;
  for i : 0..QUEUE_DEPTH-1 do
    undefine queue[i];
    queue[i].valid := false;
  end;
  queue_count := 0;
  undefine input_register;
  input_register.valid := false;
  for i : 0..SCOREBOARD_SIZE-1 do
    undefine in_flight[i];
  end;
  in_flight_count := 0;
  load_taken := 0;
  undefine load_register;
  load_register.valid := false;
  flush_state := FLUSH_OFF;
  flush_next := 0;
  flush_sent := 0;
  undefine flush_buffer;
  flush_buffer.valid := false;
  undefine store;
  for a : address_t do
    accepted[a] := 0;
  end;
  accepted_total := 0;
end;

-- initial state
-- The reset budget starts anywhere from 0 to CORE_RESETS, so that every
-- reachable state is also reached with no core reset left, where the
-- liveness checks below cannot be met by resetting.

ruleset budget : 0..CORE_RESETS do
  startstate "after both resets"
    clear_core();
    core_reset := false;
    axi_reset := false;
    core_resets_left := budget;
  end;
end;

-- host writes CMD

ruleset c : command_t do
  rule "host writes CMD"
    !axi_reset & !core_reset & command_count < COMMAND_SLOTS
  ==>
  begin
    commands[command_count] := c;
    command_count := command_count + 1;
  end;
end;

-- control takes the oldest command

rule "control takes a command"
  !core_reset & command_count > 0
==>
var
  c : command_t;
begin
  c := commands[0];
  for i : 0..COMMAND_SLOTS-2 do
    if i + 1 < command_count then
      commands[i] := commands[i + 1];
    else
      undefine commands[i];
    end;
  end;
  undefine commands[COMMAND_SLOTS-1];
  command_count := command_count - 1;

  -- Wrong-phase commands set COMMAND_ERROR and change nothing.
  if phase = IDLE & c = CMD_LOAD then
    phase := LOAD;
    load_taken := 0;
    for a : address_t do
      accepted[a] := 0;
    end;
    accepted_total := 0;
  elsif phase = BLEND & c = CMD_FLUSH then
    phase := FLUSH;
    flush_state := FLUSH_DRAIN;
    flush_next := 0;
    flush_sent := 0;
    if READY_FROM_NEXT_PHASE then
      port_open := false;
    end;
  end;
end;

-- control takes a unit's done event

rule "control takes an event"
  !core_reset & control_event != NO_EVENT
==>
begin
  switch control_event
  case LOAD_DONE:
    if phase != LOAD then
      error "load done arrives outside LOAD";
    end;
    phase := BLEND;
  case FLUSH_DONE:
    if phase != FLUSH then
      error "flush done arrives outside FLUSH";
    end;
    if flush_state != FLUSH_READ then
      error "flush done arrives before the flush read";
    end;
    phase := IDLE;
    flush_state := FLUSH_OFF;
  else
    error "control takes an unknown event";
  end;
  control_event := NO_EVENT;
end;

-- quad_ready flop follows the phase

rule "quad_ready follows the phase"
  port_open != port_should_open()
==>
begin
  port_open := port_should_open();
end;

-- quad port

ruleset a : address_t do
  rule "quad port takes a quad"
    port_open & !core_reset & queue_count < QUEUE_DEPTH
    & accepted_total < MAX_QUADS
  ==>
  begin
    if STRICT_QUAD_PORT & phase != BLEND then
      error "quad port takes a quad outside BLEND";
    end;
    queue[queue_count].valid := true;
    queue[queue_count].address := a;
    queue[queue_count].seq := accepted[a];
    queue_count := queue_count + 1;
    accepted[a] := accepted[a] + 1;
    accepted_total := accepted_total + 1;
  end;
end;

-- input register takes the queue head

rule "input register takes the queue head"
  !core_reset & queue_count > 0 & !input_register.valid
==>
begin
  input_register := queue[0];
  for i : 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue[QUEUE_DEPTH-1].valid := false;
  queue_count := queue_count - 1;
end;

-- issue: read and allocate a scoreboard entry
-- The cycle model shows that the scoreboard never fills at issue, so the
-- full check here stands in for the issue spacing.

rule "issue reads the store"
  !core_reset & !axi_reset & (phase = BLEND | phase = FLUSH)
  & input_register.valid & !hazard(input_register.address)
  & in_flight_count < SCOREBOARD_SIZE
==>
var
  version : count_t;
begin
  version := store_read(PIPELINE, input_register.address);
  if version != input_register.seq then
    error "quad reads a word that misses an earlier quad to its address";
  end;
  in_flight[in_flight_count].address := input_register.address;
  in_flight[in_flight_count].seq := input_register.seq;
  in_flight[in_flight_count].read_version := version;
  in_flight_count := in_flight_count + 1;
  undefine input_register;
  input_register.valid := false;
end;

-- write back in issue order, retire the head entry

rule "pipeline writes back"
  !core_reset & in_flight_count > 0
==>
begin
  store_write(PIPELINE, in_flight[0].address, in_flight[0].read_version + 1);
  for i : 0..SCOREBOARD_SIZE-2 do
    in_flight[i] := in_flight[i + 1];
  end;
  undefine in_flight[SCOREBOARD_SIZE-1];
  in_flight_count := in_flight_count - 1;
end;

-- load port

rule "load port takes a beat"
  !core_reset & phase = LOAD & load_taken < LOAD_BEATS & !load_register.valid
==>
begin
  load_register.valid := true;
  load_register.address := load_taken;
  load_register.version := 0;
  load_taken := load_taken + 1;
end;

rule "load unit writes the store"
  !core_reset & load_register.valid
==>
begin
  store_write(LOAD_UNIT, load_register.address, load_register.version);
  if load_register.address = LOAD_BEATS - 1 then
    if control_event != NO_EVENT then
      error "load done finds the control event slot full";
    end;
    control_event := LOAD_DONE;
  end;
  undefine load_register;
  load_register.valid := false;
end;

-- flush unit

rule "flush unit sees the pipeline drained"
  !core_reset & flush_state = FLUSH_DRAIN & pipeline_empty()
==>
begin
  flush_state := FLUSH_READ;
end;

rule "flush unit reads the store"
  !core_reset & flush_state = FLUSH_READ & flush_next < FLUSH_BEATS
  & !flush_buffer.valid
==>
begin
  flush_buffer.valid := true;
  flush_buffer.address := flush_next;
  flush_buffer.version := store_read(FLUSH_UNIT, flush_next);
  flush_next := flush_next + 1;
end;

rule "flush port takes a beat"
  !core_reset & flush_buffer.valid
==>
begin
  if flush_buffer.version != accepted[flush_buffer.address] then
    error "flush beat misses an accepted quad";
  end;
  flush_sent := flush_sent + 1;
  if flush_sent = FLUSH_BEATS then
    if control_event != NO_EVENT then
      error "flush done finds the control event slot full";
    end;
    control_event := FLUSH_DONE;
  end;
  undefine flush_buffer;
  flush_buffer.valid := false;
end;

-- resets

rule "rst_n falls"
  !core_reset & core_resets_left > 0
==>
begin
  clear_core();
  core_reset := true;
  core_resets_left := core_resets_left - 1;
end;

rule "rst_n rises"
  core_reset
==>
begin
  core_reset := false;
end;

-- A command in flight when aresetn falls is lost: the toggles clear and the
-- detector follows them without firing.
rule "aresetn falls"
  !axi_reset
==>
begin
  axi_reset := true;
  for i : 0..COMMAND_SLOTS-1 do
    undefine commands[i];
  end;
  command_count := 0;
end;

rule "aresetn rises"
  axi_reset
==>
begin
  axi_reset := false;
end;

-- properties

invariant "quad port open only in BLEND"
  port_open -> phase = BLEND | !READY_FROM_NEXT_PHASE;

invariant "flush reads only a drained pipeline"
  flush_state = FLUSH_READ -> pipeline_empty();

invariant "load and pipeline never share the store"
  load_register.valid -> pipeline_empty();

liveness "every accepted quad writes back"
  core_resets_left > 0 | pipeline_empty();

liveness "the unit returns to IDLE"
  core_resets_left > 0 | phase = IDLE;
