=========
Run table
=========

The runs that brought the three levels to their present state are listed below, and each run
that decided something links to its record. Timing is at SS (0.63 V, 100 C) for setup and at
FF for hold, with 5% derates and 28 ps (setup) and 8 ps (hold) of uncertainty. Up to detailed
placement the clocks are ideal and the wires estimated; from the clock tree on the clocks are
propagated, and the final and sign-off figures use extracted wires. A figure marked flow is the
layout flow's own timer, the others are sign-off's. Area is the standard cell area and the core
area in um2, and the bank's core also holds its macros (11,938 um2). Where no time is given, the
run was not logged with one.

Commit hashes name the repository's commits. A working copy is RTL or scripts not yet in a
commit at the time of the run.

.. list-table::
   :header-rows: 1
   :widths: 12 9 7 14 16 7 7 6 9 6 11

   * - Run
     - Date
     - Level
     - Commit or RTL state
     - Stage reached
     - WNS (ps, SS)
     - TNS (ps)
     - Hold (ps)
     - Global-route overflow
     - DRC count
     - Area (um2)
   * - `First synthesis <first-synthesis.rst>`__
     - 2026-12-20
     - rfc_bank
     - working RTL of 14:31
     - synthesis
     - +1 (estimate)
     - not reported
     - not timed
     - not run
     - not run
     - 13,144 with 11,938 of macros, no floorplan
   * - `First synthesis <first-synthesis.rst>`__
     - 2026-12-20
     - rfc_xbar
     - working RTL of 14:31
     - synthesis
     - -18 (estimate)
     - not reported
     - not timed
     - not run
     - not run
     - 3,354, no floorplan
   * - `First synthesis <first-synthesis.rst>`__
     - 2026-12-20
     - rfc_top
     - working RTL of 14:31, partitions as black boxes
     - synthesis
     - +1 (estimate)
     - not reported
     - not timed
     - not run
     - not run
     - 1,614 of its own, no floorplan
   * - `MISS_DEPTH 4 <first-synthesis.rst>`__
     - 2026-12-20 14:42
     - rfc_bank
     - working RTL of 14:42
     - quick synthesis
     - +1 (estimate)
     - not reported
     - not timed
     - not run
     - not run
     - 13,018.6 with macros
   * - `MISS_DEPTH 8 <first-synthesis.rst>`__
     - 2026-12-20 14:43
     - rfc_bank
     - working RTL of 14:42
     - quick synthesis
     - -1 (estimate)
     - not reported
     - not timed
     - not run
     - not run
     - 13,165.5 with macros
   * - `MISS_DEPTH 16 <first-synthesis.rst>`__
     - 2026-12-20 14:43
     - rfc_bank
     - working RTL of 14:42
     - quick synthesis
     - 0 (estimate)
     - not reported
     - not timed
     - not run
     - not run
     - 13,457.3 with macros
   * - `Bank at 14:37 <bank-placement.rst>`__
     - 2026-12-20 14:37
     - rfc_bank
     - working RTL of 14:35
     - detailed placement
     - -40.8
     - -8,169
     - not timed
     - not run
     - not run
     - not recorded
   * - `Bank, base <bank-placement.rst>`__
     - 2026-12-20 15:03
     - rfc_bank
     - e749830
     - detailed placement
     - +13.9
     - 0
     - not timed
     - not run
     - not run
     - 2,351.8 cells, core 292.90 x 91.26 um (26,730)
   * - `Bank, change 1 <bank-placement.rst>`__
     - 2026-12-20 15:12
     - rfc_bank
     - e749830 with change 1 (working copy)
     - detailed placement
     - +17.9
     - 0
     - not timed
     - not run
     - not run
     - 2,402.6 cells, core 293.49 x 91.26 um (26,784)
   * - `Bank, changes 1, 2 <bank-placement.rst>`__
     - 2026-12-20 15:07
     - rfc_bank
     - e749830 with changes 1, 2 (working copy)
     - detailed placement
     - +53.5
     - 0
     - not timed
     - not run
     - not run
     - not recorded
   * - `Bank, changes 1 to 3 <bank-placement.rst>`__
     - 2026-12-20 15:10
     - rfc_bank
     - e749830 with changes 1 to 3 (working copy)
     - detailed placement
     - +55.5
     - 0
     - not timed
     - not run
     - not run
     - 2,416.9 cells, core 26,808.5
   * - `Bank, final <bank-placement.rst>`__
     - 2026-12-20 15:13, again 15:18
     - rfc_bank
     - e749830 with changes 1 to 4 (working copy of 15:12)
     - detailed placement, global route trial
     - +55.5
     - 0
     - not timed
     - 0 (trial, 15:14)
     - not run
     - 2,416.9 cells, core 26,808.5 (293.76 x 91.26 um)
   * - `Crossbar at 20.8 um <xbar-routing-cut.rst>`__
     - 2026-12-20
     - rfc_xbar
     - 47c12fb
     - detailed placement, global route trial
     - +12.3
     - 0
     - not timed
     - 37,512 tracks
     - not run
     - core 20.8 x 371.25 um, 54.3%
   * - `Crossbar, placer alone <xbar-routing-cut.rst>`__
     - 2026-12-20
     - rfc_xbar
     - 47c12fb
     - detailed placement, global route check
     - +6.1
     - 0
     - not timed
     - 54% of the die over capacity
     - not run
     - core 22.19 x 371.25 um
   * - `Crossbar at 22.2 um <xbar-routing-cut.rst>`__
     - 2026-12-20 15:15, again 15:20
     - rfc_xbar
     - 47c12fb
     - detailed placement, global route trial
     - +66.7
     - 0
     - not timed
     - 24,437 tracks (15:16)
     - not run
     - 4,155.3 cells, core 8,239.5 (22.19 x 371.25 um), 50.4%
   * - `Crossbar at 30.3 um <xbar-routing-cut.rst>`__
     - 2026-12-20
     - rfc_xbar
     - 47c12fb
     - detailed placement, global route trial
     - +9.6
     - 0
     - not timed
     - 3,628 tracks
     - not run
     - core 30.3 x 371.25 um, 38.3%
   * - `Crossbar at 40.18 um <xbar-routing-cut.rst>`__
     - 2026-12-20
     - rfc_xbar
     - 47c12fb
     - detailed placement, global route check
     - not recorded
     - not recorded
     - not timed
     - routes, 5% of the die over capacity
     - not run
     - core 40.18 x 371.25 um, 29%
   * - `Top, no channel rows <top-placement.rst>`__
     - 2026-12-20
     - rfc_top
     - 47c12fb, partition views of the time
     - detailed placement
     - -190.6
     - not recorded
     - not timed
     - not run
     - not run
     - die 371.328 um square
   * - `Top, channel rows <top-placement.rst>`__
     - 2026-12-20
     - rfc_top
     - 47c12fb, partition views of the time
     - detailed placement, global route check
     - +42.5
     - not recorded
     - not timed
     - routes (open views)
     - not run
     - die 371.328 um square
   * - `Top, closed views <top-placement.rst>`__
     - 2026-12-20
     - rfc_top
     - 47c12fb, partition views of the time
     - detailed placement, global route check
     - -19.7
     - not recorded
     - not timed
     - 365 tracks
     - not run
     - die 371.328 um square
   * - `Top, straight wires <top-placement.rst>`__
     - 2026-12-20 15:36
     - rfc_top
     - 47c12fb, bank views of changes 1 to 4
     - detailed placement, global route check
     - +14.6
     - 0
     - not timed
     - routes, 121% at the tightest place
     - not run
     - 2,345.2 own cells, core 121,104.5, 85.5%
   * - `Top, straight wires, closed views <top-placement.rst>`__
     - 2026-12-20
     - rfc_top
     - 47c12fb, partition views of the time
     - detailed placement, global route check
     - +46.2
     - not recorded
     - not timed
     - routes, 116% at the tightest place
     - not run
     - die 371.328 um square
   * - `Top, rst_n pin at the north end <top-placement.rst>`__
     - 2026-12-20
     - rfc_top
     - 47c12fb with held port gates (working copy of 15:36)
     - detailed placement
     - -77.5
     - not recorded
     - not timed
     - not run
     - not run
     - die 371.328 um square
   * - `Top, clock and reset pins at the middle <top-placement.rst>`__
     - 2026-12-20 15:40
     - rfc_top
     - 47c12fb with held port gates and a newer floorplan script (working copies)
     - detailed placement, global route check
     - +60.1
     - 0
     - not timed
     - routes, 119% at the tightest place
     - not run
     - 2,355.5 own cells, core 121,104.5, 85.5%
   * - `Top, clock and reset pins at the middle, closed views <top-placement.rst>`__
     - 2026-12-20
     - rfc_top
     - as the run above
     - detailed placement, global route check
     - +41.7
     - not recorded
     - not timed
     - routes, 117% at the tightest place
     - not run
     - die 371.328 um square
   * - `Workload bench <bench-first-runs.rst>`__
     - 2026-12-20 14:43
     - rfc_top
     - 47c12fb, bank working RTL of 14:43
     - sign-off bench, workload only: PASS, 136.46 GB/s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `First bank mutants <bench-first-runs.rst>`__
     - 2026-12-20 14:46 to 14:57
     - rfc_bank
     - e749830
     - sign-off mutants: FAIL, 9 of 30 caught (at least 85% needed), control 4 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - Bank early check
     - 2026-12-20 15:04
     - rfc_bank
     - placement of that time, sign-off configuration of 2986461
     - sign-off early: FAIL in sdc, no port budgets
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - Top early check
     - 2026-12-20 15:07
     - rfc_top
     - synthesized netlist of 47c12fb
     - sign-off early: FAIL in sdc, port delays on the wrong direction in the shift constraints and no port budgets
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - Crossbar early check
     - 2026-12-20 15:09
     - rfc_xbar
     - placement of that time, sign-off configuration of 2986461
     - sign-off early: FAIL in sdc, no port budgets
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `Bank bench <bank-placement.rst>`__
     - 2026-12-20 15:13 to 15:15
     - rfc_bank
     - e749830 with changes 1 to 4 (working copy)
     - sign-off bench, workload only: PASS, 136.46 GB/s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - Top early check
     - 2026-12-20 15:18
     - rfc_top
     - synthesized netlist of 47c12fb, sign-off configuration of 2986461
     - sign-off early: FAIL in sdc, no port budgets for hresetn, the scan ports and the shift mode
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - Bank early check
     - 2026-12-20 15:21 to 15:23
     - rfc_bank
     - placement of 15:18, sign-off configuration of 58cddbb
     - sign-off early: PASS, 16,880 endpoints timed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - Crossbar early check
     - 2026-12-20 15:23 to 15:27
     - rfc_xbar
     - placement of 15:15 at 22.2 um, sign-off configuration of 58cddbb
     - sign-off early: PASS, 34,668 endpoints timed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `Full bench <bench-first-runs.rst>`__
     - 2026-12-20 15:28 to 15:30
     - rfc_top
     - 47c12fb, bank changes 1 to 4, bench before a9054ee
     - sign-off bench: FAIL, 10 of 12 runs pass (quota, core_reset fail), 136.46 GB/s, hit latency 10 cycles
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `Bank mutants <bench-first-runs.rst>`__
     - 2026-12-20 15:36 to 15:43
     - rfc_bank
     - a9054ee with bank changes 1 to 4 and held port gates (working copies)
     - sign-off mutants: PASS, 29 of 30 caught, control 17 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - Crossbar mutants
     - 2026-12-20 15:36 to 15:37
     - rfc_xbar
     - a9054ee
     - sign-off mutants: ERROR, the bench does not build without a model of fakeram_256x64
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - Crossbar mutants, again
     - 2026-12-20 16:05
     - rfc_xbar
     - c384dbd, with the banks' SRAMs named in the crossbar's sign-off
     - sign-off lock, design, bench, mutants: PASS
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `First CI run on a clean clone <ci-first-run.rst>`__
     - 2026-12-20 16:21 to 16:42
     - all
     - 7620e1d
     - CI: 11 passed, 1 failed (early check of the top, sdc)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `Bank to GDS <partitions-to-gds.rst>`__
     - 2026-12-20 16:35 to 17:30
     - rfc_bank
     - 6462d41
     - final database and GDS
     - +21.4 (flow, extracted)
     - 0
     - +21.5 SS, +6.5 FF
     - none (2,257 tracks into the reserve)
     - 0 router markers
     - 2,775.6 cells in 26,808.5 core
   * - `Crossbar to GDS <partitions-to-gds.rst>`__
     - 2026-12-20 16:35 to 17:40
     - rfc_xbar
     - 6462d41, strip 41.418 um
     - final database and GDS
     - +4.2 (flow), +42.5 (sign-off's timer)
     - 0
     - +21.4 SS, +6.8 FF
     - none (1 track into the reserve)
     - 0 router markers
     - 5,217 cells in 15,376 core
   * - `Bank whole sign-off <partitions-to-gds.rst>`__
     - 2026-12-20 17:31 to 18:01
     - rfc_bank
     - 6462d41
     - whole sign-off: FAIL on record only (no runs/signoff.csv yet)
     - +18.2
     - 0
     - +9.1 FF
     - none
     - 0
     - 2,775.6 cells in 26,808.5 core
   * - `Bank whole sign-off, recorded <partitions-to-gds.rst>`__
     - 2026-12-20 18:06 to 18:51
     - rfc_bank
     - 6462d41, bench of e94a77d
     - whole sign-off with --record: SIGNOFF PASS, 27 checks passed
     - +18.2
     - 0
     - +9.1 FF
     - none
     - 0
     - 2,775.6 cells in 26,808.5 core
   * - Top to GDS and a partial sign-off
     - 2026-12-20 17:10 to 18:54
     - rfc_top
     - 0c68e68 (flow of that commit, still being changed)
     - final database and GDS; sign-off of layout and timing: FAIL on hold and port buffers
     - setup met (sign-off's timer)
     - 0
     - -4.0 FF, 36 endpoints at the crossbar's core inputs
     - 1 track
     - 0 router markers
     - die 152,512 (390.528 um square)
   * - `Crossbar whole sign-off, recorded <partitions-to-gds.rst>`__
     - 2026-12-20 18:54 to 19:41
     - rfc_xbar
     - 6462d41, bench of e94a77d
     - whole sign-off with --record: SIGNOFF PASS, 26 checks passed
     - +41.1
     - 0
     - +6.8 FF
     - none
     - 0
     - 5,116.5 cells in 15,376 core
   * - `Top to GDS, first whole sign-off <top-first-signoff.rst>`__
     - 2026-12-20 19:44 to 21:40
     - rfc_top
     - flow of e9cf9bc (then a working copy), partitions of 6462d41
     - whole sign-off: FAIL on structure, crossings, ir, drc, electrical and record
     - +31.3
     - 0
     - +0.18 FF, crossbar clocked 17 ps early
     - 1 track
     - 465 markers of V6.S.1-2-3
     - die 152,812 (390.912 um square)
   * - `Crossbar, core inputs padded <budget-revision.rst>`__
     - 2026-12-20 23:14 to 23:20
     - rfc_xbar
     - 8e74510
     - final database, GDS and views
     - +2.4 (flow)
     - 0
     - +9.6 FF (flow)
     - none
     - 0 router markers
     - 32,534 cells placed
   * - `Crossbar, core outputs at +15 ps <budget-revision.rst>`__
     - 2026-12-20 23:57 to 2026-12-21 00:51
     - rfc_xbar
     - 9b6dfbf
     - final database, GDS and views; whole sign-off: FAIL on sdc (the sign of the output delay)
     - +1.9 (flow)
     - 0
     - +8.7 FF (flow)
     - none
     - 0
     - 32,350 cells placed
   * - `Crossbar whole sign-off, recorded <budget-revision.rst>`__
     - 2026-12-21 00:52 to 01:53
     - rfc_xbar
     - 1bdfb1d
     - final database, GDS and views; whole sign-off with --record: SIGNOFF PASS, 26 checks passed
     - +32.3
     - 0
     - +8.8 FF
     - 3 tracks, no edge short
     - 0
     - 5,221.9 cells in 15,376 core
   * - `Top whole sign-off, recorded <budget-revision.rst>`__
     - 2026-12-21 00:56 to 03:20
     - rfc_top
     - grid of 763aab9, crossbar of 1bdfb1d, bank of 6462d41
     - final database and GDS; whole sign-off with --record: SIGNOFF OPEN, 28 checks passed, electrical open (port_buffers, a tool: row); a first run, started before the crossbar's run had ended, failed levels
     - +32.3
     - 0
     - +10.2 FF
     - 1 track, no edge short
     - 0
     - die 152,812 (390.912 um square)
   * - `Crossbar beside two banks, 52% placed (2a) <crossbar-attempts.rst>`__
     - 2026-12-21 04:58 to 05:10
     - rfc_xbar
     - netlist of 1bdfb1d, floorplan scripts of a working copy
     - final database, 44.388 x 184.68 um
     - +15.3 (layout tool)
     - 0
     - +7.2 FF (layout tool)
     - none
     - 0 router markers
     - 61.4% routed, 49.8% placed, of 8,198 core
   * - `Top with that crossbar (2a) <crossbar-attempts.rst>`__
     - 2026-12-21 05:04 to 05:06
     - rfc_top
     - as above, crossbar views from its global route
     - global route
     - +23.1 (layout tool)
     - 0
     - -11.8 FF before the clock trim (layout tool)
     - 4 tracks
     - not run
     - die 138,455 (372.096 um square)
   * - `Crossbar beside two banks, 52% routed (2b) <crossbar-attempts.rst>`__
     - 2026-12-21 05:11 to 05:17
     - rfc_xbar
     - as above
     - final database, 53.19 x 184.68 um
     - +16.9 (layout tool)
     - 0
     - +5.0 FF (layout tool)
     - none
     - 0 router markers
     - 51.6% routed, 41.5% placed, of 9,823 core
   * - `Top with that crossbar (2b) <crossbar-attempts.rst>`__
     - 2026-12-21 05:14 to 05:16
     - rfc_top
     - as above, crossbar views from its global route
     - global route
     - +30.3 (layout tool)
     - 0
     - +7.7 FF before the clock trim (layout tool)
     - 5 tracks
     - not run
     - die 138,455 (372.096 um square)
   * - `Crossbar, chain pins at the east end (2c) <crossbar-attempts.rst>`__
     - 2026-12-21 05:18 to 05:24
     - rfc_xbar
     - as above
     - final database and views
     - +15.1 (layout tool)
     - 0
     - +9.1 FF (layout tool)
     - none
     - 0 router markers
     - 52.2% at global route of 9,823 core
   * - `Top with that crossbar (2c) <crossbar-attempts.rst>`__
     - 2026-12-21 05:24 to 05:30
     - rfc_top
     - as above, routed crossbar views
     - detailed routing stopped: 262 crossbar pins off the M3 tracks
     - +3.9 (layout tool, crossbar views from its global route)
     - 0
     - -18.0 FF before the clock trim (layout tool)
     - none
     - not reached
     - die 138,455 (372.096 um square)
   * - `Crossbar on the M3 grid (2d, kept) <crossbar-attempts.rst>`__
     - 2026-12-21 05:29 to 05:35
     - rfc_xbar
     - as above
     - final database and views
     - +5.6 (layout tool)
     - 0
     - +6.2 FF (layout tool)
     - 1 track
     - 0 router markers
     - 52.0% routed, 41.5% placed, of 9,823 core
   * - `Top with that crossbar (2d) <crossbar-attempts.rst>`__
     - 2026-12-21 05:35 to 05:39
     - rfc_top
     - as above, routed crossbar views
     - global route
     - -1.8 (layout tool)
     - -4.4
     - -75.5 FF before the clock trim (layout tool)
     - none
     - not run
     - die 138,455 (372.096 um square)
   * - `Crossbar wide beside two banks only (3) <crossbar-attempts.rst>`__
     - 2026-12-21 05:24 to 05:27
     - rfc_xbar
     - netlist of 1bdfb1d, trial floorplan scripts
     - global route, outline of eight corners
     - -13.9 (layout tool)
     - -47.5
     - +8.8 FF (layout tool)
     - 3 tracks
     - not run
     - 35.4% placed of 11,821 core
   * - `One flow, both modes in every stage <one-flow.rst>`__
     - 2026-12-21 04:28 to 04:32
     - rfc_bank
     - working copy of the flow, bank of 6462d41
     - final database, ECO stage with nothing to mend
     - +18.2 (layout tool)
     - 0
     - +8.1 FF (layout tool)
     - not recorded
     - 0 router markers
     - 19,368 cells placed, 4,317 hold buffers
   * - `One flow, both modes in every stage <one-flow.rst>`__
     - 2026-12-21 04:28 to 04:32
     - rfc_xbar
     - working copy of the flow, crossbar of 1bdfb1d
     - final database, ECO stage with nothing to mend
     - +2.1 (layout tool)
     - 0
     - +4.9 FF (layout tool)
     - not recorded
     - 0 router markers
     - 32,584 cells placed, 12,548 hold buffers
   * - `Shallower clock tree <hold-buffers.rst>`__
     - 2026-12-21 04:49 to 05:55
     - rfc_bank
     - working copy of the flow, bank of 6462d41
     - final database, GDS and views; sign-off's timing, power and layout groups, each alone: SIGNOFF PARTIAL, 14 checks passed, antenna not applicable
     - +34.3
     - 0
     - +8.3 FF
     - 1,317 tracks, no edge short
     - 0 (sign-off's DRC)
     - 17,941 cells placed, 3,746 hold buffers
   * - `Shallower clock tree <hold-buffers.rst>`__
     - 2026-12-21 04:49 to 05:59
     - rfc_xbar
     - working copy of the flow, crossbar of 1bdfb1d
     - final database, GDS and views; sign-off's timing, power and layout groups, each alone: SIGNOFF PARTIAL, 14 checks passed, antenna not applicable
     - +44.2
     - 0
     - +6.4 FF
     - 3 tracks, no edge short
     - 0 (sign-off's DRC)
     - 30,558 cells placed, 10,740 hold buffers
   * - `Top on the new partitions <hold-buffers.rst>`__
     - 2026-12-21 05:04 to 05:18
     - rfc_top
     - working copy of the flow, partitions of the two runs above
     - final database and GDS, ECO stage with nothing to mend; no sign-off
     - +29.5 (layout tool)
     - 0
     - +5.8 FF (layout tool)
     - 1 track, 1 edge short
     - 0 router markers
     - 23,345 cells placed, 7,524 hold buffers
   * - `Integration, crossbar <integration.rst>`__
     - 2026-12-21 06:40 to 06:43
     - rfc_xbar
     - working copy of the flow, 54.00 um wide at x 1.584 um, straps in step with the top's
     - final database, GDS and views; sign-off's timing, placement and routing groups: 10 passed; ir passed (0.24%)
     - +37.0
     - 0
     - +4.5 FF
     - 1 track, no edge short
     - 0 router markers
     - 28,783 cells, 10,038 hold buffers
   * - `Integration, top first route <integration.rst>`__
     - 2026-12-21 06:43 to 07:15
     - rfc_top
     - working copy of the flow, port column, M7 cluster on each bank centre line, crossbar above
     - detailed route: FAIL, 3,497 router markers at the crossbar's north and south edges (abstract obstructions 0.023 um past the outline)
     - +13.0 (layout tool, global route)
     - 0
     - +1.9 FF (layout tool, global route)
     - 3 tracks, no edge short
     - 3,497 router markers
     - die 138,455 (372.096 um square)
   * - `Integration, top <integration.rst>`__
     - 2026-12-21 07:23 to 07:37
     - rfc_top
     - as above, abstracts cut back to the outline, bank views written again
     - final database and GDS; sign-off's timing group: 7 passed, electrical open (port_buffers on four scan inputs); ir passed (0.50%); flat timing met (hold +4.5 ps at FF)
     - +12.4
     - 0
     - +9.0 FF
     - 1 track, no edge short
     - 0 router markers
     - 29,021 cells, 10,222 hold buffers; die 138,455 (372.096 um square)
   * - `Top port buffers, column at x 1.92 <top-port-buffers.rst>`__
     - 2026-12-21 04:31 to 04:48
     - rfc_top
     - flow of a working copy, crossbar of 1bdfb1d, bank of 6462d41
     - detailed route: FAIL, 29 router markers beside the crossbar's east edge (an M5 strap pair 0.1 um off it)
     - not timed
     - not timed
     - not timed
     - not recorded
     - 29 router markers
     - die 154,015 (392.448 um square)
   * - `Top port buffers, low threshold <top-port-buffers.rst>`__
     - 2026-12-21 04:38 to 05:41
     - rfc_top
     - flow of a working copy, crossbar x 4.416 um, partitions as above
     - final database and GDS; sign-off placement, routing and timing: 10 passed, port_buffers passes; the buffers took 31 ps of the 25 ps of top wire
     - +22.4
     - 0
     - +10.6 FF
     - 1 track, no edge short
     - 0
     - die 155,981 (394.944 um square)
   * - `Top port buffers, super-low threshold <top-port-buffers.rst>`__
     - 2026-12-21 05:50 to 06:30
     - rfc_top
     - flow of a working copy, partitions as above
     - final database and GDS; sign-off placement, routing and timing: 10 passed, port_buffers passes; flat timing met (hold +2.3 ps at FF)
     - +34.5
     - 0
     - +10.7 FF
     - 1 track, no edge short
     - 0
     - die 155,981 (394.944 um square)
   * - `Bank whole sign-off, one flow <closure-signoff.rst>`__
     - 2026-12-21 07:19 to 07:39
     - rfc_bank
     - 5e7b8d1 scripts (bank unchanged to afb714c)
     - final database and GDS; whole sign-off with --record: SIGNOFF PASS, 27 checks passed
     - +57.1
     - 0
     - +5.1 FF
     - not recorded
     - 0
     - 17,155 cells placed, 2,959 hold buffers
   * - `Crossbar whole sign-off, short crossbar <closure-signoff.rst>`__
     - 2026-12-21 07:59 to 08:28
     - rfc_xbar
     - e065772
     - final database and GDS; whole sign-off with --record: SIGNOFF PASS, 26 checks passed
     - +44.6
     - 0
     - +4.3 FF
     - not recorded
     - 0
     - 28,143 cells placed, 9,398 hold buffers, core 9,972.7 (49.5% routed)
   * - `Top whole sign-off, short crossbar and port column <closure-signoff.rst>`__
     - 2026-12-21 08:29 to 09:10
     - rfc_top
     - dbea260 (top of afb714c)
     - final database and GDS; whole sign-off with --record: SIGNOFF PASS, 29 checks passed
     - +37.2
     - 0
     - +6.9 FF
     - 1 track, no edge short
     - 0
     - die 138,455 (372.096 um square), 24,278 cells placed, 5,273 hold buffers
   * - `Bank whole sign-off, clean checkout <release.rst>`__
     - 2026-12-21 10:48 to 11:02
     - rfc_bank
     - ddaf13c, clean checkout
     - final database and GDS; whole sign-off with --record: SIGNOFF PASS, 27 checks passed, figures equal to the run of afb714c
     - +57.1
     - 0
     - +5.1 FF
     - 1,279 tracks on 1,259 edges, no edge short
     - 0
     - 17,155 cells placed, 2,959 hold buffers
   * - `Crossbar whole sign-off, clean checkout <release.rst>`__
     - 2026-12-21 11:02 to 11:26
     - rfc_xbar
     - ddaf13c, clean checkout
     - final database and GDS; whole sign-off with --record: SIGNOFF PASS, 26 checks passed, figures equal to the run of afb714c
     - +44.6
     - 0
     - +4.3 FF
     - 2 tracks, no edge short
     - 0
     - 28,143 cells placed, 9,398 hold buffers, core 9,972.7 (49.5% routed)
   * - `Top whole sign-off and checks, clean checkout <release.rst>`__
     - 2026-12-21 11:26 to 12:13
     - rfc_top
     - ddaf13c, clean checkout
     - final database and GDS; whole sign-off with --record: SIGNOFF PASS, 29 checks passed; the project's checks pass
     - +37.2
     - 0
     - +6.9 FF
     - 1 track, no edge short
     - 0
     - die 138,455 (372.096 um square), 24,278 cells placed, 5,273 hold buffers
   * - `Whole sign-off with the bench cases for the survivors <bench-survivors.rst>`__
     - 2026-12-21 13:36 to 15:04
     - all
     - 246e263, clean checkout
     - make signoff: SIGNOFF PASS at every level (27, 26 and 29 checks passed), checks pass; survivors 3 (4 in 1.0)
     - +37.2 (top)
     - 0
     - +4.3 FF (crossbar)
     - 1 track at the top
     - 0
     - as the release
   * - `Scan chains reordered after the tree <scan-reorder.rst>`__
     - 2026-12-21
     - rfc_bank
     - working tree of a732e07, 10 ps hold margins
     - final database
     - +31.7 (flow)
     - 0
     - +5.9 FF (flow)
     - not recorded
     - 0
     - 16,144 cells, 1,676 hold buffers (scan class 61)
   * - `Scan chains reordered after the tree <scan-reorder.rst>`__
     - 2026-12-21
     - rfc_xbar
     - working tree of a732e07, 10 ps hold margins, 1.0 outline
     - final database
     - +19.3 (flow)
     - 0
     - +5.2 FF (flow)
     - not recorded
     - 0
     - 23,790 cells, 4,996 hold buffers (scan class 99), 46.0% routed
   * - `Crossbar outline at 52%, attempt 1 <crossbar-utilization.rst>`__
     - 2026-12-21
     - rfc_xbar
     - working tree, growth 15.8%, 10 ps hold margins
     - final database
     - +4.1 (flow)
     - 0
     - +6.0 FF (flow)
     - 6 tracks, no edge short
     - 0
     - 48.60 x 184.68 core, 24,123 cells, 5,230 hold buffers, 51.3% routed
   * - `Hold margins from the correlation <hold-margin-correlation.rst>`__, crossbar attempt 2
     - 2026-12-21
     - rfc_bank
     - working tree of 4dcd6be
     - final database
     - +35.1 (flow)
     - 0
     - +5.4 FF (flow)
     - 2,355 tracks, no edge short
     - 0
     - 16,828 cells, 1,615 hold buffers
   * - `Hold margins from the correlation <hold-margin-correlation.rst>`__, crossbar attempt 2
     - 2026-12-21
     - rfc_xbar
     - working tree of 4dcd6be, 48.60 x 184.68 um
     - final database
     - +5.3 (flow)
     - 0
     - +5.3 FF (flow)
     - 1 track
     - 0
     - 23,757 cells, 4,829 hold buffers, 50.9% routed (out of band)
   * - `Crossbar outline at 52%, attempt 3 <crossbar-utilization.rst>`__
     - 2026-12-21
     - rfc_bank
     - working tree, crossbar group in the lower 84 um
     - clock tree stage stopped: a data SRAM hung beside clock gates; after the fix, final database
     - +33.4 (flow)
     - 0
     - +5.2 FF (flow)
     - 2,101 tracks, no edge short
     - 0
     - 16,512 cells, 1,872 hold buffers, 54.4% routed
   * - `Crossbar outline at 52%, attempt 3 <crossbar-utilization.rst>`__
     - 2026-12-21
     - rfc_xbar
     - working tree, 48.60 x 181.17 um
     - final database
     - +5.6 (flow)
     - 0
     - +5.2 FF (flow)
     - 1 track
     - 0
     - 24,393 cells, 5,702 hold buffers, 52.7% routed
   * - `Crossbar outline at 52%, attempt 3 <crossbar-utilization.rst>`__
     - 2026-12-21
     - rfc_top
     - working tree, on attempt 3's views
     - route stage stopped on 1 router marker (M5 spacing at scan_out[0]); with rows 0.2 um from the partitions, final database
     - +42.4 (flow)
     - 0
     - +5.9 FF (flow)
     - not recorded
     - 0
     - 20,829 cells, 2,548 hold buffers
   * - `Bank global-route overflow <bank-global-route.rst>`__
     - 2026-12-21
     - rfc_bank
     - released repair database, scripts of 40c2063
     - global route, eight trials
     - +11.3 to -160.7 (flow)
     - not recorded
     - -7.6 to +8.1 FF (flow)
     - 1 to 1,287 tracks
     - not run
     - no change kept
   * - `Clean-checkout sign-off of 7960c46 <crossbar-utilization.rst>`__
     - 2026-12-21 17:28 to 18:10
     - rfc_bank, rfc_xbar
     - 7960c46, clean checkout
     - make signoff: rfc_bank FAIL (clocks: slew 68.2 ps at TT on 20 pins of the leaf that took the moved SRAM), rfc_xbar SIGNOFF PASS (26 checks); stopped before the top
     - +48.3 (bank), +24.3 (crossbar)
     - 0
     - +4.2 FF (bank), +4.4 FF (crossbar)
     - 2,101 tracks (bank), 1 track (crossbar)
     - 0
     - bank 26 checks passed; crossbar 8,804.9 core
   * - `Bank whole sign-off, release 1.1 <release-1.1.rst>`__
     - 2026-12-21 18:14 to 18:28
     - rfc_bank
     - 5347979, clean checkout
     - final database and GDS; whole sign-off with --record: SIGNOFF PASS, 27 checks passed
     - +36.6
     - 0
     - +4.7 FF
     - 2,401 tracks on 2,357 edges, no edge short
     - 0
     - 16,480 cells placed, 1,925 hold buffers, 54.5% routed
   * - `Crossbar whole sign-off, release 1.1 <release-1.1.rst>`__
     - 2026-12-21 18:28 to 18:47
     - rfc_xbar
     - 5347979, clean checkout
     - final database and GDS; whole sign-off with --record: SIGNOFF PASS, 26 checks passed
     - +24.3
     - 0
     - +4.4 FF
     - 1 track, no edge short
     - 0
     - 24,393 cells placed, 5,702 hold buffers, core 8,804.9 (52.7% routed)
   * - `Top whole sign-off and checks, release 1.1 <release-1.1.rst>`__
     - 2026-12-21 18:47 to 19:31
     - rfc_top
     - 5347979, clean checkout
     - final database and GDS; whole sign-off with --record: SIGNOFF PASS, 29 checks passed; the project's checks pass
     - +56.4
     - 0
     - +7.0 FF
     - 3 tracks, no edge short
     - 0
     - die 138,455 (372.096 um square), 21,541 cells placed, 3,065 hold buffers
   * - `Release runs of 1.1 <release-1.1.rst>`__
     - 2026-12-21 19:34 to 20:41
     - all
     - fc94dd5 (5347979 with its recorded figures), clean checkout
     - signoff run --release at each level: SIGNOFF PASS, 28, 27 and 30 checks passed, record compared; hand-off views and their comparison (18 comparisons, 0 faults)
     - +24.3 (crossbar)
     - 0
     - +4.4 FF (crossbar)
     - as the whole runs
     - 0
     - as the whole runs
   * - `Release 1.2 ECO, first layouts <eco-1.2.rst>`__
     - 2026-12-21 21:14 to 21:57
     - rfc_top
     - working tree after 2657b5b, on the routed top of 5347979
     - ECO final database; first with ``ahb_hready`` from its port buffer (new path's hold +4.7 FF, flow), then with one buffer (+22.7 FF, flow); the first run's netlist had cells and nets of one name
     - +47.9 (flow)
     - 0
     - +5.5 FF (flow)
     - incremental, 31 nets
     - 0 markers
     - 12 cells added, 0 removed
   * - `Release 1.2 ECO, whole sign-off trial <eco-1.2.rst>`__
     - 2026-12-21 22:05 to 23:03
     - rfc_top_eco
     - 719140b with the design file of 689f9e3, in the build of the release 1.1 clean checkout
     - whole sign-off: 30 checks passed; record failed, since the run table of figures had no row for the ECO yet
     - +56.4
     - 0
     - +7.0 FF
     - incremental, 31 nets
     - 0
     - 21,553 cells placed, 12 added
   * - `Clean-checkout sign-off, release 1.2 <release-1.2.rst>`__
     - 2026-12-21 23:08 to 2026-12-22 01:17
     - all, and rfc_top_eco
     - e9f7206, clean checkout
     - make signoff: every level and the ECO SIGNOFF PASS (27, 26, 29 and 30 checks), checks pass, the ECO's checks fail on the IR split's refusal of the ECO's run by name; at 44f68bd in the same tree every run taken again and both sets of checks pass
     - +56.4 (ECO's top)
     - 0
     - +7.0 FF (ECO's top)
     - incremental, 31 nets (ECO)
     - 0
     - ECO's top 21,553 cells placed, 12 added; the levels as release 1.1
   * - `Release runs of 1.2 <release-1.2.rst>`__
     - 2026-12-21 23:27 to 2026-12-22 02:01
     - all, and rfc_top_eco
     - e9f7206 with its recorded figures, the clean checkout above
     - signoff run --release at each level and the ECO: SIGNOFF PASS, 28, 27, 30 and 31 checks passed, record compared; hand-off views of both releases and their comparison (18 comparisons, 0 faults each)
     - +24.3 (crossbar)
     - 0
     - +4.4 FF (crossbar)
     - as the whole runs
     - 0
     - as the whole runs
   * - `Path order of the bank's scan chains <scan-reorder.rst>`__
     - 2026-12-22 02:45 to 03:56
     - all
     - working copy, path order in the bank
     - bank and crossbar hand-off views, top to GDS; scan shift check passes at every level; bank scan class 72 (34 in 1.1), chain wire 9,868 um (20,741); crossbar as 1.1; top scan class 61
     - +30.6 (bank, flow)
     - 0
     - +5.2 FF (bank, flow)
     - bank 864 tracks (2,401 in 1.1)
     - 0 markers
     - bank 16,357 cells, 1,723 hold buffers; top 22,104 cells, 3,376 hold buffers
   * - `Top, partition-pin holds, baseline <partition-pin-holds.rst>`__
     - 2026-12-22 03:00 to 03:31
     - rfc_top
     - working tree with the shared global-route stage, partitions as in release 1.1
     - final database and GDS; 1,398 hold buffers added at global route
     - +27.7 (flow)
     - 0
     - +6.3 FF (flow)
     - 4 tracks, no edge short
     - 0
     - 22,337 cells, 3,944 hold buffers, 1,344 on partition pins
   * - `Top, partition-pin holds, rules and trim at global route <partition-pin-holds.rst>`__
     - 2026-12-22 03:03 to 03:20
     - rfc_top
     - working tree, trim tolerance 10 ps at global route
     - final database and GDS; crossbar core response outputs at +0.5 ps hold (FF)
     - +53.7 (flow)
     - 0
     - +0.5 FF (flow)
     - 4 tracks, no edge short
     - 0
     - 20,644 cells, 2,555 hold buffers, 550 on partition pins
   * - `Top, partition-pin holds, kept <partition-pin-holds.rst>`__
     - 2026-12-22 03:31 to 03:50
     - rfc_top
     - working tree, trim tolerance 5 ps at global route
     - final database and GDS; 7 hold buffers added at global route, 1 on extracted wires
     - +58.3 (flow)
     - 0
     - +6.7 FF (flow)
     - 7 tracks, no edge short
     - 0
     - 20,682 cells, 2,553 hold buffers, 550 on partition pins
   * - `Spare cells, first build <spare-cells.rst>`__
     - 2026-12-22 02:45 to 04:14
     - all
     - working tree, spares on the layout of release 1.1
     - final databases; bank whole sign-off fails only record (cell area +4.1%); crossbar and top without drc pass but the top's record
     - +34.8 (bank)
     - 0
     - +4.2 FF (bank)
     - not recorded
     - 0 markers
     - bank 18,228 cells, 2,973 hold buffers; spares 136, 204, 136
   * - `Hold cells, working builds <hold-buffers-1.3.rst>`__
     - 2026-12-22 02:45 to 04:10
     - all
     - working tree, hold cells, crossbar clock gates low threshold, outlines of release 1.1
     - final databases; sign-off power, clocks and slack pass; crossbar utilization 49.3%, out of band
     - +42.4 (bank), +10.8 (crossbar), +23.2 (top)
     - 0
     - +4.1 FF (crossbar)
     - bank 2,397, crossbar 1, top 5 tracks
     - 0 markers
     - hold buffers 936, 2,816, 1,854
   * - `Crossbar outline with the hold cells <crossbar-utilization.rst>`__
     - 2026-12-22 04:14 to 04:19
     - rfc_xbar
     - working tree: hold cells, spares, path order in the bank, outline of release 1.1
     - final database; utilization 49.9%, out of band
     - +9.3 (flow)
     - 0
     - +5.0 FF (flow)
     - 1 track
     - 0 markers
     - 4,391.2 cell area on 48.60 x 181.17 um
   * - `Crossbar outline with the hold cells <crossbar-utilization.rst>`__
     - 2026-12-22 04:20 to 04:25
     - rfc_xbar
     - e358833 before commit, 46.22 um at full height
     - final database; utilization 51.5%
     - +13.9 (flow)
     - 0
     - +5.0 FF (flow)
     - 1 track
     - 0 markers
     - 4,392.4 cell area on 46.22 x 184.68 um
   * - `Crossbar outline with the hold cells <crossbar-utilization.rst>`__
     - 2026-12-22 04:26 to 04:30
     - rfc_top
     - as above, straight-wire rule of release 1.1
     - global route stops (GRT-0116): 365 nets against 287 tracks west of x 53.6 um
     - not timed
     - not timed
     - not timed
     - congestion
     - not run
     - not recorded
   * - `Crossbar outline with the hold cells <crossbar-utilization.rst>`__
     - 2026-12-22 04:30 to 04:46
     - rfc_top
     - e358833, straight-wire rule on the widest facing gap
     - final database and GDS; 613 straight nets
     - +17.3 (flow)
     - 0
     - +5.5 FF (flow)
     - 1 track
     - 0 markers
     - 19,785 cells at global route
   * - `Clean-checkout sign-off and release 1.3 <release-1.3.rst>`__
     - 2026-12-22 06:23 to 08:02
     - all
     - 7da3f39, clean checkout
     - whole sign-off with --record and release runs: SIGNOFF PASS at every level; checks pass
     - +20.6 (bank), +15.8 (crossbar), +19.7 (top)
     - 0
     - +2.0 FF (top)
     - not recorded
     - 0 markers
     - hold buffers 1,644, 2,985, 1,156; spares 136, 204, 136
   * - `Corrected clock-trim aim <release-1.3.rst#failed-attempt>`__
     - 2026-12-22 17:54 to 18:12
     - rfc_top
     - working tree of 0f5ebeb with 2709cd1 applied
     - final database and GDS; spread 8.8 ps at SS on the flow's extraction; 10 core outputs fail hold at FF; not taken
     - +34.3 (flow)
     - 0
     - -5.2 FF (flow)
     - 7 tracks, no edge short
     - not run
     - 21,117 cells, 2,474 hold buffers, 1,121 on partition pins
   * - `Second clean checkout, hand-off views <release-1.3.rst#second-clean-checkout-hand-off-views>`__
     - 2026-12-22 17:40 to 19:02
     - all
     - 0f5ebeb (layout files of 7da3f39), clean checkout
     - whole sign-off with --record: SIGNOFF PASS at every level, the same figures; checks pass; make handoff and handoff-compare, 0 faults
     - +20.6 (bank), +15.8 (crossbar), +19.7 (top)
     - 0
     - +2.0 FF (top)
     - not recorded
     - 0 markers
     - least delivered port slack +4.2 ps hold (top, FF)
   * - `Register crossing mend, first top layout <release-1.4.rst#layout>`__
     - 2026-12-23 04:17 to 05:12
     - rfc_top
     - working tree of 566a727 with the RTL of bb3a493
     - whole sign-off with --record: fails the bench count only (13 runs); flat timing -0.3 ps hold at FF in shift
     - +51.7
     - 0
     - +3.6 FF
     - 2 tracks, no edge short
     - 0 markers
     - 19,459 cells at global route
   * - `Flat-timing ECO on the routed top <release-1.4.rst#layout>`__
     - 2026-12-23 05:14 to 05:16
     - rfc_top
     - working tree of 6a87452 with the eco hook of 29080cc
     - routed ECO stage: 945 hold buffers, 1,655 nets routed anew; flat timing met, +4.2 ps hold at FF
     - +52.2 (flow)
     - 0
     - +7.9 FF (flow)
     - not run
     - 0 markers
     - 1,976 hold buffers
   * - `Clean-checkout sign-off and release 1.4 <release-1.4.rst#clean-checkout-sign-off>`__
     - 2026-12-23 05:25 to 07:14
     - all
     - 29080cc, clean checkout
     - whole sign-off with --record and release runs: SIGNOFF PASS at every level; checks pass; make handoff and handoff-compare, 0 faults
     - +20.6 (bank), +15.8 (crossbar), +52.3 (top)
     - 0
     - +4.2 FF (bank, crossbar)
     - not recorded
     - 0 markers
     - hold buffers 1,644, 2,985, 1,976; spares 136, 204, 136
   * - `Crossing keeps the core side's set, first top layout <release-1.5.rst#layout>`__
     - 2026-12-23 08:13 to 09:59
     - rfc_top
     - working tree of 4337fd7
     - whole sign-off with --record: SIGNOFF PASS; flat timing -1.9 ps hold at FF (axi_araddr)
     - +45.0
     - 0
     - +3.6 FF
     - 6 tracks, no edge short
     - 0 markers
     - 19,611 cells at global route; the ECO stage found nothing to mend
   * - `Flat-timing ECO budgets at the top's ports <release-1.5.rst#layout>`__
     - 2026-12-23 10:00 to 10:28
     - rfc_top
     - working tree of 75dc276
     - routed ECO stage: 1,282 hold buffers, 2,089 nets routed anew; flat timing met, +4.2 ps hold at FF
     - +40.0 (flow)
     - 0
     - +7.6 FF (flow)
     - not run
     - 0 markers
     - a first try with 35 ps at the outputs inserted 1,788 and left -11.9 ps (flow)
   * - `Clean-checkout sign-off and release 1.5 <release-1.5.rst#clean-checkout-sign-off>`__
     - 2026-12-23 10:03 to 12:34
     - all
     - 75dc276, clean checkout
     - whole sign-off with --record and release runs: SIGNOFF PASS at every level; checks pass; make handoff and handoff-compare, 0 faults
     - +20.6 (bank), +15.8 (crossbar), +44.9 (top)
     - 0
     - +4.2 FF (bank, crossbar)
     - not recorded
     - 0 markers
     - hold buffers 1,644, 2,985, 2,419; spares 136, 204, 136
