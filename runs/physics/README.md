# Physics Figures of the Fitted Banks

The fitted banks of the 4-bit network were run at their thresholds on 10,000
generated events, generator seeds 1,000,000 to 1,009,999. The fits used seeds
0 to 11,999 for training and 12,000 to 15,999 to choose the threshold, so
none of these events was seen by the fitting. Each event was collected, built
into a graph and scored by the bit-exact model (`run_network_batch` and the
grouping rule of section 7), and 200 of them were also run through
`evaluate_event` with the same kept slots and scores. The 8-bit network of
commit b73160f was measured on the same events with its own bank, so that
both precisions are compared on one event set. Each run took about 3 minutes
on one core.

The generator now lets a duplicate miss stubs of its particle
(specification section 13.1), so a duplicate can share no stub with its
sibling and fall into a component of its own. The earlier record had every
duplicate removed, which was a property of the generator and not of the
network.

## Definitions

A particle counts when at least one of its candidates is accepted by the
collection stage. The duplicate-removal rate is the fraction of duplicate
candidates that are not kept, where a particle with k accepted candidates has
k - 1 duplicates and every kept candidate of a particle beyond the first counts
as a duplicate that was not removed. The true-candidate loss rate is the
fraction of counted particles of which no candidate is kept. The
fake-rejection rate is the fraction of accepted fake candidates, which belong
to no particle, that are not kept.

## Results

The figures are given below. The first row repeats the earlier record with
the missed stubs switched off, and reproduces it to the last count. The
8-bit bank is shown at its own threshold of 101 and at 97, the threshold that
the fitting rule picks for it on the new threshold events. The ideal row
keeps exactly the designated candidate of every component, the one that the
fit aims for, and shows what the grouping rule allows at best.

| Network, bank                         | Threshold | Duplicate removal | True-candidate loss | Fake rejection |
|---------------------------------------|-----------|-------------------|---------------------|----------------|
| 8-bit, no missed stubs                | 101       | 1.0000            | 0.0194              | 0.7959         |
| 8-bit                                 | 101       | 0.9967            | 0.0232              | 0.7955         |
| 8-bit, threshold chosen again         | 97        | 0.9958            | 0.0195              | 0.7517         |
| 4-bit, `fitted_bank.hex` (seed 1)     | 98        | 0.9909            | 0.0174              | 0.7134         |
| 4-bit, `fit_seed2.hex`                | 100       | 0.9915            | 0.0158              | 0.6966         |
| 4-bit, `fit_seed3.hex`                | 98        | 0.9907            | 0.0167              | 0.7194         |
| Ideal, one kept per component         |           | 0.9820            | 0.0069              | 1.0000         |

Over the three 4-bit fits the duplicate removal spans 0.9907 to 0.9915, the
loss 1.58% to 1.74% and the fake rejection 69.7% to 71.9%, a spread of 2.3
points. At a slightly lower loss the 4-bit network rejects 3 to 6 points
fewer fakes than the 8-bit one at its chosen threshold.

The counts behind the committed bank are listed in the next table.

| Count                                        | Value   |
|----------------------------------------------|---------|
| Accepted candidates                          | 351,960 |
| Kept candidates                              | 215,121 |
| Particles with a candidate                   | 203,435 |
| Lost particles                               | 3,543   |
| Duplicates                                   | 98,518  |
| Removed duplicates                           | 97,620  |
| Fakes                                        | 50,007  |
| Rejected fakes                               | 35,676  |
| Particles sharing a component with another   | 2,777   |
| Events with edge overflow or lookup cut      | 0       |

Particles had one candidate 116,536 times, two 75,690 times, three 10,799
times and four 410 times.

## Commands

The figures were made from the repository root. The 8-bit bank and threshold
were taken from git into the build folder.

    git show b73160f:model/weights/fitted_bank.hex > build/model/bank_8bit.hex
    git show b73160f:model/weights/fitted_bank.threshold > build/model/bank_8bit.threshold
    python3 model/scripts/physics_figures.py --bank build/model/bank_8bit.hex --eight-bit --duplicate-miss 0
    python3 model/scripts/physics_figures.py --bank build/model/bank_8bit.hex --eight-bit
    python3 model/scripts/physics_figures.py --bank build/model/bank_8bit.hex --eight-bit --choose-threshold
    python3 model/scripts/physics_figures.py
    python3 model/scripts/physics_figures.py --bank model/weights/fit_seed2.hex
    python3 model/scripts/physics_figures.py --bank model/weights/fit_seed3.hex

## Discussion

With the grouping rule alone 98.2% of the duplicates are removed. The rest
share no stub, or only stubs that the table sees under another owner, with
the designated candidate. The network removes about half of these through
the threshold, most likely because such a duplicate usually carries fewer
stubs than its sibling (input x5).

Of the 1.74% of particles lost with the committed bank, 0.69% cannot be kept
by the grouping rule, because their component also holds a candidate of
another particle (1.4% of the particles share a component). The rest is lost
to the threshold and to ranking errors.

The 4-bit scores are coarser than the 8-bit ones. Each decoder output takes
one of 16 values and the score moves by up to 16 counts for one step of an
output, so many candidates share a score. Without the gradient leak of the
fitting one fit out of three placed a large share of all candidates at the
output bias, and its threshold could only give 24% fake rejection or 2.9%
loss (Fitted Weight Bank, section Fitting).

## Not Checked

The figures hold for the generator only. Its fake candidates overlap the true
ones in χ², quality and stub count by design, and no comparison with a real
track finder was made. The probabilities of the missed-stub rule are chosen,
not measured. The 8-bit path of the figures script has no cross-check with
`evaluate_event`, because the model now follows the 4-bit rules, and its
agreement rests on the first row matching the earlier record. A source that
finds more than 8 candidates sends the first 8 in sector order, and the
particles it drops are not counted. Truncated frames, late sources and edge
overflow were not part of the measurement.
