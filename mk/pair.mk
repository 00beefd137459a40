PAIR_BUILD := $(BUILD)/pair
PAIR_MODEL_COMMIT := 1a25e2d73f1fa8a4678e5506dd6fba9264298c62
PAIR_SOURCES := rtl/common/sync_2ff.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv \
    rtl/pair/pair_pkg.sv rtl/pair/pair_tables.sv rtl/pair/pair_engine.sv rtl/pair/pair_explain.sv \
    rtl/pair/pair_boundary.sv rtl/pair/pair_arbiter.sv rtl/pair/pair_top.sv

.PHONY: pair-model-sync pair-tables pair-lint pair-sim pair-sim-full pair-ooc

# the reference is the pairing model of one commit beside the rest of the model as checked
# out; every target takes its own copy because CI runs targets side by side
define pair_reference
	rm -rf $(1) && mkdir -p $(1)
	cp -r model/fmcw $(1)/fmcw
	git show $(PAIR_MODEL_COMMIT):model/fmcw/pairing.py > $(1)/fmcw/pairing.py
endef

pair-model-sync:
	test "$$(git log -1 --format=%H -- model/fmcw/pairing.py)" = "$(PAIR_MODEL_COMMIT)" || \
	    { echo "pairing model has moved past $(PAIR_MODEL_COMMIT)"; exit 1; }

pair-tables:
	$(call pair_reference,$(PAIR_BUILD)/model-tables)
	PYTHONPATH=$(PAIR_BUILD)/model-tables $(PYTHON) sim/pair/make_tables.py --check

pair-lint:
	verilator --lint-only -Wall -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	    sim/pair/lint.vlt $(PAIR_SOURCES) --top-module pair_top
	yosys -q -p "read_slang $(PAIR_SOURCES) --top pair_top; hierarchy -check -top pair_top"

$(PAIR_BUILD)/obj/pair_tb: $(PAIR_SOURCES) sim/pair/pair_tb.cpp
	mkdir -p $(PAIR_BUILD)
	verilator --cc --exe --build -j 3 -O2 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module pair_top -Mdir $(PAIR_BUILD)/obj -o pair_tb \
	    $(PAIR_SOURCES) sim/pair/pair_tb.cpp > $(PAIR_BUILD)/build.log

pair-sim: $(PAIR_BUILD)/obj/pair_tb
	$(call pair_reference,$(PAIR_BUILD)/model-short)
	PYTHONPATH=$(PAIR_BUILD)/model-short $(PYTHON) sim/pair/make_stimulus.py short $(PAIR_BUILD)/short
	$(PAIR_BUILD)/obj/pair_tb $(PAIR_BUILD)/short/stimulus.txt $(PAIR_BUILD)/short/output.txt
	PYTHONPATH=$(PAIR_BUILD)/model-short $(PYTHON) sim/pair/check_pair.py --self-test $(PAIR_BUILD)/short

pair-sim-full: $(PAIR_BUILD)/obj/pair_tb
	$(call pair_reference,$(PAIR_BUILD)/model-full)
	PYTHONPATH=$(PAIR_BUILD)/model-full $(PYTHON) sim/pair/make_stimulus.py full $(PAIR_BUILD)/full
	$(PAIR_BUILD)/obj/pair_tb $(PAIR_BUILD)/full/stimulus.txt $(PAIR_BUILD)/full/output.txt
	PYTHONPATH=$(PAIR_BUILD)/model-full $(PYTHON) sim/pair/check_pair.py $(PAIR_BUILD)/full

pair-ooc:
	TOP=pair_arbiter syn/pair/ooc.sh
	TOP=pair_top syn/pair/ooc.sh

CI_TESTS += pair-model-sync pair-tables pair-lint pair-sim
FULL_RUNS += pair-sim-full pair-ooc
