# Answers to the surviving mutants of pb_top: Verilator and poppy runs, gatesyn and eqcheck, SBY
#
#   make counter-carry          counter carries from deposited values, on the RTL, in Verilator and poppy
#   make mutant-copy MUTANT=N   every bench run on a copy of the RTL with mutant N's line (2, 7 or 100)
#   make sensor-proof           sensor interface against mutant 7's copy, in eqcheck
#   make alloc-proof            row allocator against mutant 2's copy, in SBY
#   make sensor-reset-fault     pb_sensor_reset_tb on a copy with SENSOR_FAULT's line, in Verilator and poppy
#
# Copies and builds go to MUTANT_DIR, never into rtl/.

MUTANT_DIR ?= build/mutant_runs
MUTANT ?= 100
SBY ?= sby
SYNTH_TOOL ?= gatesyn
EQUIV_TOOL ?= eqcheck

# Mutant lines: file, line number, the line in the RTL, the line in the copy
define mutant_2
rtl/bank/bank_alloc.sv
215
      row_held |= {256{entry_valid[entry]}} & (256'(1) << entry_row[entry]);
      row_held |= ({256{entry_valid[entry]}} | (entry == 3 ? 256'(1) << 7 : 256'(0))) & (256'(1) << entry_row[entry]);
endef

define mutant_7
rtl/top/pb_sensor_if.sv
45
      alive         <= 1'b1;
      {alive, held_valid} <= 2'b11;
endef

define mutant_100
rtl/top/pb_regs.sv
97
        counter[index] <= clear[index] ? {30'd0, increment[index]} : counter_next[index];
        counter[index] <= (clear[index] ? {30'd0, increment[index]} : counter_next[index]) & ~(index == 3 ? 32'h0800_0000 : 32'd0);
endef

# A line of the RTL that the sign-off bench does not catch: rst_n leaves the
# SENSOR copy's temperature code in place
SENSOR_FAULT ?= sensor_temp

define fault_sensor_temp
rtl/top/pb_sensor_if.sv
87
      sensor_temp  <= 10'd0;
      ;
endef

# Copies rtl/ into $$copy/rtl with one line replaced, as MUTANT_EDIT
# gives it. The line must still read as the edit expects, so an edit that
# no longer fits the RTL stops the target.
mutant_copy = \
  file=$$(printf '%s\n' "$$MUTANT_EDIT" | sed -n 1p); \
  line=$$(printf '%s\n' "$$MUTANT_EDIT" | sed -n 2p); \
  before=$$(printf '%s\n' "$$MUTANT_EDIT" | sed -n 3p); \
  after=$$(printf '%s\n' "$$MUTANT_EDIT" | sed -n 4p); \
  test -n "$$file" -a -n "$$line" -a -n "$$after" || { echo "mutant copy: empty edit"; exit 1; }; \
  test "$$(sed -n "$${line}p" $$file)" = "$$before" || { echo "mutant copy: line $$line of $$file does not read '$$before'"; exit 1; }; \
  rm -rf $$copy/rtl; mkdir -p $$copy; cp -r rtl $$copy/rtl; \
  awk -v n="$$line" -v text="$$after" 'FNR == n { print text; next } { print }' $$file > $$copy/$$file; \
  echo "mutant copy: $$copy/$$file line $$line now reads"; sed -n "$${line}p" $$copy/$$file

# Verilator bench with the deposit runs: folder, design files
deposit_build = \
  mkdir -p $(1); \
  { printf '%s\n' $(2); printf -- '-v %s\n' $(SIM_CELLS); } > $(1)/files.f; \
  $(VERILATOR) $(VERILATOR_FLAGS) +define+PB_BENCH_DEPOSIT -Itb --Mdir $(1) -f $(1)/files.f > $(1)/build.log 2>&1 \
    || { tail -20 $(1)/build.log; exit 1; }

# One run of a built bench, judged as sim-verilator judges: folder, plusargs
deposit_run = \
  log=$(1)/$$(echo "$(2)" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[^A-Za-z0-9=,_.-]/_/g').log; \
  $(1)/$(SIM_TOP) $(2) $(SIM_PERIOD) > $$log 2>&1; status=$$?; \
  $(call sim_passed,$$log,$$status) && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]

.PHONY: counter-carry mutant-copy sensor-proof alloc-proof sensor-reset-fault

$(MUTANT_DIR)/rtl/$(SIM_TOP): $(SIM_FILES) tb/pb_top_deposit.svh
	@$(call deposit_build,$(@D),$(SIM_FILES))

# In Verilator, then in poppy, which runs even when Verilator fails
counter-carry: $(MUTANT_DIR)/rtl/$(SIM_TOP)
	@status=0; \
	if $(call deposit_run,$(MUTANT_DIR)/rtl,+test=counter_carry); then \
	  echo "PASS verilator +test=counter_carry"; grep '^NOTE carries' $$log; \
	else echo "FAIL verilator +test=counter_carry ($$log)"; grep -m 1 -e '^ERROR' -e 'BENCH FAIL' $$log; status=1; fi; \
	mkdir -p $(MUTANT_DIR)/poppy; log=$(MUTANT_DIR)/poppy/test=counter_carry.log; \
	$(POPPY) sim -f $(MUTANT_DIR)/rtl/files.f --top $(SIM_TOP) --seed 1 --timescale $(SIM_TIMESCALE) --threads 1 \
	  --build-threads $(SIM_THREADS) --cache $(MUTANT_DIR)/poppy/cache +define+PB_BENCH_DEPOSIT +incdir+tb \
	  +test=counter_carry $(SIM_PERIOD) > $$log 2>&1; result=$$?; \
	if $(call sim_passed,$$log,$$result); then echo "PASS poppy +test=counter_carry"; \
	else echo "FAIL poppy +test=counter_carry ($$log)"; grep -m 1 -e '^ERROR' -e 'BENCH FAIL' $$log; status=1; fi; \
	exit $$status

# Every run of the design file and counter_carry on the copy. The target
# passes when at least one run fails, that is when the bench catches the
# mutant, and fails when every run passes.
MUTANT_COPY := $(MUTANT_DIR)/mutant$(MUTANT)

mutant-copy: export MUTANT_EDIT = $(mutant_$(MUTANT))
mutant-copy:
	@copy=$(MUTANT_COPY); $(mutant_copy)
	@$(call deposit_build,$(MUTANT_COPY)/bench,$(patsubst rtl/%,$(MUTANT_COPY)/rtl/%,$(SIM_FILES)))
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(SIM_DESIGN) \
	  > $(MUTANT_COPY)/runs.txt
	@echo "+test=counter_carry" >> $(MUTANT_COPY)/runs.txt
	@caught=""; \
	while read -r args; do \
	  if $(call deposit_run,$(MUTANT_COPY)/bench,$$args); then echo "PASS $$args"; \
	  else echo "FAIL $$args ($$log)"; grep -m 1 -e '^ERROR' -e 'BENCH FAIL' $$log; caught="$$caught $$args"; fi; \
	done < $(MUTANT_COPY)/runs.txt; \
	if [ -n "$$caught" ]; then echo "mutant $(MUTANT) caught by$$caught"; \
	else echo "mutant $(MUTANT) not caught: every run passes"; exit 1; fi

# Sensor interface, original against mutant 7's copy. The harness drives
# sens_clk as clk gated, with sensor edges at least two clk edges apart,
# as the specified clocks always are. eqcheck refuses paths through links
# and inputs in its own folder, so it runs in the real folder with its
# inputs in in/. Only exit code 0 passes.
PROOF_LIBS ?= $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*))
SENSOR_PROOF_DIR := $(MUTANT_DIR)/sensor_proof
SENSOR_PROOF_EDIT ?= $(mutant_7)
SENSOR_PROOF_FILES := rtl/common/pb_clock_gate.sv rtl/common/pb_sync.sv rtl/top/pb_sensor_if.sv

sensor-proof: export MUTANT_EDIT = $(SENSOR_PROOF_EDIT)
sensor-proof:
	@test -n "$(PROOF_LIBS)" || { echo "sensor-proof: no RVT SS libraries in $(FLOW_HOME)/platforms/asap7/lib/NLDM"; exit 1; }
	@rm -rf $(SENSOR_PROOF_DIR); mkdir -p $(SENSOR_PROOF_DIR)/in
	@copy=$(SENSOR_PROOF_DIR); $(mutant_copy)
	@$(SYNTH_TOOL) ref --top pb_sensor_if_harness $(addprefix --lib ,$(PROOF_LIBS)) -o $(SENSOR_PROOF_DIR)/in/ref.v \
	  $(SENSOR_PROOF_FILES) tb/pb_sensor_if_harness.sv > $(SENSOR_PROOF_DIR)/ref.log 2>&1 \
	  || { tail -20 $(SENSOR_PROOF_DIR)/ref.log; exit 1; }
	@$(SYNTH_TOOL) --top pb_sensor_if_harness $(addprefix --lib ,$(PROOF_LIBS)) --same-polarity -o $(SENSOR_PROOF_DIR)/in/net.v \
	  $(addprefix $(SENSOR_PROOF_DIR)/,$(SENSOR_PROOF_FILES)) tb/pb_sensor_if_harness.sv > $(SENSOR_PROOF_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SENSOR_PROOF_DIR)/synth.log; exit 1; }
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'pb_sensor_if_harness'"; \
	  echo "verilog_design2_top: 'pb_sensor_if_harness'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(PROOF_LIBS)))]"; \
	  echo "mode: reset"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "reset: {rst_n: 0, sens_rst_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; \
	  echo "trace_vcd: 'difference.vcd'"; \
	} > $(SENSOR_PROOF_DIR)/job.yaml
	@cd "$$(realpath $(SENSOR_PROOF_DIR))" && { $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -m 1 'Verdict' eqcheck.log | sed 's/^.*Verdict/sensor-proof: verdict/' | cut -c1-240; \
	  test $$status -eq 0 || { echo "sensor-proof: eqcheck exit $$status ($(SENSOR_PROOF_DIR)/eqcheck.log)"; exit 1; }; }

