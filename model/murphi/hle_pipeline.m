-- Azulite-HLE pipeline, cycle by cycle

const
  NODES: 2;
  KEYS: 5;
  CONTEXTS: 2;
  REQUESTS: 3;
  STAMPS: 8;
  EPOCH: 1;
  WATCHDOG: 40;
  BUCKET_BANK: 0;
  NODE_BANK: 1;

type
  Row: 0..1;
  Bucket: Row;
  Node: Row;
  BankId: 0..1;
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
  Access: enum { A_READ, A_WRITE, A_REWRITE_READ, A_REWRITE_WRITE, A_FETCH, A_WRITE_BACK };
  UpdateOp: enum { UP_WRITE, UP_SET_NEXT, UP_CLEAR, UP_PROMOTE };
  BusStep: enum { B_ISSUE, B_FETCH, B_COPY };
  FreeState: enum { F_USED, F_PUSHED, F_STORED, F_READY };
  SlotPhase: enum { S_BUSY, S_DONE, S_RELEASED };
  Shape: enum { T_EMPTY, T_CHAIN, T_FULL, T_LONG };
  CtxState: enum { C_IDLE, C_WALK_REQ, C_WALK_WAIT, C_ALLOC, C_UPDATE_REQ, C_UPDATE_WAIT,
                   C_FREE_NODE, C_DONE };
  AfterAck: enum { AA_LINK, AA_FREE, AA_DONE };

  -- key word (valid, key, next fields) and result word (translation, age)
  Entry: record
    valid: boolean;
    key: Key;
    nextValid: boolean;
    next: Node;
    xlat: Stamp;
    age: Epoch;
  end;

  -- one bank pipeline register
  Stage: record
    valid: boolean;
    access: Access;
    row: Row;
    key: Key;
    refresh: boolean;
    slot: Request;
    ctx: Context;
    upOp: UpdateOp;
    entry: Entry;
    hit: boolean;
  end;

  Bank: record
    mem: Stage;
    cmp: Stage;
    rsp: Stage;
    wbPending: boolean;
    wbRow: Row;
    wbXlat: Stamp;
  end;

  Update: record
    valid: boolean;
    ctx: Context;
    upOp: UpdateOp;
    bank: BankId;
    row: Row;
    entry: Entry;
    node: Node;
    step: BusStep;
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
    bucketValid: boolean;
    headValid: boolean;
    head: Node;
    ptr: Node;
    predIsBucket: boolean;
    pred: Node;
    nodes: Depth;
    heldValid: boolean;
    held: Node;
    update: Update;
    afterAck: AfterAck;
    status: Status;
    data: Stamp;
    age: Epoch;
  end;

  State: record
    rows: array [BankId] of array [Row] of Entry;
    banks: array [BankId] of Bank;
    inFlight: array [BankId] of boolean;
    flightCtx: array [BankId] of Context;
    free: array [Node] of FreeState;
    freeCount: NodeCount;
    headValid: boolean;
    headOp: Op;
    headKey: Key;
    issued: RequestCount;
    released: RequestCount;
    slots: array [Request] of Slot;
    ctxs: array [Context] of Ctx;
    bus: Update;
    busPriority: Context;
    nodePriority: Context;
    allocPriority: Context;
    releasePriority: Context;
    stall: 0..WATCHDOG;
  end;

  AgeSet: array [Epoch] of boolean;
  Chain: array [Depth] of Key;
  Flags: array [Context] of boolean;

var
  st: State;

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

function Updates(op: Op): boolean;
begin
  return op = INSERT | op = DELETE;
end;

function Busy(s: State; i: Request): boolean;
begin
  return i < s.issued & s.slots[i].phase = S_BUSY;
end;

function IdleContexts(s: State): ContextCount;
var n: ContextCount;
begin
  n := 0;
  for c: Context do if s.ctxs[c].state = C_IDLE then n := n + 1; endif; endfor;
  return n;
end;

-- Table requests in the MEM, CMP and RSP stages of the bucket bank.
function InBucketPipe(s: State): 0..3;
var n: 0..3;
begin
  n := 0;
  alias b: s.banks[BUCKET_BANK] do
  if b.mem.valid & b.mem.access = A_READ then n := n + 1; endif;
  if b.cmp.valid & b.cmp.access = A_READ then n := n + 1; endif;
  if b.rsp.valid then n := n + 1; endif;
  endalias;
  return n;
end;

