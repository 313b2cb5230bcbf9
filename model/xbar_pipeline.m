const
  RING: 4;
  QUADS: 2;
  VALUES: 8;
  ENTRIES: 3;
  -- stands for the 32 refusals after which a slot is opened
  REFUSALS: 2;
  SAME_EDGE_BYPASS: true;
  READY_FROM_PIN: true;
  BOUNDED_WAIT: true;

type
  slot_t: 0..RING - 1;
  quad_t: 0..QUADS - 1;
  value_t: 0..VALUES - 1;
  fill_t: 0..RING;
  refusal_t: 0..REFUSALS + 5;
  writer_t: enum { partition, other };

  lookup_t: record
    valid: boolean;
    zero: boolean;
    slot: slot_t;
    expected: value_t;
  end;

  write_command_t: record
    valid: boolean;
    writer: writer_t;
    value: value_t;
  end;

var
  cl_req_ready: boolean;
  slot_pending: boolean;
  request_valid: boolean;
  request_age: slot_t;
  lookup: lookup_t;
  read_command: lookup_t;

  latest: slot_t;
  fill: fill_t;
  committed: array [slot_t] of value_t;
  sram: array [slot_t] of value_t;
  write_command: array [quad_t] of write_command_t;

  -- partition 0 writes the axis that is read, records numbered modulo VALUES
  wr_valid: boolean;
  ready_seen: boolean;
  wr_ready: boolean;
  landing_valid: boolean;
  buffered: 0..ENTRIES;
  head: value_t;
  refused: refusal_t;
  overtaken: boolean;

  -- oldest write of the other partition, which may arrive at any edge
  other_waiting: boolean;
  other_quad: quad_t;
  other_refused: refusal_t;
  other_overtaken: boolean;

  turn: writer_t;

function slot_of(value: value_t): slot_t;
begin
  return value % RING;
end;

function quad_of(slot: slot_t): quad_t;
begin
  return slot % QUADS;
end;

-- three edges pass between the slot request and the edge with no read, and
-- a write that another write overtook waits for the next slot, two edges on
function wait_bound(overtaken_once: boolean): refusal_t;
begin
  return REFUSALS + 3 + (overtaken_once ? 2 : 0);
end;

startstate "after reset"
begin
  cl_req_ready := true;
  slot_pending := false;
  request_valid := false;
  undefine request_age;
  undefine lookup;
  lookup.valid := false;
  undefine read_command;
  read_command.valid := false;

  latest := 0;
  fill := 0;
  undefine committed;
  undefine sram;
  undefine write_command;
  for q: quad_t do
    write_command[q].valid := false;
  end;

  wr_valid := false;
  if READY_FROM_PIN then
    undefine ready_seen;
  else
    ready_seen := true;
  end;
  wr_ready := true;
  landing_valid := false;
  buffered := 0;
  head := 0;
  undefine refused;
  undefine overtaken;

  other_waiting := false;
  undefine other_quad;
  undefine other_refused;
  undefine other_overtaken;
  turn := partition;
end;

-- request 0 is an idle cycle, request 1 + g asks for age g;
-- arrival 0 brings no write of the other partition, arrival 1 + q one to quad q
ruleset request: 0..RING; offer: boolean; arrival: 0..QUADS do
rule "edge"
  true
==>
var
  next_write: array [quad_t] of write_command_t;
  next_lookup: lookup_t;
  read_quad: quad_t;
  reading: boolean;
  partition_eligible: boolean;
  other_eligible: boolean;
  chosen: writer_t;
  choosing: boolean;
  slot: slot_t;
  transfer: boolean;
  next_buffered: 0..ENTRIES;
  starving: boolean;
  old_latest: slot_t;
  old_fill: fill_t;
  old_committed: array [slot_t] of value_t;
