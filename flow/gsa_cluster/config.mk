# Sections, each opened by a line '#: name', tell which stage reads a setting: a stage of
# flow/gsa_cluster/rules.mk runs again when the settings of its sections change.

#: design
export BLOCK_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_ROOT := $(abspath $(BLOCK_FLOW)/../..)
export FLOW_LIB := $(PROJECT_ROOT)/flow/lib

export DESIGN_NAME = gsa_cluster
export DESIGN_NICKNAME = gsa_cluster
export PLATFORM = asap7
export NUM_CORES ?= 4

#: tile views
# tile views: the tile's hand-off, else views of its latest database, else the estimate
TILE_VIEW_CHOICES = $(PROJECT_ROOT)/build/gsa_tile/views $(PROJECT_ROOT)/build/gsa_cluster/tile_abstract \
  $(PROJECT_ROOT)/build/gsa_cluster/tile_estimate
export TILE_VIEWS ?= $(patsubst %/gsa_tile.lef,%,$(firstword $(wildcard $(addsuffix /gsa_tile.lef,$(TILE_VIEW_CHOICES)))))
export TILE_LEF ?= $(TILE_VIEWS)/gsa_tile.lef
export TILE_LIB_SLOW ?= $(TILE_VIEWS)/gsa_tile_ss.lib
export TILE_LIB_FAST ?= $(TILE_VIEWS)/gsa_tile_ff.lib
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_LIB_SLOW)

#: corners
# corners for placement, the tree and repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_FAST)

#: synthesis
# Synthesis, at the slow corner. The tile and the SRAMs are black boxes given
# by their Liberty views, so the tile's RTL is not read.
export CLUSTER_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
                      $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(CLUSTER_RTL)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = gsa_tile
export SDC_FILE = $(PROJECT_ROOT)/constraints/gsa_cluster.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map strings half adders into ripple chains: a 16-bit counter took
# 880 ps. Without it, adders come from the carry-lookahead map.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Each column and each row stage keeps its own registers. Flat synthesis merges the
# equal registers of columns at equal distance from the centre, so that one flop would
# drive tiles at both ends of the row.
CLUSTER_PAIRS := 0 1 2 3 4 5 6 7
export SYNTH_KEEP_MODULES = $(foreach pair,$(CLUSTER_PAIRS), \
  gsa_row_stage$$gsa_cluster.g_pair[$(pair)].u_row_stage \
  $(foreach side,0 1,gsa_column$$gsa_cluster.g_pair[$(pair)].g_column[$(side)].u_column))

#: floorplan
# Floorplan: a row of sixteen tiles, the SRAMs north of them and a control band. The
# die follows the tile's width, at a pitch on the 0.432 um macro grid, with rows of
# about 16 um at both ends of the row.
export TILE_X0 = 20.736
export TILE_CHANNEL = 4.32
TILE_WIDTH := $(shell awk '$$1 == "SIZE" {print $$2; exit}' $(TILE_LEF))
DIE_WIDTH := $(shell awk -v width=$(TILE_WIDTH) -v channel=$(TILE_CHANNEL) -v start=$(TILE_X0) \
  'BEGIN {pitch = (int((width + channel) / 0.432 - 1e-6) + 1) * 0.432; \
  printf "%.3f", start + 15 * pitch + width + 20.016}')
export DIE_AREA = 0 0 $(DIE_WIDTH) 180
export CORE_AREA = 2.16 2.16 $(shell awk 'BEGIN {printf "%.3f", $(DIE_WIDTH) - 2.16}') 177.84
export SRAM_GAP = 5.13
export FOOTPRINT_TCL = $(BLOCK_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(BLOCK_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_FLOW)/scan_replace.tcl

#: routing
# routing layers: top signals to M7, M8 and M9 for supply only
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_FLOW)/global_route.tcl

#: placement
# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_FLOW)/connect.tcl
export SKIP_REPORT_METRICS = 1

