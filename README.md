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
`release-1.1`); the records and this README land on top of it. Both levels
are **signed off**: `make signoff` in one invocation from a clean checkout of
that commit rebuilt both levels and gave `SIGNOFF PASS` for the partition (29
checks) and the top (30 checks) in 3.1 hours (`runs/20_clean_signoff.rst`).
Its layouts are byte-identical to those of top run 14 in the working build
(`runs/19_partition_landing_pins.rst`), whose figures the tables give.
Release 1.0 (commit `8839e1f`) had the top open on the sign-off command's IR
reading, since the partition's abstract gave each supply strap as one pin and
the command drew a partition's current from the middle of its straps. The
abstract's supply pins are now the partition's landings, where the layout
feeds it, and the command reads 0.80% on VDD and 0.96% on VSS against 1.5%.

Since the release, the top's timing views carry setup and hold checks and
clock-to-output tables from its own derated paths, with an early model a
corner for min delays (`runs/21_view_tables.rst`), and its resets' arcs now
agree with the netlist. Reports, views and the hand-off constraints read the
extracted wires before the constraints, so that the port budgets count from
the register that sign-off takes (`runs/22_constraints_after_wires.rst`). The
layouts, netlists and sign-off of both levels are unchanged, and every stage
of both levels still matches the committed flow. Two more top runs were
built on the partition's views with tables, from the flow in
`runs/22_top_run19_flow.patch`; the second, top run 19, missed sign-off only
on one net's slew, 0.3291 ns against 0.32 ns at SS, and is not kept.

Setup, hold, clock slew, port-register skew, slew, IR drop, DRC, LVS and the
gate-level simulations pass at both levels. Three of the project's own
checks still fail and are listed below with their causes: the top's register
clock skew against the check's own 60 ps, and the timing views of both levels
against their netlists. Because of them `signoff run --release` was not run.
The table says what has been measured and by which run.

## Targets and results

| target (specification) | limit | partition (run 13) | top (run 14) |
|---|---|---|---|
| sign-off verdict | `SIGNOFF PASS` | PASS, 29 checks | PASS, 30 checks |
| core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz, slack >= 0 | +58.4 ps | +7.1 ps |
| hold, every mode and corner | slack >= 0 | +5.5 ps (FF) | +8.2 ps (SS), +3.8 ps (TT), +0.9 ps (FF) |
| register clock slew at TT | 60 ps | 59.98 ps | 56.2 ps |
| port registers against the mean clock arrival | 50 ps | 25.8 ps | 23.4 ps |
| slew, capacitance and fanout | Liberty and SDC | pass | pass |
| frame length, steady state | 11,500 cycles | 11,027 cycles | 11,027 cycles |
| butterfly pass latency, SRAM read included | 11 cycles | 7 cycles (`tests/pass_latency`) | |
| chirp refill of all four partitions (8,192 coefficients) | 11,500 cycles | | 8,410 cycles (`tests/chirp_refill`) |
| partition utilization (cells and macros over the core) | 52% | 54.4% placed (52% planned) | |
| outline (die area) | 16,600 and 125,200 um2 | 16,570 um2 | 125,189 um2 |
| channel between west and east partitions | 12 um | | 6.05 um |
| SLVT share of cells | 25% | 0% | 0% at placement; 171 cells (0.3%) in the final netlist, from repair |
| free M7 tracks over the whole die | one third | | 33.2% |
| scan chains | 700 flops | 8 of 305 or 306 | 19 `clk` chains of 585 or 586, one `reg_clk` chain of 89 |
| static IR drop at virus power, per rail (estimate) | 0.9% and 1.5% | 0.75% VDD, 0.68% VSS | 0.80% VDD, 0.96% VSS; the partitions' landings 0.35% and 0.37% |
| both levels at 1.25 times virus power (estimate) | 3% a rail | | 1.94% VDD, 2.05% VSS (`make ir-map`) |
| power at SS, workload (estimate) | | 45.1 mW | 231.3 mW, the partitions included |
| cells (estimate; top bar 1.5 x 34,000) | 24,000 and 38,000 | 20,192 synthesized | 38,103 synthesized |
| bench run time, all runs | 40 s | 15.2 s | 14.4 s |
| coverage, lines and branches | 90% | 99.8%, 99.8% | 99.5%, 99.4% |
| mutants caught, all and control | 85%, 70% | 93.3%, 95% | 86.7%, 90% |
| DRC, LVS, routing | clean | clean | clean (DRC on 252 of 1,260 windows) |

