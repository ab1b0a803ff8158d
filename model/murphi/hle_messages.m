-- Azulite-HLE message protocol

const
  BUCKETS: 2;
  NODES: 2;
  KEYS: 5;
  CONTEXTS: 2;
  REQUESTS: 3;
  STAMPS: 8;
  EPOCH: 1;

type
  Bucket: 0..BUCKETS-1;
  Node: 0..NODES-1;
  Key: 1..KEYS;
  Context: 0..CONTEXTS-1;
  Request: 0..REQUESTS-1;
  RequestCount: 0..REQUESTS;
  Stamp: 1..STAMPS;
  Epoch: 0..1;
  Depth: 0..NODES;
  NodeCount: 0..NODES;
  ContextCount: 0..CONTEXTS;

  Op: enum { LOOKUP, INSERT, DELETE, PROBE };
  Status: enum { ST_OK, ST_MISS, ST_EXISTS, ST_FULL };
  UpdateOp: enum { UP_WRITE, UP_SET_NEXT, UP_CLEAR, UP_PROMOTE };
  MsgKind: enum { BUCKET_READ, BUCKET_RESP, HANDOFF, NODE_READ, NODE_RESP,
                  UPDATE, ACK, ALLOC, ALLOC_RESP, FREE, FREE_ACK, COMPLETE };
  Shape: enum { T_EMPTY, T_CHAIN, T_FULL, T_LONG };
  SlotPhase: enum { S_BUCKET, S_CONTEXT, S_DONE, S_RELEASED };
  CtxState: enum { C_IDLE, C_WALK, C_ALLOC, C_WRITE_NODE, C_LINK, C_WRITE_BUCKET,
                   C_CLEAR, C_PROMOTE, C_UNLINK, C_FREE, C_COMPLETING };

  Entry: record
    valid: boolean;
    key: Key;
    nextValid: boolean;
    next: Node;
    xlat: Stamp;
    age: Epoch;
  end;

  Msg: record
    kind: MsgKind;
    slot: Request;
    op: Op;
    key: Key;
    xlat: Stamp;
    bucket: Bucket;
    refresh: boolean;
    node: Node;
    hit: boolean;
    entry: Entry;
    upOp: UpdateOp;
    toBucket: boolean;
    ok: boolean;
    status: Status;
    nodes: Depth;
    data: Stamp;
    age: Epoch;
  end;

  Slot: record
    phase: SlotPhase;
    op: Op;
    key: Key;
    bucket: Bucket;
    xlat: Stamp;
    status: Status;
    nodes: Depth;
    data: Stamp;
    age: Epoch;
  end;

  Ctx: record
    state: CtxState;
    slot: Request;
    op: Op;
    key: Key;
    xlat: Stamp;
    bucket: Bucket;
    bucketHit: boolean;
    bucketValid: boolean;
    headValid: boolean;
    head: Node;
    ptr: Node;
    predIsBucket: boolean;
    pred: Node;
    nodes: Depth;
    heldValid: boolean;
    held: Node;
  end;

  Bus: record
    busy: boolean;
    ctx: Context;
    msg: Msg;
    promoteRead: boolean;
    copy: Entry;
  end;

  AgeSet: array [Epoch] of boolean;
  Chain: array [Depth] of Key;

var

  -- implementation tables
  buckets: array [Bucket] of Entry;
  nodes: array [Node] of Entry;
  freeNode: array [Node] of boolean;

  -- request head and reorder slots
  headValid: boolean;
  headOp: Op;
  headKey: Key;
  issued: RequestCount;
  released: RequestCount;
  slots: array [Request] of Slot;

  -- channels
  bucketReq: array [Request] of Msg;
  bucketRsp: array [Request] of Msg;
  toCtx: array [Context] of Msg;
  fromCtx: array [Context] of Msg;
  complete: array [Context] of Msg;

  ctxs: array [Context] of Ctx;
  bus: Bus;

  -- sequential reference
  refValid: array [Bucket] of boolean;
  refKey: array [Bucket] of Key;
  refChain: array [Bucket] of Chain;
  refLen: array [Bucket] of Depth;
  refXlat: array [Key] of Stamp;
  refAge: array [Key] of AgeSet;

-- Hash and helpers

function HashOf(k: Key): Bucket;
begin
  if k <= 3 then return 0; else return 1; endif;
end;

