First synthesis of the top
==========================

The top was synthesised on its own, with the partition as a black box, the ASAP7
slow corner, LVT and RVT cells, no full-adder map and the Liberty-aware ABC pass at
1000 ps. The counts are the top's own cells, the partitions left out.

==================  ==========  ==========  =========
figure              16 lanes    8 lanes     estimate
==================  ==========  ==========  =========
cells               44,779      41,040      17,000
flip-flops          12,431      12,428
clock gates         264         267
cell area (um2)     6,570       6,300
==================  ==========  ==========  =========

The lane count moves the top little: the tree lanes are a few hundred cells. Most of
the registers sit in the collector and the dedisperser's staging, counted per unit
on the RTL before mapping::

    1931 dde_collector
     531 dde_t_row_stage (each of four)
     848 dde_t_shifter
     275 dde_t_collect_ram (each of four)
     266 dde_t_tree_ram (each of two)
     746 dde_reg_file
     708 dde_chirp_gen

The rest of the 12,428 flip-flops come from arrays that synthesis maps to registers.
Later RTL came to 42,520 cells and 11,258 flip-flops (clock gates enabled straight
from registers), then 38,103 cells and 11,213 flip-flops (smaller staging), at 8 lanes.

Consequences
------------

* The size check allows 1.5 times the configuration's 34,000 cells, so 41,040
  passes, but the top is 2.4 times the plan's estimate.
* Scan cannot meet its limit with the interface's 48 chains. Chains 32 to 46 serve
  the top's clk domain, at most 15 x 700 = 10,500 flip-flops, against about 12,300
  (about 11,100 in the later RTL). The flow stitches 15 even chains (822, later 741 flops)
  and the floorplan check fails them. Either the top needs more chain ports (16 clk
  chains would do for the later RTL) or the RTL about 600 fewer clk flip-flops.

Not run: placement of the top was the next step (see the top floorplan record).
