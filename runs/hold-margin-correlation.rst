=======================================
Hold margins from the flow's correlation
=======================================

Release 1.0 repaired hold to 10 ps above the bar at the repair and global-route stages and to 5 ps
on extracted wires, yet its layouts ended 4.3 ps (crossbar), 5.1 ps (bank) and 6.9 ps (top) above
the bar at sign-off, at FF. To set the margins from data, the flow's own hold slack was compared
with sign-off's, end by end, on the released layouts (the clean-checkout make signoff of 246e263).

Method
======

``scripts/hold_correlation.tcl`` writes the flow's worst hold slack of every end in both modes at
SS and FF, on the final database with the flow's own extraction, or on the repair or global-route
database with that stage's estimates. ``scripts/hold_correlation.py`` joins it with the per-end
slacks of the level's sign-off run and prints the statistics. It fails when a file is missing,
when a sign-off report has no slack lines, or when fewer than 95% of sign-off's hold ends are
matched, and it was seen to fail on an empty table, on a table that kept one end in ten, and on the
bank's figures joined with the crossbar's sign-off run. ``make report-hold-correlation`` runs it on
the final databases of the current build. On the released layouts every one of sign-off's hold
ends was matched (8,440 in the bank, 17,334 in the crossbar, 11,508 in the top). The worst figures
of the dumps equal the flow's own reports for the final and repair stages at every level. At global
route they do only for the crossbar; the bank and the top differ by 2 to 6 ps, so the global-route
rows below are approximate.

Results
=======

d is sign-off's slack less the flow's, in ps, at FF in the functional mode (the shift mode agrees
within 0.02 ps). Near ends are those with under 20 ps of flow slack, which are the ones a margin
governs.

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Near ends
     - Median d
     - First percentile of d
     - Least d
   * - rfc_bank, final
     - 3,113
     - -0.24
     - -2.78
     - -6.36
   * - rfc_xbar, final
     - 13,408
     - -0.32
     - -1.78
     - -2.54
   * - rfc_top, final
     - 3,917
     - -0.29
     - -2.04
     - -3.23
   * - rfc_bank, global route
     - 3,105
     - -0.32
     - -4.05
     - -8.11
   * - rfc_xbar, global route
     - 13,670
     - +0.02
     - -3.86
     - -9.24
   * - rfc_bank, repair
     - 3,085
     - -0.46
     - -6.38
     - -11.74
   * - rfc_xbar, repair
     - 14,284
     - +5.17
     - -2.97
     - -7.15

By band of flow slack on the final databases, the least d was -1.10 to -1.22 ps under 8 ps and
-1.63 to -2.01 ps from 8 to 12 ps. An end that the routed repair leaves at its margin therefore
keeps at least that margin less 2.0 ps at sign-off. The larger tails lie on ends with 12 to 20 ps
of flow slack, which need no padding. Worst hold at FF, flow against sign-off: bank 5.2 and 5.1,
crossbar 5.1 and 4.3, top 7.5 and 6.9 ps.

The placement estimates are pessimistic on the crossbar and the top: at the ends with under 8 ps of
slack after the repair stage, sign-off read a median 11 ps more. Most of the crossbar's 9,398 hold
buffers came from the global-route repair (4,168 before it, 9,253 after).

Decision
========

The routed margin stays at 5 ps, since 3 ps at sign-off plus the 2.0 ps of the worst band is 5.0.
The repair and global-route margins go from 10 to 7 ps (3 ps plus the 4.1 ps first percentile of
the global-route drift). They set only how many buffers are added and where, because the routed
repair checks every end again. The margins stand in ``flow/corners.tcl``.

With the reordered chains, the 7 ps margins took the crossbar (54.0 um wide) from 5,230 to 4,829
hold buffers and the bank from 1,676 to 1,615, with hold at FF of +5.2 and +5.4 ps in the flow's
final report.

Not covered: one build at one thread count, the typical corner, and flat timing end by end. The
what-if assumes an end's d stays the same once it is padded.
