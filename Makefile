BANKS ?= 10

# The placer's result depends on the thread count, so it is fixed here and not
# taken from the machine.
THREADS ?= 8

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build/qmv
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3

# REVISION FOLDERS
# Every later revision is built by its own rules in build/qmv-NAME (make NAME-final),
# where the base stages must never run.
REVISION_DIRS = build/qmv-merge build/qmv-fix
REVISION_DIR := $(firstword $(foreach dir,$(REVISION_DIRS),$(if $(filter $(abspath $(dir)) $(realpath $(dir)),\
  $(abspath $(BUILD_DIR)) $(realpath $(BUILD_DIR))),$(dir))))
REVISION_STOP = $(BUILD_DIR) is the folder of revision $(notdir $(REVISION_DIR)), where the base stages do not run; \
  use make $(patsubst qmv-%,%,$(notdir $(REVISION_DIR)))-final

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
# The constraints by mode: constraints for the base and grades/NAME for a grade (flow/grade.mk).
SDC_DIR ?= constraints
SDC_FILES = $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc
MODES = func shift
# The layout stages read the functional constraints alone.
FLOW_SDC = $(SDC_DIR)/func.sdc

# SYNTHESIS SETTINGS
CLOCK_PERIOD_PS = 888
SYNTH_VT = LVT SLVT
CLOCK_GATE_MIN_FLOPS = 4

# The commit registers of the engine, by name. The transmit challenge data
# (tx_cm_token) only feeds the token SRAM write and is not part of the loop.
COMMIT_REGISTERS = u_engine.cm_* u_engine.tx_cm_base_credit* u_engine.tx_cm_granted* \
  u_engine.tx_cm_request* u_engine.tx_cm_retry* u_engine.tx_cm_token_write*

# Slack that the commit loop keeps for the second revision's merge logic.
COMMIT_RESERVE_PS = 150

# The tree and route stages choose the port budgets' reference register before (0) or
# after (1) the wires are estimated, and repairs take the threshold flavours REPAIR_VTS
# (flow/cts.tcl, flow/route.tcl, flow/repair_cells.tcl). The base keeps release 1.2's
# settings, so that it rebuilds exactly; the grade sets 1 and LVT SLVT (flow/grade.mk).
REFERENCE_WITH_PARASITICS ?= 0
REPAIR_VTS ?= RVT LVT SLVT
# Inputs whose directly loaded registers get hold delay of their own (flow/hold_branches.tcl);
# none in the base, the east inputs in the grade. SWAP_HOLD_FLOOR_PS undoes the timing
# ECO's threshold swaps on cells with less hold (flow/eco.tcl); none in the base, 13 in
# the grade.
HOLD_BRANCH_PORTS ?=
SWAP_HOLD_FLOOR_PS ?=
# The tree stage holds the registers on scan port paths to the mean arrival as well
# (flow/cts.tcl); not in the base, which rebuilds as in release 1.2, and 1 in the grade.
PORT_REGISTERS_WITH_SCAN ?= 0

export FLOW_HOME BUILD_DIR PLATFORM_DIR BANKS THREADS RTL_FILES
export PORT_REGISTERS_WITH_SCAN SWAP_HOLD_FLOOR_PS HOLD_BRANCH_PORTS REFERENCE_WITH_PARASITICS REPAIR_VTS SDC_DIR CLOCK_PERIOD_PS SYNTH_VT CLOCK_GATE_MIN_FLOPS COMMIT_REGISTERS COMMIT_RESERVE_PS

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place scan cts global-route route eco final signoff merge-signoff merge-own-checks check-macros check-macros-bad-input congestion-map own-checks own-checks-rtl own-checks-placed commit-loop drop-map check-place early ci-flow ci clean-flow FORCE

ifeq ($(REVISION_DIR),)
all: place

synth: $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/1_synth_timing.txt
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/3_place_timing.txt
scan: $(BUILD_DIR)/4_scan.odb
cts: $(BUILD_DIR)/5_cts.odb
global-route: $(BUILD_DIR)/6_grt.odb
route: $(BUILD_DIR)/7_route.odb
eco: $(BUILD_DIR)/7_eco.odb
final: $(BUILD_DIR)/8_final.gds
ci-flow: synth place check-place
else
# BASE STAGES IN A REVISION FOLDER
# The stage rules are not defined for a revision's folder. A stage target, or a file
# there without a rule of the revision's own, stops here before any tool starts.
all synth floorplan place scan cts global-route route eco final congestion-map ci-flow:
	$(error $@: $(REVISION_STOP))

