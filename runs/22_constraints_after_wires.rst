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