function MustWait(s: State): boolean;
var b: Bucket;
begin
  b := HashOf(s.headKey);
  for i: Request do
    if Busy(s, i) then
      if s.slots[i].bucket = b then
        if s.headOp != LOOKUP then return true; endif;
        if s.slots[i].op != LOOKUP then return true; endif;
      endif;
      if Updates(s.headOp) & Updates(s.slots[i].op) & s.freeCount < CONTEXTS then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- Bank k is the target of the update in the bus register.
function BusTarget(s: State; k: BankId): boolean;
begin
  if !s.bus.valid then return false; endif;
  if s.bus.upOp = UP_PROMOTE then
    if s.bus.step = B_ISSUE then return k = NODE_BANK; endif;
    if s.bus.step = B_COPY then return k = BUCKET_BANK; endif;
    return false;
  endif;
  return s.bus.bank = k;
end;

function UpValid(s: State; k: BankId): boolean;
begin
  return BusTarget(s, k) & !s.inFlight[k];
end;

function RewriteRead(g: Stage): boolean;
begin
  return g.valid & g.access = A_REWRITE_READ;
end;

function UpReady(s: State; k: BankId): boolean;
begin
  return !s.banks[k].wbPending & !RewriteRead(s.banks[k].cmp) & !RewriteRead(s.banks[k].mem);
end;

-- A read may enter while a rewrite is in MEM, and then sees the old key word.
function ReadReady(s: State; k: BankId): boolean;
begin
  return !s.banks[k].wbPending & !RewriteRead(s.banks[k].cmp)
         & !(UpValid(s, k) & !RewriteRead(s.banks[k].mem));
end;

function WillIssue(s: State): boolean;
begin
  return s.headValid & !MustWait(s) & IdleContexts(s) > InBucketPipe(s)
         & ReadReady(s, BUCKET_BANK);
end;

function Quiet(s: State): boolean;
begin
  return forall i: Request do !Busy(s, i) endforall;
end;

-- Ownership helpers

function ReachCount(b: Bucket; n: Node): 0..NODES+1;
var p: Node; more: boolean; count: 0..NODES+1; steps: 0..NODES+1;
begin
  count := 0;
  steps := 0;
  more := st.rows[BUCKET_BANK][b].nextValid;
  if more then p := st.rows[BUCKET_BANK][b].next; endif;
  while more & steps <= NODES do
    steps := steps + 1;
    if p = n then count := count + 1; endif;
    if isundefined(st.rows[NODE_BANK][p].nextValid) then
      more := false;
    else
      more := st.rows[NODE_BANK][p].nextValid;
      if more then p := st.rows[NODE_BANK][p].next; endif;
    endif;
  endwhile;
  return count;
end;

function Reachable(n: Node): boolean;
begin
  return exists b: Bucket do ReachCount(b, n) > 0 endexists;
end;

function Holders(n: Node): ContextCount;
var count: ContextCount;
begin
  count := 0;
  for c: Context do
    if st.ctxs[c].heldValid & st.ctxs[c].held = n then count := count + 1; endif;
  endfor;
  return count;
end;

function IsFree(n: Node): boolean;
begin
  return st.free[n] != F_USED;
end;

function FreeNodes(): NodeCount;
var count: NodeCount;
begin
  count := 0;
  for n: Node do if IsFree(n) then count := count + 1; endif; endfor;
  return count;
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

procedure RefRemoveAt(b: Bucket; pos: Depth);
begin
  for d: Depth do
    if d >= pos & d + 1 < refLen[b] then refChain[b][d] := refChain[b][d + 1]; endif;
  endfor;
  undefine refChain[b][refLen[b] - 1];
  refLen[b] := refLen[b] - 1;
end;

procedure RefInsert(b: Bucket; k: Key; x: Stamp);
var d: Depth;
begin
  if !refValid[b] then
    refValid[b] := true;
    refKey[b] := k;
  else
    for i: Depth do
      d := NODES - i;
      if d >= 1 & d <= refLen[b] then refChain[b][d] := refChain[b][d - 1]; endif;
    endfor;
    refChain[b][0] := k;
    refLen[b] := refLen[b] + 1;
  endif;
  refXlat[k] := x;
  RefSetAge(k, EPOCH);
end;

-- Apply one request in order and compare with its response.
procedure RefCheck(s: Slot);
var b: Bucket; pos: 0..NODES+1; expect: Status; depth: Depth; k: Key;
begin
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
    if expect = ST_OK then RefInsert(b, k, s.xlat); endif;

  case DELETE:
    if pos = 0 & refLen[b] > 0 then
      expect := ST_OK;
      depth := 1;
      refKey[b] := refChain[b][0];
      RefRemoveAt(b, 0);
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
end;

-- Bank pipeline

