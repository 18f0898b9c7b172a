r29 closing round with estimated wires on the changed nets
============================================================

r28's closing sessions read the first round's SPEF, in which every net
that they buffered or split had no parasitics (``EST-0027: no estimated
parasitics. Using wire load models``): they read +6.1 ps of setup at SS,
and the closing route gave -33.8 ps. Commits ``863ebce`` and ``a97a0b3``
(flow/router/timing_eco.tcl) make each closing session estimate the
placement's wires first and then read the SPEF, which replaces the estimate
on every net that it holds; a net that a session adds or splits keeps its
estimate. The fillers now come out before the estimate: removed after it,
they left the estimator with stale nets and ``repair_design`` stopped on
``EST-0104 inconsistent parasitics state`` (first attempt of this run).

How r29 was run
---------------

In ``/var/cache/r29``: a clone at ``a97a0b3`` and a copy of r28's build
folder. The first round of the timing ECO is the same in r28 and r29, so
its result (``timing_eco_round1.odb``) was taken from r28, its parasitics
extracted again, and the rest of the stage run step by step as
flow/router/timing_eco.sh runs it (closing sessions, closing route, flavour
swaps, checks; 5,777 s at 8 threads). The stage's stamp was then written
for the new script and the database touched, so that ``make gds-router``
took the stage as done; the final database, GDS and picture were made by
make, and the sign-off and the project's checks ran beside each other at 4
threads. A build from a clean checkout runs the whole stage instead.

The closing sessions (``Timing ECO`` lines of the stage):

========================  ===================  ===================
session                   r28 (no wires)       r29 (estimated)
========================  ===================  ===================
SS func_full, setup       +6.1 ps              -19.5 ps
FF func_full, hold        -31.1 ps             -22.7 ps (guarded)
FF scan_shift, hold       -52.4 ps             -55.5 ps (guarded)
SS scan_shift, hold       +1.9 ps              +3.3 ps
========================  ===================  ===================

The estimate now shows the setup that the repair cannot mend before the
route, where r28's sessions saw none. The closing route kept the clock's
2,243 nets and routed 72,207 again with 0 markers. After it the swaps took
SS setup from -87.7 ps to -23.8 ps. The endpoint hold chains of commit
``163e832`` ran here for the first time in a stage: 4 chains of 4 buffers
at FF in func_full, 21 chains of 31 buffers in scan_shift, and 249
endpoints left without setup room, led by the home-agent inputs
(``u_ha0/out_ready_q`` -55.5 ps with 49.7 ps of room, ``u_ha1/in_flit_q``
about -20 ps with 45 to 70 ps of room, against 29 ps of SS setup a buffer).

Sign-off of r29
---------------

``signoff run signoff/router.toml``: ``SIGNOFF FAIL router (not signed
off): 23 passed; failed: clocks, levels; open: power, ir, slack,
electrical``. ``clocks`` fails only on its pending row: ``nothing fails
under the pending row router:clocks: remove the row`` (the port skew at
``u_ha0/out_ready_q`` is met). ``levels`` fails with ``link_port: no run
of its own has judged this GDS``, because this build folder holds no
sign-off run of the partition; its GDS is r28's, whose run passed. Worst
lines::

   fail setup/func_full/SS: -0.023801 ns, u_alloc/answer_to_q[1][5]$_DFF_P_/QN to u_alloc/answer_ok_q[2]$_SDFF_PP0_/D; 6 of 19899 endpoints miss
   fail hold/func_full/FF: -0.016109 ns, u_ha1/in_flit_q[4]$_DFF_P_/QN to u_ha1/u_lookup.flit_q[4]$_DFF_P_/D; 9 of 19815 endpoints miss
   fail hold/scan_shift/SS: -0.000969 ns, u_xbar/g_output[1].flit_q[121]$_DFF_P_/QN to u_port1/sw_flit_in[121]; 2 of 29055 endpoints miss
   fail hold/scan_shift/TT: -0.015444 ns, ha0_out_ready to u_ha0/out_ready_q$_SDFF_PN0_/D; 3 of 29055 endpoints miss
   fail hold/scan_shift/FF: -0.040994 ns, ha0_out_ready to u_ha0/out_ready_q$_SDFF_PN0_/D; 164 of 29055 endpoints miss
   fail slew/func_full/SS: 25 pins over; worst u_xbar/g_output[1].flit_q[102]$_DFF_P_/SI 0.3487 ns (at most 0.32)
   fail slew/func_full/FF: 31 pins over; worst u_ha0/_12699_/A1 0.3595 ns (at most 0.32)

==========================  ==========================  ==========================
figure                      r28                         r29
==========================  ==========================  ==========================
setup, SS                   -33.8 ps, 11 endpoints      -23.8 ps, 6 endpoints
output setup, SS            -7.0 ps (scan_out[24])      met
hold, FF func_full          -13.8 ps, 17 endpoints      -16.1 ps, 9 endpoints
hold, FF scan_shift         -46.1 ps, 210 endpoints     -41.0 ps, 164 endpoints
hold, SS scan_shift         met                         -1.0 ps, 2 endpoints
hold, TT scan_shift         -20.7 ps, 11 endpoints      -15.4 ps, 3 endpoints
slew over 0.32 ns, SS       30 pins, 0.345 ns           25 pins, 0.349 ns
port skew, FF               43.7 ps against 41.7 ps     met
clock tree, SS              413.7 / 819.0 ps            404.4 / 808.5 ps
flat timing                 -41.8 / -60.0 ps            -41.1 / -49.5 ps
==========================  ==========================  ==========================

The project's other checks passed on r29 as on r28: scan flush (68 chains
at the top, 12 in the partition), four-state at both levels, the band cut,
the partition's clock tree and the top's floorplan checks (SLVT 16.0%).
The power check with the workload trace was not run on r29.

The clock tree check's extremes were read on r28's routed top with its
SPEF at SS (func_full, no derates): of the top's 8,821 core registers all
but six arrive between 650 and 819 ps, and the earliest sink that the
check counts is the cfg divider's register ``u_clocks/cfg_divide_q`` at
405 ps, which takes the early branch so that the cfg tree behind it meets
its 700 ps. The latest are crossbar and allocator registers on the core
root's tree (``u_xbar/out_valid_q[2]`` and ``[3]`` at 819 ps), 86 ps after
that tree's mean of 733 ps.

The picture of r29's routed top is ``runs/pictures/router_r29.png``.
