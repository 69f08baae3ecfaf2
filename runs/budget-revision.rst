================================================
Budget revision, the top's grid and flat timing
================================================

The first whole sign-off of the top (Top to GDS, first sign-off) and the first flat timing of
the routed levels each found a fault that the partitions' own runs could not see. Both were
mended, and the crossbar and the top were rebuilt. The bank is unchanged (6462d41).

Crossbar hold at the core ports
===============================

The top met hold at the crossbar's core inputs only because its trim clocked the crossbar
17 ps early. Flat timing of the three routed levels (``make check-flat-timing``, each level's
final netlist and extracted parasitics) then failed hold at FF by 2.8 ps on 15 core response
outputs. With the crossbar's core inputs padded and the crossbar no longer early, the same
outputs failed by 5.7 ps::

    core2_rsp_data[103] (output)   required 333.51   actual 327.77   slack -5.74 (VIOLATED)
    launch  u_xbar/u_rsp_arbiter2.rsp_data[103]  clock at 280.97 ps, gated, 22 ps before the crossbar's mean
    capture reference  u_bank1/u_fill_seq.g_buffer[1].line_q[136]  clock at 330.75 ps (late)

The two clock paths share only the root, so the derates of both trees count in full. The
crossbar now keeps the margin itself, by a minimum input delay of -20 ps on its core inputs
(8e74510) and a minimum output delay of -15 ps on its core outputs (1bdfb1d), and the top aims
every partition at its own mean arrival. A first attempt (9b6dfbf) set the output delay to
+15 ps, which relaxes output hold instead. The crossbar's whole sign-off failed it at once::

    FAIL  sdc  output_delay/func: core0_req_ready, core0_rsp_data[0], core0_rsp_data[100] and
               1061 more: [0.015, 0.4] ns against the mean clock arrival at SS (min at most 0, max at least 0.4)

The flat hold of that attempt came out at +0.7 ps only because the top's trim had left the
crossbar 1.6 ps late at FF in that build.

.. list-table::
   :header-rows: 1

   * - Run
     - Crossbar cells
     - Crossbar setup SS / hold FF (ps)
     - Top trim of u_xbar, ps early at SS / FF
     - Top sign-off hold (ps)
     - Flat hold FF (ps)
   * - before (6462d41, e9cf9bc)
     - 31,078
     - +5.6 / +6.8
     - aim 17
     - +0.18
     - -2.8 (core2_rsp_data[103], 15 outputs)
   * - core inputs only (8e74510)
     - 32,534
     - +2.4 / +9.6
     - +12.0 / -1.6 (aim 0)
     - +10.4
     - -5.7 (core2_rsp_data[103])
   * - outputs at +15 ps, wrong sign (9b6dfbf)
     - 32,350
     - +1.9 / +8.7
     - +1.4 / -1.6 (aim 0)
     - +8.3
     - +0.7 (core2_rsp_data[103])
   * - core inputs and outputs (1bdfb1d)
     - 32,874
     - +3.9 / +9.1
     - +9.1 / +2.9 (aim 0)
     - +10.2
     - +6.5 (core3_rsp_data[39])

Crossbar setup and hold are the layout tool's own figures at the final stage, the top's hold is
sign-off's slack check on the top with the partitions' views, and the flat hold is the worst
over both modes at FF.

The top's power grid
====================

Sign-off gives each bank its own run's power, 58.46 mW or 83.5 mA at 0.7 V, and draws it from
the bank's 18 M6 supply pin rows on the instance's centre line. The four banks share that line
(x = 190.848 um), which therefore carries about 0.92 mA per um. In the old grid each row's
current ran 1.96 um along a 0.288 um M6 pin and through a six-cut V6 array to the nearest M7
strap, and the M8 straps (1.6 um every 21.6 um) covered 7% of the layer for each net. The new
grid (763aab9) puts a group of five M7 pairs over the line with a VDD strap on it, sets the
regular M7 straps in step with it, widens M8 to 2.0 um every 6.0 um and M9 to 2.0 um, and gives
the M6 to M7 arrays a cut pitch of 0.078 um (28 cuts for 6). The bump pattern is unchanged.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Source
   * - first grid
     - 8.59%
     - 6.43%
     - whole sign-off of the top, 0c68e68 layout
   * - group off the line by 0.272 um
     - 1.96%
     - 1.49%
     - the same analysis outside sign-off, on a trial layout
   * - five pairs, VDD on the line (kept)
     - 1.94%
     - 1.52%
     - the same analysis outside sign-off
   * - eight pairs
     - 1.87%
     - 1.84%
     - the same analysis outside sign-off; the outer straps crowd the regular VSS straps
   * - five pairs, routed trial top
     - 1.90%
     - not finished
     - sign-off's ir check alone

