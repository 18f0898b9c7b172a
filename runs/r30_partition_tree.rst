r30 clock tree: the partition's tree shortened, the top's root chain bypassed
==========================================================================

The seventh attempt at the core clock tree (pending row clock-tree-router).
The attempts of r13, r15, r16, r20, r23 and r24 worked on the top's tree
alone; the r27 record showed that 600 ps cannot be met while the partition's
own tree takes over 300 ps. This attempt works on the partition's tree and
on the top's root together. Each change was judged at the tree stage on
r28's placements first, then in routed trials of the partition (lp30,
lp31) and tree-stage trials of the top (t30 to t32). None of them is a full
build; the figures below name the trial that made them.

The partition's tree (r28)
--------------------------

Read on r28's routed partition with its SPEF at SS (func_full, no derates):
the core registers stand 316.5 to 353.8 ps behind the clock pin. The
latest path runs through the scan mux (74 ps), two levels of the macro
tree, four delay buffers (delaybuf_14 to _17, 90 ps), a leaf, the slot
gate (ICGx1, 39 ps) and a two-level tree behind it. The ungated registers
wait behind seven delay buffers (about 130 ps) ahead of their tree's root.
The tree builder's log gives the cause: ``Balancing latency for clock
core_clk: inserted 37 delay buffers``. It balances every branch to the
deepest one, a gate on a leaf of the macro tree with a subtree of its own.

Trials of the tree stage on r28's placement (flow/cts.tcl up to its repair,
estimated wires, SS, core registers):

==============================================  ======================
variant                                         registers (ps)
==============================================  ======================
r28's stage as it is                            320.2 to 354.9, mean 344.0
gates ICGx4 at their registers                  303.6 to 337.5
no latency balance (-no_insertion_delay)        204.9 to 342.9
gates on the tree's root through drivers,       222.2 to 295.7
  no latency balance
balanced tree, its core delay buffers out,      236.8 to 268.7, mean 256.1
  gates on the tree's root through drivers
==============================================  ======================

Without the latency balance the rx and tx trees lose theirs (rx 204 to
314 ps) and the macros join the register tree's leaves, where their pins
slowed the leaves beside them to 114 ps. A second ``clock_tree_synthesis``
call for rx and tx alone stopped on ``CTS-0065`` (its LUT). The last row
keeps the balanced build for rx and tx and takes out the core tree's delay
buffers afterwards, which the tree stage now does (commits ``b5570fc`` and
``a494786``, flow/link_port/cts.tcl):

