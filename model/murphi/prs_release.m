-- prs_release.m: message-level model of ordering, release and credits in Omuran-PRS.
--
-- Covers: packets of two ports entering in order through one ingress entry; headers,
-- configuration writes and reads; dispatch with a tag and a thread credit; two partitions
-- with two threads, NSLOT egress slots, one response register and a configuration queue of
-- depth 2 each; writes broadcast with a queue credit from every partition; reads with a
-- credit from their partition and a tag; per-port arrival order in prs_reorder; release of a
-- done port head against an egress FIFO credit (FIFO depth 2); vec_ready that may stay 0
-- for any time (the take rule need not fire).
--
-- Checks: each tag is in exactly one place; each credit count matches what it counts; each
-- release finds exactly one vector or response of its tag, of its port, oldest of the port;
-- a read returns the last write accepted before it; no state is stuck; from every state the
-- pool can drain (liveness).
--
-- Leaves out (smaller than the design, or checked elsewhere):
-- - 2 partitions of 8, 2 threads of 4, NSLOT slots of 4 (1; 2 in a variant), queue depth 2
--   of 4, NTAG tags of 64 (3; 4 in a variant with CFG false; 4 tags with configuration
--   packets give 11 million states and take longer than five minutes), FIFO depth 2 of 10,
--   2 ports of 16.
-- - The return path: a released vector enters the FIFO at once (the chain keeps release
--   order and is covered by the FIFO credit).
-- - Cycle timing: each rule is one message, taken atomically. Credits return at once. The
--   release and its match in the partition are one step; the tag is freed there. That the
--   release reaches the partition before a reissue of its tag can is checked cycle by cycle
--   in prs_slot_pipeline.m, with the move-to-slot race.
-- - Landing entries (freed by the thread's own progress, independent of release) and the
--   4-cycle beat spacing. Bank arbitration: a queue head is served at some time.
-- - Partition choice and release choice are free among the eligible ones (a superset of
--   most-free-threads with round-robin, and of the release round-robin). Any free tag may
--   be taken (a superset of lowest first).
-- - One table entry per partition; writes alternate its value. No-operation packets.

const
  -- configuration packets on (false: headers only)
  CFG   : true;
  NTHR  : 2;
  NSLOT : 1;
  NQ    : 2;
  NTAG  : 3;
  NFIFO : 2;

type
  Port   : scalarset(2);
  Part   : scalarset(2);
  Tag    : scalarset(NTAG);
  ThrIdx : scalarset(NTHR);
  SlotIdx: scalarset(NSLOT);
  QIdx   : 0..NQ-1;
  Seq    : 0..NTAG;
  Cnt    : 0..NTAG+1;

  -- ingress entry
  IKind  : enum { I_HDR, I_WR, I_RD };
  Ingress: record
    valid : boolean;
    kind  : IKind;
    port  : Port;
    id    : Seq;
    part  : Part;
  end;

  -- thread context
  TState : enum { T_IDLE, T_PARSE, T_FIN };
  Thread : record
    st    : TState;
    tag   : Tag;
    port  : Port;
    id    : Seq;
  end;

  -- egress slot
  Slot   : record
    valid : boolean;
    tag   : Tag;
    port  : Port;
    id    : Seq;
  end;

  -- response register
  Resp   : record
    valid : boolean;
    tag   : Tag;
    port  : Port;
    id    : Seq;
    data  : boolean;
    exp   : boolean;
  end;

  -- configuration queue entry
  QOp    : enum { Q_WR, Q_RD };
  QEntry : record
    op    : QOp;
    data  : boolean;
    tag   : Tag;
    port  : Port;
    id    : Seq;
    exp   : boolean;
  end;

  Engine : record
    thr   : array [ThrIdx] of Thread;
    slot  : array [SlotIdx] of Slot;
    rsp   : Resp;
    q     : array [QIdx] of QEntry;
    qn    : 0..NQ;
    entry : boolean;
  end;

  -- per-port list of tags in arrival order
  PList  : record
    n     : 0..NTAG;
    tag   : array [0..NTAG-1] of Tag;
  end;

var
  ing    : Ingress;
  eng    : array [Part] of Engine;
  -- top: credit counts
  thrc   : array [Part] of 0..NTHR;
  qc     : array [Part] of 0..NQ;
  -- prs_reorder
  free   : array [Tag] of boolean;
  tpart  : array [Tag] of Part;
  tport  : array [Tag] of Port;
  done   : array [Tag] of boolean;
  plist  : array [Port] of PList;
  -- egress: FIFO credits, FIFO with the return path
  cred   : 0..NFIFO;
  fifo   : 0..NFIFO+1;
  -- ghost: unreleased accepted packets per port, last accepted write value
  pend   : array [Port] of Cnt;
  wv     : boolean;

-- ghost: the oldest packet of port p has left; every younger one moves up by one
procedure shift_ids(p : Port);
begin
  if ing.valid & ing.kind != I_WR & ing.port = p then
    ing.id := ing.id - 1;
  end;
  for e : Part do
    for i : ThrIdx do
      if eng[e].thr[i].st != T_IDLE & eng[e].thr[i].port = p then
        eng[e].thr[i].id := eng[e].thr[i].id - 1;
      end;
    end;
    for s : SlotIdx do
      if eng[e].slot[s].valid & eng[e].slot[s].port = p then
        eng[e].slot[s].id := eng[e].slot[s].id - 1;
      end;
    end;
    if eng[e].rsp.valid & eng[e].rsp.port = p then
      eng[e].rsp.id := eng[e].rsp.id - 1;
    end;
    for k : QIdx do
      if k < eng[e].qn & eng[e].q[k].op = Q_RD & eng[e].q[k].port = p then
        eng[e].q[k].id := eng[e].q[k].id - 1;
      end;
    end;
  end;
  pend[p] := pend[p] - 1;
end;

procedure clear_ing();
begin
  ing.valid := false;
  undefine ing.kind;
  undefine ing.port;
  undefine ing.id;
  undefine ing.part;
end;

procedure alloc(t : Tag; e : Part; p : Port);
begin
  assert free[t] "alloc: tag not free";
  free[t] := false;
  tpart[t] := e;
  tport[t] := p;
  done[t] := false;
  plist[p].tag[plist[p].n] := t;
  plist[p].n := plist[p].n + 1;
end;

procedure free_tag(t : Tag);
begin
  free[t] := true;
  undefine tpart[t];
  undefine tport[t];
  undefine done[t];
end;

procedure pop_head(p : Port);
begin
  for k := 0 to NTAG-2 do
    if k + 1 < plist[p].n then
      plist[p].tag[k] := plist[p].tag[k+1];
    else
      undefine plist[p].tag[k];
    end;
  end;
  undefine plist[p].tag[NTAG-1];
  plist[p].n := plist[p].n - 1;
end;

procedure q_pop(e : Part);
begin
  for k := 0 to NQ-2 do
    if k + 1 < eng[e].qn then
      eng[e].q[k] := eng[e].q[k+1];
    else
      undefine eng[e].q[k];
    end;
  end;
  undefine eng[e].q[NQ-1];
  eng[e].qn := eng[e].qn - 1;
end;

function idle_threads(e : Part) : 0..NTHR;
var n : 0..NTHR;
begin
  n := 0;
  for i : ThrIdx do
    if eng[e].thr[i].st = T_IDLE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- places that hold tag t: cfg queue, threads, slots, response register
function holders(t : Tag) : 0..10;
var n : 0..10;
begin
  n := 0;
  for e : Part do
    for i : ThrIdx do
      if eng[e].thr[i].st != T_IDLE & eng[e].thr[i].tag = t then n := n + 1; end;
    end;
    for s : SlotIdx do
      if eng[e].slot[s].valid & eng[e].slot[s].tag = t then n := n + 1; end;
    end;
    if eng[e].rsp.valid & eng[e].rsp.tag = t then n := n + 1; end;
    for k : QIdx do
      if k < eng[e].qn & eng[e].q[k].op = Q_RD & eng[e].q[k].tag = t then n := n + 1; end;
    end;
  end;
  return n;
end;

function in_list(t : Tag) : 0..2;
var n : 0..2;
begin
  n := 0;
  for p : Port do
    for k := 0 to NTAG-1 do
      if k < plist[p].n then
        if plist[p].tag[k] = t then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

function any_free() : boolean;
begin
  return exists t : Tag do free[t] endexists;
end;

------------------------------------------------------------------------------------------
-- header link, prs_dispatch and prs_cfg
-- A packet that can go on at once is accepted and sent in one step; one that cannot waits
-- in the ingress entry. Nothing but the ingress entry takes tags, threads or queue entries,
-- so a packet that can go stays able to go, and this loses no behaviour.

procedure accept(k : IKind; p : Port);
begin
  ing.valid := true;
  ing.kind := k;
  ing.port := p;
  ing.id := pend[p];
  pend[p] := pend[p] + 1;
end;

function hdr_can_go() : boolean;
begin
  return any_free() & exists e : Part do thrc[e] > 0 endexists;
end;

function wr_can_go() : boolean;
begin
  return forall e : Part do qc[e] > 0 endforall;
end;

function rd_can_go(e : Part) : boolean;
begin
  return any_free() & qc[e] > 0;
end;

-- header to partition e with tag t, into its first idle thread
procedure send_header(e : Part; t : Tag);
var i : ThrIdx;
    found : boolean;
begin
  found := false;
  for j : ThrIdx do
    if !found & eng[e].thr[j].st = T_IDLE then
      i := j;
      found := true;
    end;
  end;
  assert found "header sent to a partition with no idle thread";
  alloc(t, e, ing.port);
  eng[e].thr[i].st := T_PARSE;
  eng[e].thr[i].tag := t;
  eng[e].thr[i].port := ing.port;
  eng[e].thr[i].id := ing.id;
  thrc[e] := thrc[e] - 1;
  clear_ing();
end;

-- write to every queue
procedure send_write();
begin
  wv := !wv;
  for e : Part do
    assert eng[e].qn < NQ "write sent to a full queue";
    eng[e].q[eng[e].qn].op := Q_WR;
    eng[e].q[eng[e].qn].data := wv;
    eng[e].qn := eng[e].qn + 1;
    qc[e] := qc[e] - 1;
  end;
  clear_ing();
end;

-- read to the queue of its partition, with tag t
procedure send_read(t : Tag);
var e : Part;
begin
  e := ing.part;
  assert eng[e].qn < NQ "read sent to a full queue";
  alloc(t, e, ing.port);
  eng[e].q[eng[e].qn].op := Q_RD;
  eng[e].q[eng[e].qn].tag := t;
  eng[e].q[eng[e].qn].port := ing.port;
  eng[e].q[eng[e].qn].id := ing.id;
  eng[e].q[eng[e].qn].exp := wv;
  eng[e].qn := eng[e].qn + 1;
  qc[e] := qc[e] - 1;
  clear_ing();
end;

ruleset p : Port do
  rule "accept header, wait"
    !ing.valid & !hdr_can_go()
  ==>
  begin
    accept(I_HDR, p);
  end;
end;

ruleset p : Port; e : Part; t : Tag do
  rule "accept header, send"
    !ing.valid & thrc[e] > 0 & free[t]
  ==>
  begin
    accept(I_HDR, p);
    send_header(e, t);
  end;
end;

ruleset e : Part; t : Tag do
  rule "send header"
    ing.valid & ing.kind = I_HDR & thrc[e] > 0 & free[t]
  ==>
  begin
    send_header(e, t);
  end;
end;

rule "accept write, wait"
  CFG & !ing.valid & !wr_can_go()
==>
begin
  ing.valid := true;
  ing.kind := I_WR;
end;

rule "accept write, send"
  CFG & !ing.valid & wr_can_go()
==>
begin
  ing.valid := true;
  ing.kind := I_WR;
  send_write();
end;

rule "send write"
  ing.valid & ing.kind = I_WR & wr_can_go()
==>
begin
  send_write();
end;

ruleset p : Port; e : Part do
  rule "accept read, wait"
    CFG & !ing.valid & !rd_can_go(e)
  ==>
  begin
    accept(I_RD, p);
    ing.part := e;
  end;
end;

ruleset p : Port; e : Part; t : Tag do
  rule "accept read, send"
    CFG & !ing.valid & qc[e] > 0 & free[t]
  ==>
  begin
    accept(I_RD, p);
    ing.part := e;
    send_read(t);
  end;
end;

ruleset t : Tag do
  rule "send read"
    ing.valid & ing.kind = I_RD & qc[ing.part] > 0 & free[t]
  ==>
  begin
    send_read(t);
  end;
end;

------------------------------------------------------------------------------------------
-- prs_engine

ruleset e : Part; i : ThrIdx do
  -- parse ends: cmp_vec report, whether or not a slot is free (DR-1)
  rule "parse end"
    eng[e].thr[i].st = T_PARSE
  ==>
  var t : Tag;
  begin
    t := eng[e].thr[i].tag;
    assert !free[t] & !done[t] & tpart[t] = e "cmp_vec of an unexpected tag";
    eng[e].thr[i].st := T_FIN;
    done[t] := true;
  end;

  -- finished vector moves to a free slot; the thread returns its credit
  ruleset s : SlotIdx do
    rule "move to slot"
      eng[e].thr[i].st = T_FIN & !eng[e].slot[s].valid
    ==>
    begin
      eng[e].slot[s].valid := true;
      eng[e].slot[s].tag := eng[e].thr[i].tag;
      eng[e].slot[s].port := eng[e].thr[i].port;
      eng[e].slot[s].id := eng[e].thr[i].id;
      eng[e].thr[i].st := T_IDLE;
      undefine eng[e].thr[i].tag;
      undefine eng[e].thr[i].port;
      undefine eng[e].thr[i].id;
      thrc[e] := thrc[e] + 1;
    end;
  end;
end;

ruleset e : Part do
  -- queue head served (bank grant at some time); a read only into a free response register
  rule "serve write"
    eng[e].qn > 0 & eng[e].q[0].op = Q_WR
  ==>
  begin
    eng[e].entry := eng[e].q[0].data;
    q_pop(e);
    qc[e] := qc[e] + 1;
  end;

  rule "serve read"
    eng[e].qn > 0 & eng[e].q[0].op = Q_RD & !eng[e].rsp.valid
  ==>
  var t : Tag;
  begin
    t := eng[e].q[0].tag;
    assert !free[t] & !done[t] & tpart[t] = e "cmp_rsp of an unexpected tag";
    eng[e].rsp.valid := true;
    eng[e].rsp.tag := t;
    eng[e].rsp.port := eng[e].q[0].port;
    eng[e].rsp.id := eng[e].q[0].id;
    eng[e].rsp.exp := eng[e].q[0].exp;
    eng[e].rsp.data := eng[e].entry;
    done[t] := true;
    q_pop(e);
    qc[e] := qc[e] + 1;
  end;
end;

------------------------------------------------------------------------------------------
-- prs_reorder: release the done head of a port against a FIFO credit; the partition drives
-- the vector or response of the tag from a slot, a finished thread or the response register

ruleset p : Port do
  rule "release"
    plist[p].n > 0 & done[plist[p].tag[0]] & cred > 0
  ==>
  var t : Tag;
      e : Part;
      n : 0..10;
  begin
    t := plist[p].tag[0];
    e := tpart[t];
    assert tport[t] = p "port list holds a tag of another port";
    n := 0;
    for s : SlotIdx do
      if eng[e].slot[s].valid & eng[e].slot[s].tag = t then
        n := n + 1;
        assert eng[e].slot[s].port = p & eng[e].slot[s].id = 0 "slot: wrong packet or order";
        eng[e].slot[s].valid := false;
        undefine eng[e].slot[s].tag;
        undefine eng[e].slot[s].port;
        undefine eng[e].slot[s].id;
      end;
    end;
    for i : ThrIdx do
      if eng[e].thr[i].st = T_FIN & eng[e].thr[i].tag = t then
        n := n + 1;
        assert eng[e].thr[i].port = p & eng[e].thr[i].id = 0 "thread: wrong packet or order";
        eng[e].thr[i].st := T_IDLE;
        undefine eng[e].thr[i].tag;
        undefine eng[e].thr[i].port;
        undefine eng[e].thr[i].id;
        thrc[e] := thrc[e] + 1;
      end;
    end;
    if eng[e].rsp.valid & eng[e].rsp.tag = t then
      n := n + 1;
      assert eng[e].rsp.port = p & eng[e].rsp.id = 0 "response: wrong packet or order";
      assert eng[e].rsp.data = eng[e].rsp.exp "read does not return the last write before it";
      eng[e].rsp.valid := false;
      undefine eng[e].rsp.tag;
      undefine eng[e].rsp.port;
      undefine eng[e].rsp.id;
      undefine eng[e].rsp.data;
      undefine eng[e].rsp.exp;
    end;
    assert n = 1 "release matches no vector or more than one";
    pop_head(p);
    free_tag(t);
    shift_ids(p);
    cred := cred - 1;
    fifo := fifo + 1;
    assert fifo <= NFIFO "egress FIFO overflow";
  end;
end;

------------------------------------------------------------------------------------------
-- vector link

rule "vector taken"
  fifo > 0
==>
begin
  fifo := fifo - 1;
  cred := cred + 1;
end;

------------------------------------------------------------------------------------------

startstate "reset"
begin
  clear_ing();
  for e : Part do
    for i : ThrIdx do
      eng[e].thr[i].st := T_IDLE;
      undefine eng[e].thr[i].tag;
      undefine eng[e].thr[i].port;
      undefine eng[e].thr[i].id;
    end;
    for s : SlotIdx do
      eng[e].slot[s].valid := false;
      undefine eng[e].slot[s].tag;
      undefine eng[e].slot[s].port;
      undefine eng[e].slot[s].id;
    end;
    eng[e].rsp.valid := false;
    undefine eng[e].rsp.tag;
    undefine eng[e].rsp.port;
    undefine eng[e].rsp.id;
    undefine eng[e].rsp.data;
    undefine eng[e].rsp.exp;
    undefine eng[e].q;
    eng[e].qn := 0;
    eng[e].entry := false;
    thrc[e] := NTHR;
    qc[e] := NQ;
  end;
  for t : Tag do
    free[t] := true;
    undefine tpart[t];
    undefine tport[t];
    undefine done[t];
  end;
  for p : Port do
    plist[p].n := 0;
    undefine plist[p].tag;
    pend[p] := 0;
  end;
  cred := NFIFO;
  fifo := 0;
  wv := false;
end;

------------------------------------------------------------------------------------------
-- ownership: a free tag is held nowhere and listed nowhere; a taken tag is in one place
-- and in its port's list once

invariant "tag ownership"
  forall t : Tag do
    free[t] ? (holders(t) = 0 & in_list(t) = 0)
            : (holders(t) = 1 & in_list(t) = 1)
  endforall;

invariant "thread credits"
  forall e : Part do thrc[e] = idle_threads(e) endforall;

invariant "queue credits"
  forall e : Part do qc[e] = NQ - eng[e].qn endforall;

invariant "FIFO credits"
  cred + fifo = NFIFO;

invariant "done only when reported"
  forall t : Tag do
    !free[t] -> (done[t] =
      exists e : Part do
        (exists i : ThrIdx do eng[e].thr[i].st = T_FIN & eng[e].thr[i].tag = t endexists)
        | (exists s : SlotIdx do eng[e].slot[s].valid & eng[e].slot[s].tag = t endexists)
        | (eng[e].rsp.valid & eng[e].rsp.tag = t)
      endexists)
  endforall;

liveness "pool drains"
  !ing.valid & cred = NFIFO & forall t : Tag do free[t] endforall
  & forall e : Part do eng[e].qn = 0 endforall;
