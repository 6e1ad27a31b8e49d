REVISIONS := build/revisions
MERGE_DIR ?= build/qmv-merge
FIX_DIR ?= build/qmv-fix
VERILATOR ?= verilator
PYTHON ?= python3
TRACE_VFLAGS := --binary --timing -Wno-fatal --timescale 1ns/1ps -j 0 --output-split 4000 --output-split-cfuncs 200
TRACE_PERIOD := +period_ns=0.888
TRACE_MACROS := sim/fakeregfile_128x64.v sim/fakeram_256x64.v

.PHONY: revisions revisions-report revisions-fault fix-revisions fix-revisions-report fix-bench-bad-input

# The patched copy comes from merge-src of the top Makefile, then this file runs again
# so that the copy's files are read after it was made.
revisions:
	$(MAKE) --no-print-directory merge-src
	$(MAKE) --no-print-directory -f tb/trace/revisions.mk revisions-report

# BASE REVISION WITH THE MERGE TESTS
# The merge workload exists only in the test patch, so the base RTL runs with a copy of
# the bench that has the test patch applied and MERGE_REVISION left undefined.
$(REVISIONS)/base/src/tb/qmv_tb.sv: eco/merge_tb.patch design.json $(wildcard tb/*.sv tb/*.svh tb/*.mk)
	rm -rf $(REVISIONS)/base/src
	mkdir -p $(REVISIONS)/base/src
	cp -r tb design.json $(REVISIONS)/base/src/
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(REVISIONS)/base/src < eco/merge_tb.patch

$(REVISIONS)/base/obj/qmv_trace: $(REVISIONS)/base/src/tb/qmv_tb.sv $(wildcard rtl/*.sv) $(TRACE_MACROS) tb/trace/qmv_trace.sv
	$(VERILATOR) $(TRACE_VFLAGS) -I$(REVISIONS)/base/src/tb --top-module qmv_trace $(TRACE_MACROS) \
	  $(sort $(wildcard rtl/*.sv)) $(REVISIONS)/base/src/tb/qmv_tb.sv tb/trace/qmv_trace.sv \
	  -Mdir $(REVISIONS)/base/obj -o qmv_trace > $(REVISIONS)/base/build.log 2>&1 || (tail -40 $(REVISIONS)/base/build.log; false)

# SECOND REVISION
MERGE_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(MERGE_DIR)/design.json"))["files"]))')

$(REVISIONS)/merge/obj/qmv_trace: $(MERGE_DIR)/design.json $(wildcard $(MERGE_DIR)/src/rtl/*.sv $(MERGE_DIR)/src/tb/*.sv*) tb/trace/qmv_trace.sv
	@mkdir -p $(REVISIONS)/merge
	$(VERILATOR) $(TRACE_VFLAGS) +define+MERGE_REVISION -I$(MERGE_DIR)/src/tb --top-module qmv_trace \
	  $(addprefix $(MERGE_DIR)/src/,$(TRACE_MACROS)) $(MERGE_RTL) $(MERGE_DIR)/src/tb/qmv_tb.sv tb/trace/qmv_trace.sv \
	  -Mdir $(REVISIONS)/merge/obj -o qmv_trace > $(REVISIONS)/merge/build.log 2>&1 || (tail -40 $(REVISIONS)/merge/build.log; false)

# THIRD REVISION
# The second revision's RTL runs the third revision's tests in a copy of its own bench with
# the test patch applied and FIX_REVISION left undefined.
FIX_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(FIX_DIR)/design.json"))["files"]))')

$(REVISIONS)/merge-fix/src/tb/qmv_tb.sv: eco/fix_tb.patch $(MERGE_DIR)/design.json
	rm -rf $(REVISIONS)/merge-fix/src
	mkdir -p $(REVISIONS)/merge-fix/src
	cp -r $(MERGE_DIR)/src/tb $(MERGE_DIR)/src/design.json $(REVISIONS)/merge-fix/src/
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(REVISIONS)/merge-fix/src < eco/fix_tb.patch

$(REVISIONS)/merge-fix/obj/qmv_trace: $(REVISIONS)/merge-fix/src/tb/qmv_tb.sv $(wildcard $(MERGE_DIR)/src/rtl/*.sv) tb/trace/qmv_trace.sv
	$(VERILATOR) $(TRACE_VFLAGS) +define+MERGE_REVISION -I$(REVISIONS)/merge-fix/src/tb --top-module qmv_trace \
	  $(addprefix $(MERGE_DIR)/src/,$(TRACE_MACROS)) $(MERGE_RTL) $(REVISIONS)/merge-fix/src/tb/qmv_tb.sv tb/trace/qmv_trace.sv \
	  -Mdir $(REVISIONS)/merge-fix/obj -o qmv_trace > $(REVISIONS)/merge-fix/build.log 2>&1 || (tail -40 $(REVISIONS)/merge-fix/build.log; false)

$(REVISIONS)/fix/obj/qmv_trace: $(FIX_DIR)/design.json $(wildcard $(FIX_DIR)/src/rtl/*.sv $(FIX_DIR)/src/tb/*.sv*) tb/trace/qmv_trace.sv
	@mkdir -p $(REVISIONS)/fix
	$(VERILATOR) $(TRACE_VFLAGS) +define+MERGE_REVISION +define+FIX_REVISION -I$(FIX_DIR)/src/tb --top-module qmv_trace \
	  $(addprefix $(FIX_DIR)/src/,$(TRACE_MACROS)) $(FIX_RTL) $(FIX_DIR)/src/tb/qmv_tb.sv tb/trace/qmv_trace.sv \
	  -Mdir $(REVISIONS)/fix/obj -o qmv_trace > $(REVISIONS)/fix/build.log 2>&1 || (tail -40 $(REVISIONS)/fix/build.log; false)

# The third revision's bench on the second revision's RTL, which its old-address test
# must fail on counter 14.
$(REVISIONS)/fix-bad/obj/qmv_trace: $(FIX_DIR)/design.json $(wildcard $(MERGE_DIR)/src/rtl/*.sv $(FIX_DIR)/src/tb/*.sv*) tb/trace/qmv_trace.sv
	@mkdir -p $(REVISIONS)/fix-bad
	$(VERILATOR) $(TRACE_VFLAGS) +define+MERGE_REVISION +define+FIX_REVISION -I$(FIX_DIR)/src/tb --top-module qmv_trace \
	  $(addprefix $(MERGE_DIR)/src/,$(TRACE_MACROS)) $(MERGE_RTL) $(FIX_DIR)/src/tb/qmv_tb.sv tb/trace/qmv_trace.sv \
	  -Mdir $(REVISIONS)/fix-bad/obj -o qmv_trace > $(REVISIONS)/fix-bad/build.log 2>&1 || (tail -40 $(REVISIONS)/fix-bad/build.log; false)

# TRACES
# A run that fails its own checks still leaves its trace. The report names the failure,
# and the comparison then fails on the records that are missing.
define trace_run
	$(REVISIONS)/$(1)/obj/qmv_trace +test=$(2) $(TRACE_PERIOD) +trace_file=$@ > $(@:.raw=.log) 2>&1 || true
	@grep -m1 "^BENCH FAIL" $(@:.raw=.log) || grep "^BENCH PASS" $(@:.raw=.log) || echo "$(1)/$(2): no verdict"
endef

$(REVISIONS)/%.raw: $(REVISIONS)/base/obj/qmv_trace $(REVISIONS)/merge/obj/qmv_trace
	$(call trace_run,$(firstword $(subst /, ,$*)),$(notdir $*))

$(REVISIONS)/merge-fix/%.raw: $(REVISIONS)/merge-fix/obj/qmv_trace
	$(call trace_run,merge-fix,$*)

$(REVISIONS)/fix/%.raw: $(REVISIONS)/fix/obj/qmv_trace
	$(call trace_run,fix,$*)

$(REVISIONS)/fix-bad/%.raw: $(REVISIONS)/fix-bad/obj/qmv_trace
	$(call trace_run,fix-bad,$*)

$(REVISIONS)/%.trace: $(REVISIONS)/%.raw
	$(PYTHON) tb/trace/port_trace.py pack $< $@

# COMPARISON
# The sustained workload is compared with the base revision's committed record, the
# merge workload with the base RTL's run of the same stimulus.
REVISION_TRACES := $(REVISIONS)/merge/workload.trace $(REVISIONS)/base/merge_workload.trace $(REVISIONS)/merge/merge_workload.trace
.SECONDARY: $(REVISION_TRACES:.trace=.raw)

revisions-report: $(REVISION_TRACES)
	@rm -f $(REVISIONS)/report.txt
	@for run in merge/workload base/merge_workload merge/merge_workload; do \
	  printf '%-22s %s\n' "$$run" "$$(grep -m1 '^BENCH FAIL' $(REVISIONS)/$$run.log || grep -m1 '^BENCH PASS' $(REVISIONS)/$$run.log || echo 'no verdict')"; \
	done > $(REVISIONS)/report.txt
	@echo >> $(REVISIONS)/report.txt
	@status=0; \
	$(PYTHON) tb/trace/revision_compare.py workload tests/cases/qmv_workload.trace $(REVISIONS)/merge/workload.trace \
	  --raw $(REVISIONS)/merge/workload.raw --report $(REVISIONS)/report.txt > /dev/null || status=1; \
	$(PYTHON) tb/trace/revision_compare.py merge_workload $(REVISIONS)/base/merge_workload.trace $(REVISIONS)/merge/merge_workload.trace \
	  --raw $(REVISIONS)/merge/merge_workload.raw --report $(REVISIONS)/report.txt > /dev/null || status=1; \
	grep -q "BENCH FAIL\|no verdict" $(REVISIONS)/report.txt && status=1; \
	cat $(REVISIONS)/report.txt; \
	exit $$status

# The second and third revisions on the same stimulus, where only counter 14 replies may
# differ.
FIX_RUNS := workload merge_workload old_address
FIX_TRACES := $(foreach run,$(FIX_RUNS),$(REVISIONS)/merge-fix/$(run).trace $(REVISIONS)/fix/$(run).trace)
.SECONDARY: $(FIX_TRACES:.trace=.raw)

fix-revisions:
	$(MAKE) --no-print-directory merge-src fix-src
	$(MAKE) --no-print-directory -f tb/trace/revisions.mk fix-revisions-report

fix-revisions-report: $(FIX_TRACES)
	@rm -f $(REVISIONS)/fix_report.txt
	@for run in $(FIX_RUNS); do \
	  for revision in merge-fix fix; do \
	    printf '%-22s %s\n' "$$revision/$$run" "$$(grep -m1 '^BENCH FAIL' $(REVISIONS)/$$revision/$$run.log || grep -m1 '^BENCH PASS' $(REVISIONS)/$$revision/$$run.log || echo 'no verdict')"; \
	  done; \
	done > $(REVISIONS)/fix_report.txt
	@echo >> $(REVISIONS)/fix_report.txt
	@status=0; \
	for run in $(FIX_RUNS); do \
	  $(PYTHON) tb/trace/revision_compare.py $$run $(REVISIONS)/merge-fix/$$run.trace $(REVISIONS)/fix/$$run.trace --third \
	    --raw $(REVISIONS)/fix/$$run.raw --report $(REVISIONS)/fix_report.txt > /dev/null || status=1; \
	done; \
	grep -q "BENCH FAIL\|no verdict" $(REVISIONS)/fix_report.txt && status=1; \
	cat $(REVISIONS)/fix_report.txt; \
	exit $$status

fix-bench-bad-input:
	$(MAKE) --no-print-directory merge-src fix-src
	rm -f $(REVISIONS)/fix-bad/old_address.raw
	$(MAKE) --no-print-directory -f tb/trace/revisions.mk $(REVISIONS)/fix-bad/old_address.raw
	@grep -q "^BENCH FAIL old_address: .*counter 14" $(REVISIONS)/fix-bad/old_address.log \
	  || { echo "fix bench bad input: FAIL, the old-address test does not fail its counter 14 check"; exit 1; }
	@echo "fix bench bad input: PASS, the old-address test fails on the second revision"

# The comparison must fail on a merge-workload trace with one verdict bit flipped.
FAULT_RUN ?= merge_workload
revisions-fault: $(REVISIONS)/base/$(FAULT_RUN).trace $(REVISIONS)/merge/$(FAULT_RUN).trace
	$(PYTHON) -c "$$FLIP_VERDICT_BIT" $(REVISIONS)/merge/$(FAULT_RUN).trace $(REVISIONS)/fault.trace
	! $(PYTHON) tb/trace/revision_compare.py $(FAULT_RUN)_fault $(REVISIONS)/base/$(FAULT_RUN).trace \
	  $(REVISIONS)/fault.trace --raw $(REVISIONS)/merge/$(FAULT_RUN).raw > $(REVISIONS)/fault.txt
	grep "^REVISIONS DIFFER" $(REVISIONS)/fault.txt
	grep -A3 "Unexplained" $(REVISIONS)/fault.txt

# Flips bit 7 (the state field) of the first pipe 0 verdict, which no merge explains.
define FLIP_VERDICT_BIT
import sys
from pathlib import Path
sys.path.insert(0, "tb/trace")
from port_trace import CORE_FIELDS
valid = 2 + CORE_FIELDS.index("vd0_valid")
data = 2 + CORE_FIELDS.index("vd0_data")
lines = Path(sys.argv[1]).read_text().splitlines()
for number, line in enumerate(lines):
    words = line.split()
    if words and words[0] == "C" and words[valid] == "1":
        words[data] = f"{int(words[data], 16) ^ 0x80:016x}"
        lines[number] = " ".join(words)
        print(f"flipped vd0_data bit 7 in clk_core cycle {words[1]}")
        break
Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
endef
export FLIP_VERDICT_BIT
