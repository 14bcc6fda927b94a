-- Angelfish-CROP pipeline, cycle by cycle

const
  ADDRESSES : 5;
  QUEUE_DEPTH : 4;
  SCOREBOARD_SIZE : 4;
  LANES : 4;
  LIGHT_PASSES : 2;
  HEAVY_PASSES : 4;
  LIGHT_RMW : 8;
  HEAVY_RMW : 10;
  LONGEST_WAIT : 8;

  -- stalls of the plan; false only to show that a check can fail
  HEAVY_HOLD : true;
  HAZARD_STALL : true;

type
  address_t : scalarset(ADDRESSES);
  bank_t : 0..1;
  pass_count_t : 0..HEAVY_PASSES;
  age_t : 0..HEAVY_RMW;
  wait_t : 0..LONGEST_WAIT;

  input_t : record
    valid : boolean;
    address : address_t;
    waited : wait_t;
  end;

  entry_t : record
    address : address_t;
    heavy : boolean;
    age : age_t;
  end;

  stage_t : record
    valid : boolean;
    address : address_t;
    heavy : boolean;
    bank : bank_t;
  end;

  read_register_t : record
    valid : boolean;
    fresh : boolean;
    address : address_t;
    heavy : boolean;
    bank : bank_t;
    selected : pass_count_t;
  end;

  pass_t : record
    valid : boolean;
    bank : bank_t;
    last : boolean;
  end;

  bank_state_t : record
    busy : boolean;
    address : address_t;
    heavy : boolean;
    written : pass_count_t;
  end;

  merge_t : record
    valid : boolean;
    bank : bank_t;
  end;

  write_register_t : record
    valid : boolean;
    address : address_t;
    heavy : boolean;
  end;

var
  odd : boolean;
  quad_ready : boolean;
  queue : array [0..QUEUE_DEPTH-1] of address_t;
  queue_count : 0..QUEUE_DEPTH;
  input_register : input_t;
  scoreboard : array [0..SCOREBOARD_SIZE-1] of entry_t;
  scoreboard_count : 0..SCOREBOARD_SIZE;
  cycle1 : stage_t;
  read_register : read_register_t;
  next_bank : bank_t;
  lane_select : pass_t;
  lane_stage1 : pass_t;
  banks : array [bank_t] of bank_state_t;
  merge : merge_t;
  write_register : write_register_t;

-- queries

function passes(heavy : boolean) : pass_count_t;
begin
  if heavy then
    return HEAVY_PASSES;
  end;
  return LIGHT_PASSES;
end;

function hazard(a : address_t) : boolean;
begin
  for i : 0..SCOREBOARD_SIZE-1 do
    if i < scoreboard_count & scoreboard[i].address = a then
      return true;
    end;
  end;
  return false;
end;

function drained() : boolean;
begin
  return queue_count = 0 & !input_register.valid & scoreboard_count = 0;
end;

-- initial state

startstate "reset"
  odd := false;
  quad_ready := true;
  undefine queue;
  queue_count := 0;
  undefine input_register;
  input_register.valid := false;
  undefine scoreboard;
  scoreboard_count := 0;
  undefine cycle1;
  cycle1.valid := false;
  undefine read_register;
  read_register.valid := false;
  read_register.fresh := false;
  next_bank := 0;
  undefine lane_select;
  lane_select.valid := false;
  undefine lane_stage1;
  lane_stage1.valid := false;
  for b : bank_t do
    undefine banks[b];
    banks[b].busy := false;
  end;
  undefine merge;
  merge.valid := false;
  undefine write_register;
  write_register.valid := false;
end;

-- one clock cycle
-- The procedure evaluates the cycle from the registers as they stand and
-- then updates them as at the closing edge, last stage first, so that each
-- stage takes the value its upstream register held during the cycle. The
-- heavy argument is the split result of a quad that issues in this cycle.

procedure clock(heavy : boolean);
var
  even : boolean;
  read_enable : boolean;
  heavy_hold : boolean;
  issue : boolean;
  write_enable : boolean;
  select_now : boolean;
  merge_now : boolean;
  freed_bank : bank_t;
  pop : boolean;
