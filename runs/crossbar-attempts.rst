============================================
Crossbar outline attempts and the 372-um die
============================================

The crossbar routed only as a strip 41.418 um wide and 371.25 um tall, placed at 27.2% and
routed at 34.6% against the specification's 52%, and the strip pushed u_bank0 east until the
notch set the die at 390.912 um square. Three attempts of different kinds were judged at the
crossbar's global route, each with the frozen RTL, the unchanged constraints and the one bank
master with its pin assignment. Timing is the layout tool's own, setup at SS and hold at SS and
FF, on global-route wires unless marked. Every run used CPUs 8 to 10 with four threads.

Nets at the horizontal cuts
===========================

``scripts/cut_nets.tcl`` reads a placed crossbar and counts, every 5 um, the signal nets whose
pins lie on both sides of a horizontal cut. It also gives a data-flow bound from the pin groups
alone. Each bank's 264-bit queue head feeds the response multiplexer of every core, and each
core's 29-bit request feeds the arbiter of every bank (32 bits towards the bank). A multiplexer
may stand on either side of the cut, so each direction carries at least the smaller of its
inputs and outputs, plus four request, grant and queue control wires for every core and bank
pair that the cut separates. A group counts on the side of its pins' mean height.

.. list-table:: Column strip, 41.418 x 371.25 um (detailed placement of 1bdfb1d)
   :header-rows: 1

   * - Cut y (um)
     - 50
     - 100
     - 140
     - 160
     - 185
     - 210
     - 235
     - 280
     - 325
   * - Nets crossing
     - 229
     - 476
     - 912
     - 1,209
     - 1,366
     - 1,159
     - 682
     - 342
     - 275
   * - Data-flow bound
     - 312
     - 312
     - 624
     - 917
     - 1,204
     - 917
     - 312
     - 312
     - 312

.. list-table:: Crossbar beside u_bank1 and u_bank2, 53.19 x 184.68 um (attempt 2, run 2d)
   :header-rows: 1

   * - Cut y (um)
     - 10
     - 30
     - 50
     - 70
     - 90
     - 110
     - 130
     - 150
     - 170
   * - Nets crossing
     - 402
     - 510
     - 656
     - 1,037
     - 1,410
     - 1,075
     - 705
     - 526
     - 425
   * - Data-flow bound
     - 312
     - 312
     - 624
     - 917
     - 1,204
     - 917
     - 624
     - 312
     - 312

The middle cut carries 1,204 wires by the data flow alone (two banks' queue heads in each
direction, 1,056 wires, with the requests and controls), and the placements reach 1,366 to
1,410 with buffers and the register set. No outline changes that figure: it is set by the four
cores sitting two on each side of the middle. Away from the middle the strip carried up to three
times its bound, because its arms were long, so the cut needs width only at the hub.

Attempt 1, strip width
======================

The width sweep of the column strip is recorded in Crossbar routing at the middle cut and
Partitions to GDS: 24,437 overflowing tracks at 22.19 um, 3,628 at 30.3 um, 150 at 37.26 um,
8 at 39.20 um and none at 41.418 um, where the die became 390.912 um square.

Attempt 2, a crossbar beside u_bank1 and u_bank2
================================================

The crossbar is as tall as u_bank1, the gap and u_bank2 (684 rows, 184.68 um). u_bank1 and
u_bank2 face its east edge as before. The groups of u_bank0 and u_bank3 (301 pins each) leave by
the north and south edges in a window of 10.3 um at the west end, on every second M3 track and
every M5 track clear of the straps. u_bank0 and u_bank3 stand at x 11.904 um, 43.8 um west of the
other banks in run 2d, so that the top's channel from the die's west edge to them is 11.904 um wide. Each
outer group runs about 93 um through that channel to the bank's unchanged west-edge pins. The
chains' pins face the gaps beside the crossbar's ends, and the top moves a chain's scan ports to
the side of the middle channel where the partition's scan pin lies. The placement regions follow
the data flow: u_bank0's and u_bank3's arms across the ends, the hub at the core window on the
west, and u_bank1's and u_bank2's arms east of the hub.

The first sizing (2a) kept 52% at placement, with the 7% growth of placement, and gave a
44.388-um crossbar. It placed at 49.8% but routed at 61.4%, because hold repair adds about
11,000 buffers (5,035 um2 against 4,079 um2 placed), and the utilization check then failed::

    rfc_xbar: utilization 61.4% of 44.4 x 184.7 um on build/attempt2/rfc_xbar/final.def
    FAULT utilization 61.4% is more than 3 points from 52%

From 2b on, the width allows for the growth up to the routed layout (28%), which gives
53.19 um. The placed crossbar is then at 41.5%, which the floorplan check flags when it is run on
the crossbar's placement (CI runs it on the bank), so the two checks cannot both hold the
crossbar within 3 points of 52% while hold repair adds 10 points. The die stays 372.096 um
square, and the east strip beside u_bank1 and u_bank2 is 20.5 um wide (66 um beside u_bank0 and
u_bank3, where it is needed only to clear the notch).

