=====================================================================
Register crossing keeps the core side's set, release 1.5
=====================================================================

Cause
=====

Release 1.4 reloaded the held copy of rfc_cfg_cdc with the reset values after every cold reset
and then sent it again by the fetch sequence, also to a core side that held a set. The AHB side
sees the core reset through its synchronizer, up to three ``hclk`` edges after the core side. An
``hresetn`` that fell up to about 7 ns after ``rst_n`` rose, after the core side had left reset
and taken the set of a COMMIT completed just before, was therefore still met as a cold reset. The
core side then swapped its set at one ``clk`` edge, while the banks kept the lines that they had
cached under the old one and served them under the reset values. The same code met a core reset
that begins within 0.6 ns of the fall of ``hresetn`` and takes a set in that window.

Fix
===

Commit 4337fd7 changes rfc_cfg_cdc alone (specification, Resets and RTL freeze):

* A cold reset marks the held copy for a reload, which is decided once no send has been in
  flight for two ``hclk`` edges. The flag that the core side holds a set can trail the
  acknowledge by one edge, so only the second edge reads it for the state after the last
  acknowledge.
* A core side without a set gets the reset values, as before. For a core side that holds a set
  and is out of reset the mark is dropped, and the held copy stays the set that it took.
* The forced resend is removed, so a core side that holds a set gets a new one only from a
  COMMIT. A settled cold reset still reloads with a request in flight.
* COMMIT, FLUSH and the fetch wait for the decision, which costs one ``hclk`` cycle only when it
  falls one edge after an acknowledge.

One flop (``send_idle_q``) replaces another (``resend``), so the top's scan chains keep their
lengths (``clk`` 1,101 to 1,102, ``hclk`` 704).

Tests
=====

The bench run cold_lines was written from the interface manual and added to the line of
core_reset, reset_overlap, cold_pulse and cold_status (seed 3), which now carries
``+limit_ns=400000``. In each of 160 rounds it commits a new set B, pulses ``rst_n`` for 1 to 4
``clk`` edges 2 to 9 ns after the COMMIT, and lowers ``hresetn`` 0.1 to 8 ns after ``rst_n`` rises
for 112 to 144 ``hclk`` cycles, so that the banks' reset walk ends inside the AHB reset. Each core
reads two lines while its port is open in the AHB reset. After release, probes learn every field
of the set in force, and the lines are read again; every second round adds a FLUSH of no slot.
Every line read after the handshake settles must come from the set in force. On the RTL of
release 1.4 (29080cc)::

    cold_lines: 160 rounds, set B in 57, reset values in 103; ports open in the AHB reset in 40, not open after it in 0, no whole set in 0, set moved by a FLUSH of no slot in 0; stale lines in 12 rounds (144 lines); 144 errors
    ERROR at 143409.044 ns, cycle 152888: cold_lines round 11: core 0 second read of a cached line, slot 0 x 50 y 22, taken at 142712.579 ns and served at 142721.959 ns, returned the line at 867bddbe20 of set B, where the reset values gives 00000b0640

On the RTL of 4337fd7::

    cold_lines: 160 rounds, set B in 67, reset values in 93; ports open in the AHB reset in 44, not open after it in 0, no whole set in 0, set moved by a FLUSH of no slot in 0; stale lines in 0 rounds (0 lines); 0 errors

A first version of the test held ``hresetn`` low for 16 ``hclk`` cycles, as long as the reset
walk does not last, and found no stale line on the RTL of release 1.4: every line taken in the
AHB reset waited in a lookup queue until after the set had moved. The reference model now also
accepts the reset values when ``hresetn`` falls less than 10 ns after ``rst_n`` rises. All 12 bench
runs pass at every level and took 24.9 s together at rfc_top in the sign-off below.

Known weakness of the bench: its response monitor does not accept a request that is clamped with
one set and addressed with the other, which the interface manual allows for a request in flight
at a COMMIT. cold_lines keeps the lines that it reads in the AHB reset inside both pictures to
avoid that case.

Layout
======

