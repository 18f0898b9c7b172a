r28 top grid at the row ends, setup-only global route, closing ECO round
=======================================================================

Three changes to the top's flow, each from a cause read on r27's routed
top, then the top built again from its grid stage in a copy of r27's build
folder (the content stamps kept synthesis, floorplan and scan, and the
whole partition, whose inputs did not change).

Causes read on r27
------------------

IR drop. The own check (``scripts/power_ir.tcl``, activity 0.2) read
1.543% on VDD and 1.571% on VSS. Its voltage file puts every pin over
9 mV (21 on VDD, 19 on VSS of 356,045) at the two ends of the rows in the
centre gap between the home agents' macro columns (x 360.3 and 379.7 um).
Rows stop at each macro's halo, and the nearest M5 strap of the core grid
stood 3.9 and 4.5 um inside the row, so each row end was a stub of M1 and
M2 rail fed from one side. Along row 125 the drop rose from 3.6 mV at the
strap (x 364.2) to 10.7 mV at the row's end (x 360.3), under clock buffers
(``clkbuf_leaf_51``, ``clkbuf_0_u_ha0/in_clk``, ``clock_repeater_2``).
The rest of the band stayed under 9.2 mV.

Global route. Its hold repair ran with SS and FF loaded together, where the
divided cfg_clk takes the slow corner's latency at FF too. In r27 it found
2,091 hold misses led by -181.7 ps on ``u_axi/state_q[4]``, which FF alone
meets, and inserted 9 buffers in about 40 minutes (the stage took 3,016 s).

Timing after the ECO. The first round's full route moves every wire, the
clock's with them, and what sign-off read on r27 were new misses:

* slew: 58 of the 63 pins over 0.32 ns at SS on one home-agent net,
  ``u_ha0/net11573``, a BUFx10 driving 82 loads;
* setup: six endpoints ``u_alloc/answer_ok_q[*]`` from
  ``u_port3/sw_link_up``, -28.9 ps at worst;
* hold at FF, func_full: 62 endpoints, 42 of them
  ``u_xbar/g_centre[4].flit_q`` from ``u_ha0/u_buffer.out_flit_q``, which
  have 650 to 670 ps of setup slack at SS; scan_shift: 80 endpoints, the
  same 42 and register-to-register paths with 165 to 440 ps of room;
* a few home-agent inputs (``ha0_out_ready``, ``ha1_out_ready``,
  ``ha0_out_credit[3]``) that miss hold at FF by 25 to 32 ps with only 37
  to 48 ps of setup slack at SS. Their budgets count from the mean clock
  arrival, and the capture register's clock is wire-heavy where the mean's
  is cell-heavy: ``u_ha0/out_ready_q`` is clocked 62 ps before the
  reference at SS and 125 ps after it at FF (505 against 380 ps). A delay
  that mends FF costs about twice as much at SS, so these paths have no
  window while the tree stays as it is. The late clock arrivals at the
  2,281 register clock pins within 40 um of these registers (one SS and one
  FF session on r27, func_full) grow by 1.56 to 1.68 times from FF to SS;
  the register-bank branch ``..._regs`` that holds these registers grows
  the least (SS 792 to 801 ps, FF 506 to 513 ps). The home agents' own
  leaves and the gated branches nearby grow by 1.67 to 1.68. No nearby leaf
  arrives earlier at FF without arriving about as much earlier at SS, so
  moving the registers to another leaf would not open the window either.

Changes
-------

* ``flow/router/pdn.tcl``: an M5 strap pair at every row end inside the
  core, 0.15 um from the row's end, eight pairs on the top (the two sides of
  the buffer pairs and of the route tables of both home agents).
* ``flow/router/grt.tcl``: setup repair only; hold is left to the timing
  ECO's FF sessions.
* ``flow/router/timing_eco.{sh,tcl}``: a closing round after the first
  round's flavour swaps. SS func_full: slew (margin 20%) and setup;
  FF func_full and FF scan_shift: hold under the setup guard; SS
  scan_shift: hold under the same guard. Then every signal net but the
  clock's loses its wires and is routed from new guides, the flavour swaps
  run again on the new wires, and the final figures are read one corner and
  mode a session.

Trials on r27's database
------------------------

Grid (``runs/trials/regrid_ir.sh``): r27's routed top with its grid
replaced by the new one, same placement and parasitics, activity 0.2 with
the clock pins at their clock's rate, as the check sets them:

