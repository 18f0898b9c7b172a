# Celery-RTR

Celery-RTR is the six-port coherent fabric router of the node-controller die.
It joins four cable PHYs and two home agents and moves 128-bit flits on four
virtual channels through a 6x6 crossbar with oldest-first allocation. It is
built in ASAP7 at a 1.2 GHz core clock as one top, `router`, holding four
hardened `link_port` partitions (34 SRAM macros in all), signed off in the
modes `func_full`, `func_half` and `scan_shift`.

![router after routing and its timing ECO, run r29 (commit a97a0b3), on the RTL before commit 64dabf9](runs/pictures/router_r29_small.png)

The specification is [doc/plan.rst](doc/plan.rst) (sizes, pipeline,
clocking, floorplan, models) and [doc/interface.rst](doc/interface.rst)
(ports, formats, link protocol, registers, resets). The design review is in
[doc/design_review.rst](doc/design_review.rst), the notes for chip
integration in [doc/integration.rst](doc/integration.rst), and every run
that decided something in [runs/](runs/), with the table of runs in
`runs/runs.csv`.

## Status

**The design is not signed off, and the current RTL has no finished top
layout.**

* The RTL of commit 64dabf9 and after mends three faults seen at the
  router's ports: an allocator that let a header starve, links that never
  came up after functional use of scan mode, and links that never came up
  when a partner powered up with the epoch that the router had recorded
  (runs/r31_rtl_mends.rst). The unit, link-pair and top-level runs that
  show each fault fail on the RTL before that commit and pass on it.
* `link_port` on the current RTL and flow gives SIGNOFF PASS (run r35,
  built from an empty build folder at commit 0f9418f, with the figures of
  trials lpH and lpL). Its routed utilization, 51.7%, misses the 53%
  target within one point.
* The last finished layout of the top is run r29 (commit a97a0b3), on the
  RTL **before** commit 64dabf9: its picture is above and its figures are in
  the `router` column below. It gives SIGNOFF FAIL. Release 1.0 (tag
  `v1.0`) is the older state of run r27.
* The top on the current RTL has been laid out up to its routed wires and
  the first repair of its timing ECO (trial t41, run r33), and run r35
  builds both levels again from an empty build folder; where it stopped is
  in the table below and in runs/r35_mended_layout.rst.

Each figure that misses its target is a row of `signoff/pending` with its
figure and cause.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV and the constraints'
uncertainty, hold also at FF, with the routed databases and their SPEF.
The `link_port` column is of the current RTL and flow (run r35, built from
an empty build folder, gives the figures of trials lpH and lpL). The
`router` column is of run r29 (commit a97a0b3) on the RTL before commit
64dabf9, and of run r27 where the run column says so. IR drop, power and
the top's figures on the current RTL are from runs r33 to r35.