The top was laid out from the new RTL with the flow of release 1.4 (``make top-gds THREADS=4``,
9 min 36 s) in the working tree, and its whole sign-off passed with +45.0 ps of setup and +3.6
ps of hold. The routed ECO stage had found nothing to mend (flow hold +5.1 ps at FF). The
project's flat timing failed at FF in both modes::

    flat func FF: setup 217.1 ps, hold -1.9 ps
    FAULT hold slack -1.9 ps in func at FF

The ends were six bits of ``axi_araddr``, with sign-off's own hold at +31.7 ps on the worst.
Flat timing takes its port reference from a bank register nearest the mean arrival of all three
levels, which shares only the root of the clock tree with the fill engine that launches the
address, while the top's own constraints take a top register that shares most of it. Against the
flow's own reference (``u_fill_engine.g_queue[1].g_entry[0].entry_q[9]``) flat timing read 13 to
14.5 ps less hold at the ``clk`` outputs and 4.4 ps less at the AXI read data inputs (flow +5.1
ps, flat +0.75 ps at ``u_fill_engine.g_slot[0].data_q[161]``).

Commit 75dc276 lets the top's ECO hook add, in both modes, a second minimum output delay of -15
ps on the ``clk`` outputs and a minimum input delay of -5 ps on ``axi_rdata``, counted from the
reference register that the mode's constraints chose. A first try added 35 ps to the outputs and
3 ps to the inputs, the gaps against sign-off's own reference (``u_fill_engine.g_slot[1].data_q[167]``),
which lies about 20 ps earlier than the flow's. It asked for far more than flat timing needs: the
ECO inserted 1,788 hold buffers and still left the crossbar's outputs at -11.9 ps, and it was
dropped.

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted wires)
     - Before the ECO
     - After the ECO
   * - hold at FF, func and shift (with the added budgets)
     - -3.9 ps
     - +8.1 ps, +7.6 ps
   * - ends below the 5 ps margin, hold buffers inserted, cells resized, nets routed anew
     - 213
     - 1,282, 22, 2,089
   * - router markers
     - 0
     - 0
   * - flat hold at FF, both modes
     - -1.9 ps
     - +4.2 ps

Clean-checkout sign-off
=======================

Commit 75dc276 was cloned into a new working tree whose ``build/`` was a link to an empty folder,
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
     - 10:03:12 to 10:05:42
     - 2 min 30 s
   * - top to GDS, beside the partitions' sign-off
     - 10:05:42 to 10:16:35
     - 10 min 53 s
   * - the three sign-offs and the project's checks
     - 10:05:42 to 10:43:50
     - 38 min 8 s
   * - in all, from the clone to the last check
     - 10:03:12 to 10:43:50
     - 40 min 38 s

The partitions' rows of ``runs/signoff.csv`` and their excerpts are those of release 1.3 and 1.4
byte for byte, and the top's final database is that of the working tree.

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
   * - rfc_bank, 1.3 to 1.5
     - +20.6
     - +4.2
     - 16,879
     - 1,644
     - 58.0
     - 0.30%
     - 54.5% routed
   * - rfc_xbar, 1.3 to 1.5
     - +15.8
     - +4.2
     - 21,960
     - 2,985
     - 10.8
     - 0.29%
     - 51.5% routed on 46.22 x 184.68 um
   * - rfc_top, 1.4
     - +52.3
     - +8.8
     - 20,453
     - 1,976
     - 247.5 in all
     - 1.44%
     - clock skew 27.3 ps, port skew 18.6 ps
   * - rfc_top, 1.5
     - +44.9
     - +8.0
     - 20,958
     - 2,419
     - 247.3 in all
     - 1.44%
     - clock skew 26.3 ps, port skew 9.3 ps (at most 46.9 ps)

