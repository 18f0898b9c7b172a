r35 Both levels of the mended RTL from an empty build folder
=============================================================

Trial t42's build folder did not outlast the machine's stop on 2026-12-25,
so neither its detailed route nor its global route database was left to go
on from. This run builds both levels again from an empty build folder on
commit ``0f9418f`` (the RTL of commit ``64dabf9`` and after, the top's grid
of commit ``b216f42``; ``0f9418f`` changes only a comment of the top's grid
script), with the partition at 8 threads as lpL and the top at the thread
counts named below. The figures below name the stage and log that gave them.

Partition (``make gds-link_port views-link_port NUM_THREADS=8``)
-----------------------------------------------------------------

The partition took 59 minutes from an empty build folder to its views
(21:29 to 22:29 UTC on 2026-12-25; synthesis 40 s, placement 175 s, tree
stage 144 s and 93 s, global route 181 s, detailed route 992 s, timing ECO
1,857 s, final database, GDS and views 95 s), alone on the machine but for
a CI run at 3 threads. Trial lpL took 2 h 3 min for the same work beside
other runs. Every figure repeats lpL's: 25,905 cells in synthesis, the
timing ECO's repair from -52.2 ps to +4.4 ps at SS with 18 hold buffers
off, and its flavour swaps to +7.9 ps.

``signoff run signoff/link_port.toml -j 3`` beside the top's build (2,589 s
for the slowest group, mutants): **SIGNOFF PASS**, 29 groups passed, the
rest not applicable (frozen, antenna, rebuilt, levels, faults). Its figures
are lpL's: setup +4.095 ps, hold +6.793 ps, cell area 4,453.7 um2, power
63.51 mW, IR drop 1.141% (7.98 mV). ``make check-final-link_port``: every
check passes but utilization, 51.7% against 53% (row
``utilization-link_port``); SLVT 21.4% of 31,605 cells, scan chains of 456
flops at most.

Top
---

``make grt-router NUM_THREADS=12`` from 22:49 UTC, then ``make gds-router
views-router NUM_THREADS=14`` for the detailed route, alone on the machine.
Once the route stage ended (00:39 UTC), that make was stopped and ``make
signoff NUM_THREADS=14`` took over: its content stamps found both levels'
stages up to the route current, and it builds the top's route ECO, timing
ECO, final database and GDS beside the partition's sign-off run, then runs
the top's sign-off beside the project's checks.

=====================  ========  =============================================
stage                  time      figures
=====================  ========  =============================================
synthesis              103 s     53,059 cells, 32,651 um2 with macros
floorplan, scan, grid  32 s
placement              1,123 s   (t42: 1,686 s beside other runs)
tree stage             1,162 s   setup -28.3 ps, hold -137.0 ps at FF, 2,374
                                 hold buffers (t41 and t42 alike)
shift hold             308 s     -55.4 ps (t41 and t42 alike)
global route           1,171 s   setup -22.2 ps, tns -151.8 ps, FF hold
                                 -97.0 ps, no overflow (16.57% of the
                                 resources, M2 22.60% at most); t42 alike
detailed route         2,715 s   14 threads: 22,167 markers after the 0th
                                 iteration (11 min 58 s), 2,740, 2,055, 55,
                                 5, 5, then 0 from the 6th; peak 29.2 GB;
                                 no antenna violation
=====================  ========  =============================================

The detailed route took 45 minutes at 14 threads alone on the machine.
Trial t41's took 7,914 s at 8 threads and t38's 3,738 s, both beside other
runs whose load was not logged, so why t41's took twice t38's is still not
known; this run shows only that the route needs no more than 45 minutes
when it has the machine.

Timing ECO
----------

The ECO's sessions print their figures on the ``Timing ECO`` lines of
``timing_eco.log``; the figures marked "estimated" time the nets that a
session changed on placement estimates.

=======================================  ==========================================
step                                     figures
=======================================  ==========================================
first session, routed wires (SS)         setup -74.6 ps, hold -46.8 ps, 235 slew
                                         violators (t41: -67.1 and -46.5 ps);
                                         320 hold buffers on failing setup paths
clock_slew (TT)                          1 leaf net repeated, 2 forwarded clock
                                         port buffers
repair_ss                                the 320 hold buffers off; setup -2.9 ps
                                         estimated (t41: -6.2 ps), 1 slew violator
hold_ff_func, hold_ff_shift              FF hold -32.3 to -0.0 ps in func_full,
                                         -47.0 to -14.8 ps in scan_shift (t41:
                                         -1.0 and -19.8 ps)
