# Firecrest-PB build, one level at a time (LEVEL=pb_bank or pb_top)

LEVEL ?= pb_bank
NUM_CORES ?= 6
PYTHON ?= python3
OPENROAD ?= openroad

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place
MAKEFLAGS += --no-builtin-rules

BUILD := build/$(LEVEL)
STAMPS := $(BUILD)/stamps
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
SYNTH_DIR := $(BUILD)/synth

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
include flow/$(LEVEL)/config.mk
include flow/$(LEVEL)/targets.mk

# A make for one level exports its settings to the makes that it starts for
# the other (make signoff builds the top from the bank's make). A setting
# that only the other level gives would reach this level's flow from the
# environment: the bank's ROUTED_PORT_MARGIN made the top's routed repair
# read its SDC again, and the top's routing then depended on how make was
# started. Such settings are dropped here.
level_exports = $(shell sed -n 's/^ *export \{1,\}\([A-Za-z0-9_]\{1,\}\).*/\1/p' $(1))
OTHER_LEVEL_SETTINGS := $(filter-out $(call level_exports,flow/$(LEVEL)/config.mk flow/$(LEVEL)/targets.mk), \
  $(sort $(call level_exports,$(wildcard flow/*/config.mk flow/*/targets.mk))))
$(foreach v,$(OTHER_LEVEL_SETTINGS),$(if $(filter environment,$(origin $(v))),$(eval undefine $(v))))

DESIGN_JSON := designs/$(LEVEL).json
RTL_FILES := $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

# Kit views for the checks and for synthesis
VT_TAGS := $(patsubst %VT,%,$(ASAP7_USE_VT))
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach t,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(t)_1x_220121a.lef) $(ADDITIONAL_LEFS)
# A level whose macros have a view per corner names them in MACRO_LIBS_SS,
# _TT and _FF; otherwise every corner takes ADDITIONAL_LIBS. The kit holds
# a second, later SIMPLE library at FF (250407), which the flow's lists
# leave out; read after the first, it would give its delays to the checks.
kit_cell_libs = $(foreach v,$(ASAP7_USE_VT),$(filter-out %_250407.lib.gz,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(v)_$(1)_nldm_2*.lib*))))
kit_libs = $(call kit_cell_libs,$(1)) $(or $(MACRO_LIBS_$(1)),$(ADDITIONAL_LIBS))
SLOW_LIBS := $(call kit_libs,SS)
TYPICAL_LIBS := $(call kit_libs,TT)
FAST_LIBS := $(call kit_libs,FF)
export KIT_LEFS SLOW_LIBS TYPICAL_LIBS FAST_LIBS

include tools/flow.mk
-include tools/sim.mk
-include tools/port_runs.mk
include tools/scan_shift.mk
include tools/flat_timing.mk
include tools/mutant_runs.mk
include tools/handoff.mk

