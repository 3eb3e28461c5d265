-- Tapaculo-L2C bank pipeline

-- One bank and the ordering point's issue to it, cycle by cycle at W = 256.
-- Tag contents are not kept: each op's compare result is chosen freely in
-- bank cycle 2, and the peer bank's answer is taken to come no later than
-- this bank's. Left out: the peer bank, the inbound link, pseudo-LRU, ECC,
-- way enables and the issue spacing for W below 256.

const
  SET_COUNT: 6;
  SKID_DEPTH: 2;
  OUT_DEPTH: 3;

  -- Drop ready one cycle early, from the state change seen in bank cycle 2,
  -- and keep it low until the skid buffer is empty. Ready that falls only
  -- with the hold itself lets three back-to-back state changes overflow the
  -- two-entry skid buffer.
  EARLY_READY: true;

  -- Reserve outbound entries also for the ops that the top can still start
  -- while ready falls: two already admitted and one that the new ready
  -- would admit. Counting only accepted ops lets those in flight overflow
  -- the outbound queue.
  COUNT_IN_FLIGHT: true;

type
  SetIndex: scalarset(SET_COUNT);
  OpKind: enum { LOOKUP_READ, LOOKUP_WRITE, SNOOP_READ, SNOOP_INVAL, FILL };
  Outcome: 0 .. 3;
  SetPhase: enum { SET_FREE, SET_WAIT, SET_NEED_FILL, SET_FILLING };

  Op: record
    valid: boolean;
    kind: OpKind;
    set: SetIndex;
    known: boolean;
    writes_tag: boolean;
    makes_line: boolean;
    needs_fill: boolean;
  end;

var
  issue: Op;
  ready: boolean;
  ready_seen: boolean;
  skid: array [0 .. SKID_DEPTH - 1] of Op;
  skid_count: 0 .. SKID_DEPTH;
  stage: array [0 .. 4] of Op;
  out_count: 0 .. OUT_DEPTH;
  phase: array [SetIndex] of SetPhase;

-- Helpers

procedure clear_op(var op: Op);
begin
  undefine op;
  op.valid := false;
end;

function may_make_line(op: Op): boolean;
begin
  if !op.valid then
    return false;
  end;
  if op.known then
    return op.makes_line;
  end;
  return op.kind = LOOKUP_READ | op.kind = LOOKUP_WRITE | op.kind = SNOOP_READ;
end;

function may_write_tag(op: Op): boolean;
begin
  if !op.valid then
    return false;
  end;
  if op.known then
    return op.writes_tag;
  end;
  return op.kind = SNOOP_READ | op.kind = SNOOP_INVAL;
end;

-- Compare result in bank cycle 2. Outcome 0 is a lookup hit or a snoop
-- that finds I, then the other results of each kind follow.
procedure resolve(var op: Op; outcome: Outcome);
begin
  op.known := true;
  op.writes_tag := false;
  op.makes_line := false;
  op.needs_fill := false;
  switch op.kind
  case LOOKUP_READ:
    op.makes_line := outcome = 0 | outcome = 2;
    op.needs_fill := outcome != 0;
  case LOOKUP_WRITE:
    op.makes_line := outcome = 2;
    op.needs_fill := true;
  case SNOOP_READ:
    op.writes_tag := outcome = 1 | outcome = 3;
    op.makes_line := outcome = 1 | outcome = 2;
  case SNOOP_INVAL:
    op.writes_tag := outcome != 0;
  case FILL:
  end;
end;

-- Count outcomes that give distinct results
function outcome_count(kind: OpKind): Outcome;
begin
  switch kind
  case LOOKUP_READ: return 3;
  case LOOKUP_WRITE: return 3;
  case SNOOP_READ: return 4;
  case SNOOP_INVAL: return 2;
  else return 1;
  end;
end;

