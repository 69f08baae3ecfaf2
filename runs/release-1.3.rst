=======================================
Clean-checkout sign-off and release 1.3
=======================================

Commit 7da3f39 was cloned into a new working tree whose ``build/`` was a link to an empty folder,
and every level was built and signed off there from the committed files and the installed tools:
``make bank-handoff THREADS=4`` and ``make xbar-handoff THREADS=4`` side by side, then ``make
signoff THREADS=4 SIGNOFF_JOBS=10`` beside ``make top-gds THREADS=4``. ``make signoff`` took the
partitions' hand-off views and the top's GDS as built, signed off the three levels and ran the
project's checks::

    rfc_bank: SIGNOFF PASS rfc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    rfc_xbar: SIGNOFF PASS rfc_xbar: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    rfc_top: SIGNOFF PASS rfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks: pass

.. list-table::
   :header-rows: 1

   * - Step
     - From, to (UTC, 2026-12-22)
     - Time (15 cores)
   * - bank and crossbar to their hand-off views, side by side
     - 06:23:00 to 06:26:52
     - 3 min 52 s
   * - top to GDS, beside the bank's and the crossbar's sign-off
     - 06:26:52 to 06:47:47
     - 20 min 55 s
   * - bank whole sign-off
     - 06:26:54 to 06:41:28
     - 14 min 34 s
   * - crossbar whole sign-off
     - 06:41:36 to 07:02:24
     - 20 min 48 s
   * - top whole sign-off
     - 07:02:44 to 07:51:15
     - 48 min 31 s
   * - the project's checks
     - 07:51:15 to 07:53:32
     - 2 min 17 s
   * - in all, from the clone to the last check
     - 06:23:00 to 07:53:32
     - 1 h 30 min 32 s

The first row is doubtful: in the second clean checkout below the same step took 13 min 35 s,
and the logs of the first run, which would show when its partition builds began, were not kept.
The whole time of the second checkout, 1 h 21 min 27 s, is the one to plan with.

The release runs of the bank and the crossbar started as soon as each had passed its whole run,
beside the later levels' runs, so those runs took longer than alone.

Results
=======

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - Hold FF (ps)
     - Placed cells
     - Hold buffers
     - Power TT (mW)
     - IR drop
     - Other
   * - rfc_bank, 1.1
     - +36.6
     - +4.7
     - 16,480
     - 1,925
     - 58.1
     - 0.35%
     - 54.5% routed
   * - rfc_bank, 1.3
     - +20.6
     - +4.2
     - 16,879
     - 1,644
     - 58.0
     - 0.30%
     - 54.5% routed, clock skew 40.6 ps, port skew 20.7 ps
   * - rfc_xbar, 1.1
     - +24.3
     - +4.4
     - 24,393
     - 5,702
     - 11.6
     - 0.22%
     - 52.7% routed on 48.60 x 181.17 um
   * - rfc_xbar, 1.3
     - +15.8
     - +4.2
     - 21,960
     - 2,985
     - 10.8
     - 0.29%
     - 51.5% routed on 46.22 x 184.68 um
   * - rfc_top, 1.1
     - +56.4
     - +7.0
     - 21,541
     - 3,065
     - 248.8 in all
     - 1.45%
     - clock skew 38.4 ps, port skew 19.9 ps
   * - rfc_top, 1.3
     - +19.7
     - +2.0
     - 19,845
     - 1,156
     - 247.5 in all
     - 1.44%
     - clock skew 52.6 ps, port skew 30.2 ps (at most 46.9 ps)

The placed cells include the spares and their ties. The project's checks gave::

    flat func SS: setup 17.1 ps, hold 17.6 ps
    flat shift SS: setup 670.7 ps, hold 17.6 ps
    flat func FF: setup 193.5 ps, hold 1.6 ps
    flat shift FF: setup 779.4 ps, hold 1.6 ps
    every bank port compared in 4 sessions
    spread of the mean arrivals: 29.3 ps (at most 30 ps)
    spread of the mean arrivals: 13.5 ps (at most 30 ps)
    rfc_bank: every chain of 4 shifts through its length
    rfc_xbar: every chain of 8 shifts through its length
    rfc_top: every chain of 28 shifts through its length

