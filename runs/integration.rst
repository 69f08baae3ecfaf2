====================================
Integration of the short crossbar
====================================

The short crossbar, the top's port buffers and the fixes found by the review of the short
crossbar (design review, Short crossbar) were combined in one floorplan and built at both
levels. The bank was taken as built with the present flow, and only its abstract was written
again. The crossbar was built from its floorplan to the final database and views, and the top
from synthesis to GDS. Every run used four threads, the crossbar and the checks on CPUs 8 to 11
and the top on CPUs 4 to 7.

Floorplan
=========

The port buffers stand in a column of rows between the die's west edge and the crossbar. With
five buffers in a row, as first built on the long crossbar, the column and its clearance put the
crossbar at x 1.872 um. The window of u_bank0's and u_bank3's pins at the crossbar's ends would
then have had to end 9.5 um from its west end to keep those banks' channel within 12 um, which
leaves fewer slots than the 301 pins of a group. A row holds four buffers, so the column is
1.188 um wide, the 1,228 buffers take rows 502 to 872 (y 135.54 to 235.71 um), and the crossbar
stands at x 1.584 um. Its end-pin window runs from 0.5 to 9.78 um, 303 slots for 301 pins, and
u_bank0 and u_bank3 stay at x 11.904 um.

The crossbar's x is now a setting of its own, which the top reads. Its M5 straps run in step with
the top's, so the slots that skip its own straps also skip the top's beyond the edge. The nearest
M5 end pin lies 0.096 um from a top strap, edge to edge, where 22 pins had lain on a strap's
track. The top's M5 pairs keep 1.0 um from every partition's east edge, the rule that had cleared
35 router markers at the crossbar's east edge (run record Port buffers of the top at the west
edge). The crossbar therefore grew from 53.19 to 54.00 um, and u_bank1 and u_bank2 stepped six
grid steps east to x 58.944 um, 3.36 um from the crossbar. The east strip beside them narrows to
17.28 um, and the die stays at 372.096 um square, since the column's height sets it. The strip's
least width is now 17 um, derived in the specification (Die outline).

Rows west of u_bank0 and u_bank3 carry soft blockages, so global placement no longer puts the
register set's crossing there. The top's M7 grid has one cluster of five pairs on each bank
centre line, x 158.784 um (u_bank0 and u_bank3) and 205.824 um (u_bank1 and u_bank2). Regular
pairs keep step with the western cluster up to x 195.3 um and with the eastern one beyond. The
grid is whole on both nets at the power grid stage.

Crossbar
========

The crossbar (54.00 x 184.68 um) placed at 40.8% with +55.5 ps, reached global route with +7.5 ps
and 1 track of overflow, and routed with no router marker. The final database closes with
+15.1 ps, 28,783 cells and 10,038 hold buffers, 50.1% utilization without fill. Sign-off's
timing, placement and routing groups passed, ten checks::

    PASS  constrained  19 of 19 items passed, 1461 s
    PASS  sdc          20 of 20 items passed, 1465 s
    figures: ... setup_slack_ns=0.037039 hold_slack_ns=0.00446 timed_endpoints=34668 ...
    SIGNOFF PARTIAL rfc_xbar (not signed off): 10 passed

Its ir check passed at 0.24% (1.7 mV) against its share of 1%.

Top
===

The first top route stopped with 3,497 router markers, every one at the crossbar's north and
south edges (y 93.31 and 277.95 um), shorts and cut spacing of M3 to M7 against the crossbar::

    violation type: Short
        srcs: net:_04131_ inst:u_xbar
        bbox = (2.0880, 93.2890) - (2.1060, 93.3500) on Layer M3

The abstract's obstructions are bloated to cover every occupied layer, and the bloat took the
rails' overhang of 0.023 um past the north and south edges onto M1 to M6. Each end pin lay behind
that strip, so no wire could reach it from outside. The views now cut the obstructions on M3 to
M6 back to the outline, and keep M1 and M2 closed where the rails are. The bank's abstract
changed the same way, and its views and GDS were written again from its final database.

The second build routed with no router marker after 527 s. At global route it had 1 track of
overflow, at the south-east corner of u_bank2 (x 352.26 to 352.83, y 92.91 to 93.48 um), and
none in the gap between u_bank3 and the crossbar, which had overflowed before. Before the route
stage aims the partition clocks again, hold at global route failed by 43.6 ps at SS and 30.3 ps
at FF on the crossbar's core outputs, whose reference register was a fill engine flop clocked
late. After it, the partitions' mean arrivals lie within 9.8 ps of the top's at SS and 8.1 ps at
FF::

    partition clocks SS, top mean less partition mean (ps): u_bank0 +9.8 u_bank1 +1.9 u_bank2 +9.0 u_bank3 +3.7 u_xbar +3.8
    partition clocks FF, top mean less partition mean (ps): u_bank0 -8.1 u_bank1 -1.5 u_bank2 +5.3 u_bank3 -3.1 u_xbar -0.8

