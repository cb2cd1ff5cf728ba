Make signoff from a clean checkout at release 1.1
=================================================

``make signoff`` ran in one go from a fresh clone at commit ``88a98ae``, with
an empty ``build/`` inside the clone and an empty HOME, while the working
build finished top run 14 beside it (8 threads each). It started at 09:17 and
ended at 12:23: 11,186 s (3.1 h), ``signoff: 10 passed, 3 failed``.

A first clean run at ``159555b`` was stopped after its partition steps,
because that commit still had the pending row of the top's IR drop, which
the command asks to be removed once nothing fails under it.

=====================================  ==========================================================
step                                   result
=====================================  ==========================================================
views, dde_partition                   partition run 14: databases, GDS and views byte-identical
                                       to partition run 13's with the landing pins
signoff-level, dde_partition           ``SIGNOFF PASS`` (29 checks)
level-checks, dde_partition            pass: floorplan, clock tree, scan shift, four-state,
                                       IR map (0.75% VDD, 0.68% VSS), each with its failing run
view-check, dde_partition              fails (up to 27 ps at SS, pending row)
view-check-fails, dde_partition        pass
final, sprat_dde                       top run 15: final netlist and GDS byte-identical to top
                                       run 14's, and so is the partition's GDS
signoff-level, sprat_dde               ``SIGNOFF PASS`` (30 checks), IR 0.80% VDD, 0.96% VSS
level-checks, sprat_dde                fails on the clock-tree check alone (skew 131.4 ps at SS
                                       against its own 60 ps, pending row); floorplan, scan shift,
                                       four-state and IR map (1.94% and 2.05% at 1.25 times)
                                       pass, and every failing run failed
flat-timing, sprat_dde                 pass
flat-timing-fails, sprat_dde           pass (the broken run failed)
view-check, sprat_dde                  fails, as in top runs 13 and 14 (pending row)
view-check-fails, sprat_dde            pass (the broken run failed)
own-checks, dde_partition              pass: clock gates, pass latency 7 cycles, chirp refill 8,410 cycles
=====================================  ==========================================================

Both levels rebuild from the committed files to the same layout as the
working build, and both are signed off in one invocation. The steps that
fail are the project's own checks with pending rows: the top's register
clock skew against the check's 60 ps, and the timing views of both levels.

The IR map in this run is the one of ``88a98ae``, which reported the
partitions' node drop without adding it; the map of the next commit adds it
to the top's, and reads the same sums here (the landings' 2.2 and 2.3 mV lie
below the top's own worst cells, 5.0 and 6.1 mV).
