===========================
Bank global-route overflow
===========================

The released bank database ends global routing with 1,279 tracks of overflow on 1,259 gcell
edges, every edge still with a free track, and detailed routing then finishes with 0 router
markers. The global-route stage was rebuilt from synthesis in a separate build folder, with the
scripts of 40c2063, and gave the same figures to the last digit, so the runs below start from
the released repair database. The congestion table of the release run:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              437287         52990           12.12%             2 /  0 / 151
   M4              423283        110428           26.09%             2 /  0 / 111
   M6              474422        264356           55.72%             1 /  0 / 1017
   Total          2631006        739428           28.10%             5 /  0 / 1279

Where the overflow lies
=======================

All of it is on horizontal edges, and almost all of it is in one column, the low macro of way 1
(``u_data_array.g_way[1].u_low``, x 147.7 to 164.5 um). Over the macro it is on M6, the only
horizontal layer there, at most one track on an edge, from the bottom of the macro to its top
and densest above y 60 um. In the 7.26 um strip of rows between the macro's top (y 84 um) and
the die edge it is on M2, M4 and M6, up to two tracks on an edge. The congestion report of the
release run, grouped by region:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Region
     - Edges in the report
     - Tracks
   * - over ``g_way[1].u_low``, M6
     - 790
     - 790
   * - strip above ``g_way[1].u_low``, M2, M4 and M6
     - 242
     - 412
   * - over ``g_way[0].u_low``, M6
     - 55
     - 55
   * - over ``g_way[2].u_high``, M6
     - 12
     - 12
   * - rows between pairs
     - 8
     - 8
   * - strip above a pair channel
     - 2
     - 2

No edge overflows at the decision logic west of the tag SRAM, at the fill buffer, at either pin
edge or in the pair channels at the macros' pin faces. Edges that a power strap crosses are not
over-represented: 624 of the 757 overflowing M6 edges wholly over ``g_way[1].u_low`` have all
nine of their tracks free of straps. The last gcell row at the die's north edge (0.63 um high)
carries 33 tracks, no more than the rows below it in the strip.

Capacity and demand
===================

The router keeps 85% of the free tracks of each 0.57 um gcell and rounds down. On M6 a gcell
holds 8 or 9 tracks, so a strap-free gcell over a macro offers 7 of its 9 tracks, a reserve of
22% where the flow sets 15%. The capacities in the report agree (7 for nine free tracks, 6 for
eight). At the cut x = 154.5 um, through the middle of ``g_way[1].u_low``, the route guides of a
second route of the released global-route database and the wires of the final database count:

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Layer, band
     - Free tracks
     - Router capacity
     - Global route
     - Routed wires
   * - M6 over the macro
     - 1,109
     - 854
     - 868
     - 868
   * - M2, strip
     - 162
     - 135
     - 114
     - 115
   * - M4, strip
     - 151
     - 125
     - 130
     - 128
   * - M6, strip
     - 101
     - 78
     - 82
     - 84
   * - Total
     - 1,523
     - 1,192
     - 1,194
     - 1,195

The cut is full against the router's capacity and holds 78% of the free tracks. There is no
shortage of tracks. The detailed router lays the same wires (1,195) and uses the reserve where
it needs it: of the 147 gcell rows over the macro, 52 carry more M6 wires than the router's
capacity and 15 use every free track, with no marker. Over a macro the M6 reserve has nothing to
serve, since the macro blocks M1 to M4 and no cell pin lies below. The same cut through the high
macro of way 1 (x 134.5 um) carries 1,030 wires in the global route.

The low macro of way 1 carries more because of where the read data is selected. Synthesis builds
the way select of each bit as one four-way AND-OR, and placement puts most of these cells in the
rows between pair 1 and pair 2 (x 164 to 181 um). Of the 1,024 read outputs of the eight data
macros, 616 end there, 334 between pairs 0 and 1, 69 east of pair 2 and 5 at the west end. Way 0
and way 1 read data therefore cross ``g_way[1].u_low`` eastward (407 wires that start at a macro
output, against 269 at the cut through the high macro), and the selected line crosses it again
westward to the response register. Selecting way by way as the bus passes each pair, as the
specification has it (Pins and placement), would cross no pair twice. That is a change of the
RTL or of how synthesis keeps the select, and it was not tried here.