$(BUILD_DIR)/%:
	$(error $@: $(REVISION_STOP))
endif

-include model/model.mk
-include tb/bench.mk
-include tests/checks.mk
-include tests/scan_shift/scan_shift.mk
-include tests/long_mutants/long_mutants.mk
-include flow/handoff.mk
-include eco/eco.mk
-include tb/trace/revisions.mk
-include flow/picture.mk
-include flow/merge.mk
-include flow/fix.mk
-include flow/paths.mk
-include flow/grade.mk

# CONTENT STAMPS
# A stage reruns when the hashes of its inputs and settings change, never on
# file dates alone. The stamp is rewritten only when its content differs, so
# its date moves only then.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(notdir $(1)) changed"; fi
endef

# One openroad session for each mode, each failing on an unconstrained
# endpoint or an SDC name that matches nothing.
define timing
	@rm -f $@
	@for mode in $(MODES); do \
	  echo "sta: $(1) $$mode"; \
	  STAGE=$(1) MODE=$$mode DESIGN_FILE=$(2) PARASITICS=$(3) \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) flow/sta.tcl > $(BUILD_DIR)/$(1)_$${mode}_sta.log 2>&1 \
	    || { grep -h "ERROR" $(BUILD_DIR)/$(1)_$${mode}_sta.log; exit 1; }; \
	done
	cat $(foreach mode,$(MODES),$(BUILD_DIR)/$(1)_$(mode)_timing.txt) > $@
endef

# ECO RUNS AGAIN AFTER A STUCK ROUTE
# $(1) is the ECO's folder, $(2) its command and $(3) its log's name. A route that stops
# on kept pins without access points (flow/eco_route.py) lists their nets in
# route_stuck_nets.txt and fails; the ECO then runs again from the start with those nets
# routed from the start too, up to ECO_RERUNS times, the listed nets adding up. Each
# stopped run's log is kept as $(3)_stuckN.log.
ECO_RERUNS ?= 2
define eco_reruns
	rm -f $(1)/route_stuck_nets.txt $(1)/$(3)_stuck*.log; \
	free=""; run=0; \
	while ! ECO_ROUTE_FREE_NETS="$$free" $(2) > $(1)/$(3).log 2>&1; do \
	  test -s $(1)/route_stuck_nets.txt || exit 1; \
	  test $$run -lt $(ECO_RERUNS) || { echo "eco: the route still stops on pins without access points after $$run reruns"; exit 1; }; \
	  run=$$((run + 1)); mv $(1)/$(3).log $(1)/$(3)_stuck$$run.log; \
	  free="$$(sort -u $(1)/route_stuck_nets.txt | tr '\n' ' ')"; rm -f $(1)/route_stuck_nets.txt; \
	  echo "eco: the route stopped on pins without access points; run $$((run + 1)) routes $$free from the start"; \
	done
endef

# SYNTHESIS
# The second revision's synthesis is this rule, run by merge-synth in the revision's
# folder with the patched files on the command line. It is the one stage kept there.
ifneq ($(if $(REVISION_DIR),$(findstring command line,$(origin RTL_FILES)),base),)
$(BUILD_DIR)/1_synth.inputs: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or has no files"; exit 1; }
	$(call stamp,$@,$(RTL_FILES) flow/synth.tcl flow/synth_stats.py,BANKS=$(BANKS) VT=$(SYNTH_VT) PERIOD=$(CLOCK_PERIOD_PS) GATES=$(CLOCK_GATE_MIN_FLOPS) $(shell $(YOSYS) -V))

# ABC keeps its scratch files and the Liberty cache under TMPDIR.
$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.inputs
	TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl > $(BUILD_DIR)/1_synth.log 2>&1 || { tail -20 $(BUILD_DIR)/1_synth.log; exit 1; }
	mv $@.tmp $@
	$(PYTHON) flow/synth_stats.py $@ $(BUILD_DIR)/synth_area.txt $(BANKS) > $(BUILD_DIR)/synth_stats.txt
	cat $(BUILD_DIR)/synth_stats.txt
endif

ifeq ($(REVISION_DIR),)
$(BUILD_DIR)/1_synth_timing.inputs: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$@,$< $(SDC_FILES) flow/sta.tcl,COMMIT=$(COMMIT_REGISTERS) $(shell $(OPENROAD) -version))

