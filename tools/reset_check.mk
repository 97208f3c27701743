# Four-state reset check in poppy
#
#   make reset-check
#
# pb_top starts with every register unknown, both resets are asserted at
# their minimum lengths, and the run fails if any control output is X or Z
# at a clk edge once rst_n has been low for 16 cycles. It passes when poppy
# exits with 0 and prints RESET CHECK PASS and no ERROR line.

RESET_CHECK_DIR ?= build/reset_check
RESET_CHECK_TOP := reset_check_tb
RESET_CHECK_FILES ?= $(call sim_query,print(" ".join(d["files"] + [f for f in d["bench"]["files"] if f.startswith("models/")]))) \
  tb/reset_check_tb.sv

# No --two-state and no -initreg, so every register starts at X
RESET_CHECK_FLAGS := --timescale $(SIM_TIMESCALE) --threads 1 --build-threads $(SIM_THREADS) --cache $(RESET_CHECK_DIR)/cache

.PHONY: reset-check

reset-check: $(RESET_CHECK_FILES)
	@mkdir -p $(RESET_CHECK_DIR)
	@printf '%s\n' $(RESET_CHECK_FILES) > $(RESET_CHECK_DIR)/files.f
	@printf -- '-v %s\n' $(SIM_CELLS) >> $(RESET_CHECK_DIR)/files.f
	@log=$(RESET_CHECK_DIR)/run.log; \
	$(POPPY) sim -f $(RESET_CHECK_DIR)/files.f --top $(RESET_CHECK_TOP) --seed 1 $(RESET_CHECK_FLAGS) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^RESET CHECK PASS' $$log && ! grep -q '^ERROR' $$log; then \
	  grep '^RESET CHECK PASS' $$log; \
	else \
	  echo "RESET CHECK FAIL, poppy exit $$status ($$log)"; grep -m 6 -e '^ERROR' -e 'RESET CHECK FAIL' -e 'rror' $$log; exit 1; \
	fi
