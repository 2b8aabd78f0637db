# Physics Figures of the Fitted Bank

The fitted bank `model/weights/fitted_bank.hex` was run with its threshold of
101 on 10,000 generated events, generator seeds 1,000,000 to 1,009,999. The
fit used seeds 0 to 11,999 for training and 12,000 to 15,999 to choose the
threshold, so none of these events was seen by the fitting. Each event was
collected, built into a graph and scored by the bit-exact model
(`run_network_batch` and the grouping rule of section 7), and 200 of them were
also run through `evaluate_event` with the same kept slots and scores. The run
took 2 minutes on one core.

    python3 model/scripts/physics_figures.py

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

The figures are given below. The ideal column keeps exactly the designated
candidate of every component, the one that the fit aims for, and shows what
the grouping rule allows at best.

| Figure                  | Fitted bank | Ideal  |
|-------------------------|-------------|--------|
| Duplicate-removal rate  | 1.0000      | 1.0000 |
| True-candidate loss rate| 0.0194      | 0.0071 |
| Fake-rejection rate     | 0.7959      | 1.0000 |

The counts behind them are listed in the next table.

| Count                                        | Value   |
|----------------------------------------------|---------|
| Accepted candidates                          | 351,960 |
| Kept candidates                              | 209,690 |
| Particles with a candidate                   | 203,435 |
| Lost particles                               | 3,950   |
| Duplicates                                   | 98,518  |
| Removed duplicates                           | 98,518  |
| Fakes                                        | 50,007  |
| Rejected fakes                               | 39,802  |
| Particles sharing a component with another   | 2,826   |
| Events with edge overflow or lookup cut      | 0       |

Particles had one candidate 116,539 times, two 75,684 times, three 10,802
times and four 410 times.

## Discussion

Every duplicate was removed. In the generated events every duplicate shares
at least one stub with another candidate of its particle (a candidate needs 4
of the 6 layers), and no ordinary event reached the edge cap or the lookup
budget, so duplicates always fall into one component and only one candidate
of a component can be kept. The figure is therefore set by the graph and not
by the network, and it would drop only through overflow, lookup cuts or
duplicates that share no stub.

Of the 1.94% of particles lost, 0.71% cannot be kept by the grouping rule,
because their component also holds a candidate of another particle (1.4% of
the particles share a component). The rest is lost to the threshold and to
ranking errors. The threshold trades fake rejection against this loss, and on
the threshold events 85 gave 1.00% loss and 50% fake rejection, 117 gave 2.93%
and 86%.

## Not Checked

The figures hold for the generator only. Its fake candidates overlap the true
ones in χ², quality and stub count by design, and no comparison with a real
track finder was made. The spread over fits was looked at on the threshold
events only. With initialisation seed 2 the same command gave 64% fake
rejection at threshold 101 and 1.98% loss, and a step of 0.004 with 40 epochs
gave 79%, so the fake-rejection figure can move by up to 15 points between
fits. A source that finds more than 8 candidates sends the first 8 in sector
order, and the particles it drops are not counted. Truncated frames, late
sources and edge overflow were not part of the measurement.
