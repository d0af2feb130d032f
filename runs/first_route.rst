First route on the project's floorplan
======================================

The six-tap RTL was taken from synthesis to GDS with ``make finish`` on the
project's own floorplan, after two fixes that the first back-end trial had
called for. The whole sign-off run has not been made on this layout.

Causes and fixes
----------------

The first detailed route stopped at once (DRT-0073, 1,349 SRAM pins with no
access point). The macros were placed at row multiples, and with 270 nm rows
and 48 nm M4 tracks their M4 pins fell half or a quarter pitch off track. The
floorplan now places every SRAM with its pins on the M4 tracks and keeps the
two decision buffers abutted.

A trial route showed 5,306 router markers on the grid alone (V8 cut spacing
and M8 spacing), in the via arrays between the M8 and M9 mesh. The M8 straps
now sit midway between the rails and every V8 array has a 114 nm cut pitch.

At the platform's layer adjustment of 0.25, the first global route overflowed
on about 325 gcell edges, mostly M2, every one with free tracks. The M2
followpin rails already block their tracks, so the derate counted them twice.
The global route is held to the real track capacity (adjustment 0), and the
detailed route judges the result. Whether a lower placement density allows
a non-zero adjustment was tried (0.50 cut the overflow at 0.25 from 326 to
200) but not settled.

Figures
-------

From ``build/autonoe_pre/floorplan/floorplan.rpt``,
``global_route/global_route.rpt``, ``route/detail_route.rpt`` and
``final/finish.rpt``::

    die         207.765 x 138.510 um, aspect 1.5000
    core        205.362 x 136.350 um, 28001.1 um2
    cells       7601.3 um2 with scan flops
    utilization 46.00 %
    keep-out    34.628 um square
    slow corner setup, clk       2.58 ps
    fast corner hold, clk        9.32 ps
    router violations 1   (M4 metal spacing at a pin of u_decision_buffer_1)
    logic 53724  macro 8  tap 2804

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial floorplan (macros moved by hand)
     - Project floorplan
   * - Stage reached
     - GDS, whole sign-off
     - GDS
   * - Setup at SS, clk (ps)
     - +17.6 (sign-off)
     - +2.6 (global route)
   * - Hold at FF, clk (ps)
     - +0.6 (sign-off)
     - +9.3 (global route)
   * - Router markers
     - 4,994 (grid)
     - 1
   * - Logic cells
     - 48,073
     - 53,724

Not checked
-----------

The whole sign-off has not run on this layout, so DRC, LVS, IR drop,
extracted timing and power are open. The single router marker is not yet
fixed. The trial sign-off run failed on drc (grid via stacks, since fixed in
the grid script but not re-run), structure (unread inputs, now listed) and
record.
