<!-- ======================================================================
     README.md : rouen-gnn overview, status and known issues
     ====================================================================== -->

# rouen-gnn

rouen-gnn is a graph-neural-network track-candidate cleaner for a Level-1
track trigger, written in SystemVerilog for the Lattice LFE5U-85F in
CABGA756. Eight track-finder sources send up to 64 candidates per 2 µs
event over 24 LVDS lanes. The board builds a graph of shared stubs, scores
every candidate with a quantized interaction network in four engines,
keeps the best candidate of each connected group above a threshold, and
sends the kept tracks on 8 LVDS lanes exactly 12 µs after the event's
first input word. A bit-exact Python model in `model/` is the reference.

The function, formats and every rule that verification needs are given in
`doc/specification.rst`. The review findings and the tests that cover them
are in `doc/design_review.rst`.

## Layout

The repository is organised as follows.

| Folder | Content |
|---|---|
| `doc/` | specification, interface, pinout and review record |
| `model/` | bit-exact Python model, event generator, weight fitting |
| `rtl/` | SystemVerilog design, `rtl/files.f` lists the files in order |
| `sim/ecp5/` | simulation models of the ECP5 primitives in use |
| `tb/` | unit testbenches and the top-level testbench |
| `constraints/` | pin and clock constraints |
| `tests/cases/` | test inputs written by the project |
| `runs/` | records of the runs that decided something |
| `scripts/` | lint, checks and flow helpers |

## Test

The test command is `make test`. It runs the model tests and lints the
RTL, and `.ci/run` installs what it needs and calls it. It needs Python
3.11 with numpy and pytest, and the yosys, nextpnr-ecp5, ecppack,
Verilator and Icarus Verilog of the machine image.

## Status

Figures in this section come from the commit named with each figure.

| Item | State |
|---|---|
| Specification, review table | first version |
| Bit-exact model and its tests | passing |
| RTL | being written, not yet in the test command |
| Full place and route | not run |

## Known Issues

1. The host MAC (RGMII, ARP, UDP and the register protocol) is not built.
   Registers and weights can only be reached through the internal
   register bus.
2. The PLL lock time of 10 µs used in the recovery budget is assumed, not
   taken from a device figure.
3. The spy buffer is not built.
