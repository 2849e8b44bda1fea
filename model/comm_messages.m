-- One communication link between a sending and a receiving tile

const
  THREADS: 2;
  SEQ: 4;

  -- Registers between the two tiles each way: 0 on a neighbor link, 1 or 2
  -- on the router link.
  STAGES: 0;

  -- All true in the design. make model-faults turns each off in turn and
  -- expects a counterexample.
  LOOKAHEAD_SEND: true;
  LOOKAHEAD_RECV: true;
  LEVEL_READY: true;

  -- Fastest that one credit allows: RECV in EX, credit back to tx_full,
  -- SEND judged in RD and executed, word into the receive register, next
  -- RECV judged in RD and executed.
  PERIOD: 6 + 2 * STAGES;

type
  thread_t: 0..THREADS-1;
  seq_t: 0..SEQ-1;
  stage_t: 0..2;
  side_t: enum { SENDER, RECEIVER };

  -- PEEK is a RECV with the keep flag, ALU any word that uses no register
  op_t: enum { SEND, RECV, PEEK, ALU };

  word_t: record
    valid: boolean;
    thread: thread_t;
    op: op_t;
  end;

  -- The fetch stages are reduced to the switch time: a thread selected in
  -- cycle N has its first word in RD in N+4. running is undefined while TS
  -- issues nothing.
  tile_t: record
    running: thread_t;
    last: thread_t;
    waiting: array [thread_t] of boolean;
    wait_op: array [thread_t] of op_t;
    wake: array [thread_t] of boolean;
    fill: 0..3;
    first_op: op_t;
    rd: word_t;
    ex: word_t;
  end;

  -- Index 0 of each path is the output register of the tile that drives
  -- it, the others are the router's registers.
  link_t: record
    tx_full: boolean;
    data_valid: array [stage_t] of boolean;
    data: array [stage_t] of seq_t;
    rx_full: boolean;
    rx_data: seq_t;
    credit: array [stage_t] of boolean;
    send_seq: seq_t;
    recv_seq: seq_t;
    since_recv: 1..PERIOD+1;
  end;

var
  tile: array [side_t] of tile_t;
  link: link_t;

procedure empty(var w: word_t);
begin
  w.valid := false;
  undefine w.thread;
  undefine w.op;
end;

function need_met(op: op_t): boolean;
begin
  switch op
  case SEND:
    return !link.tx_full;
  case RECV, PEEK:
    return link.rx_full;
  else
    return true;
  end;
end;

-- RD judges by the state after the word now in EX
function rd_allows(side: side_t): boolean;
var
  ex_sends: boolean;
  ex_takes: boolean;
begin
  ex_sends := false;
  ex_takes := false;
  if tile[side].ex.valid then
    ex_sends := LOOKAHEAD_SEND & tile[side].ex.op = SEND;
    ex_takes := LOOKAHEAD_RECV & tile[side].ex.op = RECV;
  end;
  switch tile[side].rd.op
  case SEND:
    return !link.tx_full & !ex_sends;
  case RECV, PEEK:
    return link.rx_full & !ex_takes;
  else
    return true;
  end;
end;

function thread_ready(side: side_t; t: thread_t; stall: boolean): boolean;
begin
  if stall & t = tile[side].running then
    return false;
  end;
  if tile[side].waiting[t] then
    if LEVEL_READY then
      return need_met(tile[side].wait_op[t]);
    else
      return tile[side].wake[t];
    end;
  end;
  return true;
end;

-- RD, EX and the scheduler of one tile; the link is changed by the caller
procedure advance(side: side_t; op: op_t; stall: boolean; var next: tile_t);
var
  found: boolean;
  pick: thread_t;
  t: thread_t;
begin
  if stall then
    next.waiting[tile[side].rd.thread] := true;
    next.wait_op[tile[side].rd.thread] := tile[side].rd.op;
  end;

  if tile[side].rd.valid & !stall then
    next.ex := tile[side].rd;
  else
    empty(next.ex);
  end;

  -- next word into RD; an ALU word has no effect here and stands as a bubble
  empty(next.rd);
  if !stall & !isundefined(tile[side].running) then
    if tile[side].fill > 1 then
      next.fill := tile[side].fill - 1;
    elsif tile[side].fill = 1 then
      next.fill := 0;
      next.rd.valid := true;
      next.rd.thread := tile[side].running;
      if isundefined(tile[side].first_op) then
        next.rd.op := op;
      else
        next.rd.op := tile[side].first_op;
        undefine next.first_op;
      end;
    elsif op != ALU then
      next.rd.valid := true;
      next.rd.thread := tile[side].running;
      next.rd.op := op;
    end;
    if next.rd.valid & next.rd.op = ALU then
      empty(next.rd);
    end;
    return;
  end;

  -- TS
  found := false;
  for k := 1 to THREADS do
    t := (tile[side].last + k) % THREADS;
    if !found & thread_ready(side, t, stall) then
      found := true;
      pick := t;
    end;
  end;
  if found then
    next.running := pick;
    next.last := pick;
    next.fill := 3;
    if tile[side].waiting[pick] then
      next.first_op := tile[side].wait_op[pick];
      next.waiting[pick] := false;
      undefine next.wait_op[pick];
      next.wake[pick] := false;
    end;
  else
    undefine next.running;
    next.fill := 0;
    for u: thread_t do
      if tile[side].waiting[u] & need_met(tile[side].wait_op[u]) then
        error "lost wake-up: TS idle while a waiting thread's register is ready";
      end;
    end;
  end;
end;