Trials
======

Each trial below reruns the global-route stage from the released repair database, except the
blocked rows, which run from the floorplan. Timing is at global route, setup at SS and hold
at SS and FF. The hold buffers are those that the stage inserts.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 16 12

   * - Trial
     - Overflow (tracks)
     - WNS (ps)
     - Hold SS / FF (ps)
     - Hold buffers
   * - release
     - 1,279
     - +11.3
     - +7.4 / +3.1
     - 120
   * - release, router seed 1
     - 1,287
     - -15.4
     - +13.2 / -1.3
     - 116
   * - release, router seed 2
     - 1,083
     - -56.4
     - -7.6 / -7.6
     - 134
   * - M6 reserve 10%
     - 12
     - -160.7
     - -3.5 / -4.9
     - 198
   * - M6 reserve 10%, seed 1
     - 17
     - -83.2
     - +12.5 / +4.2
     - 122
   * - M6 reserve 10%, seed 2
     - 18
     - -4.6
     - +13.2 / +6.0
     - 131
   * - no M6 reserve
     - 1
     - -109.0
     - +16.2 / +8.1
     - 110
   * - rows above the data macros blocked
     - 609
     - -27.2
     - +13.5 / +0.9
     - 625

A route seed alone moves WNS at global route by up to 68 ps and can leave hold negative, because
setup and hold are repaired on the first route and timed again on the second. A few ps is below
this spread, so no trial can be judged on timing finer than that.

An M6 reserve of 10% (5% gives the same capacity after rounding) lets a gcell over a macro keep
8 of its 9 tracks. The overflow falls to 12 to 18 tracks, in the first draw over the low macros
of ways 0 and 1, and the strip clears, but timing scatters with the seed as the release does,
and in one of three draws the stage inserts 78 more hold buffers. The reserve is set in the
shared stage script, and the crossbar and the top would need the same setting or a level's own
value. With no M6 reserve the router counts the tracks under the straps as free (its M6 resource
is then all 612,688 tracks, and 9,437 edges were short of tracks in the first rounds), so that
run says nothing. Blocking the rows above the data macros moves 1,425 cells into the rows
between the pairs, lowers the overflow to 609 tracks and adds 505 hold buffers, so the strip's
cells are not the cause either.

No change was kept. The overflow is the router's reserve on edges that still have free tracks,
in one column where the read data crosses a macro twice, and the detailed router lays the same
wires with 0 markers.

The bank of release 1.1
=======================

The bank of this release (scan chains ordered by the tree, 7 ps hold margins, crossbar group in
the lower 84 um of the west edge) ends global routing with 2,401 tracks of overflow on 2,357 edges
in the clean-checkout build of 5347979, still none short of tracks, and routes to 0 markers. The
congestion report puts 1,877 of the tracks in x 140 to 170 um, over and above the macros of way 1,
the same column as in 1.0. The cause is the same and was not changed. This section gave 2,101
tracks on 2,060 edges before, which are the figures of the clean checkout of 7960c46, whose bank
differed in the clock leaf of one SRAM. The scan chains' share of the column is in the run record
Scan chains reordered after the tree, section Chain wire of the bank.

Not checked
===========

The congestion map of the open router (``scripts/congestion_map.sh`` on the release database)
was stopped after 30 minutes in its 34th extra round and gave no picture. The region table comes
from the router's own congestion report. No trial was taken through detailed routing, and none
reached sign-off. Free tracks and the router's capacity at the cut are counted from the track
grid and the strap pitch, which match the report's capacities but are not read from the router.
The SRAM Liberty models are typical-only, so every slack here is an estimate.
