-- prs_slot_pipeline.m: cycle model of the release pipeline from the thread's end of parse
-- to the egress FIFO, for one partition and the top's prs_reorder and prs_dispatch.
--
-- Each rule is one clock cycle: every register is loaded from the values before the edge.
-- The rule parameters are the inputs of the cycle: a header offered or not and its port,
-- which thread ends its parse (S2 of one thread per cycle), which finished thread moves when
-- more than one can, which port releases when more than one can, and vec_ready.
--
-- Covers, with the latencies of the plan (edges from the cmp_ register at E):
--   thread: end decided in S2, cmp_ register at E, S3 at E+1, X2 at E+2 (vector final),
--           move to a free slot from the next cycle on, one move per cycle;
--   prs_reorder: completion register at E+1 (done written from it, and bypassed into the
--           release decision of the same cycle), release register at E+2 with one release
--           per cycle against a FIFO credit, tag freed at that edge;
--           tables per tag (port, done, next) and per port (head valid, head, tail);
--   spine rel_ register at E+3, partition rel_ register at E+4, match against the slots
--           and the finished threads, rv_ register at E+5, egress FIFO one edge later;
--   cr_thread: a register counting the threads freed in a cycle (by a move and by a
--           release from a thread), added to the top's count one edge later;
--   dispatch: lowest free tag, only with a free thread in the top's count.
--
-- Leaves out: a second partition (a release only touches its own partition), the response
-- register and the configuration queue (checked at message level in prs_release.m), landing
-- entries and beat spacing, the return chain registers (the credit covers them; the chain
-- has one latency for all columns), the extra rel_ register of columns 2 and 3 (a later
-- match only widens the window of the move race checked here). The header path from the
-- dispatch register to the thread is cut to one edge and a parse may end in the cycle after
-- binding: both are shorter than the plan, so a reissued tag reaches the partition earlier
-- than it can in the design. Sizes: 2 threads of 4, NSLOT slots of 4, 4 tags of 64, FIFO
-- depth 2 of 10, 2 ports of 16.

const
  NTHR  : 2;
  NSLOT : 1;
  NTAG  : 4;
  NFIFO : 2;
  NPORT : 2;

type
  ThrIdx : 0..NTHR-1;
  ThrSel : 0..NTHR;
  SlotIdx: 0..NSLOT-1;
  Tag    : 0..NTAG-1;
  Port   : 0..NPORT-1;
  PortSel: 0..NPORT;
  HdrSel : 0..NPORT;
  Seq    : 0..NTAG-1;

  -- valid and tag register
  TagReg : record
    valid : boolean;
    tag   : Tag;
  end;

  -- thread: parsing, S3 and X2 after the end, finished
  TState : enum { T_IDLE, T_PARSE, T_S3, T_X2, T_FIN };
  Thread : record
    st    : TState;
    tag   : Tag;
    rel   : boolean;   -- ghost: released by prs_reorder, the match is on its way
  end;

  Slot   : record
    valid : boolean;
    tag   : Tag;
    rel   : boolean;   -- ghost
  end;

  State  : record
    -- prs_dispatch
    dsp    : TagReg;
    thrc   : 0..NTHR;
    -- prs_reorder
    free   : array [Tag] of boolean;
    tport  : array [Tag] of Port;
    done   : array [Tag] of boolean;
    next   : array [Tag] of Tag;
    tid    : array [Tag] of Seq;        -- ghost: place in its port's arrival order
    hv     : array [Port] of boolean;
    head   : array [Port] of Tag;
    tail   : array [Port] of Tag;
    cmp    : TagReg;                    -- completion register
    rel    : TagReg;                    -- release register
    cred   : 0..NFIFO;
    -- spine
    relc   : TagReg;                    -- column rel_ register
    -- prs_engine
    thr    : array [ThrIdx] of Thread;
    slot   : array [SlotIdx] of Slot;
    cmpo   : TagReg;                    -- cmp_vec output register
    relp   : TagReg;                    -- rel_ input register
    rv     : boolean;                   -- rv_ register valid
    crt    : 0..2;                      -- cr_thread register
    -- prs_egress
    fifo   : 0..NFIFO+1;
  end;

