# FFT engine out of context, run 16

Run 16 takes the engine from 3,557 to 3,055 LUT4 equivalents with the same spectra, overruns, cycle counts and port timing. The flow is that of run 15 (Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 at 160 MHz out of context, `syn/fft/floorplan.py`), with seeds 1 to 4 placed two at a time.

```
make BUILD=build/fftcfar fft-synth
BUILD=build/fftcfar syn/fft/pnr.sh 1 2
BUILD=build/fftcfar syn/fft/pnr.sh 3 4
```

## Results

| Run | Commit | LUT4 (CCU2C as 2, DPR16X4 as 6) | LUT4, CCU2C, DPR16X4 | TRELLIS_COMB after pack | FF | DP16KD | MULT18X18D | Fmax seeds 1, 2, 3, 4 (MHz) |
|---|---|---|---|---|---|---|---|---|
| 15 | ecb610b | 3,557 | 2,369, 579, 5 | 3,779 | 2,209 | 8 | 12 | 190.7, 189.8, 191.9, 186.6 |
| 16 | b0dc714 | 3,055 | 1,947, 521, 11 | 3,249 | 2,117 | 8 | 12 | 215.5, 202.5, 209.0, 222.6 |

`syn/cfar/area.py` shares each LUT among the registers it feeds. The parts that changed:

| Part | Run 15 | Run 16 |
|---|---|---|
| Banks to slots (`slot`) | 580 | 436 |
| Rounding and banks of the write data (`write_data`) | 504 | 272 |
| Bank addresses and slot 0 address | 191 | 101 |
| End-beat queue | 72 | 8 and 6 DPR16X4 |
| Rounding offset of input 0 (`slot0_d`) | 0 | 36 |

## Cause and fix

The write stage rounded eight 22-bit outputs with eight adders. Every output of a butterfly contains input 0 once with a plus sign, so the offset of 16 is now added to input 0 as `8 (x0 + 2)` on its way through the slot 0 delay line, one 18-bit adder per part, and the write stage only drops five bits. The radix-2 outputs are doubled, and input 1 of pass 4 reaches them only through multiplier 1. Pass 3 therefore adds 48 instead of 16 to the outputs it writes below address 256, which stores them one high, and pass 4 reads exactly those words as `x(a)` and `x(a+1)`, so both halves of pass 4 find their +16 in place. Pass 4 adds nothing and the split nothing.

The old bank map placed slot s of a butterfly in bank `b ^ s` in passes 0, 2 and 4 but in `b ^ sw(s)` in passes 1 and 3, so the write side needed a level that exchanged slots 1 and 2 and the read side a full 4:1 multiplexer per slot. A one-off search over the maps that are linear in the address bits and that two levels of exchanges can route in every pass found none that also keeps `k` and `512 - k` apart for every split beat. With the digit sum `d0 ^ d1 ^ d2 ^ d3 ^ 2 d4` the pairs collide (addresses 4 and 508 are both in bank 1), but `k` and `511 - k` never do. The split now reads B of beat `k + 1` with A of beat `k`, and B and its product 8 B wait one register. The first B is read in a lead cycle that takes the place of the last drain cycle of pass 4, so the chirp still ends 982 cycles after its last sample and the next chirp is accepted at 974 cycles as before. Slot 0 and slot 3 take their own first-level elements, so in the split each reaches any bank.

With slot s in bank `b ^ s`, each bank's word address is slot 0's word with the slot digit in the place of the pass, so the four slot addresses and their bank compares are gone. The end-beat queue keeps its four entries in distributed RAM with head and tail counters instead of shifting them.

The worst path of seed 2 now runs from the queue head through the pop decision into the queue write enable:

```
Info:   clk-to-q  0.40  0.40 Source queue_head_TRELLIS_FF_Q_1.Q
Info:    routing  0.85  1.24 Net queue_head[1] (65,62) -> (66,62)
Info:      logic  0.18  1.42 Source queue.0.5$DPRAM_COMB0.F
Info:      setup  0.27  4.94 Source queue.0.1$DPRAM_COMB3.WRE
Info: 1.38 ns logic, 3.56 ns routing
Info: Max frequency for clock 'clk': 202.47 MHz (PASS at 160.00 MHz)
```

The short and full-size testbench runs (8,784 spectra, 982 cycles from the last sample to the end beat), the four-state run, `fft-model` with the new map checks and the system testbench (`system-ci`, 11 runs, with the CFAR of cfar-ooc-6) pass on this commit. The synthesis check now fails above 3,100 LUT4, which run 15 does.

## Whole design

The whole design without the pairing unit (`syn/top/synth.sh` as CI runs it) synthesizes to 41,591 LUT4 equivalents at 40ee0ea, which holds this engine and the CFAR of cfar-ooc-6, against 46,786 at 8bf4078 just before them. The flip-flops fall from 29,577 to 28,953 and the multipliers rise from 96 to 120, the three of each CFAR.

```
8bf4078  LUT4  46786 /  83640   55.9 %   MULT18X18D   96 /  156   61.5 %
40ee0ea  LUT4  41591 /  83640   49.7 %   MULT18X18D  120 /  156   76.9 %
```

## Not checked

- Hold. nextpnr printed no hold figure.
- The engine in the whole design, which does not fit the device yet.
- The FFT section of the specification and `fft.bank()` in the model still give the old bank map, the split read order and the old stage table, which this run record and `rtl/fft/fft_pkg.sv` supersede. `sim/fft/test_fft_model.py` checks the engine's map and split order on their own.
