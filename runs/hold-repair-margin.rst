======================================
Hold repair beyond its margin
======================================

The routed top of 1bdfb1d carried 8,160 hold buffers in 24,959 cells. On the final database the
worst hold slack through them averaged 45 ps for port inputs, 96 ps for paths from partition
pins and 30 to 34 ps for scan and register paths at FF, against a repair margin of 10 ps and 8 ps
of uncertainty. The census (``make report-hold-buffers``) showed that clock gates were not late,
so the stage databases were opened to see where the buffers came from.

Where they were added
=====================

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold buffers added
     - Log
   * - repair, placement estimates
     - 3,329
     - the repair stops at its buffer cap (20% of the cells)
   * - global route
     - 4,413
     - 1,531 endpoints, worst hold -7.7 ps at FF before, TNS -72.6 ps
   * - route, extracted wires
     - 425
     - 1,626 endpoints that already met hold padded further

Sample paths, hold slack at FF and SS in ps, with the buffers on each path:

.. list-table::
   :header-rows: 1

   * - Stage
     - axi_rdata[116] to g_slot[0].data_q[116]
     - u_bank1 occupancy[2] to snapshot_occupancy[46]
   * - clock tree
     - -52.8 / -82.0, 0
     - +16.9 / +22.7, 0
   * - repair
     - +24.7 / +68.5, 8
     - +17.1 / +23.1, 0
   * - global route, first timing
     - +18.9 / +64.4, 8
     - -14.0 / -23.3, 0
   * - global route, after repair
     - +43.4 / +98.3, 9
     - +140.8 / +248.1, 12
   * - final, extracted
     - +45.0 / +102.3, 9
     - +145.8 / +250.8, 12

Causes
======

The hold repair at global route and on extracted wires pads well past its margin, endpoints
that already meet it included. Replayed from the repair stage's database, the global route
stage's hold repair added 4,372 buffers as the flow ran it, 1,427 when told to repair only the
endpoints that miss, and 1,118 with a margin just under 0. An endpoint at +39.8 ps got four more
buffers, and one pass put six on an 11 ps miss.

The global route estimates also put the top's clock tree 33 ps (FF) later than extraction, while
the partitions' short clock branches moved much less. Paths from partition pins to the top's
registers then missed hold by 14 to 26 ps at global route and met it by 10 to 22 ps on
extracted wires. Reading the extraction rules into the estimates removes these misses, but cost
11 to 26 ps of setup in the runs below, so it was not taken.

Refuted: a different mean arrival at repair time (the reference register lies 0.4 to 2.7 ps
from the mean in every stage), mixed corners (each scene times the partitions by its own view),
and the partitions' clock trim (it makes partition-to-top hold worse, not better).

Fix and runs
============

The stages from global route on repair hold only where it misses the margin, through the
layout hook (``tools/README.rst``). The top's stages were run again from its stage databases
with the scripts of that time, changing only the hold repair. Figures are the flow's own final
report in both modes.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Cells
     - Setup SS
     - Hold FF / SS
   * - baseline
     - none
     - 8,160
     - 24,959
     - +32.4
     - +10.6 / +27.2
   * - global route only
     - missed endpoints only at global route
     - 6,148
     - 22,943
     - +31.1
     - +9.7 / +22.5
   * - kept
     - and on extracted wires
     - 4,792
     - 21,587
     - +31.1
     - +6.1 / +9.8
   * - no repair at placement
     - kept, margin 0 at global route, no hold repair after the tree
     - 3,553
     - 20,395
     - +7.3
     - +5.1 / +8.7
   * - rules in the estimates
     - kept, extraction rules from the repair stage on
     - 4,555
     - 21,213
     - +21.1
     - +5.2 / +8.4

In the kept run the census gives port inputs 1,870 buffers at 28.2 ps mean slack (2,429 at 45.3
before), scan 2,263 at 19.9 (3,275 at 30.0), partition pins 236 at 36.0 (1,496 at 96.0) and
register paths 413 at 17.9 (874 at 33.5).

The bank rebuilt with the fix and the shallower tree of the one-flow record has 2,959 hold
buffers (3,746 with the tree alone, 4,363 before either), with the flow's final setup +29.1 ps
at SS and hold +5.2 ps at FF. Not measured here: sign-off and flat timing on the what-if runs,
and why the repair overshoots at the endpoints that miss.
