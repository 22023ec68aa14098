export BLOCK_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_ROOT := $(abspath $(BLOCK_FLOW)/../..)
export FLOW_LIB := $(PROJECT_ROOT)/flow/lib

export DESIGN_NAME = gsa_cluster
export DESIGN_NICKNAME = gsa_cluster
export PLATFORM = asap7
export NUM_CORES ?= 4

# tile views: the estimate until the tile's own are given
export TILE_VIEWS ?= $(PROJECT_ROOT)/build/gsa_cluster/tile_estimate
export TILE_LEF ?= $(TILE_VIEWS)/gsa_tile.lef
export TILE_LIB_SLOW ?= $(TILE_VIEWS)/gsa_tile_ss.lib
export TILE_LIB_FAST ?= $(TILE_VIEWS)/gsa_tile_ff.lib
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_LIB_SLOW)

# synthesis, at the slow corner, with the tile and the SRAMs as black boxes
export CLUSTER_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
                      $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(CLUSTER_RTL) $(PROJECT_ROOT)/rtl/tile/gsa_tile.sv
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = gsa_tile
export SDC_FILE = $(PROJECT_ROOT)/constraints/gsa_cluster.sdc
export SIGNOFF_MODE ?= func
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 1000

# floorplan: a row of sixteen tiles, the SRAMs north of them and a control band
export DIE_AREA = 0 0 1066.32 180
export CORE_AREA = 2.16 2.16 1064.16 177.84
export TILE_X0 = 20.736
export TILE_CHANNEL = 4.32
export SRAM_GAP = 5.13
export FOOTPRINT_TCL = $(BLOCK_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(BLOCK_FLOW)/pdn.tcl

# routing layers: top signals to M7, M8 and M9 for supply only
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
