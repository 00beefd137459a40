read_slang -v /usr/local/share/yosys/ecp5/cells_bb.v rtl/fft/fft_pkg.sv rtl/fft/fft_tables_pkg.sv rtl/common/ebr_512x36.sv rtl/fft/fft_multiplier.sv rtl/fft/fft_collect.sv rtl/fft/fft_compute.sv rtl/fft/fft_engine.sv --top fft_engine
hierarchy -check -top fft_engine
synth_ecp5 -nowidelut -top fft_engine
check -assert
