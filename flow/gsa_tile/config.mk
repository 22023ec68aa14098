export DESIGN_NAME = gsa_tile
export DESIGN_NICKNAME = gsa_tile
export PLATFORM = asap7

export BLOCK_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
export FLOW_LIB := $(abspath $(BLOCK_FLOW)/../lib)
export PROJECT_DIR := $(abspath $(BLOCK_FLOW)/../..)

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv)) $(sort $(wildcard $(PROJECT_DIR)/rtl/tile/*.sv))
export VERILOG_TOP_PARAMS = LANES 8
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/gsa_tile.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
export DIE_AREA = 0 0 60.048 105.03
export CORE_AREA = 1.026 1.08 59.022 103.95
export FOOTPRINT_TCL = $(BLOCK_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_FLOW)/scan_replace.tcl
export PDN_TCL = $(BLOCK_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/scan_stitch.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