# Stage inputs
# Synthesis takes the design file's RTL list, by name, and not its bench
# runs, so a new run rebuilds no layout. A level's views of other blocks
# count where they are read: the LEFs and the libraries of the layout and
# synthesis from synthesis on, the views of the other corners at the
# abstract, and the macros' GDS at the merge.
SYNTH_INPUTS := $(RTL_FILES) $(SYNTH_SCRIPT) $(wildcard flow/$(LEVEL)/*.sdc) $(POST_SYNTH_TCL) $(LEVEL_VIEWS)
FLOORPLAN_INPUTS := flow/$(LEVEL)/config.mk $(FOOTPRINT_TCL) flow/common/pins.tcl $(TAPCELL_TCL) $(PDN_TCL) $(POST_FLOORPLAN_TCL)
GPLACE_INPUTS := $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) flow/common/scan_stitch.tcl flow/common/report_timing.tcl
PLACE_INPUTS := $(POST_DETAIL_PLACE_TCL)
CTS_INPUTS := $(sort $(POST_CTS_TCL) $(FLOW_COMMON_DIR)/post_cts.tcl) flow/common/scan_reorder.tcl $(HOLD_REPAIR_TCL)
GRT_INPUTS := $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL)
ROUTE_INPUTS := $(PRE_DETAIL_ROUTE_TCL) $(POST_DETAIL_ROUTE_TCL) $(ROUTED_REPAIR_TCL)
ECO_INPUTS := flow/common/eco.tcl flow/common/eco_common.tcl flow/common/eco_def.tcl flow/common/eco_timing.tcl \
  flow/common/extract.tcl tools/eco_repair.tcl $(MODE_SDC_FILES)
FINISH_INPUTS := $(PRE_FINAL_REPORT_TCL) scripts/gds_time.py $(ADDITIONAL_GDS)
ABSTRACT_INPUTS := flow/common/abstract.tcl flow/common/extract.tcl $(if $(BUDGET_VIEWS),scripts/budget_view.py) $(ABSTRACT_VIEWS)

STAGES := synth floorplan gplace place cts grt route eco finish abstract

# The routed ECO mends, with sign-off's parasitics and each mode's own
# constraints at one corner, the hold ends under this margin (ps), timing
# the functional mode at the flow's clock, that of the 1.2 GHz grade.
ECO_HOLD_MARGIN := 2
ECO_PERIOD_PS := 833

# A stage runs again when the content of its inputs changes, not their
# dates, since every session lays the checkout anew. Each stage leaves a
# stamp named by a key: a hash of the previous stage's key, the settings,
# and each input's name and content. A missing input gives a key of its
# own, so its stage runs and fails on it. Names count from the checkout, so
# that a checkout in another folder finds the same keys.
hash = $(shell { echo '$(subst $(CURDIR)/,,$(1) $(NUM_CORES) $(FLOW_SETTINGS) $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS))'; for f in $(2); do echo "$${f#$(CURDIR)/}"; cat "$$f" 2>/dev/null || echo missing; done; } | sha256sum | cut -c1-16)

KEY_synth := $(call hash,$(SYNTH_KEEP_MODULES),$(SYNTH_INPUTS))
KEY_floorplan := $(call hash,$(KEY_synth),$(FLOORPLAN_INPUTS))
KEY_gplace := $(call hash,$(KEY_floorplan),$(GPLACE_INPUTS))
KEY_place := $(call hash,$(KEY_gplace),$(PLACE_INPUTS))
KEY_cts := $(call hash,$(KEY_place),$(CTS_INPUTS))
KEY_grt := $(call hash,$(KEY_cts),$(GRT_INPUTS))
KEY_route := $(call hash,$(KEY_grt),$(ROUTE_INPUTS))
KEY_eco := $(call hash,$(KEY_route) $(ECO_HOLD_MARGIN) $(ECO_PERIOD_PS) $(ECO_SETTINGS) $(ECO_ROUTE_ARGS),$(ECO_INPUTS))
KEY_finish := $(call hash,$(KEY_eco),$(FINISH_INPUTS))
KEY_abstract := $(call hash,$(KEY_finish) $(ABSTRACT_SETTINGS),$(ABSTRACT_INPUTS))

stamp = $(STAMPS)/$(1).$(KEY_$(1))
$(foreach i,1 2 3 4 5 6 7 8 9 10,$(eval FROM_$(word $(i),$(STAGES)) := $(wordlist $(i),10,$(STAGES))))

# A stage clears its own stamp and every later one, runs, and stamps.
define stage_rule
.PHONY: $(1)
$(1): $(call stamp,$(1))
$(call stamp,$(1)): | $(if $(2),$(call stamp,$(2)))
	@mkdir -p $(STAMPS) $(LOGS) $(REPORTS) $(RESULTS)
	@rm -f $(foreach s,$(FROM_$(1)),$(STAMPS)/$(s).*)
	@echo "== $(LEVEL) $(1)"
	$$(RUN_$(1))
	@touch $$@
endef

$(eval $(call stage_rule,synth,))
$(eval $(call stage_rule,floorplan,synth))
$(eval $(call stage_rule,gplace,floorplan))
$(eval $(call stage_rule,place,gplace))
$(eval $(call stage_rule,cts,place))
$(eval $(call stage_rule,grt,cts))
$(eval $(call stage_rule,route,grt))
$(eval $(call stage_rule,eco,route))
$(eval $(call stage_rule,finish,eco))
$(eval $(call stage_rule,abstract,finish))

# Checks of a placed level
CHECK_DEF ?= $(RESULTS)/3_3_place_gp.def

.PHONY: check-floorplan check-constraints check-targets
check-floorplan: gplace
	CHECK_DEF=$(CHECK_DEF) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(REPORTS)/check_floorplan.log 2>&1 || { grep -v '^\[' $(REPORTS)/check_floorplan.log | tail -30; exit 1; }
	@grep -v '^\[' $(REPORTS)/check_floorplan.log

check-constraints: gplace
	@for sdc in $(LEVEL_SDC) $(MODE_SDC_FILES); do \
	  log=$(REPORTS)/check_constraints_$$(basename $$sdc .sdc).log; \
	  CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$$sdc $(OPENROAD) -no_init -no_splash -exit scripts/check_constraints.tcl \
	    > $$log 2>&1 || { grep -v '^\[' $$log | tail -30; exit 1; }; \
	  grep '^check_constraints' $$log; \
	done

# Targets of the routed level that sign-off does not judge. The bank's run
# leaves its figures for the top's, which counts every bank instance flat.
TARGET_DEF ?= $(RESULTS)/6_final.def
TARGET_FIGURES := build/pb_bank/reports/targets.figures

check-targets:
	@test -f $(TARGET_DEF) || { echo "check-targets: no layout $(TARGET_DEF)"; exit 1; }
	TARGET_DEF=$(TARGET_DEF) CORE_AREA='$(CORE_AREA)' \
	  $(if $(filter pb_bank,$(LEVEL)),TARGET_FIGURES=$(TARGET_FIGURES),TARGET_BANK_FIGURES=$(TARGET_FIGURES)) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_targets.tcl \
	  > $(REPORTS)/check_targets.log 2>&1 || { grep -v '^\[' $(REPORTS)/check_targets.log | tail -30; exit 1; }
	@grep -v '^\[' $(REPORTS)/check_targets.log

# Routed cells by what added them: synthesis, scan, hold repair, repeaters,
# port buffers, the clock tree and ties
.PHONY: cell-kinds
cell-kinds:
	@test -f $(TARGET_DEF) || { echo "cell-kinds: no layout $(TARGET_DEF)"; exit 1; }
	$(PYTHON) scripts/cell_kinds.py $(DESIGN_NAME) $(RESULTS)/1_2_yosys.v $(TARGET_DEF) > $(REPORTS)/cell_kinds.txt \
	  || { cat $(REPORTS)/cell_kinds.txt; exit 1; }
	@cat $(REPORTS)/cell_kinds.txt

# Hold buffers of the signed-off level by the endpoints they serve, with
# each class's slack without them and what makes up its need (FF, both
# modes), their area and share of sign-off's power, and the clock latency
BREAKDOWN_DIR := $(REPORTS)/hold_breakdown
BREAKDOWN_SIGNOFF := build/signoff/$(LEVEL)
breakdown_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(BREAKDOWN_SIGNOFF)/liberty$(lib),$(lib)))

.PHONY: hold-breakdown
hold-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	@status=0; \
	for run in func-FF shift-FF func-SS; do \
	  mode=$${run%-*} corner=$${run#*-}; \
	  libs='$(call breakdown_libs,$(FAST_LIBS))'; [ $$corner = SS ] && libs='$(call breakdown_libs,$(SLOW_LIBS))'; \
	  HB_LEFS='$(KIT_LEFS)' HB_LIBS="$$libs" HB_DEF=$(RESULTS)/6_final.def \
	    HB_SPEF=$(BREAKDOWN_SIGNOFF)/parasitics/$$corner.spef HB_SDC=flow/$(LEVEL)/$(LEVEL)_$$mode.sdc \
	    HB_MODE=$$mode HB_CORNER=$$corner HB_OUT=$(abspath $(BREAKDOWN_DIR)) HB_HOLD_MARGIN=$(HOLD_SLACK_MARGIN) \
	    HB_PORT_GROUPS='$(BREAKDOWN_PORT_GROUPS)' HB_BANK_CELL='$(BREAKDOWN_BANK_CELL)' HB_STRICT=1 \
	    $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/hold_breakdown.tcl \
	    > $(BREAKDOWN_DIR)/$$run.log 2>&1 & \
	done; \
	for job in 1 2 3; do wait -n || status=1; done; \
	[ $$status = 0 ] || { tail -5 $(BREAKDOWN_DIR)/*.log; exit 1; }
	$(PYTHON) scripts/hold_breakdown.py --level $(LEVEL) --runs $(BREAKDOWN_DIR) \
	  --power $(BREAKDOWN_SIGNOFF)/power/instances.tsv \
	  --output $(BREAKDOWN_DIR)/$(LEVEL).rst --endpoints $(BREAKDOWN_DIR)/$(LEVEL).endpoints.tsv

# Setup endpoints of the signed-off level at the faster grade, by class,
# with the split of each class's worst path, and the setup and hold window
# of each port group (setup at SS, hold at FF)
CYCLE_DIR := $(REPORTS)/cycle_classes
CYCLE_SIGNOFF ?= build/signoff/$(LEVEL)_1200
CYCLE_DEF ?= $(RESULTS)/6_final.def
CYCLE_SDC ?= flow/$(LEVEL)/$(LEVEL)_func.sdc
CYCLE_PERIOD ?= 833
CYCLE_THRESHOLDS ?= 0 170
CYCLE_PORT_GROUPS_pb_bank := bw_data=bw_data* bw_meta=bw_meta*,bw_len* bw_valid=bw_valid br=br_* rst_n=rst_n \
  scan=scan_in*,scan_out* ba=ba_* bd=bd_* bs=bs_*
CYCLE_PORT_GROUPS_pb_top := wr0=wr0_* wr1=wr1_* rq0=rq0_* rq1=rq1_* rd0=rd0_* rd1=rd1_* \
  hd0=hd0_valid,hd0_handle* hd1=hd1_valid,hd1_handle* hd_ready=hd0_ready,hd1_ready reg=reg_* rst_n=rst_n \
  sens_rst_n=sens_rst_n scan=scan_in*,scan_out*
cycle_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(CYCLE_SIGNOFF)/liberty$(lib),$(lib)))

# One session is one corner at one threshold (FF gives the port windows'
# hold). Two run side by side, and every one runs before the tables.
.PHONY: cycle-classes
cycle-classes:
	@mkdir -p $(CYCLE_DIR)
	@session() { \
	  local corner=$${1%:*} threshold=$${1#*:} libs log=$(CYCLE_DIR)/$(LEVEL).func-$${1%:*}.$${1#*:}.log; \
	  libs='$(call cycle_libs,$(FAST_LIBS))'; [ $$corner = SS ] && libs='$(call cycle_libs,$(SLOW_LIBS))'; \
	  CLK_PERIOD_PS=$(CYCLE_PERIOD) CYCLE_LEFS='$(KIT_LEFS)' CYCLE_LIBS="$$libs" CYCLE_DEF=$(CYCLE_DEF) \
	    CYCLE_SPEF=$(CYCLE_SIGNOFF)/parasitics/$$corner.spef CYCLE_SDC=$(CYCLE_SDC) CYCLE_LEVEL=$(LEVEL) \
	    CYCLE_MODE=func CYCLE_CORNER=$$corner CYCLE_THRESHOLD=$$threshold CYCLE_OUT=$(abspath $(CYCLE_DIR)) \
	    CYCLE_PORT_GROUPS='$(CYCLE_PORT_GROUPS_$(LEVEL))' \
	    $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/cycle_classes.tcl > $$log 2>&1 \
	  || { echo "cycle_classes: $$1 failed, see $$log"; grep '^cycle_classes' $$log; return 1; }; \
	}; \
	status=0; \
	set -- FF:0 $(addprefix SS:,$(CYCLE_THRESHOLDS)); \
	while [ $$# -gt 0 ]; do \
	  session $$1 & first=$$!; shift; \
	  second=; \
	  if [ $$# -gt 0 ]; then session $$1 & second=$$!; shift; fi; \
	  wait $$first || status=1; \
	  if [ -n "$$second" ]; then wait $$second || status=1; fi; \
	done; \
	[ $$status = 0 ]
	$(PYTHON) scripts/cycle_classes.py --runs $(CYCLE_DIR) --level $(LEVEL) \
	  --threshold $(word 1,$(CYCLE_THRESHOLDS)) --wide $(word 2,$(CYCLE_THRESHOLDS)) \
	  --signoff $(LEVEL)=$(CYCLE_SIGNOFF)/timing/func/SS/sta.tsv \
	  $(if $(CYCLE_RELEASE),--release $(LEVEL)=$(CYCLE_RELEASE)/timing/func/SS/sta.tsv) \
	  $(if $(filter pb_top,$(LEVEL)),--bank-latency $(BANK_VIEWS)/pb_bank_slow.latency) \
	  $(if $(CYCLE_FLAT),--flat $(CYCLE_FLAT)/func833-SS.rpt) \
	  --output $(CYCLE_DIR)/$(LEVEL).rst --endpoints $(CYCLE_DIR)/$(LEVEL).endpoints.tsv

# Hold and setup slack of every endpoint as the flow's own extraction and
# global-route estimates give them, against sign-off's, from which the
# flow's margins are derived (specification, section Layout margins)
.PHONY: hold-margin
hold-margin:
	$(PYTHON) scripts/hold_margin.py $(LEVEL) --release build --work build/hold_margin

# Leakage of both routed levels at SS, TT and FF, with the workload's state
# probabilities, and sign-off's workload power at both grades. The TT
# leakage is also taken with the 1.2 GHz grade's workload, and each must
# match sign-off's figure of its level and grade within
# POWER_TOLERANCE_PCT.
POWER_DIR := build/power_corners
POWER_CORNERS := SS:0.63:100 TT:0.70:25 FF:0.77:0
# The sessions read sign-off's libraries and activity, so the figures agree
# to rounding. The other grade's workload alone moves the top by 0.23%.
POWER_TOLERANCE_PCT ?= 0.1
POWER_SESSIONS ?= 1
POWER_LIBS_SS ?= $(SLOW_LIBS)
POWER_LIBS_TT ?= $(TYPICAL_LIBS)
POWER_LIBS_FF ?= $(FAST_LIBS)
POWER_GROUPS_pb_bank := sram fakeram_*
POWER_GROUPS_pb_top := bank pb_bank sensor pvt_sensor
POWER_RUNS = $(addsuffix :$(LEVEL),$(POWER_CORNERS)) $(addsuffix :$(LEVEL)_1200,$(filter TT:%,$(POWER_CORNERS)))

.PHONY: power-corners power-corners-level
power-corners:
	@mkdir -p $(POWER_DIR)/work
	rm -f $(POWER_DIR)/work/*.tsv $(POWER_DIR)/power_corners.rst
	$(MAKE) --no-print-directory LEVEL=pb_bank power-corners-level
	$(MAKE) --no-print-directory LEVEL=pb_top power-corners-level
	$(PYTHON) scripts/power_corners.py --work $(POWER_DIR)/work --signoff build/signoff --configs signoff \
	  --corners '$(POWER_CORNERS)' --tolerance $(POWER_TOLERANCE_PCT) --output $(POWER_DIR)/power_corners.rst

# A level without a view per corner reads its macros' single view at every
# corner, and only those may differ from the corner's conditions.
# A failed session stops the rest (exit 255 ends xargs).
power-corners-level:
	@for entry in $(POWER_RUNS); do echo $$entry | tr ':' ' '; done \
	| xargs -P $(POWER_SESSIONS) -L 1 bash -c 'corner=$$0 voltage=$$1 temperature=$$2 config=$$3; \
	  case $$corner in SS) libs="$(POWER_LIBS_SS)";; TT) libs="$(POWER_LIBS_TT)";; FF) libs="$(POWER_LIBS_FF)";; esac; \
	  run=$${corner}$${config#$(LEVEL)}; log=$(POWER_DIR)/work/$(LEVEL)_$$run.log; \
	  PC_LEVEL=$(LEVEL) PC_CORNER=$$corner PC_EXPECT="$$voltage $$temperature" PC_LIBS="$$libs" \
	  PC_SINGLE_VIEWS="$(if $(MACRO_LIBS_TT),,$(notdir $(ADDITIONAL_LIBS)))" PC_GROUPS="$(POWER_GROUPS_$(LEVEL))" \
	  PC_NETLIST=$(RESULTS)/6_final.v PC_ACTIVITY=build/signoff/$$config/activity/activity.tcl \
	  PC_WORK=$(POWER_DIR)/work PC_OUT=$(POWER_DIR)/work/$(LEVEL)_$$run.tsv \
	  $(STA) -no_init -no_splash -threads 4 -exit scripts/power_corners.tcl > $$log 2>&1 \
	  && grep -q "^power_corners: $(LEVEL) $$corner done" $$log \
	  || { grep "^power_corners" $$log | grep -v " (corner)$$"; echo "power-corners: $(LEVEL) $$run failed, see $$log"; exit 255; }'

# The sensor interface of the released top: the codes into their capture
# registers, the synchronizers' first stages, sens_rst_n and the held codes,
# setup at SS and hold at FF, in both modes at both grades. Sessions run one
# at a time, each with one corner's libraries, and the table then checks
# the worst paths against sign-off's report of each grade.
SENSOR_DIR ?= build/sensor_timing
SENSOR_DEF ?= build/pb_top/results/6_final.def
SENSOR_SPEF_DIR ?= build/signoff/pb_top/parasitics
SENSOR_SDC_DIR ?= flow/pb_top
SENSOR_GRADES ?= 1000=build/signoff/pb_top 833=build/signoff/pb_top_1200
SENSOR_RUNS ?= $(foreach grade,1000 833,$(foreach mode,func shift,$(foreach corner,SS FF,$(mode)-$(corner)-$(grade))))
SENSOR_SYNC_FROM := u_sensor_if.flag* u_sensor_if.alive*
sensor_libs = $(foreach lib,$(call kit_cell_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),build/signoff/pb_top/liberty$(lib),$(lib))) \
  $(MACRO_LIBS_$(1))

.PHONY: sensor-timing
sensor-timing:
ifneq ($(LEVEL),pb_top)
	@$(MAKE) --no-print-directory LEVEL=pb_top sensor-timing
else
	@mkdir -p $(SENSOR_DIR)
	@for run in $(SENSOR_RUNS); do \
	  mode=$${run%%-*} grade=$${run##*-} corner=$${run#*-}; corner=$${corner%-*}; \
	  libs='$(call sensor_libs,FF)'; [ $$corner = SS ] && libs='$(call sensor_libs,SS)'; \
	  rm -f $(SENSOR_DIR)/$$run.tsv; \
	  CLK_PERIOD_PS=$$grade SENSOR_LEFS='$(KIT_LEFS)' SENSOR_LIBS="$$libs" SENSOR_DEF=$(SENSOR_DEF) \
	    SENSOR_SPEF=$(SENSOR_SPEF_DIR)/$$corner.spef SENSOR_SDC=$(SENSOR_SDC_DIR)/pb_top_$$mode.sdc \
	    SENSOR_MODE=$$mode SENSOR_CORNER=$$corner SENSOR_GRADE=$$grade SENSOR_SYNC_FROM='$(SENSOR_SYNC_FROM)' \
	    SENSOR_OUT=$(SENSOR_DIR)/$$run.tsv \
	    $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/sensor_timing.tcl > $(SENSOR_DIR)/$$run.log 2>&1 \
	  || { grep -v -e '^\[INFO' -e '^\[WARNING' $(SENSOR_DIR)/$$run.log | tail -5; \
	       echo "sensor-timing: $$run failed, see $(SENSOR_DIR)/$$run.log"; exit 1; }; \
	  grep '^sensor_timing: done' $(SENSOR_DIR)/$$run.log | sed "s/^sensor_timing:/$$run/"; \
	done
	$(PYTHON) scripts/sensor_timing.py --runs $(SENSOR_DIR) --grades '$(SENSOR_GRADES)' \
	  --output $(SENSOR_DIR)/sensor_timing.rst
endif

# Currents of the supply grid from sign-off's drop analysis of each
# configuration, by layer and via. The kit states no current density limit,
# so the tables are figures for the chip team and the target fails only
# where it cannot read its inputs.
GRID_DIR ?= build/grid_currents
GRID_SUPPLIES_pb_bank := VDD VSS
GRID_SUPPLIES_pb_top := VDD VSS VDD_SENSOR

.PHONY: grid-currents grid-currents-level
grid-currents:
	@mkdir -p $(GRID_DIR)
	$(MAKE) --no-print-directory LEVEL=pb_bank grid-currents-level
	$(MAKE) --no-print-directory LEVEL=pb_top grid-currents-level

grid-currents-level:
	@for config in $(LEVEL) $(LEVEL)_1200; do \
	  rm -f $(GRID_DIR)/$$config.txt; \
	  $(PYTHON) scripts/grid_currents.py --def $(RESULTS)/6_final.def $(addprefix --lef ,$(ADDITIONAL_LEFS)) \
	    $(foreach net,$(GRID_SUPPLIES_$(LEVEL)),build/signoff/$$config/ir/$(net).current.csv) \
	    > $(GRID_DIR)/$$config.tmp || { echo "grid-currents: $$config failed"; exit 1; }; \
	  mv $(GRID_DIR)/$$config.tmp $(GRID_DIR)/$$config.txt; echo "grid-currents: $$config done"; \
	done

# First-order coupling bound of the released layouts. Each level is
# extracted again from sign-off's layout with every coupling capacitance
# kept, and each session times it at a factor of 1, which must give
# sign-off's figures, and with late parasitics at twice the coupling and
# early ones at none. The target fails where a session cannot measure, not
# where the bound is short of zero.
CB_DIR ?= build/coupling_bound
# Sign-off's own SPEF must give its figures within the first tolerance.
# Ours at factor 1 may differ by the second, since sign-off's extraction
# drops part of the coupling that it grounds (3% of the top's capacitance),
# where ours keeps all of it.
CB_SESSION_TOLERANCE_PS ?= 0.2
CB_TOLERANCE_PS ?= 1.0
# Flat figures come from the project's flat timing, to 0.1 ps, in a
# timer that differs from sign-off's by up to 1.2 ps at FF.
CB_FLAT_TOLERANCE_PS ?= 1.5
# A flat session reads one SPEF of the whole design for each side, merged
# from the top's and eight copies of the bank's, since the timer keeps only
# the last file read for each side once -max or -min is given. Flat
# sessions take a few GB each and run one at a time, after the others.
# They are left out of the default list for now: read from the merged file,
# every top net that reaches a bank pin misses the bank's loads (9,176
# drivers annotated in part), where reading with -path leaves none, and
# the session stops there.
CB_FLAT_SESSIONS ?= flat:func:SS:833 flat:func:FF:1000
CB_SESSIONS ?= $(foreach level,pb_top pb_bank,$(level):func:SS:1000 $(level):func:SS:833 $(level):func:FF:1000 \
  $(level):shift:FF:1000)
CB_FLAT_SPEF ?= $(CB_DIR)/flat.spef
CB_FLAT_SPEF_LATE ?= $(CB_DIR)/flat.x2.spef
CB_FLAT_BANKS := 8
CB_SPEF_pb_bank ?= $(CB_DIR)/pb_bank.spef
CB_SPEF_pb_top ?= $(CB_DIR)/pb_top.spef
# The timer's own -coupling_reduction_factor leaves a factor above 1 at 1,
# so the late side reads a copy of the SPEF with the coupling doubled. A
# factor here makes the sessions read the timer's factor instead.
CB_LATE_FACTOR ?=
CB_FLAT_REFERENCE_SS ?= build/flat_timing/func833-SS.tsv
CB_FLAT_REFERENCE_FF ?= build/flat_timing/func-FF.tsv
cb_libs = $(foreach lib,$(call kit_cell_libs,$(2)),$(if $(findstring _SEQ_,$(lib)),build/signoff/$(1)/liberty$(lib),$(lib))) \
  $(or $(MACRO_LIBS_$(2)),$(ADDITIONAL_LIBS))
cb_word = $(word $(2),$(subst :, ,$(1)))
cb_name = $(call cb_word,$(1),1).$(call cb_word,$(1),2)-$(call cb_word,$(1),3)-$(call cb_word,$(1),4)
cb_facts = $(if $(filter flat,$(call cb_word,$(1),1)),-,build/signoff/$(call cb_word,$(1),1)$(if $(filter 833,$(call cb_word,$(1),4)),_1200)/timing/$(call cb_word,$(1),2)/$(call cb_word,$(1),3)/sta.tsv)

.PHONY: coupling-bound coupling-bound-session

$(CB_DIR)/%.spef: build/signoff/%/layout/final.odb build/signoff/%/parasitics/SS.tcl scripts/coupling_extract.tcl
	@mkdir -p $(CB_DIR)
	CB_ODB=$< CB_SIGNOFF_SESSION=build/signoff/$*/parasitics/SS.tcl CB_SPEF=$@.partial \
	  $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/coupling_extract.tcl > $(CB_DIR)/$*.extract.log 2>&1 \
	  || { tail -5 $(CB_DIR)/$*.extract.log; exit 1; }
	mv $@.partial $@

coupling-bound: $(CB_SPEF_pb_bank) $(CB_SPEF_pb_top)
	@mkdir -p $(CB_DIR)/runs
	rm -f $(CB_DIR)/runs/* $(CB_DIR)/coupling_bound.rst $(CB_DIR)/summary.txt
	@for level in pb_bank pb_top; do \
	  spef=$(CB_SPEF_pb_bank); [ $$level = pb_top ] && spef=$(CB_SPEF_pb_top); \
	  $(PYTHON) scripts/coupling_bound.py spef --spef $$spef --signoff build/signoff/$$level/parasitics/SS.spef \
	    --signoff-log build/signoff/$$level/parasitics/SS.log --scaled $(CB_DIR)/$$level.x2.spef \
	    --nets $(CB_DIR)/$$level.nets.tsv --kinds $(CB_DIR)/$$level.kinds.tsv & \
	done; \
	status=0; for job in 1 2; do wait -n || status=1; done; exit $$status
ifneq ($(filter flat:%,$(CB_SESSIONS)),)
	@rm -f $(CB_FLAT_SPEF) $(CB_FLAT_SPEF_LATE); \
	$(PYTHON) scripts/coupling_bound.py merge --top $(CB_SPEF_pb_top) --bank $(CB_SPEF_pb_bank) \
	  --expect $(CB_FLAT_BANKS) --output $(CB_FLAT_SPEF) & \
	$(PYTHON) scripts/coupling_bound.py merge --top $(CB_DIR)/pb_top.x2.spef --bank $(CB_DIR)/pb_bank.x2.spef \
	  --expect $(CB_FLAT_BANKS) --output $(CB_FLAT_SPEF_LATE) & \
	status=0; for job in 1 2; do wait -n || status=1; done; exit $$status
endif
	@echo $(filter-out flat:%,$(CB_SESSIONS)) | tr ' ' '\n' | xargs -P 2 -I {} bash -c \
	  'level=$$(echo {} | cut -d: -f1); $(MAKE) --no-print-directory LEVEL=$$([ $$level = pb_top ] && echo pb_top || echo pb_bank) \
	    coupling-bound-session CB_RUN={}'
	@for run in $(filter flat:%,$(CB_SESSIONS)); do \
	  $(MAKE) --no-print-directory LEVEL=pb_bank coupling-bound-session CB_RUN=$$run || exit 1; \
	done
	$(PYTHON) scripts/coupling_bound.py report --runs $(CB_DIR)/runs \
	  --tolerance $(CB_TOLERANCE_PS) --session-tolerance $(CB_SESSION_TOLERANCE_PS) --flat-tolerance $(CB_FLAT_TOLERANCE_PS) \
	  $(foreach run,$(CB_SESSIONS),--session $(call cb_name,$(run))=$(call cb_word,$(run),1)=$(call cb_facts,$(run))) \
	  $(foreach level,pb_bank pb_top,--level $(level)=$(CB_SPEF_$(level))=build/signoff/$(level)/parasitics/SS.spef=$(CB_DIR)/$(level).kinds.tsv=$(CB_DIR)/$(level).nets.tsv=build/$(level)/results/6_final.def) \
	  --output $(CB_DIR)/coupling_bound.rst --summary $(CB_DIR)/summary.txt
	@cat $(CB_DIR)/summary.txt

# One session (level:mode:corner:grade); the 1.2 GHz grade is clk at 833 ps.
coupling-bound-session:
	@IFS=: read level mode corner grade <<< '$(CB_RUN)'; \
	name=$$level.$$mode-$$corner-$$grade; log=$(CB_DIR)/runs/$$name.log; \
	config=$$level; [ $$grade = 833 ] && config=$${level}_1200; \
	libs='$(call cb_libs,$(LEVEL),FF)'; [ $$corner = SS ] && libs='$(call cb_libs,$(LEVEL),SS)'; \
	[ $$corner = SS ] || [ $$corner = FF ] || { echo "coupling-bound: no corner $$corner"; exit 1; }; \
	if [ $$level = flat ]; then \
	  [ "$(LEVEL)" = pb_bank ] || { echo "coupling-bound: flat sessions take the bank's libraries"; exit 1; }; \
	  [ $$mode = func ] || { echo "coupling-bound: flat sessions have flat figures of the functional mode only"; exit 1; }; \
	  libs="$$libs views/pvt_sensor/pvt_sensor_$$([ $$corner = SS ] && echo slow || echo fast).lib"; \
	  reference_file=$(CB_FLAT_REFERENCE_FF); [ $$corner = SS ] && reference_file=$(CB_FLAT_REFERENCE_SS); \
	  reference=$$(awk -F'\t' '{ print $$4 }' $$reference_file 2>/dev/null); \
	  [ -n "$$reference" ] || { echo "coupling-bound: no flat figure in $$reference_file"; exit 1; }; \
	  export CB_TOP_NETLIST=build/pb_top/results/6_final.v CB_BANK_NETLIST=build/pb_bank/results/6_final.v \
	    CB_BANK_SDC=scripts/flat_timing.sdc CB_BANK_SIGNOFF_SPEF=build/signoff/pb_bank/parasitics/$$corner.spef; \
	  signoff_spef=build/signoff/pb_top/parasitics/$$corner.spef; \
	  spef=$(CB_FLAT_SPEF); late=$(CB_FLAT_SPEF_LATE); groups='$(CYCLE_PORT_GROUPS_pb_top)'; \
	  session_tolerance=$(CB_FLAT_TOLERANCE_PS); \
	else \
	  [ $$level = $(LEVEL) ] || { echo "coupling-bound: $$level session under LEVEL=$(LEVEL)"; exit 1; }; \
	  reference=build/signoff/$$config/timing/$$mode/$$corner/sta.tsv; \
	  export CB_ODB=build/signoff/$$level/layout/final.odb; \
	  signoff_spef=build/signoff/$$level/parasitics/$$corner.spef; \
	  spef=$(CB_SPEF_$(LEVEL)); late=$(CB_DIR)/$(LEVEL).x2.spef; groups='$(CYCLE_PORT_GROUPS_$(LEVEL))'; \
	  session_tolerance=$(CB_SESSION_TOLERANCE_PS); \
	fi; \
	CLK_PERIOD_PS=$$grade CB_LEVEL=$$level CB_MODE=$$mode CB_CORNER=$$corner CB_OUT=$(CB_DIR)/runs/$$name \
	  CB_LIBS="$$libs" CB_SDC=flow/$$([ $$level = flat ] && echo pb_top || echo $$level)/$$([ $$level = flat ] && echo pb_top || echo $$level)_$$mode.sdc \
	  CB_SPEF=$$spef CB_SPEF_LATE=$$late CB_SIGNOFF_SPEF=$$signoff_spef CB_REFERENCE=$$reference \
	  CB_TOLERANCE_PS=$(CB_TOLERANCE_PS) CB_SESSION_TOLERANCE_PS=$$session_tolerance \
	  CB_PORT_GROUPS="$$groups" CB_LATE_FACTOR='$(CB_LATE_FACTOR)' \
	  CB_CLASSIFY="$(PYTHON) scripts/coupling_bound.py classify --level $$level" \
	  $(if $(wildcard /usr/bin/time),/usr/bin/time -f '%e s %M kB' -o $(CB_DIR)/runs/$$name.time) \
	  $$([ $$level = flat ] && echo $(STA) || echo $(OPENROAD)) -no_init -no_splash -threads 4 -exit scripts/coupling_bound.tcl > $$log 2>&1 \
	  && grep '^coupling_bound: done' $$log \
	  || { grep -E '^(coupling_bound|\[ERROR)' $$log; echo "coupling-bound: $$name failed, see $$log"; exit 1; }

# CI: sign-off's own checks of both levels at both grades (1.0 GHz under
# pb_bank and pb_top, 1.2 GHz under pb_bank_1200 and pb_top_1200) and their
# early checks (the bank on its placed DEF, the top on its synthesized
# netlist), the bank
# through global placement with its floorplan and constraint checks,
# equivalence of the netlist placed there with the RTL, the benches of
# other bank counts, of scan shift and of the SENSOR register across rst_n,
# and that last bench on a copy of the RTL whose rst_n leaves the
# temperature code in place, which it must fail.
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
CI_SIGNOFF_CORES ?= 12

.PHONY: ci ci-signoff ci-early ci-flow ci-equivalence
ci: ci-signoff ci-early ci-flow ci-equivalence port-runs sensor-reset-fault

SIGNOFF_CONFIGS := pb_bank pb_top pb_bank_1200 pb_top_1200

ci-signoff:
	@for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml --only $(CI_SIGNOFF_CHECKS) -j $(CI_SIGNOFF_CORES) --out build/signoff/$$config.ci \
	    || exit 1; \
	done

# The top's synthesis reads the bank's timing views, so the bank is taken
# to its abstract first (about two minutes).
ci-early:
	$(MAKE) LEVEL=pb_bank early
	$(MAKE) LEVEL=pb_bank EARLY_CONFIG=pb_bank_1200 early
	$(MAKE) LEVEL=pb_bank abstract
	$(MAKE) LEVEL=pb_top synth
	signoff run signoff/pb_top.toml --early build/pb_top/synth/pb_top.v
	signoff run signoff/pb_top_1200.toml --early build/pb_top/synth/pb_top.v

ci-flow:
	$(MAKE) LEVEL=pb_bank check-constraints check-floorplan

ci-equivalence:
	$(MAKE) LEVEL=pb_bank equivalence

# Sign-off of both levels from RTL to GDS at both grades, the bank first,
# since the top takes its views and its report (pb_top_1200 the report of
# pb_bank_1200), and then the project's own checks. The
# sign-off command runs with the release bars and compares its figures with
# the committed runs/signoff.csv; make record renews that file after a
# change that moves them. The command exits 0 on an open verdict, so the
# checks run after it, every one, and the target fails where one fails. The
# bump table that sign-off reads must be the one that the top's grid gives.
SIGNOFF_ARGS ?= --release
SIGNOFF_CHECKS := LEVEL=pb_bank/check-floorplan LEVEL=pb_top/check-floorplan \
  LEVEL=pb_bank/check-targets LEVEL=pb_top/check-targets LEVEL=pb_bank/cell-kinds LEVEL=pb_top/cell-kinds \
  scan-shift scan-paths flat-timing reset-check port-runs power-corners sensor-timing grid-currents coupling-bound

.PHONY: signoff signoff-checks
signoff:
	$(MAKE) LEVEL=pb_bank abstract
	signoff run signoff/pb_bank.toml --out build/signoff/pb_bank $(SIGNOFF_ARGS)
	signoff run signoff/pb_bank_1200.toml --out build/signoff/pb_bank_1200 $(SIGNOFF_ARGS)
	$(MAKE) LEVEL=pb_top abstract
	cmp build/pb_top/results/bump_sources.toml flow/pb_top/bump_sources.toml
	signoff run signoff/pb_top.toml --out build/signoff/pb_top $(SIGNOFF_ARGS)
	signoff run signoff/pb_top_1200.toml --out build/signoff/pb_top_1200 $(SIGNOFF_ARGS)
	$(MAKE) signoff-checks
	$(MAKE) LEVEL=pb_top handoff

# Figures of a new layout into runs/signoff.csv, to be committed with it
.PHONY: record
record:
	$(MAKE) SIGNOFF_ARGS=--record signoff

signoff-checks:
	@status=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$(echo $$check | tr '/' ' ') || { status=1; echo "== $$check FAILED"; }; \
	done; \
	exit $$status

# Hand-off views of the signed-off top, from the routed results of both
# levels and sign-off's extraction, then their check against the layout
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_CORNERS := SS:slow TT:typ FF:fast
# The kit's sequential libraries as sign-off reads them: without the clock
# gate's conditions, under which a gate whose test enable is held high in
# shift passes no clock edge, and the registers behind it go untimed.
SIGNOFF_KIT_DIR := build/signoff/pb_top/liberty$(PLATFORM_DIR)/lib/NLDM
HANDOFF_SOURCES := build/pb_top/results/6_final.gds build/pb_top/results/6_final.def \
  $(foreach c,SS TT FF,$(foreach lib,$(call kit_cell_libs,$(c)),$(if $(findstring _SEQ_,$(lib)),$(SIGNOFF_KIT_DIR)/$(notdir $(lib))))) \
  build/pb_top/results/6_final.v build/pb_bank/results/6_final.v build/pb_top/abstract/pb_top.lef \
  $(foreach c,slow typ fast,build/pb_bank/abstract/pb_bank_$(c).lib) \
  $(foreach l,pb_top pb_bank,$(foreach c,SS TT FF,build/signoff/$(l)/parasitics/$(c).spef)) \
  build/signoff/pb_top/report.json build/signoff/pb_top_1200/report.json \
  flow/pb_top/pb_top_func.sdc flow/pb_top/pb_top_shift.sdc views/pvt_sensor/pvt_sensor.lef $(foreach c,slow typ fast,views/pvt_sensor/pvt_sensor_$(c).lib) models/pvt_sensor.sv
HANDOFF_VIEWS := scripts/handoff/views.py
HANDOFF_RUN = commit $(shell git describe --always --dirty --abbrev=12 2>/dev/null || echo unknown)
HANDOFF_SESSIONS ?= 3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LIB_NOTE := /* Estimate: the bank SRAMs have a single Liberty view, at 0.7 V and 25 C, which the bank views read at every corner with derates. */

SEQ_NOTE := /* The kit's sequential library as the sign-off command reads it, with the clock gates' when conditions taken out. */
handoff_kit = $(foreach lib,$(call kit_cell_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF)/lib/kit/$(notdir $(lib)),$(lib)))
handoff_libs = $(call handoff_kit,$(1)) $(MACRO_LIBS_$(1))
STA ?= sta

