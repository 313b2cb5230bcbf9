const
  BOTH_UNDER_PRESENT: true;
  CONTROL_BEFORE_EDGE: true;

type
  -- strobe as sampled around the access edge a of a write that changes bit 1
  meeting_t: enum { apart, steady_high, steady_low, rose_in_access_cycle,
                    fell_in_access_cycle, rises_at_access_edge, falls_at_access_edge };

var
  -- time base registers
  strobe: boolean;
  strobe_last: boolean;
  sync_enable: boolean;
  sync_falling: boolean;
  falling_before: boolean;

  -- reference: the level the strobe register took at the last edge, judged by
  -- CONTROL as that edge left it
  edge_pending: boolean;
  edge_selected: boolean;
  edge_syncs: 0..1;

  -- a write of bit 1 whose outcome falls at the next edge
  meeting: meeting_t;
  meeting_sets: boolean;

-- the outcome stated for a write that changes bit 1 with bit 0 at 1
function meeting_sync(m: meeting_t; sets: boolean): boolean;
begin
  switch m
  case steady_high, steady_low:
    return false;
  case rose_in_access_cycle, falls_at_access_edge:
    return sets;
  case fell_in_access_cycle, rises_at_access_edge:
    return !sets;
  else
    error "no outcome for this case";
  end;
end;

procedure core_reset();
begin
  strobe := false;
  strobe_last := false;
  sync_enable := true;
  sync_falling := false;
  undefine falling_before;
  if !BOTH_UNDER_PRESENT then
    falling_before := false;
  end;
  edge_pending := false;
  undefine edge_selected;
  edge_syncs := 0;
  meeting := apart;
  undefine meeting_sets;
end;

startstate "after core reset"
begin
  core_reset();
end;

rule "core reset"
  true
==>
begin
  core_reset();
end;

-- write 0 is no access, write 1 + v an access that writes v to CONTROL
ruleset sample: boolean; write: 0..4 do
rule "edge"
  sample = strobe | strobe = strobe_last
==>
var
  written_enable: boolean;
  written_falling: boolean;
  judging: boolean;
  judging_last: boolean;
  sync: boolean;
  changes_falling: boolean;
  shown: boolean;
  met: meeting_t;
begin
  shown := edge_pending;
  if write > 0 then
    written_enable := (write - 1) % 2 = 1;
    written_falling := (write - 1) / 2 = 1;
  else
    written_enable := sync_enable;
    written_falling := sync_falling;
  end;
  changes_falling := write > 0 & written_falling != sync_falling &
                     sync_enable & written_enable;

  -- sync event of the cycle that this edge ends
  if CONTROL_BEFORE_EDGE then
    judging := sync_falling;
  else
    judging := written_falling;
  end;
  if BOTH_UNDER_PRESENT then
    judging_last := judging;
  else
    judging_last := falling_before;
  end;
  sync := (strobe != judging) & !(strobe_last != judging_last) & sync_enable;

  -- write whose access cycle shows an edge
  if changes_falling & shown then
    if strobe then
      met := rose_in_access_cycle;
    else
      met := fell_in_access_cycle;
    end;
    assert sync = meeting_sync(met, !sync_falling)
      "write of bit 1 and a strobe edge gave another outcome than stated";
  end;
  cover changes_falling & shown & strobe & !sync_falling "set, rose in the access cycle";
  cover changes_falling & shown & strobe & sync_falling "cleared, rose in the access cycle";
  cover changes_falling & shown & !strobe & !sync_falling "set, fell in the access cycle";
  cover changes_falling & shown & !strobe & sync_falling "cleared, fell in the access cycle";

  -- write at the edge before
  if meeting != apart then
    if meeting = steady_high | meeting = steady_low then
      assert !sync "write of bit 1 made a sync with the strobe steady";
    else
      assert sync = meeting_sync(meeting, meeting_sets)
        "write of bit 1 and a strobe edge gave another outcome than stated";
    end;
  end;
  cover meeting = steady_high & meeting_sets "set, steady high";
  cover meeting = steady_high & !meeting_sets "cleared, steady high";
  cover meeting = steady_low & meeting_sets "set, steady low";
  cover meeting = steady_low & !meeting_sets "cleared, steady low";
  cover meeting = rises_at_access_edge & meeting_sets "set, rises at the access edge";
  cover meeting = rises_at_access_edge & !meeting_sets "cleared, rises at the access edge";
  cover meeting = falls_at_access_edge & meeting_sets "set, falls at the access edge";
  cover meeting = falls_at_access_edge & !meeting_sets "cleared, falls at the access edge";

  -- every edge of the selected polarity, once
  if sync then
    assert edge_syncs = 0 "one strobe edge gave two syncs";
    assert edge_pending "sync with the sampled strobe steady";
    assert edge_selected "sync at an edge that CONTROL did not select";
    edge_syncs := 1;
  else
    assert !(edge_pending & edge_selected) "no sync at an edge that CONTROL selected";
  end;

  -- registers at this edge
  if !BOTH_UNDER_PRESENT then
    falling_before := sync_falling;
  end;
  sync_enable := written_enable;
  sync_falling := written_falling;
  strobe_last := strobe;
  strobe := sample;

  -- reference for the edge just sampled
  edge_pending := strobe != strobe_last;
  if edge_pending then
    edge_selected := sync_enable & strobe != sync_falling;
    edge_syncs := 0;
  else
    undefine edge_selected;
  end;

  -- write whose outcome falls at the next edge
  meeting := apart;
  undefine meeting_sets;
  if changes_falling & !shown then
    meeting_sets := sync_falling;
    if strobe = strobe_last then
      meeting := strobe ? steady_high : steady_low;
    else
      meeting := strobe ? rises_at_access_edge : falls_at_access_edge;
    end;
  end;
end;
end;
