ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD_DIR ?= build/qmv
OPENROAD ?= openroad
WORK = $(BUILD_DIR)/floorplan_check

.PHONY: test

# The placed database must pass, and a copy with one damage of each kind must fail
# with every damage named.
test:
	cd $(ROOT) && mkdir -p $(WORK)
	cd $(ROOT) && $(OPENROAD) -python -exit flow/check_floorplan.py $(BUILD_DIR)/3_place.odb > $(WORK)/clean.log 2>&1 \
	  || { grep check_floorplan $(WORK)/clean.log; echo "floorplan_check: FAIL, the placed database does not pass"; exit 1; }
	cd $(ROOT) && $(OPENROAD) -python -exit tests/floorplan_check/damage.py \
	  $(BUILD_DIR)/3_place.odb $(WORK)/damaged.odb $(WORK)/expected.txt > $(WORK)/damage.log 2>&1 \
	  || { tail -5 $(WORK)/damage.log; exit 1; }
	cd $(ROOT) && if $(OPENROAD) -python -exit flow/check_floorplan.py $(WORK)/damaged.odb > $(WORK)/damaged.log 2>&1; then \
	  echo "floorplan_check: FAIL, the damaged database passes"; exit 1; fi
	cd $(ROOT) && grep "check_floorplan" $(WORK)/damaged.log
	cd $(ROOT) && while read -r line; do \
	  grep -qF "$$line" $(WORK)/damaged.log || { echo "floorplan_check: FAIL, not reported: $$line"; exit 1; }; \
	done < $(WORK)/expected.txt
	@echo "floorplan_check: PASS"