root_mux                                 28 delay buffers out ahead of 5 root
                                         mux registers
route_top                                74,025 nets routed again, 0 markers,
                                         50 min at 14 threads
setup swaps (shared step)                -60.7 ps before, -89.2 ps after
setup swaps (``setup_top``)              -60.7 ps before, -38.8 ps after, 346
                                         swaps
hold_shift_top, hold_func_top            FF hold -18.8 to -11.1 ps in scan_shift;
                                         no swap left in func_full (-11.1 ps)
close_ss                                 setup -38.8 to -6.9 ps estimated, 635
                                         cells new or resized
close_ff_func, close_ff_shift,           FF hold +5.5 ps func_full, +1.4 ps
close_ss_shift                           scan_shift; SS scan_shift hold +11.3 ps
close_route                              2,284 clock nets keep their wires,
                                         75,086 nets routed again
=======================================  ==========================================

The routed wires of the first round lost 58 ps of setup against the
repair's estimate (-2.9 to -60.7 ps), as t38's first route lost 156 ps
(r32 record). The shared setup swaps then took -60.7 ps to -89.2 ps: a path
with no data cell left to speed up has its capture clock buffers slowed,
and at the top those are the trunks of a partition, so 11 trunk and chain
buffers of two partitions went from L to R and delayed every launch from
those partitions (``timing_eco_setup.txt``, reason
``setup_capture_clock``). The closing round began on that and its repair
read -57.4 ps. The ECO was stopped in its closing route (3 minutes in),
commit ``522d98f`` gives the top a setup swap step of its own that slows
no clock buffer, and the ECO went on from the first round's routed
database (``timing_eco_route.odb``): that step and the ones after it are
the only ones that the change touches, the steps before it depend on no
changed line, and its content stamp was brought up to date before the
resumed steps ran, so the result is the one a full run of the stage on
``522d98f`` gives at 14 threads. An override of the fallback alone
(commit ``ac7f78b``) had no effect, since the shared steps run while the
shared file is sourced; its rerun repeated -89.2 ps exactly. The new step
repeats the ten lines of the shared setup step (``duplicates`` lists the
pair): moving them into a procedure of the shared file would change that
file's content and with it the partition's timing ECO stamp, so the
partition and then the top would be built again. It stays listed here
until the next build of both levels takes that change.

The closing route (75,086 nets routed again around the 2,284 clock nets
that kept their wires) ended with 0 markers; the resumed steps took
4,162 s in all. Its wires lost 30.5 ps of setup against the closing
repair's estimate (-6.9 to -37.4 ps), and the last swaps found no data cell
left on the worst paths (53 swaps, -37.4 ps before and after). The ECO's
own checks, one corner and mode a session on the final extraction:

=====================  ==========  =========  ===============
check                  setup       hold       slew violators
=====================  ==========  =========  ===============
SS func_full           -37.4 ps    +11.2 ps   2
SS func_half           +36.2 ps    +11.2 ps   2
FF func_full           +182.8 ps   -17.6 ps   0
FF scan_shift          +541.6 ps   -17.6 ps   0
SS scan_shift          +632.8 ps   +7.4 ps    2
=====================  ==========  =========  ===============

Final database, GDS and views: 03:09 to 03:13 UTC. The picture of the
routed top is ``runs/pictures/router_r35.png`` (``make picture-router``,
the partitions from their final DEF).

Sign-off (``make signoff NUM_THREADS=14``)
------------------------------------------

The first ``make signoff`` (from 00:39 UTC) ran the partition's sign-off
(SIGNOFF PASS, 12 minutes) and built the top up to its closing route, where
it was stopped for the setup swap step above. After the resumed ECO steps,
``make gds-router views-router`` wrote the final database, GDS and views
(03:09 to 03:13 UTC), and ``make signoff NUM_THREADS=14`` ran again from
03:13: every stage stamp was current, the partition's sign-off gave SIGNOFF
PASS again (03:13 to 03:24), and the top's sign-off ran beside ``make -k
checks`` from 03:24. It ended at 04:03 UTC (50 minutes) with exit 2 and
"Signoff verdict: FAIL, 4 misses": the top's SIGNOFF FAIL and its run's
exit 1, ``make checks``' exit 2, and the checks that did not pass (the
top's clock tree, flat timing, the partition's utilization).

``link_port``: **SIGNOFF PASS**, 29 groups, setup +4.095 ps, hold
+6.793 ps, as above.

