Global routing of the top
=========================

The first placed top (run 6 of the top, 425.952 x 266.220 um, a 108.5 um
spine) never finished global routing: two runs of 100 congestion rounds were
stopped after 20 minutes. A run of two rounds on the same database gave the
map::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              819391        235162           28.70%             6 /  1 / 3919
    M4              822879        212314           25.80%             6 /  0 / 5566
    M6              774896        243867           31.47%             6 /  0 / 4880
    Total          4943927       1042602           21.09%            21 / 15 / 14931

Cause
-----

Nearly all of the overflow was horizontal and lay between x = 200 and 280 um,
over the back-to-back pair of collect RAMs 1 and 2 and in the strips beside
them. The SRAMs block M1 to M4, so a horizontal wire can cross the 66 um pair
only on M6 or in the strips above and below it, which were 12.3 um each. The
collector's write word goes to all four collect RAMs and their read words go
to the tree's shifter, so some 800 nets cross that pair, and as many cross the
pair of collect RAM 3 and tree RAM 0. Over the partitions the top has M7 only,
which is vertical, so the router had nowhere to detour.

Fix
---

The outline keeps its 1.6:1 shape, so a taller spine needs flatter
partitions. The partition is now 220.752 um wide (a partition and the 6.048 um
channel make 21 M7 strap periods), and its height, which follows the netlist at
52% utilization, came out 75.06 um. The spine grew from 108.5 to 129.6 um, and
the strips beside the SRAMs from 12.3 to 22.8 um. The die grew by 10.4%, to
447.552 x 279.720 um.

=================================  ==================  ==================
figure                             top run 6           top run 7
=================================  ==================  ==================
spine height                       108.5 um            129.6 um
global route overflow              14,931 (2 rounds)   0 (171 s)
wire length (global route)         689,627 um          685,890 um
worst setup slack at placement     15.4 ps             67.2 ps
scan chains of the clk domain      15 of 741           19 of 585 or 586
partition worst slack, placed      16.2 ps             91.9 ps
=================================  ==================  ==================

Top run 7 was placed and routed globally with the partition's placed abstract
(its routed views were not ready), before the clock tree; the clock net was
then one net of 1,372 pins. The flow's route stage repeats the global route
after the tree.