procedure ClearStage(var g: Stage);
begin
  undefine g;
  g.valid := false;
end;

-- Advance bank k by one cycle. The caller has decided whether the bank takes
-- the update on offer or the read on offer, with UpReady and ReadReady.
procedure BankStep(cur: State; k: BankId; takeUpdate: boolean; takeRead: boolean; read: Stage);
var m: Stage; g: Stage; e: Entry; start: boolean;
begin
  alias now: cur.banks[k]; nxt: st.banks[k] do
  ClearStage(nxt.mem);
  ClearStage(nxt.cmp);
  ClearStage(nxt.rsp);

  -- access the macro in MEM
  m := now.mem;
  if m.valid then
    switch m.access
    case A_READ, A_FETCH:
      nxt.cmp := m;
      nxt.cmp.entry := cur.rows[k][m.row];
    case A_REWRITE_READ:
      -- modify the key word read now, so CMP holds the word to write
      e := cur.rows[k][m.row];
      if m.upOp = UP_CLEAR then
        e.valid := false;
        undefine e.key;
      else
        e.nextValid := m.entry.nextValid;
        if e.nextValid then e.next := m.entry.next; else undefine e.next; endif;
      endif;
      nxt.cmp := m;
      nxt.cmp.entry := e;
    case A_WRITE:
      st.rows[k][m.row] := m.entry;
      nxt.cmp.valid := true;
      nxt.cmp.access := A_WRITE;
    case A_REWRITE_WRITE:
      -- key word only, the result word keeps any write-back
      alias r: st.rows[k][m.row] do
      r.valid := m.entry.valid;
      if r.valid then r.key := m.entry.key; else undefine r.key; undefine r.xlat; undefine r.age; endif;
      r.nextValid := m.entry.nextValid;
      if r.nextValid then r.next := m.entry.next; else undefine r.next; endif;
      endalias;
      nxt.cmp.valid := true;
      nxt.cmp.access := A_REWRITE_WRITE;
    case A_WRITE_BACK:
      st.rows[k][m.row].age := EPOCH;
      st.rows[k][m.row].xlat := m.entry.xlat;
    endswitch;
  endif;

  -- compare the key in CMP
  start := false;
  g := now.cmp;
  if g.valid & g.access = A_READ then
    g.hit := g.entry.valid & g.entry.key = g.key;
    nxt.rsp := g;
    start := g.hit & g.refresh & g.entry.age != EPOCH;
  endif;

  -- set the age write-back, which a rewrite in CMP delays one cycle
  if start then
    nxt.wbPending := true;
    nxt.wbRow := g.row;
    nxt.wbXlat := g.entry.xlat;
  elsif !RewriteRead(now.cmp) then
    nxt.wbPending := false;
    undefine nxt.wbRow;
    undefine nxt.wbXlat;
  endif;

  -- choose the next access, rewrite write first, then write-back, update and read
  if RewriteRead(now.cmp) then
    nxt.mem := now.cmp;
    nxt.mem.access := A_REWRITE_WRITE;
    assert !takeUpdate & !takeRead "bank takes a second access";
  elsif now.wbPending then
    nxt.mem.valid := true;
    nxt.mem.access := A_WRITE_BACK;
    nxt.mem.row := now.wbRow;
    nxt.mem.entry.xlat := now.wbXlat;
    assert !takeUpdate & !takeRead "bank takes a second access";
  elsif takeUpdate then
    assert !takeRead "bank takes a read and an update";
    st.inFlight[k] := true;
    st.flightCtx[k] := cur.bus.ctx;
    alias u: cur.bus do
    nxt.mem.valid := true;
    nxt.mem.upOp := u.upOp;
    switch u.upOp
    case UP_WRITE:
      nxt.mem.access := A_WRITE;
      nxt.mem.row := u.row;
      nxt.mem.entry := u.entry;
    case UP_SET_NEXT, UP_CLEAR:
      nxt.mem.access := A_REWRITE_READ;
      nxt.mem.row := u.row;
      nxt.mem.entry := u.entry;
    case UP_PROMOTE:
      if u.step = B_ISSUE then
        nxt.mem.access := A_FETCH;
        nxt.mem.row := u.node;
      else
        nxt.mem.access := A_WRITE;
        nxt.mem.row := u.row;
        nxt.mem.entry := u.entry;
      endif;
    endswitch;
    endalias;
  elsif takeRead then
    nxt.mem := read;
  endif;
  endalias;
end;

-- Bucket pipeline and contexts

procedure Complete(i: Request; status: Status; nodes: Depth);
begin
  assert st.slots[i].phase = S_BUSY "completion for a slot that is not busy";
  st.slots[i].phase := S_DONE;
  st.slots[i].status := status;
  st.slots[i].nodes := nodes;