function FreeCount(): NodeCount;
var n: NodeCount;
begin
  n := 0;
  for i: Node do if freeNode[i] then n := n + 1; endif; endfor;
  return n;
end;

function IdleContexts(): ContextCount;
var n: ContextCount;
begin
  n := 0;
  for c: Context do
    if ctxs[c].state = C_IDLE & isundefined(toCtx[c].kind) then n := n + 1; endif;
  endfor;
  return n;
end;

function InBucketPipe(): RequestCount;
var n: RequestCount;
begin
  n := 0;
  for i: Request do
    if i < issued & slots[i].phase = S_BUCKET then n := n + 1; endif;
  endfor;
  return n;
end;

function Active(i: Request): boolean;
begin
  return i < issued & (slots[i].phase = S_BUCKET | slots[i].phase = S_CONTEXT);
end;

function Updates(op: Op): boolean;
begin
  return op = INSERT | op = DELETE;
end;

-- Number of times node n is reached from bucket b.
function ReachCount(b: Bucket; n: Node): 0..NODES+1;
var p: Node; more: boolean; count: 0..NODES+1; steps: 0..NODES+1;
begin
  count := 0;
  steps := 0;
  more := buckets[b].nextValid;
  if more then p := buckets[b].next; endif;
  while more & steps <= NODES do
    steps := steps + 1;
    if p = n then count := count + 1; endif;
    if isundefined(nodes[p].nextValid) then
      more := false;
    else
      more := nodes[p].nextValid;
      if more then p := nodes[p].next; endif;
    endif;
  endwhile;
  return count;
end;

function Reachable(n: Node): boolean;
begin
  return exists b: Bucket do ReachCount(b, n) > 0 endexists;
end;

-- A context holds a node from its allocation, or from the hit that starts a
-- delete, until the free list takes it back or the link is acknowledged.
function Holds(c: Context; n: Node): boolean;
begin
  if !isundefined(toCtx[c].kind) & toCtx[c].kind = ALLOC_RESP then
    return toCtx[c].ok & toCtx[c].node = n;
  endif;
  if ctxs[c].state = C_FREE & isundefined(fromCtx[c].kind) then return false; endif;
  return ctxs[c].heldValid & ctxs[c].held = n;
end;

function Holders(n: Node): 0..CONTEXTS;
var count: 0..CONTEXTS;
begin
  count := 0;
  for c: Context do if Holds(c, n) then count := count + 1; endif; endfor;
  return count;
end;

function UpdateState(x: CtxState): boolean;
begin
  return x = C_WRITE_NODE | x = C_LINK | x = C_WRITE_BUCKET | x = C_CLEAR | x = C_PROMOTE | x = C_UNLINK;
end;

function Quiet(): boolean;
begin
  return forall i: Request do !Active(i) endforall;
end;

procedure Send(var ch: Msg; m: Msg);
begin
  -- channel holds one message
  assert isundefined(ch.kind) "channel overflow";
  ch := m;
end;

-- Sequential reference

function RefFind(b: Bucket; k: Key): 0..NODES+1;
begin
  -- 0 bucket entry, d > 0 chain depth d, NODES+1 absent
  if refValid[b] & refKey[b] = k then return 0; endif;
  for d: Depth do
    if d < refLen[b] & refChain[b][d] = k then return d + 1; endif;
  endfor;
  return NODES + 1;
end;

function RefFree(): NodeCount;
var used: NodeCount;
begin
  used := 0;
  for b: Bucket do used := used + refLen[b]; endfor;
  return NODES - used;
end;

procedure RefSetAge(k: Key; age: Epoch);
begin
  for e: Epoch do refAge[k][e] := e = age; endfor;
end;

procedure RefDropChainHead(b: Bucket);
begin
  for d: Depth do
    if d + 1 < refLen[b] then refChain[b][d] := refChain[b][d + 1]; endif;
  endfor;
  undefine refChain[b][refLen[b] - 1];
  refLen[b] := refLen[b] - 1;
end;

procedure RefRemoveAt(b: Bucket; pos: Depth);
begin
  for d: Depth do
    if d >= pos & d + 1 < refLen[b] then refChain[b][d] := refChain[b][d + 1]; endif;
  endfor;
  undefine refChain[b][refLen[b] - 1];
  refLen[b] := refLen[b] - 1;
end;

