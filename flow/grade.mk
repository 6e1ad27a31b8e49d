# THE 1.2 GHZ GRADE, qmv-1200
# A grade of the base revision: the same RTL, floorplan, pin, macro, spare and grid
# scripts, built by the base's stages in a folder of its own with the grade's constraints
# (grades/qmv-1200, written by flow/grade.py from the base's), its period for synthesis
# and the flow's loop bound, and its commit-loop reserve. Every grade target runs the
# base's rule of the same name with these settings, so nothing of the base's folder is
# read or written, except by check-macros and sign-off's frozen check, which compare the
# grade with the base's final database.
GRADE_NAME = qmv-1200
GRADE_DIR = build/$(GRADE_NAME)
GRADE_SDC_DIR = grades/$(GRADE_NAME)
GRADE_PERIOD_PS = 833
GRADE_RESERVE_PS = 80
# The grade runs beside the revisions in make signoff, so it has a thread count of its own,
# fixed as the placer needs.
GRADE_THREADS ?= 6
GRADE_SIGNOFF_OUT = build/signoff/$(GRADE_NAME)
GRADE_SETTINGS = BUILD_DIR=$(GRADE_DIR) SDC_DIR=$(GRADE_SDC_DIR) CLOCK_PERIOD_PS=$(GRADE_PERIOD_PS) \
  COMMIT_RESERVE_PS=$(GRADE_RESERVE_PS) THREADS=$(GRADE_THREADS) SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) \
  REFERENCE_WITH_PARASITICS=1 REPAIR_VTS="LVT SLVT" HOLD_BRANCH_PORTS="tx_req_*" SWAP_HOLD_FLOOR_PS=13 PORT_REGISTERS_WITH_SCAN=1
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_SETTINGS)

PHONY_GRADE = grade-lef-check grade-lef-check-bad-input
.PHONY: $(PHONY_GRADE) grade-files grade-files-check grade-files-bad-input grade-synth grade-place grade-cts grade-global-route \
  grade-route grade-final grade-signoff grade-own-checks grade-handoff grade-congestion-map grade-path-groups

# THE GRADE'S CONSTRAINTS AND design.json
# Written from the base's by flow/grade.py and committed; the check fails when they
# differ from what the generator writes, so an edit of the base's SDC reaches the grade.
grade-files:
	$(PYTHON) flow/grade.py $(GRADE_SDC_DIR) $(GRADE_PERIOD_PS)

grade-files-check:
	$(PYTHON) flow/grade.py $(GRADE_SDC_DIR) $(GRADE_PERIOD_PS) --check

# The generator must refuse a base SDC that states the period in a way that it does not
# replace (a crossing bound written as 888.0), and the check must fail on a grade SDC
# with one bound left at the base's period.
GRADE_BAD_DIR = build/grade_files_bad

grade-files-bad-input:
	@rm -rf $(GRADE_BAD_DIR) && mkdir -p $(GRADE_BAD_DIR)/base/constraints $(GRADE_BAD_DIR)/base/out $(GRADE_BAD_DIR)/grade
	@cp constraints/func.sdc constraints/shift.sdc $(GRADE_BAD_DIR)/base/constraints/ && cp design.json $(GRADE_BAD_DIR)/base/
	@sed -i 's/^\(set_max_delay -ignore_clock_latency \)888 \(-from \[get_clocks clk_core\]\)/\1888.0 \2/' \
	  $(GRADE_BAD_DIR)/base/constraints/func.sdc
	@cd $(GRADE_BAD_DIR)/base && $(PYTHON) $(CURDIR)/flow/grade.py out $(GRADE_PERIOD_PS) > ../restated.log 2>&1; \
	status=$$?; cat ../restated.log; \
	test $$status -eq 1 && grep -q "^grade: FAIL, constraints/func.sdc states" ../restated.log \
	  || { echo "grade_files_bad_input: FAIL, a base SDC with the bound restated was not refused"; exit 1; }
	@cp -r $(GRADE_SDC_DIR)/. $(GRADE_BAD_DIR)/grade/
	@sed -i '0,/-ignore_clock_latency $(GRADE_PERIOD_PS) -from \[get_clocks clk_ring\]/s//-ignore_clock_latency 888 -from [get_clocks clk_ring]/' \
	  $(GRADE_BAD_DIR)/grade/shift.sdc
	@$(PYTHON) flow/grade.py $(GRADE_SDC_DIR) $(GRADE_PERIOD_PS) --check $(GRADE_BAD_DIR)/grade > $(GRADE_BAD_DIR)/edited.log 2>&1; \
	status=$$?; cat $(GRADE_BAD_DIR)/edited.log; \
	test $$status -eq 1 && grep -q "^grade: FAIL, .*shift.sdc differ" $(GRADE_BAD_DIR)/edited.log \
	  || { echo "grade_files_bad_input: FAIL, a grade SDC with a bound at the base's period was not caught"; exit 1; }
	@echo "grade_files_bad_input: PASS"

# STAGES
grade-synth grade-place grade-cts grade-global-route grade-route grade-final grade-congestion-map: grade-%:
	$(GRADE_MAKE) $*

# The worst setup and hold path of each interface group (flow/sta.tcl, PATH_GROUPS) on a
# grade stage, with the stage's parasitics: GRADE_STAGE=3_place, 6_grt (default) or
# 8_final with the grade's last sign-off extraction.
GRADE_STAGE ?= 6_grt
GRADE_STAGE_PARASITICS = $(if $(filter 3_place,$(GRADE_STAGE)),placement,$(if $(filter 8_final,$(GRADE_STAGE)),spef,global_routing))

