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
is rebuilt on them as **top run 24**, which gives `SIGNOFF PASS`
(`runs/25_mode_sessions_port_buffer.rst`). Its ECO reads its wires before its
constraints, repairs slew, setup and hold on them, buffers the far loads of
nets that `repair_design` left over the slew limit, and times each mode's
hold on that mode's constraints alone; a buffer at the clock port drives the
top's tree and the partition branches; and the ECO's last hold pass takes
buffers, inverters or a launching flop to RVT. The partition's layout is that
of partition run 13, rebuilt to the same figures as partition run 17.

The steps of `make signoff` ran from an empty build at commit `4e4d2c7`
(partition run 17, top run 23) and, for top run 24, on the same partition at
the flow of `ae27e56`; both levels of record give `SIGNOFF PASS` (run record
25).

Setup, hold, clock slew, port-register skew, slew, IR drop, DRC, LVS, flat
timing of both levels and the gate-level simulations pass. Two of the
project's own checks at the top still fail and are listed below with their
causes: the register clock skew against the check's own 60 ps, and the
timing views against the netlist on two port groups at SS (6.18 ps and 5.31
ps against 5 ps). Because of them `signoff run --release` was not run. The
table says what has been measured and by which run.

## Targets and results

| target (specification) | limit | partition (runs 13 and 17) | top (run 24) |
|---|---|---|---|
| sign-off verdict | `SIGNOFF PASS` | PASS, 29 checks | PASS, 30 checks |
| core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz, slack >= 0 | +58.4 ps | +22.1 ps |
| hold, every mode and corner | slack >= 0 | +5.5 ps (FF) | +26.0 ps (SS), +12.4 ps (TT), +3.3 ps (FF) |
| register clock slew at TT | 60 ps | 59.98 ps | 47.7 ps |
| port registers against the mean clock arrival | 50 ps | 25.8 ps | 30.6 ps (function; 38.3 ps in shift, against 500 ps) |
| slew, capacitance and fanout | Liberty and SDC | pass | pass (worst slew 0.2989 ns against 0.32 ns) |
| frame length, steady state | 11,500 cycles | 11,027 cycles | 11,027 cycles |
| butterfly pass latency, SRAM read included | 11 cycles | 7 cycles (`tests/pass_latency`) | |
| chirp refill of all four partitions (8,192 coefficients) | 11,500 cycles | | 8,410 cycles (`tests/chirp_refill`) |
| partition utilization (cells and macros over the core) | 52% | 54.4% placed (52% planned) | |
| outline (die area) | 16,600 and 125,200 um2 | 16,570 um2 | 125,189 um2 |
| channel between west and east partitions | 12 um | | 6.05 um |
| SLVT share of cells | 25% | 0% | 0% at placement; 144 cells (0.24%) in the final netlist, from repair |
| free M7 tracks over the whole die | one third | | 33.2% |
| scan chains | 700 flops | 8 of 305 or 306 | 19 `clk` chains of 585 or 586, one `reg_clk` chain of 89 |
| static IR drop at virus power, per rail (estimate) | 0.9% and 1.5% | 0.75% VDD, 0.68% VSS | 1.03% VDD, 0.92% VSS |
| both levels at 1.25 times virus power (estimate) | 3% a rail | | 2.22% VDD, 2.00% VSS (`make ir-map`) |
| power at SS, workload (estimate) | | 45.1 mW | 231.6 mW, the partitions included |
| cells (estimate; top bar 1.5 x 34,000) | 24,000 and 38,000 | 20,192 synthesized | 38,103 synthesized, 60,385 placed |
| bench run time, all runs | 40 s | 13.9 s (run 17) | 10.5 s |
| coverage, lines and branches | 90% | 99.8%, 99.8% | 99.5%, 99.4% |
| mutants caught, all and control | 85%, 70% | 93.3%, 95% | 86.7%, 90% |
| DRC, LVS, routing | clean | clean | clean (DRC on 252 of 1,260 windows) |

Run records: top runs 23 and 24, partition run 17 and their sign-off in
`runs/25_mode_sessions_port_buffer.rst`; top run 20 in `runs/23_far_loads.rst`
and its rebuild in `runs/24_clean_rebuild_port_buffer.rst`; partition run 13
in `runs/18_top_incremental_eco.rst` (partition run 12, whose figures run 13
repeats, in `runs/15_partition_closure.rst`); the partition's views with
tables in `runs/21_view_tables.rst`; the IR causes in
`runs/12_top_ir_causes.rst` and the timing views in
`runs/14_view_against_flat.rst`. IR and power figures are estimates, since
the SRAMs have no power model.

## Own checks

The checks that the sign-off command does not make, each run by `make signoff`
on the final netlists and seen to fail on a broken input by its `-fails`
target. Figures are from the runs of run record 25 (partition run 17, top
run 24); every `-fails` run failed as it should.

