FLOW_HOME ?= /opt/orfs/flow
THREADS := 4
SHELL := /bin/bash

# yosys-abc can hang under a long TMPDIR when TERM is unset, as in CI
export TMPDIR := /tmp

# The platform file sets DONT_USE_CELLS, so only the command line can extend it. Flops without
# a scan twin stay out. Synthesis maps logic to LVT alone, and repair brings in SLVT where a path
# needs it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

TILE := build/gsa_tile
TILE_RESULTS := $(TILE)/results/asap7/gsa_tile/base
TILE_CONFIG := flow/gsa_tile/config.mk
# The flow's synthesis rule has two targets, which make -j runs twice side by side, and
# both runs write mem.json. The flow's steps therefore run one at a time.
TILE_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) WORK_HOME=$(abspath $(TILE)) NUM_CORES=$(THREADS)

TILE_RTL = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
TILE_SYNTH_INPUTS = $(TILE_RTL)
TILE_FLOORPLAN_INPUTS = $(TILE_RESULTS)/1_2_yosys.v constraints/gsa_tile.sdc \
	flow/gsa_tile/setup.tcl flow/gsa_tile/floorplan.tcl flow/gsa_tile/pdn.tcl \
	flow/gsa_tile/scan_replace.tcl flow/lib/pins.tcl flow/lib/scan.tcl
TILE_PLACE_INPUTS = $(TILE_RESULTS)/2_floorplan.odb constraints/gsa_tile.sdc flow/gsa_tile/scan_stitch.tcl \
	flow/lib/scan.tcl
TILE_CTS_INPUTS = $(TILE_RESULTS)/3_place.odb constraints/gsa_tile.sdc flow/gsa_tile/clock.tcl \
	flow/gsa_tile/clock_repair.tcl
TILE_HOLD_INPUTS = $(TILE_RESULTS)/4_1_cts.odb constraints/gsa_tile.sdc flow/gsa_tile/clock.tcl flow/gsa_tile/hold.tcl
TILE_ROUTE_INPUTS = $(TILE_RESULTS)/4_cts.odb constraints/gsa_tile.sdc flow/gsa_tile/global_route.tcl
TILE_ECO_INPUTS = $(TILE_RESULTS)/5_3_fillcell.odb flow/lib/eco_parasitics.tcl flow/lib/eco_$(TILE_ECO).tcl flow/lib/grid_contacts.tcl \
	flow/gsa_tile/global_route.tcl constraints/gsa_tile.sdc
TILE_FINAL_INPUTS = $(TILE_RESULTS)/5_route.odb constraints/gsa_tile.sdc
TILE_VIEWS_INPUTS = $(TILE_RESULTS)/6_final.odb constraints/gsa_tile.sdc flow/gsa_tile/views.tcl

.PHONY: help synth-tile floorplan-tile place-tile cts-tile hold-tile route-tile eco-tile final-tile views-tile \
	timing-tile report-tile check-tile picture-tile early-tile clean-tile FORCE

help:
	@echo "make synth-tile       synthesis of gsa_tile ($(TILE_RESULTS)/1_synth.odb)"
	@echo "make floorplan-tile   die, pins, scan flops, taps and power grid (2_floorplan.odb)"
	@echo "make place-tile       placement with scan chains, timing report, layout picture (3_place.odb)"
	@echo "make cts-tile         clock tree, then setup repair against the tree's arrivals (4_1_cts.odb)"
	@echo "make hold-tile        hold repair at both corners (4_cts.odb)"
	@echo "make route-tile       global and detailed routing (5_3_fillcell.odb)"
	@echo "make eco-tile         repair and routing (or TILE_ECO=swap: threshold swaps only) on the routed database (5_route.odb)"
	@echo "make final-tile       fill, final report, GDS and a picture (6_final.odb, 6_final.gds, routed.png)"
	@echo "make views-tile       LEF, Liberty and SPEF for each corner, netlist and SDC ($(TILE)/views)"
	@echo "make check-tile       floorplan and scan targets on the placed tile"
	@echo "make early-tile       signoff --early on the placed tile ($(TILE)/early)"
	@echo "make clean-tile       removes $(TILE)"
	@echo "make synth-cluster, floorplan-cluster, place-cluster and the rest of flow/gsa_cluster/rules.mk"
	@echo "A tile stage runs again when the content of its inputs changes. Tools run on $(THREADS) threads."

