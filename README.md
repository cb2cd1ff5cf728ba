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

The partition is **signed off**: partition run 12 gave `SIGNOFF PASS` (28
checks) on its routed database, GDS and views. The top is **not signed off**:
its items still open stand in `signoff/pending`, with their figures and
causes, and in the status below. The table says what has been measured and by
which run.

## Targets and results

| target (specification) | limit | partition (run 12) | top (run 11) |
|---|---|---|---|
| sign-off verdict | `SIGNOFF PASS` | PASS, 28 checks | `SIGNOFF FAIL`: 25 checks pass; open: hold, clocks, electrical, IR (a `tool:` row); the record check fails until the figures are recorded |
| core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz, slack >= 0 | +58.4 ps | +3.1 ps after the hold ECO (+18.7 ps before it) |
| hold, every mode and corner | slack >= 0 | +5.5 ps (FF) | -4.5 ps (SS), -5.9 ps (TT), -18.0 ps (FF) on 315 of 24,588 endpoints after the hold ECO (open) |
| register clock slew at TT | 60 ps | 59.98 ps | 62.5 ps on 8 of 11,213 pins (open) |
| port registers against the mean clock arrival | 50 ps | 25.8 ps | 50.9 ps on 3 of 382 (open) |
| slew, capacitance and fanout | Liberty and SDC | pass | slew 0.474 ns against 0.32 ns on 131 pins at SS (open) |
| frame length, steady state | 11,500 cycles | 11,027 cycles | 11,027 cycles |
| butterfly pass latency, SRAM read included | 11 cycles | 7 cycles (`tests/pass_latency`) | |
| chirp refill of all four partitions (8,192 coefficients) | 11,500 cycles | | 8,410 cycles (`tests/chirp_refill`) |
| partition utilization (cells and macros over the core) | 52% | 54.4% placed (52% planned) | |
| outline (die area) | 16,600 and 125,200 um2 | 16,570 um2 | 125,190 um2 |
| channel between west and east partitions | 12 um | | 6.05 um |
| SLVT share of cells | 25% | 0% | 0% |
| free M7 tracks over the whole die | one third | | 33.2% |
| scan chains | 700 flops | 8 of 305 or 306 | 19 `clk` chains of 585 or 586, one `reg_clk` chain of 89 |
| static IR drop at virus power, per rail (estimate) | 0.9% and 1.5% | 0.75% VDD, 0.68% VSS | own cells 1.27% VDD, 1.07% VSS; the command, with each partition at one node, 2.67% and 5.00% (a `tool:` row) |
| both levels at 1.25 times virus power (estimate) | 3% a rail | | 2.53% VDD, 2.19% VSS (`make ir-map`) |
| cells (estimate; top bar 1.5 x 34,000) | 24,000 and 38,000 | 20,192 synthesized | 38,103 synthesized |
| bench run time, all runs | 40 s | 19.6 s | 25.9 s |
| coverage, lines and branches | 90% | 99.8%, 99.8% | 99.5%, 99.4% |
| mutants caught, all and control | 85%, 70% | 93.3%, 95% | 86.7%, 90% |
| DRC, LVS, routing | clean | clean | clean (DRC on 252 of 1,260 windows) |

Run records: partition run 12 in `runs/15_partition_closure.rst`, top run 11 in
`runs/13_top_clock_balance.rst` and `runs/16_top_closure.rst`, the IR causes in
`runs/12_top_ir_causes.rst` and the timing views in
`runs/14_view_against_flat.rst`. IR figures are estimates, since the SRAMs
have no power model.

## Own checks

The checks that the sign-off command does not make, each run by `make signoff`
on the final netlists and seen to fail on a broken input by its `-fails`
target. Partition figures are from partition run 12 (and its clean rebuild),
top figures from top run 11 after its hold ECO.

| check | command | partition | top |
|---|---|---|---|
| floorplan, utilization, channel, SLVT, M7, pins, scan | `make check-floorplan` | 22 pass | 19 pass |
| register clock tree, per clock | `make check-clock-tree` | pass | fails: `clk` skew 136.8 ps at SS against 60 ps; three SRAMs 42 to 46 ps after the mean |
| scan shift through every chain | `make scan-shift` | 8 chains pass | 52 chains pass, through the partitions |
| four-state, control outputs after reset | `make four-state` | pass | pass |
| IR map per rail (estimate); at the top both levels at 1.25 times the virus power against 3% a rail | `make ir-map` | 0.75% VDD, 0.68% VSS | 2.53% VDD, 2.19% VSS: pass |
| flat timing, both modes, SS and FF | `make flat-timing` | | fails on hold as sign-off does (-4.5 ps at SS, -18.0 ps at FF); setup +3.1 ps, as sign-off; partition hold inside the flat top as alone (23.1 ps SS, 5.5 ps FF) |
| timing views against the netlist, by port group | `make view-check` | fails: up to 27 ps at SS (`runs/14_view_against_flat.rst`) | not yet run on the top's views |
| pass latency, chirp refill, clock gates | `make own-checks` | 7 cycles, 8,410 cycles, pass | |

