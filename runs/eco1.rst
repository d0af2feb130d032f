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

Bench cases after the sign-off
------------------------------

The bench of the sign-off above left out two cases of the specification
(section ECO 1, Function and Resets). Both now run in the ``overflow`` run of
the patched bench, since the sign-off command allows no more than the twelve
runs that the bench has.

The first case clears ``RUN`` during the last pass of an overflowing
accumulation, so that its last bank write comes after the stop. The
interface's run control drops such an accumulation without a swap, and the
event flag follows the swaps, so every field must stay as it was. The bench
sees neither the passes nor the bank writes at the pins. It times the stop
against the swap instead, with the same method as the sweep of a ``STATUS``
write over an overflowing swap, which finds the distance from the grant at
which a write lands in the swap's cycle (807 cycles at every period). The
last pass ends 17 cycles before the last bank write, which comes at least a
cycle before the swap, so the ``RUN``-clearing write is aimed 40 cycles ahead
of the swap's cycle and must land 24 to 64 cycles ahead of it. The record
taken has other overflow flags than the frozen set. Once the block is idle,
``STATUS`` must show the old swap count and ``OVERFLOW``, with
``FROZEN_FULL``, ``HOLDING`` and ``OVERFLOW_EVENT`` clear, ``irq`` must stay
low with ``IRQ_OVERFLOW`` set, and 64 words of the frozen set must read as
before. The next overflowing swap comes from a record with other flags and
must show its own flags alone, because its accumulation reuses the dropped
one's set.

The second case cuts a ``STATUS`` write of 0x0000_0101 with an APB reset
alone. The block is stopped with ``FROZEN_FULL`` and the event flag set and
``IRQ_OVERFLOW`` alone enabled, so ``irq`` is high. The reset pin falls half
a cycle after the bridge raises its request, and the reset takes effect at
cycle 3 after the setup phase, long after the core has taken the request and
before the response, which an uncut write got at cycle 5. The master must see
no response. A read in the first cycle after the reset must show both flags
clear, and ``irq`` must stay low. ``FROZEN_FULL`` has had this clear since
release 1.5, so it shows that the write reached the core, and an event flag
still set beside it is reported as a fault of the new logic.

``make eco1_bench_periods`` and ``make VARIANT=fast eco1_bench_periods``
passed 96 of 96 runs on each RTL selection. Both cases printed the same
lines on both selections at every period but for the stop's lead::

    stop in the last pass: RUN cleared by a write sampled 767 cycles after the grant, 40 before the swap's cycle at 807
    STATUS write cut by an APB reset: pin low 1.5 cycles after the setup phase, in effect at cycle 3, uncut response at cycle 5

.. list-table:: Lead of the ``RUN``-clearing write over the swap's cycle, in cycles, both selections
   :header-rows: 1

   * - Period (ns)
     - 0.800
     - 0.810
     - 0.820
     - 0.840
     - 0.860
     - 0.880
     - 0.900
     - 0.941
   * - Lead
     - 40
     - 40
     - 40
     - 40
     - 41
     - 40
     - 39
     - 40

A probe of the core's signals, in a scratch copy of the bench because the
bench itself may not reach inside the design, showed where the stop fell on
release 1.0's selection. At 0.941 ns ``RUN`` cleared 47 cycles into the last pass and 33
cycles before the last bank write, and at 0.800 ns the same.

Faults
~~~~~~

One fault for each case joins the fault list. ``eco1_event_after_stop``
sets the event flag from the bank writer's end of an accumulation while
``RUN`` is clear. ``eco1_event_clear_cut`` puts the flag back after a
clearing ``STATUS`` write whose request falls within 28 cycles. The core
sees a cut access only as a request that falls early, and at the bench's
core periods only an APB reset drops it that soon (about 20 ns after the
write against about 30 ns).

.. list-table:: Bench runs on each new fault, at the eight core periods on both selections
   :header-rows: 1

   * - Fault
     - Bench of commit 87c4f5e
     - Bench with the new cases
   * - ``eco1_event_after_stop``
     - 96 of 96 pass
     - ``overflow`` fails at every period, the other 88 runs pass
   * - ``eco1_event_clear_cut``
     - 96 of 96 pass
     - ``overflow`` fails at every period, the other 88 runs pass

