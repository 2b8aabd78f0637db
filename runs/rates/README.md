<!-- ======================================================================
     README.md : full-length rate runs in Verilator
     ====================================================================== -->

# Rate Runs, 1,000 Events

## What was run

`make rates` was run from a clean build folder on commit b7d89e1, with
nothing else changed in the tree. A run on 18706cd, which differs only in
the order of two declarations in the testbench, gave the same figures. It writes four cases from the model with
`tb/top/make_rate_cases.py`, builds the top-level testbench with its
probes into `build/rates/verilator_probes`, apart from the regular build,
and runs the cases three at a time with `tb/top/run_rates.py`. The cases
and their fills are defined in section 10.5 of the specification. They are
written at run time into `build/rates/cases`, because each lane file of
1,000 events is 8.0 MB. The generator is seeded, so every run writes the
same cases. The setup of the three long runs goes over the register bus,
and that of `host_load` over RGMII. Phase wander, drift and jitter are the
testbench defaults (seed 1).

Every event of every case was seen once, every listed word was compared
and equal, and every header left 1,199 `link_clk` cycles after the nominal
`t0`, which is 12.00 µs from the reference within one cycle. No header was
incomplete and no event was dropped by the copy check. The final lines of
the run are:

```
run port_wait: passed, wall time 57 s
  1000 events, 40638 of 40638 words compared, 0 wrong, 0 missing, 0 events not seen, 0 incomplete headers, 0 code errors, 16 lane realignments with start-up
  latency 11992020 to 11992250 ps from the reference, 1199 cycles from the nominal t0 on 1000 events, slack at least 180 ns
  copy check: 1014 grants, least margin 22 core_clk cycles, 0 dropped
wall time 320 s
4 passed, 0 failed
```

The 16 realignments are the first alignment of the eight output lanes
before the first header. A realignment after it fails a check.

## Results

The figures of each run are listed below (commit b7d89e1).

| Run | Case | Events | Input fill | Output fill | Words compared | Wrong, missing, not seen, incomplete | Latency | Least slack, commit to header | Least copy-check margin |
|---|---|---:|---:|---:|---:|---|---|---:|---:|
| `output_fill` | `rates_output` | 1,000 | 65.0% | 81.25% every event | 65,000 | 0, 0, 0, 0 | 1,199 cycles every event | 2,860 ns | 213 cycles |
| `input_fill` | `rates_input` | 1,000 | 65.0% | up to 27.5% | 10,823 | 0, 0, 0, 0 | 1,199 cycles every event | 240 ns | 39 cycles |
| `port_wait` | `rates_port` | 1,000 | 65.0% | up to 70.0% | 40,638 | 0, 0, 0, 0 | 1,199 cycles every event | 180 ns | 22 cycles |
| `host_load` | `rates_host` | 8 | 65.0% (7 of 8 events) | 81.25% (7 of 8 events) | 461 | 0, 0, 0, 0 | 1,199 cycles every event | 2,860 ns | - |

The builder figures of the two runs at 16 symbols match the latency
budget: END is taken at most 2,530 ns after `t0` (2,520 ns in the budget),
the graph is done at most 132 cycles after END, and the scores are done
620 cycles after END at 128 edges.

The load of both banks over the host port is listed below against the
rate that the link allows. A request of three block writes of 64 words
has a payload of 796 bytes and takes 862 byte times on the line with its
headers, FCS, preamble and gap, which is 6.90 µs for 192 words. A bank is
five such requests and one of a single block (334 byte times).

| Figure | Per word | Per bank of 1,024 words |
|---|---:|---:|
| Measured, bank 0 before the case and bank 1 after it | 104.8 ns (13.1 `host_clk` cycles) | 107.3 µs |
| Host Interface, section 6.7 | about 97 ns | about 100 µs |
| Line rate with three blocks per request | 36.3 ns | 37.2 µs |

The testbench sends a request as soon as the board can hold it (one
running, one waiting), so the measured time is set by the board. It is 8%
above the figure in the interface document and 2.9 times the line rate.
`run_rates.py --host-word-ns N` fails the run when a bank loads slower than
N ns per word. With N = 100 it failed on this design, as it should. The
load alone is run with `make rates RATE_OPTIONS="host_load --host-word-ns N"`,
which writes only its own case and takes about 2.5 minutes from a clean
build folder and seconds once the testbench is built.

