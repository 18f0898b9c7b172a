Router interface
================

The router joins four cable PHYs and two home agents. A flit is 128 bits and
travels on one of four virtual channels (VCs). Flits from a PHY arrive in
160-bit words on the PHY's own receive clock, are buffered per VC at the
input, win an output in the allocator, cross the 6x6 crossbar and leave in a
PHY word on the transmit clock or on a home-agent port. This document says
what is seen at the ports and registers. The sizes and the floorplan are in
the plan.

Sizes and constants used below are those of ``router_pkg``.

=================  =======  ==================================================
name               value    meaning
=================  =======  ==================================================
``IB_SLOTS``       96       input buffer slots of each of the six inputs
``TRUNC_SLOTS``    4        slots kept for truncated tails, one per VC
``CREDIT_SLOTS``   92       slots that an upstream sender may fill
``HA_SLOTS``       124      slots that a home agent offers the router
``REPLAY_SLOTS``   128      flits that one transmit side can hold
``RETRY_TIMEOUT``  160      transmit cycles without ack progress before replay
``AGE_TICK``       16       core cycles per age step of a waiting header
=================  =======  ==================================================

Flit
----

Every flit carries its VC, head and tail bits. A single-flit packet has both
head and tail set. A header (head set) also carries the routing fields.

=========  ==========  ======================================================
bits       field       use
=========  ==========  ======================================================
127:126    vc          virtual channel 0 to 3, kept from input to output
125        head        first flit of a packet
124        tail        last flit of a packet
123        truncated   set only on a tail that the router made at link init
122:114    dest        header only: 9-bit destination node (meta 8:4, local 3:0)
113:110    dir         header only: direction at the receiving router
109:102    age         header only: 8-bit age, larger is older
101:100    cc          header only: congestion control, carried unchanged
99:0       payload     carried unchanged (body flits: bits 122:0)
=========  ==========  ======================================================

Direction 1 to 6 selects output port 0 to 5 of the router that receives the
header (links 0 to 3, home agents 0 and 1). A header whose direction is not 1
to 6 is sent to home agent 0 and counted in the input's bad-direction
counter.

Each input rewrites ``dir`` with the direction that the next router will use
(lookup one hop ahead) and may raise ``age`` (see `Allocation`_). All other
bits leave the router as they arrived. A truncated tail has vc set, head 0,
tail 1, truncated 1 and all other bits 0.

Route lookup
~~~~~~~~~~~~

Each input has its own route table of 48 entries. Entry 0 to 15 is the local
table, indexed by ``dest[3:0]``, and entry 16 to 47 the meta table, indexed by
16 + ``dest[8:4]``. An entry holds six 4-bit directions in bits 23:0, the one
for output port p in bits 4p+3:4p.

For a header leaving through output port p, the input reads the local entry
when ``dest[8:4]`` equals the input's ``META[p]`` register (the meta id of
the neighbour on port p), and the meta entry otherwise. The new ``dir`` is the
entry's field for port p. A header bound for a home agent is looked up in the
same way and the agent ignores its ``dir``.

PHY word
--------

Both directions use the same 160-bit word, one per PHY clock cycle.

=========  ===============  =================================================
bits       field            use
=========  ===============  =================================================
127:0      flit             the flit, or init data in an idle word
128        flit_valid       the word carries a flit
129        credit_valid     the word returns one credit
131:130    credit_vc        VC of the returned credit
137:132    seq              sequence number, or a control code in an idle word
143:138    ack              next sequence number that the sender expects
159:144    crc              CRC-16 over bits 143:0
=========  ===============  =================================================

The CRC is CRC-16/CCITT-FALSE: polynomial 0x1021, initial value 0xFFFF, bits
processed from bit 143 down to bit 0, no reflection and no final XOR
(``crc16_ccitt`` in ``router_pkg``). A word whose CRC does not match is
ignored whole.

A word with ``flit_valid`` or ``credit_valid`` set is a sequenced word. A word
with both clear is an idle word and is not sequenced. Its seq field holds a
control code, and its flit field carries init data.

