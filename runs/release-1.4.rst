============================================================
Register crossing after a reset of both domains, release 1.4
============================================================

Cause
=====

The AHB side of rfc_cfg_cdc decided a cold reset from the register that samples ``hresetn`` and
from the core reset as its synchronizer shows it, up to three ``hclk`` edges after the core side.
At that edge it cleared the request toggle, and one edge later the held copy loaded the reset
values. A core side that had already left a short reset saw the cleared toggle as a request: it
loaded the held copy, raised ``ports_open`` while ``hresetn`` was still 0, and could do so at the
edge at which the held copy changed. The core side then kept the old set, or a torn one, while
the held copy held the reset values, so that a later FLUSH without a COMMIT changed the set in
use. After an AHB reset of exactly three cycles inside a core reset, the cleared toggle's
acknowledge came back only after release, and a STATUS read in the first cycle showed
COMMIT_BUSY.

Fix
===

Commit bb3a493 changes rfc_cfg_cdc alone (specification, Resets, and RTL freeze):

* A cold reset stops the send control but keeps the request toggle. Only once it has lasted four
  edges, when the core side was in reset after every request reached it and can take no set
  before ``hresetn`` rises, is the held copy reloaded with a request in flight, and from the
  fifth edge the toggle is cleared, which gives it a known value in a four-state simulation.
* Otherwise the held copy takes the reset values, as constants, at the first edge after the cold
  reset with no send in flight, and the AHB side then sends it again by the fetch sequence.
* The busy bits leave out a request that the cold reset cut off, except a flush that may still
  run on a core side that had just left a short reset.
* The core side samples the registered ``hresetn`` through a new synchronizer and, while it holds
  no set, acknowledges a request without loading it as long as the AHB side is in reset.

The mend adds 11 flops. The top's own ``clk`` chains now hold 1,101 to 1,102 flops (1,101 in
release 1.3) and its ``hclk`` chain 704 (695).

Tests
=====

The bench runs cold_pulse and cold_status were written from the interface manual and were run on
the RTL before the fix and after it. On the RTL of d8053d6:

* cold_pulse, 64 rounds of a core reset of 1 to 4 ``clk`` edges inside an AHB reset, at 8 phases
  of the ``hclk`` cycle, with the request toggle at 0 and at 1: 54 errors. The core ports opened
  while ``hresetn`` was 0 in all 32 rounds with the toggle at 1, and in 22 of them a FLUSH of no
  slot written afterwards changed the set in use from the old one to the reset values::

      ERROR at 1766.820 ns, cycle 1883: cold_pulse round 1: core ports 1111 open at cycle 1859, 13 cycles after the rst_n pulse, while hresetn is 0
      ERROR at 2902.272 ns, cycle 3094: cold_pulse round 1: the core side used the old set after the resets and the reset values after a FLUSH with no COMMIT

* cold_status, 24 rounds of ``hresetn`` low for exactly 3 ``hclk`` cycles inside a core reset and
  released first, with a STATUS read in the first cycle after release: 5 errors, all with the
  toggle at 1::

      ERROR at 1111.820 ns, cycle 1185: cold_status round 1: STATUS read in the first hclk cycle after hresetn rose returns 00000002, FLUSH_BUSY 0 COMMIT_BUSY 1

On the RTL of bb3a493 both pass, and so do the other runs. Sign-off allows at most 12 bench
runs at a level, so the two tests run in the line of core_reset and reset_overlap, and the 12
runs took 33.6 s together at rfc_top.

The four-state reset check holds both resets for 12 ``hclk`` cycles at power-up. With the former
5 cycles the synthesized top left ``core{c}_req_ready`` unknown in 794 of 822 samples, because
the request toggle gets a known value only from the fifth edge of a cold reset. With 8 cycles
or more every control output is known.

Layout
======

The partitions were built again from the same files and gave the same layouts (their pictures
and sign-off figures are unchanged). The top was laid out from the new RTL with the flow of
release 1.3 (``make top-gds THREADS=4``) on 2026-12-23 from 04:17 to 04:36, in a working tree of
566a727 that held the RTL of bb3a493. Its whole sign-off failed only the bench count (13 runs,
which 6a87452 then merged to 12) and read +51.7 ps of setup and +3.6 ps of hold. The project's
flat timing failed one end::

    flat shift FF: setup 765.3 ps, hold -0.3 ps
    FAULT hold slack -0.3 ps in shift at FF

