# Autonoe-PRE

Autonoe-PRE is the channel pulse-response estimator of a dual-carrier
coherent optical DSP. It captures bursts of equalizer input samples with the
equalizer's sliced 16QAM decisions, correlates them over 64 tap delays for
the four polarization pairs, and accumulates the estimate over 1 to 4,096
bursts for firmware to read over APB. It is hardened as one flat ASAP7 macro
at 1.0625 GHz with eight SRAMs. The DSP carries two instances, one per
carrier.

![Placed layout](runs/autonoe_pre_placed.png)

**Status: not signed off.** The full-size design (six taps per pass) is
routed to GDS on its designed floorplan, but the whole sign-off run has not
yet been made on that layout. Open items stand in `signoff/pending`. The
figures below come from commit 56d717b onwards (CI run of the function checks
and the flow through placement) and from the first routed build recorded in
[runs/first_route.rst](runs/first_route.rst).

## Targets and measured results

| Target | Required | Measured | Where |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | setup slack >= 0 at 941 ps | +2.6 ps at global route, unextracted | runs/first_route.rst |
| Hold at FF, 8 ps uncertainty | >= 0 | +9.3 ps at global route | runs/first_route.rst |
| Sustained burst period | <= 1,040 cycles | 704 cycles (bench_burst_cycles) | CI function check |
| Placed cells | about 50,000 | 47,480 placed, 53,724 logic cells after the clock tree and routing | runs/first_route.rst |
| Outline | 1.5:1 at 46% | 207.765 x 138.510 um die, 46.00% | floorplan check |
| Keep-out | quarter of the height, northeast | 34.628 um square, no rows, cells or macros, M1 to M3 blocked | floorplan check |
| Global-route overflow | 0 | 0 (layer adjustment 0, see the run record) | runs/first_route.rst |
| Router markers | 0 | 1 | runs/first_route.rst |
| SLVT share | <= 35% | 12.9% of synthesized cells | synthesis report |
| Static IR drop | <= 3% per rail | not measured | open |
| DRC and LVS | no class beyond a stock block's | not run on this layout | open |
| Testbench, coverage, mutants | pass, 90% lines and branches | pass, 97.2% lines, 95.9% branches, 27 of 30 and 19 of 20 mutants | CI function check |
| Equivalence, placed netlist against RTL | proved | proved | CI |
| Scan | 16 chains, every flop | 16 chains, 6,601 flops traced and shifted (trial layout) | scan shift check |

Closed: specification, model, RTL, testbench, constraints, the flow from
synthesis to GDS, the project's own checks. Open: the whole sign-off run on
the routed layout, the one router marker, DRC and LVS of the fixed grid,
IR drop and power, the hand-off views from the final layout, RTL freeze.

## Using the repository

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the formal proof of the saturating adder, the flow through placement
with its floorplan and scan check, the equivalence proof of the placed
netlist against the RTL, and the sign-off command's early check on the placed
layout. It ends with one line, `N passed, N failed`.

`make signoff` rebuilds every stage from the RTL to the GDS and the hand-off
views, runs the project's own checks, and runs the whole sign-off.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist and cell report by unit |
| `make place` | floorplan, scan flops, power grid, placement |
| `make check` | floorplan, pin, macro, layer and scan targets |
| `make finish` | scan chains, clock tree, routing, fill, GDS |
| `make views` | LEF, Liberty (SS, TT, FF), scan netlist, SPEF, SDC by mode |
| `make backend_checks` | scan shift simulation, four-state reset simulation, SLVT share, global-route overflow |
| `make picture` | the layout picture above |

Results go to `build/`, which may be a link to a cache folder.

## What is needed

- The `signoff` command, which is the project's sign-off.
- Synthesis, the layout tool, the simulator and the equivalence checker named
  in [tools/README.rst](tools/README.rst), with their versions and the step
  each one runs.
- OpenROAD (pictures), KLayout with its Python module (GDS merge), Verilator,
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
| `signoff/` | sign-off configuration, limits and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
