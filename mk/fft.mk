FFT_BUILD := $(BUILD)/fft
FFT_RTL := rtl/fft/fft_pkg.sv rtl/fft/fft_tables_pkg.sv rtl/common/ebr_512x36.sv rtl/fft/fft_multiplier.sv rtl/fft/fft_collect.sv \
    rtl/fft/fft_compute.sv rtl/fft/fft_engine.sv
FFT_MODELS := sim/primitives/MULT18X18D.v sim/primitives/PDPW16KD.v
FFT_SEEDS ?= 1 2 3 4

.PHONY: fft-model fft-tables fft-lint fft-multiplier fft-sim fft-sim-full fft-four-state fft-synth fft-pnr

fft-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider sim/fft/test_fft_model.py

# the block RAM package must match the tables it is generated from
FFT_TABLES := rtl/fft/fft_bank0.hex rtl/fft/fft_bank1.hex rtl/fft/fft_bank2.hex rtl/fft/fft_bank3.hex

fft-tables:
	mkdir -p $(FFT_BUILD)
	$(PYTHON) syn/fft/bank_init.py --out $(FFT_BUILD)/fft_tables_pkg.sv $(FFT_TABLES)
	diff -u rtl/fft/fft_tables_pkg.sv $(FFT_BUILD)/fft_tables_pkg.sv

fft-lint:
	verilator --lint-only -Wall sim/primitives/lint.vlt $(FFT_RTL) $(FFT_MODELS) --top-module fft_engine

fft-multiplier:
	mkdir -p $(FFT_BUILD)
	iverilog -g2012 -o $(FFT_BUILD)/multiplier -s tb_fft_multiplier rtl/fft/fft_multiplier.sv $(FFT_MODELS) \
	    sim/fft/tb_fft_multiplier.sv
	vvp -n $(FFT_BUILD)/multiplier | tee $(FFT_BUILD)/multiplier.log
	grep -qx "PASS" $(FFT_BUILD)/multiplier.log

$(FFT_BUILD)/obj/tb_fft_engine: $(FFT_RTL) $(FFT_MODELS) sim/fft/tb_fft_engine.cpp
	mkdir -p $(FFT_BUILD)
	verilator --cc --exe --build -j 4 -O2 -CFLAGS -O2 --top-module fft_engine \
	    -Mdir $(FFT_BUILD)/obj -o tb_fft_engine $(FFT_RTL) $(FFT_MODELS) sim/fft/tb_fft_engine.cpp

fft-sim: $(FFT_BUILD)/obj/tb_fft_engine
	$(PYTHON) sim/fft/make_vectors.py --out $(FFT_BUILD)/short.bin --scene-pixels 2 --beams 0,5 --random 12
	for seed in 1 2; do $(FFT_BUILD)/obj/tb_fft_engine $(FFT_BUILD)/short.bin $$seed; done | tee $(FFT_BUILD)/short.log
	test $$(grep -c "^PASS: 0 errors" $(FFT_BUILD)/short.log) -eq 2

fft-sim-full: $(FFT_BUILD)/obj/tb_fft_engine
	$(PYTHON) sim/fft/make_vectors.py --out $(FFT_BUILD)/full.bin --scene-pixels 64 --beams 0,1,2,3,4,5,6,7 --random 400 --seed 2
	$(FFT_BUILD)/obj/tb_fft_engine $(FFT_BUILD)/full.bin 2 | tee $(FFT_BUILD)/full.log
	grep -q "^PASS: 0 errors" $(FFT_BUILD)/full.log

fft-four-state:
	mkdir -p $(FFT_BUILD)
	iverilog -g2012 -o $(FFT_BUILD)/four_state -s tb_fft_four_state $(FFT_RTL) $(FFT_MODELS) sim/fft/tb_fft_four_state.sv
	vvp -n $(FFT_BUILD)/four_state +total=$$($(PYTHON) sim/fft/make_vectors.py --four-state-total) \
	    | tee $(FFT_BUILD)/four_state.log
	grep -qx "PASS" $(FFT_BUILD)/four_state.log

fft-synth:
	mkdir -p $(FFT_BUILD)
	TMPDIR=/tmp yosys -q -l $(FFT_BUILD)/yosys.log -p "script syn/fft/synth.ys; \
	    write_json $(FFT_BUILD)/fft_engine.json; tee -o $(FFT_BUILD)/fft_engine_stat.txt stat"
	$(PYTHON) syn/fft/check_stat.py $(FFT_BUILD)/fft_engine_stat.txt
	TMPDIR=/tmp yosys -q -l $(FFT_BUILD)/yosys_reference.log -p "read_slang syn/fft/bank_reference.sv \
	    --top fft_bank_references; synth_ecp5 -nowidelut -top fft_bank_references; \
	    write_json $(FFT_BUILD)/bank_reference.json"
	$(PYTHON) syn/fft/check_tables.py $(FFT_BUILD)/fft_engine.json $(FFT_BUILD)/bank_reference.json

fft-pnr: fft-synth
	syn/fft/pnr.sh $(FFT_SEEDS)

CI_TESTS += fft-model fft-tables fft-lint fft-multiplier fft-sim fft-four-state fft-synth
FULL_RUNS += fft-sim-full fft-pnr