var
  S : State;

procedure clear_reg(var r : TagReg);
begin
  r.valid := false;
  undefine r.tag;
end;

procedure load_reg(var r : TagReg; t : Tag);
begin
  r.valid := true;
  r.tag := t;
end;

procedure clear_thr(var h : Thread);
begin
  h.st := T_IDLE;
  undefine h.tag;
  undefine h.rel;
end;

procedure clear_slot(var s : Slot);
begin
  s.valid := false;
  undefine s.tag;
  undefine s.rel;
end;

-- head of port p is done, or completes in this cycle (completion register bypass)
function head_done(p : Port) : boolean;
begin
  return S.hv[p] & (S.done[S.head[p]] | (S.cmp.valid & S.cmp.tag = S.head[p]));
end;

function can_release(p : Port) : boolean;
begin
  return head_done(p) & S.cred > 0;
end;

function any_release() : boolean;
begin
  return exists p : Port do can_release(p) endexists;
end;

-- a thread whose tag is in the rel_ register is released from the thread in this cycle
-- and does not move (decision D3)
function can_move(i : ThrIdx) : boolean;
begin
  return S.thr[i].st = T_FIN & exists s : SlotIdx do !S.slot[s].valid endexists
         & !(S.relp.valid & S.relp.tag = S.thr[i].tag);
end;

function any_move() : boolean;
begin
  return exists i : ThrIdx do can_move(i) endexists;
end;

function busy_threads() : 0..NTHR;
var n : 0..NTHR;
begin
  n := 0;
  for i : ThrIdx do
    if S.thr[i].st != T_IDLE then n := n + 1; end;
  end;
  return n;
end;

function ntags(p : Port) : 0..NTAG;
var n : 0..NTAG;
begin
  n := 0;
  for t : Tag do
    if !S.free[t] then
      if S.tport[t] = p then n := n + 1; end;
    end;
  end;
  return n;
end;

-- places in the partition and dispatch that hold tag t; isrel: count released copies
function held(t : Tag; isrel : boolean) : 0..NTHR+NSLOT+1;
var n : 0..NTHR+NSLOT+1;
begin
  n := 0;
  if !isrel & S.dsp.valid then
    if S.dsp.tag = t then n := n + 1; end;
  end;
  for i : ThrIdx do
    if S.thr[i].st != T_IDLE then
      if S.thr[i].tag = t & S.thr[i].rel = isrel then n := n + 1; end;
    end;
  end;
  for s : SlotIdx do
    if S.slot[s].valid then
      if S.slot[s].tag = t & S.slot[s].rel = isrel then n := n + 1; end;
    end;
  end;
  return n;
end;

function in_rel_path(t : Tag) : 0..3;
var n : 0..3;
begin
  n := 0;
  if S.rel.valid then if S.rel.tag = t then n := n + 1; end; end;
  if S.relc.valid then if S.relc.tag = t then n := n + 1; end; end;
  if S.relp.valid then if S.relp.tag = t then n := n + 1; end; end;
  return n;
end;

-- the list of port p runs from head to tail through the taken tags of p, in arrival order
function list_ok(p : Port) : boolean;
var t : Tag;
    k : 0..NTAG;
    stop : boolean;
begin
  if !S.hv[p] then
    return ntags(p) = 0;
  end;
  t := S.head[p];
  k := 0;
  stop := false;
  while !stop do
    if S.free[t] then return false; end;
    if S.tport[t] != p | S.tid[t] != k then return false; end;
    k := k + 1;
    if t = S.tail[p] then
      stop := true;
    else
      if k = NTAG then return false; end;
      if isundefined(S.next[t]) then return false; end;
      t := S.next[t];
    end;
  end;
  return k = ntags(p);
end;

