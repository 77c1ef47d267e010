-- Read response engine, cycle model of the context pipeline

-- Sizes
const
  NCTX: 2;
  NBANK: 2;
  CELLS_PER_BANK: 2;
  NCELL: 4;
  CPLQ_SIZE: 2;
  PL_LIMIT: 2;
  CPL_LIMIT: 1;
  WBUF_SIZE: 2;
  BEATS: 3;

-- Variant under check
-- 0 the design
-- 1 push decides on the count before the pop
-- 2 no link write buffer
-- 3 link write buffer without forwarding
const
  VARIANT: 0;

type
  ctx_t: scalarset(NCTX);
  bank_t: 0..NBANK-1;
  cell_t: 0..NCELL-1;
  count_t: 0..NCELL;

  beat_t: record
    ctx: ctx_t;
    last: boolean;
  end;

  link_t: record
    next: cell_t;
    last: boolean;
  end;

  pending_write_t: record
    cell: cell_t;
    value: link_t;
  end;

  wbuf_t: record
    length: 0..WBUF_SIZE;
    entry: array [0..WBUF_SIZE-1] of pending_write_t;
  end;

  freelist_t: record
    length: 0..CELLS_PER_BANK;
    item: array [0..CELLS_PER_BANK-1] of cell_t;
  end;

  -- Ghost content of a cell-store word
  data_t: record
    written: boolean;
    ctx: ctx_t;
    last: boolean;
  end;

  owner_t: record
    free: boolean;
    ctx: ctx_t;
  end;

  -- Context table entry (order and ended are ghosts)
  context_t: record
    count: count_t;
    head: cell_t;
    head_last: boolean;
    tail: cell_t;
    busy: boolean;
    order_length: count_t;
    order: array [0..NCELL-1] of cell_t;
    ended: count_t;
  end;

  -- Grant register and walk state
  walk_t: record
    active: boolean;
    ctx: ctx_t;
    cell: cell_t;
    last: boolean;
    remaining: count_t;
    took: boolean;
    more: boolean;
  end;

  -- L, A and C stage registers
  slot_t: record
    valid: boolean;
    completion: boolean;
    ctx: ctx_t;
    cell: cell_t;
    last: boolean;
    data: data_t;
  end;

  write_t: record
    valid: boolean;
    cell: cell_t;
    ctx: ctx_t;
    last: boolean;
  end;

var
  not_ready: boolean;
  i1_valid: boolean;
  i1: beat_t;
  write: write_t;
  context: array [ctx_t] of context_t;
  link: array [cell_t] of link_t;
  wbuf: array [bank_t] of wbuf_t;
  freelist: array [bank_t] of freelist_t;
  grant: walk_t;
  walk: walk_t;
  l_slot: slot_t;
  a_slot: slot_t;
  c_slot: slot_t;
  cplq_length: 0..CPLQ_SIZE;
  cplq: array [0..CPLQ_SIZE-1] of ctx_t;
  pl_outstanding: 0..PL_LIMIT;
  cpl_outstanding: 0..CPL_LIMIT;
  pl_return: boolean;
  cpl_return: boolean;
  dma_pl: 0..PL_LIMIT;
  dma_cpl: 0..CPL_LIMIT;
  mem: array [cell_t] of data_t;
  owner: array [cell_t] of owner_t;
  beats_left: 0..BEATS;

function bank_of(x: cell_t): bank_t;
begin
  return x / CELLS_PER_BANK;
end;

function word_of(x: cell_t): 0..CELLS_PER_BANK;
begin
  return (x % CELLS_PER_BANK) / 2;
end;

function can_take(w: walk_t): boolean;
begin
  return w.remaining > 0 & pl_outstanding < PL_LIMIT & (!w.last | cplq_length < CPLQ_SIZE);
end;

-- Grant register is free after this edge
function grant_free_after(): boolean;
begin
  return !grant.active | !walk.active | !can_take(walk);
end;

function eligible(g: ctx_t): boolean;
begin
  return context[g].count > 0 & !context[g].busy
    & pl_outstanding < PL_LIMIT & cplq_length < CPLQ_SIZE;
end;

function any_eligible(): boolean;
begin
  return exists g: ctx_t do eligible(g) end;
end;

function bank_allowed(b: bank_t): boolean;
begin
  return freelist[b].length > 0
    & !(l_slot.valid & !l_slot.completion & bank_of(l_slot.cell) = b);
end;

function cells_held(): 0..2*NCELL;
var n: 0..2*NCELL;
begin
  n := 0;
  for b: bank_t do
    n := n + freelist[b].length;
  end;
  for g: ctx_t do
    n := n + context[g].count;
  end;
  return n;
end;

-- Undefine the fields of an idle walk
procedure clear_walk(var w: walk_t);
begin
  undefine w;
  w.active := false;