.PHONY: handoff handoff-sdc check-handoff check-handoff-sdc check-handoff-arcs check-handoff-bank-arcs check-handoff-scan

handoff: $(SCAN_SHIFT_DIR)/cells/cells.f
	@for f in $(HANDOFF_SOURCES); do test -s $$f || { echo "handoff: missing $$f"; exit 1; }; done
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(addprefix $(HANDOFF)/,gds lef lib lib/kit netlist spef sdc sensor scan) $(HANDOFF_WORK)
	for f in $(SIGNOFF_KIT_DIR)/asap7sc7p5t_SEQ_*.lib; do \
	  { echo '$(SEQ_NOTE)'; cat $$f; } > $(HANDOFF)/lib/kit/$$(basename $$f); done
	cp build/pb_top/results/6_final.gds $(HANDOFF)/gds/pb_top.gds
	$(PYTHON) $(HANDOFF_VIEWS) lef build/pb_top/abstract/pb_top.lef $(HANDOFF)/lef/pb_top.lef
	for l in pb_top pb_bank; do cp build/$$l/results/6_final.v $(HANDOFF)/netlist/$$l.v; \
	  for c in SS TT FF; do sed '1,20s/^\*DATE .*/*DATE ""/' build/signoff/$$l/parasitics/$$c.spef > $(HANDOFF)/spef/$${l}_$$c.spef; done; done
	for c in slow typ fast; do \
	  { echo '$(LIB_NOTE)'; cat build/pb_bank/abstract/pb_bank_$$c.lib; } > $(HANDOFF)/lib/pb_bank_$$c.lib; done
	cp views/pvt_sensor/pvt_sensor.lef views/pvt_sensor/pvt_sensor_*.lib models/pvt_sensor.sv $(HANDOFF)/sensor/
	$(MAKE) --no-print-directory LEVEL=pb_top handoff-sdc handoff-models
	$(PYTHON) $(HANDOFF_VIEWS) pins build/pb_top/results/6_final.def $(HANDOFF)/pins.csv
	$(PYTHON) $(HANDOFF_VIEWS) budgets $(HANDOFF)/budgets.rst build/signoff/pb_top/report.json \
	  signoff/pb_bank.toml flow/pb_top/pb_top_func.sdc flow/pb_top/pb_top_shift.sdc
	$(PYTHON) $(HANDOFF_VIEWS) budgets $(HANDOFF)/budgets_1200.rst build/signoff/pb_top_1200/report.json \
	  signoff/pb_bank_1200.toml flow/pb_top/pb_top_func.sdc flow/pb_top/pb_top_shift.sdc
	$(PYTHON) scripts/scan_chains.py --top pb_top --netlist $(HANDOFF)/netlist/pb_top.v --netlist $(HANDOFF)/netlist/pb_bank.v \
	  $(addprefix --cells ,$(SCAN_CELLS) $(SCAN_TOP_MODELS)) --describe $(HANDOFF)/scan > $(HANDOFF_WORK)/scan_trace.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/scan_trace.log; exit 1; }
	$(KLAYOUT_PYTHON) scripts/handoff/manifest.py $(HANDOFF) build/pb_top/results/6_final.gds '$(HANDOFF_RUN)' > $(HANDOFF)/manifest.rst
	$(MAKE) --no-print-directory LEVEL=pb_top check-handoff