.. list-table::
   :header-rows: 1

   * - Run
     - 2a
     - 2b
     - 2c
     - 2d (kept)
   * - Crossbar (um)
     - 44.388 x 184.68
     - 53.19 x 184.68
     - 53.19 x 184.68
     - 53.19 x 184.68
   * - Change
     - 52% at placement
     - 52% when routed
     - chain pins in 6 um at the east end
     - crossbar at x 0.432, window 10.3 um
   * - Utilization placed / routed
     - 49.8% / 61.4%
     - 41.5% / 51.6%
     - 41.5% / 52.2% (global route)
     - 41.5% / 52.0%
   * - Crossbar WNS placed / global route (ps)
     - +48.9 / +11.6
     - +52.1 / +9.9
     - +52.9 / +3.9
     - +53.5 / -6.3
   * - Crossbar hold SS / FF, global route
     - +18.1 / +7.8
     - +22.9 / +7.2
     - +21.6 / +2.5
     - +25.0 / +7.3
   * - Crossbar overflow (tracks)
     - 0
     - 0
     - 0
     - 1
   * - Crossbar routed, extracted: markers, setup, hold SS / FF
     - 0, +15.3, +17.7 / +7.2
     - 0, +16.9, +26.6 / +5.0
     - 0, +15.1, +20.7 / +9.1
     - 0, +5.6, +25.2 / +6.2
   * - Top WNS placed / global route
     - +76.1 / +23.1
     - +91.7 / +30.3
     - +45.7 / +3.9
     - +80.1 / +1.4
   * - Top hold SS / FF, global route
     - +26.0 / -11.8
     - +22.4 / +7.7
     - -17.2 / -18.0
     - -35.2 / -18.9
   * - Top overflow (tracks)
     - 4
     - 5
     - 0
     - 3

The top used the crossbar's views written from its globally routed database
(``scripts/placed_views.sh``), so its timing is an estimate. With the routed views of 2d the
top read -1.8 ps of setup, -77.3 / -75.5 ps of hold and no overflow at global route. Its hold
fails sit on the crossbar's core outputs (2d) and on the top's own AHB inputs and crossing paths
(2c), against the top's mean port-register arrival, before the route stage trims the
partitions' clocks. The top
of 1bdfb1d reads -1.5 ps at the same point. The margins are thin at both levels. Small changes
of the chain pins and the placement density of 2a (runs B to E) gave 0 to 6 overflowing tracks
and -5.3 to +11.6 ps at the crossbar's global route::

    B  chain pins 6 um at the east end          +6.3 ps, 2 tracks
    C  as B, placement density margin 0.04      -5.3 ps, 0 tracks
    D  as B, margin 0.07                        -2.0 ps, 2 tracks
    E  chain pins over the east half, 0.04      -2.9 ps, 6 tracks

Rows west of u_bank1 and u_bank2 in the gaps at the crossbar's ends were also taken out once.
Repair then packed its buffers at the rows' new west end, and the top overflowed by 16 tracks.

The congestion map of 2d (the open router's own global route of the same database, which also
reads no overflow) has 1,096 of 30,132 gcells above 90% of their capacity, all in the hub at the
core window, and none above it. In the 44.388-um crossbar of 2a there were 1,588 such gcells.

Channel wires to u_bank0 and u_bank3
------------------------------------

``scripts/channel_timing.sh`` times each bank's crossbar group through the top. Run 2d, with
the crossbar's routed views, at global route:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup slack (ps)
     - Top wire and repeaters (ps)
     - Hold SS / FF (ps)
     - Repeaters
     - Worst transition (ps)
   * - u_bank0 lookup
     - +513.6
     - 91.2
     - +115.5 / +29.1
     - 0
     - 94.2
   * - u_bank0 response
     - +370.0
     - 223.9
     - +121.8 / +69.3
     - 768
     - 87.5
   * - u_bank3 lookup
     - +370.1
     - 206.7
     - +233.1 / +105.7
     - 0
     - 59.5
   * - u_bank3 response
     - +432.4
     - 182.8
     - +90.8 / +44.5
     - 635
     - 140.2
   * - u_bank1 and u_bank2, all groups
     - +533.1 at least
     - 0.3 at most
     - +78.9 / +26.7 at least
     - 0
     - 157.1 at most

The top's share of a partition path is 0.45 T, 422 ps, and the worst channel path takes 224 ps.
No register is added, so the hit stays at 10 cycles in every bank. The bench was not run, since
the RTL is unchanged.

The first top placement had no rows in the 11.9-um channels, because rows under 14 um were cut.
Repair then put the channel nets' buffers into the far rows of the gaps between banks and the
east strip, with detours of up to 15 buffers::

    u_xbar/bank3_rsp_credit to u_bank3/rsp_credit   15 buffers   slack -339.86 (VIOLATED)

