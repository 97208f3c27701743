-- Allocator of one bank, one clock cycle per rule.
--
-- Each cycle the bank takes one write, one read or nothing. A write goes to the
-- fullest open row with room or opens the row named by the free-row register,
-- which was found from the free rows of the cycle before. The eligible flag is
-- a register loaded from the free rows of the cycle, and the top may still send
-- WINDOW writes after it falls.

const
  ROWS: 4;
  ENTRIES: 2;
  SLOTS: 8;
  MAX_LEN: 4;
  RESERVE: 2;
  WINDOW: 2;

type
  Row: 0..ROWS-1;
  Entry: 0..ENTRIES-1;
  Slot: 0..SLOTS-1;
  Tail: 0..SLOTS;
  Len: 1..MAX_LEN;
  Lane: 0..MAX_LEN-1;
  Bit: 0..1;
  RowCount: 0..ROWS;
  Late: 0..WINDOW;
  SlotFlags: array[Slot] of boolean;
  MetaWord: array[Slot] of Bit;

  OpenEntry: record
    valid: boolean;
    row: Row;
    tail: Tail;
    meta: MetaWord;
  end;

  FreeRowRegister: record
    valid: boolean;
    row: Row;
  end;

var
  -- allocator tables
  mask: array[Row] of SlotFlags;
  free: array[Row] of boolean;
  open_rows: array[Entry] of OpenEntry;
  free_row: FreeRowRegister;
  eligible: boolean;

  -- meta SRAM, one bit standing for each slot's byte
  meta_sram: array[Row] of MetaWord;

  -- writes steered since the flag fell
  late: Late;

  -- meta byte written with each live slot
  expect_meta: array[Row] of MetaWord;

-- Helpers

function RowEmpty(row: Row): boolean;
begin
  return forall slot: Slot do !mask[row][slot] end;
end;

function RowOpen(row: Row): boolean;
begin
  return exists entry: Entry do
    open_rows[entry].valid & open_rows[entry].row = row
  end;
end;

function FreeCount(): RowCount;
var
  count: RowCount;
begin
  count := 0;
  for row: Row do
    if free[row] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Only one live fragment at a time carries a 1 in its meta bit, so that a
-- lost or moved byte shows without doubling the states for every fragment.
function TrackedInUse(): boolean;
begin
  return exists row: Row do exists slot: Slot do
    mask[row][slot] & expect_meta[row][slot] = 1
  end end;
end;

-- Registers loaded at the end of every cycle

-- The free-row register and the eligible flag are loaded from the free rows
-- as they stand at the start of the cycle, before its own write or read.
procedure NextRegisters(wrote: boolean; var next_free_row: FreeRowRegister;
                        var next_eligible: boolean; var next_late: Late);
begin
  next_free_row.valid := false;
  undefine next_free_row.row;
  for row: Row do
    if !next_free_row.valid & free[row] then
      next_free_row.valid := true;
      next_free_row.row := row;
    end;
  end;

  next_late := late;
  if eligible then
    next_late := 0;
  elsif wrote then
    next_late := late + 1;
  end;
  next_eligible := FreeCount() >= RESERVE;
end;

-- Close

-- A closed row takes no more fragments and its meta word is final, so the
-- meta bytes are checked here. After that only whether the mask is zero
-- matters, and the model keeps a single live slot for it to cut the states.
procedure CheckMeta(row: Row);
begin
  for slot: Slot do
    if mask[row][slot] then
      if isundefined(meta_sram[row][slot]) then
        error "meta SRAM lost the byte of a live slot";
      elsif meta_sram[row][slot] != expect_meta[row][slot] then
        error "meta SRAM holds another write's byte";
      end;
    end;
  end;
end;

procedure CloseRow(row: Row);
begin
  CheckMeta(row);
  for slot: Slot do
    mask[row][slot] := slot = 0;
  end;
  undefine meta_sram[row];
  undefine expect_meta[row];
  meta_sram[row][0] := 0;
  expect_meta[row][0] := 0;
end;

-- Write

procedure Write(len: Len; meta: Bit);
var
  found: boolean;
  best: Entry;
  target: Entry;
  target_found: boolean;
  closed: Row;
  row: Row;
  slot: Slot;