=====  ==========  ===========================================================
code   name        flit field
=====  ==========  ===========================================================
0      IDLE        zero
1      INIT        sender's epoch (see `Link init`_)
2      DONE        occupancy snapshot, epoch and echo
3      DONE_ACK    occupancy snapshot, epoch and echo, as in DONE
=====  ==========  ===========================================================

Other codes are reserved and are treated as IDLE. Every good word, idle or
sequenced, carries a valid ack.

Link protocol
-------------

Normal operation
~~~~~~~~~~~~~~~~

In the RUN state each end sends one word per transmit clock cycle. It sends a
new flit when the allocator has granted one, resends from its replay buffer
after a timeout, and otherwise sends an IDLE word. A credit that is owed to
the partner is put into the next sequenced word. A credit alone makes a
sequenced word with ``flit_valid`` clear.

Sequence numbers count 0 to 63 and wrap. Each sequenced word takes the next
seq. The transmitter keeps every sequenced word until it is acknowledged,
the flit in the replay buffer and the flit and credit bits in flops indexed by
seq, so that a replay resends credits as well as flits. At most 63 words are
outstanding. The replay buffer also holds flits that the allocator has
granted but that have not been sent yet.

The receiver accepts a sequenced word only when its CRC is good, its seq
equals the receiver's expected seq and, if it carries a flit, the rx FIFO has
room. An accepted word advances the expected seq. Its flit enters the rx FIFO
and its credit is passed to the allocator. Any other sequenced word is dropped
and is not acknowledged.

The ack of a good word is taken only in RUN and only when it lies in the
window from the transmitter's oldest unacknowledged seq to its next seq,
counted modulo 64. Taking ack a frees every outstanding word before a and
restarts the retry timer. Each freed word that carried a flit returns one
replay slot to the allocator.

The retry timer runs while words are outstanding. When ``RETRY_TIMEOUT``
transmit cycles pass without ack progress, the transmitter resends every
outstanding word from the oldest, in order, with its original seq, flit and
credit. New words follow the replayed ones. The timer stands at zero
during a replay and counts again from the replay's last word.

Line rate needs a round trip below about 60 word times. The round trip counts
the far end's receive pipeline, its rx-to-tx ack handshake and its transmit
pipeline.

Credits
~~~~~~~

A sender may fill ``CREDIT_SLOTS`` slots of the receiver's input buffer. It
keeps a count ``used[v]`` of flits sent on each VC and not yet credited, and
the total of the four counts. With a reserved share R per VC (register
``RESERVED``, default 4) and a shared pool of ``CREDIT_SLOTS`` minus 4R, it
may send on VC v when either of these holds:

* ``used[v]`` is below R and the total is below ``CREDIT_SLOTS`` (a reserve
  credit)
* the sum over all VCs of max(0, ``used[v]`` minus R) is below the pool (a
  pool credit)

Both ends and the home agents apply this rule, so a returned credit names
only its VC. A reserve credit is taken only below ``CREDIT_SLOTS``, and a
pool credit only while the flits held above the reserves are fewer than the
pool, so no send takes the total above ``CREDIT_SLOTS``, whatever values R
has had before. R may be written at any time, and the sender's value need not
match the receiver's.

While R is constant, the pool keeps the total below ``CREDIT_SLOTS`` whenever
a VC is below its reserve, so the total refuses no reserve credit. Two cases
differ:

* After R is raised, the flits held above the new reserve can exceed the new
  pool. A VC below its new reserve then waits for returned credits to bring
  the total below ``CREDIT_SLOTS``, and the new reserve is assured only once
  the pool sum is below the new pool. Lowering R never has this effect,
  because the pool sum grows by at most four times the step, as much as the
  pool does.
* After link init, the loaded snapshot counts truncated tails and can exceed
  ``CREDIT_SLOTS``. A reserve credit then waits until the total is below
  ``CREDIT_SLOTS`` again, which keeps the truncation slots free for the next
  link init.

A receiver returns one credit for each flit that leaves its input buffer and
for each flit that it drops at the input (a body flit with no open packet).

Link init
~~~~~~~~~

