const
  ENTRIES: 2;
  FIRST_RUN_STEPS: 3;
  ALL_STEPS: 5;
  HELD: 2;
  SIDE: 1;
  DEPTH: 4;

type
  entry_t: 0..ENTRIES-1;
  parity_t: 0..1;
  step_t: 0..ALL_STEPS-1;
  step_count_t: 0..ALL_STEPS;
  position_t: 0..ENTRIES;
  held_index_t: 0..HELD-1;
  held_count_t: 0..HELD;
  side_index_t: 0..SIDE-1;
  side_count_t: 0..SIDE;
  depth_index_t: 0..DEPTH-1;
  depth_count_t: 0..DEPTH;

  kind_t: enum { Operand, Staged, Fire, Discard, StepDone };

  -- step is the data of an operand, and a check field on the others
  message_t: record
    kind: kind_t;
    entry: entry_t;
    parity: parity_t;
    step: step_t;
  end;

  channel_t: record
    count: depth_count_t;
    slot: array [depth_index_t] of message_t;
  end;

  plan_t: record
    active: array [entry_t] of boolean;
    first: entry_t;
  end;

  held_record_t: record
    step: step_t;
    parity: parity_t;
    position: position_t;
  end;

  row_t: record
    busy: boolean;
    step: step_t;
  end;

var
  -- steps as compiled for the fabric and the clock-event unit
  plan: array [step_t] of plan_t;
  planned: step_count_t;
  run_end: step_count_t;
  restarted: boolean;

  -- fabric side
  fabric_step: step_count_t;
  fabric_sent: array [entry_t] of boolean;
  edge_next: step_count_t;
  done_next: step_count_t;
  accepted: array [step_t] of boolean;
  fired: array [step_t] of array [entry_t] of boolean;

  -- block edge
  intake_valid: boolean;
  intake_step: step_t;
  lane: channel_t;

  -- scheduler
  run: boolean;
  copy: boolean;
  held: array [held_index_t] of held_record_t;
  held_count: held_count_t;
  next_parity: parity_t;
  staged: array [entry_t] of array [parity_t] of boolean;

  -- tile
  row: array [parity_t] of array [entry_t] of row_t;
  side: array [side_index_t] of message_t;
  side_count: side_count_t;

  -- partition ports
  fire: channel_t;
  report: channel_t;
  config: channel_t;
  done: channel_t;

function RunStart(s: step_t): step_t;
begin
  if s < FIRST_RUN_STEPS then
    return 0;
  else
    return FIRST_RUN_STEPS;
  endif;
end;

function StepParity(s: step_t): parity_t;
begin
  return (s - RunStart(s)) % 2;
end;

function ActiveCount(s: step_t): position_t;
var n: position_t;
begin
  n := 0;
  for e: entry_t do
    if plan[s].active[e] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- with two entries the key order is the first entry and then the other
function OrderEntry(s: step_t; position: position_t): entry_t;
begin
  if position = 0 then
    return plan[s].first;
  else
    return ENTRIES - 1 - plan[s].first;
  endif;
end;

function FiredCount(s: step_t): position_t;
var n: position_t;
begin
  n := 0;
  for e: entry_t do
    if fired[s][e] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function LaneEnable(): boolean;
begin
  return (run & !copy) | (!run & held_count > 0);
end;

function Idle(): boolean;
begin
  return !intake_valid & held_count = 0 & fire.count = 0;
end;

procedure Push(var c: channel_t; kind: kind_t; e: entry_t; p: parity_t; s: step_t);
begin
  if c.count = DEPTH then
    error "channel overflow";
  endif;
  c.slot[c.count].kind := kind;
  c.slot[c.count].entry := e;
  c.slot[c.count].parity := p;
  c.slot[c.count].step := s;
  c.count := c.count + 1;
end;

procedure Pop(var c: channel_t);
begin
  for i: depth_index_t do
    if i + 1 < c.count then
      c.slot[i] := c.slot[i + 1];
    endif;
  endfor;
  undefine c.slot[c.count - 1];
  c.count := c.count - 1;
end;

procedure Empty(var c: channel_t);
begin
  c.count := 0;
  undefine c.slot;
end;

procedure FabricAdvance();
var complete: boolean;
begin
  complete := true;
  while complete & fabric_step < planned do
    for e: entry_t do
      if plan[fabric_step].active[e] & !fabric_sent[e] then
        complete := false;
      endif;
    endfor;
    if complete then
      fabric_step := fabric_step + 1;
      for e: entry_t do
        fabric_sent[e] := false;
      endfor;
    endif;
  endwhile;
end;

function Waiting(m: message_t): boolean;
begin
  for i: side_index_t do
    if i < side_count then
      if side[i].entry = m.entry & side[i].parity = m.parity then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function Older(i: side_index_t): boolean;
begin
  for j: side_index_t do
    if j < i then
      if side[j].entry = side[i].entry & side[j].parity = side[i].parity then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure WriteRow(m: message_t);
