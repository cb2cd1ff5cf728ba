Top run 13: a rebuild from an empty build, the incremental hold ECO and sign-off
===============================================================================

Top run 13 and partition run 13 were built from an empty ``build/`` at commit
``6036524``, on a new machine, with every stage of ``make signoff`` run by hand:
the partition's flow and the top's synthesis side by side, then the top's flow
and the partition's sign-off side by side. The stages and their inputs are
those of ``make signoff``; only the order and the overlap differ. Its sign-off
runs were made at ``0b3a507`` and the final commit of this record, after the
two changes below.

Partition
---------

The partition rebuilt to the figures of partition run 12 and gave ``SIGNOFF
PASS`` (29 checks): setup +58.4 ps, hold +5.5 ps at FF, 20,192 cells,
16,570 um2. Its own checks (floorplan, clock tree, scan shift, four-state, IR
map, each with its failing run) pass, and its view check fails as before (27 ps
at SS, a pending row).

Top: routing
------------

Routing reproduced top runs 11 and 12 (setup +18.65 ps at SS, hold -37.67 ps
at FF on the extracted wires, 0 detailed-route violations).

Top: the incremental hold ECO
-----------------------------

The hold ECO now works on the first routing (``flow/eco_incremental.tcl``): it
reads the extracted wires back for each corner, repairs slew on them, puts a
delay buffer ahead of each endpoint under 10 ps of hold slack (four rounds in
function, then shift), moves three output-select registers onto their
neighbours' clock leaf, places only the new and resized cells, and routes
globally only the nets that it touched; the other nets keep the guides of the
first routing::

    [INFO RSZ-0038] Inserted 82 buffers in 89 nets.
    ECO hold func round 1: 1506 endpoints under the margin, 1506 buffered, 0 kept for setup
    ECO hold func round 2: 476 endpoints under the margin, 476 buffered, 0 kept for setup
    ECO hold func round 3: 166 endpoints under the margin, 166 buffered, 0 kept for setup
    ECO hold func round 4: 43 endpoints under the margin, 43 buffered, 0 kept for setup
    ECO hold shift round 1: 2 endpoints under the margin, 2 buffered, 0 kept for setup
    worst slack min 10.08
    ECO: 2275 cells new, resized or moved, 3827 nets touched

Detailed placement moved no cell more than 25 um. A first trial kept the
first routing's wires on the untouched nets: the detailed router then routed
every guide again and met the old wires as obstacles, with 1.8 million
violations in its first pass against 12,589 from scratch, and it was stopped.
The flow now takes up every signal wire after the incremental global route,
and the detailed router follows the guides: 18,600, 2,401, 1,755, 45, 4, 3, 3
and 0 violations over its iterations, 36 minutes for the stage at 8 threads.

Top: first sign-off (commit ``6036524``)
----------------------------------------

``SIGNOFF FAIL``. Setup, slew, clock slew and port-register skew passed, and
the command asked for the pending rows of electrical and clocks to go. Two
items failed:

- Hold: one endpoint of 24,588, ``u_dedisperser.collect_data[441]_reg`` to
  ``collect_data[691]_reg/SI``, -9.25 ps at SS, -5.97 ps at TT and -5.72 ps at
  FF, a scan hop between the read clocks of two collector RAMs, through the
  slew-repair buffer ``wire24538`` (BUFx2, SLVT) that the ECO had timed with
  pin loads only.
- Gate-level simulation of the final netlist: 10 of 20 runs, every test from
  random start ``seed3``, stopped at 3 ns on the partition's frame-start
  assertion in ``u_partition_1``. The top's reset pipeline had powered up with
  a pulse that armed the partition's checks on one reset cycle while the
  state upstream was still random. The top's own assertions already waited
  until their check code had stood for eight cycles; the partition's did not.

Fixes (commit ``0b3a507``):

- The partition's assertions (``dde_partition``, ``dde_butterfly_engine``,
  ``dde_chirp_store``, ``dde_overlap_buffer``) wait as the top's do. Both
  synthesised netlists are byte-identical, so no stage after synthesis ran
  again.