end;

procedure clear_slot(var s: slot_t);
begin
  undefine s;
  s.valid := false;
end;

startstate
begin
  not_ready := false;
  i1_valid := false;
  undefine i1;
  undefine write;
  write.valid := false;
  for c: ctx_t do
    undefine context[c];
    context[c].count := 0;
    context[c].busy := false;
    context[c].order_length := 0;
    context[c].ended := 0;
  end;
  undefine link;
  for b: bank_t do
    undefine wbuf[b];
    wbuf[b].length := 0;
    freelist[b].length := CELLS_PER_BANK;
    for i: 0..CELLS_PER_BANK-1 do
      freelist[b].item[i] := b * CELLS_PER_BANK + i;
    end;
  end;
  clear_walk(grant);
  clear_walk(walk);
  clear_slot(l_slot);
  clear_slot(a_slot);
  clear_slot(c_slot);
  cplq_length := 0;
  undefine cplq;
  pl_outstanding := 0;
  cpl_outstanding := 0;
  pl_return := false;
  cpl_return := false;
  dma_pl := 0;
  dma_cpl := 0;
  beats_left := BEATS;
  for x: cell_t do
    undefine mem[x];
    mem[x].written := false;
    undefine owner[x];
    owner[x].free := true;
  end;
end;

-- One rising edge of clk_core with the port inputs of that cycle
procedure edge(beat: 0..2; beat_ctx: ctx_t; write_bank: bank_t; grant_ctx: ctx_t;
               return_pl: boolean; return_cpl: boolean);
var
  old_l: slot_t;
  old_a: slot_t;
  old_c: slot_t;
  old_write: write_t;
  new_l: slot_t;
  new_c: slot_t;
  new_write: write_t;
  do_grant: boolean;
  new_grant: walk_t;
  took: boolean;
  read_cell: cell_t;
  read_value: link_t;
  walk_ctx: ctx_t;
  forwarded: boolean;
  wreq_valid: boolean;
  wreq: pending_write_t;
  c: ctx_t;
  b: bank_t;
  x: cell_t;
  r: count_t;
  pop: 0..1;
  stall: boolean;
  n: count_t;
  direct_valid: boolean;
  direct: pending_write_t;
