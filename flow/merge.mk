MERGE_DIR ?= build/qmv-merge
MERGE_BASE_DIR ?= build/qmv
# The router repeats exactly only at one thread count: the base's, unless set.
MERGE_THREADS ?= $(THREADS)
MERGE_SCRIPTS = flow/eco_merge.py flow/eco_session.py flow/eco_merge.tcl flow/eco_netlist.py flow/eco_route.py flow/eco_fill.tcl \
  flow/eco_check.tcl
# Sizing before the route keeps the base flow's margin from placement to global route,
# and the route starts only with the margin that it keeps from global route to
# extraction (flow/cts.tcl, flow/route.tcl).
MERGE_SETUP_MARGIN ?= 30
MERGE_ROUTE_MARGIN ?= 10
MERGE_ROUTE_ITERATIONS ?= 20
# Residual threshold swaps leave cells alone whose hold slack is under this.
MERGE_HOLD_ROOM_PS ?= 10
# Hold that the revision's ECO aims at on its own extraction: below it, hold buffers go
# in with the gates left under the specification's limit (flow/eco_merge.py). The ECO
# check then stops the flow below 6 ps.
MERGE_HOLD_TARGET_PS ?= 8
# The delta maps without the base's weak and slow cells; its full adders and AND-OR
# selects are written into it as cells.
MERGE_DELTA_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* TIE* *DFF* DHL* DLL* FAx1* HAxp5* CKINV* DECAP* FILLER* TAPCELL*
MERGE_DELTA_ABC = +strash;&get -n;&dch;&nf -R 1000;&put

.PHONY: merge-delta merge-eco merge-final

# DELTA NETLIST
# The change alone, mapped from eco/merge_delta.sv with the base's libraries.
$(MERGE_DIR)/merge_delta.inputs: FORCE
	@mkdir -p $(MERGE_DIR)
	$(call stamp,$@,eco/merge_delta.sv flow/merge_delta.tcl,DONT_USE=$(MERGE_DELTA_DONT_USE) ABC=$(MERGE_DELTA_ABC) $(shell $(YOSYS) -V))

$(MERGE_DIR)/merge_delta.v: $(MERGE_DIR)/merge_delta.inputs
	DELTA_SOURCE=eco/merge_delta.sv DELTA_DONT_USE="$(MERGE_DELTA_DONT_USE)" DELTA_ABC_SCRIPT="$(MERGE_DELTA_ABC)" \
	  BUILD_DIR=$(MERGE_DIR) $(YOSYS) -c flow/merge_delta.tcl > $(MERGE_DIR)/merge_delta.log 2>&1 \
	  || { tail -20 $(MERGE_DIR)/merge_delta.log; exit 1; }
	@grep -m1 "cells$$" $(MERGE_DIR)/merge_delta_area.txt | sed 's|^ *|merge delta: |'

merge-delta: $(MERGE_DIR)/merge_delta.v

# MERGE ECO
# The patched netlist imported into the routed base database, routed, filled and
# extracted, with the scan chain listing of the revision and its netlist before sizing
# (1_eco.v), which sign-off proves against the patched RTL.
$(MERGE_DIR)/7_eco.inputs: $(MERGE_BASE_DIR)/8_final.odb $(MERGE_DIR)/1_synth.v $(MERGE_DIR)/merge_delta.v FORCE
	$(call stamp,$@,$(MERGE_BASE_DIR)/8_final.odb $(MERGE_BASE_DIR)/scan_chains.txt $(MERGE_DIR)/1_synth.v \
	  $(MERGE_DIR)/merge_delta.v eco/merge_delta.sv $(MERGE_SCRIPTS) constraints/func.sdc,THREADS=$(MERGE_THREADS) \
	  COMMIT=$(COMMIT_REGISTERS) MARGINS=$(MERGE_SETUP_MARGIN)/$(MERGE_ROUTE_MARGIN) ITERATIONS=$(MERGE_ROUTE_ITERATIONS) HOLD_ROOM=$(MERGE_HOLD_ROOM_PS) HOLD_TARGET=$(MERGE_HOLD_TARGET_PS) $(shell $(OPENROAD) -version))