==================  ============  ============
grid                VDD           VSS
==================  ============  ============
r27                 1.543%        1.571%
with row-end pairs  1.226%        1.311%
==================  ============  ============

The worst pin then lies at a clock buffer in the band
(``clkbuf_1_1__f_u_ha0/u_buffer.g_next[15].u_gate.gated_clk``, 8.58 mV).
The trial keeps the signal wires where they were, so it says nothing of
shorts with the new straps; the rebuild below routes around them.

Closing sessions on r27's timing ECO result, 4 threads, 4.5 minutes for
the four sessions:

==========================  =================  ==================
session                     before             after
==========================  =================  ==================
SS func_full, setup         -28.9 ps           +11.4 ps
FF func_full, hold          -25.3 ps           -25.3 ps (guarded)
FF scan_shift, hold         -36.9 ps           -31.7 ps (guarded)
SS scan_shift, hold         -16.9 ps           +5.0 ps
==========================  =================  ==================

The remaining FF misses are the home-agent inputs above, held by the
guard. repair_design found 185 nets over the slew target by its own
estimate and buffered them (281 buffers).

Two routes of the closing round were tried on that result and stopped:

* Keeping every unchanged wire and routing the 2,147 changed nets among
  them: the detailed route stopped at 80% of its first pass after
  30 minutes on a pin without access (DRT-1231) with 6,600 markers; its
  second attempt stood at 7,454 markers at 20% of the pass. This is the
  failure of r26's first kept-wire route, and it was stopped.
* Keeping the clock's 2,243 nets and routing the other 72,991 again: its
  first pass went as the route stage's does (4,855 markers at 30%, against
  4,460 in r27's route stage), but at 4 threads it would have ended after
  midnight, and it could not run beside r28's route for memory (each peaks
  at 26 to 29 GB of the machine's 47), so it was stopped at 30% of the first
  pass. The closing route is first run whole in r28. Before r28 reached
  it, the same step was run on a copy of the closing sessions' result up to
  the start of its detailed route, and the final swap and check steps on a
  copy of that result, to see that they run.

Run r28
-------

Commit ``fdaee7b`` in a fresh clone, with r27's build folder copied in:
the content stamps kept every partition stage and the top's synthesis,
floorplan and scan, and the top ran again from its grid. The stages were
driven by hand in two steps, ``make route-eco-router NUM_THREADS=8``, then
``make gds-router NUM_THREADS=8``, with the partition's sign-off run beside
the top's route (it repeated r27's PASS, 28 groups), and the top's
sign-off beside the project's checks. make was stopped for 29 minutes
between the global route and the detailed route so that a closing-route
trial on r27 could keep its memory; it was then stopped in turn.

==========================  =========  =========
top stage                   r27 (s)    r28 (s)
==========================  =========  =========
grid                        11         12
placement                   806        685
tree and shift hold         1,373      1,325
global route                3,016      1,427
detailed route              3,995      4,003
timing ECO                  4,675      9,520
final database and GDS      64         56
==========================  =========  =========