end;

procedure ContextRead(var x: Ctx; n: Node);
begin
  x.ptr := n;
  x.state := C_WALK_REQ;
end;

procedure ContextUpdate(var x: Ctx; op: UpdateOp; bank: BankId; row: Row; after: AfterAck);
begin
  x.state := C_UPDATE_REQ;
  x.afterAck := after;
  undefine x.update;
  x.update.valid := true;
  x.update.upOp := op;
  x.update.bank := bank;
  x.update.row := row;
end;

procedure ContextFinish(var x: Ctx; status: Status);
begin
  x.state := C_DONE;
  x.status := status;
end;

-- Insert after the existence walk: bucket if its entry is clear, else a new node.
procedure InsertPlace(var x: Ctx);
begin
  if !x.bucketValid then
    ContextUpdate(x, UP_WRITE, BUCKET_BANK, x.bucket, AA_DONE);
    x.update.entry.valid := true;
    x.update.entry.key := x.key;
    x.update.entry.xlat := x.xlat;
    x.update.entry.age := EPOCH;
    x.update.entry.nextValid := x.headValid;
    if x.headValid then x.update.entry.next := x.head; endif;
  else
    x.state := C_ALLOC;
  endif;
end;

procedure Handoff(cur: State; r: Stage);
var found: boolean; c: Context;
begin
  found := false;
  for j: Context do
    if !found & cur.ctxs[j].state = C_IDLE then c := j; found := true; endif;
  endfor;
  assert found "hand-off found no free context";
  alias x: st.ctxs[c]; s: cur.slots[r.slot] do
  x.slot := r.slot;
  x.op := s.op;
  x.key := s.key;
  x.xlat := s.xlat;
  x.bucket := s.bucket;
  x.bucketValid := r.entry.valid;
  x.headValid := r.entry.nextValid;
  if r.entry.nextValid then x.head := r.entry.next; endif;
  x.predIsBucket := true;
  x.nodes := 0;
  switch s.op
  case LOOKUP, PROBE:
    assert !r.hit & r.entry.nextValid "lookup handed off without a chain";
    ContextRead(x, x.head);
  case INSERT:
    assert !r.hit "insert handed off after a bucket hit";
    if x.headValid then
      ContextRead(x, x.head);
    else
      InsertPlace(x);
    endif;
  case DELETE:
    if r.hit & x.headValid then
      x.heldValid := true;
      x.held := x.head;
      x.nodes := 1;
      ContextUpdate(x, UP_PROMOTE, BUCKET_BANK, x.bucket, AA_FREE);
      x.update.node := x.head;
    elsif r.hit then
      ContextUpdate(x, UP_CLEAR, BUCKET_BANK, x.bucket, AA_DONE);
    else
      assert x.headValid "delete handed off without a hit or a chain";
      ContextRead(x, x.head);
    endif;
  endswitch;
  endalias;
end;

procedure DispatchStep(cur: State; k: Key; op: Op; arrive: boolean);
var r: Stage; i: Request;
begin
  -- settle the bucket outcome in RSP
  r := cur.banks[BUCKET_BANK].rsp;
  if r.valid then
    alias s: cur.slots[r.slot] do
    if (s.op = LOOKUP | s.op = PROBE) & r.hit then
      Complete(r.slot, ST_OK, 0);
      if s.op = LOOKUP then st.slots[r.slot].data := r.entry.xlat; else st.slots[r.slot].age := r.entry.age; endif;
    elsif s.op = INSERT & r.hit then
      Complete(r.slot, ST_EXISTS, 0);
    elsif s.op != INSERT & !r.hit & !r.entry.nextValid then
      Complete(r.slot, ST_MISS, 0);
    else
      Handoff(cur, r);
    endif;
    endalias;
  endif;

  -- check the order and issue the bucket read
  if WillIssue(cur) then
    i := cur.issued;
    st.slots[i].phase := S_BUSY;
    st.slots[i].op := cur.headOp;
    st.slots[i].key := cur.headKey;
    st.slots[i].bucket := HashOf(cur.headKey);
    st.slots[i].xlat := KEYS + 1 + i;
    st.issued := cur.issued + 1;
    st.headValid := false;
    undefine st.headOp;
    undefine st.headKey;
  endif;

  -- load the next request from the front end
  if arrive then
    st.headValid := true;
    st.headOp := op;
    st.headKey := k;
  endif;
end;

