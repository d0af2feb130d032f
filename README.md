# Autonoe-PRE

Autonoe-PRE is the channel pulse-response estimator of a dual-carrier
coherent optical DSP. It captures bursts of equalizer input samples with the
equalizer's sliced 16QAM decisions, correlates them over 64 tap delays for
the four polarization pairs, and accumulates the estimate over 1 to 4,096
bursts for firmware to read over APB. It is hardened as one flat ASAP7 macro
at 1.0625 GHz with eight SRAMs, in a full-size and a compact outline, and as
a 1.25 GHz speed grade. The DSP carries two instances, one per carrier.

![Routed layout of release 1.0](runs/autonoe_pre_routed.png)

**Status: release 1.7 is built in the working build, and all three
configurations sign off; it is not yet released. Release 1.0's outline, the
compact outline and the speed grade each ended with `SIGNOFF PASS` (30
checks passed) in whole sign-off runs with `--record` on the files of commit
75aeae6, whose views and records a later commit carries. Release 1.7 mends a
fault of the bank writer, which wrote part of the next accumulation's first
pass into the frozen set when a stop came in the 23 cycles before a swap, and
its layouts are made again from that RTL. ECO 1, the overflow interrupt, is
part of the RTL, testbench and model, every layout carries 36 to 45
clusters of spare cells for a later metal-only change, and
`PARAMETERS.REVISION` comes from tie cells that such a change can reconnect.
The clean-checkout `--release` runs of release 1.7 have not been run.
Release 1.6 (commit aec6823, release 1.5's layouts with ECO 1 as a
post-route change) stays buildable from that commit.**
Release 1.0 (`autonoe_pre`, 28,777.5 um2) and the compact derivative
(`autonoe_pre_compact`, 21,556.8 um2) are the same netlist at 1.0625 GHz.
The speed grade (`autonoe_pre_fast`) runs the core clock at 1.25 GHz in
release 1.0's outline, with two more stages in the bias unit and a denser
power grid.

Slack, power and drop rest on the typical-only SRAM views and the stated
SRAM power, so they are estimates.

## Targets and measured results

The table gives the figures of release 1.7 from the whole sign-off of each
configuration with the files of commit 75aeae6, and release 1.6's in
parentheses (the ECO 1 sign-off runs of the files of commit 2724427).

