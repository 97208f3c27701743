-- Handle and row protocol of one bank, at the level of messages.
--
-- Two write ports send fragments to one bank, which places them in its open
-- rows and returns a handle per write on the port's handle queue. The queue
-- manager keeps the handles it has taken and reads them back, and every handle
-- that names a slot not live must read as bad and change nothing.

const
  ROWS: 2;
  ENTRIES: 1;
  RESERVE: 1;
  SLOTS: 8;
  MAX_LEN: 4;
  QUEUE_DEPTH: 1;
  POOL_SIZE: 1;
  SEQ_MOD: 2;
  FORGE_LIVE: false;

type
  Row: scalarset(ROWS);
  Entry: scalarset(ENTRIES);
  Port: scalarset(2);
  PoolIndex: scalarset(POOL_SIZE);
  Slot: 0..SLOTS-1;
  Tail: 0..SLOTS;
  Len: 1..MAX_LEN;
  Lane: 0..MAX_LEN-1;
  Bit: 0..1;
  Seq: 0..SEQ_MOD-1;
  QueueCount: 0..QUEUE_DEPTH;
  QueueIndex: 0..QUEUE_DEPTH-1;
  Owners: 0..2*QUEUE_DEPTH+POOL_SIZE;
  Lanes: array[Lane] of Bit;
  SlotFlags: array[Row] of array[Slot] of boolean;
  OwnerMap: array[Row] of array[Slot] of Owners;

  Handle: record
    row: Row;
    slot: Slot;
    len: Len;
  end;

  OpenEntry: record
    valid: boolean;
    row: Row;
    tail: Tail;
  end;

  -- data and seq travel with the handle for the checks only
  HandleMessage: record
    handle: Handle;
    data: Bit;
    seq: Seq;
  end;

  HandleQueue: record
    count: QueueCount;
    item: array[QueueIndex] of HandleMessage;
  end;

  HeldHandle: record
    full: boolean;
    handle: Handle;
    data: Bit;
  end;

var
  -- bank
  live: SlotFlags;
  sram: array[Row] of array[Slot] of Bit;
  open_rows: array[Entry] of OpenEntry;

  -- handle ports and queue manager
  handle_queue: array[Port] of HandleQueue;
  pool: array[PoolIndex] of HeldHandle;
  write_seq: array[Port] of Seq;
  expect_seq: array[Port] of Seq;

  -- checks
  retired: SlotFlags;

-- Row state

function RowOpen(row: Row): boolean;
begin
  return exists entry: Entry do
    open_rows[entry].valid & open_rows[entry].row = row
  end;
end;

function RowFree(row: Row): boolean;
begin
  return !RowOpen(row) & forall slot: Slot do !live[row][slot] end;
end;

function Eligible(): boolean;
var
  count: 0..ROWS;
begin
  count := 0;
  for row: Row do
    if RowFree(row) then
      count := count + 1;
    end;
  end;
  return count >= RESERVE;
end;

function HandleLive(handle: Handle): boolean;
begin
  for lane: Lane do
    if lane < handle.len then
      if !live[handle.row][handle.slot + lane] then
        return false;
      end;
    end;
  end;
  return true;
end;

function Issued(handle: Handle): boolean;
begin
  for port: Port do
    for index: QueueIndex do
      if index < handle_queue[port].count then
        if handle_queue[port].item[index].handle = handle then
          return true;
        end;
      end;
    end;
  end;
  for index: PoolIndex do
    if pool[index].full then
      if pool[index].handle = handle then
        return true;
      end;
    end;
  end;
  return false;
end;

function TrackedInUse(): boolean;
begin
  return exists row: Row do exists slot: Slot do
    live[row][slot] & sram[row][slot] = 1
  end end;
end;

-- Bank write

function Fits(entry: Entry; len: Len): boolean;
begin
  return open_rows[entry].valid & open_rows[entry].tail + len <= SLOTS;
end;

function AnyFits(len: Len): boolean;
begin
  return exists entry: Entry do Fits(entry, len) end;
end;

function AnyFree(): boolean;
begin
  return exists row: Row do RowFree(row) end;
end;

-- A row is opened into an empty entry while there is one, and otherwise
-- replaces an open row, which is closed.
function MayReplace(entry: Entry): boolean;
begin
  return !open_rows[entry].valid
         | forall other: Entry do open_rows[other].valid end;
