BUILD_DIR ?= build/qmv
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3
IVERILOG ?= iverilog
VVP ?= vvp

# SCAN SHIFT SIMULATION
# The database of one stage is simulated as it stands and is never rebuilt from here.
SCAN_SHIFT_STAGE ?= 4_scan
SCAN_SHIFT_SEED ?= 1
SCAN_SHIFT_ODB = $(BUILD_DIR)/$(SCAN_SHIFT_STAGE).odb
SCAN_SHIFT_DIR = $(BUILD_DIR)/scan_shift/$(SCAN_SHIFT_STAGE)
SCAN_CHAINS = $(BUILD_DIR)/scan_chains.txt
SCAN_SHIFT_MACROS = sim/fakeregfile_128x64.v sim/fakeram_256x64.v
SCAN_SHIFT_TIMEOUT = 900

export FLOW_HOME

.PHONY: scan-shift scan-shift-bad-input scan-shift-netlist

# Cell models, compilation and simulation of the netlist $(1). The response is written
# beside it, in $(1:.v=_response.txt).
define scan_shift_simulate
	$(PYTHON) tests/scan_shift/cell_models.py $(1) $(1:.v=_cells.v)
	$(IVERILOG) -g2012 -s scan_shift_tb \
	  -Pscan_shift_tb.CHAINS=$$(awk 'NR == 1 {print length($$2)}' $(SCAN_SHIFT_DIR)/stimulus.txt) \
	  -o $(1:.v=.vvp) $(1:.v=_cells.v) $(SCAN_SHIFT_MACROS) $(1) tests/scan_shift/scan_shift_tb.sv \
	  > $(1:.v=_compile.log) 2>&1 || { tail -20 $(1:.v=_compile.log); exit 1; }
	@if grep -qi "warning" $(1:.v=_compile.log); then grep -i -m10 "warning" $(1:.v=_compile.log); exit 1; fi
	rm -f $(1:.v=_response.txt)
	timeout $(SCAN_SHIFT_TIMEOUT) $(VVP) -n $(1:.v=.vvp) +stimulus=$(SCAN_SHIFT_DIR)/stimulus.txt \
	  +response=$(1:.v=_response.txt) > $(1:.v=_sim.log) 2>&1 || { tail -20 $(1:.v=_sim.log); exit 1; }
endef

scan-shift-netlist:
	@test -f $(SCAN_SHIFT_ODB) || { echo "scan_shift: FAIL, $(SCAN_SHIFT_ODB) is missing"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan_shift: FAIL, $(SCAN_CHAINS) is missing"; exit 1; }
	@mkdir -p $(SCAN_SHIFT_DIR)
	rm -f $(SCAN_SHIFT_DIR)/netlist.v
	SCAN_SHIFT_ODB=$(SCAN_SHIFT_ODB) SCAN_SHIFT_NETLIST=$(SCAN_SHIFT_DIR)/netlist.v \
	  $(OPENROAD) -exit -no_init -threads 1 tests/scan_shift/write_netlist.tcl > $(SCAN_SHIFT_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_SHIFT_DIR)/netlist.log; exit 1; }
	@test -s $(SCAN_SHIFT_DIR)/netlist.v || { echo "scan_shift: FAIL, no netlist written"; exit 1; }
	$(PYTHON) tests/scan_shift/scan_shift.py stimulus --seed $(SCAN_SHIFT_SEED) \
	  $(SCAN_CHAINS) $(SCAN_SHIFT_DIR)/netlist.v $(SCAN_SHIFT_DIR)/stimulus.txt

# Every chain must return its own input after its listed length, on its own clock.
scan-shift: scan-shift-netlist
	@date +%s > $(SCAN_SHIFT_DIR)/start
	$(call scan_shift_simulate,$(SCAN_SHIFT_DIR)/netlist.v)
	$(PYTHON) tests/scan_shift/scan_shift.py check $(SCAN_CHAINS) $(SCAN_SHIFT_DIR)/netlist.v \
	  $(SCAN_SHIFT_DIR)/stimulus.txt $(SCAN_SHIFT_DIR)/netlist_response.txt $(SCAN_SHIFT_DIR)/report.txt
	@echo "scan_shift: $(SCAN_SHIFT_STAGE) simulated in $$(( $$(date +%s) - $$(cat $(SCAN_SHIFT_DIR)/start) )) s"

# A copy with two scan inputs swapped, one flop bypassed, one flop on the other clock
# and one link open must fail on exactly those chains, each for its own reason.
scan-shift-bad-input: scan-shift-netlist
	$(PYTHON) tests/scan_shift/damage.py $(SCAN_SHIFT_DIR)/netlist.v $(SCAN_CHAINS) \
	  $(SCAN_SHIFT_DIR)/damaged.v $(SCAN_SHIFT_DIR)/damaged_expected.txt
	$(call scan_shift_simulate,$(SCAN_SHIFT_DIR)/damaged.v)
	@$(PYTHON) tests/scan_shift/scan_shift.py check $(SCAN_CHAINS) $(SCAN_SHIFT_DIR)/damaged.v \
	  $(SCAN_SHIFT_DIR)/stimulus.txt $(SCAN_SHIFT_DIR)/damaged_response.txt $(SCAN_SHIFT_DIR)/damaged_report.txt \
	  > $(SCAN_SHIFT_DIR)/damaged_check.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then \
	  cat $(SCAN_SHIFT_DIR)/damaged_check.log; \
	  echo "scan_shift_bad_input: FAIL, the check of the damaged netlist exits with $$status, not 1"; exit 1; \
	fi
	@grep "FAIL:" $(SCAN_SHIFT_DIR)/damaged_report.txt
	@while read -r line; do \
	  grep -qxF "$$line" $(SCAN_SHIFT_DIR)/damaged_report.txt \
	    || { echo "scan_shift_bad_input: FAIL, not reported: $$line"; exit 1; }; \
	done < $(SCAN_SHIFT_DIR)/damaged_expected.txt
	@echo "scan_shift_bad_input: PASS"