begin
  -- fullest open row that fits, lowest entry on a tie
  found := false;
  for entry: Entry do
    if open_rows[entry].valid & open_rows[entry].tail + len <= SLOTS then
      if !found then
        best := entry;
        found := true;
      elsif open_rows[entry].tail > open_rows[best].tail then
        best := entry;
      end;
    end;
  end;

  -- open the row of the free-row register
  if !found then
    if !free_row.valid then
      error "write finds no free row";
    end;
    if !free[free_row.row] then
      error "free-row register names a row in use";
    end;

    target_found := false;
    for entry: Entry do
      if !target_found & !open_rows[entry].valid then
        target := entry;
        target_found := true;
      end;
    end;
    if !target_found then
      target := 0;
      for entry: Entry do
        if open_rows[entry].tail > open_rows[target].tail then
          target := entry;
        end;
      end;
      closed := open_rows[target].row;
      if RowEmpty(closed) then
        free[closed] := true;
      else
        CloseRow(closed);
      end;
    end;

    open_rows[target].valid := true;
    open_rows[target].row := free_row.row;
    open_rows[target].tail := 0;
    undefine open_rows[target].meta;
    free[free_row.row] := false;
    best := target;
  end;

  -- mask, tail and meta word
  row := open_rows[best].row;
  slot := open_rows[best].tail;
  for lane: Lane do
    if lane < len then
      if mask[row][slot + lane] then
        error "write overwrites a live slot";
      end;
      mask[row][slot + lane] := true;
      expect_meta[row][slot + lane] := meta;
      open_rows[best].meta[slot + lane] := meta;
    end;
  end;
  open_rows[best].tail := slot + len;

  -- The meta SRAM has no write mask, so the whole word of the open entry is
  -- written. Bytes of slots already read are left undefined in the model.
  for index: Slot do
    if isundefined(open_rows[best].meta[index]) then
      undefine meta_sram[row][index];
    else
      meta_sram[row][index] := open_rows[best].meta[index];
    end;
  end;
end;

-- Read

-- A read clears every live slot of one row at once. Reads that leave a row
-- with live slots change nothing the allocator acts on, so they are left out.
procedure ReadRow(row: Row);
begin
  CheckMeta(row);
  for slot: Slot do
    if mask[row][slot] then
      mask[row][slot] := false;
      undefine expect_meta[row][slot];
      undefine meta_sram[row][slot];
    end;
  end;
  for entry: Entry do
    if open_rows[entry].valid & open_rows[entry].row = row then
      undefine open_rows[entry].meta;
    end;
  end;
  if !RowOpen(row) then
    free[row] := true;
  end;
end;

-- Reset state

startstate "after reset"
begin
  for row: Row do
    for slot: Slot do
      mask[row][slot] := false;
    end;
    free[row] := true;
  end;
  for entry: Entry do
    open_rows[entry].valid := false;
    undefine open_rows[entry].row;
    undefine open_rows[entry].tail;
    undefine open_rows[entry].meta;
  end;
  undefine meta_sram;
  undefine expect_meta;
  free_row.valid := true;
  free_row.row := 0;
  eligible := true;
  late := 0;
end;

-- Cycles

rule "idle"
  true
==>
var
  next_free_row: FreeRowRegister;
  next_eligible: boolean;
  next_late: Late;
begin
  NextRegisters(false, next_free_row, next_eligible, next_late);
  free_row := next_free_row;
  eligible := next_eligible;
  late := next_late;
end;

ruleset len: Len; meta: Bit do
  rule "write"
    (eligible | late < WINDOW) & (meta = 0 | !TrackedInUse())
  ==>
  var
    next_free_row: FreeRowRegister;
    next_eligible: boolean;
    next_late: Late;
  begin
    NextRegisters(true, next_free_row, next_eligible, next_late);
    Write(len, meta);
    free_row := next_free_row;
    eligible := next_eligible;
    late := next_late;
  end;
endruleset;

ruleset row: Row do
  rule "read"
    !RowEmpty(row)
  ==>
  var
    next_free_row: FreeRowRegister;
    next_eligible: boolean;
    next_late: Late;
  begin
    NextRegisters(false, next_free_row, next_eligible, next_late);
    ReadRow(row);
    free_row := next_free_row;
    eligible := next_eligible;
    late := next_late;
  end;
endruleset;

-- Checks

invariant "a row is free exactly when it has no live slot and no open entry"
  forall row: Row do
    free[row] = (RowEmpty(row) & !RowOpen(row))
  end;

invariant "no two open entries hold one row"
  forall a: Entry do forall b: Entry do
    (a != b & open_rows[a].valid & open_rows[b].valid) -> open_rows[a].row != open_rows[b].row
  end end;

invariant "no live slot at or beyond an open row's tail"
  forall entry: Entry do forall slot: Slot do
    (open_rows[entry].valid & slot >= open_rows[entry].tail)
    -> !mask[open_rows[entry].row][slot]
  end end;
