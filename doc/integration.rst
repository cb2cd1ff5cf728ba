Sprat-DDE integration notes
===========================

Sprat-DDE is delivered to the chip as one hard block, ``sprat_dde``, of
447.552 x 279.72 um. It holds four copies of the hardened partition
``dde_partition`` in its corners and a spine of top-level logic and six
256x256 SRAMs through its middle. Signals enter on the west edge and leave on
the east edge, all on M4. The block routes up to M7, keeps a third of the M7
tracks free for the chip, and takes its supply from bumps on M9 pads.

Both levels are signed off (``SIGNOFF PASS``): the partition as partition
run 13, rebuilt to the same figures as partition run 17, and the top as top
run 24, built on the partition's timing views with tables (run record 25).
The timing, clock and power figures below come from those runs; the pin spans, scan chains and M7 count from the earlier
runs named beside them, whose floorplan and pins these runs keep.

Pins
----

Every signal pin is a 0.24 x 0.024 um M4 shape on the die edge. The spans
are measured from the south edge of the block in the top's final layout (top
run 10).

===================  =====  ===========  =====  ===========================================
group                edge   layer        pins   span (um from the south edge)
===================  =====  ===========  =====  ===========================================
``s_axis_tdata``     west   M4           64     80.268 to 125.196
``s_axis_`` control  west   M4           6      125.916 to 129.516 (``tlast``, ``tready``,
                                                ``tuser[2:0]``, ``tvalid``)
``clk``              west   M4           1      133.404
``rst_n``            west   M4           1      135.996
``reg_clk``          west   M4           1      138.588
``reg_rst_n``        west   M4           1      141.180
``reg_`` port        west   M4           83     145.068 to 183.948
``scan_en``          west   M4           1      187.836
``scan_in``          west   M4           52     188.076 to 202.092
``m_axis_tdata``     east   M4           64     88.044 to 142.860
``m_axis_`` control  east   M4           4      143.724 to 146.364 (``tlast``, ``tready``,
                                                ``tuser``, ``tvalid``)
``scan_out``         east   M4           52     155.436 to 198.204
===================  =====  ===========  =====  ===========================================

The pin order within each group and the exact positions are in the LEF
abstract. The north and south edges carry no signal pins.

M7 reservation
--------------

M7 runs north to south at a 0.064 um pitch. The block keeps 83 strips of M7
free over its whole height for the chip's beam distribution to the other
engines. Strip ``k`` is 1.8 um wide and centred on x = 5.4k um (k = 0 to 82),
so the first is 0.9 um wide at the west edge. Each strip holds 28 tracks,
about 2,310 in all, which is a third of the 6,993 M7 tracks across the block.
The top's own M7 (signal routing and the power straps) lies between the
strips: in the final DEF no M7 wire or via of the top lies inside a strip. The abstract obstructs M7 only between the strips, so the chip's
router sees them as free. The floorplan check measured 33.2% of the M7
tracks free over the die at the placement of the same outline (top run 7).

Supply
------

The block has one supply, VDD, with VSS: 0.7 V at TT, 0.63 V at SS and 0.77
V at FF, the kit's corners. It has no level shifters, isolation or switched
domains.

Bumps
~~~~~

The chip's bumps land on a 50 um checkerboard over the block, nine columns by
six rows. Bump ``(i, j)`` sits at x = 23.776 + 50i um and y = 14.86 + 50j um
(i = 0 to 8, j = 0 to 5) and is VDD where i + j is even and VSS where it is
odd, 27 of each. Each bump lands on a 16 um square pad of six M9 straps, 1.6
um wide, of its own net. The M9 straps are the supply pins of the abstract,
together with the M8 straps below them.

The lattice is drawn from the block's own outline, with the first VDD bump at
(23.776, 14.86) um. On the chip every engine must therefore sit where the
package's lattice has that phase and polarity: a copy moved by a whole number
of 100 um steps in x and y, or by (50, 50) um, sees the same map, while a copy
abutted one die width (447.552 um) east would see the other net's bumps over
its pads.

Grid
~~~~

============  ==========================================================
layer         use
============  ==========================================================
M9            1.6 um straps over the whole die: each pad's six straps run
              on up and down its column to 0.64 um short of the halfway
              line to the next pad, and between pad columns full-height
              straps alternate nets every 2.88 um
M8            1.6 um straps, west to east, every 5.4 um a net, VDD and VSS
              in turn
