Speed grade: first runs at 800 ps
=================================

The speed grade closes release 1.0's function at an 800 ps core period in
release 1.0's outline (specification, section Speed grade). This record
covers release 1.0's RTL taken through the flow at 800 ps, the pipeline
change that its failing paths called for, and the grid change that the drop
called for. Every run used ``make VARIANT=fast``, so the constraints, the
outline and the design description were the speed grade's.

Release 1.0's RTL at 800 ps
---------------------------

Two builds of release 1.0's RTL ran before any change: one to global route
with four threads, from a copy of the design description without the
speed grade's define, and one to GDS with six threads::

    make VARIANT=fast NAME=autonoe_pre_fast_base DESIGN_JSON=BASE.json THREADS=4 global_route
    make VARIANT=fast finish

Synthesis maps for the period it is given, so the 800 ps netlist is not
release 1.0's. At synthesis it has 7,278.1 um\ :sup:`2` of cells against
6,972.5 (4.4% more) and 14.6% SLVT cells against 12.9%.

Setup ends with negative slack, grouped by unit (``scripts/endpoint_units.py``
on the placement's and global route's lists of ends under 50 ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Four threads
     - Six threads
   * - Placement, ideal clocks
     - ``u_capture``: 2 ends, -6.8 ps (``beat_sample_sum``); WNS -6.8 ps,
       TNS -12.6 ps
     - WNS -8.4 ps, TNS -15.3 ps (ends not listed; the listing was added
       after this run)
   * - Global route, clock tree built, before repair
     - ``u_bias_unit``: 3 ends, -13.1 ps (``product``);
       ``u_capture``: 1 end, -2.4 ps (``pair_decision_sums``);
       ``u_correlator``: 1 end, -1.5 ps (``product_sum``)
     - ``u_bias_unit``: 11 ends, -29.7 ps (``product`` 7, worst -29.7;
       ``operand_offset`` 7, worst -8.4; ``digit_operand`` 2, worst -5.8)
   * - Global route, after repair
     - +11.5 ps setup, +9.5 ps hold
     - +4.7 ps setup, +4.1 ps hold, 15.7% of the routing resources, no
       overflow

The worst ends before repair, from the six-thread build::

    u_bias_unit.product[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1006.4 1036.1  -29.7 (VIOLATED)
    u_bias_unit.product[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1014.3 1035.7  -21.4 (VIOLATED)
    u_bias_unit.product[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1008.6 1028.2  -19.6 (VIOLATED)
    u_bias_unit.operand_offset[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1010.8 1019.2   -8.4 (VIOLATED)

The six-thread build went on to GDS. The router's extraction gave +12.3 ps
of setup and, after the ECO stage, +8.1 ps of hold at FF. A sign-off run of
``slack``, ``power``, ``ir`` and ``clocks`` on it passed timing (+19.5 ps
setup, +8.5 ps hold) and failed the drop::

    FAIL  ir           0 of 2 items passed, 497 s
            fail drop/VDD: 2.1916 % (at most 1.83), 15.3 mV at u_decision_buffer_1.u_macro (50.75, 81)
            fail drop/VSS: 2.3576 % (at most 1.83), 16.5 mV at u_tap_bank_3.u_macro (198.062, 90.336)

Pipeline change
---------------

The bias unit's multiply and operand stages were the only ends that failed
before repair in both builds, so only the bias unit took new stages, under
the define ``AUTONOE_FAST``. A select stage registers the code sum and the
two sample sums of each product, and the 17 x 5 multiply is split into the
products by the low two and the high three digit bits, summed a stage later.
The array, whose product stage came within 2 ps, and the capture unit met
timing after repair in both builds and kept their pipelines. The core-in-reset
flag went from 48 to 57 cycles for the reason given in the specification,
not for a path.

Without the define the RTL synthesizes to release 1.0's netlist, byte for
byte. With it the bias unit has 590 flops instead of 472.

Grid change
-----------

The drop lay at the SRAMs on both rails. The sign-off solver's currents
around ``u_tap_bank_3`` in release 1.0's whole sign-off run were multiplied
by each layer's sheet resistance over the strap widths, taking each via as
one cut. The largest drops on single segments came out in the 60 nm M8
straps (up to 5.6 mV) and in the V5 to V7 cuts between the SRAM's M5 straps
and M8 (up to 4.7 mV on one cut), against at most 0.6 mV in an M5 strap and
none in M9. The speed
grade's settings halve three pitches: M5 over the SRAMs from 2.16 to 1.08 um,
M8 from 5.4 to 2.7 um and M9 from 10.8 to 5.4 um (``flow/fast.mk``).

Both changes together
---------------------

The build with the speed grade's pipeline and grid, six threads, to GDS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0's RTL and grid
     - Speed grade's RTL and grid
   * - Failing ends at placement, ideal clocks
     - WNS -8.4 ps
     - none (WNS 0)
   * - Failing ends at global route before repair
     - 11, all in ``u_bias_unit``
     - none
   * - Setup, hold after global route
     - +4.7 ps, +4.1 ps
     - +9.8 ps, +9.8 ps
   * - Routing resources used at global route, overflow
     - 15.7%, 0
     - 16.9%, 0
   * - Setup and hold, router's extraction after the ECO stage
     - +12.3 ps, +8.1 ps
     - +7.1 ps, +8.6 ps
   * - Sign-off setup and hold at SS and FF
     - +19.5 ps, +8.5 ps
     - +15.6 ps, +7.4 ps
   * - Power at TT on the workload (estimate)
     - 81.1 mW
     - 81.3 mW
   * - Static drop, VDD and VSS (estimate)
     - 2.19%, 2.36%
     - 0.65%, 0.59%
   * - SLVT share of the final cells
     - 9.4% (at global route)
     - 10.5%

The denser grid costs routing room on M5 to M7 through its via stacks: the
global route used 33.8% of M5, 29.7% of M6 and 27.7% of M7 against 21.9%,
23.2% and 17.8% in release 1.0, and the array's window 30.9%, 37.6% and
32.3% against 19.7%, 29.8% and 18.8%. No layer came near overflow. The drop
went well below the limit. Halving fewer pitches would leave less margin,
and no build of that was made.

Not checked here
----------------

These runs checked timing, power, drop and clocks alone. The whole sign-off
of the speed grade is in its own record (speed grade sign-off). The figures
that involve the SRAMs rest on their typical-only views and stated power, so
they are estimates.
