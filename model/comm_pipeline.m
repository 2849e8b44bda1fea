-- Tile pipeline against one link's communication registers, cycle by cycle

const
  THREADS: 2;
  SEQ: 4;

  -- All true in the design. make model-faults turns each off in turn and
  -- expects a counterexample.
  LOOKAHEAD_SEND: true;
  LOOKAHEAD_RECV: true;
  LEVEL_READY: true;

type
  thread_t: 0..THREADS-1;
  seq_t: 0..SEQ-1;

  -- PEEK is a RECV with the keep flag, ALU any word that uses no register
  op_t: enum { SEND, RECV, PEEK, ALU };

  word_t: record
    valid: boolean;
    thread: thread_t;
    op: op_t;
  end;

  tile_t: record
    -- scheduler, running undefined while TS issues nothing
    running: thread_t;
    last: thread_t;
    waiting: array [thread_t] of boolean;
    wait_op: array [thread_t] of op_t;
    wake: array [thread_t] of boolean;

    -- pipeline. In F1 to F3 only a replayed word has its op, the others
    -- are given one as they enter RD.
    f1: word_t;
    f2: word_t;
    f3: word_t;
    rd: word_t;
    ex: word_t;

    -- communication registers and ports
    tx_full: boolean;
    tx_valid: boolean;
    tx_data: seq_t;
    rx_full: boolean;
    rx_data: seq_t;
    rx_credit: boolean;

    -- scoreboard
    send_seq: seq_t;
    recv_seq: seq_t;
  end;

  -- The peer is a tile reduced to its registers on this link. Its RD and EX
  -- are one cycle apart, as in every tile.
  peer_t: record
    rx_full: boolean;
    rx_data: seq_t;
    take: boolean;
    credit: boolean;
    tx_full: boolean;
    send: boolean;
    tx_valid: boolean;
    tx_data: seq_t;
    expect: seq_t;
    seq: seq_t;
  end;

var
  tile: tile_t;
  peer: peer_t;

procedure empty(var w: word_t);
begin
  w.valid := false;
  undefine w.thread;
  undefine w.op;
end;

-- register in the state that the waiting word needs
function need_met(op: op_t): boolean;
begin
  switch op
  case SEND:
    return !tile.tx_full;
  case RECV, PEEK:
    return tile.rx_full;
  else
    return true;
  end;
end;

-- RD judges by the state after the word now in EX
function rd_allows(w: word_t): boolean;
var
  ex_sends: boolean;
  ex_takes: boolean;
begin
  ex_sends := false;
  ex_takes := false;
  if tile.ex.valid then
    ex_sends := LOOKAHEAD_SEND & tile.ex.op = SEND;
    ex_takes := LOOKAHEAD_RECV & tile.ex.op = RECV;
  end;
  switch w.op
  case SEND:
    return !tile.tx_full & !ex_sends;
  case RECV, PEEK:
    return tile.rx_full & !ex_takes;
  else
    return true;
  end;
end;

-- The thread that stalls in this cycle is marked waiting only at its end,
-- so it is no candidate in its own stall cycle.
function thread_ready(t: thread_t; stall: boolean): boolean;
begin
  if stall & t = tile.running then
    return false;
  end;
  if tile.waiting[t] then
    if LEVEL_READY then
      return need_met(tile.wait_op[t]);
    else
      return tile.wake[t];
    end;
  end;
  return true;
end;

startstate
begin
  undefine tile;
  tile.last := THREADS - 1;
  for t: thread_t do
    tile.waiting[t] := false;
    tile.wake[t] := false;
  end;
  empty(tile.f1);
  empty(tile.f2);
  empty(tile.f3);
  empty(tile.rd);
  empty(tile.ex);
  tile.tx_full := false;
  tile.tx_valid := false;
  tile.rx_full := false;
  tile.rx_credit := false;
  tile.send_seq := 0;
  tile.recv_seq := 0;

  undefine peer;
  peer.rx_full := false;
  peer.take := false;
  peer.credit := false;
  peer.tx_full := false;
  peer.send := false;
  peer.tx_valid := false;
  peer.expect := 0;
  peer.seq := 0;
end;