The sign-off command's ``faults`` check caught both on each ECO
configuration, release 1.0's lines being::

    eco1_event_after_stop: caught by bench:run/test=overflow: BENCH FAIL at 58688.217 ns: irq is 1, expected 0
    eco1_event_clear_cut: caught by bench:run/test=overflow: BENCH FAIL at 66693.217 ns: OVERFLOW_EVENT still set after a cut STATUS write that cleared FROZEN_FULL

The first version of the cut left the event flag clear before the overflow
run's core reset, so the sign-off command's simulator no longer caught
``eco1_event_no_core_reset`` (faults 12 of 13 on release 1.0's and the
speed grade's ECO configurations). The run now sets the flag
again with one more overflowing swap before that reset, and the fault is
caught there.

.. list-table:: ``signoff run ... --only lock,design,bench,coverage,mutants,faults -j 4`` on the files of commit 302128d
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Compact
     - Speed grade
   * - Lock, design and bench
     - 2, 14 and 16 items passed
     - 2, 14 and 16 items passed
     - 2, 14 and 16 items passed
   * - Coverage, lines and branches
     - 99.19%, 98.98%
     - 99.19%, 98.98%
     - 99.21%, 98.99%
   * - Mutants
     - 30 of 30 and 20 of 20
     - 30 of 30 and 20 of 20
     - 30 of 30 and 20 of 20
   * - Faults
     - 13 of 13
     - 13 of 13
     - 13 of 13

Each ECO configuration was then signed off again in whole on the new bench,
with ``make eco1_signoff SIGNOFF_FLAGS=--record`` (with ``VARIANT=compact``
and ``VARIANT=fast``) on the files of commit 2724427, one at a time, on a
build that started empty. Every check passed, the gate-level runs on the new
bench included, and every recorded figure came out as in the first
sign-off, so ``runs/signoff.csv`` did not change. Release 1.0's lines were::

    PASS  gatesim      24 of 24 items passed, 1188 s
    PASS  faults       13 of 13 items passed, 506 s
    SIGNOFF PASS autonoe_pre_eco1: 31 passed; not applicable: antenna, levels, record

.. list-table:: Whole sign-off of each ECO configuration on the files of commit 2724427
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Compact
     - Speed grade
   * - Verdict
     - ``SIGNOFF PASS``, 31 passed
     - ``SIGNOFF PASS``, 31 passed
     - ``SIGNOFF PASS``, 31 passed
   * - Gate-level runs
     - 24 of 24, 1188 s
     - 24 of 24, 1478 s
     - 24 of 24, 1536 s
   * - Faults
     - 13 of 13, 506 s
     - 13 of 13, 568 s
     - 13 of 13, 564 s
   * - Coverage, lines and branches
     - 99.19%, 98.98%
     - 99.19%, 98.98%
     - 99.21%, 98.99%
   * - Mutants
     - 30 of 30 and 20 of 20
     - 30 of 30 and 20 of 20
     - 30 of 30 and 20 of 20
   * - Cells added, removed, moved or resized; nets routed again
     - 142, 20, 0; 309
     - 132, 20, 0; 298
     - 136, 20, 0; 296

Not run
-------

- The bench finds the last bank write of the stop case only through the
  swap's cycle, since it cannot see the bank writes. Only the probe above
  placed the stop against the passes.
- The cut case uses one cut, with the reset in effect two cycles after the
  request. A cut at the response's own edge is not run, and the core could
  not tell it from an uncut access.
- The 28-cycle bound of ``eco1_event_clear_cut`` holds for the eight core
  periods alone. At the clocks of ``slow_core`` the fault would also undo
  uncut clears, but the event flag is never set in that run.
- The sign-off command's own mutant draw put no mutant in the new lines, so
  the new logic is shown mutated by the twelve faults alone.
- The deck ran on its sample of windows (59 of 294, 44 of 216 in the compact
  layout). One more draw (``signoff run ... --only drc --seed 2``, own
  output folder) passed on the ECO layouts of all three configurations
  (3 of 3 items each, 647 s for the speed grade's), and the rest of each die
  is unchecked by the deck.
- The base configurations were not signed off again in the working build;
  their files are release 1.5's, and the clean checkout of c67863c rebuilt
  their final DEFs with the same SHA-256 as the working build.