The end is the removal check of ``u_reset_sync.stage1`` from ``rst_n`` in shift mode. Flat timing
launches ``rst_n`` from the register nearest the mean arrival of all three levels, a crossbar
response register whose early clock arrives at 260.4 ps, while the top's own timing takes a fill
engine register of the top, so the top's sign-off read +6.3 ps on the same end.

Commit 29080cc lets the routed ECO stage source a level's hook, and the top's adds 10 ps of hold
uncertainty at the reset synchronizer's clock pins in shift mode. The ECO stage then finds a hold
miss and repairs every end below the routed margin of 5 ps, as it always does once it runs:

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted wires)
     - Before the ECO
     - After the ECO
   * - hold at FF, func
     - +5.1 ps
     - +9.3 ps
   * - hold at FF, shift (with the added uncertainty)
     - -1.8 ps
     - +7.9 ps
   * - hold buffers inserted, nets routed anew
     - none
     - 945, 1,655
   * - router markers
     - 0
     - 0
   * - flat hold at FF, both modes
     - -0.3 ps (shift)
     - +4.2 ps

A repair restricted to the two ends would have left the other thin ends of the top, such as
``u_fill_engine.g_slot[0].data_q[129]`` at +0.1 ps in flat timing, as they were.

Clean-checkout sign-off
=======================

Commit 29080cc was cloned into a new working tree whose ``build/`` was a link to an empty folder,
and every level was built and signed off there: ``make bank-handoff THREADS=4`` and ``make
xbar-handoff THREADS=4`` side by side, then ``make signoff THREADS=4 SIGNOFF_JOBS=10`` beside
``make top-gds THREADS=4``::

    rfc_bank: SIGNOFF PASS rfc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    rfc_xbar: SIGNOFF PASS rfc_xbar: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    rfc_top: SIGNOFF PASS rfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks: pass

.. list-table::
   :header-rows: 1

   * - Step
     - From, to (UTC, 2026-12-23)
     - Time (15 cores)
   * - bank and crossbar to their hand-off views, side by side
     - 05:25:03 to 05:27:58
     - 2 min 55 s
   * - top to GDS, beside the bank's sign-off
     - 05:27:59 to 05:39:38
     - 11 min 39 s
   * - bank whole sign-off
     - 05:28:02 to 05:38:06
     - 10 min 4 s
   * - crossbar whole sign-off
     - 05:38:09 to 05:56:40
     - 18 min 31 s
   * - top whole sign-off, beside CI and the partitions' release runs
     - 05:56:47 to 06:31:23
     - 34 min 36 s
   * - the project's checks
     - 06:31:23 to 06:32:52
     - 1 min 29 s
   * - in all, from the clone to the last check
     - 05:25:03 to 06:32:52
     - 1 h 7 min 49 s

The partitions' rows of ``runs/signoff.csv`` and their excerpts from ``make signoff-excerpts`` are
those of release 1.3 byte for byte, and the top's final DEF is the same as that of the working
tree above.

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
   * - rfc_bank, 1.3 and 1.4
     - +20.6
     - +4.2
     - 16,879
     - 1,644
     - 58.0
     - 0.30%
     - 54.5% routed, clock skew 40.6 ps, port skew 20.7 ps
   * - rfc_xbar, 1.3 and 1.4
     - +15.8
     - +4.2
     - 21,960
     - 2,985
     - 10.8
     - 0.29%
     - 51.5% routed on 46.22 x 184.68 um
   * - rfc_top, 1.3
     - +19.7
     - +2.0
     - 19,845
     - 1,156
     - 247.5 in all
     - 1.44%
     - clock skew 52.6 ps, port skew 30.2 ps (at most 46.9 ps)
   * - rfc_top, 1.4
     - +52.3
     - +8.8
     - 20,453
     - 1,976
     - 247.5 in all
     - 1.44%
     - clock skew 27.3 ps, port skew 18.6 ps (at most 46.9 ps)

