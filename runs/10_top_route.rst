Routing of the top
==================

Top run 8 routed the top from its clock tree (run record 09) on M2 to M7,
with the M7 reservation and the partitions' M7 landings in place.

- Global routing: no overflow (16.7% of the resources used), 2 min.
- Repair on global-route parasitics: setup went from -75.5 ps to +11.9 ps
  (67 buffers for slew and load, 14 for timing, 158 cells resized, 121 of
  them to another threshold voltage). The hold repair was not run (setting
  ``route_hold_repair``), see run record 09.
- Detailed routing: 636,728 um of wire and 611,940 vias in 60 minutes on
  8 threads; the violations fell 20,421, 2,967, 2,584, 212, 16, 5, 5, 0 over
  the rounds. No antenna violation (the kit has no antenna rules, so this
  is a check only).

The stage's own timing of the routed top, one corner a session::

    func  SS: worst slack max 32.69  worst slack min -213.53
    func  FF: worst slack max 220.52 worst slack min -132.79
    shift SS: worst slack max 816.38 worst slack min -38.54
    shift FF: worst slack max 907.11 worst slack min -29.02

The hold misses come from the clock tree: the worst path at SS launches at a
collector row register behind seven balance buffers and its gate and
captures at a register behind another chain of them, each built
differently. Hold repair and the hold ECOs wait for the next clock tree.
