==================================
Crossbar routing at the middle cut
==================================

The crossbar rfc_xbar is a strip along the west edge of the die, 371.25 um tall, with the core
ports in a window at its middle and one arm beside each bank. At the specified 52% utilization
it is 22.2 um wide. It meets timing at detailed placement at every width tried, but the global
router overflows across the middle of the strip at every width up to 30.3 um. All runs use the
crossbar RTL of commit 47c12fb (19,367 placed cells at 22.2 um).

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 24 32

   * - Width (um)
     - Utilization after placement
     - WNS / TNS (ps)
     - Vertical routing estimate (top 5% of gcells)
     - Global route overflow (M3 and M5)
   * - 20.8
     - 54.3%
     - +12.3 / 0
     - 1.92 of capacity
     - 37,512 tracks, every gcell from y 80 to 230 um
   * - 22.2
     - 50.4%
     - +66.7 / 0
     - 1.90
     - 24,437 tracks, 35% of the die over capacity
   * - 30.3 (trial)
     - 38.3%
     - +9.6 / 0
     - 1.34
     - 3,628 tracks
   * - 40.18 (trial)
     - 29%
     - not recorded
     - not recorded
     - routes, 115% at the tightest place, 5% of the die over capacity

The congestion report of the 22.2 um strip (15:16):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M3              384049        223303           58.14%             0 / 10 / 12297
   M5              270400        159533           59.00%             0 /  7 / 12140
   Total          1327411        505721           38.10%             0 / 17 / 24437

Diagnosis
=========

The overflow is set by a cut, not by the placement. Each bank's response queue head (266 wires)
must reach cores on both sides of the middle, so 4 x 266 = 1,064 response wires cross the middle
of the strip whatever the placement, with about 130 crossing request wires and the control on
top. On the placed netlist 1,430 nets cross the middle cut and 1,019 the cut at 93 um. The
vertical capacity of the strip is M3 (0.036 um pitch) and M5 (0.048 um, less the straps), about
47 tracks per um, so about 1,000 tracks in a 21 um strip. M1 carries the rails and M7 belongs
to the top. Other counts agree: 1,536 nets at 185.6 um in the cut log of 14:54, and 1,390 at
y 185 um on the 22.2 um strip, against its 1,046 tracks. The floorplan derivation in the
specification counts 532 wires at the middle (two banks' queue heads) and leaves out this
redistribution in the hub.

Placement cannot move a cut. Five placement bands from the south (arm 3, arm 2, hub, arm 1,
arm 0) brought the core port registers back opposite their pins, which the placer alone had put
about 100 um south of them, and improved everything but the cut:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 22.2 um strip
     - Placer alone
     - With the bands
   * - WNS / TNS (ps)
     - +6.1 / 0
     - +66.7 / 0
   * - Share of the die over routing capacity
     - 54%
     - 35%
   * - Tightest place
     - 197%
     - 200%

Fences cannot change the cut either, and a placement region excludes every other cell.

Options
=======

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Option
     - Effect
   * - A wider strip
     - 30.3 um still overflows by 3,628 tracks, 40.18 um routes. About 40 um breaks the 52%
       target and, with the present 293.76 um bank, gives a die of about 383 um square.
   * - A hub that widens where banks 1 and 2 are set east
     - Adds width only at the middle, and moves banks 1 and 2 east in the top.
   * - A hub split over two levels
     - Part of the hub moves to another level, which changes the partitioning.

The specified 52% is kept at placement, so the floorplan, the partition views and the top's die
follow the target while the routing question stays open.

Not checked
===========

The crossbar has not been routed at any width. The 20.8, 30.3 and 40.18 um runs were trials
outside the committed floorplan, and their logs were not kept. The cut counts come from
different placements and counting scripts, and only their order of size is relied on.
