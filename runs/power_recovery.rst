Power recovery
==============

Release 1.3 draws 68.76 mW at TT on the sign-off workload in release 1.0,
81.3 mW in the speed grade and 68.99 mW in the compact outline. This record
measures where that power goes, and records the two changes that the
specification (section Power recovery) derives from the measurement and
their gains.

How the figures were obtained
-----------------------------

The sign-off power check simulates the locked testbench's ``workload`` run
on the final netlist without cell delays, annotates the activity of every
pin, and computes each instance's internal, switching and leakage power at
TT with the extracted parasitics. It keeps that table
(``power/instances.tsv``) and the activity (``activity/activity.tcl``) in
its output folder. ``make power_breakdown`` reads both with the final
netlist and sums them by unit, by kind, by clock gate, by SRAM and by
clock-tree level (``scripts/power_breakdown.py``):

* A cell belongs to the unit named by its instance path. Buffers that the
  layout added at the top take the unit of their loads, and every buffer
  and gate reached from a clock port is the clock tree.
* A flop's clock-pin power is its clock toggle rate times the energy per
  clock toggle of its cell type, taken as the median over the flops of that
  type whose data input changes in less than 0.2% of clock edges (0.58 fJ
  for SDFHx1 and 0.86 fJ for SDFHx4). SDFHx3 has no such flop and takes a
  least-squares fit of internal power on clock and data rates. The rest of
  a flop's power is its data and output power.
* A gate's running share is the toggle rate of its gated clock over twice
  the clock frequency, and an SRAM's enable and write shares are the
  fractions of time in which its ``ce_in`` and ``we_in`` are high.

The activity has no cell delays, so glitch power is left out. The 15 mW
(17.68 mW in the speed grade) that the requirements state for the SRAMs at
full load is added by the sign-off check to every figure, and is not in the
tables below. The script fails on a line of either input that it cannot
parse, on a netlist instance without power, and on a clock gate without
activity; it was seen to fail on the activity file with its closing
annotation loop cut off.

Measurement of release 1.3
--------------------------

The tables come from the sign-off power runs of the working builds of
commit 5d806de, whose final DEFs are byte-identical to those of the release
1.3 runs.

.. list-table:: Power that the design can change, by unit (mW)
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Speed grade
     - Compact
   * - SRAM macros with their data buffers
     - 24.26
     - 28.36
     - 24.36
   * - Correlation array
     - 23.21
     - 27.84
     - 23.39
   * - Clock tree (buffers and gates)
     - 3.72
     - 4.58
     - 3.67
   * - Capture unit
     - 0.95
     - 0.99
     - 1.03
   * - Bank writer
     - 0.74
     - 0.69
     - 0.66
   * - Bias unit
     - 0.61
     - 0.89
     - 0.62
   * - Sequencer
     - 0.20
     - 0.22
     - 0.20
   * - Register file, APB bridge and synchronizers
     - 0.05
     - 0.06
     - 0.05
   * - Total
     - 53.76
     - 63.62
     - 53.99

By kind, release 1.0 spends 23.10 mW in the SRAMs, 13.95 mW in
combinational logic (12.68 mW of it in the array), 6.73 mW at flop clock
pins, 5.16 mW in flop data and outputs, 3.72 mW in the clock network and
1.11 mW in leakage. Leakage is 1.03 mW in the macros, 0.040 mW in 5,541
SLVT cells, 0.034 mW in 19,717 LVT cells and 0.002 mW in 29,115 RVT cells.

Every macro's clock pin toggles on every edge (share 1.000), and its
Liberty charges 1.345 pJ an edge whatever the enable, 2.86 mW a macro at
941 ps and 3.36 mW at 800 ps. The enables are at the schedule's minimum.

.. list-table:: SRAM accesses in release 1.0's workload (32,372 cycles, 40 grants)
   :header-rows: 1

   * - Macro
     - Enable share
     - Write share
     - Needed by the schedule
   * - Sample buffers, each
     - 0.474
     - 0.040
     - 704 reads and 64 writes for every second burst
   * - Decision buffers, each
     - 0.477
     - 0.044
     - 63 reads a pass and the burst's writes, every second burst
   * - Tap banks, each
     - 0.150
     - 0.079
     - 12 accesses a pass (none read in a first burst), and tap reads

The array's five stage gates run in 87.0% of cycles, which is 40 bursts of
704 pass cycles, so the array is clocked only in its passes. Its window
gates run in 21.7%, the capture unit's data gate in 10.3% (the valid beats
of both streams), the bank writer's read and write gates in 8.2% and its
result gate in 1.4% (one copy a pass). No gate was found running outside
the cycles that its stage needs.

.. list-table:: Flops on the free clock in release 1.0
   :header-rows: 1

   * - Unit
     - Flops
     - Clock-pin power (mW)
     - Data changes a cycle
   * - Bias unit
     - 472
     - 0.58
     - 0.004
   * - Sequencer
     - 98
     - 0.12
     - 0.111
   * - Capture unit
     - 48
     - 0.06
     - 0.009
   * - Bank writer
     - 42
     - 0.05
     - 0.026
   * - Array
     - 34
     - 0.04
     - 0.163
   * - Register file
     - 29
     - 0.04
     - 0.002
   * - APB bridge and synchronizers
     - 82
     - 0.01
     - 0.005

