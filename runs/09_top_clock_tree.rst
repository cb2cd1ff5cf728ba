Clock tree of the top
=====================

The top's clock feeds 11,213 registers of its own (80 clock gates), six
256x256 SRAMs and four partitions whose registers sit 195 ps (SS) behind their
clock pin, by the ``max_clock_tree_path`` of their timing view.

First attempt: the tree builder with the partitions on the tree
--------------------------------------------------------------

With the partitions' clock pins left on the clock net, the tree builder put
them and the 79 clock gates on one "macro" tree (83 sinks, clustered in groups
of four up to 441 um across) and padded the register tree to match their
insertion delay::

    [INFO CTS-0011]  Clock net "clk" for macros has 83 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1282 sinks.
      1    2.4    8.3   16.7  355.9 ^ delaybuf_585_clk/Y (BUFx12f_ASAP7_75t_L)
      ... (over a hundred such buffers)

The free-running registers arrived at 2.7 ns at SS and the register skew was
1.4 ns. That stage was stopped in its timing repair (WNS -925 ps).

Fix: branches of our own for the partitions
-------------------------------------------

The partitions' clock pins now leave the tree like the SRAMs'
(``flow/cts_partitions.tcl``, top only). After the tree, each pin gets a
chain of BUFx12f from the clock port, one every 60 um, up the west edge and
then along the partition's edge in the strip that the spine's SRAMs leave
free; a first version that ran straight through the spine put its buffers
inside the SRAMs, and legalisation scattered them. The registers on both
sides are then brought to the latest of them, the top's tree by delay
buffers at its root and each partition by delay buffers ahead of its pin.

Gated branches
--------------

Without the partitions, the tree builder still brought the top's gated
branches in late: 11 to 196 ps after the free-running registers, 50 ps on
the median. With ``-balance_levels`` the spread was 0 to 96 ps, but nothing
came out early, so the partition flow's balance (a buffer ahead of each early
gate) had nothing to do. For the top the balance now aligns every group with
the latest one, the free-running registers by buffers at the entrance of
their tree, several buffers a round where the gap is large.

The 256 read registers of each collect RAM (``g_collect[k].u_ram``) form the
latest groups, 180 ps after the free-running registers; they lie along the
SRAMs' pin edges, far from the gates' first buffers.

Result (top run 8)
------------------

=====================================  ==============  ==============
figure                                 SS              FF
=====================================  ==============  ==============
clk registers, mean arrival            970 ps          575 ps
clk registers, 1st to 99th percentile  925 to 1061 ps  549 to 630 ps
partition registers (pin + view)       961 to 983 ps
delay buffers ahead of the partitions  16 to 22 each
worst setup slack after the tree       +8.4 ps
worst hold slack after the tree        -171 ps         -113 ps
=====================================  ==============  ==============

The groups were brought together at SS, where the balance measures, but the
paths that reach them are built differently: a free-running register sits
behind 13 of the tree builder's delay buffers, 14 BUFx4 of the balance and a
leaf buffer with 20 loads, a gated one behind 17 BUFx4, its gate and two
levels. At FF the BUFx4 chains shrink to 0.58 of their SS delay and the
wires and loaded leaves less, so a launch from a gated register came 150 ps
before the capture at a free-running one::

    497.5 ^ u_dedisperser.u_tree.u_lanes.operand_a[6]_reg/CLK
    645.7 ^ u_dedisperser.u_tree.u_lanes.stage_group[1]_reg/CLK
    -113.1   slack (VIOLATED)       (hold, FF)

The hold repair of the tree stage inserted 52 buffers and stopped, and that of
the routing stage made no progress in ten minutes, so this pass routes the top
without hold repair and carries the hold misses to sign-off.

For the next pass: build the tree without the tree builder's insertion-delay
padding (``-no_insertion_delay``), bring late gated branches forward by
driving their gates from higher in the tree instead of delaying everything
else, and balance with the tree's own buffer types and wire, checked at both
corners.

A trial tree for the next pass, built outside the flow from the same placement
with ``-balance_levels -no_insertion_delay`` and no balance stage, had no
delay chains and came out much shorter, but the gated groups still lag::

    clk registers   1st percentile  median   99th percentile
    SS              360 ps          526 ps   599 ps
    FF              227 ps          325 ps   384 ps

A trial with the same options and the balance stage's measurement (before the
partitions had their final views) put the gated groups 146 ps after the
free-running registers on the median, 183 ps at the 90th percentile, so the
spread above is mostly the gates. The next tree starts there and brings the
late gates forward, rather than delaying the early groups to the latest.