# Each mode's SDC at each corner, as it applies to the routed top: the port
# budgets refer to the register clock pin that the mean arrival gives there.
# func_1200 is the functional mode of the 1.2 GHz grade, clk at 833 ps; the
# shift mode serves both grades.
HANDOFF_MODES := func shift func_1200

handoff-sdc:
	@mkdir -p $(HANDOFF_WORK)
	@for mode in $(HANDOFF_MODES); do for pair in $(HANDOFF_CORNERS); do echo "$$mode $${pair%:*} $${pair#*:}"; done; done \
	| xargs -P $(HANDOFF_SESSIONS) -L 1 bash -c 'mode=$$0 corner=$$1 view=$$2; \
	  case $$view in slow) libs="$(call handoff_libs,SS)";; typ) libs="$(call handoff_libs,TT)";; fast) libs="$(call handoff_libs,FF)";; esac; \
	  case $$mode in *_1200) export CLK_PERIOD_PS=833;; esac; \
	  HANDOFF_LEFS="$(KIT_LEFS)" HANDOFF_LIBS="$$libs" HANDOFF_DEF=build/pb_top/results/6_final.def \
	  HANDOFF_SPEF=build/signoff/pb_top/parasitics/$$corner.spef HANDOFF_MODE_SDC=flow/pb_top/pb_top_$${mode%_1200}.sdc \
	  HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	  HANDOFF_OUT=$(HANDOFF)/sdc/pb_top_$${mode}_$$corner.sdc \
	  $(OPENROAD) -no_init -no_splash -exit -threads 4 scripts/handoff/write_sdc.tcl \
	    > $(HANDOFF_WORK)/sdc_$${mode}_$$corner.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_$${mode}_$$corner.log; exit 1; }'