The clock tree has six levels from the root buffer. Its 3.72 mW splits into
2.78 mW in the 390 buffers below the gates (which run with the array) and
0.94 mW in the 95 buffers and gates above them. The leaf level holds 365
buffers and 3.01 mW.

Wastes found, with the estimated gain of removing each:

.. list-table::
   :header-rows: 1

   * - Waste
     - Release 1.0 (mW)
     - Speed grade (mW)
   * - Macro clocks running in cycles without an access
     - 15.8
     - 18.7
   * - Bias unit flops clocked in every cycle while the unit works in 48
       of 704
     - 0.5
     - 0.7
   * - Array lanes computing the two discarded taps (+48, +49) in the last
       pass of each burst
     - about 0.7
     - about 0.8
   * - Other flops on the free clock
     - 0.27
     - 0.30

The array's operands do not toggle outside passes, because its stage gates
hold them, and the capture sums are gated to their accepted beats (4.0% of
cycles). The first two wastes are removed; the specification gives why the
other two are left.

Changes and runs
----------------

Both changes went into the RTL together (the SRAM wrappers, the top level
and the bias unit) with one change to the clock tree script, and each
configuration was built from synthesis to GDS and judged by the sign-off
power check in its own output folder. The tree's handling of the SRAM gates
took four runs.

.. list-table::
   :header-rows: 1

   * - Run, release 1.0 unless named
     - Gate and where it hangs
     - ECO-stage setup, hold (FF)
     - Hold buffers
     - Power
   * - Release 1.3
     - copy of the leaf buffer at the macro pin, no gate
     - +21.5, +7.9 ps
     - 6,155
     - 68.76 mW
   * - 1
     - ICGx1 at the macro pin, on the nearest leaf's input
     - +19.0, +8.5 ps
     - 8,696
     - 52.30 mW
   * - 2
     - ICGx8DC at the macro pin, on the nearest leaf's input
     - +17.5, +5.3 ps
     - 6,217
     - not run
   * - 3
     - ICGx8DC at the macro pin, one level up
     - +29.8, +9.5 ps
     - 5,454
     - 52.35 mW
   * - 4 (kept)
     - ICGx8DC beside the leaf's driver, one level up
     - +23.4, +8.1 ps
     - see below
     - see below

In run 1 the wrapper's ICGx1, left at its synthesized size because it was
off the tree during repair, took 143 ps from its clock pin to the macro's,
against 29 ps for a leaf buffer. The macros' clocks came about 110 ps after
their registers', and hold repair added 2,500 buffers at the SRAM inputs.
Tried on the routed database, the gate sizes gave 155 (x1), 92 (x2),
66 (x4) and 43 ps (x8DC). Run 2 took the strongest gate, which still left
the macro about 45 ps late. Run 3 hung it one level higher, which brought
the macro within about 20 ps of its registers and used fewer hold buffers
than release 1.3.

Run 3 passed the whole sign-off in release 1.0 (+37.3 ps setup, +9.2 ps
hold, 52.35 mW) and the compact outline (+33.0 ps, +4.5 ps, 53.00 mW), but
failed the speed grade's port-register skew::

    fail port_skew/func/SS/clk 0.073336 ns (at most 0.04), u_capture.grant_q$_SDFF_PP0_/CLK at 0.2971, mean 0.2237; 3 of 353 port registers over
    SIGNOFF FAIL autonoe_pre_fast (not signed off): 29 passed; failed: clocks

Both sample buffers' gates hung on one BUFx4 net (``clknet_4_0_0_clk``),
each with 50 to 65 um of wire to its macro at the gate's input. That loaded
the buffer to 35 fF (71.7 ps), and the branch also clocks the three
equalizer port registers (``grant_q``, ``sample_valid_q``,
``decision_valid_q``). Run 4 places each gate beside the buffer whose input
net it shares, so the gate drives the long wire. The three registers' clock
came 41 ps earlier (318 to 277 ps at SS, estimated wires), and the sign-off
skew fell to 33.5 ps.

A gap in the make rules was found here. The final-netlist equivalence rule
stood before the include that names the final netlist, so it had no
prerequisite and the working build kept the proof of release 1.3's
netlist. The rule now follows the include, and the new netlists of all
three configurations were proved equal to their RTL.

Paths that the gates move
-------------------------

