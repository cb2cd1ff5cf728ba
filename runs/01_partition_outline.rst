Partition outline and macro row
===============================

Runs 1 and 2 placed the partition at the slow corner with scan flops, 5% derates
and 30 ps of setup uncertainty. Run 1 sized the outline from the netlist at a fixed
84.24 um height, and run 2 fixed the width and let the height follow.

Run 1
-----

The die came out 197.856 x 84.240 um at 52% (20,721 cells after synthesis, 2,433
scan flops). That width breaks the top: two partitions and the channel then span
403 um, a 1.6:1 die is 252 um tall and the spine keeps 83.4 um, less than one
256x256 SRAM (84 um). The partition width is therefore set by the top and not by
the netlist.

The floorplan check also failed::

    FAIL macros/banks_near_engine: nearest the butterfly engine: bank0 bank1 chirp3 spectrum

The row ran overlap, chirp 0 to 3, spectrum, banks 0 to 3 from west to east, so
the banks sat east of the butterfly engine, which global placement pulls towards
the middle of the row (it reads the chirp, spectrum and bank RAMs).

Fix
---

* The width is fixed at 209.952 um. With a 6.048 um channel one partition and one
  channel make 216 um, twenty M7 strap periods of 10.8 um, so every copy meets the
  top's M7 straps at the same landings. The height follows the netlist so that
  cells, taps and macros fill 52% of the core.
* The banks take the middle of the row (chirp 3 faces bank 0, banks 1 and 2 face
  each other, bank 3 faces the spectrum RAM). The check now asks what the plan
  means: the cells right above each bank belong to the butterfly engine.

Run 2 then gave::

    worst slack max 34.01
    PASS macros/banks_under_engine: bank0 100%, bank1 92%, bank2 64%, bank3 55% of the cells above are the engine's

=====================  ===============  ===============
figure                 run 1            run 2
=====================  ===============  ===============
die (um)               197.856 x 84.24  209.952 x 79.11
utilization, placed    0.522            0.522
WNS (ps)               0 (slack +2.4)   0 (slack +34.0)
TNS (ps)               0                0
SLVT share             0%               0%
=====================  ===============  ===============

The worst path in both runs starts at ``u_butterfly_engine.s2_read_pair_reg``,
whose select fans out to 96 loads through three buffers (about 170 ps) before a
16-bit ripple carry of the butterfly's sum (MAJx2 chain, about 450 ps). Both
are in the RTL: a copy of the select register per lane would remove most of the
buffer tree, and there is margin for it.

Not run: global routing, clock tree and hold. Setup is judged with ideal clocks.
