# Scan shift simulation of the routed netlists in poppy
#
# A level passes when poppy exits with 0, prints a PASS line for every
# chain that the tracer found and ends with SCAN PASS.

SCAN_SHIFT_DIR := build/scan_shift
SCAN_BANK_NETLIST ?= build/pb_bank/results/6_final.v
SCAN_TOP_NETLIST ?= build/pb_top/results/6_final.v
SCAN_SHIFT_SEED ?= 1
SCAN_SHIFT_THREADS ?= 4
PYTHON ?= python3
POPPY ?= poppy
FLOW_HOME ?= /opt/orfs/flow

SCAN_BANK_MODELS := models/fakeram_256x128.sv models/fakeram_256x64.sv
SCAN_TOP_MODELS := $(SCAN_BANK_MODELS) models/pvt_sensor.sv
SCAN_TB_FILES := tb/scan_shift_bank.sv tb/scan_shift_top.sv tb/scan_shift_tb.sv

# The kit has models of its RVT cells only. The netlists also hold LVT and
# SLVT cells, which behave alike, so their models are the RVT files renamed.
SCAN_KIT_CELLS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
SCAN_LVT_CELLS := $(addprefix $(SCAN_SHIFT_DIR)/cells/,$(subst _RVT_,_LVT_,$(notdir $(SCAN_KIT_CELLS))))
SCAN_SLVT_CELLS := $(addprefix $(SCAN_SHIFT_DIR)/cells/,$(subst _RVT_,_SLVT_,$(notdir $(SCAN_KIT_CELLS))))
SCAN_CELLS := $(SCAN_KIT_CELLS) $(SCAN_LVT_CELLS) $(SCAN_SLVT_CELLS)

