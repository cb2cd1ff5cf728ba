Timing views against flat timing
================================

The top is signed off with each partition standing as its timing view, while
``make flat-timing`` times the same layout with the partition's netlist and
parasitics in every copy. On the netlists of top run 8 and partition run 11
the two disagreed on one path by 165 ps at SS in ``func``:

====================  ================================================================  ==========
run                   path                                                              setup (ps)
====================  ================================================================  ==========
flat timing           ``u_partition_0/...s2_spectrum_data[48]_reg`` to ``scan_out[0]``  -88.2
top sign-off (views)  ``u_partition_0`` to ``scan_out[0]``                              +77.0
====================  ================================================================  ==========

The two path reports
--------------------

The flat side is the setup report of ``make flat-timing`` with the function
constraints before this change. The view side is an sta session of our own on
the same top netlist and SPEF with the partition's SS view, which gave +76.9 ps
(sign-off's own figure is +77.0 ps). Times in ps from the clock edge:

================================================  ======  ======  =============
point                                             flat    view    view, rebuilt
================================================  ======  ======  =============
last top clock buffer (``partition_delay_0_21``)  758.5   754.1   759.8
partition output ``scan_out[0]``                  1237.4  1048.4  1230.4
port ``scan_out[0]``                              1510.3  1319.9  1502.3
reference register at the mean arrival            952.1   926.8   926.8
required time                                     1422.1  1396.8  1396.8
slack                                             -88.2   +76.9   -105.5
================================================  ======  ======  =============

The lines that differ::

    flat:  758.48 ^ partition_delay_0_2110318/Y  (8.74 fF)
           764.26 ^ u_partition_0/clkbuf_0_clk/A
          1142.01 ^ u_partition_0/u_butterfly_engine.s2_spectrum_data[48]_reg/QN (15.44 fF, slew 205.9)
          1237.40 ^ u_partition_0/output1592/Y
    view:  754.07 ^ partition_delay_0_2110318/Y  (4.79 fF)
           755.00 ^ u_partition_0/clk (dde_partition)
          1048.35 ^ u_partition_0/scan_out[0] (dde_partition)   arc 293.35

Three candidates were named for the difference. The top's wire from the
partition pin to the port is the same in both (272.9 ps flat, 271.6 ps in
the view run). The clock latency moves the reference: flat timing takes the
mean arrival over every register, the partitions' included (a register in
``u_partition_3`` at 952.1 ps), and sign-off over the top's own registers
(926.8 ps), which is 25.4 ps in favour of flat timing. The last top clock
buffer is 4.4 ps faster in the view run, because the old view's clock pin was
a load of 4.5 fF against 8.7 fF. The rest, 184.6 ps, is the partition's
clock-to-output: 294.3 ps from the last top clock buffer in the view run
against 478.9 ps in flat timing.

Cause
-----

The arc was wrong because the view had no wires at all. ``flow/views.tcl``
ran ``extract_parasitics``, which fills the database but not the timer, so
``write_timing_model`` saw every net as its pin capacitance and no wire
delay. The view session's own report of the same flop shows it::

     2    1.03   26.83   63.46  246.64 ^ u_butterfly_engine.s2_spectrum_data[48]_reg/QN
                 26.83    0.00  246.64 ^ output1592/A

The flop's output load was 1.03 fF there against 15.44 fF extracted, and the
partition's clock insertion (``max_clock_tree_path``) came out 195.0 ps at SS
against 249.5 ps with the wires. The same two calls stand in
``flow/report.tcl`` (the stages' own timing reports, whose paths also show
pin loads only) and in ``flow/eco.tcl`` and ``flow/eco_hold.tcl``. Those were
not changed here, and whether the partition's ECO repair saw its wires was not
checked.

Fix: ``flow/views.tcl`` now writes the extraction to a SPEF and reads it back
after the constraints. The view rebuilt from the partition's run 11 database
gives 468.9 ps for the arc at the top, against 473.1 ps from the partition's
first clock buffer in flat timing, and a clock pin of 8.5 fF. The view run
on the old constraints then fails by 105.5 ps, 17.4 ps more than flat timing:
the 25.4 ps of reference less the 8.0 ps by which the view's arrival is
early.

A second fault showed in the check below. The views were written with
function's case analysis on ``scan_en`` and ``scan_in``, so they had no arcs
on the chain inputs, and the top's shift mode timed no partition chain input.
``flow/views.tcl`` and ``flow/abstract.tcl`` now take those constants off
before the view is written.

The scan output budget
----------------------

