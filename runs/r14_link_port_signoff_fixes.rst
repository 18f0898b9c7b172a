r14 link_port rebuilt for its first sign-off run's misses
=========================================================

``make final-link_port gds-link_port views-link_port`` with 8 threads on
commit ``41210d4``, from synthesis, because ``rtl/link_reset.sv`` changed
after the freeze (below). Each change answers a miss of the first whole
sign-off run (r10).

Changes
-------

* **Scan ports.** ``buffer_ports`` leaves out inputs held by case analysis
  and every output, so ``scan_en``, ``scan_mode`` and the chain ends met logic
  straight at the pin (sign-off ``electrical``, 10 ports). Placement now puts
  a buffer at each scan port whose net meets anything but one buffer.
* **Half-rate word clock.** The tree is built in func_full, so the five
  registers of the tx glitch-free mux on the ``tx_half_clk`` side hung on the
  pin (sign-off ``clocks``, func_half). The partition's tree script puts one
  clock buffer between the pin and them.
* **Hold in shift.** The functional modes hold ``scan_en`` by case analysis,
  so hold repair never saw the shift paths (sign-off ``slack``, scan_shift
  hold -99.2 ps at SS on 372 endpoints). Hold is now repaired in scan_shift
  too, in a session of its own after the tree stage, since a session keeps
  one mode's constraints. Sorted on a trial of the tree stage at a 20 ps
  margin, the shift misses were 2,739 chain links (scan flop to SI) at FF
  within 20 ps, 225 and 116 D pins of scan and plain flops on crossings that
  run on one clock in shift, 130 to 296 register file inputs and 85 SE pins
  behind ``scan_en``. The worst was -104.6 ps at SS, at a synchronizer's
  first stage. At the functional margin of 10 ps the repair adds about
  1,900 buffers.
* **Grant pins.** ``sw_grant_*`` come straight from the allocator's answer
  registers at the top, so they now have the same 5% minimum as the crossbar
  inputs. With a zero minimum the routed partition missed hold at
  ``grant_ok_q`` by 48 ps with 38 ps of setup left, a window that no delay
  fits. The budget's reference register lies behind the snapshot gate and
  three balance buffers, whose early and late arrivals differ by 53 ps.
* **Setup margin.** The routed, extracted partition read 11 ps (flow) and
  16 ps (sign-off) worse than its global route, so setup is repaired with
  15 ps to spare.
* **Clock gate padding.** The last routing markers of r10 and its supply
  shorts sat on the gated clock nets of the input buffer's slot gates. Each
  clock gate now keeps a free site on either side.
* **Outline.** A trial at a growth of 1.12 (core 173.45 um wide) read 53.9%
  at the tree stage once the shift repair had added its buffers, so the
  growth stays at 1.16 (core 177.98 x 67.23 um).
* **Link reset.** Gate-level simulation failed reset_cfg on every random
  draw, because the core side of a link was reset only by the round after a
  core reset, and scan mode released it with its power-up values (r10,
  "Gate-level causes"). A core reset now also holds the core side in reset
  once both link sides have reported.

Stages
------

=====================  ==================================================
stage                  result
=====================  ==================================================
tree, func repair      WNS -1.9 ps, hold +0.5 ps at FF, 2,570 hold buffers
shift hold             worst -75.3 ps before, 552 endpoints, 1,855 buffers
global route           no overflow, M2 45.3%, M3 52.9%, WNS -33.4 ps,
                       TNS -69.7 ps, hold +3.7 ps, 450 hold buffers
=====================  ==================================================

Detailed route
--------------

Four detailed iterations, as in r10:

=========  ======  ======  ======  ======  ======
run        0       1       2       3       4
=========  ======  ======  ======  ======  ======
r10        8,419   1,171   834     78      32
r14        8,945   1,300   791     144     29
=========  ======  ======  ======  ======  ======

The 29 markers (16 metal spacing, 6 end-of-line keep-outs, 3 shorts, one
end-of-line spacing, 3 rechecks) sit again on the gated clock nets of the
input buffer's slot gates, at about (67.4, 56.3) and (59.6, 38.4) um::

   srcs: net:VSS net:clknet_0_u_input_buffer\/g_next\[15\].u_gate.gated_clk
   srcs: net:clknet_0_u_input_buffer\/g_next\[72\].u_gate.gated_clk net:u_input_buffer/net875

