r15 top's clock tree with partition trunks, read at the tree stage
==================================================================

The top's stages from synthesis to the clock tree on commit ``ba947e8``,
with 6 threads in a build folder of its own. The partition's views came from
the routed and extracted partition of r10 (its final database made from the
route stage by hand, before the routing ECO), one corner a session. This
is a trial of the top's tree: the partition has since changed (r14), so
the top must be built again on its new views.

What changed since r13
----------------------

* **PHY wires.** In r13 hold repair put some 2,000 buffers on the PHY
  receive wires, in the band two partition heights from both pins, and the
  global route then overflowed over the partitions, where every layer below
  M7 is closed (134,993, nearly all in gcells of zero capacity). The PHY
  nets now keep their single segment (``set_dont_touch``), and the global
  route is no longer tried on a tree with them buffered.
* **Partition trunk.** The tree builder reached the partition pins through a
  clustered tree and wire repeaters across the band, about 480 ps at the
  west partition. The early branch's buffers (13 here) are removed and each
  partition pin and the cfg divider get a chain of BUFx12f, one every 70 um
  of Manhattan wire (2 to 6 buffers).

Tree stage
----------

::

   Partition trunk: 13 tree buffers removed, 5 sinks
   Root balance 0: clock_root_u_core_scan_mux at 552.7 ps, 8 buffers
   Root balance 0: clock_root_u_cfg_scan_mux at 737.7 ps, 1 buffers
   Root balance 0: u_port0/core_clk at 777.4 ps, 0 buffers
   Root balance 0: u_port2/core_clk at 607.3 ps, 6 buffers
   [INFO RSZ-0032] Inserted 7283 hold buffers.
   worst slack max -214.5
   worst slack min -646.8
   tns max -80949.1

The trunk brought the nearest partition (``u_port2``) from 736 to 607 ps,
but the west one stays at 777 ps: the chain to it has six stages of about
28 ps each at FF, and the root muxes and buffers ahead of the early buffer
take 80 ps at FF. The cfg registers, which start behind the divider at the
end of the longest chain, set the balance target at 738 ps.

Arrival of the top's own registers after the balance (SS, placement
parasitics, no derate), by the clock gate above them:

==========================================  =========  ==========
branch                                      registers  mean (ps)
==========================================  =========  ==========
``u_regs/u_request_gate``                   47         1,023
``u_xbar/g_output[0]``, ``[5]`` gates       128 each   845, 841
``u_ha0/u_buffer.u_out_gate``               128        836
ungated                                     2,544      760
``u_xbar/g_centre[5]``, ``g_output[3]``     128 each   758, 756
home-agent slot gates                       20 each    704 to 750
cfg_clk (every register)                    150        738
==========================================  =========  ==========

core_clk registers span 465 to 1,069 ps (median 754). ``scripts/clock_tree.tcl``
on the stage's database (placement parasitics, partition registers counted
through the figures of r10's routed tree)::

   Error: clock_tree: core_clk func_full ss: skew 577.0 ps over 100, insertion 1069.4 ps over 600
   Error: clock_tree: core_clk func_full ff: skew 314.3 ps over 100, insertion 644.3 ps over 600
   Error: clock_tree: cfg_clk func_full ss: insertion 740.1 ps over 700
   Check clock_tree router: FAIL (6 failure(s), cts_r15.odb, parasitics: placement)

=========================  ==========  ==========  ========
figure, SS                 r13         r15         limit
=========================  ==========  ==========  ========
core_clk skew              611 ps      577.0 ps    100 ps
core_clk insertion         1,083 ps    1,069.4 ps  600 ps
cfg_clk insertion          766 ps      740.1 ps    700 ps
core_clk skew at FF        320 ps      314.3 ps    100 ps
=========================  ==========  ==========  ========

 The register block
behind ``u_request_gate`` is the worst: its clock gate is an ICGx1 at the
west end that drives its subtree's first buffer through a long wire
(91 ps from CLK to GCLK at FF), and its leaf wires take another 64 ps.

The third trial's tree stage, drawn by ``flow/layout_image.py`` from its
DEF with the partitions of r10: the AXI slave, bridge and register block
(cyan) lie spread along the west end of the band, far from the core root at
the south centre, and the clock gates' subtrees (magenta) cluster over the
home-agent ports and the allocator.

.. image:: pictures/router_cts_r15.png

Hold paths
----------

The worst hold paths after repair:

* cfg to core, ``u_bridge/addr_q[3]`` to ``u_regs/addr_q[3]``, -223.6 ps at
  FF: the bridge runs on the cfg tree at 373 ps, the register block on the
  request gate's branch at 676 ps. cfg_clk is core_clk divided by two, so
  these paths are timed in full.
