# Celery-RTR

Celery-RTR is the six-port coherent fabric router of the node-controller die.
It joins four cable PHYs and two home agents and moves 128-bit flits on four
virtual channels through a 6x6 crossbar with oldest-first allocation. It is
built in ASAP7 at a 1.2 GHz core clock as one top, `router`, holding four
hardened `link_port` partitions (34 SRAM macros in all), signed off in the
modes `func_full`, `func_half` and `scan_shift`.

![router after routing and the timing ECO with its closing round (run r29)](runs/pictures/router_r29_small.png)

The specification is [doc/plan.rst](doc/plan.rst) (sizes, pipeline,
clocking, floorplan, models) and [doc/interface.rst](doc/interface.rst)
(ports, formats, link protocol, registers, resets). The design review is in
[doc/design_review.rst](doc/design_review.rst), the notes for chip
integration in [doc/integration.rst](doc/integration.rst), and every run
that decided something in [runs/](runs/), with the table of runs in
`runs/runs.csv`.

**The design is not signed off.** Release 1.0 (tag `v1.0`) is the state
of run r27, a `make signoff` from a clean checkout. `link_port` passes
sign-off (SIGNOFF PASS). The top `router` gives SIGNOFF OPEN: 25 groups
pass, and setup, hold and slew miss by small margins on their pending rows.
It also misses the core clock tree's skew and insertion limits, flat timing
across the hierarchy and the static IR drop limit in the project's own
checks. Each miss stands in `signoff/pending` with its figure and cause.
The sign-off command's power and IR groups now judge the top (the limits'
power table lists only the top's own macros). On trial t41's routed top
before its timing ECO (run r34) power passes at 329.97 mW and the IR drop
misses at 4.107% and 4.176%, where the command joins each partition's load
to the middle of its pin straps and at the home agents' route tables (row
`router:ir`). The top's grid now meets both places; on t41's routed top
with it the command reads 1.383% (trial).

Since release 1.0, run r28 (commit fdaee7b, the top built again from its
grid) mends the IR drop at its cause, 1.223% and 1.313% with the global
activity of release 1.0, and halves the slew and functional hold misses,
but its top gives SIGNOFF FAIL: one home-agent register misses the port
skew limit at FF by 2 ps, now a row of `signoff/pending`, and setup reads
-33.8 ps. The power and IR check of that commit, on the bench's workload
trace, read 0.633% and 0.689% with each macro at the specification's power
alone (r28, commit fdaee7b).

Run r29 (commit a97a0b3, r28's top with the closing round run again, its
sessions now estimating the wires of the nets that they change) takes the
top's setup to -23.8 ps, meets the port skew and cuts the slew misses to 25
pins; its top gives SIGNOFF FAIL only because its build folder holds no
sign-off run of the partition (group `levels`) and the port skew's pending
row is no longer needed. The commits after r29 shorten the partition's
clock tree and bypass the top's root chain (runs/r30_partition_tree.rst).

Commit 64dabf9 mends three faults found at the router's ports
(runs/r31_rtl_mends.rst): an output VC's reservation handed between two
inputs while a third header starved, links that never came up after
functional use of scan mode or after a partner's power-up with the epoch
that the router had recorded, and `make signoff`, which exited 0 whatever
the verdicts (commit 5094d4c). **The top has not been signed off with the
mended RTL** (trial t38 reached its timing ECO), so the top's figures
below are r29's, on the RTL before it.
The partition was laid out with it in trials lpB to lpD, and trial lpH ran
the timing ECO of commit 433b8f8 on lpD's route (lpD's tree is that of
commit 970a713; trial t38 ran the partition again on commit 7c82b73's
files and its final database came out byte for byte the same, and commit
19cb8eb changes only how the top's ECO steps pass the shared file): **SIGNOFF PASS**, 28 groups
(runs/r32_input_holds_and_top_tree.rst). Its timing ECO now takes off the
last hold buffer of each input path under the setup margin wherever every
corner and mode leaves it room, since the sign-off counts input budgets
from a register 11.5 ps later than the flow does.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV and the constraints'
uncertainty, hold also at FF, with the routed databases and their SPEF. The
partition's figures come from trial lpH (r32, commit 433b8f8) on the current RTL and flow
where the run column names it, and otherwise from r27, `make signoff
NUM_THREADS=8` in a clean checkout of commit 2150bc6 (which repeated r22
figure for figure, as r28 repeated r27), on the RTL and tree before the
commits after r29. The top's come from r28: commit fdaee7b, built from its grid
stage on in a copy of r27's build folder (the content stamps kept the rest),
with the row-end straps, the setup-only global route and the timing ECO's
closing round, and from r29, which ran the closing round again on r28's
first round with commits 163e832 (hold chains at endpoints) and a97a0b3
(runs/r29_closing_estimate.rst); r28's figures stand beside them where they
differ.

