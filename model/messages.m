-- Message protocol between dispatcher, stash and mover, bank tiles and timer

-- Sizes
-- model.mk runs this file as it stands and in variants that change only these
-- constants. With SHELL_LOOKUPS at 0 a lookup goes to the dispatcher in the
-- cycle it is accepted, and at 1 the shell can hold one lookup back.
-- TILE_ROOM bounds the messages that wait in a tile's two channels together.
const
  KEYS: 3;
  COPIES: 1;
  LOOKUP_IDS: 1;
  SHELL_LOOKUPS: 0;
  LIST_SIZE: 1;
  STASH_SIZE: 1;
  MAX_MOVES: 1;
  MAX_LIVE: 3;
  UPDATE_DEPTH: 2;
  PROBE_DEPTH: 2;
  TILE_ROOM: 4;
  CHANNEL_DEPTH: 1;
  NO_REQUESTER: LIST_SIZE + STASH_SIZE;

type
  Key: scalarset(KEYS);
  Copy: 0..COPIES - 1;
  Bucket: 0..1;
  Table: 0..1;
  Generation: 0..3;
  ListIndex: 0..LIST_SIZE - 1;
  StashIndex: 0..STASH_SIZE - 1;
  LookupId: scalarset(LOOKUP_IDS);
  Requester: 0..NO_REQUESTER;   -- list entries, then stash entries, then none
  Moves: 0..MAX_MOVES;
  UpdateDepth: 0..UPDATE_DEPTH;
  ProbeDepth: 0..PROBE_DEPTH;
  Taking: 0..3;                 -- tables whose tile takes a put in the lookup's cycle
  ChannelDepth: 0..CHANNEL_DEPTH;

  RequestKind: enum { REQUEST_FIND, REQUEST_PUT };
  ReplyKind: enum { REPLY_FIND, REPLY_PLACED, REPLY_SWAPPED, REPLY_FULL };

  Token: record
    key: Key;
    copy: Copy;
  end;

  Slot: record
    valid: boolean;
    key: Key;
    copy: Copy;
  end;

  WheelState: enum { WHEEL_EMPTY, WHEEL_WAITING, WHEEL_FIRED, WHEEL_STALE };
  WheelEntry: record
    state: WheelState;
    generation: Generation;
    deadline: Token;
  end;

  TokenState: record
    live: boolean;
    repeated: boolean;
  end;

  LookupState: enum { LOOKUP_IDLE, LOOKUP_SHELL, LOOKUP_MARKED, LOOKUP_JOIN };
  ResultState: enum { RESULT_WAIT, RESULT_HIT, RESULT_MISS };
  Lookup: record
    state: LookupState;
    key: Key;
    must: array[Copy] of boolean;
    late: array[Copy] of boolean;
    taken: boolean;
    takenCopy: Copy;
    result: array[Table] of ResultState;
  end;

  FindReply: record
    sent: boolean;
    received: boolean;
    duplicate: boolean;
    free: boolean;
    victimKey: Key;
    victimGeneration: Generation;
  end;

  ListState: enum { LIST_FREE, LIST_WAIT_FIND, LIST_WAIT_STASH };
  ListEntry: record
    state: ListState;
    token: Token;
    cancelled: boolean;
    duplicate: boolean;
    reply: array[Table] of FindReply;
  end;

  -- which of the shell's two registers took its request in an earlier cycle
  ShellOrder: enum { OLDER_NONE, OLDER_INSERT, OLDER_LOOKUP };

  StashState: enum { STASH_FREE, STASH_PENDING, STASH_HELD, STASH_GONE };
  FindState: enum { FIND_NONE, FIND_SENT, FIND_DONE };
  StashEntry: record
    state: StashState;
    key: Key;
    origin: Table;
    moves: Moves;
    copy: Copy;
    hasDeadline: boolean;
    deadline: Token;
    waitDeadline: boolean;
    marked: boolean;
    markedBy: LookupId;
    find: FindState;
    findFree: boolean;
    findKey: Key;
    findGeneration: Generation;
  end;

  TileRequest: record
    kind: RequestKind;
    bucket: Bucket;
    key: Key;
    copy: Copy;
    deadline: Token;
    hintValid: boolean;
    hintKey: Key;
    hintGeneration: Generation;
    stash: StashIndex;
    requester: Requester;
  end;
  UpdateChannel: record
    count: UpdateDepth;
    entry: array[0..UPDATE_DEPTH - 1] of TileRequest;
  end;

  Probe: record
    bucket: Bucket;
    key: Key;
    lookupId: LookupId;
  end;
  ProbeChannel: record
    count: ProbeDepth;
    entry: array[0..PROBE_DEPTH - 1] of Probe;
  end;

  Reply: record
    kind: ReplyKind;
    requester: Requester;
    bucket: Bucket;
    duplicate: boolean;
    free: boolean;
    key: Key;
    generation: Generation;
    copy: Copy;
  end;
  ReplyQueue: record
    count: ChannelDepth;
    entry: array[0..CHANNEL_DEPTH - 1] of Reply;
  end;

  Arm: record
    bucket: Bucket;
    generation: Generation;
    deadline: Token;
    swap: boolean;
    stash: StashIndex;
  end;

  Expiry: record
    bucket: Bucket;
    generation: Generation;
    deadline: Token;
  end;
  ExpiryQueue: record
    count: ChannelDepth;
    entry: array[0..CHANNEL_DEPTH - 1] of Expiry;
  end;

  OldDeadline: record
    stash: StashIndex;
    deadline: Token;
  end;
  OldDeadlineQueue: record
    count: ChannelDepth;
    entry: array[0..CHANNEL_DEPTH - 1] of OldDeadline;
  end;

