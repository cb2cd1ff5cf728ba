Constraints after the wires, the resets' arcs, and the top's view check traced
==============================================================================

This record covers three findings on top run 14's final databases, none of
which changes a layout, and top run 18 (below), the top built again on the
partition's views with tables and on the flow fixes that the findings led to.

The register that the port budgets count from
---------------------------------------------

The constraints take the port budgets from the register nearest the mean clock
arrival (Sprat-DDE specification, Port budgets), and pick that register from
the arrivals that the timer has when they are read. Sign-off reads its SPEF
first. The flow's sessions read the constraints first and the extracted wires
after them, since ``extract_parasitics`` fills the database only, so they
picked the register on pin loads alone:

================  =============================  ===================================
level, mode, SS   sign-off                       hand-off SDC, constraints first
================  =============================  ===================================
top ``clk``       ``u_dedisperser.u_tree.``      ``u_dedisperser.g_tree[0]...``
                  ``entry_a[0]_reg``
top ``reg_clk``   ``reg_rdata[31]_reg``          ``reg_rdata[26]_reg``
partition         ``detect_lane1[26]_reg``       ``u_butterfly_engine.s3_address1...``
================  =============================  ===================================

Reports, views and the hand-off constraints now read the wires, then the
constraints, then the wires again so that the port loads count. The hand-off
SDCs name sign-off's registers. The views' check values do not depend on the
register, since each counts from the port's own arrival, and moved by
rounding only; the partition's views came out byte-identical. In top run 16
the same order in the routing stage is what left setup 14.9 ps short at SS:
its budgets counted from a register 28.8 ps from sign-off's. The layout
stages are changed in top run 18.

The resets' arcs
----------------

The resets' paths are under ``set_max_delay -ignore_clock_latency`` from the
port, and their arcs kept ``write_timing_model``'s figures, 53.4 ps off at SS.
The same bound applies from the port when the level above reads the view, so
the arc's setup value is now the check's own margin and the path's delay. The
top's view check (run 14's databases, both models read) then gives 0.02 ps on
both resets at SS and FF.

The offset at the ``clk`` ports
-------------------------------

Every other ``clk`` port differed by the same 12 to 16 ps at SS (7 to 8 ps at
FF), the ``reg_`` ports by under 2.5 ps. Two runs of the check in a scratch
copy, on the same views and netlists, found the cause:

=================================================  ==============  ==============
check's ``clk`` port, views' tables                ``clk`` ports,  ``clk`` ports,
                                                   SS              FF
=================================================  ==============  ==============
driving cell on ``clk`` (the constraints)          12 to 16 ps     7 to 8 ps
no driving cell on ``clk``, tables at the          12 to 14 ps     1.5 to 1.9 ps
driving cell's slew
no driving cell on ``clk``, tables at an ideal     0.5 ps          --
clock slew                                         (one port 5.4)
=================================================  ==============  ==============

The constraints drive ``clk`` with a BUFx4. Into the model's ``clk`` pin, one
lumped 51.2 fF, it is slower than into the netlist's clock port net (48.6 fF
of wire and the inputs of the root buffer and the partitions' branch buffers,
200 ps of slew at SS), whose resistance
shields part of its load; and the clock slew at the root buffer moves the
whole tree's latency at SS. ``write_timing_model``'s checks and tables are
scalar in the clock's slew, so no table can carry both. With the driving cell
taken off in the third run, the ``reg_`` ports moved by 7 ps the other way,
as their tables still carried the driving cell's slew. A buffer at the clock
port, so that the pin carries one buffer input and no wire, would make the
model and the netlist see the same driver; that is a layout change, not yet
made.

The chain ports
---------------

