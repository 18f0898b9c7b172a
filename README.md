# Celery-RTR

Celery-RTR is the six-port coherent fabric router of the node-controller die.
It joins four cable PHYs and two home agents and moves 128-bit flits on four
virtual channels through a 6x6 crossbar with oldest-first allocation. It is
built in ASAP7 at a 1.2 GHz core clock as one top, `router`, holding four
hardened `link_port` partitions (34 SRAM macros in all), signed off in the
modes `func_full`, `func_half` and `scan_shift`.

![router after routing and its timing ECO, run r35 on the current RTL](runs/pictures/router_r35_small.png)

The specification is [doc/plan.rst](doc/plan.rst) (sizes, pipeline,
clocking, floorplan, models) and [doc/interface.rst](doc/interface.rst)
(ports, formats, link protocol, registers, resets). The design review is in
[doc/design_review.rst](doc/design_review.rst), the notes for chip
integration in [doc/integration.rst](doc/integration.rst), and every run
that decided something in [runs/](runs/), with the table of runs in
`runs/runs.csv`.

## Status

**The design is not signed off.** Run r35 laid out both levels of the
current RTL from an empty build folder (commits 0f9418f to 522d98f) and ran
`make signoff` on them; its picture is above.

* The RTL of commit 64dabf9 and after mends three faults seen at the
  router's ports: an allocator that let a header starve, links that never
  came up after functional use of scan mode, and links that never came up
  when a partner powered up with the epoch that the router had recorded
  (runs/r31_rtl_mends.rst). The unit, link-pair and top-level runs that
  show each fault fail on the RTL before that commit and pass on it.
* `link_port` gives SIGNOFF PASS (29 groups). Its routed utilization,
  51.7%, misses the 53% target within one point.
* `router` gives SIGNOFF OPEN (not signed off). It misses setup by 37.4 ps and hold by
  17.6 ps, data slew on 2 pins, clock slew on 16 clock pins at TT, and
  DRC by 10 markers of one M6 rule at the ends of the route tables' M6
  straps; its core clock tree and flat timing miss as well (table below). It meets the IR drop limit
  for the first time: 1.37% and 1.38% against 1.5%.
* Release 1.0 (tag `v1.0`) is the older state of run r27, on the RTL before
  the mends.

Each figure that misses its target is a row of `signoff/pending` with its
figure and cause, and the runs are in runs/r35_mended_layout.rst.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV and the constraints'
uncertainty, hold also at FF, with the routed databases and their SPEF.
Every figure is run r35's (the sign-off command's groups, `make checks`
and the ECO's own checks) unless the run column names another.