#: clock tree
# clock tree: own trunk of SLVT buffers on M6 and M7, a delay line to each column tap's
# tree of the builder's
export CLUSTER_SDC = $(PROJECT_ROOT)/constraints/gsa_cluster.sdc
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 25
export CLOCK_TRUNK_BUFFER ?= BUFx16f_ASAP7_75t_SL
export CLOCK_TRUNK_STEP ?= 140
# A buffer 1 um above each tile clock pin. The global router gives the clock's layers
# only to clock nets that reach no register clock pin, and a tile's clk is one in its
# view: without the buffer, the drop from the trunk to the pin took M4 and M3, and the
# routed tile pins spread over 40 ps (cluster-route-2).
export CLOCK_TILE_BUFFER ?= BUFx12f_ASAP7_75t_SL
export CLOCK_DELAY_BUFFER ?= BUFx4f_ASAP7_75t_R
export CLOCK_DELAY_STAGES = 3
export CLOCK_GATE_ADVANCE = 3
export CLOCK_PAD_BUFFER = BUFx2_ASAP7_75t_R
export CLOCK_PAD_DELAY = 25
export PRE_CTS_TCL = $(BLOCK_FLOW)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_FLOW)/clock_repair.tcl
export HOLD_SLACK_MARGIN = 10

#: clock eco
# clock ECO on the routed top: the plan's cluster skew and latency, less a margin
export CLUSTER_SKEW_LIMIT = 100
export CLUSTER_LATENCY_LIMIT = 595
export CLOCK_ECO_MARGIN = 5
export CLOCK_ECO_GAIN = 12
export CLOCK_ECO_ROUNDS = 10

#: rerouting eco
# rerouting ECO: delay cells for hold, tile clock pins balanced to within the tolerance,
# and clock leaves split where a sink's slew at SS is over CLOCK_SINK_SLEW, which leaves
# room under the 60 ps limit at TT
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export TILE_CLOCK_TOLERANCE = 8
export CLOCK_SINK_SLEW = 60
# Hold repair again on the extracted wires of the nets that it left unchanged, at most this
# many times, since a repair on estimates of those nets read 10 ps where the routed result
# held 0.8 ps (cluster-eco-5).
export ECO_HOLD_ROUNDS = 3
# every signal net of a cell with a net to route again is routed again (eco_route.tcl)
export ECO_REROUTE_CELL_NETS = 1
# ECO_REROUTE_GRID_CONTACTS (eco_route.tcl) is set by rules.mk for every round that routes,
# since a round stopped with DRT-1231 without it (cluster-rebuild-3). On the views of the
# tile that keeps its clock wires it routed every round clean, and that top missed hold at
# FF by 0.7 ps at an SRAM's write enable (cluster-rebuild-2, cluster-signoff-10).
# the setup repair removes no buffer, since the merge of two nets' global routes that a removal
# makes stopped the third round with GRT-0703 (eco_route.tcl)
export ECO_KEEP_BUFFERS = 1

#: early eco
# third ECO round (eco_early.tcl): clock branches whose top registers arrive before the
# latest tile register less 93 ps are made later. Flat timing of the second round's
# database (cluster-checks-3) put the latest tile register at 521.2 ps at SS and 366.1 ps
# at FF, so the plan's 100 ps of skew is kept with 7 ps to spare. A branch moves only
# while its latest register stays 10 ps under those.
export CLOCK_EARLY_SLOW = 428
export CLOCK_EARLY_FAST = 273
export CLOCK_LATE_SLOW = 511
export CLOCK_LATE_FAST = 356
# buffers tried after a branch's topmost clock cell, shortest delay first
export CLOCK_EARLY_BUFFERS = BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R

#: swap eco
# fourth ECO round (eco_swap.tcl on the third round's result): threshold swaps only, timed
# with this much more setup and hold uncertainty than the constraints give (eco_margin.sdc).
# The third round's hold repair left setup 7.2 ps short at sign-off on one endpoint, where
# its own merged view had read 23.7 ps short (cluster-signoff-6).
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 2

#: final
# final report: cells named as a net renamed (final_names.tcl), then grid analysis above M6
# (layer_rc.tcl, which final_names.tcl sources)
export PRE_FINAL_REPORT_TCL = $(BLOCK_FLOW)/final_names.tcl

#: gds
# GDS: the tile's own where it has one, the SRAMs as the kit's empty cells
TILE_GDS = $(wildcard $(PROJECT_ROOT)/build/gsa_tile/results/asap7/gsa_tile/base/6_final.gds)
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = $(if $(TILE_GDS),fakeram.*,fakeram.*|gsa_tile)
