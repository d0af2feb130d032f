Release 1.4
===========

Release 1.4 carries the three configurations of one flow: release 1.0
(``autonoe_pre``), the compact derivative (``autonoe_pre_compact``) and the
1.25 GHz speed grade (``autonoe_pre_fast``), each with about 30% less of the
power that the design can change than in release 1.3. Its design, flow,
testbench and sign-off files are those of commit d1b354f. Later commits up
to the release change documents only.

Against release 1.3 (commit b5384ec), each SRAM wrapper gates its macro's
clock with the chip enable, the bias unit's registers sit under two clock
gates, the clock tree script places each SRAM gate beside the buffer whose
input net it shares, and the final-netlist equivalence rule follows its
netlist. The testbench, its cases and the locked limits are unchanged. The
layouts are new, and the working build's sign-off runs of d1b354f
(``runs/power_recovery.rst``) renewed the committed views and
``runs/signoff.csv``. Each configuration is expected to rebuild to the final
DEF of those runs.

Release 1.4 is commit 472d413.

Release runs on 472d413
-----------------------

A clean checkout of 472d413, beside the locked limits and with an empty
build folder, ran ``make signoff SIGNOFF_FLAGS=--release``, ``make
VARIANT=compact signoff SIGNOFF_FLAGS=--release`` and ``make VARIANT=fast
signoff SIGNOFF_FLAGS=--release``, one whole sign-off at a time, and ``make
handoff`` for each configuration after its sign-off. Each rebuilt its design
from the RTL to the GDS and the views, passed every own check with its
bad-input cases, and passed the release bars, under which nothing may be
open. Each ``report.json`` gives the verdict PASS with ``release`` true and
an empty list of checks not run. The lock check compared all twelve bench
and case files, and the record check compared the figures with those that
the sign-off runs of d1b354f wrote to ``runs/signoff.csv``::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  faults       1 of 1 items passed, 53 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS autonoe_pre: 31 passed; not applicable: frozen, antenna, levels
    make signoff: every own check and the sign-off command passed

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS autonoe_pre_compact: 31 passed; not applicable: frozen, antenna, levels
    make signoff: every own check and the sign-off command passed

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS autonoe_pre_fast: 31 passed; not applicable: frozen, antenna, levels
    make signoff: every own check and the sign-off command passed

The runs took 19, 18 and 19 minutes.

Figures against release 1.3
---------------------------

Every figure of the three runs equals the one that the sign-off runs of
d1b354f wrote to ``runs/signoff.csv``, which the record check confirmed,
so ``runs/signoff.csv`` was not renewed. Release 1.3's figures come from
its release runs (``runs/release_1_3.rst``). The power splits by kind as
the sign-off power check reports it, and what the design can change is
the total less the 15 mW (17.68 mW in the speed grade) that the
specification states for the SRAMs at full load. The specification's goal
(section Power recovery) of 10% less of that part is met in each
configuration three times over.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, 1.3
     - Release 1.0, 1.4
     - Compact, 1.3
     - Compact, 1.4
     - Speed grade, 1.3
     - Speed grade, 1.4
   * - Setup slack at SS, extracted
     - +32.1 ps
     - +32.1 ps
     - +40.0 ps
     - +32.1 ps
     - +15.6 ps
     - +16.6 ps
   * - Hold slack (FF)
     - +7.3 ps
     - +8.3 ps
     - +8.1 ps
     - +8.7 ps
     - +7.4 ps
     - +8.8 ps
   * - Power at TT on the workload
     - 68.76 mW
     - 52.29 mW
     - 68.99 mW
     - 52.29 mW
     - 81.30 mW
     - 61.77 mW
   * - Of it, clock network
     - 3.72 mW
     - 3.49 mW
     - 3.67 mW
     - 3.47 mW
     - 4.58 mW
     - 4.04 mW
   * - Of it, flops
     - 11.90 mW
     - 10.97 mW
     - 11.57 mW
     - 11.03 mW
     - 13.84 mW
     - 12.96 mW
   * - Of it, other logic
     - 14.00 mW
     - 14.40 mW
     - 14.47 mW
     - 14.25 mW
     - 17.01 mW
     - 17.55 mW
   * - Of it, SRAMs with the stated full-load figure
     - 39.14 mW
     - 23.42 mW
     - 39.27 mW
     - 23.55 mW
     - 45.88 mW
     - 27.22 mW
   * - Of it, what the design can change
     - 53.76 mW
     - 37.29 mW (-30.6%)
     - 53.99 mW
     - 37.29 mW (-30.9%)
     - 63.62 mW
     - 44.09 mW (-30.7%)
   * - Static drop, VDD and VSS
     - 1.87%, 2.01%
     - 1.25%, 1.10%
     - 1.96%, 1.63%
     - 1.25%, 1.09%
     - 0.65%, 0.59%
     - 0.42%, 0.39%
   * - Global-route overflow
     - 0 (15.17% used)
     - 0 (15.28% used)
     - 0 (21.49% used)
     - 0 (20.83% used)
     - 0 (16.92% used)
     - 0 (17.20% used)
   * - SLVT share of final cells
     - 10.2%
     - 9.5%
     - 11.7%
     - 9.0%
     - 10.5%
     - 9.9%
   * - Placed cells
     - 54,373
     - 54,908
     - 53,825
     - 53,612
     - 55,638
     - 57,004
   * - Burst cycles, sustained
     - 704
     - 704
     - 704
     - 704
     - 704
     - 704
   * - Coverage, lines and branches
     - 99.18%, 99.49%
     - 99.18%, 98.99%
     - 99.18%, 99.49%
     - 99.18%, 98.99%
     - 99.20%, 99.50%
     - 99.20%, 98.99%
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Compare points left to random cycles
     - 26 of 26,885
     - 21 of 26,893
     - 27
     - 26 of 26,893
     - 25 of 27,239
     - 16 of 27,247

