FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
DESIGN_JSON ?= $(PROJECT_DIR)/design.json

export DESIGN_NAME = rhm_engine
export DESIGN_NICKNAME = rhm_engine
export PLATFORM = asap7

# sources
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell test -f $(DESIGN_JSON) && $(PYTHON_EXE) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE = $(FLOW_DIR)/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/rhm_engine.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0

# outline
# The die is an L: a 193.968 x 219.24 um box less the scheduler's notch above
# y = 131.49 and right of x = 116.37 (40% of each side, on the row and site grid).
# The core is the same L inset by 1.08 um (four rows, twenty sites). Its 34,828 um2
# hold the globally placed cells with scan flops and taps and the eight SRAMs
# (18,111 um2) at 52%; doc/plan.rst (Floorplan, Size) derives it.
export DIE_AREA = 0 0 193.968 0 193.968 131.49 116.37 131.49 116.37 219.24 0 219.24
export CORE_AREA = 1.08 1.08 192.888 1.08 192.888 130.41 115.29 130.41 115.29 218.16 1.08 218.16

# floorplan
# Each stage's metrics report took about four minutes at this size, so they are
# left out; the flow's own checks and timing reports stand in.
export SKIP_REPORT_METRICS = 1
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/power.tcl
export POST_PDN_TCL = $(FLOW_DIR)/rules.tcl

# global placement
# Wirelength-driven global placement took 133 s against 2,990 s timing-driven,
# and setup repair after legalization then met the placed slack target as well.
# The routability loop is left out too; congestion is judged at global route.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/connect.tcl

# detailed placement
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/rules.tcl
# The placement improver ignores cell padding and left a padded flop against its
# neighbour, so legalization alone places the cells.
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placement.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/rules.tcl
# Routed slew came out up to 23% over the estimate on long nets (393 ps against
# the 320 ps limit at SS), so repair before routing aims 25% below the limits.
export SLEW_MARGIN = 25
export CAP_MARGIN = 20

# clock tree and routing
export PRE_CTS_TCL = $(FLOW_DIR)/tree.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export POST_CTS_TCL = $(FLOW_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/clock_guides.tcl

# detailed route
# The clock nets above the leaf buffers come routed from the clock round, and
# the router holds their wiring while it routes the other nets.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/clock_hold.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/clock_release.tcl
# The first build stopped the router after four passes (22,554, 3,104, 2,134
# and 99 markers, then 6 after its closing pass). The router now runs until it
# is clean, with a bound of twelve passes, each of which after the fourth
# reworks only the regions around the markers left.
export DETAILED_ROUTE_END_ITERATION = 12

# Rows are filled with plain filler after routing, because the kit's decap cells
# carry M1 shapes that can land against wiring already routed. The filler placer
# fills by Vt implant and needs a filler of each flavour. The platform appends
# each flavour's decap cells to FILL_CELLS, so the list is held here.
override export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# final
# The platform gives M8 and M9 no resistance, which stops the drop analysis of
# the final report (PSM-0021), so flow/final.tcl sets the extraction values.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/report.tcl
