FLOW_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# the cell keeps the design's name, and the level names the result folders
export DESIGN_NAME = $(FLOW_CELL)
export DESIGN_NICKNAME = $(FLOW_LEVEL)
export PLATFORM = asap7

# synthesized netlist and constraints
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
MEMORY_MASTERS = fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach m,$(MEMORY_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MEMORY_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export DIE_AREA = $(FLOW_DIE_AREA)
export CORE_AREA = $(FLOW_CORE_AREA)
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = $(FLOW_PLACE_DENSITY)
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_post.tcl

# timing repair: ends that already meet hold get no padding, which took 1,639 buffers at global route for five
# ends that missed; the ECO mends what the sign-off parasitics still show
export HOLD_SLACK_MARGIN = -0.1

# clock tree, in SLVT buffers for a shorter insertion delay and so less on-chip variation at the ports, or in the
# flavour that the level chooses
export CTS_BUF_LIST = $(foreach size,4 6f 8 12f 16f 24,BUFx$(size)_ASAP7_75t_$(FLOW_CLOCK_VT))
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_pre.tcl

# databases of every stage
export WRITE_ODB_AND_SDC_EACH_STAGE = 1
export SKIP_REPORT_METRICS = 1