$(BUILD_DIR)/1_synth_timing.txt: $(BUILD_DIR)/1_synth_timing.inputs
	$(call timing,1_synth,$(BUILD_DIR)/1_synth.v,none)

# FLOORPLAN
# Rows, macros, pins, taps, power grid and the scan flop swap.
FLOORPLAN_SCRIPTS = flow/floorplan.py flow/floorplan.tcl flow/pins.py flow/scan_swap.py flow/pdn.tcl

$(BUILD_DIR)/2_floorplan.inputs: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$@,$< $(FLOORPLAN_SCRIPTS),BANKS=$(BANKS) $(shell $(OPENROAD) -version))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.inputs
	rm -f $@
	$(OPENROAD) -python -exit -threads $(THREADS) flow/floorplan.py > $(BUILD_DIR)/2_floorplan.log 2>&1 || { tail -20 $(BUILD_DIR)/2_floorplan.log; exit 1; }
	@test -f $@

# GLOBAL PLACEMENT
$(BUILD_DIR)/3_place.inputs: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$@,$< flow/place.tcl flow/spares.tcl $(FLOW_SDC),THREADS=$(THREADS) $(shell $(OPENROAD) -version))

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.inputs
	rm -f $@
	$(OPENROAD) -exit -no_init -threads $(THREADS) flow/place.tcl > $(BUILD_DIR)/3_place.log 2>&1 || { tail -20 $(BUILD_DIR)/3_place.log; exit 1; }
	@test -f $@

$(BUILD_DIR)/3_place_timing.inputs: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$@,$< $(SDC_FILES) flow/sta.tcl,COMMIT=$(COMMIT_REGISTERS) $(shell $(OPENROAD) -version))

$(BUILD_DIR)/3_place_timing.txt: $(BUILD_DIR)/3_place_timing.inputs
	$(call timing,3_place,$(BUILD_DIR)/3_place.odb,placement)

# SCAN STITCHING
# Chains by clock domain and by location, with the list of each chain's flops.
$(BUILD_DIR)/4_scan.inputs: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$@,$< flow/scan_stitch.py,$(shell $(OPENROAD) -version))

$(BUILD_DIR)/4_scan.odb: $(BUILD_DIR)/4_scan.inputs
	rm -f $@
	$(OPENROAD) -python -exit -threads $(THREADS) flow/scan_stitch.py > $(BUILD_DIR)/4_scan.log 2>&1 || { tail -20 $(BUILD_DIR)/4_scan.log; exit 1; }
	@test -f $@
	@grep "^scan_stitch" $(BUILD_DIR)/4_scan.log

# CLOCK TREE
# The tree, timing repair at both corners after it, and the clock report.
$(BUILD_DIR)/5_cts.inputs: $(BUILD_DIR)/4_scan.odb FORCE
	$(call stamp,$@,$< flow/cts.tcl flow/repair_cells.tcl flow/hold_branches.tcl $(FLOW_SDC),THREADS=$(THREADS) COMMIT=$(COMMIT_REGISTERS) RESERVE=$(COMMIT_RESERVE_PS) \
	  PERIOD=$(CLOCK_PERIOD_PS) REFERENCE=$(REFERENCE_WITH_PARASITICS) VTS=$(REPAIR_VTS) BRANCHES=$(HOLD_BRANCH_PORTS) $(if $(filter 1,$(PORT_REGISTERS_WITH_SCAN)),SCAN_PORT_REGISTERS=1) $(shell $(OPENROAD) -version))

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/5_cts.inputs
	rm -f $@
	$(OPENROAD) -exit -no_init -threads $(THREADS) flow/cts.tcl > $(BUILD_DIR)/5_cts.log 2>&1 || { tail -20 $(BUILD_DIR)/5_cts.log; exit 1; }
	@test -f $@
	@cat $(BUILD_DIR)/5_cts_report.txt

# ROUTING
# Detailed routing starts only from a global route without overflow.
$(BUILD_DIR)/6_grt.inputs: $(BUILD_DIR)/5_cts.odb FORCE
	$(call stamp,$@,$< flow/route.tcl flow/repair_cells.tcl flow/hold_branches.tcl $(FLOW_SDC),THREADS=$(THREADS) COMMIT=$(COMMIT_REGISTERS) RESERVE=$(COMMIT_RESERVE_PS) \
	  PERIOD=$(CLOCK_PERIOD_PS) REFERENCE=$(REFERENCE_WITH_PARASITICS) VTS=$(REPAIR_VTS) BRANCHES=$(HOLD_BRANCH_PORTS) $(shell $(OPENROAD) -version))

