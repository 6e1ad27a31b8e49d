ROOT := ../../..
BUILD := $(ROOT)/build/engine
BANKS ?= 8
SEED ?= 1

ENGINE := qmv_engine qmv_bank_arbiter qmv_token_arbiter qmv_commit_unit qmv_tx_commit_unit \
          qmv_race_select qmv_forward qmv_token_forward qmv_verdict_fifo qmv_sweep qmv_epoch \
          qmv_tx_priority qmv_state_bank qmv_token_bank
SOURCES := $(ENGINE:%=$(ROOT)/rtl/%.sv) $(ROOT)/sim/fakeregfile_128x64.v $(ROOT)/sim/fakeram_256x64.v

.PHONY: run lint all

run: $(BUILD)/banks$(BANKS)/Vengine_tb
	$< +seed=$(SEED)

all:
	$(MAKE) run BANKS=6
	$(MAKE) run BANKS=8
	$(MAKE) run BANKS=10

$(BUILD)/banks$(BANKS)/Vengine_tb: engine_tb.sv $(SOURCES)
	verilator --binary --timing --assert -j 0 -Wno-fatal -GBANKS=$(BANKS) \
	  --top-module engine_tb -Mdir $(BUILD)/banks$(BANKS) -o Vengine_tb engine_tb.sv $(SOURCES)

lint:
	verilator --lint-only -Wall --top-module qmv_engine $(SOURCES)