procedure ContextStep(cur: State; c: Context; readGrant: boolean; allocGrant: boolean;
                      allocOk: boolean; allocNode: Node; busLoad: boolean; ack: boolean;
                      freeAck: boolean; doneGrant: boolean);
var r: Stage;
begin
  alias now: cur.ctxs[c]; x: st.ctxs[c] do
  switch now.state
  case C_IDLE:

  case C_WALK_REQ:
    if readGrant then x.state := C_WALK_WAIT; endif;

  case C_WALK_WAIT:
    r := cur.banks[NODE_BANK].rsp;
    if r.valid & r.ctx = c then
      assert r.row = now.ptr "node response for another row";
      x.nodes := now.nodes + 1;
      if r.hit then
        switch now.op
        case LOOKUP:
          ContextFinish(x, ST_OK);
          x.data := r.entry.xlat;
        case PROBE:
          ContextFinish(x, ST_OK);
          x.age := r.entry.age;
        case INSERT:
          ContextFinish(x, ST_EXISTS);
        case DELETE:
          x.heldValid := true;
          x.held := now.ptr;
          if now.predIsBucket then
            ContextUpdate(x, UP_SET_NEXT, BUCKET_BANK, now.bucket, AA_FREE);
          else
            ContextUpdate(x, UP_SET_NEXT, NODE_BANK, now.pred, AA_FREE);
          endif;
          x.update.entry.nextValid := r.entry.nextValid;
          if r.entry.nextValid then x.update.entry.next := r.entry.next; endif;
        endswitch;
      elsif r.entry.nextValid then
        x.predIsBucket := false;
        x.pred := now.ptr;
        ContextRead(x, r.entry.next);
      elsif now.op = INSERT then
        InsertPlace(x);
      else
        ContextFinish(x, ST_MISS);
      endif;
    endif;

  case C_ALLOC:
    if allocGrant & allocOk then
      x.heldValid := true;
      x.held := allocNode;
      ContextUpdate(x, UP_WRITE, NODE_BANK, allocNode, AA_LINK);
      x.update.entry.valid := true;
      x.update.entry.key := now.key;
      x.update.entry.xlat := now.xlat;
      x.update.entry.age := EPOCH;
      x.update.entry.nextValid := now.headValid;
      if now.headValid then x.update.entry.next := now.head; endif;
    elsif allocGrant then
      ContextFinish(x, ST_FULL);
    endif;

  case C_UPDATE_REQ:
    if busLoad then
      x.state := C_UPDATE_WAIT;
      undefine x.update;
    endif;

  case C_UPDATE_WAIT:
    if ack then
      switch now.afterAck
      case AA_LINK:
        ContextUpdate(x, UP_SET_NEXT, BUCKET_BANK, now.bucket, AA_DONE);
        x.update.entry.nextValid := true;
        x.update.entry.next := now.held;
      case AA_FREE:
        x.state := C_FREE_NODE;
      case AA_DONE:
        x.heldValid := false;
        undefine x.held;
        ContextFinish(x, ST_OK);
      endswitch;
    endif;

  case C_FREE_NODE:
    if freeAck then
      assert st.free[now.held] = F_USED "node freed twice";
      assert !Reachable(now.held) "node freed while still in a chain";
      st.free[now.held] := F_PUSHED;
      undefine st.rows[NODE_BANK][now.held];
      x.heldValid := false;
      undefine x.held;
      ContextFinish(x, ST_OK);
    endif;

  case C_DONE:
    if doneGrant then
      Complete(now.slot, now.status, now.nodes);
      if now.op = LOOKUP & now.status = ST_OK then st.slots[now.slot].data := now.data; endif;
      if now.op = PROBE & now.status = ST_OK then st.slots[now.slot].age := now.age; endif;
      assert !now.heldValid "context idles while holding a node";
      undefine x;
      x.state := C_IDLE;
      x.heldValid := false;
    endif;
  endswitch;
  endalias;
end;

-- Round-robin pick among the contexts in state want, lowest above the last winner first.
function RoundRobin(s: State; want: CtxState; last: Context): 0..CONTEXTS;
var c: Context;
begin
  for j: Context do
    c := (last + 1 + j) % CONTEXTS;
    if s.ctxs[c].state = want then return c; endif;
  endfor;
  return CONTEXTS;
end;

-- One core cycle

procedure Cycle(k: Key; op: Op; arrive: boolean);
var cur: State; read: Stage; pick: 0..CONTEXTS; readWinner: 0..CONTEXTS; readGranted: boolean;
    done: array [BankId] of boolean; fetchDone: boolean; ack: Flags;
    takeUpdate: array [BankId] of boolean; accepted: boolean; promote: boolean; busFree: boolean;
    busWinner: 0..CONTEXTS; allocWinner: 0..CONTEXTS; allocOk: boolean; allocNode: Node;
    releaseWinner: 0..CONTEXTS; lowDone: 0..CONTEXTS; highDone: 0..CONTEXTS;
    count: NodeCount; progress: boolean;