var
  slot: array[Bucket] of Slot;
  wheel: array[Bucket] of WheelEntry;
  token: array[Key] of array[Copy] of TokenState;
  lookup: array[LookupId] of Lookup;
  inputsOpen: boolean;
  ingressFull: boolean;
  ingressToken: Token;
  olderInShell: ShellOrder;
  list: array[ListIndex] of ListEntry;
  stash: array[StashIndex] of StashEntry;
  lock: array[Bucket] of Requester;
  updateChannel: array[Table] of UpdateChannel;
  probeChannel: array[Table] of ProbeChannel;
  replyQueue: array[Table] of ReplyQueue;
  expiryQueue: array[Table] of ExpiryQueue;
  oldDeadlineQueue: OldDeadlineQueue;

-- Hashing
-- Every key hashes to bucket A0 in table A and bucket B0 in table B, so with
-- one slot a bucket a third live key forces a displacement.

function BucketOf(k: Key; table: Table): Bucket;
begin
  return table;
end;

function TileOf(b: Bucket): Table;
begin
  return b;
end;

function StashRequester(s: StashIndex): Requester;
begin
  return LIST_SIZE + s;
end;

-- Queues

procedure PushUpdate(var q: UpdateChannel; m: TileRequest);
begin
  assert q.count < UPDATE_DEPTH "update channel overflow";
  q.entry[q.count] := m;
  q.count := q.count + 1;
end;

procedure PopUpdate(var q: UpdateChannel);
begin
  for i: 0..UPDATE_DEPTH - 1 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  undefine q.entry[UPDATE_DEPTH - 1];
  q.count := q.count - 1;
end;

procedure PushProbe(var q: ProbeChannel; m: Probe);
begin
  assert q.count < PROBE_DEPTH "probe channel overflow";
  q.entry[q.count] := m;
  q.count := q.count + 1;
end;

procedure PopProbe(var q: ProbeChannel);
begin
  for i: 0..PROBE_DEPTH - 1 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  undefine q.entry[PROBE_DEPTH - 1];
  q.count := q.count - 1;
end;

procedure PushReply(var q: ReplyQueue; m: Reply);
begin
  assert q.count < CHANNEL_DEPTH "reply queue overflow";
  q.entry[q.count] := m;
  q.count := q.count + 1;
end;

procedure PopReply(var q: ReplyQueue);
begin
  for i: 0..CHANNEL_DEPTH - 1 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  undefine q.entry[CHANNEL_DEPTH - 1];
  q.count := q.count - 1;
end;

procedure PushExpiry(var q: ExpiryQueue; m: Expiry);
begin
  assert q.count < CHANNEL_DEPTH "expiry queue overflow";
  q.entry[q.count] := m;
  q.count := q.count + 1;
end;

procedure PopExpiry(var q: ExpiryQueue);
begin
  for i: 0..CHANNEL_DEPTH - 1 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  undefine q.entry[CHANNEL_DEPTH - 1];
  q.count := q.count - 1;
end;

procedure PushOldDeadline(var q: OldDeadlineQueue; m: OldDeadline);
begin
  assert q.count < CHANNEL_DEPTH "old deadline queue overflow";
  q.entry[q.count] := m;
  q.count := q.count + 1;
end;

procedure PopOldDeadline(var q: OldDeadlineQueue);
begin
  for i: 0..CHANNEL_DEPTH - 1 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  undefine q.entry[CHANNEL_DEPTH - 1];
  q.count := q.count - 1;
end;

-- Completions and bookkeeping

procedure Complete(t: Token);
begin
  assert token[t.key][t.copy].live "second completion for one insert";
  token[t.key][t.copy].live := false;
  undefine token[t.key][t.copy].repeated;
  for l: LookupId do
    if lookup[l].state != LOOKUP_IDLE then
      if lookup[l].key = t.key then
        lookup[l].must[t.copy] := false;
      end;
    end;
  end;

  -- forget deadlines of gone entries
  for b: Bucket do
    if wheel[b].state = WHEEL_WAITING then
      if wheel[b].deadline = t then
        wheel[b].state := WHEEL_STALE;
        undefine wheel[b].deadline;
      end;
    elsif wheel[b].state = WHEEL_FIRED then
      if wheel[b].deadline = t then
        undefine wheel[b];
        wheel[b].state := WHEEL_EMPTY;
      end;
    end;
  end;
end;

procedure CompleteUnmatched(l: LookupId);
begin
  for c: Copy do
    assert !lookup[l].must[c] "lookup missed an entry accepted before it";
  end;
  undefine lookup[l];
  lookup[l].state := LOOKUP_IDLE;
end;

procedure CompleteMatched(l: LookupId; t: Token);
begin
  assert !lookup[l].late[t.copy] "lookup matched an insert accepted after it";
  -- of two lookups of one live key the first matches and the later one is unmatched
  assert !(exists m: LookupId do
             m != l & lookup[m].state != LOOKUP_IDLE & lookup[m].key = t.key & lookup[m].must[t.copy]
           end) "lookup matched an entry owed to an earlier lookup";
  Complete(t);
end;

function TokenOf(k: Key; c: Copy): Token;
var t: Token;
begin
  t.key := k;
  t.copy := c;
  return t;
end;

procedure FreeList(i: ListIndex);
begin
  undefine list[i];
  list[i].state := LIST_FREE;
end;

procedure FreeStash(s: StashIndex);
begin
  undefine stash[s];
  stash[s].state := STASH_FREE;
end;

procedure Unlock(b: Bucket; r: Requester);
begin
  assert lock[b] = r "bucket unlocked by a requester that does not hold it";
  lock[b] := NO_REQUESTER;
end;

-- An entry whose victim has left keeps its index until the old deadline and the
-- find reply that are still on their way have arrived.
procedure ReleaseStash(s: StashIndex; waitDeadline: boolean);
var k: Key;
    origin: Table;
    find: FindState;
begin
  k := stash[s].key;
  origin := stash[s].origin;
  find := stash[s].find;
  if find = FIND_DONE then
    Unlock(BucketOf(k, 1 - origin), StashRequester(s));
  end;
  undefine stash[s];
  if find != FIND_SENT & !waitDeadline then
    stash[s].state := STASH_FREE;
  else
    stash[s].state := STASH_GONE;
    stash[s].key := k;
    stash[s].origin := origin;
    stash[s].waitDeadline := waitDeadline;
    if find = FIND_SENT then
      stash[s].find := FIND_SENT;
    else
      stash[s].find := FIND_NONE;
    end;
  end;
