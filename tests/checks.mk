BUILD_DIR ?= build/qmv
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3
IVERILOG ?= iverilog
VVP ?= vvp

.PHONY: four-state four-state-bad-input four-state-compile check-layout check-layout-bad-input eco-check-bad-input \
  check-spares check-spares-bad-input

# FOUR-STATE SIMULATION
# The RTL with every input unknown until the resets, then idle.
FOUR_STATE_DIR = $(BUILD_DIR)/four_state
FOUR_STATE_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FOUR_STATE_SOURCES = tests/four_state/four_state_tb.sv $(FOUR_STATE_RTL) sim/fakeregfile_128x64.v sim/fakeram_256x64.v
FOUR_STATE_TIMEOUT = 600

four-state-compile:
	@test -n "$(FOUR_STATE_RTL)" || { echo "four_state: FAIL, no RTL files in design.json"; exit 1; }
	@mkdir -p $(FOUR_STATE_DIR)
	@rm -f $(FOUR_STATE_DIR)/four_state.vvp
	@$(IVERILOG) -g2012 -s four_state_tb -o $(FOUR_STATE_DIR)/four_state.vvp $(FOUR_STATE_SOURCES) \
	  > $(FOUR_STATE_DIR)/compile.log 2>&1 \
	  || { grep -E "error|sorry" $(FOUR_STATE_DIR)/compile.log | head -20; \
	       echo "four_state: FAIL, Icarus cannot compile the RTL (see $(FOUR_STATE_DIR)/compile.log)"; exit 1; }

# Every control output must be known in every cycle after the resets.
four-state: four-state-compile
	@timeout $(FOUR_STATE_TIMEOUT) $(VVP) -n $(FOUR_STATE_DIR)/four_state.vvp > $(FOUR_STATE_DIR)/run.log 2>&1; \
	status=$$?; grep "^four_state\|^FOUR STATE" $(FOUR_STATE_DIR)/run.log; \
	if [ $$status -ne 0 ] || ! grep -q "^FOUR STATE PASS" $(FOUR_STATE_DIR)/run.log \
	   || grep -q "^FOUR STATE FAIL" $(FOUR_STATE_DIR)/run.log; then \
	  echo "four_state: FAIL (simulator exit $$status, see $(FOUR_STATE_DIR)/run.log)"; exit 1; \
	fi

# A run in which either reset is never applied must fail with an unknown control output.
four-state-bad-input: four-state-compile
	@for reset in core ring; do \
	  log=$(FOUR_STATE_DIR)/skip_$$reset.log; \
	  timeout $(FOUR_STATE_TIMEOUT) $(VVP) -n $(FOUR_STATE_DIR)/four_state.vvp +skip_reset=$$reset > $$log 2>&1; \
	  echo "without the $$reset reset:"; grep "^four_state\|^FOUR STATE" $$log; \
	  grep -q "^FOUR STATE FAIL" $$log && grep -q "is X or Z" $$log \
	    || { echo "four_state_bad_input: FAIL, the run without the $$reset reset is not caught"; exit 1; }; \
	done
	@echo "four_state_bad_input: PASS"

# LAYOUT METRICS
# The database of one stage is read as it stands and never rebuilt from here. Stages
# before the clock tree have no skew or insertion delay to measure.
LAYOUT_CHECK_THREADS ?= 4
LAYOUT_STAGES_WITHOUT_TREE = 2_floorplan 3_place 4_scan
LAYOUT_BAD_DIR = $(BUILD_DIR)/check_layout_bad
LAYOUT_CHECK = FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(BUILD_DIR) COMMIT_REGISTERS="$(COMMIT_REGISTERS)" \
  $(OPENROAD) -python -exit -no_init -threads $(LAYOUT_CHECK_THREADS) flow/check_layout.py

