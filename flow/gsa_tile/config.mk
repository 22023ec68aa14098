# design
export DESIGN_NAME = gsa_tile
export DESIGN_NICKNAME = gsa_tile
export PLATFORM = asap7
export BLOCK_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
export FLOW_LIB := $(abspath $(BLOCK_FLOW)/../lib)
export PROJECT_DIR := $(abspath $(BLOCK_FLOW)/../..)
export SDC_FILE = $(PROJECT_DIR)/constraints/gsa_tile.sdc

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv)) $(sort $(wildcard $(PROJECT_DIR)/rtl/tile/*.sv))
export VERILOG_TOP_PARAMS = LANES 8
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export CORNER = WC

# corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
export DIE_AREA = 0 0 61.506 106.11
export CORE_AREA = 1.08 1.08 60.426 105.03
export FOOTPRINT_TCL = $(BLOCK_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_FLOW)/scan_replace.tcl
export PDN_TCL = $(BLOCK_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY_LB_ADDON = 0.04
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/scan_stitch.tcl

# clock tree
export BLOCK_SDC = $(PROJECT_DIR)/constraints/gsa_tile.sdc
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 30 \
  -sink_clustering_max_diameter 25 -macro_clustering_size 12 -macro_clustering_max_diameter 60 \
  -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx16f_ASAP7_75t_SL
export PRE_CTS_TCL = $(BLOCK_FLOW)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_FLOW)/clock_repair.tcl

# hold
export HOLD_SLACK_MARGIN = 5
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# global route
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_FLOW)/global_route.tcl
