Celery-RTR integration
======================

Celery-RTR reaches the chip as one hard macro, ``router``, a 4:1 strip with
its four ``link_port`` partitions (``u_port0`` to ``u_port3``, west to east)
along the north edge under the PHY pins, and the crossbar, allocator and
home-agent ports in the band below them. The die of the last placement was
740 by 186 um (run record r05). The chip connects the router alone. The
partition's views come along because the router's netlist and parasitics stop
at its four instances, and flat timing or LVS of the router needs both
levels. The ports are specified in the *Router interface* and the sizes and
margins in the *Celery-RTR plan*.

Pins
----

Signal pins are on M5 on the north and south edges and on M4 on the west
and east edges. The router routes its signals up to M7 and its
supply pins are M7 straps, so the chip may route across the router on M8 and
above only.

=====  =====  ==============================================================
edge   pins   contents, in order along the edge
=====  =====  ==============================================================
north  1,304  four groups of 326, link 0 in the west to link 3 in the east.
              Each group runs west to east: ``phyN_rx_clk``,
              ``phyN_rx_rst_n``, ``phyN_rx_word[0]`` to ``[159]``,
              ``phyN_tx_word[0]`` to ``[159]``, ``phyN_tx_full_clk``,
              ``phyN_tx_half_clk``, ``phyN_tx_clk_sel``, ``phyN_tx_rst_n``
south  541    the middle third of the edge: ``ha0_*``, ``ha1_*``,
              ``core_full_clk``, ``core_half_clk``, ``core_clk_sel``,
              ``core_rst_n`` and ``core_clk_out``. No pin stands under the
              home-agent SRAMs on the south edge
west   207    ``axi_*``, ``cfg_rst_n``, ``cfg_clk_out``, ``scan_clk``,
              ``scan_mode``, ``scan_en``, ``scan_in[23:0]``,
              ``scan_in[67:48]``, ``scan_out[23:0]`` and
              ``scan_out[67:48]``
east   48     ``scan_in[47:24]`` and ``scan_out[47:24]``, the chains of
              links 2 and 3
=====  =====  ==============================================================

Every north pin stands straight above the partition pin that it feeds, with
a port buffer (and, on the receive words, hold buffers) in a strip of rows
between the die edge and the partition, and
the partition spreads each PHY word evenly and in bit order, so the north
order is fixed by the partition's floorplan. The south and west orders are
chosen by the pin placer within their regions and can change from one build
to the next. The pin order file of the handed-off build is therefore the
reference for every edge. It has one row per pin with its edge, its place in
the order, its direction, layer and centre in um. North and south run west to
east, and east and west run south to north.

Inside each partition the PHY receive pins fill the west half of the north
edge and the transmit pins the east half. The switch, register bus, core
clock and scan pins are on the south edge, on either side of the input buffer
pair, which has no pin below it.

Clocks
------

==========================  ===  ==========  ==========  ==========================
pin                         dir  full rate   half rate   source or load
==========================  ===  ==========  ==========  ==========================
``core_full_clk``           in   833.3 ps                PLL, 1.2 GHz
``core_half_clk``           in               1666.7 ps   PLL, 600 MHz
``core_clk_sel``            in                           root select, 1 for half
``core_clk_out``            out  833.3 ps    1666.7 ps   clock of both home agents
``cfg_clk_out``             out  1666.7 ps   3333.3 ps   clock of the AXI master
``phyN_rx_clk``             in   1000 ps     2000 ps     recovered by PHY N
``phyN_tx_full_clk``        in   1000 ps                 PHY N transmit
``phyN_tx_half_clk``        in               2000 ps     PHY N transmit
``phyN_tx_clk_sel``         in                           tx select, 1 for half
``scan_clk``                in   10,000 ps               tester, scan shift only
==========================  ===  ==========  ==========  ==========================