------------------------------------------------------------------------------------------
-- one clock cycle

ruleset h : HdrSel; e : ThrSel; m : ThrSel; r : PortSel; vr : boolean do
  rule "cycle"
    -- e: thread that ends its parse (NTHR: none)
    (e = NTHR | S.thr[e].st = T_PARSE)
    -- m: the move of this cycle; one must move when one can
    & (m = NTHR ? !any_move() : can_move(m))
    -- r: the release of this cycle; one must go when one can
    & (r = NPORT ? !any_release() : can_release(r))
  ==>
  var N : State;
      t : Tag;
      p : Port;
      n : 0..NTHR+NSLOT;
      freed : 0..2;
      j : ThrSel;
      s : 0..NSLOT;
      tk : boolean;
  begin
    N := S;
    freed := 0;

    -- prs_egress: rv_ into the FIFO; head taken with vec_ready
    if S.rv then
      N.fifo := N.fifo + 1;
    end;
    if vr & S.fifo > 0 then
      N.fifo := N.fifo - 1;
      N.cred := N.cred + 1;
    end;
    assert N.fifo <= NFIFO "egress FIFO overflow";

    -- partition: match of the registered release
    N.rv := false;
    if S.relp.valid then
      t := S.relp.tag;
      n := 0;
      for s2 : SlotIdx do
        if S.slot[s2].valid then
          if S.slot[s2].tag = t then
            n := n + 1;
            assert S.slot[s2].rel "release matches a slot of an unreleased packet";
            clear_slot(N.slot[s2]);
          end;
        end;
      end;
      for i : ThrIdx do
        if S.thr[i].st != T_IDLE then
          if S.thr[i].tag = t & S.thr[i].rel then
            assert S.thr[i].st = T_FIN "release reaches a vector that is not final";
          end;
          if S.thr[i].tag = t & S.thr[i].st = T_FIN then
            n := n + 1;
            assert S.thr[i].rel "release matches a thread of an unreleased packet";
            clear_thr(N.thr[i]);
            freed := freed + 1;
          end;
        end;
      end;
      assert n = 1 "release matches no vector or more than one";
      N.rv := true;
    end;

    -- partition: move of a finished vector to the first free slot
    if m != NTHR then
      s := NSLOT;
      for s2 : SlotIdx do
        if s = NSLOT & !S.slot[s2].valid then s := s2; end;
      end;
      N.slot[s].valid := true;
      N.slot[s].tag := S.thr[m].tag;
      N.slot[s].rel := S.thr[m].rel;
      clear_thr(N.thr[m]);
      freed := freed + 1;
    end;

    -- partition: threads after the end of parse; the end of this cycle
    for i : ThrIdx do
      if S.thr[i].st = T_S3 then N.thr[i].st := T_X2; end;
      if S.thr[i].st = T_X2 then N.thr[i].st := T_FIN; end;
    end;
    clear_reg(N.cmpo);
    if e != NTHR then
      N.thr[e].st := T_S3;
      load_reg(N.cmpo, S.thr[e].tag);
    end;

    -- partition: header of the dispatch register bound to the first idle thread
    if S.dsp.valid then
      j := NTHR;
      for i : ThrIdx do
        if j = NTHR & S.thr[i].st = T_IDLE then j := i; end;
      end;
      assert j != NTHR "header sent to a partition with no idle thread";
      N.thr[j].st := T_PARSE;
      N.thr[j].tag := S.dsp.tag;
      N.thr[j].rel := false;
    end;
    N.crt := freed;

    -- spine and partition rel_ registers
    N.relc := S.rel;
    N.relp := S.relc;

    -- prs_reorder: completion register writes done
    if S.cmp.valid then
      t := S.cmp.tag;
      assert !S.free[t] & !S.done[t] "completion of an unexpected tag";
      N.done[t] := true;
    end;
    N.cmp := S.cmpo;

    -- prs_reorder: release decision; the tag is freed at the release edge
    clear_reg(N.rel);
    if r != NPORT then
      p := r;
      t := S.head[p];
      assert S.tid[t] = 0 "release out of arrival order";
      load_reg(N.rel, t);
      N.cred := N.cred - 1;
      if S.head[p] = S.tail[p] then
        N.hv[p] := false;
        undefine N.head[p];
        undefine N.tail[p];
      else
        N.head[p] := S.next[t];
      end;
      N.free[t] := true;
      undefine N.tport[t];
      undefine N.done[t];
      undefine N.next[t];
      undefine N.tid[t];
      for u : Tag do
        if !N.free[u] then
          if N.tport[u] = p then N.tid[u] := N.tid[u] - 1; end;
        end;
      end;
      -- ghost: the copy in the partition is now a released one
      for i : ThrIdx do
        if N.thr[i].st != T_IDLE then
          if N.thr[i].tag = t & !N.thr[i].rel then N.thr[i].rel := true; end;
        end;
      end;
      for s2 : SlotIdx do
        if N.slot[s2].valid then
          if N.slot[s2].tag = t & !N.slot[s2].rel then N.slot[s2].rel := true; end;
        end;
      end;
    end;

    -- prs_dispatch: lowest free tag, with a free thread in the top's count
    clear_reg(N.dsp);
    N.thrc := S.thrc + S.crt;
    if h != NPORT & S.thrc > 0 & exists u : Tag do S.free[u] endexists then
      p := h;
      tk := false;
      for u : Tag do
        if !tk & S.free[u] then t := u; tk := true; end;
      end;
      load_reg(N.dsp, t);
      N.thrc := N.thrc - 1;
      N.free[t] := false;
      N.tport[t] := p;
      N.done[t] := false;
      undefine N.next[t];
      N.tid[t] := ntags(p) - (r = p ? 1 : 0);
      -- append to the port's list; a list whose last tag is released in this cycle is
      -- empty for the append (decision D2)
      if !S.hv[p] | (r = p & S.head[p] = S.tail[p]) then
        N.head[p] := t;
        N.hv[p] := true;
      else
        N.next[S.tail[p]] := t;
      end;
      N.tail[p] := t;
    end;

    S := N;
  end;