$(SCAN_SHIFT_DIR)/cells/cells.f: $(SCAN_KIT_CELLS)
	@test -n "$(SCAN_KIT_CELLS)" || { echo "scan shift: no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	@for model in $(SCAN_KIT_CELLS); do \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(@D)/$$(basename $${model/_RVT_/_LVT_}) || exit 1; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(@D)/$$(basename $${model/_RVT_/_SLVT_}) || exit 1; \
	done
	@printf -- '-v %s\n' $(SCAN_CELLS) > $@

# Tracing: top module, netlists with the top's first, folder
scan_trace = \
  for netlist in $(2); do \
    test -s $$netlist || { echo "scan shift $(1): no netlist $$netlist"; exit 1; }; \
  done; \
  mkdir -p $(3); \
  $(PYTHON) scripts/scan_chains.py --top $(1) $(addprefix --netlist ,$(2)) \
    $(addprefix --cells ,$(SCAN_CELLS) $(SCAN_TOP_MODELS)) \
    --include $(3)/scan_chains.svh --report $(3)/chains.txt --flops $(3)/flops.txt > $(3)/trace.log 2>&1 \
    || { cat $(3)/trace.log; echo "scan shift $(1): tracing failed"; exit 1; }; \
  echo "scan shift $(1): traced $$(tail -n 1 $(3)/trace.log)"

# Simulation: wrapper, sources, run folder, folder of scan_chains.svh. The
# compiled design takes 0.5 GB at the top and builds in seconds, so the
# cache lives in the run folder for one run only.
scan_simulate = \
  mkdir -p $(3); \
  rm -rf $(3)/cache $(3)/run.log $(3)/time.txt $(3)/memory.txt; \
  { cat $(SCAN_SHIFT_DIR)/cells/cells.f; printf '%s\n' $(2) tb/$(1).sv tb/scan_shift_tb.sv; } > $(3)/files.f; \
  start=$$(date +%s); \
  $(if $(wildcard /usr/bin/time),/usr/bin/time -f '%M' -o $(3)/memory.txt) \
  $(POPPY) sim -f $(3)/files.f --top scan_shift_tb --seed $(SCAN_SHIFT_SEED) +seed=$(SCAN_SHIFT_SEED) \
    --timescale 1ns/1ps -nospecify +incdir+$(4) -DSCAN_SHIFT_DUT=$(1) \
    --threads $(SCAN_SHIFT_THREADS) --build-threads $(SCAN_SHIFT_THREADS) --cache $(3)/cache > $(3)/run.log 2>&1; \
  echo "exit $$? after $$(( $$(date +%s) - start )) s, $$(tail -n 1 $(3)/memory.txt 2>/dev/null || echo unmeasured) KB" \
    > $(3)/time.txt; \
  rm -rf $(3)/cache

# Verdict: name, run folder, folder of scan_chains.svh
scan_verdict = \
  chains=$$(sed -n 's/^localparam int CHAINS = \([0-9]*\);$$/\1/p' $(3)/scan_chains.svh); \
  passed=$$(grep -c '^chain .* PASS ' $(2)/run.log); \
  failed=$$(grep -c '^chain .* FAIL ' $(2)/run.log); \
  grep -e '^chain ' -e '^SCAN ' $(2)/run.log; \
  if grep -q '^exit 0 ' $(2)/time.txt && [ -n "$$chains" ] && [ "$$passed" -eq "$$chains" ] \
     && [ "$$failed" -eq 0 ] && grep -qx 'SCAN PASS' $(2)/run.log; then \
    echo "scan shift $(1) passed, $$chains chains ($$(cat $(2)/time.txt))"; \
  else \
    grep -m 10 -i -e 'error' -e 'fatal' $(2)/run.log; \
    echo "scan shift $(1) FAILED, $$passed of $${chains:-?} chains passed ($$(cat $(2)/time.txt), $(2)/run.log)"; \
    exit 1; \
  fi

.PHONY: scan-shift scan-shift-bank scan-shift-top scan-shift-bad

# Both levels run even when the first one fails
scan-shift:
	@status=0; \
	$(MAKE) --no-print-directory scan-shift-bank || status=1; \
	$(MAKE) --no-print-directory scan-shift-top || status=1; \
	exit $$status

scan-shift-bank: $(SCAN_SHIFT_DIR)/cells/cells.f $(SCAN_BANK_MODELS) $(SCAN_TB_FILES)
	@$(call scan_trace,pb_bank,$(SCAN_BANK_NETLIST),$(SCAN_SHIFT_DIR)/pb_bank)
	@$(call scan_simulate,scan_shift_bank,$(SCAN_BANK_MODELS) $(SCAN_BANK_NETLIST),$(SCAN_SHIFT_DIR)/pb_bank,$(SCAN_SHIFT_DIR)/pb_bank)
	@$(call scan_verdict,pb_bank,$(SCAN_SHIFT_DIR)/pb_bank,$(SCAN_SHIFT_DIR)/pb_bank)

scan-shift-top: $(SCAN_SHIFT_DIR)/cells/cells.f $(SCAN_TOP_MODELS) $(SCAN_TB_FILES)
	@$(call scan_trace,pb_top,$(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST),$(SCAN_SHIFT_DIR)/pb_top)
	@$(call scan_simulate,scan_shift_top,$(SCAN_TOP_MODELS) $(SCAN_BANK_NETLIST) $(SCAN_TOP_NETLIST),$(SCAN_SHIFT_DIR)/pb_top,$(SCAN_SHIFT_DIR)/pb_top)
	@$(call scan_verdict,pb_top,$(SCAN_SHIFT_DIR)/pb_top,$(SCAN_SHIFT_DIR)/pb_top)

# Damaged copies of the bank netlist, each simulated against the chains
# traced from the intact one. The target passes only when the simulation
# fails on every copy. The tracer's own verdict on each copy is shown too.
SCAN_FAULTS ?= skip cut scan-enable clock-gate
SCAN_FAULT_CHAIN ?= 2
SCAN_FAULT_POSITION ?= 400
SCAN_BAD_DIR := $(SCAN_SHIFT_DIR)/bad

scan-shift-bad: $(SCAN_SHIFT_DIR)/cells/cells.f $(SCAN_BANK_MODELS) $(SCAN_TB_FILES)
	@$(call scan_trace,pb_bank,$(SCAN_BANK_NETLIST),$(SCAN_BAD_DIR)/reference)
	@for fault in $(SCAN_FAULTS); do \
	  dir=$(SCAN_BAD_DIR)/$$fault; mkdir -p $$dir; \
	  echo "== $$fault"; \
	  $(PYTHON) scripts/scan_fault.py --netlist $(SCAN_BANK_NETLIST) --flops $(SCAN_BAD_DIR)/reference/flops.txt \
	    --chain $(SCAN_FAULT_CHAIN) --position $(SCAN_FAULT_POSITION) --fault $$fault --output $$dir/pb_bank.v \
	    || exit 1; \
	  $(PYTHON) scripts/scan_chains.py --top pb_bank --netlist $$dir/pb_bank.v \
	    $(addprefix --cells ,$(SCAN_CELLS) $(SCAN_TOP_MODELS)) > $$dir/trace.log 2>&1 \
	    && echo "tracer accepts it: $$(tail -n 1 $$dir/trace.log)" \
	    || { echo "tracer rejects it:"; grep 'ERROR' $$dir/trace.log; }; \
	  $(call scan_simulate,scan_shift_bank,$(SCAN_BANK_MODELS) $$dir/pb_bank.v,$$dir,$(SCAN_BAD_DIR)/reference); \
	  if ( $(call scan_verdict,damaged pb_bank,$$dir,$(SCAN_BAD_DIR)/reference) ); then \
	    echo "scan shift passed the damaged netlist $$dir/pb_bank.v"; exit 1; \
	  fi; \
	done
