# System testbench, run 12: the tail before a side lost after its mark

On the tree of 69cf306 `make system-intake-offset` passes two of its three runs. The third, `intake_offset_right_2040`, gave all 55 frames and differed from the model in one byte of one frame:

```
FAIL expected pixel 41 (scene pixel 41, frame 41): point 9 byte 12: model 7c, RTL 74
```

The fault was in the checker, not in the RTL. The loss of driven pixel 42 comes 23.0 us after its strobe, in the up chirp of pixel 42, after the right side's mark has taken the pixel. The side aborts the pixel, and the record still carries its first sample, as an aborted pixel's down-chirp end does in `pixel_framing`. Only a side that no mark took reports zero. The same mark ended pixel 41 on the right. The checker took a lost side's first sample from the strobe rule instead, which gives the latest sample the rule allows, while the capture marks one or two samples earlier (every right first sample of this run lies 1 or 2 samples early). With strobes 2,048 samples apart every tail is cut to zero either way, so only the run at 2,040.75 samples can show it.

| Pixel, right side | First sample | Next first sample | Tail |
|---|---|---|---|
| 41 in the RTL | 83,941 | 85,982 (record of pixel 42, right lost, index 19,931 + 66,051) | 7 |
| 41 in the checker of 69cf306 | 83,941 | 85,983 (strobe rule) | 6 |
| 31 in the RTL | 63,533 | 65,575 (record of pixel 32, right lost) | 6 |
| 31 in the checker of 69cf306 | 63,533 | 65,576 (strobe rule) | 5 |

With a tail of 7 the model gives the RTL's frame of pixel 41. The extra zeroed sample lowers the second down candidate of beam 5 (bin position 7,678) from 215 to 214 and that of beam 6 (11,522) from 216 to 215, which lowers the intensity of points 9 and 11 by 8/256 (bytes 7c to 74 and 3b to 33). Pixel 31 had the same error, but its candidates did not change. The losses at 1.0, 6.5 and 12.0 us fall in the down chirp of the pixel before, which is then lost itself, so its tail is not compared.

The checker now takes the first sample that a lost side reports, mapped to the scene as for a good side, for the tail and time-out of the pixel before (09e196e), and fails a reported sample outside the strobe rule (877c687). A lost side that reports zero, or an index that maps to no sample within eight of the strobe's start, still gives the strobe rule's sample.

## Runs

```
make system-intake-offset-right-2040             # 69cf306: fails as above
make system-intake-offset                        # 09e196e: three runs pass, 1 min 40 s on three cores
make -k system-intake system-short system-faults # 17 runs pass, 4 min 21 s on three cores
make system-check-test                           # 877c687: 45 passed
```

Every run was built and simulated on three cores with the RTL of 69cf306. The checker changed to that of 877c687 while the 17 runs of the third line were simulated, and the checker of 877c687 was then run again over the outputs of all 20 runs, which all pass.

| Case | 69cf306 | 09e196e | 877c687 |
|---|---|---|---|
| intake_offset_right | not run again | pass | pass |
| intake_offset_left | not run again | pass | pass |
| intake_offset_right_2040 | fails, pixel 41, two bytes | pass | pass, 55 frames, 404 points |
| lost side reported one sample early, tail that follows it (checker case) | fails on pixel 1 | passes | passes |
| the same with the strobe rule's tail (checker case) | passes | fails on pixel 1 | fails on pixel 1 |
| lost side reported three samples early, tail that follows it (checker case) | fails on pixel 1 | passes | fails on the strobe rule |

## Not run

The strobe period of 2,040.5 samples, at which system-11 saw the pixel sequencer refuse 14 of 54 strobes, was not traced. The left side at 2,040.75 samples, `system-full`, `system-faults-full`, `make test` and any place and route were not run.
