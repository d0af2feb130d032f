# Autonoe-PRE

Autonoe-PRE is the channel pulse-response estimator of a dual-carrier
coherent optical DSP. It captures bursts of equalizer input samples with the
equalizer's sliced 16QAM decisions, correlates them over 64 tap delays for
the four polarization pairs, and accumulates the estimate over 1 to 4,096
bursts for firmware to read over APB. It is hardened as one flat ASAP7 macro
at 1.0625 GHz with eight SRAMs. The DSP carries two instances, one per
carrier.

![Routed layout of release 1.0](runs/autonoe_pre_routed.png)

**Status: released as 1.1 (commit afa33d2, tag `v1.1`), in two outlines.**
Release 1.0 (`autonoe_pre`, 28,777.5 um2) and the compact derivative
(`autonoe_pre_compact`, 21,556.8 um2, three quarters of the area) are the
same netlist laid out from one flow. `make signoff SIGNOFF_FLAGS=--release`
and `make VARIANT=compact signoff SIGNOFF_FLAGS=--release` in a clean
checkout of commit afa33d2 each ended with `SIGNOFF PASS` under the release
bars, with nothing open. Before them, `make signoff` and `make
VARIANT=compact signoff` in a clean checkout of commit c50630d rebuilt each
design to GDS and its hand-off views, passed every own check with its
bad-input cases, and ended with `SIGNOFF PASS`. The figures below come from
those runs and `runs/signoff.csv`, and the release runs repeated every one
([runs/release_1_1.rst](runs/release_1_1.rst)). Release 1.0's rebuild gave
the same final DEF and views as at its release (commit 8ac8ea9, tag
`v1.0`). Slack, power and drop rest on the typical-only SRAM views and the
stated SRAM power, so they are estimates. `signoff/pending` is empty.

## Targets and measured results

| Target | Required | Release 1.0 | Compact | Where |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | setup slack >= 0 at 941 ps | +32.1 ps, extracted | +40.0 ps, extracted | sign-off slack |
| Hold at FF and SS, 8 ps uncertainty | >= 0 | +7.3 ps | +8.1 ps | sign-off slack |
| Both modes (func, shift 200 MHz) | met | 36 of 36 slack items | 36 of 36 slack items | sign-off slack |
| Sustained burst period | <= 1,040 cycles | 704 cycles | 704 cycles | sign-off goals |
| Placed cells | about 50,000 | 54,373 after the clock tree and routing | 53,825 | sign-off size |
| Outline | 1.5:1; release 1.0 at 46%, frozen at 28,778 um2; compact at most 21,583 um2 | 207.765 x 138.510 um (28,777.5 um2), 46.00% | 179.820 x 119.880 um (21,556.8 um2), 61.59% | floorplan check, sign-off goals |
| Keep-out | northeast; a quarter of the height in release 1.0, the same 34.628 um in the compact outline | 34.628 um square, no rows, cells or macros, M1 to M3 blocked | the same | floorplan check |
| Global-route overflow | 0 | 0 at layer adjustment 0 (15.2% used); derates of 0.05 to 0.25 on M3 to M7 leave 1 to 16 tracks over | 0 at layer adjustment 0 (21.5% used) | overflow check |
| Signals M1 to M7, grid M8 and M9 | met | met | met | sign-off routing, floorplan check |
| SLVT share | <= 35% | 10.2% of final cells | 11.7% | SLVT check |
| Static IR drop | <= 3% per rail | 1.87% VDD, 2.01% VSS | 1.96% VDD, 1.63% VSS | sign-off ir |
| DRC and LVS | no class beyond a stock block's | none in 59 of 294 sampled windows; LVS pass | none in 44 of 216 sampled windows; LVS pass | sign-off drc, lvs |
| Testbench, coverage, mutants | pass, 90% lines and branches | 12 runs, 99.18% lines, 99.49% branches, 30 of 30 and 20 of 20 mutants | the same | sign-off function checks |
| Equivalence | proved | final netlist proved equal to the RTL (own check); sign-off proves all but 26 of 26,885 compare points, which rest on 20,000 random cycles | the same, 27 points on random cycles in sign-off | own equiv_final, sign-off equiv, rtl |
| Scan | 16 chains, every flop | 16 chains, 8,625 flops, shifted through every chain | the same | scan shift check |
| Power | reported | 68.76 mW at TT on the workload | 68.99 mW | sign-off power |
| Hand-off views | committed, equal to the build | 7 of 7 in `views/` | 7 of 7 in `views/compact/` | sign-off rebuilt |
| Post-route ECO | runs, repairs below its margins | nothing under 0 ps setup and 2 ps hold | the same | ECO stage |

The sign-off RTL comparison leaves 26 compare points of the bias unit's
multiplier (27 in the compact layout) to random simulation. The project's own
proof of the final netlist against the RTL (`make equiv_final`, part of `make
signoff`) covers them.

![Routed layout of the compact outline](runs/autonoe_pre_compact_routed.png)

The compact outline keeps the RTL, constraints, testbench and every target
but the outline. Its floorplan is derived in the specification (section
Compact outline) and recorded in
[runs/compact_outline.rst](runs/compact_outline.rst), where two tap bank
arrangements were built to global route and the better one kept.

