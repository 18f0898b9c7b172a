r34 The top's power and IR drop by the sign-off command; the route tables' grid
================================================================================

The limits' power table now lists only the top's own macros, so the
sign-off command's power and IR groups run at the top for the first time.
This record gives what they read on trial t41's routed top, why the IR
drop misses, the project's IR check that now takes the command's own power
table, and the grid change that follows (commits ``4c9549d``, ``f336147``).
The figures below name the run that made them.

The command at the top (t41, before its timing ECO)
---------------------------------------------------

Run: ``signoff run`` with a copy of ``signoff/router.toml`` whose build
folder holds t41's ``route.odb`` as ``final.odb`` (signoff 1.6d,
``--only power,ir``; 23 min 24 s), on the machine beside the top's ECO.

* power: PASS, 17 items, 537 s. 100% of 238,038 pins annotated by the
  workload ``test=workload``; 329.97 mW at TT in func_full, of which
  294.23 mW macros (each ``link_port`` at the 63.51 mW of its own sign-off
  run, trial lpL), 11.12 mW clock, 0.99 mW leakage.
* ir: FAIL, 1,400 s. ``drop/VDD: 4.1067 %`` (28.7 mV) and ``drop/VSS:
  4.1763 %`` (29.2 mV) against 1.5, both at ``u_port3 (646.596, 143.187)``,
  fed over the top's 206 and 205 M7 pin shapes.

Why the command reads 4.1%
--------------------------

The command's ``ir/VDD.current.csv`` shows each partition's whole load
entering at one column of nodes, the middle of each of its 13 M6 pin
straps (x = 93.204 um on ``u_port0``). On the strap at y = 143.187 um,
5.373 mA runs along M6 from the M7 crossing at x = 91.232 um, and 4.938 mA
of it comes down that crossing's one M6 to M7 via array; the crossings
further along the strap carry 0.4 mA or less. Inside the partition its own
grid spreads the load over every crossing of its straps, so the drop at
the strap middles is one that the partition never sees. The voltage file
lists one node for each partition, all four at y = 143.187 um; u_port3,
farthest from the strip's middle, is the worst.

The project's IR check on the command's power table
---------------------------------------------------

``scripts/ir_drop.tcl`` (``make check-ir-drop``) replaces the earlier power
and IR check and its workload trace. It reads the command's own power
table (``power/instances.tsv``), adds the limits' ``macro_mw`` to each
macro as the command does, gives each partition the power of its own
sign-off run, cuts the partitions' pin straps into pieces of 5.4 um so
that their loads reach every M7 crossing, and solves both rails. On the
same database and table:

* power for the grid: 329.97 mW on 357,606 instances (cells 35.74 mW,
  macros and partitions 294.23 mW), the command's total;
* layer and via resistances from the database, the same as the command's
  (M1 1.268, M6 0.380, M7 0.401 ohm a square; V6 8.2 ohm a cut);
* VDD 14.00 mV (2.000%) and VSS 14.20 mV (2.029%): FAIL, at
  ``u_ha1/u_lookup.u_table.u_macro``; the partitions' pins read 1.00 to
  1.37 mV and the worst standard cell pin 6.61 mV.

Its case, ``tests/cases/ir_drop_inputs.sh``, ran on the same inputs: a
missing table, a wrong header, an unparsed line, an instance that the
layout lacks, an instance without power, no macro table, an unreadable
partition figure and partitions at a hundred times their power (19.571%
and 19.000%) each fail the check. PASS.

The route tables
----------------

Each route table (``fakeram7_64x28``, 14.63 by 6.0 um) draws 3.86 mW:
3.36 mW of Liberty power at the workload and the limits' 0.5 mW. Its M4
pins are joined by the macro grid's M5 straps at 2.16 um, and those reach
the core grid only where a core M6 strap crosses them: on ``u_ha1``'s
table (36.24 to 42.24 um high) that is the one VDD strap at y = 40.857 um,
and it meets M7 at x = 382.56 and 393.36 um only. The command's current
file shows 2.717 and 2.109 mA in those two M6 to M7 vias.

Commit ``f336147`` gives the route tables a macro grid of their own, the
same M5 straps and M6 straps of 0.288 um at a pitch of 1.62 um, each joined
to every M7 strap over the macro. Trial (``runs/trials/regrid_ir.sh`` on
t41's ``route.odb`` with the command's table above; the signal wires keep
their places): VDD 9.58 mV (1.369%) and VSS 9.67 mV (1.381%), PASS, the
worst now at ``u_ha0/u_buffer.u_low.u_macro`` (fakeregfile_128x64).

