Partition routability at placement
==================================

The placed partition (run 3) was routed globally outside the flow, on M2 to M6 with
the platform's 0.25 layer adjustment, to see whether 52% and the 9.72 um SRAM pin
channels leave room before the clock tree is built::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              291208         70166           24.09%             0 /  0 /  0
    M3              374869         76225           20.33%             0 /  0 /  0
    M4              290178         21989            7.58%             0 /  0 /  0
    M5              335640          7806            2.33%             0 /  0 /  0
    M6              268477         28697           10.69%             0 /  0 /  0
    Total          1560372        204883           13.13%             0 /  0 /  0

There is no overflow, and three extra iterations cleared the first pass's. The
picture shows why the demand is low: the logic gathers in the northern half over the
middle and east of the macro row, where the butterfly engine and the detector meet,
and the west third holds only the overlap buffer's registers. The channels carry the
SRAM registers and leave space for the hold buffers that the SRAM pins will need.

Decision: the outline, the channel width and the place density (0.62) stay. The
cells could be spread further west once hold buffers and the clock tree show where
M2 and M3 fill up.

Run 4, the rebuild from a clean checkout with the function SDC's chain inputs held
low, gave the same outline and 34.8 ps of setup slack at placement.