end;

------------------------------------------------------------------------------------------

startstate "reset"
begin
  clear_reg(S.dsp);
  S.thrc := NTHR;
  for t : Tag do
    S.free[t] := true;
    undefine S.tport[t];
    undefine S.done[t];
    undefine S.next[t];
    undefine S.tid[t];
  end;
  for p : Port do
    S.hv[p] := false;
    undefine S.head[p];
    undefine S.tail[p];
  end;
  clear_reg(S.cmp);
  clear_reg(S.rel);
  S.cred := NFIFO;
  clear_reg(S.relc);
  for i : ThrIdx do
    clear_thr(S.thr[i]);
  end;
  for s : SlotIdx do
    clear_slot(S.slot[s]);
  end;
  clear_reg(S.cmpo);
  clear_reg(S.relp);
  S.rv := false;
  S.crt := 0;
  S.fifo := 0;
end;

------------------------------------------------------------------------------------------

-- a taken tag is held once, unreleased; a released copy only while its release is on the
-- way to the partition
invariant "tag ownership"
  forall t : Tag do
    held(t, false) = (S.free[t] ? 0 : 1)
    & held(t, true) = in_rel_path(t)
  endforall;

invariant "port lists"
  forall p : Port do list_ok(p) endforall;

invariant "thread credits"
  S.thrc + S.crt + (S.dsp.valid ? 1 : 0) + busy_threads() = NTHR;

invariant "FIFO credits"
  S.cred + S.fifo + (S.rv ? 1 : 0) + (S.rel.valid ? 1 : 0) + (S.relc.valid ? 1 : 0)
  + (S.relp.valid ? 1 : 0) = NFIFO;

liveness "pool drains"
  S.thrc = NTHR & S.cred = NFIFO & forall t : Tag do S.free[t] endforall;