| target | required | `link_port` | `router` (RTL before 64dabf9) | run |
|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | PASS, 29 groups | FAIL: 23 groups pass; `clocks` fails on a pending row no longer needed and `levels` for want of the partition's run in that folder; 4 open | r35, r29 |
| setup, every mode, SS | 0 | +4.1 ps (func_full) | -23.8 ps (6 endpoints in the allocator) | r35, r29 |
| hold, every mode, SS and FF | 0 | +6.8 ps (scan_shift, FF) | -16.1 ps FF func_full, -41.0 ps FF scan_shift, -1.0 ps SS scan_shift | r35, r29 |
| port budgets (PHY rx 400/40 ps, tx 450 ps, agents 420 ps, AXI 900 ps) | met | met | within the slack figures above; port skew met | r35, r29 |
| slew, capacitance, fanout | limits of the kit | met; clock slew 50.0 ps at most | 25 pins over 0.32 ns at SS (worst 0.349 ns) | r35, r29 |
| core_clk skew / insertion, SS | 100 ps / 600 ps | within, 353.8 ps at most | 404.4 / 808.5 ps, partitions' registers counted | r27, r29 |
| cfg_clk insertion, SS | 700 ps | (none) | 694.1 ps | r26 |
| rx_clk and tx_clk insertion, SS | 80 ps skew, 350 ps | within, 265.6 and 315.0 ps at most | (none) | r27 |
| power at TT, workload | (reported) | 63.51 mW | 329.97 mW (current RTL, trial t41's routed top) | r35, r34 |
| static IR drop per rail | 1.5% a level | 1.141% | **not met** on the current RTL: 4.107% VDD, 4.176% VSS (trial t41's routed top, the grid before commit b216f42); 1.383% with the current grid on the same top (trial) | r35, r34 |
| SLVT share | at most 32% | 21.4% of cells | 16.1% | r35, r28 |
| partition utilization, routed | 53%, within one point | **not met**: 51.7% (`make check-final-link_port` fails) | (none) | r35 |
| plain channels, routing layers, pin sides | 10 um, M6 / M7, plan | pass | pass | r27, r28 |
| DRC, LVS | clean | clean | clean | r27, r28 |
| detailed-route markers | none | 0 | 0 | r35, r28 |
| flat timing across the hierarchy | 0 | | setup -41.1 ps, hold -49.5 ps (scan_shift FF) | r29 |
| scan chains | 600 flops at most, flush passes | 456 longest | 464 longest; flush passes on 68 chains | r27, r28 |
| four-state run | no unknown control output | pass | pass | r27, r28 |
| rate switch on the routed netlists | no pulse under 400 ps, no lost flit | | passes at SS (6,071 flits) and FF (6,184 flits); the fault case fails as it must | r27 |
| port rate, permutation traffic | line rate | 100% | 100% | bench `workload`, r27 |
| header latency, no contention | 12 core cycles | 12 at most | 12 at most | bench `latency`, r27 |
| coverage, lines and branches | 90% | 100% and 100% | 100% and 99.82% | r27 |
| mutants killed, all and control | the limits' share | 90% and 95% | 100% and 100% | r27 |
| cells | estimate 20,000 and 18,000 | 25,905 in synthesis | 48,246 of its own (53,059 in synthesis on the current RTL) | r35, r27 |

The top on the current RTL, stage by stage (trial t41 on commit 12fc5bd,
run r33; run r35 on the commit that its record names):

| stage | t41 | r35 |
|---|---|---|
| tree stage, setup SS / FF hold | -28.3 ps / -137.0 ps | -28.3 ps / -137.0 ps (2,374 hold buffers; shift hold -55.4 ps) |
| global route, setup SS / total / FF hold | -25.4 ps / -190.7 ps / -94.2 ps, no overflow | -22.2 ps / -151.8 ps / -97.0 ps, no overflow |
| detailed route | 0 markers, setup -67.1 ps on the routed wires | 0 markers (2,715 s at 14 threads), setup -74.6 ps on the routed wires |
| timing ECO, first repair (estimated wires) | SS setup -6.2 ps, FF hold -1.0 ps func_full, -19.8 ps scan_shift | SS setup -2.9 ps, FF hold -0.0 ps func_full, -14.8 ps scan_shift |
| timing ECO to the end (its own checks), final database | not run (stopped in the first round's route) | SS setup -37.4 ps func_full; FF hold -17.6 ps; 2 slew violators at SS; final database, GDS and views written |

## What is done and what is open

Done: the specification, the review tables and both Murphi models (`make
model`); the RTL; the testbench with its reference model (twelve runs),
coverage and mutants, and the unit benches of the allocator, the link pair
and the bench's own models; the flow from synthesis to GDS and the views for
both levels, with a routing ECO and a timing ECO stage, content stamps and a
database saved after each stage; `link_port`'s sign-off; the hand-off views
(`make handoff`) and the integration notes.


Each item below is a row of `signoff/pending`, or is named as not run.

* The top on the current RTL has no finished layout and no sign-off run
  (above). Its timing ECO routes every signal net of the top twice after
  the route stage; the route stage alone took 45 minutes at 14 threads in
  r35.
* The partition's routed utilization (row `utilization-link_port`): 51.7%
  against 53% within one point. Outlines planned at a growth of 1.12 and
  1.14 met the target (53.1% and 52.4%) but missed setup at sign-off on the
  grant inputs (-10.3 and -4.6 ps), so the outline stays planned at 1.16
  (runs/r32_input_holds_and_top_tree.rst).
* The top's setup, hold and slew after its timing ECO (rows `router:slack`,
  `shift-hold-router`, `router:electrical`; r29 on the RTL before the
  mends): the last -19.5 ps of setup that the closing round's repair
  cannot mend, and the home-agent inputs, whose budgets count from the mean
  clock arrival that the partitions' registers lead, so that a hold delay
  at FF costs over twice as much of their setup room at SS.
* The top's core_clk skew and insertion (row `clock-tree-router`), and
  flat timing across the hierarchy (row `flat-timing`), for the same
  cause: the partitions' own trees took 316 to 354 ps behind their clock
  pins in r29 (203 to 283 ps with the current partition tree, trials of
  runs/r30_partition_tree.rst), and the farthest partition pin is reached
  after about 180 ps of root muxes and buffers and 232 ps of trunk.
* The top's static IR drop (row `router:ir`): 4.107% and 4.176% on t41's
  grid, where the sign-off command joins each partition's whole load to the
  middle of each of its M6 pin straps, 2 um from the nearest M7 strap, and
  each home-agent route table drew its power through two M6 to M7 vias. The
  current grid (commits f336147 and b216f42) has M7 straps over each
  partition's middle and M6 straps over the route tables, and the command
  reads 1.383% with it on t41's routed top (trial); no layout with that
  grid has reached its sign-off.
* The allocator's mend adds one gate level to the path into its grant
  register, the top's worst setup path. Once every waiting header's age has
  reached 255, ties never take a reservation over, so the hand-off among
  equally old headers is possible again; it needs waits of over 4,000
  cycles and is not tested.
* The link model leaves out traffic in both directions and four VCs, and
  neither Murphi model proves liveness as a temporal property (plan,
  "Protocol models"). The link model's check took 280 s of its 300 s
  budget. It lets an end that powered up with its old epoch run briefly on
  the partner's old words, where it takes acks of flits that the partner
  never accepted and drops a credit that would take a count below zero; the
  RTL's 8-bit count wraps instead until the end resets. The interface
  assumes that a link delivers an all-zero word only from a partner in
  reset, and spurious zero words are not modelled.

Two scripts stay in `runs/trials` outside the build and CI, since the
current flow no longer needs them: `grant_hold_eco.tcl`, a hand edit of
the partition's timing ECO database that runs with the flow of commit
923b3e3, and `regrid_ir.sh`, which puts a new grid on a routed top and
runs the IR check of commit b216f42, the last that holds it.

## Running it

Tools: the installed `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog and KLayout as installed on the build machine, and rumur from
Debian for `make model`.

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the unit benches, the band cut check's two cases, the sign-off
verdict's cases,
`signoff run --only lock,design,bench` on both levels, the mutants on `router`, the flow through placement of `link_port`
with its floorplan and scan checks and the scan flush of the placed
partition (with its cut-chain case), synthesis of `router`, and `signoff run
--early` on both levels, and ends with a line of passed and failed steps.
On a clean clone of commit 0f9418f with an empty HOME, a bare PATH and 3
threads it took 20 minutes (15 steps passed) beside a partition build at 8
threads.

Other targets, for `link_port` and `router`: `make synth-LEVEL`,
`floorplan-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`,
`route-eco-LEVEL`, `timing-eco-LEVEL`, `final-LEVEL`, `gds-LEVEL`, `views-LEVEL`, `picture-LEVEL`,
`check-floorplan-LEVEL`, `check-final-LEVEL`, `final-timing-LEVEL`,
`early-LEVEL` and `signoff-LEVEL`. `make checks` runs the project's own
checks on the final databases and `make signoff` builds both levels to GDS
and runs the sign-off command and the checks (hours, outside CI). Each of its
steps runs even when one before it failed, and it exits non-zero unless both
levels give SIGNOFF PASS and every check passes (`scripts/signoff_verdict.sh`,
with its cases in `tests/cases/signoff_verdict.sh`).
`make handoff` writes each level's hand-off views into `build/handoff`, and
`make rate-switch`, `rate-switch-ff` and `rate-switch-fault` run the
rate-switch netlist simulation and its fault case (outside CI).
`make -C tb run` runs the bench alone and `make model` the Murphi models
(outside CI).

`build/` holds every result. Make it a link to a folder outside the checkout
if the results should outlive it.
