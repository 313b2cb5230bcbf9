const
  -- frame memory
  RING: 4;
  QUADS: 2;
  VALUES: 8;
  ENTRIES: 3;
  READS: 2;
  -- stands for the 32 refusals after which a slot is opened
  REFUSALS: 2;
  BRIDGE_QUAD: 0;

  -- bridge
  TRANSFERS: 3;
  RESETS: 2;
  CORE_RESET_EDGES: 16;
  FABRIC_RESET_EDGES: 16;
  HELD_FIELDS_KEEP: true;
  RESULT_KEEP: true;

type
  scope_t: enum { memory, bridge };

  slot_t: 0..RING - 1;
  quad_t: 0..QUADS - 1;
  value_t: 0..VALUES - 1;
  fill_t: 0..RING;
  read_index_t: 0..READS - 1;
  refusal_t: 0..REFUSALS + READS;
  read_phase_t: enum { accepted, looked_up, issued, performed };
  read_t: record
    phase: read_phase_t;
    age: slot_t;
    zero: boolean;
    slot: slot_t;
    expected: value_t;
    data: value_t;
  end;

  transfer_t: 0..TRANSFERS;
  transfer_id_t: 1..TRANSFERS;
  fabric_phase_t: enum { fabric_idle, fabric_wait, fabric_done };
  core_phase_t: enum { core_idle, core_busy, core_ack };
  outcome_t: enum { unissued, pending, okay, refused, cut_off };
  sync_t: record
    first: boolean;
    second: boolean;
    late: boolean;
  end;

var
  scope: scope_t;
  core_resets_left: 0..RESETS;

  -- frame memory
  next_record: value_t;
  buffered: 0..ENTRIES;
  head_refused: refusal_t;
  latest: slot_t;
  fill: fill_t;
  committed: array [slot_t] of value_t;
  sram: array [slot_t] of value_t;
  write_on: array [quad_t] of boolean;
  write_value: array [quad_t] of value_t;
  read_on: array [quad_t] of boolean;
  reads: 0..READS;
  read: array [read_index_t] of read_t;
  bridge_waiting: boolean;
  bridge_on: boolean;
  bridge_refused: refusal_t;

  -- fabric side
  fabric_phase: fabric_phase_t;
  req: boolean;
  held: transfer_t;
  current: transfer_t;
  next_transfer: 1..TRANSFERS + 1;
  ack_sync: sync_t;
  core_reset_sync: sync_t;
  fabric_port_low: boolean;
  fabric_reset_count: 0..FABRIC_RESET_EDGES;
  fabric_resets_left: 0..RESETS;

  -- core side
  core_phase: core_phase_t;
  ack: boolean;
  copy: transfer_t;
  result: transfer_t;
  discard: boolean;
  req_sync: sync_t;
  fabric_reset_sync: sync_t;
  core_port_low: boolean;
  core_reset_count: 0..CORE_RESET_EDGES;
  core_edges: 0..2;

  -- transfer history
  outcome: array [transfer_id_t] of outcome_t;
  executed: array [transfer_id_t] of boolean;
  live: array [transfer_id_t] of boolean;

function slot_of(value: value_t): slot_t;
begin
  return value % RING;
end;

function quad_of(slot: slot_t): quad_t;
begin
  return slot % QUADS;
end;

function head_value(): value_t;
begin
  return (next_record + VALUES - buffered) % VALUES;
end;

function head_quad(): quad_t;
begin
  return quad_of(slot_of(head_value()));
end;

function quad_free(q: quad_t): boolean;
begin
  return !write_on[q] & !read_on[q] & !(bridge_on & q = BRIDGE_QUAD);
end;

-- a read that has been looked up owns its quad until it issues
function read_pending(q: quad_t): boolean;
begin
  for i: read_index_t do
    if i < reads then
      if read[i].phase = looked_up & quad_of(read[i].slot) = q then
        return true;
      end;
    end;
  end;
  return false;
end;

