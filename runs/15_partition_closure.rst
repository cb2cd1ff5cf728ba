Partition closure
=================

Partition run 12 rebuilt the partition from its floorplan with four changes
and signed it off: ``SIGNOFF PASS``, 28 checks. It is the partition that the
top's next pass is built on.

Changes
-------

- Lone registers: ``u_butterfly_engine.chirp_op[2]`` sat in the pin channel
  between two SRAMs, 75 um from its branch. The tree builder made 20 clusters
  of the 381 register sinks but only 19 leaf buffers (``clkbuf_leaf_18`` was
  never made), and hung the register of the cluster of one on the trunk net
  ``clknet_1_1_0_clk_regs``. The tree stage now gives any register on a net
  that also drives tree buffers a BUFx8 leaf of its own. This placement had
  no such register, so no leaf was added.
- Scan enable: a tree by region (``flow/scan_enable.tcl``) in the scan stage,
  137 buffers on three levels, regions of at most 24 pins. The stage reports
  read its worst slew at SS and FF.
- Pins: the ``chirp_`` span is centred over the four chirp RAMs (0.19 to 0.41
  of the width) and ``smp_`` takes 0.02 to 0.17.
- Views: written with their extracted wires read back, without the driving
  cell, with arcs on the scan enable and chain inputs (run record 14).
- The RTL assertions of the top wait until their check code has stood eight
  cycles (Sprat-DDE verification, Assertions from a random start); both
  synthesised netlists are unchanged.

Result
------

==============================  ======================  ======================
figure                          run 11                  run 12
==============================  ======================  ======================
verdict                         FAIL, 23 pass           PASS, 28 pass
setup slack, SS                 +24.1 ps                +58.4 ps
hold slack, FF                  +3.8 ps                 +5.5 ps
register clock slew, TT         86.7 ps (5 pins)        59.98 ps
scan-enable slew, FF            0.335 ns (13 pins)      36.6 ps (flow report)
register skew, SS               61.5 ps (own check)     41.2 ps (sign-off)
chirp RAMs nearest chirp_ pins  no                      yes
gate-level runs                 one start fails         80 of 80 pass
IR drop, VDD (estimate)         0.75%                   0.747%
clock latency, SS               0.24 ns                 0.242 ns
utilisation                     54.4%                   54.4%
==============================  ======================  ======================

The clock slew passes by 0.02 ps. The worst pins are leaves of the register
tree at TT; the tree is built at SS with the M5 wire model, so a small change
of placement can take it over the limit again.

The hold margin at FF (5.5 ps) is less than the 4 to 6 ps that the closing
notes give for flat timing inside a block, so flat timing at the top may show
hold misses inside the partition.