procedure RefInsert(b: Bucket; k: Key; x: Stamp);
begin
  if !refValid[b] then
    refValid[b] := true;
    refKey[b] := k;
  else
    for d: Depth do
      if d + 1 <= refLen[b] & d + 1 < NODES + 1 then
        refChain[b][refLen[b] - d] := refChain[b][refLen[b] - d - 1];
      endif;
    endfor;
    refChain[b][0] := k;
    refLen[b] := refLen[b] + 1;
  endif;
  refXlat[k] := x;
end;

-- Apply one request in order and compare with the response.
procedure RefCheck(i: Request);
var b: Bucket; pos: 0..NODES+1; expect: Status; depth: Depth; k: Key;
begin
  alias s: slots[i] do
  k := s.key;
  b := s.bucket;
  pos := RefFind(b, k);
  if pos = 0 | pos = NODES + 1 then depth := 0; else depth := pos; endif;

  switch s.op
  case LOOKUP, PROBE:
    if pos <= NODES then
      expect := ST_OK;
    else
      expect := ST_MISS;
      depth := refLen[b];
    endif;
    assert s.status = expect "lookup status differs from reference";
    assert s.nodes = depth "lookup node count differs from reference";
    if expect = ST_OK & s.op = LOOKUP then
      assert s.data = refXlat[k] "lookup translation differs from reference";
      RefSetAge(k, EPOCH);
    elsif expect = ST_OK then
      assert refAge[k][s.age] "probe age differs from reference";
    endif;

  case INSERT:
    if pos <= NODES then
      expect := ST_EXISTS;
    elsif refValid[b] & RefFree() = 0 then
      expect := ST_FULL;
      depth := refLen[b];
    else
      expect := ST_OK;
      depth := refLen[b];
    endif;
    assert s.status = expect "insert status differs from reference";
    assert s.nodes = depth "insert node count differs from reference";
    if expect = ST_OK then
      RefInsert(b, k, s.xlat);
      RefSetAge(k, EPOCH);
    endif;

  case DELETE:
    if pos = 0 & refLen[b] > 0 then
      expect := ST_OK;
      depth := 1;
      refKey[b] := refChain[b][0];
      RefDropChainHead(b);
    elsif pos = 0 then
      expect := ST_OK;
      refValid[b] := false;
      undefine refKey[b];
    elsif pos <= NODES then
      expect := ST_OK;
      RefRemoveAt(b, pos - 1);
    else
      expect := ST_MISS;
      depth := refLen[b];
    endif;
    assert s.status = expect "delete status differs from reference";
    assert s.nodes = depth "delete node count differs from reference";
    if expect = ST_OK then
      undefine refXlat[k];
      undefine refAge[k];
    endif;
  endswitch;
  endalias;
end;

-- Start tables

procedure PutBucket(b: Bucket; k: Key);
begin
  buckets[b].valid := true;
  buckets[b].key := k;
  buckets[b].xlat := k;
  buckets[b].age := 0;
  refValid[b] := true;
  refKey[b] := k;
  refXlat[k] := k;
  RefSetAge(k, 0);
end;

-- Push key k on the head of bucket b's chain in node n.
procedure PutNode(b: Bucket; n: Node; k: Key);
var d: Depth;
begin
  freeNode[n] := false;
  nodes[n].valid := true;
  nodes[n].key := k;
  nodes[n].xlat := k;
  nodes[n].age := 0;
  nodes[n].nextValid := buckets[b].nextValid;
  if buckets[b].nextValid then nodes[n].next := buckets[b].next; endif;
  buckets[b].nextValid := true;
  buckets[b].next := n;
  for i: Depth do
    d := NODES - i;
    if d >= 1 & d <= refLen[b] then refChain[b][d] := refChain[b][d - 1]; endif;
  endfor;
  refChain[b][0] := k;
  refLen[b] := refLen[b] + 1;
  refXlat[k] := k;
  RefSetAge(k, 0);
end;