The final database closes with +8.7 ps setup at SS and +25.8 ps (SS) and +9.2 ps (FF) of hold,
in both modes, by the layout tool's timer. Sign-off's timing group passed but for one item of
the electrical check::

    PASS  slack        45 of 45 items passed, 158 s
    OPEN  electrical   12 of 13 items passed, 157 s
          fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[19],
          scan_in[21], scan_in[22], scan_in[23]
    PASS  clocks       16 of 16 items passed, 394 s

The 1,228 core ports now pass. The four scan inputs are wired straight to scan pins of the banks,
which sign-off reads as logic, and ``make check-port-buffers`` finds a buffer behind each of
them inside the bank.

Power grid
==========

The first ir check stopped at once, because the sign-off configuration still fed the grid at the
bumps of the 390.912-um die::

    ERROR ir           1 of 2 items passed, 553 s
            error drop/VDD: power.sources: ['M9', 34.4, 374.2] lies on no wire of VDD

The sources are now the 192 points of each net that the power grid stage writes for this die
(its bump report). With a cluster on each bank centre line the ir check passed, with the worst
point of both nets at a repeater in the channel west of u_bank3 (x 4.08, y 92.6 um), not on a
bank's centre line::

    PASS  ir           2 of 2 items passed, 695 s
    figures: ir_drop_pct=0.5046 ir_drop_mv=3.532

VDD drops 0.46% and VSS 0.50%, against the top's share of 2%. The crossbar drops 0.24% and the
bank 0.30% in runs of the ir check alone, 1.04% together against 3%. ``make check-ir-split``
takes only whole sign-off runs and failed on these three.

Flat timing
===========

``make check-flat-timing`` linked the three routed netlists with sign-off's extraction of the
top and the crossbar and the flow's extraction of the bank, for which no sign-off run was made.
It met both modes at both corners, and ``make check-clock-skew`` found the mean arrivals of the
levels within 22.1 ps (SS) and 18.6 ps (FF) of each other::

    flat func SS: setup 12.5 ps, hold 16.4 ps
    flat shift SS: setup 689.9 ps, hold 16.4 ps
    flat func FF: setup 181.9 ps, hold 4.5 ps
    flat shift FF: setup 788.2 ps, hold 4.5 ps

The worst hold at FF is a scan input of the crossbar's response queue for u_bank2. The table
gives the worst bit of every bank port in each of the four contexts, setup at SS and hold at FF,
in the functional mode. Every bit is in the check's per-port tables.