The chain inputs' worst setup in shift (44.6 ps at SS) and the chain outputs'
earliest clock-to-output (35.8 ps) come from paths through the partitions.
``scan_in[7]``'s worst path ends at ``u_partition_0/smp_data_q[57]_reg/SI``,
which the top's views session times through the partition's Liberty view.
That view's checks carry no derate and its clock-to-output has one table for
early and late (the partition's own view check: 27.9 ps), so the top's view
inherits its error. The partition's views with tables, and the top's views
session reading the partition's early view, are part of top run 18.

Top run 18
----------

The top was built again from placement on the partition's views with tables
(the partition's layout and sign-off unchanged; its views check passed at
3.6 ps), with three changes to the flow, each from a cause found in top runs
16 and 17:

- The clock tree stage splits a free-running registers' leaf whose registers
  span more than 70 um (width and height added) until each part fits, with
  each part's buffer at its registers' centre: 72 leaves became 99.
- The ECO reads the extracted wires before its constraints, so that the port
  budgets count from the register that sign-off takes, repairs setup on the
  extracted wires, and mends slew with a 20% margin.
- After its routing the ECO extracts the new wires and makes the LVT and SLVT
  buffers and inverters on every hold path under 2 ps RVT, taking a swap back
  where function setup through the cell falls under 5 ps, in place of the
  named cell of top run 14.

Sign-off gave ``SIGNOFF FAIL``, 26 checks passed. Clocks, electrical and IR
passed, which runs 16 and 17 had failed, and setup read +6.9 ps. Four checks
failed:

- slack: hold -0.99 ps at FF on one endpoint,
  ``u_collector.slot_block[1]_reg`` to ``g_collect[1].u_ram.collect_request_reg``,
  whose path holds no LVT or SLVT cell. It had stood above the ECO's 10 ps
  margin before the ECO's routing.
- routing and drc: 30,700 Min_Area markers on M2 and 6,112 of corner
  spacing on M2 to M6.
- lvs: 18 wire ends on M2 missing from the GDS.

The last three have one cause. ``extract_parasitics`` rewrites the routed
wires in the database: a DEF written before and after it on run 18's first
routing had 88,498 and 443 ``RECT`` entries, the router's patches lost. The
ECO's threshold-voltage pass extracted the new wires and then wrote the
database. The wires it left ended in 3 nm tails with no extension, which
KLayout's DEF reader joined to the segment before them, so that the
segment's extension went missing from the GDS. The ECO now writes the routed
database before it extracts, chooses the swaps on the extracted copy, and
makes them in a child session on the written database. The ECO's hold
margin goes from 10 to 15 ps, since the endpoint above moved 11 ps with the
ECO's routing.

Top run 19
----------

Top run 18's ECO again, from its first routing, with the routed database
written before the threshold-voltage pass and the ECO's hold margin at 15 ps.
Its rounds buffered 4,783, 1,092, 325 and 57 endpoints in function and 8 in
shift; the pass after its routing made two buffers RVT, and one endpoint kept
1.98 ps at FF with no LVT or SLVT cell on its path. The final DEF kept the
router's patches (94,413 ``RECT`` entries), and KLayout read it without a
warning.

Sign-off gave ``SIGNOFF FAIL``, 28 checks passed, electrical failed:

=====================================  =================  =================
figure                                 top run 14         top run 19
=====================================  =================  =================
setup, SS                              +7.1 ps            +9.5 ps
hold, worst (FF)                       +0.9 ps (shift)    +1.98 ps
register clock slew at TT              56.2 ps            48.6 ps
port registers against the mean        23.4 ps            35.9 ps
IR drop, worse rail                    0.96%              1.05%
placed cells                           57,890             60,776
routing, DRC, LVS                      clean              clean
slew at SS                             pass               0.3291 ns on 10
                                                          pins (0.32 ns)
register skew, own check, SS / FF      131.4 / 114.3 ps   130.5 / 108.8 ps
=====================================  =================  =================

The ten pins are loads of one net, ``net8439``: the buffer ``place8439``
(BUFx5) drives 12 loads over 81 um by 5 um. The ECO mended slew with a 20%
margin on the first routing, and its own routing then made the net longer.

A slew stage was tried on run 19's routed database (``flow/eco_slew.tcl``,
not kept): the driver of each net within 3% of the limit got a faster
threshold voltage of the same footprint, chosen on an extracted copy and
made by a child session. It made three drivers faster and brought this net
to 320.2 ps in the flow's session, with ``place8439`` already SLVT, so the
net still stands over the limit; it needs a buffer, which needs routing.

What stands
-----------

Top run 14 and the partition's ``write_timing_model`` views stand, with the
flow as committed. Runs 18 and 19 were built from a copy of the flow with
the changes above, which close every class but this one net's slew: the
partition's view check (3.6 ps), the top's setup against sign-off's port
reference, its clock slew, hold after the ECO without named cells, and the
GDS. The next run takes the ECO's slew margin beyond the lengthening that its
own routing brings, or buffers such a net before that routing.

The flow of runs 18 and 19 against the committed flow is in
``runs/22_top_run19_flow.patch`` (written by ``git diff``); it applies to the
commit that adds it.
