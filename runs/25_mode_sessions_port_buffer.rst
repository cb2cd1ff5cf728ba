Each mode on its own constraints in the top's ECO, and top run 24 with a clock port buffer
==========================================================================================

The machine was replaced again and every build folder was empty. The flow
change of commit ``4e4d2c7`` makes the top's hold ECO time each mode of
``eco_hold_modes`` on that mode's constraints alone. Before it, the ECO read
the shift constraints over the function constraints in one session, so the
function case analysis on ``scan_in[*]`` stayed, and the shift rounds never
timed the 52 chain inputs. This record gives the rebuild at that commit and a
second top beside it with the clock port buffer, which was adopted
(``ae27e56``).

Runs
----

- ``make signoff`` started at 14:50 from an empty build at ``86cc084``; its
  partition stages ran unchanged at ``4e4d2c7``, since the flow files that
  they read were the same (the partition's hold ECO was rewritten with the
  same steps in the same order before its stage started). Once the
  partition's views were written (15:17) the loop was stopped and its steps
  were run in two chains by hand, the same ``make`` targets in the same
  order: the partition's sign-off, checks and view check in one, and the
  top in the other, whose sign-off waited for the partition's. 8 threads a
  stage, as pinned in the flow.
- **Partition run 17**: the partition from empty, 29 minutes to its views.
- **Top run 23**: the top at ``4e4d2c7`` (the flow of top run 20 with the
  mode sessions).
- **Top run 24**: the top at the same commit with the flow changes of top
  run 21 (the clock port buffer and a 5 ps margin for the Vt pass) and
  launching flops in the Vt pass, in a second checkout on a copy of
  partition run 17; its flow was then committed as ``ae27e56``, whose stage
  stamps equal the run's (``make final NAME=sprat_dde`` keeps every stage).

Partition run 17
----------------

``SIGNOFF PASS`` with 29 checks; every recorded figure equals partition run
13 to the last digit (setup +58.411 ps, hold +5.514 ps, 3,093.77 um2,
133,167 um of wire, 45.127 mW). Its level checks pass (floorplan 22, clock
tree, scan shift, four-state, IR map 0.75% and 0.68%, each failing run
failed), and its view check passes at 3.61 ps.

The old mode handling at the top
--------------------------------

A probe on top run 23's first routing (``6_route.odb``, extracted) read the
constraints as the old ECO did, function then shift in one session, and then
shift alone in a fresh session, and asked each for the min-delay paths from
``scan_in[43]`` and from every chain input:

==========================  =====================================================
session                     min-delay report from ``scan_in[43]``
==========================  =====================================================
function, then shift        ``No paths found`` (from every ``scan_in``: none)
shift alone                 +1.23 ps at FF into ``access_word[6]_reg/SI``; the
                            tightest chain inputs ``scan_in[48]`` -3.97 ps and
                            ``scan_in[45]`` -0.38 ps
==========================  =====================================================

So the old ECO left two chain inputs missing hold at the first routing to
the later stages. In top runs 23 and 24 the shift session of the ECO logged
the same list of input paths first (``ECO mode shift``, the eight tightest
paths from the inputs, ``scan_in[48]`` at -3.97 ps in run 23) and buffered
them:

=========================  =========================  =========================
ECO round                  top run 23                 top run 24
=========================  =========================  =========================
function, rounds 1 to 4    4,783, 1,092, 325, 57      4,477, 900, 189, 28
shift, rounds 1 to 4       18, 6, 1, 0                20, 6, 1, 0
Vt pass, function          1 endpoint under 2 ps,     2 endpoints under 5 ps,
                           2 buffers to RVT           1 buffer and 2 launching
                                                      flops to RVT
Vt pass, shift             none under 2 ps            none under 5 ps
=========================  =========================  =========================

A shift round is a child session on a copy of the database as it stands,
about a minute each; the ECO took 36 minutes in both runs.

Top runs 23 and 24
------------------

=======================================  ==========================  ==========================
figure (sign-off unless named)           top run 23                  top run 24
=======================================  ==========================  ==========================
verdict                                  ``SIGNOFF FAIL``:           ``SIGNOFF PASS``, 30 checks
                                         electrical
slew at SS                               2 pins at 0.3203 ns         worst 0.2989 ns
                                         (limit 0.32)
setup at SS                              +13.83 ps                   +22.09 ps
hold at SS, TT, FF                       +24.5, +12.4, +3.32 ps      +26.0, +12.4, +3.27 ps
register clock slew at TT                48.8 ps                     47.7 ps
port registers, function at SS           33.8 ps                     30.6 ps
mean ``clk`` arrival SS, TT, FF          0.532, 0.395, 0.319 ns      0.485, 0.370, 0.305 ns
placed cells, cell area                  60,801, 8,708.1 um2         60,385, 8,683.3 um2
IR VDD, VSS; both levels at 1.25 times   1.05%, 0.92%; 2.25%, 2.00%  1.03%, 0.92%; 2.22%, 2.00%
own clock-tree check, SS and FF          128.2 and 108.0 ps          133.2 and 111.4 ps
flat timing                              passes                      passes; hold +3.26 ps at FF
view check (worst, tolerance 5 ps)       15.94 ps, every ``clk``     6.18 ps (``s_axis_tdata[3]``
                                         port 7 to 11 ps at SS       setup in function mode, SS),
                                                                     5.31 ps (``scan_out[31]``)