- The final stage makes ``wire24538`` RVT, of the same footprint and pins
  (the final settings' ``hold_vt_swaps``). Timed on the extracted wires before
  the run: +14.2 ps at SS and +1.7 ps at FF.

Top: sign-off (this record's commit)
------------------------------------

A second sign-off at ``0b3a507`` ran while the partition was being signed off
again, and read 0.76% on VDD and 0.91% on VSS with the command. Its power
check had found the partition's run folder emptied by that run and took each
partition at zero power (its note said so, where the run before it counted
each partition with the 45.13 mW of its own run). It was stopped and its
figures were not recorded: the top is signed off only after the partition's
run has finished, as ``make signoff`` orders them.

The run that counts, at ``0b3a507`` with the pending list of this record's
commit: ``SIGNOFF OPEN``, 28 checks passed, open only on the IR drop that the
command reads with each partition at one node (the ``tool:`` row), figures
recorded in ``runs/signoff.csv``.

==============================  ==============================  ==============================
item                            top run 11, after its ECO       top run 13
==============================  ==============================  ==============================
setup slack, SS                 +3.1 ps                         +7.1 ps
hold slack, SS / TT / FF        -4.5 / -5.9 / -18.0 ps          +8.2 / +3.8 / +0.9 ps (shift)
hold endpoints missing          315 of 24,588 at FF             none of 49,432 timed
register clock slew, TT         62.5 ps on 8 pins               56.2 ps
port-register skew, SS          50.9 ps (3 registers)           23.4 ps
slew, capacitance               0.474 ns on 131 pins            pass
gate-level simulation           pass                            20 of 20 (after the fix)
DRC, LVS, routing               clean                           clean (DRC on 252 of 1,260
                                                                windows)
IR drop, VDD / VSS (command)    2.67% / 5.00%                   2.67% / 5.00% (``tool:`` row)
power at SS, workload           231.2 mW                        231.3 mW
placed cells                    57,807                          57,890
==============================  ==============================  ==============================

``make ir-map`` on this run: the top's own cells drop 8.0 mV on VDD and 6.8 mV
on VSS, and with the partition's 4.7 and 4.3 mV both levels read 2.53% and
2.19% at 1.25 times the virus power, against 3% a rail.

The own clock-tree check still fails: ``clk`` register skew 131.4 ps at SS and
114.3 ps at FF against its 60 ps, and three SRAMs 33 to 35 ps after the
register mean against its 30 ps (a pending row). The specification's clock
items (clock slew, port-register skew) and hold pass.

Own checks on top run 13
------------------------

=================================  ==========================================================
check                              result
=================================  ==========================================================
floorplan, and its failing run     19 pass; the spoiled copy fails 3 items, as it should
clock tree                         fails: ``clk`` skew 131.4 ps at SS, 114.3 ps at FF (60 ps)
scan shift, four-state             pass, with their failing runs
IR map                             pass: 2.53% VDD, 2.19% VSS at 1.25 times the virus power
flat timing                        fails: hold -8.43 ps at FF in shift at ``scan_in[43]``
view check                         fails: up to 209.6 ps (early clock-to-output, SS)
=================================  ==========================================================

Flat timing read the same setup (+7.10 ps) and function hold (+8.16 ps at SS,
+1.75 ps at FF) as sign-off, and the partition's own hold inside the flat top
was what it is alone. In shift mode it read -8.43 ps at FF and +1.88 ps at SS
from ``scan_in[43]`` to ``access_word[6]_reg/SI``, where sign-off reads
+0.93 ps. The path is the top's own, and the difference lies in the input's
reference: the port delays count from the register nearest the mean clock
arrival, chosen by the sign-off's SDC helper among the registers that the
session sees. With each partition as its timing view those are the top's
11,213 registers, and the choice is ``u_tree.u_shifter.previous_a[180]_reg``
(306.2 ps at FF); in the flat netlist the partitions' 9,788 registers join
them, and the choice is ``g_collect[0].u_ram.collect_data[235]_reg``
(296.9 ps). Which mean the specification's port budgets mean is not settled.

The top's timing views (written in three sessions from the final database)
differ from the flat netlist beyond the 5 ps tolerance in every port group.
The largest is the early clock-to-output of ``m_axis_tdata``, up to 209.6 ps
later in the view at SS: these outputs leave through paths of very different
length, and each arc of the model has one table for early and late. Input
setup and hold are up to 53.4 and 31.0 ps short at SS, as for the partition's
views, since the model leaves the 5% derates out of its constraints.

Sign-off at the release commit
------------------------------

Both levels were signed off again at ``8839e1f``, whose RTL differs from
``0b3a507`` only inside assertions (a first version, ``d6da5f1``, put a
``let`` declaration under an Icarus switch and failed the design check's
``rtl/tool_switches`` item at both levels; those runs were stopped):

- Partition: ``SIGNOFF PASS``, 29 checks, the same figures.
- Top: 28 checks passed, IR open on its ``tool:`` row, and the figures equal
  to those recorded (the record check passed, 16 items). The levels check
  failed, since the partition's run of that commit had been written to
  another folder and the default one still held the run of ``0b3a507``,
  whose RTL had changed since. With the new partition run in its place,
  ``signoff run --only levels`` passed. The top's verdict at ``8839e1f`` is
  therefore ``SIGNOFF OPEN`` on IR alone, made of one full run and that one
  check run again, not of a single run.
- CI (``.ci/run``, a fresh clone, an empty HOME) passed at ``8839e1f`` in 24
  minutes, 12 of 12 steps, on a machine busy with the sign-off runs.

``make handoff`` wrote the 24 pieces of the hand-off from these databases and
``make check-handoff`` passed (its failing run failed, as it should).

Not done in this pass: a ``make signoff`` in one invocation at the final
commit (it takes about five hours); the stages above are its steps, run by
hand from an empty build.
