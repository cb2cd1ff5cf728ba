Top run 14: the partition's supply pins at its landings, and sign-off PASS
=========================================================================

Top run 13 gave ``SIGNOFF OPEN`` with one item open, the static IR drop as
the sign-off command reads it (2.67% on VDD and 5.00% on VSS against 1.5%).
The command draws a hardened block's current at one node tied to the centres
of the block's supply pins. The partition's abstract had each M6 strap as one
pin across the whole partition, so the command tied the 71.6 mA of a
partition to the middle of its straps, and it entered the top's grid at two
of the 21 landing columns (run record 12). The layout feeds the partition at
every landing, and the partition's own IR run is fed at those points alone.

Change
------

Commit ``159555b``. The partition's views stage (``flow/views.tcl``) now
writes the abstract's supply pins as the landings themselves: one piece of
each M6 strap, 1.08 um wide, centred on each crossing of a top M7 strap
(``landing_pin_width`` in the partition's settings, section VIEWS), 294 on
VDD and 280 on VSS. The rest of each strap stays inside the abstract's M6
obstruction, as before. The stage stops if a strap meets no landing. The
pieces are wider than the top's 0.544 um M7 straps, so each landing's V6
array still covers the whole crossing.

Rebuilding the views changed only the LEF: the three Liberty files and the
netlist are byte-identical. The partition's final stage ran again because a
blank line now closes its settings section, and wrote a byte-identical
database, DEF and GDS.

Rebuild of the top
------------------

The LEF is an input of the top's floorplan, so the top was built again from
its floorplan in the main build (``make final NAME=sprat_dde``, 8 threads),
with the partition's sign-off run of ``159555b`` beside it:

- The pdn stage drew the same supply shapes and vias as top run 13, 68,529
  on VDD and 68,613 on VSS, equal shape for shape (one M7 strap listed in
  another order).
- Placement, clock tree and routing reports are byte-identical to top run
  13's, and so is the hold ECO's extraction apart from its date line. The
  final netlist is byte-identical, and the final timing reports too.
- Stage times: pdn 143 s, clock tree 350 s, routing 2,794 s (with a second
  build running beside it), hold ECO 1,676 s, final 44 s.

Sign-off
--------

Partition at ``159555b``: ``SIGNOFF PASS``, 29 checks, the figures of
partition run 13.

Top at ``88a98ae`` (the flow of ``159555b``, with the pending rows of the IR
drop and of flat timing removed): ``SIGNOFF PASS``, 30 checks passed, not
applicable: frozen, antenna, rebuilt, faults. The record check passed (16
items), so the recorded figures stand.

==============================  ==============================  ==============================
item                            top run 13                      top run 14
==============================  ==============================  ==============================
verdict                         ``SIGNOFF OPEN`` (IR)           ``SIGNOFF PASS``, 30 checks
IR drop, VDD (command)          2.67%, at a partition node      0.80%, 5.05 mV at
                                                                ``clkbuf_3_7_0_clk``
IR drop, VSS (command)          5.00%, at a partition node      0.96%, 6.05 mV at
                                                                ``free_delay_8_349885``
partitions' nodes, VDD / VSS    up to 16.8 / 31.5 mV            up to 2.23 / 2.30 mV
setup slack, SS                 +7.1 ps                         +7.1 ps
hold slack, SS / TT / FF        +8.2 / +3.8 / +0.9 ps           the same
register clock slew, TT         56.2 ps                         56.2 ps
port-register skew, SS          23.4 ps                         23.4 ps
power at SS, workload           231.3 mW                        231.3 mW
DRC, LVS, routing               clean                           clean (DRC on 252 of 1,260
                                                                windows)
==============================  ==============================  ==============================

The estimate of run record 12, on a copy of the routed top with the pins cut
at the landings by hand, was 0.92% and 0.98%; the rebuilt top reads 0.80%
and 0.96%. The partition's node voltages now stand for the top's grid at the
landings: 0.628107, 0.627768, 0.628181 and 0.627895 V on VDD for partitions
3, 2, 1 and 0.

The same command on top run 13's database, run once more at the start of
this pass with its configuration unchanged (signoff 1.6d), read 2.67% and
5.00% again; the ``tool:`` row had named that reading.

Own checks
----------

- IR map (``make ir-map``), which now adds the partition's own drop to the
  worse of the top's own cells and the top's grid at the partitions'
  landings: 9.75 mV on VDD and 10.33 mV on VSS, 1.94% and 2.05% at 1.25
  times the virus power against 3% a rail (top 5.05 and 6.05 mV, landings
  2.23 and 2.30 mV, partition 4.71 and 4.27 mV).
- Flat timing now reads the port budgets from the top's own registers, as
  the specification and sign-off do (``scripts/flat_reference.tcl``). On the
  netlists and parasitics of top run 13, which top run 14 repeats: setup
  +7.10 ps, hold +8.16 ps at SS and +0.94 ps at FF (shift, ``scan_in[43]``),
  where sign-off reads +7.1, +8.2 and +0.93 ps; the chosen references are
  ``u_tree.entry_a[120]_reg`` at SS and ``u_tree.u_shifter.previous_b[112]_reg``
  at FF. Before the change it read -8.43 ps at FF. Its failing run failed.

The remaining own-check results of this run are in the table of the README;
the clock-tree check and the view checks fail as in top run 13, since the
tree and the views are unchanged.
