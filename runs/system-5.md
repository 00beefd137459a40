# System testbench, run 5

The interface rule runs of `make system-interface` were run in Verilator 5.046 at commit 68ddea4, which adds them to the system testbench and leaves the RTL of 70d693f unchanged. Each run drives max_load, checks every frame against the model as the other runs do, and adds SPI steps for one rule of the interface document or the specification. The runs used the working tree of that commit, not a clean clone, on a machine shared with other jobs (load average 8 to 9).

```
make system-interface BUILD=<folder>        # 1 min 57 s, seven runs, all failing
make system-check-test system-short system-faults system-sweep BUILD=<folder>    # all pass
```

## Results on the current RTL

| Run | Rule | Input | Expected | RTL gives |
|---|---|---|---|---|
| interface_field_widths | pairing section, registers: unused bits read as zero | each pairing register written with the top bit of every field set, and 12 registers of blocks 0 to 3 | the value written, unused bits zero | ego_velocity 0xFFFF8001 for 0x00008001, the other 39 registers as written |
| interface_undecoded | interface, register map: an undecoded offset reads as zero and ignores writes | LATENCY_LIMIT 1234, then reads of 29 undecoded offsets in blocks 0 to 5 and writes of 10 | zero at every undecoded offset, aliased registers unchanged | 1234 at 0x3009, 0x3011, 0x3081, 0x3089 and 0x3F01, status byte 0x50; blocks 0, 1, 2, 4 and 5 read zero, and every write is ignored |
| interface_mac_reset_txc | clocks section, reset of one domain: TXC keeps running in a mac_clk reset | RESET_CONTROL bit 3 set in mid-frame, TXC watched from 18 to 19 us after the fault time | 250 edges (both edges counted, 125 rising), TX_CTL and TXD low, one frame cut without FCS | 0 edges, TXC low; TX_CTL and TXD low; one frame of 476 bytes cut with a bad FCS |
| interface_status_disabled | interface, STATUS bits 16 to 20 | MAC_CONTROL enable clear until after the STATUS read | STATUS bits 20:16 0b00100 and IRQ_N low | FRAMES_DISABLED 3 at the read (5 at the end), STATUS 0, IRQ_N high |
| interface_status_stale | as above | LATENCY_LIMIT 500 until after the STATUS read | bits 20:16 0b00100, IRQ_N low | FRAMES_STALE 2 at the read (4 at the end), STATUS 0, IRQ_N high |
| interface_status_ring_full | as above | LATENCY_LIMIT 65,535 and MAC paused until the ring is full | bits 20:16 0b00010, IRQ_N low | FRAMES_DROPPED 4 at the read, STATUS 0, IRQ_N high |
| interface_status_ecc | as above | stored bits 5 and 40 flipped in the beam 2 word of the second pixel | bits 20:16 0b00010, IRQ_N low | SOLVE_ECC 0x00080000 (8 uncorrectable, as the model), STATUS 0, IRQ_N high |

In the four STATUS runs IRQ_ENABLE holds bits 17 and 18 only. STATUS bits 20:16 read zero and IRQ_N is high before each event and after the clear that follows it, as expected. Every complete frame received in the seven runs is bit exact, the missing frames are those the event removes, and FRAMES_DISABLED and FRAMES_STALE at the end equal the frames missing. The checker reports, for example:

```
FAIL read 2204 width_ego_velocity: ffff8001 status 50, expected 00008001 under mask ffffffff status 50
FAIL read 3009 undecoded_3009: 000004d2 status 50, expected 00000000 under mask ffffffff status 50
FAIL txc_in_reset: 0 TXC edges (0 rising) in 1.000 us, expected 250
FAIL read 0005 status_event: 00000000 status 50, expected 00040000 under mask 001f0000 status 50
FAIL irq_low: IRQ_N 1, expected 0
```

## Causes

The RTL was read to place each failure, and it is not changed here. pair_top casts the signed ego_velocity register to 32 bits in its read data, which sign-extends it. mac_tx decodes its read data from offset bits 2:0 alone, while its hit and write decode use the whole address, so reads alias LATENCY_LIMIT and writes are ignored. The TXC ODDRX1F cell takes mac_reset on its RST input, so the cell holds TXC low through the reset. bamburgh_top ties the pt_clk and mac_clk events of STATUS (domain_event 2 and 3) to zero.

## Check on a changed copy

To see that the runs can pass, they were run once more on a scratch copy of rtl/ in the build folder, which is not committed, with the four causes changed: ego_velocity zero-extended in the read data, the block 3 read data gated by its hit, the TXC cell without a reset, and domain events 2 and 3 taken from the framer's dropped pixel, the solve's uncorrectable count and the MAC's stale and disabled counts. All seven runs passed (1 min 48 s). TXC showed 125 rising and 125 falling edges in the window, the frame in flight was cut at 235.278 us with a bad FCS as before, STATUS bits 20:16 read 0b00100 after the disabled and stale events and 0b00010 after the framer drops and the uncorrectable reads, with IRQ_N low each time and high after the clear.

## Run times

| Run | Simulated (us) | Wall (s) | Frames received |
|---|---|---|---|
| interface_field_widths | 2,066.6 | 26.6 | 2 |
| interface_undecoded | 1,767.6 | 18.9 | 2 |
| interface_mac_reset_txc | 860.2 | 8.9 | 6 |
| interface_status_disabled | 988.2 | 13.8 | 8 |
| interface_status_stale | 962.6 | 11.2 | 8 |
| interface_status_ring_full | 1,244.2 | 13.3 | 9 |
| interface_status_ecc | 879.2 | 8.8 | 8 |

## Not run

The changed copy above is not a mend of the RTL, and no run of the repository's RTL passes yet. The field width run covers every pairing register and 12 of the other registers, not all of them. The undecoded run reads 29 chosen offsets, not the whole offset space. TXC is watched for one window of 1 us only. Uncorrectable reads by the scrubber, and pixels that the framer drops for a waiting record or a ring reset, were not run as STATUS bit 17 events.
