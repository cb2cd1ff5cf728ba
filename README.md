# Sprat-DDE

Sprat-DDE is the semi-coherent dedispersion engine of an FRB search processor.
It takes corner-turned coarse-channel voltages (16-bit complex, 64-bit
AXI4-Stream), removes the dispersion inside each coarse channel by a chirp
multiply for four coherent DM blocks, forms eight fine channels per coarse
channel, detects power, and dedisperses 64-channel sub-bands over 64 trial DMs
with a tree sum, giving 16-bit sums on a 64-bit AXI4-Stream. It is built in
ASAP7 at a 1.0 GHz core clock as one top level (`sprat_dde`) with four copies
of a hardened partition (`dde_partition`) and 46 SRAM macros.

![routed top level](runs/sprat_dde_routed.png)

**Release 1.1** is the design and flow of commit `88a98ae` (local tag
`release-1.1`): both levels signed off on the partition's timing views as
`write_timing_model` writes them (`runs/20_clean_signoff.rst`). Release 1.0
(commit `8839e1f`) had the top open on the sign-off command's IR reading.

Since the release the partition's views carry setup and hold checks and
clock-to-output tables from its own derated paths, with an early model a
corner, and the partition's view check passes (3.6 ps against 5 ps). The top
is rebuilt on them as **top run 20**, which gives `SIGNOFF PASS`
(`runs/23_far_loads.rst`): its ECO now reads its wires before its
constraints, repairs setup there, and buffers the far loads of nets that
`repair_design` left over the slew limit. The partition's layout is that of
partition run 13.

`make signoff` ran in one invocation from an empty build at commit
`920f501` on a new machine and rebuilt both levels to the figures of
partition run 13 and top run 20 in 4.7 hours: `SIGNOFF PASS` at both
levels, and `signoff: 10 passed, 3 failed`, the three being the top's own
checks named below (`runs/24_clean_rebuild_port_buffer.rst`).
Top run 21 tried a buffer at the clock port beside it and was stopped before
sign-off on a hold miss of 4.99 ps at FF; it is not adopted.

Setup, hold, clock slew, port-register skew, slew, IR drop, DRC, LVS and the
gate-level simulations pass at both levels. Three of the project's own
checks at the top still fail and are listed below with their causes: the
register clock skew against the check's own 60 ps, the timing views against
the netlist on the `clk` ports (16.1 ps against 5 ps), and flat timing,
which reads 2.05 ps of hold at FF that the partition's views hide. Because
of them `signoff run --release` was not run. The table says what has been
measured and by which run.

## Targets and results

| target (specification) | limit | partition (run 13) | top (run 20) |
|---|---|---|---|
| sign-off verdict | `SIGNOFF PASS` | PASS, 29 checks | PASS, 30 checks |
| core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz, slack >= 0 | +58.4 ps | +10.3 ps |
| hold, every mode and corner | slack >= 0 | +5.5 ps (FF) | +25.0 ps (SS), +13.1 ps (TT), +1.4 ps (FF) |
| register clock slew at TT | 60 ps | 59.98 ps | 48.8 ps |
| port registers against the mean clock arrival | 50 ps | 25.8 ps | 38.8 ps |
| slew, capacitance and fanout | Liberty and SDC | pass | pass (worst slew 0.3157 ns against 0.32 ns) |
| frame length, steady state | 11,500 cycles | 11,027 cycles | 11,027 cycles |
| butterfly pass latency, SRAM read included | 11 cycles | 7 cycles (`tests/pass_latency`) | |
| chirp refill of all four partitions (8,192 coefficients) | 11,500 cycles | | 8,410 cycles (`tests/chirp_refill`) |
| partition utilization (cells and macros over the core) | 52% | 54.4% placed (52% planned) | |
| outline (die area) | 16,600 and 125,200 um2 | 16,570 um2 | 125,189 um2 |
| channel between west and east partitions | 12 um | | 6.05 um |
| SLVT share of cells | 25% | 0% | 0% at placement; 140 cells (0.23%) in the final netlist, from repair |
| free M7 tracks over the whole die | one third | | 33.2% |
| scan chains | 700 flops | 8 of 305 or 306 | 19 `clk` chains of 585 or 586, one `reg_clk` chain of 89 |
| static IR drop at virus power, per rail (estimate) | 0.9% and 1.5% | 0.75% VDD, 0.68% VSS | 1.06% VDD, 0.92% VSS |
| both levels at 1.25 times virus power (estimate) | 3% a rail | | 2.26% VDD, 2.00% VSS (`make ir-map`) |
| power at SS, workload (estimate) | | 45.1 mW | 231.6 mW, the partitions included |
| cells (estimate; top bar 1.5 x 34,000) | 24,000 and 38,000 | 20,192 synthesized | 38,103 synthesized, 60,784 placed |
| bench run time, all runs | 40 s | 18.7 s | 14.6 s |
| coverage, lines and branches | 90% | 99.8%, 99.8% | 99.5%, 99.4% |
| mutants caught, all and control | 85%, 70% | 93.3%, 95% | 86.7%, 90% |
| DRC, LVS, routing | clean | clean | clean (DRC on 252 of 1,260 windows) |

