Timing views from the level's own paths, top runs 16 and 17, clock tree trials
==============================================================================

The view check compares each level's timing views with its netlist at every
port group and fails beyond 5 ps. Both levels failed it: the partition by up
to 27.9 ps at SS, the top by up to 209.6 ps. ``write_timing_model`` writes
each clock-to-output arc from the latest path only, and leaves the 5% derates
out of its setup and hold checks. This record covers the views, the two top
runs built on the partition's new views, and two trials on the top's clock
tree skew. None of the layouts of this record is kept: top run 14 stands.

Views
-----

``flow/view_tables.tcl`` runs in each corner's views session after
``write_timing_model``, and ``scripts/view_tables.py`` puts its figures into
the model:

- Each input's setup and hold values come from the level's own paths, with
  the constraints' derates and without clock uncertainty. An input without an
  input delay in function (the scan inputs and enable) is timed from each
  clock in turn.
- Each clock-to-output table comes from the latest and the earliest arrival
  at the port at every load of the table, each divided by the derate that the
  level above applies. The earliest go into a second model,
  ``NAME_CORNER_early.lib``, which a timer reads with ``read_liberty -min``.
- The inputs take the slew of the level's driving cell, measured in a session
  of its own, since a driving cell can't be taken off again, but not its
  delay. Without that slew the clock-to-output tables were 9.8 ps early at SS
  and, with the clock's slew alone, the input checks 9 ps off.
- The script fails, and writes nothing, when any check or table of the model
  has no figure. It did so on a listing with one table row taken out.

On the partition's sign-off outputs the view check (``make view-check``, both
models read) went from 27.9 ps (hold at ``scan_in[7]`` in shift at SS) to
3.6 ps (setup at ``smp_data[18]`` at SS) and passed. The broken run, with the
corners' models swapped, failed on 80 groups. The late tables moved by up to
10.3 ps at SS, and checks by up to 31.4 ps (hold at ``scan_en``).

Top run 16
----------

The partition's new views are inputs of the top's placement, so the top was
built again from there (its floorplan and grid were kept, since the LEF did
not change). After routing, hold read -53.6 ps at SS and -45.6 ps at FF
(run 14: -0.6 and -37.7) on scan hops between clock groups, and the ECO
buffered 1,640, 494, 92 and 15 endpoints in its four rounds. Two scan hops
into the collector RAMs' registers missed hold at FF by 3.0 and 2.0 ps after
its routing, each through the four delay buffers that the rounds allow, and
those buffers were made RVT in the final stage (+1.3 ps after).

Sign-off gave ``SIGNOFF FAIL``, 26 checks passed:

- slack: setup -14.9 ps at SS from ``s_axis_tvalid`` into 19 of the input
  buffer's ``entries`` registers (158 ps in all). The command takes
  ``u_dedisperser.u_tree.entry_a[85]_reg`` for the port budgets, whose clock
  arrives at 579.7 ps; the flow's one-corner session took another register,
  28.8 ps earlier, and read +13.9 ps there. The capture registers sit behind
  a free-running leaf 40 ps ahead of the register mean.
- clocks: 94.8 ps of clock slew at TT against 60 ps on 34 register clock
  pins, behind four free-running leaves whose registers span 89 to 121 um.
- electrical: 0.3223 ns of slew against 0.32 ns at SS on one scan hop, a
  flop's output over 76 um.
- record: the setup figure against the recorded +7.1 ps.

Register skew read 130.6 ps at SS and 108.3 ps at FF (run 14: 131.4 and
114.3), setup in the flow's reports +13.9 ps, power 230.9 mW.

Top run 17
----------

The ECO was run again from run 16's routing with three additions: register
leaves wider than 88 um split in two (six leaves), the ``s_axis_tvalid``
fan-out (five cells) made SLVT, and the ECO's slew margin raised to 20%. The
split leaves lose their wires before extraction, so the ECO chose its hold
buffers on them with pin loads only. After its routing hold read -12.5 ps at
FF on nine endpoints, six of them registers on the split leaves, and setup
+10.4 ps. The run was not taken further.