begin
  cur := st;
  allocNode := 0;

  -- check that node reads stay on their own chain
  alias g: cur.banks[NODE_BANK].mem do
  if g.valid & g.access = A_READ then
    assert ReachCount(cur.ctxs[g.ctx].bucket, g.row) > 0 "walk left its own chain";
  endif;
  endalias;

  -- acknowledge updates done in CMP to the contexts that sent them
  for b: BankId do
    done[b] := cur.banks[b].cmp.valid
               & (cur.banks[b].cmp.access = A_WRITE | cur.banks[b].cmp.access = A_REWRITE_WRITE
                  | cur.banks[b].cmp.access = A_FETCH);
    if done[b] then
      st.inFlight[b] := false;
      undefine st.flightCtx[b];
    endif;
  endfor;
  fetchDone := cur.bus.valid & cur.bus.upOp = UP_PROMOTE & cur.bus.step = B_FETCH & done[NODE_BANK];
  for c: Context do
    ack[c] := exists b: BankId do done[b] & cur.flightCtx[b] = c
              & !(fetchDone & b = NODE_BANK) endexists;
    assert !ack[c] | cur.ctxs[c].state = C_UPDATE_WAIT "acknowledge to a context that waits for none";
  endfor;
  alias r: cur.banks[NODE_BANK].rsp do
  assert !r.valid | cur.ctxs[r.ctx].state = C_WALK_WAIT "node response to a context that waits for none";
  endalias;

  -- grant one node read while the bank is ready
  readWinner := RoundRobin(cur, C_WALK_REQ, cur.nodePriority);
  readGranted := readWinner < CONTEXTS & ReadReady(cur, NODE_BANK);
  if readGranted then
    st.nodePriority := readWinner;
  endif;

  -- step both banks
  for b: BankId do
    takeUpdate[b] := UpValid(cur, b) & UpReady(cur, b);
  endfor;
  ClearStage(read);
  if WillIssue(cur) then
    read.valid := true;
    read.access := A_READ;
    read.row := HashOf(cur.headKey);
    read.key := cur.headKey;
    read.refresh := cur.headOp = LOOKUP;
    read.slot := cur.issued;
  endif;
  BankStep(cur, BUCKET_BANK, takeUpdate[BUCKET_BANK], read.valid, read);
  ClearStage(read);
  if readGranted then
    read.valid := true;
    read.access := A_READ;
    read.row := cur.ctxs[readWinner].ptr;
    read.key := cur.ctxs[readWinner].key;
    read.refresh := cur.ctxs[readWinner].op = LOOKUP;
    read.ctx := readWinner;
  endif;
  BankStep(cur, NODE_BANK, takeUpdate[NODE_BANK], read.valid, read);

  -- step the update bus, free again once a bank takes a plain update
  accepted := takeUpdate[BUCKET_BANK] | takeUpdate[NODE_BANK];
  promote := cur.bus.valid & cur.bus.upOp = UP_PROMOTE;
  busFree := !cur.bus.valid | (accepted & (!promote | cur.bus.step = B_COPY));
  busWinner := CONTEXTS;
  if busFree then
    busWinner := RoundRobin(cur, C_UPDATE_REQ, cur.busPriority);
  endif;
  if busWinner < CONTEXTS then
    st.busPriority := busWinner;
    st.bus := cur.ctxs[busWinner].update;
    st.bus.ctx := busWinner;
    st.bus.step := B_ISSUE;
  elsif busFree then
    undefine st.bus;
    st.bus.valid := false;
  elsif promote & cur.bus.step = B_ISSUE & accepted then
    st.bus.step := B_FETCH;
  elsif fetchDone then
    -- copy the head node, valid forced and next fields kept
    st.bus.entry := cur.banks[NODE_BANK].cmp.entry;
    st.bus.entry.valid := true;
    st.bus.step := B_COPY;
  endif;

  -- grant one allocation, FULL only when no node is left or on its way
  allocWinner := CONTEXTS;
  allocOk := exists n: Node do cur.free[n] = F_READY endexists;
  if allocOk | forall n: Node do cur.free[n] = F_USED endforall then
    allocWinner := RoundRobin(cur, C_ALLOC, cur.allocPriority);
  endif;
  if allocWinner < CONTEXTS then
    st.allocPriority := allocWinner;
    if allocOk then
      allocNode := NODES - 1;
      for n: Node do
        if cur.free[n] = F_READY & n < allocNode then allocNode := n; endif;
      endfor;
      st.free[allocNode] := F_USED;
    endif;
  endif;

  -- move pushed nodes into the list, then the prefetch
  for n: Node do
    if cur.free[n] = F_PUSHED then st.free[n] := F_STORED; endif;
    if cur.free[n] = F_STORED then st.free[n] := F_READY; endif;
  endfor;

  -- take one freed node
  releaseWinner := RoundRobin(cur, C_FREE_NODE, cur.releasePriority);
  if releaseWinner < CONTEXTS then st.releasePriority := releaseWinner; endif;

  -- grant the completion ports to the lowest and the highest context in DONE
  lowDone := CONTEXTS;
  highDone := CONTEXTS;
  for c: Context do
    if cur.ctxs[c].state = C_DONE then
      if lowDone = CONTEXTS then lowDone := c; endif;
      highDone := c;
    endif;
  endfor;

  -- step the contexts, then dispatch, which hands off to a context idle now
  for c: Context do
    ContextStep(cur, c, readGranted & readWinner = c, allocWinner = c, allocOk, allocNode,
                busWinner = c, ack[c], releaseWinner = c, lowDone = c | highDone = c);
  endfor;
  DispatchStep(cur, k, op, arrive);

  -- register the free count, which shows a pop the next cycle and a free two cycles later
  count := 0;
  for n: Node do if cur.free[n] != F_USED then count := count + 1; endif; endfor;
  if allocWinner < CONTEXTS & allocOk then count := count - 1; endif;
  st.freeCount := count;

  -- release in request order
  if cur.released < cur.issued then
    if cur.slots[cur.released].phase = S_DONE then
      RefCheck(cur.slots[cur.released]);
      undefine st.slots[cur.released];
      st.slots[cur.released].phase := S_RELEASED;
      st.released := cur.released + 1;
    endif;
  endif;

  -- count cycles without progress
  progress := st.released != cur.released | st.issued != cur.issued
              | exists i: Request do i < cur.issued & st.slots[i].phase != cur.slots[i].phase endexists;
  if progress | (Quiet(st) & !st.headValid) then
    st.stall := 0;
  else
    assert cur.stall + 1 < WATCHDOG "no request completed for too long";
    st.stall := cur.stall + 1;
  endif;