# Checks of the hand-off from its own files: the LEF and pin order against
# the routed DEF, the SDCs against sign-off's slacks, the models' arcs
# against the routed top, and the scan description against the traced chains
check-handoff:
	@test "$(LEVEL)" = pb_top || { echo "check-handoff: run it with LEVEL=pb_top"; exit 1; }
	@status=0; \
	$(PYTHON) $(HANDOFF_VIEWS) check build/pb_top/results/6_final.def $(HANDOFF)/lef/pb_top.lef $(HANDOFF)/pins.csv \
	  > $(HANDOFF)/check.log || status=1; \
	for part in sdc arcs bank-arcs scan; do \
	  $(MAKE) --no-print-directory LEVEL=pb_top check-handoff-$$part >> $(HANDOFF)/check.log 2>&1 || status=1; \
	done; \
	grep -e '^FAIL' -e '^check-handoff' -e 'handoff:' -e 'rror' $(HANDOFF)/check.log; \
	exit $$status

# Size and MD5 of every hand-off file; with HANDOFF_OTHER, the same files
# and sums are required in a second build's hand-off
.PHONY: handoff-sums
handoff-sums:
	$(PYTHON) scripts/handoff/sums.py $(HANDOFF) $(if $(HANDOFF_OTHER),--compare $(HANDOFF_OTHER))