-- One rule is one clock cycle. next_op is the word that a fetch brings into
-- RD (replayed words keep their own), interlock holds the word in RD for a
-- multiplier, load-use or mem_hold bubble, take and give are the peer's
-- choices.
ruleset next_op: op_t; interlock: boolean; take: boolean; give: boolean do
rule "cycle"
  true
==>
var
  next: tile_t;
  next_peer: peer_t;
  stall: boolean;
  hold: boolean;
  found: boolean;
  pick: thread_t;
  t: thread_t;
begin
  next := tile;
  next_peer := peer;

  -- RD
  stall := false;
  if tile.rd.valid then
    stall := !rd_allows(tile.rd);
  end;

  -- EX
  next.tx_valid := false;
  undefine next.tx_data;
  next.rx_credit := false;
  if tile.ex.valid then
    switch tile.ex.op
    case SEND:
      next.tx_full := true;
      next.tx_valid := true;
      next.tx_data := tile.send_seq;
      next.send_seq := (tile.send_seq + 1) % SEQ;
    case RECV:
      if !tile.rx_full then
        error "RECV took a word from an empty receive register";
      end;
      if tile.rx_data != tile.recv_seq then
        error "RECV got a word lost, duplicated or out of order";
      end;
      next.recv_seq := (tile.recv_seq + 1) % SEQ;
      next.rx_full := false;
      undefine next.rx_data;
      next.rx_credit := true;
    case PEEK:
      if !tile.rx_full then
        error "RECV with keep read an empty receive register";
      end;
      if tile.rx_data != tile.recv_seq then
        error "RECV with keep got a word lost, duplicated or out of order";
      end;
    else
    end;
  end;

  -- credit and word from the peer
  if peer.credit then
    if !tile.tx_full then
      error "credit arrived while tx_full is 0";
    end;
    if tile.ex.valid & tile.ex.op = SEND then
      error "credit arrived on the edge of a SEND";
    end;
    next.tx_full := false;
  end;
  if peer.tx_valid then
    if tile.rx_full then
      error "overrun: word arrived while rx_full is 1";
    end;
    next.rx_full := true;
    next.rx_data := peer.tx_data;
  end;

  -- Wake on a change, the fault variant. The stalling thread is not yet
  -- waiting, so a change on its stall edge is missed.
  if !LEVEL_READY then
    for u: thread_t do
      if tile.waiting[u] then
        if tile.wait_op[u] = SEND & peer.credit then
          next.wake[u] := true;
        end;
        if tile.wait_op[u] != SEND & peer.tx_valid then
          next.wake[u] := true;
        end;
      end;
    end;
  end;

  -- stall: mark waiting, keep the word for replay
  if stall then
    next.waiting[tile.rd.thread] := true;
    next.wait_op[tile.rd.thread] := tile.rd.op;
  end;

  -- pipeline advance, flushing the stalled thread's younger words. A stall
  -- on a register takes precedence over an interlock hold.
  hold := interlock & tile.rd.valid & !stall;
  if tile.rd.valid & !stall & !hold then
    next.ex := tile.rd;
  else
    empty(next.ex);
  end;
  if !hold then
    if tile.f3.valid & !(stall & tile.f3.thread = tile.rd.thread) then
      next.rd := tile.f3;
      if isundefined(tile.f3.op) then
        next.rd.op := next_op;
      end;
    else
      empty(next.rd);
    end;
    if tile.f2.valid & !(stall & tile.f2.thread = tile.rd.thread) then
      next.f3 := tile.f2;
    else
      empty(next.f3);
    end;
    if tile.f1.valid & !(stall & tile.f1.thread = tile.rd.thread) then
      next.f2 := tile.f1;
    else
      empty(next.f2);
    end;

    -- TS
    empty(next.f1);
    if !isundefined(tile.running) & !stall then
      next.f1.valid := true;
      next.f1.thread := tile.running;
    else
      found := false;
      for k := 1 to THREADS do
        t := (tile.last + k) % THREADS;
        if !found & thread_ready(t, stall) then
          found := true;
          pick := t;
        end;
      end;
      if found then
        next.running := pick;
        next.last := pick;
        next.f1.valid := true;
        next.f1.thread := pick;
        if tile.waiting[pick] then
          next.f1.op := tile.wait_op[pick];
          next.waiting[pick] := false;
          undefine next.wait_op[pick];
          next.wake[pick] := false;
        end;
      else
        undefine next.running;
        for u: thread_t do
          if tile.waiting[u] & need_met(tile.wait_op[u]) then
            error "lost wake-up: TS idle while a waiting thread's register is ready";
          end;
        end;
      end;
    end;
  end;

  -- peer receive side
  if peer.take then
    if !peer.rx_full then
      error "peer took a word from an empty register";
    end;
    if peer.rx_data != peer.expect then
      error "peer got a word lost, duplicated or out of order";
    end;
    next_peer.expect := (peer.expect + 1) % SEQ;
    next_peer.rx_full := false;
    undefine next_peer.rx_data;
  end;
  if tile.tx_valid then
    if peer.rx_full then
      error "overrun at the peer: word arrived while its rx_full is 1";
    end;
    next_peer.rx_full := true;
    next_peer.rx_data := tile.tx_data;
  end;
  next_peer.credit := peer.take;
  next_peer.take := take & peer.rx_full & !peer.take;

  -- peer send side
  next_peer.tx_valid := false;
  undefine next_peer.tx_data;
  if peer.send then
    next_peer.tx_full := true;
    next_peer.tx_valid := true;
    next_peer.tx_data := peer.seq;
    next_peer.seq := (peer.seq + 1) % SEQ;
  end;
  if tile.rx_credit then
    if !peer.tx_full then
      error "credit arrived at the peer while its tx_full is 0";
    end;
    if peer.send then
      error "credit arrived at the peer on the edge of its SEND";
    end;
    next_peer.tx_full := false;
  end;
  next_peer.send := give & !peer.tx_full & !peer.send;

  tile := next;
  peer := next_peer;