Kept as plain wires, the same nets met timing (+47.5 ps at the top) but broke the transition
limit at 35 pins, because the bank's response drivers are sized for 5 fF::

    u_xbar/bank3_rsp_core[0]   limit 305.34   slew 405.41   slack -100.08 (VIOLATED)

The channel rows are now kept (rows of 10 um and more), and repair buffers the response nets in
the channel: about 700 repeaters for each outer bank, and no transition fault.

The first detailed route of the top (2c) stopped at once::

    [ERROR DRT-0073] No access point for u_xbar/bank0_lookup_y[0] (rfc_xbar). 262 pins have none

The crossbar stood at x 0.384 um, which is on the M5 tracks but not on the M3 tracks (0.036 um),
so every M3 end pin lay between tracks. It now stands on a 0.144-um grid (x 0.432 um), and all
618 end pins of 2d lie on their tracks. The top was not routed again, because its global-route
timing of 2d is not within a few ps of met.

Attempt 3, a hub that widens beside u_bank1 and u_bank2
========================================================

The specification names two other shapes. A hub split over two levels moves part of the hub,
such as the response multiplexers and core response registers, to another level. The crossbar's
ports are those of the frozen RTL, and the split would add 1,056 queue-head outputs and 32
request and grant ports and remove 1,060 core response outputs, so it needs an RTL change and a
new review. It was not built.

A crossbar that is wide only beside u_bank1 and u_bank2 needs no RTL change, only an outline of
eight corners: 22.194 um wide beside u_bank0 and u_bank3 and 41.418 um wide from y 92.34 to
278.64 um, 371.25 um tall. u_bank0 and u_bank3 then stand at x 24.768 um, 8.568 um clear of the
notch, u_bank1 and u_bank2 at 43.968 um, and the die is 372.096 um square with a 32.3-um east
strip. The crossbar's trial scripts (not kept) took it to global route. The hub's rows at the two
steps had to go, because the grid leaves no rail on a step of the outline::

    [ERROR PSM-0069] Check connectivity failed on VDD.

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 3
   * - Core area
     - 11,821 um2
   * - Utilization placed / global route
     - 35.4% / 43.9%
   * - WNS placed / global route (ps)
     - +50.1 / -13.9 (``rst_sync_n`` to the core handshakes)
   * - Hold SS / FF (ps)
     - +21.9 / +8.8
   * - Overflow (tracks)
     - 3 (step corner, core window, upper arm)
   * - Most nets at a cut
     - 1,394 at y 185 um (bound 1,204)

It was not taken to the top. Its abstract comes out as the bounding box, with every layer closed
over it::

    SIZE 41.418 BY 371.25 ;   OBS  LAYER M1 ... RECT -0.042 -0.023 41.46 371.273

so u_bank0 and u_bank3 cannot stand in the cut-outs without an abstract of the outline itself.
Its core is also 20% larger than that of attempt 2 (11,821 against 9,823 um2), because the arms
are sized by the die, not by their cells.

Reproduction
============

Each run's folder under ``build/`` started with copies of the synthesized netlists of the
crossbar and the top and of the bank's views from ``build/flow``. Run 2d, with the scripts as
they stand::

    make BUILD=build/attempt2d CPUS=8-10 THREADS=4 xbar-final xbar-views
    make BUILD=build/attempt2d CPUS=8-10 THREADS=4 -o build/attempt2d/rfc_bank/views/rfc_bank.lef top-groute
    scripts/channel_timing.sh build/attempt2d CPUS=8-10 THREADS=4
    scripts/cut_nets.sh build/attempt2d rfc_xbar detail CPUS=8-10
    scripts/congestion_map.sh build/attempt2d rfc_xbar groute M6 CPUS=8-10

The top's runs on views from the crossbar's global route took ``scripts/placed_views.sh BUILD
rfc_xbar`` after ``xbar-groute`` and ``-o`` on the crossbar's abstract as well.

Outcome
=======

Attempt 2 (run 2d) is kept. The die is 372.096 um square (138,455 um2), the crossbar routes
with no marker at 52.0% utilization, and the die goal of the top is met by construction.

Not checked
===========

- The top was not routed after the pin fix, so its clock trim, hold and detailed routing with
  this crossbar are open, and so are its IR drop and sign-off. The power grid of the top still
  centres its M7 straps on one bank's middle, which now differs between the two pairs of banks.
- The project's pin check (``make check-pins``) still expects every bank group on the
  crossbar's east edge and reports 602 faults for the north and south groups. The floorplan
  check, run on the placed crossbar of 2d, reports the 618 end pins as on an inside edge and on
  M3 or M5, besides the placed utilization::

      FAULT port bank0_lookup_valid is on the inside edge, not the east
      FAULT utilization 41.5% is more than 3 points from 52%
- No sign-off, flat timing or bench run was made on these layouts.