The grid stage put in the eight row-end strap pairs (``PDN: 8 M5 strap
pairs at row ends beside macros``). The global route without hold repair
took 24 minutes less and ended at -79.2 ps of setup (r27: -64.5 ps) with
-785.8 ps in all (r27: -1,457.6 ps). The first round of the timing ECO
routed with 0 markers and left setup -72.3 ps at SS, hold -31.1 ps at FF in
func_full and -52.4 ps in scan_shift (r27 after the same round: -28.9,
-18.7 and -38.4 ps at sign-off). The closing round then read, before and
after its route (``Timing ECO`` lines of the stage's log):

=========================  ==================  ===================
figure                     closing sessions    after closing route
=========================  ==================  ===================
setup, SS func_full        +6.1 ps             -33.8 ps
setup, SS func_half                            -7.0 ps
hold, FF func_full         -31.1 ps            -28.8 ps
hold, FF scan_shift        -52.4 ps            -50.4 ps
hold, SS scan_shift        +1.9 ps             +0.3 ps
slew pins over the limit   54 (SS)             30 (SS), 32 (FF)
=========================  ==================  ===================

The closing route kept the clock's 2,243 nets and routed the other 72,211
again with 0 markers, in about an hour. Setup lost 40 ps in it. The
closing sessions read the first round's SPEF, so every net that they
buffered or resized was timed without wires (``EST-0027: no estimated
parasitics. Using wire load models``), and the route gave those nets their
wires. The next closing round should estimate the changed nets' wires in
its sessions.

Sign-off of r28
---------------

``signoff run signoff/router.toml`` (28 minutes, beside the checks):
``SIGNOFF FAIL router (not signed off): 24 passed; failed: clocks; open:
power, ir, slack, electrical``. The partition's run gave ``SIGNOFF PASS
link_port: 28 passed``. Worst lines of the top's run::

   fail setup/func_full/SS: -0.033752 ns, u_port3/sw_link_up to u_alloc/answer_ok_q[1]$_SDFF_PP0_/D; 11 of 19899 endpoints miss
   fail output_setup/func_full/SS: -0.007015 ns, u_port2/scan_out[0] to scan_out[24]; 1 of 1015 endpoints miss
   fail hold/func_full/FF: -0.013775 ns, u_ha1/in_flit_q[14]$_DFF_P_/QN to u_ha1/u_lookup.flit_q[14]$_DFF_P_/D; 17 of 19815 endpoints miss
   fail hold/scan_shift/FF: -0.046112 ns, ha0_out_ready to u_ha0/out_ready_q$_SDFF_PN0_/D; 210 of 29055 endpoints miss
   fail hold/scan_shift/TT: -0.020736 ns, ha0_out_ready to u_ha0/out_ready_q$_SDFF_PN0_/D; 11 of 29055 endpoints miss
   fail output_hold/scan_shift/FF: -6.1e-05 ns, u_port0/phy_tx_word[35] to phy0_tx_word[35]; 1 of 1015 endpoints miss
   fail slew/func_full/SS: 30 pins over; worst u_ha0/place11572/A 0.3449 ns (at most 0.32)
   fail port_skew/func_full/FF/core_clk: 0.043721 ns (at most 0.041665), u_ha0/out_ready_q$_SDFF_PN0_/CLK at 0.4749, mean 0.4312

==========================  ==========================  ==========================
figure                      r27                         r28
==========================  ==========================  ==========================
setup, SS                   -28.9 ps, 7 endpoints       -33.8 ps, 11 endpoints
hold, FF func_full          -18.7 ps, 59 endpoints      -13.8 ps, 17 endpoints
hold, FF scan_shift         -38.4 ps, 145 endpoints     -46.1 ps, 210 endpoints
hold, SS scan_shift         -5.5 ps, 6 endpoints        met
slew over 0.32 ns, SS       63 pins, 0.399 ns           30 pins, 0.345 ns
port skew, FF               met                         43.7 ps against 41.7 ps
clock tree, SS              386.8 / 792.9 ps            413.7 / 819.0 ps
flat timing                 -43.7 / -41.0 ps            -41.8 / -60.0 ps
IR, activity 0.2            1.543% / 1.571%             1.223% / 1.313%
==========================  ==========================  ==========================

The IR figures of r28 come from the trial's copy of the check on r28's
routed top (``runs/trials/regrid_ir.sh``, its ``base`` step), since the
workload trace that the check itself takes ran after the sign-off (build
3,127 s, simulation 2,503 s at 4 threads). ``make check-power-ir`` on it:
``Activity: 220975 of 220975 pins ... (100.00%)``, ``Check power_ir router:
PASS (VDD 4.43 mV (0.633%), VSS 4.82 mV (0.689%), within 1.5%; cells
44.33 mW``. The
project's other checks passed as in r27: scan flush (68 chains at the top,
12 in the partition), four-state, the band cut, both floorplan checks on the
final databases (partition utilization 52.3%, SLVT 17.6% and 16.1%) and the
partition's clock tree.

What r28 shows
--------------

The grid change removes the IR miss at its cause. The closing round halved
the slew misses and the functional hold misses at FF and met SS shift
hold, but lost its setup gain in its own route, because its sessions time
every changed net without wires, and the port-skew check now fails by
2 ps at the one register that the corner-dependent tree already puts out
of its hold window. Commit ``163e832``, after r28, adds hold chains at the
endpoints that the net guard keeps; on r28's first-round result its FF
sessions mended 7 more endpoints in func_full and 100 of the 248 in
scan_shift, but it has not run in a full build. Next: time the closing
sessions' changed nets with estimated wires, and shorten the partition's
and the top's trees together (clock-tree-router), which is what the
home-agent input windows and the port skew wait on.

The picture of r28's routed top is ``runs/pictures/router_r28.png``.
