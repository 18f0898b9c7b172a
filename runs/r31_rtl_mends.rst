r31 RTL mends: allocator reservation, link epochs, partition layouts
=======================================================================

Three faults were shown at the router's ports on commit ``7203fc0``, and
commit ``64dabf9`` mends the first two in the RTL, the protocol models and
the testbenches. The third is the exit status of ``make signoff``
(commit ``5094d4c``). The partition was laid out four times around the
mends (the last, lpD, is the timing ECO alone on lpC's route), and the top
once up to its global route. No full build of the
current RTL has run; the figures below name the run that made them.

Allocator reservation
---------------------

A header refused in the cycle in which the reservation's holder was
granted took the reservation at once, so two home agents streaming 4-flit
packets to one output VC handed it to each other every four cycles, and a
link header that asked two cycles off them was refused for ever. The
reservation now keeps the age of its holder's last refused request, and
another input's refused header takes it over only when strictly older,
also in the release cycle.

=============================================  ==========  ==========
case (tests/unit/switch, top-level ``age``)     old RTL     ``64dabf9``
=============================================  ==========  ==========
link header against two agents, unit bench      752 cycles  8 (bound 40)
six inputs to one output VC, longest wait       1,604       36
top-level ``age`` run, starve phase             FAIL        PASS
=============================================  ==========  ==========

The age compares are registered with the grant register, which leaves one
more gate level (28 against 27) on the path into ``answer_ok_q``, the
top's worst setup path. A synthesis of the allocator alone at SS with
ideal clocks read 509.1 ps against 493.7 ps at that register, and the
allocator's area grew from 1,635 to 2,075 um2. The pipeline model follows
the rule (5.76 million states, 171 s). A third input did not fit the
model's budget (12.9 million states after 10 minutes), which the plan
states.

Link epochs
-----------

After functional use of scan mode the router repeated the epoch of the
reset round begun at power-up, so a partner that had recorded it ignored
the router's INIT for ever; and a partner that powered up with the epoch
that the router had recorded (1 in 256 power-ups) was ignored for ever. The
epoch now also steps when scan mode starts while a round is held, and an
all-zero word clears the record of the partner epoch. The link model
found a hole in that first rule: an end that powered up with its old epoch
while the partner was still in DONE_ACK took the partner's old DONE_ACK as
current (13 steps). A DONE_ACK is now ignored in INIT, and an end in
DONE_ACK or RUN that saw an all-zero word takes no word and resets its
link layer at the next good word. The model passes with power-ups that
keep the old epoch at any time: 5.91 million states in 280 s of its 300 s
budget, every cover hit.

The top-level ``reset_cfg`` run (scan mode, then the bring-up of the
integration notes) fails on the old RTL with "the router's init words
after a reset of its link layer repeat its epoch" on all four links, and
``reset_rx`` (partners that power up with the recorded epoch) with "the
router ignored the INIT that followed 270 all-zero words". Both pass on
``64dabf9``, as do the link pair's unit cases, one of which repeats the
DONE_ACK hole.

The partition
-------------

Sign-off of the routed partition, ``make signoff-link_port`` at 6 or 7
threads, SS unless named:

=========================  ============  ============  ============  ============
                           lp32          lpB           lpC           lpD
=========================  ============  ============  ============  ============
RTL                        ``7203fc0``   ``64dabf9``   ``64dabf9``   ``64dabf9``
tree, timing ECO           ``7203fc0``   ``64dabf9``   ``970a713``   ``970a713``,
                                                                     ``923b3e3``
route                      1,689 s       1,139 s       998 s         lpC's
setup, flow's ECO check    +0.3 ps       +5.2 ps       +7.2 ps       +7.9 ps
setup, sign-off            -6.2 ps, 1    -6.2 ps, 12   -0.7 ps, 2    -3.6 ps, 2
hold, sign-off             -1.0 ps       -1.7 ps       +6.5 ps       +6.6 ps
clock slew, TT             met           62.4 ps, 14   met           50.0 ps
failed groups              slack,        slack,        slack         slack
                           record        clocks
=========================  ============  ============  ============  ============

lp32 ran HEAD of the last session, whose partition tree had not been
routed: its setup miss is ``sw_grant_valid`` into the input buffer's
grant register, and its record miss the cell area. lpB ran the mended RTL
with the same flow. Its setup misses are ``sw_flit_in`` into the replay
buffer's write data, through four hold buffers::

   fail setup/func_full/SS: -0.006223 ns (at least 0), sw_flit_in[99] to u_replay_buffer/u_high.u_macro/wdata_in[35]; 12 of 11235 endpoints miss
   fail hold/scan_shift/SS: -0.001729 ns (at least 0), scan_in[1] to u_input_buffer/g_next[19].slot_q[6]$_DFF_P_/SI; 1 of 16470 endpoints miss
   fail slew/func_full/TT: 62.423 ps (at most 60), u_rx_link/snapshot_q[7]$_DFF_P_/CLK; 14 of 5488 pins over

The flow's timing of the same path reads +5.3 ps. The data path is equal in
both; the difference is the register at the mean clock arrival from which
the port budgets count, ``u_link_regs/bad_dir_q[13]`` at 264.2 ps in the
flow and ``u_input_buffer/g_next[4].info_q[12]`` at 275.7 ps in the
sign-off, whose extraction puts the mean later. The same register at FF
leaves the path 26.2 ps of hold. The shift hold miss is at SS, which the
timing ECO did not repair, and the clock slew is the rx snapshot gate, an
ICGx5 alone on 32 registers, which the tree builder leaves without a tree.

Commit ``970a713`` answers each: link-clock gates above 24 registers are
cloned (a tree under them made the tx word late at its port in a first
try, by 37 ps at the tree stage), the timing ECO's setup swaps work to
15 ps for the partition, and its shift hold repair takes SS as well as FF.
lpC ran it from the tree stage on: the clock slew and hold passed, and
setup missed by 0.7 ps on the grant inputs. Its global route had left a
scan stitch loading ``reg_rdata[16]``'s driver (-52.2 ps in the ECO's
repair session), which the ECO's route mended by chance. Commit
``923b3e3`` repairs setup in that session (lpD, the ECO alone on lpC's
route: +4.4 ps after the repair), and lpD's sign-off misses by 3.6 ps on
the same two grant inputs::

   fail setup/func_full/SS: -0.003561 ns (at least 0), sw_grant_ok to u_input_buffer/grant_ok_q$_DFF_P_/D; 2 of 11238 endpoints miss, by 0.00674 ns in all

