Routing margin at global route
==============================

The global route reaches zero overflow only with no layer adjustment. This
record asks whether the upper layers can carry the usual derate and still
meet the specification's zero-overflow target at the frozen outline. Every
setting was judged at global route from the same clock-tree database, and
two were taken through the detailed route.

Per-layer usage
---------------

At adjustment 0 the global route uses 15.2% of the routing resources
(``GRT-0096`` in ``build/autonoe_pre/global_route/global_route.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              714727         78727           11.01%             0 /  0 /  0
    M3              991091        174794           17.64%             0 /  0 /  0
    M4              827665        179437           21.68%             0 /  0 /  0
    M5              918982        102224           11.12%             0 /  0 /  0
    M6              733248        130328           17.77%             0 /  0 /  0
    M7              724069         79143           10.93%             0 /  0 /  0
    Total          4909782        744653           15.17%             0 /  0 /  0

The gcell map that the stage writes (``gcell_usage.txt``) counts the
followpin rails, the grid straps and the macro obstructions as used, so it
shows the room that is really left. The table gives the use over capacity in
three windows, from ``scripts/congestion_map.py`` at adjustment 0.

.. list-table::
   :header-rows: 1

   * - Layer
     - Whole core
     - Escape channel (x 34.3 to 42.4 um, y 40 to 95 um)
     - Array (x 60 to 180 um)
   * - M2 (horizontal)
     - 51.1%
     - 49 to 57%
     - 43.2%
   * - M3 (vertical)
     - 41.4%
     - 76 to 79%
     - 26.3%
   * - M4 (horizontal)
     - 38.1%
     - 39 to 52%
     - 29.4%
   * - M5 (vertical)
     - 21.9%
     - 76 to 78%
     - 20.9%
   * - M6 (horizontal)
     - 23.2%
     - 42 to 50%
     - 32.2%
   * - M7 (vertical)
     - 17.8%
     - 80%
     - 20.0%

The array is far from full on every layer. The one crowded place is the
escape channel between the sample buffers and the decision buffers, where
the write buses of both sample buffers and the inner ends of their read
buses run north and south on the vertical layers. The picture
(``make congestion_picture``) shows the use over capacity summed over M2 to
M7 for each gcell, from dark blue (empty) through blue (50%), green (75%)
and yellow (90%) to red (100%), with the macros in grey. The regular vertical lines
are the grid's via stacks from M2 up to the straps above M7, which block the
layers that they cross.

.. image:: autonoe_pre_congestion.png

Settings tried
--------------

M2 stays at 0 in every run, because its followpin rails already block the
tracks that a derate would count a second time. The upper layers were
derated as below. Overflow is the final route's count over the adjusted
capacity. Every overflowing edge was reported with free tracks ("0 edges
short of tracks", ``GRT-9038``).

.. list-table::
   :header-rows: 1

   * - Setting of M3 to M7
     - Escape channel (um)
     - Final overflow (tracks)
     - Setup at global route (ps)
     - Hold (ps)
   * - 0
     - 8.1
     - 0
     - +10.1
     - +8.8
   * - 0.05
     - 8.1
     - 4
     - +13.4
     - +9.7
   * - 0.10
     - 8.1
     - 4
     - +7.4
     - +10.0
   * - 0.15
     - 8.1
     - 1 (M5, over decision buffer 1)
     - +10.1
     - +9.4
   * - 0.10 on M3, M5, M7 and 0.15 on M4, M6
     - 8.1
     - 1
     - +14.2
     - +9.3
   * - 0.25
     - 8.1
     - 16
     - +0.1
     - +9.2
   * - 0.15
     - 10.8
     - 1 (M3)
     - +10.1
     - +9.9
   * - 0.20
     - 10.8
     - 1 (M6, at the pin face of sample buffer 1)
     - +11.5
     - +10.0
   * - 0.20
     - 13.5
     - 2 (M3, at the inner corner of sample buffer 1)
     - +16.0
     - +9.6
   * - 0.15, 0.20 and 0.25 east of the decision buffers only
     - 8.1
     - 74, 55 and 9
     - +14.7, +9.6, +7.3
     - +8.5, +9.2, +9.9

Three different attempts were made to reach zero overflow with a derate:

* Uniform and per-layer derates from 0.05 to 0.25. The residue does not
  shrink with the derate: 0.05 left 4 tracks where 0.15 left 1.
* A wider escape channel (10.8 and 13.5 um in place of 8.1), since the
  tightest gcells sat in it. The tightest area (``GRT-9011``) fell from 116%
  to 106%, but one or two tracks stayed over, at the sample buffers' inner
  corners and pin faces.
* More rounds of rip-up (``-congestion_iterations 100`` in place of the early
  end). The router stopped at round 7 with the same single track
  (``GRT-9010``: "2 gcell edges exceed the adjusted capacity by 2 tracks;
  all have free tracks").

A derate over the array alone, leaving the west macros at their real
tracks, did worse, since the region rounds each gcell's capacity down.

The residue is one or two tracks at scattered gcells, most of them at the
west macros, where every M4 track of a sample buffer's pin face carries a
pin. A derate there takes tracks that the pins must use, so some edge ends
one track over its adjusted capacity whatever the setting. It is not a
shortage on the upper layers, which use 11 to 22% of their tracks.

Detailed route of two settings
------------------------------

Both routes reached zero violations at the fifth iteration.

.. list-table::
   :header-rows: 1

   * - Setting
     - Violations by iteration
     - Final
   * - 0 (the flow's)
     - 5,602, 1,572, 816, 238, 136, 0
     - 0
   * - 0.15 on M3 to M7
     - 5,507, 1,398, 540, 133, 83, 0
     - 0

Decision
--------

The flow keeps adjustment 0 on every layer (``ROUTE_ADJUSTMENTS`` in
``flow/backend.mk``), since that is the setting that meets the zero-overflow
target at the frozen outline. The routing margin shows in the detailed route
instead: it converges in five iterations with no violation left, the derated
route converges no better at the end, and the upper layers carry 11 to 22%
of their tracks. Zero overflow with an upper-layer derate of 0.15 to 0.25 was
not reached in three attempts, and the best of them left one track over the
adjusted capacity.

Not checked
-----------

Derates were judged at one placement draw. The settings with a non-zero
derate were not taken through the whole sign-off.

Release 1.5's layout
--------------------

The derates were run again on release 1.5's layout of release 1.0, which
carries 4,078 fewer hold buffers and chains stitched clock gate by clock
gate (see the area recovery record). Each run took the flow's clock tree
database through the global route stage with ``ROUTE_ADJUSTMENTS`` set as
below, the escape channel at 8.1 um, and was judged by the overflow check
on its last route. Setup and hold are the stage's report at both corners.

.. list-table::
   :header-rows: 1

   * - Setting of M3 to M7
     - Final overflow (tracks)
     - Use
     - Setup at global route (ps)
     - Hold (ps)
   * - 0 (the flow's)
     - 0
     - 14.9%
     - +10.6
     - +9.8
   * - 0.05
     - 0
     - 16.2%
     - +19.8
     - +9.7
   * - 0.10
     - 0
     - 16.9%
     - +18.6
     - +9.4
   * - 0.10 on M3, M5, M7 and 0.15 on M4, M6
     - 0
     - 17.2%
     - +11.9
     - +9.7
   * - 0.15
     - 4 (M7, in the array near x = 100 um)
     - 17.9%
     - +9.3
     - +9.6
   * - 0.20
     - 4 (M6)
     - 18.7%
     - +12.1
     - +9.6
   * - 0.25
     - 23 (M6)
     - 19.7%
     - +12.8
     - +9.0

The freed room takes a uniform derate of 0.10, and the mixed setting, with
no overflow, where release 1.3's layout left 4 and 1 tracks over. At 0.15
and above a few tracks stay over on the array's nets (``u_correlator``, near
x = 100 um and x = 84 um) rather than at the sample buffers' pin faces. The
flow keeps adjustment 0, and the derated routes were not detail-routed or
signed off.