The least flat hold, 1.6 ps at FF, and the top's own least hold, 2.0 ps, are on the same path
inside the top, from ``u_fill_engine.table_valid[9]`` to ``u_fill_engine.s1_id[2]``.

Hold buffers by class
=====================

``make report-hold-buffers`` on the final databases, with each class's area and its power in
sign-off's workload at TT (count, area in um2, power in mW):

.. list-table::
   :header-rows: 1

   * - Level, class
     - Release 1.1
     - Release 1.3
   * - rfc_bank, port input
     - 1,653, 142.5, 0.032
     - 1,447, 118.0, 0.011
   * - rfc_bank, scan
     - 34, 2.7, 0.000
     - 58, 3.7, 0.000
   * - rfc_bank, SRAM
     - 236, 18.5, 0.007
     - 137, 9.5, 0.006
   * - rfc_bank, all
     - 1,925, 163.8, 0.039
     - 1,644, 131.3, 0.017
   * - rfc_xbar, port input
     - 5,533, 476.3, 1.462
     - 2,587, 181.5, 0.511
   * - rfc_xbar, scan
     - 62, 4.8, 0.002
     - 51, 3.3, 0.001
   * - rfc_xbar, other
     - 107, 7.8, 0.025
     - 347, 20.2, 0.146
   * - rfc_xbar, all
     - 5,702, 488.9, 1.489
     - 2,985, 205.0, 0.658
   * - rfc_top, port input
     - 1,736, 139.3, 0.003
     - 688, 60.5, 0.000
   * - rfc_top, scan
     - 50, 4.3, 0.000
     - 30, 2.2, 0.000
   * - rfc_top, partition pin
     - 1,211, 102.4, 0.036
     - 411, 35.0, 0.006
   * - rfc_top, all
     - 3,065, 251.9, 0.040
     - 1,156, 99.4, 0.007

Every aim of the hold classes is met but the bank's scan class, 58 against 34 (run record Scan
chains reordered after the tree, section Path order in the bank).

Spare cells
===========

``make report-spares``, with the script of cab77ab, run in the same tree on the final databases:
136, 204 and 136 spare cells with 24, 36 and 24 ties, every one placed and routed, the farthest
2.08 um (bank), 3.42 um (crossbar) and 2.07 um (top) from its group's anchor. They are 0.81%,
0.93% and 0.69% of the placed cells.

Release runs
============

``signoff run --release`` on each level in the same tree, each with its record compared::

    SIGNOFF PASS rfc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rfc_xbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rfc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bank's ran from 06:48 to 07:31 with 3 jobs, the crossbar's from 07:02 to 08:02 with 3 and the
top's from 07:52 with 4, beside the other runs. CI on a clean clone of cab77ab, beside them, passed
12 steps and failed none in 22 min 19 s.

Failed attempt
==============

The spread of the mean clock arrivals at SS, 29.3 ps against 30 ps (10.1 ps in release 1.1), has
its cause in the top's trim of the partitions' clock branches. The trim aims each partition at the
midway of the min and max clock tree path of its view, which lies below the mean arrival at its
port registers by 11 ps at SS and 5 ps at FF in the bank and by 16 and 8 ps in the crossbar. Since
the top's global-route stage now trims at 5 ps, that gap is no longer hidden by the route stage's
tolerance of 10 ps.

A corrected aim, 8 ps for the banks and 12 ps for the crossbar (commit 2709cd1, reverted in
f6645b3), was laid out on 2026-12-22 from 17:54 to 18:12 in a working tree of 0f5ebeb with 2709cd1
applied, on the partitions of the second clean checkout below (``make top-gds THREADS=4``). The
flow's figures of the final top, with ``make check-clock-skew`` and ``make report-hold-buffers``
on the flow's own extraction, since the layout was not signed off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim zero (release 1.3)
     - Corrected aim
   * - spread of the mean arrivals, SS and FF, flow's extraction
     - 15.6 and 9.8 ps
     - 8.8 and 10.3 ps
   * - the same, sign-off's extraction
     - 29.3 and 13.5 ps
     - not run
   * - top setup, flow
     - +17.3 ps
     - +34.3 ps
   * - top hold at FF, flow
     - +7.0 ps
     - -5.2 ps, 10 paths from u_xbar to ``core2_rsp_data``
   * - top's cells
     - 19,812
     - 21,117
   * - top's hold buffers, partition-pin class
     - 1,156, 411
     - 2,474, 1,121
   * - top's hold-buffer area
     - 99.4 um2
     - 185.1 um2