end;

procedure SendPut(table: Table; t: Token; deadline: Token; hinted: boolean;
                  hintKey: Key; hintGeneration: Generation; s: StashIndex);
var m: TileRequest;
begin
  undefine m;
  m.kind := REQUEST_PUT;
  m.bucket := BucketOf(t.key, table);
  m.key := t.key;
  m.copy := t.copy;
  m.deadline := deadline;
  m.hintValid := hinted;
  if hinted then
    m.hintKey := hintKey;
    m.hintGeneration := hintGeneration;
    m.stash := s;
    m.requester := StashRequester(s);
  else
    m.requester := NO_REQUESTER;
  end;
  PushUpdate(updateChannel[table], m);
end;

procedure SendFind(table: Table; k: Key; r: Requester);
var m: TileRequest;
begin
  undefine m;
  m.kind := REQUEST_FIND;
  m.bucket := BucketOf(k, table);
  m.key := k;
  m.requester := r;
  PushUpdate(updateChannel[table], m);
end;

procedure AllocateVictim(s: StashIndex; k: Key; origin: Table; moves: Moves);
begin
  undefine stash[s];
  stash[s].state := STASH_PENDING;
  stash[s].key := k;
  stash[s].origin := origin;
  stash[s].moves := moves;
  stash[s].hasDeadline := false;
  stash[s].marked := false;
  stash[s].find := FIND_NONE;
end;

function FreeStashEntry(): StashIndex;
begin
  for s: StashIndex do
    if stash[s].state = STASH_FREE then
      return s;
    end;
  end;
  error "no free stash entry";
end;

function HasFreeStashEntry(): boolean;
begin
  return exists s: StashIndex do stash[s].state = STASH_FREE end;
end;

function PendingVictim(k: Key): boolean;
begin
  return exists s: StashIndex do stash[s].state = STASH_PENDING & stash[s].key = k end;
end;

function HeldVictim(k: Key): boolean;
begin
  return exists s: StashIndex do stash[s].state = STASH_HELD & stash[s].key = k end;
end;

function MarkedVictim(k: Key): boolean;
begin
  return exists s: StashIndex do stash[s].state = STASH_PENDING & stash[s].key = k & stash[s].marked end;
end;

function ShellHoldsLookup(): boolean;
begin
  return exists l: LookupId do lookup[l].state = LOOKUP_SHELL end;
end;

function ShellHoldsLookupOf(k: Key): boolean;
begin
  return exists l: LookupId do lookup[l].state = LOOKUP_SHELL & lookup[l].key = k end;
end;

function Quiet(): boolean;
begin
  return (forall k: Key do forall c: Copy do !token[k][c].live end end)
         & (forall l: LookupId do lookup[l].state = LOOKUP_IDLE end);
end;

function LiveCount(): 0..KEYS * COPIES;
var n: 0..KEYS * COPIES;
begin
  n := 0;
  for k: Key do
    for c: Copy do
      if token[k][c].live then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function CopyCount(k: Key): 0..8;
var n: 0..8;
begin
  n := 0;
  for b: Bucket do
    if slot[b].valid then
      if slot[b].key = k then
        n := n + 1;
      end;
    end;
  end;
  for s: StashIndex do
    if stash[s].state = STASH_HELD then
      if stash[s].key = k then
        n := n + 1;
      end;
    end;
  end;
  for table: Table do
    for i: 0..UPDATE_DEPTH - 1 do
      if i < updateChannel[table].count then
        if updateChannel[table].entry[i].kind = REQUEST_PUT & updateChannel[table].entry[i].key = k then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- Generations
-- Every stored generation is kept relative to its slot's current one, so a
-- slot always reads as generation 0 and a write shifts every reference to it.
-- This only renames values, and it keeps old generations from splitting states.

function Older(g: Generation): Generation;
begin
  return (g + 3) % 4;
end;

procedure AdvanceGeneration(b: Bucket);
var table: Table;
begin
  table := TileOf(b);
  if wheel[b].state != WHEEL_EMPTY then
    wheel[b].generation := Older(wheel[b].generation);
  end;
  for i: 0..UPDATE_DEPTH - 1 do
    if i < updateChannel[table].count then
      if updateChannel[table].entry[i].bucket = b & updateChannel[table].entry[i].kind = REQUEST_PUT then
        if updateChannel[table].entry[i].hintValid then
          updateChannel[table].entry[i].hintGeneration := Older(updateChannel[table].entry[i].hintGeneration);
        end;
      end;
    end;
  end;
  for i: 0..CHANNEL_DEPTH - 1 do
    if i < expiryQueue[table].count then
      if expiryQueue[table].entry[i].bucket = b then
        expiryQueue[table].entry[i].generation := Older(expiryQueue[table].entry[i].generation);
      end;
    end;
    if i < replyQueue[table].count then
      if replyQueue[table].entry[i].bucket = b & !isundefined(replyQueue[table].entry[i].generation) then
        replyQueue[table].entry[i].generation := Older(replyQueue[table].entry[i].generation);
      end;
    end;
  end;
  for i: ListIndex do
    if list[i].state != LIST_FREE then
      if BucketOf(list[i].token.key, table) = b then
        if list[i].reply[table].received then
          if !list[i].reply[table].free then
            list[i].reply[table].victimGeneration := Older(list[i].reply[table].victimGeneration);
          end;
        end;
      end;
    end;
  end;
  for s: StashIndex do
    if stash[s].state != STASH_FREE then
      if stash[s].find = FIND_DONE & TileOf(b) != stash[s].origin then
        if BucketOf(stash[s].key, 1 - stash[s].origin) = b & !stash[s].findFree then
          stash[s].findGeneration := Older(stash[s].findGeneration);
        end;
      end;
    end;
  end;
end;

