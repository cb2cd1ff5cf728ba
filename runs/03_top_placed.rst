First placement of the top
==========================

The top was placed with the partition's abstract (LEF and slow-corner Liberty written
from the placed partition, without a driving cell), the six 256x256 SRAMs in the
spine, the M7 reservation and the bump grid. The outline came out 425.952 x 266.220
um (1.600:1), with 6.048 um between west and east partitions and a 108.5 um spine.

Result
------

::

    worst slack max -5.94
    tns max -5.94
    u_partition_2/scan_in[0] (dde_partition)  746.2  752.2   -5.9 (VIOLATED)
    scan_out[37] (output)                     470.0  469.5    0.5 (MET)

The one failing path ran from the top's ``scan_in[16]`` on the west edge, through
four repeaters across about 400 um of spine, into the south-east partition's chain
input, whose own setup at the pin is 224 ps (the chain's first flop lies where the
stitching put it, not at the pin). It was timed only because function gave the
chain inputs the sample port's 450 ps budget.

Cause and fix
-------------

The cause was in the constraints, not the layout. In function ``scan_en`` is 0 and a
chain input reaches only scan inputs, so no function depends on its timing. The
function SDCs of both levels now hold ``scan_in`` low by case analysis, with that
reason above the command, and keep the output budget on ``scan_out``, which carries
register values. Shift still times every chain at 10 ns with 4 ns each way.
``buffer_ports`` skips inputs under case analysis, so the flow now buffers ``scan_en``
and every ``scan_in`` bit with its own ``insert_buffer``.

Other figures
-------------

=====================  =========
figure                 value
=====================  =========
top cells, placed      41,583 (7,328 um2, 12,428 flops)
worst clk path         8.2 ps (tree operand FIFO)
SLVT share             0.03% (13 cells)
M7 kept free           33.2%, 79 blockages of 1.8 um every 5.4 um
=====================  =========

The floorplan check passes everything at the top but the chains: 15 clk chains of
822 flops, over the 700 limit (see the first synthesis record). The picture shows
the collector's row stages west of the first SRAM pair, under the west partition's
``pwr_`` pins, and the tree filling the three SRAM channels.

Not run: global routing of the top, the clock tree and hold.

Run 4, with the chain inputs held low in function and the latest RTL (42,520 cells),
met setup at placement: worst slack 11.3 ps, TNS 0.
