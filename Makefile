# eryngium-swm: model, bench, flow and sign-off
SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
LEVELS := swm_tile swm_top

.PHONY: all test model-test cases-check bench early ci pictures signoff handoff

all: swm_tile-routed swm_tile-views swm_top-routed

include flow/flow.mk
include flow/check.mk
include tests/scan/scan.mk
include tests/xprop/xprop.mk
include tests/timing.mk

# Reference model and its cases
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	diff -r tests/cases $(BUILD)/cases

# Sign-off groups that need only the sources
bench:
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only lock,design,bench || exit 1; done

# Constraints before routing
early: swm_tile-place swm_top-synth
	signoff run signoff/swm_tile.toml --early $(BUILD)/swm_tile/place.odb
	signoff run signoff/swm_top.toml --early $(BUILD)/swm_top/synth.v

# The checks that CI runs on every landing
ci:
	flow/scripts/ci.sh

# Every level to GDS, its sign-off run and the project's own checks; takes hours
signoff:
	flow/scripts/signoff_all.sh

# Pictures committed in runs/img, made by flow/scripts/small_image.tcl
PICTURE = env QT_QPA_PLATFORM=offscreen openroad -no_init -exit -gui flow/scripts/small_image.tcl

pictures:
	env DB=$(BUILD)/swm_tile/final.odb WIDTH=420 OUT=runs/img/tile_final.png $(PICTURE)
	env DB=$(BUILD)/swm_tile/final.odb AREA="150 845 260 892.08" WIDTH=700 OUT=runs/img/tile_link_edge.png $(PICTURE)
	env DB=$(BUILD)/swm_top/detail_place.odb WIDTH=600 OUT=runs/img/top_placed.png $(PICTURE)
	env DB=$(BUILD)/swm_top/final.odb WIDTH=600 OUT=runs/img/top_final.png $(PICTURE)

# Hand-off views of the tile (GDS, LEF, Liberty by corner, netlists, nominal
# SPEF, SDC by mode) and of the top (GDS, LEF, netlists, nominal SPEF, SDC)
HANDOFF = $(BUILD)/handoff/swm_tile
HANDOFF_TOP = $(BUILD)/handoff/swm_top

handoff: swm_tile-routed swm_tile-views swm_top-routed
	mkdir -p $(HANDOFF_TOP)
	cp $(BUILD)/swm_top/final.gds $(BUILD)/swm_top/final.v $(BUILD)/swm_top/synth.v $(HANDOFF_TOP)/
	cp constraints/swm_top_func.sdc constraints/swm_top_shift.sdc $(HANDOFF_TOP)/
	env $(STAGE_ENV_swm_top) SPEF_FILE=$(HANDOFF_TOP)/swm_top.spef LEF_FILE=$(HANDOFF_TOP)/swm_top.lef \
	  $(call openroad_run,swm_top) flow/scripts/spef.tcl > $(BUILD)/swm_top/logs/spef.log
	mkdir -p $(HANDOFF)
	cp $(BUILD)/swm_tile/final.gds $(BUILD)/swm_tile/final.v $(BUILD)/swm_tile/synth.v $(HANDOFF)/
	cp $(BUILD)/swm_tile/views/swm_tile.lef $(BUILD)/swm_tile/views/swm_tile_*.lib $(HANDOFF)/
	cp constraints/swm_tile_func.sdc constraints/swm_tile_shift.sdc $(HANDOFF)/
	env $(STAGE_ENV_swm_tile) SPEF_FILE=$(HANDOFF)/swm_tile.spef $(call openroad_run,swm_tile) flow/scripts/spef.tcl > $(BUILD)/swm_tile/logs/spef.log
