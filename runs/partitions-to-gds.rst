=========================
Partitions to GDS
=========================

Both partitions were taken from detailed placement through the clock tree, repair after the
tree, global and detailed routing to M6, antenna check, filler, the final database with
extraction, the GDS merge and the hand-off views (6462d41). Timing below is at SS for setup and
at SS and FF for hold, from the layout tool's own timer on extracted wires unless marked.

Bank
====

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold SS / FF (ps)
     - Cells
     - Note
   * - detailed placement
     - +56.6
     - not timed
     - 13,775
     -
   * - clock tree
     - -89.4
     - -69.2 / -47.2
     - 14,176
     - skew 11.5 ps, latency 386 to 397 ps
   * - repair after the tree
     - +21.2
     - +14.3 / +10.0
     - 17,627
     - 3,223 hold buffers, mostly scan inputs and port inputs
   * - global route, after repair
     - +2.6
     - -6.8 / -4.6
     - 19,095
     - no overflow; 2,257 tracks used from the 15% reserve
   * - final, extracted
     - +21.4
     - +21.5 / +6.5
     - 19,097
     - 0 router markers

The whole sign-off of the bank on this database (30 minutes) failed only ``record``, because
``runs/signoff.csv`` had no row for the bank yet::

    slack: setup +18.2 ps (SS, func), hold +9.1 ps (FF)
    ir_drop_pct 0.213 (limit 1.0), power_mw 58.5, clock_skew_ns 0.022, drc_violations 0

A second whole run on the same database with ``--record`` wrote ``runs/signoff.csv`` and
ended with ``SIGNOFF PASS rfc_bank: 27 passed``; the checks frozen, antenna, rebuilt, levels,
goals and faults had nothing to judge at this level.

An earlier whole run on a database that was being rebuilt had failed ``electrical`` (slew of
0.41 ns on 19 SE pins of the scan enable tree, and four ports that met logic unbuffered) and
``gatesim`` on the synthesized netlist in the run credit_flush. Both were gone in the run on
the finished database: the scan enable tree is repaired with its case analysis lifted and the
ports are buffered in the clock tree stage.

Crossbar
========

The crossbar does not route at the specification's 52%. Global routing of the placed strip
overflowed at every width up to 39.2 um, always at the middle of the hub, where about 1,400
nets cross (the record of the routing cut gives the count):

.. list-table::
   :header-rows: 1

   * - Width (um)
     - Utilization placed
     - Global-route overflow
   * - 22.19
     - 50.4%
     - 24,437 tracks
   * - 30.3
     - 38.3%
     - 3,628 tracks
   * - 37.26
     - 30.2%
     - 150 tracks, at the middle cut
   * - 39.20
     - 28.8%
     - 8 tracks
   * - 41.42
     - 27.2%
     - none; 1 to 5 tracks from the reserve at the core pin window

The strip is now 41.418 um wide, from 1,400 nets over 47 vertical tracks per um on M3 and M5
with 72% of them left to the crossing nets. It routes with 0 markers. The layout tool reads
+4.2 ps of setup and +21.4 / +6.8 ps of hold; the timer that sign-off uses reads +42.5 ps of
setup on the same extracted wires. The worst paths run from rst_sync_n through the hub's gate
to the core handshakes, which have 182 ps between the 0.35 T input and the 400 ps core budget.
Hold repair added 11,091 buffers: every input from a bank or a core port needs 30 to 45 ps of
padding, since its minimum delay counts from the mean clock arrival while the capturing
registers sit behind clock gates 20 to 30 ps later. The utilization miss stands in
``signoff/pending`` with its figure.
