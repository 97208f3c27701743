# Tool commands of the stages: gatesyn for synthesis, laypnr inside
# OpenROAD-flow-scripts for layout, eqcheck for equivalence.

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= /usr/local/bin/laypnr
EQUIV_TOOL ?= eqcheck
SYNTH_SCRIPT := tools/synth.tcl

# Hold repair after the tree and on global routes pads only the ends that
# miss the margin (tools/hold_repair.tcl)
export HOLD_REPAIR_TCL := $(abspath tools/hold_repair.tcl)
export PRE_GLOBAL_ROUTE_TCL := $(HOLD_REPAIR_TCL)

# Cells kept out of the netlist: the platform's list, flops without a scan
# twin, latches, and scan flops and clock gates, which come only from the
# RTL's wrappers and the scan swap. The HB delay cells stay barred too:
# freed for hold repair, they took the place of few buffers and cost 43 ps
# of setup after global routing.
# A level's SYNTH_EXTRA_DONT_USE keeps cells out of synthesis alone, such as
# the SLVT flavour, which the layout's repair then swaps in only where a
# path needs it.
DONT_USE_BASE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
SYNTH_DONT_USE := $(DONT_USE_BASE) $(SYNTH_EXTRA_DONT_USE)
FLOW_DONT_USE := $(DONT_USE_BASE) ICG*

# Tool versions and cell lists count among every stage's settings.
FLOW_SETTINGS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1) $(shell $(LAYOUT_TOOL) -version 2>&1 | head -1) \
  $(SYNTH_DONT_USE) $(FLOW_DONT_USE)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(LEVEL)/config.mk) \
  WORK_HOME=$(abspath $(BUILD)) \
  RESULTS_DIR=$(abspath $(RESULTS)) LOG_DIR=$(abspath $(LOGS)) \
  REPORTS_DIR=$(abspath $(REPORTS)) OBJECTS_DIR=$(abspath $(BUILD)/objects) \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

# $(call orfs,targets,log): run flow steps, keep their output in a log
orfs = @$(ORFS) $(1) > $(LOGS)/$(2).log 2>&1 || { tail -40 $(LOGS)/$(2).log; exit 1; }

define RUN_synth
@test -f $(DESIGN_JSON)
@mkdir -p $(SYNTH_DIR)
@DESIGN_NAME=$(DESIGN_NAME) SYNTH_FILES='$(RTL_FILES)' SYNTH_LIBS='$(SLOW_LIBS)' \
  SYNTH_SDC=$(LEVEL_SDC) SYNTH_OUT=$(SYNTH_DIR) SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_KEEP_MODULES='$(SYNTH_KEEP_MODULES)' NUM_CORES=$(NUM_CORES) $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(LOGS)/synth.log 2>&1 \
  || { tail -40 $(LOGS)/synth.log; exit 1; }
@cp $(SYNTH_DIR)/$(DESIGN_NAME).v $(RESULTS)/1_2_yosys.v
@echo 'source $(LEVEL_SDC)' > $(RESULTS)/1_2_yosys.sdc
$(call orfs,do-1_synth,1_synth)
endef

define RUN_floorplan
$(call orfs,do-floorplan,2_floorplan)
endef

define RUN_gplace
$(call orfs,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,3_gplace)
endef

define RUN_place
$(call orfs,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,3_place)
endef

define RUN_cts
$(call orfs,do-cts,4_cts)
endef

define RUN_grt
$(call orfs,do-5_1_grt,5_1_grt)
endef

define RUN_route
$(call orfs,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route)
endef

# Routed ECO: each round's DEF from laypnr, OpenROAD's extraction as
# sign-off makes it, OpenROAD's timing of each mode at SS and FF
# (flow/common/eco_timing.tcl), and where hold at FF is under the margin a
# laypnr session in the flow's environment that repairs that mode
# (flow/common/eco.tcl, tools/eco_repair.tcl). Each mode is mended in a
# round of its own, and after a round with edits every mode is timed again
# on a new extraction. The result stands in for the density fill's copy of
# the routed layout (the flow sets no USE_FILL).
ECO_DIR := $(BUILD)/eco
ECO_SETTINGS := set_joint_inputs 0
ECO_ROUTE_ARGS := -droute_end_iter 64