| check | command | partition | top |
|---|---|---|---|
| floorplan, utilization, channel, SLVT, M7, pins, scan | `make check-floorplan` | 22 pass | 19 pass |
| register clock tree, per clock | `make check-clock-tree` | pass | fails: `clk` skew 133.2 ps at SS and 111.4 ps at FF against 60 ps; the SRAMs within 30 ps |
| scan shift through every chain | `make scan-shift` | 8 chains pass | 52 chains pass, through the partitions |
| four-state, control outputs after reset | `make four-state` | pass | pass |
| IR map per rail (estimate); at the top both levels at 1.25 times the virus power against 3% a rail | `make ir-map` | 0.75% VDD, 0.68% VSS | 2.22% VDD, 2.00% VSS: pass |
| flat timing, both modes, SS and FF | `make flat-timing` | | pass: setup +22.09 ps, hold +3.26 ps at FF |
| timing views against the netlist, by port group | `make view-check` | pass: 3.6 ps (`smp_data[18]`, setup at SS) | fails: 6.18 ps (`s_axis_tdata[3]`, setup in function mode at SS) and 5.31 ps (`scan_out[31]`, early clock-to-output at SS); every other group within 4.8 ps at SS and 2.6 ps at FF |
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
- The partition: signed off (`SIGNOFF PASS`, partition run 13, rebuilt to
  the same figures as partition run 17 at `4e4d2c7`), after a leaf buffer for registers that the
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
  setup and hold on them with each mode timed on its own constraints,
  buffers the far loads of nets still over the slew limit, routes only the
  nets it touched, and ends with a threshold-voltage pass on buffers,
  inverters and launching flops (`runs/18_top_incremental_eco.rst`,
  `runs/22_constraints_after_wires.rst`, `runs/23_far_loads.rst`,
  `runs/25_mode_sessions_port_buffer.rst`).
- Flat timing of both levels: passes in both modes at SS and FF (top run 24,
  hold +3.26 ps at FF).
- The top's power grid: M8 at 5.4 um a net and an M9 mesh over the whole die
  (`runs/12_top_ir_causes.rst`, the specification's Top power grid), and the
  partitions drawn at their landings (`runs/19_partition_landing_pins.rst`).
- The top: signed off (`SIGNOFF PASS`, top run 24) on the partition's views
  with tables, with a buffer at the clock port.
- The flow (`flow/`) from RTL to GDS and views at both levels, `make signoff`
  with the project's own checks, and `make handoff` for the views that chip
  integration takes.

Open (the first two in `signoff/pending` with their figures and causes):

- The own clock-tree check at the top: `clk` register skew of 133.2 ps at SS
  and 111.4 ps at FF against the check's 60 ps; the SRAMs lie within its 30
  ps. These are the project's own limits, not the specification's; hold and
  port-register skew pass. Each collector stage's gated group spans 150 um,
  and its level buffers reach the far leaves over 80 um of one wire, 70 to 90
  ps after the near ones. Four tree trials missed it: buffers every 30 um and
  a buffer at a net's far loads (125 ps estimated), the wide free-running
  leaves split (top run 19, 130.5 ps) and the clock port buffer (top run 24,
  133.2 ps); cloning the gates beside their far registers is the next step.
- The top's timing views against its flat netlist (`make view-check`): the
  `s_axis_` inputs' setup in function mode at SS (6.18 ps) and the chain
  outputs' early clock-to-output at SS (5.31 ps) against 5 ps; every other
  group agrees within 4.8 ps at SS and 2.6 ps at FF. The clock port buffer
  took the worst from 16.1 ps (top run 20) and every `clk` port from 7 to 11
  ps to within these figures. Chip integration should time those two groups
  on the hand-off's netlist and parasitics.
- The ECO's own setup report after its routing reads -5,103 ps in its
  session (top runs 23 and 24), where a fresh session on run 23's routed
  database read +16.2 ps and sign-off reads +13.8 and +22.1 ps; the cause is
  not found. The Vt pass's setup guard is judged in that session, so a swap
  could stand that the guard would take back. No swap was taken back in
  either run, and setup passes at sign-off.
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
build at `920f501` in 4.7 hours (`runs/24_clean_rebuild_port_buffer.rst`);
its steps ran again from an empty build at `4e4d2c7` and, for the top, at
`ae27e56` (run record 25), from which the figures in the tables come. CI
(`.ci/run` with an empty HOME on a fresh clone) took 15 minutes at `11bd236`.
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
each run's details, and `runs/runs.csv` the table of runs. Flow changes of
runs that were not adopted stand as patches outside the build and CI:
`runs/22_top_run19_flow.patch` applies at `f67653d` and
`runs/24_top_run21_flow.patch` at `076fe55`.
