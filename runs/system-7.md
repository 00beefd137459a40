# System testbench, run 7

Seven faults of the RTL at 70d693f were mended in one commit each, 7e9fefa to 9083548. The interface rule runs of system-5 were then run on the mended RTL after a merge of their branch (3c4570c), and the three targets of system-6 on a private clone of 9083548 with their branch merged, because that merge conflicts with the one of system-5 in the system testbench files. Both used Verilator 5.046 on a machine shared with other jobs.

```
make system-interface                                           # at 3c4570c, 2 min 47 s, seven runs pass
make system-fco-burst system-reference-stop system-fco-limit    # 9083548 + 4639bb6, 3 min 12 s, 13 runs pass
```

## Causes and mends

pair_top read the signed ego_velocity register as `32'(ego_velocity)`, which sign-extends. It now reads `{16'h0, ego_velocity}`, and the register stays signed for the ego product. mac_tx selected its read data by offset bits 2:0 alone and its hit is not used at the top, so every alias of a block 3 register answered. Its read data are now zero unless the hit is set. The TXC output cell was reset with mac_reset, which held TXC low, and its reset input is now tied low.

In capture_side a run of exactly FCO_ERROR_LIMIT + 1 wrong words held `bad_streak` for one sample instant, which the two-flop synchronizer in ctl_clk could miss. The first word over the limit now also toggles a pulse synchronizer, and the supervisor takes the OR of that pulse and the synchronized level. RESET_CAUSE bits 1 and 2 were set by a falling lock level sampled in ctl_clk, which stops with PLL B. Each PLL now sets a flop asynchronously while its lock is low, once a lock has been seen since RESET_N, and the flop is cleared by RESET_N or the host and read through a synchronizer. STATUS bits 17 and 18 were tied to zero. The calibration store, the framer and the MAC now give a registered event whenever SOLVE_ECC or SCRUB_ECC counts an uncorrectable read, FRAMES_DROPPED counts a pixel, or FRAMES_STALE or FRAMES_DISABLED counts a frame, and these reach ctl_clk through the pulse synchronizers of the other domain events. Each side's FCO error limit followed every ALIGN_CONTROL write and was reset by ctl_clk. It now follows the field only while the side is not good, and only RESET_N resets it.

## Before and after

The scratch checks below are not committed. The top-level one drives the SPI pins of bamburgh_top with the tasks of sim/ctl/spi_host.svh and forces each event count for one cycle. The capture one drives one capture_side with 17 wrong words (011001) at ten burst phases 2.1 ns apart.

| Item | Check | At 70d693f | Mended |
|---|---|---|---|
| ego_velocity | read of 0x2204 after a write of 0x0000_8001 | 0xFFFF_8001 | 0x0000_8001 |
| Undecoded block 3 offsets | 0x3009, 0x3011, 0x3081, 0x3089, 0x3F01 after LATENCY_LIMIT = 1234 | 1234 | 0 |
| TXC in a mac_clk reset | edges in 1 us, both edges counted | 0 | 250 |
| FCO run of limit + 1 | bursts of 17 seen in ctl_clk, scratch capture testbench | 5 of 10 | 10 of 10 |
| RESET_CAUSE | read after REF_CLK stopped for 20 us | 0x0 | 0x6 |
| STATUS bits 20:16 | after one forced count of FRAMES_DISABLED, FRAMES_STALE, FRAMES_DROPPED, a solve or a scrub uncorrectable read | 0 | bit 18, 18, 17, 17, 17, and IRQ_N low |
| FCO error limit | limit of a good side after a write of ALIGN_CONTROL and after a ctl_clk reset | the written value, then 16 | unchanged |

On the mended RTL every run of system-5 and system-6 passes, where all of them failed on 70d693f. In the burst runs the 17-word burst is now counted at every phase from 0.0 to 18.9 ns, and the 16-word burst at none:

```
fco_burst_0.0: passed
...
fco_burst_18.9: passed
reference_stop: passed
fco_limit_write: passed
fco_limit_reset: passed
```

## Other checks

At 9083548 these CI targets passed, each from a private clone of the commit: backend-lint, backend-calib-tb, backend-solve-tb, backend-frame-tb, backend-chain-tb, backend-icarus, rtl-lint, top-smoke, system-ci (3 min 48 s), plant-check (5 rows caught), synth (15 min 55 s) and pack, which gave 71,009 logic cells and 55,103 flip-flops. At c7b0a95 capture-sim, ctl-lint, ctl-regbus, ctl-flash, ctl-align, ctl-scan and ctl-xcheck passed in the same way, and pair-lint and pair-sim passed in the worktree with the pair_top change of 7e9fefa. At e465a5e the whole test suite (the pytest run of `make test`, with 4 workers in a clone that held the builds of the runs above) gave 863 passed and 6 strict expected failures in 4 min 39 s. No place and route was run, so the new crossings (the FCO run toggle and the RESET_CAUSE flops) have no routed delay.

## Not run

The async set of the RESET_CAUSE flops was simulated only with the project's PLL model, in which ctl_clk stops exactly while PLL B is unlocked. A limit written just before a side becomes good can reach its capture domain in the cycle in which the side is set good, and no run places a wrong word there.
