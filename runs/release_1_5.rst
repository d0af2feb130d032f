Release 1.5
===========

Release 1.5 carries the three configurations of one flow: release 1.0
(``autonoe_pre``), the compact derivative (``autonoe_pre_compact``) and the
1.25 GHz speed grade (``autonoe_pre_fast``), each with well under half of
release 1.4's hold buffers. Its design, flow, testbench and sign-off files
are those of commit 1af3fb6. Later commits up to the release change
documents only.

Against release 1.4 (commit 472d413) only the flow changed: the scan chains
are stitched clock gate by clock gate, hold is repaired after the global
route, each SRAM clock gate hangs three buffer levels above its register
leaf, the clock tree stage checks that each macro's clock passes its own
gate alone, each repair stage reports its hold ends, and the GDS merge
writes no dates. The RTL, the testbench, its cases and the locked limits
are unchanged. The working build's sign-off runs of the new flow
(``runs/area_recovery.rst``) renewed the committed views and
``runs/signoff.csv``.

Release 1.5 is commit c67863c.

Release runs on c67863c
-----------------------

A clean checkout of c67863c, beside the locked limits and with an empty
build folder, ran ``make signoff SIGNOFF_FLAGS=--release``, ``make
VARIANT=compact signoff SIGNOFF_FLAGS=--release`` and ``make VARIANT=fast
signoff SIGNOFF_FLAGS=--release``, one whole sign-off at a time, and ``make
handoff`` for each configuration after its sign-off. Each rebuilt its design
from the RTL to the GDS and the views, passed every own check with its
bad-input cases, and passed the release bars, under which nothing may be
open. Each ``report.json`` gives the verdict PASS with ``release`` true and
an empty list of checks not run. The lock check compared all twelve bench
and case files, and the record check compared the figures with those that
the working build's sign-off runs wrote to ``runs/signoff.csv``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  faults       1 of 1 items passed, 51 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS autonoe_pre: 31 passed; not applicable: frozen, antenna, levels
    make signoff: every own check and the sign-off command passed

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS autonoe_pre_compact: 31 passed; not applicable: frozen, antenna, levels
    make signoff: every own check and the sign-off command passed

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS autonoe_pre_fast: 31 passed; not applicable: frozen, antenna, levels
    make signoff: every own check and the sign-off command passed

The runs took 20, 20 and 30 minutes (the last beside the DRC draws below).

Rebuilds and hand-off
---------------------

In each configuration the clean checkout's final DEF, synthesized netlist
and GDS have the same SHA-256 as the working build's, so the GDS is now
reproducible byte for byte across builds of the same commit (release 1.4's
differed in its date fields)::

    autonoe_pre          DEF 3d31008c1704aae5...  GDS 923d63fb58feb65c...  netlist ee7114aad8112c02...
    autonoe_pre_compact  DEF d0688f7154cbdabc...  GDS 311cdbd13b78e59a...  netlist ee7114aad8112c02...
    autonoe_pre_fast     DEF 80cc3233851b8f10...  GDS 36b05031d23b9897...  netlist abb69c110338b32c...

``make handoff`` passed in each configuration, and its manifest names
commit c67863c. The LEF, the three Liberty files, the two SDC files and the
scan chain file in each manifest have the SHA-256 of the files committed in
``views/``, ``views/compact/`` and ``views/fast/``, 7 of 7 in each::

    handoff: PASS 17 files, 341.0 MB, manifest.json and SHA256SUMS written
    handoff: PASS 17 files, 329.3 MB, manifest.json and SHA256SUMS written
    handoff: PASS 17 files, 359.3 MB, manifest.json and SHA256SUMS written

The GDS in each manifest has the SHA-256 of the working build's GDS, so the
manifest can be checked against a rebuild.

Figures
-------

Every figure of the three runs lies within the record check's bounds of
those in ``runs/signoff.csv`` (16 of 16 in each), and the layouts are the
working build's, so the figures of the area recovery record stand for the
release:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Compact
     - Speed grade
   * - Hold buffers (release 1.4)
     - 2,364 (6,442)
     - 2,268 (5,479)
     - 2,183 (6,245)
   * - Placed cells (release 1.4)
     - 50,754 (54,908)
     - 50,574 (53,612)
     - 52,703 (57,004)
   * - Standard-cell area, um2 (release 1.4)
     - 8,192.7 (8,515.4)
     - 8,175.5 (8,418.4)
     - 8,541.4 (8,880.1)
   * - Power at TT, mW (release 1.4)
     - 52.02 (52.29)
     - 52.16 (52.29)
     - 61.52 (61.77)
   * - Setup at SS, hold at FF, ps
     - +34.1, +8.4
     - +38.9, +9.3
     - +17.4, +7.9

Release 1.4 stays buildable from commit 472d413, which these runs did not
rebuild.

DRC draws
---------

The deck samples windows, so more draws were run on the working build's
layouts, which are the release's (``signoff run ... --only drc --seed N``,
each in its own output folder)::

    autonoe_pre          seed 2  PASS  drc  3 of 3 items passed  (59 of 294 windows)
    autonoe_pre          seed 3  PASS  drc  3 of 3 items passed  (59 of 294 windows)
    autonoe_pre_compact  seed 2  PASS  drc  3 of 3 items passed  (44 of 216 windows)
    autonoe_pre_fast     seed 2  PASS  drc  3 of 3 items passed  (59 of 294 windows)

A third draw on the compact outline and the speed grade was stopped
unfinished for time, so those two layouts had two draws each and release
1.0's three. Each draw takes about 15 minutes.

Not run
-------

The case ``equiv_gate_swapped`` of the own checks' bad inputs runs only when
named, and was not run. Power of a second workload and glitch power were
not measured.