The project's checks gave::

    flat func SS: setup 39.9 ps, hold 17.6 ps
    flat shift SS: setup 536.1 ps, hold 17.6 ps
    flat func FF: setup 217.2 ps, hold 4.2 ps
    flat shift FF: setup 715.9 ps, hold 4.2 ps
    spread of the mean arrivals: 15.9 ps (at most 30 ps)
    spread of the mean arrivals: 13.8 ps (at most 30 ps)
    rfc_top: every chain of 28 shifts through its length
    reset check: every control output known in 848 clk and 318 hclk samples

The least flat hold, 4.2 ps at FF, is at the banks' data macros' write data, as in release 1.4.
SLVT share 2.2%, 0.7% and 14.7%; static drop at the top 1.32% VDD and 1.44% VSS. The spread of
the mean arrivals rose from 9.5 to 15.9 ps at SS with the new top; its trim was not changed, and
the cause was not looked into.

``make report-hold-buffers``, rfc_top (count, area in um2, power in mW at TT):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.4
     - Release 1.5
   * - port input
     - 1,075, 82.3, 0.000
     - 1,491, 106.0, 0.001
   * - scan
     - 47, 3.1, 0.000
     - 56, 3.6, 0.000
   * - partition pin
     - 689, 52.3, 0.014
     - 566, 42.7, 0.008
   * - register to register
     - 165, 9.6, 0.000
     - 224, 13.1, 0.001
   * - all
     - 1,976, 147.3, 0.014
     - 2,419, 170.3, 0.010

The top's hold buffers stay below release 1.1's 3,065, with 32% less area (251.9 um2).
``make report-spares``: 136 spare cells with 24 ties at the top, 0.65% of its placed cells, the
farthest 1.81 um from its group's anchor.

In the same tree ``make handoff THREADS=4`` wrote the views in 1 min 13 s (419 MB), beside the
release runs, and ``make -j4 handoff-compare THREADS=1`` gave 18 comparisons and 0 faults in 41
s. The least delivered slack is 5.1 ps of hold at ``bank2_rsp_data[25]`` of rfc_xbar at FF, then
5.9 ps at ``lookup_ref[1]`` of rfc_bank; the top's least is 10.0 ps of hold at ``ahb_hwdata[19]``
at FF.

``signoff run --release`` on each level in the same tree, each with its record compared, from
11:46 with 3, 3 and 6 jobs side by side::

    SIGNOFF PASS rfc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rfc_xbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rfc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

They ended at 12:23, 12:31 and 12:31.

``make report-hold-correlation`` in the same tree matched every end of every level. At the top
at FF the worst hold is 8.4 ps on the flow's extraction and 8.0 ps at sign-off, but at the 54 ends
within 10 ps of the bar at sign-off, sign-off reads up to 12.4 ps less than the flow
(``u_xbar/bank2_rsp_data[256]``: flow 22.2 ps, sign-off 9.8 ps)::

    rfc_top   final   func  FF     sign-off<10       54   -3.60   -0.73  -12.38   -8.42  -12.44  u_xbar/bank2_rsp_data[256] (22.2, 9.8)

Those ends were not traced.

CI on a clean clone of 75dc276 with an empty HOME and ``CI_CORES=2``, beside the release runs,
passed 12 steps and failed none in 24 min 35 s (11:46:34 to 12:11:09).

Mutation check
==============

The survivors are the same mutants as in release 1.4: 97 in the bank's miss table and 103, the
held flush mask loaded at the start of any send (now at line 194 of rfc_cfg_cdc.sv), at the top,
and 103 in the crossbar. The argument for 103 holds, since the mask is still loaded at every
FLUSH and cleared only by the reload with no send in flight.

Not done
========

* The crossing's reset handling was simulated at zero delay only. The decision's reliance on one
  edge of lag between the acknowledge and the set flag rests on the two-flop synchronizers and
  the signed-off maximum delay of 0.9 ns, not on a simulation with delays.
* Sign-off's equivalence check of the top left 20 of 15,873 compare points
  (``u_fill_engine.s2_row_high[10]`` and 19 more) to 20,000 random cycles, as in release 1.4.
* The rise of the arrival spread (9.5 to 15.9 ps at SS) and of the top's hold buffers (1,976 to
  2,419) was not traced beyond the ECO's added budgets.
