FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

MACRO ?= rebinner
export DESIGN_NAME = $(MACRO)
export PLATFORM = ihp-sg13g2

# synthesis
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/$(MACRO).v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export MODE_SDC = $(SDC_FILE)
export FLOW_SCAN_FREE = 1

# libraries, corners and wire estimates
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
# The kit's SRAM views limit A_DOUT to 6.4e-14 pF, a figure in farads in a library counted in picofarads,
# which no load meets. The flow reads copies limited to 0.064 pF, where the delay tables end.
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_VIEWS ?= $(WORK_HOME)/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib

# floorplan
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export SRAM_CHANNEL = 150
export SRAM_HALO = 10
export MACRO_PLACE_HALO = $(SRAM_HALO) $(SRAM_HALO)
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement, then copies of registers with too many loads and the scan enable tree
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/first_placement.tcl
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/last_placement.tcl
export REGISTER_LOAD_LIMIT = 24

# clock tree
# The kit's fanout limit of 8 holds on clock nets too. CTS_ARGS replaces the flow's own options, so
# the cluster size and buffer distance are repeated there, with a bound on skew that the tree builder
# would otherwise spend on data paths. The buffer distance holds at every level of the tree: at 160 um
# it built 42 to 50 levels and 4 ns of latency, so it is set to bind only the root's long spans.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 1000
export CTS_MAX_SKEW = 0.2
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew $(CTS_MAX_SKEW)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export BANK_CLOCK_LEAD = 0.5
export BANK_CLOCK_BUFFER = sg13g2_buf_8
export HOLD_SLACK_MARGIN = 0.1
# Repairs keep the netlist's logic: cones that the repair rebuilt after the tree landed on register
# copies and gave them 25 and 26 loads against the limit of 24.
export SKIP_PIN_SWAP = 1
export SKIP_GATE_CLONING = 1

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# repair after routing, on the sign-off's extraction
export ECO_SETUP_MARGIN = 0.0
export ECO_HOLD_MARGIN = 0.0

# outline, SRAM columns, regions and repair settings of the macro, as derived in the specification's
# floorplan section
include $(FLOW_DIR)/$(MACRO).mk
