# FFT engine out of context, runs 9 to 15

These runs cut the engine's flip-flops from 4,854 to 2,209 with fewer LUTs and the same spectra, overruns and port timing. The flow is that of run 8 (Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 at 160 MHz out of context, `syn/fft/floorplan.py`). Runs 9 to 13 were placed on seeds 1 and 2 only. Runs 14 and 15 were placed on all four seeds, two at a time, and run 15 is the committed state:

```
make BUILD=build/fft fft-model fft-tables fft-lint fft-multiplier fft-sim fft-four-state fft-synth fft-sim-full
FFT_SEEDS="1 2" make BUILD=build/fft fft-pnr
BUILD=build/fft syn/fft/pnr.sh 3 4
```

## Where the flip-flops were

The flip-flops of the run 8 netlist were counted by the name of the net on their output in the JSON netlist. Seven groups held two thirds of them:

| Group | Run 8 | Run 15 | Change |
|---|---|---|---|
| Registers on either side of the 12 multipliers | 1,191 | 0 | the MULT18X18D's own input, pipeline and output registers |
| Split sums, bins 0 and 256 and their five-cycle delay lines | 666 | 111 | sums formed in cycle 10 from slot 0's delay line and from B, which multiplier 3 returns times W^0 |
| Multiplier operands and twiddles | 486 | 216 | the data and table words are registered, and the pre-add and the twiddle difference are formed in front of the multipliers' input registers |
| Write stage (rounded outputs, write data, words and addresses) | 328 | 192 | rounding moved into the write stage |
| Read registers behind the block RAMs | 288 | 1 | the PDPW16KD's output register (one flip-flop delays the window set select) |
| Pass and count pipeline | 153 | 34 | two 16-word distributed RAMs |
| Chirp-end tag in the collection pipeline | 120 | 36 | carried in the sample and pair fields of the chirp-end beat |
| Everything else | 1,622 | 1,619 | |
| Total | 4,854 | 2,209 | |

## Cause and fix

Yosys maps a multiplier without its registers, so every register beside a MULT18X18D was a fabric flip-flop, held on the DSP row by the floorplan. The multipliers are now instantiated with `REG_INPUTA_CLK`, `REG_INPUTB_CLK`, `REG_PIPELINE_CLK` and `REG_OUTPUT_CLK` set to `CLK0`. nextpnr-ecp5 0.11 then times them as registered cells, with 0.58 ns from the clock to P and the multiply inside the block, so the floorplan holds only the multipliers on DSP row 58. The same holds for the block RAMs. With `REGMODE` set to `OUTREG` the clock to output falls from 4.26 to 0.72 ns, which removes the worst path of every earlier run.

The split kept its sums and the bins 0 and 256 for five cycles until the product of multiplier 1 arrived. A is already delayed in slot 0's line, and multiplier 3 is idle in the split, so B is read into slot 3 as well and returned as 8 B by a W^0 table word. The sums are formed once, in cycle 10. The twiddles are now read one cycle later and the rounding is done in the write stage, so the copies between them went too.

Two more changes paid for the LUTs. The write data reach their banks through two levels of exchanges by the bank of slot 0, with slots 1 and 2 swapped in passes 1 and 3, in place of a 4:1 multiplexer per bank (71 LUT4 fewer). A `keep` on the read data of the computing set stops ABC from copying the set multiplexer into each slot's bank multiplexer, which cost 72 LUT4 once the output registers were in the block RAMs.

The block RAM initial values are generated from the model's tables into `rtl/fft/fft_tables_pkg.sv` by `syn/fft/bank_init.py`. `fft-synth` maps the same tables into inferred memories and stops when any INITVAL of the engine differs. Swapping the two halves of a word in the generator was tried and stops it on every bank. The primitive models were checked the same way. An output register left out of the PDPW16KD model fails the engine testbench with 25,562 errors, and a missing output register or sign extension in the MULT18X18D model fails `fft-multiplier`. The synthesis check now fails above 3,000 flip-flops, which the run 8 netlist does.

## Results