The SRAMs' part fell by 15.7 mW (18.7 mW in the speed grade), as the
measurement estimated, the flops' by 0.9 mW and the clock network's by
0.2 to 0.5 mW. The other logic rose by up to 0.5 mW in release 1.0 and the
speed grade, in repair buffers that differ from release 1.3's. The
compact outline's setup slack fell from +40.0 to +32.1 ps, still with
margin, and every other slack rose.

Layouts and views
-----------------

The sign-off reports give the SHA-256 of each final DEF and netlist. Each
equals that of the working build's sign-off run of d1b354f::

    autonoe_pre          f69d928a6f572de3...
    autonoe_pre_compact  7edd706fcb17f8e9...
    autonoe_pre_fast     10a8ce5c6f957545...

The GDS files differ from the working build's only in the dates of their
library and structure records (212, 225 and 230 records). With those
fields cleared, the two builds' files have equal SHA-256.

``make handoff`` gathered each hand-off::

    handoff: PASS 17 files, 349.8 MB, manifest.json and SHA256SUMS written
    handoff: PASS 17 files, 328.1 MB, manifest.json and SHA256SUMS written
    handoff: PASS 17 files, 369.3 MB, manifest.json and SHA256SUMS written

Each manifest names commit 472d413. In each, the SHA-256 of the LEF, the
three Liberty files, both SDC files and the scan chain list equals that of
the file committed in ``views/``, ``views/compact/`` and ``views/fast/``
(7 of 7 in each configuration).

More DRC windows
----------------

The deck runs on a sample of windows in a whole sign-off. Two more draws
for each configuration (``signoff run ... --only drc --seed 2`` and
``--seed 3``, each in its own output folder, on the working build's
layouts, whose DEFs are those above) found no violation either::

    autonoe_pre          seed 2, seed 3: PASS drc, 59 of 294 windows each
    autonoe_pre_compact  seed 2, seed 3: PASS drc, 44 of 216 windows each
    autonoe_pre_fast     seed 2, seed 3: PASS drc, 59 of 294 windows each

The draws overlap, so part of each die is still unchecked by the deck.

What was not run
----------------

The equivalence bad-input case (``equiv_gate_swapped``) runs only when
named and was not part of these runs. No derate was tried on the routing
of release 1.4's layouts. CI was not run by hand on 472d413; it runs when
the release lands. Release 1.3 stays at commit b5384ec, whose release runs
are recorded in ``runs/release_1_3.rst``; it was not rebuilt for this
record.