ruleset shape: Shape do
  startstate "start table"
  begin
    for b: Bucket do
      buckets[b].valid := false;
      buckets[b].nextValid := false;
      undefine buckets[b].key;
      undefine buckets[b].next;
      undefine buckets[b].xlat;
      undefine buckets[b].age;
      refValid[b] := false;
      undefine refKey[b];
      undefine refChain[b];
      refLen[b] := 0;
    endfor;
    undefine nodes;
    for n: Node do freeNode[n] := true; endfor;
    headValid := false;
    undefine headOp;
    undefine headKey;
    issued := 0;
    released := 0;
    undefine slots;
    undefine bucketReq;
    undefine bucketRsp;
    undefine toCtx;
    undefine fromCtx;
    undefine complete;
    for c: Context do
      undefine ctxs[c];
      ctxs[c].state := C_IDLE;
      ctxs[c].heldValid := false;
    endfor;
    undefine bus;
    bus.busy := false;
    undefine refXlat;
    undefine refAge;

    -- keys 1 to 3 hash to bucket 0, keys 4 and 5 to bucket 1
    switch shape
    case T_EMPTY:
    case T_CHAIN:
      PutBucket(0, 1);
      PutNode(0, 0, 2);
      PutBucket(1, 4);
    case T_FULL:
      PutBucket(0, 1);
      PutNode(0, 0, 2);
      PutBucket(1, 4);
      PutNode(1, 1, 5);
    case T_LONG:
      PutBucket(0, 1);
      PutNode(0, 1, 3);
      PutNode(0, 0, 2);
    endswitch;
  end;
endruleset;

-- Request arrives at dispatch

ruleset op: Op; k: Key do
  rule "request arrives"
    !headValid & issued < REQUESTS
  ==>
  begin
    headValid := true;
    headOp := op;
    headKey := k;
  end;
endruleset;

-- Dispatch ordering check and bucket read

function MustWait(): boolean;
var b: Bucket;
begin
  b := HashOf(headKey);
  for i: Request do
    if Active(i) then
      if slots[i].bucket = b then
        if headOp != LOOKUP then return true; endif;
        if slots[i].op != LOOKUP then return true; endif;
      endif;
      if Updates(headOp) & Updates(slots[i].op) & FreeCount() < CONTEXTS then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

rule "dispatch issues bucket read"
  headValid & !MustWait() & IdleContexts() > InBucketPipe()
==>
var m: Msg; i: Request;
begin
  i := issued;
  slots[i].phase := S_BUCKET;
  slots[i].op := headOp;
  slots[i].key := headKey;
  slots[i].bucket := HashOf(headKey);
  slots[i].xlat := KEYS + 1 + i;
  undefine m;
  m.kind := BUCKET_READ;
  m.slot := i;
  m.key := headKey;
  m.refresh := headOp = LOOKUP;
  Send(bucketReq[i], m);
  issued := issued + 1;
  headValid := false;
  undefine headOp;
  undefine headKey;
end;

-- Bucket bank

ruleset i: Request do
  rule "bucket bank reads"
    !isundefined(bucketReq[i].kind)
  ==>
  var m: Msg; b: Bucket;
  begin
    assert bucketReq[i].kind = BUCKET_READ "bucket bank: unexpected message";
    b := slots[i].bucket;
    undefine m;
    m.kind := BUCKET_RESP;
    m.slot := i;
    m.hit := buckets[b].valid & buckets[b].key = bucketReq[i].key;
    if m.hit & bucketReq[i].refresh & buckets[b].age != EPOCH then
      buckets[b].age := EPOCH;
    endif;
    m.entry := buckets[b];
    Send(bucketRsp[i], m);
    undefine bucketReq[i];
  end;
endruleset;

-- Bucket pipeline outcome

procedure Handoff(i: Request; rsp: Msg);
var m: Msg; found: boolean; c: Context;
begin
  found := false;
  for j: Context do
    if !found & ctxs[j].state = C_IDLE & isundefined(toCtx[j].kind) then
      c := j;
      found := true;
    endif;
  endfor;
  assert found "hand-off found no free context";
  undefine m;
  m.kind := HANDOFF;
  m.slot := i;
  m.op := slots[i].op;
  m.key := slots[i].key;
  m.xlat := slots[i].xlat;
  m.bucket := slots[i].bucket;
  m.hit := rsp.hit;
  m.entry := rsp.entry;
  Send(toCtx[c], m);
  slots[i].phase := S_CONTEXT;
end;

