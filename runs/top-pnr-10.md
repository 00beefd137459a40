# Top place and route, run 10

The release target on a clean clone of fc21f5f, whose flow routes with router2's alternate weights (c8264ab):

```
git clone <repository> tree && cd tree && git checkout fc21f5f
make pnr WITH_PAIRING=1 BUILD=<folder>
```

Synthesis wrote a netlist equal byte for byte to the one of run 9 (70,882 LUT4 equivalents, 1,116 carry ends opened), and every seed placed to the same wire length as in run 9, so the placements are those of run 9 and only the router weights differ. The seeds ran beside other runs on a 15-core machine. The make target was still routing when the runs were stopped for the end of the working session, after 25 to 30 router iterations.

## Result

No seed routed. The overused wires fell steadily for about 20 iterations and then levelled off at about 30,000 on every seed:

| Seed | Annealing | 1 | 5 | 10 | 15 | 20 | 25 | last |
|---|---|---|---|---|---|---|---|---|
| 1 | 662 s | 69,271 | 43,480 | 36,655 | 34,176 | 32,637 | 32,015 | 32,015 (25) |
| 2 | 739 s | 68,106 | 42,438 | 35,573 | 32,783 | 31,721 | 31,184 | 31,184 (25) |
| 3 | 532 s | 68,294 | 42,290 | 36,135 | 33,485 | 31,836 | 31,189 | 31,574 (28) |
| 4 | 576 s | 68,349 | 41,397 | 34,267 | 31,963 | 30,323 | 30,436 | 29,828 (30) |

Seed 3 repeats run x3 of top-pnr-9 iteration for iteration, which went on to 49 iterations and stayed between 30,870 and 32,368 from iteration 19 on. Run x1 of top-pnr-9 (seed 2 without timing weights) went on to 67 iterations and stayed between 21,275 and 22,543 from iteration 26 on. At these rates the router would not finish.

## Pairing logic out of the engine band

One more floorplan was tried on seed 3 outside the make target: every cluster of pairing logic held outside rows 24 to 66, which leaves 44,280 logic sites for its 28,096 cells, so that the engine and CFAR band would fill less. It legalised, at a wire length of 925,136 against 728,472, and then printed nothing for 20 minutes after the first annealing iteration and was stopped. The floorplan of syn/top is unchanged.

## Not checked

No Fmax after routing, hold, crossing bound or bitstream exists, and `pnr.sh` did not reach its summary, because the seeds were stopped while routing.