begin
  -- Save stage registers before the edge
  old_l := l_slot;
  old_a := a_slot;
  old_c := c_slot;
  old_write := write;
  clear_slot(new_l);
  undefine new_write;
  new_write.valid := false;
  wreq_valid := false;
  undefine wreq;
  took := false;

  -- Choose the next grant from the state before the edge
  do_grant := grant_free_after() & any_eligible();
  if do_grant then
    new_grant.active := true;
    new_grant.ctx := grant_ctx;
    new_grant.cell := context[grant_ctx].head;
    new_grant.last := context[grant_ctx].head_last;
    new_grant.remaining := context[grant_ctx].count;
    new_grant.took := false;
    undefine new_grant.more;
  endif;

  -- End the walk that cannot take a cell
  if walk.active & !can_take(walk) then
    if walk.took & walk.more then
      assert !isundefined(walk.cell) "head written back from a link entry never written";
      context[walk.ctx].head := walk.cell;
      context[walk.ctx].head_last := walk.last;
    endif;
    context[walk.ctx].busy := false;
    clear_walk(walk);
  endif;

  -- Start the granted walk
  if !walk.active & grant.active then
    walk := grant;
    clear_walk(grant);
    if !can_take(walk) then
      context[walk.ctx].busy := false;
      clear_walk(walk);
    endif;
  endif;

  -- L: read the link entry of the walk's cell
  if walk.active then
    took := true;
    walk_ctx := walk.ctx;
    read_cell := walk.cell;
    b := bank_of(read_cell);
    forwarded := false;
    undefine read_value;
    if VARIANT != 3 then
      for i: 0..WBUF_SIZE-1 do
        if i < wbuf[b].length then
          if wbuf[b].entry[i].cell = read_cell then
            read_value := wbuf[b].entry[i].value;
            forwarded := true;
          endif;
        endif;
      end;
    endif;
    if !forwarded & !isundefined(link[read_cell].next) then
      read_value := link[read_cell];
    endif;
    new_l.valid := true;
    new_l.completion := false;
    new_l.ctx := walk_ctx;
    new_l.cell := read_cell;
    new_l.last := walk.last;
    if walk.last then
      assert cplq_length < CPLQ_SIZE "completion queue overflow";
      cplq[cplq_length] := walk_ctx;
      cplq_length := cplq_length + 1;
    endif;
    walk.more := context[walk_ctx].count >= 2;
    walk.remaining := walk.remaining - 1;
    walk.took := true;
    context[walk_ctx].count := context[walk_ctx].count - 1;
    pl_outstanding := pl_outstanding + 1;
    if isundefined(read_value.next) then
      undefine walk.cell;
      undefine walk.last;
    else
      walk.cell := read_value.next;
      walk.last := read_value.last;
    endif;
    if walk.remaining > 0 then
      assert !isundefined(walk.cell) "walk follows a link entry never written";
    endif;
  endif;

  -- Give a slot with no cell to a completion
  if !took & cplq_length > 0 & cpl_outstanding < CPL_LIMIT then
    new_l.valid := true;
    new_l.completion := true;
    new_l.ctx := cplq[0];
    for i: 0..CPLQ_SIZE-2 do
      if i + 1 < cplq_length then
        cplq[i] := cplq[i+1];
      else
        undefine cplq[i];
      endif;
    end;
    undefine cplq[CPLQ_SIZE-1];
    cplq_length := cplq_length - 1;
    cpl_outstanding := cpl_outstanding + 1;
  endif;

  -- I1: push the beat into its context
  if i1_valid then
    c := i1.ctx;
    pop := 0;
    if took then
      if walk_ctx = c then
        pop := 1;
      endif;
    endif;
    -- R = count - pop; the count already holds the pop
    r := context[c].count;
    if VARIANT = 1 then
      r := context[c].count + pop;
    endif;
    stall := !bank_allowed(0) & !bank_allowed(1);
    if r >= 1 & VARIANT != 2 then
      if wbuf[bank_of(context[c].tail)].length = WBUF_SIZE then
        stall := true;
      endif;
    endif;
    if !stall then
      b := write_bank;
      if !bank_allowed(b) then
        b := 1 - b;
      endif;
      x := freelist[b].item[0];
      for i: 0..CELLS_PER_BANK-2 do
        if i + 1 < freelist[b].length then
          freelist[b].item[i] := freelist[b].item[i+1];
        else
          undefine freelist[b].item[i];
        endif;
      end;
      undefine freelist[b].item[CELLS_PER_BANK-1];
      freelist[b].length := freelist[b].length - 1;
      assert owner[x].free "cell allocated while owned";
      owner[x].free := false;
      owner[x].ctx := c;
      n := context[c].order_length;
      context[c].order[n] := x;
      context[c].order_length := n + 1;
      if r = 0 then
        context[c].head := x;
        context[c].head_last := i1.last;
      else
        wreq_valid := true;
        wreq.cell := context[c].tail;
        wreq.value.next := x;
        wreq.value.last := i1.last;
      endif;
      context[c].tail := x;
      context[c].count := context[c].count + 1;
      new_write.valid := true;
      new_write.cell := x;
      new_write.ctx := c;
      new_write.last := i1.last;
      i1_valid := false;
      undefine i1;
    endif;
  endif;

  -- Link RAM writes, the write buffer and its drain
  if wreq_valid & took then
    assert wreq.cell != read_cell "link entry read on the edge it is written";
  endif;
  for bb: bank_t do
    direct_valid := false;
    undefine direct;
    if wreq_valid then
      if bank_of(wreq.cell) = bb then
        if took & VARIANT != 2 then
          if bank_of(read_cell) = bb & word_of(read_cell) = word_of(wreq.cell) then
            assert wbuf[bb].length < WBUF_SIZE "link write buffer overflow";
            wbuf[bb].entry[wbuf[bb].length] := wreq;
            wbuf[bb].length := wbuf[bb].length + 1;
          else
            direct_valid := true;
            direct := wreq;
          endif;
        else
          direct_valid := true;
          direct := wreq;
        endif;
      endif;
    endif;
    if !direct_valid & wbuf[bb].length > 0 then
      if !took then
        direct_valid := true;
      elsif bank_of(read_cell) != bb | word_of(read_cell) != word_of(wbuf[bb].entry[0].cell) then
        direct_valid := true;
      endif;
      if direct_valid then
        direct := wbuf[bb].entry[0];
        for i: 0..WBUF_SIZE-2 do
          wbuf[bb].entry[i] := wbuf[bb].entry[i+1];
        end;
        undefine wbuf[bb].entry[WBUF_SIZE-1];
        wbuf[bb].length := wbuf[bb].length - 1;
      endif;
    endif;
    if direct_valid then
      if took then
        assert !(bank_of(read_cell) = bb & word_of(read_cell) = word_of(direct.cell))
          "link word read and written on one edge";
      endif;
      link[direct.cell] := direct.value;
    endif;
  end;

  -- C: read the cell store; W: write the cell popped last edge
  clear_slot(new_c);
  if old_a.valid then
    new_c := old_a;
    if !old_a.completion then
      new_c.data := mem[old_a.cell];
    endif;
  endif;
  if old_write.valid then
    if old_a.valid & !old_a.completion then
      assert bank_of(old_a.cell) != bank_of(old_write.cell) "cell bank written and read on one edge";
    endif;
    mem[old_write.cell].written := true;
    mem[old_write.cell].ctx := old_write.ctx;
    mem[old_write.cell].last := old_write.last;
  endif;

  -- E: check the beat and free its cell
  if old_c.valid then
    c := old_c.ctx;
    if old_c.completion then
      assert context[c].ended > 0 "completion before its read's last payload";
      context[c].ended := context[c].ended - 1;
      dma_cpl := dma_cpl + 1;
    else
      x := old_c.cell;
      assert old_c.data.written "cell read before it was written";
      assert old_c.data.ctx = c "cell holds another context's data";
      assert old_c.data.last = old_c.last "descriptor does not match its cell";
      assert context[c].order_length > 0 "cell sent that was never accepted";
      assert context[c].order[0] = x "cell out of acceptance order";
      for i: 0..NCELL-2 do
        if i + 1 < context[c].order_length then
          context[c].order[i] := context[c].order[i+1];
        else
          undefine context[c].order[i];
        endif;
      end;
      undefine context[c].order[NCELL-1];
      context[c].order_length := context[c].order_length - 1;
      assert !owner[x].free & owner[x].ctx = c "cell freed by a context that does not own it";
      undefine owner[x];
      owner[x].free := true;
      mem[x].written := false;
      b := bank_of(x);
      freelist[b].item[freelist[b].length] := x;
      freelist[b].length := freelist[b].length + 1;
      dma_pl := dma_pl + 1;
      if old_c.last then
        context[c].ended := context[c].ended + 1;
      endif;
    endif;
  endif;

  -- Advance the drain stages
  l_slot := new_l;
  a_slot := old_l;
  c_slot := new_c;
  write := new_write;

  -- Credit input registers and counters
  if pl_return then
    pl_outstanding := pl_outstanding - 1;
  endif;
  if cpl_return then
    cpl_outstanding := cpl_outstanding - 1;
  endif;
  pl_return := return_pl;
  cpl_return := return_cpl;
  if return_pl then
    dma_pl := dma_pl - 1;
  endif;
  if return_cpl then
    dma_cpl := dma_cpl - 1;
  endif;

  -- G: load the grant register
  if do_grant then
    grant := new_grant;
    context[grant_ctx].busy := true;
  endif;

  -- Load I1 with the new beat; a beat that finds I1 still full is not offered
  if beat != 0 then
    beats_left := beats_left - 1;
    if i1_valid then
      not_ready := true;
    endif;
    i1_valid := true;
    i1.ctx := beat_ctx;
    i1.last := beat = 2;
  endif;
