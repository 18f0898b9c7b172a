r27 make signoff from a clean checkout
======================================

``make signoff NUM_THREADS=8`` in a fresh clone of commit ``2150bc6`` with
an empty build folder, started at 14:12 UTC. That commit runs the
partition's sign-off beside the top's build and the project's checks beside
the top's sign-off. Nothing else in the flow changed since r26, so this run
is the release candidate and a test of whether r26, which was resumed by
hand twice in its timing ECO stage, repeats from committed files alone.

Interruption
------------

The first invocation stopped 13 minutes into the top's detailed route
(16:42 UTC), when the kernel's out-of-memory killer took the router's
``openroad`` process (24.0 GB resident) while a Verilator build of the
gate-level bench ran beside it::

   Out of memory: Killed process 21799 (openroad.bin) total-vm:24746588kB, anon-rss:24023912kB

``make signoff`` was started again in the same folder at 16:59 UTC. The
content stamps kept every stage up to the top's global route, so the second
invocation ran the partition's sign-off again and the top from its
detailed route. Processes outside the run were marked as the first for the
out-of-memory killer from then on, and one of them was taken at 17:03 in
its place.

Time
----

=================================================  =============  =========
step                                               UTC            seconds
=================================================  =============  =========
partition to GDS and views                         14:12 - 15:00  2,912
top synthesis to global route                      15:00 - 16:29  5,298
top detailed route, killed                         16:29 - 16:42  (lost)
partition sign-off, again beside the top           16:59 - 17:12  765
top detailed route                                 16:59 - 18:06  3,995
top timing ECO                                     18:06 - 19:24  4,675
top final database and GDS                         19:24 - 19:25  64
top sign-off, with the checks beside it            19:25 - 20:04  2,316
checks                                             19:25 - 20:15  2,396
=================================================  =============  =========

The two invocations took 2 h 30 min and 3 h 16 min, 5 h 46 min in all, of
which 13 minutes were the lost route. Without the interruption the run
would have taken about 5 h 33 min from an empty folder to the last check
(r20: 6 h 18 min with the steps one after another and no timing ECO at the
top).

Results
-------

Every stage repeated r26 (and the partition r22 and r24) figure for
figure: the partition's timing ECO check read setup 1.5 ps and hold 8.7 ps,
the top's tree stage put in 7,182 hold buffers, its global route ended at
-64.5 ps and -181.5 ps, its timing ECO legalised 1,403 cells for shift hold
and ended with 0 markers, and both sign-off runs gave the figures recorded
for r22 and r26::

   SIGNOFF PASS link_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN router (not signed off): 25 passed; open: power, ir, slack, electrical;
     not applicable: lock, frozen, antenna, rebuilt, faults

The lock group had nothing to compare in the clone, whose folder has no
copy of the locked limits beside it. ``signoff run --only lock`` in the
project's checkout, whose limits files are those of the clone, passed at
both levels. The record group passed at the top, since its figures equal
r26's.

===================================  ==================  ==================
figure                               link_port           router
===================================  ==================  ==================
setup, SS                            +2.1 ps             -28.9 ps, 7
hold, FF func_full                   +4.9 ps             -18.7 ps, 59
hold, FF scan_shift                  +4.9 ps             -38.4 ps, 145
hold, SS scan_shift                  +2.2 ps             -5.5 ps, 6
slew pins over, SS / TT / FF         0                   63 / 62 / 82
mutants, control mutants             90% / 95%           100% / 100%
lines / branches                     100% / 100%         100% / 99.82%
IR drop                              0.941% (sign-off)   1.543% / 1.571%
                                                         (own check)
utilization                          52.3%               47.4%
SLVT share                           17.6%               16.0%
===================================  ==================  ==================

The sign-off's slack group also lists hold misses at TT (-6.9 ps on 6
endpoints in the functional modes, -12.5 ps on 8 in scan_shift) and one at
SS in scan_shift (``axi_awaddr[9]`` into ``u_axi/addr_q[9]``, -5.5 ps on 6
endpoints). r26's record named only the SS and FF figures, and these stand
under the same pending row.

