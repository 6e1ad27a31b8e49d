LONG_DIR := build/long_mutants
VERILATOR ?= verilator
LONG_JOBS ?= 4
LONG_TIMEOUT ?= 3600
LONG_PERIOD := +period_ns=0.888
LONG_VFLAGS := --binary --timing -Wno-fatal --timescale 1ns/1ps -O3 -j $(LONG_JOBS) \
  -MAKEFLAGS "OPT_FAST=-O3 OPT_GLOBAL=-O2"
LONG_RTL := $(sort $(wildcard rtl/*.sv))
LONG_MACROS := sim/fakeregfile_128x64.v sim/fakeram_256x64.v
LONG_BENCH := tb/qmv_tb.sv $(wildcard tb/*.svh)

# Sign-off's mutants 10 and 96 (default seed), each written as a patch that
# changes the same operator bit in a copy of the RTL:
#   10  rtl/qmv_epoch.sv:29, pin A of the $mux of 'if (count_next == period)',
#       bit 22 stuck at 0 (count_next[22] in the else branch)
#   96  rtl/qmv_counters.sv:55, pin Y of the $add of g_counter[5], bit 26 stuck at 0
# Sign-off's ring run catches 10 itself, so its run here shows that a patch gives
# the failure of sign-off's own mutant. Each run is variant:test:expected verdict.
LONG_RUNS := clean:ring:pass mutant_10:ring:fail clean:counter_long:pass mutant_96:counter_long:fail

.PHONY: long-mutants

# RTL COPIES AND BUILDS
define long_build
	$(VERILATOR) $(LONG_VFLAGS) -Itb --top-module qmv_tb $(LONG_MACROS) $(LONG_DIR)/$(1)/rtl/*.sv tb/qmv_tb.sv \
	  -Mdir $(LONG_DIR)/$(1)/obj -o qmv_tb > $(LONG_DIR)/$(1)/build.log 2>&1 || (tail -40 $(LONG_DIR)/$(1)/build.log; false)
endef

$(LONG_DIR)/clean/obj/qmv_tb: $(LONG_RTL) $(LONG_MACROS) $(LONG_BENCH) tests/long_mutants/long_mutants.mk
	rm -rf $(LONG_DIR)/clean
	mkdir -p $(LONG_DIR)/clean/rtl
	cp $(LONG_RTL) $(LONG_DIR)/clean/rtl/
	$(call long_build,clean)

$(LONG_DIR)/mutant_%/obj/qmv_tb: tests/long_mutants/mutant_%.patch $(LONG_RTL) $(LONG_MACROS) $(LONG_BENCH) tests/long_mutants/long_mutants.mk
	rm -rf $(LONG_DIR)/mutant_$*
	mkdir -p $(LONG_DIR)/mutant_$*/rtl
	cp $(LONG_RTL) $(LONG_DIR)/mutant_$*/rtl/
	patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d $(LONG_DIR)/mutant_$* < $<
	$(call long_build,mutant_$*)

# RUNS
# The four runs go in parallel. A clean run passes only with BENCH PASS as its last
# line; a mutant run counts as caught only when a check prints BENCH FAIL, so a
# time-out or a crash fails either way.
long-mutants: $(foreach run,$(LONG_RUNS),$(LONG_DIR)/$(firstword $(subst :, ,$(run)))/obj/qmv_tb)
	@rm -rf $(LONG_DIR)/logs
	@mkdir -p $(LONG_DIR)/logs
	@for run in $(LONG_RUNS); do \
	  variant=$${run%%:*}; rest=$${run#*:}; test=$${rest%%:*}; \
	  log=$(LONG_DIR)/logs/$$variant.$$test.log; \
	  ( start=$$(date +%s); \
	    timeout $(LONG_TIMEOUT) $(LONG_DIR)/$$variant/obj/qmv_tb +test=$$test $(LONG_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    echo "$$status $$(( $$(date +%s) - start ))" > $$log.status ) & \
	done; \
	wait
	@bad=0; \
	for run in $(LONG_RUNS); do \
	  variant=$${run%%:*}; rest=$${run#*:}; test=$${rest%%:*}; want=$${rest#*:}; \
	  log=$(LONG_DIR)/logs/$$variant.$$test.log; \
	  read status seconds < $$log.status; \
	  last=$$(grep -v "^- \|^ *$$" $$log | tail -1); \
	  if [ $$status -eq 124 ]; then seen=timeout; \
	  elif grep -q "^BENCH FAIL" $$log; then seen=fail; \
	  elif [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "%Error" $$log; then seen=pass; \
	  else seen=crash; fi; \
	  shown=$$(grep -m1 "^BENCH FAIL" $$log || echo "$$last"); \
	  printf '%-10s %-13s expected %-4s got %-7s %5d s  %.160s\n' $$variant $$test $$want $$seen $$seconds "$$shown"; \
	  if [ "$$seen" != "$$want" ]; then bad=1; fi; \
	done; \
	if [ $$bad -eq 0 ]; then echo "LONG MUTANTS PASS"; else echo "LONG MUTANTS FAIL"; exit 1; fi
