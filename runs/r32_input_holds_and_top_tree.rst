r32 Input-path hold buffers in the timing ECO; the top's far registers
=====================================================================

The partition's timing ECO takes off, as a scripted step, the hold buffer
that trial lpG had removed by hand, and the partition gives SIGNOFF PASS on
the current RTL (trial lpH). The top's clock tree was traced on trial t35's
tree and global route, and two changes to its tree stage were tried from
t35's placement (trials t36 and t37). No full build of the top has run on
the current RTL; the figures below name the run that made them.

Partition: input paths' hold buffers (lpH)
------------------------------------------

In lpD the two grant inputs read +7.9 ps of setup in the flow and -3.6 ps
at sign-off, whose input budgets count from a register 11.5 ps later than
the flow's. Each path still held a hold buffer from an earlier stage with
22 ps or more of hold left at every corner. The timing ECO now ends with
three steps (flow/timing_eco.tcl, flow/timing_eco.sh):

* ``inputs``: at SS, func_full, the worst setup path from an input port to
  each endpoint under the level's setup margin (15 ps for the partition),
  and the last hold buffer on it;
* ``room_CORNER_MODE``: in nine sessions, one for each corner and mode, the
  hold slack through each such buffer's output less its slower edge's
  delay, which must reach the ECO's hold margin of 3 ps;
* ``unbuffer``: the buffers that had room in all nine sessions come off,
  the nets that they touched lose their wires, and the route runs again as
  in the ECO's route step.

Trial lpH ran the new stage on lpD's build folder (the content stamps kept
every stage before it; 8 threads). The step chose the two buffers that
lpG had removed by hand:

=====================  ======================  ======================
corner, mode           ``hold5737`` (grant ok)  ``hold4492`` (valid)
=====================  ======================  ======================
SS func_full           31.5 - 18.7 ps           31.1 - 16.9 ps
TT scan_shift          22.3 - 13.0 ps           22.9 - 11.9 ps
FF scan_shift          25.0 - 9.9 ps            27.2 - 9.2 ps
=====================  ======================  ======================

(hold slack through the buffer less its delay, from
``build/link_port/timing_eco.log``; the other six sessions left more.)
The ECO's checks then read setup +15.1 ps and hold +15.4 ps at SS in
func_full (lpD: +7.9 ps). ``signoff run signoff/link_port.toml`` on lpH:
setup +4.1 ps (func_full, SS), hold +6.8 ps (scan_shift, FF), port skew
30.3 ps, clock slew 50.0 ps, IR drop 1.141%, utilization 51.7%, cell area
4,453.7 um2, 25,898 cells in synthesis, the same figures as lpG. With the
pending row ``link_port:slack`` still in place it gave SIGNOFF FAIL on that
row alone ("nothing fails under the pending row"); with the row removed,
``--only slack`` passed (54 of 54 items) and the whole run gave the verdict
recorded in ``runs/signoff.csv``.

``runs/trials/grant_hold_eco.tcl`` (lpG's hand edit, on the timing ECO
database of commit 923b3e3's flow) stays in the tree and is no longer
needed.

The project's floorplan check on lpH's final database (``make
check-final-link_port``) fails on utilization alone: "51.7% is more than
one point from 53%". The outline plans the cells' growth from the netlist
to routing at 1.16 (``flow/link_port/floorplan.tcl``); lpH's netlist
planned 6,333 um2 with its macros for a core of 177.77 x 67.23 um, and
routed at 1.12.

Trial lpJ planned 1.12 (core 173.34 x 67.23 um) and ran the partition from
synthesis (8 threads). Its final database meets the utilization target
(53.1%, ``make check-final-link_port``), but the two grant inputs failed
setup again: -7.8 ps in the timing ECO's check and -10.3 ps at sign-off
(``sw_grant_valid`` into its grant register; 2 endpoints, -15.1 ps in
all). Their hold buffers stayed, since at SS in scan_shift the hold slack
through them, 23.2 and 20.6 ps, exceeded their delays of 21.6 and 19.4 ps
by less than the 3 ps margin. The grant register is clocked 48 ps ahead of
the register from which the input budgets count (248.5 against 296.7 ps
at SS). The sign-off run was stopped after its slack group failed; every
group that had finished passed.

Trial lpK planned 1.14 (core 175.50 x 67.23 um), from synthesis at 8
threads. Its timing ECO's check read +8.1 ps of setup and +8.5 ps of hold
at SS, with no input-path hold buffer left to take off. Its final database
met the utilization target (52.4%), and ``signoff run`` gave SIGNOFF FAIL
on slack alone: setup -4.6 ps at SS in func_full, ``sw_grant_valid`` into
its grant register (1 endpoint), hold +0.03 ps; the 27 other groups
passed.

==============  ======  ===========  =============  =============
trial           growth  utilization  setup, SS      hold
==============  ======  ===========  =============  =============
lpH             1.16    51.7%        +4.1 ps        +6.8 ps
lpK             1.14    52.4%        -4.6 ps        +0.03 ps
lpJ             1.12    53.1%        -10.3 ps       (not run)
==============  ======  ===========  =============  =============

None meets both. The outline stays at 1.16, so that the partition signs
off (lpH), and its utilization is an open item with a pending row
(``utilization-link_port``).

The sign-off's own constraints (``timing/MODE/SS/effective.sdc`` of lpJ's
run) show why the grant inputs have so narrow a window. In func_full their
budgets count from ``u_route_lookup/flit_q[90]``, a register of the core
tree at its mean arrival, and leave 150 ps of the 833 ps period inside;
in scan_shift they count from ``u_tx_link/word_q[0]``, a register of the
tx tree, with 40 ps of minimum delay. In shift the tx tree takes scan_clk
through its scan mux and a shift-balance buffer and arrived at 322 ps in
the first hold path of that report, while a core-tree leaf arrived at
388 ps, so a core register captures an input later than the input's
reference in shift and earlier than it in func_full. What the grant
registers lose on one side they need on the other. This was read from the
reports and not tried.