The core clock is a glitch-free mux of the two PLL clocks, and ``cfg_clk`` is
that clock divided by two inside the router. ``core_clk_out`` and
``cfg_clk_out`` forward both after the root mux, so the home agents and the
AXI master see the same edges as the router through a rate switch. The
agents and the master must be clocked from these pins.

The home-agent and AXI budgets count from the mean arrival of ``core_clk``
and ``cfg_clk`` at the router's own registers, not from the forwarded pins.
The chip therefore delays ``core_clk_out`` and ``cfg_clk_out`` so that the
agents' and the master's registers are clocked at that mean arrival. On the
routed router of run r25 the home-agent registers trail ``core_clk_out`` by
612 ps at SS and 350 ps at FF (gate-level simulation with the SDF of each
corner). A fixed delay cannot match both corners, so the chip must follow
the router's own corner, for example with a delay line built from the same
cells, or take the difference as skew in its budget.

The PHY clocks are asynchronous to the core and to each other. The PHY
samples ``phyN_tx_word`` on its own transmit clock, so the transmit budget
counts from that clock at the router's pin, ahead of the partition's mux.
``scan_clk`` must be held low in functional use. In scan shift
(``scan_mode`` high) every root selects ``scan_clk``, and both forwarded
clocks carry it.

Each functional mode is timed with the PLL clock and the PHY transmit clocks
that it leaves out held still, and with ``scan_clk``, ``scan_mode`` and
``scan_en`` low.

Port budgets
------------

A budget is the time that the chip may use outside the router, from the
clock edge at the mean arrival named above. The router keeps the rest of the
period. Half-rate budgets are the same shares of the doubled period.

=====================  ================  ==========  =========  =========
ports                  clock             share       func_full  func_half
=====================  ================  ==========  =========  =========
``phyN_rx_word`` in    ``phyN_rx_clk``   40% max     400 ps     800 ps
                                         4% min      40 ps      80 ps
``phyN_tx_word`` out   ``phyN_tx_clk``   45% max     450 ps     900 ps
                       at the pin        0 min       0          0
``ha*`` in and out     ``core_clk``      50.4% max   420 ps     840 ps
                                         0 min       0          0
``axi_*`` in and out   ``cfg_clk``       54% max     900 ps     1800 ps
                                         0 min       0          0
=====================  ================  ==========  =========  =========

In ``scan_shift`` every data port gets half the scan period (5000 ps) outside,
with a minimum of 0.

The budgets hold with a ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on
every output. Timing takes 3% of each period as setup uncertainty, 8 ps for
hold and 5% derates (10% on the SRAMs, which have a typical view only).

``core_rst_n``, ``cfg_rst_n``, ``core_clk_sel``, ``phyN_rx_rst_n``,
``phyN_tx_rst_n`` and ``phyN_tx_clk_sel`` are asynchronous and may change at
any time, so they carry no budget. The router bounds its own route from each
pin to its synchronizers. The scan ports carry no functional budget, because
``scan_en`` is low and nothing samples them.

Resets
------

Every reset pin is active low and asynchronous at the pin. The router
synchronizes both its assertion and its release in every domain that it
reaches, so each domain enters and leaves reset on one edge.

===================  ========================================================
reset                what it does
===================  ========================================================
``core_rst_n``       clears the switch, all six input buffers, the
                     allocator, the register bridge's core side and the core
                     domain's error and histogram counters. Sets
                     ``RESERVED`` to 4 and every ``META`` to 0. All four
                     links go through link init. An accepted AXI access
                     with no answer yet is answered SLVERR.
``cfg_rst_n``        clears the AXI slave and the cfg side of the register
                     bridge. Tables and parameters keep their values, and
                     transfers in progress get no response.
``phyN_rx_rst_n``,   reset link N's link layer as one unit (its rx and tx
``phyN_tx_rst_n``    domains and the core side of its rx FIFO and replay
                     pointers). Its input buffer, table and counters keep
                     their contents, and link N then runs link init with its
                     partner.
===================  ========================================================

