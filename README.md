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

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz, slack >= 0 | partition +24.1 ps (sign-off); top +14.8 ps (sign-off) | partition run 11, `runs/08_partition_signoff.rst`; top run 8, `runs/11_top_signoff.rst` |
| hold, every mode and corner | slack >= 0 | partition +3.8 ps (sign-off); top -194.9 ps at SS, -135.3 ps at FF (open, from the clock tree) | same |
| frame length, steady state | 11,500 cycles | 11,027 cycles | sign-off bench of the partition, `+test=workload` |
| butterfly pass latency, SRAM read included | 11 cycles | 7 cycles | `tests/pass_latency/run.sh` |
| chirp refill of all four partitions (8,192 coefficients) | one frame, 11,500 cycles | 8,410 cycles | `tests/chirp_refill/run.sh` |
| partition utilization (cells and macros over the core) | 52% | 52.3% | partition run 10, `scripts/check_floorplan.py` |
| channel between west and east partitions | 12 um | 6.05 um | top run 7, `scripts/check_floorplan.py` |
| SLVT share of cells | 25% | 0% at both levels | partition run 10, top run 7 |
| free M7 tracks over the whole die | one third | 33.2% | top run 7, `scripts/check_floorplan.py` |
| scan chains | 700 flops | partition 8 of 305 or 306; top 19 `clk` chains of 585 or 586 and one `reg_clk` chain of 89 | partition run 10, top run 7 |
| scan shift through every chain | every bit | partition: 8 chains pass; top: 52 chains through the top and its four partitions pass | `tests/scan_shift/run.py` |
| no control output unknown after reset (four-state) | none | none at either level | `tests/four_state/run.py` on the synthesised netlists |
| partition cells (estimate) | 24,000 | 20,192 synthesized | partition run 10 |
| top's own cells (estimate, sign-off bar 1.5 x 34,000) | 17,000 | 37,927 synthesized at `TREE_LANES` = 8 | top run 7, `runs/02_top_synthesis.rst` |
| bench run time, all ten runs | 40 s | 25.0 s (partition), 22.4 s (top) | sign-off runs (`rtl_simulation_s`) |
| coverage, lines and branches | 90% | partition 99.8%, 99.8%; top 99.5%, 99.4% | sign-off runs |
| mutants caught, all and control | 85%, 70% | partition 93.3%, 95%; top 86.7%, 90% | sign-off runs |
| partition static IR drop at virus power (estimate: the SRAMs have no power model) | 0.9% | 0.75% VDD, 0.68% VSS, fed at the top's M7 landings | partition sign-off run, `runs/ir/` |
| top static IR drop at virus power (estimate) | 1.5% | 6.96% VDD, 9.59% VSS (over) on the first grid; the new grid on a copy of the routed top: 0.92% VDD, 0.98% VSS with the partitions fed at every landing, 2.67% and 5.00% with each drawn at one node as the command does | top sign-off run, `runs/ir/`; `runs/12_top_ir_causes.rst` |
| partition register clock skew, own check | 60 ps | 61.5 ps at SS (over) | `scripts/check_clock_tree.py`, partition run 11 |
| partition DRC, LVS, routing | clean | clean | partition sign-off run |
| top DRC, LVS, routing | clean | clean (DRC on 252 of 1,260 windows) | top sign-off run |

## Own checks

The checks that the sign-off command does not make, each run by `make signoff`
on the final netlists and seen to fail on a broken input by its `-fails`
target. Figures are from the runs of the partition run 11 and top run 8
databases.