ruleset i: Request do
  rule "bucket pipeline outcome"
    !isundefined(bucketRsp[i].kind)
  ==>
  begin
    alias rsp: bucketRsp[i]; s: slots[i] do
    assert rsp.kind = BUCKET_RESP "bucket pipeline: unexpected message";
    assert s.phase = S_BUCKET "bucket response for a slot not in the bucket pipeline";
    if (s.op = LOOKUP | s.op = PROBE) & rsp.hit then
      s.phase := S_DONE;
      s.status := ST_OK;
      s.nodes := 0;
      if s.op = LOOKUP then s.data := rsp.entry.xlat; else s.age := rsp.entry.age; endif;
    elsif s.op = INSERT & rsp.hit then
      s.phase := S_DONE;
      s.status := ST_EXISTS;
      s.nodes := 0;
    elsif s.op != INSERT & !rsp.hit & !rsp.entry.nextValid then
      s.phase := S_DONE;
      s.status := ST_MISS;
      s.nodes := 0;
    else
      Handoff(i, rsp);
    endif;
    undefine bucketRsp[i];
    endalias;
  end;
endruleset;

-- Context actions

procedure CtxSend(c: Context; kind: MsgKind);
var m: Msg;
begin
  undefine m;
  m.kind := kind;
  m.slot := ctxs[c].slot;
  Send(fromCtx[c], m);
end;

procedure NodeRead(c: Context; n: Node);
begin
  ctxs[c].ptr := n;
  ctxs[c].state := C_WALK;
  CtxSend(c, NODE_READ);
  fromCtx[c].node := n;
  fromCtx[c].key := ctxs[c].key;
  fromCtx[c].refresh := ctxs[c].op = LOOKUP;
end;

procedure Update(c: Context; op: UpdateOp; toBucket: boolean; n: Node; next: CtxState);
begin
  ctxs[c].state := next;
  CtxSend(c, UPDATE);
  fromCtx[c].upOp := op;
  fromCtx[c].toBucket := toBucket;
  fromCtx[c].bucket := ctxs[c].bucket;
  if !toBucket | op = UP_PROMOTE then fromCtx[c].node := n; endif;
end;

procedure Finish(c: Context; status: Status);
var m: Msg;
begin
  undefine m;
  m.kind := COMPLETE;
  m.slot := ctxs[c].slot;
  m.status := status;
  m.nodes := ctxs[c].nodes;
  Send(complete[c], m);
  ctxs[c].state := C_COMPLETING;
end;

-- Insert after the existence walk: bucket if its entry is clear, else a new node.
procedure InsertPlace(c: Context);
begin
  if !ctxs[c].bucketValid then
    Update(c, UP_WRITE, true, 0, C_WRITE_BUCKET);
    fromCtx[c].entry.valid := true;
    fromCtx[c].entry.key := ctxs[c].key;
    fromCtx[c].entry.xlat := ctxs[c].xlat;
    fromCtx[c].entry.age := EPOCH;
    fromCtx[c].entry.nextValid := ctxs[c].headValid;
    if ctxs[c].headValid then fromCtx[c].entry.next := ctxs[c].head; endif;
  else
    ctxs[c].state := C_ALLOC;
    CtxSend(c, ALLOC);
  endif;
end;