begin
  even := !odd;

  -- decide the issue
  read_enable := input_register.valid & even;
  heavy_hold := HEAVY_HOLD & read_register.valid & read_register.fresh
                & read_register.heavy;
  issue := read_enable & !heavy_hold;
  if HAZARD_STALL & issue then
    issue := !hazard(input_register.address);
  end;
  write_enable := write_register.valid;

  -- check the store slots
  if write_enable & even then
    error "pipeline write in an even cycle";
  end;
  if read_enable & odd then
    error "macro read in an odd cycle";
  end;
  if read_enable & write_enable then
    error "macro read and write in one cycle";
  end;

  -- write back and free the scoreboard head
  if write_enable then
    if scoreboard_count = 0 then
      error "write with an empty scoreboard";
    end;
    if scoreboard[0].address != write_register.address
       | scoreboard[0].heavy != write_register.heavy then
      error "write out of issue order";
    end;
    if !write_register.heavy & scoreboard[0].age + 1 > LIGHT_RMW then
      error "light write later than its read-modify-write limit";
    end;
    if write_register.heavy & scoreboard[0].age + 1 > HEAVY_RMW then
      error "heavy write later than its read-modify-write limit";
    end;
    for i : 0..SCOREBOARD_SIZE-2 do
      if i + 1 < scoreboard_count then
        scoreboard[i] := scoreboard[i + 1];
      else
        undefine scoreboard[i];
      end;
    end;
    undefine scoreboard[SCOREBOARD_SIZE-1];
    scoreboard_count := scoreboard_count - 1;
    undefine write_register;
    write_register.valid := false;
  end;

  -- age the quads in flight
  for i : 0..SCOREBOARD_SIZE-1 do
    if i < scoreboard_count then
      if scoreboard[i].age + 1 = HEAVY_RMW then
        error "quad in flight longer than the heavy limit";
      end;
      scoreboard[i].age := scoreboard[i].age + 1;
    end;
  end;

  -- merge into the write register and free the bank
  merge_now := merge.valid;
  if merge_now then
    freed_bank := merge.bank;
    if !banks[freed_bank].busy then
      error "merge of an idle assembly bank";
    end;
    if banks[freed_bank].written != passes(banks[freed_bank].heavy) then
      error "merge before every pass reached the assembly bank";
    end;
    if write_register.valid then
      error "merge overwrites a pending write";
    end;
    write_register.valid := true;
    write_register.address := banks[freed_bank].address;
    write_register.heavy := banks[freed_bank].heavy;
    undefine banks[freed_bank];
    banks[freed_bank].busy := false;
    undefine merge;
    merge.valid := false;
  end;

  -- lane stage 2 writes the assembly bank
  if lane_stage1.valid then
    if !banks[lane_stage1.bank].busy then
      error "lane result for an idle assembly bank";
    end;
    if banks[lane_stage1.bank].written = passes(banks[lane_stage1.bank].heavy) then
      error "lane result beyond the quad's passes";
    end;
    banks[lane_stage1.bank].written := banks[lane_stage1.bank].written + 1;
    if lane_stage1.last then
      merge.valid := true;
      merge.bank := lane_stage1.bank;
    end;
  end;

  -- lane stage 1 takes the selected pass
  lane_stage1 := lane_select;

  -- select the next pass from the read register
  select_now := read_register.valid
                & read_register.selected < passes(read_register.heavy);
  if select_now then
    lane_select.valid := true;
    lane_select.bank := read_register.bank;
    lane_select.last := read_register.selected + 1 = passes(read_register.heavy);
    read_register.selected := read_register.selected + 1;
  else
    undefine lane_select;
    lane_select.valid := false;
  end;

  -- initialise the assembly bank in the quad's cycle 2
  if read_register.valid & read_register.fresh then
    if banks[read_register.bank].busy then
      error "assembly bank reused before its merge";
    end;
    banks[read_register.bank].busy := true;
    banks[read_register.bank].address := read_register.address;
    banks[read_register.bank].heavy := read_register.heavy;
    banks[read_register.bank].written := 0;
  end;

  -- read register takes the read data in cycle 1
  if read_register.valid
     & read_register.selected = passes(read_register.heavy) then
    undefine read_register;
    read_register.valid := false;
  end;
  read_register.fresh := false;
  if cycle1.valid then
    if read_register.valid then
      error "lane pass double-booked: read register reloaded before its last pass";
    end;
    read_register.valid := true;
    read_register.fresh := true;
    read_register.address := cycle1.address;
    read_register.heavy := cycle1.heavy;
    read_register.bank := cycle1.bank;
    read_register.selected := 0;
  end;

  -- cycle-1 registers capture an issuing quad
  if issue then
    if scoreboard_count = SCOREBOARD_SIZE then
      error "scoreboard overflow";
    end;
    if hazard(input_register.address) then
      error "read of an address whose previous write is pending";
    end;
    scoreboard[scoreboard_count].address := input_register.address;
    scoreboard[scoreboard_count].heavy := heavy;
    scoreboard[scoreboard_count].age := 1;
    scoreboard_count := scoreboard_count + 1;
    cycle1.valid := true;
    cycle1.address := input_register.address;
    cycle1.heavy := heavy;
    cycle1.bank := next_bank;
    next_bank := 1 - next_bank;
  else
    undefine cycle1;
    cycle1.valid := false;
  end;

  -- input register: empties on issue, refills at the end of an odd cycle
  pop := false;
  if issue then
    undefine input_register;
    input_register.valid := false;
  elsif input_register.valid then
    if input_register.waited = LONGEST_WAIT then
      error "quad waits in the input register beyond the limit";
    end;
    input_register.waited := input_register.waited + 1;
  elsif odd & queue_count > 0 then
    input_register.valid := true;
    input_register.address := queue[0];
    input_register.waited := 0;
    pop := true;
  end;

  -- queue pops into the input register
  if pop then
    for i : 0..QUEUE_DEPTH-2 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      else
        undefine queue[i];
      end;
    end;
    undefine queue[QUEUE_DEPTH-1];
    queue_count := queue_count - 1;
  end;

  odd := !odd;
end;

-- port takes an offered quad at the closing edge

procedure take_quad(a : address_t);
begin
  if queue_count = QUEUE_DEPTH then
    error "quad port writes a full queue";
  end;
  queue[queue_count] := a;
  queue_count := queue_count + 1;
end;

ruleset heavy : boolean do
  rule "clock, no quad offered"
    true
  ==>
  begin
    clock(heavy);
    quad_ready := queue_count < QUEUE_DEPTH;
  end;
end;

ruleset address : address_t; heavy : boolean do
  rule "clock, quad offered"
    quad_ready
  ==>
  begin
    clock(heavy);
    take_quad(address);
    quad_ready := queue_count < QUEUE_DEPTH;
  end;
end;

-- properties

invariant "light quad writes within its limit"
  forall i : 0..SCOREBOARD_SIZE-1 do
    i < scoreboard_count & !scoreboard[i].heavy -> scoreboard[i].age < LIGHT_RMW
  end;

invariant "at most one quad per address between read and write"
  forall i : 0..SCOREBOARD_SIZE-1 do
    forall j : 0..SCOREBOARD_SIZE-1 do
      i < j & j < scoreboard_count -> scoreboard[i].address != scoreboard[j].address
    end
  end;

liveness "every queued quad writes back"
  drained();
