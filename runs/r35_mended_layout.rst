r35 Both levels of the mended RTL from an empty build folder
=============================================================

Trial t42's build folder did not outlast the machine's stop on 2026-12-25,
so neither its detailed route nor its global route database was left to go
on from. This run builds both levels again from an empty build folder on
commit ``0f9418f`` (the RTL of commit ``64dabf9`` and after, the top's grid
of commit ``b216f42``; ``0f9418f`` changes only a comment of the top's grid
script), with the partition at 8 threads as lpL and the top at the thread
counts named below. The figures below name the stage and log that gave them.

Partition (``make gds-link_port views-link_port NUM_THREADS=8``)
-----------------------------------------------------------------

The partition took 59 minutes from an empty build folder to its views
(21:29 to 22:29 UTC on 2026-12-25; synthesis 40 s, placement 175 s, tree
stage 144 s and 93 s, global route 181 s, detailed route 992 s, timing ECO
1,857 s, final database, GDS and views 95 s), alone on the machine but for
a CI run at 3 threads. Trial lpL took 2 h 3 min for the same work beside
other runs. Every figure repeats lpL's: 25,905 cells in synthesis, the
timing ECO's repair from -52.2 ps to +4.4 ps at SS with 18 hold buffers
off, and its flavour swaps to +7.9 ps.

``signoff run signoff/link_port.toml -j 3`` beside the top's build (2,589 s
for the slowest group, mutants): **SIGNOFF PASS**, 29 groups passed, the
rest not applicable (frozen, antenna, rebuilt, levels, faults). Its figures
are lpL's: setup +4.095 ps, hold +6.793 ps, cell area 4,453.7 um2, power
63.51 mW, IR drop 1.141% (7.98 mV). ``make check-final-link_port``: every
check passes but utilization, 51.7% against 53% (row
``utilization-link_port``); SLVT 21.4% of 31,605 cells, scan chains of 456
flops at most.

Top
---

``make grt-router NUM_THREADS=12`` from 22:49 UTC, then ``make gds-router
views-router NUM_THREADS=14`` for the detailed route, alone on the machine.
Once the route stage ended (00:39 UTC), that make was stopped and ``make
signoff NUM_THREADS=14`` took over: its content stamps found both levels'
stages up to the route current, and it builds the top's route ECO, timing
ECO, final database and GDS beside the partition's sign-off run, then runs
the top's sign-off beside the project's checks.

=====================  ========  =============================================
stage                  time      figures
=====================  ========  =============================================
synthesis              103 s     53,059 cells, 32,651 um2 with macros
floorplan, scan, grid  32 s
placement              1,123 s   (t42: 1,686 s beside other runs)
tree stage             1,162 s   setup -28.3 ps, hold -137.0 ps at FF, 2,374
                                 hold buffers (t41 and t42 alike)
shift hold             308 s     -55.4 ps (t41 and t42 alike)
global route           1,171 s   setup -22.2 ps, tns -151.8 ps, FF hold
                                 -97.0 ps, no overflow (16.57% of the
                                 resources, M2 22.60% at most); t42 alike
detailed route         2,715 s   14 threads: 22,167 markers after the 0th
                                 iteration (11 min 58 s), 2,740, 2,055, 55,
                                 5, 5, then 0 from the 6th; peak 29.2 GB;
                                 no antenna violation
=====================  ========  =============================================

The detailed route took 45 minutes at 14 threads alone on the machine.
Trial t41's took 7,914 s at 8 threads and t38's 3,738 s, both beside other
runs whose load was not logged, so why t41's took twice t38's is still not
known; this run shows only that the route needs no more than 45 minutes
when it has the machine.

The timing ECO was running when this was written.

