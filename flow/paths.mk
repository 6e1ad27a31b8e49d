# WORST PATHS
# The worst setup and hold path of each mode and corner from the last sign-off run of
# each revision, cut from its timing reports into runs/worst_paths_REVISION.txt. RUN
# names the run in the file's first line, with the commit of this checkout. The rules
# only read sign-off's folders and never start the flow.
WORST_PATHS_DIR ?= runs
WORST_PATHS_COMMIT ?= $(shell git rev-parse --short HEAD 2>/dev/null)

.PHONY: worst-paths worst-paths-qmv worst-paths-qmv-merge worst-paths-qmv-fix worst-paths-qmv-1200

worst-paths: worst-paths-qmv worst-paths-qmv-merge worst-paths-qmv-fix

define worst_paths
	@test -n "$(RUN)" || { echo "worst paths: name the sign-off run, e.g. RUN=record-3"; exit 1; }
	@test -n "$(WORST_PATHS_COMMIT)" || { echo "worst paths: no commit, set WORST_PATHS_COMMIT"; exit 1; }
	@test -d $(2) || { echo "worst paths: $(2) is missing, run make signoff first"; exit 1; }
	@mkdir -p $(WORST_PATHS_DIR)
	$(PYTHON) flow/path_excerpts.py $(2) $(1) $(RUN) $(WORST_PATHS_COMMIT) $(WORST_PATHS_DIR)/worst_paths_$(1).txt
endef

worst-paths-qmv:
	$(call worst_paths,qmv,$(SIGNOFF_OUT))

worst-paths-qmv-merge:
	$(call worst_paths,qmv-merge,$(MERGE_SIGNOFF_OUT))

worst-paths-qmv-fix:
	$(call worst_paths,qmv-fix,$(FIX_SIGNOFF_OUT))

# The 1.2 GHz grade's sign-off folder (flow/grade.mk).
worst-paths-qmv-1200:
	$(call worst_paths,qmv-1200,build/signoff/qmv-1200)

# STAGE FINGERPRINTS
# Counts and hashes of each stage's cells, connections and wires, so that two runs can
# be compared stage by stage after their databases are gone.
FINGERPRINT_STAGES ?= 2_floorplan 3_place 4_scan 5_cts 6_grt 7_route 7_eco 8_final

.PHONY: fingerprints

fingerprints:
	@for stage in $(FINGERPRINT_STAGES); do \
	  test -f $(BUILD_DIR)/$$stage.odb || { echo "fingerprints: $(BUILD_DIR)/$$stage.odb is missing"; exit 1; }; \
	done
	@rm -f $(BUILD_DIR)/fingerprints.txt
	@printf '%s\n' $(FINGERPRINT_STAGES) | xargs -P 4 -I STAGE sh -c \
	  '$(OPENROAD) -python -exit -no_init -threads 1 flow/fingerprint.py $(BUILD_DIR)/STAGE.odb $(BUILD_DIR)/STAGE.fingerprint \
	    > $(BUILD_DIR)/STAGE.fingerprint.log 2>&1 || { tail -3 $(BUILD_DIR)/STAGE.fingerprint.log; exit 1; }'
	@for stage in $(FINGERPRINT_STAGES); do \
	  printf '%s ' $$stage; cat $(BUILD_DIR)/$$stage.fingerprint || exit 1; \
	done > $(BUILD_DIR)/fingerprints.txt
	@cat $(BUILD_DIR)/fingerprints.txt

# HOLD TABLE
# Every endpoint under HOLD_TABLE_PS of hold slack at FF, in both modes, of each
# revision's final database with the parasitics of its last sign-off run, grouped by kind
# into runs/hold_paths_RUN_REVISION.txt. RUN names the sign-off run.
HOLD_TABLE_PS ?= 10
HOLD_TABLE_REVISIONS ?= qmv qmv-merge qmv-fix

.PHONY: hold-table