# $(call eco_spef,ROUND): the round's DEF and SPEF, once
define eco_spef
[ -f $(ECO_DIR)/$(1).spef ] || { \
  ECO_ODB=$(abspath $(ECO_DIR))/$(1).odb ECO_DEF=$(abspath $(ECO_DIR))/$(1).def \
    $(LAYOUT_TOOL) -no_init -no_splash -exit flow/common/eco_def.tcl > $(LOGS)/eco_$(1)_def.log 2>&1 \
    || { tail -20 $(LOGS)/eco_$(1)_def.log; exit 1; }; \
  EXTRACT_LEFS="$(KIT_LEFS)" EXTRACT_DEF=$(abspath $(ECO_DIR))/$(1).def EXTRACT_RULES=$(EXTRACT_RULES) \
    EXTRACT_SPEF=$(abspath $(ECO_DIR))/$(1).spef \
    $(OPENROAD) -no_init -no_splash -exit -threads 1 flow/common/extract.tcl > $(LOGS)/eco_$(1)_extract.log 2>&1 \
    || { tail -20 $(LOGS)/eco_$(1)_extract.log; exit 1; }; }
endef

# $(call eco_time,ROUND,SDC,MODE,CORNER,TAG): OpenROAD's timing of a round
define eco_time
ECO_LEFS="$(KIT_LEFS)" ECO_DEF=$(abspath $(ECO_DIR))/$(1).def ECO_SPEF=$(abspath $(ECO_DIR))/$(1).spef \
  ECO_MODE_SDC=$(2) ECO_MODE=$(3) ECO_CORNER=$(4) ECO_PERIOD_PS=$(ECO_PERIOD_PS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_TAG=$(5) ECO_SDC_OUT=$(abspath $(ECO_DIR))/$(5).sdc ECO_OUT=$(abspath $(ECO_DIR))/$(5).tsv \
  ECO_DONE=$(abspath $(ECO_DIR))/$(5).done \
  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) flow/common/eco_timing.tcl > $(LOGS)/eco_$(5).log 2>&1 \
  || { tail -30 $(LOGS)/eco_$(5).log; exit 1; }; \
test -f $(ECO_DIR)/$(5).done || { tail -30 $(LOGS)/eco_$(5).log; exit 1; }; \
cat $(ECO_DIR)/$(5).tsv >> $(ECO_DIR)/eco.tsv
endef

# $(call eco_repair,ROUND,NEXT,MODE,TIMED,TAG): laypnr's repair of a round
# in one mode at FF, where OpenROAD's session TIMED found ends under the
# margin; the flow's run target loses the tool's exit code, so the session
# leaves a file last.
define eco_repair
if grep -q "	end	" $(ECO_DIR)/$(4).tsv; then \
  ECO_ODB=$(abspath $(ECO_DIR))/$(1).odb ECO_SPEF=$(abspath $(ECO_DIR))/$(1).spef ECO_SDC=$(abspath $(ECO_DIR))/$(4).sdc \
    ECO_MODE=$(3) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETTINGS='$(ECO_SETTINGS)' \
    ECO_REPAIR_TCL=$(abspath tools/eco_repair.tcl) ECO_ROUTE_ARGS='$(ECO_ROUTE_ARGS)' \
    ECO_ODB_OUT=$(abspath $(ECO_DIR))/$(2).odb ECO_TAG=$(5) ECO_OUT=$(abspath $(ECO_DIR))/$(5).tsv \
    ECO_DONE=$(abspath $(ECO_DIR))/$(5).done \
    $(ORFS) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=eco_$(5) > /dev/null 2>&1; \
  test -f $(ECO_DIR)/$(5).done -a -f $(ECO_DIR)/$(2).odb || { tail -30 $(LOGS)/eco_$(5).log; exit 1; }; \
  cat $(ECO_DIR)/$(5).tsv >> $(ECO_DIR)/eco.tsv; \
fi
endef