An end enters link init after a reset of any of its link domains (see
`Resets`_), when it receives a good INIT word in RUN that carries a new
partner epoch, and when it receives a good word after an all-zero word in
DONE_ACK or RUN. The last two mean that the partner was reset, and the end
then resets its own link layer in the same way, so both ends run the same
sequence.

Each end keeps an 8-bit epoch that counts its own link-layer resets. It
steps once for each reset, and the reset that a domain takes when
``scan_mode`` falls (see `Clocks`_) counts as a reset of its own. INIT,
DONE and DONE_ACK words carry the sender's epoch, and DONE and DONE_ACK also
echo the partner epoch that they answer. The flit field of an init word
holds these fields, and its other bits are zero.

=========  ==============================================================
bits       field
=========  ==============================================================
31:0       occupancy snapshot, VC v in bits 8v+7:8v (DONE and DONE_ACK)
39:32      sender's epoch
47:40      echo of the partner's epoch (DONE and DONE_ACK)
=========  ==============================================================

An init word is current when its echo equals the receiver's own epoch and
its epoch equals the partner epoch that the receiver has recorded. The steps
are these.

1. INIT. The end sends INIT words. Its rx FIFO and replay buffer are empty,
   its sequence numbers are 0, and the allocator grants nothing to its output
   (``sw_link_up`` low). A reset of the end's own link layer clears its record
   of the partner epoch, so the first good INIT is taken whatever epoch it
   carries. Sequenced words are dropped whole in every state but RUN: no
   flit, no credit and no ack is taken from them.
2. On a good INIT, the end records the partner's epoch. Its input closes each
   VC's open packet by appending a truncated tail (one of the
   ``TRUNC_SLOTS``), takes a snapshot of its input buffer occupancy per VC
   (truncated tails included) and clears its owed credits. From then on it
   sends DONE words that carry the snapshot. A DONE whose echo equals the
   end's own epoch does the same, and step 3 at once. A DONE_ACK is ignored
   in INIT, because it answers a snapshot that the end has not sent since
   its reset.
3. On a current DONE or DONE_ACK, the end passes the partner's snapshot to
   the allocator, which loads ``used[v]`` for that output from it and sets
   the output's replay space to ``REPLAY_SLOTS``. It then sends DONE_ACK
   words, still carrying its own snapshot.
4. After step 3, a current DONE_ACK, a good IDLE word or a good sequenced
   word puts the end in RUN. Both ends start RUN at seq 0, and
   ``sw_link_up`` rises. A sequenced word that ends step 4 is then handled
   as in RUN.

An INIT, DONE or DONE_ACK with a new partner epoch during steps 2 to 4 means
that the partner was reset again. The end records the new epoch, drops any
load of step 3 and goes back to sending DONE words, keeping its own snapshot
and owed credits. The 8-bit epoch is assumed not to wrap while a word of an
old epoch is still on the link, which would take 256 resets of one end with
every INIT lost. A link is also assumed to deliver an all-zero word only
from a partner whose link layer is in reset, and to deliver at least one of
the all-zero words of every such reset.
An INIT that repeats the recorded epoch is ignored in every state. In RUN a
DONE or DONE_ACK is used only for its ack.

An all-zero word shows that the partner's link layer is in reset, and it
is counted as a CRC error. In every state it clears the end's record of the
partner epoch, so the next good INIT is taken whatever epoch it carries, the
one recorded before included. In DONE_ACK and RUN the end has loaded a
snapshot that may belong to the partner's old session. It then takes no
further word, and the next good word resets its own link layer. This
matters when the partner powers up with the epoch that it had before. Old
DONE words and sequenced words of the end then still answer that epoch, so
the partner can load an old snapshot and enter RUN on them. The end's reset
steps its epoch, and the partner drops such a load or session when the
end's all-zero words or new epoch reach it. Until then the partner can
accept the end's old words as in RUN, each once and in order. The resets do
not repeat, because the partner answers the end's new epoch only after the
end's all-zero words have reached it.