begin
  row[m.parity][m.entry].busy := true;
  row[m.parity][m.entry].step := m.step;
  Push(report, Staged, m.entry, m.parity, m.step);
end;

procedure CheckDiscard(s: step_t);
begin
  if accepted[s] then
    error "discarded an operand of an accepted step";
  endif;
end;

-- compile the next step
ruleset active0: boolean; active1: boolean; first: entry_t do
  rule "plan step"
    planned < run_end
    & (fabric_step = planned | edge_next = planned)
    & (active0 & active1 | (active0 & first = 0) | (active1 & first = 1) | (!active0 & !active1 & first = 0))
  ==>
  begin
    plan[planned].active[0] := active0;
    plan[planned].active[1] := active1;
    plan[planned].first := first;
    planned := planned + 1;
    FabricAdvance();
  end;
endruleset;

-- fabric lane, in step order
ruleset e: entry_t do
  rule "fabric sends operand"
    LaneEnable() & lane.count = 0 & fabric_step < planned
    & plan[fabric_step].active[e] & !fabric_sent[e]
  ==>
  begin
    Push(lane, Operand, e, StepParity(fabric_step), fabric_step);
    fabric_sent[e] := true;
    FabricAdvance();
  end;
endruleset;

-- edge record at the block edge
rule "edge intake accepts record"
  run & !copy & !intake_valid & edge_next < planned
==>
begin
  intake_valid := true;
  intake_step := edge_next;
  accepted[edge_next] := true;
  edge_next := edge_next + 1;
end;

-- the scheduler takes held records even while run is 0, because they were accepted
rule "scheduler takes record"
  intake_valid & held_count < HELD
==>
begin
  held[held_count].step := intake_step;
  held[held_count].parity := next_parity;
  held[held_count].position := 0;
  held_count := held_count + 1;
  next_parity := 1 - next_parity;
  intake_valid := false;
  undefine intake_step;
end;

-- pick in key order, stall on an entry that is not staged
rule "scheduler picks"
  held_count > 0
  & held[0].position < ActiveCount(held[0].step)
  & staged[OrderEntry(held[0].step, held[0].position)][held[0].parity]
==>
var e: entry_t;
begin
  e := OrderEntry(held[0].step, held[0].position);
  staged[e][held[0].parity] := false;
  Push(fire, Fire, e, held[0].parity, held[0].step);
  held[0].position := held[0].position + 1;
end;

rule "scheduler ends step"
  held_count > 0 & held[0].position = ActiveCount(held[0].step)
==>
begin
  Push(done, StepDone, 0, held[0].parity, held[0].step);
  for i: held_index_t do
    if i + 1 < held_count then
      held[i] := held[i + 1];
    endif;
  endfor;
  undefine held[held_count - 1];
  held_count := held_count - 1;
end;

rule "scheduler takes staged report"
  report.count > 0
==>
begin
  alias m: report.slot[0] do
    if m.kind != Staged then
      error "unexpected message on staged port";
    endif;
    if copy then
      -- written before the clear, so dropped
    elsif staged[m.entry][m.parity] then
      error "staged report for a row already staged";
    else
      staged[m.entry][m.parity] := true;
    endif;
  endalias;
  Pop(report);
end;

-- tile lane intake
rule "tile takes operand"
  LaneEnable() & lane.count > 0
  & (!row[lane.slot[0].parity][lane.slot[0].entry].busy & !Waiting(lane.slot[0])
     | side_count < SIDE)
==>
begin
  alias m: lane.slot[0] do
    if m.kind != Operand then
      error "unexpected message on lane";
    endif;
    if !row[m.parity][m.entry].busy & !Waiting(m) then
      WriteRow(m);
    else
      side[side_count] := m;
      side_count := side_count + 1;
    endif;
  endalias;
  Pop(lane);
end;

-- oldest side operand for a row goes first
ruleset i: side_index_t do
  rule "tile writes side operand"
    i < side_count & !row[side[i].parity][side[i].entry].busy & !Older(i)
  ==>
  begin
    WriteRow(side[i]);
    for j: side_index_t do
      if j >= i & j + 1 < side_count then
        side[j] := side[j + 1];
      endif;
    endfor;
    undefine side[side_count - 1];
    side_count := side_count - 1;
  end;
endruleset;

rule "tile fires"
  fire.count > 0
==>
var s: step_count_t;
begin
  alias m: fire.slot[0] do
    if m.kind != Fire then
      error "unexpected message on fire port";
    endif;
    if !row[m.parity][m.entry].busy then
      error "fire on a free row";
    endif;
    if row[m.parity][m.entry].step != m.step then
      error "fire took the operand of another step";
    endif;
    if fired[m.step][m.entry] then
      error "operand used twice";
    endif;

    -- expected fire from the accepted records in key order
    s := RunStart(m.step);
    while s < m.step & s < edge_next do
      if FiredCount(s) != ActiveCount(s) then
        error "fire out of key order";
      endif;
      s := s + 1;
    endwhile;
    if !accepted[m.step] | OrderEntry(m.step, FiredCount(m.step)) != m.entry then
      error "fire out of key order";
    endif;

    fired[m.step][m.entry] := true;
    row[m.parity][m.entry].busy := false;
    undefine row[m.parity][m.entry].step;
  endalias;
  Pop(fire);
