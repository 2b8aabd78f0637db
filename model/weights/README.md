# Fitted Weight Bank

`fitted_bank.hex` holds the network weights fitted on generated events, in the
bank file format of specification section 8, for the 4-bit activation rules
of section 6.2. `fitted_bank.threshold` holds the threshold register value
chosen with it. `fit_seed2.hex` and `fit_seed3.hex` are fits of the same
events with other initialisation seeds, each with its own threshold file.
They show the spread between fits, and the bank-action test cases load them
as second and third images. The files were written by the commands below,
run from the repository root.

    python3 model/scripts/fit_weights.py
    python3 model/scripts/fit_weights.py --seed 2 --output model/weights/fit_seed2.hex
    python3 model/scripts/fit_weights.py --seed 3 --output model/weights/fit_seed3.hex

Each command takes about 10 minutes on one core. Its seeds are fixed, so a
second run repeats the files on the same installation. The floating-point
sums of the gradients may round differently with another numpy or BLAS
build, so the files are not expected to repeat elsewhere.

## Fitting

The weights are fitted with quantization-aware training, the method of
"Online track reconstruction with graph neural networks on FPGAs for the ATLAS
experiment" (sections 3 and 4). A floating-point copy of the network of
section 6.2 is trained, and every forward pass rounds each weight and bias to
an integer and clips it to its width (6, 4 or 8 bits). Every shift is applied
as a floor and every hidden activation is limited to 0 to 15, so a forward
pass with the rounded weights gives exactly the scores of the bit-exact
model. The gradients pass the floors and the roundings unchanged
(straight-through estimator).

A saturated activation passes a tenth of its gradient instead of none.
With 4-bit activations many units sit at 0 for whole groups of candidates,
and without this leak one of three fits put a large share of the true and
fake candidates at one score, the output bias of 96. Its threshold could then
only be 96, with 24% fake rejection, or 112, with 2.9% loss. The leak changes the
training only, and the forward pass stays exact.

The training targets follow the board's kept rule. In every connected
component that contains a true candidate, one candidate is designated. It is
the candidate with the most stubs of its particle, then the lowest χ² bin,
then the most stubs, then the lowest slot. The loss is a sum of hinge terms
with a margin of 32 score counts. The designated candidate is pushed above
160, every other candidate of its component below the designated score, and
every candidate of a component without a true candidate below 96. A small
term keeps scores away from 255, where ties would be broken by slot.

The main settings are given in the following table.

| Setting                  | Value                                               |
|--------------------------|-----------------------------------------------------|
| Training events          | 12,000, generator seeds 0 to 11,999                 |
| Threshold events         | 4,000, generator seeds 12,000 to 15,999             |
| Epochs, batch            | 30, 64 events                                       |
| Optimizer                | Adam, step 0.01 of each weight's range, cosine decay |
| Saturated gradient share | 0.1                                                 |
| Initialisation seed      | 1 (`fitted_bank.hex`), 2 and 3                      |
| Margin                   | 32                                                  |
| Threshold rule           | highest with true-candidate loss at most 2%         |

## Threshold

After each fit, the integer weights are run through `run_network_batch` and
the grouping rule of section 7 on the threshold events. The threshold is the
highest value whose true-candidate loss rate is at most 2%. The figures at
the chosen threshold are given below.

| Bank              | Threshold | Duplicate removal | True-candidate loss | Fake rejection |
|-------------------|-----------|-------------------|---------------------|----------------|
| `fitted_bank.hex` | 98        | 0.9904            | 0.0177              | 0.7114         |
| `fit_seed2.hex`   | 100       | 0.9911            | 0.0158              | 0.6975         |
| `fit_seed3.hex`   | 98        | 0.9907            | 0.0162              | 0.7220         |

The figures on events that the fitting never saw are in
`runs/physics/README.md`.

## Checks

The script stops unless the scores of the float network with the rounded
weights equal those of `run_network_batch` on 200 training events, and those
equal `run_network` on 20 of them. The bank file is read back with
`load_bank` and compared. `model/tests/test_gen_train.py` checks every entry
against its width and runs the bank on 300 fresh events.
