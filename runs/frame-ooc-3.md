# Out-of-context run of the frame path with the register read-back in LUT RAM

After frame-ooc-2 the largest single block of the framer was the read multiplexer of its registers, about 200 LUT4 for 11 registers of up to 32 bits. The nine address and timing registers are now also written into a 16 x 32 LUT RAM, at the same offset and in the same cycle as their flip-flops, and a read takes the LUT RAM word at the offset. The flip-flops still feed the header words, so only the read path changed. The LUT RAM is not cleared by a reset, so a flag per register records a write since the last pt_clk reset, and until then the reset value is read. The reset values are named once and used for both the flip-flops and the read-back. The upper half of a 16-bit register reads as zero, as before. FRAMES_BUILT and FRAMES_DROPPED are read from their counters.

The read-back was compared between the flip-flop version (c8e7679) and this one in a scratch testbench: offsets 0x225E to 0x226C after a reset, after a write of every offset with a distinct value in all 32 bits, after a second reset and after one write. All 60 reads and hit flags agree. A reset value of AGE_OFFSET raised by one in the new version gave three differing reads, so the comparison sees such a fault. No CI testbench reads these registers back.

All figures are from commit fb152e8, placed and routed with `syn/backend/ooc.sh frame` on seeds 1 to 3. A CCU2C counts as two LUT4 and a DPR16X4 as six.

```
Info: Max frequency for clock  'pt_clock': 128.21 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'mac_clock': 167.59 MHz (PASS at 165.02 MHz)
```

| Version | LUT4 | CCU2C | DPR16X4 | LUT4 equivalent | With DPR16X4 as four | FF | EBR |
|---|---|---|---|---|---|---|---|
| c8e7679 | 1,854 | 186 | 42 | 2,478 | 2,394 | 1,784 | 8 |
| fb152e8 | 1,762 | 186 | 50 | 2,434 | 2,334 | 1,800 | 8 |

| Clock | Target | c8e7679, seed 1 | seed 2 | seed 3 | fb152e8, seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|
| pt_clock | 120 MHz | 125.2 MHz | 137.9 MHz | 125.1 MHz | 132.7 MHz | 130.8 MHz | 128.2 MHz |
| mac_clock | 165 MHz | 166.1 MHz | 175.6 MHz | 166.3 MHz | 167.6 MHz | 175.6 MHz | 188.1 MHz |

The frame and chain testbenches, the four-state Icarus run, the lint, the system testbench (`make system-ci`), the planted-fault check and the frame testbench on the synthesized netlist (`make backend-netlist`) pass. Hold, global clocks and the crossing bounds of the ring were not checked out of context, as in the earlier runs.