Run records: top run 20 and its sign-off in `runs/23_far_loads.rst`, and
the rebuild of both levels from an empty build in
`runs/24_clean_rebuild_port_buffer.rst`; partition run 13 in
`runs/18_top_incremental_eco.rst` (partition run 12, whose figures run 13
repeats, in `runs/15_partition_closure.rst`); the partition's views with
tables in `runs/21_view_tables.rst`; the IR causes in
`runs/12_top_ir_causes.rst` and the timing views in
`runs/14_view_against_flat.rst`. IR and power figures are estimates, since
the SRAMs have no power model.

## Own checks

The checks that the sign-off command does not make, each run by `make signoff`
on the final netlists and seen to fail on a broken input by its `-fails`
target. Figures are from the `make signoff` run at `920f501`
(partition run 13, top run 20); every `-fails` run failed as it should.

| check | command | partition | top |
|---|---|---|---|
| floorplan, utilization, channel, SLVT, M7, pins, scan | `make check-floorplan` | 22 pass | 19 pass |
| register clock tree, per clock | `make check-clock-tree` | pass | fails: `clk` skew 135.0 ps at SS and 112.3 ps at FF against 60 ps; SRAMs `g_collect[0]` and `[1]` 31.4 and 30.1 ps before the mean at SS against 30 ps |
| scan shift through every chain | `make scan-shift` | 8 chains pass | 52 chains pass, through the partitions |
| four-state, control outputs after reset | `make four-state` | pass | pass |
| IR map per rail (estimate); at the top both levels at 1.25 times the virus power against 3% a rail | `make ir-map` | 0.75% VDD, 0.68% VSS | 2.26% VDD, 2.00% VSS: pass |
| flat timing, both modes, SS and FF | `make flat-timing` | | fails: hold -2.05 ps at FF in both modes, `u_partition_2/pwr_data[14]_reg` to `u_collector.g_stage[2].beat_data[14]_reg`, which sign-off on the partition's views reads at +1.4 ps; setup passes |
| timing views against the netlist, by port group | `make view-check` | pass: 3.6 ps (`smp_data[18]`, setup at SS) | fails: 16.1 ps (early clock-to-output of the chain outputs at SS) and every `clk` port 7 to 11 ps at SS, from the constraints' driving cell on the model's lumped clock pin; resets within 0.02 ps, `reg_` ports within 3.9 ps |
| pass latency, chirp refill, clock gates | `make own-checks` | 7 cycles, 8,410 cycles, pass | |
| hand-off views present and matching the sign-off netlists | `make check-handoff` | | 30 pieces, both levels; the broken copy fails |

## Status

Closed:

- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the
  integration notes (`doc/integration.rst`) and the design review
  (`doc/design_review.rst`), with the reviews of the top's new clock tree,
  power grid and clock port buffer.
- The reference model (`model/`), the RTL (`rtl/`) and the self-checking
  testbench (`tb/`); coverage and mutant bars met at both levels.
- The partition: signed off (`SIGNOFF PASS`, partition run 13, rebuilt by
  `make signoff` at `920f501`), after a leaf buffer for registers that the
  tree builder hung on trunk nets, a scan-enable tree by region, the `chirp_`
  pins over the chirp RAMs, and the RTL assertions' enable
  (`runs/15_partition_closure.rst`).
- The partition's timing views: setup and hold checks and clock-to-output
  tables from its own derated paths, with an early model a corner; its view
  check passes at 3.6 ps (`runs/21_view_tables.rst`, `runs/23_far_loads.rst`).
- The top's clock tree: built without insertion-delay padding, late gated
  groups lifted up the tree, partition branches matched in length
  (`runs/13_top_clock_balance.rst`), wide free-running leaves split.
- Top hold, clock slew, port-register skew and slew: closed by the ECO on the
  first routing, which reads its wires before its constraints, repairs slew,
  setup and hold on them, buffers the far loads of nets still over the slew
  limit, and routes only the nets it touched (`runs/18_top_incremental_eco.rst`,
  `runs/22_constraints_after_wires.rst`, `runs/23_far_loads.rst`).
