Static IR drop of the top: causes and a new grid
================================================

The first sign-off run of the top (run record 11) read 6.96% on VDD and 9.59%
on VSS against the top's 1.5%. We ran the command's ir check again on the
same routed top, once for each suspected cause, with a configuration that
changes one load (``signoff run ... --only ir``, each with its own output
folder), and on copies of the routed database. Every run is at SS and 0.63 V,
fed at the bumps, with the partition at its own run's 45.13 mW, and is an
estimate because the SRAMs have no power model.

How the command draws a block
-----------------------------

In ``ir/VDD.current.csv`` of the sign-off run, all 71.6 mA of
``u_partition_0`` leave its 14 M6 VDD pins at x = 110.376 um, the centre of
each pin, and go into two of its 21 landing columns::

    M6,110.3760,12.2370,M6,110.7000,12.2370,1.013e-02
    M6,99.9000,12.2370,M6,110.3760,12.2370,1.007e-03

Summed over the pins, 59.3 mA go into the M7 straps at x = 110.7 um and
12.4 mA into those at 99.9 um. The pins carry 2.8 to 11.1 mA each, so their
centres are tied to one node, which is the partition's only entry in
``ir/VDD.voltage.csv``::

    u_partition_0,VDD,M1,110.3760,36.5370,0.587421

On VSS the centre falls between two landings, and 36.7 mA and 35.0 mA run
5 um along the partition's 0.288 um M6 pins to the landings at 105.3 and
116.1 um. That stretch of the partition's own strap is already counted in the
partition's run, and it is why VSS reads worse than VDD. In the layout the
partition's cells draw from its M6 straps along their length, and the top
feeds them at all 294 VDD and 280 VSS landings, as the partition's own run
assumes.

A 256x256 SRAM is drawn the same way: its 10.84 mA leave its 109 M4 VDD bars
at the macro's centre line (x = 312.407 um for ``g_collect[3]``), 0.01 to
0.31 mA a bar. The M5 straps cross every bar within 16.6 um of that line, so
this is close to the requirement's current spread over the macro.

Runs on the first grid
----------------------

The configurations are uncommitted copies of ``signoff/sprat_dde.toml`` with
``[power] macro_mw`` changed. The command wants a power above zero, so 1e-6 mW
stands for none. The run ``landings`` uses the committed configuration on a
copy of the routed database in which each M6 supply pin of the partition is
cut into one piece per landing, so that the partition's node is tied to every
landing.

================  =====================  ===========  ==============  ==============  ========================
run               partitions             256x256      VDD             VSS             worst pin
================  =====================  ===========  ==============  ==============  ========================
sign-off (11)     45.13 mW, one node     6.83 mW      43.85 mV 6.96%  60.45 mV 9.59%  partition nodes
sram_liberty      45.13 mW, one node     2.83 mW      43.42 mV 6.89%  59.73 mV 9.48%  partition nodes
partition_zero    none                   6.83 mW      11.98 mV 1.90%  11.40 mV 1.81%  ``clkbuf_1_1_0_clk``
cells_only        none                   2.83 mW      7.65 mV 1.22%   7.19 mV 1.14%   ``clkbuf_1_1_0_clk``
landings          45.13 mW, every        6.83 mW      13.53 mV 2.15%  13.04 mV 2.07%  ``clkbuf_1_1_0_clk``
                  landing
================  =====================  ===========  ==============  ==============  ========================

The worst spine pin is a clock buffer at (273.4, 136.9) um, in the channel
between ``g_collect[2]`` and ``g_collect[3]`` (its VSS twin
``clkbuf_3_6_0_clk_regs`` at (273.4, 158.2) um).

- The one-node model is most of the figure. Tied to every landing, the
  partitions read 8.1 to 9.5 mV on VDD and 7.4 to 11.0 mV on VSS, against
  42.6 to 43.8 mV and 53.3 to 60.4 mV at one node.
- The SRAMs' 4 mW adds 0.4 mV (VDD) and 0.7 mV (VSS) at the worst node, and
  4.3 mV at the worst spine pin without the partitions. Each SRAM node itself
  reads 9.8 mV against 4.6 mV. The command adds the kit's Liberty placeholder
  of 2.83 mW to the specification's 4 mW, so every SRAM counts 6.83 mW. We
  keep that as it stands, as margin.
- The grid itself is too weak even with the partitions at every landing
  (13.5 mV against 9.45 mV). M9 existed only on the pads, and M8 at 10.8 um a
  net, so current spread in M8 (2.7 ohm/sq) and in M7 (7.96 ohm/sq) alone.
  The specification's section Top power grid derives this.