The requirements give the output delay of 500 ps for the output interface
and scan shift at 100 MHz. A chain output is read only while the chains are
shifted out, and in function it shows the last flop of its chain, which
nothing outside uses. We decided that ``scan_out`` has no setup budget in
function. A one-off trace of the top's netlist (run 8) found every one of the
52 chain outputs driven through buffers alone, from a partition's chain output
or from a top chain's last flop (four buffers on chain 0, ten on chain 47),
and the floorplan check traces each chain of a level to its output in the
same way. Shift mode therefore times the path that function would, against
4 ns.

Sign-off's sdc check wants every clocked output to have a maximum delay above
0, and refused the first two forms of the constraints, each in a run of the
``sdc``, ``constrained`` and ``exceptions`` checks on the top::

    minimum delay alone:  fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 49 more:
                          set_output_delay lacks -max -fall and -max -rise
    delay of 0 each way:  fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 49 more:
                          [0, 0] ns against the mean clock arrival at SS (max above 0)

The function constraints now keep the chain outputs' delays as for the other
outputs of their clock, so that hold is checked, with a false path for setup
to ``scan_out[*]`` and its reason above it. The configuration no longer holds
``scan_out*`` to 0.5 ns in ``func``. The specification's port budget table
says so, and flat timing reads the same constraints.

The same run on these constraints (top run 8 database, rebuilt partition
views, 18 min on 4 cores)::

    PASS  exceptions   3 of 3 items passed, 1070 s
    PASS  constrained  19 of 19 items passed, 1071 s
    PASS  sdc          23 of 23 items passed, 1071 s
    figures: timed_endpoints=49432 exceptions=10 excepted_endpoints=388 max_delays_ns=1

The false path adds one exception and 52 excepted endpoints to what sign-off
records, which its ``record`` check will show in the next full run.

``make flat-timing`` on the same netlists after the change (3 min 36 s):

====================  ============================  =======================================================================================
figure, SS            before                        after
====================  ============================  =======================================================================================
func setup            -88.2 ps, to ``scan_out[0]``  +14.8 ps, ``u_dedisperser.block_index[0]_reg`` to ``u_dedisperser.u_tree.draining_reg``
func hold             -194.9 ps                     -194.9 ps
shift setup and hold  +742.9 ps and -194.9 ps       the same
====================  ============================  =======================================================================================

Flat timing still fails, on hold, as sign-off does.

The view check
--------------

``make view-check NAME=LEVEL`` (``scripts/view_check.py``) times each mode at
SS and FF twice from the level's own constraints: as the netlist with its
sign-off SPEF, and as the view alone in a wrapper with the same ports. Both
sides read the port delays against the clock at its port, since a view has no
registers to take a mean arrival from. For each port it takes the setup and
hold requirement of an input, counted from the port's own delay, and the late
and early clock-to-output of an output. It gives the worst difference (view
minus netlist) per port group, and fails above 5 ps. The 5 ps is what the
8 ps hold uncertainty leaves after the 2.6 to 2.8 ps by which hold inside a
partition moves between the partition alone and the flat top.
``make view-check-fails`` reads the FF view at SS and the SS view at FF, and
passes only where that run fails on its figures alone (up to -176.7 ps on
``smp_ready``).

Partition, worst difference in ps per group on the views rebuilt by
``flow/views.tcl`` (run 11 database). A negative setup or hold, a negative
late or a positive early clock-to-output is optimistic in the view:

=======  =====================  =======  =======  ========  ========
group    figure                 func SS  func FF  shift SS  shift FF
=======  =====================  =======  =======  ========  ========
rst_n    setup                  -19.5    -11.6    -19.5     -11.6
rst_n    hold                   -24.4    -12.2    -24.4     -12.2
smp\_    setup                  -17.6    -10.7    -17.6     -10.7
smp\_    hold                   -23.5    -11.2    -23.5     -11.2
smp\_    late clock-to-output   -9.6     -2.9     -9.6      -2.9
smp\_    early clock-to-output  +7.3     +4.4     +7.3      +4.4
chirp\_  setup                  -16.9    -10.1    -16.9     -10.1
chirp\_  hold                   -22.2    -10.5    -22.2     -10.5
chirp\_  late clock-to-output   -9.8     -3.2     -9.8      -3.2
chirp\_  early clock-to-output  +7.7     +5.1     +7.7      +5.1
pwr\_    late clock-to-output   -9.8     -3.2     -9.8      -3.2
pwr\_    early clock-to-output  +8.7     +5.9     +8.7      +5.9
frame\_  setup                  -18.3    -11.6    -18.2     -11.6
frame\_  hold                   -24.4    -12.1    -24.4     -12.1
frame\_  late clock-to-output   -9.8     -3.2     -9.8      -3.2
frame\_  early clock-to-output  +7.8     +5.3     +7.8      +5.3
cfg\_    setup                  -21.4    -12.7    -21.4     -12.7
cfg\_    hold                   -26.2    -13.3    -26.2     -13.3
scan     setup (``scan_in``)    held     held     -21.1     -13.9
scan     hold (``scan_in``)     held     held     -27.2     -14.2
scan     late clock-to-output   -9.8     -3.2     -9.8      -3.2
scan     early clock-to-output  +15.9    +10.4    +15.9     +10.4
=======  =====================  =======  =======  ========  ========