$(BUILD_DIR)/6_grt.odb: $(BUILD_DIR)/6_grt.inputs
	rm -f $@
	ROUTE_STEP=global $(OPENROAD) -exit -no_init -threads $(THREADS) flow/route.tcl > $(BUILD_DIR)/6_grt.log 2>&1 || { tail -20 $(BUILD_DIR)/6_grt.log; exit 1; }
	@test -f $@
	@cat $(BUILD_DIR)/6_grt_report.txt

$(BUILD_DIR)/7_route.inputs: $(BUILD_DIR)/6_grt.odb FORCE
	$(call stamp,$@,$< flow/route.tcl,THREADS=$(THREADS) $(shell $(OPENROAD) -version))

$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/7_route.inputs
	rm -f $@
	ROUTE_STEP=detailed $(OPENROAD) -exit -no_init -threads $(THREADS) flow/route.tcl > $(BUILD_DIR)/7_route.log 2>&1 || { tail -20 $(BUILD_DIR)/7_route.log; exit 1; }
	@test -f $@
	@cat $(BUILD_DIR)/7_route_report.txt

# CONGESTION MAP
$(BUILD_DIR)/6_grt_congestion.inputs: $(BUILD_DIR)/6_grt.odb FORCE
	$(call stamp,$@,$< flow/congestion.tcl flow/heatmap.py flow/png.py,$(shell $(OPENROAD) -version))

$(BUILD_DIR)/6_grt_congestion.png: $(BUILD_DIR)/6_grt_congestion.inputs
	rm -f $@ $(BUILD_DIR)/6_grt_congestion.csv
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -threads $(THREADS) flow/congestion.tcl > $(BUILD_DIR)/6_grt_congestion.log 2>&1
	@test -s $(BUILD_DIR)/6_grt_congestion.csv || { tail -20 $(BUILD_DIR)/6_grt_congestion.log; exit 1; }
	$(PYTHON) flow/heatmap.py $(BUILD_DIR)/6_grt_congestion.csv $@ --columns x0,y0,x1,y1,value \
	  --width-um $$(awk '/^floorplan: die/ {print $$3}' $(BUILD_DIR)/2_floorplan.log) \
	  --height-um $$(awk '/^floorplan: die/ {print $$5}' $(BUILD_DIR)/2_floorplan.log) --scale 0 100 --bin-um 3

congestion-map: $(BUILD_DIR)/6_grt_congestion.png

# TIMING ECO
# Slew, setup and hold that the routed database still misses, with its own extraction,
# repaired by new and resized cells only. When cells change, a second session makes the
# edits in a fresh copy of the routed database and routes the changed nets alone. The
# result is extracted again, and any miss stops the flow before sign-off (the failed
# database is kept as 7_eco_failed.odb).
ECO_SCRIPTS = flow/repair_cells.tcl flow/hold_branches.tcl flow/eco.tcl flow/eco_apply.py flow/eco_route.py flow/eco_fill.tcl flow/eco_check.tcl
ECO_CHECK = $(OPENROAD) -exit -no_init -threads $(THREADS) flow/eco_check.tcl

$(BUILD_DIR)/7_eco.inputs: $(BUILD_DIR)/7_route.odb FORCE
	$(call stamp,$@,$< $(ECO_SCRIPTS) $(FLOW_SDC),THREADS=$(THREADS) VTS=$(REPAIR_VTS) BRANCHES=$(HOLD_BRANCH_PORTS) SWAP_FLOOR=$(SWAP_HOLD_FLOOR_PS) $(shell $(OPENROAD) -version))