# Worst setup and hold slack of each mode at each corner, timed from the
# hand-off's netlist, parasitics, SDC and Liberty, against sign-off's report
SDC_TOLERANCE_PS := 0.5

check-handoff-sdc:
	@mkdir -p $(HANDOFF_WORK)
	@for mode in $(HANDOFF_MODES); do for pair in $(HANDOFF_CORNERS); do echo "$$mode $${pair%:*} $${pair#*:}"; done; done \
	| xargs -P $(HANDOFF_SESSIONS) -L 1 bash -c 'mode=$$0 corner=$$1 view=$$2; \
	  case $$view in slow) kit="$(call handoff_kit,SS)";; typ) kit="$(call handoff_kit,TT)";; fast) kit="$(call handoff_kit,FF)";; esac; \
	  CHECK_LIBS="$$kit $(HANDOFF)/lib/pb_bank_$$view.lib $(HANDOFF)/sensor/pvt_sensor_$$view.lib" \
	  CHECK_NETLIST=$(HANDOFF)/netlist/pb_top.v CHECK_SPEF=$(HANDOFF)/spef/pb_top_$$corner.spef \
	  CHECK_SDC=$(HANDOFF)/sdc/pb_top_$${mode}_$$corner.sdc CHECK_OUT=$(HANDOFF_WORK)/slack_$${mode}_$$corner.txt \
	  $(STA) -no_init -no_splash -exit -threads 4 scripts/handoff/check_sdc.tcl > $(HANDOFF_WORK)/slack_$${mode}_$$corner.log 2>&1 \
	  || { grep -v 1212 $(HANDOFF_WORK)/slack_$${mode}_$$corner.log | tail -20; exit 1; }'
	$(PYTHON) $(HANDOFF_VIEWS) slacks build/signoff/pb_top/report.json $(HANDOFF_WORK) $(SDC_TOLERANCE_PS)
	$(PYTHON) $(HANDOFF_VIEWS) slacks build/signoff/pb_top_1200/report.json $(HANDOFF_WORK) $(SDC_TOLERANCE_PS) _1200