| Target | Required | Release 1.0 | Compact | Speed grade | Where |
|---|---|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | setup slack >= 0 at 941 ps; 800 ps in the speed grade | +37.0 ps, extracted (+34.1) | +35.3 ps, extracted (+38.9) | +18.4 ps, extracted (+17.4) at 800 ps | sign-off slack |
| Hold at FF and SS, 8 ps uncertainty | >= 0 | +3.0 ps at FF, +24.2 ps at SS (+8.9 at FF) | +6.8 ps at FF, +27.1 ps at SS (+9.3 at FF) | +8.6 ps at FF, +28.8 ps at SS (+8.5 at FF) | sign-off slack |
| Both modes (func, shift 200 MHz) | met | 36 of 36 slack items; shift setup +153.9 ps at SS | 36 of 36 slack items; shift setup +240.9 ps at SS | 36 of 36 slack items; shift setup +113.2 ps at SS | sign-off slack |
| Sustained burst period | <= 1,040 cycles | 704 cycles | 704 cycles | 704 cycles | sign-off goals |
| Placed cells | about 50,000 | 52,273 with 792 spares, 51,481 without (50,876) | 52,671 with 648 spares, 52,023 without (50,686) | 53,819 with 810 spares, 53,009 without (52,819) | sign-off size, spare stage |
| Standard-cell area | reported | 8,469.8 um2, spares 92.4 um2 (8,201.5) | 8,432.1 um2, spares 75.6 um2 (8,183.6) | 8,673.9 um2, spares 94.5 um2 (8,549.7) | sign-off size, spare stage |
| Spare cells | at most 2% of the cell area; every register within 24 um of every cell of a cluster | 44 clusters, 1.09% | 36 clusters, 0.90% | 45 clusters, 1.09% | floorplan and scan check |
| Spare flops' power | at most 0.3 mW at TT | 0.117 mW | 0.096 mW | 0.141 mW | sign-off power, per instance |
| Hold buffers | at most half of release 1.4's (3,221, 2,739, 3,122) | 2,359 (2,364 in release 1.5), met | 2,696 (2,268 in release 1.5), met | 2,200 (2,183 in release 1.5), met | hold census |
| Outline | 1.5:1; release 1.0 at 46%, frozen at 28,778 um2; compact at most 21,583 um2; speed grade in release 1.0's | 207.765 x 138.510 um (28,777.5 um2), frozen | 179.820 x 119.880 um (21,556.8 um2) | 207.765 x 138.510 um | floorplan check, sign-off goals |
| Keep-out | northeast; a quarter of the height, 34.628 um | 34.628 um square, no rows, cells or macros, M1 to M3 blocked | the same | the same | floorplan check |
| Global-route overflow | 0 | 0 | 0 | 0 | overflow check |
| Signals M1 to M7, grid M8 and M9 | met | met | met | met | sign-off routing, floorplan check |
| SLVT share | <= 35% | 13.9% of final cells (9.3%) | 10.3% of final cells (10.3%) | 10.7% of final cells (10.6%) | SLVT check |
| Static IR drop | <= 3% per rail; 1.83% in the speed grade | 1.25% VDD, 1.10% VSS (1.25%, 1.10%) | 1.25% VDD, 1.09% VSS (1.25%, 1.09%) | 0.43% VDD, 0.39% VSS (0.43%, 0.39%) | sign-off ir |
| Port-register skew | within the sign-off limit | 19.0 ps (19.8) | 17.5 ps (21.9) | 17.4 ps (19.6) | sign-off clocks |
| DRC and LVS | no class beyond a stock block's | none in the sampled windows; LVS pass | none in the sampled windows; LVS pass | none in the sampled windows; LVS pass | sign-off drc, lvs |
| Testbench, coverage, mutants | pass, 90% lines and branches | 12 runs, 99.19% lines, 98.99% branches, 30 of 30 and 20 of 20 mutants, 15 of 15 faults | 12 runs, 99.19% lines, 98.99% branches, 30 of 30 and 20 of 20 mutants, 15 of 15 faults | 12 runs, 99.21% lines, 99.00% branches, 30 of 30 and 20 of 20 mutants, 15 of 15 faults | sign-off function checks |
| Equivalence | proved | final netlist proved equal to the RTL (own check); sign-off equiv and rtl pass | final netlist proved equal to the RTL (own check); sign-off equiv and rtl pass | final netlist proved equal to the RTL (own check); sign-off equiv and rtl pass | own equiv_final, sign-off equiv, rtl |
| Scan | 16 chains, every flop | 16 chains, 8,715 flops with the spares, shifted through every chain | 16 chains, 8,699 flops with the spares, shifted through every chain | 16 chains, 8,835 flops with the spares, shifted through every chain | scan shift check |
| Power | reported | 53.54 mW at TT on the workload (52.02) | 52.63 mW at TT on the workload (52.17) | 61.98 mW at TT on the workload (61.53) | sign-off power |
| Hand-off views | committed, equal to the build | 8 of 8 in `views/` | 8 of 8 in `views/compact/` | 8 of 8 in `views/fast/` | sign-off rebuilt |

The sign-off RTL comparison leaves a few registers of the bias unit's
multiplier and the capture unit's beat sums to random simulation in each
configuration. The project's own proof of the final netlist against the RTL
(`make equiv_final`, part of `make signoff`) covers them.

Closed: specification, model, RTL (frozen for release 1.0 and the compact
outline, the speed grade's selection added, the clock gates of the power
recovery added to both, ECO 1, the revision ties and the bank writer's
frozen-set mend added for release 1.7), testbench (with ECO 1's cases and
the stop before a swap), constraints, the flow from synthesis to GDS with
the spare stage and the post-route ECO stage for all three configurations,
the hand-off views and folders with the spare cell table, the project's own
checks and their bad-input cases, the whole sign-off of all three
configurations of release 1.7 in the working build, the power and area
recoveries, releases 1.0 to 1.6.