# Row allocator, in SBY: while write entry 3 is not valid, one of rows 0
# to 6 is free. Mutant 2 differs from the RTL only in row 7's held bit
# while entry 3 is not valid, which changes the lowest free row only when
# rows 0 to 6 are all taken, so this proof answers it in every bank. The
# row clock gates become enables of their flops, which is what they do, to
# keep the proof on one clock. A time-out fails.
ALLOC_PROOF_DIR := $(MUTANT_DIR)/alloc_proof
ALLOC_PROOF_PROPERTY ?= tb/bank_alloc_property.sv

alloc-proof:
	@rm -rf $(ALLOC_PROOF_DIR); mkdir -p $(ALLOC_PROOF_DIR)
	@sed -e '/pb_clock_gate u_row_gate (/,/^    );/d' \
	  -e 's/always_ff @(posedge row_clk) begin/always_ff @(posedge clk) if (~reset_n | access_select[row] | scan_en) begin/' \
	  rtl/bank/bank_alloc.sv > $(ALLOC_PROOF_DIR)/bank_alloc_enable.sv
	@test "$$(grep -c -e 'u_row_gate' -e 'posedge row_clk' -e 'access_select\[row\] | scan_en' $(ALLOC_PROOF_DIR)/bank_alloc_enable.sv)" = 1 \
	  || { echo "alloc-proof: the row clock gates in rtl/bank/bank_alloc.sv no longer read as expected"; exit 1; }
	@{ printf '[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\n'; \
	  printf 'read_slang bank_alloc_enable.sv %s --top bank_alloc\nprep -top bank_alloc\n\n' $(notdir $(ALLOC_PROOF_PROPERTY)); \
	  printf '[files]\nbank_alloc_enable.sv\n%s\n' $(abspath $(ALLOC_PROOF_PROPERTY)); \
	} > $(ALLOC_PROOF_DIR)/alloc.sby
	@cd $(ALLOC_PROOF_DIR) && { TMPDIR=/tmp timeout 1200 $(SBY) -f alloc.sby > sby.log 2>&1; status=$$?; \
	  grep -e 'summary: engine' -e 'failed assertion' sby.log | sed 's/^SBY [0-9:]* \[alloc\] summary: */alloc-proof: /'; \
	  test $$status -eq 0 && grep -q 'DONE (PASS' sby.log || { echo "alloc-proof: no proof, exit $$status ($(ALLOC_PROOF_DIR)/sby.log)"; exit 1; }; }