What stands
-----------

A third top run, with the leaves split at the clock tree stage where routing
and the ECO see their wires, would need about two hours to sign-off. Instead
the partition's views stay as ``write_timing_model`` writes them, and the
tables are written for the top's views alone (``view_tables`` in the top's
settings), which feed the hand-off and no sign-off. With the partition's
views byte-identical to those of top run 14, every stage stamp of the top
matched the flow, and top run 14's databases and sign-off stand.

The top's views
---------------

Written on top run 14's final database with the tables, the top's views
needed two more rules. Function has a false path for setup to the chain
outputs, so the exceptions to the outputs are taken off once the model is
written, since none changes an arrival. The resets' paths are under
``set_max_delay -ignore_clock_latency``, which a setup or hold value can't
express, so those six arcs keep the model's own figures (the script lists
them as kept). The two low address bits reach no pin and have no arc.

``make view-check`` on the top (both models read):

========================================  =================  =================
group and quantity, worst at SS           before (run 14)    with the tables
========================================  =================  =================
``m_axis_`` early clock-to-output         209.6 ps           15.3 ps
``s_axis_`` setup                         -45.8 ps           -15.7 ps
``reg_`` setup                            -22.5 ps           +2.5 ps
resets, setup                             -53.4 ps           -53.4 ps (kept)
chain inputs, setup in shift              -63.9 ps           -44.6 ps
chain outputs, early clock-to-output      29.9 ps            35.8 ps
========================================  =================  =================

The check still fails. Apart from the resets and the chain ports, every
``clk`` port is off by the same 12 to 16 ps at SS (7 to 8 ps at FF), while
the ``reg_`` ports agree within 2.5 ps. We take the offset to come from the
model's ``clk`` pin, which loads the driving cell with one lumped 51 fF where
the netlist's clock net shields its load; it has not been proven. The broken
run (corners swapped) failed as it should. ``make handoff`` wrote 27 pieces
with the three early models, and its broken copy failed.

Clock tree trials
-----------------

Both trials ran the clock tree stage alone on top run 14's placement and are
judged on its estimated arrivals, where run 14's tree read 126.0 ps of
register skew at SS. Neither was kept.

=========================================  =============  ==============  ==========================
trial                                      skew, SS       skew, FF        note
=========================================  =============  ==============  ==========================
run 14's tree                              126.0 ps       --              insertion mean 562 ps
A: ``-distance_between_buffers 30``        125.3 ps       102.2 ps        insertion +40 ps, one
                                                                          SRAM 50.7 ps off the mean
B: a buffer at the far loads of a tree     124.7 ps       96.5 ps         13 buffers, on the
net whose loads arrive 20 ps apart                                        collector stages' nets
=========================================  =============  ==============  ==========================

The routed arrivals of run 14 show where the skew lies. The 11,120 ``clk``
registers hang on 740 leaf nets; within a leaf they spread by 11.6 ps at
most, while the leaves' means run from 483 to 612 ps at SS. The collector
stages' gated groups hold both tails. Each stage's 384 registers span x = 185
to 335 um, the gate and its first buffers sit at x = 273 to 290 um, and a
level buffer reaches seven of its eleven leaves over 80 um of one wire. In
``g_stage[2]``'s row group those leaves' inputs arrive at 571 to 580 ps at SS,
the group's other leaves at 484 to 557 ps. The
clock tree stage's estimates show the same shape but follow the routed
arrivals loosely (a correlation of 0.48 over the leaves, 24 ps standard
deviation). Trial B's buffer still sits at the far end of the long wire and
adds its own delay, so the far leaves gained nothing. The next step is to
clone each collector stage's clock gates beside their far registers, fed from
the free-running tree there, which changes the netlist's clock gating and
needs a design review and an equivalence run first. It has not been tried.