| target | required | `link_port` | `router` | run |
|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | PASS, 28 groups (r27: PASS) | FAIL, 23 groups pass; `clocks` fails only on a pending row no longer needed and `levels` for want of the partition's run in that folder; 4 open (r28: FAIL, 24 pass) | lpH, r29 |
| setup, every mode, SS | 0 | +4.1 ps (func_full) | -23.8 ps (6 endpoints in the allocator; r28: -33.8 ps) | lpH, r29 |
| hold, every mode, SS and FF | 0 | +6.8 ps (scan_shift, FF) | -16.1 ps FF func, -41.0 ps FF scan_shift, -1.0 ps SS scan_shift (r28: -13.8, -46.1 ps, SS met) | lpH, r29 |
| port budgets (PHY rx 400/40 ps, tx 450 ps, agents 420 ps, AXI 900 ps) | met | met | within the slack figures above; port skew met (r28: 43.7 ps against 41.7 ps at `u_ha0/out_ready_q`, FF) | r29 |
| slew, capacitance, fanout | limits of the kit | met; clock slew 50.0 ps at most | 25 pins over 0.32 ns at SS (worst 0.349 ns; r28: 30, 0.345 ns) | lpH, r29 |
| core_clk skew / insertion, SS | 100 ps / 600 ps | within, 353.8 ps at most | 404.4 / 808.5 ps, partitions' registers counted (r28: 413.7 / 819.0 ps) | r29 |
| cfg_clk insertion, SS | 700 ps | (none) | 694.1 ps | r26 |
| rx_clk and tx_clk insertion, SS | 80 ps skew, 350 ps | within, 265.6 and 315.0 ps at most | (none) | r27 |
| static IR drop per rail | 1.5% a level | 1.141% (sign-off IR group, lpH; r27: 0.941%) | **not met**: VDD 4.107%, VSS 4.176% (sign-off IR group, t41 before its timing ECO); 1.383% with the grid of commit b216f42 on the same top (trial) | r34 |
| SLVT share | at most 32% | 17.6% | 16.1% | r28 |
| partition utilization, routed | 53%, within one point | **not met**: 51.7% (lpH; `make check-final-link_port` fails; r27: 52.3%) | (none) | lpH, r27 |
| plain channels, routing layers, pin sides | 10 um, M6 / M7, plan | pass | pass | r27, r28 |
| DRC, LVS | clean | clean | clean | r27, r28 |
| detailed-route markers | none | 0 | 0 | r27, r28 |
| flat timing across the hierarchy | 0 | | setup -41.1 ps, hold -49.5 ps (scan_shift FF; r28: -41.8, -60.0 ps) | r29 |
| scan chains | 600 flops at most, flush passes | 456 longest | 464 longest; flush passes on 68 chains | r27, r28 |
| four-state run | no unknown control output | pass | pass | r27, r28 |
| rate switch on the routed netlists | no pulse under 400 ps, no lost flit | | passes at SS (6,071 flits, 1,417 s) and FF (6,184 flits, 1,366 s); the fault case fails as it must (703 s) | r27 |
| port rate, permutation traffic | line rate | 100% | 100% | bench `workload`, r27 |
| header latency, no contention | 12 core cycles | 12 at most | 12 at most | bench `latency`, r27 |
| coverage, lines and branches | 90% | 100% and 100% | 100% and 99.82% | r27 |
| mutants killed, all and control | the limits' share | 90% and 95% | 100% and 100% | r27 |
| cells | estimate 20,000 and 18,000 | 25,898 (lpH) | 48,246 of its own (53,059 in t35's synthesis with the mended allocator) | lpH, r27 |
| `make signoff`, empty build folder to the last check | timed | 5 h 46 min in two invocations, the first killed for memory in the top's route (about 5 h 33 min without it) | r27 |

The rate switch ran on r27's netlists with SDF at SS and FF, after `make
signoff`, and not on r28's. The cfg_clk figure is r26's, whose tree r27
repeated.

## What is closed and what is open

Closed:
* The specification, the review tables and both Murphi models (`make
  model`).
* The RTL, frozen at commit 009dcd0 (run r12), changed since in the link
  reset for a failing gate-level run (commit 41210d4) and in the allocator's
  reservation and the link epochs (commit 64dabf9, runs/r31_rtl_mends.rst).
* The testbench with its reference model (twelve runs), its coverage and
  mutants, and the unit benches of the allocator, the link pair and the
  bench's own models.
* The flow from synthesis to GDS for both levels, with a routing ECO and a
  timing ECO stage after routing, content stamps, and a database saved
  after each stage.
* `link_port` on the current RTL and flow: SIGNOFF PASS (trial lpH, r32;
  on the RTL before commit 64dabf9: r22, repeated by r27 and r28); its
  routed utilization misses the target (below). Trial
  lpG's hand edit, `runs/trials/grant_hold_eco.tcl`, runs on the timing ECO
  database of commit 923b3e3's flow and is no longer needed.
* The top: placement, routing, DRC and LVS, the PHY port budgets, the clock
  slew limit, port buffers, the band cut, the scan flush and the rate-switch
  simulation at SS and FF.
* The hand-off views (`make handoff`) and the integration notes.

Open (each in `signoff/pending`):
* The partition's routed utilization: 51.7% in lpH against 53% within one
  point (`make check-final-link_port` fails; the sign-off has no such bar;
  row `utilization-link_port`). The outline is planned for a growth of
  1.16 from the netlist, and lpH grew 1.12. Outlines planned at 1.12 and
  1.14 met the target (53.1% in lpJ, 52.4% in lpK) but the grant inputs
  then missed setup at sign-off (-10.3 and -4.6 ps), so the outline stays
  at 1.16. Those inputs' window is set by budgets that count from a core
  register in func_full and from a tx register in scan_shift, whose trees
  the scan muxes shift against each other (runs/r32_input_holds_and_top_tree.rst).
* The top's setup, hold and slew after its timing ECO (r29). The closing
  round's sessions now estimate the wires of the nets that they change and
  see the last -19.5 ps of setup that their repair cannot mend. The
  home-agent inputs have no hold window: their budgets count from the mean
  clock arrival, which the partitions' registers lead, and their register
  branch stands further behind that mean at FF than at SS, so a hold delay
  at FF costs over twice as much of their setup room at SS (249 endpoints
  left without room by r29's hold chains).
* The top's core_clk skew and insertion. In r28 and r29 the partitions' own
  trees took 316 to 354 ps behind their clock pins. The commits after r29
  shorten them to about 203 to 283 ps and take 37 ps out of the top's root
  (trials only, runs/r30_partition_tree.rst); at the top's tree stage the
  farthest partition's registers then reach 609 to 652 ps, the top's root
  tree spreads 128 ps with its latest leaves 193 um from their node, and
  the cfg divider, the earliest sink, stands at 405 ps.
* Flat timing across the hierarchy, for the same reasons.
* The top's static IR drop (row `router:ir`, run r34). On t41 the sign-off
  command read 4.107% and 4.176%. It joins each partition's whole 63.51 mW
  to the middle of each of its 13 M6 pin straps, and the nearest M7 strap
  stood 2 um away; and each home-agent route table draws 3.86 mW (Liberty's
  3.36 mW at the workload and the limits' 0.5 mW) through the one core M6
  strap that crosses it, which met M7 at two places only. Commit f336147
  gives the route tables M6 straps of their own joined to every M7 strap
  over them, and commit b216f42 puts two M7 pairs over each partition's
  middle, power centred on it. With both, the command on t41's routed top
  reads 1.383% (trial, 9.68 mV at a home agent's 128x64 register file).
  Trial t42 is built on that grid.
* The top has not been signed off with the RTL of commit 64dabf9. Trial
  t35 (the top to its global route on the partition views of the RTL
  before it) read -139.7 ps of setup, most misses launched by 37 registers
  by the AXI pins that the tree reached 220 ps after the root's mean; the
  far-register rule now takes them, and the root balance's chains stand
  ahead of the root buffers (commit 7c82b73; trial t37 from t35's placement: -33.8 ps at
  its global route). Trial t38, the top from synthesis on lpH's partition
  with the files of commit 7c82b73 (its ECO restarted with 19cb8eb's), read -28.3 ps after its tree stage, -46.2 ps at its
  global route and -90.6 ps on its routed wires (0 markers, 3,738 s); its
  timing ECO's first round took SS setup to +0.8 ps and left FF hold at
  -8.2 ps (func_full) and -77.9 ps (scan_shift), but its first route read
  -155.4 ps on the new wires, and its closing round had reached -62.2 ps
  (estimated) with -74.8 ps of FF shift hold
  (runs/r32_input_holds_and_top_tree.rst). The loss came from hold buffers
  that the first round's FF sessions timed without wires, and the FF shift
  hold from the shift balance's reference, which stood behind the root
  chain that the scan clock bypasses; commits 6503d21 and 12fc5bd mend
  both, and their trials stopped with the machine before a routed figure
  (runs/r33_eco_estimates_and_shift_balance.rst). Trial t41 built both
  levels again from an empty build folder on commit 12fc5bd: the partition
  (lpL) signs off with lpH's figures, and the top read -25.4 ps of setup at
  its global route (t38: -46.2 ps) with 9 shift hold endpoints below zero
  at FF, -67.1 ps on its routed wires (7,914 s, 0 markers; t38: -90.6
  ps), and after its timing ECO's first repair, before that round's route,
  -6.2 ps at SS with FF hold -1.0 ps in func_full and -19.8 ps in
  scan_shift (t38: -7.1, -7.4 and -77.9 ps) (r33). Its ECO was stopped in
  that round's route, since t41's grid misses the IR drop limit; trial t42
  builds the top again from its grid stage with the new grid
  (commit b216f42, run r34) and had not reached its sign-off when this was
  written.
* The allocator's mend adds one gate level to the path into its grant
  register, the top's worst setup path (+15 ps in a synthesis of the
  allocator alone). Once every waiting header's age has reached 255, ties
  never take a reservation over, so the hand-off among equally old headers
  is possible again; it needs waits of over 4,000 cycles and is not
  tested.
* The link model leaves out traffic in both directions and four VCs, and
  neither Murphi model proves liveness as a temporal property (plan,
  "Protocol models"). The link model's check took 280 s of its 300 s
  budget. It lets an end that powered up with its old epoch run briefly on
  the partner's old words, where it takes acks of flits that the partner
  never accepted and drops a credit that would take a count below zero; the
  RTL's 8-bit count wraps instead until the end resets. The interface
  assumes that a link delivers an all-zero word only from a partner in
  reset, and spurious zero words are not modelled.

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
On a clean checkout of commit 970a713 with an empty HOME and 8 threads it
took 17 minutes 35 seconds (15 steps passed) beside two partition runs.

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
