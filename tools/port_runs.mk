# Port runs of pb_top in Verilator and poppy: other bank counts, a scan shift
# and the SENSOR register across rst_n
#
#   make port-runs            every run in both simulators
#   make port-runs-verilator  every run in Verilator, assertions on
#   make port-runs-poppy      every run in poppy, four-state
#
# pb_builds_tb elaborates the top with NUM_BANKS set from PB_NUM_BANKS, which
# sign-off's bench may not do, so these runs stay out of the design file.
# pb_shift_tb runs the default top through shift and a power-up reset.
# pb_sensor_reset_tb reads SENSOR after three resets; its Verilator run starts
# from a random state (+verilator+rand+reset+2), its poppy run from an
# unknown one. A run
# passes when the simulator exits with 0, prints BENCH PASS and prints no
# BENCH FAIL, ERROR or assertion line.

PORT_RUNS_DIR ?= build/port_runs
PORT_RUNS_BANKS ?= 6 7 8
PORT_RUNS_SEED ?= 1
PORT_RUNS_THREADS ?= 3
PORT_RUNS_FILES := $(call sim_query,print(" ".join(d["files"] + [f for f in d["bench"]["files"] if f.startswith("models/")]))) \
  tb/pb_ref_pkg.sv

PORT_VERILATOR_FLAGS := --binary --timing --assert --timescale $(SIM_TIMESCALE) -Wno-fatal -Wno-lint -Wno-style \
  -j $(PORT_RUNS_THREADS) --threads 1
PORT_POPPY_FLAGS := --timescale $(SIM_TIMESCALE) --threads 1 --build-threads $(PORT_RUNS_THREADS)

port_passed = [ $(2) -eq 0 ] && grep -qx 'BENCH PASS' $(1) \
  && ! grep -qi -e 'BENCH FAIL' -e '^ERROR' -e '%Error' -e 'assertion' $(1)

# Verdict of one run: simulator, run name, log, exit status, milliseconds
port_verdict = \
  if $(call port_passed,$(3),$(4)); then echo "PASS $(1) $(2) ($(5) ms)"; \
  else echo "FAIL $(1) $(2) ($(5) ms, exit $(4), $(3))"; \
    grep -m 1 -i -e 'BENCH FAIL' -e '^ERROR' -e '%Error' -e 'assertion' $(3) || tail -n 3 $(3); failed=1; fi

.PHONY: port-runs port-runs-verilator port-runs-poppy

# Both simulators run even when the first one fails
port-runs:
	@status=0; \
	$(MAKE) --no-print-directory port-runs-verilator || status=1; \
	$(MAKE) --no-print-directory port-runs-poppy || status=1; \
	exit $$status

$(PORT_RUNS_DIR)/files.f: $(SIM_DESIGN)
	@mkdir -p $(@D)
	printf '%s\n' $(PORT_RUNS_FILES) > $@
	printf -- '-v %s\n' $(SIM_CELLS) >> $@

$(PORT_RUNS_DIR)/verilator/banks%/pb_builds_tb: $(PORT_RUNS_FILES) tb/pb_builds_tb.sv $(PORT_RUNS_DIR)/files.f
	@mkdir -p $(@D); start=$$(date +%s); \
	$(VERILATOR) $(PORT_VERILATOR_FLAGS) +define+PB_NUM_BANKS=$* --top-module pb_builds_tb -o pb_builds_tb \
	  --Mdir $(@D) -f $(PORT_RUNS_DIR)/files.f tb/pb_builds_tb.sv > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }; \
	echo "built pb_builds_tb for $* banks in $$(( $$(date +%s) - start )) s"

$(PORT_RUNS_DIR)/verilator/shift/pb_shift_tb: $(PORT_RUNS_FILES) tb/pb_shift_tb.sv $(PORT_RUNS_DIR)/files.f
	@mkdir -p $(@D); start=$$(date +%s); \
	$(VERILATOR) $(PORT_VERILATOR_FLAGS) --top-module pb_shift_tb -o pb_shift_tb \
	  --Mdir $(@D) -f $(PORT_RUNS_DIR)/files.f tb/pb_shift_tb.sv > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }; \
	echo "built pb_shift_tb in $$(( $$(date +%s) - start )) s"

$(PORT_RUNS_DIR)/verilator/sensor/pb_sensor_reset_tb: $(PORT_RUNS_FILES) tb/pb_sensor_reset_tb.sv $(PORT_RUNS_DIR)/files.f
	@mkdir -p $(@D); start=$$(date +%s); \
	$(VERILATOR) $(PORT_VERILATOR_FLAGS) --top-module pb_sensor_reset_tb -o pb_sensor_reset_tb \
	  --Mdir $(@D) -f $(PORT_RUNS_DIR)/files.f tb/pb_sensor_reset_tb.sv > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }; \
	echo "built pb_sensor_reset_tb in $$(( $$(date +%s) - start )) s"

