BUILD_DIR ?= build/qmv
SDC_DIR ?= constraints
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

# The top Makefile fixes THREADS for the placer and stamps it into the placement
# stage, so the hand-off sessions take their own count and never change it.
HANDOFF_THREADS ?= 4

HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_WORK = $(BUILD_DIR)/handoff_work
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_SDC_HELPER = /opt/signoff/sdc.tcl

HANDOFF_LIBERTY = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/qmv_%.lib)
HANDOFF_SPEF = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/qmv_%.spef)
HANDOFF_SDC = $(HANDOFF_MODES:%=$(HANDOFF_DIR)/qmv_%.sdc)
HANDOFF_FILES = $(HANDOFF_DIR)/qmv.gds $(HANDOFF_DIR)/qmv.lef $(HANDOFF_DIR)/qmv.v $(HANDOFF_DIR)/qmv_pg.v \
  $(HANDOFF_LIBERTY) $(HANDOFF_SPEF) $(HANDOFF_SDC)

HANDOFF_RUN = BUILD_DIR=$(BUILD_DIR) SDC_DIR=$(SDC_DIR) FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
  $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_CHECK = FLOW_HOME=$(FLOW_HOME) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODES="$(HANDOFF_MODES)" \
  $(OPENROAD) -exit -no_init -threads 1 flow/handoff_check.tcl

.PHONY: handoff handoff-revision handoff-final FORCE

# The views only read a final database and GDS, so a missing one stops here and never
# starts a flow. With BUILD_DIR=build/qmv-merge, a rule on 8_final.gds would have
# run the base's stages in the second revision's folder.
handoff-final:
	@for file in $(BUILD_DIR)/8_final.odb $(BUILD_DIR)/8_final.gds; do \
	  test -f $$file || { echo "handoff: $$file is missing, run make signoff (or make final, make merge-final and make fix-final)"; exit 1; }; \
	done

# Every revision has views of its own, each in its build folder. A later revision's
# stand in for the base's as the same block, qmv. The 1.2 GHz grade's views are timed
# with its own constraints (grades/qmv-1200).
handoff:
	$(MAKE) --no-print-directory handoff-revision BUILD_DIR=build/qmv
	$(MAKE) --no-print-directory handoff-revision BUILD_DIR=build/qmv-merge
	$(MAKE) --no-print-directory handoff-revision BUILD_DIR=build/qmv-fix
	$(MAKE) --no-print-directory grade-handoff

handoff-revision: $(HANDOFF_DIR)/summary.txt $(HANDOFF_WORK)/check_bad_input.txt
	@cat $(HANDOFF_DIR)/summary.txt

# CONTENT STAMPS
# As for the flow's stages, a hand-off step reruns only when the hashes of its
# inputs and settings change.
define handoff_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(notdir $(1)) changed"; fi
endef

# ABSTRACT, NETLISTS AND GDS
$(HANDOFF_WORK)/layout.inputs: handoff-final FORCE
	$(call handoff_stamp,$@,$(BUILD_DIR)/8_final.odb $(BUILD_DIR)/8_final.gds flow/handoff.tcl,$(shell $(OPENROAD) -version))

$(HANDOFF_DIR)/qmv.lef: $(HANDOFF_WORK)/layout.inputs
	@mkdir -p $(HANDOFF_DIR)
	rm -f $@ $(HANDOFF_DIR)/qmv.v $(HANDOFF_DIR)/qmv_pg.v
	HANDOFF_STEP=layout $(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/layout.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/layout.log; exit 1; }
	@test -s $@ && test -s $(HANDOFF_DIR)/qmv.v && test -s $(HANDOFF_DIR)/qmv_pg.v
	@grep "^handoff:" $(HANDOFF_WORK)/layout.log

$(HANDOFF_DIR)/qmv.gds: $(HANDOFF_WORK)/layout.inputs
	@mkdir -p $(HANDOFF_DIR)
	cp $(BUILD_DIR)/8_final.gds $@

# PARASITICS AND TIMING MODELS
# One session for each corner.
$(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/corner_%.inputs): $(HANDOFF_WORK)/corner_%.inputs: handoff-final FORCE
	$(call handoff_stamp,$@,$(BUILD_DIR)/8_final.odb flow/handoff.tcl $(SDC_DIR)/func.sdc $(HANDOFF_SDC_HELPER) \
	  $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules,CORNER=$* $(shell $(OPENROAD) -version))