Closed: specification, model, RTL (frozen), testbench (locked), constraints,
the flow from synthesis to GDS with the post-route ECO stage for both
outlines, the hand-off views and folders, the project's own checks and their
bad-input cases, the whole sign-off of both outlines, releases 1.0 and 1.1.
Open: none on the pending list.

## Release 1.1

Release 1.1 is commit afa33d2, tagged `v1.1`. The commits after it change
documents only. It adds to release 1.0 the compact outline (`make
VARIANT=compact`, views in `views/compact/`), the equivalence proof of the
final netlist in `make signoff`, and a routed picture without cut labels. Release 1.0's layout is unchanged. Both outlines
contain the RTL, testbench, model and constraints, the flow from synthesis to
GDS with its post-route ECO stage, the committed views (abstract LEF,
Liberty at SS, TT and FF, SDC by mode, scan chains), and the specification,
interface, design review and integration notes. `make handoff` and `make
VARIANT=compact handoff` gather each hand-off, GDS, scan netlist and SPEF by
corner included, with a manifest.

Known limits of the release:

- The SRAM views are typical only and the GDS holds the SRAMs as empty
  cells, so slack, power and drop that involve them are estimates.
- The deck runs on a sample of windows in a whole run (59 of 294 for
  release 1.0, 44 of 216 for the compact layout), and the rest of the die is
  unchecked by the deck. The kit has no antenna rules and no LVS deck.
- Zero global-route overflow holds only without a derate on M3 to M7
  ([runs/routing_margin.rst](runs/routing_margin.rst)); no derate was tried
  on the compact outline.
- The four-state reset check runs on the RTL, so it cannot see a register
  whose branch on an unknown reset assigns it anyway.
- The Liberty models cover the functional mode alone and carry no power.
- Both macros have the cell name `autonoe_pre`, so a chip uses one outline.

The integration notes (sections Compact outline and Known limits) give the
limits that concern the chip.

## Using the repository

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the formal proof of the saturating adder, and for each outline the
flow through placement with its floorplan and scan check and bad-input
cases, the equivalence proof of the placed netlist against the RTL, and the
sign-off command's early check on the placed layout. It ends with one line,
`N passed, N failed`.

`make signoff` rebuilds every stage from the RTL to the GDS and the hand-off
views, runs the project's own checks, and runs the whole sign-off. Every
target takes `VARIANT=compact` for the compact outline, which builds into
`build/autonoe_pre_compact/`, is judged by `signoff/autonoe_pre_compact.toml`
and keeps its views in `views/compact/`.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist and cell report by unit |
| `make place` | floorplan, scan flops, power grid, placement |
| `make check` | floorplan, pin, macro, layer and scan targets |
| `make finish` | scan chains, clock tree, routing, post-route ECO, fill, GDS |
| `make eco` | the post-route ECO stage alone, with each mode's timing before and after in `build/autonoe_pre/eco/modes.rpt` |
| `make views` | LEF, Liberty (SS, TT, FF), scan netlist, SPEF, SDC by mode |
| `make publish_views` | copies the small text views into `views/`, which the sign-off holds equal to the build |
| `make handoff` | every view, the documents and the model in `build/handoff/autonoe_pre/` with a manifest |
| `make backend_checks` | scan shift simulation, four-state reset simulation, SLVT share, global-route overflow |
| `make equiv_final` | equivalence proof of the final netlist against the RTL |
| `make bad_inputs` | each own check on a bad copy of a real output, passing only when every check fails as expected; `BAD_INPUT_CASES=equiv_gate_swapped` runs the ten-minute equivalence case |
| `make picture` | the placement picture in runs/, cells coloured by unit |
| `make congestion_picture` | the global route's congestion map in runs/ |
| `make routed_picture` | the routed layout pictures above |
| `make signoff` | every stage, the views, the own checks and the whole sign-off; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |

Results go to `build/`, which may be a link to a cache folder. The GDS and
the final DEF are in `build/autonoe_pre/final/`, and the hand-off views in
`build/autonoe_pre/views/` (abstract LEF, Liberty and SPEF for each corner,
scan netlist, SDC for each mode, and the scan chain list), and those of the
compact outline under `build/autonoe_pre_compact/`. The small text views are
also committed in `views/` and `views/compact/`.

## What is needed

- The `signoff` command, which is the project's sign-off.
- Synthesis, the layout tool, the simulator and the equivalence checker named
  in [tools/README.rst](tools/README.rst), with their versions and the step
  each one runs.
- OpenROAD (routed picture), KLayout with its Python module (GDS merge and
  placement picture), ImageMagick (congestion picture), Verilator,
  SymbiYosys, Python 3 and GNU make.
- The ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification with floorplan and clocking, interface (ports and registers), design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the SRAM models |
| `model/` | bit-exact reference model and the generator of the test cases |
| `tests/` | generated test cases and the formal proof |
| `constraints/` | SDC for the functional and shift modes, by clock and interface |
| `flow/` | one Tcl script per layout stage, settings, make rules |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration of each outline, their shared settings, limits and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |
| `views/` | committed hand-off views: LEF, Liberty by corner, SDC by mode, scan chains |
| `tools/` | everything that names a particular tool |