-- An expiry that is three writes old would match the slot again after one
-- more write, so the tile must take it first.
function ExpiryWouldWrap(b: Bucket): boolean;
begin
  return exists i: 0..CHANNEL_DEPTH - 1 do
    i < expiryQueue[TileOf(b)].count
    & expiryQueue[TileOf(b)].entry[i].bucket = b
    & expiryQueue[TileOf(b)].entry[i].generation = 1
  end;
end;

-- Dispatcher: replies

procedure TakeReply(table: Table; m: Reply);
var i: ListIndex;
    s: StashIndex;
begin
  assert m.requester != NO_REQUESTER "reply without requester";

  if m.requester < LIST_SIZE then
    i := m.requester;
    assert m.kind = REPLY_FIND "put reply for an in-flight insert";
    assert list[i].state = LIST_WAIT_FIND & list[i].reply[table].sent "find reply for an insert that sent no find";
    assert !list[i].reply[table].received "second find reply";
    list[i].reply[table].received := true;
    list[i].reply[table].duplicate := m.duplicate;
    list[i].reply[table].free := m.free;
    if !m.free then
      list[i].reply[table].victimKey := m.key;
      list[i].reply[table].victimGeneration := m.generation;
    end;
  else
    s := m.requester - LIST_SIZE;
    assert stash[s].state != STASH_FREE "reply for a free stash entry";
    switch m.kind
    case REPLY_FIND:
      assert stash[s].find = FIND_SENT "find reply for a stash entry that sent no find";
      assert !m.duplicate "mover found a second copy of its key";
      if stash[s].state = STASH_GONE then
        Unlock(BucketOf(stash[s].key, 1 - stash[s].origin), StashRequester(s));
        stash[s].find := FIND_NONE;
        if !stash[s].waitDeadline then
          FreeStash(s);
        end;
      else
        stash[s].find := FIND_DONE;
        stash[s].findFree := m.free;
        if !m.free then
          stash[s].findKey := m.key;
          stash[s].findGeneration := m.generation;
        end;
      end;
    case REPLY_PLACED:
      assert stash[s].state = STASH_PENDING "placed reply for a stash entry that is not pending";
      if stash[s].marked then
        CompleteUnmatched(stash[s].markedBy);
      end;
      ReleaseStash(s, false);
    case REPLY_SWAPPED:
      assert stash[s].state = STASH_PENDING "swapped reply for a stash entry that is not pending";
      assert m.key = stash[s].key "swapped victim differs from the hint";
      stash[s].copy := m.copy;
      if stash[s].hasDeadline then
        assert stash[s].deadline = TokenOf(m.key, m.copy) "victim took another entry's deadline";
      end;
      if stash[s].marked then
        CompleteMatched(stash[s].markedBy, TokenOf(m.key, m.copy));
        undefine lookup[stash[s].markedBy];
        lookup[stash[s].markedBy].state := LOOKUP_IDLE;
        ReleaseStash(s, !stash[s].hasDeadline);
      else
        stash[s].state := STASH_HELD;
      end;
    case REPLY_FULL:
      error "hinted put into a locked bucket answered full";
    end;
  end;
end;

-- Timer
-- An arm is written into the wheel in the cycle of its put. The delay of the
-- arm channel is left out, because an expiry that the scan sent just before the
-- put has the same effect as one sent from the old wheel entry after it.

procedure ArmWheel(m: Arm);
var b: Bucket;
    o: OldDeadline;
begin
  b := m.bucket;
  if m.swap then
    assert wheel[b].state = WHEEL_WAITING | wheel[b].state = WHEEL_FIRED "swap arm found no deadline to return";
    o.stash := m.stash;
    o.deadline := wheel[b].deadline;
    PushOldDeadline(oldDeadlineQueue, o);
  end;
  wheel[b].state := WHEEL_WAITING;
  wheel[b].generation := m.generation;
  wheel[b].deadline := m.deadline;
end;

-- Bank tiles
-- Taking a message from its channel stands for its arrival, and the tile
-- performs it in that step. One bucket per tile makes arrival order and the
-- order in which the tile performs a bucket's operations the same.

-- The tile can leave an update in its channel for any number of steps. It
-- cannot take one while a reply has no room or while an expiry would wrap.
function UpdateReady(table: Table): boolean;
begin
  return updateChannel[table].count > 0
         & !(updateChannel[table].entry[0].kind = REQUEST_PUT
             & ExpiryWouldWrap(updateChannel[table].entry[0].bucket))
         & replyQueue[table].count < CHANNEL_DEPTH & oldDeadlineQueue.count < CHANNEL_DEPTH;
end;

procedure TakeUpdate(table: Table);
var m: TileRequest;
    b: Bucket;
    r: Reply;
    a: Arm;
begin
  assert UpdateReady(table) "update taken while update_ready is low";
  m := updateChannel[table].entry[0];
  PopUpdate(updateChannel[table]);
  b := m.bucket;
  undefine r;
  undefine a;
  r.requester := m.requester;
  r.bucket := b;

  if m.kind = REQUEST_FIND then
    r.kind := REPLY_FIND;
    r.free := !slot[b].valid;
    if slot[b].valid then
      r.duplicate := slot[b].key = m.key;
      r.key := slot[b].key;
      r.generation := 0;
    else
      r.duplicate := false;
    end;
    TakeReply(table, r);
  else
    a.bucket := b;
    a.deadline := m.deadline;
    a.swap := false;
    if m.hintValid & slot[b].valid then
      if slot[b].key = m.hintKey & m.hintGeneration = 0 then
        r.kind := REPLY_SWAPPED;
        r.key := slot[b].key;
        r.copy := slot[b].copy;
        a.swap := true;
        a.stash := m.stash;
      end;
    end;
    if a.swap | !slot[b].valid then
      if !a.swap then
        r.kind := REPLY_PLACED;
      end;
      AdvanceGeneration(b);
      slot[b].valid := true;
      slot[b].key := m.key;
      slot[b].copy := m.copy;
      a.generation := 0;
      ArmWheel(a);
    else
      assert m.hintValid "put without a hint found its bucket full";
      r.kind := REPLY_FULL;
      r.key := slot[b].key;
      r.generation := 0;
    end;
    if m.requester != NO_REQUESTER then
      PushReply(replyQueue[table], r);
    end;
  end;
