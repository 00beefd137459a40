CFAR_BUILD := $(BUILD)/cfar
CFAR_RTL := $(wildcard rtl/cfar/*.sv) rtl/common/ebr_512x36.sv rtl/fft/fft_multiplier.sv rtl/cfar/cfar_tables.svh
CFAR_SOURCES := $(wildcard rtl/cfar/*.sv) rtl/common/ebr_512x36.sv rtl/fft/fft_multiplier.sv \
	sim/primitives/PDPW16KD.v sim/primitives/MULT18X18D.v

.PHONY: cfar-model cfar-lint cfar-sim cfar-sim-long cfar-icarus cfar-equiv cfar-ooc

cfar-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider sim/cfar/test_cfar_model.py

cfar-lint:
	verilator --lint-only -Wall -Irtl/cfar sim/primitives/lint.vlt --top-module cfar $(CFAR_SOURCES)

cfar-sim: $(CFAR_RTL) sim/primitives/PDPW16KD.v sim/primitives/MULT18X18D.v sim/cfar/tb_cfar.sv sim/cfar/gen_vectors.py sim/cfar/line_coverage.py
	rm -rf $(CFAR_BUILD)/annotated $(CFAR_BUILD)/coverage_*.dat
	mkdir -p $(CFAR_BUILD)
	$(PYTHON) sim/cfar/gen_vectors.py --out $(CFAR_BUILD)/vectors.txt
	verilator --binary --timing --coverage-line --x-assign unique --x-initial unique -Wno-fatal -Wno-TIMESCALEMOD \
		-Irtl/cfar --top-module tb_cfar -Mdir $(CFAR_BUILD)/obj -o tb_cfar $(CFAR_SOURCES) sim/cfar/tb_cfar.sv \
		> $(CFAR_BUILD)/verilator.log 2>&1
	for seed in 1 2; do \
		$(CFAR_BUILD)/obj/tb_cfar +verilator+rand+reset+2 +verilator+seed+$$seed \
			+verilator+coverage+file+$(CFAR_BUILD)/coverage_$$seed.dat +vectors=$(CFAR_BUILD)/vectors.txt \
			> $(CFAR_BUILD)/tb_cfar_$$seed.log 2>&1; \
		grep -B1 -x -E "PASS|FAIL.*" $(CFAR_BUILD)/tb_cfar_$$seed.log; \
		grep -qx PASS $(CFAR_BUILD)/tb_cfar_$$seed.log || exit 1; \
	done
	verilator_coverage --annotate $(CFAR_BUILD)/annotated --annotate-min 1 $(CFAR_BUILD)/coverage_1.dat $(CFAR_BUILD)/coverage_2.dat
	$(PYTHON) sim/cfar/line_coverage.py $(CFAR_BUILD)/annotated/cfar.sv

# more vector seeds and scene pixels than CI runs
cfar-sim-long: cfar-sim
	for seed in 2 3 4 5 6 7 8 9; do \
		$(PYTHON) sim/cfar/gen_vectors.py --seed $$seed --scenes 8 --out $(CFAR_BUILD)/vectors_$$seed.txt || exit 1; \
		$(CFAR_BUILD)/obj/tb_cfar +verilator+rand+reset+2 +verilator+seed+$$seed \
			+verilator+coverage+file+$(CFAR_BUILD)/coverage_long.dat +vectors=$(CFAR_BUILD)/vectors_$$seed.txt \
			> $(CFAR_BUILD)/tb_cfar_long_$$seed.log 2>&1; \
		grep -B1 -x -E "PASS|FAIL.*" $(CFAR_BUILD)/tb_cfar_long_$$seed.log; \
		grep -qx PASS $(CFAR_BUILD)/tb_cfar_long_$$seed.log || exit 1; \
	done

# four-state run of the same vectors, so an unknown after reset shows up
cfar-icarus: $(CFAR_RTL) sim/primitives/PDPW16KD.v sim/primitives/MULT18X18D.v sim/cfar/tb_cfar.sv sim/cfar/gen_vectors.py
	mkdir -p $(CFAR_BUILD)/icarus
	$(PYTHON) sim/cfar/gen_vectors.py --out $(CFAR_BUILD)/icarus/vectors.txt
	iverilog -g2012 -Irtl/cfar -o $(CFAR_BUILD)/icarus/tb_cfar $(CFAR_SOURCES) sim/cfar/tb_cfar.sv \
		2> $(CFAR_BUILD)/icarus/iverilog.log
	vvp -n $(CFAR_BUILD)/icarus/tb_cfar +vectors=$(CFAR_BUILD)/icarus/vectors.txt > $(CFAR_BUILD)/icarus/tb_cfar.log 2>&1 || true
	grep -B1 -x -E "PASS|FAIL.*" $(CFAR_BUILD)/icarus/tb_cfar.log
	grep -qx PASS $(CFAR_BUILD)/icarus/tb_cfar.log

# the design against the implementation of run 4, port by port in every cycle
CFAR_REFERENCE := 2d225a5

cfar-equiv: $(CFAR_RTL) sim/primitives/PDPW16KD.v sim/primitives/MULT18X18D.v sim/cfar/tb_cfar.sv sim/cfar/gen_vectors.py
	mkdir -p $(CFAR_BUILD)/equiv
	git show $(CFAR_REFERENCE):rtl/cfar/cfar.sv > $(CFAR_BUILD)/equiv/reference.sv
	sed 's/^module cfar /module cfar_reference /' $(CFAR_BUILD)/equiv/reference.sv > $(CFAR_BUILD)/equiv/cfar_reference.sv
	grep -q "^module cfar_reference " $(CFAR_BUILD)/equiv/cfar_reference.sv
	verilator --binary --timing --x-assign unique --x-initial unique -Wno-fatal -Wno-TIMESCALEMOD +define+CFAR_REFERENCE \
		-Irtl/cfar --top-module tb_cfar -Mdir $(CFAR_BUILD)/equiv/obj -o tb_cfar $(CFAR_SOURCES) \
		$(CFAR_BUILD)/equiv/cfar_reference.sv sim/cfar/tb_cfar.sv > $(CFAR_BUILD)/equiv/verilator.log 2>&1
	for seed in 1 2 3 4 5 6 7 8 9; do \
		$(PYTHON) sim/cfar/gen_vectors.py --seed $$seed --scenes 8 --out $(CFAR_BUILD)/equiv/vectors_$$seed.txt || exit 1; \
		$(CFAR_BUILD)/equiv/obj/tb_cfar +verilator+rand+reset+2 +verilator+seed+$$seed \
			+vectors=$(CFAR_BUILD)/equiv/vectors_$$seed.txt > $(CFAR_BUILD)/equiv/tb_cfar_$$seed.log 2>&1; \
		grep -B1 -x -E "PASS|FAIL.*" $(CFAR_BUILD)/equiv/tb_cfar_$$seed.log; \
		grep -qx PASS $(CFAR_BUILD)/equiv/tb_cfar_$$seed.log || exit 1; \
	done

cfar-ooc:
	syn/cfar/ooc.sh

CI_TESTS += cfar-model cfar-lint cfar-sim
FULL_RUNS += cfar-sim-long cfar-icarus cfar-equiv cfar-ooc
