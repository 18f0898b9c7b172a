# Celery-RTR

Celery-RTR is the six-port coherent fabric router of the node-controller die.
It joins four cable PHYs and two home agents and moves 128-bit flits on four
virtual channels through a 6x6 crossbar with oldest-first allocation. It is
built in ASAP7 at a 1.2 GHz core clock as one top, `router`, holding four
hardened `link_port` partitions (34 SRAM macros in all), signed off in the
modes `func_full`, `func_half` and `scan_shift`.

![link_port after routing (run r14)](runs/pictures/link_port_r14_small.png)

The specification is [doc/plan.rst](doc/plan.rst) (sizes, pipeline,
clocking, floorplan, models) and [doc/interface.rst](doc/interface.rst)
(ports, formats, link protocol, registers, resets). The design review and its
coverage are in [doc/design_review.rst](doc/design_review.rst), and every run
that decided something is in [runs/](runs/).

**The design is not signed off.** The RTL was frozen at commit 009dcd0
(run r12) and changed once since, in the link reset, for a failing
gate-level run (commit 41210d4, r10 record). The partition has been rebuilt
for the misses of its first whole `signoff run` (run r14: scan port
buffers, a tree for the half-rate word clock's mux registers, hold repair in
shift, the grant pins' minimum), routed with 29 markers (the routing ECO
stopped and is off), and signed off with `--record`: 21 groups pass, and
routing, DRC, LVS, slack and electrical stay open. The top has been taken through its clock tree stage with
chains of its own to the partition pins and for the scan clock (run r15),
on views of the partition of r10. A global route of that tree ends without
overflow (r13 had failed on hold buffers along the PHY wires); its repair
stages, detailed route and sign-off run have not been made. The open items stand in `signoff/pending`.

## Targets and results

Figures come from the runs named, on the commits that their records give.
Timing is at SS with 5% OCV, the constraints' uncertainty, scan flops and
clock gates. Placement figures use ideal clocks, later ones the built tree.

