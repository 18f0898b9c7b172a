Celery-RTR plan
===============

Celery-RTR is the six-port router of the node-controller die. It sits between
two home agents and four cable PHYs and moves 128-bit flits on four virtual
channels. We build it in ASAP7 as one top level, ``router``, holding four
copies of one hardened partition, ``link_port``, and the switch between them.
The core clock runs at 1.2 GHz (833 ps) and the links at 1.0 GHz words. This
document is the specification of the implementation. The ports, formats,
protocol and registers are specified in the router interface document.

Levels and units
----------------

=============  =========  ==============  =======================================
level          instances  planned cells   SRAM macros
=============  =========  ==============  =======================================
``link_port``  4          26,000 each     2 x fakeregfile_64x64 (rx FIFO),
                                          4 x fakeregfile_128x64 (input and
                                          replay buffers), 1 x fakeram7_64x28
                                          (route table)
``router``     1          46,000 own      4 x fakeregfile_128x64 (home-agent
                                          input buffers), 2 x fakeram7_64x28
=============  =========  ==============  =======================================

That makes about 150,000 cells and 34 macros. The requirements estimate
20,000 cells for the partition and 18,000 for the top's own logic, 98,000 in
all. The first synthesis at the smallest accepted ``IB_SLOTS`` (96) gave more
(run records r01 and r04), so the planned sizes are the synthesized counts,
rounded. No function was cut or added to reach a size, and the limits'
``cells`` settings (40,000 for the partition and 36,000 for the top) stay
the size check's ceiling, which both levels are within. The
fakeregfiles have a write clock and a read clock, and the fakeram7_64x28 has
one port. All three have typical Liberty only, so every figure that rests on
them is an estimate.

Cells by unit after synthesis, before the scan swap and the clock tree
(``synth_stat.txt`` of each level, ``IB_SLOTS`` 96, the partition from run
r04 and the top from run r07):

=========================  ======  ==========================================
unit                       cells   main contents
=========================  ======  ==========================================
``u_input_buffer``         10,682  next pointers and side array of 96 slots
``u_tx_link``              6,363   sideband per sequence number, CRC, replay
``u_rx_link``              2,544   CRC check, sequence and credit fields
``u_link_regs``            2,447   parameters, error counters, histogram
eight ``count_crossing``   1,576   credits owed and received per VC
``u_route_lookup``         585     table port and direction merge
``u_rx_to_core``,          703     held-value handshakes
``u_rx_to_tx``
``u_replay_buffer``,       647     Gray pointers and register file ports
``u_rx_fifo``
the rest                   390     link reset, link control, clock muxes
``link_port``              25,937
``u_alloc``                12,584  counts, may-send bits, age compare
``u_ha0``, ``u_ha1``       22,475  two input buffers, lookups, egress
``u_xbar``                 6,910   centre stage and output registers
``u_regs``                 3,369   tables, port parameters, counters
``u_axi``, ``u_bridge``    911     AXI4-Lite slave and register bridge
the rest                   104     clock root
``router`` (own)           46,353
=========================  ======  ==========================================

Units of ``link_port``, one module each:

* ``rx_link`` (rx_clk) checks CRC and sequence, takes acks and credits, and
  writes the rx FIFO.
* ``rx_fifo`` is two fakeregfile_64x64 side by side, 64 flits, written on
  rx_clk and read on core_clk with Gray pointers.
* ``route_lookup`` (core_clk) reads the route table and rewrites the header's
  direction one hop ahead.
* ``input_buffer`` (core_clk) holds ``IB_SLOTS`` flits in two
  fakeregfile_128x64 shared by four VCs through linked lists, and builds the
  requests to the allocator.
* ``replay_buffer`` is two fakeregfile_128x64 written on core_clk and read on
  tx_clk. It is the core-to-transmit crossing and the go-back-N store.
* ``tx_link`` (tx_clk) numbers words, inserts acks and credits, runs the retry
  timer and computes the CRC.
* ``link_regs`` (core_clk) holds the port's parameters, error counters and
  histogram.

Units of ``router``: two ``ha_port`` (an ``input_buffer`` on two
fakeregfile_128x64 with its own ``route_lookup`` and table, and an egress
register with credit counters), the ``allocator``, the ``crossbar``, the
``axi_slave`` (cfg_clk) with the ``reg_bridge`` to the core-clock register
bus, and the clock root. All six inputs use the same ``input_buffer``. SRAMs,
clock gates, clock muxes and synchronizers stand behind wrappers.