* every gate of more than 40 registers is cloned into gates of at most 32
  (the output buffer's gate of 128 into four), every gate stands at the
  middle of its registers with the ICGx4 size (ICGx5 above 24 registers,
  ICGx2 under 16), and drives them without a tree of its own;
* the core tree's delay buffers come out, and the core gates take one root
  buffer on the tree's root net and a driver for every ten gates;
* every core macro clock pin takes a driver of its own beside it, fed from
  a root buffer by the scan mux and delayed to 15 ps under the registers'
  mean;
* tree buffers left without a load go, and the tx root chain is bypassed
  by hand.

The tree builder takes ``-skip_nets`` by names without their escapes, so it
still built the small trees behind the 96 slot gates, whose net names hold
brackets; those buffers are taken out after it.

Trial lp30 (commit ``b5570fc``, the partition from its tree stage on, in a
copy of r28's build folder, 6 threads): the tree stage put in 1,755 hold
buffers (r28: 2,642) and the routed partition's core registers stand 203.1
to 282.8 ps at SS, mean 248.6 ps (r28: 316.5 to 353.8 ps), and 125.1 to
177.8 ps at FF (r28: 182.2 to 214.7 ps). ``make signoff-link_port``:
``SIGNOFF FAIL link_port (not signed off): 27 passed; failed: slack``::

   fail hold/scan_shift/SS: -0.002319 ns, scan_in[6] to u_input_buffer/req_slot_q[2]$_DFF_P_/SI; 1 of 16457 endpoints miss
   fail hold/scan_shift/FF: -0.004461 ns, sw_flit_in[87] to u_replay_buffer/u_high.u_macro/wdata_in[23]; 3 of 16457 endpoints miss

Setup was met (+2.8 ps) and the clocks group passed. The macro clock pins
stood from 170.1 to 283.7 ps at SS, the replay buffer's write clocks 16 to
26 ps behind the registers' mean, hence the macro drivers of ``a494786``.

Trial lp31 (commit ``a494786``, as lp30): the route took 7,713 s at 6
threads (lp30: 1,759 s), five markers standing from its fifth to its
seventh iteration and 0 at the end. ``make signoff-link_port`` (14,028 s
in all): ``SIGNOFF FAIL link_port (not signed off): 25 passed; failed:
slack, clocks, record``::

   fail setup/func_full/SS: -0.003183 ns, sw_flit_in[38] to u_replay_buffer/u_low.u_macro/wdata_in[38]; 12 of 11226 endpoints miss
   fail hold/scan_shift/SS: -0.004199 ns, scan_in[6] to u_input_buffer/req_slot_q[2]$_DFF_P_/SI; 1 of 16457 endpoints miss
   fail slew/func_full/TT: 86.053 ps (at most 60), u_input_buffer/g_next[59].slot_q[6]$_DFF_P_/CLK; 1317 of 5482 pins over
   fail cell_area_um2: 4352.9, recorded as 4536.1 (within 90.7)

The FF hold misses at the macro inputs are gone with the macro drivers,
and the macro's write data now misses setup by 3.2 ps from the flit
inputs. The clock slew misses come from taking out the slot gates' small
trees: each ICGx4 then drove its 20 registers alone. Commit ``a91e881``
keeps those trees again; the combination of HEAD (macro drivers with the
slot trees) has not run routed. The record group compares the cell area
with the figure recorded for the partition's last passing run, which a new
tree changes. The picture of lp31's routed partition is
``runs/pictures/link_port_lp31.png``.

The top's root (r28)
--------------------

On r28's routed top, two CTS buffers of fanout one or two stand behind the
root mux and two behind the scan mux: ``remove_buffers`` in the stage's
root chain step took out five of eight and left the three whose nets cross
the clock unit's boundary (``clkbuf_0_u_clocks/core_root_clk`` and the two
``clkbuf_1_*__f``; 37 ps). Commits ``8338ab4`` and ``e374c4a``
(flow/router/cts.tcl) bypass every buffer of the chain by hand and delete
the emptied nets (the clock net rule step then stopped on an empty net,
``can't use empty string as operand of "-"``, in the first try of t30).

Top tree-stage trials (flow/cts.tcl with flow/router/cts.tcl on r28's
placement or a new one, estimated wires, SS, the root balance's means):

========================================  ===========  =============  ==================
trial                                     partition    root chain     ``u_port0`` mean
========================================  ===========  =============  ==================
r27's stage (r27 record)                  r27          5 of 8 out     745.1 ps
t30: r28's placement                      r28          8 bypassed     710.1 ps
t31: synthesized and placed again         lp30         8 bypassed     630.1 ps
========================================  ===========  =============  ==================

The top's core registers at t31's tree stage: all but seven stand between
575 and 700 ps, the root's own tree from 654 to 782 ps (mean 673 ps), the
gated branches from 587 to 654 ps; the partitions' registers stand at
their pins' 378 to 386 ps plus their own 235 to 278 ps. The earliest sink
is again the cfg divider (405 ps). The latest, ``u_xbar/out_valid_q[2]``
and ``[3]`` at 782 ps, hang on a leaf 193 um east of the tree node that
drives it (node at x 343.9 um, leaf at x 536.8 um), through a wire
repeater (``wire13197``) into 170 ps of slew; the root's registers are
otherwise packed between x 286 and 418 um. The branch to the root's tree
runs 180 um from the balance chain at the root mux to the tree's root
buffer through another wire repeater (188 ps of slew at its end).

Trial t32 (t31's placement, the root's 2,750 loads split by x into five
strips of equal count, each behind a buffer at its middle, and a tree a
strip): the root's registers spread from 559 to 813 ps (mean 626 ps), worse
than one tree. The root's registers are packed between x 286 and 418 um,
so the strips were narrow and uneven; the change was not kept.

Trial t33 (t31's placement; the root's registers more than 100 um east of
its median register, 4 of them, moved to a buffer of their own with a trunk
from the early buffer, as the far registers at the west already are; commit
``d9a7db1``): the root's tree stands 654 to 715 ps (t31: 654 to 782 ps),
the top's core registers all but the divider and the root mux's registers
between 575 and 715 ps, and the east branch's 4 registers at 622 to
624 ps. The latest are now allocator registers (``u_alloc/owner_q``,
694 ps) and ``u_regs/port_req_q`` (706 ps) inside the root's cluster.
Trial t34 ran the committed stage (``d9a7db1``) on the same placement and
gave the same figures.

What-if on t31's tree stage (trunk buffers of the partition pins and the
early buffer swapped, estimated wires, SS, ``u_port0/core_clk``): BUFx12f
(as built) 386.4 ps, BUFx16f 404.3 ps, BUFx24 439.8 ps, BUFx16f in SLVT
362.7 ps, BUFx24 in SLVT 398.1 ps. The 70 um stages are wire-bound, and a
larger buffer only loads the stage before it.

What r30 shows
--------------

The partition's tree is some 95 ps shorter at SS and 50 ps at FF, and the
top's root 35 ps shorter, so the partitions' means at the top's tree
stage came from 745 to 630 ps. At t33's tree stage (estimated wires) the
top's latest core register stands at 715 ps and the farthest partition's
registers reach about 610 to 655 ps, against 600 ps. What is left: the
root tree's own depth (root mux and scan mux 70 ps, the balance chain,
a 180 um wire to its root buffer, nine levels), the partition trunk
(386 ps to ``u_port0``'s pin; 363 ps with the trunk in SLVT), and the cfg
divider, the earliest sink at 405 ps, whose place in the core skew must be
decided with the cfg tree's 700 ps. None of this is a routed figure: the
top has not been built with these trees.