The release layout's spread on the flow's extraction was measured in the second clean checkout
below, with ``make check-clock-skew`` pointed at no sign-off run. Sign-off's extraction, which
adds the via resistance that the flow's leaves out, widens the spread at SS from 15.6 to 29.3 ps,
so about half of the spread comes from the vias of the clock trees, which the trim, working on
the flow's extraction, does not see.

The trim brings the partitions' port registers to the top's, as intended, but a crossbar clocked
earlier launches its core responses earlier into the top's output ports and into the top's own
registers, so those paths need more delay: the partition-pin class rises above its aim of 857, the
register-to-register class from 27 to 521, and ten core response outputs fail hold at FF after the
repair. The corrected aim was therefore not taken, and the release keeps the aim at zero, with a
spread within its limit. An aim between the two, or one for the crossbar alone, was not laid out.

Second clean checkout, hand-off views
=====================================

Commit 0f5ebeb, whose design, constraint, flow and sign-off files are those of 7da3f39 (the
commits between change documents, records and the spare-cell report script), was cloned on
2026-12-22 into a new working tree with ``build/`` a link to an empty folder, and built and
signed off as above: ``make bank-handoff THREADS=4`` beside ``make xbar-handoff THREADS=4`` from
17:40:49 to 17:54:24, then ``make signoff THREADS=4 SIGNOFF_JOBS=10`` beside ``make top-gds
THREADS=4``. The bank's whole sign-off ran from 17:54:28 to 18:08:01, the crossbar's to 18:25:56,
the top's (its GDS built at 18:15) from 18:26:03 to 19:00:30 and the checks to 19:02:16, 1 h 21 min
27 s from the clone in all::

    rfc_bank: SIGNOFF PASS rfc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    rfc_xbar: SIGNOFF PASS rfc_xbar: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    rfc_top: SIGNOFF PASS rfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks: pass

The figures that the runs wrote to ``runs/signoff.csv`` and the excerpts that ``make
signoff-excerpts`` wrote from them are the committed ones byte for byte, and the checks, ``make
report-hold-buffers`` and ``make report-spares`` gave the figures of the sections above, so the
layouts were rebuilt as they were signed off. The checks also gave: utilization 54.5% and 51.5%;
SLVT share 2.2%, 0.7% and 13.6%; widest channel 11.904 um; static drop 0.25% VDD and 0.30% VSS in
the bank, 0.29% and 0.25% in the crossbar and 1.32% and 1.44% at the top, 1.74% with the worst
partition added; the chains of 854 to 856 (bank), 1,003 to 1,006 (crossbar), 1,101 and 695 (top's
own) flops, as in release 1.1.

