Stop before a swap
==================

A stop in the first pass of the next accumulation overwrote part of the
frozen set. This record gives the fault, the mend and its testbench case,
and the three layouts made again from the mended RTL, with the two flow
changes that the round brought.

The fault
---------

With ``CONFIG.COUNT`` 0 and bursts back to back, the sequencer starts the
first pass of the next accumulation at cycle 704 of the last burst, and the
last bank write and the swap follow at cycles 721 and 727. Until the swap,
the set of that pass is the frozen set. The swap is marked due only while
``RUN`` is set, so a ``CONTROL`` write of 0 executed in those 23 cycles drops
it, while the pass runs to its end. The bank writer wrote the pass's taps
-16 to -11 of all four banks into the kept frozen set without reading, as
for any first burst, and cleared that set's sticky overflow flags at the
pass's first step.

The hold check before the first pass (Autonoe-PRE specification, section
Accumulation and hold mode) covers the same hazard for a held swap, but not for a swap
that a stop drops.

The mend and the case
---------------------

The bank writer compares the set of each pass with the frozen set and, where
they match, issues no bank write and leaves the overflow flags alone
(``rtl/bank_writer.sv``). Tap reads and the port schedule are unchanged. A
frozen-set pass can only be the first pass of a first burst, because a run
cannot be set again until the block is idle, so the adder's overflow and
the accumulation's end need no such term.

The overflow run of the testbench ends with two cases. Each sends three
bursts back to back (four for the second), clears ``RUN`` by a write timed
from the swap cycle that the run's sweep has measured, and fails unless the
write lands 2 to 22 cycles before the dropped swap's cycle. The first reads
all 512 ``TAP`` words of the kept set, ``STATUS`` and ``irq``, and then runs
again in hold mode: the kept set must stay while the new swap is held, and
the new frozen set must hold the new run's estimate. The second keeps a set
with overflow flags (``STATUS.OVERFLOW`` 0x6) through the same stop. In both
configurations the write lands 12 cycles before the dropped swap::

  [..] stop in the next accumulation's first pass: RUN cleared by a write
       sampled 1499 cycles after the grant, 12 before the dropped swap's cycle at 1511

On the RTL before the mend the overflow run fails in both selections
(``signoff run --only bench``, 15 of 16 items). Run with no limit on errors,
48 of the 512 words read the next burst's single-burst estimate (taps -16
to -11 of all banks, re and im), and the overflow case loses its flags::

  BENCH FAIL at 71018.217 ns: swap 1 bank 0 tap -16 re: expected -843, seen 31
  BENCH FAIL at 116283.217 ns: STATUS.OVERFLOW is 0x0 at swap 3, expected 0x6

On the mended RTL design and bench pass (14 of 14, 16 of 16) in both. The
two halves of the old behaviour stand as planted faults in every
configuration's fault list (``tests/faults/frozen_set_written.patch`` and
``frozen_flags_cleared.patch``), and each fails the overflow run. The run
takes 127 us of simulated time instead of 69 us.

The layouts
-----------

All three configurations were laid out again from the mended RTL with
release 1.7's outlines, floorplans, pins, grids and settings, rather than
changed by an ECO on release 1.7's databases, because the round also
changed the flow below and each layout is made once.

Reference register of the port budgets
   The constraints take each port delay from the register nearest the mean
   clock arrival, chosen when they are read. Every stage after the clock
   tree read them before it estimated or extracted its wires. On release
   1.7's speed grade layout the register chosen in the ECO stage
   (``u_capture.decision_word[0]``, 161.9 ps midway at FF) lay 13.5 ps
   from the mean of 148.3 ps, while sign-off, which reads its parasitics
   first, took ``spare_13_flop_1`` near the mean. The flow saw the
   equalizer inputs' hold at +7.9 ps and repaired nothing; sign-off found
   -1.4 ps at five ends. The stages now read the constraints after their
   wires. The flow's per-mode timing of the new layouts (``eco/modes.rpt``) and
   sign-off agree within a few picoseconds (table below), and the global
   route's hold repair, no longer working against a misplaced reference,
   needs far fewer buffers.

Spare flops on leaves (not kept)
   Release 1.7 blamed the rise in hold buffers on the spare flops, which
   hang on the clock port's net while the tree is built. A trial took them
   off for the tree build and hung each on the leaf net of the nearest
   register that no clock gate serves. The nearest such register lay
   23.7 um away at the median and up to 72 um. In release 1.0's outline the
   global route then took 2,708 hold buffers, against 2,337 with the spare
   flops on the port's net and the reference mended, so the reference was
   the cause of the rise. In the speed grade, sign-off's clock checks failed
   on the long leaf wires::

     fail slew/func/TT: 94.078 ps (at most 60), spare_12_flop_0/CLK; 25 of 8835 pins over
     fail port_skew/func/SS/clk: 0.062882 ns (at most 0.04), spare_13_flop_1/CLK at 0.2857, mean 0.2228

   The spare flops stay on the clock port's net.