The grant register is clocked from the register tree at 228.6 ps and the
budget's register from a gate's tree at 275.9 ps, and the input carries two
hold buffers (SLVT BUFx2, 18 ps each) and its port buffer. In the flow the
same path has 7.9 ps of setup and, at its worst corner and mode (TT,
scan_shift), 22.3 ps of hold. Two tries to take hold buffers off such
paths before the repair failed: every path under 15 ps (lpE, 206 buffers,
-0.2 ps in the flow's check, not signed off), and every input path under
15 ps (lpF), which selected the same 206 and was stopped. Neither is
committed. lpD stands as the partition's figure of record, in the pending
row ``link_port:slack``.

Trial lpG took lpD's timing ECO database and removed by hand the last hold
buffer on each grant input (``hold5737`` of ``sw_grant_ok``'s two and
``hold4492``, ``sw_grant_valid``'s only one), then routed the touched nets
again and ran the final stage and the sign-off
(``runs/trials/grant_hold_eco.tcl``). Setup reads +4.1 ps and hold +6.8 ps,
and every group passes but ``slack``, which fails only because the pending
row ``link_port:slack`` no longer has a miss under it::

   fail pending/*: nothing fails under the pending row link_port:slack: remove the row
   figures: ... setup_slack_ns=0.004095 hold_slack_ns=0.006793 ...

This is not yet a step of the flow, so ``make`` still gives lpD; the row
stays until the timing ECO does it.

The top, trial t35
------------------

t35 built the top with the mended allocator on lp32's partition views up
to its global route, to see the allocator and the new partition trees
together. Synthesis gave 53,059 cells and 32,566 um2 with macros. At the
tree stage setup read -66.2 ps and at the global route -139.7 ps (r28:
-79.2 ps), led by ``u_port3/core_rst_n``::

   u_clocks/core_reset_n_q  clock network delay 869.4 ps
   u_port3/core_clk         clock network delay 310.2 ps (partition registers 198 to 272 ps behind it)

The top's own registers stand over 500 ps behind the partitions' pins.
At the tree stage the root balance had aimed every branch, the
partitions' insertion counted, at 616 to 640 ps, and the gated branches
at 639.7 ps; on the global route's wires the reset register stands at
869.4 ps while the partitions' registers reach at most about 582 ps. Behind the partition
ports, the allocator's new answer registers (``answer_over_renewed_q``)
stand among the worst endpoints at -75 ps. The route was stopped there.

What failed or was not run
--------------------------

* No full build of ``64dabf9`` or later at the top, so no sign-off of the
  top on the current RTL, and none of the top's checks, the rate switch,
  the hand-off or the power check with the workload trace.
* On lpD only the sign-off command ran; the project's own checks of the
  partition (clock tree, scan flush, four-state, floorplan on the final
  database) did not.
* The timing ECO's log still labels the shift repair "FF scan_shift",
  though it now repairs both corners.

The routed partition of lpD is drawn in ``runs/pictures/link_port_lpD.png``
and that of lpG in ``runs/pictures/link_port_lpG.png``; t35's placed top,
with lp32's partitions drawn from their final DEF, in
``runs/pictures/router_t35_place.png``.
* The edge counts of the link resets in the interface's "Resets" table
  were read from the RTL and checked in a simulation of ``link_reset``
  with the tx word register written as in ``tx_link``; that simulation is
  not part of the repository.