end;

procedure TakeProbe(table: Table);
var m: Probe;
    b: Bucket;
    l: LookupId;
    hit: boolean;
begin
  m := probeChannel[table].entry[0];
  PopProbe(probeChannel[table]);
  b := m.bucket;
  hit := false;
  if slot[b].valid then
    if slot[b].key = m.key then
      hit := true;
      CompleteMatched(m.lookupId, TokenOf(slot[b].key, slot[b].copy));
      slot[b].valid := false;
      undefine slot[b].key;
      undefine slot[b].copy;
    end;
  end;

  -- join
  l := m.lookupId;
  assert lookup[l].state = LOOKUP_JOIN "result for a lookup that is not joining";
  assert lookup[l].result[table] = RESULT_WAIT "second result from one table";
  if hit then
    lookup[l].result[table] := RESULT_HIT;
  else
    lookup[l].result[table] := RESULT_MISS;
  end;
  if lookup[l].result[1 - table] != RESULT_WAIT then
    assert !(hit & lookup[l].result[1 - table] = RESULT_HIT) "lookup hit in both tables";
    if !hit & lookup[l].result[1 - table] = RESULT_MISS then
      CompleteUnmatched(l);
    else
      undefine lookup[l];
      lookup[l].state := LOOKUP_IDLE;
    end;
  end;
end;

-- Channel room and holds

function UpdateRoom(table: Table): boolean;
begin
  return updateChannel[table].count < UPDATE_DEPTH
         & updateChannel[table].count + probeChannel[table].count < TILE_ROOM;
end;

function ProbeRoom(table: Table): boolean;
begin
  return probeChannel[table].count < PROBE_DEPTH
         & updateChannel[table].count + probeChannel[table].count < TILE_ROOM;
end;

-- bit 0 table A, bit 1 table B
function Takes(taking: Taking; table: Table): boolean;
begin
  return (taking / (1 + table)) % 2 = 1;
end;

-- put of the key, or hinted put whose victim has the key
function PutConcerns(m: TileRequest; k: Key): boolean;
begin
  return m.kind = REQUEST_PUT & (m.key = k | (m.hintValid & m.hintKey = k));
end;

-- Such a put holds the lookup while it is second in the channel or first and
-- not taken by the tile in the lookup's cycle.
function PutWaiting(table: Table; k: Key; taking: boolean): boolean;
begin
  return exists i: 0..UPDATE_DEPTH - 1 do
    i < updateChannel[table].count & !(taking & i = 0)
    & PutConcerns(updateChannel[table].entry[i], k)
  end;
end;

-- The tiles that take an update in the lookup's cycle only take a put that
-- it waits for, since any other update could as well go in a step of its own.
function LookupMayGo(k: Key; taking: Taking): boolean;
begin
  return forall table: Table do
    ProbeRoom(table)
    & (Takes(taking, table) ->
         UpdateReady(table) & PutConcerns(updateChannel[table].entry[0], k))
    & !PutWaiting(table, k, Takes(taking, table))
  end;
end;

function ProbeWaiting(table: Table; b: Bucket): boolean;
begin
  return exists i: 0..PROBE_DEPTH - 1 do
    i < probeChannel[table].count & probeChannel[table].entry[i].bucket = b
  end;
end;

-- A probe sent before a put must still find the put's victim in its slot, and
-- must not find an insert accepted after its lookup.
function PutMayGo(table: Table; b: Bucket): boolean;
begin
  return UpdateRoom(table) & !ProbeWaiting(table, b);
end;

-- Start

startstate
begin
  for b: Bucket do
    undefine slot[b];
    slot[b].valid := false;
    undefine wheel[b];
    wheel[b].state := WHEEL_EMPTY;
    lock[b] := NO_REQUESTER;
  end;
  for k: Key do
    for c: Copy do
      undefine token[k][c];
      token[k][c].live := false;
    end;
  end;
  for l: LookupId do
    undefine lookup[l];
    lookup[l].state := LOOKUP_IDLE;
  end;
  inputsOpen := true;
  ingressFull := false;
  undefine ingressToken;
  olderInShell := OLDER_NONE;
  for i: ListIndex do
    FreeList(i);
  end;
  for s: StashIndex do
    FreeStash(s);
  end;
  for table: Table do
    undefine updateChannel[table];
    updateChannel[table].count := 0;
    undefine probeChannel[table];
    probeChannel[table].count := 0;
    undefine replyQueue[table];
    replyQueue[table].count := 0;
    undefine expiryQueue[table];
    expiryQueue[table].count := 0;
  end;
  undefine oldDeadlineQueue;
  oldDeadlineQueue.count := 0;
end;

-- Engine and shell
-- The shell holds one insert, and SHELL_LOOKUPS lookups, between the pins and
-- the dispatcher. olderInShell says which of the two was accepted in an
-- earlier cycle while both are held. A lookup's late flags mark inserts of its
-- key accepted in a later cycle, which it must never match.
-- A lookup takes the held insert of its key unless the insert is younger, and
-- the insert's only completion is then the lookup's match.

procedure AcceptInsert(k: Key; c: Copy);
begin
  token[k][c].live := true;
  -- a copy that an accepted lookup consumes has ended before this insert
  token[k][c].repeated := exists d: Copy do
                            d != c & token[k][d].live &
                            !(exists m: LookupId do
                                lookup[m].state != LOOKUP_IDLE & lookup[m].key = k & lookup[m].must[d]
                              end)
                          end;
  ingressFull := true;
  ingressToken := TokenOf(k, c);
end;

procedure AcceptLookup(l: LookupId; k: Key);
begin
  lookup[l].state := LOOKUP_SHELL;
  lookup[l].key := k;
  -- an entry already claimed by a marked stash entry is not owed to this lookup
  for c: Copy do
    -- nor is one that an earlier lookup of the key is owed
    lookup[l].must[c] := token[k][c].live & !MarkedVictim(k) &
                         !(exists m: LookupId do
                             m != l & lookup[m].state != LOOKUP_IDLE & lookup[m].key = k & lookup[m].must[c]
                           end);
    lookup[l].late[c] := false;
  end;
  lookup[l].taken := false;
