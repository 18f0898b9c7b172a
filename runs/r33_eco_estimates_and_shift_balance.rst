r33 The top's timing ECO on estimated wires; the shift balance's reference
=======================================================================

Trial t38 (r32) built the top on the current RTL from synthesis to its
timing ECO, whose first route lost 156 ps of setup against its own
estimate. This record traces that loss and a hold loss in scan_shift to
their causes, gives the two flow changes that follow from them (commits
``6503d21`` and ``12fc5bd``) and the trials that started on them, and
then the build of both levels from an empty build folder on the current
commit. The figures below name the run that made them.

Why the first ECO round lost 156 ps (t38)
-----------------------------------------

The first round's repair estimated +0.8 ps of setup at SS in func_full,
and the routed wires after its route read -155.4 ps (total -5,798.8 ps).
To separate the route from the repair, t38's ``route_eco.odb`` was
extracted again and that SPEF was read on the first round's own database
(``timing_eco_mux.odb``, before its route): it read -45.9 ps worst, and
-41.1 ps at ``u_alloc/answer_ok_q[5]``, against the repair's +0.8 ps on the
same cells. The first round's sessions read the SPEF of the routed
database, and its FF sessions inserted hold buffers with no wire estimate
for the nets that they created: a chain of ten hold buffers on
``u_port0/sw_req_valid`` into ``u_alloc`` was timed as if its new nets had
no wire, and cost the allocator's grant register its setup once routed.
Before the ECO, ``route_eco.odb`` read at ``answer_ok_q[5]``: setup -90.6 ps
at SS, hold +103.3 ps at FF in func_full and +17.1 ps at FF in scan_shift,
with 9,904 hold buffers in the design.

Commit ``6503d21``: every edit session of the top's ECO
(``flow/router/timing_eco.tcl``, proc ``estimated_session``) estimates the
placement wires first and then reads the SPEF, so that nets that the
session creates or changes keep an estimate while every routed net keeps
its extracted value. The clock slew step, the SS repair, both FF hold
steps and the closing steps use it.

The shift balance's reference (t38)
-----------------------------------

Before the ECO, every path from a partition output into a top register
had 86 to 173 ps less hold at FF in scan_shift than in func_full
(``route_eco.odb``, one corner and mode a session):

=====================================================  ==========  ==========
path                                                   func_full   scan_shift
=====================================================  ==========  ==========
``u_alloc/answer_ok_q[5]``                             +103.3 ps   +17.1 ps
``u_alloc/answer_over_renewed_q[4][0]``                +99.0 ps    +3.3 ps
``u_port0/sw_flit_out[34]`` to ``u_xbar/g_centre[0]``  +173.6 ps   +0.2 ps
=====================================================  ==========  ==========

In scan_shift the partitions' scan clock reaches their pins through the
scan trunk (``u_port2/scan_clk`` at 244 ps in the worst case), while the
capture register is clocked through the core scan mux, the root chain
``clock_chain_1`` to ``_7`` and the root tree (570 ps). The tree stage's
shift balance pads the scan trunks up to the functional arrival, and it
took that arrival at the root buffers' inputs. Commit ``7c82b73`` had put
the root balance chains ahead of the root buffers, so that reference stood
behind the chains while the scan clock enters the core tree ahead of them:
the trunks were padded up to a point that the scan clock itself passes
later, and the partitions' scan clocks stayed early by the chains' delay.
The ECO's FF shift repair left -77.9 ps (guarded by the setup room) on
``u_port2/sw_req_vc[0]`` into ``u_alloc/answer_vc_q[4]``, with 424
endpoints below zero: ``phy_tx_word`` of ``u_port0`` and ``u_port1`` into
the top's ``phy0_tx_word`` and ``phy1_tx_word`` registers (160 and 159),
``u_bridge/request_q`` into ``rdata_q`` (32), and the partitions'
``sw_req_*`` into the allocator's answer registers.

Commit ``12fc5bd``: the shift balance (``flow/router/cts.tcl``) takes the
functional reference at the driver found by walking back from
``clock_root_u_core_scan_mux/A`` through the ``clock_chain_*`` buffers,
``u_clocks/u_core_scan_mux/_6_/Y``, the point that both modes pass, and
the log names it ("Shift balance: functional reference ...").

Trial t40 ran the tree stage of ``12fc5bd`` on copies of t38's placement
and partition (6 threads). Its log read the reference at 83.6 ps and
wanted longer trunks:

=================  ====================  ====================
trunk              t38 (7c82b73)         t40 (12fc5bd)
=================  ====================  ====================
cfg                218.0 ps, 17 buffers  420.0 ps, 25 buffers
``u_port0``        89.9 ps, 10           291.9 ps, 18
``u_port1``        7                     273.8 ps, 15
``u_port2``        2                     269.3 ps, 10
``u_port3``        0                     286.0 ps, 7
=================  ====================  ====================