M7            0.544 um straps, north to south, VDD at x = 2.7 + 10.8k um
              and VSS at x = 8.1 + 10.8k um, between the reserved strips
M5, M6        the spine's straps every 5.4 um, as in the partitions
M1, M2        cell rails
============  ==========================================================

Each partition takes its supply where the top's M7 straps land on its own M6
straps, at x = 2.7 + 10.8k um (VDD) and 8.1 + 10.8k um (VSS) in the
partition's coordinates. A partition and its channel are 21 strap periods
wide, so every copy meets the same landings. In the partition's abstract the
supply pins are these landings, 1.08 um pieces of its M6 straps (294 VDD and
280 VSS), and the rest of each strap lies under the M6 obstruction. The
partitions have no supply pins of their own at the chip level.

Power and IR drop
~~~~~~~~~~~~~~~~~

==========================  ==============  ==============  =====================
figure                      partition       top             run
==========================  ==============  ==============  =====================
power at SS, workload       45.1 mW each    231.6 mW        partition run 13,
                                            in all          top run 24
IR drop limit at virus      0.9%            1.5%            the specification
power, per rail
IR drop, VDD (estimate)     0.75%           1.03%           partition run 13,
                                                            top run 24
IR drop, VSS (estimate)     0.68%           0.92%           partition run 13,
                                                            top run 24
top's grid at the           --              0.35% VDD,      top run 24
partition landings                          0.37% VSS
both levels at 1.25 times   --              2.22% VDD,      top run 24,
virus power, limit 3%                       2.00% VSS       ``make ir-map``
==========================  ==============  ==============  =====================

The specification allows 3% per rail at 1.25 times the virus power, which is
2.4% at the virus power, shared between the partition and the top because
their drops add. The top's share is counted from the bump pads, each fed at
the centre of every M9 strap under it, so the drop in the package, the bumps
and the chip's own grid is not included and must be budgeted by the chip. The
SRAMs have no power model, so their power is the specification's figure and
every IR figure is an estimate. The sign-off command draws each partition's
current at one node tied to its supply pins, which are its landings, so the
top's figure includes the partitions' currents entering at every landing;
the node's own drop stands for the top's grid at the landings. ``make
ir-map`` adds the partition's own drop to the worse of the top's cells and
those landings. The drop at single landings near the die corners, which lie
69 um from the nearest bump of one net, is not seen apart from the others
and is not yet checked.

At 231.2 mW and 0.63 V the block draws about 370 mA, some 14 mA a bump on
average. We have not checked current density, since the kit's technology LEF
gives no limits.

Clocks
------

===========  ========  =======  ========================================
port         func      shift    mean arrival at the top's registers
                                (SS, TT, FF)
===========  ========  =======  ========================================
``clk``      1.0 GHz   100 MHz  0.49, 0.37, 0.30 ns
``reg_clk``  100 MHz   100 MHz  65, 48, 39 ps
===========  ========  =======  ========================================

The arrivals are from the sign-off run of top run 24. The partitions' registers sit
0.24 ns (SS) behind their own clock pins, and the top's tree brings them in
with its own registers. ``clk`` and ``reg_clk`` are asynchronous to each
other.

Every port budget is stated against the mean clock arrival at the block's
registers, not against the clock pin. The chip must therefore clock the
registers that talk to the sample input and the output the same insertion
delay after its own clock root as the block's registers, which is 0.49 ns
after the ``clk`` pin at SS, 0.37 ns at TT and 0.30 ns at FF. To the chip's
tree builder the ``clk`` pin is a sink with that insertion delay. The Liberty
models carry the block's clock latency in their arcs, so the chip's timing
with those models shows what is left. ``reg_clk`` needs no
balancing: its port is asynchronous with 4 ns each way.

Port budgets
~~~~~~~~~~~~

These are the constraints that sign-off times at SS and FF, against the
mean clock arrival. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs see 10 fF. Setup
uncertainty is 30 ps and hold 8 ps, with 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser``, ``m_axis_tready``
     - ``clk``
     - input 450 ps max, 0 min
     - input 4 ns max, 0 min
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``m_axis_tuser``
     - ``clk``
     - output 500 ps max, 0 min
     - output 4 ns max, 0 min
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input 4 ns max, 0 min
     - input 4 ns max, 0 min
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output 4 ns max, 0 min
     - output 4 ns max, 0 min
   * - ``scan_in``
     - ``clk`` (chain 47: ``reg_clk``)
     - held at 0
     - input 4 ns max, 0 min
   * - ``scan_out``
     - ``clk`` (chain 47: ``reg_clk``)
     - hold only, no setup budget
     - output 4 ns max, 0 min
   * - ``scan_en``
     -
     - held at 0
     - held at 1
   * - ``rst_n``, ``reg_rst_n``
     -
     - asynchronous, bounded at 1 ns to the synchronizers
     - asynchronous, bounded at 1 ns to the synchronizers