end;

rule "tile takes clear"
  config.count > 0
==>
begin
  if config.slot[0].kind != Discard then
    error "unexpected message on configuration port";
  endif;
  for p: parity_t do
    for e: entry_t do
      if row[p][e].busy then
        CheckDiscard(row[p][e].step);
        row[p][e].busy := false;
        undefine row[p][e].step;
      endif;
    endfor;
  endfor;
  for i: side_index_t do
    if i < side_count then
      CheckDiscard(side[i].step);
    endif;
  endfor;
  side_count := 0;
  undefine side;
  Pop(config);
end;

-- clock-event unit
rule "step done reaches clock-event unit"
  done.count > 0
==>
begin
  alias m: done.slot[0] do
    if m.kind != StepDone then
      error "unexpected message on step done";
    endif;
    if done_next >= edge_next | m.step != done_next then
      error "step done out of record order";
    endif;
    if m.parity != StepParity(m.step) then
      error "record held with the wrong parity";
    endif;
  endalias;
  done_next := done_next + 1;
  Pop(done);
end;

-- software
rule "run cleared"
  run & !copy & !restarted
==>
begin
  run := false;
end;

-- the fabric and the clock-event unit drop what they have not sent and restart at the same record
rule "run set"
  !run & !copy & Idle() & !restarted & done.count = 0
==>
begin
  restarted := true;
  planned := FIRST_RUN_STEPS;
  run_end := ALL_STEPS;
  fabric_step := FIRST_RUN_STEPS;
  for e: entry_t do
    fabric_sent[e] := false;
  endfor;
  edge_next := FIRST_RUN_STEPS;
  done_next := FIRST_RUN_STEPS;

  for i: depth_index_t do
    if i < lane.count then
      CheckDiscard(lane.slot[i].step);
    endif;
  endfor;
  Empty(lane);
  for e: entry_t do
    for p: parity_t do
      staged[e][p] := false;
    endfor;
  endfor;
  next_parity := 0;
  copy := true;
  Push(config, Discard, 0, 0, 0);
  undefine config.slot[0].entry;
  undefine config.slot[0].parity;
  undefine config.slot[0].step;
end;

-- the copy lasts far longer than the clear and a staged report
rule "copy ends"
  copy & config.count = 0 & report.count = 0
==>
begin
  copy := false;
  run := true;
end;

rule "all steps done"
  planned = run_end & fabric_step = run_end & edge_next = run_end & done_next = run_end
  & Idle() & lane.count = 0 & report.count = 0 & config.count = 0 & done.count = 0
  & side_count = 0 & !copy
==>
begin
  for s: step_t do
    if accepted[s] then
      for e: entry_t do
        if plan[s].active[e] & !fired[s][e] then
          error "operand lost";
        endif;
      endfor;
    endif;
  endfor;
end;

cover "side store full with the lane waiting"
  side_count = SIDE & lane.count > 0 & row[lane.slot[0].parity][lane.slot[0].entry].busy;

cover "operand staged before its record"
  exists s: step_t do
    s >= edge_next & s < planned
    & exists e: entry_t do
        row[StepParity(s)][e].busy & row[StepParity(s)][e].step = s
      endexists
  endexists;

cover "held operand discarded by run set"
  copy & config.count > 0
  & exists p: parity_t do exists e: entry_t do row[p][e].busy endexists endexists;

cover "report in flight at run set"
  copy & report.count > 0;

cover "last step of the second run done"
  done_next = ALL_STEPS;

liveness "every step done"
  planned = run_end & fabric_step = run_end & edge_next = run_end & done_next = run_end & Idle();

startstate
begin
  undefine plan;
  planned := 0;
  run_end := FIRST_RUN_STEPS;
  restarted := false;

  fabric_step := 0;
  for e: entry_t do
    fabric_sent[e] := false;
  endfor;
  edge_next := 0;
  done_next := 0;
  for s: step_t do
    accepted[s] := false;
    for e: entry_t do
      fired[s][e] := false;
    endfor;
  endfor;

  intake_valid := false;
  undefine intake_step;
  Empty(lane);

  run := true;
  copy := false;
  undefine held;
  held_count := 0;
  next_parity := 0;
  for e: entry_t do
    for p: parity_t do
      staged[e][p] := false;
    endfor;
  endfor;

  for p: parity_t do
    for e: entry_t do
      row[p][e].busy := false;
      undefine row[p][e].step;
    endfor;
  endfor;
  undefine side;
  side_count := 0;

  Empty(fire);
  Empty(report);
  Empty(config);
  Empty(done);
end;