| target | required | `link_port` | `router` | run |
|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | PASS, 29 groups | **OPEN**: 26 groups pass; `drc`, `slack`, `clocks` and `electrical` open on their pending rows (third run, with the pending list as committed; `make signoff`'s run gave FAIL on the rows it lacked) | r35 |
| setup, every mode, SS | 0 | +4.1 ps (func_full) | **-37.4 ps** (func_full, 6 endpoints into the allocator's grant register) | r35 |
| hold, every mode, SS and FF | 0 | +6.8 ps (scan_shift, FF) | **-17.6 ps** at FF in every mode (14 and 18 home-agent input endpoints) | r35 |
| port budgets (PHY rx 400/40 ps, tx 450 ps, agents 420 ps, AXI 900 ps) | met | met | within the slack figures above | r35 |
| slew, capacitance, fanout | limits of the kit | met | **2 pins** over 0.32 ns at SS (0.339 ns) | r35 |
| clock slew at TT | 60 ps | met | **79.3 ps**, 16 home-agent clock pins | r35 |
| core_clk skew / insertion, SS | 100 ps / 600 ps | within: 38.6 / 280.3 ps | **286.6 / 600.3 ps**, partitions' registers counted | r35 |
| cfg_clk insertion, SS | 700 ps | (none) | 541.2 ps | r35 |
| rx_clk and tx_clk insertion, SS | 80 ps skew, 350 ps | within: 250.8 and 298.9 ps, skew 27.2 ps at most | within: 269.9 and 314.6 ps, skew 27.2 ps at most | r35 |
| power at TT, workload | (reported) | 63.51 mW | 330.4 mW | r35 |
| static IR drop per rail | 1.5% a level | 1.141% | 1.37% VDD, 1.38% VSS | r35 |
| SLVT share | at most 32% | 21.4% of cells | 16.6% of cells | r35 |
| partition utilization, routed | 53%, within one point | **51.7%** (`make check-final-link_port` fails) | (none) | r35 |
| plain channels, routing layers, pin sides | 10 um, M6 / M7, plan | pass | pass | r35 |
| DRC | clean | clean | **10 markers** of M6.AUX.3 in the deck's sampled windows | r35 |
| LVS | clean | clean | clean | r35 |
| detailed-route markers | none | 0 | 0 | r35 |
| flat timing across the hierarchy | 0 | | **setup -51.1 ps**, **hold -25.2 ps** (scan_shift FF) | r35 |
| scan chains | 600 flops at most, flush passes | 456 longest | 480 longest; flush passes on 68 chains | r35 |
| four-state run | no unknown control output | pass | pass | r35 |
| rate switch on the routed netlists | no pulse under 400 ps, no lost flit | | passes at SS (6,071 flits) and FF (6,184 flits) on r27's netlists; not run on r35's | r27 |
| port rate, permutation traffic | line rate | 100% | 100% | r35 |
| header latency, no contention | 12 core cycles | 12 at most | 12 at most | r35 |
| coverage and mutants | the limits' shares | pass | pass (r27: lines 100%, branches 99.82%, mutants 100%) | r35 |
| cells in synthesis | estimate 20,000 and 18,000 | 25,898 | 53,049 of its own | r35 |

The top's stages in r35 (at 12 threads to the global route, 14 after it):

| stage | figures |
|---|---|
| tree stage | setup -28.3 ps, FF hold -137.0 ps; shift hold -55.4 ps |
| global route | setup -22.2 ps, tns -151.8 ps, FF hold -97.0 ps, no overflow |
| detailed route | 0 markers in 2,715 s; setup -74.6 ps on the routed wires |
| timing ECO, first round | -2.9 ps estimated after its repair, -60.7 ps on its routed wires, -38.8 ps after the swaps |
| timing ECO, closing round | -6.9 ps estimated after its repair, -37.4 ps on its routed wires and after the swaps |

## What is done and what is open

Done: the specification, the review tables and both Murphi models (`make
model`); the RTL; the testbench with its reference model (twelve runs),
coverage and mutants, and the unit benches of the allocator, the link pair
and the bench's own models; the flow from synthesis to GDS and the views for
both levels, with a routing ECO and a timing ECO stage, content stamps and a
database saved after each stage; `link_port`'s sign-off; the hand-off views
(`make handoff`, from r35's layouts) and the integration notes.

Open, each a row of `signoff/pending`:

* Setup, hold and slew at the top (rows `router:slack`,
  `shift-hold-router`, `router:electrical`). Each full route of the top's
  timing ECO loses 30 to 60 ps of setup against the estimate that its
  repair worked on. The worst path enters the allocator's grant register,
  to which the mend of commit 64dabf9 added one gate level. The hold misses
  are home-agent inputs, whose register branch stands behind the
  partitions' registers at FF, so a hold delay at FF costs over twice as
  much of their setup room at SS.
* Clock slew at TT on 16 home-agent clock pins (row `router:clocks`): the
  ECO's clock slew step reads the route stage's wires, before its first
  round routes every net again.
* DRC (row `router:drc`): 10 markers of "M6 may not bend" at the ends of
  the route tables' own M6 straps, where an M5 to M6 via lands on the
  strap's last 0.12 um; why the deck sees a bend there is not yet found.
  Mending it needs the top built again from its grid stage.
* The core clock tree's skew and insertion (row `clock-tree-router`) and
  flat timing across the hierarchy (row `flat-timing`): the partitions'
  registers stand behind their own trees, up to 286.6 ps after the top's
  earliest registers at SS.
* The partition's routed utilization (row `utilization-link_port`): 51.7%
  against 53% within one point. Outlines planned at a growth of 1.12 and
  1.14 met the target (53.1% and 52.4%) but missed setup at sign-off on the
  grant inputs (-10.3 and -4.6 ps), so the outline stays planned at 1.16
  (runs/r32_input_holds_and_top_tree.rst).

Open, not in the sign-off:

* The allocator's mend: once every waiting header's age has reached 255,
  ties never take a reservation over, so the hand-off among equally old
  headers is possible again; it needs waits of over 4,000 cycles and is
  not tested.
* The link model leaves out traffic in both directions and four VCs, and
  neither Murphi model proves liveness as a temporal property (plan,
  "Protocol models"). The link model's check took 280 s of its 300 s
  budget. It lets an end that powered up with its old epoch run briefly on
  the partner's old words, where it takes acks of flits that the partner
  never accepted and drops a credit that would take a count below zero; the
  RTL's 8-bit count wraps instead until the end resets. The interface
  assumes that a link delivers an all-zero word only from a partner in
  reset, and spurious zero words are not modelled.
* The rate-switch netlist simulation has not run on r35's netlists.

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
On a clean clone of commit e92e096 with an empty HOME, a bare PATH and 2
threads it took 23 minutes (15 steps passed) beside a sign-off run of the
top.

Other targets, for `link_port` and `router`: `make synth-LEVEL`,
`floorplan-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`,
`route-eco-LEVEL`, `timing-eco-LEVEL`, `final-LEVEL`, `gds-LEVEL`, `views-LEVEL`, `picture-LEVEL`,
`check-floorplan-LEVEL`, `check-final-LEVEL`, `final-timing-LEVEL`,
`early-LEVEL` and `signoff-LEVEL`. `make checks` runs the project's own
checks on the final databases and `make signoff` builds both levels to GDS
and runs the sign-off command and the checks (hours, outside CI). In r35,
from an empty build folder with nothing else on the machine, the partition
took 1 hour to its views at 8 threads, the top 4 h 24 min from synthesis to
its views at 12 and 14 threads (with its timing ECO stopped and resumed
once), and the sign-off runs and checks 50 minutes. Each of its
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