- The top's power grid: M8 at 5.4 um a net and an M9 mesh over the whole die
  (`runs/12_top_ir_causes.rst`, the specification's Top power grid), and the
  partitions drawn at their landings (`runs/19_partition_landing_pins.rst`).
- The top: signed off (`SIGNOFF PASS`, top run 20, rebuilt by `make signoff`
  at `920f501`) on the partition's views with tables.
- The flow (`flow/`) from RTL to GDS and views at both levels, `make signoff`
  with the project's own checks, and `make handoff` for the views that chip
  integration takes.

Open (the first three in `signoff/pending` with their figures and causes):

- The own clock-tree check at the top: `clk` register skew of 135.0 ps at SS
  and 112.3 ps at FF against the check's 60 ps, and two SRAMs 30.1 and 31.4
  ps before the register mean against its 30 ps. These are the project's
  own limits, not the specification's; hold and port-register skew pass.
  Each collector stage's gated group spans 150 um, and its level buffers
  reach the far leaves over 80 um of one wire, 70 to 90 ps after the near
  ones. Four tree trials missed it: buffers every 30 um and a buffer at a
  net's far loads (125 ps estimated), the wide free-running leaves split
  (top run 19, 130.5 ps) and a clock port buffer (top run 21, 132.9 ps);
  cloning the gates beside their far registers is the next step.
- The top's timing views against its flat netlist (`make view-check`): every
  `clk` port 7 to 11 ps off at SS and 6 to 7 ps at FF, and the chain ports
  up to 16.1 ps, from the constraints' driving cell, which loads the model's
  clock pin as one lumped 51.2 fF where the netlist's port net carries 44 fF
  of tree inputs and wire behind it at 183 ps of slew. A buffer at the clock
  port is the fix; top run 21 built it (the port's slew fell to 19 ps and
  the tree's insertion by 67 ps) but missed hold and was stopped before its
  views were written (`runs/24_clean_rebuild_port_buffer.rst`). Chip
  integration should time the chain ports on the hand-off's netlist and
  parasitics.
- Flat timing at the top: hold -2.05 ps at FF in both modes from a partition's
  `pwr_data` register into the collector, which sign-off on the
  partition's views reads at +1.38 ps; the ECO's hold pass after its routing
  works to 2 ps on the views, inside the view check's 5 ps. Top run 21
  raised that margin to 5 ps and then left one scan link, with no cell for
  the pass to swap, at -4.99 ps; the pass needs a hold buffer or an RVT
  flop for such a link, and must stop on a miss it leaves.
- The virus workload accesses the transform banks in 0.757 of the cycles of
  its frames and has no transform pass in a quarter of its run
  (`runs/ir/virus_workload.rst`); sign-off counts every SRAM at one access a
  cycle, so the IR estimates do not rest on it.
- Not checked: the top's grid voltage at single landings near the die
  corners, where the design review's model puts up to 9.3 mV. The command
  ties each partition's landings to one node, whose drop the IR map adds; a
  landing far from the bumps is not seen alone.
- The flow's three ECO scripts share their endpoint listing (eight lines
  each), which a shared procedure would replace; changing them reruns both
  levels' ECO stages, so it waits for the next pass.

RTL freeze: the RTL is frozen at commit `887e5b9`. Later RTL changes need a
reason from a report, a review or a failing test. Two have been made, both
inside the assertions, with both synthesised netlists unchanged (Sprat-DDE
verification, Assertions from a random start): the partition's gate-level
simulation from one random start stopped on an assertion that a power-up
pulse of the reset pipeline had armed, so every assertion of the top's
modules waits until its check code has stood for eight cycles; and the top's
gate-level simulation of its final netlist (top run 13, random start
`seed3`) stopped the same way on the partition's frame-start assertion, so
the partition's modules wait in the same way (commits `0b3a507` and
`8839e1f`, the second keeping the partition's unit bench readable by Icarus).

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, and Python 3 with numpy
and pytest. Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Use

The test command is `make ci` (what `.ci/run` calls): model self-checks and
vectors, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the
own RTL checks, the flow through placement of the partition and its abstract,
synthesis of the top, `signoff run --early` on every level and the floorplan
check with its run on a spoiled database. `make signoff` builds both levels to
GDS from a clean checkout and runs the full sign-off and every own check; it
takes hours and runs outside CI. It ran in one invocation from an empty
build at `920f501` in 4.7 hours, with 10 steps passing and the three own
checks above failing (`runs/24_clean_rebuild_port_buffer.rst`). The
figures in the tables come from that run, which repeated those of partition
run 13 and top run 20 to the last recorded digit. CI (`.ci/run` with an
empty HOME on a fresh clone) took 22 minutes at that commit.
The top is signed off after the partition's sign-off run has finished, since
the top's power check takes each partition's power from that run's folder.
Single stages: `make place|cts|route|final
NAME=dde_partition|sprat_dde`; each stage is redone only when the content of
its inputs changes.

`make handoff` then writes the views for chip integration to `build/handoff` from
what `make signoff` left: GDS, LEF abstract, Liberty at SS, TT and FF (for the
top with an early model a corner, read with `read_liberty -min`), netlist, SPEF
and the constraints of each mode for the top, and the same with the routed
database for the partition. The Sprat-DDE integration notes give
the pins, the M7 reservation, the supply, clocks, budgets, resets and scan.

The figures name the runs that made them. The run records in `runs/` give
each run's details, and `runs/runs.csv` the table of runs.