The placed cells include the spares and their ties. The project's checks gave::

    flat func SS: setup 40.0 ps, hold 17.6 ps
    flat shift SS: setup 643.3 ps, hold 17.6 ps
    flat func FF: setup 202.1 ps, hold 4.2 ps
    flat shift FF: setup 765.3 ps, hold 4.2 ps
    every bank port compared in 4 sessions
    spread of the mean arrivals: 9.5 ps (at most 30 ps)
    spread of the mean arrivals: 7.6 ps (at most 30 ps)
    rfc_top: every chain of 28 shifts through its length
    reset check: every control output known in 848 clk and 318 hclk samples

The least flat hold, 4.2 ps at FF, is inside the banks, at the data macros' write data. The
checks also gave: utilization 54.5% and 51.5%; SLVT share 2.2%, 0.7% and 14.2%; widest channel
11.904 um; static drop 1.32% VDD and 1.44% VSS at the top, 1.74% with the worst partition added.
The spread of the mean arrivals fell from 29.3 ps to 9.5 ps at SS with the new top; its trim was
not changed, and why this placement lands closer to the aim was not looked into.

``make report-hold-buffers`` on the final databases (count, area in um2, power in mW at TT in
sign-off's workload):

.. list-table::
   :header-rows: 1

   * - rfc_top, class
     - Release 1.3
     - Release 1.4
   * - port input
     - 688, 60.5, 0.000
     - 1,075, 82.3, 0.000
   * - scan
     - 30, 2.2, 0.000
     - 47, 3.1, 0.000
   * - partition pin
     - 411, 35.0, 0.006
     - 689, 52.3, 0.014
   * - register to register
     - 27, 1.7, 0.001
     - 165, 9.6, 0.000
   * - all
     - 1,156, 99.4, 0.007
     - 1,976, 147.3, 0.014

The top's hold buffers stay below release 1.1's 3,065, with 42% less area. ``make report-spares``:
136 spare cells with 24 ties at the top, 0.66% of its placed cells, the farthest 2.14 um from its
group's anchor; the partitions' are as in release 1.3.

In the same tree ``make handoff THREADS=4`` wrote the views in 40 s (419 MB), and ``make -j4
handoff-compare THREADS=1`` gave 18 comparisons and 0 faults in 24 s. The least delivered slack
is 5.1 ps of hold at ``bank2_rsp_data[25]`` of rfc_xbar at FF, as in release 1.3; the top's least
is 7.6 ps of hold at ``scan_out[2]`` at FF (4.2 ps at ``core2_rsp_data[101]`` in release 1.3).

``signoff run --release`` on each level in the same tree, each with its record compared::

    SIGNOFF PASS rfc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rfc_xbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rfc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bank's and the crossbar's ran from 06:04 to 06:41 and to 06:52 with 3 jobs each, beside the
top's whole sign-off, and the top's from 06:34 to 07:14 with 6.

CI on a clean clone of 29080cc with an empty HOME and ``CI_CORES=2``, beside the sign-off, passed 12
steps and failed none in 22 min 24 s (05:45:49 to 06:08:13). On a clean clone of 9d50d4d, which
adds only records, with ``CI_CORES=4`` on an idle machine, it passed 12 and failed none in 9 min
13 s (07:17:28 to 07:26:41).

Mutation check
==============

The top's survivors are the same mutants as in release 1.3: 97 in the bank's miss table and 103,
the held flush mask loaded at the start of any send (now at line 188 of rfc_cfg_cdc.sv). The
argument for 103 in the run record Tests for the mutants that survived 1.0 holds with the reload as
well, since the reload clears the mask only with no send in flight and every FLUSH loads the mask
at the edge that completes the write. The crossbar's survivor is 103, as before.

Not done
========

* The crossing's reset handling was simulated at zero delay only. Its timing argument (the core
  side sees the AHB reset within 5.3 ns, a settled cold reset after four edges, a reloaded copy
  stable for more than two ``clk`` cycles before any capture) rests on synchronizer delays and
  the signed-off maximum delay of 0.9 ns on the crossing's paths, not on a simulation with
  delays.
* ``make report-hold-correlation`` was not run on the new top.
* Sign-off's equivalence check of the top proved 15,853 of its 15,873 compare points and left 20
  (``u_fill_engine.s2_row_high[10]`` and 19 more, bits of the product of row and pitch) to 20,000
  random cycles. It passes with that note. Whether the runs of release 1.3 gave the same note
  was not recorded.
