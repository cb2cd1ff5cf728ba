Top closure: routing, sign-off and the hold ECO
===============================================

Top run 11 took the top from its new floorplan (the partition's views of
partition run 12, the new power grid) through the new clock tree (run record
13), routing with hold repair, a hold ECO and sign-off. Its placement and tree
were built before the function SDC gave ``scan_out`` a setup false path (run
record 14); routing, the ECO and sign-off read the SDC with it.

Routing
-------

Global routing had no overflow (16.3% of the resources on M2 to M7, 4% of
M7). The routing stage's hold repair, on global-route estimates and with the
resizer's buffer bound raised to 40%, finished, and detailed routing ended
with 0 violations in its fourth iteration::

    [INFO DRT-0199]   Number of violations = 0.
    worst slack max 18.65          (function, SS, extracted)
    worst slack min -37.67         (function, FF, extracted)

Sign-off on the routed top
--------------------------

``signoff run`` on that database: ``SIGNOFF FAIL``, 22 checks passed. The
structure, crossings and levels checks failed only on pending rows that no
longer failed (they were removed). Open against the old rows:

============================  ==============================  ==============================
item                          top run 8 (old tree, old grid)  top run 11 after routing
============================  ==============================  ==============================
setup slack, SS               +14.8 ps                        +18.65 ps
hold slack, SS / TT / FF      -194.9 / -155.2 / -135.3 ps     -0.6 / -13.4 / -37.7 ps
hold endpoints missing, FF    up to 4,099                     409 of 24,588
register clock slew, TT       168.2 ps                        passes (under 60 ps)
port-register skew, SS        130 ps (16 registers)           76 ps (3 registers)
slew, SS                      0.883 ns (scan inputs)          0.376 ns on 65 pins
IR drop, VDD / VSS (command)  6.96% / 9.59%                   2.67% / 5.00%
DRC, LVS, routing             clean                           clean
============================  ==============================  ==============================

The slew misses lie on long data wires, from the tree RAMs' read registers and
in the collector, which the routing stage had repaired on global-route
estimates. The IR figures are the command's, which draws each partition's
current at one node (run record 12).

Hold ECO
--------

The top's hold ECO now works on its first routing, in function and then
shift, with the extracted wires read back from a SPEF at SS and FF (the
flow's ECO and report stages had timed routed databases with pin loads only,
run record 14). A delay buffer went ahead of each endpoint under 10 ps of
hold slack, four rounds a mode::

    ECO hold func round 1: 1505 endpoints under the margin
    ECO hold func round 2: 476 endpoints under the margin
    ECO hold func round 3: 166 endpoints under the margin
    ECO hold func round 4: 43 endpoints under the margin
    ECO hold shift round 1: 2 endpoints under the margin
    ECO hold shift round 2: 0 endpoints under the margin

The top was then routed again from scratch (0 violations) and written to
GDS.

Sign-off after the hold ECO
---------------------------

==============================  ==============================  ==============================
item                            after routing                   after the hold ECO
==============================  ==============================  ==============================
setup slack, SS                 +18.65 ps                       +3.1 ps
hold slack, SS / TT / FF        -0.6 / -13.4 / -37.7 ps         -4.5 / -5.9 / -18.0 ps
hold endpoints missing, FF      409 of 24,588                   315 of 24,588
register clock slew, TT         passes                          62.5 ps on 8 pins
port-register skew, SS          76 ps (3 registers)             50.9 ps (3 registers)
slew, SS                        0.376 ns on 65 pins             0.474 ns on 131 pins
IR drop, VDD / VSS (command)    2.67% / 5.00%                   2.67% / 5.00%
==============================  ==============================  ==============================

The ECO mended most of the hold misses it had timed, but routing the whole
top again moved the wires: new FF misses appeared on scan hops in the
collector, the clock slew and the data slew got worse, and setup lost 15 ps.
Flat timing of this database (both netlists and every copy's parasitics) read
the same setup (+3.06 ps) and hold (-4.48 ps at SS, -17.97 ps at FF) as
sign-off, and the partition's own hold inside the flat top was what it is
alone (23.1 ps at SS, 5.5 ps at FF).

``make ir-map`` on this run: the top's own cells drop 8.0 mV on VDD (1.27%)
and 6.7 mV on VSS (1.07%), and with the partition's 4.7 and 4.3 mV both levels
read 2.53% and 2.19% at 1.25 times the virus power, against 3%.

What follows: the hold ECO now runs ``repair_design`` on the extracted wires
before the delay buffers (29 nets at SS). A hold repair that keeps the routed
wires (an incremental route of the touched nets) would stop the loop of
repair and reroute; the flow's earlier incremental attempts crashed the
detailed router, as the ECO stages' comments say.

Second ECO: repair_design first (failed)
----------------------------------------

The same ECO with ``repair_design`` on the extracted wires ahead of the delay
buffers (29 nets at SS, 19 buffers) was routed and signed off as well:
``SIGNOFF FAIL``, 25 checks pass.

==============================  ==============================  ==============================
item                            first ECO                       second ECO
==============================  ==============================  ==============================
setup slack, SS                 +3.1 ps                         -57.1 ps (5 endpoints)
hold slack, SS / TT / FF        -4.5 / -5.9 / -18.0 ps          -9.6 / -15.1 / -35.5 ps
hold endpoints missing, FF      315                             257
register clock slew, TT         62.5 ps on 8 pins               passes
port-register skew, SS          50.9 ps                         passes
slew, SS                        0.474 ns on 131 pins            0.673 ns on 227 pins
==============================  ==============================  ==============================

Both ECOs route the whole top again, and the differences come mostly from
that rerouting, not from the 19 buffers: the worst setup path
(``u_dedisperser.block_index[1]_reg`` to ``u_dedisperser.u_tree.draining_reg``)
and the worst slew (``collect_data[691]_reg/SI``, 0.67 ns) lie on nets the
repair did not touch. The setting is left off, so that the flow builds the
first ECO again. Its database was overwritten by the second in this pass; the
figures of the first ECO in the README come from its sign-off run. The
routed picture in ``runs/`` is of the second ECO. Its figures were not
recorded in ``runs/signoff.csv``, which still holds those of top run 8.