The block's registers at these ports lie within 30.6 ps of the mean arrival
in function mode and 38.3 ps in shift mode (``port_skew`` of top run 24's
sign-off run, against 50 ps and 500 ps). The mean is over
the top's own registers, as the specification's Port budgets define it: the
partitions' registers lie inside their blocks and count in the partitions'
budgets. Sign-off and the project's flat timing both read it so. Counted with
the partitions' registers, the reference register would arrive 9.3 ps
earlier at FF, and hold at ``scan_in[43]`` in shift mode would read -8.4 ps
instead of +0.9 ps (top run 20); the chip should launch ``scan_in`` no earlier than the
reference above.

Resets
------

==============  ===============  ==========================================================
reset           minimum length   effect
==============  ===============  ==========================================================
``rst_n``       50 ns            resets the whole engine and the ``reg_clk`` side of the
                                 register port; ``s_axis_tready`` stays low until every
                                 partition is out of reset
``reg_rst_n``   30 ns            resets the ``reg_clk`` side of the register port only;
                                 the core and its registers carry on
==============  ===============  ==========================================================

Both are active low and asynchronous at the pins, and each is synchronized
inside the block, so the chip may assert and release them at any phase of
either clock. The minimum lengths cover three ``reg_clk`` periods and, for
``rst_n``, the core's synchronizer, the reset pipeline to the partitions and
the clock gates. The effects, and what the ports do around a reset, are given
in the Sprat-DDE specification (Clocks, resets and modes) and the Sprat-DDE
interface (Sample input, Register port).

Scan
----

The block has 52 muxed-flop scan chains with one clock domain each. Every
register is on a chain except the reset synchronizers. The chains are
stitched at placement, and their lengths are those counted there (partition
run 10, top run 7).

==========================  =====================  ===============  ==================
chains                      domain                 flops a chain    where
==========================  =====================  ===============  ==================
0 to 31 (8p to 8p + 7)      ``clk``                305 or 306       partition ``p``
32 to 46 and 48 to 51       ``clk``                585 or 586       top
47                          ``reg_clk``            89               top
==========================  =====================  ===============  ==================

``scan_in`` enters on the west edge and ``scan_out`` leaves on the east edge.
``scan_en`` at 1 selects shift, and also opens every clock gate through its
test enable. Shift runs both clocks at 100 MHz, so a load of the longest chain
takes 586 cycles, 5.86 us. In function ``scan_en`` and ``scan_in`` must be
held at 0. The chains are built from ``SDFH`` flops, whose only output is
inverted, so a chain can invert the data that passes through it. The
project's scan shift simulation finds each chain's length and polarity in the
netlist and shifted every bit through all 52 chains of the top's final
netlist (top run 10). No ATPG has been run.

Views
-----

``make handoff`` builds the views in ``build/handoff`` from the outputs of
``make signoff``: the final databases of both levels and the parasitics of
their sign-off runs. It writes the timing models, abstracts, netlists and
mode constraints of both levels from their final databases, copies the rest
and checks that each of the 30 pieces is present and not empty. It runs no
earlier stage of the flow, so ``make signoff`` must have run first. Right
after ``make signoff``, whose views it keeps, it took 6 minutes and gave 833
MB (run record 24); with the views to write it takes about 14 minutes.

=================================  ====================================================
file                               contents
=================================  ====================================================
``sprat_dde.gds``                  the whole block, the four partitions streamed in
``sprat_dde.lef``                  abstract: signal pins, supply pins on M8 and M9,
                                   obstructions on M1 to M6, M7 between the reserved
                                   strips
``sprat_dde_SS.lib``,              timing models at SS, TT and FF, each written in its
``_TT.lib``, ``_FF.lib``           own session without a driving cell on the inputs:
                                   setup and hold checks and the latest
                                   clock-to-output
``sprat_dde_SS_early.lib``, ...    the same models with the earliest clock-to-output,
                                   to be read with ``read_liberty -min``
