Release 1.0
===========

Release 1.0 is commit 8ac8ea9. ``make signoff
SIGNOFF_FLAGS=--release`` ran in a clean checkout of that commit, on an empty
build folder. It rebuilt every stage from the RTL to the GDS and the views,
passed every own check with its bad-input cases, and the sign-off command
judged the build with its release bars, under which nothing may be open::

    PASS  record       16 of 16 items passed
    figures: bench_burst_cycles=704 synth_cells=44440 die_area_um2=28778 core_area_um2=28001 cell_area_um2=8486.2 wire_length_um=4.2514e+05 power_mw=68.757 period_ns=0.941 setup_slack_ns=0.032064 hold_slack_ns=0.007268 timed_endpoints=36580 exceptions=14 excepted_endpoints=628 max_delays_ns=0.941
    SIGNOFF PASS autonoe_pre: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    make signoff: every own check and the sign-off command passed

``report.json`` of the run gives the verdict PASS with ``release`` true and
no check left out. The figures equal those of the closure sign-off of
568b5c5, since the two commits differ only in their documents, and the
record check held all 16 recorded figures within their bounds.

What the release contains: the RTL, testbench, model and constraints; the
flow from synthesis to GDS with its post-route ECO stage; the committed
views in ``views/`` (abstract LEF, Liberty at SS, TT and FF, SDC by mode,
scan chains); and the specification, interface, design review and
integration notes. ``make handoff`` gathers the whole hand-off, GDS, scan
netlist and SPEF by corner included, into ``build/handoff/autonoe_pre/``
with a manifest.

Known limits
------------

* The SRAM views are typical only, and the GDS holds the SRAMs as empty
  cells, so slack, power and drop that involve them are estimates.
* The deck ran on 59 of the die's 294 windows in this run. Four more draws
  on the same layout (seeds 2 to 5, run record of the first sign-off) found
  nothing either, and the rest of the die is unchecked by the deck.
* The kit has no antenna rules and no LVS deck, so LVS traced the metal and
  vias of the GDS to the cells' pins without extracting devices.
* The global route meets zero overflow only without a derate on M3 to M7
  (run record of the routing margin).
* The four-state reset check runs on the RTL and cannot see a register whose
  branch on an unknown reset assigns it anyway.
* The Liberty models cover the functional mode alone and carry no power.
