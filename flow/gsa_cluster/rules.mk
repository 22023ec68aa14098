CLUSTER_FLOW := flow/gsa_cluster
CLUSTER_BUILD := build/gsa_cluster
CLUSTER_RESULTS := $(CLUSTER_BUILD)/results/asap7/gsa_cluster/base
CLUSTER_ESTIMATE := $(CLUSTER_BUILD)/tile_estimate
CLUSTER_THREADS := 4

# DFFHQx4 has no scan twin, so flops map to DFFHQNx1 for the scan swap.
# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
CLUSTER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

CLUSTER_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(CLUSTER_FLOW)/config.mk) \
  WORK_HOME=$(abspath $(CLUSTER_BUILD)) \
  NUM_CORES=$(CLUSTER_THREADS) \
  DONT_USE_CELLS="$(CLUSTER_DONT_USE)"

CLUSTER_OPENROAD = openroad -no_init -no_splash -exit -threads $(CLUSTER_THREADS)

.PHONY: tile-estimate-cluster tile-views-cluster synth-cluster floorplan-cluster place-cluster report-cluster \
  bumps-cluster check-floorplan-cluster cts-cluster grt-cluster route-cluster eco-cluster final-cluster \
  stage-report-cluster

# estimated tile views, until the tile's own are given by TILE_VIEWS
tile-estimate-cluster: $(CLUSTER_ESTIMATE)/gsa_tile.lef

$(CLUSTER_ESTIMATE)/gsa_tile.lef: rtl/tile/gsa_tile.sv $(CLUSTER_FLOW)/tile_estimate.tcl
	mkdir -p $(CLUSTER_ESTIMATE)
	yosys -q -p "read_liberty -lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib; \
	  read_slang $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) --top gsa_tile; \
	  hierarchy -top gsa_tile; blackbox gsa_tile; write_json $(CLUSTER_ESTIMATE)/ports.json"
	tclsh $(CLUSTER_FLOW)/tile_estimate.tcl $(CLUSTER_ESTIMATE)/ports.json $(CLUSTER_ESTIMATE)

# views of the tile's own latest database, for TILE_VIEWS=$(abspath $(CLUSTER_ABSTRACT))
CLUSTER_ABSTRACT := $(CLUSTER_BUILD)/tile_abstract
CLUSTER_TILE_RESULTS := build/gsa_tile/results/asap7/gsa_tile/base
CLUSTER_TILE_ODB = $(lastword $(wildcard $(addprefix $(CLUSTER_TILE_RESULTS)/,3_place.odb 4_cts.odb 6_final.odb)))

tile-views-cluster:
	test -n "$(CLUSTER_TILE_ODB)"
	for corner in ss tt ff; do \
	  TILE_CORNER=$$corner TILE_VIEWS=$(CLUSTER_ABSTRACT) TILE_ODB=$(CLUSTER_TILE_ODB) \
	    $(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/tile_abstract_$$corner.log \
	    $(CLUSTER_FLOW)/tile_abstract.tcl || exit 1; \
	done

# Synthesis maps to RVT and LVT alone. SLVT serves the clock trunk and repair.
synth-cluster: tile-estimate-cluster
	$(CLUSTER_ORFS) DONT_USE_CELLS="$(CLUSTER_DONT_USE) *_ASAP7_75t_SL" synth
	awk '/design hierarchy/ {found = 1} found && $$NF == "gsa_cluster" {print "gsa_cluster:", $$1, "cells with the 48 macros"; exit}' \
	  $(CLUSTER_BUILD)/reports/asap7/gsa_cluster/base/synth_stat.txt

# Each stage after synthesis runs the flow's own steps from the database of the stage
# before, whatever their dates: the flow's date rules would synthesize again whenever the
# tile's views are rewritten. make signoff runs them in order.
floorplan-cluster:
	$(CLUSTER_ORFS) do-floorplan

place-cluster:
	$(CLUSTER_ORFS) do-place
	$(CLUSTER_REPORT)

# placed timing at SS and a picture of the placed top
CLUSTER_REPORT = $(CLUSTER_ORFS) run RUN_SCRIPT=$(abspath $(CLUSTER_FLOW)/report.tcl) \
  RUN_LOG_NAME_STEM=3_report REPORT_FILE=$(abspath $(CLUSTER_BUILD)/place_timing.rpt) \
  IMAGE_FILE=$(abspath $(CLUSTER_BUILD)/gsa_cluster_placed.png)

report-cluster:
	$(CLUSTER_REPORT)

# IR sources at the bump positions, on the floorplan's grid
bumps-cluster:
	CLUSTER_RESULTS=$(CLUSTER_RESULTS) BUMPS_FILE=signoff/gsa_cluster.bumps.toml \
	  $(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/bumps.log $(CLUSTER_FLOW)/bumps.tcl

check-floorplan-cluster:
	CLUSTER_ODB=$(CLUSTER_RESULTS)/3_place.odb $(CLUSTER_OPENROAD) $(CLUSTER_FLOW)/check_floorplan.tcl

# Clock tree and repair, global route, detailed route and the final database with its GDS.
# Each stage starts from the database of the one before.
cts-cluster:
	$(CLUSTER_ORFS) do-cts

grt-cluster:
	$(CLUSTER_ORFS) do-grt

route-cluster:
	$(CLUSTER_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Repair on the routed database, in place of 5_route.odb; the router's own result stays as
# 5_3_fillcell.odb. The clock cells of late registers take faster flavours first, then
# CLUSTER_ECO repairs setup and hold: swap (threshold flavours, wires kept) or route.
CLUSTER_ECO ?= swap
eco-cluster:
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(abspath $(CLUSTER_FLOW)/eco_names.tcl) RUN_LOG_NAME_STEM=5_4_eco_names
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(abspath flow/lib/eco_parasitics.tcl) RUN_LOG_NAME_STEM=5_4_eco_parasitics \
	  ECO_INPUT=5_4_eco_names.odb
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(abspath $(CLUSTER_FLOW)/eco_clock.tcl) RUN_LOG_NAME_STEM=5_4_eco_clock \
	  ECO_INPUT=5_4_eco_names.odb
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(abspath flow/lib/eco_$(CLUSTER_ECO).tcl) RUN_LOG_NAME_STEM=5_4_eco_$(CLUSTER_ECO) \
	  ECO_INPUT=5_4_eco_clock.odb
	cp $(CLUSTER_RESULTS)/5_4_eco_$(CLUSTER_ECO).odb $(CLUSTER_RESULTS)/5_route.odb

final-cluster:
	$(CLUSTER_ORFS) do-finish do-gds
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(abspath $(CLUSTER_FLOW)/picture.tcl) RUN_LOG_NAME_STEM=6_picture \
	  IMAGE_FILE=$(abspath $(CLUSTER_BUILD)/gsa_cluster_routed.png)

# slack at SS and FF and clock arrivals of one stage's database, e.g. STAGE=4_cts
stage-report-cluster:
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(abspath $(CLUSTER_FLOW)/stage_report.tcl) RUN_LOG_NAME_STEM=$(STAGE)_stage_report \
	  STAGE=$(STAGE) REPORT_FILE=$(abspath $(CLUSTER_BUILD)/$(STAGE)_timing.rpt)
