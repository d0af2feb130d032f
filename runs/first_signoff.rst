First whole sign-off on the project's floorplan
===============================================

The six-tap RTL was rebuilt from synthesis to GDS with ``make finish`` and
``make views``, and the whole sign-off ran on it in both modes at every
corner (``signoff run signoff/autonoe_pre.toml``, four threads, 25 minutes).
Of 29 checks that had something to judge, 27 passed. Two stayed open, drc
and record. After the via stack fix below, ``make signoff
SIGNOFF_FLAGS=--record`` at commit 62a759f rebuilt the changed stages, ran the
project's own checks and the whole sign-off again, and ended with
``SIGNOFF PASS`` (28 checks passed, record written). ``make signoff`` in a
clean checkout of commit 2892942 then rebuilt every stage from the RTL and
passed again with the same figures, the record check included (16 of 16
figures within 2%). The lock check reported itself not applicable in that
checkout and passed in the working tree.

.. image:: autonoe_pre_routed.png
   :width: 600

Causes and fixes
----------------

The first route had left one router violation, an M4 spacing marker at the
top pin of ``u_decision_buffer_0`` (``rd_out[0]``), whose wire lay 48 nm from
the M4 obstruction of ``u_decision_buffer_1`` above it. The two decision
buffers now stand eight rows (2.16 um) apart, which keeps both sets of pins
on the M4 tracks and lies under the two halos. The detailed route then ended
with no violation::

    Detailed route of autonoe_pre
    router violations 0

The deck found two classes of marker that stock blocks do not have, both in
the via stacks from the M9 straps down to the M2 rails::

    fail rule/M5.W.3: 36 of 'M5 horizontal width may not be an even integer
        multiple of its minimum width' at (41.05, 74.22) ...
    fail rule/M7.W.2: 2241 of 'Max. horizontal width of M7 : 640nm'
        at (73.98, 39.69) ...

Each stack had 14 cuts in a row across the 1.6 um M9 strap, which made a
1.6 um wide landing on M7, a vertical layer that allows 640 nm across its
direction. The 84 stacks cut short next to a macro had five cuts, and their
480 nm M5 fill is an even multiple of the 24 nm M5 width. The stacks now
take four cuts in a row, which gives a 374 nm landing on M7 and 366 nm of M5
fill, which is no whole multiple of the minimum width. The grid script says why.

Clock tree
----------

The tree is built from LVT buffers (BUFx4, BUFx8 and BUFx12) with the SRAM
clock pins on the register tree, and the constraints are read again once it
stands, before timing repair. On the layout with the via stack fix it has
464 buffers for 8,625 sinks (``build/autonoe_pre/cts/cts.rpt``)::

    Buffers used:
      BUFx12_ASAP7_75t_L: 76
      BUFx4_ASAP7_75t_L: 49
      BUFx8_ASAP7_75t_L: 339

At SS, ``clk`` reaches its registers and SRAM pins between 211.5 ps
(``u_capture.rotation[2]``) and 283.8 ps (``u_sample_buffer_1``), a spread
of 72.3 ps, and ``apb_pclk`` between 58.9 and 68.9 ps. The clock gates sit
upstream of their registers, so their own clock pins arrive earlier (about
80 ps) and are not counted in that spread. Sign-off measured 25.6 ps of
skew across the 354 ``clk`` port registers at SS, against its limit of
47 ps.

Figures
-------

From the passing run at commit 62a759f (``build/signoff/whole/report.json``
and ``runs/signoff.csv``)::

    PASS  slack        36 of 36 items passed
          setup/func/SS 0.032064 ns, u_correlator.operand_is_two[6] to
          u_correlator.product_sum[1690]
    PASS  ir           drop/VDD 1.8699 % (at most 3), drop/VSS 2.011 % (at most 3)
    PASS  power        68.76 mW on the run test=workload, mode func, corner TT
    PASS  drc          ran 258 rules; the deck ran on 59 of the die's 294 windows
    PASS  mutants      27 of 30 caught, 20 of 20 control mutants caught
    PASS  coverage     lines 98.2 %, branches 97.97 %
    SIGNOFF PASS autonoe_pre: 28 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults, record

The project's own checks in the same ``make signoff``::

    check_floorplan: passed
    scan_shift_sim: PASS 16 chains shift with their recorded lengths (80 to 570 flops) and inversions
    reset_x_sim: PASS 5 control outputs known in all 3300 checks after both resets
    check_vt_share: PASS SLVT 5541 of 54373 cells, 10.2 % (limit 35 %)
    check_overflow: PASS overflow 0 (largest 0 horizontal, 0 vertical)

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - First whole run
     - After the via stack fix
   * - Setup at SS, clk (ps)
     - +2.6 (global route)
     - +10.7
     - +32.1
   * - Hold at FF (ps)
     - +9.3 (global route)
     - +7.8
     - +7.3
   * - Router violations
     - 1
     - 0
     - 0
   * - Deck markers beyond a stock block's
     - not run
     - 2,277 (M5.W.3 36, M7.W.2 2,241)
     - 0
   * - Static drop, VDD and VSS
     - not run
     - 1.87% and 2.01%
     - 1.87% and 2.01%
   * - Power (TT, workload)
     - not run
     - 69.44 mW
     - 68.76 mW
   * - Logic cells
     - 53,724
     - 54,935
     - 54,373

The slack, power and drop figures rest on the typical-only SRAM views and
the stated SRAM power, so they are estimates. Only the grid's via stacks
changed between the two whole runs, every stage after the grid was run again
on it, and the setup slack moved by 21 ps.

Not checked
-----------

The deck runs on a sample of 59 of the die's 294 windows. Four more draws
(``--only drc --seed`` 2 to 5) found nothing either, which still leaves part
of the die unchecked by the deck.
The record check had nothing to compare in the recording run, and compares
from the next run on. The mutants that survived are the saturation clamp
(survivors 9 and 19, which legal traffic cannot reach and the formal proof
covers) and an inverted clock at a tap bank's pin (25), which a simulation
without delays cannot tell from the right one. The bridge's wait for a late
acknowledge (mutant 91 of the first run) is now caught by the ``slow_core``
run.
