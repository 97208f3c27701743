# Bank partition pb_bank, layout settings

FLOW_LEVEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export FLOW_COMMON_DIR := $(abspath $(FLOW_LEVEL_DIR)/../common)

export DESIGN_NAME = pb_bank
export DESIGN_NICKNAME = pb_bank
export PLATFORM = asap7

# Libraries
# RVT comes first, so flops and clock buffers are RVT. Synthesis maps to RVT
# and LVT only, and the layout's repair swaps SLVT cells in on the paths
# that miss at 833 ps, which keeps the share under the specification's 28%.
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_EXTRA_DONT_USE = *_ASAP7_75t_SL
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Constraints
export SDC_FILE = $(FLOW_LEVEL_DIR)/pb_bank_flow.sdc
export LEVEL_SDC = $(FLOW_LEVEL_DIR)/pb_bank_flow.sdc
export MODE_SDC_FILES = $(FLOW_LEVEL_DIR)/pb_bank_func.sdc $(FLOW_LEVEL_DIR)/pb_bank_shift.sdc

# Floorplan
# Four 16.72 um SRAMs and two 6 um corridors give the core width, two
# tiers of 84 um SRAMs and the south band give its height (see the
# specification, section Bank floorplan).
export DIE_AREA = 0 0 80 260
export CORE_AREA = 0.540 0.540 79.434 259.200
export SRAM_CORRIDOR = 6.0
export FOOTPRINT_TCL = $(FLOW_LEVEL_DIR)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_LEVEL_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 0.054
export MACRO_ROWS_HALO_Y = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Pins, west to east along the south edge, each bus with bit 0 westmost
export PIN_GROUPS = {bottom {bw_valid bw_len* bw_meta* bw_data*}} \
  {bottom {br_valid br_len* br_slot* br_row* rst_n scan_en scan_in*}} \
  {bottom {clk}} \
  {bottom {scan_out* ba_valid ba_slot* ba_row* bs_eligible bs_free_rows*}} \
  {bottom {bd_valid bd_bad_handle bd_parity_error bd_data*}}
export PIN_LAYERS = M3 M5

# Scan: clock, first port bit and number of chains
export SCAN_CHAINS = {clk 0 4}
export SCAN_MAX_FLOPS = 1200
export SCAN_NO_CHAIN_END =
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R A Y
export POST_FLOORPLAN_TCL = $(FLOW_COMMON_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON_DIR)/post_detail_place.tcl

# Placement
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree and repair
# The top's registers are balanced to the banks' own, so the bank's
# insertion delay counts in the top's latency and its port derates. The
# tree is built of LVT buffers, which are faster.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON_DIR)/post_cts.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON_DIR)/post_global_route.tcl
# Margins, derived in the specification (section Layout margins): hold
# covers the flow's extraction against sign-off's, and setup the floor of
# 10 ps with 2 ps for the same.
export HOLD_SLACK_MARGIN = 5

# Repair after detailed routing, on extracted parasitics at both corners.
# The port inputs' hold at the fast corner is only seen there, since the
# mean clock arrival that the budgets count from moves with the corner.
export POST_DETAIL_ROUTE_TCL = $(FLOW_COMMON_DIR)/post_detail_route.tcl
export ROUTED_REPAIR_TCL = $(FLOW_LEVEL_DIR)/../../tools/post_route.tcl
export ROUTED_PORT_MARGIN = 0
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ROUTED_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export SETUP_SLACK_MARGIN = 12

# Views for the top's flow whose input checks are the port budgets
export BUDGET_VIEWS = 1

# Floorplan and scan targets of the checks
export CHECK_MAX_UTILIZATION = 0.85
export CHECK_MACRO_ORIENTATIONS = R0 MY
export CHECK_KEEPOUTS =
