Release 1.6
===========

Release 1.6 is release 1.5's three layouts with ECO 1, the overflow
interrupt (``runs/eco1.rst``). It carries release 1.5's RTL, testbench,
model, constraints and flow unchanged, the ECO's patches, script and make
rules in ``eco/``, the three ECO configurations with their records in
``runs/signoff.csv``, and the ECO layouts' committed views in
``views/eco1/``, ``views/compact/eco1/`` and ``views/fast/eco1/``.

Release 1.6 is commit aec6823.

Release runs on aec6823
-----------------------

A clean checkout of aec6823, beside the locked limits and with an empty
build folder, ran ``make signoff SIGNOFF_FLAGS=--release``, ``make
VARIANT=compact signoff SIGNOFF_FLAGS=--release`` and ``make VARIANT=fast
signoff SIGNOFF_FLAGS=--release``, one whole sign-off at a time. Each
rebuilt release 1.5's layout of its configuration from the RTL, passed its
own checks with their bad-input cases and the whole sign-off under the
release bars, then built the ECO layout from it, passed
the ECO's own checks and its configuration's whole sign-off under the same
bars. ``make handoff`` and ``make eco1_handoff`` followed each. Each
``report.json`` gives the verdict PASS with ``release`` true and an empty
list of checks not run::

    SIGNOFF PASS autonoe_pre: 31 passed; not applicable: frozen, antenna, levels
    PASS  frozen       7 of 7 items passed, 152 s
    PASS  faults       11 of 11 items passed, 319 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS autonoe_pre_eco1: 32 passed; not applicable: antenna, levels
    make signoff: every own check and the sign-off command passed, base and ECO 1

    SIGNOFF PASS autonoe_pre_compact: 31 passed; not applicable: frozen, antenna, levels
    PASS  frozen       7 of 7 items passed, 139 s
    PASS  faults       11 of 11 items passed, 494 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS autonoe_pre_compact_eco1: 32 passed; not applicable: antenna, levels
    make signoff: every own check and the sign-off command passed, base and ECO 1

    PASS  faults       1 of 1 items passed, 184 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS autonoe_pre_fast: 31 passed; not applicable: frozen, antenna, levels
    PASS  frozen       7 of 7 items passed, 209 s
    PASS  faults       11 of 11 items passed, 448 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS autonoe_pre_fast_eco1: 32 passed; not applicable: antenna, levels
    make signoff: every own check and the sign-off command passed, base and ECO 1

Each configuration's pair took about an hour from the empty build folder,
the speed grade's 78 minutes.

The ECO configurations pass 32 checks under the release bars, where the
working build's ``--record`` runs passed 31 with the record check not
applicable: the record check compared 16 of 16 figures with the rows those
runs wrote.

Rebuilds and hand-off
---------------------

The clean checkout's final DEF, GDS and final netlist have the same SHA-256
as the working build's in each of the six layouts that it built::

    autonoe_pre               DEF 3d31008c1704aae5...  GDS 923d63fb58feb65c...  netlist 3434d848f09bea94...
    autonoe_pre_eco1          DEF bf3413dc6cc534f8...  GDS ec6926e1445a09f4...  netlist cb4ff5faca59f0cd...
    autonoe_pre_compact       DEF d0688f7154cbdabc...  GDS 311cdbd13b78e59a...  netlist 70a36bdfdecd8156...
    autonoe_pre_compact_eco1  DEF 566ddbe939722972...  GDS 38676886cafa7674...  netlist 78fb54ccb9ae38ef...
    autonoe_pre_fast          DEF 80cc3233851b8f10...  GDS 36b05031d23b9897...  netlist 3f718740118967ce...
    autonoe_pre_fast_eco1     DEF 241650a731fd5717...  GDS 902934e92b027da2...  netlist 15ce1a28359b5d8a...

The base layouts' DEFs are those of release 1.5: a clean checkout of
c67863c rebuilt the final DEFs of all three configurations with these
SHA-256 (3d31008c..., d0688f71... and 80cc3233...).

Each hand-off manifest names its configuration and commit aec6823, and its
LEF, three Liberty files, two SDC files and scan chain file have the
SHA-256 of the files committed in the configuration's views folder::

    autonoe_pre                manifest design autonoe_pre, commit aec6823, 17 files, 341.0 MB, views 7 of 7 equal to views/
    autonoe_pre_eco1           manifest design autonoe_pre_eco1, commit aec6823, 17 files, 341.8 MB, views 7 of 7 equal to views/eco1/
    autonoe_pre_compact        manifest design autonoe_pre_compact, commit aec6823, 17 files, 329.3 MB, views 7 of 7 equal to views/compact/
    autonoe_pre_compact_eco1   manifest design autonoe_pre_compact_eco1, commit aec6823, 17 files, 330.2 MB, views 7 of 7 equal to views/compact/eco1/
    autonoe_pre_fast           manifest design autonoe_pre_fast, commit aec6823, 17 files, 359.4 MB, views 7 of 7 equal to views/fast/
    autonoe_pre_fast_eco1      manifest design autonoe_pre_fast_eco1, commit aec6823, 17 files, 360.1 MB, views 7 of 7 equal to views/fast/eco1/

The patched bench of release 1.6 is that of aec6823. The two bench cases
of ECO 1 added after it (run record ECO 1, section Bench cases after the
sign-off) change no design or layout file and are not part of this release.