The epoch has no reset value, because a value that repeated after two core
resets in a row would make the partner ignore the INIT and the link would
never come up. A link side in reset sends all-zero words, which the partner
counts as CRC errors.

The snapshot is taken once for each reset of the end's own link layer.
Credits owed before the snapshot are covered by it. Credits for flits that
leave the input buffer after the snapshot are sent in sequenced words in RUN,
and ``used[v]`` counts them from the load of step 3.

At the input, a body or tail flit that arrives on a VC with no open packet is
dropped, and its credit is returned. So every packet reaches the next router
whole, or as a prefix closed by a truncated tail, or not at all. Home agents
must drop truncated packets.

Flits lost at a link init are those in flight on the link, held in either
end's rx FIFO, or held in either end's replay buffer, and no others. No flit
that was pending from the partner before a reset is accepted after it.

Allocation
----------

Each input sends at most one request per core cycle. A request names a VC,
an output, the header's current age (zero for a body flit) and the head and
tail bits of the flit, and carries the VC's epoch bit. Requests are
speculative: a VC may request its next flit before the answer to its last
request returns.

For each output, the allocator considers the requests of this cycle that
name it. A request is eligible when the output is up (link in RUN, or home
agent ready), the output VC is free and the request is a header, or the
output VC is owned by the requesting input VC, a credit is available under
the rule of `Credits`_, a replay slot is free (link outputs), and the input
VC is not refused. The eligible request with the largest age wins, and ties
go round robin over the inputs. The winner takes a credit and a replay slot.
A header's grant takes the output VC, and a tail's grant releases it. Every
other request is refused.

A refused input VC asks again exactly four cycles later, so it could miss
every cycle in which the output VC that it needs is free. So when a header is
refused in its current epoch, for any reason, the header's input reserves
that output VC (the oldest of several refused headers, ties round robin)
unless another input holds the reservation with a header at least as old.
The reservation keeps the age of its holder's last refused request, so an
older refused header takes it over and the oldest waiting header holds it
from its first refusal as the oldest. While an output VC is
reserved, headers of other inputs are not eligible for it, and the
reservation ends when the reserving input's header is granted. A packet that
owns the output VC goes on to its tail.

Once a request of an input VC is refused, every later request of that VC with
the same epoch bit is refused too. The input rewinds the VC to the refused
flit and toggles the VC's epoch bit, and its next request of that VC is
considered afresh. So the flits of each input VC are granted strictly in
order.

A header that waits at the head of its VC ages: its age rises by one every
``AGE_TICK`` core cycles and saturates at 255, and ticks that fall while its
request is in flight count too. Its requests
carry the current age, and it leaves the router with the age of the request
that was granted. So a header that keeps losing becomes the oldest and wins.

A grant means "send the next flit of this VC". The flit reaches its output
five core cycles after the grant leaves the allocator, and no two flits meet
at an output in one cycle.

Home-agent ports
----------------

Home agents run on ``core_clk_out``, the router's core clock forwarded after
its root mux, so that both sides of a rate switch see the same edges. The
420 ps port budgets count from the mean arrival of ``core_clk`` at the
router's registers, and the integrator delays ``core_clk_out`` to match that
arrival.

=====================  =====  ================================================
port                   dir    meaning
=====================  =====  ================================================
``haN_in_valid``       in     a flit from agent N on ``haN_in_flit``
``haN_in_flit[127:0]`` in     the flit
``haN_in_credit[3:0]`` out    one credit returned for each set bit's VC
``haN_in_ready``       out    the router accepts flits (registered level)
``haN_out_valid``      out    a flit to agent N on ``haN_out_flit``
``haN_out_flit[127:0]`` out   the flit
``haN_out_credit[3:0]`` in    one credit returned per set bit's VC
``haN_out_ready``      in     the agent accepts flits (registered level)
=====================  =====  ================================================

