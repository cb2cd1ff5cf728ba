make signoff from a clean checkout
==================================

``make signoff`` ran from a fresh clone at commit ``e8f0a93``, with an empty
``build/``, in one go: 16,674 s (4.6 h) on a machine shared with other runs,
``signoff: 7 passed, 6 failed``.

======================================  =========================================================
step                                    result
======================================  =========================================================
views, dde_partition                    databases and GDS byte-identical to partition run 12
signoff-level, dde_partition            ``SIGNOFF PASS`` (29 checks)
level-checks, dde_partition             pass: floorplan, clock tree, scan shift, four-state,
                                        IR map, each with its failing run
view-check, dde_partition               fails (up to 27 ps at SS, pending row)
view-check-fails, dde_partition         pass
final, sprat_dde                        built; the top on that commit's flow, without the hold
                                        ECO, gave the same figures as top run 11 after routing
signoff-level, sprat_dde                ``SIGNOFF FAIL``: 22 pass; structure, crossings and
                                        levels failed only on pending rows that that commit
                                        still had; open: IR, slack, clocks, electrical
level-checks, sprat_dde                 fail: clock tree (skew), and the floorplan check's
                                        failing run: on a copy with a pin moved it did not
                                        report the pin (``missed FAIL pins/layer``)
flat-timing, sprat_dde                  fails on hold, as sign-off
view-check, sprat_dde                   fails: the top's views were not built before it
own-checks                              pass
======================================  =========================================================

The partition rebuilt exactly, and the top came out with the same worst
paths and figures as the run in the working build (hold -0.58 ps at SS on
``chirp_data[29]_reg`` to ``chirp_data_spine[15]_reg``, port skew 76.3 ps on
``read_select[5]``), so both levels rebuild from the committed files.

Open from this run:

- The floorplan check does not catch a moved pin at the top. The check and
  its failing run are the project's own, and the pin spoil needs a look.
- The view check of the top ran before the top's views existed; the view
  check now builds the level's views first.
