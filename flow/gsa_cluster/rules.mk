CLUSTER_FLOW := flow/gsa_cluster
CLUSTER_BUILD := build/gsa_cluster
CLUSTER_RESULTS := $(CLUSTER_BUILD)/results/asap7/gsa_cluster/base
CLUSTER_ESTIMATE := $(CLUSTER_BUILD)/tile_estimate
# The top's stages run on eight threads, which the tile's four leave free beside them;
# a stage repeats exactly only at the same count.
CLUSTER_THREADS := 8
# Detailed routing and the rerouting ECO run alone once the tile is built, so they take twelve
# threads of the machine's fifteen; they too repeat exactly only at that count.
CLUSTER_ROUTE_THREADS := 12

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
  bumps-cluster check-floorplan-cluster cts-cluster grt-cluster route-cluster eco-cluster eco2-cluster eco3-cluster slew-cluster eco4-cluster final-cluster \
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

# Content stamps, as for the tile: a stage runs again when the hash of its input files,
# of its sections of config.mk (each opened by a line '#: name', comments left out) or of
# its settings changes, and not when only a date moves. The tile's views count by content
# in every stage that times the design, so a view that differs runs the top again from its
# placement even when the netlist and floorplan come out the same; the timing-driven
# placement, the tree's repairs and the ECO rounds all read the tile's Liberty. The
# constraints count in the same stages, for the same reason.
CLUSTER_CONFIG := $(CLUSTER_FLOW)/config.mk
define cluster_stamp
	@mkdir -p $(@D)
	@set -o pipefail; { sha256sum $(1) && awk -v want='$(2)' '/^#: /{section = substr($$0, 4); next} /^#/ {next} \
	  index(" " want " ", " " section " ")' $(CLUSTER_CONFIG) && echo '$(3)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# the tile views that config.mk takes: the tile's hand-off, its latest database or the estimate
CLUSTER_TILE_VIEWS = $(or $(patsubst %/gsa_tile.lef,%,$(firstword $(wildcard $(addsuffix /gsa_tile.lef,\
  build/gsa_tile/views $(CLUSTER_ABSTRACT))))),$(CLUSTER_ESTIMATE))
CLUSTER_VIEW_FILES = $(addprefix $(CLUSTER_TILE_VIEWS)/,gsa_tile.lef gsa_tile_ss.lib gsa_tile_ff.lib)
CLUSTER_SRAM_FILES = $(addprefix $(FLOW_HOME)/platforms/asap7/,lef/fakeram_256x64.lef lib/NLDM/fakeram_256x64.lib)
CLUSTER_TILE_GDS = $(wildcard build/gsa_tile/results/asap7/gsa_tile/base/6_final.gds)

CLUSTER_SYNTH_INPUTS = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
  constraints/gsa_cluster.sdc $(CLUSTER_VIEW_FILES) $(CLUSTER_SRAM_FILES)
CLUSTER_FLOORPLAN_INPUTS = $(CLUSTER_RESULTS)/1_2_yosys.v constraints/gsa_cluster.sdc $(CLUSTER_VIEW_FILES) \
  $(addprefix $(CLUSTER_FLOW)/,pins.tcl macros.tcl pdn.tcl scan_replace.tcl) flow/lib/pins.tcl flow/lib/scan.tcl
CLUSTER_BUMPS_INPUTS = $(CLUSTER_RESULTS)/2_floorplan.odb $(CLUSTER_FLOW)/bumps.tcl
CLUSTER_PLACE_INPUTS = $(CLUSTER_RESULTS)/2_floorplan.odb constraints/gsa_cluster.sdc $(CLUSTER_VIEW_FILES) \
  $(addprefix $(CLUSTER_FLOW)/,scan_stitch.tcl connect.tcl report.tcl) flow/lib/scan.tcl
CLUSTER_CTS_INPUTS = $(CLUSTER_RESULTS)/3_place.odb constraints/gsa_cluster.sdc $(CLUSTER_VIEW_FILES) \
  $(addprefix $(CLUSTER_FLOW)/,clock.tcl clock_repair.tcl clock_balance.tcl clock_arrival.tcl)
CLUSTER_GRT_INPUTS = $(CLUSTER_RESULTS)/4_cts.odb constraints/gsa_cluster.sdc $(CLUSTER_FLOW)/global_route.tcl \
  $(CLUSTER_VIEW_FILES)
CLUSTER_ROUTE_INPUTS = $(CLUSTER_RESULTS)/5_1_grt.odb constraints/gsa_cluster.sdc
CLUSTER_ECO_INPUTS = $(CLUSTER_RESULTS)/5_3_fillcell.odb constraints/gsa_cluster.sdc $(CLUSTER_VIEW_FILES) \
  $(addprefix $(CLUSTER_FLOW)/,eco_names.tcl eco_clock.tcl eco_tree.tcl eco_split.tcl clock_arrival.tcl global_route.tcl cell_names.tcl) \
  $(addprefix flow/lib/,eco_parasitics.tcl eco_swap.tcl eco_route.tcl grid_contacts.tcl eco_splice.tcl spef_merge.py)
CLUSTER_ECO2_INPUTS = $(CLUSTER_RESULTS)/5_4_eco_$(CLUSTER_ECO).odb constraints/gsa_cluster.sdc $(CLUSTER_VIEW_FILES) \
  $(addprefix $(CLUSTER_FLOW)/,eco_leaves.tcl eco_split.tcl cell_names.tcl) \
  $(addprefix flow/lib/,eco_parasitics.tcl eco_route.tcl grid_contacts.tcl eco_splice.tcl spef_merge.py)
CLUSTER_ECO3_INPUTS = $(CLUSTER_ECO2)/5_4_eco_route.odb constraints/gsa_cluster.sdc $(CLUSTER_VIEW_FILES) \
  $(addprefix $(CLUSTER_FLOW)/,eco_early.tcl eco_cell_names.tcl cell_names.tcl) \
  $(addprefix flow/lib/,eco_parasitics.tcl eco_route.tcl grid_contacts.tcl eco_splice.tcl spef_merge.py)
CLUSTER_SLEW_INPUTS = $(CLUSTER_ECO3)/5_4_eco_route.odb constraints/gsa_cluster.sdc $(CLUSTER_VIEW_FILES) \
  $(addprefix $(CLUSTER_FLOW)/,eco_sink_slew.tcl eco_split.tcl) $(addprefix flow/lib/,eco_parasitics.tcl grid_contacts.tcl)
CLUSTER_ECO4_INPUTS = $(CLUSTER_SLEW)/5_4_eco_slew.odb constraints/gsa_cluster.sdc $(CLUSTER_VIEW_FILES) \
  $(addprefix $(CLUSTER_FLOW)/,eco_margin.sdc eco_capture_swap.tcl) $(addprefix flow/lib/,eco_parasitics.tcl eco_swap.tcl)
CLUSTER_FINAL_INPUTS = $(CLUSTER_RESULTS)/5_route.odb constraints/gsa_cluster.sdc $(CLUSTER_TILE_GDS) $(CLUSTER_VIEW_FILES) \
  $(addprefix $(CLUSTER_FLOW)/,picture.tcl final_names.tcl cell_names.tcl layer_rc.tcl)

$(CLUSTER_BUILD)/stamps/synth: FORCE | $(CLUSTER_ESTIMATE)/gsa_tile.lef
	$(call cluster_stamp,$(CLUSTER_SYNTH_INPUTS),design tile views corners synthesis,$(CLUSTER_DONT_USE))

$(CLUSTER_BUILD)/stamps/floorplan: FORCE | $(CLUSTER_BUILD)/synth.done
	$(call cluster_stamp,$(CLUSTER_FLOORPLAN_INPUTS),design tile views corners floorplan routing,$(CLUSTER_DONT_USE))

$(CLUSTER_BUILD)/stamps/bumps: FORCE | $(CLUSTER_BUILD)/floorplan.done
	$(call cluster_stamp,$(CLUSTER_BUMPS_INPUTS),,)

$(CLUSTER_BUILD)/stamps/place: FORCE | $(CLUSTER_BUILD)/floorplan.done
	$(call cluster_stamp,$(CLUSTER_PLACE_INPUTS),design tile views corners placement routing,$(CLUSTER_DONT_USE))

$(CLUSTER_BUILD)/stamps/cts: FORCE | $(CLUSTER_BUILD)/place.done
	$(call cluster_stamp,$(CLUSTER_CTS_INPUTS),design tile views corners clock tree routing,$(CLUSTER_DONT_USE))

$(CLUSTER_BUILD)/stamps/grt: FORCE | $(CLUSTER_BUILD)/cts.done
	$(call cluster_stamp,$(CLUSTER_GRT_INPUTS),design tile views corners clock tree routing,$(CLUSTER_DONT_USE))

$(CLUSTER_BUILD)/stamps/route: FORCE | $(CLUSTER_BUILD)/grt.done
	$(call cluster_stamp,$(CLUSTER_ROUTE_INPUTS),design tile views corners routing,$(CLUSTER_DONT_USE) $(CLUSTER_ROUTE_THREADS))

$(CLUSTER_BUILD)/stamps/eco: FORCE | $(CLUSTER_BUILD)/route.done
	$(call cluster_stamp,$(CLUSTER_ECO_INPUTS),design tile views corners clock tree routing clock eco rerouting eco,$(CLUSTER_DONT_USE) $(CLUSTER_ECO) $(CLUSTER_ECO_THREADS) $(CLUSTER_GRID_CONTACTS))

$(CLUSTER_BUILD)/stamps/eco2: FORCE | $(CLUSTER_BUILD)/eco.done
	$(call cluster_stamp,$(CLUSTER_ECO2_INPUTS),design tile views corners clock tree routing rerouting eco,$(CLUSTER_DONT_USE) $(CLUSTER_ECO_THREADS) $(CLUSTER_GRID_CONTACTS))

$(CLUSTER_BUILD)/stamps/eco3: FORCE | $(CLUSTER_BUILD)/eco2.done
	$(call cluster_stamp,$(CLUSTER_ECO3_INPUTS),design tile views corners clock tree routing rerouting eco early eco,$(CLUSTER_DONT_USE) $(CLUSTER_ECO_THREADS) $(CLUSTER_GRID_CONTACTS))

$(CLUSTER_BUILD)/stamps/slew: FORCE | $(CLUSTER_BUILD)/eco3.done
	$(call cluster_stamp,$(CLUSTER_SLEW_INPUTS),design tile views corners clock tree routing rerouting eco,$(CLUSTER_DONT_USE) $(CLUSTER_ECO_THREADS) $(CLUSTER_GRID_CONTACTS))

$(CLUSTER_BUILD)/stamps/eco4: FORCE | $(CLUSTER_BUILD)/slew.done
	$(call cluster_stamp,$(CLUSTER_ECO4_INPUTS),design tile views corners rerouting eco swap eco,$(CLUSTER_DONT_USE))

$(CLUSTER_BUILD)/stamps/final: FORCE | $(CLUSTER_BUILD)/eco4.done
	$(call cluster_stamp,$(CLUSTER_FINAL_INPUTS),design tile views corners routing final gds,$(CLUSTER_DONT_USE))

# Synthesis maps to RVT and LVT alone. SLVT serves the clock trunk and repair.
$(CLUSTER_BUILD)/synth.done: $(CLUSTER_BUILD)/stamps/synth
	$(CLUSTER_ORFS) clean_synth
	$(CLUSTER_ORFS) DONT_USE_CELLS="$(CLUSTER_DONT_USE) *_ASAP7_75t_SL" synth
	awk '/design hierarchy/ {found = 1} found && $$NF == "gsa_cluster" {print "gsa_cluster:", $$1, "cells with the 48 macros"; exit}' \
	  $(CLUSTER_BUILD)/reports/asap7/gsa_cluster/base/synth_stat.txt
	touch $@

# Each stage after synthesis runs the flow's own steps from the database of the stage
# before: the flow's date rules would synthesize again whenever the tile's views are
# rewritten, while the stamps above look at content.
$(CLUSTER_BUILD)/floorplan.done: $(CLUSTER_BUILD)/stamps/floorplan
	$(CLUSTER_ORFS) do-floorplan
	touch $@

# IR sources at the bump positions, on the floorplan's grid; the file is committed.
$(CLUSTER_BUILD)/bumps.done: $(CLUSTER_BUILD)/stamps/bumps
	CLUSTER_RESULTS=$(CLUSTER_RESULTS) BUMPS_FILE=signoff/gsa_cluster.bumps.toml \
	  $(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/bumps.log $(CLUSTER_FLOW)/bumps.tcl
	touch $@

$(CLUSTER_BUILD)/place.done: $(CLUSTER_BUILD)/stamps/place
	$(CLUSTER_ORFS) do-place
	$(CLUSTER_REPORT)
	touch $@

# Clock tree and repair, global route, detailed route and the final database with its GDS.
$(CLUSTER_BUILD)/cts.done: $(CLUSTER_BUILD)/stamps/cts
	$(CLUSTER_ORFS) do-cts
	touch $@

$(CLUSTER_BUILD)/grt.done: $(CLUSTER_BUILD)/stamps/grt
	$(CLUSTER_ORFS) do-grt
	touch $@

$(CLUSTER_BUILD)/route.done: $(CLUSTER_BUILD)/stamps/route
	$(CLUSTER_ORFS) NUM_CORES=$(CLUSTER_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Repair on the routed database; the router's own result stays as 5_3_fillcell.odb, and the
# second round below takes this round's result. The clock cells of late registers take
# faster flavours first, and the threshold swap repairs what it can with every wire kept. CLUSTER_ECO=route then edits the
# clock (eco_tree.tcl), repairs setup, hold and slew with new cells and routes the changed
# nets again, on CLUSTER_ECO_THREADS.
CLUSTER_ECO ?= route
CLUSTER_ECO_THREADS ?= $(CLUSTER_ROUTE_THREADS)
# Every round that routes also routes again each kept net whose wiring meets one of its
# pins' M2 shapes in a strip that holds a global-route grid line (ECO_REROUTE_GRID_CONTACTS,
# the cause of DRT-1231 that drt-access-1 found): on the RTL of a48d041 the second round
# stopped without it on a scan input of the sequencer (cluster-rebuild-3).
CLUSTER_GRID_CONTACTS := ECO_REROUTE_GRID_CONTACTS=1
$(CLUSTER_BUILD)/eco.done: $(CLUSTER_BUILD)/stamps/eco
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(abspath $(CLUSTER_FLOW)/eco_names.tcl) RUN_LOG_NAME_STEM=5_4_eco_names
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(abspath flow/lib/eco_parasitics.tcl) RUN_LOG_NAME_STEM=5_4_eco_parasitics \
	  ECO_INPUT=5_4_eco_names.odb
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(abspath $(CLUSTER_FLOW)/eco_clock.tcl) RUN_LOG_NAME_STEM=5_4_eco_clock \
	  ECO_INPUT=5_4_eco_names.odb
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(abspath flow/lib/eco_swap.tcl) RUN_LOG_NAME_STEM=5_4_eco_swap \
	  ECO_INPUT=5_4_eco_clock.odb
ifeq ($(CLUSTER_ECO),route)
	$(CLUSTER_ORFS) NUM_CORES=$(CLUSTER_ECO_THREADS) run RUN_SCRIPT=$(abspath flow/lib/eco_route.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco_route ECO_INPUT=5_4_eco_swap.odb $(CLUSTER_GRID_CONTACTS) ECO_EDIT_TCL=$(abspath $(CLUSTER_FLOW)/eco_tree.tcl)
endif
	touch $@

# Second ECO round, on the first round's result with parasitics extracted from it, in a
# flow variant of its own (results/asap7/gsa_cluster/eco2), so that the first round's files
# stay as they were. Its clock edit (eco_leaves.tcl) splits by place the leaves still over
# CLOCK_SINK_SLEW, and its repairs then time every unchanged net on its routed wires: the
# first round's hold repair timed its split leaves by placement estimates and left hold at
# FF 4.9 ps short at sign-off (cluster-signoff-2).
CLUSTER_ECO2 := $(CLUSTER_BUILD)/results/asap7/gsa_cluster/eco2
$(CLUSTER_BUILD)/eco2.done: $(CLUSTER_BUILD)/stamps/eco2
	mkdir -p $(CLUSTER_ECO2)
	cp $(CLUSTER_RESULTS)/5_4_eco_$(CLUSTER_ECO).odb $(CLUSTER_ECO2)/5_4_eco_first.odb
	cp $(CLUSTER_RESULTS)/5_route.sdc $(CLUSTER_ECO2)/5_route.sdc
	$(CLUSTER_ORFS) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(abspath flow/lib/eco_parasitics.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco_parasitics ECO_INPUT=5_4_eco_first.odb
	$(CLUSTER_ORFS) FLOW_VARIANT=eco2 NUM_CORES=$(CLUSTER_ECO_THREADS) run RUN_SCRIPT=$(abspath flow/lib/eco_route.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco_route ECO_INPUT=5_4_eco_first.odb $(CLUSTER_GRID_CONTACTS) ECO_EDIT_TCL=$(abspath $(CLUSTER_FLOW)/eco_leaves.tcl)
	touch $@

# Third ECO round, on the second round's result with parasitics extracted from it, in flow
# variant eco3. Its clock edit (eco_early.tcl) makes later the branches whose top registers
# arrive so early that flat skew at SS was 108.2 ps (cluster-checks-3), and its repairs
# then restore setup and hold around them.
CLUSTER_ECO3 := $(CLUSTER_BUILD)/results/asap7/gsa_cluster/eco3
$(CLUSTER_BUILD)/eco3.done: $(CLUSTER_BUILD)/stamps/eco3
	mkdir -p $(CLUSTER_ECO3)
	cp $(CLUSTER_ECO2)/5_4_eco_route.odb $(CLUSTER_ECO3)/5_4_eco_second.odb
	cp $(CLUSTER_RESULTS)/5_route.sdc $(CLUSTER_ECO3)/5_route.sdc
	$(CLUSTER_ORFS) FLOW_VARIANT=eco3 run RUN_SCRIPT=$(abspath $(CLUSTER_FLOW)/eco_cell_names.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco_names ECO_INPUT=5_4_eco_second.odb ECO_OUTPUT=5_4_eco_named.odb
	$(CLUSTER_ORFS) FLOW_VARIANT=eco3 run RUN_SCRIPT=$(abspath flow/lib/eco_parasitics.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco_parasitics ECO_INPUT=5_4_eco_named.odb
	$(CLUSTER_ORFS) FLOW_VARIANT=eco3 NUM_CORES=$(CLUSTER_ECO_THREADS) run RUN_SCRIPT=$(abspath flow/lib/eco_route.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco_route ECO_INPUT=5_4_eco_named.odb $(CLUSTER_GRID_CONTACTS) ECO_EDIT_TCL=$(abspath $(CLUSTER_FLOW)/eco_early.tcl)
	touch $@

# Clock sink slew on the third round's result, in variant slew: each register clock pin
# still over CLOCK_SINK_SLEW at SS on the extracted wires moves to a copy of its leaf's
# driver (eco_sink_slew.tcl), and the changed nets alone are routed again, without repairs.
CLUSTER_SLEW := $(CLUSTER_BUILD)/results/asap7/gsa_cluster/slew
$(CLUSTER_BUILD)/slew.done: $(CLUSTER_BUILD)/stamps/slew
	mkdir -p $(CLUSTER_SLEW)
	cp $(CLUSTER_ECO3)/5_4_eco_route.odb $(CLUSTER_SLEW)/5_4_eco_third.odb
	cp $(CLUSTER_RESULTS)/5_route.sdc $(CLUSTER_SLEW)/5_route.sdc
	$(CLUSTER_ORFS) FLOW_VARIANT=slew run RUN_SCRIPT=$(abspath flow/lib/eco_parasitics.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco_parasitics ECO_INPUT=5_4_eco_third.odb
	$(CLUSTER_ORFS) FLOW_VARIANT=slew NUM_CORES=$(CLUSTER_ECO_THREADS) run RUN_SCRIPT=$(abspath $(CLUSTER_FLOW)/eco_sink_slew.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco_slew ECO_INPUT=5_4_eco_third.odb $(CLUSTER_GRID_CONTACTS)
	touch $@

# Fourth ECO round, in variant eco4: threshold swaps alone (eco_swap.tcl) on the third
# round's result, after the sink slew stage, with parasitics extracted from it, so that every wire stays as routed.
# The third round's hold repair timed setup on estimates and left one endpoint 7.2 ps short
# at sign-off (cluster-signoff-6); the swaps time the cluster's constraints with the margins
# of config.mk's swap section (eco_margin.sdc). A path whose data cells are all of the slowest
# flavour and that still misses hold then gets a faster clock cell on its capture side
# (eco_capture_swap.tcl). The result takes the place of 5_route.odb.
CLUSTER_ECO4 := $(CLUSTER_BUILD)/results/asap7/gsa_cluster/eco4
$(CLUSTER_BUILD)/eco4.done: $(CLUSTER_BUILD)/stamps/eco4
	mkdir -p $(CLUSTER_ECO4)
	cp $(CLUSTER_SLEW)/5_4_eco_slew.odb $(CLUSTER_ECO4)/5_4_eco_third.odb
	cp $(CLUSTER_RESULTS)/5_route.sdc $(CLUSTER_ECO4)/5_route.sdc
	$(CLUSTER_ORFS) FLOW_VARIANT=eco4 run RUN_SCRIPT=$(abspath flow/lib/eco_parasitics.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco_parasitics ECO_INPUT=5_4_eco_third.odb
	$(CLUSTER_ORFS) FLOW_VARIANT=eco4 run RUN_SCRIPT=$(abspath flow/lib/eco_swap.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco_swap ECO_INPUT=5_4_eco_third.odb CLUSTER_SDC=$(abspath $(CLUSTER_FLOW)/eco_margin.sdc)
	$(CLUSTER_ORFS) FLOW_VARIANT=eco4 run RUN_SCRIPT=$(abspath $(CLUSTER_FLOW)/eco_capture_swap.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco_capture ECO_INPUT=5_4_eco_swap.odb CLUSTER_SDC=$(abspath $(CLUSTER_FLOW)/eco_margin.sdc)
	cp $(CLUSTER_ECO4)/5_4_eco_capture.odb $(CLUSTER_RESULTS)/5_route.odb
	touch $@

$(CLUSTER_BUILD)/final.done: $(CLUSTER_BUILD)/stamps/final
	$(CLUSTER_ORFS) do-finish do-gds
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(abspath $(CLUSTER_FLOW)/picture.tcl) RUN_LOG_NAME_STEM=6_picture \
	  IMAGE_FILE=$(abspath $(CLUSTER_BUILD)/gsa_cluster_routed.png)
	touch $@

synth-cluster: $(CLUSTER_BUILD)/synth.done
floorplan-cluster: $(CLUSTER_BUILD)/floorplan.done
bumps-cluster: $(CLUSTER_BUILD)/bumps.done
place-cluster: $(CLUSTER_BUILD)/place.done
cts-cluster: $(CLUSTER_BUILD)/cts.done
grt-cluster: $(CLUSTER_BUILD)/grt.done
route-cluster: $(CLUSTER_BUILD)/route.done
eco-cluster: $(CLUSTER_BUILD)/eco.done
eco2-cluster: $(CLUSTER_BUILD)/eco2.done
eco3-cluster: $(CLUSTER_BUILD)/eco3.done
slew-cluster: $(CLUSTER_BUILD)/slew.done
eco4-cluster: $(CLUSTER_BUILD)/eco4.done
final-cluster: $(CLUSTER_BUILD)/final.done

# placed timing at SS and a picture of the placed top
CLUSTER_REPORT = $(CLUSTER_ORFS) run RUN_SCRIPT=$(abspath $(CLUSTER_FLOW)/report.tcl) \
  RUN_LOG_NAME_STEM=3_report REPORT_FILE=$(abspath $(CLUSTER_BUILD)/place_timing.rpt) \
  IMAGE_FILE=$(abspath $(CLUSTER_BUILD)/gsa_cluster_placed.png)

report-cluster:
	$(CLUSTER_REPORT)

check-floorplan-cluster:
	CLUSTER_ODB=$(CLUSTER_RESULTS)/3_place.odb $(CLUSTER_OPENROAD) $(CLUSTER_FLOW)/check_floorplan.tcl

# slack at SS and FF and clock arrivals of one stage's database, e.g. STAGE=4_cts
stage-report-cluster:
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(abspath $(CLUSTER_FLOW)/stage_report.tcl) RUN_LOG_NAME_STEM=$(STAGE)_stage_report \
	  STAGE=$(STAGE) REPORT_FILE=$(abspath $(CLUSTER_BUILD)/$(STAGE)_timing.rpt)
