# Symmetric egress saturation: the patched copy, its model tests and its bench

BUILD ?= build
PYTHON ?= python3
ECO_DIR = $(abspath $(BUILD))/eco
ECO_SRC = $(ECO_DIR)/src
ECO_RELEASED = $(ECO_DIR)/released
ECO_RELEASED_RTL ?= rtl
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/cases.patch eco/tb.patch
ECO_JOBS ?= 4
ECO_SIGNOFF = signoff run signoff/swm_tile_eco.toml -j $(ECO_JOBS)
ECO_GAIN_LOG = $(ECO_DIR)/bench_released/bench/run.test=gain,seed=10.log

.PHONY: eco-src eco-model-test eco-bench eco-function

# Frozen sources, the files that the tile's design JSON names, and the patches
eco-src:
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests $(ECO_SRC)/signoff
	@cp -r rtl tb model designs $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@cp --parents doc/specification.rst constraints/swm_tile_func.sdc constraints/swm_tile_shift.sdc \
	  constraints/swm_top_func.sdc constraints/swm_top_shift.sdc flow/synth/swm_tile.mk flow/synth/swm_top.mk $(ECO_SRC)/
	@cp --parents runs/signoff.csv $(ECO_SRC)/
	@cp signoff/swm_tile.limits.toml signoff/swm_top.limits.toml signoff/swm_top.sources.toml \
	  eco/swm_tile_eco.toml eco/swm_top_eco.toml $(ECO_SRC)/signoff/
	@for patch in $(abspath $(ECO_PATCHES)); do \
	  patch -p1 -F0 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) -i $$patch \
	    || { echo "FAIL eco-src: $$patch does not apply"; exit 1; }; \
	done

# The patched RTL moves to eco_rtl, so that rtl keeps the frozen sources that
# the lock holds, and the copy's design JSON names it there
	@mv $(ECO_SRC)/rtl $(ECO_SRC)/eco_rtl
	@cp -r rtl $(ECO_SRC)/rtl
	@sed -i 's#"rtl/#"eco_rtl/#' $(ECO_SRC)/designs/swm_tile.json $(ECO_SRC)/designs/swm_top.json
	@cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py --out tests/cases

# The released cases must come out unchanged, beside the new ones
	@changed=$$(diff -rq tests/cases $(ECO_SRC)/tests/cases | grep -v "^Only in $(ECO_SRC)/tests/cases: saturate_m[0-9]\."); \
	if [ -n "$$changed" ]; then echo "$$changed"; echo "FAIL eco-src: the patched generator changes released cases"; exit 1; fi

