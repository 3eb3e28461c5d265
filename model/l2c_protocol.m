-- Tapaculo-L2C coherence protocol

-- One snoop pair at message level: the two banks of the pair, each with one
-- set, the two clusters' requests to three lines of that set, the ordering
-- point, the speculative fetch queue, fill and victim buffers, and memory on
-- AXI4. The set has one way so that every third line evicts; WAY_COUNT 2
-- also passes. Left out: the other pair, tag and data ECC, memory error
-- responses, way enables, APB, reset, credits, bank ready and link beats
-- (a line moves in one step).

const
  LINE_COUNT: 3;
  WAY_COUNT: 1;
  REQUEST_BUDGET: 5;
  QUEUE_DEPTH: 2;
  TXN_COUNT: 2;
  FETCH_COUNT: 1;
  FILL_COUNT: 1;
  VICTIM_COUNT: 1;
  OP_DEPTH: 3;
  OUT_DEPTH: 2;

  -- Hold the set of a lookup with a dirty victim until a victim buffer has
  -- taken the victim line. Without it a read of the victim can reach memory
  -- before the write-back does.
  VICTIM_HOLD: true;

  -- Hold the set of a write hit until its fill op has written the tag. The
  -- plan releases every hit at its answers, which lets a later miss in the
  -- same set choose the written way as a clean victim.
  WRITE_HIT_HOLD: true;

type
  Cluster: scalarset(2);
  Line: scalarset(LINE_COUNT);
  Way: scalarset(WAY_COUNT);
  TxnIndex: scalarset(TXN_COUNT);
  FetchIndex: scalarset(FETCH_COUNT);
  FillIndex: scalarset(FILL_COUNT);
  VictimIndex: scalarset(VICTIM_COUNT);
  Version: 0..REQUEST_BUDGET;

  LineState: enum { STATE_I, STATE_S, STATE_E, STATE_O, STATE_M };
  OpKind: enum { LOOKUP_READ, LOOKUP_WRITE, SNOOP_READ, SNOOP_INVAL, FILL };
  FetchPhase: enum { FETCH_FREE, FETCH_QUEUED, FETCH_ISSUED, FETCH_KILLED };

  TagEntry: record
    state: LineState;
    line: Line;
    data: Version;
  end;

  Request: record
    write: boolean;
    line: Line;
  end;

  RequestQueue: record
    entries: array [0 .. QUEUE_DEPTH - 1] of Request;
    count: 0 .. QUEUE_DEPTH;
  end;

  Op: record
    kind: OpKind;
    txn: TxnIndex;
    line: Line;
    way: Way;
    state: LineState;
  end;

  OpQueue: record
    entries: array [0 .. OP_DEPTH - 1] of Op;
    count: 0 .. OP_DEPTH;
  end;

  OutLine: record
    victim: boolean;
    txn: TxnIndex;
    line: Line;
    data: Version;
  end;

  OutQueue: record
    entries: array [0 .. OUT_DEPTH - 1] of OutLine;
    count: 0 .. OUT_DEPTH;
  end;

  Inbound: record
    full: boolean;
    txn: TxnIndex;
    data: Version;
  end;

  Bank: record
    tags: array [Way] of TagEntry;
    ops: OpQueue;
    outbound: OutQueue;
    inbound: Inbound;
  end;

  Transaction: record
    busy: boolean;
    cluster: Cluster;
    write: boolean;
    line: Line;
    version: Version;
    own_done: boolean;
    peer_done: boolean;
    own_hit: boolean;
    way: Way;
    victim: boolean;
    victim_taken: boolean;
    peer_state: LineState;
    own_line: boolean;
    peer_line: boolean;
    fetch: boolean;
    delivered: boolean;
    line_in: boolean;
    fill_sent: boolean;
    fill_done: boolean;
  end;

  FetchEntry: record
    phase: FetchPhase;
    txn: TxnIndex;
    line: Line;
  end;

  FillBuffer: record
    busy: boolean;
    txn: TxnIndex;
    data: Version;
  end;

  VictimBuffer: record
    busy: boolean;
    line: Line;
    data: Version;
    address_sent: boolean;
    data_sent: boolean;
  end;