Open:

- Release 1.7 itself: the clean-checkout `make signoff SIGNOFF_FLAGS=--release`
  runs, the hand-off manifests checked against the committed views, and the
  release record have not been run.
- Not measured: glitch power; the bias unit's store-hold branch stays
  uncovered (98.99% branches); Liberty views model the functional mode only;
  DRC runs on sampled windows; no metal-only change has been made on the
  spare cells.

## Stop before a swap

A stop whose `CONTROL` write the core executed in the 23 cycles between the
start of the next accumulation's first pass and the previous swap dropped
the swap, while that pass still ran. The pass is tagged with the set that
stays frozen, and the bank writer wrote its taps -16 to -11 of all four
banks there and cleared that set's overflow flags. The bank writer now
writes nothing into the frozen set, and the testbench's overflow run stops
in that window at both core periods and checks the kept set in full, its
flags and the run after the stop. All three layouts are made again from the
mended RTL. On the way, the flow now reads the constraints after each
stage's wire estimate or extraction, because the port budgets count from a
reference register chosen when they are read. That removed the speed
grade's hold miss at FF and brought the hold buffers below the area
recovery's goal in all three configurations
([runs/stop_before_swap.rst](runs/stop_before_swap.rst)).

## Release 1.7: spare cells and revision ties