hold-table:
	@test -n "$(RUN)" || { echo "hold table: name the sign-off run, e.g. RUN=record-8"; exit 1; }
	@test -n "$(WORST_PATHS_COMMIT)" || { echo "hold table: no commit, set WORST_PATHS_COMMIT"; exit 1; }
	@for revision in $(HOLD_TABLE_REVISIONS); do \
	  parasitics=build/signoff/$$revision/parasitics; \
	  for file in build/$$revision/8_final.odb $$parasitics/SS.spef $$parasitics/FF.spef; do \
	    test -f $$file || { echo "hold table: $$file is missing, run make signoff first"; exit 1; }; \
	  done; \
	  mkdir -p build/$$revision/hold_table; \
	  for mode in $(MODES); do \
	    BUILD_DIR=build/$$revision/hold_table STAGE=hold MODE=$$mode DESIGN_FILE=build/$$revision/8_final.odb \
	      PARASITICS=spef SPEF_SLOW=$$parasitics/SS.spef SPEF_FAST=$$parasitics/FF.spef \
	      HOLD_TABLE=build/$$revision/hold_table/$$mode.tsv HOLD_TABLE_PS=$(HOLD_TABLE_PS) \
	      $(OPENROAD) -exit -no_init -threads $(THREADS) flow/sta.tcl > build/$$revision/hold_table/$$mode.log 2>&1 \
	      || { tail -5 build/$$revision/hold_table/$$mode.log; exit 1; }; \
	    test -f build/$$revision/hold_table/$$mode.tsv || { echo "hold table: no $$mode table for $$revision"; exit 1; }; \
	  done; \
	  $(PYTHON) flow/hold_table.py $$revision $(RUN) $(WORST_PATHS_COMMIT) $(HOLD_TABLE_PS) \
	    $(WORST_PATHS_DIR)/hold_paths_$(RUN)_$$revision.txt $(foreach mode,$(MODES),build/$$revision/hold_table/$(mode).tsv) || exit 1; \
	done

# HOLD LOST TO EXTRACTION
# The base's endpoints under HOLD_LOSS_PS of hold at FF (func mode) on the global-route
# database with estimated wires and on the final database with the parasitics of its
# last sign-off run, compared endpoint by endpoint into runs/hold_loss_RUN.txt.
HOLD_LOSS_PS ?= 40

.PHONY: hold-loss

hold-loss:
	@test -n "$(RUN)" || { echo "hold loss: name the sign-off run, e.g. RUN=record-8"; exit 1; }
	@for file in build/qmv/6_grt.odb build/qmv/8_final.odb build/signoff/qmv/parasitics/SS.spef build/signoff/qmv/parasitics/FF.spef; do \
	  test -f $$file || { echo "hold loss: $$file is missing, run make signoff first"; exit 1; }; \
	done
	@mkdir -p build/qmv/hold_loss
	BUILD_DIR=build/qmv/hold_loss STAGE=estimated MODE=func DESIGN_FILE=build/qmv/6_grt.odb PARASITICS=global_routing \
	  HOLD_TABLE=build/qmv/hold_loss/estimated.tsv HOLD_TABLE_PS=$(HOLD_LOSS_PS) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/sta.tcl > build/qmv/hold_loss/estimated.log 2>&1 \
	  || { tail -5 build/qmv/hold_loss/estimated.log; exit 1; }
	BUILD_DIR=build/qmv/hold_loss STAGE=extracted MODE=func DESIGN_FILE=build/qmv/8_final.odb PARASITICS=spef \
	  SPEF_SLOW=build/signoff/qmv/parasitics/SS.spef SPEF_FAST=build/signoff/qmv/parasitics/FF.spef \
	  HOLD_TABLE=build/qmv/hold_loss/extracted.tsv HOLD_TABLE_PS=$(HOLD_LOSS_PS) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/sta.tcl > build/qmv/hold_loss/extracted.log 2>&1 \
	  || { tail -5 build/qmv/hold_loss/extracted.log; exit 1; }
	@mkdir -p $(WORST_PATHS_DIR)
	@{ echo "Hold lost from global route to extraction in $(RUN)'s base at commit $(WORST_PATHS_COMMIT), endpoints under $(HOLD_LOSS_PS) ps at FF in both."; \
	  echo "Generated by make hold-loss (flow/hold_loss.py); not edited by hand."; \
	  $(PYTHON) flow/hold_loss.py build/qmv/hold_loss/estimated.tsv build/qmv/hold_loss/extracted.tsv; } \
	  > $(WORST_PATHS_DIR)/hold_loss_$(RUN).txt.tmp || { rm -f $(WORST_PATHS_DIR)/hold_loss_$(RUN).txt.tmp; exit 1; }
	@mv $(WORST_PATHS_DIR)/hold_loss_$(RUN).txt.tmp $(WORST_PATHS_DIR)/hold_loss_$(RUN).txt
	@cat $(WORST_PATHS_DIR)/hold_loss_$(RUN).txt
