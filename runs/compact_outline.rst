Compact outline
===============

The compact derivative puts release 1.0's netlist into three quarters of its
outline, at most 21,583 um\ :sup:`2` of die. The floorplan is derived in the
specification (section Compact outline). This record covers the two tap bank
arrangements built to global route, the chosen one taken to GDS, and its
first whole sign-off.

Arrangements at global route
----------------------------

Both arrangements share the outline (179.820 x 119.880 um), the keep-out,
the west column and the decision stack. They differ in the tap banks and in
the span of the south pins. Each was built from the same synthesized netlist
to global route, with four threads::

    make VARIANT=compact BUILD=build/exp/compact_staggered THREADS=4 BACKEND_THREADS=4 global_route
    make VARIANT=compact BANK_ARRANGEMENT=row "SOUTH_PIN_SPAN=0.25 0.48" \
        BUILD=build/exp/compact_row THREADS=4 BACKEND_THREADS=4 global_route

.. list-table::
   :header-rows: 1

   * - Figure
     - Staggered pairs
     - South row
     - Release 1.0
   * - Setup slack at SS after placement, ideal clocks
     - +113.4 ps
     - +134.8 ps
     - +158.2 ps
   * - Setup slack at SS after global route, clock tree built
     - +24.5 ps
     - +11.0 ps
     - +10.1 ps
   * - Hold slack after global route
     - +8.4 ps
     - +8.7 ps
     - +8.8 ps
   * - Global-route wire length
     - 540 mm
     - 563 mm
     - 542 mm
   * - Routing resources used
     - 21.5%
     - 22.4%
     - 15.2%
   * - Overflow
     - 0
     - 0
     - 0

Global route used these shares of each layer's resources.

.. list-table::
   :header-rows: 1

   * - Layer
     - Staggered pairs
     - South row
     - Release 1.0
   * - M2
     - 18.3%
     - 18.9%
     - 11.0%
   * - M3
     - 23.5%
     - 24.3%
     - 17.6%
   * - M4
     - 30.9%
     - 31.3%
     - 21.7%
   * - M5
     - 15.6%
     - 16.3%
     - 11.1%
   * - M6
     - 24.9%
     - 26.9%
     - 17.8%
   * - M7
     - 15.6%
     - 16.5%
     - 10.9%

The row takes a strip 21.6 um high along the south edge below the array's
east half, and its worst paths after the clock tree lie in the array's
product stage (``operand_is_two[63]`` to ``product_sum[2278]``, +11.0 ps),
with the capture unit's sample sum next (+12.7 ps). The staggered pairs'
worst path is a reduction in the array at +24.5 ps, with the bank writer's
lane 2 next at +26.1 ps. The row also needs 4% more wire. The staggered
pairs are kept (``BANK_ARRANGEMENT := staggered`` in ``flow/compact.mk``).
Both arrangements pass the floorplan check. The row's congestion map
(drawn but not committed) shows the same band along the escape channel and
no hot spot in the channels between its banks.

The gcell map of the kept arrangement shows where the room goes
(``make VARIANT=compact congestion_picture``, which counts rails, straps and
macro obstructions as used):

.. code-block:: text

    window channel (34.3 37 42.4 83 um): M2 51.9%, M3 78.0%, M4 38.3%, M5 78.4%, M6 44.6%, M7 80.6%
    window array (60 1 127 119 um): M2 56.3%, M3 31.9%, M4 44.9%, M5 26.7%, M6 47.4%, M7 24.7%

Release 1.0, from the same script, reads 76 to 80% on the vertical layers of
its escape channel and at most 40.7% (M2) in its array window. The escape
channel is as full as in release 1.0, because it carries the same write
buses, while the array window rises to at most 56.3%.

.. image:: autonoe_pre_compact_placed.png
   :alt: Placement of the compact outline, cells coloured by unit

.. image:: autonoe_pre_compact_congestion.png
   :alt: Global-route congestion map of the compact outline

To GDS and the whole sign-off
-----------------------------