The same check on the views as they were, worst per group at func SS (FF in
brackets); in shift it also failed on every chain input, which had no arc:

=======  =============  ==============  ====================
group    setup          hold            late clock-to-output
=======  =============  ==============  ====================
rst_n    +64.6 (+44.1)  -105.8 (-69.7)
smp\_    +45.2 (+32.5)  -86.0 (-57.0)   -99.6 (-51.6)
chirp\_  +43.2 (+28.3)  -82.2 (-50.5)   -110.3 (-63.6)
pwr\_                                   -146.2 (-87.6)
frame\_  +34.8 (+26.5)  -80.6 (-53.2)   -151.5 (-86.7)
cfg\_    +69.3 (+49.4)  -114.3 (-78.1)
scan                                    -191.6 (-104.5)
=======  =============  ==============  ====================

The rebuilt views still fail the check. Three causes remain, each seen in the
runs above:

- ``write_timing_model`` leaves out the derates. A view written from the
  netlist with late and early derates of 2.0 and 0.5 had the same 311 arcs as
  one written with 1.05 and 0.95. The top derates the view's clock-to-output
  as one cell delay, which comes out right, but not its setup and hold
  constraints, so they miss 5% of the partition's input paths and clock
  insertion: 17 to 27 ps at SS, optimistic for setup and hold alike.
- A view arc has one table, taken from the late path, which the top derates
  by 0.95 for early paths. The early clock-to-output therefore misses the
  spread between the partition's early and late paths (+7 to +16 ps at SS,
  optimistic for hold).
- A view's arcs start from a sharp clock edge at its pin, since the views are
  written without a driving cell, and have no clock slew axis. With the
  driving cell of the constraints the clock reaches the partition's first
  buffer with 42.6 ps of slew, which makes it 5.4 ps slower at SS, and the
  driver is 2.9 ps slower into the real clock net than into the view's pin
  (late clock-to-output -3 to -10 ps).

``write_timing_model`` takes only a scene, a library name and a cell name,
so none of these is a setting of the view. Until the top carries a margin for
them, flat timing is the measure at the partition ports, and the check's miss
stands in ``signoff/pending``.

Top. The top's settings name no constraints for its views yet, so
``make views NAME=sprat_dde`` does not run. We wrote SS and FF views of the
top from its routed database with a copy of ``flow/views.tcl`` and the
function constraints, and ran ``make view-check NAME=sprat_dde`` on them once
(5 min 40 s). Every session ran, and the check failed: at SS up to -139 ps in
setup (``m_axis_tready``, ``s_axis_tvalid``), +337 ps in early
clock-to-output (``m_axis_tdata``) and, in shift, -569 ps and +340 ps on the
chain inputs. These were not analysed further.

What the rebuilt views change at the top
----------------------------------------

An sta session of the top (run 8 netlist and SPEF, function constraints after
this change) with the old and the rebuilt partition views, paths through a
partition pin only:

=================================  ==============  ==============
worst, func                        old views       rebuilt views
=================================  ==============  ==============
setup, SS                          +210.9 ps       +154.1 ps
hold, SS                           -155.6 ps       -68.7 ps
hold, FF                           -126.2 ps       -69.3 ps
=================================  ==============  ==============

The worst of the whole top stays +14.8 ps and -194.9 ps at SS. The hold
misses into the collector's row stages from ``pwr_`` shrink, and new ones
appear at the partitions' ``chirp_data`` inputs (-65.3 ps at SS), which the
old views hid. The top's partition clock branches were balanced to the old
views' insertion of 195.0 ps at SS and 112.2 ps at FF. The rebuilt views give
249.5 ps and 162.1 ps, so the next clock tree of the top is balanced to those.

Not run: ``make signoff``, a sign-off run of the top on the rebuilt views,
and the views at TT beyond writing them. The check's time: 49 to 66 s for the
partition and 49 to 68 s for its failing twin (eight sta sessions, four at once),
5 min 40 s for the top.