end;

-- Start tables

procedure PutBucket(b: Bucket; k: Key);
begin
  alias e: st.rows[BUCKET_BANK][b] do
  e.valid := true;
  e.key := k;
  e.xlat := k;
  e.age := 0;
  endalias;
  refValid[b] := true;
  refKey[b] := k;
  refXlat[k] := k;
  RefSetAge(k, 0);
end;

-- Push key k on the head of bucket b's chain in node n.
procedure PutNode(b: Bucket; n: Node; k: Key);
var d: Depth;
begin
  st.free[n] := F_USED;
  alias e: st.rows[NODE_BANK][n]; h: st.rows[BUCKET_BANK][b] do
  e.valid := true;
  e.key := k;
  e.xlat := k;
  e.age := 0;
  e.nextValid := h.nextValid;
  if h.nextValid then e.next := h.next; endif;
  h.nextValid := true;
  h.next := n;
  endalias;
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
    undefine st;
    for b: Bucket do
      st.rows[BUCKET_BANK][b].valid := false;
      st.rows[BUCKET_BANK][b].nextValid := false;
      refValid[b] := false;
      undefine refKey[b];
      undefine refChain[b];
      refLen[b] := 0;
    endfor;
    for k: BankId do
      ClearStage(st.banks[k].mem);
      ClearStage(st.banks[k].cmp);
      ClearStage(st.banks[k].rsp);
      st.banks[k].wbPending := false;
      st.inFlight[k] := false;
    endfor;
    for n: Node do st.free[n] := F_READY; endfor;
    st.headValid := false;
    st.issued := 0;
    st.released := 0;
    for c: Context do
      st.ctxs[c].state := C_IDLE;
      st.ctxs[c].heldValid := false;
    endfor;
    st.bus.valid := false;
    st.busPriority := CONTEXTS - 1;
    st.nodePriority := CONTEXTS - 1;
    st.allocPriority := CONTEXTS - 1;
    st.releasePriority := CONTEXTS - 1;
    st.stall := 0;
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
    st.freeCount := 0;
    for n: Node do if st.free[n] != F_USED then st.freeCount := st.freeCount + 1; endif; endfor;
  end;
endruleset;