eco-model-test: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# The patched bench passes on the patched RTL and must fail on the released RTL
eco-bench: eco-src
	cd $(ECO_SRC) && $(ECO_SIGNOFF) --only design,bench --out $(ECO_DIR)/bench_patched
	@rm -rf $(ECO_RELEASED)
	@cp -r $(ECO_SRC) $(ECO_RELEASED)
	@rm -rf $(ECO_RELEASED)/eco_rtl
	@mkdir $(ECO_RELEASED)/eco_rtl
	@cp $(ECO_RELEASED_RTL)/*.sv $(ECO_RELEASED)/eco_rtl/
	@cd $(ECO_RELEASED) && $(ECO_SIGNOFF) --only design,bench --out $(ECO_DIR)/bench_released > $(ECO_DIR)/bench_released.log 2>&1; \
	result=$$?; \
	tail -n 1 $(ECO_DIR)/bench_released.log; \
	line=$$(grep -s -m 1 '^ERROR \[gain\]' "$(ECO_GAIN_LOG)"); \
	if [ $$result -ne 0 ] && grep -q '^PASS  design' $(ECO_DIR)/bench_released.log \
	    && grep -q 'fail run/test=gain,seed=10: BENCH FAIL' $(ECO_DIR)/bench_released.log \
	    && echo "$$line" | grep -q 'expected valid 1 .*-127.*got valid 1 .*-128'; then \
	  echo "$$line"; \
	  echo "PASS eco-bench: the patched bench passes on the patched RTL and fails on the released RTL"; \
	else \
	  echo "FAIL eco-bench: the released RTL did not fail on a -128 output (exit status $$result, see $(ECO_DIR)/bench_released.log)"; \
	  exit 1; \
	fi

# Coverage and mutants of the patched copy, as the release had them
eco-function: eco-src
	cd $(ECO_SRC) && $(ECO_SIGNOFF) --only design,bench,coverage,mutants --out $(ECO_DIR)/function

# Metal-only ECO of the tile
# The patched RTL's netlist is what sign-off proves the ECO's netlist against.
# The ECO itself is a script on the released routed tile, which connects
# spare cells and routes their nets with every other wire held.
ECO_TILE = $(ECO_DIR)/swm_tile
ECO_TILE_RTL = $(patsubst rtl/%,$(ECO_SRC)/eco_rtl/%,$(RTL_swm_tile))

.PHONY: eco-tile eco-tile-signoff

$(ECO_TILE)/synth.v: eco-src FORCE
	@$(STAGE) $@ $(ECO_TILE)/logs/synth.log \
	  $(ECO_TILE_RTL) flow/synth/swm_tile.mk flow/scripts/synth.sh flow/scripts/synth_cells.tcl -- \
	  env THREADS=$(FLOW_THREADS_swm_tile) flow/scripts/synth.sh swm_tile $(ECO_TILE) $(SDC_swm_tile) $(LIBS_swm_tile) -- $(ECO_TILE_RTL)

$(ECO_TILE)/eco_saturation.odb: $(BUILD)/swm_tile/final.odb FORCE
	@$(STAGE) $@ $(ECO_TILE)/logs/eco.log $< $(STAGE_TCL_swm_tile) eco/swm_tile_saturation.tcl \
	  eco/swm_tile_saturation_route.tcl flow/scripts/eco_parasitics.tcl $(PLATFORM_DIR)/rcx_patterns.rules -- \
	  env $(STAGE_ENV_swm_tile) OUT_DIR=$(ECO_TILE) ECO_BASE=$< $(call openroad_run,swm_tile) eco/swm_tile_saturation.tcl

$(ECO_TILE)/eco_saturation.gds: $(ECO_TILE)/eco_saturation.odb FORCE
	@$(STAGE) $@ $(ECO_TILE)/logs/gds.log $< $(ECO_TILE)/eco_saturation.def flow/scripts/stream.py \
	  $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds -- \
	  klayout -zz -rd design=swm_tile -rd def_file=$(ECO_TILE)/eco_saturation.def -rd gds=$@ \
	  -rd platform_dir=$(PLATFORM_DIR) -r flow/scripts/stream.py

eco-tile: $(ECO_TILE)/synth.v $(ECO_TILE)/eco_saturation.gds

# Sign-off of the ECO'd tile, from the patched copy, against the released
# tile. The results stay outside the copy, which eco-src makes afresh. With
# ECO_RECORD=1 the run's figures go into runs/signoff.csv, to be committed.
eco-tile-signoff: eco-tile
	cd $(ECO_SRC) && signoff run signoff/swm_tile_eco.toml -j $(ECO_JOBS) --out $(ECO_DIR)/signoff/swm_tile-eco \
	  $(if $(ECO_RECORD),--record && cp runs/signoff.csv $(CURDIR)/runs/signoff.csv)

# The top with the ECO'd tile
# The top's own layout stays as released. The tile's views are written again
# from the ECO'd tile, its abstract must equal the released one, and the
# top's GDS is streamed again with the ECO'd tile's GDS inside.
ECO_TILE_VIEWS = $(ECO_TILE)/views
ECO_TOP = $(ECO_DIR)/swm_top

$(ECO_TILE)/final.odb: $(ECO_TILE)/eco_saturation.odb FORCE
	@$(STAGE) $@ $(ECO_TILE)/logs/final.log $< -- cp $< $@

define eco_tile_view
$(2): $(ECO_TILE)/final.odb FORCE
	@$(STAGE) $$@ $(ECO_TILE)/logs/views_$(1).log $(ECO_TILE)/final.odb $(SDC_swm_tile) \
	  flow/scripts/tile_views.tcl $(if $(filter lef,$(1)),flow/scripts/tile_lef_antennas.tcl,flow/scripts/tile_input_checks.tcl) \
	  $(KIT_VIEWS) $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  $(PLATFORM_DIR)/rcx_patterns.rules -- \
	  env VIEW=$(1) OUT_DIR=$(ECO_TILE) SDC_FILE=$(SDC_swm_tile) THREADS=8 \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit -threads 8 flow/scripts/tile_views.tcl
endef
$(eval $(call eco_tile_view,lef,$(ECO_TILE_VIEWS)/swm_tile.lef))
$(foreach corner,slow typ fast,$(eval $(call eco_tile_view,$(corner),$(ECO_TILE_VIEWS)/swm_tile_$(corner).lib)))

# The ECO top's database is a copy of the released one, which sign-off's
# frozen check then compares with the original
$(ECO_TOP)/final.odb: $(BUILD)/swm_top/final.odb FORCE
	@$(STAGE) $@ $(ECO_TOP)/logs/final.log $< -- cp $< $@

$(ECO_TOP)/final.gds: $(BUILD)/swm_top/final.odb $(ECO_TILE)/eco_saturation.gds $(ECO_TILE_VIEWS)/swm_tile.lef FORCE
	@cmp $(ECO_TILE_VIEWS)/swm_tile.lef $(TILE_VIEWS)/swm_tile.lef \
	  || { echo "FAIL eco-top: the ECO'd tile's abstract differs from the released one"; exit 1; }
	@$(STAGE) $@ $(ECO_TOP)/logs/gds.log $(BUILD)/swm_top/final.def flow/scripts/stream.py \
	  $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	  $(SRAM_DIR)/lef/$(SRAM).lef $(ECO_TILE_VIEWS)/swm_tile.lef $(SRAM_DIR)/gds/$(SRAM).gds $(ECO_TILE)/eco_saturation.gds -- \
	  klayout -zz -rd design=swm_top -rd def_file=$(BUILD)/swm_top/final.def -rd gds=$@ \
	  -rd platform_dir=$(PLATFORM_DIR) -rd macro_lefs="$(SRAM_DIR)/lef/$(SRAM).lef $(ECO_TILE_VIEWS)/swm_tile.lef" \
	  -rd macro_gds="$(SRAM_DIR)/gds/$(SRAM).gds $(ECO_TILE)/eco_saturation.gds" -r flow/scripts/stream.py

.PHONY: eco-top eco-top-signoff
eco-top: eco-tile $(ECO_TOP)/final.odb $(ECO_TOP)/final.gds $(foreach corner,slow typ fast,$(ECO_TILE_VIEWS)/swm_tile_$(corner).lib)

eco-top-signoff: eco-top
	cd $(ECO_SRC) && signoff run signoff/swm_top_eco.toml -j $(ECO_JOBS) --out $(ECO_DIR)/signoff/swm_top-eco \
	  $(if $(ECO_RECORD),--record && cp runs/signoff.csv $(CURDIR)/runs/signoff.csv)

# Own checks with the ECO'd tile: scan shift through its chains and through
# the released top's with four ECO'd tiles, and flat
# timing, compute-clock skew and the link report over the released top with
# four ECO'd tiles, from the ECO sign-off's parasitics, and model timing with
# the ECO'd tile's models. These write where the release's results go, so run
# them again for the release after.
.PHONY: eco-checks
eco-checks:
	$(SCAN_RUN) swm_tile $(ECO_TILE)/eco_saturation.v $(ECO_DIR)/scan
	@mkdir -p $(ECO_DIR)/scan_netlists/swm_tile $(ECO_DIR)/scan_netlists/swm_top
	@cp $(ECO_TILE)/eco_saturation.v $(ECO_DIR)/scan_netlists/swm_tile/final.v
	@cp $(BUILD)/swm_top/final.v $(ECO_DIR)/scan_netlists/swm_top/final.v
	env BUILD=$(ECO_DIR)/scan_netlists THREADS=$(SIM_THREADS) $(SCAN_PIN) tests/scan/run_scan_shift.sh swm_top
	$(MAKE) flat-timing clock-skew link-report TILE_NETLIST=$(ECO_TILE)/eco_saturation.v \
	  TILE_SPEF_DIR=$(ECO_DIR)/signoff/swm_tile-eco/parasitics
	$(MAKE) eco-model-timing

# Hand-off views of the ECO, beside the release's: the ECO'd tile's GDS,
# netlists, parasitics, SDC, abstract and Liberty, made as the release's are,
# and the top's files with its GDS streamed again. Only the GDS differs from
# the release's at the top.
ECO_HANDOFF = $(BUILD)/handoff/eco
ECO_VIEW_NOTE = Generated by flow/scripts/tile_views.tcl (make handoff) from the ECO'd routed tile; do not edit.
ECO_HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LIB_DIR=$(SRAM_DIR)/lib THREADS=$(HANDOFF_THREADS) \
  TILE_VIEWS=$(ECO_TILE_VIEWS)

$(ECO_HANDOFF)/swm_tile/swm_tile.gds: FORCE
	@$(STAGE) $@ $(ECO_HANDOFF)/logs/swm_tile_gds.log $(ECO_TILE)/eco_saturation.gds -- cp $(ECO_TILE)/eco_saturation.gds $@

$(ECO_HANDOFF)/swm_tile/swm_tile.v: FORCE
	@$(STAGE) $@ $(ECO_HANDOFF)/logs/swm_tile_netlist.log $(ECO_TILE)/eco_saturation.v -- cp $(ECO_TILE)/eco_saturation.v $@

$(ECO_HANDOFF)/swm_tile/swm_tile_synth.v: FORCE
	@$(STAGE) $@ $(ECO_HANDOFF)/logs/swm_tile_synth.log $(ECO_TILE)/synth.v -- cp $(ECO_TILE)/synth.v $@

$(ECO_HANDOFF)/swm_tile/swm_tile_slow.spef: FORCE
	@$(STAGE) $@ $(ECO_HANDOFF)/logs/swm_tile_spef.log $(ECO_TILE)/final.odb flow/scripts/handoff_spef.tcl -- \
	  env $(ECO_HANDOFF_ENV) DESIGN_NAME=swm_tile SOURCE_ODB=$(ECO_TILE)/final.odb OUT_DIR=$(ECO_HANDOFF)/swm_tile \
	  $(HANDOFF_RUN) flow/scripts/handoff_spef.tcl

$(ECO_HANDOFF)/swm_tile/swm_tile_%.sdc: $(ECO_HANDOFF)/swm_tile/swm_tile_slow.spef FORCE
	@$(STAGE) $@ $(ECO_HANDOFF)/logs/swm_tile_$*_sdc.log $(ECO_TILE)/final.odb constraints/swm_tile_$*.sdc \
	  $(foreach corner,slow typ fast,$(ECO_HANDOFF)/swm_tile/swm_tile_$(corner).spef) flow/scripts/handoff_sdc.tcl -- \
	  env $(ECO_HANDOFF_ENV) DESIGN_NAME=swm_tile MODE=$* SOURCE_ODB=$(ECO_TILE)/final.odb SDC_FILE=constraints/swm_tile_$*.sdc \
	  SPEF_DIR=$(ECO_HANDOFF)/swm_tile OUT_FILE=$@ $(HANDOFF_RUN) flow/scripts/handoff_sdc.tcl

$(ECO_HANDOFF)/swm_tile/swm_tile.lef: FORCE
	@$(STAGE) $@ $(ECO_HANDOFF)/logs/swm_tile_lef.log $(ECO_TILE_VIEWS)/swm_tile.lef flow/scripts/handoff_label.sh -- \
	  flow/scripts/handoff_label.sh $(ECO_TILE_VIEWS)/swm_tile.lef $@ "$(ECO_VIEW_NOTE)"

$(foreach corner,slow typ fast,$(ECO_HANDOFF)/swm_tile/swm_tile_$(corner).lib): $(ECO_HANDOFF)/swm_tile/swm_tile_%.lib: FORCE
	@$(STAGE) $@ $(ECO_HANDOFF)/logs/swm_tile_$*_lib.log $(ECO_TILE_VIEWS)/swm_tile_$*.lib flow/scripts/handoff_label.sh -- \
	  flow/scripts/handoff_label.sh $(ECO_TILE_VIEWS)/swm_tile_$*.lib $@ "$(ECO_VIEW_NOTE)"

# Timing models for chip integration, one a mode and corner, from the ECO'd
# tile and its hand-off parasitics
define eco_tile_model
$(ECO_HANDOFF)/swm_tile/swm_tile_$(1)_$(2).lib: $(ECO_HANDOFF)/swm_tile/swm_tile_slow.spef FORCE
	@$(STAGE) $$@ $(ECO_HANDOFF)/logs/swm_tile_$(1)_$(2)_lib.log $(ECO_TILE)/final.odb constraints/swm_tile_$(1).sdc \
	  $(ECO_HANDOFF)/swm_tile/swm_tile_$(2).spef $(KIT_VIEWS) $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  flow/scripts/handoff_tile_model.tcl flow/scripts/tile_input_checks.tcl -- \
	  env $$(ECO_HANDOFF_ENV) MODE=$(1) CORNER=$(2) SOURCE_ODB=$(ECO_TILE)/final.odb \
	  SDC_FILE=constraints/swm_tile_$(1).sdc SPEF_FILE=$(ECO_HANDOFF)/swm_tile/swm_tile_$(2).spef \
	  VIEW_SDC=$(ECO_HANDOFF)/logs/swm_tile_$(1)_$(2).sdc OUT_FILE=$$@ $$(HANDOFF_RUN) flow/scripts/handoff_tile_model.tcl
endef
$(foreach mode,func shift,$(foreach corner,slow typ fast,$(eval $(call eco_tile_model,$(mode),$(corner)))))

$(ECO_HANDOFF)/swm_top/swm_top.gds: FORCE
	@$(STAGE) $@ $(ECO_HANDOFF)/logs/swm_top_gds.log $(ECO_TOP)/final.gds -- cp $(ECO_TOP)/final.gds $@

ECO_TOP_COPIES = swm_top.v swm_top_synth.v swm_top_slow.spef swm_top_typ.spef swm_top_fast.spef \
  swm_top_func.sdc swm_top_shift.sdc swm_top.lef
$(addprefix $(ECO_HANDOFF)/swm_top/,$(ECO_TOP_COPIES)): $(ECO_HANDOFF)/swm_top/%: FORCE
	@$(STAGE) $@ $(ECO_HANDOFF)/logs/$*.log $(HANDOFF)/swm_top/$* -- cp $(HANDOFF)/swm_top/$* $@

ECO_HANDOFF_FILES = $(addprefix $(ECO_HANDOFF)/swm_tile/swm_tile,.gds .v _synth.v _slow.spef _func.sdc _shift.sdc .lef) \
  $(foreach corner,slow typ fast,$(ECO_HANDOFF)/swm_tile/swm_tile_$(corner).lib \
    $(foreach mode,func shift,$(ECO_HANDOFF)/swm_tile/swm_tile_$(mode)_$(corner).lib)) \
  $(ECO_HANDOFF)/swm_top/swm_top.gds $(addprefix $(ECO_HANDOFF)/swm_top/,$(ECO_TOP_COPIES))

# Called by make handoff once the release's files are written
.PHONY: eco-handoff
eco-handoff: eco-top
	@$(MAKE) --no-print-directory $(ECO_HANDOFF_FILES)
	@ls -l $(ECO_HANDOFF)/swm_tile $(ECO_HANDOFF)/swm_top | grep -v '\.inputs$$'

# Model timing with the ECO'd tile's models, against flat timing from the ECO
# sign-off's parasitics
ECO_TILE_SPEF_DIR = $(ECO_DIR)/signoff/swm_tile-eco/parasitics

.PHONY: eco-model-timing
eco-model-timing: eco-handoff
	$(MAKE) model-timing HANDOFF_DIR=$(ECO_HANDOFF) TILE_NETLIST=$(ECO_TILE)/eco_saturation.v \
	  TILE_SPEF_DIR=$(ECO_TILE_SPEF_DIR)

# Picture in runs/img: the ECO'd tile, its used spares and their nets
.PHONY: eco-picture
eco-picture:
	env QT_QPA_PLATFORM=offscreen DB=$(ECO_TILE)/final.odb REPORT=$(ECO_TILE)/reports/eco_saturation.rpt \
	  WIDTH=700 OUT=runs/img/tile_eco.png openroad -no_init -exit -gui flow/scripts/eco_image.tcl