In the same tree ``make handoff THREADS=4`` wrote the views of the three levels in 41 s (417 MB),
and ``make -j4 handoff-compare THREADS=1`` timed every port bus of each level with its own and
its delivered constraints in 26 s::

    level mode corner                 input setup       input hold     output setup      output hold  least delivered slack
    rfc_bank/func_SS                         +0.0             +0.0   -20.2 to -13.9   -20.2 to -13.9  +13.1 ps setup at rsp_data[250]
    rfc_bank/func_TT                         +0.0             +0.0   -22.7 to -10.3   -15.3 to -10.3  +13.9 ps hold at fill_data[233]
    rfc_bank/func_FF                         +0.0     +0.0 to +0.1    -11.6 to -8.3    -11.6 to -8.4  +5.9 ps hold at lookup_ref[1]
    rfc_xbar/func_SS                         +0.0             +0.0    -14.4 to +0.0    -14.4 to +0.0  +13.7 ps setup at bank3_rsp_data[112]
    rfc_xbar/func_TT                         +0.0             +0.0    -10.1 to +0.1    -10.0 to +0.0  +11.3 ps hold at bank2_rsp_data[4]
    rfc_xbar/func_FF                         +0.0             +0.0     -8.7 to +0.0     -8.6 to +0.0  +5.1 ps hold at bank2_rsp_data[25]
    rfc_top/func_SS                          +0.0     -0.1 to +0.0    -19.1 to +0.0    -41.0 to -5.8  +17.3 ps setup at rst_n
    rfc_top/func_TT                          +0.0             +0.0    -14.6 to +0.0    -27.8 to -3.7  +15.9 ps hold at ahb_hwdata[16]
    rfc_top/func_FF                          +0.0     +0.0 to +0.1    -12.2 to -2.7    -23.2 to -2.7  +4.2 ps hold at core2_rsp_data[101]
    delivered constraints: 18 comparisons, 0 faults

(the shift rows, moved by the same or less, are left out here). The least delivered slack is
4.2 ps of hold at the top's ``core2_rsp_data[101]`` at FF, against 0.7 ps at the bank's
``rsp_data[259]`` in release 1.1. Some input holds are up to 0.1 ps looser with the delivered
constraints, within the comparison's tolerance of 0.5 ps; the cause of the 0.1 ps was not traced.

Hold correlation
================

``make report-hold-correlation`` in the same tree compares the flow's final hold slack with
sign-off's, end by end (d is sign-off less flow, at FF in func mode, every end matched):

.. list-table::
   :header-rows: 1

   * - Level
     - Ends under 10 ps at sign-off
     - d at their first percentile
     - d, least
     - Worst hold, flow and sign-off
   * - rfc_bank
     - 82
     - -3.06 ps
     - -3.54 ps
     - 5.1 and 4.2 ps
   * - rfc_xbar
     - 1,587
     - -1.77 ps
     - -2.05 ps
     - 5.0 and 4.2 ps
   * - rfc_top
     - 86
     - -7.05 ps
     - -7.20 ps
     - 5.5 and 2.0 ps

At the top sign-off reads up to 7.2 ps less hold than the flow near the bar
(``u_fill_engine.s1_id[3]``: 13.5 ps in the flow, 6.3 ps at sign-off), where the layouts of
release 1.0 showed at most 2.0 ps. The routed repair's margin of 5 ps therefore leaves the top
2.0 ps at sign-off.

The worst such end was timed at FF in func mode in one session of the open timer on the top's
final netlist with the partitions' FF views, first with the flow's parasitics and then with
sign-off's (a diagnostic session outside the project's scripts, with the derates set by hand to
5%; it gave 13.56 and 6.31 ps, the slacks of the table's row). The data path and the launch clock
(270.4 and 270.7 ps) hardly move. The capture clock reaches ``u_fill_engine.s1_id[3]`` 6.9 ps
later with sign-off's parasitics (334.3 and 341.2 ps), and common-path pessimism takes back only
the shared trunk. The capture branch leaves the launch branch at clkbuf_2_1_0_clk and runs through
four more buffers and the clock gate ``u_fill_engine.u_s1_gate``; most of the 6.9 ps builds up on
its long nets, where sign-off reads more load (the net of clkbuf_leaf_4_clk 20.0 fF against
18.2 fF, that of clkbuf_6_1__f_clk 27.4 against 26.1 fF): clkbuf_leaf_4_clk and clkbuf_8_1__f_clk
add 1.6 and 2.2 ps. The gap is therefore one of extraction on the top's long clock nets, which the
routed hold repair, timing on the flow's extraction, does not see. Whether it holds at the other
85 ends under 10 ps was not measured.

CI on a clean clone of 6ad7e04, with an empty home folder, passed 12 steps and failed none in
13 min 38 s (818 s), alone on the machine.

Not run
=======

The bench runs without delays, and the SRAM figures rest on typical-only views, so they are
estimates. The release runs were not repeated in the second clean checkout.