end;

-- A held insert is younger than a lookup only if the lookup was accepted in an
-- earlier cycle, so a lookup also takes an insert accepted in its own cycle.
function TakeableInsert(k: Key): boolean;
begin
  return ingressFull & olderInShell != OLDER_LOOKUP & ingressToken.key = k;
end;

-- The taken insert leaves the register at once. Kept there until its turn, it
-- would only hold back later inserts, which the engine can do anyway.
procedure TakeInsert(l: LookupId);
begin
  lookup[l].taken := true;
  lookup[l].takenCopy := ingressToken.copy;
  ingressFull := false;
  undefine ingressToken;
  olderInShell := OLDER_NONE;
end;

procedure DispatchLookup(l: LookupId);
var m: Probe;
    k: Key;
    matched: boolean;
begin
  k := lookup[l].key;
  olderInShell := OLDER_NONE;
  matched := false;

  -- insert taken in the shell
  if lookup[l].taken then
    matched := true;
    CompleteMatched(l, TokenOf(k, lookup[l].takenCopy));
  end;

  -- in-flight list
  for i: ListIndex do
    if !matched & list[i].state != LIST_FREE then
      if !list[i].cancelled & list[i].token.key = k then
        matched := true;
        CompleteMatched(l, list[i].token);
        if !list[i].reply[0].sent & !list[i].reply[1].sent then
          FreeList(i);
        else
          list[i].cancelled := true;
        end;
      end;
    end;
  end;

  -- The stash is compared only when the list misses, because a pending entry
  -- may carry a victim that has left while a newer insert of its key waits in
  -- the list.
  for s: StashIndex do
    if !matched & (stash[s].state = STASH_PENDING | stash[s].state = STASH_HELD) then
      if !stash[s].marked & stash[s].key = k then
        matched := true;
        if stash[s].state = STASH_HELD then
          CompleteMatched(l, TokenOf(k, stash[s].copy));
          ReleaseStash(s, !stash[s].hasDeadline);
        else
          stash[s].marked := true;
          stash[s].markedBy := l;
          lookup[l].state := LOOKUP_MARKED;
        end;
      end;
    end;
  end;

  -- both tables
  if !matched then
    lookup[l].state := LOOKUP_JOIN;
    for table: Table do
      lookup[l].result[table] := RESULT_WAIT;
      m.bucket := BucketOf(k, table);
      m.key := k;
      m.lookupId := l;
      PushProbe(probeChannel[table], m);
    end;
  end;

  if lookup[l].state = LOOKUP_SHELL then
    undefine lookup[l];
    lookup[l].state := LOOKUP_IDLE;
  end;
end;

-- The tiles named by taking take the head of their update channel in the
-- lookup's cycle, which lets the lookup pass a put of its key there. The
-- lookup's probes only reach the tiles in a later step.
procedure DispatchTakingPuts(l: LookupId; taking: Taking);
begin
  for table: Table do
    if Takes(taking, table) then
      TakeUpdate(table);
    end;
  end;
  DispatchLookup(l);
end;

ruleset k: Key; c: Copy do
  rule "insert accepted"
    inputsOpen & !token[k][c].live & !ingressFull & LiveCount() < MAX_LIVE
  ==>
  begin
    AcceptInsert(k, c);
    if ShellHoldsLookup() then
      olderInShell := OLDER_LOOKUP;
    end;
    for l: LookupId do
      if lookup[l].state != LOOKUP_IDLE then
        if lookup[l].key = k then
          lookup[l].late[c] := true;
        end;
      end;
    end;
  end;
end;

-- Without a shell register for lookups a lookup takes the held insert of its
-- key and is dispatched in the cycle it is accepted. A lookup that the
-- dispatcher would hold is not accepted yet.
ruleset l: LookupId; k: Key; taking: Taking do
  rule "lookup accepted"
    inputsOpen & lookup[l].state = LOOKUP_IDLE & !ShellHoldsLookup()
    & (SHELL_LOOKUPS = 1 -> taking = 0)
    & (SHELL_LOOKUPS = 0 -> LookupMayGo(k, taking))
  ==>
  begin
    AcceptLookup(l, k);
    if SHELL_LOOKUPS = 0 then
      if TakeableInsert(k) then
        TakeInsert(l);
      end;
      DispatchTakingPuts(l, taking);
    elsif ingressFull then
      olderInShell := OLDER_INSERT;
    end;
  end;
end;

-- Neither request is older than the other, so the interface leaves the
-- outcome free and neither waits for the other.
ruleset l: LookupId; lookupKey: Key; k: Key; c: Copy do
  rule "lookup and insert accepted in one cycle"
    SHELL_LOOKUPS = 1 & inputsOpen & lookup[l].state = LOOKUP_IDLE & !ShellHoldsLookup()
    & !token[k][c].live & !ingressFull & LiveCount() < MAX_LIVE
  ==>
  begin
    AcceptLookup(l, lookupKey);
    AcceptInsert(k, c);
    olderInShell := OLDER_NONE;
  end;
end;

rule "inputs stop"
  inputsOpen
==>
begin
  inputsOpen := false;
end;

rule "inputs resume"
  !inputsOpen & Quiet()
==>
begin
  inputsOpen := true;
end;

-- Dispatcher: lookups
-- A held lookup reaches the hash register in some step, so it may take the
-- insert in any step, but it is never dispatched past one that it could take.

ruleset l: LookupId do
  rule "lookup takes insert in the shell"
    lookup[l].state = LOOKUP_SHELL & !lookup[l].taken & TakeableInsert(lookup[l].key)
  ==>
  begin
    TakeInsert(l);
  end;
end;

ruleset l: LookupId; taking: Taking do
  rule "dispatcher takes lookup"
    lookup[l].state = LOOKUP_SHELL
    & !TakeableInsert(lookup[l].key)
    & LookupMayGo(lookup[l].key, taking)
  ==>
  begin
    DispatchTakingPuts(l, taking);
  end;