check-layout:
	@test -n "$(STAGE)" || { echo "check_layout: FAIL, give STAGE, for example STAGE=5_cts"; exit 1; }
	@test -f $(BUILD_DIR)/$(STAGE).odb || { echo "check_layout: FAIL, $(BUILD_DIR)/$(STAGE).odb is missing"; exit 1; }
	@rm -f $(BUILD_DIR)/check_layout_$(STAGE).txt
	@$(LAYOUT_CHECK) $(BUILD_DIR)/$(STAGE).odb $(if $(filter $(STAGE),$(LAYOUT_STAGES_WITHOUT_TREE)),--no-clock) \
	  --out $(BUILD_DIR)/check_layout_$(STAGE).txt > $(BUILD_DIR)/check_layout_$(STAGE).log 2>&1; \
	status=$$?; \
	if [ -f $(BUILD_DIR)/check_layout_$(STAGE).txt ]; then cat $(BUILD_DIR)/check_layout_$(STAGE).txt; \
	else tail -20 $(BUILD_DIR)/check_layout_$(STAGE).log; fi; \
	if [ $$status -ne 0 ]; then echo "check_layout: FAIL, $(STAGE)"; exit 1; fi

# The placed database passes without a tree. It must fail when its missing tree is not
# declared, and a copy with 40 % of the cells in SLVT must fail on the SLVT share.
check-layout-bad-input:
	@test -f $(BUILD_DIR)/3_place.odb \
	  || { echo "check_layout_bad_input: FAIL, $(BUILD_DIR)/3_place.odb is missing"; exit 1; }
	@mkdir -p $(LAYOUT_BAD_DIR)
	@$(LAYOUT_CHECK) $(BUILD_DIR)/3_place.odb --no-clock --out $(LAYOUT_BAD_DIR)/clean.txt \
	  > $(LAYOUT_BAD_DIR)/clean.log 2>&1 \
	  || { tail -20 $(LAYOUT_BAD_DIR)/clean.log; \
	       echo "check_layout_bad_input: FAIL, the placed database does not pass"; exit 1; }
	@if $(LAYOUT_CHECK) $(BUILD_DIR)/3_place.odb --out $(LAYOUT_BAD_DIR)/no_tree.txt \
	     > $(LAYOUT_BAD_DIR)/no_tree.log 2>&1; then \
	  echo "check_layout_bad_input: FAIL, the placed database passes without --no-clock"; exit 1; fi
	@grep "MISS" $(LAYOUT_BAD_DIR)/no_tree.txt
	@for clock in clk_core clk_ring; do \
	  grep -q "^check_layout: MISS $$clock has no clock tree" $(LAYOUT_BAD_DIR)/no_tree.txt \
	    || { echo "check_layout_bad_input: FAIL, the missing $$clock tree is not reported"; exit 1; }; \
	done
	@$(OPENROAD) -python -exit -no_init tests/layout_check/slvt_swap.py $(BUILD_DIR)/3_place.odb \
	  $(LAYOUT_BAD_DIR)/slvt.odb 40 > $(LAYOUT_BAD_DIR)/slvt_swap.log 2>&1 \
	  || { tail -5 $(LAYOUT_BAD_DIR)/slvt_swap.log; exit 1; }
	@grep "^slvt_swap" $(LAYOUT_BAD_DIR)/slvt_swap.log
	@if $(LAYOUT_CHECK) $(LAYOUT_BAD_DIR)/slvt.odb --no-clock --out $(LAYOUT_BAD_DIR)/slvt.txt \
	     > $(LAYOUT_BAD_DIR)/slvt.log 2>&1; then \
	  echo "check_layout_bad_input: FAIL, the SLVT copy passes"; exit 1; fi
	@grep "MISS" $(LAYOUT_BAD_DIR)/slvt.txt
	@grep -q "^check_layout: MISS SLVT share" $(LAYOUT_BAD_DIR)/slvt.txt \
	  || { echo "check_layout_bad_input: FAIL, the SLVT share is not reported"; exit 1; }
	@echo "check_layout_bad_input: PASS"

# ECO CHECK ON A BAD INPUT
# A copy of the ECO's result whose worst setup paths are slowed to RVT must stop the
# flow, as any timing miss after an ECO does, and so must a copy whose worst hold path
# is made faster with SLVT cells until its hold is under the 6 ps floor. The copies'
# paths are chosen on the result's own extraction.
ECO_CHECK_BAD_DIR = $(BUILD_DIR)/eco_check_bad
ECO_CHECK_RUN = FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(ECO_CHECK_BAD_DIR) THREADS=$(LAYOUT_CHECK_THREADS) \
  $(OPENROAD) -exit -no_init -threads $(LAYOUT_CHECK_THREADS) flow/eco_check.tcl

