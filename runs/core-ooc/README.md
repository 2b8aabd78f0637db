# Core units out of context

## Run

The builder pair (one stub table with its two graph builders, `builder_pair`) and one arbitration
unit (`arbitration`) were synthesized with `yosys read_slang; synth_ecp5` and placed and routed
out of context with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 100
--seed 1`. The run is repeated with

    runs/core-ooc/run.sh

which writes its logs and reports to `build/core/ooc/<unit>/`. Both units meet 100 MHz, which
leaves a third of margin over the 75 MHz core clock on speed grade 8.

## Results

| Unit | LUT4 | CCU2C | PFUMX / L6MUX21 | DPR16X4 | FF | EBR | Fmax after routing |
|---|---|---|---|---|---|---|---|
| Builder pair | 6,538 | 343 | 898 / 71 | 336 | 3,398 | 13 | 101.4 MHz |
| Arbitration | 2,218 | 60 | 371 / 81 | 96 | 940 | 0 | 120.0 MHz |

The cell counts are those of yosys. nextpnr places the builder pair in 9,626 TRELLIS_COMB and 336
TRELLIS_RAMW sites and the arbitration unit in 2,980 TRELLIS_COMB and 96 TRELLIS_RAMW sites.

## Against the estimates

The four lanes need two builder pairs and four arbitration units. The core also holds one track
store of 2 EBRs shared by the four lanes.

| Units, four lanes | Estimate LUTs | Placed COMB sites | Estimate EBRs | EBRs |
|---|---|---|---|---|
| Graph builders | 6,000 | 19,252 | 16 | 26 |
| Arbitration | 4,800 | 11,920 | 16 | 0 |
| Track store | | | | 2 |
| Total | 10,800 | 31,172 | 32 | 28 |

A whole-core synthesis with the engines left as black boxes gives 21,872 LUT4, 918 CCU2C,
1,056 DPR16X4 and 28 EBRs, in line with the sum of the units.

The EBRs stay within the estimate. The LUT figures are about three times the estimate. In each
builder pair the stub table takes about 3,500 LUT4 and 272 DPR16X4. These are the per-bank lookup
queues, result queues and slot queue that let the eight banks run independently, so that the
worst event is bounded by the 96-lookup budget of one bank rather than by the sum over banks.
Each graph builder takes about 1,900 LUT4, half of it for the 64 labels with their one-cycle
rewrite. The arbitration unit spends most of its logic on 64-bit slot masks with their decoders,
and its 96 DPR16X4 hold four copies of the per-label best table and the score store.

## Critical paths

In the builder pair the worst path runs from a bank queue head through the selection of the next
stub address to the address input of the bank's EBR. In the arbitration unit it runs through the
forwarding of the previous winner into the comparison against the new score.