begin
  -- sram latches the commands issued at the previous edge
  for q: quad_t do
    if write_command[q].valid then
      assert !(read_command.valid & !read_command.zero &
               quad_of(read_command.slot) = q) "two commands on one quad";
      if write_command[q].writer = partition then
        sram[slot_of(write_command[q].value)] := write_command[q].value;
      end;
    end;
  end;
  if read_command.valid & !read_command.zero then
    assert !isundefined(sram[read_command.slot]) "read reached a slot never written";
    assert sram[read_command.slot] = read_command.expected
      "read returned another record than its lookup";
  end;

  -- read bank command from the lookup of the previous edge
  reading := lookup.valid & !lookup.zero;
  if reading then
    read_quad := quad_of(lookup.slot);
  else
    undefine read_quad;
  end;
  read_command := lookup;

  -- write select, the longest waiter past the limit ahead of round robin
  partition_eligible := buffered > 0 & (!reading | quad_of(slot_of(head)) != read_quad);
  other_eligible := other_waiting & (!reading | other_quad != read_quad);
  choosing := partition_eligible | other_eligible;
  if partition_eligible & other_eligible then
    if refused >= REFUSALS & refused > other_refused then
      chosen := partition;
    elsif other_refused >= REFUSALS & other_refused > refused then
      chosen := other;
    else
      chosen := turn;
    end;
  elsif partition_eligible then
    chosen := partition;
  elsif other_eligible then
    chosen := other;
  else
    undefine chosen;
  end;

  -- tables move at the issue edge
  old_latest := latest;
  old_fill := fill;
  old_committed := committed;
  undefine next_write;
  for q: quad_t do
    next_write[q].valid := false;
  end;
  if choosing then
    if chosen = partition then
      slot := slot_of(head);
      next_write[quad_of(slot)].valid := true;
      next_write[quad_of(slot)].writer := partition;
      next_write[quad_of(slot)].value := head;
      if fill = 0 then
        assert slot = 0 "first record after reset not in slot 0";
      else
        assert slot = (latest + 1) % RING "records committed out of order";
      end;
      latest := slot;
      if fill < RING then
        fill := fill + 1;
      end;
      committed[slot] := head;
      turn := other;
    else
      next_write[other_quad].valid := true;
      next_write[other_quad].writer := other;
      turn := partition;
    end;
  end;

  -- lookup
  undefine next_lookup;
  next_lookup.valid := request_valid;
  if request_valid then
    if SAME_EDGE_BYPASS then
      next_lookup.zero := request_age >= fill;
      if !next_lookup.zero then
        next_lookup.slot := (latest + RING - request_age) % RING;
        next_lookup.expected := committed[next_lookup.slot];
      end;
    else
      next_lookup.zero := request_age >= old_fill;
      if !next_lookup.zero then
        next_lookup.slot := (old_latest + RING - request_age) % RING;
        next_lookup.expected := old_committed[next_lookup.slot];
      end;
    end;
  end;
  lookup := next_lookup;

  -- landing buffer of partition 0
  starving := false;
  next_buffered := buffered;
  if choosing & chosen = partition then
    next_buffered := next_buffered - 1;
    head := (head + 1) % VALUES;
    undefine refused;
    undefine overtaken;
  end;
  if landing_valid then
    if next_buffered = ENTRIES then
      error "write landed in a full buffer";
    end;
    next_buffered := next_buffered + 1;
  end;
  if next_buffered > 0 then
    if isundefined(refused) then
      refused := 0;
      overtaken := false;
    else
      if choosing then
        overtaken := true;
      end;
      assert refused < wait_bound(overtaken) "partition write waited past its bound";
      refused := refused + 1;
    end;
    if refused >= REFUSALS then
      starving := true;
    end;
  end;

  -- write port of partition 0
  if READY_FROM_PIN then
    transfer := wr_valid & wr_ready;
  else
    transfer := wr_valid & ready_seen;
    ready_seen := wr_ready;
  end;
  wr_ready := buffered + (landing_valid ? 1 : 0) + 2 <= ENTRIES;
  buffered := next_buffered;
  landing_valid := transfer;
  if transfer | !wr_valid then
    wr_valid := offer;
  end;

  -- other partition
  if choosing & chosen = other then
    other_waiting := false;
    undefine other_quad;
    undefine other_refused;
    undefine other_overtaken;
  elsif other_waiting then
    if choosing then
      other_overtaken := true;
    end;
    assert other_refused < wait_bound(other_overtaken) "other partition's write waited past its bound";
    other_refused := other_refused + 1;
  end;
  if !other_waiting & arrival > 0 then
    other_waiting := true;
    other_quad := arrival - 1;
    other_refused := 0;
    other_overtaken := false;
  end;
  if other_waiting then
    if other_refused >= REFUSALS then
      starving := true;
    end;
  end;
  write_command := next_write;

  -- control-loop port, closed every second cycle while a write starves
  if request > 0 & cl_req_ready then
    request_valid := true;
    request_age := request - 1;
  else
    request_valid := false;
    undefine request_age;
  end;
  cl_req_ready := !slot_pending;
  slot_pending := BOUNDED_WAIT & starving & !slot_pending;
end;
end;