``sprat_dde.v``                    gate-level netlist, without fill and tap cells
``sprat_dde_SS.spef``, ...         parasitics of the sign-off run, one file a corner
``sprat_dde.func.sdc``,            each mode's constraints as OpenSTA reads them on the
``sprat_dde.shift.sdc``            extracted layout, with the port delays resolved
``dde_partition/``                 the partition's routed database (``.odb`` and
                                   ``.def``), GDS, abstract, timing models, netlist,
                                   parasitics and mode constraints
=================================  ====================================================

Notes on the views:

- The kit ships no layout for the fakeram SRAMs, only their LEF abstracts,
  Liberty and simulation models. Their cells in the GDS are empty (no shapes)
  and must be treated as black boxes. Read back with KLayout, the top's GDS
  holds the four ``dde_partition`` instances with their full layout and the
  six top-level SRAM cells, and every fakeram cell, the partitions' ten
  included, is empty.
- The three parasitics files of a level are one extraction, since the kit's
  extraction rules have one corner.
- The timing models are written from the func constraints with their
  driving cell ignored, which would otherwise be counted into every arc. A
  trial FF model written with it had setup and clock-to-output arcs 15 to 18
  ps longer.
- ``write_timing_model`` gives each clock-to-output arc the table of the
  latest path and leaves the 5% derates out of its setup and hold checks.
  For the top's models the flow therefore writes every check again from the
  top's own derated paths, and every clock-to-output table from the latest
  and the earliest arrival at each load of the table, the earliest in the
  ``_early`` model. Delays are divided by the derate that the level above
  applies, so that with the specification's 5% OCV it sees the top's own
  derated arrivals. The checks carry no clock uncertainty, which the level
  above adds, and the inputs are timed at the slew of the constraints'
  driving cell, without its delay. The scan inputs and the scan enable are
  timed against every clock, so that the chip can time shift mode through
  the models.
- The ``clk`` pin carries the input of the clock port's buffer alone: 2.44,
  2.62 and 2.90 fF in the SS, TT and FF models, timed at the slew that the
  constraints' driving cell gives into it, 19.2 ps at SS and 9.8 ps at FF
  (top run 24). A chip clock with a slower edge at the pin delays every
  arc by the buffer's added delay.
- The resets' paths are under ``set_max_delay -ignore_clock_latency`` from
  the port, which the mode constraints keep. Their setup values are the
  checks' own margins plus the paths' delays, so the same bound read on the
  model gives the netlist's slack (within 0.02 ps in the view check).
- The mode constraints name the register that the port delays count from,
  picked as sign-off picks it, on the extracted wires:
  ``u_dedisperser.u_tree.entry_a[0]_reg`` for ``clk`` and
  ``reg_rdata[31]_reg`` for ``reg_clk`` at SS.
- A timer that reads only the late model takes its clock-to-output for hold
  too, which is later than the top's earliest path.
- The partition's models are left as ``write_timing_model`` writes them,
  since the top is signed off on them (see open items).
- The mode constraints are written by OpenSTA and carry no comments. The
  reason for every timing exception stands in the project's constraint files,
  of which they are a resolved copy.
- The parasitics are those of the sign-off runs. The hand-off check compares
  each level's netlist byte for byte with the one that its sign-off run
  exported, so that the parasitics name its nets.

Open items
----------

These stand in the sign-off pending list or in the project's own checks.
Each one can change the views.

- The top's grid voltage at single partition landings near the die corners
  has not been checked: the sign-off command ties each partition's landings
  to one node (2.2 mV on VDD, 2.3 mV on VSS at the virus power in top run
  24), and the design review's resistor model puts up to 9.3 mV at the
  farthest landings.
- The partition's timing views carry setup and hold checks and
  clock-to-output tables from its own derated paths, with an early model a
  corner, and agree with its flat netlist within 3.6 ps at every port group
  (run record 23); the top is signed off on them (top run 24), and flat
  timing of both levels passes in both modes at SS and FF (hold +3.26 ps
  at FF, run record 25).
- The top's timing models against its flat netlist (``make view-check``)
  agree within 5 ps at every port group but two at SS: the ``s_axis_``
  inputs' setup in function mode (6.18 ps, ``s_axis_tdata[3]``) and the
  chain outputs' early clock-to-output (5.31 ps, ``scan_out[31]``); at FF
  every group is within 2.6 ps and the resets within 0.02 ps (top run 24).
  Time those two groups on the netlist and parasitics, not on the models.
- The own clock-tree check reads 133.2 ps of register skew at SS at the top
  against its 60 ps (top run 24); the SRAMs lie within its 30 ps, and the
  specification's clock slew and port-register skew pass.
