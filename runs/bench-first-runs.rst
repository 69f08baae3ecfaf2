========================
First full testbench run
========================

The cluster testbench drives rfc_top through its ports only, in twelve self-checking runs. Its
first full run through sign-off (``signoff run signoff/rfc_top.toml --only bench``, 15:28 to
15:30 on 2026-12-20) used the top and crossbar RTL of commit 47c12fb, the bank with the
decision-cycle change of the bank placement record (working copy), and the testbench as it stood
just before commit a9054ee. The sign-off report:

::

   FAIL  bench        14 of 16 items passed, 102 s
   figures: bench_hit_gbps=136.46 bench_hit_window_start_ns=1492.5 bench_hit_window_end_ns=3668.6 bench_cycles=4546 bench_hit_latency_cycles=10

Ten runs pass, and quota and core_reset fail. The items on the instance name, both clocks and the
reset pass.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Run
     - Result
     - From its log
   * - workload
     - PASS
     - 9280 lines in 2320 cycles, 4.000 lines per cycle (136.46 GB/s)
   * - latency
     - PASS
     - hit latency 10 cycles for every bank and core. A miss is read 11 cycles after the
       request and answered 14 cycles after the beat.
   * - miss
     - PASS
     - 221 responses, 109 memory reads
   * - quota
     - FAIL
     - 16 reads awaited, 13 seen
   * - flush
     - PASS
     - 1497 responses, 1374 memory reads
   * - axi_error
     - PASS
     - 2820 responses, 177 with zero data
   * - core_reset, seed 3
     - FAIL
     - 5 errors
   * - ahb_reset, seed 4
     - PASS
     - 3836 responses
   * - credit_flush
     - PASS
     - core 0 was held off for 558 cycles
   * - random, seed 1
     - PASS
     - 10000 responses
   * - random_quota, seed 2
     - PASS
     - 10000 responses, 204 with zero data
   * - regs
     - PASS
     - 40 responses

Run quota
=========

::

   ERROR at 4130.114 ns, cycle 4403: 16 reads awaited, 13 seen
   59 responses (25 17 11 6), 55 memory reads, 0 with zero data, at most 13 reads outstanding

The last phase of the run posted 16 misses from tiles 0 and 1 to three sets of bank 2, with
every fill held back, and waited for 16 reads. A set has four ways. Once each way of a set is the
victim of a held fill, the next miss to that set is replayed until one of those fills frees its
entry, as the interface document specifies, and the younger lookups of the bank wait with it.
The reads stopped at 13 and could not go on while the test held the fills, so the fault lay in
the test. The committed testbench posts eight
lines over three sets, so that no set runs out of ways. It has not been run through sign-off
since.

Run core_reset
==============

::

   ERROR at 2130.767 ns, cycle 2271: core 0 response with tag 198 that is not in flight
   ERROR at 2849.120 ns, cycle 3037: before core reset: OCC[1][1] = 2047 exceeds quota 6
   ERROR at 3988.007 ns, cycle 4251: axi_arvalid or its address changed before arready

The run applies core reset pulses in mid-traffic, among them pulses over a single rising clk
edge. Such a pulse, shorter than one clock period, leaves reads and responses from before the
reset, so the fault is in the design. The run stays in the bench as a listed miss. Its errors
also changed with the build folder alone when two bank RTLs were compared, so its outcome cannot
tell two RTL versions apart until the fault is fixed.

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Sign-off bench at the top
     - 14:43, workload only
     - 15:28, full bench
   * - Runs passed
     - 1 of 1
     - 10 of 12
   * - Hit bandwidth
     - 136.46 GB/s
     - 136.46 GB/s
   * - Hit latency
     - not measured
     - 10 cycles in every bank
   * - Cycles a run
     - 4,381
     - 2,608 to 27,901

The full bench also raised the bank's mutant score. Before it, with the workload run alone
(14:46 to 14:57, commit e749830), 9 of 30 mutants were caught (30%, at least 85% needed) and 4
of 20 control mutants (20%, at least 70%). With the committed full bench (15:36 to 15:43), 29 of
30 were caught (96.7%) and 17 of 20 control mutants (85%).

Not checked
===========

The netlists have not been simulated and coverage has not run. The crossbar's mutant run of
15:36 ended in an error, because its bench does not build without a model of
``fakeram_256x64``. The power window figures are recorded, but power has not run.
