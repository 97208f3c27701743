# Flat timing of pb_top with every bank's netlist and parasitics, in laypnr

FLAT_DIR ?= build/flat_timing
FLAT_TOP_NETLIST ?= build/pb_top/results/6_final.v
FLAT_BANK_NETLIST ?= build/pb_bank/results/6_final.v
FLAT_TOP_PARASITICS ?= build/signoff/pb_top/parasitics
FLAT_BANK_PARASITICS ?= build/signoff/pb_bank/parasitics
FLAT_SENSOR_VIEWS ?= views/pvt_sensor
FLAT_SDC_func ?= flow/pb_top/pb_top_func.sdc
FLAT_SDC_shift ?= flow/pb_top/pb_top_shift.sdc
FLAT_BANK_SDC ?= scripts/flat_timing.sdc
FLAT_BANK_FIGURES ?= runs/signoff.csv
FLAT_SESSIONS ?= func-SS func-FF shift-SS shift-FF func833-SS
FLAT_THREADS ?= 4

.PHONY: flat-timing scan-paths

# The kit and SRAM libraries are the bank's, which the Makefile lists
# only when LEVEL is pb_bank.
ifeq ($(LEVEL),pb_bank)

FLAT_LIBS_SS ?= $(SLOW_LIBS) $(FLAT_SENSOR_VIEWS)/pvt_sensor_slow.lib
FLAT_LIBS_FF ?= $(FAST_LIBS) $(FLAT_SENSOR_VIEWS)/pvt_sensor_fast.lib
FLAT_TIMER := $(if $(wildcard /usr/bin/time),/usr/bin/time -f '%e s %M kB' -o)

# One session is one mode at one corner (func-SS: setup, func-FF: hold).
# func833 is the functional mode of the 1.2 GHz grade, clk at 833 ps; hold
# does not depend on the period, so func-FF serves both grades.
# Two run side by side; every session runs before the summary, and the
# target fails if any of them did.
flat-timing:
	@mkdir -p $(FLAT_DIR); \
	session() { \
	  local mode=$${1%-*} corner=$${1#*-} libs sdc period= config=pb_bank; \
	  case $$corner in SS) libs='$(FLAT_LIBS_SS)';; FF) libs='$(FLAT_LIBS_FF)';; esac; \
	  case $$mode in func833) mode=func period=833 config=pb_bank_1200; export CLK_PERIOD_PS=$$period;; esac; \
	  case $$mode in func) sdc='$(FLAT_SDC_func)';; shift) sdc='$(FLAT_SDC_shift)';; esac; \
	  rm -f $(FLAT_DIR)/$$1.tsv $(FLAT_DIR)/$$1.rpt $(FLAT_DIR)/$$1.time; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_TOP_SDC=$$sdc FLAT_BANK_SDC=$(FLAT_BANK_SDC) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	    FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$$corner.spef FLAT_BANK_SPEF=$(FLAT_BANK_PARASITICS)/$$corner.spef \
	    FLAT_BANK_FIGURES='$(FLAT_BANK_FIGURES)' FLAT_BANK_CONFIG=$$config FLAT_REPORT=$(FLAT_DIR)/$$1.rpt FLAT_SUMMARY=$(FLAT_DIR)/$$1.tsv \
	    $(FLAT_TIMER) $(if $(FLAT_TIMER),$(FLAT_DIR)/$$1.time) \
	    $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/$$1.log 2>&1 \
	  && grep '^flat_timing' $(FLAT_DIR)/$$1.log \
	  || { echo "flat_timing: $$1 failed, see $(FLAT_DIR)/$$1.log"; grep -E '^(flat_timing|\[ERROR)' $(FLAT_DIR)/$$1.log; return 1; }; \
	}; \
	status=0; \
	set -- $(FLAT_SESSIONS); \
	while [ $$# -gt 0 ]; do \
	  session $$1 & first=$$!; shift; \
	  second=; \
	  if [ $$# -gt 0 ]; then session $$1 & second=$$!; shift; fi; \
	  wait $$first || status=1; \
	  if [ -n "$$second" ]; then wait $$second || status=1; fi; \
	done; \
	echo; \
	printf '%-7s %-6s %-6s %9s %10s %6s %10s %10s %8s %8s  %s\n' mode corner check WNS TNS ends crossing inside "bank own" budget result; \
	for session in $(FLAT_SESSIONS); do \
	  if [ -f $(FLAT_DIR)/$$session.tsv ]; then \
	    awk -F'\t' -v mode=$${session%-*} -v corner=$${session#*-} '{ printf "%-7s %-6s %-6s %9s %10s %6s %10s %10s %8s %8s  %s\n", mode, corner, $$3, $$4, $$5, $$6, $$7, $$8, $$9, $$18, $$19 }' $(FLAT_DIR)/$$session.tsv; \
	  else \
	    printf '%-6s %-6s %-6s %9s  %s\n' $${session%-*} $${session#*-} - - "no result"; \
	  fi; \
	done; \
	echo; \
	printf '%-7s %-6s %17s %12s %12s %17s %17s  %s\n' mode corner "bank clk pin" "top spread" "bank spread" "skew into bank" "skew out of bank" run; \
	for session in $(FLAT_SESSIONS); do \
	  [ -f $(FLAT_DIR)/$$session.tsv ] || continue; \
	  run=$$(tail -1 $(FLAT_DIR)/$$session.time 2>/dev/null); \
	  awk -F'\t' -v run="$$run" -v mode=$${session%-*} -v corner=$${session#*-} '{ printf "%-7s %-6s %17s %12s %12s %17s %17s  %s\n", mode, corner, $$10 " to " $$11, $$12, $$13, $$14 " to " $$15, $$16 " to " $$17, run }' $(FLAT_DIR)/$$session.tsv; \
	done; \
	echo "(ps; reports in $(FLAT_DIR))"; \
	exit $$status

# Proof of the scan ports' multicycle paths on the routed netlists
scan-paths:
	@mkdir -p $(FLAT_DIR)
	CHECK_LIBS='$(FLAT_LIBS_SS)' CHECK_NETLISTS='$(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST)' CHECK_TOP=pb_top \
	  $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(FLAT_THREADS) scripts/check_scan_paths.tcl \
	  > $(FLAT_DIR)/scan_paths.log 2>&1 || { grep -E '^(FAIL|check_scan)' $(FLAT_DIR)/scan_paths.log; exit 1; }
	@grep -E '^(scan_|check_scan)' $(FLAT_DIR)/scan_paths.log

else

flat-timing scan-paths:
	@$(MAKE) --no-print-directory LEVEL=pb_bank $@

endif