The padding of the clock gates did not move them. The routed database
shows why: 256 of the 1,014 clock nets carry a non-default rule of the tree
builder (``CTS_NDR_*``, wider spacing), among them the root net of every
slot gate's small tree, so about a hundred wide-spaced nets of 20 sinks each
cross the densest part of the partition. Clearing the rule on the gated
branches' nets after the tree is the next fix.

The routing ECO stage then stopped after 18 minutes of its first iteration::

   [ERROR DRT-1231] Pin u_input_buffer/g_next\[1\].slot_q\[3\]$_DFF_P_/SE does not have access point

a scan enable pin on a net that it had not touched. The ECO is off for the
partition (``ROUTE_ECO_link_port``), so the final database is made from the
route with its 29 markers, which sign-off counts.

Final database
--------------

``make check-final-link_port`` and ``make final-timing-link_port`` on the
final database and its SPEF::

   Check utilization: PASS (52.3%, target 53%)
   Check slvt_share: PASS (18.3% of 32286 cells, at most 32%)
   Check channels: PASS (plain channels at most 10.0 um)
   Check scan_chains: PASS (12 chains of 456 427 425 456 456 456 456 456 453 331 330 427 flops, at most 600)
   Timing final func_full ss: WNS -14.9 ps, TNS -58.8 ps, hold 6.7 ps
   Timing final func_full ff: WNS 47.8 ps, TNS 0.0 ps, hold -6.9 ps
   Timing final func_half ss: WNS 117.6 ps, TNS 0.0 ps, hold 6.9 ps
   Timing final scan_shift ss: WNS 338.7 ps, TNS 0.0 ps, hold -56.4 ps

.. image:: pictures/link_port_r14.png

Sign-off
--------

``signoff run signoff/link_port.toml --record -j 8`` (about 20 minutes)::

   SIGNOFF FAIL link_port (not signed off): 21 passed; failed: gatesim, clocks, record;
   open: routing, drc, lvs, slack, electrical

gatesim, clocks and record failed only because their pending rows had
nothing left to cover, and the rows are removed. The run wrote its figures
to ``runs/signoff.csv``.

===================  =====================================  ==================================
group                r10                                    r14
===================  =====================================  ==================================
gatesim              fail (power-up draws, reset_cfg)       pass, every draw of both netlists
structure            fail (unread inputs)                   pass
clocks               fail (``tx_half_clk`` registers)       pass
electrical           fail (10 bare scan ports)              port buffers pass; slew 0.345 ns
                                                            at FF on 26 pins, 9 at TT
slack, setup SS      -16.2 ps, 45 endpoints                 -20.2 ps, 1 endpoint
slack, hold FF       -48.5 ps at ``grant_ok_q``             -1.5 ps at ``wdata_q[2]``
slack, shift hold    -99.2 ps, 372 endpoints                -57.9 ps, 140 endpoints
routing, drc, lvs    32 markers, 2 supply shorts            29 markers, 3 signal shorts
record               no row                                 written
===================  =====================================  ==================================

What is left, read from the reports:

* Shift hold now sits at the input ports, whose minimum is zero in shift
  (``sw_grant_ok`` to ``grant_ok_q`` -57.9 ps, ``sw_flit_in`` to the replay
  pair's write data). In shift every domain runs on scan_clk, and the mean
  arrival that the budget counts from takes in the rx and tx trees, about
  80 ps shorter than the core tree, so the core port registers stand 79 ps
  after it. The global route's setup repair also upsized the shift hold
  buffers on the grant input (``hold5787`` is a BUFx12f), since it reads
  func_full only.
* The one setup miss is the grant input (``sw_grant_valid``), 20.2 ps over
  its 18% share.
* The slew misses are at TT and FF only. The worst are the 62 loads of one
  BUFx24 that placement's repair put in the input buffer (``place1118``,
  84 to 106 fF of pins and wire), whose far pins read 345 ps at FF, and
  the scan_en branch to the tx slot registers (324 ps)::

     u_input_buffer/_14035_/B              320.00  345.06  -25.06 (VIOLATED)
     u_tx_link/slot_q[37][2]$_DFFE_PP_/SE  320.00  323.95   -3.95 (VIOLATED)
