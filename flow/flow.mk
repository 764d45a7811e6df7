# Flow rules from synthesis to GDS, included by the project's Makefile

BUILD ?= build
# Thread count of each level's stages. The placer and routers give the same
# result for the same count only, and every stage records its command line,
# so a level rebuilt at another count is another layout. The signed-off tile
# was built on 4 threads and the top on 8.
FLOW_THREADS_swm_tile ?= 4
FLOW_THREADS_swm_top ?= 8
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

# Every target runs on each call, and stage.sh rebuilds it only when the sha256
# of its inputs or its command line differs from its last build. File dates
# decide nothing, since a checkout or a copied build tree has no reliable ones.
STAGE = flow/scripts/stage.sh
openroad_run = openroad -no_init -exit -threads $(FLOW_THREADS_$(1))
KIT_VIEWS = $(addprefix $(PLATFORM_DIR)/,lef/sg13g2_tech.lef lef/sg13g2_stdcell.lef setRC.tcl \
  lib/sg13g2_stdcell_slow_1p08V_125C.lib lib/sg13g2_stdcell_fast_1p32V_m40C.lib)

.PHONY: FORCE
FORCE:

# Sources and constraints of each level
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)
ifndef RTL_swm_tile
RTL_swm_tile := $(call rtl_files,swm_tile)
endif
ifndef RTL_swm_top
RTL_swm_top := $(call rtl_files,swm_top)
endif
SDC_swm_tile ?= constraints/swm_tile_func.sdc
SDC_swm_top ?= constraints/swm_top_func.sdc

LIBS_swm_tile = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIBS_swm_top = $(LIBS_swm_tile) $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# Macro views of the top: the SRAM and the routed tile
TILE_VIEWS = $(BUILD)/swm_tile/views
MACRO_LEFS_swm_top = $(SRAM_DIR)/lef/$(SRAM).lef $(TILE_VIEWS)/swm_tile.lef
MACRO_SLOW_LIBS_swm_top = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(TILE_VIEWS)/swm_tile_slow.lib
MACRO_FAST_LIBS_swm_top = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(TILE_VIEWS)/swm_tile_fast.lib
# The tile's layout in the top's GDS is the signed-off tile's own GDS
MACRO_GDS_swm_top = $(SRAM_DIR)/gds/$(SRAM).gds $(BUILD)/swm_tile/final.gds

# Synthesis
define synthesis
.PHONY: $(1)-synth
$(1)-synth: $(BUILD)/$(1)/synth.v

$(BUILD)/$(1)/synth.v: FORCE
	@test -n "$$(RTL_$(1))" || { echo "designs/$(1).json names no RTL files"; exit 1; }
	@$(STAGE) $$@ $(BUILD)/$(1)/logs/synth.log \
	  $$(RTL_$(1)) flow/synth/$(1).mk flow/scripts/synth.sh flow/scripts/synth_cells.tcl -- \
	  env THREADS=$(FLOW_THREADS_$(1)) flow/scripts/synth.sh $(1) $(BUILD)/$(1) $$(SDC_$(1)) $(LIBS_$(1)) -- $$(RTL_$(1))
endef

$(eval $(call synthesis,swm_tile))
$(eval $(call synthesis,swm_top))