end;

-- Dispatcher: inserts

ruleset i: ListIndex do
  rule "insert enters in-flight list"
    ingressFull & list[i].state = LIST_FREE
    & !(olderInShell = OLDER_LOOKUP & ShellHoldsLookupOf(ingressToken.key))
  ==>
  var k: Key;
  begin
    k := ingressToken.key;
    undefine list[i];
    list[i].state := LIST_WAIT_FIND;
    list[i].token := ingressToken;
    list[i].cancelled := false;
    -- only inserts accepted before this one are in the list
    list[i].duplicate := exists j: ListIndex do
      j != i & list[j].state != LIST_FREE & !list[j].cancelled & list[j].token.key = k
    end;
    for table: Table do
      list[i].reply[table].sent := false;
      list[i].reply[table].received := false;
    end;
    ingressFull := false;
    undefine ingressToken;
    olderInShell := OLDER_NONE;
  end;
end;

procedure SendInsertFind(i: ListIndex; table: Table);
var k: Key;
begin
  k := list[i].token.key;
  lock[BucketOf(k, table)] := i;
  list[i].reply[table].sent := true;
  SendFind(table, k, i);
end;

-- Both finds go out in one cycle and only when both buckets are unlocked, so
-- an insert never holds one lock while it waits for the other. They also wait
-- behind a probe of their bucket, which may belong to an older lookup of the
-- key, because a find ahead of it would see the entry that the probe takes.
ruleset i: ListIndex do
  rule "insert sends finds"
    list[i].state = LIST_WAIT_FIND & !list[i].cancelled
    & !list[i].reply[0].sent & !list[i].reply[1].sent
    & !PendingVictim(list[i].token.key)
    & forall table: Table do
        lock[BucketOf(list[i].token.key, table)] = NO_REQUESTER
        & UpdateRoom(table) & !ProbeWaiting(table, BucketOf(list[i].token.key, table))
      end
  ==>
  begin
    if HeldVictim(list[i].token.key) then
      list[i].duplicate := true;
    end;
    for table: Table do
      SendInsertFind(i, table);
    end;
  end;
end;

function Refused(i: ListIndex): boolean;
begin
  return list[i].duplicate | list[i].reply[0].duplicate | list[i].reply[1].duplicate;
end;

function FreeTable(i: ListIndex): Table;
begin
  if list[i].reply[0].free then
    return 0;
  else
    return 1;
  end;
end;

ruleset i: ListIndex do
  rule "insert decides"
    list[i].state = LIST_WAIT_FIND & !list[i].cancelled
    & list[i].reply[0].received & list[i].reply[1].received
    & (!Refused(i) & (list[i].reply[0].free | list[i].reply[1].free) ->
         PutMayGo(FreeTable(i), BucketOf(list[i].token.key, FreeTable(i))))
  ==>
  var t: Token;
      k: Key;
  begin
    t := list[i].token;
    k := t.key;
    if Refused(i) then
      assert token[k][t.copy].repeated "insert refused although its key was not live";
      Complete(t);
      Unlock(BucketOf(k, 0), i);
      Unlock(BucketOf(k, 1), i);
      FreeList(i);
    elsif list[i].reply[0].free | list[i].reply[1].free then
      SendPut(FreeTable(i), t, t, false, k, 0, 0);
      Unlock(BucketOf(k, 0), i);
      Unlock(BucketOf(k, 1), i);
      FreeList(i);
    else
      list[i].state := LIST_WAIT_STASH;
    end;
  end;

  -- A matched insert gives up its buckets once the replies of the finds it
  -- sent are back.
  rule "cancelled insert gives up its buckets"
    list[i].state != LIST_FREE & list[i].cancelled
    & forall table: Table do list[i].reply[table].sent -> list[i].reply[table].received end
  ==>
  var k: Key;
  begin
    k := list[i].token.key;
    for table: Table do
      if list[i].reply[table].sent then
        Unlock(BucketOf(k, table), i);
      end;
    end;
    FreeList(i);
  end;
end;

ruleset i: ListIndex; table: Table do
  rule "insert sends hinted put"
    list[i].state = LIST_WAIT_STASH & !list[i].cancelled
    & HasFreeStashEntry() & PutMayGo(table, BucketOf(list[i].token.key, table))
  ==>
  var t: Token;
      k: Key;
      s: StashIndex;
  begin
    t := list[i].token;
    k := t.key;
    s := FreeStashEntry();
    AllocateVictim(s, list[i].reply[table].victimKey, table, 0);
    SendPut(table, t, t, true, list[i].reply[table].victimKey,
            list[i].reply[table].victimGeneration, s);
    Unlock(BucketOf(k, 0), i);
    Unlock(BucketOf(k, 1), i);
    FreeList(i);
  end;
end;

-- Dispatcher: replies and old deadlines

ruleset table: Table do
  rule "dispatcher takes reply"
    replyQueue[table].count > 0
  ==>
  var m: Reply;
  begin
    m := replyQueue[table].entry[0];
    PopReply(replyQueue[table]);
    TakeReply(table, m);
  end;
end;

rule "dispatcher takes old deadline"
  oldDeadlineQueue.count > 0
==>
var m: OldDeadline;
    s: StashIndex;
begin
  m := oldDeadlineQueue.entry[0];
  PopOldDeadline(oldDeadlineQueue);
  s := m.stash;
  assert stash[s].state != STASH_FREE "old deadline for a free stash entry";
  if stash[s].state = STASH_GONE then
    assert stash[s].waitDeadline "old deadline for a stash entry that expects none";
    stash[s].waitDeadline := false;
    if stash[s].find = FIND_NONE then
      FreeStash(s);
    end;
  else
    assert !stash[s].hasDeadline "second old deadline";
    stash[s].hasDeadline := true;
    stash[s].deadline := m.deadline;
    if stash[s].state = STASH_HELD then
      assert stash[s].deadline = TokenOf(stash[s].key, stash[s].copy) "victim took another entry's deadline";
    end;
  end;