Spare sites in the compact outline
   On the mended RTL's placement, legalization moved a spare cell 4.78 um
   from its site, beyond the 4 um spread, in a 10 um bin under 70% that was
   packed in one corner. Bins under 65% left 282 registers beyond every
   site. The compact outline's candidate sites now lie in 5 um bins under
   70%: 36 clusters, spread 3.48 um.

Sign-off
--------

Whole sign-off with ``--record`` of each configuration on the files of
commit 75aeae6 ended with ``SIGNOFF PASS``, 30 checks passed, and the
project's own checks passed in each (floorplan and scan check, chains, scan
shift through every chain, reset X, SLVT share, overflow, equivalence of the
final netlist, bad inputs 15 of 15, 15 of 15 and 16 of 16)::

  SIGNOFF PASS autonoe_pre: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS autonoe_pre_compact: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS autonoe_pre_fast: 30 passed; not applicable: frozen, antenna, levels, record

The table sets them beside the previous layouts of the same configurations
(whole sign-off of the files of commit a61b615, before the mend and the
flow changes). Slacks are sign-off's, extracted.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure (previous layout in parentheses)
     - Release 1.0's outline
     - Compact outline
     - Speed grade
   * - Verdict
     - PASS (PASS)
     - PASS (PASS)
     - PASS (FAIL, hold at FF)
   * - Setup slack at SS
     - +37.0 ps (+33.8)
     - +35.3 ps (+29.1)
     - +18.4 ps (+21.2)
   * - Hold slack at FF
     - +3.0 ps (+8.7)
     - +6.8 ps (+8.4)
     - +8.6 ps (-1.4)
   * - Hold slack at SS
     - +24.2 ps (+27.2)
     - +27.1 ps
     - +28.8 ps (+2.9)
   * - Flow's per-mode timing before its ECO, setup SS and hold FF
     - +27.8 ps, +5.4 ps
     - +25.9 ps, +7.4 ps
     - +10.9 ps, +8.9 ps (+14.8, +7.9)
   * - Hold buffers, final layout
     - 2,359 (3,911)
     - 2,696 (3,969)
     - 2,200 (2,781)
   * - Synthesized cells
     - 45,398 (44,891)
     - 45,398 (44,891)
     - 47,094 (47,721)
   * - Placed cells, with spares
     - 52,273 (53,099)
     - 52,671 (53,070)
     - 53,819 (55,327)
   * - Spare clusters and cells
     - 44, 792 (44, 792)
     - 36, 648 (38, 684)
     - 45, 810 (45, 810)
   * - Standard-cell area
     - 8,469.8 um2 (8,446.4)
     - 8,432.1 um2 (8,404.0)
     - 8,673.9 um2 (8,840.3)
   * - SLVT share of final cells
     - 13.9% (10.4%)
     - 10.3% (9.6%)
     - 10.7% (11.4%)
   * - Power at TT on the workload
     - 53.54 mW (52.88)
     - 52.63 mW (52.65)
     - 61.98 mW (62.60)
   * - Static drop, VDD and VSS
     - 1.25%, 1.10% (1.25%, 1.10%)
     - 1.25%, 1.09% (1.25%, 1.09%)
     - 0.43%, 0.39% (0.41%, 0.45%)
   * - Port-register skew
     - 19.0 ps (20.1)
     - 17.5 ps (15.2)
     - 17.4 ps (23.2)
   * - Global-route overflow, router and deck violations
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0

The hold buffers fall by 1,552, 1,273 and 581, and the speed grade's hold
miss is gone. The worst hold end of release 1.0's outline is now a shift
path from ``scan_in[12]`` into a spare flop's scan input at +3.0 ps, which
the flow saw at +5.4 ps. Release 1.0's layout ends with more SLVT cells
(13.9% of cells against 10.4%) and 0.7 mW more power. Its synthesized
netlist has 507 more cells than before for a change of a few gates, and
the cause was not traced further. The speed grade's setup slack falls
2.8 ps, and stays above release 1.6's.

.. image:: autonoe_pre_routed.png
   :alt: Release 1.0's routed layout of the mended RTL

Not run or not checked
----------------------

- No ECO or metal-only change was made on release 1.7's databases, so the
  spare cells are still unused.
- The gate-level simulations of the sign-off runs are the only runs of the
  new case on a netlist.
- The clean-checkout ``--release`` runs, and further DRC draws with other
  seeds on these layouts, were not run.
- The rise in release 1.0's SLVT share and power was not traced to its
  paths.
