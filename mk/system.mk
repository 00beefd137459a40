SYSTEM_BUILD := $(BUILD)/system
SYSTEM_TB := $(SYSTEM_BUILD)/obj/system_tb
SYSTEM_SCENES := $(basename $(notdir $(wildcard tests/cases/*.npz)))
SYSTEM_SOURCES = $(if $(TOP_SOURCES),$(TOP_SOURCES),-f syn/top/sources.f)
SYSTEM_BINDS := sim/top/system_bind_engine.sv sim/top/system_bind_pair.sv sim/top/system_bind_capture.sv

.PHONY: system-tb system-tb-locked system-check-test system-short system-faults system-ci system-full \
        system-faults-full system-flash system-ecc-single system-release system-coverage system-sweep \
        system-intake system-intake-reset system-intake-loss-left system-intake-loss-right \
        system-intake-short-right system-intake-clock-left system-intake-offset system-intake-offset-right \
        system-intake-offset-left system-intake-offset-right-2040

# the C++ harness steps time itself and interleaves the lane, strobe and SPI
# edges with the timed events of the PLL models. CI starts several system
# targets at once, so the build holds a lock, and a later caller reuses a
# binary that is newer than every source
$(SYSTEM_TB): $(wildcard rtl/*/*.sv rtl/*/*.svh syn/top/sources.* sim/primitives/*.v) \
              sim/ctl/qspi_flash_model.sv sim/top/system_harness.sv sim/top/system_monitor.sv $(SYSTEM_BINDS) \
              sim/top/system_tb.cpp
	mkdir -p $(SYSTEM_BUILD)
	exec 9>$(SYSTEM_BUILD)/build.lock; flock 9; \
	if [ -x $@ ] && [ -z "$$(find $^ -newer $@ -print -quit)" ]; then exit 0; fi; \
	verilator --cc --exe --build --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	    $(addprefix -y ,$(wildcard rtl/*/)) --top-module system_harness -Mdir $(SYSTEM_BUILD)/obj -o system_tb \
	    $(SYSTEM_SOURCES) $(PRIMITIVE_MODELS) sim/ctl/qspi_flash_model.sv sim/top/system_monitor.sv $(SYSTEM_BINDS) \
	    sim/top/system_harness.sv sim/top/system_tb.cpp > $(SYSTEM_BUILD)/build.log 2>&1 \
	    || (tail -30 $(SYSTEM_BUILD)/build.log; exit 1)

system-tb: $(SYSTEM_TB)

system-tb-locked: $(SYSTEM_TB)

system-check-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider sim/top/test_system_check.py

# one run: name, scene, stimulus options
define system_simulate
	rm -rf $(SYSTEM_BUILD)/$(1) && mkdir -p $(SYSTEM_BUILD)/$(1)/out
	$(PYTHON) sim/top/system_stimulus.py tests/cases/$(2).npz $(SYSTEM_BUILD)/$(1) $(3)
	$(SYSTEM_TB) $(SYSTEM_BUILD)/$(1) $(SYSTEM_BUILD)/$(1)/out $$(cat $(SYSTEM_BUILD)/$(1)/plusargs.txt) \
	    > $(SYSTEM_BUILD)/$(1)/out/harness.log
	$(PYTHON) sim/top/system_check.py --pair-monitor $(SYSTEM_BUILD)/$(1) $(SYSTEM_BUILD)/$(1)/out \
	    > $(SYSTEM_BUILD)/$(1)/out/check.log || true
	tail -1 $(SYSTEM_BUILD)/$(1)/out/harness.log
endef

define system_run
	$(call system_simulate,$(1),$(2),$(3))
	grep -qx "1 passed, 0 failed" $(SYSTEM_BUILD)/$(1)/out/check.log || (grep FAIL $(SYSTEM_BUILD)/$(1)/out/check.log | head -20; exit 1)
	echo "$(1): passed"
endef

system-short: $(SYSTEM_TB)
	$(call system_run,short_max_load,max_load,--pixels 4)
	$(call system_run,short_strobe_faults,strobe_faults,--first 8 --pixels 4)
	$(call system_run,short_framing_clear,strobe_faults,--first 8 --pixels 4 --scenario framing_clear)
	$(call system_run,short_multi_return,multi_return,--first 20 --pixels 3)

system-faults: $(SYSTEM_TB)
	$(call system_run,fault_mac_pause,max_load,--pixels 6 --scenario mac_pause --at 2)
	$(call system_run,fault_mac_reset,max_load,--pixels 7 --scenario mac_reset --at 2)
	$(call system_run,fault_dp_reset,max_load,--pixels 7 --scenario dp_reset --at 2)
	$(call system_run,fault_ecc_double,max_load,--pixels 3 --ecc 5 40)
	$(call system_run,fault_pt_reset,max_load,--pixels 6 --scenario pt_reset --at 2)
	$(call system_run,fault_adc_loss_right,max_load,--pixels 14 --scenario adc_loss_right --at 2)
	$(call system_run,fault_ctl_reset,max_load,--pixels 6 --scenario ctl_reset --at 2)
	$(call system_run,fault_release_60,max_load,--pixels 9 --scenario dp_release_at_strobe --at 2 --release-ns 60)

# everything CI runs from one build, one run after another
system-ci:
	$(MAKE) --no-print-directory system-tb-locked
	$(MAKE) --no-print-directory system-check-test
	$(MAKE) --no-print-directory system-short
	$(MAKE) --no-print-directory system-faults

# register field widths and undecoded offsets, TXC through a mac_clk reset and the
# STATUS bits of the pt_clk and mac_clk events, each run on its own
INTERFACE_RUNS := field-widths undecoded mac-reset-txc status-disabled status-stale status-ring-full status-ecc

.PHONY: system-interface $(addprefix system-interface-,$(INTERFACE_RUNS))

system-interface:
	$(MAKE) --no-print-directory -k $(addprefix system-interface-,$(INTERFACE_RUNS))

system-interface-field-widths: $(SYSTEM_TB)
	$(call system_run,interface_field_widths,max_load,--pixels 1 --scenario field_widths --at 0)

system-interface-undecoded: $(SYSTEM_TB)
	$(call system_run,interface_undecoded,max_load,--pixels 1 --scenario undecoded --at 0)

system-interface-mac-reset-txc: $(SYSTEM_TB)
	$(call system_run,interface_mac_reset_txc,max_load,--pixels 7 --scenario mac_reset_txc --at 2)

system-interface-status-disabled: $(SYSTEM_TB)
	$(call system_run,interface_status_disabled,max_load,--pixels 12 --scenario status_disabled --at 2)

system-interface-status-stale: $(SYSTEM_TB)
	$(call system_run,interface_status_stale,max_load,--pixels 11 --scenario status_stale --at 2)

system-interface-status-ring-full: $(SYSTEM_TB)
	$(call system_run,interface_status_ring_full,max_load,--pixels 22 --scenario status_ring_full --at 2)

system-interface-status-ecc: $(SYSTEM_TB)
	$(call system_run,interface_status_ecc,max_load,--pixels 7 --scenario status_ecc --at 0 --ecc 5 40)

# list intake of the pairing unit: dp_clk resets at seven phases of a pixel, three of them while a
# pixel record waits for its down lists, and lost sides while the pixel before is still in the
# engines and CFARs (frame alignment losses on either side, FCO bursts under the error limit and
# clock stops); -k runs every one of them
system-intake:
	$(MAKE) --no-print-directory system-tb-locked
	$(MAKE) --no-print-directory -k system-intake-reset system-intake-loss-left system-intake-loss-right \
	    system-intake-short-right system-intake-clock-left

system-intake-reset: $(SYSTEM_TB)
	$(call system_run,intake_dp_reset,max_load,--scenario dp_reset_phases)

system-intake-loss-left: $(SYSTEM_TB)
	$(call system_run,intake_loss_left,moving_pair,--pixels 34 --scenario fco_word_left_phases)

system-intake-loss-right: $(SYSTEM_TB)
	$(call system_run,intake_loss_right,moving_pair,--pixels 34 --scenario fco_word_right_phases)

system-intake-short-right: $(SYSTEM_TB)
	$(call system_run,intake_short_right,moving_pair,--pixels 12 --scenario fco_short_right_phases)

system-intake-clock-left: $(SYSTEM_TB)
	$(call system_run,intake_clock_left,moving_pair,--pixels 24 --scenario clock_stop_left_phases)

# frame alignment losses at five phases of a pixel with both offsets at 1,023, on either side, and on
# the right with the strobes exactly 2,040 nominal samples (25.5 us, 3,060 dp_clk cycles) apart, placed
# 5 ns later against the samples so that the right ADC, 3 ppm slow, counts 2,040 samples between them all
system-intake-offset:
	$(MAKE) --no-print-directory system-tb-locked
	$(MAKE) --no-print-directory -k system-intake-offset-right system-intake-offset-left system-intake-offset-right-2040

system-intake-offset-right: $(SYSTEM_TB)
	$(call system_run,intake_offset_right,crossing,--pixels 54 --offset 1023 --scenario fco_offset_right_phases)

system-intake-offset-left: $(SYSTEM_TB)
	$(call system_run,intake_offset_left,crossing,--pixels 54 --offset 1023 --scenario fco_offset_left_phases)

system-intake-offset-right-2040: $(SYSTEM_TB)
	$(call system_run,intake_offset_right_2040,crossing,--pixels 54 --offset 1023 --strobe-samples 2040 --strobe-lag-ns 5 \
	    --scenario fco_offset_right_phases)

system-full-%: $(SYSTEM_TB)
	$(call system_run,full_$*,$*,)

system-full: $(addprefix system-full-,$(SYSTEM_SCENES))

SYSTEM_SCENARIOS := adc_loss_left adc_loss_right fco_break_left capture_reset_left mac_pause mac_reset pt_reset dp_reset ctl_reset

system-scenario-%: $(SYSTEM_TB)
	$(call system_run,scenario_$*,max_load,--pixels 16 --scenario $* --at 3)

# the datapath released while a strobe arrives, its edge 40, 60 and 80 ns after the last SCK edge of the release
system-release: $(SYSTEM_TB)
	$(call system_run,release_40,max_load,--pixels 9 --scenario dp_release_at_strobe --at 2 --release-ns 40)
	$(call system_run,release_60,max_load,--pixels 9 --scenario dp_release_at_strobe --at 2 --release-ns 60)
	$(call system_run,release_80,max_load,--pixels 9 --scenario dp_release_at_strobe --at 2 --release-ns 80)

system-sweep: $(SYSTEM_TB)
	$(call system_run,sweep_max_load,max_load,--pixels 4 --sweep)

system-ecc-single: $(SYSTEM_TB)
	$(call system_run,ecc_single,multi_return,--pixels 3 --ecc 70)

system-faults-full: $(addprefix system-scenario-,$(SYSTEM_SCENARIOS)) system-ecc-single system-release system-sweep

# the loader reads the whole calibration region at 25 MHz (about 17 ms), so this run takes minutes;
# the host then erases, programs and reads back a free sector
system-flash: $(SYSTEM_TB)
	$(call system_run,flash_max_load,max_load,--pixels 2 --flash --ready-us 18000)

# line coverage of the RTL over the short, fault, flash and register sweep runs
SYSTEM_COVERAGE_TB := $(SYSTEM_BUILD)/coverage/obj/system_tb

$(SYSTEM_COVERAGE_TB): $(SYSTEM_TB)
	mkdir -p $(SYSTEM_BUILD)/coverage
	verilator --cc --exe --build --timing -j 8 --coverage-line -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	    $(addprefix -y ,$(wildcard rtl/*/)) --top-module system_harness -Mdir $(SYSTEM_BUILD)/coverage/obj -o system_tb \
	    $(SYSTEM_SOURCES) $(PRIMITIVE_MODELS) sim/ctl/qspi_flash_model.sv sim/top/system_monitor.sv $(SYSTEM_BINDS) \
	    sim/top/system_harness.sv sim/top/system_tb.cpp > $(SYSTEM_BUILD)/coverage/build.log 2>&1 \
	    || (tail -30 $(SYSTEM_BUILD)/coverage/build.log; exit 1)

define system_cover
	rm -rf $(SYSTEM_BUILD)/coverage/$(1) && mkdir -p $(SYSTEM_BUILD)/coverage/$(1)/out
	$(PYTHON) sim/top/system_stimulus.py tests/cases/$(2).npz $(SYSTEM_BUILD)/coverage/$(1) $(3) > /dev/null
	$(SYSTEM_COVERAGE_TB) $(SYSTEM_BUILD)/coverage/$(1) $(SYSTEM_BUILD)/coverage/$(1)/out \
	    $$(cat $(SYSTEM_BUILD)/coverage/$(1)/plusargs.txt) > $(SYSTEM_BUILD)/coverage/$(1)/out/harness.log
	test -s $(SYSTEM_BUILD)/coverage/$(1)/out/coverage.dat
endef

system-coverage: $(SYSTEM_COVERAGE_TB)
	$(call system_cover,sweep,max_load,--pixels 4 --sweep)
	$(call system_cover,strobes,strobe_faults,--first 8 --pixels 24)
	$(call system_cover,ego,multi_return,--first 20 --pixels 3)
	$(call system_cover,pause,max_load,--pixels 6 --scenario mac_pause --at 2)
	$(call system_cover,mac,max_load,--pixels 7 --scenario mac_reset --at 2)
	$(call system_cover,dp,max_load,--pixels 7 --scenario dp_reset --at 2)
	$(call system_cover,pt,max_load,--pixels 6 --scenario pt_reset --at 2)
	$(call system_cover,ctl,max_load,--pixels 6 --scenario ctl_reset --at 2)
	$(call system_cover,loss,max_load,--pixels 12 --scenario adc_loss_right --at 2)
	$(call system_cover,fco,max_load,--pixels 12 --scenario fco_break_left --at 2)
	$(call system_cover,release,max_load,--pixels 9 --scenario dp_release_at_strobe --at 2 --release-ns 60)
	$(call system_cover,ecc,max_load,--pixels 3 --ecc 5 40)
	$(call system_cover,flash,max_load,--pixels 2 --flash --ready-us 18000)
	rm -rf $(SYSTEM_BUILD)/coverage/annotated
	verilator_coverage --annotate $(SYSTEM_BUILD)/coverage/annotated --annotate-all --annotate-min 1 \
	    $(SYSTEM_BUILD)/coverage/*/out/coverage.dat > $(SYSTEM_BUILD)/coverage/annotate.log
	$(PYTHON) sim/top/system_coverage.py $(SYSTEM_BUILD)/coverage/annotated rtl > $(SYSTEM_BUILD)/coverage/summary.txt; \
	    status=$$?; cat $(SYSTEM_BUILD)/coverage/summary.txt; exit $$status

# FCO bursts of 16 and 17 wrong words on the left side, with the ADCs and the
# strobe delayed against REF_CLK in steps of 2.1 ns over one ctl_clk period
SYSTEM_BURST_PHASES := 0.0 2.1 4.2 6.3 8.4 10.5 12.6 14.7 16.8 18.9

# outcome of each run, with the register reads that failed
define system_verdicts
	@failed=0; for run in $(1); do \
	    out=$(SYSTEM_BUILD)/$$run/out; \
	    if grep -qx "1 passed, 0 failed" $$out/check.log; then echo "$$run: passed"; \
	    else echo "$$run: FAILED"; grep " FAIL " $$out/spi.txt; grep "^FAIL" $$out/check.log | head -10; failed=1; fi; \
	done; exit $$failed
endef

.PHONY: system-fco-burst system-reference-stop system-fco-limit

system-fco-burst-phase-%: $(SYSTEM_TB)
	$(call system_simulate,fco_burst_$*,max_load,--pixels 5 --scenario fco_burst --at 0 --phase-ns $*)

system-fco-burst: $(SYSTEM_TB)
	$(MAKE) -k --no-print-directory $(addprefix system-fco-burst-phase-,$(SYSTEM_BURST_PHASES)) || true
	$(call system_verdicts,$(addprefix fco_burst_,$(SYSTEM_BURST_PHASES)))

# REF_CLK stopped for 20, 10 and 40 us after the frames of the run
system-reference-stop: $(SYSTEM_TB)
	$(call system_simulate,reference_stop,max_load,--pixels 2 --scenario reference_stop --at 0)
	$(call system_verdicts,reference_stop)

# FCO_ERROR_LIMIT written with a realignment of one side, and kept over a ctl_clk reset
system-fco-limit: $(SYSTEM_TB)
	$(call system_simulate,fco_limit_write,max_load,--pixels 18 --scenario fco_limit_write --at 0)
	$(call system_simulate,fco_limit_reset,max_load,--pixels 10 --scenario fco_limit_reset --at 0)
	$(call system_verdicts,fco_limit_write fco_limit_reset)

CI_TESTS += system-ci system-intake system-intake-offset system-interface system-fco-burst system-reference-stop \
    system-fco-limit
FULL_RUNS += system-full system-faults-full system-flash system-coverage