$(BUILD_DIR)/7_eco.odb: $(BUILD_DIR)/7_eco.inputs
	rm -f $@ $(BUILD_DIR)/eco_edits.txt $(BUILD_DIR)/eco_check.txt $(BUILD_DIR)/7_eco_failed.odb
	$(OPENROAD) -exit -no_init flow/eco.tcl > $(BUILD_DIR)/7_eco.log 2>&1 || { tail -20 $(BUILD_DIR)/7_eco.log; exit 1; }
	@test -f $@ || ( $(call eco_reruns,$(BUILD_DIR),$(OPENROAD) -python -exit -no_init -threads $(THREADS) flow/eco_apply.py,7_eco_apply) ) \
	  || { tail -20 $(BUILD_DIR)/7_eco_apply.log; rm -f $@; exit 1; }
	@test -f $@
	@cat $(BUILD_DIR)/eco_report.txt
	ECO_CHECK_INPUT=$@ ECO_CHECK_REPORT=$(BUILD_DIR)/eco_check.txt $(ECO_CHECK) > $(BUILD_DIR)/7_eco_check.log 2>&1 \
	  || { cat $(BUILD_DIR)/eco_check.txt; tail -5 $(BUILD_DIR)/7_eco_check.log; mv $@ $(BUILD_DIR)/7_eco_failed.odb; exit 1; }
	@cat $(BUILD_DIR)/eco_check.txt

# FINAL DATABASE AND GDS
$(BUILD_DIR)/8_final.inputs: $(BUILD_DIR)/7_eco.odb FORCE
	$(call stamp,$@,$< flow/final.tcl flow/picture.tcl flow/stream.py,$(shell $(OPENROAD) -version))

$(BUILD_DIR)/8_final.gds: $(BUILD_DIR)/8_final.inputs
	rm -f $@ $(BUILD_DIR)/8_final.odb
	$(OPENROAD) -exit -no_init flow/final.tcl > $(BUILD_DIR)/8_final.log 2>&1 || { tail -20 $(BUILD_DIR)/8_final.log; exit 1; }
	$(PYTHON_EXE) flow/stream.py > $(BUILD_DIR)/8_stream.log 2>&1 || { tail -20 $(BUILD_DIR)/8_stream.log; exit 1; }
	@tail -1 $(BUILD_DIR)/8_stream.log
endif

# SIGN-OFF
# The whole sign-off run on the final database and GDS, then the project's own checks,
# for the base, then for the second revision, which its ECO builds on the base, and then
# for the third, a metal-only fix on the second.
SIGNOFF_OUT = build/signoff/qmv

# SIGNOFF_FLAGS=--record writes runs/signoff.csv from the base's run, MERGE_SIGNOFF_FLAGS
# goes to the second revision's, FIX_SIGNOFF_FLAGS to the third's and GRADE_SIGNOFF_FLAGS
# to the grade's. The run records the machine that it ran on.
# The 1.2 GHz grade (flow/grade.mk) is built beside the base and the revisions, at its own
# thread count (GRADE_THREADS, 6, beside THREADS, 8), with its log in
# build/signoff/grade_final.log; its sign-off follows the third revision's, so that the
# sign-off runs never write runs/signoff.csv at once. SIGNOFF_GRADE=0 leaves the grade out.
SIGNOFF_GRADE ?= 1

signoff:
	@mkdir -p build/signoff
	@{ grep -m1 "model name" /proc/cpuinfo; grep -m1 "cpu family" /proc/cpuinfo; grep -m1 "^model\s" /proc/cpuinfo; \
	  grep -m1 stepping /proc/cpuinfo; echo "cores: $$(nproc)"; echo "threads: $(THREADS)"; \
	  test "$(SIGNOFF_GRADE)" = 0 || echo "grade threads: $(GRADE_THREADS)"; } | tee build/signoff/machine.txt
	@rm -f build/signoff/grade_final.status
	@if [ "$(SIGNOFF_GRADE)" != 0 ]; then \
	  { $(MAKE) --no-print-directory grade-final > build/signoff/grade_final.log 2>&1; \
	    echo $$? > build/signoff/grade_final.status; } & \
	fi; \
	$(MAKE) --no-print-directory final; status=$$?; \
	if [ $$status = 0 ]; then \
	  signoff run signoff/qmv.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	  $(MAKE) own-checks OWN_STAGE=8_final || status=1; \
	  $(MAKE) unit-picture || status=1; \
	  $(MAKE) routed-picture || status=1; \
	  $(MAKE) fingerprints || status=1; \
	  $(MAKE) merge-signoff || status=1; \
	  $(MAKE) fix-signoff || status=1; \
	fi; \
	wait; \
	if [ "$(SIGNOFF_GRADE)" != 0 ]; then \
	  tail -20 build/signoff/grade_final.log; \
	  if [ "$$(cat build/signoff/grade_final.status 2>/dev/null)" = 0 ] && [ -f build/qmv/8_final.odb ]; then \
	    $(MAKE) grade-signoff || status=1; \
	  else \
	    echo "signoff: the grade's flow failed or the base has no final database; qmv-1200 is not signed off"; status=1; \
	  fi; \
	fi; \
	exit $$status

