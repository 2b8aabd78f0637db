# netlist-1 : first smoke run on the synthesized netlist

The figures come from commit 2a2f017, whose design is that of 1b4809d. `make
netlist-smoke` writes the netlist of `flow/synth.sh` with `tb/netlist/write_netlist.sh`,
builds it in Verilator on the installed yosys cell files (`common_sim.vh`,
`ccu2c_sim.vh`, `simcells.v` for the MDIO tristate), the project's models of EHXPLLL,
DELAYF, IDDRX1F, IDDRX2F, ODDRX1F, ODDRX2F, ECLKSYNCB and CLKDIVF, and the DP16KD and
MULT18X18D models of `tb/netlist/`, which yosys leaves as black boxes. The test is the
smoke case configured over the RGMII pins (`host_path`), because synthesis folds the
register bus that the other tests drive directly into the LUTs of the host bridge.

## Failure

The run fails. Responses come back, but with 0x06 in place of the board's MAC address
and the version byte, and no event leaves the output lanes.

```
FAIL 13896777 ps: host ARP request: byte 6 is 06, expected 02
FAIL 19128777 ps: host identity, offsets and threshold: byte 44 (payload byte 2) is 06, expected 01
tb_top: 301015000 ps: 0 events seen, 0 before case event 0, 11342 idle slots, 0 realignments, 0 code errors, 14 tolerated
tb_top: 76 passed, 66 failed
```

Both memories that are filled by a function from an initial block come out wrong in
the synthesized netlist. 2,045 of the 2,048 template bytes of the host transmit buffer
read 0x06, and the 8b10b table of each link decoder, compared with the same function
run in Icarus, has 914 of 1,024 entries wrong, nearly all with the data byte 0xE0. A
module of 20 lines with the same kind of function reproduces it in `read_slang` alone.
A case item with two labels is taken as matching every value, and in the decoder's
nested functions single labels never match. With a wrong table no lane decodes, so a
bitstream of this netlist would send no event. The RTL simulations evaluate the
functions correctly, which is why no earlier test saw it.

## Workaround tried

In a scratch copy, not committed, both tables were built as a `localparam` by a
function that slang evaluates itself, and the initial blocks copy the localparam. The
decoder table then has no wrong entry, the template holds the MAC, IP and version
bytes, and the netlist passes with the same figures as the RTL.

| Run | Checks | Latency | Slack, commit to header | Build | Run |
|---|---|---|---|---|---|
| RTL, `tb/top/run.py host_path` | 260 passed, 0 failed | 1,199 cycles | 3,960 ns | 137 s | 6 s |
| netlist, commit 2a2f017 | 76 passed, 66 failed | no event | no event | 417 s | 115 s |
| netlist, scratch with localparam tables | 260 passed, 0 failed | 1,199 cycles | 3,960 ns | 431 s | 136 s |
| same, one LUT4 of the output word inverted | 219 passed, 41 failed | 1,199 cycles | | 425 s | 100 s |

The corrected tables make logic live that the wrong constant tables had folded away:
the scratch synthesis has 34,805 LUT4 and 53,326 TRELLIS_FF against 33,592 and 52,462,
and the decoder table moves from a 4-bit to an 18-bit block RAM. The packed figures of
`runs/full-5` are therefore too low by about 1,200 LUT4 and 860 flip-flops, and no
placed run of the corrected design exists.

The planted fault (INIT of the LUT4 that feeds bit 6 of the slot word, inverted) was
caught in every track word, and `make netlist-smoke` stopped with an error.

## Time

`make netlist-smoke` from a clean build folder at commit 7ad1946 took 11 min 54 s with 3
compile jobs and ended with the listed miss (exit 0). Synthesis took 3 min 1 s, the
netlist 6 s, the Verilator build 6 min 51 s and the run 114 s for 301 µs of simulated
time. In CI the target starts when synthesis ends, so it adds about 9 minutes after it
on the longest branch. A CI run of `.ci/run` with the new target was not made.

## Open

The RTL change belongs to the link decoder and the host protocol, and the test stays a
listed miss in `tb/netlist/known_misses.txt` until it lands. A listed test must still
reach its summary, so a failed build, crash or timeout fails the target. The build
uses `-O0` because the model is about 120 MB of C++, so the run is slower than it
could be. Probe tests cannot run on the netlist, and the register bus cannot be
forced, so only `host_path` is run.

## The tables as constants

Both tables are now formed as constants before the initial block copies
them (commit 56bd935 for the link decoder, d73c8e9 for the host
template), and the netlist run brings out `reg_clk` and `reg_rst` of the
register clock and leaves PLL_TX's reference at its nominal phase, which
the netlist gives no name to reach (commit 47f784d). `make netlist-smoke`
on the netlist synthesized for full run 20 (RTL of commit 436def8) passes:

| Run | Checks | Latency | Least slack | Build | Run |
|---|---|---|---|---|---|
| netlist, commit 47f784d | 232 passed, 0 failed | 1,200 cycles on 6 events | 4,860 ns | 453 s | 118 s |

```
tb_top: 246825000 ps: latency over 6 events: 12002028 to 12002187 ps from the reference, 1200 to 1200 cycles from the nominal t0
test host_path: passed, 232 passed, 0 failed, 118 s
```

The test leaves `tb/netlist/known_misses.txt`. It counts 232 checks
where the scratch run above counted 260, with the host port and
testbench changed in between; the difference was not traced.