define RUN_eco
@rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
@cp $(RESULTS)/5_route.odb $(ECO_DIR)/r0.odb
@set -e; round=0; \
for sdc in $(MODE_SDC_FILES); do \
  mode=$$(basename $$sdc .sdc); mode=$${mode##*_}; next=r$$((round + 1)); \
  $(call eco_spef,r$${round}); \
  $(call eco_time,r$$round,$$sdc,$$mode,slow,r$${round}_$${mode}_slow); \
  $(call eco_time,r$$round,$$sdc,$$mode,fast,r$${round}_$${mode}_fast); \
  $(call eco_repair,r$$round,$$next,$$mode,r$${round}_$${mode}_fast,r$${round}_$${mode}_repair); \
  if [ -f $(ECO_DIR)/$$next.odb ]; then round=$$((round + 1)); fi; \
done; \
if [ $$round -gt 0 ]; then \
  $(call eco_spef,r$${round}); \
  for sdc in $(MODE_SDC_FILES); do \
    mode=$$(basename $$sdc .sdc); mode=$${mode##*_}; \
    $(call eco_time,r$$round,$$sdc,$$mode,slow,final_$${mode}_slow); \
    $(call eco_time,r$$round,$$sdc,$$mode,fast,final_$${mode}_fast); \
  done; \
fi; \
cp $(ECO_DIR)/r$$round.odb $(RESULTS)/6_1_fill.odb; \
printf "all\t-\t-\t-\trounds\t%s\n" $$round >> $(ECO_DIR)/eco.tsv; \
cp $(ECO_DIR)/eco.tsv $(REPORTS)/eco.tsv
endef

# The GDS leaves without time stamps, so that an unchanged layout gives the
# same file. The ECO stage has written 6_1_fill.odb.
define RUN_finish
$(call orfs,do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed do-gds,6_finish)
@$(PYTHON) scripts/gds_time.py $(RESULTS)/6_final.gds >> $(LOGS)/6_finish.log
endef

# One Liberty view per corner, each in a session of its own, from the
# functional constraints without their driving cells and from sign-off's
# extraction. laypnr's own extraction of the bank gave 13% more coupling
# entries than sign-off's, and the views written from it read up to 8.8 ps
# off sign-off's parasitics, so OpenROAD extracts, as sign-off does.
# laypnr times the inputs of a gate that carry one signal as switching
# together; the views take them one by one, as sign-off's timer does.
ABSTRACT_DIR := $(BUILD)/abstract
ABSTRACT_SETTINGS := set_joint_inputs 0
EXTRACT_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

define RUN_abstract
@mkdir -p $(ABSTRACT_DIR)
@sed '/set_driving_cell/d' $(firstword $(MODE_SDC_FILES)) > $(ABSTRACT_DIR)/$(DESIGN_NAME)_abstract.sdc
@EXTRACT_LEFS="$(KIT_LEFS)" EXTRACT_DEF=$(abspath $(RESULTS))/6_final.def EXTRACT_RULES=$(EXTRACT_RULES) \
  EXTRACT_SPEF=$(abspath $(ABSTRACT_DIR))/$(DESIGN_NAME).spef \
  $(OPENROAD) -no_init -no_splash -exit -threads 1 flow/common/extract.tcl > $(LOGS)/abstract_extract.log 2>&1 \
  || { tail -20 $(LOGS)/abstract_extract.log; exit 1; }
@for corner in slow typ fast; do \
  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(abspath $(ABSTRACT_DIR)) RESULTS_DIR=$(abspath $(RESULTS)) \
  ABSTRACT_SPEF=$(abspath $(ABSTRACT_DIR))/$(DESIGN_NAME).spef ABSTRACT_SETTINGS="$(ABSTRACT_SETTINGS)" \
  $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(NUM_CORES) flow/common/abstract.tcl \
    > $(LOGS)/abstract_$$corner.log 2>&1 || { tail -40 $(LOGS)/abstract_$$corner.log; exit 1; }; \
  $(if $(BUDGET_VIEWS),$(PYTHON) scripts/budget_view.py $(ABSTRACT_DIR)/$(DESIGN_NAME)_$$corner.lib \
    $(ABSTRACT_DIR)/$(DESIGN_NAME)_$$corner.latency $(ABSTRACT_DIR)/$(DESIGN_NAME)_$${corner}_budget.lib || exit 1;) \
done
endef

# Equivalence of the netlist placed by gplace with the RTL, scan held off.
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down.
EQUIV_DIR := $(BUILD)/eqcheck

.PHONY: equivalence
equivalence: gplace
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(LOGS)/eqcheck_ref.log 2>&1 \
	  || { tail -20 $(LOGS)/eqcheck_ref.log; exit 1; }
	EQUIV_ODB=$(abspath $(RESULTS))/3_3_place_gp.odb EQUIV_NETLIST=$(abspath $(EQUIV_DIR))/in/net.v \
	  $(LAYOUT_TOOL) -no_init -no_splash -exit flow/common/write_netlist.tcl > $(LOGS)/eqcheck_netlist.log 2>&1 \
	  || { tail -20 $(LOGS)/eqcheck_netlist.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['TAPCELL*']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_TOOL) --config job.yaml 2>&1 | tee eqcheck.log

# Equivalence of this build's synthesized netlist with another build's
# (OTHER_SYNTH, such as a release's), register by register with every clock
# of the design file, to show that a change of the RTL leaves the netlist as
# it was. The MD5 of both files goes in the folder beside the report. It
# takes the netlist as it stands and runs no stage.
OTHER_SYNTH ?=
SYNTH_EQUIV_DIR := $(BUILD)/synth_equivalence
SYNTH_CLOCKS = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON))

