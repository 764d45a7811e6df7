# The kit's antenna deck, made stricter, on the top's GDS, and its bad-input test

BUILD ?= build
ANTENNA_DIR = $(BUILD)/antenna
ANTENNA_THREADS ?= 2
ANTENNA_CPUS ?=
ANTENNA_TIMEOUT ?= 7200
ANTENNA_PIN = $(if $(ANTENNA_CPUS),taskset -c $(ANTENNA_CPUS))
ANTENNA_RUN = env DECK_DIR=$(ANTENNA_DIR) THREADS=$(ANTENNA_THREADS) TIMEOUT=$(ANTENNA_TIMEOUT) \
  $(ANTENNA_PIN) tests/antenna/run_antenna.sh
ANTENNA_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
ANTENNA_BAD = $(ANTENNA_DIR)/bad

.PHONY: antenna-strict antenna-strict-bad antenna-strict-nets

# A cumulative metal ratio up to 220 may stand, against the rule's 200
antenna-strict:
	@$(ANTENNA_RUN) $(BUILD)/swm_top/final.gds swm_top $(ANTENNA_DIR)/swm_top

# One gate on a 500 um Metal2 wire with no diode, at a ratio of about 2,300
antenna-strict-bad:
	@rm -rf $(ANTENNA_BAD)
	@mkdir -p $(ANTENNA_BAD)
	@klayout -zz -rd layers=$(ANTENNA_LAYERS) -rd gds=$(ANTENNA_BAD)/gate_wire.gds -rd top=gate_wire \
	  -r tests/antenna/bad_gate.py > $(ANTENNA_BAD)/gate_wire.log 2>&1 \
	  || { tail -n 5 $(ANTENNA_BAD)/gate_wire.log; echo "FAIL antenna-strict-bad: no bad GDS"; exit 1; }
	@grep '^Wrote' $(ANTENNA_BAD)/gate_wire.log
	@$(ANTENNA_RUN) $(ANTENNA_BAD)/gate_wire.gds gate_wire $(ANTENNA_BAD) > $(ANTENNA_BAD)/check.log 2>&1; \
	result=$$?; \
	grep -vE '^INFO' $(ANTENNA_BAD)/check.log; \
	if [ $$result -ne 0 ] && grep -qE '^OVER Ant.b Metal2 to TopMetal2: ratio 23[0-9][0-9]\.[0-9] .*, 1 gate at ' $(ANTENNA_BAD)/check.log \
	    && grep -q '^FAIL antenna_strict gate_wire: nets over an antenna ratio of 220: 1, other markers: 0$$' \
	    $(ANTENNA_BAD)/check.log; then \
	  echo "PASS antenna-strict-bad: the check fails on the one gate, over the rule from Metal2 on"; \
	else \
	  echo "FAIL antenna-strict-bad: exit status $$result, expected exactly one gate over the rule from Metal2"; \
	  exit 1; \
	fi

# Nets of the markers, named from the database that the GDS was streamed from
antenna-strict-nets:
	@test -f $(ANTENNA_DIR)/swm_top/markers.tsv || { echo "NOT RUN: no marker table, run make antenna-strict first"; exit 1; }
	@odb_hash=$$(sha256sum $(BUILD)/swm_top/final.odb 2> /dev/null | cut -d ' ' -f 1); \
	grep -qx "$$odb_hash  $(BUILD)/swm_top/final.odb" $(BUILD)/swm_top/final.gds.inputs 2> /dev/null \
	  || { echo "NOT RUN: $(BUILD)/swm_top/final.gds was not streamed from $(BUILD)/swm_top/final.odb"; exit 1; }
	@env TOP_ODB=$(BUILD)/swm_top/final.odb MARKERS=$(ANTENNA_DIR)/swm_top/markers.tsv \
	  $(ANTENNA_PIN) openroad -no_init -exit -threads 1 tests/antenna/marker_nets.tcl > $(ANTENNA_DIR)/swm_top/nets.log 2>&1 \
	  || { tail -n 20 $(ANTENNA_DIR)/swm_top/nets.log; echo "FAIL antenna-strict-nets: openroad stopped"; exit 1; }
	@grep -E '^(Net|Named) ' $(ANTENNA_DIR)/swm_top/nets.log