$(HANDOFF_LIBERTY): $(HANDOFF_DIR)/qmv_%.lib: $(HANDOFF_WORK)/corner_%.inputs
	rm -f $@ $(HANDOFF_DIR)/qmv_$*.spef
	HANDOFF_STEP=corner CORNER=$* $(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/corner_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/corner_$*.log; exit 1; }
	@test -s $@ && test -s $(HANDOFF_DIR)/qmv_$*.spef
	@grep "^handoff:" $(HANDOFF_WORK)/corner_$*.log

# CONSTRAINTS
$(HANDOFF_MODES:%=$(HANDOFF_WORK)/sdc_%.inputs): $(HANDOFF_WORK)/sdc_%.inputs: $(HANDOFF_LIBERTY) FORCE
	$(call handoff_stamp,$@,$(BUILD_DIR)/8_final.odb $(HANDOFF_SPEF) flow/handoff.tcl $(SDC_DIR)/$*.sdc \
	  $(HANDOFF_SDC_HELPER),MODE=$* CORNERS=$(HANDOFF_CORNERS) $(shell $(OPENROAD) -version))

$(HANDOFF_SDC): $(HANDOFF_DIR)/qmv_%.sdc: $(HANDOFF_WORK)/sdc_%.inputs
	rm -f $@
	HANDOFF_STEP=sdc MODE=$* HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(HANDOFF_RUN) flow/handoff.tcl \
	  > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	@test -s $@
	@grep "^handoff:" $(HANDOFF_WORK)/sdc_$*.log

# CHECK
# The views are read back in a session of their own and summarised.
$(HANDOFF_WORK)/check.inputs: $(HANDOFF_DIR)/qmv.lef $(HANDOFF_DIR)/qmv.gds $(HANDOFF_LIBERTY) $(HANDOFF_SDC) FORCE
	$(call handoff_stamp,$@,$(HANDOFF_FILES) flow/handoff_check.tcl,CORNERS=$(HANDOFF_CORNERS) MODES=$(HANDOFF_MODES))

$(HANDOFF_DIR)/summary.txt: $(HANDOFF_WORK)/check.inputs
	rm -f $@
	CHECK_DIR=$(HANDOFF_DIR) CHECK_SUMMARY=$@ $(HANDOFF_CHECK) > $(HANDOFF_WORK)/check.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/check.log; rm -f $@; exit 1; }

# The check must fail on a folder without the fast model, and on one whose fast
# model is a copy of the slow one, each for its own reason.
HANDOFF_BAD = $(HANDOFF_WORK)/bad_input

$(HANDOFF_WORK)/check_bad_input.txt: $(HANDOFF_DIR)/summary.txt
	@rm -rf $(HANDOFF_BAD) $@ $@.new
	@for case in missing same; do \
	  mkdir -p $(HANDOFF_BAD)/$$case; \
	  for file in $(notdir $(HANDOFF_FILES)); do \
	    ln -s $(abspath $(HANDOFF_DIR))/$$file $(HANDOFF_BAD)/$$case/$$file; \
	  done; \
	  rm $(HANDOFF_BAD)/$$case/qmv_fast.lib; \
	done
	@sed 's/qmv_slow/qmv_fast/' $(HANDOFF_DIR)/qmv_slow.lib > $(HANDOFF_BAD)/same/qmv_fast.lib
	@for case in "missing:qmv_fast.lib is missing" "same:no faster than in the slow view"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if CHECK_DIR=$(HANDOFF_BAD)/$$name CHECK_SUMMARY=$(HANDOFF_BAD)/$$name.txt $(HANDOFF_CHECK) \
	     > $(HANDOFF_BAD)/$$name.log 2>&1; then \
	    echo "handoff check bad input: FAIL, the $$name case passed"; exit 1; \
	  fi; \
	  grep -q "^FAIL: .*$$expected" $(HANDOFF_BAD)/$$name.txt 2>/dev/null \
	    || { echo "handoff check bad input: FAIL, the $$name case did not report '$$expected'"; \
	         tail -20 $(HANDOFF_BAD)/$$name.log; exit 1; }; \
	  grep -h "^FAIL" $(HANDOFF_BAD)/$$name.txt | sed "s/^/$$name case: /" >> $@.new; \
	done
	@mv $@.new $@
	@cat $@
	@echo "handoff check bad input: PASS"

FORCE:
