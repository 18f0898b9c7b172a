r26 top timing ECO
==================

r25 routed the top without a marker but missed setup by 104.3 ps at SS,
hold by 36.1 ps at SS and 63.9 ps in scan_shift at FF, data slew on 73 pins,
clock slew at TT on 53 pins, and left the forwarded clock outputs without a
port buffer. The timing ECO stage, which closed the partition in r21, was
off at the top. r26 turns it on (``TIMING_ECO_router = 1``) with steps of
the top's own in ``flow/router/timing_eco.tcl`` and
``flow/router/timing_eco.sh``, on r25's routed database in the main build
folder at 8 threads (commits ``754d3bd`` to ``9b2e69c``). The partition's
stamps did not change.

Physical repair, one corner a session
-------------------------------------

With SS and FF loaded together, the divided ``cfg_clk`` takes the slow
corner's latency up to its divider at FF as well, and hold repair chases
misses of 170 ps on the cfg registers that FF alone meets (r24, r25). The
top's repair therefore runs one corner a session:

* ``clock_slew`` (TT): six leaf nets over the clock slew target get
  repeaters on their wires or a BUFx12f driver (the register block's address
  register was 126 um from its leaf buffer, behind a wire repeater that
  placement had put on the clock), and ``core_clk_out`` and ``cfg_clk_out``
  get their port buffers.
* ``repair_ss`` (SS, func_full): slew, setup and the SS hold misses. Nets
  under 150 ps of setup slack at SS are listed as the guard.
* ``hold_ff_func`` and ``hold_ff_shift`` (FF): hold repair with the guarded
  nets held by ``setDoNotTouch``, in two passes. The second pass releases
  the nets with more SS slack than 2.2 times what the worst remaining miss
  and the 10 ps margin ask::

   Timing ECO after repair, SS func_full: setup 15.1 ps, hold 10.4 ps, slew violators 36
   Timing ECO guard pass 1: 26557 nets under 150.0 ps held, 0 new cells on them, hold -14.6 ps
   Timing ECO guard pass 2: 9898 nets under 54.2 ps held, 0 new cells on them, hold -5.1 ps
   Timing ECO guard pass 1: 26557 nets under 150.0 ps held, 0 new cells on them, hold -25.5 ps
   Timing ECO guard pass 2: 15203 nets under 78.2 ps held, 0 new cells on them, hold -25.5 ps

The passes put in 547 hold buffers for func_full and 1,403 for scan_shift.
The shift misses that stay have paths with under 78 ps of setup slack at SS.

Root mux registers
------------------

The rate-switch simulation of r25 with SS delays, with the bench's agent
delay corrected (below), failed on the core root mux::

   Check rate_switch: FAIL (mux core root: high pulse of 0.267 ns, shorter than 0.400 ns (48 errors), 1973 s)

The tree builder had balanced the mux's five full-rate registers against the
registers behind the mux with 30 buffers (``delaybuf_0_core_clk`` to
``delaybuf_29_core_clk``), so at SS their enable reached the mux's gate
about 630 ps after the clock fell, in the high phase. At FF it arrived in the
low phase, which is why the FF run of r25 passed (1,314 s). The sign-off
modes hold these registers by case analysis, so static timing does not see
it. The ``root_mux`` step takes the chain out and puts the buffer behind it
on the port's net::

   Timing ECO root mux: 30 delay buffers taken out ahead of 5 root mux registers

The cause lies in the tree stage, which should keep these registers out of
the balance. That change restamps the top's tree and was not made in this
run.

Route
-----

The first route kept the standing wires and routed the 4,579 changed nets
among them. It stopped 20 minutes in on a scan enable pin without an access
point (DRT-1231, ``u_regs/hist_q[1][83]``, a net that the edits had not
touched). Its second attempt in the same session ended its eight
iterations with 7,563 markers (4,101 shorts, 2,107 end-of-line keep-outs),
which stood still from the fourth. ``route_top`` now destroys every signal
wire and routes the top again from new guides with the global route stage's
layer adjustments::

   Timing ECO route: 73095 nets to route again
   [INFO DRT-0199]   Number of violations = 19418.
   ...
   Timing ECO route: 0 markers after the route

It took 64 minutes, as the route stage did in r25.

Flavour swaps
-------------

