# Frame-phase runs of the top's bench at other SLOTS values, each on its own copy of the sources

BUILD ?= build
SIM_CPUS ?=
SLOTS_VALUES ?= 2 3 5 6 7 8

# The other runs load case files that the model writes for SLOTS = 4 only
SLOTS_RUNS = phase_start:13 phase_correct:14
SLOTS_JOBS ?= 4
SLOTS_TIMEOUT ?= 300
SLOTS_PIN = $(if $(SIM_CPUS),taskset -c $(SIM_CPUS))

# Sign-off makes its clock gate model from Liberty; the kit's Verilog model stands in here
SLOTS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOTS_MODELS = $(SLOTS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SLOTS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SLOTS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SLOTS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SLOTS_DESIGN = designs/swm_top.json
SLOTS_SOURCES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(SLOTS_DESIGN))
SLOTS_DATA = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["data"]))' $(SLOTS_DESIGN))
SLOTS_PERIOD = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(SLOTS_DESIGN))

# Verilator as sign-off calls it for the bench
SLOTS_VERILATOR = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir obj --cc --main --exe \
  --prefix Vbench --top-module swm_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000 -Itb -Irtl -I.
SLOTS_RUN = prlimit --fsize=50000000 --core=0 --stack=1000000000 timeout $(SLOTS_TIMEOUT) obj/bench +verilator+seed+1

.PHONY: bench-slots bench-slots-bad $(addprefix bench-slots-,$(SLOTS_VALUES))

# One value: copy, set SLOTS, build and run. The result goes to result.txt, so that
# every value is tried and bench-slots reports them together.
define slots_value
bench-slots-$(1):
	@rm -rf $(BUILD)/slots/$(1)
	@mkdir -p $(BUILD)/slots/$(1)
	@cp --parents $$(SLOTS_SOURCES) $(BUILD)/slots/$(1)/
	@cp -r --parents $$(SLOTS_DATA) $(BUILD)/slots/$(1)/
	@sed -i 's/^\(  localparam int SLOTS = \)[0-9]*;/\1$(2);/' $(BUILD)/slots/$(1)/rtl/swm_pkg.sv
	$(3)
	@cd $(BUILD)/slots/$(1); \
	result="PASS"; \
	if [ "$$$$(grep -c '^  localparam int SLOTS = $(2);' rtl/swm_pkg.sv)" != 1 ]; then \
	  result="FAIL: SLOTS not set in the copy of swm_pkg.sv"; \
	elif ! $(SLOTS_PIN) $(SLOTS_VERILATOR) $(SLOTS_MODELS) $$(SLOTS_SOURCES) > build.log 2>&1; then \
	  result="FAIL: Verilator stopped, see $(BUILD)/slots/$(1)/build.log"; \
	elif ! $(SLOTS_PIN) make -s -C obj -f Vbench.mk -j $(SLOTS_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > compile.log 2>&1; then \
	  result="FAIL: the bench did not compile, see $(BUILD)/slots/$(1)/compile.log"; \
	else \
	  failed=""; \
	  for run in $(SLOTS_RUNS); do \
	    test=$$$${run%:*}; \
	    seed=$$$${run#*:}; \
	    $(SLOTS_PIN) $(SLOTS_RUN) +test=$$$$test +seed=$$$$seed +period_ns=$$(SLOTS_PERIOD) > run_$$$$test.log 2>&1; \
	    status=$$$$?; \
	    last=$$$$(grep -v '^- ' run_$$$$test.log | grep -v '^$$$$' | tail -n 1); \
	    if [ $$$$status -ne 0 ] || [ "$$$$last" != "BENCH PASS" ] \
	        || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' run_$$$$test.log; then \
	      failed="$$$$failed $$$$test (exit status $$$$status)"; \
	    fi; \
	  done; \
	  if [ -n "$$$$failed" ]; then \
	    result="FAIL:$$$$failed, logs in $(BUILD)/slots/$(1)"; \
	  fi; \
	fi; \
	echo "$$$$result" > result.txt; \
	echo "SLOTS=$(1) $$$$result"
endef

$(foreach value,$(SLOTS_VALUES),$(eval $(call slots_value,$(value),$(value))))

# Bad input: at SLOTS = 5, a gain stage that marks its frame start from the slot
# alone, so that it marks slot 0s before the first frame_sync after a reset
SLOTS_BAD_FILE = $(BUILD)/slots/bad-run/rtl/swm_gain_stage.sv
SLOTS_BAD_EDIT = @sed -i "s/select_fstart <= sync;/select_fstart <= (slot == '0);/" $(SLOTS_BAD_FILE) \
  && grep -q "select_fstart <= (slot == '0);" $(SLOTS_BAD_FILE)
$(eval $(call slots_value,bad-run,5,$(SLOTS_BAD_EDIT)))

bench-slots: $(addprefix bench-slots-,$(SLOTS_VALUES))
	@status=0; \
	for value in $(SLOTS_VALUES); do \
	  if [ -f $(BUILD)/slots/$$value/result.txt ]; then \
	    result=$$(cat $(BUILD)/slots/$$value/result.txt); \
	  else \
	    result="FAIL: no result"; \
	  fi; \
	  case "$$result" in PASS) echo "PASS SLOTS=$$value";; *) echo "FAIL SLOTS=$$value$${result#FAIL}"; status=1;; esac; \
	done; \
	exit $$status

bench-slots-bad: bench-slots-bad-run
	@case "$$(cat $(BUILD)/slots/bad-run/result.txt 2>/dev/null)" in \
	  FAIL:*phase_start*) echo "PASS bench-slots-bad: the bench fails on a gain stage that marks slot 0s by itself";; \
	  *) echo "FAIL bench-slots-bad: the bench did not fail phase_start on the bad gain stage"; exit 1;; \
	esac