ruleset c: Context do
  rule "context receives"
    !isundefined(toCtx[c].kind)
  ==>
  var m: Msg;
  begin
    m := toCtx[c];
    undefine toCtx[c];
    alias x: ctxs[c] do
    switch m.kind

    case HANDOFF:
      assert x.state = C_IDLE "context: hand-off while busy";
      x.slot := m.slot;
      x.op := m.op;
      x.key := m.key;
      x.xlat := m.xlat;
      x.bucket := m.bucket;
      x.bucketHit := m.hit;
      x.bucketValid := m.entry.valid;
      x.headValid := m.entry.nextValid;
      if m.entry.nextValid then x.head := m.entry.next; endif;
      x.predIsBucket := true;
      x.nodes := 0;
      switch x.op
      case LOOKUP, PROBE:
        assert !m.hit & m.entry.nextValid "context: lookup handed off without a chain";
        NodeRead(c, x.head);
      case INSERT:
        assert !m.hit "context: insert handed off after a bucket hit";
        if x.headValid then
          NodeRead(c, x.head);
        else
          InsertPlace(c);
        endif;
      case DELETE:
        if m.hit & x.headValid then
          x.heldValid := true;
          x.held := x.head;
          x.nodes := 1;
          Update(c, UP_PROMOTE, true, x.head, C_PROMOTE);
        elsif m.hit then
          Update(c, UP_CLEAR, true, 0, C_CLEAR);
        else
          assert x.headValid "context: delete handed off without a hit or a chain";
          NodeRead(c, x.head);
        endif;
      endswitch;

    case NODE_RESP:
      assert x.state = C_WALK "context: unexpected node response";
      x.nodes := x.nodes + 1;
      if m.hit then
        switch x.op
        case LOOKUP:
          Finish(c, ST_OK);
          complete[c].data := m.data;
        case PROBE:
          Finish(c, ST_OK);
          complete[c].age := m.age;
        case INSERT:
          Finish(c, ST_EXISTS);
        case DELETE:
          x.heldValid := true;
          x.held := x.ptr;
          if x.predIsBucket then
            Update(c, UP_SET_NEXT, true, 0, C_UNLINK);
          else
            Update(c, UP_SET_NEXT, false, x.pred, C_UNLINK);
          endif;
          fromCtx[c].entry.nextValid := m.entry.nextValid;
          if m.entry.nextValid then fromCtx[c].entry.next := m.entry.next; endif;
        endswitch;
      elsif m.entry.nextValid then
        x.predIsBucket := false;
        x.pred := x.ptr;
        NodeRead(c, m.entry.next);
      elsif x.op = INSERT then
        InsertPlace(c);
      else
        Finish(c, ST_MISS);
      endif;

    case ALLOC_RESP:
      assert x.state = C_ALLOC "context: unexpected allocation";
      if m.ok then
        x.heldValid := true;
        x.held := m.node;
        Update(c, UP_WRITE, false, m.node, C_WRITE_NODE);
        fromCtx[c].entry.valid := true;
        fromCtx[c].entry.key := x.key;
        fromCtx[c].entry.xlat := x.xlat;
        fromCtx[c].entry.age := EPOCH;
        fromCtx[c].entry.nextValid := x.headValid;
        if x.headValid then fromCtx[c].entry.next := x.head; endif;
      else
        Finish(c, ST_FULL);
      endif;

    case ACK:
      switch x.state
      case C_WRITE_NODE:
        Update(c, UP_SET_NEXT, true, 0, C_LINK);
        fromCtx[c].entry.nextValid := true;
        fromCtx[c].entry.next := x.held;
      case C_LINK:
        x.heldValid := false;
        undefine x.held;
        Finish(c, ST_OK);
      case C_WRITE_BUCKET, C_CLEAR:
        Finish(c, ST_OK);
      case C_PROMOTE, C_UNLINK:
        x.state := C_FREE;
        CtxSend(c, FREE);
        fromCtx[c].node := x.held;
      else
        error "context: unexpected acknowledge";
      endswitch;

    case FREE_ACK:
      assert x.state = C_FREE "context: unexpected free acknowledge";
      x.heldValid := false;
      undefine x.held;
      Finish(c, ST_OK);

    else
      error "context: unexpected message";
    endswitch;
    endalias;
  end;

  rule "context returns to idle"
    ctxs[c].state = C_COMPLETING & isundefined(complete[c].kind)
  ==>
  begin
    assert !ctxs[c].heldValid "context idles while holding a node";
    undefine ctxs[c];
    ctxs[c].state := C_IDLE;
    ctxs[c].heldValid := false;
  end;
endruleset;

-- Node bank

function OnOwnChain(b: Bucket; n: Node): boolean;
begin
  return ReachCount(b, n) > 0;
end;

ruleset c: Context do
  rule "node bank reads"
    !isundefined(fromCtx[c].kind) & fromCtx[c].kind = NODE_READ
  ==>
  var m: Msg; n: Node;
  begin
    n := fromCtx[c].node;
    assert ctxs[c].state = C_WALK "node bank: read from a context that is not walking";
    assert OnOwnChain(ctxs[c].bucket, n) "walk left its own chain";
    undefine m;
    m.kind := NODE_RESP;
    m.slot := fromCtx[c].slot;
    m.hit := nodes[n].valid & nodes[n].key = fromCtx[c].key;
    if m.hit & fromCtx[c].refresh & nodes[n].age != EPOCH then
      nodes[n].age := EPOCH;
    endif;
    m.entry := nodes[n];
    if m.hit then m.data := nodes[n].xlat; m.age := nodes[n].age; endif;
    undefine fromCtx[c];
    Send(toCtx[c], m);
  end;
endruleset;

-- Update bus, one update at a time

