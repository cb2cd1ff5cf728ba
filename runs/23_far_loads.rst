Far loads at the ECO, and the top signed off on the partition's views with tables
===================================================================================

Top run 19 missed sign-off on one net's slew alone: ``net8439``, where the
buffer ``place8439`` (BUFx5) drives ten OAI22 pins and a buffer 75 to 83 um
away and two pins beside it, read 0.3291 ns against 0.32 ns at SS. Run record
22 put this down to the ECO's own routing. A probe of the database before
and after the ECO shows otherwise:

=============================================  ==============  =============
``place8438/A`` (the net's farthest load), SS  first routing   ECO routing
=============================================  ==============  =============
slew at the load                               344.1 ps        327.7 ps
slew at the driver's output                    99.8 ps         105.2 ps
wire capacitance                               29.7 fF         30.1 fF
=============================================  ==============  =============

The net stood over the limit before the ECO, and ``repair_design`` in the ECO
left it there. The ECO reads its wires from SPEF, so ``repair_design`` has
no estimated parasitics and times by wire load models (EST-0027); a net whose
slew rises along its wire, with a fast edge at the driver, looks clean to it.
Its own report after the repair still listed 30 pins over 320 ps.

The fix
-------

After ``repair_design`` the ECO lists the loads over the limit less its 20%
margin. Each net among them whose pins are still as routed, so that its
extracted wire stands, and which is neither a clock net nor driven from a
port, gets a BUFx4 halfway between its driver and the centre of its far
loads (those at least half as far away as the farthest), driving those loads.
Clock nets are left to the clock tree, since the ECO must not move its
arrivals; the tree's gated collector nets have leaf-buffer inputs at 255 to
273 ps at SS over 130 to 145 um of wire, the same long level nets that limit
the top's own skew check. The first try of the pass buffered five such
clock nets and was stopped before its routing. The slew stage by threshold
voltage tried on run 19 was taken out.

Top run 20 is run 19 from its first routing with this ECO. The pass buffered
eight nets: ``net8439`` (10 of 12 loads), ``net8198`` (two partition pins 218
um away), three scan-enable nets and three nets of one or two loads 70 to
110 um away. Every stage before the ECO was kept by its stamp.

Result
------

``SIGNOFF PASS``, 29 checks, on the partition's views with tables:

=====================================  =================  =================
figure                                 top run 14         top run 20
=====================================  =================  =================
setup, SS                              +7.1 ps            +10.3 ps
hold, SS / TT / FF                     +8.2 / +3.8 /      +25.0 / +13.1 /
                                       +0.9 ps            +1.4 ps
worst slew, SS                         pass               0.3157 ns
                                                          (``_60325_/B2``)
register clock slew at TT              56.2 ps            48.8 ps
port registers against the mean, SS    23.4 ps            38.8 ps
IR drop, VDD / VSS                     0.80% / 0.96%      1.06% / 0.92%
placed cells (no fill, taps, macros)   57,890             60,784
cell area                              8,484 um2          8,707 um2
wire length                            622,549 um         621,096 um
routing, DRC, LVS                      clean              clean
=====================================  =================  =================

The worst slew is now on ``place7817``'s net, two loads 86 um away, 4.3 ps
inside the limit.

View checks on top run 20
-------------------------

With the partition's views with tables in the top's views session, the
partition's check passes (3.6 ps, ``smp_data[18]`` setup at SS) and the
top's falls from 44.6 ps to 16.1 ps:

=========================================  ===========  ===========
top view check, worst at SS                top run 14   top run 20
=========================================  ===========  ===========
chain inputs, shift setup                  44.6 ps      15.5 ps
chain outputs, early clock-to-output       35.8 ps      16.1 ps
``s_axis_`` and ``m_axis_``                12 to 16 ps  7 to 11 ps
``reg_`` ports                             2.5 ps       3.9 ps
resets                                     0.02 ps      0.02 ps
=========================================  ===========  ===========

Every ``clk`` port still carries the same offset from the model's lumped
clock pin (run record 22), 7 to 11 ps at SS and 6 to 7 ps at FF.

Level checks and flat timing on top run 20
------------------------------------------

==========================  ==========================================
check                       top run 20
==========================  ==========================================
floorplan                   pass (19 items)
scan shift, four-state      pass, and each fails on its bad input
IR map, 1.25 times virus    2.26% VDD, 2.00% VSS, pass
clock tree (own, 60 ps)     fail: 135.0 ps at SS, 112.3 ps at FF
flat timing                 fail: hold -2.05 ps at FF in function,
                            ``u_partition_2/pwr_data[14]_reg/QN`` to
                            ``u_collector.g_stage[2].beat_data[14]_reg/D``
==========================  ==========================================

Sign-off times the partitions by their views and read +1.38 ps on that
path's corner; the views hide about 3.5 ps of it. The ECO mended hold after
its routing only under 2 ps, inside the 5 ps that the view check allows, so
top run 21 raises that margin to 5 ps and buffers the clock port.

The session that made top run 20 stopped before the hand-off target and the
layout picture were run on it; the picture of this record's run was not
drawn.
