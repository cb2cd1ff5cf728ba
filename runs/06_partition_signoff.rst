Partition to GDS and sign-off
=============================

The block of ``04_partition_route.rst``, after its second hold repair, was filled, streamed to GDS with KLayout and run
through the full sign-off command in both modes at SS, TT and FF::

    signoff run signoff/dde_partition.toml -j 8 --out build/sig_partition_full

GDS
---

``scripts/flow_gds.py`` reads the final DEF with the platform's ``asap7.lyt`` but
gives every LEF with its full path, since the .lyt names its LEF relative to the
DEF's folder and a DEF elsewhere loses its vias with only a warning. The kit's cell
layouts are merged in, and the fakeram cells stay empty, as black boxes. Pins come
out on datatype 251, which is what sign-off reads on ASAP7, so no copy to another
datatype was needed. LVS traced every pin and port, and DRC found no marker beyond
the stock ones (10,219 stock markers, 0 violations).

Scan output nets
----------------

The first sign-off run failed ``structure``::

    fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...

The netlist ties the scan outputs low through a buffer each. Stitching moves the ports
to the chains' last flops, but the buffers stay behind on nets that still carry the
ports' names, and the written Verilog merges each of them with its port. Removing the
buffers in the final stage left M1 stubs on the tie net (``rules/Min_Area/M1``, 8
markers in the second run). The final stage now renames those nets instead
(``scan_out_0_unused`` and so on), which changes no shape, and the next runs passed
both ``structure`` and ``routing``.

Hold
----

Sign-off extracts the layout again and times the gated registers in shift mode,
which the flow's OpenSTA sessions can't: with ``scan_en`` held at 1 the clock gates
pass no edge there, so ``report.tcl`` finds no arrival at those registers. The second
run showed::

    fail hold/func/FF: -0.004388 ns (at least 0), u_detector.d2_power[0][47]_reg/QN to cfg_det_shift_q[1]_reg/SI; 2 of 5512 endpoints miss
    fail hold/shift/TT: -0.014421 ns (at least 0), scan_in[6] to u_detector.d1_square_carry[1][24]_reg/SI; 3 of 5520 endpoints miss

Another repair would have cost a full detailed route (incremental routing crashed the
router twice, see ``04_partition_route.rst``) and a full sign-off run, which did not
fit. The final stage instead swaps cells on those paths to RVT, of the same footprint
and pins, which needs no new routing: the eight scan input buffers and the two
launching flops of the func misses (``hold_vt_swaps``). A run of ``--only slack``
then showed func mode clean and shift mode short by 2.9 ps at SS and 8.7 ps at TT, on
the chain heads of ``scan_in[6]`` and ``scan_in[7]``. Those flops sit behind the
detector's d1 clock gate, 24 ps after the mean arrival that the port budget counts
from. Setup met with 34 ps at SS, where the flow's own extraction read 115 ps.

The third run was stopped when the Vt swaps rewrote the database under it, and the
fourth run, with ``--record``, is the one reported here.

Results (fourth run)
--------------------

==================================  ==============  ==================
figure                              result          limit
==================================  ==============  ==================
setup slack, func SS (ps)           +34.3           0
hold slack, func SS / TT / FF (ps)  +25.6 / +13.5   0
                                    / +0.5
hold slack, shift SS / TT / FF      -2.9 / -8.7 /   0
(ps)                                -8.4
clock skew, registers (ps)          26.8
clock latency, SS / FF mean (ps)    251.8 / 146.7
port registers from the mean (ps)   18.0            50
clock slew at TT (ps)               53.1            60
utilisation (%)                     54.4
placed cells                        23,245
router violations                   0               0
DRC violations (stock markers)      0 (10,219)      0
IR drop (%)                         0.75            0.9
power, workload (mW)                45.1
==================================  ==============  ==================

The SRAM power is the estimate of the hand-off sheet, and paths through the SRAMs
are timed with their typical view and a 10% derate, so those figures are estimates.

The verdict was ``SIGNOFF OPEN``. Lock, size, structure, design, grid, equiv,
placement, parasitics, electrical, corners, crossings, lvs, exceptions, clocks,
constrained, sdc, routing, macros, bench, coverage, power, drc, rtl, ir and mutants
passed. ``slack`` (shift-mode hold above) and ``gatesim`` failed and stand in
``signoff/pending``. ``gatesim`` fails on the top's tree-sum assertion from random
starts, in the top's RTL, which the partition's bench runs as RTL around the
partition's netlist. The run wrote the partition's figures to ``runs/signoff.csv``,
so ``record`` compared nothing this time.

Not done: the last shift-mode hold misses were not repaired, since a repair that
adds cells costs a full detailed route here and a full sign-off run. The database is
that of an earlier placement (chains in bands of rows), so it does not yet carry the
chain order of ``05_scan_order.rst`` or the later RTL edits, and it was built by
running the stage scripts in turn. The clock-tree database and the stage logs were
removed from the shared build folder while the route stage ran, so ``make signoff-partition`` has not been
run end to end.

The routed metal (M2 to M6) is drawn in ``dde_partition_routed.png``, from the final
GDS by ``scripts/flow_layout_picture.py``.