With M8, M9 and V8 taken as ideal, the kept grid drops 0.30% on VDD and 0.55% on VSS, so most
of what is left lies in the spread through M8 and M9 between the bumps. The trial top routed
with no global-route overflow and 0 router markers, with M7 use at 2.86% (2.69% before).

The 465 V6 spacing markers of the first sign-off came from the rail stacks in the channels,
whose V6 cuts stood 34 nm apart; those stacks already had the wider cut pitch when this grid
was built, and every V6 array of the trial layout has cuts at least 46 nm apart.

Whole sign-off of the crossbar and the top
==========================================

The rebuilt crossbar (1bdfb1d) passed its whole sign-off with ``--record`` (SIGNOFF PASS, 26
checks): setup +32.3 ps, hold +8.8 ps at FF, IR drop 0.22%, 12.84 mW. The top was rebuilt on it
with the new grid (7 minutes to GDS, 24,964 cells, setup +32.4 ps and hold +10.6 ps by the
layout tool's timer) and signed off with ``--record`` and ten jobs in 65 minutes, most of them
in drc::

    SIGNOFF OPEN rfc_top (not signed off): 28 passed; open: electrical
    OPEN  electrical  fail port_buffers: 1228 ports meet logic with no buffer or pad between [open: tool: ...]
    PASS  ir          drop/VDD 1.8984 % (at most 2), 13.3 mV at u_bank2 (190.848, 148.641)
                      drop/VSS 1.4761 % (at most 2), 10.3 mV at u_bank0 (190.848, 334.881)
    PASS  drc         the deck ran on 320 of the die's 1600 windows
    setup_slack_ns 0.032322, hold_slack_ns 0.010202, power_mw 248.8

.. list-table::
   :header-rows: 1

   * - Check
     - First whole sign-off
     - This run
   * - structure, crossings
     - fail
     - pass (entries with their reasons, e6330c6)
   * - ir
     - VDD 8.59%, VSS 6.43%
     - VDD 1.90%, VSS 1.48%
   * - drc
     - 465 V6 markers
     - pass
   * - electrical
     - port_buffers, 1,228 ports
     - the same, open as a ``tool:`` row
   * - slack
     - setup +31.3 ps, hold +0.18 ps
     - setup +32.3 ps, hold +10.2 ps
   * - record
     - no row
     - written

A first run of this top, started before the crossbar's own run had ended, failed ``levels``
("rfc_xbar: no run of its own has judged this GDS") and counted no power for the crossbar. Sign-off
looks for each partition's run when the top's run starts, so the top was run again once the
crossbar's run had passed. ``make signoff`` then took all three runs again and ran the checks,
which all pass but the crossbar's utilization.

Flat timing after the revision
==============================

``make check-flat-timing`` links the final netlists of the three levels at the top and reads
each level's extracted parasitics from its own whole sign-off run (crossbar and top of 1bdfb1d,
bank of 6462d41), one corner and mode a session. Every check passes:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - func, SS
     - +31.9
     - +24.7
   * - func, FF
     - +194.4
     - +6.5 (``core3_rsp_data[39]``)
   * - shift, SS
     - +355.6
     - +24.7
   * - shift, FF
     - +612.2
     - +6.5

The worst bit of each bank port in each of the four contexts (u_bank0 to u_bank3 as 0 to 3),
as the check prints it; every bit is in ``build/checks/flat_timing/CORNER_MODE.ports.tsv``. In
shift the setup slack of every port is above 7.5 ns and the hold slack equals func's.