# A route that stops on kept pins without access points runs again (eco_reruns).
MERGE_RUN = BUILD_DIR=$(MERGE_DIR) MERGE_BASE_DIR=$(MERGE_BASE_DIR) MERGE_THREADS=$(MERGE_THREADS) \
  MERGE_SDC_FILE=constraints/func.sdc MERGE_SETUP_MARGIN=$(MERGE_SETUP_MARGIN) MERGE_ROUTE_MARGIN=$(MERGE_ROUTE_MARGIN) \
  MERGE_ROUTE_ITERATIONS=$(MERGE_ROUTE_ITERATIONS) MERGE_HOLD_ROOM_PS=$(MERGE_HOLD_ROOM_PS) MERGE_HOLD_TARGET_PS=$(MERGE_HOLD_TARGET_PS) \
  $(OPENROAD) -python -exit -threads $(MERGE_THREADS) flow/eco_merge.py

$(MERGE_DIR)/7_eco.odb: $(MERGE_DIR)/7_eco.inputs
	rm -f $@ $(MERGE_DIR)/scan_chains.txt $(MERGE_DIR)/1_eco.v $(MERGE_DIR)/eco_check.txt $(MERGE_DIR)/7_eco_failed.odb
	( $(call eco_reruns,$(MERGE_DIR),$(MERGE_RUN),7_eco) ) \
	  || { grep "^eco_merge" $(MERGE_DIR)/7_eco.log | tail -20; rm -f $@; exit 1; }
	@test -f $@
	@grep -v "^eco_merge: changed" $(MERGE_DIR)/eco_merge_report.txt
	BUILD_DIR=$(MERGE_DIR) THREADS=$(MERGE_THREADS) ECO_CHECK_INPUT=$@ ECO_CHECK_REPORT=$(MERGE_DIR)/eco_check.txt \
	  $(OPENROAD) -exit -no_init -threads $(MERGE_THREADS) flow/eco_check.tcl > $(MERGE_DIR)/7_eco_check.log 2>&1 \
	  || { cat $(MERGE_DIR)/eco_check.txt; tail -5 $(MERGE_DIR)/7_eco_check.log; mv $@ $(MERGE_DIR)/7_eco_failed.odb; exit 1; }
	@cat $(MERGE_DIR)/eco_check.txt

# The patched synthesis has its rule in a make of its own (eco/eco.mk), so it runs first.
merge-eco: merge-synth
	$(MAKE) --no-print-directory $(MERGE_DIR)/7_eco.odb

# FINAL DATABASE AND GDS
# The base's own final and stream steps, run in the revision's folder.
$(MERGE_DIR)/8_final.inputs: $(MERGE_DIR)/7_eco.odb FORCE
	$(call stamp,$@,$< flow/final.tcl flow/picture.tcl flow/stream.py,$(shell $(OPENROAD) -version))

$(MERGE_DIR)/8_final.gds: $(MERGE_DIR)/8_final.inputs
	rm -f $@ $(MERGE_DIR)/8_final.odb
	BUILD_DIR=$(MERGE_DIR) FINAL_INPUT=$(MERGE_DIR)/7_eco.odb \
	  $(OPENROAD) -exit -no_init -threads $(MERGE_THREADS) flow/final.tcl > $(MERGE_DIR)/8_final.log 2>&1 \
	  || { tail -20 $(MERGE_DIR)/8_final.log; exit 1; }
	BUILD_DIR=$(MERGE_DIR) $(PYTHON_EXE) flow/stream.py > $(MERGE_DIR)/8_stream.log 2>&1 \
	  || { tail -20 $(MERGE_DIR)/8_stream.log; exit 1; }
	@tail -1 $(MERGE_DIR)/8_stream.log

merge-final: merge-eco
	$(MAKE) --no-print-directory $(MERGE_DIR)/8_final.gds