-- Clock, with or without a new request from the front end

ruleset op: Op; k: Key do
  rule "cycle with request"
    st.released < REQUESTS & st.issued + (st.headValid ? 1 : 0) < REQUESTS
    & (!st.headValid | WillIssue(st))
  ==>
  begin
    Cycle(k, op, true);
  end;
endruleset;

rule "cycle"
  st.released < REQUESTS
==>
begin
  Cycle(1, LOOKUP, false);
end;

-- Hold the final state. Waits are caught by the watchdog.
rule "all requests answered"
  st.released = REQUESTS
==>
begin
end;

-- Ownership

invariant "node free or in exactly one chain"
  forall n: Node do
    (forall b: Bucket do ReachCount(b, n) <= 1 endforall)
    & (ReachCount(0, n) + ReachCount(1, n) <= 1)
    & !(IsFree(n) & Reachable(n))
    & !(IsFree(n) & Holders(n) > 0)
    & Holders(n) <= 1
    & (IsFree(n) | Reachable(n) | Holders(n) = 1)
  endforall;

invariant "bucket with a chain holds an entry when idle"
  Quiet(st) -> forall b: Bucket do
    st.rows[BUCKET_BANK][b].nextValid -> st.rows[BUCKET_BANK][b].valid endforall;

invariant "free count never above the free nodes"
  st.freeCount <= FreeNodes();

-- Data at rest

function BucketMatchesRef(b: Bucket): boolean;
var p: Node;
begin
  alias h: st.rows[BUCKET_BANK][b] do
  if h.valid != refValid[b] then return false; endif;
  if refValid[b] then
    if h.key != refKey[b] | h.xlat != refXlat[refKey[b]] then return false; endif;
    if !refAge[refKey[b]][h.age] then return false; endif;
  endif;
  if h.nextValid != (refLen[b] > 0) then return false; endif;
  if refLen[b] = 0 then return true; endif;
  p := h.next;
  endalias;
  for d: Depth do
    if d < refLen[b] then
      alias e: st.rows[NODE_BANK][p] do
      if !e.valid | e.key != refChain[b][d] then return false; endif;
      if e.xlat != refXlat[refChain[b][d]] then return false; endif;
      if !refAge[refChain[b][d]][e.age] then return false; endif;
      if d + 1 < refLen[b] then
        if !e.nextValid then return false; endif;
        p := e.next;
      else
        if e.nextValid then return false; endif;
      endif;
      endalias;
    endif;
  endfor;
  return true;
end;

invariant "table equals reference when every response is out"
  (st.released = st.issued & Quiet(st) & !st.banks[BUCKET_BANK].wbPending & !st.banks[NODE_BANK].wbPending
   & !st.banks[BUCKET_BANK].mem.valid & !st.banks[NODE_BANK].mem.valid)
  -> forall b: Bucket do BucketMatchesRef(b) endforall;

invariant "free nodes equal reference when every response is out"
  (st.released = st.issued & Quiet(st))
  -> (forall n: Node do IsFree(n) | Reachable(n) endforall)
     & RefFree() = FreeNodes();

-- Reached cases

cover "insert answered FULL"
  exists i: Request do i < st.issued & st.slots[i].phase = S_DONE & st.slots[i].op = INSERT
    & st.slots[i].status = ST_FULL endexists;

cover "bucket entry promoted from its chain"
  st.bus.valid & st.bus.upOp = UP_PROMOTE & st.bus.step = B_COPY;

cover "node pushed back to the free list"
  exists n: Node do st.free[n] = F_PUSHED endexists;

cover "insert takes the last free node"
  exists c: Context do st.ctxs[c].state = C_ALLOC endexists & st.freeCount = 1;

cover "age write-back pending"
  st.banks[BUCKET_BANK].wbPending | st.banks[NODE_BANK].wbPending;

cover "age write-back waits behind a rewrite"
  exists b: BankId do st.banks[b].wbPending & RewriteRead(st.banks[b].cmp) endexists;

cover "read taken while a rewrite is in MEM"
  exists b: BankId do st.banks[b].mem.valid & st.banks[b].mem.access = A_READ
    & RewriteRead(st.banks[b].cmp) endexists;

cover "update waits for its bank"
  exists b: BankId do BusTarget(st, b) & st.inFlight[b] endexists;

cover "insert held by the exhaustion rule"
  st.headValid & Updates(st.headOp) & st.freeCount < CONTEXTS & MustWait(st)
  & !exists i: Request do Busy(st, i) & st.slots[i].bucket = HashOf(st.headKey) endexists;

cover "every context busy"
  IdleContexts(st) = 0;
