Spare cells
===========

Release 1.7 carries clusters of spare cells in all three layouts, so that
the next change can be made in the metal layers alone, and drives
``PARAMETERS.REVISION`` from pairs of tie cells that such a change can
reconnect (Autonoe-PRE specification, section Spare cells). The spare stage
(``flow/spares.tcl``) runs on the placed design, chooses cluster sites by
query and legalizes the spares alone with every other cell locked. The runs
below are those of the working build on the RTL with ECO 1 in the source,
judged at the spare stage and at global route.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Trial
     - Result
     - Judgement
   * - 1: 15 cells a cluster, reach 25 um to the site
     - 30 clusters, 450 cells, 0.71% of the cell area in release 1.0's
       outline. Legalization moved cells up to 3.4 um from their sites.
       The scan stitch stopped on the spare flops' open outputs
       (``ODB-0440``, SI connected to a null net).
     - The rule measured 25 um to the site, so a register at the edge of a
       cluster's reach lay up to 28.4 um from its cells. The stitch now
       gives a spare flop's output a net when it joins its chain.
   * - 2: reach 21 um, 4 um short of 25 for the spread
     - 43, 37 and 42 clusters (release 1.0, compact, speed grade), 0.88% to
       1.02% of the cell area. Routed in all three.
     - The review of the plan showed that the derivation left out the
       return leg's spread and the router's detours, and that a cluster of
       two NAND and two NOR could not hold a register bit with its terms.
       The rule became 24 um to every cell of a cluster and the cluster
       took three NAND, NOR and inverters (18 cells).
   * - 3: 18 cells, reach 20 um, cells placed at one point
     - Release 1.0: 44 clusters, spread 2.76 um. Speed grade: spread
       5.09 um, so the stage stopped. Compact: the bank writer register
       ``g_bank_lane[3].old_word[8]`` at (143.0, 96.0) lay beyond every
       candidate site, so the stage stopped.
     - Legalization spread a cluster placed at one point across a crowded
       row. The clusters are now laid out as blocks of three rows.
   * - 4: block of three rows
     - Release 1.0: 44 clusters, spread 3.67 um. Speed grade: 45 clusters,
       spread 3.18 um. Compact on the 4 um grid: the same register
       unreached.
     - Release 1.0 and the speed grade kept.
   * - 5: compact, 2 um grid
     - 38 clusters, spread 5.18 um, stopped
     - The finer grid reaches the pocket between the staggered tap banks,
       but the chosen sites lie in bins up to 80% full.
   * - 6: compact, 2 um grid, bins up to 70%
     - 38 clusters, 684 cells, spread 3.44 um; 903 of 3,206 candidate sites
       left out as crowded
     - Kept.
   * - 7: compact, bins up to 60%
     - 1,076 registers beyond every site, stopped
     - Too few sites in the compact outline's array.
   * - 8: compact, RTL with the frozen-set mend, bins as trial 6
     - 38 clusters, spread 4.78 um, stopped
     - A 10 um bin under 70% was packed in one corner, where the chosen
       site lay.
   * - 9: compact, 10 um bins up to 65%
     - 282 registers beyond every site, stopped
     - Too few sites again.
   * - 10: compact, 5 um bins up to 70%
     - 36 clusters, 648 cells, spread 3.48 um
     - Kept. A 5 um bin measures the room at the scale of a cluster.

The greedy cover follows the registers, and the spare pictures show the
clusters as white marks: a line along the capture band and the decision
column, a grid over the array's rows, and a band through the accumulators,
bank writer, bias unit and register file.

.. image:: autonoe_pre_spares.png
   :alt: Release 1.0's routed layout by unit, spare clusters and revision ties in white

Before and after the spares
---------------------------

The same netlist of release 1.0's outline was taken to global route once
with the spare stage and once with it making no cluster (a scratch copy of
the flow), both from the same placed database.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at global route
     - Without spares
     - With spares (trial 4)
   * - Setup slack of ``clk`` at SS, estimated wires
     - +1.2 ps
     - +12.7 ps
   * - Design area, macros included
     - 13,528 um\ :sup:`2` (48%)
     - 13,808 um\ :sup:`2` (49%)
   * - Routing use, M2 / M3 / M4 / M5 / M6 / M7
     - 51.2 / 41.4 / 38.5 / 21.9 / 23.0 / 17.7%
     - 51.3 / 41.6 / 38.7 / 22.0 / 23.3 / 17.8%
   * - Array window, M2 / M3 / M4
     - 40.6 / 25.1 / 27.7%
     - 40.8 / 25.4 / 27.9%
   * - Overflow
     - 0
     - 0

The spares take 0.2 points of routing on each layer and no congestion. The
setup slack at global route moves by the placer's and router's noise. The
design area grows by 280 um\ :sup:`2`, 92 um\ :sup:`2` of spares and the
rest repair and tree cells on the 88 new chain hops and clock sinks.

.. image:: autonoe_pre_congestion.png
   :alt: Congestion map of release 1.0's global route with the spares

Release 1.7 against release 1.6
-------------------------------

Whole sign-off runs with ``--record`` on the files of commit a61b615, with
release 1.6's figures in parentheses (its ECO 1 sign-off runs, and release
1.5's hold census). Release 1.0's outline and the compact outline ended
with SIGNOFF PASS (30 checks). The speed grade ended with FAIL on hold at
FF in both modes, -1.4 ps on five ends from ``eq_sample_data`` into the
capture unit's input registers, which the flow's own post-route timing saw
at +7.9 ps or more, so that its ECO stage repaired nothing:

::

  fail hold/func/FF: -0.001376 ns (at least 0), eq_sample_data[34] to u_capture.sample_data_q[34]$_DFF_P_/D; 5 of 18578 endpoints miss, by 0.003663 ns in all

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - Release 1.0
     - Compact
     - Speed grade
   * - Core clock at SS, 5% OCV, 28 ps uncertainty
     - +33.8 ps, extracted (+34.1)
     - +29.1 ps, extracted (+38.9)
     - +21.2 ps, extracted (+17.4) at 800 ps
   * - Hold at FF and SS, 8 ps uncertainty
     - +8.7 ps at FF, +27.2 ps at SS (+8.9 at FF)
     - +8.4 ps at FF, +29.0 ps at SS (+9.3 at FF)
     - -1.4 ps at FF, +2.9 ps at SS (+8.5 at FF)
   * - Placed cells
     - 53,099 with 792 spares, 52,307 without (50,876)
     - 53,070 with 684 spares, 52,386 without (50,686)
     - 55,327 with 810 spares, 54,517 without (52,819)
   * - Standard-cell area
     - 8,446.4 um2, spares 92.4 um2 (8,201.5)
     - 8,404.0 um2, spares 79.8 um2 (8,183.6)
     - 8,840.3 um2, spares 94.5 um2 (8,549.7)
   * - Spare cells
     - 44 clusters, 1.11%
     - 38 clusters, 0.96%
     - 45 clusters, 1.08%
   * - Spare flops' power
     - 0.117 mW
     - 0.101 mW
     - 0.141 mW
   * - Hold buffers
     - 3,911 (2,364 in release 1.5), missed
     - 3,969 (2,268 in release 1.5), missed
     - 2,781 (2,183 in release 1.5), met
   * - SLVT share
     - 10.4% of final cells (9.3%)
     - 9.6% of final cells (10.3%)
     - 11.4% of final cells (10.6%)
   * - Static IR drop
     - 1.25% VDD, 1.10% VSS (1.25%, 1.10%)
     - 1.25% VDD, 1.09% VSS (1.25%, 1.09%)
     - 0.41% VDD, 0.45% VSS (0.43%, 0.39%)
   * - Port-register skew
     - 20.1 ps (19.8)
     - 15.2 ps (21.9)
     - 23.2 ps (19.6)
   * - Power
     - 52.88 mW at TT on the workload (52.02)
     - 52.65 mW at TT on the workload (52.17)
     - 62.60 mW at TT on the workload (61.53)

Setup and hold stay within a few picoseconds of release 1.6's, but for the
compact outline's setup (+29.1 against +38.9 ps, still met, its worst path
not analysed here) and the speed grade's input hold. The cell area
rises by 245, 220 and 291 um\ :sup:`2`, of which the spares are 92, 80 and
95 um\ :sup:`2` and the extra hold buffers most of the rest (section Hold
buffers), and the power by 0.9, 0.5 and 1.1 mW, of which the spare flops
take 0.12, 0.10 and 0.14 mW.

Hold buffers
------------

The routed layouts carry far more hold buffers than release 1.6's: 3,911
against 2,364 in release 1.0's outline and 3,969 against 2,268 in the
compact outline, and 2,781 against 2,183 in the speed grade, about 140
um\ :sup:`2` more in the first two. The hold census (``make hold_census``)
puts them on functional data ends (3,658 buffers at 1,376 ends in release
1.0), and before the global route's repair the equalizer input registers'
ends at SS show 55 ps of launch-to-capture skew, against 31 ps in release
1.5:

::

  slow  functional data            326 ends  skew 54.5 / 55.1 / 58.0  slack -43.5 / -41.7 / -40.0

The same netlist without spares took 2,080 hold buffers at global route and
the one with spares 3,906. A trial in a scratch copy of the flow took the
spare flops off the clock for the tree build and then hung each on the leaf
net of the nearest register on the free ``clk`` branch:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Release 1.0's outline, global route
     - No spares
     - Spares on the root
     - Spares on leaves
   * - Hold buffers inserted
     - 2,080
     - 3,906
     - 1,972
   * - Setup slack of ``clk`` at SS, estimated wires
     - +1.2 ps
     - +12.7 ps
     - +10.2 ps

The later record Stop before a swap found the cause elsewhere. Every stage
after the clock tree read the constraints before it estimated or extracted
its wires, so the register from which the port budgets count was chosen on
ideal wires (13.5 ps from the mean clock arrival at FF in the speed grade's
routed layout). The spares changed which register that was, and with it the
hold that the equalizer input registers seemed to need. With the constraints read after
the wires, release 1.0's outline took 2,337 hold buffers at global route
with the spare flops on the root and 2,708 with them on leaves, and the
leaf wires, up to 72 um long, broke the clock slew and port skew limits of
the speed grade at sign-off. The spare flops stay on the root.

Not run or not checked
----------------------

- No metal-only change has been made on these layouts, so the claim that a
  change of the planned kinds fits in the metal layers rests on the plan.
- The spare flops' power is part of each sign-off's total; it was not
  taken out of the per-instance table separately.