Worst slack of each path class on run 3's routed layouts, timed with the
layout tool's extraction (``clk`` paths only; the enable paths from the APB
side carry their crossing bounds). Run 4 moved only the gates' places.

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.3, SS
     - Release 1.0, SS
     - Speed grade, SS
     - Release 1.3, FF
     - Release 1.0, FF
     - Speed grade, FF
   * - Enable setup at the SRAM gates
     - (no gate)
     - +132.3 ps
     - +119.3 ps
     - (no gate)
     - +506.6 ps
     - +406.0 ps
   * - Enable hold at the SRAM gates
     - (no gate)
     - +188.3 ps
     - +206.6 ps
     - (no gate)
     - +90.7 ps
     - +100.0 ps
   * - Setup at the macro inputs
     - +136.1 ps
     - +107.8 ps
     - +81.6 ps
     - +479.3 ps
     - +456.6 ps
     - +371.4 ps
   * - Hold at the macro inputs
     - +97.0 ps
     - +74.4 ps
     - +79.5 ps
     - +16.6 ps
     - +16.3 ps
     - +13.0 ps
   * - Setup from the macro outputs
     - +395.3 ps
     - +462.8 ps
     - +290.9 ps
     - +535.1 ps
     - +568.7 ps
     - +409.0 ps

Sign-off of run 4
-----------------

``make signoff SIGNOFF_FLAGS=--record`` for each configuration, one at a
time, rebuilt the views and renewed ``runs/signoff.csv``::

    SIGNOFF PASS autonoe_pre_fast: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS autonoe_pre: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS autonoe_pre_compact: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table:: Against release 1.3, at TT on the same workload and clock
   :header-rows: 1

   * - Figure
     - Release 1.0, 1.3
     - Release 1.0, now
     - Speed grade, 1.3
     - Speed grade, now
   * - Power
     - 68.76 mW
     - 52.29 mW
     - 81.30 mW
     - 61.77 mW
   * - Of it that the design can change
     - 53.76 mW
     - 37.29 mW (-30.6%)
     - 63.62 mW
     - 44.09 mW (-30.7%)
   * - Goal
     - 
     - at most 48.38 mW
     - 
     - at most 57.26 mW
   * - Clock network
     - 3.72 mW
     - 3.49 mW
     - 4.58 mW
     - 4.04 mW
   * - Flops
     - 11.90 mW
     - 10.97 mW
     - 13.84 mW
     - 12.96 mW
   * - Other logic
     - 14.00 mW
     - 14.40 mW
     - 17.01 mW
     - 17.55 mW
   * - SRAMs (with the 15 or 17.68 mW stated)
     - 39.14 mW
     - 23.42 mW
     - 45.88 mW
     - 27.22 mW
   * - Setup slack at SS, extracted
     - +32.1 ps
     - +32.1 ps
     - +15.6 ps
     - +16.6 ps
   * - Hold slack
     - +7.3 ps
     - +8.3 ps
     - +7.4 ps
     - +8.8 ps
   * - Static drop, VDD and VSS
     - 1.87%, 2.01%
     - 1.25%, 1.10%
     - 0.65%, 0.59%
     - 0.42%, 0.39%
   * - Port-register skew on ``clk`` at SS
     - 17.4 ps
     - 19 ps
     - 20.9 ps
     - 33.5 ps
   * - Global-route overflow
     - 0 (15.17% used)
     - 0 (15.28% used)
     - 0 (16.92% used)
     - 0 (17.20% used)
   * - SLVT share
     - 10.2%
     - 9.5%
     - 10.5%
     - 9.9%
   * - Placed cells
     - 54,373
     - 54,908
     - 55,638
     - 57,004
   * - Burst cycles
     - 704
     - 704
     - 704
     - 704
   * - Coverage, lines and branches
     - 99.18%, 99.49%
     - 99.18%, 98.99%
     - 99.20%, 99.50%
     - 99.20%, 98.99%
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The compact outline draws 52.29 mW against 68.99 mW (37.29 mW of it that
the design can change, 30.9% less, against a goal of at most 48.59 mW),
with +32.1 ps setup, +8.7 ps hold, a drop of 1.25% and 1.09%, 9.0% SLVT and
53,612 cells.

The SRAMs' share fell by 15.72 mW in release 1.0 and 18.66 mW in the speed
grade, as estimated, and the bias unit's from 0.61 to 0.05 mW. The other
logic rose by about 0.4 mW, in the capture unit and the bank writer, whose
repair buffers differ from release 1.3's. The drop fell with the macros'
clock current. Every own check passed, the bench across eight core periods
passed 96 of 96 runs on each RTL selection, and the final netlists were
proved equal to their RTL.

One branch of the new logic is not covered: the hold branch of the bias
unit's stored terms (``rtl/bias_unit.sv``, the ``else`` of ``if
(store_write)``). The store gate runs only when a term is written, so
outside shift the branch cannot be reached. Every mutant that the sign-off
drew was caught, among them three in the new gates of release 1.0's draw
(``u_tap_bank_2.u_clock_gate.enable`` stuck at 0, the gated clock of
``u_tap_bank_2`` inverted, and the enable of ``u_sample_buffer_0``'s gate
inverted at the macro's ``ce_in``).

What was not run: the power of run 2 and glitch power. The release runs of
these layouts from a clean checkout (release 1.4, commit 472d413) are
recorded in ``runs/release_1_4.rst``.