eco-check-bad-input:
	@test -f $(BUILD_DIR)/7_eco.odb || { echo "eco_check_bad_input: FAIL, $(BUILD_DIR)/7_eco.odb is missing"; exit 1; }
	@mkdir -p $(ECO_CHECK_BAD_DIR)
	@rm -f $(ECO_CHECK_BAD_DIR)/slow.odb $(ECO_CHECK_BAD_DIR)/slow.txt $(ECO_CHECK_BAD_DIR)/result.spef
	@ECO_CHECK_INPUT=$(BUILD_DIR)/7_eco.odb ECO_CHECK_REPORT=$(ECO_CHECK_BAD_DIR)/result.txt $(ECO_CHECK_RUN) \
	  > $(ECO_CHECK_BAD_DIR)/result.log 2>&1; \
	test -s $(ECO_CHECK_BAD_DIR)/result.spef || { tail -5 $(ECO_CHECK_BAD_DIR)/result.log; echo "eco_check_bad_input: FAIL, no extraction"; exit 1; }
	@DAMAGE_INPUT=$(BUILD_DIR)/7_eco.odb DAMAGE_SPEF=$(ECO_CHECK_BAD_DIR)/result.spef DAMAGE_OUTPUT=$(ECO_CHECK_BAD_DIR)/slow.odb \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -threads 1 tests/eco_check/slow_path.tcl > $(ECO_CHECK_BAD_DIR)/damage.log 2>&1 \
	  || { tail -5 $(ECO_CHECK_BAD_DIR)/damage.log; echo "eco_check_bad_input: FAIL, no damaged copy"; exit 1; }
	@grep "^slow paths" $(ECO_CHECK_BAD_DIR)/damage.log
	@ECO_CHECK_INPUT=$(ECO_CHECK_BAD_DIR)/slow.odb ECO_CHECK_REPORT=$(ECO_CHECK_BAD_DIR)/slow.txt $(ECO_CHECK_RUN) \
	  > $(ECO_CHECK_BAD_DIR)/slow.log 2>&1; \
	status=$$?; \
	test -f $(ECO_CHECK_BAD_DIR)/slow.txt || { tail -5 $(ECO_CHECK_BAD_DIR)/slow.log; echo "eco_check_bad_input: FAIL, no report"; exit 1; }; \
	cat $(ECO_CHECK_BAD_DIR)/slow.txt; \
	if [ $$status -eq 0 ] || ! grep -q "^eco check: FAIL, setup at slow" $(ECO_CHECK_BAD_DIR)/slow.txt; then \
	  echo "eco_check_bad_input: FAIL, the slowed copy is not caught"; exit 1; \
	fi
	@rm -f $(ECO_CHECK_BAD_DIR)/fast.odb $(ECO_CHECK_BAD_DIR)/fast.txt
	@DAMAGE_INPUT=$(BUILD_DIR)/7_eco.odb DAMAGE_SPEF=$(ECO_CHECK_BAD_DIR)/result.spef DAMAGE_OUTPUT=$(ECO_CHECK_BAD_DIR)/fast.odb \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -threads 1 tests/eco_check/fast_path.tcl > $(ECO_CHECK_BAD_DIR)/damage_fast.log 2>&1 \
	  || { tail -5 $(ECO_CHECK_BAD_DIR)/damage_fast.log; echo "eco_check_bad_input: FAIL, no hold-damaged copy"; exit 1; }
	@grep "^fast path" $(ECO_CHECK_BAD_DIR)/damage_fast.log
	@ECO_CHECK_INPUT=$(ECO_CHECK_BAD_DIR)/fast.odb ECO_CHECK_REPORT=$(ECO_CHECK_BAD_DIR)/fast.txt $(ECO_CHECK_RUN) \
	  > $(ECO_CHECK_BAD_DIR)/fast.log 2>&1; \
	status=$$?; \
	test -f $(ECO_CHECK_BAD_DIR)/fast.txt || { tail -5 $(ECO_CHECK_BAD_DIR)/fast.log; echo "eco_check_bad_input: FAIL, no report for the fast copy"; exit 1; }; \
	cat $(ECO_CHECK_BAD_DIR)/fast.txt; \
	if [ $$status -eq 0 ] || ! grep -q "^eco check: FAIL, hold at fast" $(ECO_CHECK_BAD_DIR)/fast.txt; then \
	  echo "eco_check_bad_input: FAIL, the hold-damaged copy is not caught"; exit 1; \
	fi
	@echo "eco_check_bad_input: PASS"

