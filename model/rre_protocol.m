-- Read response engine, message-level model

-- Sizes and budgets
const
  NCTX: 2;
  NPSN: 4;
  NREAD: 4;
  CELLS: 3;
  CPLQ_SIZE: 2;
  PL_LIMIT_RESET: 2;
  CPL_LIMIT: 1;
  DMA_BUFFER: 2;
  BEATS: 4;
  SOFTWARE_OPS: 3;
  BAD_BEATS: 1;
  STRAY_RETURNS: 1;

-- Variant under check
-- 0 the design
-- 1 no completion-queue room check
-- 2 disable sets no abort flag
-- 3 fresh beat dropped while an abort is pending
-- 4 enable checked only before the push edge
-- 5 fresh beat not held until empty, drain PSN not loaded
-- 6 enable keeps in_read
-- 7 enable keeps err
-- 8 enable keeps a held beat
const
  VARIANT: 0;

type
  ctx_t: scalarset(NCTX);
  psn_t: 0..NPSN-1;
  rid_t: 0..NREAD-1;
  idx_t: 0..1;
  status_t: enum { OK, ERRORED, ABORTED };

  -- Beat on the ingress port (g_ fields are ghosts)
  beat_t: record
    valid: boolean;
    ctx: ctx_t;
    psn: psn_t;
    last: boolean;
    enabled_at_entry: boolean;
    g_bad: boolean;
    g_rid: rid_t;
    g_idx: idx_t;
  end;

  -- Cell descriptor in a chain
  cell_t: record
    psn_low: 0..1;
    last: boolean;
    err: boolean;
    g_psn: psn_t;
    g_rid: rid_t;
    g_idx: idx_t;
  end;

  chain_t: record
    length: 0..CELLS;
    cell: array [0..CELLS-1] of cell_t;
  end;

  completion_t: record
    ctx: ctx_t;
    psn: psn_t;
    total: 0..CELLS;
    status: status_t;
  end;

  -- Ingress and drain side of one context
  context_t: record
    enabled: boolean;
    fresh: boolean;
    last_psn: psn_t;
    in_read: boolean;
    err: boolean;
    abort: boolean;
    abort_cpl_pending: boolean;
    read_psn: psn_t;
    read_total: 0..CELLS;
  end;

  -- Transport side of one context
  transport_t: record
    busy: boolean;
    fresh: boolean;
    psn: psn_t;
    rid: rid_t;
    next_idx: idx_t;
    lossy: array [rid_t] of boolean;
  end;

  -- Receiver (DMA write engine) view of one context
  ended_t: record
    rid: rid_t;
    count: 1..CELLS;
    last_psn: psn_t;
  end;

  receiver_t: record
    open: boolean;
    rid: rid_t;
    next_idx: idx_t;
    count: 0..CELLS;
    last_psn: psn_t;
    ended_length: 0..CELLS;
    ended: array [0..CELLS-1] of ended_t;
  end;

var
  context: array [ctx_t] of context_t;
  chain: array [ctx_t] of chain_t;
  hold: beat_t;
  cplq_length: 0..CPLQ_SIZE;
  cplq: array [0..CPLQ_SIZE-1] of completion_t;
  pl_limit: 1..2;
  pl_outstanding: 0..DMA_BUFFER;
  cpl_outstanding: 0..DMA_BUFFER;
  transport: array [ctx_t] of transport_t;
  receiver: array [ctx_t] of receiver_t;
  beats_left: 0..BEATS;
  software_left: 0..SOFTWARE_OPS;
  bad_left: 0..BAD_BEATS;
  stray_left: 0..STRAY_RETURNS;

function cells_used(): 0..NCTX*CELLS;
var n: 0..NCTX*CELLS;
begin
  n := 0;
  for c: ctx_t do
    n := n + chain[c].length;
  end;
  return n;
end;