var
  budget: 0 .. REQUEST_BUDGET;
  queues: array [Cluster] of RequestQueue;
  banks: array [Cluster] of Bank;
  txns: array [TxnIndex] of Transaction;
  fetches: array [FetchIndex] of FetchEntry;
  fills: array [FillIndex] of FillBuffer;
  victims: array [VictimIndex] of VictimBuffer;
  memory: array [Line] of Version;
  latest: array [Line] of Version;

-- Helpers

function peer_of(c: Cluster): Cluster;
begin
  for d: Cluster do
    if d != c then
      return d;
    end;
  end;
  error "no peer cluster";
end;

function is_owner(s: LineState): boolean;
begin
  return s = STATE_M | s = STATE_O;
end;

function holds_line(b: Cluster; l: Line): boolean;
begin
  return exists w: Way do
    banks[b].tags[w].state != STATE_I & banks[b].tags[w].line = l
  end;
end;

function state_of(b: Cluster; l: Line): LineState;
begin
  for w: Way do
    if banks[b].tags[w].state != STATE_I & banks[b].tags[w].line = l then
      return banks[b].tags[w].state;
    end;
  end;
  return STATE_I;
end;

function needs_fill(t: TxnIndex): boolean;
begin
  return txns[t].write | !txns[t].own_hit;
end;

function fetch_needed(t: TxnIndex): boolean;
begin
  return !txns[t].write & txns[t].own_done & txns[t].peer_done
         & !txns[t].own_hit & !is_owner(txns[t].peer_state);
end;

-- A transaction holds the set of the pair from issue until both answers are
-- in after an own hit, else until its fill op has written the tag.
function holds_set(t: TxnIndex): boolean;
begin
  if !txns[t].busy then
    return false;
  end;
  if !(txns[t].own_done & txns[t].peer_done) then
    return true;
  end;
  if txns[t].own_hit & !(txns[t].write & WRITE_HIT_HOLD) then
    return false;
  end;
  if !txns[t].fill_done then
    return true;
  end;
  if VICTIM_HOLD & txns[t].victim & !txns[t].victim_taken then
    return true;
  end;
  return false;
end;

function line_busy(l: Line): boolean;
begin
  return (exists t: TxnIndex do txns[t].busy & txns[t].line = l end)
         | (exists v: VictimIndex do victims[v].busy & victims[v].line = l end);
end;

function head_misses(b: Cluster): boolean;
begin
  return banks[b].ops.count > 0
         & (banks[b].ops.entries[0].kind = LOOKUP_READ
            | banks[b].ops.entries[0].kind = LOOKUP_WRITE)
         & !holds_line(b, banks[b].ops.entries[0].line);
end;

-- Queues

procedure push_op(var q: OpQueue; op: Op);
begin
  assert q.count < OP_DEPTH "op queue overflow";
  q.entries[q.count] := op;
  q.count := q.count + 1;
end;

