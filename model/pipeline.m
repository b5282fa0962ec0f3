-- Bank pipeline of a tile on one row, cycle by cycle

const
  SLOTS: 2;
  KEYS: 3;
  MAX_OPERATIONS: 3;
  QUEUE_DEPTH: 3;
  WRITE_DEPTH: 2;
  READ_TO_MODIFY: 2;

type
  Slot: 0..SLOTS - 1;
  Key: 0..KEYS - 1;
  Generation: 0..3;
  Version: 0..MAX_OPERATIONS;
  OperationCount: 0..MAX_OPERATIONS;
  QueueCount: 0..QUEUE_DEPTH;
  WriteCount: 0..WRITE_DEPTH;
  Age: 0..READ_TO_MODIFY;

  Kind: enum { OP_PROBE, OP_FIND, OP_PUT, OP_EXPIRE };
  Outcome: enum { HIT, MISS, FOUND, PLACED, SWAPPED, FULL, REMOVED, DROPPED };
  Port: enum { PORT_READ, PORT_WRITE, PORT_OTHER };

  SlotValue: record
    valid: boolean;
    key: Key;
    generation: Generation;
  end;
  Row: array[Slot] of SlotValue;

  Operation: record
    kind: Kind;
    key: Key;
    slot: Slot;
    generation: Generation;
    hinted: boolean;
    hintKey: Key;
    victim: Slot;
  end;

  Reply: record
    outcome: Outcome;
    duplicate: boolean;
    free: boolean;
    slot: Slot;
    key: Key;
    generation: Generation;
  end;

  -- an operation in flight with the row and reply of the sequential order
  Flight: record
    operation: Operation;
    expectedRow: Row;
    expectedReply: Reply;
    readRow: Row;
    readVersion: Version;
  end;

  Stage: record
    full: boolean;
    flight: Flight;
  end;

  Write: record
    row: Row;
    version: Version;
  end;

var
  sram: Row;
  sramVersion: Version;
  reference: Row;
  issued: OperationCount;
  queueCount: QueueCount;
  queue: array[0..QUEUE_DEPTH - 1] of Flight;
  readStage: Stage;
  correctStage: Stage;
  writeCount: WriteCount;
  writeQueue: array[0..WRITE_DEPTH - 1] of Write;
  windowValid: boolean;
  windowRow: Row;
  windowVersion: Version;
  windowWritten: boolean;
  windowAge: Age;
  version: Version;

-- Sequential behavior of one operation on a row

procedure Perform(var row: Row; op: Operation; var reply: Reply);
var free: boolean;
    first: Slot;
begin
  reply.outcome := MISS;
  reply.duplicate := false;
  reply.free := false;
  reply.slot := 0;
  reply.key := 0;
  reply.generation := 0;

  switch op.kind
  case OP_PROBE:
    for s: Slot do
      if reply.outcome = MISS & row[s].valid then
        if row[s].key = op.key then
          reply.outcome := HIT;
          reply.slot := s;
          row[s].valid := false;
          undefine row[s].key;
        end;
      end;
    end;

  case OP_FIND:
    reply.outcome := FOUND;
    for s: Slot do
      if row[s].valid then
        if row[s].key = op.key then
          reply.duplicate := true;
        end;
      else
        reply.free := true;
      end;
    end;
    if !reply.free then
      reply.slot := op.victim;
      reply.key := row[op.victim].key;
      reply.generation := row[op.victim].generation;
    end;

  case OP_PUT:
    free := false;
    first := 0;
    for s: Slot do
      if !free & !row[s].valid then
        free := true;
        first := s;
      end;
    end;
    reply.outcome := FULL;
    if op.hinted & row[op.slot].valid then
      if row[op.slot].key = op.hintKey & row[op.slot].generation = op.generation then
        reply.outcome := SWAPPED;
        reply.slot := op.slot;
        reply.key := row[op.slot].key;
        reply.generation := row[op.slot].generation;
        row[op.slot].key := op.key;
        row[op.slot].generation := (row[op.slot].generation + 1) % 4;
      end;
    end;
    if reply.outcome = FULL then
      if free then
        reply.outcome := PLACED;
        reply.slot := first;
        row[first].valid := true;
        row[first].key := op.key;
        row[first].generation := (row[first].generation + 1) % 4;
      else
        reply.slot := op.victim;
        reply.key := row[op.victim].key;
        reply.generation := row[op.victim].generation;
      end;
    end;

  case OP_EXPIRE:
    reply.outcome := DROPPED;
    reply.slot := op.slot;
    if row[op.slot].valid then
      if row[op.slot].generation = op.generation then
        reply.outcome := REMOVED;
        row[op.slot].valid := false;
        undefine row[op.slot].key;
      end;
    end;
  end;