# The second revision, by the functional ECO on the routed base (flow/merge.mk).
MERGE_SIGNOFF_OUT = build/signoff/qmv-merge
MERGE_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("build/qmv-merge/design.json"))["files"]))' 2>/dev/null)

merge-signoff: merge-final
	signoff run signoff/qmv-merge.toml $(MERGE_SIGNOFF_FLAGS) --out $(MERGE_SIGNOFF_OUT); status=$$?; \
	$(MAKE) merge-own-checks || status=1; \
	$(MAKE) unit-picture BUILD_DIR=build/qmv-merge || status=1; \
	$(MAKE) routed-picture BUILD_DIR=build/qmv-merge || status=1; \
	$(MAKE) fingerprints BUILD_DIR=build/qmv-merge FINGERPRINT_STAGES="7_eco 8_final" || status=1; \
	exit $$status

merge-own-checks:
	$(call own_check,merge_four_state,four-state BUILD_DIR=build/qmv-merge FOUR_STATE_RTL="$(MERGE_RTL)")
	$(call own_check,merge_layout,check-layout BUILD_DIR=build/qmv-merge STAGE=8_final)
	$(call own_check,merge_commit_loop,commit-loop BUILD_DIR=build/qmv-merge SIGNOFF_OUT=$(MERGE_SIGNOFF_OUT) COMMIT_RESERVE_PS=0)
	$(call own_check,merge_scan_shift,scan-shift BUILD_DIR=build/qmv-merge SCAN_SHIFT_STAGE=8_final)
	$(call own_check,merge_macros,check-macros BUILD_DIR=build/qmv-merge)
	$(call own_check,merge_macros_bad_input,check-macros-bad-input BUILD_DIR=build/qmv-merge)
	$(call own_check,merge_spares,check-spares BUILD_DIR=build/qmv-merge)

# SRAM PLACEMENT OF THE SECOND REVISION
# The frozen table of the sign-off run cannot hold the macros alone, so each macro of
# the revision is compared with the base: master, origin, orientation and status.
MACRO_BASE_ODB ?= build/qmv/8_final.odb
MACRO_ECO_ODB ?= build/qmv-merge/8_final.odb
MACRO_BAD_DIR = $(BUILD_DIR)/check_macros_bad
MACRO_CHECK = $(OPENROAD) -python -exit -no_init -threads 1 flow/check_macros.py

check-macros:
	@mkdir -p $(BUILD_DIR)
	@rm -f $(BUILD_DIR)/check_macros.txt
	@BASE_ODB=$(MACRO_BASE_ODB) ECO_ODB=$(MACRO_ECO_ODB) MACRO_REPORT=$(BUILD_DIR)/check_macros.txt \
	  $(MACRO_CHECK) > $(BUILD_DIR)/check_macros.log 2>&1; \
	status=$$?; \
	if [ -f $(BUILD_DIR)/check_macros.txt ]; then cat $(BUILD_DIR)/check_macros.txt; \
	else tail -20 $(BUILD_DIR)/check_macros.log; echo "check_macros: FAIL, exit $$status without a report"; exit 1; fi; \
	exit $$status

# The first macro of the base is moved east by one site and the last one is mirrored
# in place, in a copy that the check must fail with both named.
define MACRO_DAMAGE_TCL
read_db $(MACRO_BASE_ODB)
set block [ord::get_db_block]
set macros {}
foreach inst [$$block getInsts] {
  if {[[$$inst getMaster] isBlock]} { lappend macros $$inst }
}
set site [[[lindex [$$block getRows] 0] getSite] getWidth]
set moved [lindex $$macros 0]
set status [$$moved getPlacementStatus]
lassign [$$moved getLocation] x y
$$moved setPlacementStatus PLACED
$$moved setLocation [expr {$$x + $$site}] $$y
$$moved setPlacementStatus $$status
set mirrored [lindex $$macros end]
set status [$$mirrored getPlacementStatus]
set orient [expr {[$$mirrored getOrient] eq "MX" ? "R0" : "MX"}]
lassign [$$mirrored getLocation] x y
$$mirrored setPlacementStatus PLACED
$$mirrored setOrient $$orient
$$mirrored setLocation $$x $$y
$$mirrored setPlacementStatus $$status
set expected [open $(MACRO_BAD_DIR)/expected.txt w]
puts $$expected "check_macros: MISS [$$moved getName] is "
puts $$expected "check_macros: MISS [$$mirrored getName] is "
close $$expected
write_db $(MACRO_BAD_DIR)/moved.odb
endef