| target | required | measured | run |
|---|---|---|---|
| port rate, permutation at line rate | at least 99% | 100.00% | bench `workload`, commit 0ad1267 |
| header latency, no contention | 12 core cycles | 11 to link outputs, 12 to agent outputs, every pair | bench `latency`, commit cce9ebc |
| `link_port` setup, func_full | WNS 0 at sign-off | -11.0 ps routed (extracted), -0.6 ps after global routing | r10 |
| `link_port` hold, FF | 0 | -37.1 ps routed, -60.9 ps after global routing (port registers) | r10 |
| `link_port` utilization, routed | 53% within one point | 51.8% (miss) | r10 |
| `link_port` whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 20 groups passed, 9 failed | r10 |
| `link_port` whole sign-off run, rebuilt | SIGNOFF PASS | SIGNOFF FAIL, 21 groups passed; routing, DRC, LVS, slack and electrical open (recorded in `runs/signoff.csv`) | r14 |
| `link_port` setup and hold, sign-off | 0 | setup -20.2 ps (one grant input), hold -1.5 ps at FF, scan_shift hold -57.9 ps | r14 |
| `link_port` detailed-route markers | none | 29 (3 shorts), routing ECO off | r14 |
| `link_port` utilization, routed, rebuilt | 53% within one point | 52.3% | r14 |
| `link_port` SLVT share | at most 32% | 18.3% (17.6% in r10) | r14 |
| `link_port` global-route overflow | none | none | r10 |
| `link_port` core_clk skew and insertion, SS, routed | 100 ps, 600 ps | 44.0 ps, 340.2 ps | r10 |
| `link_port` rx_clk skew and insertion, SS, routed | 80 ps, 350 ps | 39.5 ps, 283.1 ps | r10 |
| `link_port` tx_clk skew and insertion, SS, routed | 80 ps, 350 ps | 32.0 ps, 305.1 ps at full rate (every row of SS and FF within its limit) | r10 |
| `router` setup, func_full, placed | WNS no worse than -42 ps | -183.1 ps (-286.8 ps in r09) | r13 |
| `router` setup, func_half, placed | WNS no worse than -83 ps | +39.6 ps | r13 |
| `router` setup and hold after the tree | 0 at sign-off | -214.5 ps, -646.8 ps (r13: -257.2 ps, -274.9 ps) | r15 |
| `router` core_clk skew and insertion, SS | 100 ps, 600 ps | 577.0 ps, 1,069.4 ps, partitions' registers counted (r13: 611, 1,083) | r15 |
| `router` cfg_clk insertion, SS | 700 ps | 740.1 ps (r13: 766) | r15 |
| `router` global-route overflow | none | none, on the tree stage's database before its global-route repair (r13: 134,993) | r15 |
| `link_port` cells | estimate 20,000 | 26,058 at `IB_SLOTS` 96 | r10 |
| `router` own cells | estimate 18,000 | 48,256 at `IB_SLOTS` 96 | r13 |
| scan chains | at most 600 flops | 456 longest (`link_port`), 464 (`router`) | r10, r13 |
| bench runs | all pass | 12 of 12, ready drops in the second random run | commit da46774 |
| coverage, lines and branches | 90% each level | `router` 100% and 99.82%, `link_port` 100% and 100% | `signoff --only coverage`, commit da46774 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff --only mutants`, commit da46774 |
| rate switch on the netlists | passes | passes with the partition's SDF at SS and FF under a top without delays; not run on routed netlists | `tests/rate_switch`, commit c64d3b5 |

Not measured yet: the top's routing and everything after it, the PHY
transmit outputs with the top's tree, the centre cut of the band, flat
timing on routed netlists and the rate switch with both levels' routed
delays.

## What is closed and what is open

Closed:
* Specification, review tables and both Murphi models (`make model`, about
  four and two minutes).
* The RTL, frozen at commit 009dcd0 (run r12). The allocator registers the
  partitions' credit, replay-slot and reload pulses before its counts take
  them, which took the placed paths from `sw_credit` from -286.8 to
+186.0 ps (commit cce9ebc). An
  independent review worked late returns, reloads, reserves, agent drops and
  core resets through it and found one older fault, which is fixed: a
  short drop of a home agent's ready no longer lets grants made before it
  overfill the agent. After the freeze, gate-level simulation found that a
  core reset held from power-up never reset the core side of a link, which
  scan mode then released with its power-up values; the link reset now holds
  it (commit 41210d4).
* The top-level testbench with its reference model (twelve runs, the
  second random run with 24 ready drops at each agent, which fails on the
  design before the fix), and the allocator's random and reload unit
  benches. The bench arms the design's assertions once the power-up resets
  have acted and judges the tx words only after the tx clock mux has
  settled, as the interface states. Gate-level runs of it on r10's
  netlists passed 45 of 48 on each netlist with these changes, the three
  misses being the link reset fault above, and were not repeated on r14.
* The flow from synthesis through the clock tree, hold repair in shift,
  global and detailed routing, a routing ECO stage for the last markers (off
  for the partition since it stopped with DRT-1231 in r14), the final
  database, SPEF, GDS and views, with content stamps and databases saved
  after each stage.
  Each level's tree has a file of its own (`flow/LEVEL/cts.tcl`).
* The partition's clock trees meet every skew and insertion limit on the
  routed database with its SPEF, at SS and FF (r10).
* The project's own checks, each seen failing on a case of its own: the scan
  flush, the four-state run (passing on the synthesized netlists of r10 and
  r13), clock
  skew and insertion, flat timing, the Liberty comparison of the hand-off
  (`scripts/compare_liberty.py`), run by `make checks` and `make signoff`.
* The hand-off target (`make handoff`), the integration notes
  (`doc/integration.rst`) and the rate-switch simulation
  (`make rate-switch`, `rate-switch-ff`, `rate-switch-fault`).

Open:
* The partition (r14): its whole `signoff run --record` fails on routing,
  DRC and LVS (29 markers and 3 shorts on the slot gates' clock nets, where
  about a hundred small gated trees carry the tree builder's wider-spaced
  rule; the routing ECO stopped with DRT-1231 and is off), slack (setup
  -20.2 ps on one grant input, hold -1.5 ps, shift hold -57.9 ps at the
  input ports, whose core registers stand 79 ps after the all-domain mean
  in shift) and electrical (slew up to 0.345 ns at FF on 26 pins).
  gatesim, structure, clocks and the scan port buffers now pass.
* The top (r15): insertion of 1,069 ps against 600 ps and skew of 577 ps.
  The partition trunks cut the nearest partition's arrival, but the top's
  own registers sit at about 750 ps behind the root balance, and the
  register block behind its clock gate at 1,023 ps. Hold -646.8 ps on cfg to
  core paths into that block after 7,283 hold buffers, setup -214.5 ps. In
  shift, scan_clk reached the core scan mux 1.1 ns after its pin, and the
  cfg and core sides were 700 ps apart. With scan clock chains and a shift
  balance (commits 2b0745c and b9feea0) shift hold before repair went from
  -2,004.6 to -677.4 ps, the rest being the register block's late branch.
* The top's PHY receive budget: the partition's view carries its own
  insertion in the hold arc (143.2 ps at FF), while the top's budget counts
  from the port clock, because no top register runs on a PHY clock (-118.7
  ps on every `phyN_rx_word`, r15).
* The link model leaves out traffic in both directions and four VCs, and
  neither model proves liveness as a temporal property (plan, "Protocol
  models").

## Running it

Tools: the installed `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog and KLayout as installed on the build machine, and rumur from
Debian for `make model`.

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the unit benches, `signoff run --only lock,design,bench` on both
levels, the mutants on `router`, the flow through placement of `link_port`
with its floorplan and scan checks and the scan flush of the placed
partition (with its cut-chain case), synthesis of `router`, and `signoff run
--early` on both levels, and ends with a line of passed and failed steps.
On clean checkouts of commits 8da1e6e and d796be4 with an empty HOME and
6 threads it took about 18 minutes (13 steps passed).

Other targets, for `link_port` and `router`: `make synth-LEVEL`,
`floorplan-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`,
`route-eco-LEVEL`, `final-LEVEL`, `gds-LEVEL`, `views-LEVEL`, `picture-LEVEL`,
`check-floorplan-LEVEL`, `check-final-LEVEL`, `final-timing-LEVEL`,
`early-LEVEL` and `signoff-LEVEL`. `make checks` runs the project's own
checks on the final databases and `make signoff` builds both levels to GDS
and runs the sign-off command and the checks (hours, outside CI).
`make handoff` writes each level's hand-off views into `build/handoff`, and
`make rate-switch`, `rate-switch-ff` and `rate-switch-fault` run the
rate-switch netlist simulation and its fault case (outside CI).
`make -C tb run` runs the bench alone and `make model` the Murphi models
(outside CI).

`build/` holds every result. Make it a link to a folder outside the checkout
if the results should outlive it.
