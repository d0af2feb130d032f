Speed grade sign-off
====================

The speed grade's layout (pipeline and grid of the first speed grade runs)
went through ``make VARIANT=fast signoff``: every stage, the views, the
project's own checks and the whole sign-off of ``autonoe_pre_fast``. Every own
check passed, bad-input cases included (13 of 13), and so did every sign-off
check but those that need the ``control`` run of the locked testbench.

Result
------

The last lines of the first whole run::

    OPEN  bench        15 of 16 items passed, 560 s
            fail run/test=control: BENCH FAIL at 20588.217 ns: swap 3 bank 0 tap 31 re: expected -937, seen -43
    ERROR mutants      0 of 1 items passed, 959 s
            error run: with no mutant on, run test=control of autonoe_pre_tb does not pass on the RTL as Yosys reads it
    ERROR coverage     1 of 2 items passed, 978 s
    FAIL  gatesim      22 of 24 items passed, 1233 s
            fail synth/test=control: fails from seed1, seed2, seed3, ones
            fail final/test=control: fails from seed1, seed2, seed3, ones
    PASS  drc          3 of 3 items passed, 1427 s
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL autonoe_pre_fast (not signed off): 25 passed; failed: coverage, mutants, gatesim, record; open: bench

Timing, drop, DRC, LVS, equivalence, crossings, clocks, constraints, views
and goals passed. The ``control`` run fails on the RTL and on both netlists
the same way, at the same time, from every start, so the netlists agree with
the RTL there too. Coverage and mutants could not be judged, because each
needs every run to pass. The cause is in the testbench's stop case, not in
the design (specification, section Speed grade, and design review row 34):
at 800 ps the stopped capture ends 186 ns after the stop, before the bench's
``CONFIG`` write, which the idle block accepts as the interface requires.
The run passes at 0.84, 0.86, 0.90 and 0.941 ns and fails at 0.80, 0.81,
0.82 and 0.88 ns, on release 1.0's RTL as well.

The four items that follow from that run went on the pending list with the
run itself. The record run (``make VARIANT=fast signoff
SIGNOFF_FLAGS=--record``, the same layout) wrote the speed grade's rows into
``runs/signoff.csv`` and ended::

    SIGNOFF OPEN autonoe_pre_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults, record

Every figure repeated, among them the drop of 0.65% on VDD and 0.59% on
VSS. The speed grade is not signed off until the testbench's stop case is
mended.

The stop case was mended after release 1.2, and with it the speed grade
ended ``SIGNOFF PASS`` (31 passed) on the same layout at commit 5d806de, with
every figure within this record (`Testbench stop case across core periods
<bench_periods.rst>`_).

Against release 1.0
-------------------

Release 1.0's figures are from its whole sign-off run of release 1.1, whose
final DEF is the one that these scripts rebuild. Slacks are sign-off's, with
extracted parasitics, 5% OCV and the uncertainties.

.. list-table::
   :header-rows: 1

   * - Figure
     - Speed grade, 800 ps
     - Release 1.0, 941 ps
   * - Setup, func at SS, TT, FF
     - +15.6, +201.8, +236.6 ps
     - +32.1, +288.0, +349.4 ps
   * - Setup, shift at SS, TT, FF
     - +122.2, +325.2, +429.8 ps
     - +132.0, +385.4, +512.9 ps
   * - Hold, func and shift at SS, TT, FF
     - +26.8, +14.9, +7.4 ps
     - +18.3, +11.1, +7.3 ps
   * - Worst setup end of each unit, func at SS
     - ``u_correlator`` +15.6, ``u_capture`` +33.8, ``u_bias_unit`` +40.8,
       ``u_bank_writer`` +50.1, ``u_registers`` +108.3, ``u_sequencer``
       +131.7, ``u_apb_bridge`` +602.6 ps
     - ``u_correlator`` +32.1, ``u_bias_unit`` +48.8, ``u_capture`` +51.6,
       ``u_bank_writer`` +104.5, ``u_sequencer`` +123.4, ``u_registers``
       +132.0, ``u_apb_bridge`` +711.6 ps
   * - Clock insertion (mean at SS) and skew
     - 229.6 ps, 30.3 ps
     - 217.0 ps, 30.7 ps
   * - Port register skew
     - 20.9 ps
     - 17.4 ps
   * - SLVT share of the final cells
     - 10.5%
     - 10.2%
   * - Cells: synthesized, placed after the tree and routing
     - 46,638, 55,638
     - 44,440, 54,373
   * - Cell area, final
     - 8,712.6 um\ :sup:`2`
     - 8,486.2 um\ :sup:`2`
   * - Power at TT on the workload (estimate)
     - 81.3 mW (SRAMs 45.9, clock 4.6)
     - 68.8 mW (SRAMs 39.1, clock 3.7)
   * - Static drop, VDD and VSS (estimate)
     - 0.65%, 0.59%
     - 1.87%, 2.01%
   * - Wire length
     - 444,148 um
     - 425,140 um
   * - Global route use, M2 to M7
     - 52.0, 46.9, 41.2, 33.8, 29.7, 27.7%
     - 51.1, 41.4, 38.1, 21.9, 23.2, 17.8%
   * - Router violations, deck
     - 0, 0 (59 of 294 windows)
     - 0, 0 (59 of 294 windows)
   * - Burst cycles (workload)
     - 704
     - 704

The array's product stage is still the worst end, as in release 1.0, now
with half the slack. The bias unit, whose ends failed before the pipeline
change, has +40.8 ps. The clock tree was built by the same script and bound
(40 ps of skew) and came out 12.6 ps longer with the same skew. Power rises
18%, with the clock. The doubled M8 and M9 straps and the via stacks under
them take room on M5 to M7, and the router still ended with no violation.

Not checked or open
-------------------

- ``control`` on the RTL and both netlists, coverage and mutants of the
  speed grade: open, for the reason above.
- The sign-off ``rtl`` comparison leaves 25 compare points of
  ``u_capture.beat_sample_sum`` to 20,000 random cycles; the project's proof
  of the final netlist against the RTL (``make equiv_final``) covers them and
  passed.
- Slack, power and drop that involve the SRAMs rest on their typical-only
  views and the stated power, so they are estimates. DRC ran on 59 of 294
  windows.
