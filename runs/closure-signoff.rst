==================================================
Whole sign-off of the short crossbar's layout
==================================================

The layout of afb714c combines the one flow for every level (both modes in every shared stage,
an ECO stage, a shallower partition clock tree), hold repair only at endpoints that miss their
margin, the crossbar beside u_bank1 and u_bank2 only, the top's column of port buffers and a
top buffer at every port wired to a partition pin, and the RTL fix of review row 22. Each level
was built to GDS with ``make LEVEL-handoff`` or ``make top-gds`` from the committed scripts and
went through a whole sign-off run with ``--record``, the partitions first. The project's checks
ran on the same databases and sign-off runs.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells placed
     - Hold buffers
     - Power (mW)
     - IR drop
   * - rfc_bank
     - SIGNOFF PASS, 27 passed
     - +57.1
     - +5.1
     - 17,155
     - 2,959
     - 58.1
     - 0.29%
   * - rfc_xbar
     - SIGNOFF PASS, 26 passed
     - +44.6
     - +4.3
     - 28,143
     - 9,398
     - 11.6
     - 0.24%
   * - rfc_top
     - SIGNOFF PASS, 29 passed
     - +37.2
     - +6.9
     - 24,278
     - 5,273
     - 248.8 in all
     - 1.31% VDD, 1.63% VSS

The same levels before this work (layouts of 6462d41 and 1bdfb1d, whole sign-off runs of the
first full pass):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells placed
     - Hold buffers
     - Power (mW)
   * - rfc_bank
     - +18.2
     - +9.1
     - 18,752
     - 4,363
     - 58.5
   * - rfc_xbar
     - +32.3
     - +8.8
     - 32,874
     - 12,850
     - 12.8
   * - rfc_top
     - +32.3
     - +10.2
     - 24,964
     - 8,160
     - 248.8 in all

Hold buffers fell by 32% in the bank, 27% in the crossbar and 35% at the top. The hold slack
left at FF is smaller, because the repair no longer pads past its margin.

Project checks
==============

Flat timing (``make check-flat-timing``, each level's sign-off parasitics) is met in both modes
at both corners::

    flat func SS: setup 36.8 ps, hold 14.4 ps
    flat shift SS: setup 690.4 ps, hold 14.4 ps
    flat func FF: setup 193.7 ps, hold 4.3 ps
    flat shift FF: setup 788.5 ps, hold 4.3 ps

The worst hold is inside the crossbar, at a scan input of a response queue entry, with the same
4.3 ps as the crossbar's own run. Before this work the flat hold at FF was +6.5 ps, on a core
response output. The worst bit of every bank port in each of the four placed contexts is
positive at both corners. The least margins are:

.. list-table::
   :header-rows: 1

   * - Corner, check
     - u_bank0
     - u_bank1
     - u_bank2
     - u_bank3
   * - SS setup (fill_data)
     - +148.6
     - +276.3
     - +467.2
     - +343.7
   * - FF hold (rsp_data)
     - +53.5
     - +20.7
     - +30.3
     - +31.6
   * - FF hold (scan_in)
     - +47.7
     - +29.1
     - +12.5
     - +64.4

Clock arrival across levels (``make check-clock-skew``): the mean arrivals at the port
registers of every level spread by 17.2 ps at SS and 12.8 ps at FF, against 30 ps. Scan shift,
the four-state reset check, utilization (bank 54.6%, crossbar 49.5% routed), SLVT share (2.2%,
0.6% and 16.9%), pins, channels (11.904 um at most), layers and the power sources pass.

The top's run passed goals with a die of 372.096 um a side (138,455 um2 against 138,456), the
levels check with both partitions' own passed runs, and drc with 0 judged markers. Its clock
skew is 29.0 ps and its port skew 13.7 ps. The whole runs took 20 minutes (bank, 6 cores), 29
minutes (crossbar, 7 cores) and 41 minutes (top, 12 cores).

Not run on this layout: ``make handoff``. These runs were made in a working tree whose build
folder held earlier stages, not from a clean checkout.
One ``make signoff`` of a clean checkout of ddaf13c later rebuilt these layouts and repeated
every figure above exactly (run record Clean-checkout sign-off and release 1.0).