end;

-- Mover

ruleset s: StashIndex do
  rule "mover sends find"
    (stash[s].state = STASH_PENDING | stash[s].state = STASH_HELD) & !stash[s].marked
    & stash[s].find = FIND_NONE & stash[s].moves < MAX_MOVES
    & lock[BucketOf(stash[s].key, 1 - stash[s].origin)] = NO_REQUESTER
    & UpdateRoom(1 - stash[s].origin)
  ==>
  begin
    lock[BucketOf(stash[s].key, 1 - stash[s].origin)] := StashRequester(s);
    SendFind(1 - stash[s].origin, stash[s].key, StashRequester(s));
    stash[s].find := FIND_SENT;
  end;

  rule "mover sends put"
    stash[s].state = STASH_HELD & stash[s].hasDeadline & stash[s].find = FIND_DONE
    & PutMayGo(1 - stash[s].origin, BucketOf(stash[s].key, 1 - stash[s].origin))
  ==>
  var table: Table;
      k: Key;
  begin
    table := 1 - stash[s].origin;
    k := stash[s].key;
    Unlock(BucketOf(k, table), StashRequester(s));
    if stash[s].findFree then
      SendPut(table, TokenOf(k, stash[s].copy), stash[s].deadline, false, k, 0, 0);
      FreeStash(s);
    else
      SendPut(table, TokenOf(k, stash[s].copy), stash[s].deadline, true, stash[s].findKey,
              stash[s].findGeneration, s);
      AllocateVictim(s, stash[s].findKey, table, stash[s].moves + 1);
    end;
  end;

  rule "mover times out entry"
    stash[s].state = STASH_HELD & stash[s].hasDeadline
  ==>
  begin
    Complete(TokenOf(stash[s].key, stash[s].copy));
    ReleaseStash(s, false);
  end;
end;

-- Tile steps

ruleset table: Table do
  rule "tile takes update"
    UpdateReady(table)
  ==>
  begin
    TakeUpdate(table);
  end;

  rule "tile takes probe"
    probeChannel[table].count > 0
  ==>
  begin
    TakeProbe(table);
  end;

  rule "tile performs expiry"
    expiryQueue[table].count > 0
  ==>
  var m: Expiry;
      b: Bucket;
  begin
    m := expiryQueue[table].entry[0];
    PopExpiry(expiryQueue[table]);
    b := m.bucket;
    if slot[b].valid then
      if m.generation = 0 then
        assert !isundefined(m.deadline.key) "stale deadline removed a live entry";
        assert m.deadline = TokenOf(slot[b].key, slot[b].copy) "expiry removed an entry by another entry's deadline";
        Complete(TokenOf(slot[b].key, slot[b].copy));
        slot[b].valid := false;
        undefine slot[b].key;
        undefine slot[b].copy;
      end;
    end;
  end;
end;

-- Timer scan

ruleset b: Bucket do
  rule "timer scan expires entry"
    wheel[b].state = WHEEL_WAITING & expiryQueue[TileOf(b)].count < CHANNEL_DEPTH
  ==>
  var e: Expiry;
  begin
    e.bucket := b;
    e.generation := wheel[b].generation;
    e.deadline := wheel[b].deadline;
    PushExpiry(expiryQueue[TileOf(b)], e);
    wheel[b].state := WHEEL_FIRED;
  end;

  -- The entry behind a stale deadline is gone, so its time is unknown here and
  -- the expiry may go out at any point.
  rule "timer scan expires stale deadline"
    wheel[b].state = WHEEL_STALE & expiryQueue[TileOf(b)].count < CHANNEL_DEPTH
  ==>
  var e: Expiry;
  begin
    undefine e;
    e.bucket := b;
    e.generation := wheel[b].generation;
    PushExpiry(expiryQueue[TileOf(b)], e);
    undefine wheel[b];
    wheel[b].state := WHEEL_EMPTY;
  end;
end;

-- Properties

-- A taken insert belongs to the lookup that took it until that lookup's match.
function Held(k: Key; c: Copy): boolean;
begin
  return (ingressFull & ingressToken.key = k & ingressToken.copy = c)
         | (exists l: LookupId do
              lookup[l].state = LOOKUP_SHELL & lookup[l].taken
              & lookup[l].key = k & lookup[l].takenCopy = c
            end)
         | (exists i: ListIndex do
              list[i].state != LIST_FREE & !list[i].cancelled
              & list[i].token.key = k & list[i].token.copy = c
            end)
         | (exists b: Bucket do slot[b].valid & slot[b].key = k & slot[b].copy = c end)
         | (exists s: StashIndex do
              (stash[s].state = STASH_HELD & stash[s].key = k & stash[s].copy = c)
              | (stash[s].state = STASH_PENDING & stash[s].key = k)
            end)
         | (exists table: Table do exists i: 0..UPDATE_DEPTH - 1 do
              i < updateChannel[table].count & updateChannel[table].entry[i].kind = REQUEST_PUT
              & updateChannel[table].entry[i].key = k & updateChannel[table].entry[i].copy = c
            end end);
end;

invariant "no two copies of a key"
  forall k: Key do CopyCount(k) <= 1 end;

invariant "stash holds a key that is also in a table"
  forall s: StashIndex do
    stash[s].state = STASH_HELD ->
      forall b: Bucket do !(slot[b].valid & slot[b].key = stash[s].key) end
  end;

invariant "table holds an entry that already completed"
  forall b: Bucket do slot[b].valid -> token[slot[b].key][slot[b].copy].live end;

invariant "stash holds an entry that already completed"
  forall s: StashIndex do stash[s].state = STASH_HELD -> token[stash[s].key][stash[s].copy].live end;

invariant "live insert held nowhere"
  forall k: Key do forall c: Copy do token[k][c].live -> Held(k, c) end end;

invariant "shell order kept without two held requests"
  olderInShell != OLDER_NONE -> ingressFull & ShellHoldsLookup();

liveness "every request completes"
  Quiet();