# Content stamps: a stamp's date moves only when the hash of its inputs changes. Those are
# files, the sections of the block's config.mk that the stage reads, and settings. Every
# stage that times the design lists the constraints, since each reads them again (hold and
# clock repair by read_sdc, the others through the SDC that the flow writes beside each
# stage's database, which a database that comes out the same does not carry).
define stamp
	@mkdir -p $(@D)
	@set -o pipefail; { sha256sum $(1) && awk -v want='$(2)' '/^# /{section = substr($$0, 3)} index(" " want " ", " " section " ")' $(TILE_CONFIG) && echo '$(3)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(TILE)/stamps/synth: FORCE
	$(call stamp,$(TILE_SYNTH_INPUTS),design synthesis corners,$(SYNTH_DONT_USE))

$(TILE)/stamps/floorplan: FORCE | $(TILE)/synth.done
	$(call stamp,$(TILE_FLOORPLAN_INPUTS),design corners floorplan routing,$(DONT_USE))

$(TILE)/stamps/place: FORCE | $(TILE)/floorplan.done
	$(call stamp,$(TILE_PLACE_INPUTS),design corners placement routing,$(DONT_USE))

$(TILE)/stamps/cts: FORCE | $(TILE)/place.done
	$(call stamp,$(TILE_CTS_INPUTS),design corners clock tree routing,$(DONT_USE))

$(TILE)/stamps/hold: FORCE | $(TILE)/cts.done
	$(call stamp,$(TILE_HOLD_INPUTS),design corners clock tree hold routing,$(DONT_USE))

$(TILE)/stamps/route: FORCE | $(TILE)/hold.done
	$(call stamp,$(TILE_ROUTE_INPUTS),design corners hold routing global route detailed route,$(DONT_USE))

$(TILE)/stamps/eco: FORCE | $(TILE)/route.done
	$(call stamp,$(TILE_ECO_INPUTS),design corners hold routing global route detailed route,$(DONT_USE) $(TILE_ECO))

# The ECO repairs the routed database with new and resized cells and routes their nets
# again (TILE_ECO=route). TILE_ECO=swap only swaps threshold flavours, which keeps every
# wire but can neither add delay cells nor split a net.
TILE_ECO ?= route
$(TILE)/stamps/final: FORCE | $(TILE)/eco.done
	$(call stamp,$(TILE_FINAL_INPUTS),design corners routing,$(DONT_USE))

$(TILE)/stamps/views: FORCE | $(TILE)/final.done
	$(call stamp,$(TILE_VIEWS_INPUTS),design corners,)

$(TILE)/synth.done: $(TILE)/stamps/synth
	test -n "$(wildcard rtl/tile/*.sv)"
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth
	$(TILE_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth-report
	touch $@

# The constraints reach the flow at the floorplan, so that a change in them needs no new synthesis.
$(TILE)/floorplan.done: $(TILE)/stamps/floorplan
	cp constraints/gsa_tile.sdc $(TILE_RESULTS)/1_synth.sdc
	$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-floorplan
	touch $@

$(TILE)/place.done: $(TILE)/stamps/place
	$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-place
	touch $@

$(TILE)/cts.done: $(TILE)/stamps/cts
	$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-4_1_cts
	touch $@

$(TILE)/hold.done: $(TILE)/stamps/hold
	$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(abspath flow/gsa_tile/hold.tcl) \
		RUN_LOG_NAME_STEM=4_2_hold
	touch $@

$(TILE)/route.done: $(TILE)/stamps/route
	$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-route
	touch $@

# The router's result stays as 5_3_fillcell.odb, and the repaired database takes the
# place of 5_route.odb, which the final stage reads.
$(TILE)/eco.done: $(TILE)/stamps/eco
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/lib/eco_parasitics.tcl) RUN_LOG_NAME_STEM=5_4_eco_parasitics
	$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(abspath flow/lib/eco_$(TILE_ECO).tcl) \
		RUN_LOG_NAME_STEM=5_4_eco_$(TILE_ECO)
	cp $(TILE_RESULTS)/5_4_eco_$(TILE_ECO).odb $(TILE_RESULTS)/5_route.odb
	touch $@

$(TILE)/final.done: $(TILE)/stamps/final
	$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-finish do-gds
	openroad -threads $(THREADS) -no_init -exit \
		<(echo "read_db $(TILE_RESULTS)/6_final.odb; write_def $(TILE)/routed.def")
	klayout -zz -r flow/lib/picture.py -rd design=$(TILE)/routed.def -rd lefs="$(TILE_LEFS)" \
		-rd png=$(TILE)/routed.png
	touch $@

# Each corner's views come from a session of its own.
$(TILE)/views.done: $(TILE)/stamps/views
	for corner in ss tt ff; do \
		VIEW_CORNER=$$corner VIEWS_DIR=$(abspath $(TILE)/views) $(TILE_ORFS) run \
			RUN_SCRIPT=$(abspath flow/gsa_tile/views.tcl) RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	touch $@

synth-tile: $(TILE)/synth.done

floorplan-tile: $(TILE)/floorplan.done

place-tile: $(TILE)/place.done timing-tile picture-tile

cts-tile: $(TILE)/cts.done

hold-tile: $(TILE)/hold.done

route-tile: $(TILE)/route.done

eco-tile: $(TILE)/eco.done

final-tile: $(TILE)/final.done

views-tile: $(TILE)/views.done

timing-tile: $(TILE)/place.done
	SIGNOFF_MODE=func $(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/lib/timing_report.tcl) \
		RUN_LOG_NAME_STEM=place_timing DATABASE=$(abspath $(TILE_RESULTS)/3_place.odb) \
		REPORT_SDC=$(abspath constraints/gsa_tile.sdc) REPORT=$(abspath $(TILE)/reports/place_timing.rpt)
	@sed -n '/^kind/,/^tns min/p' $(TILE)/reports/place_timing.rpt

# timing, clock tree and cells of a later stage, with both modes' paths as the flow sees them:
# STAGE=4_1_cts, 4_cts, 5_1_grt (placement estimates) or 5_route, 6_final (PARASITICS=extract)
STAGE ?= 4_cts
PARASITICS ?= placement
report-tile:
	REPORT_CLOCK_TREE=1 REPORT_PARASITICS=$(PARASITICS) $(TILE_ORFS) run \
		RUN_SCRIPT=$(abspath flow/lib/timing_report.tcl) RUN_LOG_NAME_STEM=$(STAGE)_timing \
		DATABASE=$(abspath $(TILE_RESULTS)/$(STAGE).odb) REPORT_SDC=$(abspath constraints/gsa_tile.sdc) \
		REPORT=$(abspath $(TILE)/reports/$(STAGE)_timing.rpt)
	@sed -n '/^kind/,/^hold fast/p' $(TILE)/reports/$(STAGE)_timing.rpt

TILE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

picture-tile: $(TILE)/place.done
	openroad -threads $(THREADS) -no_init -exit \
		<(echo "read_db $(TILE_RESULTS)/3_place.odb; write_def $(TILE)/placed.def")
	klayout -zz -r flow/lib/picture.py -rd design=$(TILE)/placed.def -rd lefs="$(TILE_LEFS)" \
		-rd png=$(TILE)/placed.png

check-tile: $(TILE)/place.done
	DATABASE=$(TILE_RESULTS)/3_place.odb openroad -threads $(THREADS) -no_init -exit flow/check_floorplan.tcl

early-tile: $(TILE)/place.done
	signoff run signoff/gsa_tile.toml --early $(TILE_RESULTS)/3_place.odb --out $(TILE)/early

clean-tile:
	rm -rf $(TILE)

# the cluster's own targets
include $(wildcard flow/gsa_cluster/rules.mk)
include flow/ci.mk
include flow/signoff.mk
