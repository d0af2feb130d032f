Area recovery
=============

Release 1.4's layouts carry far more cells than their netlists, most of
them hold buffers. This record measures which ends those buffers serve and
why those ends failed hold, and records the three changes that the
specification (section Area recovery) derives from the measurement, with
the runs that judged them.

How the figures were obtained
-----------------------------

Every figure below comes from a layout built to the post-route ECO from the
release 1.4 flow (commit 97f5b72) or from a trial of one change on it, with
the thread count pinned at 4.

* ``make hold_census`` (``scripts/hold_census.py``) reads the DEF of each
  stage and sorts every instance by name and cell: the repair stages name
  their cells (``hold``, ``rebuffer``, ``split``, ``clkbuf``, ``input``,
  ``output``), the clock gates and scan flops are found by cell, and the rest
  is synthesized logic. Tap and row-end cells are counted apart, and the
  final layout's fillers are left out. Areas are the LEF sizes.
* Each hold buffer is traced forward through the hold buffers after it, and
  then through plain buffers and inverters, to the pins that it serves. A
  chain of buffers that serves several ends is shared equally among them.
  An end is a scan input (SI, a shift path), a flop's data input (D), an
  SRAM input, an output port, or another logic input.
* The clock tree and global route stages write every path under the hold
  margin as JSON before their repair, and every end's hold slack under
  100 ps before and after it, at both corners (``flow/reports.tcl``). For
  each path the census takes the launch and capture clock arrivals at the
  flops' clock pins, the data path from the launch clock pin, the library
  hold, the clock reconvergence pessimism and the slack.
* ``make hold_ends`` times the routed layout (before its own ECO) on the
  router's extraction in the same way, so that an end's estimated and
  routed slack can be compared.
* The flow's timing and the sign-off timing were set side by side on the
  worst ends of the sign-off hold reports (``timing/func/FF/hold.rpt`` and
  ``timing/shift/FF/hold.rpt``), with the flow's full path reports
  (``HOLD_PATHS`` in ``flow/hold_ends.tcl``) on the same layout.

The census stops with an error on a missing report, an unparsed end list,
a cell without a LEF size, or a hold buffer without an input net; it was
seen to stop on the missing ``hold_before_repair`` reports of a build made
before they existed.

Release 1.4
-----------

.. list-table:: Cells at the end of each stage, release 1.0 (count, um2)
   :header-rows: 1

   * - Stage
     - Synthesized logic
     - Port buffers
     - Design and setup repair
     - Clock tree
     - Hold repair
     - Placed
     - Standard-cell area
   * - Synthesis
     - 44,632
     -
     -
     -
     -
     - 44,632
     -
   * - Placement
     - 44,415 (7,595.2)
     - 0
     - 3,262 (252.0)
     - 32 (8.4)
     - 0
     - 47,709
     - 7,855.6
   * - Scan chains
     - 44,414 (7,595.1)
     - 429 (37.5)
     - 3,265 (252.2)
     - 32 (8.4)
     - 0
     - 48,140
     - 7,893.2
   * - Clock tree and repair
     - 44,339 (7,592.5)
     - 429 (37.8)
     - 3,242 (252.7)
     - 455 (103.8)
     - 5,264 (423.4)
     - 53,729
     - 8,410.2
   * - Global route and repair
     - 44,339 (7,590.5)
     - 429 (34.9)
     - 3,243 (258.7)
     - 455 (103.8)
     - 6,194 (508.3)
     - 54,660
     - 8,496.3
   * - Post-route ECO
     - 44,339 (7,590.5)
     - 429 (34.9)
     - 3,243 (258.7)
     - 455 (103.8)
     - 6,442 (527.5)
     - 54,908
     - 8,515.4

The synthesized logic holds the 8,625 scan flops (3,157.0 um2 at
placement), and the clock tree holds the 32 clock gates of the RTL. The
placed counts leave out the 2,816 tap and row-end cells (82.1 um2) and the
eight macros. Placement's design repair (slew, capacitance and fanout)
adds 3,262 buffers and removes 217 synthesized cells; the clock tree
stage's setup repair swaps 547 repair buffers for 570 others and resizes 75
cells. The compact outline adds 5,479 hold buffers (4,370 at the clock tree
stage, 1,109 at the global route, none at the ECO) and the speed grade
6,245 (5,052, 1,193, 0).

