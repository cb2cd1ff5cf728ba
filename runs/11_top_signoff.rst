First sign-off run of the top
=============================

The full ``signoff run signoff/sprat_dde.toml`` on the routed top of run 8
(with the partition of run 11) ended::

    SIGNOFF FAIL sprat_dde (not signed off): 22 passed; failed: structure,
    crossings, ir, slack, clocks, electrical, levels, record

=====================================  ==========================================
check                                  result
=====================================  ==========================================
bench, coverage, mutants               pass: 10 runs, 99.5% lines, 99.4% branches,
                                       86.7% and 90% of the mutants
gatesim                                pass: both netlists, four starts, 10 runs
equiv, rtl                             pass
size                                   pass (partition cells not counted)
placement, macros, grid, routing       pass
drc, lvs                               pass (252 of 1,260 windows for DRC)
power                                  231.2 mW at SS, 221.5 mW of it in the
                                       partitions and SRAMs
setup                                  +14.8 ps at SS, +173 ps at TT, +231 ps at FF
hold                                   -194.9 ps at SS, -155.2 ps at TT,
                                       -135.3 ps at FF
clocks                                 latency 0.87 ns, register skew 214 ps,
                                       port skew 130 ps, clock slew 168 ps
ir (estimate)                          VDD 6.96%, VSS 9.59% against 1.5%
structure, crossings                   failed for want of entries in the
                                       configuration; with them added, a run of
                                       these two checks passes
levels                                 the partition's own run ends FAIL
record                                 no top row in runs/signoff.csv yet; the
                                       run's recorded figures are now there
=====================================  ==========================================

What the failures say
---------------------

- Hold, clock skew and port skew all come from the top's clock tree (run
  record 09).
- Electrical: the scan input delay buffers were placed at the port buffers
  on the west edge and drive the long chain-input wires; the flow's
  ``repair_design`` skips those nets, which function holds by case analysis.
  The next pass places them at the far end or repairs those nets with the
  case analysis released, as the placement stage does.
- IR: each partition's current enters the top's grid at one node of its power
  pins, and the spine's own grid drops 15 to 34 mV between the M7 landings
  (``runs/ir/sprat_dde_ir_VDD.png``, ``runs/ir/sprat_dde_ir_VSS.png``). Both
  the top's grid and the way the partitions are fed need a second look.

The own checks on the same netlists: all 52 chains shift through the top and
its partitions (``tests/scan_shift``), no control output is unknown after
reset (``tests/four_state``), the floorplan check passes at the top.