## Status

Closed:

- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the
  integration notes (`doc/integration.rst`) and the design review
  (`doc/design_review.rst`), with the reviews of the top's new clock tree and
  power grid.
- The reference model (`model/`), the RTL (`rtl/`) and the self-checking
  testbench (`tb/`); coverage and mutant bars met at both levels.
- The partition: signed off (`SIGNOFF PASS`, partition run 12), after a leaf
  buffer for registers that the tree builder hung on trunk nets, a
  scan-enable tree by region, the `chirp_` pins over the chirp RAMs, and the
  RTL assertions' enable (`runs/15_partition_closure.rst`). A rebuild from a
  clean checkout gave byte-identical databases and GDS and `SIGNOFF PASS`.
- The top's clock tree: built without insertion-delay padding, late gated
  groups lifted up the tree, partition branches matched in length
  (`runs/13_top_clock_balance.rst`). Register clock slew, skew-driven hold
  at SS, structure, crossings and levels now pass.
- The top's power grid: M8 at 5.4 um a net and an M9 mesh over the whole die
  (`runs/12_top_ir_causes.rst`, the specification's Top power grid).
- The flow (`flow/`) from RTL to GDS and views at both levels, `make signoff`
  with the project's own checks, and `make handoff` for the views that chip
  integration takes.

Open (each in `signoff/pending` with its figure and cause):

- Top hold: -18.0 ps at FF on 315 endpoints (-4.5 ps at SS on 3) after the
  hold ECO, most of them scan hops between clock groups. The groups meet
  within 13 ps of the median, but their registers spread 137 ps at SS, and
  the ECO's rerouting moves the wires it was timed on
  (`runs/16_top_closure.rst`).
- Top clocks: register clock slew of 62.5 ps against 60 ps at TT on 8 pins
  and port-register skew of 50.9 ps against 50 ps on 3 registers, both after
  the ECO's rerouting; the own clock tree check reads 137 ps of skew against
  its 60 ps.
- Top electrical: 0.474 ns of slew against 0.32 ns at SS on 131 pins of long
  data wires, repaired on global-route estimates only. A second ECO that ran
  `repair_design` on the extracted wires first (29 nets) made the rerouted
  top worse (setup -57 ps, hold -35.5 ps at FF, 227 slew pins) and is left
  off (`runs/16_top_closure.rst`). Each ECO routes the whole top again,
  which moves the wires it was timed on.
- Top IR: the command draws each partition's current at one node, so it reads
  2.67% and 5.00% against 1.5%; `make ir-map` stands in (`tool:` row), with
  the top's own cells at 1.27% and 1.07% and both levels at 2.53% and 2.19%
  of 3% at 1.25 times the virus power (`runs/ir/`).
- Top views against the flat netlist (`make view-check`) not yet judged on
  the top's own views.
- The partition's timing views differ from its flat netlist by up to 27 ps at
  SS at its ports, since the timing model carries no OCV derate in its setup
  and hold arcs and one table for early and late paths
  (`runs/14_view_against_flat.rst`); flat timing is the authority there.
- The virus workload accesses the transform banks in 0.757 of the cycles of
  its frames and has no transform pass in a quarter of its run
  (`runs/ir/virus_workload.rst`); sign-off counts every SRAM at one access a
  cycle, so the IR estimates do not rest on it.
- Not written: a check of the top's grid voltage at the partition landings,
  where the design review's model puts up to 9.3 mV near the die corners.

RTL freeze: the RTL is frozen at commit `887e5b9`. Later RTL changes need a
reason from a report, a review or a failing test. One has been made: the
partition's gate-level simulation from one random start stopped on an
assertion that a power-up pulse of the reset pipeline had armed, so every
assertion of the top's modules now also waits until its check code has stood
for eight cycles. The change lies inside the assertions, and both
synthesised netlists are unchanged (Sprat-DDE verification, Assertions from
a random start).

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
takes hours and runs outside CI. It ran from a clean checkout at `e8f0a93`
in 4.6 hours (`runs/17_clean_signoff.rst`): the partition rebuilt to
byte-identical databases and GDS with `SIGNOFF PASS`, and the top, on that
commit's flow without the hold ECO, to the same figures as top run 11 after
routing. The top's figures in the tables come from top run 11 after its
hold ECO, whose placement and tree predate the `scan_out` false path in the
function SDC, so `make` rebuilds the top from placement. Single stages: `make place|cts|route|final
NAME=dde_partition|sprat_dde`; each stage is redone only when the content of
its inputs changes.

`make handoff` then writes the views for chip integration to `build/handoff` from
what `make signoff` left: GDS, LEF abstract, Liberty at SS, TT and FF, netlist,
SPEF and the constraints of each mode for the top, and the same with the routed
database for the partition. The Sprat-DDE integration notes give
the pins, the M7 reservation, the supply, clocks, budgets, resets and scan.

The figures name the runs that made them. The run records in `runs/` give
each run's details, and `runs/runs.csv` the table of runs.