.. list-table:: Hold buffers by the ends they serve
   :header-rows: 1

   * - Ends
     - Release 1.0
     - Compact
     - Speed grade
   * - Scan inputs (shift)
     - 2,159 at 2,046 ends
     - 2,323 at 2,250
     - 2,253 at 2,067
   * - SRAM inputs
     - 2,428 at 926
     - 1,181 at 768
     - 2,746 at 925
   * - Flop data inputs
     - 1,779 at 1,300
     - 1,899 at 1,260
     - 1,230 at 581
   * - Other logic inputs
     - 76 at 65
     - 75 at 133
     - 16 at 31

By unit, release 1.0's shift buffers sit in the array (1,365) and the bank
writer (546), its SRAM buffers on the write data of the sample buffers
(1,040) and the tap banks (1,176), and its data-input buffers at the bank
writer's result registers (931) and the equalizer input registers (809).
Of 3,998 chains, 2,942 hold one buffer and 139 hold six. 4,379 of the
buffers are BUFx2 (RVT) and 1,984 BUFx4.

The paths under the 10 ps margin before the clock tree stage's repair, at
FF (quartiles of launch-to-capture skew, data path, library hold, slack):

::

  fast  scan input (shift)   1727 ends  skew 18.9 / 20.3 / 21.9  data 30.9 / 31.9 / 33.5  hold -6.6 / -6.4 / -6.2  slack 1.2 / 3.4 / 6.6
  fast  SRAM input            890 ends  skew 33.6 / 40.9 / 71.0  data 54.5 / 78.5 / 85.6  hold -50.0 / -50.0 / -50.0  slack -40.2 / -22.2 / -5.8
  fast  functional data       668 ends  skew 12.8 / 14.1 / 21.4  data 9.9 / 21.6 / 39.7  hold -6.4 / -6.3 / -6.1  slack -17.5 / 3.3 / 9.0
  slow  functional data       327 ends  skew 31.2 / 31.4 / 31.9  data 17.8 / 18.3 / 19.1  hold -7.6 / -7.4 / -7.1  slack -29.5 / -28.5 / -27.3
  slow  SRAM input            215 ends  skew 56.9 / 64.9 / 86.3  data 101.3 / 106.9 / 127.6  hold -50.0 / -50.0 / -50.0  slack -6.1 / -2.6 / 1.1

2,703 ends were under the margin at FF only, 582 at both corners and one at
SS only. Of the 1,728 shift ends, 234 were under zero. Of the 890 SRAM
ends, 793 were. The SS ends are the 323 equalizer input registers, whose
clock arrives 31 ps after the mean arrival that the input budget counts
from, with a minimum input delay of 0.

Causes
------

**Shift paths between clock gates.** At FF, 1,672 of the 1,727 shift ends
under the margin joined flops behind two different clock gates (the pairs
most often found: accumulator gate and result gate, 657; product gate and
position gate, 249). The chains were ordered by position in each strip, so
a chain stepped between the interleaved registers of several gates. The
gated subtrees arrive about 20 ps apart, against a data path of 32 ps and
a library hold of -6.4 ps. Most of these ends met hold and were padded only
to the margin. Cost: 2,159 buffers (177 um2) in release 1.0.

**SRAM gates' wires estimated as signal wires.** The clock tree is built
without the SRAM gates, which are then hung on it and drive their own wire
to the macro. The placement estimate prices that wire with the signal
layers' values. On ``u_tap_bank_3`` in a trial layout::

  estimated   35.28 fF  slew 106.9 ps  46.81 ps  u_tap_bank_3.u_macro/clk
  routed      30.82 fF  slew  47.2 ps  20.01 ps  u_tap_bank_3.u_macro/clk

With the signal values set to M5's the estimate falls to 30.9 ps, so the
stage treats the net as a signal net. The clock tree stage's repair saw the
macros' clocks up to about 27 ps late and padded every SRAM input, where a
data path of one inverter meets 50 ps of library hold. On the routed
layout those ends came out a median 22.7 ps above the stage's estimate at
FF (quartiles 9.0 / 22.7 / 28.8 ps). Even routed, release 1.4's macros were
clocked a median 20.4 ps after the registers that write them (8.1 ps in
the compact outline, 32.9 ps in the speed grade). Cost: 2,428 buffers in
release 1.0.