::

    bank port slack in ps, worst bit of each port, func at SS
    port             dir    bits |   setup:0   setup:1   setup:2   setup:3 |    hold:0    hold:1    hold:2    hold:3 |
    fill_credit      output    1 |     544.9     571.4     557.0     569.3 |     189.8     159.0     173.2     165.1 |
    fill_error       input     1 |     233.2     372.1     490.6     470.3 |     435.4     313.2     209.4     226.0 |
    fill_valid       input     1 |     454.7     538.4     584.5     563.9 |     244.7     172.5     133.8     152.9 |
    flush_done       output    1 |     267.3     493.5     599.7     563.1 |     430.6     228.3     132.9     168.6 |
    flush_valid      input     1 |     147.4     265.4     439.1     564.6 |     535.6     431.2     276.6     165.8 |
    lookup_credit    output    1 |     627.6     607.4     618.3     618.7 |     108.2     128.8     119.5     116.6 |
    lookup_valid     input     1 |     627.6     590.8     627.6     596.6 |     108.3     138.0     112.0     138.1 |
    miss_valid       output    1 |     562.1     614.6     565.9     560.2 |     179.6     132.4     165.6     173.1 |
    rsp_credit       input     1 |     607.8     625.2     614.6     576.0 |     124.9     110.9     121.2     154.6 |
    rsp_valid        output    1 |     620.0     634.8     642.1     633.8 |     113.4      98.7      98.0     102.1 |
    rst_n            input     1 |     503.6     560.9     539.3     573.2 |     230.3     181.5     190.4     159.9 |
    scan_en          input     1 |      none      none      none      none |      none      none      none      none |
    fill_data        input   256 |     115.2     228.1     409.1     268.5 |     330.5     240.1     144.5     155.3 |
    fill_entry       input     4 |     115.4     287.2     488.7     336.5 |     422.1     273.1     169.7     267.6 |
    flush_mask       input     4 |     157.1     273.6     404.0     546.7 |     371.5     320.3     246.4     165.9 |
    lookup_core      input     2 |     586.5     572.6     584.8     565.1 |     125.4     153.7     137.0     143.0 |
    lookup_ref       input     2 |     582.6     560.4     593.7     572.3 |     128.1     151.9     136.8     148.5 |
    lookup_tag       input     8 |     566.4     548.9     580.8     563.4 |     130.0     145.2     130.2     145.0 |
    lookup_x         input     9 |     574.2     550.8     571.2     551.6 |     135.1     149.9     132.1     141.7 |
    lookup_y         input    10 |     580.3     567.7     581.3     559.8 |     125.0     139.0     130.0     136.2 |
    miss_entry       output    4 |     623.2     603.2     554.5     556.5 |     109.5     133.3     167.2     131.8 |
    miss_ref         output    2 |     641.5     615.9     570.1     570.3 |     100.3     130.5     160.3     159.5 |
    miss_x           output    9 |     626.2     509.3     549.5     559.0 |      85.3      97.9     159.2     155.7 |
    miss_y           output   10 |     545.0     604.6     556.5     561.2 |      82.5     114.1     156.5     153.1 |
    occupancy        output   44 |     382.5     431.9     401.1     527.7 |     105.1      95.9     147.4     110.7 |
    quota            input    44 |     134.2     214.0     395.4     467.1 |     372.4     287.2     205.4     150.7 |
    rsp_core         output    2 |     570.0     561.2     586.0     567.3 |     134.6     141.8     125.6     134.0 |
    rsp_data         output  264 |     539.9     545.6     542.1     546.9 |     115.6      94.0     103.2     109.5 |
    scan_in          input     4 |     148.7     191.8     136.8     119.3 |     143.6      96.2     146.3     175.4 |
    scan_out         output    4 |     228.7     263.3     138.1     126.7 |     122.7     177.2     206.5     221.2 |