end;

procedure OpenRow(entry: Entry; row: Row);
begin
  if open_rows[entry].valid then
    for slot: Slot do
      retired[open_rows[entry].row][slot] := false;
    end;
  end;
  open_rows[entry].valid := true;
  open_rows[entry].row := row;
  open_rows[entry].tail := 0;
  for slot: Slot do
    retired[row][slot] := false;
  end;
end;

procedure Store(port: Port; entry: Entry; len: Len; data: Bit);
var
  row: Row;
  slot: Slot;
  count: QueueCount;
begin
  row := open_rows[entry].row;
  slot := open_rows[entry].tail;
  for lane: Lane do
    if lane < len then
      if live[row][slot + lane] then
        error "write overwrites a live slot";
      end;
      live[row][slot + lane] := true;
      sram[row][slot + lane] := data;
    end;
  end;
  open_rows[entry].tail := open_rows[entry].tail + len;

  count := handle_queue[port].count;
  handle_queue[port].item[count].handle.row := row;
  handle_queue[port].item[count].handle.slot := slot;
  handle_queue[port].item[count].handle.len := len;
  handle_queue[port].item[count].data := data;
  handle_queue[port].item[count].seq := write_seq[port];
  handle_queue[port].count := count + 1;
  write_seq[port] := (write_seq[port] + 1) % SEQ_MOD;
end;

-- Bank read

procedure BankRead(handle: Handle; var bad: boolean; var lanes: Lanes);
begin
  undefine lanes;
  if !HandleLive(handle) then
    bad := true;
  else
    bad := false;
    for lane: Lane do
      if lane < handle.len then
        lanes[lane] := sram[handle.row][handle.slot + lane];
        live[handle.row][handle.slot + lane] := false;
        undefine sram[handle.row][handle.slot + lane];
        retired[handle.row][handle.slot + lane] := true;
      end;
    end;
  end;
end;

-- Reset

procedure Reset();
begin
  for row: Row do
    for slot: Slot do
      retired[row][slot] := false;
      live[row][slot] := false;
      undefine sram[row][slot];
    end;
  end;
  for entry: Entry do
    open_rows[entry].valid := false;
    undefine open_rows[entry].row;
    undefine open_rows[entry].tail;
  end;
  for port: Port do
    handle_queue[port].count := 0;
    undefine handle_queue[port].item;
    write_seq[port] := 0;
    expect_seq[port] := 0;
  end;
  for index: PoolIndex do
    pool[index].full := false;
    undefine pool[index].handle;
    undefine pool[index].data;
  end;
end;

startstate "power-up reset"
begin
  for row: Row do
    for slot: Slot do
      live[row][slot] := false;
      retired[row][slot] := false;
    end;
  end;
  Reset();
end;

-- Writes

-- The bank takes a write only while it is eligible and the port's handle
-- queue has room. It may use any open row with room or, when none has room,
-- open any free row, so the specification's choice is one of those checked.
-- Only one live fragment at a time carries a 1, so that a mixed-up read shows
-- as a wrong bit without doubling the states for every live fragment.
function MayWrite(port: Port; data: Bit): boolean;
begin
  return handle_queue[port].count < QUEUE_DEPTH & Eligible()
         & (data = 0 | !TrackedInUse());
end;

ruleset port: Port; len: Len; data: Bit; entry: Entry do
  rule "write to open row"
    Fits(entry, len) & MayWrite(port, data)
  ==>
  begin
    Store(port, entry, len, data);
  end;
endruleset;

ruleset port: Port; len: Len; data: Bit; entry: Entry; row: Row do
  rule "write to new row"
    MayReplace(entry) & RowFree(row) & !AnyFits(len) & MayWrite(port, data)
  ==>
  begin
    OpenRow(entry, row);
    Store(port, entry, len, data);
  end;
endruleset;

ruleset port: Port; len: Len do
  rule "write finds no room"
    MayWrite(port, 0) & !AnyFits(len) & !AnyFree()
  ==>
  begin
    error "write finds no room";
  end;
endruleset;

-- Queue manager