end;

function SameRow(a: Row; b: Row): boolean;
begin
  for s: Slot do
    if a[s].valid != b[s].valid | a[s].generation != b[s].generation then
      return false;
    end;
    if a[s].valid then
      if a[s].key != b[s].key then
        return false;
      end;
    end;
  end;
  return true;
end;

function Changes(reply: Reply): boolean;
begin
  return reply.outcome = HIT | reply.outcome = PLACED | reply.outcome = SWAPPED | reply.outcome = REMOVED;
end;

-- One clock cycle
-- The modify stage works on the operation that sits in the correction register,
-- the port serves one read or one write, and a new operation may arrive.

procedure Cycle(arrive: boolean; op: Operation; port: Port);
var newest: Row;
    reply: Reply;
    f: Flight;
begin
  -- SRAM write
  if port = PORT_WRITE then
    sram := writeQueue[0].row;
    sramVersion := writeQueue[0].version;
    for i: 0..WRITE_DEPTH - 1 do
      if i + 1 < writeCount then
        writeQueue[i] := writeQueue[i + 1];
      end;
    end;
    writeCount := writeCount - 1;
    undefine writeQueue[writeCount];
    if windowValid & windowVersion = sramVersion then
      windowWritten := true;
      windowAge := 0;
    end;
  end;

  -- modify stage
  if correctStage.full then
    f := correctStage.flight;
    if windowValid & windowVersion != f.readVersion then
      newest := windowRow;
    else
      newest := f.readRow;
    end;
    Perform(newest, f.operation, reply);
    assert reply = f.expectedReply "reply differs from the sequential order";
    assert SameRow(newest, f.expectedRow) "row differs from the sequential order";
    if Changes(reply) then
      version := version + 1;
      assert writeCount < WRITE_DEPTH "write queue overflow";
      writeQueue[writeCount].row := newest;
      writeQueue[writeCount].version := version;
      writeCount := writeCount + 1;
      windowValid := true;
      windowRow := newest;
      windowVersion := version;
      windowWritten := false;
      undefine windowAge;
    end;
  end;

  -- window release
  -- A row leaves the window only once its newest value is in the SRAM and every
  -- operation that read the row before that write has passed the modify stage.
  if windowValid & windowWritten then
    if windowAge = READ_TO_MODIFY then
      windowValid := false;
      undefine windowRow;
      undefine windowVersion;
      undefine windowWritten;
      undefine windowAge;
    else
      windowAge := windowAge + 1;
    end;
  end;

  -- read to correction
  correctStage := readStage;
  undefine readStage;
  readStage.full := false;

  -- SRAM read
  if port = PORT_READ then
    readStage.full := true;
    readStage.flight := queue[0];
    readStage.flight.readRow := sram;
    readStage.flight.readVersion := sramVersion;
    for i: 0..QUEUE_DEPTH - 1 do
      if i + 1 < queueCount then
        queue[i] := queue[i + 1];
      end;
    end;
    queueCount := queueCount - 1;
    undefine queue[queueCount];
  end;

  -- arrival, with the sequential result worked out on the reference row
  if arrive then
    Perform(reference, op, reply);
    undefine f;
    f.operation := op;
    f.expectedRow := reference;
    f.expectedReply := reply;
    queue[queueCount] := f;
    queueCount := queueCount + 1;
    issued := issued + 1;
  end;
end;

function Idle(): boolean;
begin
  return queueCount = 0 & !readStage.full & !correctStage.full & writeCount = 0;
end;

-- Start
-- The row starts with slot 0 holding key 0 and slot 1 holding key 1 or empty.