The first two runs of ``partition_zero`` and ``sram_liberty`` were made with
no ``macro_mw`` for the partition and counted it at 0 mW, with no note in the
ir check. The partition's GDS in the build had been written again since its
sign-off run, with another digest, so the command found no run of the
partition for that GDS. Every run above names the partition's 45.127 mW in
``macro_mw``.

New grid
--------

The grid script now draws M8 straps of 1.6 um every 5.4 um a net, an M9 mesh
of 1.6 um straps over the whole die (the pad straps run on up their column to
the other net's pads, and 11 full-height straps of alternate nets lie between
pad columns), and V6 landings of 7 x 4 cuts in place of 2 x 3. The pdn stage
was run in this worktree on the main build's floorplan (``make pdn
NAME=sprat_dde LEVEL_BUILD=0``, which redid only pdn, 298 s):

- ``check_power_grid``: "All shapes on net VDD are connected", the same on
  VSS.
- Via arrays as stored: V6 7 x 4 cuts of 32 nm at 46 nm spacing, V7 7 x 21 at
  46 nm, V8 14 x 14 of 40 nm at 74 nm, against the deck's 45, 45 and 57 nm.
  M8 and M9 are 1.6 um wide (at most 2.0 um) with gaps of 1.1 and 1.28 um
  (at least 1.0 um).
- The 109 PDN-0110 warnings (no M4 to M5 via at x = 362.232 um, the edge of
  ``g_tree[0]``) are the same as in the committed stage.

For an estimate, the M8 and M9 shapes and the V6, V7 and V8 arrays of the
supply nets in a copy of the routed database were replaced by those of the new
pdn stage (``check_power_grid`` passes on the copy). The routed top has no
signal wire on M8 or M9, and the V6 arrays lie inside the overlaps of the
unchanged M6 and M7 straps. The same copy, with the partition's pins cut at
the landings as above, gives the second row.

======================  =====================  ==============  ==============  ========================
run                     partitions             VDD             VSS             worst pin
======================  =====================  ==============  ==============  ========================
estimate_grid           45.13 mW, one node     16.84 mV 2.67%  31.53 mV 5.00%  partition nodes
estimate_grid_landings  45.13 mW, every        5.82 mV 0.92%   6.18 mV 0.98%   ``clkbuf_1_1_0_clk``
                        landing
======================  =====================  ==============  ==============  ========================

In ``estimate_grid_landings`` the partitions read 2.0 to 2.4 mV (VDD) and
1.8 to 2.3 mV (VSS), the SRAMs 3.4 to 4.4 mV and 3.5 to 4.6 mV. The worst pin
is the same clock buffer in the channel between the collect RAMs, where the
spine's own M1 to M6 grid now takes most of the 5.8 mV.

=========================================  ==============  ======================
figure (VDD / VSS)                         first grid      new grid (estimate)
=========================================  ==============  ======================
command's model, partition at one node     6.96% / 9.59%   2.67% / 5.00%
partition at every landing                 2.15% / 2.07%   0.92% / 0.98%
levels at 1.25 times (own check), one      5.40% / 5.73%   2.73% / 2.30%
node not added
levels at 1.25 times, every landing        3.62% / 3.44%   2.09% / 2.07%
=========================================  ==============  ======================

The levels' rows add the partition's own drop from its sign-off run (4.71 mV
and 4.27 mV) to the top's worst cell or SRAM pin and scale the sum by 1.25,
against 3% a rail (``scripts/ir_map.py --block``).

What the estimate leaves out:

- The top is not rebuilt. Placement, clock tree, routing and the M1 to M7 grid
  are those of the first grid, and power is that of its netlist.
- The DRC deck, LVS and the command's grid check were not run on the new grid.
  Cut spacing and the M8 and M9 widths and gaps were read from the database.
- With its pins cut at the landings, a partition is still one node, now tied
  to every landing, so the run gives one voltage a partition and not the
  spread along its landings. The partition's own run feeds all its landings
  at one ideal voltage, so the two levels add up on the same terms.

Pending row and own check
-------------------------

The ``sprat_dde:ir:*`` row now starts with ``tool:`` and gives the one-node
model with the lines above. ``make ir-map`` stands in for the top: it adds
the partition's own worst drop to the top's worst cell or SRAM pin, scales by
1.25 and fails over 3% on a rail. The partitions' own nodes are printed and
not added. It fails on the first sign-off run (5.40% and 5.73%) and in its
self-test on a sum of 3.2%.

The own check does not see the top's drop at the landings over a partition,
where the top has no cell. In ``estimate_grid_landings`` the partitions read
2.4 mV at most, below the top's worst pin (5.8 mV). In ``estimate_grid`` the
top's worst pin is a partition's clock delay buffer just outside
``u_partition_2`` (9.1 mV), where the one-node model pulls the grid down, so on
this grid the top's own pins give the larger figure.