| Run | Commit | LUT4 (CCU2C as 2, DPR16X4 as 6) | TRELLIS_COMB after pack | FF | DP16KD | MULT18X18D | Fmax seeds 1, 2, 3, 4 (MHz) |
|---|---|---|---|---|---|---|---|
| 5 | d693edd | 3,609 | 3,847 | 4,853 | 8 | 12 | 168.0, 168.2, 168.5, 173.7 |
| 6 | d1f01d4 | 3,606 | 3,844 | 4,854 | 8 | 12 | 171.2, 172.1, 166.7, 174.3 |
| 8 | 926afe0 | 3,600 | 3,838 | 4,854 | 8 | 12 | 163.3, 170.7, 174.5, 174.1 |
| 9 | 46e4dcf | 3,621 | 3,859 | 3,663 | 8 | 12 | 176.6, 173.9 |
| 10 | 8f74ce4 | 3,639 | 3,877 | 2,814 | 8 | 12 | 173.0, 167.4 |
| 11 | fd15cfb | 3,568 | 3,806 | 2,809 | 8 | 12 | 168.7, 169.2 |
| 12 | a3ee1e7 | 3,570 | 3,808 | 2,522 | 8 | 12 | 181.0, 193.3 |
| 13 | 6c9e5c4 | 3,539 | 3,773 | 2,325 | 8 | 12 | 200.1, 189.5 |
| 14 | 21d89e4 | 3,588 | 3,822 | 2,209 | 8 | 12 | 185.6, 189.3, 191.5, 195.6 |
| 15 | ecb610b | 3,557 | 3,779 | 2,209 | 8 | 12 | 190.7, 189.8, 191.9, 186.6 |

Runs 14 and 15 also pack 5 TRELLIS_RAMW. Their banks are PDPW16KD in the netlist and DP16KD after packing. Run 15 differs from run 14 only in the pass 0 mask, which now compares the packed index with the low bits of the word count once instead of four times (31 LUT4 fewer). A one-off Python check found both masks equal for every word count, count and slot. The worst path of run 14 started at the chirp-end flag and ran through the accept and the sequencer into the slot addresses (185.6 MHz on seed 1). In run 15 the worst seed is 4, from the slot addresses through the bank function into the bank addresses, with 2.02 ns on one net across the band:

```
Info:   clk-to-q  0.40  0.40 Source compute.slot_address_q[1]_TRELLIS_FF_Q_7.Q
Info:    routing  2.02  3.32 Net compute.slot_bank[0]_TRELLIS_FF_Q_5_DI[2] (67,66) -> (97,66)
Info:      setup  0.00  5.36 Source compute.data_address_TRELLIS_FF_Q_19.DI
Info: 1.12 ns logic, 4.24 ns routing
Info: Max frequency for clock 'clk': 186.57 MHz (PASS at 160.00 MHz)
```

The short and full-size testbench runs (8,784 spectra, 982 cycles from the last sample to the end beat), the four-state run and the system testbench (`make BUILD=build/fft-top system-ci`, 11 runs) pass on every commit from 46e4dcf to ecb610b.

## Tried and dropped

Forming the slot addresses from the issued registers instead of registering them saved 31 flip-flops and 26 LUT4, but brought back the path of run 1 with six LUT levels. Seed 1 failed:

```
Info:   clk-to-q  0.40  0.40 Source compute.issued_TRELLIS_FF_Q_6.Q
Info:      setup  0.00  6.29 Source compute.data_address_TRELLIS_FF_Q_12.DI
Info: 1.48 ns logic, 4.81 ns routing
ERROR: Max frequency for clock 'clk': 159.03 MHz (FAIL at 160.00 MHz)
```

A second sequencer started 11 cycles late in place of the pass and count pipeline saved 68 flip-flops for 49 LUT4. It was not placed, because the distributed RAMs of run 14 save 116 for the same LUTs.

## Not checked

- Hold. nextpnr printed no hold figure.
- The engine placed inside the whole design. `make floorplan-check` on commit 2110de6 (the engine of run 14) finds 12 multipliers and 8 + 2 block RAMs for every beam, because a PDPW16KD is a DP16KD when the placement script runs, so `syn/top/floorplan.py` needs no change. Its synthesis table lists the 64 PDPW16KD of the engines apart from the 73 DP16KD, and the whole design without the arbiters synthesizes to 39,495 flip-flops and 52,387 LUT4.
- The register modes of the MULT18X18D and the PDPW16KD on silicon. The models follow the primitives' port and parameter definitions, the INITVAL layout is checked against Yosys's own mapping, and small designs with both cells packed into a bitstream with ecppack. nextpnr times a registered MULT18X18D only at its ports, not the multiply between its input and pipeline registers.
- The data ports on cycles without `out_valid`. They now carry other values than before, which the stream format leaves free. Every bin beat, end beat, overrun and queue overflow is unchanged.