# Floorplan to detailed placement of a level whose own scripts are in flow/NAME
define placement
MACRO_VIEWS_$(1) = $$(MACRO_LEFS_$(1)) $$(MACRO_SLOW_LIBS_$(1)) $$(MACRO_FAST_LIBS_$(1))
STAGE_ENV_$(1) = DESIGN_NAME=$(1) LEVEL_DIR=flow/$(1) OUT_DIR=$(BUILD)/$(1) SDC_FILE=$$(SDC_$(1)) \
  THREADS=$(FLOW_THREADS_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
  $$(if $$(MACRO_LEFS_$(1)),MACRO_LEFS="$$(MACRO_LEFS_$(1))" MACRO_SLOW_LIBS="$$(MACRO_SLOW_LIBS_$(1))" \
  MACRO_FAST_LIBS="$$(MACRO_FAST_LIBS_$(1))")
STAGE_TCL_$(1) = $$(SDC_$(1)) flow/scripts/common.tcl flow/scripts/libraries.tcl flow/$(1)/settings.tcl \
  $(KIT_VIEWS) $$(MACRO_VIEWS_$(1))

.PHONY: $(1)-floorplan $(1)-pdn $(1)-place $(1)-detail_place $(1)-placed
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/pdn.odb
$(1)-place: $(BUILD)/$(1)/place.odb
$(1)-detail_place: $(BUILD)/$(1)/detail_place.odb
$(1)-placed: $(BUILD)/$(1)/detail_place.rpt $(BUILD)/$(1)/placed.png

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/synth.v $$(MACRO_VIEWS_$(1)) FORCE
	@$(STAGE) $$@ $(BUILD)/$(1)/logs/floorplan.log $$< $$(STAGE_TCL_$(1)) \
	  flow/scripts/floorplan.tcl flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl $(wildcard flow/$(1)/macros.tcl) -- \
	  env $$(STAGE_ENV_$(1)) $(call openroad_run,$(1)) flow/scripts/floorplan.tcl

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/floorplan.odb FORCE
	@$(STAGE) $$@ $(BUILD)/$(1)/logs/pdn.log $$< $$(STAGE_TCL_$(1)) \
	  flow/scripts/pdn.tcl flow/$(1)/pdn.tcl -- \
	  env $$(STAGE_ENV_$(1)) $(call openroad_run,$(1)) flow/scripts/pdn.tcl

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/pdn.odb FORCE
	@$(STAGE) $$@ $(BUILD)/$(1)/logs/place.log $$< $$(STAGE_TCL_$(1)) \
	  flow/scripts/place.tcl flow/scripts/scan_chains.tcl \
	  $(wildcard flow/$(1)/guides.tcl flow/$(1)/buffer_trees.tcl) -- \
	  env $$(STAGE_ENV_$(1)) $(call openroad_run,$(1)) flow/scripts/place.tcl

$(BUILD)/$(1)/detail_place.odb: $(BUILD)/$(1)/place.odb FORCE
	@$(STAGE) $$@ $(BUILD)/$(1)/logs/detail_place.log $$< $$(STAGE_TCL_$(1)) \
	  flow/scripts/detail_place.tcl flow/scripts/spare_cells.tcl -- \
	  env $$(STAGE_ENV_$(1)) $(call openroad_run,$(1)) flow/scripts/detail_place.tcl

$(BUILD)/$(1)/detail_place.rpt: $(BUILD)/$(1)/detail_place.odb FORCE
	@$(STAGE) $$@ $$@ $$< $$(STAGE_TCL_$(1)) flow/scripts/report_place.tcl $(wildcard flow/$(1)/report.tcl) -- \
	  env $$(STAGE_ENV_$(1)) $(call openroad_run,$(1)) flow/scripts/report_place.tcl
	@grep -E "^(die|cells|setup|hold) " $$@

$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/detail_place.odb FORCE
	@$(STAGE) $$@ $(BUILD)/$(1)/logs/picture.log $$< flow/scripts/image.tcl -- \
	  env QT_QPA_PLATFORM=offscreen OUT_DIR=$(BUILD)/$(1) openroad -no_init -exit -gui flow/scripts/image.tcl
endef

$(eval $(call placement,swm_tile))
$(eval $(call placement,swm_top))

# Tile views for the top, one session each: the abstract, then one timing
# model a corner from the routed tile's extracted parasitics. The routed tile
# is an input but not a prerequisite, so that the top never reroutes a signed-off
# tile as a side effect: make swm_tile-routed brings it up to date. The views
# are written at a fixed thread count of their own.
.PHONY: swm_tile-views
swm_tile-views: $(addprefix $(TILE_VIEWS)/,swm_tile.lef swm_tile_slow.lib swm_tile_typ.lib swm_tile_fast.lib)

define tile_view
$(2): FORCE
	@test -f $(BUILD)/swm_tile/final.odb || { echo "no routed tile at $(BUILD)/swm_tile/final.odb: run make swm_tile-routed"; exit 1; }
	@$(STAGE) $$@ $(BUILD)/swm_tile/logs/views_$(1).log $(BUILD)/swm_tile/final.odb $(SDC_swm_tile) \
	  flow/scripts/tile_views.tcl $(if $(filter lef,$(1)),flow/scripts/tile_lef_antennas.tcl,flow/scripts/tile_input_checks.tcl) \
	  $(KIT_VIEWS) $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  $(PLATFORM_DIR)/rcx_patterns.rules -- \
	  env VIEW=$(1) OUT_DIR=$(BUILD)/swm_tile SDC_FILE=$(SDC_swm_tile) THREADS=8 \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit -threads 8 flow/scripts/tile_views.tcl
endef

$(eval $(call tile_view,lef,$(TILE_VIEWS)/swm_tile.lef))

# The abstract's antenna step must stop on an input that has lost its diode
LEF_DAMAGED = $(BUILD)/swm_tile_lef_damaged
.PHONY: lef-antennas-bad
lef-antennas-bad:
	@test -f $(BUILD)/swm_tile/final.odb || { echo "NOT RUN lef-antennas-bad: no routed tile at $(BUILD)/swm_tile/final.odb"; exit 1; }
	@mkdir -p $(LEF_DAMAGED)
	@env SOURCE_DIR=$(BUILD)/swm_tile OUT_DIR=$(LEF_DAMAGED) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -exit -threads 2 flow/scripts/tile_lef_antennas_bad.tcl > $(LEF_DAMAGED)/damage.log 2>&1; \
	result=$$?; \
	grep -E '^Damaged|down_lane\[0\]' $(LEF_DAMAGED)/damage.log; \
	if [ $$result -ne 0 ] && grep -q '^Damaged' $(LEF_DAMAGED)/damage.log && \
	  grep -qF 'pin down_lane[0]: no diode on its net' $(LEF_DAMAGED)/damage.log; then \
	  echo "PASS lef-antennas-bad: the antenna step stops on down_lane[0] without its diode"; \
	else \
	  tail -n 20 $(LEF_DAMAGED)/damage.log; \
	  echo "FAIL lef-antennas-bad: exit status $$result, expected a stop on down_lane[0]"; \
	  exit 1; \
	fi
$(foreach corner,slow typ fast,$(eval $(call tile_view,$(corner),$(TILE_VIEWS)/swm_tile_$(corner).lib)))

# Clock tree to GDS of a level that has been placed
define routing
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-routed
$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-grt: $(BUILD)/$(1)/grt.odb
$(1)-route: $(BUILD)/$(1)/route.odb
$(1)-eco: $(BUILD)/$(1)/eco.odb
$(1)-final: $(BUILD)/$(1)/final.odb
$(1)-routed: $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.png

# A level with a clock structure of its own brings its own clock tree stage
CTS_SCRIPT_$(1) = $(firstword $(wildcard flow/$(1)/cts.tcl) flow/scripts/cts.tcl)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/detail_place.odb FORCE
	@$(STAGE) $$@ $(BUILD)/$(1)/logs/cts.log $$< $$(STAGE_TCL_$(1)) $$(CTS_SCRIPT_$(1)) \
	  $(wildcard flow/$(1)/cts_post.tcl flow/$(1)/clock_tree.tcl) -- \
	  env $$(STAGE_ENV_$(1)) $(call openroad_run,$(1)) $$(CTS_SCRIPT_$(1))

$(BUILD)/$(1)/grt.odb: $(BUILD)/$(1)/cts.odb FORCE
	@$(STAGE) $$@ $(BUILD)/$(1)/logs/grt.log $$< $$(STAGE_TCL_$(1)) flow/scripts/grt.tcl \
	  $(wildcard flow/$(1)/grt_settings.tcl) -- \
	  env $$(STAGE_ENV_$(1)) $(call openroad_run,$(1)) flow/scripts/grt.tcl

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/grt.odb FORCE
	@$(STAGE) $$@ $(BUILD)/$(1)/logs/route.log $$< $$(STAGE_TCL_$(1)) flow/scripts/route.tcl \
	  $(wildcard flow/$(1)/route_settings.tcl) -- \
	  env $$(STAGE_ENV_$(1)) $(call openroad_run,$(1)) flow/scripts/route.tcl

# ECO on the routed database of a level with ECO settings. Any other level
# passes its route on unchanged, so that the signed-off tile stays as it is.
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/route.odb FORCE
ifneq ($(wildcard flow/$(1)/eco_settings.tcl),)
	@$(STAGE) $$@ $(BUILD)/$(1)/logs/eco.log $$< $$(STAGE_TCL_$(1)) flow/scripts/eco.tcl flow/scripts/eco_parasitics.tcl flow/$(1)/eco_settings.tcl \
	  $(wildcard flow/$(1)/grt_settings.tcl flow/$(1)/route_settings.tcl flow/$(1)/eco_clock.tcl flow/$(1)/eco_antenna.tcl flow/$(1)/clock_tree.tcl) \
	  $(PLATFORM_DIR)/rcx_patterns.rules -- \
	  env $$(STAGE_ENV_$(1)) $(call openroad_run,$(1)) flow/scripts/eco.tcl
else
	@$(STAGE) $$@ $(BUILD)/$(1)/logs/eco.log $$< -- cp $$< $$@
endif

# The database, DEF and netlist of the final stage are written together. A
# level with last changes of its own brings its own final stage, which routes
# them with its global and detailed route settings.
FINAL_SCRIPT_$(1) = $(firstword $(wildcard flow/$(1)/final.tcl) flow/scripts/final.tcl)
FINAL_INPUTS_$(1) = $(if $(wildcard flow/$(1)/final.tcl),flow/scripts/final.tcl $(wildcard flow/$(1)/grt_settings.tcl flow/$(1)/route_settings.tcl))

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/eco.odb FORCE
	@$(STAGE) $$@ $(BUILD)/$(1)/logs/final.log $$< $$(STAGE_TCL_$(1)) $$(FINAL_SCRIPT_$(1)) $$(FINAL_INPUTS_$(1)) \
	  flow/scripts/open_nets.tcl flow/scripts/annotation_check.tcl $(PLATFORM_DIR)/rcx_patterns.rules -- \
	  env $$(STAGE_ENV_$(1)) $(call openroad_run,$(1)) $$(FINAL_SCRIPT_$(1))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb FORCE
	@$(STAGE) $$@ $(BUILD)/$(1)/logs/gds.log $$< $(BUILD)/$(1)/final.def flow/scripts/stream.py \
	  $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	  $$(MACRO_LEFS_$(1)) $$(MACRO_GDS_$(1)) -- \
	  klayout -zz -rd design=$(1) -rd def_file=$(BUILD)/$(1)/final.def -rd gds=$$@ \
	  -rd platform_dir=$(PLATFORM_DIR) $$(if $$(MACRO_GDS_$(1)),-rd macro_lefs="$$(MACRO_LEFS_$(1))" -rd macro_gds="$$(MACRO_GDS_$(1))") \
	  -r flow/scripts/stream.py

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.odb FORCE
	@$(STAGE) $$@ $(BUILD)/$(1)/logs/final_picture.log $$< flow/scripts/image.tcl -- \
	  env QT_QPA_PLATFORM=offscreen OUT_DIR=$(BUILD)/$(1) STAGE=final \
	  openroad -no_init -exit -gui flow/scripts/image.tcl
endef

$(eval $(call routing,swm_tile))
$(eval $(call routing,swm_top))

# IR drop sources of the top for its sign-off configuration, from its grid
.PHONY: ir-sources
ir-sources: $(BUILD)/swm_top/pdn.odb
	env DB=$< OUT=signoff/swm_top.sources.toml openroad -no_init -exit flow/scripts/ir_sources.tcl