Run records: top run 14 and the sign-off of both levels in
`runs/19_partition_landing_pins.rst`; partition run 13 and top run 13, whose
databases and figures run 14 repeats but for the IR drop, in
`runs/18_top_incremental_eco.rst` (partition run 12, whose figures run 13
repeats, in `runs/15_partition_closure.rst`); the IR causes in
`runs/12_top_ir_causes.rst` and the timing views in
`runs/14_view_against_flat.rst`. IR and power figures are estimates, since
the SRAMs have no power model.

## Own checks

The checks that the sign-off command does not make, each run by `make signoff`
on the final netlists and seen to fail on a broken input by its `-fails`
target. Partition figures are from partition run 13, top figures from top
run 14; every `-fails` run failed as it should.

| check | command | partition | top |
|---|---|---|---|
| floorplan, utilization, channel, SLVT, M7, pins, scan | `make check-floorplan` | 22 pass | 19 pass |
| register clock tree, per clock | `make check-clock-tree` | pass | fails: `clk` skew 131.4 ps at SS and 114.3 ps at FF against 60 ps; three SRAMs 33 to 35 ps after the mean against 30 ps |
| scan shift through every chain | `make scan-shift` | 8 chains pass | 52 chains pass, through the partitions |
| four-state, control outputs after reset | `make four-state` | pass | pass |
| IR map per rail (estimate); at the top both levels at 1.25 times the virus power against 3% a rail | `make ir-map` | 0.75% VDD, 0.68% VSS | 1.94% VDD, 2.05% VSS: pass (the partition's own drop on the worse of the top's cells and the partitions' landings) |
| flat timing, both modes, SS and FF | `make flat-timing` | | pass: setup +7.1 ps, hold +8.2 ps (SS) and +0.9 ps (FF, shift, `scan_in[43]`), as sign-off, with the port budgets read from the top's own registers; partition hold inside the flat top as alone (23.1 ps SS, 5.5 ps FF) |
| timing views against the netlist, by port group | `make view-check` | fails: up to 27.9 ps at SS (`runs/14_view_against_flat.rst`; 3.6 ps with the tables of `runs/21_view_tables.rst`, not kept) | fails: 44.6 ps (chain inputs, shift) and 35.8 ps (early clock-to-output, chain outputs), through the partition's views; 12 to 16 ps at SS on the `clk` ports, from the check's driving cell on the model's lumped clock pin; resets within 0.02 ps, `reg_` ports within 2.5 ps; was 209.6 ps (`runs/22_constraints_after_wires.rst`) |
| pass latency, chirp refill, clock gates | `make own-checks` | 7 cycles, 8,410 cycles, pass | |
| hand-off views present and matching the sign-off netlists | `make check-handoff` | | 27 pieces, both levels |

## Status

Closed:

- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the
  integration notes (`doc/integration.rst`) and the design review
  (`doc/design_review.rst`), with the reviews of the top's new clock tree and
  power grid.
- The reference model (`model/`), the RTL (`rtl/`) and the self-checking
  testbench (`tb/`); coverage and mutant bars met at both levels.
- The partition: signed off (`SIGNOFF PASS`, partition runs 12 and 13), after
  a leaf buffer for registers that the tree builder hung on trunk nets, a
  scan-enable tree by region, the `chirp_` pins over the chirp RAMs, and the
  RTL assertions' enable (`runs/15_partition_closure.rst`).
- The top's clock tree: built without insertion-delay padding, late gated
  groups lifted up the tree, partition branches matched in length
  (`runs/13_top_clock_balance.rst`).
- Top hold, clock slew, port-register skew and slew: closed by the hold ECO on
  the first routing, which repairs slew and hold on the extracted wires and
  routes globally only the nets that it touched, and by one repair buffer
  made RVT in the final stage (`runs/18_top_incremental_eco.rst`).
- The top's power grid: M8 at 5.4 um a net and an M9 mesh over the whole die
  (`runs/12_top_ir_causes.rst`, the specification's Top power grid).
- The top: signed off (`SIGNOFF PASS`, top run 14), once the partition's
  abstract gave its supply pins at its landings, so that the command draws
  each partition there as the layout feeds it: IR 0.80% and 0.96% against
  1.5% (`runs/19_partition_landing_pins.rst`).
- Flat timing of the top: passes, with the port budgets read from the top's
  own registers as the specification (Port budgets) and sign-off read them;
  it had counted the partitions' registers into the mean clock arrival and
  read -8.4 ps of hold at `scan_in[43]`.
- The flow (`flow/`) from RTL to GDS and views at both levels, `make signoff`
  with the project's own checks, and `make handoff` for the views that chip
  integration takes.

Open (each in `signoff/pending` with its figure and cause):

- The own clock-tree check at the top: `clk` register skew of 131.4 ps at SS
  and 114.3 ps at FF against the check's 60 ps, and three SRAMs 33 to 35 ps
  after the register mean against its 30 ps. These are the project's own
  limits, not the specification's; hold and port-register skew pass. Each
  collector stage's gated group spans 150 um, and its level buffers reach
  the far leaves over 80 um of one wire, 70 to 90 ps after the near ones.
  Two clock tree trials (buffers every 30 um, a buffer at a net's far loads)
  left the estimated skew at 125 ps; cloning the gates beside their far
  registers is the next step (`runs/21_view_tables.rst`). Top run 19, with
  the wide free-running leaves split, read 130.5 ps and 108.8 ps.
- The partition's timing views differ from its flat netlist by up to 27.9 ps
  at SS at its ports, since the timing model carries no OCV derate in its
  setup and hold arcs and one table for early and late paths
  (`runs/14_view_against_flat.rst`); flat timing is the authority there.
  Views with checks and early tables from the partition's own paths agree
  within 3.6 ps, but the top rebuilt on them has missed sign-off four times
  (top runs 16 to 19). Run 19 missed on one net's slew alone (0.3291 ns
  against 0.32 ns at SS, one buffer driving 12 loads over 81 um, which the
  ECO's own routing lengthened), with setup +9.5 ps, hold +1.98 ps, clock
  slew 48.6 ps, IR, routing, DRC and LVS passing; a threshold-voltage swap
  of its driver brought it to 320.2 ps in the flow's own timing, still over
  (`runs/22_constraints_after_wires.rst`). The partition keeps the views of
  top run 14.
- The top's timing views against its flat netlist (`make view-check`): 44.6
  ps on the chain inputs in shift and 35.8 ps on the chain outputs' early
  clock-to-output, on paths that the top's views time through the
  partition's views; and every `clk` port by 12 to 16 ps at SS, which two
  runs of the check traced to its driving cell, loading the model's clock pin
  as one lumped 51.2 fF where the netlist's clock port net shields its load,
  and to the clock's slew at the root buffer (a buffer at the clock port
  would remove both). The resets agree within 0.02 ps and the `reg_` ports
  within 2.5 ps (`runs/22_constraints_after_wires.rst`). Chip integration
  should time the chain ports on the hand-off's netlist and parasitics.
- The virus workload accesses the transform banks in 0.757 of the cycles of
  its frames and has no transform pass in a quarter of its run
  (`runs/ir/virus_workload.rst`); sign-off counts every SRAM at one access a
  cycle, so the IR estimates do not rest on it.
- Not checked: the top's grid voltage at single landings near the die
  corners, where the design review's model puts up to 9.3 mV. The command
  ties each partition's landings to one node, whose drop (2.2 mV on VDD, 2.3
  mV on VSS) the IR map adds; a landing far from the bumps is not seen
  alone.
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
vectors, `signoff run --only lock,design,bench,mutants` on both levels, the
own RTL checks, the flow through placement of the partition and its abstract,
synthesis of the top, `signoff run --early` on every level and the floorplan
check with its run on a spoiled database. `make signoff` builds both levels to
GDS from a clean checkout and runs the full sign-off and every own check; it
takes hours and runs outside CI. It ran in one invocation from a clean
checkout at `88a98ae` in 3.1 hours, with 10 steps passing and the three own
checks above failing (`runs/20_clean_signoff.rst`). The figures in the tables
come from partition run 13 and top run 14, whose stages are those of `make
signoff` and which that invocation repeated byte for byte.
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