function slot_requested(): boolean;
begin
  return (buffered > 0 & head_refused >= REFUSALS) |
         (bridge_waiting & bridge_refused >= REFUSALS);
end;

procedure clear_memory();
begin
  next_record := 0;
  buffered := 0;
  undefine head_refused;
  latest := 0;
  fill := 0;
  undefine committed;
  undefine sram;
  for q: quad_t do
    write_on[q] := false;
    read_on[q] := false;
  end;
  undefine write_value;
  reads := 0;
  undefine read;
  bridge_waiting := false;
  bridge_on := false;
  undefine bridge_refused;
end;

function core_in_reset(): boolean;
begin
  return core_port_low | core_reset_count > 0;
end;

function fabric_in_reset(): boolean;
begin
  return fabric_port_low | fabric_reset_count > 0;
end;

-- a first stage whose input has just changed may resolve to the old value,
-- which adds one edge of latency, never two
procedure sample(var sync: sync_t; input: boolean; settles: boolean);
begin
  sync.second := sync.first;
  if settles | sync.late | sync.first = input then
    sync.first := input;
    sync.late := false;
  else
    sync.late := true;
  end;
end;

procedure clear_sync(var sync: sync_t; value: boolean);
begin
  sync.first := value;
  sync.second := value;
  sync.late := false;
end;

procedure clear_core();
begin
  core_phase := core_idle;
  ack := false;
  undefine copy;
  discard := false;
  clear_sync(req_sync, false);
  clear_sync(fabric_reset_sync, true);
  if !RESULT_KEEP then
    result := 0;
  end;
  for t: transfer_id_t do
    live[t] := false;
  end;
end;

procedure clear_fabric();
begin
  if fabric_phase = fabric_wait then
    outcome[current] := cut_off;
  end;
  fabric_phase := fabric_idle;
  req := false;
  undefine current;
  clear_sync(ack_sync, false);
  clear_sync(core_reset_sync, true);
  if !HELD_FIELDS_KEEP then
    held := 0;
  end;
end;

-- the frame memory and the bridge start from separate states, so that their
-- state spaces add instead of multiplying
startstate "frame memory after reset"
begin
  scope := memory;
  core_resets_left := RESETS;
  clear_memory();
end;

startstate "bridge with both domains out of reset"
begin
  scope := bridge;
  core_resets_left := RESETS;

  fabric_phase := fabric_idle;
  clear_fabric();
  undefine held;
  clear_sync(core_reset_sync, false);
  next_transfer := 1;
  fabric_port_low := false;
  fabric_reset_count := 0;
  fabric_resets_left := RESETS;

  for t: transfer_id_t do
    outcome[t] := unissued;
    executed[t] := false;
  end;
  clear_core();
  undefine result;
  clear_sync(fabric_reset_sync, false);
  core_port_low := false;
  core_reset_count := 0;
  core_edges := 0;
end;

-- partition writes
rule "record transferred"
  scope = memory & buffered < ENTRIES
==>
begin
  if buffered = 0 then
    head_refused := 0;
  end;
  buffered := buffered + 1;
  next_record := (next_record + 1) % VALUES;
end;

rule "record issued"
  scope = memory & buffered > 0 &
  quad_free(head_quad()) & !read_pending(head_quad()) &
  !(head_quad() = BRIDGE_QUAD & bridge_waiting &
    bridge_refused >= REFUSALS & bridge_refused > head_refused)
==>
var
  value: value_t;
  slot: slot_t;
  q: quad_t;
begin
  value := head_value();
  slot := slot_of(value);
  q := quad_of(slot);
  if fill = 0 then
    assert slot = 0 "first record after reset not in slot 0";
  else
    assert slot = (latest + 1) % RING "records committed out of order";
  end;

  write_on[q] := true;
  write_value[q] := value;
  latest := slot;
  if fill < RING then
    fill := fill + 1;
  end;
  committed[slot] := value;

  buffered := buffered - 1;
  if buffered = 0 then
    undefine head_refused;
  else
    head_refused := 0;
  end;
  if bridge_waiting & q = BRIDGE_QUAD then
    assert bridge_refused < REFUSALS + READS "bridge access waited past its bound";
    bridge_refused := bridge_refused + 1;
  end;