``make VARIANT=compact signoff SIGNOFF_FLAGS=--record`` then built the kept
arrangement from the RTL to GDS with the default thread counts, ran every
own check and the whole sign-off, and wrote the derivative's rows of
``runs/signoff.csv``. The detailed route started from 6,431 violations and
ended with none. The post-route ECO stage found nothing under its margins and
passed the routed layout through unchanged::

    before   func    ss     setup    31.9 ps  hold   20.2 ps  slew 0  capacitance 0  fanout 0
    before   func    ff     setup   351.3 ps  hold    7.9 ps  slew 0  capacitance 0  fanout 0

The sign-off run ended::

    PASS  slack        36 of 36 items passed, 336 s
    PASS  ir           2 of 2 items passed, 894 s
    PASS  drc          3 of 3 items passed, 1156 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS autonoe_pre_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed: the floorplan and scan check with the compact
targets, scan shift through all 16 chains, the four-state reset check, SLVT
share, overflow, the equivalence proof of the final netlist, and all 12
bad-input cases. The equivalence proof of the final netlist is new in this
run. Its bad-input case, run once by name on the compact build, turned
``u_correlator._41185_`` from an XOR into an XNOR, and the proof failed as
it must::

    bad_inputs: equiv_gate_swapped caught in 612.6 s: exit 1, equiv: not proved (exit 2)

The checker ended without a verdict of difference (exit 2, no relation
between the registers found) rather than with a trace, so the case shows
that a changed gate is never passed, not that the checker names it.

.. list-table::
   :header-rows: 1

   * - Figure (whole sign-off)
     - Compact
     - Release 1.0
   * - Die
     - 179.820 x 119.880 um, 21,556.8 um\ :sup:`2`
     - 207.765 x 138.510 um, 28,777.5 um\ :sup:`2`
   * - Core
     - 20,914.1 um\ :sup:`2`
     - 28,001.1 um\ :sup:`2`
   * - Starting utilization
     - 61.59%
     - 46.00%
   * - Final cell area, placed cells
     - 8,463.3 um\ :sup:`2`, 53,825
     - 8,486.2 um\ :sup:`2`, 54,373
   * - Routed wire length
     - 421,866 um
     - 425,140 um
   * - Setup slack at SS (func, shift)
     - +40.0 ps, +262.6 ps
     - +32.1 ps, +132.0 ps
   * - Hold slack (FF, SS)
     - +8.1 ps, +21.0 ps
     - +7.3 ps, +18.3 ps
   * - Clock insertion at SS, skew
     - 211.7 ps, 24.1 ps
     - 217.0 ps, 30.7 ps
   * - Power at TT on the workload
     - 68.99 mW
     - 68.76 mW
   * - Static drop, VDD and VSS
     - 1.96%, 1.63%
     - 1.87%, 2.01%
   * - SLVT share of final cells
     - 11.7%
     - 10.2%
   * - Router violations, deck
     - 0, 0 (44 of 216 windows)
     - 0, 0 (59 of 294 windows)

The compact layout meets timing with more margin than release 1.0. Its
wires are a little shorter, and the read buses, now at the outer ends of the
sample buffers, reach the array through the open second column rather than
past the decision stack. In both layouts the worst drop lies at an SRAM, which
draws its stated power through its M5 straps: here ``u_tap_bank_1`` on VDD
and ``u_tap_bank_3`` on VSS, in release 1.0 ``u_decision_buffer_1`` and
``u_tap_bank_3``. The narrower outline has 16 VDD and 17 VSS straps on M9,
against 19 of each.

Not checked or open
-------------------

- Slack, power and drop rest on the typical-only SRAM views and the stated
  SRAM power, so they are estimates, as in release 1.0.
- The deck ran on 44 of the die's 216 windows.
- The sign-off RTL check leaves 27 of its 26,885 compare points to 20,000
  random cycles. The project's own proof of the final netlist against the RTL
  (``make equiv_final``) covers them.
- Zero overflow holds at layer adjustment 0, as in release 1.0. No derate was
  tried on this outline.