end;
end;

-- One credit per direction: while tx_full is 1 the word or its credit is in
-- exactly one place.
invariant "one word or credit in flight, tile to peer"
  tile.tx_full = (tile.tx_valid | peer.rx_full | peer.credit)
  & !(tile.tx_valid & peer.rx_full)
  & !(peer.rx_full & peer.credit)
  & !(tile.tx_valid & peer.credit);

invariant "one word or credit in flight, peer to tile"
  peer.tx_full = (peer.tx_valid | tile.rx_full | tile.rx_credit)
  & !(peer.tx_valid & tile.rx_full)
  & !(tile.rx_full & tile.rx_credit)
  & !(peer.tx_valid & tile.rx_credit);

ruleset t: thread_t do
  liveness "a waiting thread runs again" !tile.waiting[t];
end;

-- cases the checks must reach
cover "SEND held behind a SEND in EX"
  tile.rd.valid & tile.rd.op = SEND & tile.ex.valid & tile.ex.op = SEND & !tile.tx_full;
cover "RECV held behind a RECV in EX"
  tile.rd.valid & tile.rd.op != SEND & tile.rd.op != ALU
  & tile.ex.valid & tile.ex.op = RECV & tile.rx_full;
cover "RECV passes a RECV with keep in EX"
  tile.rd.valid & tile.rd.op = RECV & tile.ex.valid & tile.ex.op = PEEK;
cover "SEND stalls on the edge of its credit"
  tile.rd.valid & tile.rd.op = SEND & tile.tx_full & peer.credit;
cover "RECV stalls on the edge of its word"
  tile.rd.valid & tile.rd.op = RECV & !tile.rx_full & peer.tx_valid;
cover "both threads wait on the transmit register"
  tile.waiting[0] & tile.waiting[1] & tile.wait_op[0] = SEND & tile.wait_op[1] = SEND;
cover "both threads wait on the receive register"
  tile.waiting[0] & tile.waiting[1] & tile.wait_op[0] != SEND & tile.wait_op[1] != SEND;
cover "replayed SEND fetched while tx_full is 1"
  tile.f1.valid & !isundefined(tile.f1.op) & tile.f1.op = SEND & tile.tx_full;
cover "replayed RECV fetched while rx_full is 0"
  tile.f1.valid & !isundefined(tile.f1.op) & tile.f1.op = RECV & !tile.rx_full;
cover "TS idle with both threads waiting"
  isundefined(tile.running) & tile.waiting[0] & tile.waiting[1];