ruleset second: boolean do
  startstate
  begin
    undefine sram;
    sram[0].valid := true;
    sram[0].key := 0;
    sram[0].generation := 0;
    sram[1].valid := second;
    if second then
      sram[1].key := 1;
    end;
    sram[1].generation := 0;
    sramVersion := 0;
    reference := sram;
    issued := 0;
    queueCount := 0;
    undefine queue;
    undefine readStage;
    readStage.full := false;
    undefine correctStage;
    correctStage.full := false;
    writeCount := 0;
    undefine writeQueue;
    windowValid := false;
    undefine windowRow;
    undefine windowVersion;
    undefine windowWritten;
    undefine windowAge;
    version := 0;
  end;
end;

-- Cycles
-- Each cycle chooses what arrives and who gets the port. A full write queue
-- must write, and the port may also go to another row of the bank.

ruleset port: Port do
  rule "idle cycle"
    !(issued = MAX_OPERATIONS & Idle())
    & (port != PORT_READ | queueCount > 0)
    & (port != PORT_WRITE | writeCount > 0)
    & (writeCount < WRITE_DEPTH | port = PORT_WRITE)
  ==>
  var op: Operation;
  begin
    undefine op;
    Cycle(false, op, port);
  end;
end;

ruleset port: Port; key: Key; victim: Slot do
  rule "probe arrives"
    issued < MAX_OPERATIONS & queueCount < QUEUE_DEPTH
    & (port != PORT_READ | queueCount > 0)
    & (port != PORT_WRITE | writeCount > 0)
    & (writeCount < WRITE_DEPTH | port = PORT_WRITE)
  ==>
  var op: Operation;
  begin
    undefine op;
    op.kind := OP_PROBE;
    op.key := key;
    Cycle(true, op, port);
  end;

  rule "find arrives"
    issued < MAX_OPERATIONS & queueCount < QUEUE_DEPTH
    & (port != PORT_READ | queueCount > 0)
    & (port != PORT_WRITE | writeCount > 0)
    & (writeCount < WRITE_DEPTH | port = PORT_WRITE)
  ==>
  var op: Operation;
  begin
    undefine op;
    op.kind := OP_FIND;
    op.key := key;
    op.victim := victim;
    Cycle(true, op, port);
  end;

  rule "put arrives"
    issued < MAX_OPERATIONS & queueCount < QUEUE_DEPTH
    & (port != PORT_READ | queueCount > 0)
    & (port != PORT_WRITE | writeCount > 0)
    & (writeCount < WRITE_DEPTH | port = PORT_WRITE)
  ==>
  var op: Operation;
  begin
    undefine op;
    op.kind := OP_PUT;
    op.key := 2;
    op.hinted := false;
    op.victim := victim;
    Cycle(true, op, port);
  end;
end;

ruleset port: Port; slot: Slot; hintKey: Key; generation: Generation do
  rule "hinted put arrives"
    issued < MAX_OPERATIONS & queueCount < QUEUE_DEPTH
    & (port != PORT_READ | queueCount > 0)
    & (port != PORT_WRITE | writeCount > 0)
    & (writeCount < WRITE_DEPTH | port = PORT_WRITE)
    & generation < 2
  ==>
  var op: Operation;
  begin
    undefine op;
    op.kind := OP_PUT;
    op.key := 2;
    op.hinted := true;
    op.slot := slot;
    op.hintKey := hintKey;
    op.generation := generation;
    op.victim := slot;
    Cycle(true, op, port);
  end;

  rule "expiry arrives"
    issued < MAX_OPERATIONS & queueCount < QUEUE_DEPTH
    & (port != PORT_READ | queueCount > 0)
    & (port != PORT_WRITE | writeCount > 0)
    & (writeCount < WRITE_DEPTH | port = PORT_WRITE)
    & generation < 2 & hintKey = 0
  ==>
  var op: Operation;
  begin
    undefine op;
    op.kind := OP_EXPIRE;
    op.slot := slot;
    op.generation := generation;
    Cycle(true, op, port);
  end;
end;

-- Properties

invariant "row differs from the sequential order after the pipeline drains"
  (issued = MAX_OPERATIONS & Idle()) -> SameRow(sram, reference);
