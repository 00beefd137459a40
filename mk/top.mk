TOP_BUILD := $(BUILD)/top
CAPTURE_BUILD := $(BUILD)/capture
COMMON_BUILD := $(BUILD)/common
PRIMITIVE_MODELS := $(wildcard sim/primitives/*.v)
TOP_SOURCES = -Irtl/cfar $(shell syn/top/sources.sh)
CAPTURE_SCENE := tests/cases/strobe_faults.npz

.PHONY: synth pack pnr pnr-report bitstream synth-full pack-full lpf lpf-check rtl-lint capture-model capture-sim common-fifo primitives top-smoke top-four-state

# whole design; WITH_PAIRING=0 leaves the pairing unit out for quicker flow trials
WITH_PAIRING ?= 1
ifeq ($(WITH_PAIRING),1)
TOP_OUT := $(BUILD)/top-full
TOP_FLOW := TOP_OUT=$(TOP_OUT) TOP_PARAMETERS=
else
TOP_OUT := $(TOP_BUILD)
TOP_FLOW := TOP_OUT=$(TOP_OUT)
endif

synth:
	$(TOP_FLOW) syn/top/synth.sh

pack:
	$(TOP_FLOW) syn/top/synth.sh
	$(TOP_FLOW) syn/top/pack.sh

# the pack stops a netlist that does not fit before the seeds start
pnr:
	$(TOP_FLOW) syn/top/synth.sh
	$(TOP_FLOW) syn/top/pack.sh
	$(TOP_FLOW) syn/top/pnr.sh

# summary of the seeds that an earlier pnr left in the build folder
pnr-report:
	$(PYTHON) syn/top/timing_summary.py $(TOP_OUT) $(or $(SEEDS),1 2 3 4)

# floorplan names, clusters and fill against the netlist, without placement
.PHONY: floorplan-check
floorplan-check:
	$(TOP_FLOW) syn/top/synth.sh
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(TOP_OUT)/bamburgh_top.json \
	    --lpf rtl/top/bamburgh.lpf --run syn/top/floorplan_check.py -l $(TOP_OUT)/floorplan-check.log

bitstream: pnr
	$(TOP_FLOW) syn/top/bitstream.sh

# the whole design whatever WITH_PAIRING says
synth-full:
	$(MAKE) --no-print-directory synth WITH_PAIRING=1

pack-full:
	$(MAKE) --no-print-directory pack WITH_PAIRING=1

# our $alu carry map against the generic one, proved per case
.PHONY: carry-map-check
carry-map-check:
	syn/top/carry_map_check.sh

# constraints
lpf:
	syn/top/make_lpf.sh

lpf-check:
	mkdir -p $(TOP_BUILD)
	syn/top/make_lpf.sh $(TOP_BUILD)/bamburgh.lpf
	diff -u rtl/top/bamburgh.lpf $(TOP_BUILD)/bamburgh.lpf
	$(PYTHON) tools/pinplan.py check-lpf rtl/top/bamburgh.lpf
	$(PYTHON) tools/clockplan.py check --complete rtl/top/bamburgh.lpf rtl/top/clocks.lpf

# lint, with the outputs of units that have no consumer yet waived at the top
rtl-lint:
	verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-PINCONNECTEMPTY \
	    sim/primitives/lint.vlt rtl/common/*.sv rtl/capture/*.sv $(PRIMITIVE_MODELS) --top-module capture_side
	verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL \
	    sim/primitives/lint.vlt syn/top/lint.vlt $(TOP_SOURCES) $(PRIMITIVE_MODELS) --top-module bamburgh_top

# capture
capture-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider sim/capture/test_capture_model.py

capture-sim:
	mkdir -p $(CAPTURE_BUILD)/strobes $(CAPTURE_BUILD)/faults $(CAPTURE_BUILD)/release
	$(PYTHON) sim/capture/make_stimulus.py $(CAPTURE_SCENE) $(CAPTURE_BUILD)/strobes
	$(PYTHON) sim/capture/make_stimulus.py --faults $(CAPTURE_SCENE) $(CAPTURE_BUILD)/faults
	$(PYTHON) sim/capture/make_stimulus.py --strobe-release 50 $(CAPTURE_SCENE) $(CAPTURE_BUILD)/release
	verilator --cc --exe --build -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	    --top-module capture_tb_top -Mdir $(CAPTURE_BUILD)/obj -o capture_tb \
	    rtl/common/*.sv rtl/capture/*.sv $(PRIMITIVE_MODELS) \
	    sim/capture/capture_tb_top.sv sim/capture/capture_tb.cpp > $(CAPTURE_BUILD)/build.log
	$(CAPTURE_BUILD)/obj/capture_tb $(CAPTURE_BUILD)/strobes
	$(CAPTURE_BUILD)/obj/capture_tb $(CAPTURE_BUILD)/faults
	$(CAPTURE_BUILD)/obj/capture_tb $(CAPTURE_BUILD)/release
	$(PYTHON) sim/capture/check_capture.py $(CAPTURE_BUILD)/strobes
	$(PYTHON) sim/capture/check_capture.py $(CAPTURE_BUILD)/faults
	$(PYTHON) sim/capture/check_capture.py $(CAPTURE_BUILD)/release

common-fifo:
	mkdir -p $(COMMON_BUILD)
	iverilog -g2012 -o $(COMMON_BUILD)/fifo_tb rtl/common/sync_2ff.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv \
	    sim/capture/async_fifo_tb.sv
	vvp -n $(COMMON_BUILD)/fifo_tb | tee $(COMMON_BUILD)/fifo_tb.log
	grep -qx "1 passed, 0 failed" $(COMMON_BUILD)/fifo_tb.log

# primitive models and the top with them
primitives:
	mkdir -p $(COMMON_BUILD)
	iverilog -g2012 -o $(COMMON_BUILD)/primitives_tb -s primitives_tb $(PRIMITIVE_MODELS) sim/primitives/primitives_tb.sv
	vvp -n $(COMMON_BUILD)/primitives_tb | tee $(COMMON_BUILD)/primitives_tb.log
	grep -qx "1 passed, 0 failed" $(COMMON_BUILD)/primitives_tb.log

top-smoke:
	mkdir -p $(COMMON_BUILD)/top_smoke_obj
	verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	    --top-module top_smoke_tb -Mdir $(COMMON_BUILD)/top_smoke_obj -o top_smoke \
	    $(TOP_SOURCES) $(PRIMITIVE_MODELS) sim/primitives/top_smoke_tb.sv > $(COMMON_BUILD)/top_smoke.build.log
	$(COMMON_BUILD)/top_smoke_obj/top_smoke | tee $(COMMON_BUILD)/top_smoke.log
	grep -qx "1 passed, 0 failed" $(COMMON_BUILD)/top_smoke.log

# the same test in four states, which finds unknown outputs after reset
top-four-state:
	mkdir -p $(COMMON_BUILD)
	iverilog -g2012 -o $(COMMON_BUILD)/top_four_state -s top_smoke_tb $(TOP_SOURCES) \
	    $(PRIMITIVE_MODELS) sim/primitives/top_smoke_tb.sv
	vvp -n $(COMMON_BUILD)/top_four_state | tee $(COMMON_BUILD)/top_four_state.log
	grep -qx "1 passed, 0 failed" $(COMMON_BUILD)/top_four_state.log

CI_TESTS += capture-model common-fifo primitives top-smoke rtl-lint lpf-check capture-sim synth pack
FULL_RUNS += pnr bitstream top-four-state pack-full
CI_TESTS += floorplan-check carry-map-check
