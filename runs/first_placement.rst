First placement
===============

The first complete RTL was synthesized, floorplanned, swapped to scan flops,
given its power grid and placed with ``make all``, then checked with
``make check``, ``make early`` and ``make equiv``. Two runs from the same
inputs gave the same layout and the same slack.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
   * - ``u_correlator``
     - 31,227
     - 3,833
     - 9
     - 4,592.8
   * - ``u_bank_writer``
     - 4,043
     - 1,348
     - 3
     - 687.4
   * - ``u_capture``
     - 2,802
     - 711
     - 7
     - 417.5
   * - ``u_bias_unit``
     - 1,928
     - 440
     - 0
     - 304.9
   * - ``u_sequencer``
     - 528
     - 98
     - 0
     - 67.6
   * - ``u_registers``
     - 368
     - 90
     - 2
     - 51.1
   * - ``u_apb_bridge``
     - 253
     - 79
     - 0
     - 36.8
   * - Top level
     - 24
     - 2
     - 0
     - 2.4
   * - Total
     - 41,173
     - 6,601
     - 21
     - 6,160.4

SLVT cells were 13.1% of the netlist and 5.9% after placement, against the
limit of 35%. Synthesis estimated the clock met with 4 ps to spare.

Floorplan and placement
-----------------------

With the scan flops counted, the cells take 6,641.6 um2 and the macros
5,279.1 um2. The outline is 199.665 x 133.110 um and the core
197.478 x 130.950 um, which the cells and macros fill to 46.10%. The
keep-out is a 33.278 um square. Placement left 43,159 cells and 6,796 um2,
48.1% of the core.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Placed setup at SS, worst and total
     - -27.9 ps, -41.6 ps over 3 endpoints
   * - Floorplan and scan check
     - passed
   * - Early sign-off
     - SIGNOFF PARTIAL: lock, placement, constrained, exceptions and sdc pass
   * - Crossings, on the placed netlist
     - 5 of 5 items passed
   * - Equivalence of the placed netlist with the RTL
     - equivalent, in 26 s
   * - Trial global route, before the clock tree
     - no overflow after 4 rounds; the tightest gcell, at the inner end
       of ``u_sample_buffer_1`` beside the decision buffers, is at 117%

The three failing endpoints are all ``product_sum`` registers of the
correlation array::

    u_correlator.product_sum[1258]  -27.90
    u_correlator.product_sum[1259]  -12.89
    u_correlator.product_sum[1306]   -0.79

The worst path runs from ``operand_three[3]`` through three inverters that
spread its fan-out (about 100 ps), the select of x or 3x, the conditional
negation, and twelve levels of full adders and majority gates (about 550 ps)
into the register. The cause is in the RTL: stage 3 of the array selects and
negates the products and then adds the four terms of a lane pair and their
four carry-ins to 12 bits with a full carry-propagate add, where the plan
gives stage 3 only the selection, the negation and a first compression. The
placement and constraints show no other cause, since the path's wires are
short and the stage has no port.

Open points
-----------

The outline follows the netlist. The tap bank column is 98.55 um tall and
fits below the keep-out only while the outline is at least about 132.8 um
tall, that is while the scan-inserted cells take at least about 6,500 um2.
This netlist leaves 0.2 um. The second placement met a smaller netlist, and
the floorplan was changed for it.

Hold, the clock tree, the scan chains and routing were not part of this run.
