# Top-level testbench runs in Verilator and in poppy
#
#   make sim            every run in both simulators
#   make sim-verilator  every run in Verilator
#   make sim-poppy      every run in poppy, four-state
#   make sim-one RUN="+test=fill"
#
# The runs are the bench plusargs of the design file. A run passes when it
# exits with 0, prints BENCH PASS and prints no BENCH FAIL or ERROR line. In
# Verilator BENCH PASS must also be the last line before the simulator's own
# closing report.

SIM_DESIGN ?= designs/pb_top.json
SIM_DIR ?= build/tb
SIM_THREADS ?= 3
SIM_PERIOD ?= +period_ns=1
PYTHON ?= python3

sim_query = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); $(1)' $(SIM_DESIGN))
SIM_TOP := $(call sim_query,print(d["bench"]["top"]))
SIM_FILES := $(call sim_query,print(" ".join(d["files"] + d["bench"]["files"])))
SIM_TIMESCALE := $(call sim_query,print(d["bench"].get("timescale", "1ns/1ps")))

# The clock gate wrapper instantiates a kit cell, whose model comes from the platform
FLOW_HOME ?= /opt/orfs/flow
SIM_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing --timescale $(SIM_TIMESCALE) -Wno-fatal -Wno-lint -Wno-style \
  -j $(SIM_THREADS) --threads 1 --top-module $(SIM_TOP) -o $(SIM_TOP)
POPPY ?= poppy
POPPY_FLAGS := --timescale $(SIM_TIMESCALE) --threads 1 --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy/cache

.PHONY: sim sim-verilator sim-poppy sim-one

# Both simulators run even when the first one fails
sim:
	@status=0; \
	$(MAKE) --no-print-directory sim-verilator || status=1; \
	$(MAKE) --no-print-directory sim-poppy || status=1; \
	exit $$status

$(SIM_DIR)/runs.txt: $(SIM_DESIGN)
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $< > $@

$(SIM_DIR)/files.f: $(SIM_DESIGN)
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_FILES) > $@
	printf -- '-v %s\n' $(SIM_CELLS) >> $@

$(SIM_DIR)/verilator/$(SIM_TOP): $(SIM_FILES) $(SIM_DIR)/files.f
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(@D) -f $(SIM_DIR)/files.f > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

# One log per run, named after its plusargs
sim_passed = [ $(2) -eq 0 ] && grep -qx 'BENCH PASS' $(1) && ! grep -q -e '^ERROR' -e 'BENCH FAIL' $(1)
sim_log_name = $$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[^A-Za-z0-9=,_.-]/_/g')

sim-verilator: $(SIM_DIR)/verilator/$(SIM_TOP) $(SIM_DIR)/runs.txt
	@failed=0; start=$$(date +%s%N); \
	while read -r args; do \
	  log=$(SIM_DIR)/verilator/$(sim_log_name).log; \
	  $(SIM_DIR)/verilator/$(SIM_TOP) $$args $(SIM_PERIOD) > $$log 2>&1; status=$$?; \
	  if $(call sim_passed,$$log,$$status) && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "PASS verilator $$args"; \
	  else echo "FAIL verilator $$args ($$log)"; grep -m 1 -e '^ERROR' -e 'BENCH FAIL' $$log; failed=1; fi; \
	done < $(SIM_DIR)/runs.txt; \
	echo "verilator runs took $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	exit $$failed

# poppy takes a random start state as its own option
sim-poppy: $(SIM_DIR)/runs.txt $(SIM_DIR)/files.f $(SIM_FILES)
	@mkdir -p $(SIM_DIR)/poppy; failed=0; \
	while read -r args; do \
	  log=$(SIM_DIR)/poppy/$(sim_log_name).log; \
	  seed=$$(echo "$$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  extra=""; \
	  case "$$args" in *+verilator+rand+reset+2*) extra="--two-state=random:$${seed:-1} --two-state-module pb_top";; esac; \
	  $(POPPY) sim -f $(SIM_DIR)/files.f --top $(SIM_TOP) --seed $${seed:-1} $(POPPY_FLAGS) $$extra \
	    $$args $(SIM_PERIOD) > $$log 2>&1; status=$$?; \
	  if $(call sim_passed,$$log,$$status); then echo "PASS poppy $$args"; \
	  else echo "FAIL poppy $$args ($$log)"; grep -m 1 -e '^ERROR' -e 'BENCH FAIL' $$log; failed=1; fi; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$failed

sim-one: $(SIM_DIR)/verilator/$(SIM_TOP)
	$(SIM_DIR)/verilator/$(SIM_TOP) $(RUN) $(SIM_PERIOD) | tail -n 20

include tools/reset_check.mk