# The models' arcs at every port that has them, setup, hold, clock to output
# and the clock-tree arcs, against the routed top timed at SS, TT and FF, at
# every index point of each arc's own tables. The full comparison of each
# arc's worst point goes to arcs_CORNER.csv.
check-handoff-arcs:
	@mkdir -p $(HANDOFF_WORK)
	@for pair in $(HANDOFF_CORNERS); do echo "$${pair%:*} $${pair#*:}"; done \
	| xargs -P $(HANDOFF_SESSIONS) -L 1 bash -c 'corner=$$0 view=$$1; \
	  case $$view in slow) kit="$(call handoff_kit,SS)";; typ) kit="$(call handoff_kit,TT)";; fast) kit="$(call handoff_kit,FF)";; esac; \
	  $(PYTHON) $(HANDOFF_VIEWS) arcs-sdc $(HANDOFF)/sdc/pb_top_func_$$corner.sdc $(HANDOFF_WORK)/arcs_$$corner.sdc || exit 1; \
	  $(PYTHON) $(HANDOFF_VIEWS) points $(HANDOFF)/lib/pb_top_$$view.lib $(HANDOFF_WORK)/arcs_points_$$corner.txt || exit 1; \
	  ARCS_LIBS="$$kit $(HANDOFF)/lib/pb_bank_$$view.lib $(HANDOFF)/sensor/pvt_sensor_$$view.lib" \
	  ARCS_NETLIST=$(HANDOFF)/netlist/pb_top.v ARCS_SPEF=$(HANDOFF)/spef/pb_top_$$corner.spef \
	  ARCS_SDC=$(HANDOFF_WORK)/arcs_$$corner.sdc ARCS_POINTS=$(HANDOFF_WORK)/arcs_points_$$corner.txt \
	  ARCS_OUT=$(HANDOFF_WORK)/arcs_$$corner.txt \
	  $(STA) -no_init -no_splash -exit -threads 4 scripts/handoff/arcs.tcl > $(HANDOFF_WORK)/arcs_$$corner.log 2>&1 \
	  || { grep -v 1212 $(HANDOFF_WORK)/arcs_$$corner.log | tail -20; exit 1; }'
	@status=0; \
	for pair in $(HANDOFF_CORNERS); do corner=$${pair%:*} view=$${pair#*:}; \
	  $(PYTHON) $(HANDOFF_VIEWS) arcs $(HANDOFF)/lib/pb_top_$$view.lib $(HANDOFF)/lib/pb_bank_$$view.lib \
	    $(HANDOFF_WORK)/arcs_$$corner.txt $$corner signoff/pending $(HANDOFF_WORK)/arcs_$$corner.csv || status=1; \
	done; exit $$status

# The bank's views against the routed bank at every index point of their
# tables and at the slews and loads of its eight placements in the top,
# twice: with the abstract's extraction, from which the views are written
# (part writer), and with sign-off's, as the hand-off gives it (part
# extraction). The two extractions are made alike, and the second part
# shows that they stay so. The bank is timed with the kit's libraries and
# the SRAM views that the views were written from.
BANK_ARCS_SDC := build/pb_bank/abstract/pb_bank_abstract.sdc
BANK_ARCS_SPEF_writer = build/pb_bank/abstract/pb_bank.spef
BANK_ARCS_SPEF_extraction = $(HANDOFF)/spef/pb_bank_$(1).spef
bank_arcs_libs = $(call kit_cell_libs,$(1)) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

check-handoff-bank-arcs:
	@mkdir -p $(HANDOFF_WORK)
	@test -s $(BANK_ARCS_SDC) || { echo "check-handoff bank-arcs: missing $(BANK_ARCS_SDC)"; exit 1; }
	@$(PYTHON) $(HANDOFF_VIEWS) arcs-sdc $(BANK_ARCS_SDC) $(HANDOFF_WORK)/bank_arcs.sdc
	@for pair in $(HANDOFF_CORNERS); do echo "$${pair%:*} $${pair#*:}"; done \
	| xargs -P $(HANDOFF_SESSIONS) -L 1 bash -c 'corner=$$0 view=$$1; \
	  case $$view in slow) kit="$(call handoff_kit,SS)";; typ) kit="$(call handoff_kit,TT)";; fast) kit="$(call handoff_kit,FF)";; esac; \
	  $(PYTHON) $(HANDOFF_VIEWS) points $(HANDOFF)/lib/pb_bank_$$view.lib $(HANDOFF_WORK)/bank_points_$$corner.txt || exit 1; \
	  PLACE_LIBS="$$kit $(HANDOFF)/lib/pb_bank_$$view.lib $(HANDOFF)/sensor/pvt_sensor_$$view.lib" \
	  PLACE_NETLIST=$(HANDOFF)/netlist/pb_top.v PLACE_SPEF=$(HANDOFF)/spef/pb_top_$$corner.spef \
	  PLACE_SDC=$(HANDOFF)/sdc/pb_top_func_$$corner.sdc PLACE_OUT=$(HANDOFF_WORK)/bank_placements_$$corner.txt \
	  $(STA) -no_init -no_splash -exit -threads 4 scripts/handoff/bank_placements.tcl \
	    > $(HANDOFF_WORK)/bank_placements_$$corner.log 2>&1 \
	  || { grep -v 1212 $(HANDOFF_WORK)/bank_placements_$$corner.log | tail -20; exit 1; }'
	@for part in writer extraction; do for pair in $(HANDOFF_CORNERS); do echo "$$part $${pair%:*}"; done; done \
	| xargs -P $(HANDOFF_SESSIONS) -L 1 bash -c 'part=$$0 corner=$$1; \
	  case $$corner in SS) libs="$(call bank_arcs_libs,SS)";; TT) libs="$(call bank_arcs_libs,TT)";; FF) libs="$(call bank_arcs_libs,FF)";; esac; \
	  case $$part in writer) spef=$(BANK_ARCS_SPEF_writer);; extraction) spef=$(call BANK_ARCS_SPEF_extraction,$$corner);; esac; \
	  ARCS_DESIGN=pb_bank ARCS_LIBS="$$libs" ARCS_NETLIST=$(HANDOFF)/netlist/pb_bank.v ARCS_SPEF=$$spef \
	  ARCS_SDC=$(HANDOFF_WORK)/bank_arcs.sdc ARCS_POINTS=$(HANDOFF_WORK)/bank_points_$$corner.txt \
	  ARCS_PLACEMENTS=$(HANDOFF_WORK)/bank_placements_$$corner.txt ARCS_OUT=$(HANDOFF_WORK)/bank_arcs_$${part}_$$corner.txt \
	  $(STA) -no_init -no_splash -exit -threads 4 scripts/handoff/arcs.tcl > $(HANDOFF_WORK)/bank_arcs_$${part}_$$corner.log 2>&1 \
	  || { grep -v 1212 $(HANDOFF_WORK)/bank_arcs_$${part}_$$corner.log | tail -20; exit 1; }'
	@status=0; \
	for part in writer extraction; do for pair in $(HANDOFF_CORNERS); do corner=$${pair%:*} view=$${pair#*:}; \
	  $(PYTHON) $(HANDOFF_VIEWS) bank-arcs $(HANDOFF)/lib/pb_bank_$$view.lib $(HANDOFF_WORK)/bank_arcs_$${part}_$$corner.txt \
	    $$part $$corner signoff/pending $(HANDOFF_WORK)/bank_arcs_$${part}_$$corner.csv || status=1; \
	done; done; exit $$status

# The scan description against the chains that make scan-shift traced and
# shifted, and against a second trace that walks forward from scan_in. The
# command is not echoed, since its cell models' paths would reach check.log.
check-handoff-scan: $(SCAN_SHIFT_DIR)/cells/cells.f
	@$(PYTHON) scripts/handoff/scan_check.py --stil $(HANDOFF)/scan/pb_top.stil --csv $(HANDOFF)/scan/pb_top_chains.csv \
	  --chains $(SCAN_SHIFT_DIR)/pb_top/chains.txt --flops $(SCAN_SHIFT_DIR)/pb_top/flops.txt \
	  --netlist $(HANDOFF)/netlist/pb_top.v --netlist $(HANDOFF)/netlist/pb_bank.v \
	  $(addprefix --cells ,$(SCAN_CELLS) $(SCAN_TOP_MODELS))

# Protocol models of the bank, outside CI (about four minutes)
.PHONY: model
model:
	$(MAKE) -C model

# Early sign-off of the placed level
.PHONY: early
EARLY_CONFIG ?= $(LEVEL)

early: gplace
	signoff run signoff/$(EARLY_CONFIG).toml --early $(CHECK_DEF)

# Layout pictures of the placed level
IMAGE_DEF ?= $(RESULTS)/3_5_place_dp.def

.PHONY: images
images: place
	IMAGE_DEF=$(IMAGE_DEF) IMAGE_DIR=$(BUILD)/images QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit scripts/save_images.tcl > $(LOGS)/images.log 2>&1 \
	  || { tail -20 $(LOGS)/images.log; exit 1; }

.PHONY: keys clean
keys:
	@$(foreach s,$(STAGES),echo "$(s) $(KEY_$(s)) $(if $(wildcard $(call stamp,$(s))),done,to do)";)

clean:
	rm -rf $(BUILD)