check-macros-bad-input: export MACRO_DAMAGE = $(MACRO_DAMAGE_TCL)
check-macros-bad-input:
	@test -f $(MACRO_BASE_ODB) || { echo "check_macros_bad_input: FAIL, $(MACRO_BASE_ODB) is missing"; exit 1; }
	@mkdir -p $(MACRO_BAD_DIR)
	@rm -f $(MACRO_BAD_DIR)/moved.odb $(MACRO_BAD_DIR)/expected.txt $(MACRO_BAD_DIR)/moved.txt
	@printf '%s\n' "$$MACRO_DAMAGE" | $(OPENROAD) -exit -no_init -threads 1 /dev/stdin > $(MACRO_BAD_DIR)/damage.log 2>&1 \
	  || { tail -5 $(MACRO_BAD_DIR)/damage.log; echo "check_macros_bad_input: FAIL, no damaged copy"; exit 1; }
	@BASE_ODB=$(MACRO_BASE_ODB) ECO_ODB=$(MACRO_BAD_DIR)/moved.odb MACRO_REPORT=$(MACRO_BAD_DIR)/moved.txt \
	  $(MACRO_CHECK) > $(MACRO_BAD_DIR)/moved.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || [ ! -f $(MACRO_BAD_DIR)/moved.txt ]; then \
	  tail -20 $(MACRO_BAD_DIR)/moved.log; \
	  echo "check_macros_bad_input: FAIL, the check of the damaged copy exits with $$status, not 1"; exit 1; \
	fi
	@grep "MISS\|differ" $(MACRO_BAD_DIR)/moved.txt
	@while read -r line; do \
	  grep -qF "$$line" $(MACRO_BAD_DIR)/moved.txt \
	    || { echo "check_macros_bad_input: FAIL, not reported: $$line"; exit 1; }; \
	done < $(MACRO_BAD_DIR)/expected.txt
	@grep -q "^check_macros: 2 of [0-9]* macros differ" $(MACRO_BAD_DIR)/moved.txt \
	  || { echo "check_macros_bad_input: FAIL, other macros than the two damaged ones differ"; exit 1; }
	@echo "check_macros_bad_input: PASS"

# DROP MAPS
# Static drop of each rail from the last sign-off run, in mV below VDD (0.7 V at TT)
# and above VSS.
drop-map:
	@for net in VDD VSS; do \
	  test -f $(SIGNOFF_OUT)/ir/$$net.voltage.csv || { echo "drop map: $(SIGNOFF_OUT)/ir/$$net.voltage.csv is missing"; exit 1; }; \
	  { echo x,y,value; awk -F, -v net=$$net 'NR > 1 { v = $$6 * 1000; if (net == "VDD") v = 700 - v; print $$4 "," $$5 "," v }' \
	      $(SIGNOFF_OUT)/ir/$$net.voltage.csv; } > $(BUILD_DIR)/drop_$$net.csv; \
	  $(PYTHON) flow/heatmap.py $(BUILD_DIR)/drop_$$net.csv $(BUILD_DIR)/drop_$$net.png --columns x,y,value \
	    --width-um $$(awk '/^floorplan: die/ {print $$3}' $(BUILD_DIR)/2_floorplan.log) \
	    --height-um $$(awk '/^floorplan: die/ {print $$5}' $(BUILD_DIR)/2_floorplan.log) --scale 0 21 --bin-um 3 || exit 1; \
	done

# OWN CHECKS
# A check that fails is a miss. A miss listed in signoff/pending under own:KEY passes
# only within the bounds that its row states as [bounds NAME=VALUE ...]: the check takes
# them as OWN_BOUNDS, passes a figure within its bound with "within the listed bound",
# and fails beyond it. A listed check that meets its limits fails until its row is removed.
OWN_STAGE ?= 8_final
OWN_DIR = build/own

