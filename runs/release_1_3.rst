Release 1.3
===========

Release 1.3 carries the three configurations of one flow: release 1.0
(``autonoe_pre``), the compact derivative (``autonoe_pre_compact``) and the
1.25 GHz speed grade (``autonoe_pre_fast``). It is the first release in
which all three are signed off. Its design, flow, testbench and sign-off
files are those of commit 5d806de. Later commits up to the release change
documents only.

Against release 1.2 (commit cad2683), the testbench's stop case times its
writes against the capture, the deliberate fault that leaves CONFIG writable
during a stop is planted by every configuration's sign-off, and the bench
runs at eight core periods on both RTL selections in CI. The RTL,
constraints, flow and limits are unchanged, so each configuration is
expected to rebuild to the final DEF and views of release 1.2.

Release 1.3 is commit b5384ec.

Release runs on b5384ec
-----------------------

A clean checkout of b5384ec, beside the locked limits and with an empty
build folder, ran ``make signoff SIGNOFF_FLAGS=--release``, ``make
VARIANT=compact signoff SIGNOFF_FLAGS=--release`` and ``make VARIANT=fast
signoff SIGNOFF_FLAGS=--release``, one whole sign-off at a time, and ``make
handoff`` for each configuration after its sign-off. Each rebuilt its design
from the RTL to the GDS and the views, passed every own check with its
bad-input cases, and passed the release bars, under which nothing may be
open. Each ``report.json`` gives the verdict PASS with ``release`` true and
an empty list of checks not run. The lock check compared all twelve bench
and case files::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  faults       1 of 1 items passed, 122 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS autonoe_pre: 31 passed; not applicable: frozen, antenna, levels
    make signoff: every own check and the sign-off command passed

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS autonoe_pre_compact: 31 passed; not applicable: frozen, antenna, levels
    make signoff: every own check and the sign-off command passed

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS autonoe_pre_fast: 31 passed; not applicable: frozen, antenna, levels
    make signoff: every own check and the sign-off command passed

The runs took 35, 21 and 27 minutes.

Figures against release 1.2
---------------------------

Every figure of the three runs equals the one that release 1.2's runs and
``runs/signoff.csv`` give, so ``runs/signoff.csv`` was not renewed. The
speed grade's coverage and mutants, which release 1.2 could not judge, are
new.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Compact
     - Speed grade
   * - Setup slack at SS, extracted
     - +32.1 ps
     - +40.0 ps
     - +15.6 ps at 800 ps
   * - Hold slack (FF)
     - +7.3 ps
     - +8.1 ps
     - +7.4 ps
   * - Static drop, VDD and VSS
     - 1.87%, 2.01%
     - 1.96%, 1.63%
     - 0.65%, 0.59%
   * - Global-route overflow
     - 0 (15.17% used)
     - 0 (21.49% used)
     - 0 (16.92% used)
   * - SLVT share
     - 10.2%
     - 11.7%
     - 10.5%
   * - Placed cells
     - 54,373
     - 53,825
     - 55,638
   * - Power at TT on the workload
     - 68.76 mW
     - 68.99 mW
     - 81.30 mW
   * - Burst cycles, sustained
     - 704
     - 704
     - 704
   * - Coverage, lines and branches
     - 99.18%, 99.49%
     - 99.18%, 99.49%
     - 99.20%, 99.50%
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20 (not judged in release 1.2)

Layouts and views
-----------------

The sign-off reports give the SHA-256 of each final DEF. Each equals that
of the clean-checkout build of ae54a15, whose DEFs were byte-identical to
the working builds of 5d806de, and that of a rebuild of release 1.2 (commit
cad2683, ``make finish`` for each configuration in a clean checkout)::

    autonoe_pre          37e178eb55443e21...
    autonoe_pre_compact  67909dde296a61b5...
    autonoe_pre_fast     edd6d438cf3449d1...

``make handoff`` gathered each hand-off::

    handoff: PASS 17 files, 345.9 MB, manifest.json and SHA256SUMS written
    handoff: PASS 17 files, 333.8 MB, manifest.json and SHA256SUMS written
    handoff: PASS 17 files, 367.1 MB, manifest.json and SHA256SUMS written

In each manifest the SHA-256 of the LEF, the three Liberty files, both SDC
files and the scan chain list equals that of the file committed in
``views/``, ``views/compact/`` and ``views/fast/`` at b5384ec (7 of 7 in
each configuration).

What was not run
----------------

The equivalence bad-input case (``equiv_gate_swapped``) runs only when
named and was not part of these runs. The deck ran on its sampled windows
only. CI was not run by hand on b5384ec; it runs when the release lands.
