# Top level pb_top, layout settings

FLOW_LEVEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export FLOW_COMMON_DIR := $(abspath $(FLOW_LEVEL_DIR)/../common)
PROJECT_DIR := $(abspath $(FLOW_LEVEL_DIR)/../..)

export DESIGN_NAME = pb_top
export DESIGN_NICKNAME = pb_top
export PLATFORM = asap7

# Libraries
# The banks come as the abstract of their own run, the sensor as its views.
# RVT comes first, so flops and clock buffers are RVT. Synthesis maps to RVT
# and LVT only, and the layout's repair swaps SLVT cells in on the paths
# that miss at 833 ps.
BANK_VIEWS := $(PROJECT_DIR)/build/pb_bank/abstract
SENSOR_VIEWS := $(PROJECT_DIR)/views/pvt_sensor
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_EXTRA_DONT_USE = *_ASAP7_75t_SL
export CORNER = WC
export CORNERS = slow fast
# The layout flow times the banks by their budget views, whose input checks
# are the port budgets; synthesis, the checks and sign-off read the views
# of the bank's own timing.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/pb_bank_slow_budget.lib $(SENSOR_VIEWS)/pvt_sensor_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/pb_bank_fast_budget.lib $(SENSOR_VIEWS)/pvt_sensor_fast.lib
export ADDITIONAL_LEFS = $(BANK_VIEWS)/pb_bank.lef $(SENSOR_VIEWS)/pvt_sensor.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/pb_bank_slow_budget.lib $(SENSOR_VIEWS)/pvt_sensor_slow.lib
export MACRO_LIBS_SS = $(BANK_VIEWS)/pb_bank_slow.lib $(SENSOR_VIEWS)/pvt_sensor_slow.lib
export MACRO_LIBS_TT = $(BANK_VIEWS)/pb_bank_typ.lib $(SENSOR_VIEWS)/pvt_sensor_typ.lib
export MACRO_LIBS_FF = $(BANK_VIEWS)/pb_bank_fast.lib $(SENSOR_VIEWS)/pvt_sensor_fast.lib
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/pb_bank/results/6_final.gds
# The sensor and the banks' SRAMs have abstracts without layout.
export GDS_ALLOW_EMPTY = pvt_sensor|fakeram_.*
# A bank or sensor view that changes starts the top again from the stage
# that reads it: synthesis for the LEFs and the slow and fast libraries,
# the abstract for the bank's own views at TT and FF, and the GDS merge for
# the bank's GDS.
LEVEL_VIEWS = $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(MACRO_LIBS_SS)
ABSTRACT_VIEWS = $(MACRO_LIBS_TT) $(MACRO_LIBS_FF)

# Synthesis
# Each write tap and crossbar link stays a unit, so that no cell joins the
# words of two banks and each can be placed at its own bank.
export SYNTH_KEEP_MODULES = pb_xbar_link pb_write_tap
export POST_SYNTH_TCL = $(FLOW_LEVEL_DIR)/check_netlist.tcl

# Constraints
export SDC_FILE = $(FLOW_LEVEL_DIR)/pb_top_flow.sdc
export LEVEL_SDC = $(FLOW_LEVEL_DIR)/pb_top_flow.sdc
export MODE_SDC_FILES = $(FLOW_LEVEL_DIR)/pb_top_func.sdc $(FLOW_LEVEL_DIR)/pb_top_shift.sdc