startstate
begin
  for side: side_t do
    undefine tile[side];
    tile[side].last := THREADS - 1;
    tile[side].fill := 0;
    for t: thread_t do
      tile[side].waiting[t] := false;
      tile[side].wake[t] := false;
    end;
    empty(tile[side].rd);
    empty(tile[side].ex);
  end;

  undefine link;
  link.tx_full := false;
  link.rx_full := false;
  for s: stage_t do
    link.data_valid[s] := false;
    link.credit[s] := false;
  end;
  link.send_seq := 0;
  link.recv_seq := 0;
  link.since_recv := PERIOD + 1;
end;

-- One rule is one clock cycle; send_op and recv_op are the next words of the
-- two running threads.
ruleset send_op: op_t; recv_op: op_t do
rule "cycle"
  (send_op = SEND | send_op = ALU) & recv_op != SEND
==>
var
  next: array [side_t] of tile_t;
  next_link: link_t;
  stall: array [side_t] of boolean;
  ex: word_t;
  credit_in: boolean;
  word_in: boolean;
begin
  next := tile;
  next_link := link;

  -- RD
  for side: side_t do
    stall[side] := false;
    if tile[side].rd.valid then
      stall[side] := !rd_allows(side);
    end;
  end;

  -- sender EX
  ex := tile[SENDER].ex;
  next_link.data_valid[0] := false;
  undefine next_link.data[0];
  if ex.valid then
    next_link.tx_full := true;
    next_link.data_valid[0] := true;
    next_link.data[0] := link.send_seq;
    next_link.send_seq := (link.send_seq + 1) % SEQ;
  end;

  -- receiver EX
  ex := tile[RECEIVER].ex;
  next_link.credit[0] := false;
  if link.since_recv <= PERIOD then
    next_link.since_recv := link.since_recv + 1;
  end;
  if ex.valid then
    if !link.rx_full then
      error "RECV took a word from an empty receive register";
    end;
    if link.rx_data != link.recv_seq then
      error "RECV got a word lost, duplicated or out of order";
    end;
    if ex.op = RECV then
      if link.since_recv < PERIOD then
        error "two words taken from the link less than PERIOD cycles apart";
      end;
      next_link.since_recv := 1;
      next_link.recv_seq := (link.recv_seq + 1) % SEQ;
      next_link.rx_full := false;
      undefine next_link.rx_data;
      next_link.credit[0] := true;
    end;
  end;

  -- router registers
  for s: stage_t do
    if s > 0 & s <= STAGES then
      next_link.data_valid[s] := link.data_valid[s - 1];
      if link.data_valid[s - 1] then
        next_link.data[s] := link.data[s - 1];
      else
        undefine next_link.data[s];
      end;
      next_link.credit[s] := link.credit[s - 1];
    end;
  end;

  -- arrivals
  credit_in := link.credit[STAGES];
  if credit_in then
    if !link.tx_full then
      error "credit arrived while tx_full is 0";
    end;
    if tile[SENDER].ex.valid then
      error "credit arrived on the edge of a SEND";
    end;
    next_link.tx_full := false;
  end;
  word_in := link.data_valid[STAGES];
  if word_in then
    if link.rx_full then
      error "overrun: word arrived while rx_full is 1";
    end;
    next_link.rx_full := true;
    next_link.rx_data := link.data[STAGES];
  end;

  -- Wake on a change, the fault variant. The stalling thread is not yet
  -- waiting, so a change on its stall edge is missed.
  if !LEVEL_READY then
    for t: thread_t do
      if tile[SENDER].waiting[t] & credit_in then
        next[SENDER].wake[t] := true;
      end;
      if tile[RECEIVER].waiting[t] & word_in then
        next[RECEIVER].wake[t] := true;
      end;
    end;
  end;

  advance(SENDER, send_op, stall[SENDER], next[SENDER]);
  advance(RECEIVER, recv_op, stall[RECEIVER], next[RECEIVER]);

  tile := next;
  link := next_link;
end;
end;

-- One credit: while tx_full is 1 the word or its credit is in exactly one
-- register, and in none while it is 0.
function holders(): 0..7;
var
  count: 0..7;
begin
  count := 0;
  for s: stage_t do
    if link.data_valid[s] then
      count := count + 1;
    end;
    if link.credit[s] then
      count := count + 1;
    end;
  end;
  if link.rx_full then
    count := count + 1;
  end;
  return count;
end;

invariant "one word or credit in flight"
  holders() = (link.tx_full ? 1 : 0);

ruleset side: side_t; t: thread_t do
  liveness "a waiting thread runs again" !tile[side].waiting[t];
end;

-- cases the checks must reach
cover "SEND held behind a SEND in EX"
  tile[SENDER].rd.valid & tile[SENDER].ex.valid & !link.tx_full;
cover "RECV held behind a RECV in EX"
  tile[RECEIVER].rd.valid & tile[RECEIVER].ex.valid
  & tile[RECEIVER].ex.op = RECV & link.rx_full;
cover "SEND stalls on the edge of its credit"
  tile[SENDER].rd.valid & link.tx_full & link.credit[STAGES];
cover "RECV stalls on the edge of its word"
  tile[RECEIVER].rd.valid & !link.rx_full & link.data_valid[STAGES];
cover "both senders wait"
  tile[SENDER].waiting[0] & tile[SENDER].waiting[1];
cover "both receivers wait"
  tile[RECEIVER].waiting[0] & tile[RECEIVER].waiting[1];
cover "words taken exactly PERIOD cycles apart"
  tile[RECEIVER].ex.valid & tile[RECEIVER].ex.op = RECV & link.since_recv = PERIOD;
