FLOW_HOME ?= /opt/orfs/flow
THREADS := 4
SHELL := /bin/bash

# The platform file sets DONT_USE_CELLS, so only the command line can extend it. Flops without
# a scan twin stay out, and synthesis maps no SLVT, which repair brings in where a path needs it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

TILE := build/gsa_tile
TILE_RESULTS := $(TILE)/results/asap7/gsa_tile/base
TILE_CONFIG := flow/gsa_tile/config.mk
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) WORK_HOME=$(abspath $(TILE)) NUM_CORES=$(THREADS)

TILE_RTL = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
TILE_SYNTH_INPUTS = $(TILE_RTL) $(TILE_CONFIG) constraints/gsa_tile.sdc
TILE_FLOORPLAN_INPUTS = $(TILE_RESULTS)/1_2_yosys.v $(TILE_CONFIG) constraints/gsa_tile.sdc \
	flow/gsa_tile/setup.tcl flow/gsa_tile/floorplan.tcl flow/gsa_tile/pdn.tcl \
	flow/gsa_tile/scan_replace.tcl flow/lib/pins.tcl flow/lib/scan.tcl
TILE_PLACE_INPUTS = $(TILE_RESULTS)/2_floorplan.odb flow/gsa_tile/scan_stitch.tcl

.PHONY: help synth-tile floorplan-tile place-tile timing-tile check-tile picture-tile early-tile clean-tile FORCE

help:
	@echo "make synth-tile       synthesis of gsa_tile ($(TILE_RESULTS)/1_synth.odb)"
	@echo "make floorplan-tile   die, pins, scan flops, taps and power grid (2_floorplan.odb)"
	@echo "make place-tile       placement with scan chains, timing report, layout picture (3_place.odb)"
	@echo "make check-tile       floorplan and scan targets on the placed tile"
	@echo "make early-tile       signoff --early on the placed tile ($(TILE)/early)"
	@echo "make clean-tile       removes $(TILE)"
	@echo "A stage runs again when the content of its inputs changes. Tools run on $(THREADS) threads."

# Content stamps: a stamp's date moves only when the hash of its inputs and settings changes.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(TILE)/stamps/synth: FORCE
	$(call stamp,$(TILE_SYNTH_INPUTS),$(SYNTH_DONT_USE))

$(TILE)/stamps/floorplan: FORCE | $(TILE)/synth.done
	$(call stamp,$(TILE_FLOORPLAN_INPUTS),$(DONT_USE))

$(TILE)/stamps/place: FORCE | $(TILE)/floorplan.done
	$(call stamp,$(TILE_PLACE_INPUTS),$(DONT_USE))

$(TILE)/synth.done: $(TILE)/stamps/synth
	test -n "$(wildcard rtl/tile/*.sv)"
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth
	$(TILE_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth-report
	touch $@

$(TILE)/floorplan.done: $(TILE)/stamps/floorplan
	$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-floorplan
	touch $@

$(TILE)/place.done: $(TILE)/stamps/place
	$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-place
	touch $@

synth-tile: $(TILE)/synth.done

floorplan-tile: $(TILE)/floorplan.done

place-tile: $(TILE)/place.done timing-tile picture-tile

timing-tile: $(TILE)/place.done
	DATABASE=$(TILE_RESULTS)/3_place.odb REPORT=$(TILE)/reports/place_timing.rpt \
	openroad -threads $(THREADS) -no_init -exit flow/lib/timing_report.tcl

picture-tile: $(TILE)/place.done
	$(PYTHON_EXE) flow/lib/picture.py $(TILE_RESULTS)/3_place.odb $(TILE)/placed.png

check-tile: $(TILE)/place.done
	openroad -threads $(THREADS) -no_init -exit flow/check_floorplan.tcl $(TILE_RESULTS)/3_place.odb

early-tile: $(TILE)/place.done
	signoff run signoff/gsa_tile.toml --early $(TILE_RESULTS)/3_place.odb --out $(TILE)/early

clean-tile:
	rm -rf $(TILE)