end;

function grant_ok(g: ctx_t): boolean;
begin
  return !grant_free_after() | !any_eligible() | eligible(g);
end;

function grant_possible(): boolean;
begin
  return grant_free_after() & any_eligible();
end;

function bank_ok(b: bank_t): boolean;
begin
  return b = 0 | (i1_valid & bank_allowed(0) & bank_allowed(1));
end;

ruleset grant_ctx: ctx_t; write_bank: bank_t; return_pl: boolean; return_cpl: boolean do
  rule "edge, no beat"
    grant_ok(grant_ctx) & bank_ok(write_bank)
    & (!return_pl | dma_pl > 0) & (!return_cpl | dma_cpl > 0)
  ==>
  begin
    edge(0, grant_ctx, write_bank, grant_ctx, return_pl, return_cpl);
  end;
end;

ruleset beat: 1..2; beat_ctx: ctx_t; grant_ctx: ctx_t; write_bank: bank_t;
        return_pl: boolean; return_cpl: boolean do
  rule "edge, beat"
    beats_left > 0
    & (grant_possible() ? eligible(grant_ctx) : grant_ctx = beat_ctx)
    & bank_ok(write_bank)
    & (!return_pl | dma_pl > 0) & (!return_cpl | dma_cpl > 0)
  ==>
  begin
    edge(beat, beat_ctx, write_bank, grant_ctx, return_pl, return_cpl);
  end;
end;

-- Ingress ready is combinational: I1 takes a beat on the edge it pushes
assume "beat offered only when ready" !not_ready;

-- Every cell is free, in a chain or in flight, once
invariant "cell lost or duplicated"
  cells_held()
  + (l_slot.valid & !l_slot.completion ? 1 : 0)
  + (a_slot.valid & !a_slot.completion ? 1 : 0)
  + (c_slot.valid & !c_slot.completion ? 1 : 0)
  = NCELL;

-- Deadlock: the block can always drain
liveness "drained"
  !i1_valid & !walk.active & !grant.active
  & !l_slot.valid & !a_slot.valid & !c_slot.valid & cplq_length = 0
  & wbuf[0].length = 0 & wbuf[1].length = 0
  & forall g: ctx_t do context[g].count = 0 end;