# Floorplan
# The core holds the cells and macros of both levels at 53%: 134,190 um2
# in runs r14 and t15, so 253,190 um2 at about 2:1. Eight 80 um banks and
# six 2 um channels leave a sensor column of about 52 um, and the strip
# below the 260 um bank row takes the rest of the height (see the
# specification, section Top floorplan).
export DIE_AREA = 0 0 706.968 361.53
export CORE_AREA = 1.08 1.08 705.888 360.45
export FOOTPRINT_TCL = $(FLOW_LEVEL_DIR)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_LEVEL_DIR)/sensor_grid.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The clock trunk runs along the strip both ways from the clk pin, so its
# nets above the leaves take the two top layers, whose resistance is a
# half to a quarter of the lower ones'.
export MIN_CLK_ROUTING_LAYER = M6
# Input ports count their hold from the mean clock arrival, so every port
# path pays the derates on the whole tree (about 64 ps at FF on 380 ps).
# The tree is built of LVT buffers, which are faster.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# Pins: the neighbours' order west to east on the south edge, each bus with
# bit 0 first, with clk between the rd0_ and wr1_ groups near the middle of
# the strip, then the register port, reset and scan on the west edge, and
# the sensor clock and reset on the north edge at the column. From the
# middle the tree reaches the banks 64 ps sooner at SS than from the west
# edge, and every port path pays 5% derates on the whole tree.
export PIN_GROUPS = {bottom {wr0_data* wr0_valid wr0_ready}} \
  {bottom {rd0_data* rd0_valid}} \
  {bottom {clk}} \
  {bottom {wr1_data* wr1_valid wr1_ready}} \
  {bottom {rd1_data* rd1_valid}} \
  {bottom {hd0_handle* hd0_valid hd0_ready}} \
  {bottom {hd1_handle* hd1_valid hd1_ready}} \
  {bottom {rq0_handle* rq0_valid rq0_ready}} \
  {bottom {rq1_handle* rq1_valid rq1_ready}} \
  {left {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}} \
  {left {rst_n}} \
  {left {scan_en scan_in* scan_out*}} \
  {top {sens_clk sens_rst_n}}

# Scan: clock, first port bit and number of chains
export SCAN_CHAINS = {clk 32 8} {sens_clk 40 1}
export SCAN_MAX_FLOPS = 1200
export SCAN_NO_CHAIN_END = *u_sync.sync_first*
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R A Y
export POST_FLOORPLAN_TCL = $(FLOW_COMMON_DIR)/scan_swap.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/tools/pre_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON_DIR)/post_detail_place.tcl

# Placement
# The strip's cells fill about a sixth of it. At a density of 0.20 they,
# and the long wires between them, spread over its height; at 0.40 the
# buses crowded the rows under the bank pins and global routing detoured
# them.
export PLACE_DENSITY = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON_DIR)/post_cts.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON_DIR)/post_global_route.tcl
# Global routes foretell the wires of the strip's long nets poorly, so
# setup and hold are repaired once more on the extracted routes.
export POST_DETAIL_ROUTE_TCL = $(FLOW_COMMON_DIR)/post_detail_route.tcl
export ROUTED_REPAIR_TCL = $(PROJECT_DIR)/tools/post_route.tcl
# Margins, derived in the specification (section Layout margins): hold
# covers the flow's extraction against sign-off's, and setup the floor of
# 15 ps with the 7 ps that the bank views hide from flat timing.
export HOLD_SLACK_MARGIN = 6
export SETUP_SLACK_MARGIN = 22
# On the routed layout of the 833 ps flow (run g02) sign-off read the port
# inputs' hold up to 11 ps below the flow's own extraction, and on the top
# of run g05 built on the new bank views, 18.4 ps (reg_addr[7] at -2.4 ps
# after the repair had padded it to 16 ps), so the routed repair pads them
# to 20 ps. It leaves reg_addr[2] at 7.0 ps in its own extraction, since
# the register port's setup at 833 ps is inside the setup margin there
# (run record g05).
export ROUTED_HOLD_MARGIN = 20
export ROUTED_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)

# Final report, with the drop of both supplies
export PRE_FINAL_REPORT_TCL = $(FLOW_LEVEL_DIR)/final_report.tcl
export PWR_NETS_VOLTAGES = VDD $(VOLTAGE) VDD_SENSOR $(VOLTAGE)

# Floorplan and scan targets of the checks
export CHECK_MACRO_ORIENTATIONS = R0
# The sensor's 5 um halo where the floorplan places it: south, north, west
# and east of the sensor (341.472 325.45 365.472 355.45)
export CHECK_KEEPOUTS = {336.472 320.450 370.472 325.450} {336.472 355.450 370.472 360.450} \
  {336.472 325.450 341.472 355.450} {365.472 325.450 370.472 355.450}