ruleset port: Port; index: PoolIndex do
  rule "take handle"
    handle_queue[port].count > 0 & !pool[index].full
  ==>
  var
    head: HandleMessage;
  begin
    head := handle_queue[port].item[0];
    if head.seq != expect_seq[port] then
      error "handle out of write order";
    end;
    expect_seq[port] := (expect_seq[port] + 1) % SEQ_MOD;

    for position: QueueIndex do
      if position < QUEUE_DEPTH - 1 then
        handle_queue[port].item[position] := handle_queue[port].item[position + 1];
      end;
    end;
    handle_queue[port].count := handle_queue[port].count - 1;
    undefine handle_queue[port].item[handle_queue[port].count];

    pool[index].full := true;
    pool[index].handle := head.handle;
    pool[index].data := head.data;
  end;
endruleset;

ruleset index: PoolIndex do
  rule "read"
    pool[index].full
  ==>
  var
    bad: boolean;
    lanes: Lanes;
  begin
    BankRead(pool[index].handle, bad, lanes);
    if bad then
      error "issued handle read as bad";
    end;
    for lane: Lane do
      if lane < pool[index].handle.len then
        if lanes[lane] != pool[index].data then
          error "read returns data of another write";
        end;
      end;
    end;

    pool[index].full := false;
    undefine pool[index].handle;
    undefine pool[index].data;
  end;
endruleset;

-- Every handle with a slot that is not live, whether read before, kept over a
-- reset or never issued, must read as bad and leave the bank unchanged. The
-- rule tries them all against the present state and changes nothing itself.
rule "read bad handles"
  exists row: Row do exists slot: Slot do !live[row][slot] end end
==>
var
  handle: Handle;
  bad: boolean;
  lanes: Lanes;
  live_before: SlotFlags;
begin
  live_before := live;
  for row: Row do
    for slot: Slot do
      for len: Len do
        if slot + len <= SLOTS then
          handle.row := row;
          handle.slot := slot;
          handle.len := len;
          if exists lane: Lane do lane < len & !live[row][slot + lane] end then
            BankRead(handle, bad, lanes);
            if !bad then
              error "bad handle read as good";
            end;
            if live != live_before then
              error "bad handle changed the live slots";
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- The live-slot mask cannot tell a never-issued handle whose slots are all
-- live from an issued one. Such handles are sent only with FORGE_LIVE set.
ruleset row: Row; slot: Slot; len: Len do
  rule "read forged handle"
    FORGE_LIVE & slot + len <= SLOTS
  ==>
  var
    handle: Handle;
    bad: boolean;
    lanes: Lanes;
  begin
    handle.row := row;
    handle.slot := slot;
    handle.len := len;
    if HandleLive(handle) & !Issued(handle) then
      BankRead(handle, bad, lanes);
      if !bad then
        error "forged handle read as good";
      end;
    end;
  end;
endruleset;

-- Reset is taken with traffic in flight. An idle bank with no room left is
-- then a state whose every rule leaves it unchanged, which the checker
-- reports as a deadlock.
rule "reset"
  exists port: Port do handle_queue[port].count > 0 end
  | exists index: PoolIndex do pool[index].full end
==>
begin
  Reset();
end;

-- Checks

procedure Count(handle: Handle; var owners: OwnerMap);
begin
  for lane: Lane do
    if lane < handle.len then
      owners[handle.row][handle.slot + lane] := owners[handle.row][handle.slot + lane] + 1;
    end;
  end;
end;

function OwnersMatchLiveSlots(): boolean;
var
  owners: OwnerMap;
begin
  for row: Row do
    for slot: Slot do
      owners[row][slot] := 0;
    end;
  end;
  for port: Port do
    for index: QueueIndex do
      if index < handle_queue[port].count then
        Count(handle_queue[port].item[index].handle, owners);
      end;
    end;
  end;
  for index: PoolIndex do
    if pool[index].full then
      Count(pool[index].handle, owners);
    end;
  end;
  for row: Row do
    for slot: Slot do
      if owners[row][slot] != (live[row][slot] ? 1 : 0) then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "every live slot has exactly one handle"
  OwnersMatchLiveSlots();

-- A slot read while its row is open is retired until the row is closed, so a
-- handle read twice in that time still finds a slot not live.
invariant "a retired slot is never live"
  forall row: Row do forall slot: Slot do
    retired[row][slot] -> !live[row][slot]
  end end;
