PAIR_ENGINE_BUILD := $(BUILD)/pair_engine
PAIR_ENGINE_MODEL_COMMIT := 1a25e2d73f1fa8a4678e5506dd6fba9264298c62
PAIR_ENGINE_SOURCES := rtl/pair/pair_pkg.sv rtl/pair/pair_engine.sv

.PHONY: pair-engine-model-sync pair-engine-lint pair-engine-sim pair-engine-sim-full pair-engine-ooc

# the reference is the pairing model of one commit beside the rest of the model as checked out
define pair_engine_reference
	rm -rf $(1) && mkdir -p $(1)
	cp -r model/fmcw $(1)/fmcw
	git show $(PAIR_ENGINE_MODEL_COMMIT):model/fmcw/pairing.py > $(1)/fmcw/pairing.py
endef

# cases for both builds, each run clean, then once with one expected bit flipped, which must fail
define pair_engine_check
	$(call pair_engine_reference,$(PAIR_ENGINE_BUILD)/model-$(1))
	PYTHONPATH=$(PAIR_ENGINE_BUILD)/model-$(1) $(PYTHON) sim/pair_engine/make_cases.py $(1) $(PAIR_ENGINE_BUILD)/$(1)
	$(PAIR_ENGINE_BUILD)/beams2/pair_engine_tb --beams=2 $(PAIR_ENGINE_BUILD)/$(1)/beams2.txt
	$(PAIR_ENGINE_BUILD)/beams1/pair_engine_tb --beams=1 $(PAIR_ENGINE_BUILD)/$(1)/beams1.txt
	! $(PAIR_ENGINE_BUILD)/beams2/pair_engine_tb --beams=2 --plant $(PAIR_ENGINE_BUILD)/$(1)/beams2.txt \
	    > $(PAIR_ENGINE_BUILD)/$(1)/planted.log 2>&1
	grep -q "got .*, model " $(PAIR_ENGINE_BUILD)/$(1)/planted.log
endef

pair-engine-model-sync:
	test "$$(git log -1 --format=%H -- model/fmcw/pairing.py)" = "$(PAIR_ENGINE_MODEL_COMMIT)" || \
	    { echo "pairing model has moved past $(PAIR_ENGINE_MODEL_COMMIT)"; exit 1; }

pair-engine-lint:
	verilator --lint-only -Wall -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	    $(PAIR_ENGINE_SOURCES) --top-module pair_engine
	yosys -q -p "read_slang $(PAIR_ENGINE_SOURCES) --top pair_engine; hierarchy -check -top pair_engine"

$(PAIR_ENGINE_BUILD)/beams%/pair_engine_tb: $(PAIR_ENGINE_SOURCES) sim/pair_engine/pair_engine_tb.cpp
	mkdir -p $(dir $@)
	verilator --cc --exe --build -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module pair_engine -GBEAMS=$* -Mdir $(dir $@) -o pair_engine_tb \
	    $(PAIR_ENGINE_SOURCES) sim/pair_engine/pair_engine_tb.cpp > $(dir $@)build.log

pair-engine-sim: pair-engine-lint $(PAIR_ENGINE_BUILD)/beams2/pair_engine_tb $(PAIR_ENGINE_BUILD)/beams1/pair_engine_tb
	$(call pair_engine_check,short)

pair-engine-sim-full: $(PAIR_ENGINE_BUILD)/beams2/pair_engine_tb $(PAIR_ENGINE_BUILD)/beams1/pair_engine_tb
	$(call pair_engine_check,full)

pair-engine-ooc:
	syn/pair_engine/ooc.sh

CI_TESTS += pair-engine-model-sync pair-engine-sim
FULL_RUNS += pair-engine-sim-full pair-engine-ooc
