ECO 1: overflow interrupt
=========================

ECO 1 adds ``STATUS.OVERFLOW_EVENT``, ``CONTROL.IRQ_OVERFLOW``, a third term
of the interrupt level and ``PARAMETERS.REVISION`` to release 1.5 (commit
c67863c), as a change on the routed layouts of all three configurations.
The specification (section ECO 1) gives the function, the layout change and
the targets. This record gives the runs that made and judged the change.

How the layouts were made
-------------------------

``make eco1``, ``make VARIANT=compact eco1`` and ``make VARIANT=fast eco1``
patch copies of the RTL, testbench and model in ``build/eco1``, synthesize
the patched RTL with release 1.5's script and settings, cut the input cones
of the six changed registers out of that netlist (``scripts/eco_cones.py``)
and run ``eco/eco1.tcl`` on release 1.5's final database of the
configuration, which make rebuilt from commit c67863c's files with the same
DEF bytes as release 1.5's. The thread count was pinned at 4.

.. list-table:: The change in each layout, from ``eco1.rpt`` and the sign-off ``frozen`` figures
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Compact
     - Speed grade
   * - Cone cells copied from the patched synthesis
     - 127
     - 127
     - 125
   * - New scan flops
     - 2
     - 2
     - 2
   * - Repair cells of the new paths
     - 13
     - 3
     - 9
   * - Cells added (goal at most 150)
     - 142
     - 132
     - 136
   * - Old cells removed (goal at most 74)
     - 20
     - 20
     - 20
   * - Cells moved or resized (goal 0)
     - 0
     - 0
     - 0
   * - Nets whose pins changed, routed again
     - 264
     - 244
     - 253
   * - Router violations after the ECO's routes
     - 0
     - 0
     - 0
   * - Fillers taken out and placed again (renamed by site)
     - 2,207 and 1,920
     - 722 and 450
     - 1,993 and 1,722
   * - Chains that took a new flop (length before and after)
     - 5 and 8 (570 to 571)
     - 5 (569 to 570) and 6 (570 to 571)
     - 7 (577 to 578) and 8 (578 to 579)

The cells that the change added (red) and removed (blue) in release 1.0's
layout, fillers left out (``make eco1_picture``):

.. image:: autonoe_pre_eco1_changes.png

Most new cells lie in the register file's region, south and east of the
array, and beside the bank writer's overflow flags. The strays to the west
are inverters on the capture and array flops whose states make up
``STATUS.BUSY``, and those to the north-east are on the tap banks' read data.
The compact outline's and the speed grade's pictures are
``autonoe_pre_compact_eco1_changes.png`` and
``autonoe_pre_fast_eco1_changes.png``.

Timing
------

Each mode at each corner, on the router's extraction, for release 1.5's
final layout (after its post-route ECO) and the ECO layout, worst slack of
the whole design in ps (``modes.rpt`` of each stage):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Release 1.0
     - Compact
     - Speed grade
   * - func SS setup
     - +25.3, +25.3
     - +28.0, +28.0
     - +12.3, +12.3
   * - func FF setup
     - +319.2, +319.0
     - +311.2, +311.2
     - +207.1, +207.0
   * - shift SS setup
     - +167.9, +157.1
     - +157.1, +142.1
     - +116.0, +109.1
   * - shift FF setup
     - +539.7, +533.0
     - +531.5, +526.4
     - +426.4, +423.4
   * - hold SS, both modes
     - +28.4, +28.4
     - +28.0, +28.0
     - +29.8, +29.8
   * - hold FF, both modes
     - +8.8, +8.8
     - +9.3, +9.3
     - +9.1, +9.1

The shift-mode setup losses are old paths whose nets took new loads. In
release 1.0 the worst one runs from the bridge's command address into
``u_registers.swap_count[10]``, a crossing path held to one core period,
whose delay grew from 748.4 to 759.2 ps against a required 916.3 ps. No
old path came under the post-route ECO stage's margins, so the repair added
cells only on new paths.

Worst slack of the new paths, ending at the data inputs of the six changed
registers and at the scan inputs into and out of the new flops
(``make eco1``, ``new_paths.rpt``), ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Release 1.0
     - Compact
     - Speed grade
   * - func and shift, SS setup
     - +167.5
     - +184.5
     - +129.6
   * - func and shift, FF setup
     - +565.2
     - +573.4
     - +465.4
   * - func and shift, SS hold
     - +41.1
     - +41.4
     - +43.9
   * - func and shift, FF hold
     - +15.6
     - +15.5
     - +16.1

The worst setup path of the new logic is the crossing from the bridge's
command address into ``u_registers.overflow_event``, held to one core period
in both modes, so the two modes give the same figure. The worst hold end is
a scan hop into or out of a new flop. Paths from the tap banks' read data
rest on the macros' typical-only timing, so their slack is an estimate.

Checks of the ECO layouts
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Compact
     - Speed grade
   * - Final netlist against the patched RTL (``make eco1_equiv_final``)
     - proved
     - proved
     - proved
   * - Scan shift through every chain of the ECO netlist
     - 16 chains, 80 to 571 flops
     - 16 chains, 80 to 571 flops
     - 16 chains, 80 to 579 flops
   * - Four-state reset simulation of the patched RTL
     - 5 control outputs known in 4,465 checks
     - the same
     - 5 control outputs known in 5,185 checks
   * - SLVT share of the final cells
     - 9.3% (4,736 of 50,876)
     - 10.3% (5,199 of 50,686)
     - 10.6% (5,601 of 52,819)