# SPARE CELLS
# Every spare of one database, listed with its connections. A revision that uses
# spares names them in SPARES_USED, one a line.
SPARES_ODB ?= $(BUILD_DIR)/8_final.odb
SPARES_USED ?=
SPARES_REPORT ?= $(BUILD_DIR)/check_spares.txt
SPARES_BAD_DIR = $(BUILD_DIR)/check_spares_bad
SPARES_CHECK = BUILD_DIR=$(BUILD_DIR) COMMIT_REGISTERS="$(COMMIT_REGISTERS)" \
  $(OPENROAD) -python -exit -no_init -threads 1 flow/check_spares.py

check-spares:
	@mkdir -p $(dir $(SPARES_REPORT))
	@rm -f $(SPARES_REPORT)
	@$(SPARES_CHECK) $(SPARES_ODB) $(if $(SPARES_USED),--used $(SPARES_USED)) --out $(SPARES_REPORT) \
	  > $(SPARES_REPORT:.txt=.log) 2>&1; \
	status=$$?; \
	if [ ! -f $(SPARES_REPORT) ]; then \
	  grep -v "^ *[0-9]*# " $(SPARES_REPORT:.txt=.log) | tail -5; echo "check_spares: FAIL, exit $$status without a report"; exit 1; \
	fi; \
	sed -n '/^check_spares: /,$$p' $(SPARES_REPORT:.txt=.log); \
	if [ $$status -ne 0 ] || ! tail -1 $(SPARES_REPORT) | grep -q "^check_spares: PASS,"; then \
	  echo "check_spares: FAIL, $(SPARES_ODB) (listing in $(SPARES_REPORT))"; exit 1; \
	fi

# A copy with an unused spare driving a logic net, a spare input on another cluster's
# tie, a spare without dont_touch, spares on clk_core and scan_en, a spare not fixed and
# a tie removed, checked with a used list that names a register and an idle spare. Every
# fault must be named, and no fault that the undamaged database does not have.
check-spares-bad-input:
	@test -f $(SPARES_ODB) || { echo "check_spares_bad_input: FAIL, $(SPARES_ODB) is missing"; exit 1; }
	@mkdir -p $(SPARES_BAD_DIR)
	@rm -f $(SPARES_BAD_DIR)/damaged.odb $(SPARES_BAD_DIR)/expected.txt $(SPARES_BAD_DIR)/used.txt
	@$(OPENROAD) -python -exit -no_init -threads 1 tests/spare_check/damage.py $(SPARES_ODB) $(SPARES_BAD_DIR) \
	  > $(SPARES_BAD_DIR)/damage.log 2>&1 \
	  || { tail -5 $(SPARES_BAD_DIR)/damage.log; echo "check_spares_bad_input: FAIL, no damaged copy"; exit 1; }
	@grep "^damage" $(SPARES_BAD_DIR)/damage.log
	@$(MAKE) --no-print-directory check-spares SPARES_USED= SPARES_REPORT=$(SPARES_BAD_DIR)/clean.txt \
	  > $(SPARES_BAD_DIR)/clean.out 2>&1; \
	test -f $(SPARES_BAD_DIR)/clean.txt \
	  || { tail -5 $(SPARES_BAD_DIR)/clean.out; echo "check_spares_bad_input: FAIL, no report of the undamaged database"; exit 1; }
	@if $(MAKE) --no-print-directory check-spares SPARES_ODB=$(SPARES_BAD_DIR)/damaged.odb \
	     SPARES_USED=$(SPARES_BAD_DIR)/used.txt SPARES_REPORT=$(SPARES_BAD_DIR)/damaged.txt; then \
	  echo "check_spares_bad_input: FAIL, the damaged copy passes"; exit 1; fi
	@test -f $(SPARES_BAD_DIR)/damaged.txt || { echo "check_spares_bad_input: FAIL, no report of the damaged copy"; exit 1; }
	@while read -r line; do \
	  grep -qxF "check_spares: FAIL $$line" $(SPARES_BAD_DIR)/damaged.txt \
	    || { echo "check_spares_bad_input: FAIL, not reported: $$line"; exit 1; }; \
	done < $(SPARES_BAD_DIR)/expected.txt
	@grep "^check_spares: FAIL " $(SPARES_BAD_DIR)/clean.txt > $(SPARES_BAD_DIR)/clean_faults.txt; \
	sed 's/^/check_spares: FAIL /' $(SPARES_BAD_DIR)/expected.txt \
	  | cat - $(SPARES_BAD_DIR)/clean_faults.txt > $(SPARES_BAD_DIR)/known_faults.txt; \
	if grep "^check_spares: FAIL " $(SPARES_BAD_DIR)/damaged.txt | grep -vxF -f $(SPARES_BAD_DIR)/known_faults.txt; then \
	  echo "check_spares_bad_input: FAIL, faults above were not made in the copy"; exit 1; fi
	@echo "check_spares_bad_input: PASS"