::

    bank port slack in ps, worst bit of each port, func at FF
    port             dir    bits |   setup:0   setup:1   setup:2   setup:3 |    hold:0    hold:1    hold:2    hold:3 |
    fill_credit      output    1 |     700.1     706.1     709.6     714.9 |     108.6      94.9      91.9      87.6 |
    fill_error       input     1 |     550.6     628.7     687.0     681.0 |     227.9     158.4     106.9     111.1 |
    fill_valid       input     1 |     685.1     722.4     739.9     731.6 |     107.7      75.2      63.6      70.8 |
    flush_done       output    1 |     544.1     663.4     732.7     712.9 |     240.9     134.9      71.3      89.4 |
    flush_valid      input     1 |     512.6     576.0     664.9     735.6 |     265.0     208.9     132.2      67.4 |
    lookup_credit    output    1 |     740.6     731.5     745.2     743.0 |      62.4      71.5      59.8      62.2 |
    lookup_valid     input     1 |     770.1     760.0     761.9     746.8 |      32.7      41.8      43.4      55.9 |
    miss_valid       output    1 |     701.0     735.4     709.9     710.4 |     108.4      75.4      92.7      92.2 |
    rsp_credit       input     1 |     760.4     768.2     755.7     737.2 |      41.2      35.4      48.7      64.5 |
    rsp_valid        output    1 |     735.6     746.2     756.0     749.4 |      65.7      56.5      49.4      55.2 |
    rst_n            input     1 |     712.9     744.0     717.1     740.5 |      91.9      64.9      82.7      60.8 |
    scan_en          input     1 |      none      none      none      none |      none      none      none      none |
    fill_data        input   256 |     493.3     558.8     646.1     570.2 |     165.4     112.3      75.1      66.4 |
    fill_entry       input     4 |     492.7     583.2     685.6     607.4 |     212.8     133.5      83.9     133.0 |
    flush_mask       input     4 |     520.1     584.2     650.1     731.5 |     190.0     157.4     117.2      59.7 |
    lookup_core      input     2 |     753.8     748.3     742.7     732.7 |      38.4      52.7      54.2      56.3 |
    lookup_ref       input     2 |     752.0     739.7     748.0     734.9 |      39.4      51.5      53.9      59.7 |
    lookup_tag       input     8 |     743.2     734.4     740.9     730.5 |      41.0      48.4      51.5      58.2 |
    lookup_x         input     9 |     745.9     736.2     733.9     714.1 |      43.5      49.6      52.2      56.4 |
    lookup_y         input    10 |     749.7     746.4     741.2     724.9 |      38.2      43.6      50.5      56.2 |
    miss_entry       output    4 |     736.2     732.6     708.6     711.3 |      69.0      78.5      92.9      70.2 |
    miss_ref         output    2 |     740.1     732.6     708.4     711.7 |      70.0      78.6      93.9      89.9 |
    miss_x           output    9 |     738.5     674.8     706.9     711.2 |      66.5      64.6      87.6      86.9 |
    miss_y           output   10 |     684.0     730.4     705.9     707.9 |      64.5      75.6      87.1      87.4 |
    occupancy        output   44 |     599.8     640.3     628.2     692.3 |      73.5      63.2      77.8      58.7 |
    quota            input    44 |     494.3     551.0     645.5     689.2 |     186.9     138.8      91.4      54.1 |
    rsp_core         output    2 |     719.4     716.5     737.4     728.6 |      68.5      72.6      56.2      63.6 |
    rsp_data         output  264 |     696.5     699.2     698.2     707.9 |      61.5      51.7      49.5      49.0 |
    scan_in          input     4 |     328.7     351.5     315.8     295.1 |      58.8      33.6      79.4      97.8 |
    scan_out         output    4 |     354.7     358.2     336.9     298.8 |      68.9      72.4     121.5     127.3 |

Mean clock arrival at the port registers of each level (``make check-clock-skew``), the spread
being 5.5 ps at SS and 15.1 ps at FF against the 30 ps allowed:

.. list-table::
   :header-rows: 1

   * - Corner
     - top
     - u_xbar
     - u_bank0
     - u_bank1
     - u_bank2
     - u_bank3
   * - SS
     - 496.6
     - 494.0
     - 496.5
     - 494.8
     - 491.2
     - 493.1
   * - FF
     - 292.8
     - 294.0
     - 307.9
     - 305.2
     - 295.1
     - 298.7