Switch pipeline
---------------

A header that meets no contention moves through these core cycles.

=====  ==================  ==================================================
cycle  where               action
=====  ==================  ==================================================
0      source partition    rx FIFO read
1      source partition    route table read, addressed from the FIFO's data
2      source partition    direction merged, slot written, list append
3      source partition    VC head loaded, request register to the top
4      router              oldest-age arbitration over the registered
                           may-send bits, grant register, may-send bits
                           for the next cycle from the counts and the
                           registered returns
5      source partition    grant input register
6      source partition    head slot read, head advanced to its next pointer
7      source partition    read data into the crossbar input register
8      router              crossbar centre stage
9      router              crossbar mux into the output register
10     target partition    replay buffer write of ``sw_flit_in``
=====  ==================  ==================================================

That is 11 cycles against the limit of 12. Every partition input is
registered, with the replay SRAM's write port as the register for
``sw_flit_in``. The centre stage is on every crossbar path, so the grant to
output latency is the same for every pair and two flits never meet at an
output register. Credits, freed replay slots and reloads are registered at
the allocator's inputs before the counts take them (see `Credit check`_).
They are not on a header's path, so the 11 cycles stand.

The request loop (request register, arbitration, grant register, grant input
register) takes three cycles, so a VC requests speculatively up to three
flits ahead. The allocator answers each input VC's requests in order and uses
the epoch bit to refuse the rest after a refusal.

The ``latency`` run of the testbench measures this figure at the ports for
all 36 pairs of input and output, each with a lone header in an idle router,
and fails above 12. Every pair is possible, the input's own output included,
because the header's direction alone selects the output. Core cycles are
counted from the start of cycle 0 to the end of the write cycle, and the
crossings are taken off as follows.

* Link input: the word is captured at rx edge r, checked at r + 1 and written
  into the rx FIFO at r + 2, and the FIFO's Gray write pointer follows at
  r + 3. Two synchronizer stages and a binary register carry the pointer to
  the core, so cycle 0 begins at the second core edge after the first core
  edge past r + 3.
* Link output: the replay buffer's Gray count follows the write one core edge
  later. Two synchronizer stages, the binary register, the replay read and
  the two word stages follow, so the word is at the pins from the fifth tx
  edge after the first tx edge past the count.
* Agent input: from the cycle in which the flit is on the pins.
* Agent output: to the end of the cycle in which the flit is on the pins.
  The egress register of ``ha_port`` stands after the output register, so
  agent outputs count one cycle more than link outputs.

A header is sent again when a crossing edge falls on a core edge, or when
two core edges fall in the tx period that takes the replay count, so every
count is exact. The run gives 11 cycles to each link output and 12 to each
agent output, from every input.

Credit check
~~~~~~~~~~~~

The credit rule of the router interface document is checked a cycle ahead of
the arbitration. Credits (``sw_credit``, ``haN_out_credit``), freed replay
slots (``sw_space``) and reloads (``sw_reload`` with ``sw_reload_occ``) are
first registered at the allocator's inputs, because the partitions' wires
across the strip leave no time for an adder in the same cycle.

======================  =========  ===========================================
input register          one per    holds
======================  =========  ===========================================
``returned_q``          output VC  a credit of the cycle before, a home
                                   agent's only while the agent is ready
``space_returned_q``    link       a replay slot freed in the cycle before
``reload_q``            link       a reload pulse of the cycle before
``reload_occupancy_q``  link       the snapshot of the last reload
======================  =========  ===========================================

At the end of each cycle the allocator forms the next counts of every output
(``used[v]`` per VC, the total, the pool sum and the free replay slots) from
these registers and the grant register, and registers what cycle 4 needs from
them.

======================  =========  ===========================================
register                one per    set when the next counts
======================  =========  ===========================================
``below_q``             output VC  allow a grant from the VC's reserve
``below_after_q``       output VC  allow a second grant from the VC's reserve
``above_q``             output VC  are above the VC's reserve, so that a
                                   credit of the VC shrinks the pool sum
``total_open_q``        output     have the total below the receiver's slots
                                   (``CREDIT_SLOTS`` or ``HA_SLOTS``)
``total_open_after_q``  output     have it below them after one more grant
``pool_open_q``         output     allow a grant from the pool
``pool_open_after_q``   output     allow a second grant from the pool
``room_q``              output     allow a grant into a free replay slot
``room_after_q``        output     allow a second grant into a free replay
                                   slot
======================  =========  ===========================================