end;

ruleset q: quad_t do
rule "record written"
  scope = memory & write_on[q]
==>
begin
  sram[slot_of(write_value[q])] := write_value[q];
  write_on[q] := false;
  undefine write_value[q];
end;
end;

-- control-loop reads
ruleset age: slot_t do
rule "read accepted"
  scope = memory & reads < READS & !slot_requested()
==>
begin
  read[reads].phase := accepted;
  read[reads].age := age;
  reads := reads + 1;
end;
end;

ruleset i: read_index_t do
rule "read looked up"
  scope = memory & i < reads & read[i].phase = accepted &
  (i = 0 | read[i - 1].phase != accepted)
==>
begin
  if read[i].age < fill then
    read[i].zero := false;
    read[i].slot := (latest + RING - read[i].age) % RING;
    read[i].expected := committed[read[i].slot];
    read[i].phase := looked_up;
  else
    read[i].zero := true;
    read[i].phase := performed;
  end;
end;

rule "read issued"
  scope = memory & i < reads & read[i].phase = looked_up &
  (i = 0 | (read[i - 1].phase != accepted & read[i - 1].phase != looked_up)) &
  quad_free(quad_of(read[i].slot))
==>
var
  q: quad_t;
begin
  q := quad_of(read[i].slot);
  read_on[q] := true;
  read[i].phase := issued;
  if buffered > 0 & head_quad() = q then
    assert head_refused < REFUSALS + READS - 1 "partition write waited past its bound";
    head_refused := head_refused + 1;
  end;
  if bridge_waiting & q = BRIDGE_QUAD then
    assert bridge_refused < REFUSALS + READS "bridge access waited past its bound";
    bridge_refused := bridge_refused + 1;
  end;
end;

rule "read performed"
  scope = memory & i < reads & read[i].phase = issued
==>
begin
  assert !isundefined(sram[read[i].slot]) "read reached a slot not written since reset";
  read[i].data := sram[read[i].slot];
  read_on[quad_of(read[i].slot)] := false;
  read[i].phase := performed;
end;
end;

rule "response"
  scope = memory & reads > 0 & read[0].phase = performed
==>
begin
  if !read[0].zero then
    assert read[0].data = read[0].expected "read returned another record than its snapshot";
  end;
  for i: read_index_t do
    if i + 1 < reads then
      read[i] := read[i + 1];
    end;
  end;
  reads := reads - 1;
  undefine read[reads];
end;

-- bridge access as a frame memory requester
rule "bridge access raised"
  scope = memory & !bridge_waiting & !bridge_on
==>
begin
  bridge_waiting := true;
  bridge_refused := 0;
end;

rule "bridge access issued"
  scope = memory & bridge_waiting &
  quad_free(BRIDGE_QUAD) & !read_pending(BRIDGE_QUAD) &
  !(buffered > 0 & head_quad() = BRIDGE_QUAD &
    !(bridge_refused >= REFUSALS & bridge_refused > head_refused))
==>
begin
  bridge_waiting := false;
  undefine bridge_refused;
  bridge_on := true;
end;

rule "bridge access performed"
  scope = memory & bridge_on
==>
begin
  bridge_on := false;
end;

rule "core reset"
  scope = memory & core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  clear_memory();
end;

invariant "one command per quad"
  scope = bridge |
  forall q: quad_t do
    (write_on[q] ? 1 : 0) + (read_on[q] ? 1 : 0) +
    (bridge_on & q = BRIDGE_QUAD ? 1 : 0) <= 1
  end;

-- bridge resets
rule "core reset asserted"
  scope = bridge & core_resets_left > 0 & !core_port_low
==>
begin
  core_resets_left := core_resets_left - 1;
  core_port_low := true;
  core_reset_count := CORE_RESET_EDGES;
  clear_core();
end;

rule "core reset released"
  scope = bridge & core_port_low