# pb_sensor_reset_tb on a copy of the RTL with the line of fault_$(SENSOR_FAULT):
# in Verilator from a random start, as make port-runs runs it, and from a
# start of zeros, which leaves the resets after the power-up one to show the
# fault, and in poppy from an unknown start. The target passes when the
# bench fails in all three runs, that is when each catches the fault, and
# fails when any run passes.
SENSOR_FAULT_COPY := $(MUTANT_DIR)/fault_$(SENSOR_FAULT)
SENSOR_FAULT_FILES = $(patsubst rtl/%,$(SENSOR_FAULT_COPY)/rtl/%,$(PORT_RUNS_FILES)) tb/pb_sensor_reset_tb.sv

sensor-reset-fault: export MUTANT_EDIT = $(fault_$(SENSOR_FAULT))
sensor-reset-fault:
	@copy=$(SENSOR_FAULT_COPY); $(mutant_copy)
	@{ printf '%s\n' $(SENSOR_FAULT_FILES); printf -- '-v %s\n' $(SIM_CELLS); } > $(SENSOR_FAULT_COPY)/files.f
	@mkdir -p $(SENSOR_FAULT_COPY)/verilator $(SENSOR_FAULT_COPY)/poppy; rm -rf $(SENSOR_FAULT_COPY)/poppy/cache
	@$(VERILATOR) $(PORT_VERILATOR_FLAGS) --top-module pb_sensor_reset_tb -o pb_sensor_reset_tb \
	  --Mdir $(SENSOR_FAULT_COPY)/verilator -f $(SENSOR_FAULT_COPY)/files.f > $(SENSOR_FAULT_COPY)/verilator/build.log 2>&1 \
	  || { tail -20 $(SENSOR_FAULT_COPY)/verilator/build.log; exit 1; }
	@caught=0; \
	for start in random zeros; do \
	  log=$(SENSOR_FAULT_COPY)/verilator/$$start.log; \
	  $(SENSOR_FAULT_COPY)/verilator/pb_sensor_reset_tb \
	    $$([ $$start = random ] && echo +verilator+rand+reset+2 +verilator+seed+$(PORT_RUNS_SEED)) > $$log 2>&1; status=$$?; \
	  if $(call port_passed,$$log,$$status); then echo "PASS verilator pb_sensor_reset_tb, $$start start ($$log)"; \
	  else echo "FAIL verilator pb_sensor_reset_tb, $$start start ($$log)"; grep -m 1 'BENCH FAIL' $$log; \
	    caught=$$((caught + 1)); fi; \
	done; \
	log=$(SENSOR_FAULT_COPY)/poppy/run.log; \
	$(POPPY) sim -f $(SENSOR_FAULT_COPY)/files.f --top pb_sensor_reset_tb --seed $(PORT_RUNS_SEED) $(PORT_POPPY_FLAGS) \
	  --cache $(SENSOR_FAULT_COPY)/poppy/cache > $$log 2>&1; status=$$?; \
	if $(call port_passed,$$log,$$status); then echo "PASS poppy pb_sensor_reset_tb ($$log)"; \
	else echo "FAIL poppy pb_sensor_reset_tb ($$log)"; grep -m 1 'BENCH FAIL' $$log; caught=$$((caught + 1)); fi; \
	if [ $$caught -eq 3 ]; then echo "fault $(SENSOR_FAULT) caught in all three runs"; \
	else echo "fault $(SENSOR_FAULT) caught in $$caught of the three runs"; exit 1; fi
