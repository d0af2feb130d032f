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