procedure pop_op(var q: OpQueue);
begin
  for i := 0 to OP_DEPTH - 2 do
    if i + 1 < q.count then
      q.entries[i] := q.entries[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entries[q.count];
end;

procedure push_out(var q: OutQueue; entry: OutLine);
begin
  assert q.count < OUT_DEPTH "outbound queue overflow";
  q.entries[q.count] := entry;
  q.count := q.count + 1;
end;

procedure pop_out(var q: OutQueue);
begin
  for i := 0 to OUT_DEPTH - 2 do
    if i + 1 < q.count then
      q.entries[i] := q.entries[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entries[q.count];
end;

procedure pop_request(var q: RequestQueue);
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < q.count then
      q.entries[i] := q.entries[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entries[q.count];
end;

-- Transaction steps

procedure clear_tag(var entry: TagEntry);
begin
  undefine entry;
  entry.state := STATE_I;
end;

procedure kill_fetch(t: TxnIndex);
begin
  for e: FetchIndex do
    if fetches[e].phase = FETCH_QUEUED & fetches[e].txn = t then
      undefine fetches[e];
      fetches[e].phase := FETCH_FREE;
    elsif fetches[e].phase = FETCH_ISSUED & fetches[e].txn = t then
      fetches[e].phase := FETCH_KILLED;
      undefine fetches[e].txn;
    end;
  end;
  for f: FillIndex do
    if fills[f].busy & fills[f].txn = t then
      undefine fills[f];
      fills[f].busy := false;
    end;
  end;
end;

procedure deliver(t: TxnIndex; data: Version);
begin
  if txns[t].write | txns[t].delivered then
    error "read data for a transaction that expects none";
  end;
  if data != txns[t].version then
    error "read returned data other than the last write";
  end;
  txns[t].delivered := true;
end;

procedure retire_if_done(t: TxnIndex);
begin
  if txns[t].busy
     & txns[t].own_done & txns[t].peer_done
     & !txns[t].own_line & !txns[t].peer_line
     & (txns[t].write | txns[t].delivered)
     & (!needs_fill(t) | txns[t].fill_done)
     & (!VICTIM_HOLD | !txns[t].victim | txns[t].victim_taken) then
    undefine txns[t];
    txns[t].busy := false;
  end;
end;

procedure take_answer(b: Cluster; t: TxnIndex; own: boolean);
begin
  if !txns[t].busy then
    error "answer for a free transaction";
  end;
  if (own & txns[t].own_done) | (!own & txns[t].peer_done) then
    error "second answer from one bank";
  end;
  if own then
    txns[t].own_done := true;
  else
    txns[t].peer_done := true;
  end;
end;

-- Bank op without a victim choice
procedure bank_step(b: Cluster);
var op: Op;
var found: LineState;
var entry: OutLine;
var own: boolean;
begin
  op := banks[b].ops.entries[0];
  pop_op(banks[b].ops);
  own := txns[op.txn].busy & txns[op.txn].cluster = b;

  switch op.kind
  case LOOKUP_READ, LOOKUP_WRITE:
    if !own then
      error "lookup in a bank that is not the requester's";
    end;
    take_answer(b, op.txn, true);
    for w: Way do
      if banks[b].tags[w].state != STATE_I & banks[b].tags[w].line = op.line then
        txns[op.txn].own_hit := true;
        txns[op.txn].way := w;
        txns[op.txn].victim := false;
        if op.kind = LOOKUP_READ then
          txns[op.txn].own_line := true;
          entry.victim := false;
          entry.txn := op.txn;
          entry.line := op.line;
          entry.data := banks[b].tags[w].data;
          push_out(banks[b].outbound, entry);
          kill_fetch(op.txn);
        end;
      end;
    end;
    if !txns[op.txn].own_hit then
      error "lookup miss reached the hit path";
    end;

  case SNOOP_READ, SNOOP_INVAL:
    if own then
      error "snoop in the requester's own bank";
    end;
    take_answer(b, op.txn, false);
    found := state_of(b, op.line);
    txns[op.txn].peer_state := found;
    for w: Way do
      if banks[b].tags[w].state != STATE_I & banks[b].tags[w].line = op.line then
        if op.kind = SNOOP_INVAL then
          clear_tag(banks[b].tags[w]);
        else
          if is_owner(found) then
            entry.victim := false;
            entry.txn := op.txn;
            entry.line := op.line;
            entry.data := banks[b].tags[w].data;
            push_out(banks[b].outbound, entry);
            txns[op.txn].peer_line := true;
            kill_fetch(op.txn);
            banks[b].tags[w].state := STATE_O;
          elsif found = STATE_E then
            banks[b].tags[w].state := STATE_S;
          end;
        end;
      end;
    end;

  case FILL:
    if !own | !txns[op.txn].fill_sent | txns[op.txn].fill_done then
      error "fill op that no transaction expects";
    end;
    if !banks[b].inbound.full | banks[b].inbound.txn != op.txn then
      error "fill op without its line in the inbound register";
    end;
    banks[b].tags[op.way].state := op.state;
    banks[b].tags[op.way].line := op.line;
    banks[b].tags[op.way].data := banks[b].inbound.data;
    undefine banks[b].inbound;
    banks[b].inbound.full := false;
    txns[op.txn].fill_done := true;
  end;

  retire_if_done(op.txn);
end;

-- Bank lookup miss with victim way w
procedure bank_miss(b: Cluster; w: Way);
var op: Op;
var entry: OutLine;
begin
  op := banks[b].ops.entries[0];
  pop_op(banks[b].ops);
  if !txns[op.txn].busy | txns[op.txn].cluster != b then
    error "lookup in a bank that is not the requester's";
  end;
  take_answer(b, op.txn, true);
  txns[op.txn].own_hit := false;
  txns[op.txn].way := w;
  txns[op.txn].victim := is_owner(banks[b].tags[w].state);
  if txns[op.txn].victim then
    entry.victim := true;
    entry.txn := op.txn;
    entry.line := banks[b].tags[w].line;
    entry.data := banks[b].tags[w].data;
    push_out(banks[b].outbound, entry);
    txns[op.txn].victim_taken := false;
  end;
end;

-- Initial state

startstate "reset"
begin
  budget := REQUEST_BUDGET;
  for c: Cluster do
    undefine queues[c];
    queues[c].count := 0;
    undefine banks[c];
    for w: Way do
      clear_tag(banks[c].tags[w]);
    end;
    banks[c].ops.count := 0;
    banks[c].outbound.count := 0;
    banks[c].inbound.full := false;
  end;
  for t: TxnIndex do
    undefine txns[t];
    txns[t].busy := false;
  end;
  for e: FetchIndex do
    undefine fetches[e];
    fetches[e].phase := FETCH_FREE;
  end;
  for f: FillIndex do
    undefine fills[f];
    fills[f].busy := false;
  end;
  for v: VictimIndex do
    undefine victims[v];
    victims[v].busy := false;
  end;
  for l: Line do
    memory[l] := 0;
    latest[l] := 0;
  end;
end;

-- Clusters send requests

ruleset c: Cluster; l: Line; write: boolean do
  rule "cluster sends a request"
    budget > 0 & queues[c].count < QUEUE_DEPTH
  ==>
  begin
    queues[c].entries[queues[c].count].write := write;
    queues[c].entries[queues[c].count].line := l;
    queues[c].count := queues[c].count + 1;
    budget := budget - 1;
  end;
end;

-- Ordering point issues a queue head

ruleset c: Cluster; t: TxnIndex do
  rule "ordering point issues a request"
    queues[c].count > 0
    & !txns[t].busy
    & !line_busy(queues[c].entries[0].line)
    & !(exists u: TxnIndex do holds_set(u) end)
    & banks[c].ops.count < OP_DEPTH
    & banks[peer_of(c)].ops.count < OP_DEPTH
  ==>
  var request: Request;
  var op: Op;
  var queued: boolean;
  begin
    request := queues[c].entries[0];
    pop_request(queues[c]);

    -- Allocate the transaction and serialize it
    undefine txns[t];
    txns[t].busy := true;
    txns[t].cluster := c;
    txns[t].write := request.write;
    txns[t].line := request.line;
    if request.write then
      latest[request.line] := latest[request.line] + 1;
    end;
    txns[t].version := latest[request.line];
    txns[t].own_done := false;
    txns[t].peer_done := false;
    txns[t].own_hit := false;
    txns[t].own_line := false;
    txns[t].peer_line := false;
    txns[t].fetch := false;
    txns[t].delivered := false;
    txns[t].line_in := false;
    txns[t].fill_sent := false;
    txns[t].fill_done := false;

    -- Send lookup and snoop in the same cycle
    undefine op;
    op.txn := t;
    op.line := request.line;
    if request.write then
      op.kind := LOOKUP_WRITE;
    else
      op.kind := LOOKUP_READ;
    end;
    push_op(banks[c].ops, op);
    if request.write then
      op.kind := SNOOP_INVAL;
    else
      op.kind := SNOOP_READ;
    end;
    push_op(banks[peer_of(c)].ops, op);

    -- Queue a speculative fetch if an entry is free
    if !request.write then
      queued := false;
      for e: FetchIndex do
        if !queued & fetches[e].phase = FETCH_FREE then
          fetches[e].phase := FETCH_QUEUED;
          fetches[e].txn := t;
          fetches[e].line := request.line;
          txns[t].fetch := true;
          queued := true;
        end;
      end;
    end;
  end;
end;

-- Banks take ops

ruleset b: Cluster do
  rule "bank runs an op"
    banks[b].ops.count > 0
    & !head_misses(b)
    & (banks[b].ops.entries[0].kind = FILL
       | banks[b].ops.entries[0].kind = SNOOP_INVAL
       | banks[b].outbound.count < OUT_DEPTH)
  ==>
  begin
    bank_step(b);
  end;
end;

-- An I way is chosen first, else any way, which covers every pseudo-LRU order
ruleset b: Cluster; w: Way do
  rule "bank misses and chooses a victim"
    head_misses(b)
    & banks[b].outbound.count < OUT_DEPTH
    & (banks[b].tags[w].state = STATE_I
       | !(exists x: Way do banks[b].tags[x].state = STATE_I end))
  ==>
  begin
    bank_miss(b, w);
  end;
end;

-- Outbound queue head leaves the bank

ruleset b: Cluster; v: VictimIndex do
  rule "victim buffer takes a victim line"
    banks[b].outbound.count > 0
    & banks[b].outbound.entries[0].victim
    & !victims[v].busy
  ==>
  var entry: OutLine;
  begin
    entry := banks[b].outbound.entries[0];
    pop_out(banks[b].outbound);
    victims[v].busy := true;
    victims[v].line := entry.line;
    victims[v].data := entry.data;
    victims[v].address_sent := false;
    victims[v].data_sent := false;
    if VICTIM_HOLD then
      if !txns[entry.txn].busy | !txns[entry.txn].victim | txns[entry.txn].victim_taken then
        error "victim line that no transaction expects";
      end;
      txns[entry.txn].victim_taken := true;
      retire_if_done(entry.txn);
    end;
  end;
end;

-- An own bank's line goes to the cluster port. A peer's line is routed only
-- once both answers are in: to the cluster port and the own inbound register
-- after an own miss, or dropped after an own hit.
ruleset b: Cluster do
  rule "data line leaves the bank"
    banks[b].outbound.count > 0
    & !banks[b].outbound.entries[0].victim
    & (txns[banks[b].outbound.entries[0].txn].busy
       & txns[banks[b].outbound.entries[0].txn].cluster != b
       -> txns[banks[b].outbound.entries[0].txn].own_done
          & (txns[banks[b].outbound.entries[0].txn].own_hit
             | !banks[peer_of(b)].inbound.full))
  ==>
  var entry: OutLine;
  var t: TxnIndex;
  var own_bank: Cluster;
  begin
    entry := banks[b].outbound.entries[0];
    pop_out(banks[b].outbound);
    t := entry.txn;
    if !txns[t].busy then
      error "data line for a free transaction";
    end;
    if txns[t].cluster = b then
      if !txns[t].own_line then
        error "own bank line that the transaction does not expect";
      end;
      deliver(t, entry.data);
      txns[t].own_line := false;
    else
      if !txns[t].peer_line then
        error "peer line that the transaction does not expect";
      end;
      txns[t].peer_line := false;
      if !txns[t].own_hit then
        deliver(t, entry.data);
        own_bank := txns[t].cluster;
        banks[own_bank].inbound.full := true;
        banks[own_bank].inbound.txn := t;
        banks[own_bank].inbound.data := entry.data;
        txns[t].line_in := true;
      end;
    end;
    retire_if_done(t);
  end;
end;

-- Write data moves into the own inbound register

ruleset t: TxnIndex do
  rule "write line moves to the inbound register"
    txns[t].busy & txns[t].write & !txns[t].line_in
    & !banks[txns[t].cluster].inbound.full
  ==>
  var own_bank: Cluster;
  begin
    own_bank := txns[t].cluster;
    banks[own_bank].inbound.full := true;
    banks[own_bank].inbound.txn := t;
    banks[own_bank].inbound.data := txns[t].version;
    txns[t].line_in := true;
  end;
end;

-- Ordering point sends the fill op

ruleset t: TxnIndex do
  rule "ordering point sends a fill op"
    txns[t].busy & txns[t].own_done & txns[t].peer_done
    & needs_fill(t) & txns[t].line_in & !txns[t].fill_sent
    & banks[txns[t].cluster].ops.count < OP_DEPTH
  ==>
  var op: Op;
  begin
    op.kind := FILL;
    op.txn := t;
    op.line := txns[t].line;
    op.way := txns[t].way;
    if txns[t].write then
      op.state := STATE_M;
    elsif txns[t].peer_state = STATE_I then
      op.state := STATE_E;
    else
      op.state := STATE_S;
    end;
    push_op(banks[txns[t].cluster].ops, op);
    txns[t].fill_sent := true;
  end;
end;

-- Fetch queue

ruleset t: TxnIndex; e: FetchIndex do
  rule "fetch queued after the answers"
    txns[t].busy & fetch_needed(t) & !txns[t].fetch
    & fetches[e].phase = FETCH_FREE
  ==>
  begin
    fetches[e].phase := FETCH_QUEUED;
    fetches[e].txn := t;
    fetches[e].line := txns[t].line;
    txns[t].fetch := true;
  end;
end;

ruleset e: FetchIndex do
  rule "memory takes AR"
    fetches[e].phase = FETCH_QUEUED
  ==>
  begin
    fetches[e].phase := FETCH_ISSUED;
  end;

  rule "memory returns R of a killed fetch"
    fetches[e].phase = FETCH_KILLED
  ==>
  begin
    undefine fetches[e];
    fetches[e].phase := FETCH_FREE;
  end;
end;

ruleset e: FetchIndex; f: FillIndex do
  rule "memory returns R into a fill buffer"
    fetches[e].phase = FETCH_ISSUED & !fills[f].busy
  ==>
  begin
    if !txns[fetches[e].txn].busy | !txns[fetches[e].txn].fetch then
      error "read data for a transaction without a fetch";
    end;
    fills[f].busy := true;
    fills[f].txn := fetches[e].txn;
    fills[f].data := memory[fetches[e].line];
    undefine fetches[e];
    fetches[e].phase := FETCH_FREE;
  end;
end;

ruleset f: FillIndex do
  rule "fill buffer line goes to the cluster and the own bank"
    fills[f].busy
    & txns[fills[f].txn].busy
    & fetch_needed(fills[f].txn)
    & !banks[txns[fills[f].txn].cluster].inbound.full
  ==>
  var t: TxnIndex;
  begin
    t := fills[f].txn;
    deliver(t, fills[f].data);
    banks[txns[t].cluster].inbound.full := true;
    banks[txns[t].cluster].inbound.txn := t;
    banks[txns[t].cluster].inbound.data := fills[f].data;
    txns[t].line_in := true;
    undefine fills[f];
    fills[f].busy := false;
  end;
end;

-- Victim buffers write back

ruleset v: VictimIndex do
  rule "memory takes AW"
    victims[v].busy & !victims[v].address_sent
  ==>
  begin
    victims[v].address_sent := true;
  end;

  rule "memory takes W"
    victims[v].busy & !victims[v].data_sent
  ==>
  begin
    victims[v].data_sent := true;
  end;

  rule "memory returns B"
    victims[v].busy & victims[v].address_sent & victims[v].data_sent
  ==>
  begin
    memory[victims[v].line] := victims[v].data;
    undefine victims[v];
    victims[v].busy := false;
  end;
end;

-- Start again once every request is done

function all_done(): boolean;
begin
  return budget = 0
    & (forall c: Cluster do
         queues[c].count = 0 & banks[c].ops.count = 0
         & banks[c].outbound.count = 0 & !banks[c].inbound.full
       end)
    & (forall t: TxnIndex do !txns[t].busy end)
    & (forall e: FetchIndex do fetches[e].phase = FETCH_FREE end)
    & (forall f: FillIndex do !fills[f].busy end)
    & (forall v: VictimIndex do !victims[v].busy end);
end;

rule "every request done"
  all_done()
==>
begin
  budget := REQUEST_BUDGET;
  for c: Cluster do
    for w: Way do
      clear_tag(banks[c].tags[w]);
    end;
  end;
  for l: Line do
    memory[l] := 0;
    latest[l] := 0;
  end;
end;

-- Ownership

invariant "at most one M or O owner"
  forall l: Line do
    forall c: Cluster do
      is_owner(state_of(c, l)) -> !is_owner(state_of(peer_of(c), l))
    end
  end;

invariant "M or E excludes other valid copies"
  forall l: Line do
    forall c: Cluster do
      (state_of(c, l) = STATE_M | state_of(c, l) = STATE_E)
        -> !holds_line(peer_of(c), l)
    end
  end;

invariant "a line sits in at most one way of a bank"
  forall c: Cluster do
    forall w: Way do
      forall x: Way do
        w != x & banks[c].tags[w].state != STATE_I & banks[c].tags[x].state != STATE_I
          -> banks[c].tags[w].line != banks[c].tags[x].line
      end
    end
  end;

-- Data of lines at rest

invariant "every copy of an idle line holds the last write"
  forall l: Line do
    !(exists t: TxnIndex do txns[t].busy & txns[t].line = l end)
      -> forall c: Cluster do
           forall w: Way do
             banks[c].tags[w].state != STATE_I & banks[c].tags[w].line = l
               -> banks[c].tags[w].data = latest[l]
           end
         end
  end;

invariant "memory holds the last write of a line that has no owner"
  forall l: Line do
    (!(exists t: TxnIndex do txns[t].busy & txns[t].line = l end)
     & !(exists c: Cluster do is_owner(state_of(c, l)) end)
     & !(exists v: VictimIndex do victims[v].busy & victims[v].line = l end)
     & !(exists c: Cluster do
           exists i: 0 .. OUT_DEPTH - 1 do
             i < banks[c].outbound.count
             & banks[c].outbound.entries[i].victim
             & banks[c].outbound.entries[i].line = l
           end
         end))
      -> memory[l] = latest[l]
  end;

-- Reached cases

cover "intervention from a peer owner"
  exists t: TxnIndex do
    txns[t].busy & txns[t].peer_done & !txns[t].write & is_owner(txns[t].peer_state)
    & txns[t].own_done & !txns[t].own_hit
  end;

cover "peer line dropped after an own hit"
  exists t: TxnIndex do
    txns[t].busy & txns[t].own_done & txns[t].own_hit & txns[t].peer_line
  end;

cover "fetch queued late with the queue full at issue"
  exists t: TxnIndex do
    txns[t].busy & fetch_needed(t) & !txns[t].fetch
    & (forall e: FetchIndex do fetches[e].phase != FETCH_FREE end)
  end;

cover "killed fetch awaits its read data"
  exists e: FetchIndex do fetches[e].phase = FETCH_KILLED end;

cover "request waits for a write response"
  exists c: Cluster do
    queues[c].count > 0
    & exists v: VictimIndex do victims[v].busy & victims[v].line = queues[c].entries[0].line end
  end;

cover "two transactions in flight"
  forall t: TxnIndex do txns[t].busy end;

-- Progress

liveness "every request completes"
  all_done();