The next counts hold every grant up to the one in the grant register and
every credit, replay slot and reload returned up to the cycle before. In
cycle 4 the grant in the grant register picks the bits of its output.

* The granted output VC takes the reserve bit for a second grant.
* Every VC of that output takes the total bit for a second grant.
* Every VC of that output takes the pool bit for a second grant when the
  grant took a pool credit, that is when its VC was at or above the reserve,
  and the plain pool bit otherwise.
* Every VC of that output takes the replay bit for a second grant.

A VC may be granted from its reserve when its reserve bit and the total bit
are set, or from the pool when the pool bit is set. The result is one
may-send bit per output VC, so the arbitration sees only these bits,
ownership, reservations and the ages. A credit returned in cycle n is in the
input register in n + 1 and in the counts at the end of that cycle, so it can
be used in cycle n + 2. One output VC can be granted in every cycle while
credits allow. The link-up level of an output is used as it arrives, so
nothing is granted in a cycle in which it is low. A link's counts take the
snapshot at the end of the cycle after the reload pulse, and its link-up level
may already be high in that cycle, so nothing is granted to the link then.

``RESERVED`` reaches the allocator through a local copy, because the
register block sits at the west end. The may-send bits for the first cycle
with a new copy were made with the old value, so nothing is granted in that
cycle, and the new reserve applies from the next one. The pool sum is then
built again, one VC a cycle, as it is after a reload, and the pool stays
closed until the cycle after the sum is complete. It is closed for six cycles
from the first cycle with a new copy and for the six cycles after a reload
pulse. Between restarts the pool sum and the total move by one grant and up to
four credits a cycle, and each is compared with its limit at each of these
offsets before the move is known.

Returns a cycle late
~~~~~~~~~~~~~~~~~~~~

Before the input registers, every credit pulse crossed the strip (about
500 ps of wire and buffers) and went straight into the ten-bit update of the
total, which missed the placed top's timing by 286.8 ps (run record r09). The
registers cost a cycle on every return, and we keep every credit bound for
these reasons.

* Grants are counted in the same cycle as before, and every credit, replay
  slot and reload one cycle later. Each ``used[v]``, the total and the pool
  sum are therefore at or above their values with the return taken at once,
  and the free replay slots at or below.
* Every check closes as its count grows, and the pool sum grows with each
  ``used[v]``. A grant that the late counts allow is therefore allowed by the
  prompt counts too, and every grant keeps the rule.
* The bound of the design review's third section (finding C1), that a
  reserve grant also needs the total below the receiver's slots, holds
  as before for any sequence of ``RESERVED`` writes. Only the credits that
  reopen the total come a cycle later.
* Credits and reloads are delayed alike, so their order is kept and a credit
  sent before a reload never counts after it.
* A home agent's counts are held at zero while it is not ready. Its credits
  are taken into the input register only while it is ready, so a credit from
  its last cycle without ready cannot take a count below zero.
* The interface allows link-up to rise one cycle after the reload pulse, in
  the cycle in which the may-send bits still come from the old counts. The
  link is held down for that cycle.

The top was synthesized and placed again with the input registers, in a build
of its own from the same partition views, and timed with ideal clocks at SS.
Synthesis gave 49,353 cells (47,704 in r09). The same build without the
change reproduced r09 exactly.

==================================  =========  =============================
func_full, placed, SS, in ps        r09        with the input registers
==================================  =========  =============================
worst path into ``total_q``         -286.8     +39.9 from the core reset,
                                               +100.0 from ``returned_q``
worst path from ``sw_credit``       -286.8     +186.0
worst path from ``sw_reload_occ``   -122.6     +264.1
WNS                                 -286.8     -183.1
TNS                                 -53,318.9  -3,289.7
WNS in func_half                    +52.2      +39.6
==================================  =========  =============================

The worst path is now the request path of run r07, from ``sw_req_age`` into
the arbitration. The pool sum's own update, from the grant register, is the
closest path inside the allocator at -4.6 ps.

The credit loop of a link output grows by one cycle, which the pool absorbs
(see `Throughput`_). The ``tb_allocator`` unit bench models the late returns
and checks every grant of its random traffic against the rule, with directed
cases for a credit returned next to a pool grant, for link-up a cycle after
the reload pulse and for a home agent's credit in its last cycle without
ready.

Throughput
----------

Each output moves one flit per core cycle, 1.2 times the link word rate, so
all six ports keep line rate under permutation traffic with 20% to spare.

