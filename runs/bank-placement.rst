=====================================
Bank placement and the decision cycle
=====================================

The placement of rfc_bank at 14:37 on 2026-12-20 (working RTL of 14:35) ended detailed
placement at SS with WNS -40.8 ps and TNS -8,169 ps. Of 508 failing endpoints, 493 started at
the pending counters of the occupancy unit. The endpoint listing of that database:

::

   violating endpoints: 508
   493 u_occupancy.pending[*][*]$_DFFE_PP_/QN
   15 u_bank_out.rsp_data[*]$_DFF_P_/QN
   end 477 u_plru.bits[*][*]$_DFFE_PP_/D
   end 16 u_occupancy.pending[*][*]$_DFFE_PP_/D
   end 15 rsp_data[*]

The path is logic, not wire: 30 levels in the decision cycle. The pending count is added to the
occupancy in a chain of three FAx1 stages, compared with the quota (ready at 438 ps), selected
by tile and used for the victim choice, and the result then fans out through a buffer tree to
the enables of all 768 pseudo-LRU bits. The flow scripts of 15:00 place the committed RTL
(e749830) with +13.9 ps, but the same paths are the worst, and that run is the baseline below:

::

   Startpoint: u_occupancy.pending[1][0]$_DFFE_PP_
   Endpoint: u_plru.bits[110][1]$_DFFE_PP_
        1    1.92   66.26   31.80  115.24 ^ _12267_/CON (FAx1_ASAP7_75t_SL)
        1    1.75   49.78   26.36  141.60 v _12271_/CON (FAx1_ASAP7_75t_SL)
        1    1.75   65.54   38.53  180.13 ^ _12273_/CON (FAx1_ASAP7_75t_SL)
       15   12.79   28.43   19.63  831.60 ^ rebuffer5332/Y (INVx8_ASAP7_75t_L)
                                  867.49   data arrival time
                                   13.86   slack (MET)

Change
======

The decision cycle was shortened in the RTL, without a new pipeline stage:

1. rfc_occupancy keeps an 11-bit register ``total`` per tile (occupancy plus pending), updated
   at the decision edge with the same deltas as the counters. ``below_quota`` becomes
   ``total < quota_q``, a compare of flops, and the allocation selects between two sums.
2. rfc_plru writes the array one cycle after the decision, from the registers that hold the
   last touch (``last_touch``, ``result_set``, ``last_bits``). The late logic ends at three
   flops instead of 768 enables. The read ahead of the decision takes ``last_bits`` when the
   sets match, so every decision sees the same bits as before.
3. rfc_decide prepares the victim for both quota outcomes from the tag word, and
   ``under_quota`` selects one at the end.
4. The pending counters, which fed nothing after change 1, are removed together with the
   MISS_DEPTH parameter of rfc_occupancy. The netlist does not change.

Every run below is at MISS_DEPTH 16, synthesis through detailed placement, ideal clocks, 5%
derates and 28 ps of setup uncertainty. TNS is 0 in each.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 12 10 34

   * - Run
     - RTL
     - Synthesis cells
     - Placed cells
     - WNS (ps)
     - Worst internal path (ps)
   * - 14:37
     - working RTL of 14:35
     - not recorded
     - not recorded
     - -40.8
     - pending to plru.bits
   * - base, 15:03
     - e749830
     - 10,423
     - 13,441
     - +13.9
     - pending to plru.bits, +13.9
   * - A, 15:12
     - change 1
     - 10,635
     - 13,913
     - +17.9
     - total to plru.bits, +32.2
   * - B, 15:07
     - changes 1, 2
     - 10,562
     - 13,967
     - +53.5
     - total to total, +54.4
   * - C, 15:10
     - changes 1 to 3
     - 10,821
     - 14,055
     - +55.5
     - decide_set to total, +73.2
   * - final, 15:13
     - changes 1 to 4
     - 10,821
     - 14,055
     - +55.5
     - decide_set to total, +73.2

The final placement, rebuilt at 15:18 with the same result:

::

   stage detail wns_ps 55.5 tns_ps 0.0 cells 14055 slvt_pct 2.7 cell_area_um2 2416.9 utilization_pct 53.5 core_um 293.76x91.26

The worst paths are now the ``rsp_data`` ports (+55.5 ps), ``miss_x``, ``miss_y`` and
``miss_ref`` (+57.6 to +61.1 ps) and ``occupancy`` (+62.2 ps), flop-to-port paths that only
placement can improve. SLVT falls from 3.5% to 2.7%. The core grows from 292.90 to 293.76 um
wide, because the floorplan sizes it from the cell area. A global route trial on the final
placement (15:14) ends with no overflow, M6 being the busiest layer:

::

   M6              612688        255423           41.69%             0 /  0 /  0
   Total          3234204        719530           22.25%             0 /  0 /  0

The sign-off bench (workload run) passes on the changed RTL at 136.46 GB/s (15:15), the
stitched netlist is proved equal to the changed RTL, and the bank's own testbench gives port
traces identical to those of the committed RTL at every cycle, at depths 4, 8 and 16.

Not checked
===========

The changes are not yet in a commit at the time of these runs. A proof of the committed RTL
against the new netlist was inconclusive after 1,200 s, because no register relation was found.
For input sequences that the top never sends the two RTLs differ: a second fill for the same
counted entry wrapped the old 5-bit pending counter, while the sum drops by one. Hold is not
timed before the clock tree (21 hold endpoints at ideal-clock placement). If the clock tree and
routing take more than the +73.2 ps of the worst internal path (31 levels), the set-equal vector
of the miss-table entries would be registered one stage earlier. The SRAM Liberty models are
typical-only, so every slack here is an estimate. The 14:37 run's area was not recorded.