**Copies between gated banks.** The result registers take the pass
accumulators through one inverter (data path about 10 ps). The result
gate's subtree arrives 19 to 24 ps after the accumulator gate's at FF,
with the same number of levels but heavier nets (305 ends, 931 buffers).
The equalizer input registers behind the capture unit's data gate are
clocked 31 ps after the mean at SS (323 ends, 809 buffers). Both were left
in place (see the trials below).

**What was ruled out.** The flow repairs with the sign-off derates and
pessimism removal, because both come from the same constraints. On the
worst shift end of the sign-off report::

  sign-off  u_correlator.accumulator[493]$_DFF_P_/SI  uncertainty 8.0  CRPR -15.2   hold 6.8   slack 8.6
  flow      u_correlator.accumulator[493]$_DFF_P_/SI  uncertainty 8.0  CRPR -15.13  hold 6.76  slack 8.59

and the same holds on the shift input of ``result[837]`` (from
``result[676]``, CRPR -14.4 and -14.31 ps) and the APB input
``command_write_data[19]`` (slack 9.5 and 11.8 ps in both). Note that
sign-off's functional mode times the scan inputs' hold too, because the
scan enable's constant does not disable the flops' SI checks. The
estimated and routed hold slack agree closely away from the SRAM clocks:
over every end under 100 ps, routed minus estimated is -0.2 / 0.5 / 2.8 ps
(quartiles) at FF with a 2nd percentile of -4.6 ps, and against the global
route's estimate -0.9 / 0.0 / 0.9 ps with a 2nd percentile of -5.4 ps.
The clock tree met its 40 ps skew target; the local skew at the hold ends
is the gated subtrees' offset, well inside it.

Trials
------

Each trial rebuilt release 1.0 from the scan chains (or the clock tree) to
the post-route ECO. Setup and hold are the ECO stage's reading of the
routed layout before its own repair (SS setup, FF hold).

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers
     - Placed cells
     - Std-cell area (um2)
     - Setup, hold (ps)
   * - Release 1.4
     - 6,442
     - 54,908
     - 8,515.4
     - +23.4, -3.1
   * - Hold margin 5 ps
     - 6,300
     - 54,673
     - 8,512.7
     - +27.1, -2.9 (ECO added 303)
   * - Skew target 20 ps
     - 6,086
     - 54,543
     - 8,474.9
     - +14.2, +7.3
   * - SRAM gates two levels up
     - 5,752
     - 54,100
     - 8,454.0
     - +19.2, +8.8
   * - A: chain order by clock gate
     - 4,699
     - 53,160
     - 8,416.9
     - +31.2, +8.8
   * - A + hold repair after the global route (B)
     - 3,553
     - 51,894
     - 8,295.3
     - +23.9, +3.6
   * - A + B, hold margin 6 ps
     - 3,524
     - 51,865
     - 8,285.0
     - +23.1, -0.1 (ECO added 479)
   * - A + SRAM gates two levels up
     - 4,054
     - 52,491
     - 8,330.8
     - +31.6, +9.1
   * - A + B + SRAM gates two levels up
     - 2,862
     - 51,279
     - 8,230.2
     - +19.9, +3.2
   * - the same, skew target 25 ps
     - 2,862 (same DEF)
     - 51,279
     - 8,230.2
     - +19.9, +3.2
   * - the same, result gate one level up
     - 2,340
     - 50,851
     - 8,265.0
     - +32.2, +4.9
   * - the same, result and data gates one level up
     - 2,404
     - 50,771
     - 8,206.5
     - +21.1, +0.5 (ECO changed 123 cells)
   * - A + B + SRAM gates three levels up (C, kept)
     - 2,364
     - 50,754
     - 8,192.7
     - +25.3, +8.8

In the compact outline the kept set gives 2,268 hold buffers (A alone
3,342, A + B + two levels 2,770, with the result gate 2,162), and in the
speed grade 2,183 (A alone 4,459, A + B + two levels 2,557, with the result
gate 2,708 and setup +15.0 against +17.4 ps).

The margin trials show that the margin was not what made the buffers: the
ends below it were mostly under zero or sat on the shift paths that A
removes. The result gate took 522 buffers from release 1.0 but its layout
carried 36.6 um2 more synthesized logic and 32.6 um2 more repair buffers,
sized by the hold repair to win back setup, and it cost the speed grade 151
buffers; the data gate moved the copies into the carry register and the
sample buffers' write data nearer the clock. Neither was kept. The SRAM
gates' level was judged at one, two and three levels with A and B in place
(1,409, 779 and 189 buffers at the SRAM inputs of release 1.0); on the
routed layouts at SS, setup into the macro inputs went from +245.4 to
+232.9 ps, setup from the macro outputs from +458.1 to +504.0 ps, and the
gates' enable setup keeps +588.8 ps (release 1.0; the speed grade +159.4,
+331.4 and +429.6 ps).