t40 had finished its tree stage and started its global route when the
machine that ran it stopped; its setup and hold figures were not read,
and the trial was not repeated: the build below runs the same tree stage
on the current commit.

t38's timing ECO again, on estimated wires
------------------------------------------

The ECO of ``6503d21`` ran again on t38's routed database (8 threads).
Its first round read, before its route: SS setup -7.1 ps after the
repair (hold +10.3 ps at SS), FF hold -7.4 ps in func_full and -77.9 ps
in scan_shift (the repair guarded by the setup room), and took 28 buffers
of the root mux out of the hold repair's reach. Its route of the touched
nets (73,302 nets) started, and the machine that ran it stopped during
that route, so no routed figure of this ECO exists.

The power and IR groups again
-----------------------------

``signoff run --only power,ir`` (signoff 1.6d) on t38's routed database,
in a copy folder with that database as the final one, stopped with
"power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a
power above zero", as on r24 to r29: the rows ``router:power`` and
``router:ir`` stay, and ``scripts/power_ir.tcl`` stands in.

Both levels from an empty build folder (lpL, t41)
-------------------------------------------------

The build folder was empty at the start of this run. ``make views-link_port
NUM_THREADS=8`` on commit ``12fc5bd`` built the partition from synthesis
(trial lpL, 2 h 3 min to its views): 25,905 cells in synthesis, the timing
ECO's repair from -52.2 to +4.4 ps at SS as in lpD, and the same two
input-path hold buffers off as in lpH. ``signoff run
signoff/link_port.toml -j 4`` on it gave SIGNOFF PASS with lpH's figures
(setup +4.1 ps, hold +6.8 ps, cell area 4,453.7 um2).

``make gds-router views-router NUM_THREADS=8`` then built the top on lpL's
views (trial t41), with the shift balance of ``12fc5bd`` and the ECO
sessions of ``6503d21``. Its tree stage repeated t38's functional figures
(setup -28.3 ps, FF hold -137.0 ps, 2,374 hold buffers) and t40's shift
balance (reference at 83.6 ps, trunks of 25, 18, 15, 10 and 7 buffers);
its shift hold session inserted 2,672 hold buffers and left -55.4 ps.

=============================  ==========  ==========  ==========
stage                          t38         t41         note
=============================  ==========  ==========  ==========
tree stage, setup SS           -28.3 ps    -28.3 ps
global route, setup SS         -46.2 ps    -25.4 ps    t41: 1,782 s
global route, total            -248.0 ps   -190.7 ps
global route, hold             -97.7 ps    -94.2 ps
=============================  ==========  ==========  ==========

Shift hold at FF, read on the global route's database with placement
wires (one session, scan_shift): 9 endpoints below zero, the worst a
scan link from ``u_clocks/cfg_divide_q`` into ``u_bridge/rdata_q[5]/SI``
(-56.1 ps), then ``u_port2/sw_flit_in`` bits at -16 to -19 ps. On t38's
routed database 424 endpoints stood below zero in that mode after the
ECO's shift repair.

t41's detailed route took 7,914 s at 8 threads (t38: 3,738 s; its global
route had no overflow, and the router's first pass left 21,111 markers),
and ended with 0 markers. The timing ECO's first session on the routed
wires read setup -67.1 ps at SS in func_full and hold -46.5 ps (t38:
-90.6 ps and -51.3 ps), with 247 slew violators, and selected 249 hold
buffers on failing setup paths to take off.

The ECO's first round then read, each on estimated wires for the nets
that it changed and before its route:

=============================  ==================  ==================
first round, after repair      t38 (``6503d21``)   t41 (``12fc5bd``)
=============================  ==================  ==================
setup, SS func_full            -7.1 ps             -6.2 ps
hold, FF func_full             -7.4 ps             -1.0 ps
hold, FF scan_shift            -77.9 ps            -19.8 ps
=============================  ==================  ==================

So the shift balance's new reference takes 58 ps off the shift hold
that the first round leaves. Its route of the touched nets (73,989 nets)
started at 22:35 and had not ended when this record was written; the
ECO's closing round, the final database, the GDS, the views and the top's
sign-off on the current RTL have not run.

The routed top of t41 (its ``route.odb`` written to DEF and drawn by
``flow/layout_image.py``, the partitions from lpL's final DEF) is in
``runs/pictures/router_t41_route.png``, and the lines of its global route
and timing ECO logs quoted above are in ``runs/excerpts/t41_grt_and_eco.txt``.
