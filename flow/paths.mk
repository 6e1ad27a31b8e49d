# WORST PATHS
# The worst setup and hold path of each mode and corner from the last sign-off run of
# each revision, cut from its timing reports into runs/worst_paths_REVISION.txt. RUN
# names the run in the file's first line, with the commit of this checkout. The rules
# only read sign-off's folders and never start the flow.
WORST_PATHS_DIR ?= runs
WORST_PATHS_COMMIT ?= $(shell git rev-parse --short HEAD 2>/dev/null)

.PHONY: worst-paths worst-paths-qmv worst-paths-qmv-merge worst-paths-qmv-fix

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