The wall time of `make rates` was 320 s on the shared machine: 123 s to
write the cases (the largest, `rates_port`, takes 122 s), 135 s to build,
and 62 s for the runs. Each long run takes 56 to 60 s.

## Result port wait

In `input_fill` the commit-to-header slack of an event at 128 edges lies
between 640 and 790 ns when the lane after it finishes later, and drops
to 240 ns when the next lane's event, with fewer edges, finishes its
scores first. That lane then takes the result port and holds it for its
whole copy, so the older event waits, which the budget of section 14 does
not count. `rates_port` sweeps the younger event's edge count to find the
worst case, with slot 63 kept in both events so that both copies run over
all 32 slot pairs. There the slack falls to 180 ns (328 of 500 events at
128 edges waited, 180 to 320 ns) and the copy check has 22 `core_clk`
cycles left at its grant. Only the next lane can get in first, because an
event two lanes younger takes END about 300 cycles later and no event of
these runs finished its scores sooner than 440 cycles after END. The wait
is therefore at most one full copy (about 34 cycles), and the 22 cycles
left are the margin at this traffic. No event was dropped, but the wait
is not in the budget, and an arbitration that granted the older event
first would remove it.

## Check of the checks

`run_rates.py --plant --events 8` flips one bit of the first track word of
event 1 in every case. All four runs reported exactly one wrong word and
failed, which `--plant` requires. The generator refused a case whose
threshold was raised so that events kept fewer than 64 tracks, and one
with a frame short by a candidate, and removed its expected words. A run
also fails when any figure line is missing from its log, when fewer words
are compared than the case lists, or when the latency is checked on fewer
events than the case has.

## Not checked

The long runs used one phase and jitter seed and the register-bus setup.
The host load ran on an 8-event case, and the load of the second bank came
after the last event, without traffic on the lanes. The image loaded into
that bank is not used by any event, so only the status of each write shows
that it was taken. The runs were not repeated under Icarus or on the
synthesized netlist, and the 140-edge cap was not run. Faults, resets and
reference loss are left to the regular testbench.

## Final design

The rate runs were made again on commit e7f11a4 (design of 436def8), with
the kept list by slot, the region boundaries, the source deadline, the
host port on its register clock and the transmit send count of the
routed capture edge, from an export of the commit with `make rates`.

| Run | Events | Words compared | Wrong, missing, not seen, incomplete | Latency | Least slack, commit to header | Least commit-check margin |
|---|---:|---:|---|---|---:|---:|
| `output_fill` | 1,000 | 65,000 | 0, 0, 0, 0 | 1,200 cycles every event | 3,080 ns | 229 cycles |
| `input_fill` | 1,000 | 10,823 | 0, 0, 0, 0 | 1,200 cycles every event | 820 ns | 59 cycles |
| `port_wait` | 1,000 | 40,638 | 0, 0, 0, 0 | 1,200 cycles every event | 730 ns | 53 cycles |
| `host_load` | 8 | 461 | 0, 0, 0, 0 | 1,200 cycles every event | 3,090 ns | - |

```
run port_wait: passed, wall time 72 s
  1000 events, 40638 of 40638 words compared, 0 wrong, 0 missing, 0 events not seen, 0 incomplete headers, 0 code errors, 8 lane realignments with start-up
  latency 12002020 to 12002250 ps from the reference, 1200 cycles from the nominal t0 on 1000 events, slack at least 730 ns
  copy check: 1014 grants, least margin 53 core_clk cycles, 0 dropped
run host_load: passed, wall time 8 s
  host port load of each bank at most 51922 ns, 50.7 ns per word
```

The header now leaves 1,200 cycles after the nominal `t0`, one more than
above, because the transmit side counts from the start of the cycle of
the `t0` pulse (specification section 12.2). The commit of the kept list
leaves the core 14 cycles after the last score, so the least slack of the
port-wait run rose from 180 to 730 ns, and the core's commit check (now
A + 8 <= 876) kept at least 53 cycles in hand. A bank loads over the host
port in 51.9 µs, 50.7 ns per word, against 107.3 µs before the register
clock, because the framer streams its requests; the line allows 36.3 ns
per word. The second bank was loaded after the traffic ended and no event
uses it, as above.
