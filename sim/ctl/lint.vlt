`verilator_config
lint_off -file "*sim/ctl/dtr_model.sv"
lint_off -rule TIMESCALEMOD
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctl/ctl_scan.sv" -match "*reg_wdata*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctl/ctl_regs.sv" -match "*local_wdata*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctl/ctl_flash.sv" -match "*reg_wdata*"
lint_off -rule SYNCASYNCNET