.. csv-table:: Bank port slack in ps, flat, functional mode
   :header: Port, Direction, Bits, Setup u_bank0, Setup u_bank1, Setup u_bank2, Setup u_bank3, Hold u_bank0, Hold u_bank1, Hold u_bank2, Hold u_bank3

   ``fill_credit``, output, 1, 528.6, 335.7, 402.0, 368.4, 108.3, 173.8, 158.3, 157.5
   ``fill_error``, input, 1, 239.7, 396.8, 513.7, 483.4, 227.1, 166.0, 113.1, 108.8
   ``fill_valid``, input, 1, 297.0, 402.8, 538.1, 564.7, 180.6, 150.5, 91.7, 63.6
   ``flush_done``, output, 1, 266.6, 418.4, 432.3, 275.5, 225.1, 156.2, 142.7, 201.1
   ``flush_valid``, input, 1, 213.5, 324.7, 421.7, 559.1, 258.5, 214.2, 167.6, 75.1
   ``lookup_credit``, output, 1, 609.2, 637.4, 634.1, 520.5, 59.1, 41.3, 43.0, 105.2
   ``lookup_valid``, input, 1, 594.1, 575.9, 568.5, 487.2, 47.3, 64.0, 69.7, 112.7
   ``miss_valid``, output, 1, 481.7, 458.1, 525.3, 279.3, 129.0, 138.0, 109.7, 200.6
   ``rsp_credit``, input, 1, 584.1, 612.2, 582.2, 491.9, 51.0, 48.0, 61.8, 110.7
   ``rsp_valid``, output, 1, 605.9, 638.7, 642.0, 537.9, 61.0, 40.6, 39.9, 98.6
   ``rst_n``, input, 1, 555.7, 584.6, 544.8, 541.4, 55.0, 60.8, 99.0, 85.6
   ``scan_en``, input, 1, none, none, none, none, none, none, none, none
   ``fill_data``, input, 256, 159.1, 312.1, 449.2, 310.3, 200.5, 145.5, 94.2, 84.1
   ``fill_entry``, input, 4, 216.3, 369.8, 495.7, 519.2, 204.3, 151.6, 96.4, 66.1
   ``flush_mask``, input, 4, 237.6, 353.3, 438.9, 520.8, 225.9, 181.8, 129.4, 75.2
   ``lookup_core``, input, 2, 570.8, 608.2, 571.4, 427.3, 37.2, 43.3, 60.4, 109.3
   ``lookup_ref``, input, 2, 541.8, 603.0, 578.8, 469.0, 37.4, 45.7, 62.5, 107.1
   ``lookup_tag``, input, 8, 511.8, 584.3, 557.6, 401.8, 38.7, 42.8, 58.4, 109.1
   ``lookup_x``, input, 9, 540.4, 582.5, 562.6, 441.1, 44.5, 44.0, 59.4, 101.2
   ``lookup_y``, input, 10, 531.3, 591.9, 572.3, 450.0, 41.9, 42.7, 59.5, 94.3
   ``miss_entry``, output, 4, 399.1, 445.0, 280.2, 367.6, 163.7, 122.1, 160.1, 155.6
   ``miss_ref``, output, 2, 413.2, 491.0, 294.4, 288.9, 165.0, 125.2, 110.4, 201.1
   ``miss_x``, output, 9, 400.3, 473.9, 383.6, 268.5, 164.0, 108.3, 110.4, 156.2
   ``miss_y``, output, 10, 402.6, 363.6, 369.3, 270.4, 163.0, 87.8, 114.0, 156.0
   ``occupancy``, output, 44, 241.2, 214.7, 264.1, 202.2, 160.6, 133.2, 118.2, 177.2
   ``quota``, input, 44, 186.5, 275.3, 382.9, 517.1, 228.3, 178.4, 134.6, 60.7
   ``rsp_core``, output, 2, 564.0, 585.0, 586.6, 504.4, 70.1, 51.7, 54.0, 107.7
   ``rsp_data``, output, 264, 388.3, 516.2, 546.6, 374.4, 72.3, 40.3, 29.6, 45.6
   ``scan_in``, input, 4, 220.1, 266.0, 276.4, 189.1, 35.6, 27.5, 20.0, 69.4
   ``scan_out``, output, 4, 67.4, 21.1, 31.4, 12.5, 141.4, 172.9, 125.3, 146.6

The lowest setup figure is a scan output of u_bank3 (+12.5 ps) and the lowest hold figure a scan
input of u_bank2 (+20.0 ps). The far banks, u_bank0 and u_bank3, keep at least 374 ps of setup
on their crossbar groups (lookup and response), and every crossbar group keeps at least 29.6 ps of
hold at FF. No register was added, so the hit latency stays at 10 cycles.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Before (short crossbar, top at global route)
     - After (integrated, routed)
   * - die
     - 372.096 um square, 138,455 um2
     - 372.096 um square, 138,455 um2
   * - crossbar outline
     - 53.19 x 184.68 um, x 0.432 um
     - 54.00 x 184.68 um, x 1.584 um
   * - port buffers of the top
     - none, core ports wired straight to the crossbar
     - 1,228 in a column of 307 rows
   * - cells: bank, crossbar, top (layout tool)
     - 17,941, not recorded, not routed
     - 17,941, 28,783, 29,021
   * - hold buffers: bank, crossbar, top
     - 3,746, not recorded, not routed
     - 3,746, 10,038, 10,222
   * - crossbar setup / hold at FF (ps)
     - +5.6 / +6.2 (layout tool, extracted)
     - +37.0 / +4.5 (sign-off)
   * - top setup / hold at FF (ps)
     - -1.8 / -75.5 at global route, before the clock trim
     - +8.7 / +9.2 (layout tool); sign-off's slack check passed
   * - flat hold at FF (ps)
     - not run
     - +4.5
   * - static IR drop, top
     - not run
     - 0.46% VDD, 0.50% VSS (limit 2%)
   * - top global-route overflow
     - 4 tracks, 3 in the gap south of the crossbar
     - 1 track, at the south-east corner of u_bank2
   * - top router markers
     - not routed
     - 3,497, then 0 with the cut-back abstracts
   * - make check-pins
     - 602 faults at the crossbar
     - passed at every level

Open points
===========

* Sign-off's port_buffers item fails on four scan inputs wired straight to bank pins.
* The top's hold repair inserts 10,222 buffers, 4,015 of them at partition pins where the routed
  hold slack is 190 ps or more. They were placed at global route, when the partition clocks
  were still 30 to 44 ps off, and stay after the route stage's trim.
* Not run on this build: the bench on the final netlists, equivalence, drc, lvs, antenna, the
  top's placement and routing groups of sign-off, and the bank's sign-off timing.
