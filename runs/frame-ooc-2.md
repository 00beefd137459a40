# Out-of-context run of the frame path with one waiting pixel record

At de62dde the framer kept the pixel records of two end beats in flip-flops and read each in place until its frame was committed. A burst run outside the testbenches showed the cost of that: three pixels, the first with two points and the next two as bare end beats two pt_clk cycles apart, all within the 16 header cycles of the first frame. The third end beat overwrote the record that the first frame was still using, so the first frame went out with the pixel number of the third. The framer before de62dde sent all three correctly, because it copied the record out of a two-entry LUT RAM when the end beat left the queue.

```
de62dde  frame 0: 126 bytes on the wire, sequence 0, pixel 3
now      frame 0: 126 bytes on the wire, sequence 0, pixel 1
         frame 1: 94 bytes on the wire, sequence 1, pixel 2
         frame 2: 110 bytes on the wire, sequence 3, pixel 4
         FRAMES_DROPPED 1
```

The record of an end beat now waits in one register until the end beat leaves the queue, and is then copied to the record that the header reads. An end beat that arrives while the waiting record has not been taken is marked in its queue entry (bit 129, the queue stays at 33 DPR16X4), and its pixel is dropped and counted in FRAMES_DROPPED with its sequence number used, as for a pixel that finds no free slot. Such a pixel can only occur when two end beats come closer than the queue delay of the first, at most about 30 pt_clk cycles, while the pairing unit delivers pixels hundreds of cycles apart. The header AND-OR now takes one record instead of two, which saves 137 LUT4.

Two MAC changes were tried in the same round and left out. Counting the frame bytes down instead of comparing with the length minus one saved 20 LUT4, but seed 1 reached 162.23 MHz on mac_clock, on a path from the state register through the clears of the byte-shifter counts. A registered copy of the DECIDE state took that path out, and seed 3 then reached 164.39 MHz on another control path into the byte shifter. The MAC is therefore as at de62dde, and its three seeds meet.

## Results

The figures are from commit c8e7679, placed and routed with `syn/backend/ooc.sh frame` on seeds 1 to 3 (the MAC and ring as at de62dde). A CCU2C counts as two LUT4 and a DPR16X4 as six.

```
Info: Max frequency for clock  'pt_clock': 125.08 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'mac_clock': 166.31 MHz (PASS at 165.02 MHz)
```

| Version | LUT4 | CCU2C | DPR16X4 | LUT4 equivalent | With DPR16X4 as four | FF | EBR |
|---|---|---|---|---|---|---|---|
| de62dde | 1,977 | 186 | 42 | 2,601 | 2,517 | 1,786 | 8 |
| one waiting record | 1,854 | 186 | 42 | 2,478 | 2,394 | 1,784 | 8 |

| Clock | Target | de62dde, seed 1 | seed 2 | seed 3 | Now, seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|
| pt_clock | 120 MHz | 135.0 MHz | 129.3 MHz | 135.3 MHz | 125.2 MHz | 137.9 MHz | 125.1 MHz |
| mac_clock | 165 MHz | 171.9 MHz | 177.1 MHz | 171.7 MHz | 166.1 MHz | 175.6 MHz | 166.3 MHz |

The frame testbench, the chain testbench, the four-state Icarus run, the lint and the system testbench (`make system-ci`) pass byte for byte, and so does the frame testbench on the synthesized netlist (`make backend-netlist`, 32 frames).

## Not checked

The burst case is not part of the frame testbench and was run only from a scratch testbench, so no CI check covers the drop of a pixel whose record could not be kept. The framer section of the specification still gives a full ring as the only reason for FRAMES_DROPPED. The mac_clock margin is 0.7 % on seeds 1 and 3, and the MAC placement moves by several percent between seeds with no change to its own logic. Hold was not checked out of context, the clocks are not on global nets, and the crossing paths of the ring are not bounded here.