-- One clock edge of the bank and the ordering point
procedure clock(new_op: Op; outcome: Outcome; drain: boolean);
var write_now: boolean;
var hold: boolean;
var ready_next: boolean;
var line_in: boolean;
var answer: Op;
var incoming: Op;
var pending: 0 .. 2 * OUT_DEPTH + 8;
var free: 0 .. OUT_DEPTH;
begin
  -- Tag port at this edge
  write_now := stage[3].valid & stage[3].writes_tag;
  hold := stage[0].valid & write_now;

  -- Ready for the next cycle is registered from this cycle's values
  ready_next := !hold;
  if EARLY_READY & stage[2].valid & stage[2].writes_tag then
    ready_next := false;
  end;

  -- Count the lines that accepted ops may still make
  pending := 0;
  for i := 0 to SKID_DEPTH - 1 do
    if may_make_line(skid[i]) then
      pending := pending + 1;
    end;
  end;
  for i := 0 to 3 do
    if may_make_line(stage[i]) then
      pending := pending + 1;
    end;
  end;
  if may_make_line(issue) then
    pending := pending + 1;
  end;
  if COUNT_IN_FLIGHT then
    if ready_seen then
      pending := pending + 1;
    end;
    if ready then
      pending := pending + 1;
    end;
    pending := pending + 1;
  end;

  -- Check the tag read or fill write of the op leaving the input register
  if stage[0].valid & !hold then
    if write_now then
      error "tag port taken twice at one edge";
    end;
    for i := 1 to 3 do
      if stage[i].valid & stage[i].set = stage[0].set & may_write_tag(stage[i]) then
        error "tag read of a set whose tag write is still in the pipeline";
      end;
    end;
  end;

  -- Outbound queue
  line_in := stage[4].valid & stage[4].makes_line;
  if drain then
    assert out_count > 0 "drain of an empty outbound queue";
    out_count := out_count - 1;
  end;
  if line_in then
    if out_count = OUT_DEPTH then
      error "outbound queue overflow";
    end;
    out_count := out_count + 1;
  end;

  -- Answer of bank cycle 3 updates the in-flight table
  answer := stage[3];
  if answer.valid then
    if answer.kind = FILL then
      assert phase[answer.set] = SET_FILLING "fill answer for a set without a fill";
      phase[answer.set] := SET_FREE;
    else
      assert phase[answer.set] = SET_WAIT "answer for a set without a transaction";
      if answer.needs_fill then
        phase[answer.set] := SET_NEED_FILL;
      else
        phase[answer.set] := SET_FREE;
      end;
    end;
  end;

  -- Advance bank cycles 1 to 4
  stage[4] := stage[3];
  stage[3] := stage[2];
  stage[2] := stage[1];
  if stage[2].valid then
    resolve(stage[2], outcome);
  end;
  if hold then
    clear_op(stage[1]);
  else
    stage[1] := stage[0];
  end;

  -- Input register and skid buffer
  incoming := issue;
  if !hold then
    if skid_count > 0 then
      stage[0] := skid[0];
      for i := 0 to SKID_DEPTH - 2 do
        skid[i] := skid[i + 1];
      end;
      clear_op(skid[SKID_DEPTH - 1]);
      skid_count := skid_count - 1;
    else
      stage[0] := incoming;
      clear_op(incoming);
    end;
  end;
  if incoming.valid then
    if skid_count = SKID_DEPTH then
      error "skid buffer overflow";
    end;
    skid[skid_count] := incoming;
    skid_count := skid_count + 1;
  end;

  -- Issue register
  issue := new_op;
  if new_op.valid then
    if new_op.kind = FILL then
      phase[new_op.set] := SET_FILLING;
    else
      phase[new_op.set] := SET_WAIT;
    end;
  end;

  -- Ready for the next cycle
  if EARLY_READY & skid_count > 0 then
    ready_next := false;
  end;
  free := OUT_DEPTH - out_count;
  if free < pending then
    ready_next := false;
  end;
  ready_seen := ready;
  ready := ready_next;
end;

-- Reset

startstate "reset"
begin
  clear_op(issue);
  ready := true;
  ready_seen := true;
  for i := 0 to SKID_DEPTH - 1 do
    clear_op(skid[i]);
  end;
  skid_count := 0;
  for i := 0 to 4 do
    clear_op(stage[i]);
  end;
  out_count := 0;
  for s: SetIndex do
    phase[s] := SET_FREE;
  end;
end;

-- Clock edge with no new op

ruleset outcome: Outcome; drain: boolean do
  rule "clock edge"
    (stage[1].valid -> outcome < outcome_count(stage[1].kind))
    & (!stage[1].valid -> outcome = 0)
    & (drain -> out_count > 0)
  ==>
  var op: Op;
  begin
    clear_op(op);
    clock(op, outcome, drain);
  end;
end;

-- Clock edge that loads the issue register. The top starts an op only if
-- it saw ready high, which the bank registered two cycles before op_valid.
ruleset s: SetIndex; kind: OpKind; outcome: Outcome; drain: boolean do
  rule "clock edge with a new op"
    ready_seen
    & (kind = FILL -> phase[s] = SET_NEED_FILL)
    & (kind != FILL -> phase[s] = SET_FREE)
    & (stage[1].valid -> outcome < outcome_count(stage[1].kind))
    & (!stage[1].valid -> outcome = 0)
    & (drain -> out_count > 0)
  ==>
  var op: Op;
  begin
    undefine op;
    op.valid := true;
    op.kind := kind;
    op.set := s;
    op.known := false;
    clock(op, outcome, drain);
  end;
end;

-- Reached cases

cover "input register held with an op in the skid buffer"
  skid_count > 0 & stage[0].valid & stage[3].valid & stage[3].writes_tag;

cover "outbound queue full"
  out_count = OUT_DEPTH;

cover "back-to-back state changes"
  stage[3].valid & stage[3].writes_tag & stage[4].valid & stage[4].writes_tag;

-- Progress

liveness "bank drains"
  !issue.valid & skid_count = 0 & out_count = 0
  & (forall i: 0 .. 4 do !stage[i].valid end)
  & (forall s: SetIndex do phase[s] = SET_FREE end);