==>
begin
  core_port_low := false;
end;

rule "fabric reset asserted"
  scope = bridge & fabric_resets_left > 0 & !fabric_port_low
==>
begin
  fabric_resets_left := fabric_resets_left - 1;
  fabric_port_low := true;
  fabric_reset_count := FABRIC_RESET_EDGES;
  clear_fabric();
end;

rule "fabric reset released"
  scope = bridge & fabric_port_low
==>
begin
  fabric_port_low := false;
end;

-- core side
ruleset req_settles: boolean; reset_settles: boolean; granted: boolean do
rule "core edge"
  scope = bridge & core_edges < 2
==>
var
  req_seen: boolean;
  fabric_reset_seen: boolean;
begin
  core_edges := core_edges + 1;
  req_seen := req_sync.second;
  fabric_reset_seen := fabric_reset_sync.second;
  sample(req_sync, req, req_settles);
  sample(fabric_reset_sync, fabric_in_reset(), reset_settles);

  if core_in_reset() then
    if !core_port_low then
      core_reset_count := core_reset_count - 1;
    end;
  else
    switch core_phase
    case core_idle:
      if req_seen & !fabric_reset_seen then
        copy := held;
        discard := false;
        core_phase := core_busy;
      end;

    case core_busy:
      if fabric_reset_seen then
        discard := true;
      end;
      if granted then
        assert copy > 0 "core performed an access with fields of no transfer";
        assert outcome[copy] != refused "core performed an access answered with error";
        assert !live[copy] "core performed a transfer twice";
        live[copy] := true;
        executed[copy] := true;
        result := copy;
        undefine copy;
        if discard | fabric_reset_seen then
          core_phase := core_idle;
        else
          core_phase := core_ack;
          ack := true;
        end;
      end;

    case core_ack:
      if !req_seen then
        core_phase := core_idle;
        ack := false;
      end;
    end;
  end;
end;
end;

-- fabric side
ruleset ack_settles: boolean; reset_settles: boolean; issue: boolean do
rule "fabric edge"
  scope = bridge & core_edges > 0
==>
var
  ack_seen: boolean;
  core_reset_seen: boolean;
begin
  core_edges := 0;
  ack_seen := ack_sync.second;
  core_reset_seen := core_reset_sync.second;
  sample(ack_sync, ack, ack_settles);
  sample(core_reset_sync, core_in_reset(), reset_settles);

  if fabric_in_reset() then
    if !fabric_port_low then
      fabric_reset_count := fabric_reset_count - 1;
    end;
  else
    switch fabric_phase
    case fabric_idle:
      assert !ack_seen "acknowledge with no transfer in flight";
      if issue & next_transfer <= TRANSFERS then
        if core_reset_seen then
          outcome[next_transfer] := refused;
        else
          outcome[next_transfer] := pending;
          held := next_transfer;
          current := next_transfer;
          req := true;
          fabric_phase := fabric_wait;
        end;
        next_transfer := next_transfer + 1;
      end;

    case fabric_wait:
      if ack_seen then
        assert result = current "transfer completed with another transfer's result";
        assert executed[current] "transfer completed but never performed";
        outcome[current] := okay;
        undefine current;
        req := false;
        fabric_phase := fabric_done;
      elsif core_reset_seen then
        assert !live[current] "transfer answered with error after the core performed it";
        outcome[current] := refused;
        undefine current;
        req := false;
        fabric_phase := fabric_done;
      end;

    case fabric_done:
      if !ack_seen then
        fabric_phase := fabric_idle;
      end;
    end;
  end;
end;
end;

-- progress is checked once the reset budget is spent, so that a reset
-- cannot stand in for a stuck request
liveness "every write and read completes"
  scope = bridge | core_resets_left > 0 |
  (buffered = 0 & reads = 0 & !bridge_waiting);

liveness "every transfer closes"
  scope = memory | core_resets_left > 0 | fabric_resets_left > 0 |
  (next_transfer > TRANSFERS & fabric_phase = fabric_idle);