The rules that the chip must keep:

* A domain's clock must run for two cycles for a reset to act, and for three
  for the assertion of the core reset.
* A reset pin must be held low for at least eight core cycles, so that the
  cfg side always sees a core reset.
* ``phyN_rx_rst_n`` acts on the link's tx side only while ``core_clk`` runs,
  because it reaches the tx side through the core side's reset round. Its
  words turn to all-zero 3 rx edges, then 3 core edges and then 3 tx edges
  after the pin falls, where ``phyN_tx_rst_n`` takes 4 tx edges (one more
  for each synchronizer that resolves late). With ``core_clk`` stopped, the
  link goes on sending good IDLE words with acks.
* ``scan_mode`` must be low in functional use. It holds every synchronized
  reset inactive, whatever the pins do, and a domain whose pin is low is in
  reset again once ``scan_mode`` falls.

``cfg_clk`` and ``cfg_clk_out`` keep running through a core reset.

The interface sets no order between the pins. Route table entries have no
reset, though, so we bring the router up in this order:

1. Start the PLL and PHY clocks with every reset low, and hold the resets
   for at least eight core cycles. A link's resets act only once its PHY's
   clocks run.
2. Release ``cfg_rst_n`` and ``core_rst_n``. The AXI ready outputs follow on
   the edges given in the *Router interface*, section "AXI slave across
   resets".
3. Write every port's ``TABLE`` and ``META`` registers through AXI.
4. Release ``phyN_rx_rst_n`` and ``phyN_tx_rst_n``, and let the home agents
   send once ``haN_in_ready`` is high. ``STATUS`` bits 3:0 show each link in
   RUN.

Rate switch
-----------

The core and each link switch between full and half rate on their own
selects, at any time and under traffic:

1. Keep both inputs of the mux running. A switch away from a stopped clock
   completes only when that clock runs again.
2. Change ``core_clk_sel`` or ``phyN_tx_clk_sel``, 1 for half rate.
3. Hold the new value for at least 10 cycles of the slower input (16.7 ns
   for the core, 20 ns for a link), because a switch takes up to five of
   them.
4. ``core_clk_out`` and ``cfg_clk_out`` change with the core root, so the
   home agents and the AXI master follow without an action of their own.
   ``STATUS`` bit 4 reports the core at half rate.

The muxes never give an output pulse shorter than 400 ps. A half-rate core
under full-rate links does not fill their rx FIFOs while the partners keep
the credit rule. The FIFOs fill only while ``core_clk`` is stopped, and the
receivers then drop words without an ack until they are resent, so a stop
costs throughput and loses no flit. The sign-off modes time every clock at
full rate (``func_full``) or every clock at half rate (``func_half``). A
core and a link at different rates are not a mode of their own.

The gate-level simulation of every mux switching under traffic passes on the
routed netlists of run r27 with the SDF of SS (1,417 s) and of FF (1,366 s),
and fails as it must when a tx mux's handshake is bypassed (703 s).

Power
-----

The router has one supply, ``VDD`` and ``VSS``. Its supply pins are M7
straps that run north to south over the whole strip every 10.8 um, and they
join the partitions' M6 straps inside. The chip feeds them from above.

Static IR drop may reach 3% of each rail from the router's supply pins to any
cell. The levels' drops add, so each level has half of it.

=============  ========  ==========================  =======================
level          IR share  IR drop, worst rail         power at TT
=============  ========  ==========================  =======================
``router``     1.5%      1.38% (VSS), 1.37% (VDD)    330.4 mW in all
``link_port``  1.5%      1.141%                      63.51 mW
=============  ========  ==========================  =======================

The router's share covers its own grid from its pins to the partitions' pins
and to its own cells. Every figure comes from the sign-off command's power
and IR groups on the bench's workload at TT, on the final databases of run
r35, in which each partition draws the power of its own sign-off run. The
analysis joins each partition's load to the middle of each of its M6 pin
straps, and the router's grid puts M7 straps over those middles and M6
straps of their own over the home agents' route tables.