The shared hold swaps of the first attempt slowed 1,500 cells for shift hold
and took SS setup from -23.7 to -48.3 ps, which the stage's own check
stopped. The top's hold swaps now keep off every cell with an output under
100 ps of setup slack at SS (19,198 cells)::

   Timing ECO after, SS func_full: setup -28.9 ps, hold -15.8 ps, slew violators 63
   Timing ECO after, FF scan_shift: setup 569.9 ps, hold -36.9 ps, slew violators 82
   Timing ECO check, SS func_full: setup -28.9 ps, hold 1.3 ps, slew violators 63
   Timing ECO check, SS func_half: setup 9.3 ps, hold 1.3 ps, slew violators 63

The stage was resumed twice in the same folder from its saved databases, at
the route after each fix of the route step (the steps before it are
unchanged by those commits), and its stamp was then computed as make does.
A clean checkout runs it in one piece. Its pre-route steps took 12 minutes
and its post-route steps 5.

Sign-off
--------

``signoff run signoff/router.toml`` on r26: SIGNOFF FAIL, 24 groups passed
(DRC, LVS, routing, placement, equivalence, crossings, gate-level runs,
bench). Clocks passes in full once its emptied pending row is gone (clock
slew and port skew at every corner), and the forwarded clock outputs pass
the port buffer check.

===================================  ===============  ===============
figure (sign-off unless named)       r25              r26
===================================  ===============  ===============
setup, SS func_full                  -104.3 ps, 51    -28.9 ps, 7
hold, FF func_full                   -18.7 ps, 23     -18.7 ps, 59
hold, SS func_full                   -36.1 ps         met
hold, FF scan_shift                  -63.9 ps, 503    -38.4 ps, 145
output hold, FF scan_shift           -26.4 ps         met
slew, SS / TT / FF pins over         73 / 1 / 9       63 / 62 / 82
clock slew, TT                       127.5 ps, 53     met
bare ports                           2                0
flat timing setup / hold             -145.4 / -72.5   -43.7 / -41.0
core_clk skew / insertion, SS        428.8 / 823.2    386.8 / 792.9
cfg_clk insertion, SS                 not read        694.1 ps
own IR drop VDD / VSS                1.557 / 2.029%   1.543 / 1.571%
rate switch, SS delays               fails            passes, 1,445 s
===================================  ===============  ===============

The worst remaining paths::

   setup/func_full/SS  -0.028895 ns, u_port3/sw_link_up to u_alloc/answer_ok_q[3]; 7 of 19899 endpoints miss
   hold/func_full/FF   -0.018725 ns, u_ha0/u_buffer.out_flit_q[59] to u_xbar/g_centre[4].flit_q[59]/D; 59 endpoints
   hold/scan_shift/FF  -0.038391 ns, ha0_out_ready to u_ha0/out_ready_q/D; 145 endpoints
   slew/func_full/SS   63 pins over; worst u_ha0/place11572/A 0.399 ns (at most 0.32)

The full reroute moved the slew misses into the home-agent port logic, whose
nets the repair had judged on r25's wires. The FF hold misses on the
home-agent buffer outputs and the shift misses are on paths that the guard
held.

Rate switch
-----------

The bench set the agents' delay behind ``core_clk_out`` to zero whenever it
came out over half a period, which was meant for a register clock that
leads the forwarded clock. The home-agent register trails ``core_clk_out``
by 612 ps at SS (350 ps at FF) on r25, so at SS the agents sampled on the bare
forwarded clock, in the middle of the router's output changes::

   ERROR at 517.996 ns: agent 0: a router output changed 0.001 ns before the agent's edge

The bench now times both from the same root mux edge. On r26's netlists::

   make rate-switch         Check rate_switch: PASS (20 switches per mux, 6071 flits, SDF ss, 1445 s)
   make rate-switch-fault   Case rate_switch_mux_bypass: PASS (the testbench failed on mux link 3 tx: low pulse of 0.005 ns, ...; 910 s)

Checks
------

``make -k checks`` on r26 (4 threads): scan flush, four-state, the
partition's clock tree, band cut and both final floorplan checks pass
(the partition's utilization 52.3%, SLVT 17.6% and 16.0% of the top's
cells). The top's clock tree, flat timing and own IR check fail with the
figures above.

Not run
-------

* The sign-off's lock group ran as part of the whole run; the record group
  failed until ``--record`` wrote r26's figures.
* No second ECO round for the slew and hold that remain.
* The tree stage's own fix for the root mux registers and for the
  corner-dependent skew.