The project's checks, from ``make -k checks`` beside the top's sign-off::

   Check scan_flush link_port: PASS (12 chains, 456 flops longest, 5129 scan flops, 21 s)
   Check scan_flush router: PASS (68 chains, 464 flops longest, 29476 scan flops, 148 s)
   Check four_state router: PASS (every control output known in 400 checks, ...)
   Check clock_tree link_port: PASS (12 rows of clock, mode and corner within their limits, ...)
   Check clock_tree router: FAIL (4 failure(s), final.odb, parasitics: build/router/final.spef)
   Error: clock_tree: core_clk func_full ss: skew 386.8 ps over 100, insertion 792.9 ps over 600
   Error: clock_tree: core_clk func_full ff: skew 243.3 ps over 100
   Check flat_timing router: FAIL (5 failure(s))
   Error: flat_timing: func_full ss: setup -43.7 ps
   Error: flat_timing: scan_shift ff: hold -41.0 ps
   Check band_cut router: PASS (every layer within 100% of its tracks, cut at x 370.008 um, ...)
   Check power_ir router: FAIL (VDD 1.543%, VSS 1.571% over 1.5% of 0.7 V)

Both floorplan checks of the final databases passed (the partition at
52.3% utilization, 12 chains of at most 456 flops; the top with 20 chains
of at most 464).

Clock tree budget
-----------------

The top's tree stage and the clock tree check give the budget of the core
clock at SS::

   Root balance 0: clock_root_u_core_scan_mux at 495.1 ps, 10 buffers
   Root balance 0: u_port0/core_clk at 745.1 ps, 0 buffers
   Clock trunk: u_port0/core_clk, 428 um, 6 buffers
   Partition pin u_port0/core_clk (core_clk): 364.7 ps, then 3423 registers from 316.5 to 353.8 ps inside

The partition's own tree takes 316.5 to 353.8 ps behind its pin, and the
farthest partition pin is reached after about 180 ps of root muxes and
buffers and 232 ps of trunk (six stages of 38.6 ps). The top's own
registers arrive at 495 ps before the root balance delays them to the
partitions. An insertion of 600 ps thus leaves the top about 250 ps to
the partition pins, which the present floorplan cannot give, and every
attempt so far (r13, r15, r16, r20, r23, r24) has worked on the top's tree
alone. The next attempt must shorten the partition's tree as well.

Not run
-------

* The rate-switch simulation and the hand-off views are not part of
  ``make signoff``, and were run on r27 afterwards.
* The tag ``v1.0`` adds to commit ``2150bc6`` only the README, the
  integration notes, run records and the reasons of pending rows.
* The top's IR check with the bench's workload activity: the netlist build
  of the workload trace on r27's netlists was killed for memory while the
  top's sign-off ran, and was not repeated.

After the run
-------------

On r27's databases, in the same folder::

   make rate-switch         Check rate_switch: PASS (20 switches per mux, 6071 flits, SDF ss, 1417 s)
   make rate-switch-ff      Check rate_switch: PASS (20 switches per mux, 6184 flits, SDF ff, 1366 s)
   make rate-switch-fault   Case rate_switch_mux_bypass: PASS (the testbench failed on mux link 3 tx: low pulse of 0.005 ns, ...; 703 s)
   make handoff             Handoff link_port: PASS (11 files in build/handoff/link_port, Liberty not compared)
                            Handoff router: PASS (11 files in build/handoff/router, Liberty not compared)

The two rate-switch runs went side by side at 4 threads each, and the
hand-off took 603 s beside them. Every SDC of the hand-off read back with
the slack of the project's constraints (the router's func_full: setup
-28.895 ps, hold +1.286 ps).

Workload activity for the power check
-------------------------------------

The top's power and IR check now takes each pin's activity from a trace of
the bench's ``workload`` run on the netlists of both levels
(``scripts/workload_activity.sh``, commit ``9e63d3c``), in place of a
global 0.2. It was tried on stand-ins only, the synthesized top with the
routed partition, at 4 threads: the netlist build took 2,473 s and the
simulation 2,440 s, the bench passed at a port rate of 100%, and the trace
held 225 M changes over the measure window (1.24 GB). On the routed
partition's database the trace annotated 104,389 of 104,389 cell pins. On
the placed top it annotated 69.9% of the top's own pins, since the cells
added after synthesis are not in that netlist, and the check read:

==================  ==============  ===========  ===========
activity            top's cells     VDD          VSS
==================  ==============  ===========  ===========
global 0.2          46.34 mW        1.729%       1.671%
workload trace      34.24 mW        1.714%       1.643%
==================  ==============  ===========  ===========

The worst drop stays at a clock buffer, and the partitions and the clock
network carry most of the power, so the routed top will likely still miss
1.5%. The trace of r27's routed netlists was killed for memory beside the
top's sign-off (the Verilator build, over 8 GB a compile job), so the check
has not yet run with it on a routed top. About 5% of the placed top's pins,
mostly inputs fed from partition outputs, lose the file's activity in the
timer's propagation and count as idle, so the figure reads slightly low.