.PHONY: synth-equivalence
synth-equivalence:
	@test -s "$(OTHER_SYNTH)" || { echo "synth-equivalence: OTHER_SYNTH names no netlist: '$(OTHER_SYNTH)'"; exit 1; }
	@test -n "$(SYNTH_CLOCKS)" || { echo "synth-equivalence: no clock in $(DESIGN_JSON)"; exit 1; }
	@test -s $(RESULTS)/1_2_yosys.v || { echo "synth-equivalence: no synthesized netlist in $(RESULTS)"; exit 1; }
	rm -rf $(SYNTH_EQUIV_DIR)
	mkdir -p $(SYNTH_EQUIV_DIR)/in
	cp $(OTHER_SYNTH) $(SYNTH_EQUIV_DIR)/in/golden.v
	cp $(RESULTS)/1_2_yosys.v $(SYNTH_EQUIV_DIR)/in/candidate.v
	cd "$$(realpath $(SYNTH_EQUIV_DIR))" && md5sum in/golden.v in/candidate.v | tee md5.txt && \
	  $(EQUIV_TOOL) in/golden.v in/candidate.v --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIBS)) --paired \
	    $(addprefix --clock ,$(SYNTH_CLOCKS)) --threads $(NUM_CORES) --wall 3600 --report report.json --log eqcheck.log \
	    > run.log 2>&1; status=$$?; tail -n 5 run.log; echo "eqcheck exit $$status"; exit $$status

comma := ,
empty :=
space := $(empty) $(empty)

# Timing of a saved stage in each sign-off mode:
#   make mode-timing TIMING_STAGE=3_5_place_dp|4_cts|5_1_grt|6_final
TIMING_STAGE ?= 3_5_place_dp

.PHONY: mode-timing
mode-timing:
	TIMING_ODB=$(abspath $(RESULTS))/$(TIMING_STAGE).odb TIMING_OUT=$(abspath $(REPORTS))/$(TIMING_STAGE) \
	  TIMING_TREE=$(if $(filter 3_%,$(TIMING_STAGE)),0,1) \
	  TIMING_PARASITICS=$(if $(filter 6_%,$(TIMING_STAGE)),spef,$(if $(filter 5_%,$(TIMING_STAGE)),global_routing,placement)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(NUM_CORES) \
	  flow/common/mode_timing.tcl > $(LOGS)/$(TIMING_STAGE)_modes.log 2>&1 \
	  || { tail -20 $(LOGS)/$(TIMING_STAGE)_modes.log; exit 1; }
	@for f in $(REPORTS)/$(TIMING_STAGE)_func.rpt $(REPORTS)/$(TIMING_STAGE)_shift.rpt; do echo "$$f: $$(head -4 $$f | tr '\n' ' ')"; done