``router``: **SIGNOFF FAIL** (24 groups passed; failed: ir, drc, clocks,
record; open: slack, electrical). Its items:

* slack: setup -37.4 ps at SS in func_full, ``u_port3/sw_link_up`` into
  ``u_alloc/answer_ok_q[5]``, 6 of 20,499 endpoints (-0.131 ns in all);
  hold -17.6 ps at FF in func_full, func_half (14 endpoints) and scan_shift
  (18), ``u_ha0/in_flit_q[15]`` into ``u_ha0/u_lookup.flit_q[15]``. The
  ECO's own checks read the same figures.
* electrical: slew 0.339 ns at SS on 2 pins (``place13831/A``,
  ``u_ha1/u_buffer.g_next[36].info_q[2]/SI``) against 0.32 ns.
* clocks: clock slew 79.3 ps at TT at
  ``u_ha0/u_buffer.out_flit_q[120]/CLK``, 16 of 9,271 clock pins over
  60 ps. That pin's leaf net, ``clknet_4_2__leaf_u_ha0/u_buffer.out_clk``,
  is one BUFx12f at (398.9, 22.4) um for 14 registers spread over 36 by
  18 um (read from ``final.odb``). The ECO's clock slew step read the route stage's wires and found
  one leaf net over 55 ps; the first round then routed every net again,
  the clock's too, and no step after it looks at clock slew.
* drc: 10 markers of M6.AUX.3 ("M6 may not bend") in the 285 of 1,425
  windows that the deck ran on, in pairs 0.104 um apart on the top edge
  (y = 37.068 um) of the route tables' own M6 straps, at the straps' ends,
  where an M5 to M6 via array (``VIA56_2_2_66_58``) lands on the strap's
  last 0.12 um (read from ``final.odb`` on VDD at x = 344.126 um). That
  via's M6 shape is 0.104 um wide and 0.156 um tall, and its top edge lies
  on the strap's top edge, where the marker pairs sit; why the deck sees a
  bend there, whose two shapes merge into one rectangle in the database,
  was not found.
* ir: VDD 1.37% (9.58 mV), VSS 1.38% (9.67 mV) against 1.5%, so it fails
  only on the pending row ``router:ir``, which is now removed.
* power: PASS, 330.4 mW at TT.
* record: ``runs/signoff.csv`` held r29's figures (hold -38.4 ps, 48,246
  cells in synthesis and others), and power was not recorded.
* lvs, equiv, structure, gatesim, bench, coverage, mutants and the rest:
  PASS.

``make checks`` (exit 2): scan flush passes on both levels (the top: 68
chains, 480 flops at most, 29,792 scan flops); four-state passes on both;
the band cut passes; the clock tree passes on the partition and fails on
the top (core_clk at SS: registers from 313.7 to 600.3 ps, skew 286.6 ps,
insertion 600.3 ps; at FF skew 170.6 ps; r29: 404.4 and 808.5 ps); flat
timing fails (setup -51.1 ps in func_full at SS, hold -21.9 ps at FF in
func_full and -25.2 ps in scan_shift; r29: -41.1 and -49.5 ps); the final
floorplan checks pass on the top (utilization 47.7%, SLVT 16.6% of 82,985
cells, scan chains of 480 flops at most) and fail on the partition's
utilization (51.7% against 53%).

``make handoff NUM_THREADS=2`` wrote both hand-off folders (11 files each);
every SDC read back gave the project's slack (the router's func_full: setup
-37.449 ps, hold +11.159 ps at SS).

A second sign-off run of the top (``signoff run signoff/router.toml
--record --out build/signoff/router_b``, 04:05 to 04:41 UTC, beside a CI
run), with the row ``router:ir`` removed: **SIGNOFF FAIL**, 25 groups
passed; failed: drc, clocks; open: slack, electrical. IR passed (1,704 s)
and ``--record`` wrote r35's figures into ``runs/signoff.csv`` (setup
-0.037449 ns, hold -0.017584 ns, 53,049 cells in synthesis, 330.4 mW,
cell area 10,109.7 um2, wire length 1,029,880 um). The drc and clocks
items failed without their new pending rows, which were written after the
run had read the list. A third run (``--out build/signoff/router_c``,
04:41 to 05:15 UTC) with the list as committed: **SIGNOFF OPEN**, 26 groups
passed (record among them); open: drc, slack, clocks, electrical; nothing
failed outside a pending row.

Where the run stopped
---------------------

STOP

The log lines quoted above are in ``runs/excerpts/r35_signoff_and_eco.txt``.