| check | command | partition | top |
|---|---|---|---|
| floorplan, utilization, channel, SLVT, M7, pins, scan | `make check-floorplan` | 21 pass, 1 open (chirp RAMs no longer nearest the chirp pins) | 19 pass |
| register clock tree | `make check-clock-tree` | fails: 61.5 ps skew against 60 ps at SS | fails: it reads the `clk` and `reg_clk` registers as one group, and the `clk` registers alone spread 214 ps (sign-off's figure) |
| scan shift through every chain | `make scan-shift` | 8 chains pass | 52 chains pass, through the partitions |
| four-state, control outputs after reset | `make four-state` | pass | pass |
| IR map per rail (estimate); at the top, both levels at 1.25 times the virus power against 3% a rail | `make ir-map` | 0.75% VDD, 0.68% VSS | 6.96% VDD, 9.59% VSS (over); levels 5.40% VDD, 5.73% VSS (fails) |
| flat timing, both modes, SS and FF | `make flat-timing` | | fails: hold -194.9 ps (as sign-off); setup +14.8 ps at SS, since the chain outputs carry no setup budget in function (`runs/14_view_against_flat.rst`) |
| timing views against the netlist, by port group | `make view-check` | fails: up to 27 ps at SS on the views rebuilt with their wires (`runs/14_view_against_flat.rst`) | fails: the flow writes no top views yet; a trial on views from a copy of the views script failed by up to 569 ps, not analysed |
| pass latency, chirp refill, clock gates | `make own-checks` | 7 cycles, 8,410 cycles, pass | |

## Status

Closed:

- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`) and
  the design review (`doc/design_review.rst`), with the reviews of the wider
  scan interface and the fault that the testbench work found.
- The bit-accurate reference model (`model/`) with its self-checks and the
  vector generator; vectors in `tests/cases/`.
- The RTL (`rtl/`, one module per file) and the self-checking testbench
  (`tb/`, ten runs); coverage and mutant bars met at both levels, with the
  surviving mutants and why they change no output listed in
  `doc/verification.rst`.
- The make-driven flow (`flow/`) from RTL to GDS and views at both levels,
  and `make signoff`, which runs the sign-off command on each level and the
  project's own checks: floorplan, clock tree, scan shift, four-state
  simulation, IR maps, flat timing, the timing view check, pass latency and chirp
  refill.

Open (figures in `signoff/pending` and the run records):

- Top: hold misses (-194.9 ps at SS), register and port skew and clock slew,
  all from its clock tree, whose groups were balanced at SS by delay chains
  that do not track at FF (`runs/09_top_clock_tree.rst`); the scan input
  delay buffers drive long wires without repair; static IR drop of 6.96% and
  9.59% against 1.5% (estimate) on the first grid, whose M8 and M9 were too
  thin; the new grid is in the power grid stage but not yet routed, and the
  command draws each partition's current at one node, which stays a `tool:`
  row with `make ir-map` in its place (`runs/12_top_ir_causes.rst`); its hold ECOs were not run
  in this pass. Flat timing and the top's own clock tree check fail (see the
  own checks).
- Partition views: those behind run 8 of the top were written without wire
  parasitics, and their clock-to-output was up to 192 ps short. Rebuilt with
  their wires they still differ from the netlist by up to 27 ps at SS, since
  the timing model carries no OCV derate in its setup and hold and one table
  for early and late paths (`runs/14_view_against_flat.rst`). The top's
  partition clock branches were balanced to the old views' insertion delay.
- Partition: clock slew on five registers hung on a trunk net of the register
  tree, scan-enable slew on 13 pins at FF, the chirp RAMs no longer nearest
  the chirp pins after the partition was made flatter, 61.5 ps of register
  skew against the own check's 60 ps.
- The top's own logic is 2.2 times the first estimate (38,103 cells against
  17,000), most of it in the collector's staging and the tree's RAM port
  registers. The specification now plans 38,000 cells, with a breakdown by
  unit, and the sign-off bar of 1.5 times 34,000 holds.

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
takes hours and runs outside CI. It has not yet been run end to end in one go:
each of its steps has been run through make, and every stage's stamp shows
that the databases behind the figures here come from the committed flow. Single stages: `make place|cts|route|final
NAME=dde_partition|sprat_dde`; each stage is redone only when the content of
its inputs changes.

`make handoff` then writes the views for chip integration to `build/handoff` from
what `make signoff` left: GDS, LEF abstract, Liberty at SS, TT and FF, netlist,
SPEF and the constraints of each mode for the top, and the same with the routed
database for the partition. The Sprat-DDE integration notes give
the pins, the M7 reservation, the supply, clocks, budgets, resets and scan.

The figures name the runs that made them. The run records in `runs/` give
each run's details, and `runs/runs.csv` the table of runs.