Each macro's power in the IR analysis is Liberty's at the workload plus the
limits' figure: 1.5 mW for each fakeregfile_128x64, 1.0 mW for each
fakeregfile_64x64 and 0.5 mW for each fakeram7_64x28.

Views
-----

Each level's hand-off folder holds the files below, named after the level.
They are written from the level's final database by ``scripts/handoff.sh``,
which also writes ``manifest.csv``. The manifest gives each file's size,
SHA-256 and the files that it rests on, each with its own SHA-256, and the
commit of the tree that built them. It marks every view that includes SRAM
timing as an estimate.

=====================  ======================================  ==========
file                   rests on                                figures
=====================  ======================================  ==========
``LEVEL.gds``          final database, with the partitions'    none
                       GDS merged into the router's
``LEVEL.lef``          final database                          none
``LEVEL_ss.lib``,      final database and its extraction, the  estimate
``LEVEL_tt.lib``,      views' constraints and the SRAMs'
``LEVEL_ff.lib``       typical-only Liberty
``LEVEL.v``            final database                          none
``LEVEL.spef``         final database, one extraction          none
``LEVEL_MODE.sdc``     the project's constraints, read on the  none
                       final database and its extraction
``LEVEL_pins.csv``     final database                          none
=====================  ======================================  ==========

Notes on the views:

* The kit has no layout for the register files and the route table, so the
  GDS holds them as empty cells.
* ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
* The netlist holds the tap, fill and decap cells, which have no Liberty, so
  a timing tool takes them as empty black boxes.
* Every Liberty of either level includes SRAM timing, which rests on the
  typical-only SRAM models at every corner, so its figures are estimates.
  The router's TT model is built with the partition's SS model, because the
  flow reads a partition's SS view at TT.
* The project's constraints pick their mode from a variable and place the
  port budgets at a register near the mean clock arrival, which needs the
  layout. One plain SDC per mode (``func_full``, ``func_half``,
  ``scan_shift``) is therefore written out from a timing session on the
  final database. Each is read back on the same layout and must give the
  same setup and hold slack as the project's constraints. These files name
  instance pins of ``LEVEL.v``, so they serve flat timing. A chip that times
  the router by its Liberty should take the budgets from the table above.
* The router's Liberty rests on the partition's Liberty as handed off, and
  the script checks that the two agree.

``make handoff`` wrote both folders from the final databases of run r35
(11 files each, the current RTL), and every SDC read back gave the same
slack as the project's constraints (the router's func_full: setup
-37.4 ps, hold +11.2 ps at SS). No Liberty reference is committed, so the
script compared none. Release 1.0 hands over the views of run r27, on the
RTL before the mends of the link epochs and the allocator. The router's
database is not signed off, and the misses below stand.

Open items
----------

The router is not signed off. The misses that stand open in the sign-off's
pending list, from the routed router of run r35 after its timing ECO:

* Setup misses by 37.4 ps at SS in ``func_full`` on 6 endpoints (the
  allocator's answer registers). Hold misses by 17.6 ps at FF in every
  mode on 14 to 18 endpoints (the home agents' input registers).
* Data slew at SS is over 0.32 ns on 2 pins (0.339 ns at worst), and clock
  slew at TT over 60 ps on 16 home-agent clock pins (79.3 ps at worst).
* ``core_clk`` skew is 286.6 ps and insertion 600.3 ps at SS against
  100 ps and 600 ps, the partitions' registers counted.
* Flat timing of both levels misses setup by 51.1 ps and hold by 25.2 ps.
* The layout's DRC shows 10 markers of M6.AUX.3 at the ends of the route
  tables' own M6 straps.

Measured on r24 and within their budgets: the PHY receive hold at FF
(+9.6 ps) and the PHY transmit setup at SS (+20.6 ps), counted from the
PHY pins.