The routed partition of lpH is drawn in
``runs/pictures/link_port_lpH.png``.

Top: the far registers (t35, t36)
---------------------------------

t35's tree stage and global route were read again with the top's
registers' clock arrivals at SS (func_full, no derate), first with the
placement's wire estimate on the tree stage's database and then with a
global route of the same database:

==================================  ===================  ==================
figure                              tree stage estimate  global route
==================================  ===================  ==================
top registers on core_clk, mean     599.0 ps             607.3 ps
top registers, latest               726.8 ps             831.2 ps
partition clock pins                346 to 360 ps        357 to 394 ps
==================================  ===================  ==================

So the tree's balance held from the tree stage to the global route, except
for 37 registers on the core root: the bridge's core-side registers and
the core reset synchronizer, 346 to 376 um west of the root by the AXI
pins. The tree reached them through two wire repeaters, 125 ps after the
root's mean at the tree stage and 220 ps after it at the global route.
The rule for far registers took only those more than 400 um from the root,
and so none. Of t35's 1,709 setup misses at its global route (-185.9 ps
in this reading), 1,242 started at ``u_clocks`` (the reset synchronizer's
output register into the allocator, the register block, the home agents
and the crossbar).

Trial t36 lowered the bound to 250 um. The rule then also took three east
registers of the crossbar, which the east rule had held, and the root
balance's BUFx4 chain behind the new branch's buffer drove all 40
registers: 263 ps of slew and 597 ps of wire to ``u_xbar/centre_valid_q[3]``.
The tree stage's repair read -331.6 ps of setup at the crossbar's output
gate, and its hold repair inserted 10,140 buffers (t35: 2,471). It was
stopped after the tree stage.

Trial t37 takes registers west of the root only, and the root balance puts
its chains ahead of each root buffer, which keeps driving its loads
(``flow/router/cts.tcl``; from t35's placement, 4 threads). The west rule
took the 37 registers and the east rule its 5, as in t35:

==========================================  ===========  ===========
tree stage (SS, placement estimate)         t35          t37
==========================================  ===========  ===========
root balance target                         639.7 ps     609.0 ps
branches after the root balance             616 to 640   585 to 609
setup after the stage's repair              -66.2 ps     -17.2 ps
hold after the stage's repair (FF)          -329.5 ps    -128.5 ps
hold buffers inserted                       2,471        84
==========================================  ===========  ===========

At its global route (``build/router/grt.log``, 1,482 s at 4 threads), t37
read setup -33.8 ps with a total of -87.8 ps, and hold -115.4 ps before
the timing ECO (t35: -139.7 ps, a total of -57,230.8 ps, and -303.1 ps;
r28 on the RTL before the mends: -79.2 ps and a total of -786 ps).

Top on the current RTL (t38)
----------------------------

Trial t38 built the top from synthesis on lpH's partition (its build
folder, with the partition's timing ECO run again on the current flow:
the same final database, byte for byte) with the tree of commit
``7c82b73``, at 8 threads. The partition signed off in the same folder
(SIGNOFF PASS, 28 groups).

=============================  ==========  ==========  ==========
stage                          setup, SS   hold        note
=============================  ==========  ==========  ==========
tree stage                     -28.3 ps    -137.0 ps   2,374 hold buffers
global route                   -46.2 ps    -97.7 ps    total -248.0 ps
routed wires (ECO's first      -90.6 ps    -51.3 ps    3,738 s, 0 markers
session, SS func_full)
ECO first round, repair        +0.8 ps     FF func -8.2, FF shift -77.9
=============================  ==========  ==========  ==========

t38's partition views carry more hold than lp32's: the same tree stage
inserted 84 hold buffers on lp32's views (t37) and 2,374 on lpH's. The
timing ECO first stopped at the top's own first step with "timing ECO: no
step clock_slew": the shared ECO file, which the top's sources, had
answered every unknown step with an error since the input steps were
added. Commit ``19cb8eb`` moves the room steps out of the shared switch,
and the ECO was started again by hand in t38's folder with that file and
make's own command line. Its first route (73,436 nets with new guides) ended with 0 markers, and
the routed wires then read -155.4 ps of setup at SS in func_full (the
repair had estimated +0.8 ps); the flavour swaps took that to -95.5 ps,
and the closing round's repair to -62.2 ps on estimated wires, with FF
hold +0.3 ps in func_full and -74.8 ps in scan_shift left (from
``build/router/timing_eco.log``). The closing route was running when these
figures were written; the ECO is not converging towards zero.

The routed top of t38 (its ``route.odb`` written to DEF and drawn by
``flow/layout_image.py``, the partitions from lpH's final DEF) is in
``runs/pictures/router_t38_route.png``; lpH's partition is in
``runs/pictures/link_port_lpH.png``.

