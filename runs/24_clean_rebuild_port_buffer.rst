Make signoff from an empty build, and top run 21 with a clock port buffer
=========================================================================

The machine was replaced and every build folder was empty. Two
``make signoff`` runs started side by side from empty ``build/`` folders,
8 threads each:

- the flow of record at commit ``920f501`` (the flow of top run 20), in the
  working checkout;
- the flow of top run 21 (``runs/24_top_run21_flow.patch``), in a second
  checkout of the same commit with that patch.

Both built the partition to the same figures, and the second was stopped
after its top's final stage, on a hold miss that sign-off would fail (below).

Make signoff at 920f501
-----------------------

It started at 02:26 and ended at 07:10: 17,053 s (4.7 h, with the second run
beside it until 06:00), ``signoff: 10 passed, 3 failed``. The three failed
steps are the project's own checks at the top that top run 20 failed too,
each with its pending row.

=====================================  ==========================================================
step                                   result
=====================================  ==========================================================
views, dde_partition                   partition run 16: figures of partition run 13
signoff-level, dde_partition           ``SIGNOFF PASS`` (29 checks)
level-checks, dde_partition            pass: floorplan (22), clock tree, scan shift, four-state,
                                       IR map (0.75% VDD, 0.68% VSS), each with its failing run
view-check, dde_partition              pass: 3.61 ps (``smp_data[18]`` setup at SS) against 5 ps
view-check-fails, dde_partition        pass (the broken run failed)
final, sprat_dde                       top run 22: figures of top run 20
signoff-level, sprat_dde               ``SIGNOFF PASS`` (30 checks), IR 1.06% VDD, 0.92% VSS
level-checks, sprat_dde                fails on the clock-tree check alone (skew 135.0 ps at SS
                                       and 112.3 ps at FF against its own 60 ps, pending row);
                                       floorplan (19), scan shift, four-state and IR map (2.26%
                                       and 2.00% at 1.25 times) pass, and every failing run failed
flat-timing, sprat_dde                 fails: hold -2.05 ps at FF in both modes, the path of top
                                       run 20 (pending row); setup +10.34 ps
flat-timing-fails, sprat_dde           pass (the broken run failed)
view-check, sprat_dde                  fails, as top run 20: 16.07 ps (early clock-to-output of
                                       ``scan_out[7]`` at SS), 15.49 ps (``scan_in[6]`` setup
                                       in shift), every ``clk`` port 7.1 to 10.8 ps at SS; resets
                                       0.02 ps, ``reg_`` ports 3.89 ps (pending row)
view-check-fails, sprat_dde            pass (the broken run failed)
own-checks, dde_partition              pass: clock gates, pass latency 7 cycles, chirp refill
                                       8,410 cycles
=====================================  ==========================================================

Every figure that sign-off records for the partition equals that of
partition run 13 in the run table to the last digit it keeps (setup +58.4
ps, hold +5.5 ps, 3,093.77 um2, 133,167 um of wire, 45.127 mW), and the top's equal
those of top run 20 (setup +10.34 ps, hold +1.38 ps, 8,706.88 um2, 621,096 um
of wire, 231.553 mW, 60,784 cells). The flow therefore rebuilds both levels from the committed files
on a new machine to the layouts of record.

Top run 21: a buffer at the clock port
--------------------------------------

Top run 20's view check put every ``clk`` port 7 to 11 ps off at SS, and its
flat timing read -2.05 ps of hold at FF on a path from a partition's
``pwr_data`` register, where sign-off on the partition's views read +1.38
ps. Top run 21 changed two things in the flow (reviewed first, the design
review's Clock port buffer of the top):

- The clock port drives one BUFx12f 2 um inside its pin, ahead of the tree's
  root and the four partition branches, so that the pin carries one buffer
  input and no wire, as the timing views' lumped pin capacitance says.
- The ECO's threshold-voltage hold pass after its routing treats paths
  under 5 ps, up from 2 ps, the view check's tolerance.

At the clock tree stage the buffer moved the whole tree earlier, since the
port net no longer carries 44 fF behind the constraints' driving cell:

============================================  =============  =============
at SS, func                                   top run 20     top run 21
============================================  =============  =============
slew feeding the root (final stage)           182.8 ps       53.0 ps
arrival there (final stage)                   104.4 ps       37.7 ps
top registers, mean (tree stage)              597.0 ps       529.7 ps
partition registers (tree stage)              602.6 to       537.4 to
                                              611.1 ps       545.7 ps
============================================  =============  =============

After the ECO and the final stage, on the flow's own timing (partition
views, extracted wires):

==============================================  ==============  ==============
final stage                                     top run 20      top run 21
==============================================  ==============  ==============
setup, SS, func                                 +10.34 ps       +17.32 ps
hold, SS, func                                  +25.02 ps       +7.70 ps
hold, FF, func                                  +1.38 ps        **-4.99 ps**
hold, FF, shift                                 +1.38 ps        +0.65 ps
clk register skew, SS / FF (own check, 60 ps)   135.0 / 112.3   132.9 / 111.2
SRAMs against the register mean, SS (30 ps)     -31.4 ps worst  -25.1 ps worst
==============================================  ==============  ==============

The miss is one path at FF in func: ``u_dedisperser.g_tree[1].u_ram.
read_data[32]_reg/QN`` straight into the scan input of
``u_dedisperser.u_tree.entry_b[308]_reg``, a chain link between two gated
groups whose clocks arrive 275.9 and 318.0 ps after the edge. The
threshold-voltage pass found two endpoints under 5 ps and made the one
buffer it found on them RVT; this path has no buffer or inverter to swap, so
the pass left it, and the stage does not stop on a hold miss that its last
pass could not treat. At the first routing this scan input stood over the
slew limit (333.7 ps at SS), so the ECO's slew repairs rebuilt the net; in
the final netlist it is 1.2 fF and the flop's output drives the scan input
directly. Run 21 was stopped before sign-off and is not adopted. The buffer did what it was for at the tree (the SRAMs now lie
within the own check's 30 ps); the views and the view check were not run on
it, so its effect on the ``clk`` ports' 7 to 11 ps is not measured.

Next step: the pass after the ECO's routing needs an answer for a path
without a buffer, a hold buffer at the scan input or an RVT flop of the same
footprint, and the stage must stop on a hold miss it leaves.

After make signoff
------------------

- ``make handoff`` on what the run left took 6 minutes (its views kept) and
  checked 30 pieces at both levels; ``make check-handoff-fails`` saw its
  broken copy fail.
- The layout picture ``runs/sprat_dde_routed.png`` was drawn from this run's
  GDS. The IR maps that ``make ir-map`` wrote to ``runs/ir`` came out
  byte-identical to those of top run 20.
- ``.ci/run`` on a fresh clone of ``920f501`` with an empty HOME passed in
  21.8 minutes.
