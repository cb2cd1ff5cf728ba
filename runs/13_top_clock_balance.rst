Top clock tree: balance without delay chains
=============================================

The top's previous tree met its groups at SS behind chains of delay buffers
(13 of the tree builder's and up to 14 BUFx4 of our balance) that did not
track at FF, and hold missed by 195 ps (run records 09 to 11). These trials
build the next tree from the same placement (top run 6, partition views of
partition run 11), outside the flow's build folder, and stop after the
partition branches, before timing repair. All figures are SS arrivals at the
clk register clock pins, estimated from placement.

Tree without padding
--------------------

With ``-balance_levels -no_insertion_delay`` and no balance the tree builder
put the clock gates and the registers on one tree (a single root,
``clkbuf_0_clk``, six levels), so the free-running registers and the gates
share their leaves. Only 1,282 of the 11,213 clk registers are free-running;
the 80 gated groups hold the rest::

    free-running (clk)                                 1282 mean 390.3 ps
    u_dedisperser.u_collector.g_offsets[2]...            40 mean 424.1 ps
    u_dedisperser.g_collect[3].u_ram.u_read_gate...     256 mean 488.7 ps
    u_chirp_gen.u_datapath_gate.u_icg                   584 mean 531.8 ps
    u_dedisperser.u_collector.g_stage[1]...fill_gate    384 mean 571.3 ps

The first reading (89 ps lower mean) had mixed in the 89 ``reg_clk``
registers, which arrive at 77 ps on their own tree; the balance now measures
``clk`` registers alone.

Trials of the balance
---------------------

=====  ==========================================================  ====================
trial  balance                                                     groups after 8 rounds
=====  ==========================================================  ====================
1      free-running group delayed at its entrance, gates lifted    free group stayed 100
                                                                   to 134 ps early
2      target the median register; free-running registers          -15.7 to +15.1 ps,
       delayed by a BUFx4 at each leaf; lift when 10 ps late       swinging each round
3      as 2, with the review's fixes (below)                       -13.0 to +9.1 ps
=====  ==========================================================  ====================

- Trial 1: the entrance of the free-running registers is the tree's root
  buffer, which also drives every gate, so each delay moved all groups
  together and the median climbed 30 ps a round.
- Trial 2 stopped twice with ``EST-0104 inconsistent parasitics state``:
  moving a gate's pin by ODB calls, and then inserting a buffer in the same
  round. The pins now move by the timer's ``connect_pin`` after the round's
  buffers are in. A lift takes 30 to 60 ps off a group, so a gate lifted at
  10 ps late overshot and the groups swung round the median.
- Trial 3: a free-running leaf is delayed by a BUFx8, the cell that drove it;
  a gate is lifted only when more than 25 ps late, one gate per net per round,
  and never onto a net that already has six loads; a buffer left without a
  load is removed; the SRAMs are hung after the balance; and a group left
  more than 40 ps from the median stops the stage.

Partition branches
------------------

With branches along the shortest path, the west partitions' registers came
in 150 ps before the top's and needed six BUFx4 ahead of their pins, the east
ones one::

    partition latency 195.0 ps, top registers 573.4 ps,
      partitions 415.1 425.0 546.2 556.8 ps
    u_partition_0/clk: 6 delay buffers, registers at 571.4 ps

Every branch now has the length and buffer count of the longest, the shorter
ones running past their pin and back, and each partition needs one BUFx4.

The tree in the flow (top run 11)
--------------------------------

Top run 11 built the tree in the flow, on the partition views of partition
run 12 (clock latency 246.9 ps at SS, read with their wires), after the
review's fixes. The balance ended within -13 to +9 ps of the median, the
partitions needed no delay buffers (their registers at 602 to 611 ps against
the top's 612 ps), and the tree stage's reports read, before routing:

===============================  ===================  ===================
figure                           SS                   FF
===============================  ===================  ===================
clk registers, 1st percentile    555 ps               324 ps
clk registers, median            612 ps               365 ps
clk registers, 99th percentile   649 ps               404 ps
worst hold, func (estimate)      -12.2 ps             -42.6 ps
worst setup, func (estimate)     +17.3 ps
===============================  ===================  ===================

Against the old tree (970 ps median at SS, hold -171 ps at SS and -113 ps at
FF after its tree stage) the tree is 360 ps shorter and the groups track: the
spread from the 1st to the 99th percentile is 94 ps at SS and 80 ps at FF.

The tree stage's hold repair first stopped at the resizer's default bound
(``RSZ-0060 Max buffer count reached`` after 9,351 buffers, 8,722 endpoints
from -86 ps, most of them scan hops between groups), and with a bound of 40%
it inserted 12,422 and left -42 ps. The free-running registers sit behind up
to six BUFx8 at their leaves, so a register pair across groups can still be
130 ps apart (a free-running leaf at 660 ps against a gated one at 527 ps on
the same trunk, in a trial). The scan chains, stitched by location before the
tree, cross those groups at every few hops.

Routing (the routing stage's hold repair on, for the first time at the top)
then left hold at -0.6 ps at SS and -37.7 ps at FF in function, on 0
overflow and 0 router violations, and the hold ECO followed.