define own_check
	@mkdir -p $(OWN_DIR); rm -f $(OWN_DIR)/$(1).out $(OWN_DIR)/$(1).status; \
	listed=$$(grep -s "^own:$(1) " signoff/pending); \
	bounds=$$(printf '%s' "$$listed" | sed -n 's/.*\[bounds \([^]]*\)\].*/\1/p'); \
	if [ -n "$$listed" ] && [ -z "$$bounds" ]; then echo "own check $(1): FAIL, its row in signoff/pending states no bounds"; exit 1; fi; \
	{ $(MAKE) --no-print-directory $(2) OWN_BOUNDS="$$bounds"; echo $$? > $(OWN_DIR)/$(1).status; } 2>&1 | tee $(OWN_DIR)/$(1).out; \
	status=$$(cat $(OWN_DIR)/$(1).status); \
	if [ "$$status" != 0 ]; then \
	  echo "own check $(1): FAIL$${bounds:+, beyond the bounds listed in signoff/pending ($$bounds)}"; exit 1; \
	elif grep -q "within the listed bound" $(OWN_DIR)/$(1).out; then \
	  echo "own check $(1): MISS within its listed bounds ($$bounds): $${listed#* }"; \
	elif [ -n "$$listed" ]; then \
	  echo "own check $(1): PASS but listed in signoff/pending, remove the row"; exit 1; \
	else \
	  echo "own check $(1): PASS"; \
	fi
endef

own-checks-rtl:
	$(call own_check,four_state,four-state)
	$(call own_check,four_state_bad_input,four-state-bad-input)

own-checks-placed:
	$(call own_check,floorplan,check-place)
	$(call own_check,floorplan_bad_input,-C tests/floorplan_check BUILD_DIR=$(BUILD_DIR))
	$(call own_check,layout_placed,check-layout STAGE=3_place)
	$(call own_check,spares_placed,check-spares SPARES_ODB=$(BUILD_DIR)/3_place.odb SPARES_REPORT=$(BUILD_DIR)/check_spares_3_place.txt)
	$(call own_check,layout_bad_input,check-layout-bad-input)

# The commit loop's reserve for the second revision, on the routed database with the
# SPEF of the last sign-off run.
commit-loop:
	LOOP_ODB=$(BUILD_DIR)/$(OWN_STAGE).odb LOOP_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/commit_loop.tcl > $(BUILD_DIR)/commit_loop.log 2>&1; \
	status=$$?; grep "^commit_loop" $(BUILD_DIR)/commit_loop.log || tail -5 $(BUILD_DIR)/commit_loop.log; exit $$status

own-checks: own-checks-rtl own-checks-placed
	$(call own_check,commit_loop,commit-loop)
	$(call own_check,layout,check-layout STAGE=$(OWN_STAGE))
	$(call own_check,spares,check-spares SPARES_ODB=$(BUILD_DIR)/$(OWN_STAGE).odb)
	$(call own_check,spares_bad_input,check-spares-bad-input SPARES_ODB=$(BUILD_DIR)/$(OWN_STAGE).odb)
	$(call own_check,scan_shift,scan-shift SCAN_SHIFT_STAGE=$(OWN_STAGE))
	$(call own_check,scan_shift_bad_input,scan-shift-bad-input SCAN_SHIFT_STAGE=$(OWN_STAGE))
	$(call own_check,eco_check_bad_input,eco-check-bad-input)

# CHECKS
check-place: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) -python -exit flow/check_floorplan.py $< > $(BUILD_DIR)/check_place.log 2>&1 || { cat $(BUILD_DIR)/check_place.log; exit 1; }
	@grep "^check_floorplan" $(BUILD_DIR)/check_place.log

early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/qmv.toml --early $<

clean-flow:
	rm -rf $(BUILD_DIR)

# CONTINUOUS INTEGRATION
# The sign-off groups that need only the sources, the flow through global
# placement with its own checks, and the early sign-off of the placed database.
CI_OUT = build/signoff-ci

ci:
	signoff run signoff/qmv.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function
	$(MAKE) merge-src
	signoff run signoff/qmv-merge.toml --only lock,design,bench --out $(CI_OUT)/merge-function
	$(MAKE) fix-src
	signoff run signoff/qmv-fix.toml --only lock,design,bench --out $(CI_OUT)/fix-function
	$(MAKE) grade-files-check grade-files-bad-input
	signoff run signoff/qmv-1200.toml --only lock,design,bench --out $(CI_OUT)/grade-function
	$(MAKE) ci-flow
	signoff run signoff/qmv.toml --early $(BUILD_DIR)/3_place.odb --out $(CI_OUT)/early
	$(MAKE) own-checks-rtl own-checks-placed
	$(MAKE) path-map-test
	$(MAKE) eco-reruns-test
	/usr/bin/python3 -m pytest -q model/tests

FORCE:
