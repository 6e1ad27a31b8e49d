FIX_DIR ?= build/qmv-fix
FIX_BASE_DIR ?= build/qmv-merge
FIX_THREADS ?= $(THREADS)
FIX_SCRIPTS = flow/eco_fix.py flow/eco_session.py flow/eco_merge.tcl flow/eco_netlist.py flow/eco_route.py flow/eco_check.tcl flow/wires.py
FIX_SLACK_ROOM_PS ?= 10
FIX_ROUTE_ITERATIONS ?= 20

.PHONY: fix-eco fix-final

# METAL-ONLY ECO
# The fix's gates (eco/fix_delta.v) go onto free spares of the second revision's final
# database, proved equal to the patched synthesis before the route. Only the nets whose
# pins changed are routed. The netlist of the revision is 1_eco.v, and the spares that
# it uses are listed in spares_used.txt.
$(FIX_DIR)/7_eco.inputs: $(FIX_BASE_DIR)/8_final.odb $(FIX_DIR)/1_synth.v FORCE
	$(call stamp,$@,$(FIX_BASE_DIR)/8_final.odb $(FIX_BASE_DIR)/scan_chains.txt $(FIX_DIR)/1_synth.v eco/fix_delta.v \
	  $(FIX_SCRIPTS) constraints/func.sdc,THREADS=$(FIX_THREADS) ROOM=$(FIX_SLACK_ROOM_PS) \
	  ITERATIONS=$(FIX_ROUTE_ITERATIONS) COMMIT=$(COMMIT_REGISTERS) $(shell $(OPENROAD) -version))

# A route that stops on kept pins without access points runs again (eco_reruns).
FIX_RUN = BUILD_DIR=$(FIX_DIR) FIX_BASE_DIR=$(FIX_BASE_DIR) FIX_THREADS=$(FIX_THREADS) MERGE_THREADS=$(FIX_THREADS) \
  MERGE_SDC_FILE=constraints/func.sdc FIX_SLACK_ROOM_PS=$(FIX_SLACK_ROOM_PS) FIX_ROUTE_ITERATIONS=$(FIX_ROUTE_ITERATIONS) \
  $(OPENROAD) -python -exit -threads $(FIX_THREADS) flow/eco_fix.py

$(FIX_DIR)/7_eco.odb: $(FIX_DIR)/7_eco.inputs
	rm -f $@ $(FIX_DIR)/1_eco.v $(FIX_DIR)/spares_used.txt $(FIX_DIR)/eco_check.txt $(FIX_DIR)/7_eco_failed.odb
	cp $(FIX_BASE_DIR)/scan_chains.txt $(FIX_DIR)/scan_chains.txt
	( $(call eco_reruns,$(FIX_DIR),$(FIX_RUN),7_eco) ) \
	  || { grep "^eco_fix" $(FIX_DIR)/7_eco.log | tail -20; rm -f $@; exit 1; }
	@test -f $@
	@cat $(FIX_DIR)/eco_fix_report.txt
	BUILD_DIR=$(FIX_DIR) THREADS=$(FIX_THREADS) ECO_CHECK_INPUT=$@ ECO_CHECK_REPORT=$(FIX_DIR)/eco_check.txt \
	  $(OPENROAD) -exit -no_init -threads $(FIX_THREADS) flow/eco_check.tcl > $(FIX_DIR)/7_eco_check.log 2>&1 \
	  || { cat $(FIX_DIR)/eco_check.txt; tail -5 $(FIX_DIR)/7_eco_check.log; mv $@ $(FIX_DIR)/7_eco_failed.odb; exit 1; }
	@cat $(FIX_DIR)/eco_check.txt

fix-eco: fix-synth
	$(MAKE) --no-print-directory $(FIX_DIR)/7_eco.odb

# FINAL DATABASE AND GDS
$(FIX_DIR)/8_final.inputs: $(FIX_DIR)/7_eco.odb FORCE
	$(call stamp,$@,$< flow/final.tcl flow/picture.tcl flow/stream.py,$(shell $(OPENROAD) -version))

$(FIX_DIR)/8_final.gds: $(FIX_DIR)/8_final.inputs
	rm -f $@ $(FIX_DIR)/8_final.odb
	BUILD_DIR=$(FIX_DIR) FINAL_INPUT=$(FIX_DIR)/7_eco.odb \
	  $(OPENROAD) -exit -no_init -threads $(FIX_THREADS) flow/final.tcl > $(FIX_DIR)/8_final.log 2>&1 \
	  || { tail -20 $(FIX_DIR)/8_final.log; exit 1; }
	BUILD_DIR=$(FIX_DIR) $(PYTHON_EXE) flow/stream.py > $(FIX_DIR)/8_stream.log 2>&1 \
	  || { tail -20 $(FIX_DIR)/8_stream.log; exit 1; }
	@tail -1 $(FIX_DIR)/8_stream.log

fix-final: fix-eco
	$(MAKE) --no-print-directory $(FIX_DIR)/8_final.gds

# SIGN-OFF
FIX_SIGNOFF_OUT = build/signoff/qmv-fix
FIX_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(FIX_DIR)/design.json"))["files"]))' 2>/dev/null)

fix-signoff: fix-final
	signoff run signoff/qmv-fix.toml $(FIX_SIGNOFF_FLAGS) --out $(FIX_SIGNOFF_OUT); status=$$?; \
	$(MAKE) fix-own-checks || status=1; \
	$(MAKE) unit-picture BUILD_DIR=$(FIX_DIR) || status=1; \
	$(MAKE) routed-picture BUILD_DIR=$(FIX_DIR) || status=1; \
	$(MAKE) fingerprints BUILD_DIR=$(FIX_DIR) FINGERPRINT_STAGES="7_eco 8_final" || status=1; \
	exit $$status

fix-own-checks:
	$(call own_check,fix_revisions,fix-revisions)
	$(call own_check,fix_bench_bad_input,fix-bench-bad-input)
	$(call own_check,fix_four_state,four-state BUILD_DIR=$(FIX_DIR) FOUR_STATE_RTL="$(FIX_RTL)")
	$(call own_check,fix_layout,check-layout BUILD_DIR=$(FIX_DIR) STAGE=8_final)
	$(call own_check,fix_commit_loop,commit-loop BUILD_DIR=$(FIX_DIR) SIGNOFF_OUT=$(FIX_SIGNOFF_OUT) COMMIT_RESERVE_PS=0)
	$(call own_check,fix_scan_shift,scan-shift BUILD_DIR=$(FIX_DIR) SCAN_SHIFT_STAGE=8_final)
	$(call own_check,fix_macros,check-macros BUILD_DIR=$(FIX_DIR) MACRO_ECO_ODB=$(FIX_DIR)/8_final.odb)
	$(call own_check,fix_spares,check-spares BUILD_DIR=$(FIX_DIR) SPARES_USED=$(FIX_DIR)/spares_used.txt)