grade-path-groups:
	@test -f $(GRADE_DIR)/$(GRADE_STAGE).odb || { echo "path groups: $(GRADE_DIR)/$(GRADE_STAGE).odb is missing"; exit 1; }
	@mkdir -p $(GRADE_DIR)/path_groups
	@for mode in $(MODES); do \
	  BUILD_DIR=$(GRADE_DIR)/path_groups STAGE=$(GRADE_STAGE) MODE=$$mode DESIGN_FILE=$(GRADE_DIR)/$(GRADE_STAGE).odb \
	    PARASITICS=$(GRADE_STAGE_PARASITICS) SPEF_SLOW=$(GRADE_SIGNOFF_OUT)/parasitics/SS.spef \
	    SPEF_FAST=$(GRADE_SIGNOFF_OUT)/parasitics/FF.spef SDC_DIR=$(GRADE_SDC_DIR) \
	    PATH_GROUPS=$(GRADE_DIR)/path_groups/$(GRADE_STAGE)_$$mode.tsv \
	    $(OPENROAD) -exit -no_init -threads $(GRADE_THREADS) flow/sta.tcl > $(GRADE_DIR)/path_groups/$(GRADE_STAGE)_$$mode.log 2>&1 \
	    || { tail -5 $(GRADE_DIR)/path_groups/$(GRADE_STAGE)_$$mode.log; exit 1; }; \
	  column -t -s '	' $(GRADE_DIR)/path_groups/$(GRADE_STAGE)_$$mode.tsv; \
	done

# SIGN-OFF
# The grade's sign-off run, its own checks, pictures and stage fingerprints.
# GRADE_SIGNOFF_FLAGS=--record writes the run into runs/signoff.csv.
grade-signoff: grade-final
	signoff run signoff/$(GRADE_NAME).toml $(GRADE_SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_OUT); status=$$?; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	$(GRADE_MAKE) unit-picture || status=1; \
	$(GRADE_MAKE) routed-picture || status=1; \
	$(GRADE_MAKE) fingerprints || status=1; \
	exit $$status

# The base's own checks on the grade: the floorplan and its bad input, the layout with
# the SLVT share, the commit loop at the grade's reserve, scan shift, four-state (the
# base's RTL), the SRAMs in the base's places, and the spare clusters.
grade-own-checks:
	$(call own_check,grade_four_state,four-state BUILD_DIR=$(GRADE_DIR))
	$(call own_check,grade_floorplan,check-place $(GRADE_SETTINGS))
	$(call own_check,grade_layout,check-layout $(GRADE_SETTINGS) STAGE=8_final)
	$(call own_check,grade_commit_loop,commit-loop $(GRADE_SETTINGS) OWN_STAGE=8_final)
	$(call own_check,grade_scan_shift,scan-shift $(GRADE_SETTINGS) SCAN_SHIFT_STAGE=8_final)
	$(call own_check,grade_macros,check-macros BUILD_DIR=$(GRADE_DIR) MACRO_ECO_ODB=$(GRADE_DIR)/8_final.odb)
	$(call own_check,grade_spares,check-spares $(GRADE_SETTINGS) SPARES_ODB=$(GRADE_DIR)/8_final.odb)

# HAND-OFF VIEWS
# The grade's views in build/qmv-1200/handoff, timed with its own constraints, and its
# abstract compared with the base's: outline and every pin's shapes must be the same
# (flow/lef_compare.py), so that the grade drops into the base's place. The comparison is
# seen to fail on a copy of the base's abstract with clk_core moved by one track.
GRADE_LEF = $(GRADE_DIR)/handoff/qmv.lef
BASE_LEF = build/qmv/handoff/qmv.lef

grade-handoff:
	$(MAKE) --no-print-directory handoff-revision BUILD_DIR=$(GRADE_DIR) SDC_DIR=$(GRADE_SDC_DIR)
	$(MAKE) --no-print-directory grade-lef-check grade-lef-check-bad-input

grade-lef-check:
	@test -f $(BASE_LEF) || { echo "lef_compare: FAIL, $(BASE_LEF) is missing, run make handoff"; exit 1; }
	$(PYTHON) flow/lef_compare.py $(BASE_LEF) $(GRADE_LEF)

grade-lef-check-bad-input:
	@test -f $(BASE_LEF) || { echo "lef_compare_bad_input: FAIL, $(BASE_LEF) is missing"; exit 1; }
	@mkdir -p $(GRADE_DIR)/lef_bad
	@awk 'done == 0 && /^  PIN clk_core$$/ { pin = 1 } pin && /^ *RECT / && done == 0 { $$2 = sprintf("%.3f", $$2 + 0.144); \
	  $$4 = sprintf("%.3f", $$4 + 0.144); $$0 = "        " $$0; done = 1 } { print }' $(BASE_LEF) > $(GRADE_DIR)/lef_bad/moved.lef
	@$(PYTHON) flow/lef_compare.py $(BASE_LEF) $(GRADE_DIR)/lef_bad/moved.lef > $(GRADE_DIR)/lef_bad/moved.log; \
	status=$$?; cat $(GRADE_DIR)/lef_bad/moved.log; \
	test $$status = 1 && grep -q "^lef_compare: pin clk_core differs" $(GRADE_DIR)/lef_bad/moved.log \
	  && test "$$(grep -c 'differs\|missing\|is new' $(GRADE_DIR)/lef_bad/moved.log)" = 1 \
	  || { echo "lef_compare_bad_input: FAIL, the moved clk_core was not the one difference found"; exit 1; }
	@echo "lef_compare_bad_input: PASS"