The agent may send a flit only while ``haN_in_ready`` is high, under the
credit rule with ``CREDIT_SLOTS`` and the ``RESERVED`` register. Its counts
start at zero in the cycle in which ``haN_in_ready`` rises. The agent must
keep the total of its four counts and take a reserve credit only while that
total is below ``CREDIT_SLOTS``, and its value of R may then change before or
after the router's. The router sends to agent N only while ``haN_out_ready``
is high, under the same rule with ``HA_SLOTS``. The router registers the
ready, so a flit can still come in the first two cycles of ready low, and the
agent takes or discards it, never returning its credit. The agent lowers
ready only when it holds no flit or as part of its own reset, returns no
credit while ready is low, and drops every packet that it has open, together
with the body flits of those packets that still follow. The router discards
the flits still in flight when it registers ready low (those granted in the
six cycles before), and its counts restart at zero eight cycles after ready
rises, when nothing is left in flight.
``haN_in_ready`` is low while the core is in reset and for the first cycles
after, and no flit is taken while it is low. A home agent is reset with
``core_rst_n``: it drops the flits that it holds and the credits that it
owes.

A home-agent input cannot stall, so a register access to its route table
waits for a cycle with no lookup. While one waits, the input returns no
credits, so the agent runs out of credits and a lookup-free cycle comes within
``IB_SLOTS`` cycles.

Partition interface
-------------------

``link_port`` is hardened and placed four times, ``u_port0`` to ``u_port3``
from west to east. Every partition input is registered inside the partition,
and every partition output comes from a register.
The request fields (``sw_req_vc`` to ``sw_req_epoch``) are defined only
while ``sw_req_valid`` is high. Their register has no reset, so they may be
unknown until the first request, and the allocator must never use them
without the valid.

=======================  ====  ==============================================
port                     dir   meaning
=======================  ====  ==============================================
``sw_req_valid``         out   a request this cycle
``sw_req_vc[1:0]``       out   VC of the requested flit
``sw_req_out[2:0]``      out   output port 0 to 5
``sw_req_age[7:0]``      out   current age of a header, 0 for a body flit
``sw_req_head``          out   the flit is a header
``sw_req_tail``          out   the flit is a tail
``sw_req_epoch``         out   the VC's epoch bit
``sw_grant_valid``       in    the answer to the request of the cycle before
``sw_grant_ok``          in    1 granted, 0 refused
``sw_grant_vc[1:0]``     in    VC of that request
``sw_flit_out_valid``    out   a granted flit, three cycles after its grant
``sw_flit_out[127:0]``   out   the flit
``sw_flit_in_valid``     in    a flit for this port's output
``sw_flit_in[127:0]``    in    the flit, written to the replay buffer
``sw_credit[3:0]``       out   one downstream credit per set bit's VC
``sw_space``             out   one replay slot freed
``sw_link_up``           out   the link is in RUN
``sw_reload``            out   one-cycle pulse with the partner's snapshot
``sw_reload_occ[31:0]``  out   the partner's occupancy, VC v in bits 8v+7:8v
``reg_req``              in    a register access, held until ``reg_ack``
``reg_write``            in    1 write, 0 read
``reg_addr[9:0]``        in    word address inside the port's block
``reg_wdata[31:0]``      in    write data
``reg_ack``              out   one-cycle pulse, the access is done
``reg_rdata[31:0]``      out   read data, valid with ``reg_ack``
=======================  ====  ==============================================

