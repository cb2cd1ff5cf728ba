Partition clock tree
====================

The tree was built on the placed partition (20,096 cells after synthesis, 2,447 scan
flops in chains of 305 and 306, 22 clock gates, ten SRAMs) in one OpenROAD session with the SS and FF
views loaded, and then timed at each corner in a session of its own. Clock wires were
estimated as M5 (19 ohm/um) rather than the platform's 51 ohm/um average. Skew and
insertion are measured by ``scripts/check_clock_tree.py`` on the arrivals that
``flow/report.tcl`` writes, as the mean of early and late arrival at each pin.

SRAM clock pins
---------------

The SRAM clock pins are taken off the clock net before the tree is built, since the
tree builder would otherwise give them a macro tree of their own. The first attempt
hung each SRAM straight on the nearest leaf net that drives registers. The nearest
leaf was often behind a clock gate, and four SRAMs shared one leaf, which made them
late by up to 105 ps at SS::

    FAIL sram u_butterfly_engine.u_spectrum_ram.u_ram/clk 356.3 ps, +104.7 against the mean
    FAIL sram u_butterfly_engine.g_bank[3].u_ram.u_ram/clk 348.9 ps, +97.3 against the mean

Each SRAM now gets a buffer of its own at its clock pin, of the leaf buffer's size,
driven from the net above the nearest free-running leaf. That put the SRAMs at the
depth of the free-running registers. Driving the buffers one level higher again
(the root of the register tree) spread the ten loads over the whole width of the
root net and slowed the free-running registers, so that variant was dropped.

Gated branches
--------------

With the SRAMs fixed, the registers still spread over 46 ps at SS. The tree builder
balances each gate's branch on its own, and the gated registers came out 6 to 26 ps
ahead of the free-running ones, which hold the port registers. ``flow/cts.tcl`` now
measures each gate's registers against the free-running mean and puts a BUFx2 ahead
of the gate's clock pin where they are more than 10 ps early, in up to three
rounds. Two rounds were enough (``5_cts_gate_balance.txt``)::

    round 1 u_butterfly_engine.g_stage_gate\[4\].u_gate.u_icg   310  191.3 ps  -25.8
    round 2 u_butterfly_engine.g_stage_gate\[4\].u_gate.u_icg   310  208.4 ps   -8.8

Results
-------

=================================  ============  ============  ============
figure (SS / FF)                   leaf hookup   own buffer    gates evened
=================================  ============  ============  ============
register skew (ps)                 120 / 80      46 / 38       27 / 24
insertion, register mean (ps)      252 / 145     252 / 146     269 / 155
SRAMs against the mean, SS (ps)    +24 to +105   +20 to +33    +5 to +11
hold margin in repair (ps)         12            12            10
hold buffers                       not counted   3,294         2,905
setup WNS, SS (ps)                 +10.6         +21.2         +18.8
hold WNS, FF (ps)                  +10.1         +11.4         +9.4
=================================  ============  ============  ============

The first two columns are read from the repair session with both corners loaded, the
last from the single-corner sessions. The last run (run 7 in the table) also came from
a fresh placement, since ``make cts`` rebuilt the placement stage ahead of it. That
placement still had the chains in bands of rows, before the chain order of
``05_scan_order.rst``.

Most hold buffers sit ahead of the SRAM inputs, whose view asks for 50 ps of hold
(55 ps with the 10% SRAM derate). Setup and hold were repaired with 20 ps and 10 ps
of margin, and the scan enable was left free in the repair session so that the shift
paths were repaired for hold as well. Both modes then met at both corners with
placement parasitics (``5_cts_{func,shift}_{SS,FF}.txt``).

Not checked here: clock slew at the clock pins and routed parasitics, which come
with the routed database.