* Every ``phyN_rx_word`` pin, -118.7 ps at FF: the partition's timing view
  carries a hold arc of 143.2 ps at ``phy_rx_word`` (its own insertion
  behind ``rx_clk``), against the 40 ps minimum of the budget counted from
  the port's clock. ``at_mean_arrival`` at the top finds no register of a
  PHY clock outside the partitions, whose registers it leaves out, so the
  top's budget counts from the pin while the partition's counts from its
  registers' mean arrival.

Shift hold
----------

The shift-hold session started at -2,004.6 ps and stopped when the repair
reached its buffer limit (``RSZ-0060``, 13,272 buffers), which failed the
stage. The path shows the cause::

   1178.1 1178.1 ^ scan_clk (in)                      (capture, to the core scan mux)
     96.1   96.1 ^ scan_clk (in)                      (launch, to the cfg scan mux)

scan_clk is held still in the functional modes, so the tree builder never
buffers it: one net runs from the west pin to four partition pins and to the
scan and output muxes at both roots, and it reaches the core scan mux at
the centre 1.1 ns after the pin at SS. Commit ``2b0745c`` gives it the same
chains as the partition trunk.

With the scan clock chains (commit ``2b0745c``, same tree otherwise) the
shift-hold session started at -1,351.1 ps. The chains reach the core scan
mux after 377 ps at SS, but the path shows the larger fault behind it::

      51.2 ^ scan_clk (in)                           launch, cfg scan mux by the pin
     177.0 ^ u_bridge/addr_q[3]/CLK
     376.7 ^ scan_trunk_26/Y                         capture, 7 stages to the centre
     599.1 ^ u_clocks/u_core_scan_mux/_6_/Y          194.8 ps in the mux's last NAND
     897.4 ^ clock_chain_1/Y                         8 root balance buffers
    1330.6 ^ u_regs/u_request_gate.u_icg/GCLK        213.2 ps in the gate
    1577.6 ^ u_regs/addr_q[3]/CLK

In the functional modes the cfg registers start behind the divider, some
400 ps after the core root, and the root balance delays the core registers
to meet them and the partitions. In shift both scan muxes take scan_clk
straight, so the cfg side keeps none of that delay while the core side keeps
its balance chain: the two sides of every cfg to core path are 700 ps apart
before the register block's late branch. scan_clk must reach the cfg muxes
as much later than the core mux as the divided clock does in the functional
modes.

A third trial (commit ``b9feea0``) adds the shift balance: a BUFx4 chain on
each scan clock branch, sized from the functional arrivals and the trunk's
measured 39.0 ps a stage, so that scan_clk reaches the cfg scan mux and each
partition pin as much after the core scan mux as the functional clock
reaches their counterparts::

   Shift balance: u_clocks/u_cfg_scan_mux/_3_/A 450.6 ps after the core root, scan chain -272.7 ps, 28 buffers
   Shift balance: u_port0/scan_clk 279.5 ps after the core root, scan chain -233.8 ps, 20 buffers
   Shift balance: u_port3/scan_clk 266.4 ps after the core root, scan chain 77.9 ps, 7 buffers

=============================  ============  ============  ============
shift hold before its repair   r15           scan chains   shift balance
=============================  ============  ============  ============
worst (SS)                     -2,004.6 ps   -1,351.1 ps   -677.4 ps
endpoints                      2,375         2,011         2,275
=============================  ============  ============  ============

The worst path is still cfg to core into the register block, whose branch
arrives about 270 ps after the other core registers in both modes. The
functional figures are unchanged (setup -214.5 ps, hold -646.1 ps after
7,289 hold buffers). The shift repair was stopped after 780 passes at
-632.8 ps, as it was not converging.

Global route
------------

A global route of the third trial's tree stage (before its shift repair),
with the partition's layer reserve and no repair, in a session of its own
(``global_route -allow_congestion``, 6 threads)::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0096] Final congestion report:
   M2   1260510   270758   21.48%   0 / 0 / 0
   M3   1968231   333452   16.94%   0 / 0 / 0
   M4   2252965   422300   18.74%   0 / 0 / 0
   M5   2161998   317788   14.70%   0 / 0 / 0
   Total 10803138 1735265  16.06%   0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 1122247 um
   [INFO GRT-0303] Global routing runtime = 00:05:20

The extra iterations removed the first pass's overflow in about five
minutes, against 134,993 left after 50 iterations in r13, so the PHY hold
buffers were the cause of r13's congestion. The top keeps the partition's
layer reserve.

Next
----


* The late gated branches: an upsized gate and its first buffer beside it
  for the register block, and a tap higher in the tree for branches more
  than 50 ps over the median.
* The PHY budget at the top: the budget that sign-off reads at the top
  counts from the port clock, the partition's from its registers. Flat
  timing across both levels reads the partition's registers and stands in
  for the top's check.
