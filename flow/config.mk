# ORFS design configuration for the pwg block

export DESIGN_NAME = pwg
export DESIGN_NICKNAME = pwg
export PLATFORM = asap7

PWG_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
PWG_FLOW := $(PWG_ROOT)/flow
PWG_SCRIPTS := $(PWG_FLOW)/scripts
export PWG_CONSTRAINTS = $(PWG_FLOW)/constraints

# Target check
# PWG_RTL_FROZEN holds the core to the outline below in the target check.
export PWG_RTL_FROZEN = 1

# Outline
# The core is counted in placement sites (0.054 um) and rows (0.27 um) and is
# set from the netlist at RTL freeze. The margin of 30 sites by 4 rows keeps the
# die at exactly 1.5:1, because 30 x 0.054 is 1.5 times 4 x 0.27.
export PWG_CORE_SITES = 4530
export PWG_CORE_ROWS = 604
PWG_MARGIN_SITES = 30
PWG_MARGIN_ROWS = 4
PWG_OUTLINE := $(shell awk 'BEGIN { \
  mx = $(PWG_MARGIN_SITES) * 0.054; my = $(PWG_MARGIN_ROWS) * 0.27; \
  cx = $(PWG_CORE_SITES) * 0.054; cy = $(PWG_CORE_ROWS) * 0.27; \
  printf "%.3f %.3f %.3f %.3f %.3f %.3f", mx, my, mx + cx, my + cy, 2 * mx + cx, 2 * my + cy }')
export CORE_AREA = $(wordlist 1,4,$(PWG_OUTLINE))
export DIE_AREA = 0 0 $(wordlist 5,6,$(PWG_OUTLINE))

# Sources
PWG_SOURCES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(PWG_ROOT)/design.json"))["files"]))' 2>/dev/null)
export VERILOG_FILES ?= $(addprefix $(PWG_ROOT)/,$(PWG_SOURCES))
export SDC_FILE = $(PWG_CONSTRAINTS)/pwg_flow.sdc
# ORFS unsets SDC_FILE before the clock tree, whose hook sources the SDC again by this name.
export PWG_FLOW_SDC = $(SDC_FILE)

# Memories
export PWG_SRAM = fakeram_256x64
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(PWG_SRAM).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(PWG_SRAM).lib

# Libraries and corners
# The first threshold flavour gives the flops, tie cells and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map and ABC inside Yosys's synth give slow arithmetic at
# 1 GHz on this kit, so both are left out and ORFS's own ABC pass maps for delay.
# Every module keeps its boundary, because flat synthesis maps the datapaths
# far slower (run record "Flat synthesis trial").
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(PWG_SCRIPTS)/synth_prepare.tcl
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1017.2

# Floorplan
# Constants are carried through the gates that hierarchical synthesis left
# inside module boundaries, before the tie cells are split and the netlist is
# placed. Global routing repeats it for tie cells added later.
export PRE_FLOORPLAN_TCL = $(PWG_SCRIPTS)/constants.tcl
export FOOTPRINT_TCL = $(PWG_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(PWG_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PWG_SCRIPTS)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(PWG_SCRIPTS)/keepouts.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PWG_SCRIPTS)/pdn.tcl
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PWG_SCRIPTS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(PWG_SCRIPTS)/release_channels.tcl
export POST_DETAIL_PLACE_TCL = $(PWG_SCRIPTS)/connect_supplies.tcl
export PWG_SCAN_CHAINS = $(WORK_HOME)/scan_chains.txt
# Slew and capacitance are repaired to 80% of their limits here and at global
# route. Extraction reads the slew of nets with 33 pins or more up to 1.39
# times the placement estimate (90th percentile) and up to 1.25 times the
# global-route estimate (record "Parasitic estimates against extraction").
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree
# Strong SLVT buffers, clock wires estimated on M5 and copies of the large
# clock gates keep the insertion delay within 350 ps. With LVT buffers the
# slowest sink was 383 ps at SS after the tree, and with SLVT 337 ps. The
# tree's own timing repair is skipped, because the port budgets follow the
# built tree and are set again in the hook that runs after it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx12f_ASAP7_75t_SL
export PRE_CTS_TCL = $(PWG_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(PWG_SCRIPTS)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 12

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PWG_SCRIPTS)/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(PWG_SCRIPTS)/grt_finish.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -verbose
# The router's iteration limit. In the third route, iterations 4 and 5 left
# 15 violations in 8 minutes each, and iteration 6, the first on stubborn
# tiles, had not changed them after 16 minutes at 40%. Violations left after
# the limit stand in the route's report and go to the ECO stage.
export DETAILED_ROUTE_END_ITERATION = 6
# The ECO on the routed database repairs, on extracted parasitics, slack under
# 5 ps at either corner and slew or capacitance over 95% of the limit, in up to
# three rounds, and fails if any remains. The floors are a margin for builds
# that place differently, on another machine or at another thread count. Two
# such builds of one flow ended 0.8 ps apart in hold at FF.
export PWG_ECO_SETUP_FLOOR = 5
export PWG_ECO_HOLD_FLOOR = 5
export PWG_ECO_ELECTRICAL_MARGIN = 5
export PWG_ECO_ROUNDS = 3

# Finish
# M8 and M9 get resistance for the grid analysis
export PRE_FINAL_REPORT_TCL = $(PWG_SCRIPTS)/final_layers.tcl