=======================================  ==========================  ==========================

Both runs keep the SRAMs within 30 ps of the register mean, and in both the
partition-to-collector path that flat timing read at -2.05 ps in top run 20
now holds. The scan link that top run 21 missed by 4.99 ps at FF
(``u_dedisperser.g_tree[1].u_ram.read_data[32]_reg/QN`` to
``u_dedisperser.u_tree.entry_b[308]_reg/SI``) holds at +3.26 ps in top run
24: the Vt pass found it and its neighbour under 5 ps with no buffer between
the registers and took both launching flops to ``SDFHx1_ASAP7_75t_R``.

Top run 23's slew miss is one net: ``place7817`` (BUFx2, LVT) drives
``_60325_/B2`` and ``_57982_/A2`` 86 um away through 32 fF of wire. The
ECO's far-load pass buffers nets over 256 ps whose pins are as routed; this
net came out of the ECO's routing at 320.3 ps at SS. Top run 24 has no net
near the limit (0.2989 ns), so no further pass was added; a net that leaves
the ECO's routing within a few ps of the limit is a weakness of the flow.

Top run 24 was adopted: its flow changes are committed, the layout picture
and the IR maps are drawn from it, its figures are recorded in
``runs/signoff.csv`` by a second sign-off run with ``--record`` (the same
figures, ``SIGNOFF PASS``), and the pending rows name it.

Steps of make signoff
---------------------

=====================================  ==========================================================
step                                   result
=====================================  ==========================================================
views, dde_partition                   partition run 17, figures of partition run 13
signoff-level, dde_partition           ``SIGNOFF PASS`` (29 checks)
level-checks, dde_partition            pass, every failing run failed
view-check, dde_partition              pass: 3.61 ps against 5 ps
view-check-fails, dde_partition        pass (the broken run failed)
final, sprat_dde                       top run 23; top run 24 beside it
signoff-level, sprat_dde               run 23 fails (electrical); run 24 ``SIGNOFF PASS``
level-checks, sprat_dde                both fail on the clock-tree check alone (pending row);
                                       floorplan (19), scan shift (52 chains), four-state and
                                       IR map pass, and every failing run failed
flat-timing, sprat_dde                 pass in both runs
flat-timing-fails, sprat_dde           pass in both runs (the broken run failed)
view-check, sprat_dde                  fails in both runs: 15.94 ps (run 23), 6.18 ps (run 24)
view-check-fails, sprat_dde            pass in both runs
own-checks, dde_partition              pass: clock gates, pass latency 7 cycles, chirp refill
=====================================  ==========================================================

Times: partition to its views 29 minutes, its sign-off 9 minutes; each top
to its final stage 92 minutes (route 34, ECO 36), its sign-off 31 minutes
with the other beside it, views 9 minutes, view check 11 minutes. The
machine was faster than the last one (the partition's bench took 13.9 s
against 18.7 s).

Found on the way
----------------

- In the ECO's session, after its routing, ``report_worst_slack -max`` read
  -5,103 ps in both runs. A fresh session on run 23's routed database, with
  the same extraction and constraints, read +16.2 ps, and that stayed so
  after two Vt swaps, after ``write_db`` and after a child session. The
  cause is not found; the Vt pass's setup guard is judged in that session.
  No swap was taken back in either run, and setup passes at sign-off.
- Top run 24's view check, read port by port (``ports.tsv``): 63 of the 69
  ``s_axis_`` inputs' setup values lie at -1.5 ps in function mode at SS,
  and six at +4.6 to +6.2 ps. The model gives ``s_axis_tdata[3]`` -137.77
  ps in both modes, where the netlist gives -143.95 ps in function mode and
  -136.25 ps in shift mode: the model is written with the scan enable free,
  so that shift can be timed through it, and on those six ports its setup
  is that of shift mode. The cause within the netlist's paths was not
  traced further.
- The partition's hold ECO had the same fault on a path that the top once
  used (modes named one after another in one session). It now reads the
  shift constraints alone, with the same steps in the same order; partition
  run 17 repeats run 13 to the last digit.
- ``make bench``, which CI runs, had no coverage; it now runs
  ``lock,design,bench,mutants,coverage`` at both levels into
  ``build/bench``. At the partition it took 3.6 minutes at ``-j 6``, coverage
  50 s of it; at the top coverage took 84 s.

After the runs
--------------

- ``make handoff`` on top run 24 and partition run 17 took 4 minutes (the
  views kept) and checked 30 pieces at both levels; ``make
  check-handoff-fails`` saw its broken copy fail.
- ``.ci/run`` on a fresh clone of ``11bd236`` with an empty HOME passed in
  15.0 minutes (12 steps), coverage included at both levels.

Not run
-------

- ``signoff run --release``, since two of the top's own checks fail.
- The top's grid voltage at single landings near the die corners.
