# Pairing ratio rule per neighbour, run 1

The model test and the pairing unit testbench case below were run at
a53b3ab, whose model and RTL are those of 70d693f. The pairing unit
testbench takes its reference from the pinned model of db8491a.

## Fault

The ratio rule of the claims (specification, pairing section, claims) removes
a pair when its up peak and its down peak both lie within `claim_window` of
stronger candidates of one neighbour. The model (`Arbiter.claimed`) collects
the two findings over both neighbours, so a weak pair whose up peak only
beam `b + 1` explains and whose down peak only beam `b - 1` explains is
removed and counted in `claimed`. The RTL gives the same records and counts
on the case below. Its explain logic was not read. Crosstalk copies the beats of one neighbour in both
chirps, so such a pair is a real return.

## Cases

`test_ratio_rule_needs_both_peaks_from_one_neighbour` in the pairing spec
tests builds the candidate lists directly. A weak static pair of 160 codes
at 160 bins lies in beam 2, 3, 4 or 5. One neighbour holds a 900-code return
with its up beat on the weak pair and its down beat 100 bins higher, and the
other neighbour an 800-code return with up beat 80 bins and its down beat on
the weak pair. The weak pair must be kept and `claimed` must stay at 0. The
control `test_ratio_rule_claims_both_peaks_from_one_neighbour` puts both
returns into one neighbour, which then holds no copy of the weak pair, and
the pair must be removed. It fails with claims disabled
(`test_one_neighbour_check_fails_without_claims`).

The case `ratio_neighbour` of `make pair-sim` runs with default settings
and the ego at rest. In its first six pixels the weak beat steps from 140 to
180 bins. Beams 2 and 5 hold the weak pair (160 codes), beams 1 and 6 a
900-code return with up beat 80 bins and down beat on the weak pair, and
beams 3 and 4 one with up beat on the weak pair and down beat 100 bins
higher. Every beam also holds a static return of 300 codes at a beat of its
own. Pixels 6 to 9 put the weak pair into beam 3 or 4, so that one of its
peaks is explained across the boundary between the arbiters, each side
explaining the up peak once. The case states the pairs of every beam and the
moves of the `pairs` and `claimed` counters, and `check_pair.py` compares
them with the RTL output without the model.

## Runs

| Command | Outcome |
|---|---|
| `pytest tests/model/test_spec_pairing.py` | 8 failed, 80 passed, 1 xfailed |
| `make pair-sim` | FAIL, on ratio_neighbour only, 133 pixels and 3,818 records equal to the model, 4.3 s |
| `make pair-sim-full` | FAIL, on ratio_neighbour only, 642 pixels and 11,360 records equal to the model, 38 s |

Every failing spec test prints the weak pair missing:

```
>       assert positions(out[weak_beam]) == [(WEAK_BEAT, WEAK_BEAT)]
E       assert [] == [(10240, 10240)]
```

The control cases pass. The testbench agrees with the pinned model on every
record, passes its own check on an output built from the stated outcome and
catches each plant there, and fails the stated outcome in all ten pixels of
the case:

```
  plant specified pair       caught
  plant specified pairs      caught
  plant specified claimed    caught
FAIL
ratio_neighbour pixel 0: pairs per beam [1, 2, 1, 2, 2, 1, 2, 1], specification [1, 2, 2, 2, 2, 2, 2, 1], missing (beam, up, down) [(2, 8960, 8960), (5, 8960, 8960)], extra []
ratio_neighbour pixel 6: pairs per beam [1, 1, 2, 1, 2, 1, 1, 1], specification [1, 1, 2, 2, 2, 1, 1, 1], missing (beam, up, down) [(3, 9280, 9280)], extra []
ratio_neighbour pixel 8: pairs per beam [1, 1, 1, 2, 1, 2, 1, 1], specification [1, 1, 1, 2, 2, 2, 1, 1], missing (beam, up, down) [(4, 10560, 10560)], extra []
ratio_neighbour: counter 0x220 (pairs) moved by 112, specification 128
ratio_neighbour: counter 0x224 (claimed) moved by 16, specification 0
```

| Pixels | Weak pair, up and down explained by | Pairs per beam, RTL and pinned model | Specification |
|---|---|---|---|
| 0 to 5 | beam 2 by 3 and 1, beam 5 by 4 and 6 | 1, 2, 1, 2, 2, 1, 2, 1 | 1, 2, 2, 2, 2, 2, 2, 1 |
| 6 | beam 3 by 4 and 2 | 1, 1, 2, 1, 2, 1, 1, 1 | 1, 1, 2, 2, 2, 1, 1, 1 |
| 7 | beam 3 by 2 and 4 | 1, 1, 2, 1, 2, 1, 1, 1 | 1, 1, 2, 2, 2, 1, 1, 1 |
| 8 | beam 4 by 3 and 5 | 1, 1, 1, 2, 1, 2, 1, 1 | 1, 1, 1, 2, 2, 2, 1, 1 |
| 9 | beam 4 by 5 and 3 | 1, 1, 1, 2, 1, 2, 1, 1 | 1, 1, 1, 2, 2, 2, 1, 1 |

Over the ten pixels `claimed` moved by 16 against 0 and `pairs` by 112
against 128.

## Not checked

A copy of the model whose ratio rule requires both peaks in one neighbour
passes all the pairing spec tests and gives the stated outcome of
ratio_neighbour on its own records. That copy was not committed, and no
mended RTL was run. The system testbench was not given a case of its own.