port-runs-verilator: $(foreach n,$(PORT_RUNS_BANKS),$(PORT_RUNS_DIR)/verilator/banks$(n)/pb_builds_tb) \
  $(PORT_RUNS_DIR)/verilator/shift/pb_shift_tb $(PORT_RUNS_DIR)/verilator/sensor/pb_sensor_reset_tb
	@failed=0; \
	for banks in $(PORT_RUNS_BANKS); do \
	  folder=$(PORT_RUNS_DIR)/verilator/banks$$banks; start=$$(date +%s%N); \
	  $$folder/pb_builds_tb +seed=$(PORT_RUNS_SEED) > $$folder/run.log 2>&1; status=$$?; \
	  $(call port_verdict,verilator,pb_builds_tb banks=$$banks,$$folder/run.log,$$status,$$(( ($$(date +%s%N) - start) / 1000000 ))); \
	done; \
	folder=$(PORT_RUNS_DIR)/verilator/shift; start=$$(date +%s%N); \
	$$folder/pb_shift_tb +seed=$(PORT_RUNS_SEED) > $$folder/run.log 2>&1; status=$$?; \
	$(call port_verdict,verilator,pb_shift_tb,$$folder/run.log,$$status,$$(( ($$(date +%s%N) - start) / 1000000 ))); \
	folder=$(PORT_RUNS_DIR)/verilator/sensor; start=$$(date +%s%N); \
	$$folder/pb_sensor_reset_tb +verilator+rand+reset+2 +verilator+seed+$(PORT_RUNS_SEED) > $$folder/run.log 2>&1; \
	status=$$?; \
	$(call port_verdict,verilator,pb_sensor_reset_tb,$$folder/run.log,$$status,$$(( ($$(date +%s%N) - start) / 1000000 ))); \
	exit $$failed

# poppy builds and runs in one command, so its times include the build
port-runs-poppy: $(PORT_RUNS_DIR)/files.f $(PORT_RUNS_FILES) tb/pb_builds_tb.sv tb/pb_shift_tb.sv tb/pb_sensor_reset_tb.sv
	@failed=0; \
	for banks in $(PORT_RUNS_BANKS); do \
	  folder=$(PORT_RUNS_DIR)/poppy/banks$$banks; mkdir -p $$folder; rm -rf $$folder/cache; start=$$(date +%s%N); \
	  $(POPPY) sim -f $(PORT_RUNS_DIR)/files.f tb/pb_builds_tb.sv --top pb_builds_tb -DPB_NUM_BANKS=$$banks \
	    --seed $(PORT_RUNS_SEED) $(PORT_POPPY_FLAGS) --cache $$folder/cache +seed=$(PORT_RUNS_SEED) \
	    > $$folder/run.log 2>&1; status=$$?; \
	  $(call port_verdict,poppy,pb_builds_tb banks=$$banks,$$folder/run.log,$$status,$$(( ($$(date +%s%N) - start) / 1000000 ))); \
	done; \
	folder=$(PORT_RUNS_DIR)/poppy/shift; mkdir -p $$folder; rm -rf $$folder/cache; start=$$(date +%s%N); \
	$(POPPY) sim -f $(PORT_RUNS_DIR)/files.f tb/pb_shift_tb.sv --top pb_shift_tb \
	  --seed $(PORT_RUNS_SEED) $(PORT_POPPY_FLAGS) --cache $$folder/cache +seed=$(PORT_RUNS_SEED) \
	  > $$folder/run.log 2>&1; status=$$?; \
	$(call port_verdict,poppy,pb_shift_tb,$$folder/run.log,$$status,$$(( ($$(date +%s%N) - start) / 1000000 ))); \
	folder=$(PORT_RUNS_DIR)/poppy/sensor; mkdir -p $$folder; rm -rf $$folder/cache; start=$$(date +%s%N); \
	$(POPPY) sim -f $(PORT_RUNS_DIR)/files.f tb/pb_sensor_reset_tb.sv --top pb_sensor_reset_tb \
	  --seed $(PORT_RUNS_SEED) $(PORT_POPPY_FLAGS) --cache $$folder/cache > $$folder/run.log 2>&1; status=$$?; \
	$(call port_verdict,poppy,pb_sensor_reset_tb,$$folder/run.log,$$status,$$(( ($$(date +%s%N) - start) / 1000000 ))); \
	exit $$failed
