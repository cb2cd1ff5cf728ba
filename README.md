# Sprat-DDE

Sprat-DDE is the semi-coherent dedispersion engine of an FRB search processor.
It takes corner-turned coarse-channel voltages (16-bit complex, 64-bit
AXI4-Stream), removes the dispersion inside each coarse channel by a chirp
multiply for four coherent DM blocks, forms eight fine channels per coarse
channel, detects power, and dedisperses 64-channel sub-bands over 64 trial DMs
with a tree sum, giving 16-bit sums on a 64-bit AXI4-Stream. It is built in
ASAP7 at a 1.0 GHz core clock as one top level (`sprat_dde`) with four copies
of a hardened partition (`dde_partition`) and 46 SRAM macros.

![placed top level](runs/sprat_dde_place.png)

The design is **not signed off**. The RTL, testbench, constraints and the flow
through placement of both levels are in place. The partition has been taken
through clock tree, routing and GDS, and its full `signoff run` ends
`SIGNOFF OPEN` (25 checks pass, two items stand in `signoff/pending`). The top
has been placed but not routed. The table says what has been measured and by
which run.

## Targets and results

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with scan flops, 5% OCV, 30 ps uncertainty, placed | 1.0 GHz, WNS >= 0 | partition WNS 0 (worst slack +16 ps), top WNS 0 (+15 ps), ideal clocks | run 6 of each level, `runs/05_scan_order.rst` |
| frame length, steady state | 11,500 cycles | 11,028 cycles | bench `+test=workload` (`FIGURE frame_cycles`) |
| butterfly pass latency, SRAM read included | 11 cycles | 7 cycles | `tests/pass_latency/run.sh` |
| chirp refill of all four partitions (8,192 coefficients) | one frame, 11,500 cycles | 8,410 cycles | `tests/chirp_refill/run.sh` |
| partition utilization (cells and macros over the core) | 52% | 52.3% | partition run 6, `scripts/check_floorplan.py` |
| channel between west and east partitions | 12 um | 6.05 um | top run 6, `scripts/check_floorplan.py` |
| SLVT share of cells | 25% | 0% at both levels | run 6 of each level |
| free M7 tracks over the whole die | one third | 33.2% | top run 3, `runs/03_top_placed.rst` |
| scan chains | 700 flops | partition 8 chains of 306; top 15 clk chains of 741 (over) | run 6 of each level |
| partition cells (estimate) | 24,000 | 20,096 synthesized, 19,379 placed | partition run 6 |
| top's own cells (estimate) | 17,000 | 38,103 synthesized at `TREE_LANES` = 8 | top run 6, `runs/02_top_synthesis.rst` |
| bench run time, all runs | 40 s | 34 s (sign-off bench before the gate rework; the bench is about twice as fast since) | `signoff run --only bench` |
| partition, routed: setup at SS, hold at FF (func) | >= 0 | +34.3 ps, +0.5 ps | partition sign-off run, `runs/06_partition_signoff.rst` |
| partition, routed: hold in shift | >= 0 | -8.7 ps on three scan-input endpoints (open) | same |
| partition clock skew, registers | | 27 ps at SS | `runs/03_partition_clock_tree.rst` |
| partition static IR drop at virus power (estimate: the SRAMs have no power model) | 0.9% (its share of 2.4%) | 0.75%, fed at the top's M7 landings | partition sign-off run |
| partition DRC, LVS, routing | clean | clean | partition sign-off run |
| top: hold, routing, IR drop, DRC, LVS | see the specification | not measured | |

## Status

Closed:

- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`) and
  the design review (`doc/design_review.rst`).
- The bit-accurate reference model (`model/`) with its self-checks and the
  vector generator; vectors in `tests/cases/`.
- The RTL (`rtl/`, one module per file) and the self-checking testbench
  (`tb/`, nine runs). `signoff run --only lock,design,bench` passes at both
  levels, and the mutant bars pass at the top level.
- Constraints by level and mode (`constraints/`), the make-driven flow
  (`flow/`) through placement at both levels and through GDS and views for
  the partition, and the floorplan and scan check.

Open:

- The top's own logic is 2.4 times its planned size, most of it in the
  collector's staging and the tree's RAM port registers.
- The top's 15 `clk` scan chains hold 741 flops each, over the 700 limit:
  the interface needs more chain ports, or the top fewer flops.
- The top has not been through clock tree synthesis, routing or a full
  `signoff run`; its global route did not finish in two attempts, and IR drop
  under the power virus has not been analysed at the top.
- Open items of the partition's full sign-off run stand in `signoff/pending`:
  hold in shift mode on three scan-input endpoints, and gate-level simulation,
  which failed on RTL assertions that fired at power-up and has not been rerun
  since they were made to wait for a reset.
- The RTL is not frozen.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, and Python 3 with numpy
and pytest. Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Use

The test command is `make ci` (what `.ci/run` calls): model self-checks and
vectors, `signoff run --only lock,design,bench` with mutants on both levels,
the flow through global placement of the partition, `signoff run --early` on
every level and the floorplan check. `make signoff` rebuilds every level and
runs the full sign-off; it takes hours and runs outside CI.

The partition figures were measured on the RTL of commit `fa9ec00`, the top's
placement on that of commit `7408916`, and the bench figures on commit
`c8ce6c7`; the RTL has changed since only in its assertions. The run records
in `runs/` give each run's details.