Release 1.5's layouts
---------------------

The three changes are in the flow of commit 0a8224a, with a check in the
clock tree stage that each macro's clock passes its own gate and no other.
That check was seen to stop the stage when one SRAM gate was connected
below the capture unit's data gate on purpose::

  Error: cts.tcl, 156 cts: the clock of u_decision_buffer_0.u_macro passes 2 clock gates from clk

The working build of that flow gave final DEFs equal to the trial layouts
of the kept set, and each configuration then passed ``make signoff
SIGNOFF_FLAGS=--record`` (every own check, and ``SIGNOFF PASS``, 30 checks
passed, the comparison with the recorded figures not applicable while they
were renewed)::

  SIGNOFF PASS autonoe_pre: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS autonoe_pre_compact: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS autonoe_pre_fast: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table:: Release 1.4 against release 1.5, sign-off and census figures
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Compact
     - Speed grade
   * - Hold buffers (goal at most)
     - 6,442 to 2,364 (3,221)
     - 5,479 to 2,268 (2,739)
     - 6,245 to 2,183 (3,122)
   * - Placed cells
     - 54,908 to 50,754
     - 53,612 to 50,574
     - 57,004 to 52,703
   * - Standard-cell area (um2)
     - 8,515.4 to 8,192.7
     - 8,418.4 to 8,175.5
     - 8,880.1 to 8,541.4
   * - Fall in cells against hold buffers removed
     - 4,154 against 4,078
     - 3,038 against 3,211 (missed)
     - 4,301 against 4,062
   * - Fall in area against their area (um2)
     - 322.7 against 327.3 (missed)
     - 242.9 against 264.3 (missed)
     - 338.7 against 322.3
   * - Power at TT on the workload (mW)
     - 52.29 to 52.02
     - 52.29 to 52.16
     - 61.77 to 61.52
   * - Setup at SS, hold at FF (ps, extracted)
     - +32.1, +8.3 to +34.1, +8.4
     - +32.1, +8.7 to +38.9, +9.3
     - +16.6, +8.8 to +17.4, +7.9
   * - Port-register skew (ps; limit 47.05, 40.0 in the speed grade)
     - 18.8 to 19.8
     - 14.4 to 21.9
     - 33.5 to 19.6
   * - Static drop, VDD and VSS
     - 1.25%, 1.10% to 1.25%, 1.10%
     - 1.25%, 1.09% to 1.25%, 1.09%
     - 0.42%, 0.39% to 0.43%, 0.39%
   * - SLVT share
     - 9.5% to 9.3%
     - 9.0% to 10.3%
     - 9.9% to 10.6%
   * - Routed wire, sign-off (mm)
     - 428.5 to 416.6
     - 409.9 to 420.1
     - 450.7 to 439.4
   * - Global route use, overflow
     - 15.3% to 14.9%, 0
     - 20.8% to 21.4%, 0
     - 17.2% to 16.8%, 0

Coverage (99.18% lines and 98.99% branches; 99.20% and 98.99% in the speed
grade), the mutant bars (30 of 30, 20 of 20), gatesim on the synthesized
and final netlists from four starts, the final-netlist equivalence on both
RTL selections, and the scan shift through every chain passed in each run.
``make bench_periods`` passed 96 of 96 runs on each RTL selection. The
post-route ECO found nothing under its margins in any configuration, so all
hold buffers now come from the global route stage (one from the clock tree
stage's setup repair in the compact outline).

A GDS merged twice from the same final DEF gave the same bytes
(``a5c50e05e489eeb0...``), since the merge now writes no dates.

Not done
--------

The goal's second part is missed where the table says: the fall in placed
cells of the compact outline, and the fall in standard-cell area of release
1.0 and the compact outline. The hold buffers themselves are under half in
all three configurations. What limits the falls is the other repair cells,
which vary with where the repair runs (see the trials), not the hold buffers.
The equalizer input registers and the result registers' copy keep most of
the remaining buffers, and the two trials on their gates were not kept.
Power of a second workload and glitch power were not measured. The release
1.4 layouts of the compact outline and the speed grade were not timed with
the full path reports, only release 1.0's.
