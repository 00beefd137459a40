CTL_BUILD := $(BUILD)/ctl
CTL_RTL := rtl/common/sync_2ff.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv $(wildcard rtl/ctl/*.sv)

.PHONY: model ctl-model ctl-lint ctl-regbus ctl-flash ctl-align ctl-scan ctl-mutants ctl-ooc ctl-area ctl-coverage ctl-xcheck

ctl-model:
	sim/ctl/run_model.sh

model: ctl-model

ctl-lint:
	mkdir -p $(CTL_BUILD)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Isim/ctl sim/ctl/lint.vlt \
		$(CTL_RTL) sim/ctl/dtr_model.sv --top-module ctl_top
	verilator --lint-only -Wall -Wno-DECLFILENAME sim/ctl/lint.vlt \
		rtl/common/sync_2ff.sv rtl/common/reset_sync.sv rtl/ctl/ctl_counter.sv rtl/ctl/ctl_scan.sv --top-module ctl_scan

$(CTL_BUILD)/images/good.hex: sim/ctl/make_flash_image.py model/fmcw/flash.py
	$(PYTHON) sim/ctl/make_flash_image.py $(CTL_BUILD)/images

ctl-regbus:
	sim/ctl/build_tb.sh tb_ctl
	sim/ctl/run_tests.sh $(CTL_BUILD)/tb_ctl/tb_ctl blocks stopped resets ctlreset health

ctl-flash: $(CTL_BUILD)/images/good.hex
	sim/ctl/build_tb.sh tb_ctl
	sim/ctl/run_tests.sh $(CTL_BUILD)/tb_ctl/tb_ctl flash_good flash_crc flash_magic flash_version flash_length flash_host

ctl-align:
	sim/ctl/build_tb.sh tb_ctl
	sim/ctl/run_tests.sh $(CTL_BUILD)/tb_ctl/tb_ctl align alignreset

ctl-scan:
	sim/ctl/build_tb.sh tb_scan
	sim/ctl/build_tb.sh tb_scan_grade7
	sim/ctl/run_tests.sh $(CTL_BUILD)/tb_scan/tb_scan strobes sides clears spacing release
	sim/ctl/run_tests.sh $(CTL_BUILD)/tb_scan_grade7/tb_scan_grade7 spacing release

ctl-mutants: $(CTL_BUILD)/images/good.hex
	$(PYTHON) sim/ctl/run_mutants.py

ctl-ooc:
	syn/ctl/ooc.sh

ctl-area:
	syn/ctl/area.sh

ctl-coverage: $(CTL_BUILD)/images/good.hex
	sim/ctl/coverage.sh

CI_TESTS += ctl-lint ctl-regbus ctl-flash ctl-align ctl-scan
FULL_RUNS += ctl-model ctl-mutants ctl-ooc ctl-coverage

ctl-xcheck:
	mkdir -p $(CTL_BUILD)/icarus
	iverilog -g2012 -o $(CTL_BUILD)/icarus/tb_xcheck rtl/common/sync_2ff.sv rtl/common/reset_sync.sv \
		rtl/common/pulse_sync.sv rtl/ctl/*.sv sim/ctl/dtr_model.sv sim/ctl/tb_xcheck.sv
	vvp -n $(CTL_BUILD)/icarus/tb_xcheck | tee $(CTL_BUILD)/icarus/tb_xcheck.log
	grep -qx "1 passed, 0 failed" $(CTL_BUILD)/icarus/tb_xcheck.log

CI_TESTS += ctl-xcheck