A second trial gave the 128x64 register files the same M6 straps with M6
to M7 vias. pdngen then left both of ``u_ha0``'s register files without a
supply connection (PSM-0039), and the check failed on it, ``FAIL (error:
PSM-0069)``, as it must on a grid that does not reach a macro. That grid
was not taken.

The partitions' strap middles
-----------------------------

The route tables' grid leaves the command's own figure where it was, at
the partitions' strap middles, since the command joins each partition's
load there whatever the top's grid does around it. The top's M7 straps can
meet it there: those middles stand at x = 93.204, 277.668, 462.132 and
646.596 um, and on ``u_port0`` the regular strap that carried its load
stood at x = 91.232 um, 2 um away. Trials on t41's ``route.odb`` with the route tables' grid (the
command with ``--only power,ir`` on each regridded database, run from the
project root with the copied configuration):

* Commit ``a73a975``, one M7 pair per partition, power left of the middle
  and ground over it: ``drop/VDD: 1.601 %`` (11.2 mV at ``u_port2
  (462.132, 143.187)``), VSS within 1.5; power 329.96 mW. Its current file
  shows 4.717 mA down the one M6 to M7 via array at x = 461.524 um and
  5.925 mA along the last 0.6 um of the strap, so the via and that piece
  of strap hold the drop. The project's check on the same database reads
  the route tables' figures above (1.369% and 1.381%), as its loads do not
  gather at the middles.
* Commit ``b216f42``, two pairs per partition from one stripe command,
  ground first, so that a power strap is centred on the middle and a
  ground strap stands on either side of it (a second stripe command over
  the same place was dropped by pdngen without a message in three
  variants, so both pairs come from one command with a pitch of 1.344 um;
  a stripe's offset is its centre line): ``PASS ir 2 of 2 items``, 1,752
  s; worst 9.678 mV (1.383%) at ``u_ha0/u_buffer.u_low.u_macro`` (VSS),
  the partitions no longer the worst; power 329.96 mW. The project's check
  on the same database read the same places and 1.369% and 1.381%.

With that grid the command's figure and the project's check agree within
0.02 points and name the same macro, so the command measures the top's IR
drop, and the project's check would only repeat it: ``scripts/ir_drop.tcl``,
``make check-ir-drop`` and its case leave the tree (commit after
``b216f42``). ``runs/trials/regrid_ir.sh`` runs at ``b216f42``.

Trial t42 builds the top again from its grid stage on lpL's views, in a
build folder of its own, at 12 threads for every stage, since it runs
alone on the machine. It was started on commit ``6528b11`` and restarted on
``a73a975`` and then on ``b216f42``, each time within its placement or
tree stage. Trial t41's timing ECO
was stopped to make room for it, in the full route of its first round
after 5,936 s (first optimization iteration 80% done, 6,607 markers), so
t41's routed first round was not read; its databases up to
``timing_eco_mux.odb`` remain.

Trial t42 to its global route
-----------------------------

``make gds-router views-router NUM_THREADS=12`` in a checkout of commit
``b216f42`` whose build folder holds lpL's partition and t41's synthesis,
floorplan and scan stages (their content stamps unchanged):

* grid 25 s; ``PDN: M7 straps over the partitions' middles at 93.204,
  277.668, 462.132, 646.596 um``;
* placement 1,686 s; tree stage 2,622 s and its shift session 472 s, on a
  machine shared with CI and the grid trials: setup -28.3 ps, FF hold
  -137.0 ps, 2,374 hold buffers, shift balance and FF shift hold -55.4 ps,
  the same figures as t41's, so the grid change left placement and tree
  alone;
* global route 1,826 s, 74,005 nets, no overflow (M7 10.85% used): setup
  -22.2 ps, total -151.8 ps, FF hold -97.0 ps (t41: -25.4, -190.7 and
  -94.2 ps).

Its detailed route started at 04:41 UTC on 2026-12-25 at 12 threads; its
0th iteration took 23 min 16 s (t41 at 8 threads: 36 min 6 s) and left
22,246 markers (t41: 21,111), with a memory peak of 27.7 GB. The route,
its timing ECO, the final database and the top's sign-off had not run to
their end when this record was written.