# ECO RERUNS
# The ECO rules' reruns after a stuck route (eco_reruns in the Makefile), run with a
# stand-in for the ECO session (tests/eco_reruns/stand_in.sh). Cases: two stuck routes
# whose listed nets add up and a third run that succeeds with both; a stop after
# ECO_RERUNS; and a failure without a listing, which must not run again.
ECO_RERUNS_TEST_DIR = build/eco_reruns_test
ECO_RERUNS_STAND_IN = tests/eco_reruns/stand_in.sh $(ECO_RERUNS_TEST_DIR)

.PHONY: eco-reruns-case eco-reruns-test

eco-reruns-case:
	@rm -rf $(ECO_RERUNS_TEST_DIR) && mkdir -p $(ECO_RERUNS_TEST_DIR)
	( $(call eco_reruns,$(ECO_RERUNS_TEST_DIR),$(ECO_RERUNS_STAND_IN),7_eco) )
	@test -f $(ECO_RERUNS_TEST_DIR)/out

eco-reruns-test:
	@$(MAKE) --no-print-directory eco-reruns-case STAND_IN_PLAN="netA;netB netA;ok" > build/eco_reruns_test.log 2>&1 \
	  || { cat build/eco_reruns_test.log; echo "eco_reruns_test: FAIL, two stuck routes and a clean one do not build"; exit 1; }
	@test "$$(cat $(ECO_RERUNS_TEST_DIR)/runs)" = 3 || { echo "eco_reruns_test: FAIL, not three runs"; exit 1; }
	@printf '\nnetA \nnetA netB \n' | cmp -s - $(ECO_RERUNS_TEST_DIR)/free_nets_by_run \
	  || { cat $(ECO_RERUNS_TEST_DIR)/free_nets_by_run; echo "eco_reruns_test: FAIL, the freed nets do not add up"; exit 1; }
	@test -f $(ECO_RERUNS_TEST_DIR)/7_eco_stuck1.log && test -f $(ECO_RERUNS_TEST_DIR)/7_eco_stuck2.log \
	  || { echo "eco_reruns_test: FAIL, the stopped runs' logs are not kept"; exit 1; }
	@if $(MAKE) --no-print-directory eco-reruns-case STAND_IN_PLAN="netA;netB;ok" ECO_RERUNS=1 > build/eco_reruns_test.log 2>&1; then \
	  echo "eco_reruns_test: FAIL, a third run went past ECO_RERUNS=1"; exit 1; fi
	@grep -q "still stops on pins without access points after 1 reruns" build/eco_reruns_test.log \
	  && test "$$(cat $(ECO_RERUNS_TEST_DIR)/runs)" = 2 || { echo "eco_reruns_test: FAIL, no stop after one rerun"; exit 1; }
	@if $(MAKE) --no-print-directory eco-reruns-case STAND_IN_PLAN="crash;ok" > build/eco_reruns_test.log 2>&1; then \
	  echo "eco_reruns_test: FAIL, a failure without a listing ran again"; exit 1; fi
	@test "$$(cat $(ECO_RERUNS_TEST_DIR)/runs)" = 1 || { echo "eco_reruns_test: FAIL, a failure without a listing ran again"; exit 1; }
	@echo "eco_reruns_test: PASS"