The credit loop of a link output is about 46 core cycles: six from grant to
the replay write, about four through the tx crossing and word, the cable, the
far end's receive pipeline and FIFO crossing (about six), its lookup, append,
request and dequeue (at least seven), its owed credit crossing and word (about
six), our receive and credit crossing (about six), and the allocator's input
register (one). One VC alone may hold its reserved 4 slots plus the pool of
108, well above that loop, so a single VC runs at line rate. With ``IB_SLOTS`` at 96 the pool is 76 and the margin is
still above 1.5 times the loop, so the accepted range 96 to 128 does not
change throughput.

The ack loop is about 30 word times (our transmit pipeline, the cable, the far
end's receive and rx-to-tx handshake, its next word and our receive). The
window of 63 words covers twice that, and ``REPLAY_SLOTS`` of 128 covers the
window plus the flits that wait to be sent. The retry timeout of 160 transmit
cycles is five times the ack loop.

The rx FIFO of 64 flits is written at most once per word and read once per
core cycle. A partner may have at most ``CREDIT_SLOTS`` (92) flits
uncredited, so even a half-rate core under a full-rate link, with one word
per ns in and one read per 1.67 ns out, holds at most about 37 of them (92
less the 55 read while they arrive). The FIFO fills only while the core
clock is stopped. Words that meet a full FIFO are dropped and resent.

Clocking
--------

==================  ========  ========  ===================================
clock               full      half      contents
==================  ========  ========  ===================================
``core_clk``        833.3 ps  1666.7    switch, buffers, allocator, bus
``cfg_clk``         1666.7    3333.3    AXI4-Lite slave
``phyN_rx_clk``     1000      2000      rx_link, rx FIFO write
``phyN_tx_clk``     1000      2000      tx_link, replay read
``scan_clk``        10000               every register in scan shift
==================  ========  ========  ===================================

The core root is a glitch-free mux of the two PLL clocks at the south centre,
followed by the scan mux. ``cfg_clk`` is divided from it by a toggle flop at
the west end and passes its own scan mux, so the divider flop is only data in
shift. ``core_clk_out`` and ``cfg_clk_out`` forward the roots to the home
agents and to the AXI master. Each partition has a glitch-free mux of its
PHY's two transmit clocks and a scan mux, placed at the north pins with the
``phy_tx_word`` registers.

In each functional mode the constraints create the clock on the selected input
and hold the mux by case analysis, so both rates use one tree. Inside
``link_port`` the clocks are ``core_clk``, ``rx_clk``, ``tx_clk`` and
``scan_clk``.

Tree targets: ``core_clk`` 100 ps skew and 600 ps insertion from the root mux
through the partitions' pins to their registers, ``cfg_clk`` 700 ps insertion,
rx and tx 80 ps skew and 350 ps insertion, tx counted from the PHY pin ahead
of the mux. Uncertainty is 3% of the period for setup and 8 ps for hold, and
timing uses 5% OCV (10% on the SRAMs, which have a typical view only).

Margins at the ports
~~~~~~~~~~~~~~~~~~~~

The tx output budget of 450 ps leaves 1000 - 450 - 30 = 520 ps from the PHY
pin. With 350 ps of insertion and 5% derate, an RVT register and two port
buffers would miss it by about 40 ps, so the tx mux and the ``phy_tx_word``
registers stand at the north pins with about 300 ps of insertion, and LVT is
allowed on that path.

The rx input budget is 400 ps after the mean ``phyN_rx_clk`` arrival, which
leaves 433 ps minus uncertainty for a port buffer and the capture register's
setup, so the rx word registers stand at the north pins too.

Home-agent ports have 420 ps and the AXI ports 900 ps, each from the mean
arrival of their clock. The request and grant wires of the partitions each
get 150 ps inside the partition, which leaves about 500 ps for the wire across
the strip and the arbitration. The credit, replay-slot and reload outputs end
at the allocator's input registers, so their wires have the rest of the cycle
to themselves.

Resets
------

Each reset is asserted and released through a synchronizer in every domain
that it reaches. Functional registers use synchronous reset, because the
ASAP7 scan flop has no reset pin, and so assertion must be synchronized too:
an unsynchronized assertion could reach the D-input logic of a register set
at different times and leave it partly cleared. A link's rx, tx and core-side
pointers reset as one unit, and no side leaves reset before both pointers of
each two-clock buffer are clear.

Floorplan
---------

We size the partition from its 53% utilization. Its macros take 1,680 um2.
About 3,400 of its 20,000 cells are scan flops at 0.36 um2, a third of the
area, so the cells take about 2,600 um2 after synthesis. The tree, hold
buffers and repair add 8 to 24%, which makes about 3,100 um2 and a core of
about 9,000 um2. The replay pair stacks to 67.2 um, so the first outline is
about 130 um wide and 70 um tall. The outline is set again from the first
synthesis's real area.

Inside the partition the data flows from the north-west down to the south and
back up to the north-east. The rx FIFO pair stands at the west edge with its
pins facing east, and the replay pair at the east edge facing west. The input
buffer pair and the route table sit at the south centre, near the switch pins.
Receive logic fills the north-west and transmit logic the north-east. Plain
channels between macros are 10 um at most.

The die is a 4:1 strip. The four partitions stand side by side along the north
edge, each under its PHY pins, with plain channels of 10 um at most. Four
partitions and their channels make the strip about 550 um wide and 138 um
tall, which leaves a band of about 64 um below the partitions. The crossbar
runs along that band, with each output's mux below its partition, and the
allocator and home-agent ports at the south centre. The band's centre cut
carries 768 flit wires and about 150 control wires, so it must stay at 50 um
or more. The top's macros stand on the south edge, so that M4 and M6 pass
above them. The crossbar's centre stage cuts the west-to-east path of about
420 um. The AXI slave and the divider sit at the west end.

``link_port`` routes to M6 and ``router`` to M7. The partition grid has M1
rails and M5 and M6 straps, with its supply pins on M6. The top adds M7 straps
over everything and joins the partitions' M6.

Power
-----

Static IR drop may reach 3% per rail, and the levels' drops add, so each level
gets 1.5%. Macro power for the IR analysis is 1.5 mW per fakeregfile_128x64,
1.0 mW per fakeregfile_64x64 and 0.5 mW per fakeram7_64x28. SLVT cells are at
most 32% of each level's cells. Clock gates with their test enable on
``scan_en`` stop the wide data registers when they are idle.

Scan
----

All registers but synchronizer stages are scanned. Flops are swapped to SDFH
by an odb script after the floorplan and stitched by placement after global
placement. A chain never leaves its clock tree, so no lockup latch is needed,
and no chain ends on a synchronizer's first stage. Chains hold 600 flops at
most. Each partition has eight chains and the top eight of its own.

Protocol models
---------------

The link protocol and the request and grant pipeline were model-checked in
Murphi before their RTL was written. ``make model`` runs both with rumur
outside CI, and each check must finish within five minutes on four threads.

Link protocol (``model/link.m``)
   Two ends, words lost or corrupted in both directions, sequence wrap,
   credits under the shared-pool rule with truncation slots, resets of
   either end at any time, power-ups that keep the old epoch in any state,
   the zero word that a reset end sends, and link init with epochs and
   snapshots. It checks buffer overflow, exact credit conservation,
   duplicate, lost and reordered flits, whole or truncated packets, the ack
   window, thirteen cover points, and that the link returns to RUN with
   window room and a credit once resets stop. The last run explored 5.91
   million states in 280 s with no error and every cover hit, of which the
   liveness proof took about 205 s on a loaded machine, so the check is
   close to its budget. It found these faults, each fixed in the
   specification:

   * Without epochs, a DONE sent before a reset completed a later init at
     the other end, which loaded an old snapshot and took an old word for
     the start of RUN. Init words now carry epoch tags and an echo.
   * A sequenced word in flight across a reset was accepted during INIT, so
     a flit entered the buffer outside any session and a credit count fell
     below zero. Sequenced words are now dropped outside RUN.
   * A load kept after the partner reset again left stale counts. A new
     partner epoch now drops the load.
   * With only an INIT allowed to carry a new partner epoch, a partner reset
     twice answered with a DONE of its new epoch before its INIT arrived, and
     both ends waited for ever. Any init word with a new epoch now sends the
     end back to DONE.
   * An end that powered up with the epoch that its partner in RUN had
     recorded was ignored for ever, and the link stayed down (a 52-step
     trace). A zero word now clears the record, so the next INIT is taken.
   * An end that powered up with its old epoch while the partner was still
     in DONE_ACK took the partner's old DONE_ACK as current and loaded an
     old snapshot. The partner entered RUN on a flit sent before the
     power-up, so both ends ran in different sessions (a 13-step trace). A
     DONE_ACK is now ignored in INIT, and an end in DONE_ACK or RUN resets
     at the first good word after a zero word, so its new epoch makes the
     partner drop what it took from old words. With the reset in RUN alone,
     two power-ups that both kept their epochs left stale counts (21
     steps), and without the DONE_ACK rule they overflowed the input buffer
     (36 steps).

   Removing the truncation slots, the truncated tails in the snapshot, the
   clearing of owed credits at the snapshot or the echo check each fails at
   once. An 8-bit epoch must not wrap while a word of an old epoch is on the
   link, which the specification states as an assumption.

   The model leaves out flits from B to A, truncation on VC1 (one-flit
   packets only), more than two resets per run, four VCs, timing, clock
   crossings, replay space and the allocator. Sequence numbers are 2 bits
   with a window of 3, and the channel and rx FIFO hold one word each. A
   reset end sends one zero word, which is never lost, so an INIT with a
   new epoch never reaches an end in RUN and that path of the RTL is not
   exercised. Before the zero word was added, a channel of depth 2 (8.7
   million states, 457 s) and three resets (7.7 million, 400 s) also
   passed, outside the five-minute budget of ``make model``.

   An end that kept its epoch can run in RUN on the partner's old words
   until the partner's zero word and next word reach it. In that window
   the model lets it take acks of flits that the partner never accepted,
   and a credit that would take a count below zero is dropped (the RTL
   counter wraps until the end resets). Credit conservation and the ack
   window are checked only outside that window, and the checks on flits
   and buffers hold throughout.

Request and grant pipeline (``model/pipeline.m``)
   Two inputs, one output, two VCs and three slots per input, cycle by
   cycle, with the free list, next pointers, request pointers, speculative
   requests, epochs, in-order grants, output-VC ownership, reservations
   with their kept ages, credits and ageing. It checks that a granted flit
   is the head of its VC,
   order per input VC, one flit per output per cycle, packets never
   interleaving on an output VC, slot accounting, credit range, a bound of 13
   grantable cycles on the wait of a header, and that the buffers drain
   within 64 cycles once only tails are sent. The last run explored 5.76
   million states in 171 s with no error. It found the first three of these
   faults, and the fourth was found at the router's ports:

   * A refused header starved. A refused VC asks again exactly four cycles
     later, and another input whose one-flit packets took the output VC's
     only credit one cycle before each of those requests kept winning. A
     refused header now reserves its output VC.
   * Reserving only a free or just released output VC still starved a header
     against three-flit packets of another input, because the header always
     arrived while the VC was owned. The reservation is taken whatever the
     reason for the refusal.
   * With a reserved share of 0, two inputs filled the pool with flits of
     VCs whose packets own output VCs and wait for tails that cannot enter.
     ``RESERVED`` is therefore at least 1, and a write of 0 sets 1.
   * A reservation passed between two inputs while a third header starved.
     A header refused in the cycle in which the holder was granted took the
     reservation at once, so two home agents whose refusals fell on those
     cycles handed it to each other every four cycles, and a link header
     that asked two cycles off them never found it free. The reservation
     now keeps the age of its holder's last refused request, and only a
     strictly older refused header takes it over, also in that cycle.

   With the plan's append rule removed, the model orphans a slot within
   1,494 states, which confirms the rule of design review finding O4.

   The model leaves out the second output (with two, the search passed 37
   million states without error in 25 minutes and did not finish), body
   flits, gaps inside packets, more than three flits in both buffers
   together, credits and ages above 1, replay space, link state, resets,
   lookup and the data path. Liveness is stated as a bounded wait and a
   drain bound rather than a temporal property. The model returns a credit in
   a cycle of its own choosing, so the allocator's input register on returned
   credits adds no behaviour that it does not already explore, and the model
   was not changed for it.

   The hand-off needs a third input, which the model leaves out. With three
   inputs the search had not finished after 10 minutes and 12.9 million
   states. Its wait bound would not catch the fault either, because it
   counts only cycles in which the header could be granted, and a header
   kept out by another input's reservation never can. The allocator's unit
   testbenches cover the case instead. One repeats the hand-off at the
   allocator's ports and bounds the link header's wait at 40 cycles, and
   another checks the reservation and its kept age against a reference
   model under random traffic.

Each counterexample is a directed case of a testbench. In the top-level
testbench the ``reset_rx`` and ``reset_tx`` runs reset one end with words in
flight and stale acks, the ``age`` run holds a header against a stream from
another input and then a link header against two home agents that stream
to its output VC, ``reset_rx`` ends with partners that power up with the
epoch that the router recorded, and ``reset_cfg`` brings every link up again
after scan mode. The link pair's unit testbench powers one end up with its old
epoch while the other is still in DONE_ACK.