The equivalence proof was seen to fail on a bad input: release 1.5's final
netlist of release 1.0, set against the patched RTL, ended "not proved
(exit 2)", and the check failed.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Try
     - What was seen
     - Fix
   * - First cone extraction
     - ``eco_cones: net _0550_ of the cone of u_registers.response_data[3]
       has no driver``, a tap bank read data bit that the netlist connects
       inside a concatenation
     - The script reads a macro's bus pins in concatenations, most
       significant bit first
   * - First ECO runs
     - Two script faults, a report line that ran a cell name as a command,
       and clock sources compared as text, so that no flop matched
       ``port {clk}``
     - Mended in the script
   * - Repair on estimated wires, before any route
     - 1,426 cells added, 1,297 of them repair buffers all over the die,
       where the estimate saw misses that the routed wires do not have;
       worst func SS setup +21.1 ps against +25.3 ps before
     - The change is routed first and the repair works on extracted wires:
       13 repair cells, worst slack as before
   * - First frozen check
     - ``listed: 2 frozen.except names that match no change: eco1_*,
       FILLER_*``; added cells and fillers are no start cells
     - The exceptions name the two new flops and the 20 removed cells
       alone

Sign-off
--------

``make eco1_signoff SIGNOFF_FLAGS=--record``, ``make VARIANT=compact
eco1_signoff SIGNOFF_FLAGS=--record`` and ``make VARIANT=fast eco1_signoff
SIGNOFF_FLAGS=--record`` ran the own checks and the whole sign-off of each
ECO configuration on the files of commit 22307cb and the ECO views that the
next commit adds, one at a time::

    SIGNOFF PASS autonoe_pre_eco1: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS autonoe_pre_compact_eco1: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS autonoe_pre_fast_eco1: 31 passed; not applicable: antenna, levels, record

The frozen check passed all seven items in each, with the two new flops
allowed as clock tree sinks and the 20 removed cells as placement changes::

    figures: cells_added=142 cells_removed=20 cells_resized=0 cells_moved=0 nets_rerouted=309

The record check was not applicable, since the runs wrote the three
configurations' first rows into ``runs/signoff.csv``.

.. list-table:: Sign-off figures, release 1.5's (sign-off of commit 1af3fb6) in parentheses
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Compact
     - Speed grade
   * - Cells added, removed, moved or resized (goals at most 150, at most 74, 0)
     - 142, 20, 0
     - 132, 20, 0
     - 136, 20, 0
   * - Nets routed again (goal at most 450)
     - 309
     - 298
     - 296
   * - Placed cells
     - 50,876 (50,754)
     - 50,686 (50,574)
     - 52,819 (52,703)
   * - Standard-cell area
     - 8,201.5 um2 (8,192.7)
     - 8,183.6 um2 (8,175.5)
     - 8,549.7 um2 (8,541.4)
   * - Setup slack at SS, extracted
     - +34.1 ps (+34.1)
     - +38.9 ps (+38.9)
     - +17.4 ps (+17.4)
   * - Hold slack at FF
     - +8.9 ps (+8.4)
     - +9.3 ps (+9.3)
     - +8.5 ps (+7.9)
   * - Port-register skew
     - 19.8 ps (19.8)
     - 21.9 ps (21.9)
     - 19.6 ps (19.6)
   * - Static drop, VDD and VSS
     - 1.25%, 1.10% (1.25%, 1.10%)
     - 1.25%, 1.09% (1.25%, 1.09%)
     - 0.43%, 0.39% (0.43%, 0.39%)
   * - Power at TT on the workload
     - 52.02 mW (52.02)
     - 52.17 mW (52.16)
     - 61.53 mW (61.52)
   * - Coverage, lines and branches
     - 99.19%, 98.98%
     - 99.19%, 98.98%
     - 99.21%, 98.99%
   * - Mutants; faults in the new logic
     - 30 of 30 and 20 of 20; 10 of 10
     - 30 of 30 and 20 of 20; 10 of 10
     - 30 of 30 and 20 of 20; 10 of 10

The worst hold slack at FF rose by 0.5 and 0.6 ps in release 1.0 and the
speed grade, on old paths whose nets took a new load. Every figure that
involves the SRAMs rests on their typical-only views and stated power, so it
is an estimate.

Not run
-------

- Two cases of the specification are not in the bench: an overflowing
  accumulation whose last bank write comes after ``RUN`` clears, and a
  ``STATUS`` write cut by an APB reset.
- The sign-off command's own mutant draw put no mutant in the new lines, so
  the new logic is shown mutated by the ten faults alone.
- The deck ran on its sample of windows (59 of 294, 44 of 216 in the compact
  layout). One more draw (``signoff run ... --only drc --seed 2``, own
  output folder) on the ECO layouts of release 1.0 and the compact outline
  passed (3 of 3 items each); the speed grade's was stopped for time.
- The base configurations were not signed off again in the working build;
  their files are release 1.5's, and the clean checkout of c67863c rebuilt
  their final DEFs with the same SHA-256 as the working build.