-- Fresh beat must wait (the design's fresh-context stall)
function fresh_wait(c: ctx_t): boolean;
begin
  if VARIANT = 3 then
    return chain[c].length > 0;
  elsif VARIANT = 5 then
    return context[c].abort | context[c].abort_cpl_pending;
  else
    return context[c].abort | context[c].abort_cpl_pending | chain[c].length > 0;
  endif;
end;

function enable_ok(): boolean;
begin
  if VARIANT = 4 then
    return hold.enabled_at_entry;
  else
    return context[hold.ctx].enabled;
  endif;
end;

-- Beat is dropped at the push edge
function push_drops(): boolean;
var c: ctx_t;
begin
  c := hold.ctx;
  if !enable_ok() then
    return true;
  elsif context[c].fresh then
    return VARIANT = 3 & context[c].abort;
  elsif context[c].abort then
    return true;
  elsif context[c].in_read then
    return hold.psn != context[c].last_psn & hold.psn != (context[c].last_psn + 1) % NPSN;
  else
    return hold.psn != (context[c].last_psn + 1) % NPSN;
  endif;
end;

procedure append_cell(c: ctx_t; err: boolean);
var n: 0..CELLS;
begin
  assert cells_used() < CELLS "push with no free cell";
  n := chain[c].length;
  chain[c].cell[n].psn_low := hold.psn % 2;
  chain[c].cell[n].last := hold.last;
  chain[c].cell[n].err := err;
  chain[c].cell[n].g_psn := hold.psn;
  chain[c].cell[n].g_rid := hold.g_rid;
  chain[c].cell[n].g_idx := hold.g_idx;
  chain[c].length := n + 1;
end;

procedure enqueue_completion(c: ctx_t; psn: psn_t; total: 0..CELLS; status: status_t);
begin
  assert cplq_length < CPLQ_SIZE "completion queue overflow";
  cplq[cplq_length].ctx := c;
  cplq[cplq_length].psn := psn;
  cplq[cplq_length].total := total;
  cplq[cplq_length].status := status;
  cplq_length := cplq_length + 1;
end;

-- Check a payload beat at the receiver
procedure receive_payload(c: ctx_t; cell: cell_t);
var n: 0..CELLS;
begin
  if !receiver[c].open then
    assert cell.g_idx = 0 "read starts after its first beat";
    receiver[c].open := true;
    receiver[c].rid := cell.g_rid;
    receiver[c].count := 0;
  else
    assert cell.g_rid = receiver[c].rid "payload of two reads under one completion";
    assert cell.g_idx = receiver[c].next_idx "payload out of order";
  endif;
  receiver[c].count := receiver[c].count + 1;
  receiver[c].last_psn := cell.g_psn;
  receiver[c].next_idx := 1;
  if cell.last then
    n := receiver[c].ended_length;
    receiver[c].ended[n].rid := receiver[c].rid;
    receiver[c].ended[n].count := receiver[c].count;
    receiver[c].ended[n].last_psn := receiver[c].last_psn;
    receiver[c].ended_length := n + 1;
    receiver[c].open := false;
    undefine receiver[c].rid;
    undefine receiver[c].next_idx;
    undefine receiver[c].count;
    undefine receiver[c].last_psn;
  endif;
end;

-- Check a completion beat at the receiver
procedure receive_completion(e: completion_t);
var c: ctx_t;
var r: ended_t;
begin
  c := e.ctx;
  if e.status = ABORTED then
    assert receiver[c].ended_length = 0 "aborted completion ahead of an ended read's completion";
    assert receiver[c].open "aborted completion with no read open";
    assert e.psn = receiver[c].last_psn "aborted completion PSN wrong";
    assert e.total = receiver[c].count "aborted completion byte total wrong";
    receiver[c].open := false;
    undefine receiver[c].rid;
    undefine receiver[c].next_idx;
    undefine receiver[c].count;
    undefine receiver[c].last_psn;
  else
    assert receiver[c].ended_length > 0 "completion with no ended read";
    r := receiver[c].ended[0];
    for i: 0..CELLS-2 do
      receiver[c].ended[i] := receiver[c].ended[i+1];
    end;
    undefine receiver[c].ended[CELLS-1];
    receiver[c].ended_length := receiver[c].ended_length - 1;
    assert e.psn = r.last_psn "completion PSN is not its read's last PSN";
    assert e.total = r.count "completion byte total wrong";
    if e.status = OK then
      assert !transport[c].lossy[r.rid] "ok completion for a read with a dropped beat";
    else
      assert transport[c].lossy[r.rid] "errored completion for a read with no drop";
    endif;
  endif;
end;

startstate
begin
  for c: ctx_t do
    undefine context[c];
    context[c].enabled := true;
    context[c].fresh := true;
    context[c].in_read := false;
    context[c].err := false;
    context[c].abort := false;
    context[c].abort_cpl_pending := false;
    context[c].last_psn := 0;
    context[c].read_psn := 0;
    context[c].read_total := 0;
    undefine chain[c];
    chain[c].length := 0;
    undefine transport[c];
    transport[c].busy := false;
    transport[c].fresh := true;
    transport[c].rid := 0;
    for r: rid_t do
      transport[c].lossy[r] := false;
    end;
    undefine receiver[c];
    receiver[c].open := false;
    receiver[c].ended_length := 0;
  end;
  undefine hold;
  hold.valid := false;
  undefine cplq;
  cplq_length := 0;
  pl_limit := PL_LIMIT_RESET;
  pl_outstanding := 0;
  cpl_outstanding := 0;
  beats_left := BEATS;
  software_left := SOFTWARE_OPS;
  bad_left := BAD_BEATS;
  stray_left := STRAY_RETURNS;
end;

-- Transport: first beat of a read
ruleset c: ctx_t; p: psn_t; last: boolean do
  rule "transport first beat"
    !hold.valid & beats_left > 0 & !transport[c].busy & context[c].enabled
    & (transport[c].fresh | p = (transport[c].psn + 1) % NPSN)
  ==>
  begin
    beats_left := beats_left - 1;
    transport[c].fresh := false;
    transport[c].psn := p;
    transport[c].rid := (transport[c].rid + 1) % NREAD;
    transport[c].lossy[transport[c].rid] := false;
    transport[c].busy := !last;
    transport[c].next_idx := 1;
    hold.valid := true;
    hold.ctx := c;
    hold.psn := p;
    hold.last := last;
    hold.enabled_at_entry := context[c].enabled;
    hold.g_bad := false;
    hold.g_rid := transport[c].rid;
    hold.g_idx := 0;
    if !transport[c].busy then
      undefine transport[c].next_idx;
    endif;
  end;
end;

-- Transport: last beat, same packet or the next
ruleset c: ctx_t; next_packet: boolean do
  rule "transport last beat"
    !hold.valid & beats_left > 0 & transport[c].busy
  ==>
  begin
    beats_left := beats_left - 1;
    if next_packet then
      transport[c].psn := (transport[c].psn + 1) % NPSN;
    endif;
    transport[c].busy := false;
    undefine transport[c].next_idx;
    hold.valid := true;
    hold.ctx := c;
    hold.psn := transport[c].psn;
    hold.last := true;
    hold.enabled_at_entry := context[c].enabled;
    hold.g_bad := false;
    hold.g_rid := transport[c].rid;
    hold.g_idx := 1;
  end;
end;

-- Transport: stray beat with a PSN two ahead inside a read
ruleset c: ctx_t do
  rule "transport bad beat"
    !hold.valid & bad_left > 0 & transport[c].busy
  ==>
  begin
    bad_left := bad_left - 1;
    transport[c].lossy[transport[c].rid] := true;
    hold.valid := true;
    hold.ctx := c;
    hold.psn := (transport[c].psn + 2) % NPSN;
    hold.last := false;
    hold.enabled_at_entry := context[c].enabled;
    hold.g_bad := true;
    hold.g_rid := transport[c].rid;
    hold.g_idx := 0;
  end;
end;

-- Push edge: drop or append the held beat
rule "push"
  hold.valid
  & (push_drops()
     | (!(context[hold.ctx].fresh & fresh_wait(hold.ctx)) & cells_used() < CELLS))
==>
var c: ctx_t;
begin
  c := hold.ctx;
  if push_drops() then
    if enable_ok() & !context[c].abort & !context[c].fresh then
      context[c].err := true;
    endif;
  else
    assert !hold.g_bad "beat with a bad PSN accepted";
    if context[c].fresh then
      context[c].fresh := false;
      if VARIANT != 5 then
        context[c].read_psn := hold.psn;
      endif;
    endif;
    context[c].last_psn := hold.psn;
    context[c].in_read := !hold.last;
    append_cell(c, context[c].err);
    if hold.last then
      context[c].err := false;
    endif;
  endif;
  undefine hold;
  hold.valid := false;
end;

-- Register writes: context enable and disable
ruleset c: ctx_t do
  rule "disable"
    software_left > 0 & context[c].enabled
  ==>
  begin
    software_left := software_left - 1;
    context[c].enabled := false;
    if context[c].in_read & VARIANT != 2 then
      context[c].abort := true;
    endif;
  end;

  rule "enable"
    software_left > 0 & !context[c].enabled
  ==>
  begin
    software_left := software_left - 1;
    context[c].enabled := true;
    context[c].fresh := true;
    if VARIANT != 6 then
      context[c].in_read := false;
    endif;
    if VARIANT != 7 then
      context[c].err := false;
    endif;
    -- Drop a beat that entered before the enable
    if VARIANT != 8 & hold.valid & hold.ctx = c then
      undefine hold;
      hold.valid := false;
    endif;
    -- Software restarts the queue pair, so the transport abandons its read
    transport[c].busy := false;
    transport[c].fresh := true;
    undefine transport[c].next_idx;
  end;
end;

-- Register write: payload credit limit
ruleset limit: 1..2 do
  rule "write payload credit limit"
    software_left > 0 & pl_limit != limit
  ==>
  begin
    software_left := software_left - 1;
    pl_limit := limit;
  end;
end;

-- Drain: send the head cell of a chain
ruleset c: ctx_t do
  rule "drain payload"
    chain[c].length > 0 & pl_outstanding < pl_limit
    & (VARIANT = 1 | !chain[c].cell[0].last | cplq_length < CPLQ_SIZE)
  ==>
  var cell: cell_t;
  begin
    cell := chain[c].cell[0];
    for i: 0..CELLS-2 do
      chain[c].cell[i] := chain[c].cell[i+1];
    end;
    undefine chain[c].cell[CELLS-1];
    chain[c].length := chain[c].length - 1;
    -- Rebuild the full PSN from the descriptor's low bit
    if cell.psn_low != context[c].read_psn % 2 then
      context[c].read_psn := (context[c].read_psn + 1) % NPSN;
    endif;
    context[c].read_total := context[c].read_total + 1;
    pl_outstanding := pl_outstanding + 1;
    receive_payload(c, cell);
    if cell.last then
      if cell.err then
        enqueue_completion(c, context[c].read_psn, context[c].read_total, ERRORED);
      else
        enqueue_completion(c, context[c].read_psn, context[c].read_total, OK);
      endif;
      context[c].read_total := 0;
    endif;
  end;

  rule "drain abort completion"
    context[c].abort & chain[c].length = 0 & cplq_length < CPLQ_SIZE
  ==>
  begin
    enqueue_completion(c, context[c].read_psn, context[c].read_total, ABORTED);
    context[c].read_total := 0;
    context[c].abort := false;
    context[c].abort_cpl_pending := true;
  end;
end;

-- Egress: send the oldest completion
rule "send completion"
  cplq_length > 0 & cpl_outstanding < CPL_LIMIT
==>
var e: completion_t;
begin
  e := cplq[0];
  for i: 0..CPLQ_SIZE-2 do
    cplq[i] := cplq[i+1];
  end;
  undefine cplq[CPLQ_SIZE-1];
  cplq_length := cplq_length - 1;
  cpl_outstanding := cpl_outstanding + 1;
  if e.status = ABORTED then
    context[e.ctx].abort_cpl_pending := false;
  endif;
  receive_completion(e);
end;

-- DMA engine: credit returns
rule "return payload credit"
  pl_outstanding > 0
==>
begin
  pl_outstanding := pl_outstanding - 1;
end;

rule "return completion credit"
  cpl_outstanding > 0
==>
begin
  cpl_outstanding := cpl_outstanding - 1;
end;

rule "stray payload credit"
  pl_outstanding = 0 & stray_left > 0
==>
begin
  stray_left := stray_left - 1;
end;

-- Quiescent state: every open read must still be able to end
rule "quiescent"
  !hold.valid & cells_used() = 0 & cplq_length = 0
  & pl_outstanding = 0 & cpl_outstanding = 0
  & forall c: ctx_t do !context[c].abort end
==>
begin
  for c: ctx_t do
    assert receiver[c].ended_length = 0 "ended read left without a completion";
    assert !receiver[c].open | (context[c].enabled & context[c].in_read)
      "read left open with no completion to come";
  end;
end;

invariant "credits within limit"
  pl_outstanding <= DMA_BUFFER & cpl_outstanding <= CPL_LIMIT;