ruleset c: Context do
  rule "update bus takes"
    !bus.busy & !isundefined(fromCtx[c].kind) & fromCtx[c].kind = UPDATE
  ==>
  begin
    assert UpdateState(ctxs[c].state) "update bus: update from a context that is not updating";
    bus.busy := true;
    bus.ctx := c;
    bus.msg := fromCtx[c];
    bus.promoteRead := false;
    undefine fromCtx[c];
  end;
endruleset;

procedure Acknowledge();
var m: Msg;
begin
  undefine m;
  m.kind := ACK;
  m.slot := bus.msg.slot;
  Send(toCtx[bus.ctx], m);
  undefine bus;
  bus.busy := false;
end;

rule "update bus applies"
  bus.busy
==>
var b: Bucket; n: Node;
begin
  alias u: bus.msg do
  b := u.bucket;
  switch u.upOp
  case UP_WRITE:
    if u.toBucket then buckets[b] := u.entry; else nodes[u.node] := u.entry; endif;
    Acknowledge();
  case UP_SET_NEXT:
    if u.toBucket then
      buckets[b].nextValid := u.entry.nextValid;
      if u.entry.nextValid then buckets[b].next := u.entry.next; else undefine buckets[b].next; endif;
    else
      n := u.node;
      nodes[n].nextValid := u.entry.nextValid;
      if u.entry.nextValid then nodes[n].next := u.entry.next; else undefine nodes[n].next; endif;
    endif;
    Acknowledge();
  case UP_CLEAR:
    buckets[b].valid := false;
    undefine buckets[b].key;
    undefine buckets[b].xlat;
    undefine buckets[b].age;
    Acknowledge();
  case UP_PROMOTE:
    -- read the head node, then write it over the bucket entry
    if !bus.promoteRead then
      bus.copy := nodes[u.node];
      bus.promoteRead := true;
    else
      buckets[b] := bus.copy;
      buckets[b].valid := true;
      Acknowledge();
    endif;
  endswitch;
  endalias;
end;

-- Free lists

ruleset c: Context; n: Node do
  rule "free list allocates"
    !isundefined(fromCtx[c].kind) & fromCtx[c].kind = ALLOC & freeNode[n]
  ==>
  var m: Msg;
  begin
    assert ctxs[c].state = C_ALLOC "free lists: allocation for a context that is not inserting";
    freeNode[n] := false;
    undefine m;
    m.kind := ALLOC_RESP;
    m.slot := fromCtx[c].slot;
    m.ok := true;
    m.node := n;
    undefine fromCtx[c];
    Send(toCtx[c], m);
  end;
endruleset;

ruleset c: Context do
  rule "free lists empty"
    !isundefined(fromCtx[c].kind) & fromCtx[c].kind = ALLOC & FreeCount() = 0
  ==>
  var m: Msg;
  begin
    assert ctxs[c].state = C_ALLOC "free lists: allocation for a context that is not inserting";
    undefine m;
    m.kind := ALLOC_RESP;
    m.slot := fromCtx[c].slot;
    m.ok := false;
    undefine fromCtx[c];
    Send(toCtx[c], m);
  end;

  rule "free list takes node"
    !isundefined(fromCtx[c].kind) & fromCtx[c].kind = FREE
  ==>
  var m: Msg; n: Node;
  begin
    n := fromCtx[c].node;
    assert ctxs[c].state = C_FREE "free lists: node from a context that is not deleting";
    assert !freeNode[n] "node freed twice";
    assert !Reachable(n) "node freed while still in a chain";
    freeNode[n] := true;
    undefine nodes[n];
    undefine m;
    m.kind := FREE_ACK;
    m.slot := fromCtx[c].slot;
    undefine fromCtx[c];
    Send(toCtx[c], m);
  end;

  rule "context channel carries a message no unit takes"
    !isundefined(fromCtx[c].kind)
    & fromCtx[c].kind != NODE_READ & fromCtx[c].kind != UPDATE
    & fromCtx[c].kind != ALLOC & fromCtx[c].kind != FREE
  ==>
  begin
    error "unexpected message from a context";
  end;

  rule "reorder buffer takes completion"
    !isundefined(complete[c].kind)
  ==>
  begin
    alias m: complete[c]; s: slots[complete[c].slot] do
    assert m.kind = COMPLETE "reorder buffer: unexpected message";
    assert s.phase = S_CONTEXT "reorder buffer: completion for a slot not in a context";
    s.phase := S_DONE;
    s.status := m.status;
    s.nodes := m.nodes;
    if !isundefined(m.data) then s.data := m.data; endif;
    if !isundefined(m.age) then s.age := m.age; endif;
    endalias;
    undefine complete[c];
  end;
