Release 1.2
===========

Release 1.2 carries three configurations of one flow: release 1.0
(``autonoe_pre``), the compact derivative (``autonoe_pre_compact``) and the
1.25 GHz speed grade (``autonoe_pre_fast``). Release 1.2 is commit cad2683.

Clean-checkout sign-off of cad2683
----------------------------------

A clean checkout of commit cad2683, beside the locked limits and with an
empty build folder, ran ``make signoff``, ``make VARIANT=compact signoff``
and ``make VARIANT=fast signoff``, one whole sign-off at a time. Each rebuilt
its design from the RTL to the GDS and the views and ran every own check
with its bad-input cases (12, 12 and 13 cases, all caught).

Release 1.0 and the compact outline ended with ``SIGNOFF PASS``, each with
its figures within its record, and the speed grade with ``SIGNOFF OPEN``,
with nothing open but the five rows of ``signoff/pending``::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_burst_cycles=704 synth_cells=44440 die_area_um2=28778 core_area_um2=28001 cell_area_um2=8486.2 wire_length_um=4.2514e+05 power_mw=68.757 period_ns=0.941 setup_slack_ns=0.032064 hold_slack_ns=0.007268 ...
    SIGNOFF PASS autonoe_pre: 30 passed; not applicable: frozen, antenna, levels, faults
    make signoff: every own check and the sign-off command passed

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_burst_cycles=704 synth_cells=44440 die_area_um2=21557 core_area_um2=20914 cell_area_um2=8463.3 wire_length_um=4.2187e+05 power_mw=68.991 period_ns=0.941 setup_slack_ns=0.040044 hold_slack_ns=0.008103 ...
    SIGNOFF PASS autonoe_pre_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    make signoff: every own check and the sign-off command passed

    OPEN  coverage     1 of 2 items passed, 438 s
    OPEN  bench        15 of 16 items passed, 620 s
    OPEN  mutants      0 of 1 items passed, 703 s
    OPEN  gatesim      22 of 24 items passed, 1191 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_burst_cycles=704 synth_cells=46638 die_area_um2=28778 core_area_um2=28001 cell_area_um2=8712.6 wire_length_um=4.4415e+05 power_mw=81.305 period_ns=0.8 setup_slack_ns=0.015558 hold_slack_ns=0.007447 ...
    SIGNOFF OPEN autonoe_pre_fast (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults

For the speed grade ``make signoff`` ended with ``make signoff: failed:
signoff``, since it passes only on ``SIGNOFF PASS``. Its own checks all
passed. The figures of release 1.0 and the compact outline equal those of
release 1.1.

The three final DEFs are byte for byte equal to those of the working builds:
release 1.0's and the compact outline's to those of release 1.1, and the
speed grade's to the one that its sign-off record describes.

Release runs on cad2683
-----------------------

The same checkout then ran each configuration with
``SIGNOFF_FLAGS=--release``, under which nothing may be open.

Release 1.0 and the compact outline passed the release bars, each
``report.json`` giving the verdict PASS with ``release`` true and no check
left out::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS autonoe_pre: 30 passed; not applicable: frozen, antenna, levels, faults
    make signoff: every own check and the sign-off command passed

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS autonoe_pre_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    make signoff: every own check and the sign-off command passed

The speed grade failed them, because the release bars take no open item::

    FAIL  bench        15 of 16 items passed, 633 s
    ERROR coverage     1 of 2 items passed, 876 s
    ERROR mutants      0 of 1 items passed, 1252 s
    FAIL  gatesim      22 of 24 items passed, 1303 s
    SIGNOFF FAIL autonoe_pre_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults

The four failed checks are exactly the five rows of ``signoff/pending``, all
from the testbench's ``control`` run at 800 ps (specification, section Speed
grade). Every other check of the speed grade passed under the release bars,
among them timing, drop, DRC, LVS, equivalence, crossings, the views and the
record. Release 1.2 therefore signs off release 1.0 and the compact outline,
and hands over the speed grade's layout as not signed off.

What was not run
----------------

The equivalence bad-input case (``equiv_gate_swapped``) runs only when
named and was not part of these runs. The deck ran on its sampled windows
only, 59 of 294 for release 1.0 and the speed grade and 44 of 216 for the
compact outline. The speed grade's coverage and mutants were not judged,
because the testbench's ``control`` run fails at 800 ps.
