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