endruleset;

-- In-order release and reference check

rule "reorder buffer releases"
  released < issued & slots[released].phase = S_DONE
==>
begin
  RefCheck(released);
  slots[released].phase := S_RELEASED;
  undefine slots[released].op;
  undefine slots[released].key;
  undefine slots[released].xlat;
  undefine slots[released].status;
  undefine slots[released].nodes;
  undefine slots[released].data;
  undefine slots[released].age;
  undefine slots[released].bucket;
  released := released + 1;
end;

-- Hold the final state. Every other rule moves forward, so the state graph has
-- no cycle, and a state in which no rule is enabled is a deadlock.
rule "all requests answered"
  released = REQUESTS
==>
begin
end;

-- Deadlock and livelock

liveness "every request is answered"
  released = REQUESTS;

-- Ownership

invariant "node free or in exactly one chain"
  forall n: Node do
    (forall b: Bucket do ReachCount(b, n) <= 1 endforall)
    & (ReachCount(0, n) + ReachCount(1, n) <= 1)
    & !(freeNode[n] & Reachable(n))
    & !(freeNode[n] & Holders(n) > 0)
    & Holders(n) <= 1
    & (freeNode[n] | Reachable(n) | Holders(n) = 1)
  endforall;

invariant "bucket with a chain holds an entry when idle"
  Quiet() -> forall b: Bucket do buckets[b].nextValid -> buckets[b].valid endforall;

-- Data at rest

function BucketMatchesRef(b: Bucket): boolean;
var p: Node; d: Depth;
begin
  if buckets[b].valid != refValid[b] then return false; endif;
  if refValid[b] then
    if buckets[b].key != refKey[b] | buckets[b].xlat != refXlat[refKey[b]] then return false; endif;
    if !refAge[refKey[b]][buckets[b].age] then return false; endif;
  endif;
  if buckets[b].nextValid != (refLen[b] > 0) then return false; endif;
  if refLen[b] = 0 then return true; endif;
  p := buckets[b].next;
  for i: Depth do
    if i < refLen[b] then
      d := i;
      if !nodes[p].valid | nodes[p].key != refChain[b][d] then return false; endif;
      if nodes[p].xlat != refXlat[refChain[b][d]] then return false; endif;
      if !refAge[refChain[b][d]][nodes[p].age] then return false; endif;
      if d + 1 < refLen[b] then
        if !nodes[p].nextValid then return false; endif;
        p := nodes[p].next;
      else
        if nodes[p].nextValid then return false; endif;
      endif;
    endif;
  endfor;
  return true;
end;

invariant "table equals reference when every response is out"
  (released = issued & Quiet())
  -> forall b: Bucket do BucketMatchesRef(b) endforall;

invariant "free count equals reference when idle"
  (released = issued & Quiet()) -> FreeCount() = RefFree();

-- Reached cases

cover "insert answered FULL"
  exists i: Request do i < issued & slots[i].phase = S_DONE & slots[i].op = INSERT
    & slots[i].status = ST_FULL endexists;

cover "bucket entry promoted from its chain"
  bus.busy & bus.msg.upOp = UP_PROMOTE & bus.promoteRead;

cover "allocation while a node is freed"
  exists c: Context do !isundefined(fromCtx[c].kind) & fromCtx[c].kind = ALLOC endexists
  & exists c: Context do ctxs[c].state = C_FREE endexists;

cover "lookup hit writes the age back"
  exists c: Context do !isundefined(fromCtx[c].kind) & fromCtx[c].kind = NODE_READ
    & fromCtx[c].refresh & nodes[fromCtx[c].node].valid & nodes[fromCtx[c].node].age != EPOCH
    & nodes[fromCtx[c].node].key = fromCtx[c].key endexists;

cover "insert held by the exhaustion rule"
  headValid & Updates(headOp) & FreeCount() < CONTEXTS & MustWait()
  & !exists i: Request do Active(i) & slots[i].bucket = HashOf(headKey) endexists;

cover "every context busy"
  forall c: Context do ctxs[c].state != C_IDLE endforall;