![Release 1.0's routed layout by unit, spare clusters and revision ties in white](runs/autonoe_pre_spares.png)

Release 1.7 is the next base. ECO 1's function is part of `rtl/`, `tb/` and
`model/`, and its twelve faults stand in every configuration's fault list.
Each layout carries clusters of 18 spare cells (two scan flops, three each of
NAND2, NOR2 and inverters, an AOI21, an OAI21, an XOR2, two buffers and
the cluster's tie cells), placed by `flow/spares.tcl` after placement so
that every register lies within 24 um of every cell of a cluster, with
inputs tied, outputs open, the flops on the free core clock and in the scan
chains, and every spare locked and held dont_touch. `PARAMETERS.REVISION`
comes from a tie-high and tie-low cell for each bit beside the register
file's read data flops, so a metal-only change can set any revision. The
specification (section Spare cells) derives the plan, the integration notes
give the spare cell table and the revision bits, and
[runs/spare_cells.rst](runs/spare_cells.rst) records the trials at the spare
stage and global route.

The spares cost about 1% of the cell area and 0.1 mW each. Setup slack,
drop and port-register skew stay close to release 1.6's, and the hold
buffers stay near release 1.5's. Hold slack at FF is smaller in release
1.0's outline (+3.0 ps, on a scan input into a spare flop), and the SLVT
share and the power are higher than the spares alone explain; the record
[runs/stop_before_swap.rst](runs/stop_before_swap.rst) gives the figures.

## Area recovery in release 1.5

Release 1.4's layouts carried 6,442, 5,479 and 6,245 hold buffers, about
0.6 for every flop. Traced to the ends they served, a third sat on shift
paths between flops behind different clock gates, whose subtrees arrive
about 20 ps apart, and most of the rest at the SRAM inputs, which the clock
tree stage padded for a macro clock that its placement estimate put up to
27 ps too late. The specification (section Area recovery) derives the three
changes and [runs/area_recovery.rst](runs/area_recovery.rst) gives the
measurement, the trials and the figures. The goal in each configuration is
at most half of release 1.4's hold buffers, with the placed cells and the
standard-cell area lower by at least the count and area of the buffers
removed, and power no higher than release 1.4's.

| Figure | Release 1.0 | Compact | Speed grade |
|---|---|---|---|
| Hold buffers, release 1.4 and 1.5 (goal) | 6,442, 2,364 (3,221) | 5,479, 2,268 (2,739) | 6,245, 2,183 (3,122) |
| Their area | 527.5, 200.2 um2 | 449.9, 185.6 um2 | 511.5, 189.2 um2 |
| Placed cells, release 1.4 and 1.5 | 54,908, 50,754 | 53,612, 50,574 | 57,004, 52,703 |
| Fall in cells against buffers removed | 4,154 against 4,078, met | 3,038 against 3,211, missed by 173 | 4,301 against 4,062, met |
| Standard-cell area, release 1.4 and 1.5 | 8,515.4, 8,192.7 um2 | 8,418.4, 8,175.5 um2 | 8,880.1, 8,541.4 um2 |
| Fall in area against the buffers' area | 322.7 against 327.3 um2, missed by 4.6 | 242.9 against 264.3 um2, missed by 21.4 | 338.7 against 322.3 um2, met |
| Power at TT on the workload, release 1.4 and 1.5 | 52.29, 52.02 mW | 52.29, 52.16 mW | 61.77, 61.52 mW |

The hold buffers are cut to well under half in all three configurations
and the power falls, but in release 1.0 and the compact outline other
repair cells take part of the room back: the clock tree stage's setup
repair now takes out fewer of placement's repair buffers than its joint
setup and hold repair did (a net 4 against 239 in the compact outline), and
the hold repair sizes up cells whose setup its buffers took. Three other
changes were tried and not kept (a smaller hold margin, a tighter skew
target and hanging the result and data gates higher); the record gives
their figures. What remains is mostly at the equalizer input registers and
the result registers' copy of the pass accumulators.

## ECO 1: overflow interrupt

ECO 1 adds `STATUS.OVERFLOW_EVENT` (bit 8, set by each swap after which
`STATUS.OVERFLOW` is nonzero, write 1 to clear), `CONTROL.IRQ_OVERFLOW`
(bit 3, its interrupt enable) and `PARAMETERS.REVISION` (bits 19:16, now 1)
to release 1.5. It was made as a change on release 1.5's routed layouts,
with its RTL, testbench and model changes as patches applied to copies, and
released as release 1.6. [runs/eco1.rst](runs/eco1.rst) records the runs,
and the specification (section Changes after RTL freeze) lists the change.
From release 1.7 the function is part of `rtl/`, `tb/` and `model/`, and the
ECO's patches, script, make rules and configurations are no longer in the
working tree. A checkout of commit aec6823 rebuilds release 1.6 with its own
`make eco1_signoff` and `make eco1_handoff`. The figures below are those of
release 1.6's ECO sign-off runs on the files of commit 2724427.

![Cells added (red) and removed (blue) by ECO 1 in release 1.0's layout](runs/autonoe_pre_eco1_changes.png)

| Figure (release 1.5 in parentheses) | Release 1.0 | Compact | Speed grade |
|---|---|---|---|
| Cells added, removed, moved or resized (goals at most 150, at most 74, 0) | 142, 20, 0 | 132, 20, 0 | 136, 20, 0 |
| Nets routed again (goal at most 450) | 309 | 298 | 296 |
| Placed cells | 50,876 (50,754) | 50,686 (50,574) | 52,819 (52,703) |
| Standard-cell area | 8,201.5 um2 (8,192.7) | 8,183.6 um2 (8,175.5) | 8,549.7 um2 (8,541.4) |
| Setup slack at SS, extracted | +34.1 ps (+34.1) | +38.9 ps (+38.9) | +17.4 ps (+17.4) |
| Hold slack at FF | +8.9 ps (+8.4) | +9.3 ps (+9.3) | +8.5 ps (+7.9) |
| Port-register skew | 19.8 ps (19.8) | 21.9 ps (21.9) | 19.6 ps (19.6) |
| Static drop, VDD and VSS | 1.25%, 1.10% (1.25%, 1.10%) | 1.25%, 1.09% (1.25%, 1.09%) | 0.43%, 0.39% (0.43%, 0.39%) |
| Power at TT on the workload | 52.02 mW (52.02) | 52.17 mW (52.16) | 61.53 mW (61.52) |
| Coverage, lines and branches | 99.19%, 98.98% | 99.19%, 98.98% | 99.21%, 98.99% |
| Mutants; faults in the new logic | 30 of 30 and 20 of 20; 12 of 12 | 30 of 30 and 20 of 20; 12 of 12 | 30 of 30 and 20 of 20; 12 of 12 |

The final netlist of each ECO layout is proved equal to the patched RTL
(own proof and sign-off equiv and rtl), the scan shift simulation runs
through every chain of the ECO netlist, and the patched bench passes on both
RTL selections and at the eight core periods. The worst functional-mode
slacks moved by at most 0.2 ps. Old paths whose nets took new loads lost
7 to 15 ps of shift-mode setup slack at SS and keep over 100 ps.
Firmware written for release 1.5 that writes reserved bits as 0 and masks
the fields it reads sees no change; one that compares whole `STATUS` or
`PARAMETERS` words sees bits 8 and 16.

## Release 1.6

Release 1.6 is release 1.5's three layouts with ECO 1: the layouts, views
and hand-off folders of `autonoe_pre_eco1`, `autonoe_pre_compact_eco1` and
`autonoe_pre_fast_eco1`, built from release 1.5's final layouts, which this
commit rebuilds unchanged. `make signoff SIGNOFF_FLAGS=--release` (with
`VARIANT=compact` and `VARIANT=fast`) runs the base and the ECO
configurations from a clean checkout, and `make eco1_handoff` gathers each
ECO hand-off with a manifest that names its configuration. Release 1.5
stays buildable from commit c67863c, whose final DEFs a clean checkout of it
rebuilt with the same SHA-256 as this work's base layouts. From a clean
checkout of aec6823, `make signoff SIGNOFF_FLAGS=--release` and `make
VARIANT=compact signoff SIGNOFF_FLAGS=--release` and `make VARIANT=fast
signoff SIGNOFF_FLAGS=--release` ended with `SIGNOFF PASS` in all six
configurations (31 checks passed in each base, 32 in each ECO
configuration), with final DEFs, GDS and netlists equal byte for byte to the
working build's, and each hand-off's manifest names its configuration and
matches the committed views, 7 of 7 ([runs/release_1_6.rst](runs/release_1_6.rst)).

## Release 1.5

Release 1.5 is commit c67863c. It carries the design, testbench and sign-off
files of release 1.4 and the flow of commit 1af3fb6: the chain order by clock
gate, hold repair after the global route, the SRAM gates three levels up
with a check that each macro's clock passes its own gate alone, the hold
reports of each repair stage with `make hold_census`, and a GDS merge that
writes no dates, so that a rebuild of the same commit gives the same GDS.
All three configurations contain the RTL (the speed grade with its
define), testbench, model and constraints, the flow from synthesis to GDS
with its post-route ECO stage, the committed views (abstract LEF, Liberty
at SS, TT and FF, SDC by mode, scan chains), and the specification,
interface, design review and integration notes. `make handoff`, `make
VARIANT=compact handoff` and `make VARIANT=fast handoff` gather each
hand-off, GDS, scan netlist and SPEF by corner included, with a manifest.

Known limits of the release:

- The SRAM views are typical only and the GDS holds the SRAMs as empty
  cells, so slack, power and drop that involve them are estimates.
- The deck runs on a sample of windows in a whole run (59 of 294 for
  release 1.0 and the speed grade, 44 of 216 for the compact layout). One more
  draw on each layout of release 1.5, and a second on release 1.0's, found
  nothing either, and the rest of the die is unchecked by the deck. The kit has no antenna
  rules and no LVS deck.
- The flow routes without a derate. On release 1.5's layout of release 1.0,
  derates of 0.05 and 0.10 on M3 to M7 also route with zero overflow, and
  0.15 to 0.25 leave 4 to 23 tracks over
  ([runs/routing_margin.rst](runs/routing_margin.rst)); the derated routes
  were not signed off.
- The area recovery's goal is missed on the fall in placed cells of the
  compact outline (173 short) and on the fall in standard-cell area of
  release 1.0 (4.6 um2) and the compact outline (21.4 um2).
- The four-state reset check runs on the RTL, so it cannot see a register
  whose branch on an unknown reset assigns it anyway.
- The hold branch of the bias unit's stored terms is reached only in scan
  shift, so the bench does not cover it (98.99% of branches).
- The power figures leave glitch power out, since the activity comes from a
  simulation without cell delays.
- The Liberty models cover the functional mode alone and carry no power.
- All three macros have the cell name `autonoe_pre`, so a chip uses one
  configuration.

The integration notes (sections Releases, Power, Compact outline, Speed
grade and Known limits) give the limits that concern the chip. Release 1.4
(commit 472d413) is recorded in [runs/release_1_4.rst](runs/release_1_4.rst)
with its power recovery in [runs/power_recovery.rst](runs/power_recovery.rst),
release 1.3 (commit b5384ec) in [runs/release_1_3.rst](runs/release_1_3.rst),
release 1.2 (commit cad2683) in [runs/release_1_2.rst](runs/release_1_2.rst)
and release 1.1 (commit afa33d2) in
[runs/release_1_1.rst](runs/release_1_1.rst).

## Using the repository

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks for release 1.0 and the speed grade, every testbench run at eight
core periods on both RTL selections, the formal proof of the saturating
adder, and for each configuration the flow through placement with its
floorplan and scan check and bad-input cases, the equivalence proof of the
placed netlist against the RTL, and the sign-off command's early check on
the placed layout. It ends with one line, `N passed, N failed`.

`make signoff` rebuilds every stage from the RTL to the GDS and the hand-off
views, runs the project's own checks, and runs the whole sign-off, for the
three configurations one after the other (`make signoff_one` does one).
Every other target takes `VARIANT=compact` for the compact outline, which builds into
`build/autonoe_pre_compact/`, is judged by `signoff/autonoe_pre_compact.toml`
and keeps its views in `views/compact/`, and `VARIANT=fast` for the speed
grade, which builds into `build/autonoe_pre_fast/`, is judged by
`signoff/autonoe_pre_fast.toml` and keeps its views in `views/fast/`.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist and cell report by unit |
| `make place` | floorplan, scan flops, power grid, placement, spare cells and revision ties |
| `make spares` | the spare stage alone, with its cell table and cost report in `build/autonoe_pre/spares/` |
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
| `make spares_picture` | the routed layout by unit with the spare clusters and revision ties in white |
| `make hold_census` | the routed layout's hold ends on extracted wires, and the cells by kind and stage with the hold buffers by the ends they serve, in `build/autonoe_pre/hold/census.rpt` |
| `make bench_periods` | every testbench run at core periods from 0.800 to 0.941 ns, with a table of verdicts in `build/autonoe_pre/bench_periods/` |
| `make signoff` | every stage, the views, the own checks and the whole sign-off of all three configurations; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make signoff_one` | the same for the configuration that `VARIANT` selects |

Results go to `build/`, which may be a link to a cache folder. The GDS and
the final DEF are in `build/autonoe_pre/final/`, and the hand-off views in
`build/autonoe_pre/views/` (abstract LEF, Liberty and SPEF for each corner,
scan netlist, SDC for each mode, the scan chain list and the spare cell table), and those of the
compact outline and the speed grade under `build/autonoe_pre_compact/` and
`build/autonoe_pre_fast/`. The small text views are also committed in
`views/`, `views/compact/` and `views/fast/`.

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
| `designs/` | the speed grade's design description (release 1.0's is `design.json`) |
| `tb/` | top-level testbench and the SRAM models |
| `model/` | bit-exact reference model and the generator of the test cases |
| `tests/` | generated test cases, the formal proof and the deliberate faults that the sign-off plants |
| `constraints/` | SDC for the functional and shift modes, by clock and interface |
| `flow/` | one Tcl script per layout stage, settings, make rules |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and limits of release 1.0, the compact outline and the speed grade, their shared settings and faults, and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |
| `views/` | committed hand-off views: LEF, Liberty by corner, SDC by mode, scan chains |
| `tools/` | everything that names a particular tool |
