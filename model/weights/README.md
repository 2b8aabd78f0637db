# Fitted Weight Bank

`fitted_bank.hex` holds the network weights fitted on generated events, in the
bank file format of specification section 8. `fitted_bank.threshold` holds the
threshold register value chosen with it. Both files were written by the
command below, run from the repository root.

    python3 model/scripts/fit_weights.py

The command takes 7 to 9 minutes on one core. Its seeds are fixed, and a
second run gave byte-identical files. The floating-point sums of the gradients
may round differently with another numpy or BLAS build, so the files are only
expected to repeat on the same installation.

## Fitting

The weights were fitted with quantization-aware training, the method of
"Online track reconstruction with graph neural networks on FPGAs for the ATLAS
experiment" (sections 3 and 4). A floating-point copy of the network of
section 6.2 is trained, and every forward pass rounds each weight and bias to
an integer and clips it to its width (6, 4 or 8 bits). Every shift is applied
as a floor and every activation is clamped to 0 to 255, so a forward pass with
the rounded weights gives exactly the scores of the bit-exact model. The
gradients pass the floors and the roundings unchanged (straight-through
estimator) and stop where a clamp is saturated.

The training targets follow the board's kept rule. In every connected
component that contains a true candidate, one candidate is designated. It is
the candidate with the most stubs of its particle, then the lowest χ² bin,
then the most stubs, then the lowest slot. The loss is a sum of hinge terms
with a margin of 32 score counts. The designated candidate is pushed above
160, every other candidate of its component below the designated score, and
every candidate of a component without a true candidate below 96. A small
term keeps scores away from 255, where ties would be broken by slot.

The main settings are given in the following table.

| Setting                  | Value                                   |
|--------------------------|-----------------------------------------|
| Training events          | 12,000, generator seeds 0 to 11,999     |
| Threshold events         | 4,000, generator seeds 12,000 to 15,999 |
| Epochs, batch            | 30, 64 events                           |
| Optimizer                | Adam, step 0.01 of each weight's range, cosine decay |
| Initialisation seed      | 1                                       |
| Margin                   | 32                                      |
| Threshold rule           | highest with true-candidate loss at most 2% |
| Threshold                | 101                                     |

## Threshold

After the fit, the integer weights are run through `run_network_batch` and
the grouping rule of section 7 on the threshold events. The threshold is the
highest value whose true-candidate loss rate is at most 2%. The figures at
and around it are given below.

| Threshold | Duplicate removal | True-candidate loss | Fake rejection |
|-----------|-------------------|---------------------|----------------|
| 85        | 1.0000            | 0.0100              | 0.5032         |
| 101       | 1.0000            | 0.0194              | 0.7926         |
| 117       | 1.0000            | 0.0293              | 0.8633         |

The figures on events that the fitting never saw are in
`runs/physics/README.md`.

## Checks

The script stops unless the scores of the float network with the rounded
weights equal those of `run_network_batch` on 200 training events, and those
equal `run_network` on 20 of them. The bank file is read back with
`load_bank` and compared. `model/tests/test_gen_train.py` checks every entry
against its width and runs the bank on 300 fresh events.
