# Murphi models of the bank's handle and row protocol.
#
#   make -C model            check both models
#   make -C model mutants    check that every broken variant is caught

RUN := ./run_model.sh

FULL_RESERVE := s/ROWS: 4;/ROWS: 5;/; s/ENTRIES: 2;/ENTRIES: 1;/; s/RESERVE: 2;/RESERVE: 4;/; s/WINDOW: 2;/WINDOW: 6;/

.PHONY: all handles alloc_pipeline alloc_pipeline_full_reserve mutants

all: handles alloc_pipeline alloc_pipeline_full_reserve

handles alloc_pipeline:
	$(RUN) $@

# The specification's reserve and window fit only with one open entry.
alloc_pipeline_full_reserve:
	$(RUN) alloc_pipeline full_reserve '$(FULL_RESERVE)'

# Each variant breaks one rule of a model and must fail with the error named.
mutants:
	$(RUN) handles tail_stuck \
	  's/open_rows\[entry\].tail := open_rows\[entry\].tail + len;/open_rows[entry].tail := open_rows[entry].tail;/' \
	  'write overwrites a live slot'
	$(RUN) handles first_slot_only \
	  '/^function HandleLive/,/^end;/s/if lane < handle.len then/if lane < 1 then/' \
	  'read of undefined value in sram'
	$(RUN) handles data_dropped \
	  's/sram\[row\]\[slot + lane\] := data;/sram[row][slot + lane] := 0;/' \
	  'read returns data of another write'
	$(RUN) handles order_lost \
	  's/expect_seq\[port\] := (expect_seq\[port\] + 1) % SEQ_MOD;/expect_seq[port] := expect_seq[port];/' \
	  'handle out of write order'
	$(RUN) handles reset_keeps_masks \
	  '/^procedure Reset/,/^end;/s/      live\[row\]\[slot\] := false;//' \
	  'every live slot has exactly one handle'
	$(RUN) handles reserve_above_spare_rows \
	  's/RESERVE: 1;/RESERVE: 2;/' \
	  'deadlock'
	$(RUN) handles reused_row \
	  '/^procedure OpenRow/,/^end;/s/retired\[row\]\[slot\] := false;/retired[row][slot] := retired[row][slot];/' \
	  'a retired slot is never live'
	$(RUN) handles forged_live \
	  's/FORGE_LIVE: false;/FORGE_LIVE: true;/' \
	  'forged handle read as good'
	$(RUN) alloc_pipeline window_past_reserve \
	  's/WINDOW: 2;/WINDOW: 3;/' \
	  'write finds no free row'
	$(RUN) alloc_pipeline full_reserve_seventh_write \
	  '$(FULL_RESERVE); s/WINDOW: 6;/WINDOW: 7;/' \
	  'write finds no free row'
	$(RUN) alloc_pipeline opens_twice \
	  's/if open_rows\[entry\].valid & open_rows\[entry\].tail + len <= SLOTS then/if open_rows[entry].valid \& open_rows[entry].tail + len < SLOTS then/' \
	  'free-row register names a row in use'
	$(RUN) alloc_pipeline frees_open_row \
	  '/^procedure ReadRow/,/^end;/s/if !RowOpen(row) then/if true then/' \
	  'a row is free exactly when it has no live slot and no open entry'
	$(RUN) alloc_pipeline meta_from_lanes \
	  's/if isundefined(open_rows\[best\].meta\[index\]) then/if index < slot | index >= slot + len then/' \
	  'meta SRAM lost the byte of a live slot'
	$(RUN) alloc_pipeline tail_stuck \
	  's/open_rows\[best\].tail := slot + len;/open_rows[best].tail := slot;/' \
	  'no live slot at or beyond'
	$(RUN) alloc_pipeline free_row_cleared_by_reset \
	  's/free_row.valid := true;/free_row.valid := false;/' \
	  'write finds no free row'
	$(RUN) alloc_pipeline too_few_rows \
	  's/ROWS: 4;/ROWS: 3;/' \
	  'deadlock'