A request presented during core cycle n is answered on ``sw_grant_*``
during cycle n+1 (the allocator's grant register). If it is granted, the
partition presents the flit on ``sw_flit_out`` during cycle n+4, the
crossbar's centre stage holds it during n+5, its output register during
n+6, and the target partition writes it into its replay buffer at the end
of n+6 (``sw_flit_in`` valid during n+6).

The allocator grants nothing to an output while its ``sw_link_up`` is low,
nor in the cycle after a ``sw_reload`` pulse, when its counts take the
partner's snapshot.
``sw_reload`` pulses at least eight core cycles after ``sw_link_up`` falls
and at least one cycle before it rises. It may pulse more than once before
``sw_link_up`` rises, when a new partner epoch sends the end back to DONE,
and the last pulse counts. The partition discards
``sw_flit_in`` while its link is not in RUN, which covers flits granted just
before ``sw_link_up`` fell.

Clocks
------

==================  ======================================================
clock               source
==================  ======================================================
``core_clk``        glitch-free mux of ``core_full_clk`` (1.2 GHz) and
                    ``core_half_clk`` (600 MHz) by ``core_clk_sel`` (1 half)
``cfg_clk``         ``core_clk`` divided by two, for the AXI4-Lite slave
``core_clk_out``    ``core_clk`` forwarded for the home agents
``cfg_clk_out``     ``cfg_clk`` forwarded, the AXI clock for the integrator
``phyN_rx_clk``     recovered by PHY N, 1.0 GHz or 500 MHz, asynchronous
``phyN_tx_clk``     glitch-free mux of ``phyN_tx_full_clk`` and
                    ``phyN_tx_half_clk`` by ``phyN_tx_clk_sel`` (1 half)
``scan_clk``        100 MHz, every register in scan shift
==================  ======================================================

Every select may change under traffic, but must then hold its new value for
at least 10 cycles of the slower input clock, because a switch takes up to 5
of them. The muxes never give an output pulse shorter than 400 ps. If the
selected clock stops, the output stops, and a switch away from it completes
only when it runs again. A half-rate core under a full-rate link does
not fill the rx FIFO of a partner that keeps the credit rule. The FIFO fills
only while ``core_clk`` is stopped, and the receiver then drops words without
ack until they are resent, so a stop costs throughput and loses no flit.

In scan mode (``scan_mode`` high) every clock root selects ``scan_clk`` and
``scan_en`` shifts the chains. ``scan_in`` and ``scan_out`` carry 68 chains
at the top (twelve per partition and twenty of the top's own).

Scan mode holds every synchronized reset inactive, whatever the reset pins
do: the core, cfg and link resets of every domain, and the clearing of the
link error counters by a core reset. With every reset pin low and
``scan_en`` low, the router works on ``scan_clk`` as in functional mode.
``haN_in_ready`` rises, AXI accesses are answered, each link runs link init
with its partner and carries flits, and the error counters count. The
synchronizers keep sampling their pins, so a domain whose reset pin is low
is in reset again once ``scan_mode`` falls.

Resets
------

Every reset port is active low and asynchronous at the pin. It is taken
through a synchronizer in each domain that it resets, and both its assertion
and its release are synchronized, so that every register of a domain enters
and leaves reset on the same edge. ``phyN_rx_rst_n`` is the exception. It is
synchronized on ``phyN_rx_clk`` alone and reaches the link's tx side through
the core side's reset round, so it acts on the tx side only while
``core_clk`` runs. With ``core_clk`` stopped, a link whose rx pin is low
stops taking words but goes on sending good IDLE words with acks. A domain's clock must run for two cycles
for a reset to act, and three for the assertion of the core reset (see
`AXI slave across resets`_). The tx clock mux has no reset and settles
within ten cycles of ``phyN_tx_half_clk`` from any power-up state. Until it
has settled, ``phyN_tx_clk`` may stop or merge pulses of both clocks. From
power-up, ``phyN_tx_word`` is therefore undefined until the mux has settled
and ``phyN_tx_clk`` has then run five edges with the link in reset, and the
PHY must ignore it until then. A reset pin must be held low for at least eight
core cycles so that the cfg side always sees a core reset. ``cfg_clk`` keeps
running through a core reset and takes its phase from the first core cycle
after it.

===================  ========================================================
reset                what it clears
===================  ========================================================
``core_rst_n``       the switch, all six input buffers, the allocator, the
                     register bridge's core side and the error and histogram
                     counters of the core domain. All four links go through
                     link init. An AXI access that was accepted and has no
                     answer from the core when the core takes the reset is
                     answered with SLVERR (a write so answered may or may
                     not have taken effect, and read data is undefined).
``cfg_rst_n``        the AXI slave and the cfg side of the register bridge.
                     An access that the bridge has passed to the core
                     completes there and its answer is dropped. Tables and
                     parameters keep their values.
``phyN_rx_rst_n``    link N's link layer as one unit: its rx and tx domains
``phyN_tx_rst_n``    and the core side of its rx FIFO and replay pointers.
                     Its input buffer, table and counters keep their contents.
                     Link N then runs link init with its partner.
===================  ========================================================

A link's sides stop on these edges after its pins fall, counted as in the
table of `AXI slave across resets`_. A row marked "then" counts from the
event of the row above it. Each count is one larger when the first stage of
a synchronizer resolves late.

=========================  ==================================  =================  =====
pin change                 event                               clock              edge
=========================  ==================================  =================  =====
``phyN_tx_rst_n`` falls    all-zero words on ``phyN_tx_word``  ``phyN_tx_clk``    4
``phyN_rx_rst_n`` falls    rx side stops taking words          ``phyN_rx_clk``    3
(then)                     core side starts the reset round    ``core_clk``       3
(then)                     all-zero words on ``phyN_tx_word``  ``phyN_tx_clk``    3
=========================  ==================================  =================  =====

``core_rst_n`` sets ``RESERVED`` to 4 and every ``META`` to 0. Route table
entries have no reset and are undefined until written.

No port accepts a transfer while the logic behind it is in reset: the AXI
ready outputs are low during a cfg reset and during a core reset,
``haN_in_ready`` is low during a core reset, and a link in reset sends no words and acknowledges none. A
link's sides leave reset only when both pointers of its rx FIFO and of its
replay buffer are clear. An access in the first cycle after any reset ends
is served normally.

AXI slave across resets
~~~~~~~~~~~~~~~~~~~~~~~

Every AXI output is a register on ``cfg_clk``, so a ready can change only on
a rising edge of ``cfg_clk``, once every two core cycles. So that the ready
is low before the core registers clear, the core takes its reset one core
cycle after the core reset synchronizer shows it, and the AXI slave reads the
synchronizer output one cycle ahead of the core. The release is not delayed.
The ready outputs are never high in a core cycle in which the core registers
hold their reset, and the last transfer that can be accepted before a core
reset is taken on the edge at which the core registers take it.

The table counts rising edges of the given clock from the pin change, the
first edge after the change being edge 1. When the first stage of a
synchronizer resolves late, each count grows by one, as given in parentheses.

=====================  ============================================  ============  =====
pin change             event                                         clock         edge
=====================  ============================================  ============  =====
``core_rst_n`` falls   AXI ready outputs low at the latest           ``cfg_clk``   2 (3)
``core_rst_n`` falls   core registers take the reset                 ``core_clk``  4 (5)
``core_rst_n`` rises   first edge at which a valid raises its ready  ``core_clk``  4 (5)
``core_rst_n`` rises   handshake of that transfer                    ``core_clk``  6 (7)
``cfg_rst_n`` falls    AXI ready and valid outputs low               ``cfg_clk``   3 (4)
``cfg_rst_n`` rises    handshake of a transfer offered in reset      ``cfg_clk``   4 (5)
=====================  ============================================  ============  =====

A transfer accepted before the edge at which the core registers take the
reset, or on that edge, is answered SLVERR unless its answer from the core
reached the register bridge before that edge. A write with one half taken
before a core reset and the other half after it is answered SLVERR and
changes nothing. A valid offered during a core reset waits, and its ready
rises on the edge given in the table, the first rising edge of ``cfg_clk``
after the core leaves reset.

Transfers in progress at a cfg reset get no response, and a write among them
may or may not have taken effect. The ``cfg_rst_n`` rows of the table hold
when no access is open in the core. An access that the bridge passed to the
core before the reset keeps the bridge busy until the core answers it, and
the slave stays idle until then. A transfer offered in reset is then taken on
the second rising edge of ``cfg_clk`` after that answer, or on the edge in
the table if that is later. A home-agent table access can wait up to
``IB_SLOTS`` core cycles for its table (see `Home-agent ports`_).

Registers
---------

The AXI4-Lite slave has 16-bit byte addresses and 32-bit data. It serves one
access at a time and a pending write goes before a pending read. A ready rises
on the first rising edge of ``cfg_clk`` at which the idle slave sees the
valid, and the handshake follows one cfg cycle later. The slave is idle
from the edge that takes the response handshake. Address bits 1:0 are
ignored. A write with ``axi_wstrb`` other than 4'b1111 is answered SLVERR at
any address and changes nothing. Reads of unmapped addresses return 0 with
OKAY, and writes to them or to read-only registers are ignored with OKAY.

===========  ==============  ====  ==========================================
address      name            type  contents
===========  ==============  ====  ==========================================
0x0000       ID              RO    0x52540001
0x0004       STATUS          RO    bits 3:0 link N in RUN, bit 4 core at half
                                   rate
0x0008       RESERVED        RW    bits 3:0 reserved credits per VC (1 to 15,
                                   a write of 0 sets 1)
0x1000 p     port block p    \     p = 0 to 5 at 0x1000 times (p + 1)
===========  ==============  ====  ==========================================

Each input port p (links 0 to 3, home agents 4 and 5) has a block of the same
layout. Offsets are from the block's base.

===========  ==============  ====  ==========================================
offset       name            type  contents
===========  ==============  ====  ==========================================
0x000-0x0BC  TABLE[0..47]    RW    route table entry, bits 23:0
0x100-0x114  META[0..5]      RW    bits 4:0, meta id of the neighbour on
                                   output 0 to 5
0x200        CRC_ERRORS      RO    words dropped for a bad CRC
0x204        SEQ_ERRORS      RO    good sequenced words dropped out of order
                                   in RUN
0x208        FIFO_DROPS      RO    good words dropped for a full rx FIFO
0x20C        REPLAYS         RO    retry timer expiries
0x210        BAD_DIR         RO    headers with a direction outside 1 to 6
0x214        TRUNCATED       RO    truncated tails appended at link init
0x300-0x30C  HIST[0..3]      RO    cycles with input buffer occupancy in
                                   each quarter of ``IB_SLOTS`` (0-23,
                                   24-47, 48-71 and 72 or more at 96)
0x310        HIST_CLEAR      WO    any write clears HIST[0..3], reads 0
===========  ==============  ====  ==========================================

Error counters are 16 bits wide in bits 15:0 and wrap. ``core_rst_n``
clears them, and a link reset does not. The link counters
(0x200 to 0x20C) exist only in link blocks and read 0 in home-agent blocks.
Each counts in its own clock domain and the core reads a Gray-coded copy, so
a read may lag by a few cycles. Histogram bins are 32 bits wide and wrap.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A route table write and a lookup of the same input in one cycle: the write
  takes the table's port and the lookup waits one cycle (a link input holds
  its rx FIFO read), so the lookup sees the new entry.
* A route table read and a lookup in one cycle: as for a write. A read
  returns the entry as of its own cycle.
* A register access to a home-agent table: it waits for a cycle with no
  lookup, and the input returns no credits while it waits.
* Two requests for one output in one cycle: the larger age wins, ties round
  robin. Requests for different outputs never interfere.
* Several headers refused on one output VC in one cycle: the oldest reserves
  it, ties round robin. A refused header takes over a reservation held by
  another input only when its age is larger than the age kept with it,
  also in the cycle in which the holder's header is granted.
* A request of a VC in the cycle in which that VC's refusal is seen: it still
  carries the old epoch and is refused, so the VC's next request comes four
  cycles after the refused one.
* A dequeue of a VC's last flit and an append to the same VC in one cycle:
  the append becomes the VC's tail and the next flit to request.
* A grant to an output in the cycle in which its ``sw_link_up`` falls: the
  flit is discarded at the output, and the reload restores the counts.
* A write of ``RESERVED`` under traffic, decoded in core cycle w: the
  allocator's copy is new in w + 2 and nothing is granted in that cycle.
  The new reserve applies from w + 3. The pool is closed from w + 2 to
  w + 7 while its sum is built again, so only reserve credits are granted
  then. Every output's total stays within the receiver's slots (see
  `Credits`_). A write of the value that it holds changes nothing.
* A write of ``HIST_CLEAR`` in a cycle that would count: the bins are zero
  after the write.
* An AXI write and read pending together: the write goes first.
