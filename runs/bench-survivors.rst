=======================================
Tests for the mutants that survived 1.0
=======================================

The mutation check passed its bars at every level of release 1.0, but four mutants survived it
(run record Clean-checkout sign-off and release 1.0). Each got a test where the documents allow
one, written from the specification and the interfaces. The tests went into the existing runs
latency and miss, since the bench holds at most twelve runs and all twelve are taken, so the
plusargs of ``design.json`` and ``designs/*.json`` are unchanged. No existing check changed.

Bench and mutation check, ``signoff run signoff/LEVEL.toml --only bench,mutants`` on the RTL of
246e263 (the runs of rfc_bank and rfc_xbar had a copy of the test file that differed in one
comment):

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Mutants
     - Control mutants
     - Survivors
   * - rfc_bank
     - 15 of 15 items passed
     - 100%
     - 100% (95% in 1.0)
     - none (1 in 1.0)
   * - rfc_xbar
     - 15 of 15 items passed
     - 100%
     - 95%
     - 103
   * - rfc_top
     - 16 of 16 items passed
     - 100%
     - 90%
     - 97, 103

The bench's figures are unchanged: 136.46 GB/s, a hit latency of 10 cycles and 4,546 cycles in
the workload run.

Caught: the bank's credit wait
==============================

::

    94,control,caught,test=latency,rtl/bank/rfc_lookup_queue.sv:93: u_lookup_queue.wait_credit stuck at 1

With the mutant in, every lookup at the head of a bank's queue waits for a response credit,
misses included, which take none (specification, Credit loops and queue depths). The latency
run now ends with twelve steps over the four banks. In each, core b waits on twelve lines of the
other banks with four requests each, and once those fills are released it spends the six
response credits of bank b on hits, whose responses queue behind the other banks' deliveries.
Another core then sends a miss to bank b, 8 to 10 cycles after the first hit, and its read
address must be accepted exactly 11 cycles after the request, as for a miss without
contention. The test counts from the port timings how many credits bank b holds when the miss
issues, and fails if no step reaches none. Four of the twelve steps reach none, and with the
mutant in exactly those four fail, with the read 12 or 13 cycles after the request.

Tested, still surviving: the fourth waiter of an entry
======================================================

::

    97,control,survived,,"rtl/bank/rfc_miss_table.sv:128: 'last_waiter[e] == 2'(k - 1)' stuck at 1,
        in the logic of u_bank1.u_miss_table.g_entry[4].g_waiter[3].u_gate.enable"

The mutant clocks the record of the fourth waiter of one entry at every merge into that entry,
not only at the third. The miss run now fills the sixteen entries of each bank with lines whose
four waiters join in rounds, so that other lookups follow every entry's last merge, sends eight
hits before any fill, and then a fifth request for each line, which must replay until its
entry's fill has been delivered and then hit. Every waiter must get its line with its own core
and tag, and each line is read once. The mutant survives it. A merge needs a free waiter and
the count of waiters rises by one at each, so the third merge is always the last write to the
fourth record, and that record is delivered only after it. The mutant is a clock enable whose
extra loads nothing reads, which sign-off's proof did not settle within its time at the top.

Unreachable: a full response queue and a held flush mask
========================================================

::

    103,control,survived,,"rtl/xbar/rfc_rsp_queue.sv:38: '!full' stuck at 1, in the logic of u_rsp_queue0.entry_enable"
    103,control,survived,,"rtl/top/rfc_cfg_cdc.sv:149: u_ahb_regs.flush_start stuck at 1 as the condition of
        'held_mask <= flush_mask_start;', in the logic of u_cfg_cdc.held_mask"

The first writes a bank's response pins into the crossbar's response queue while it holds all
six entries. A credit freed when an entry leaves reaches the bank's credit register one edge
later, is spent one edge after that at the earliest, and its response reaches the queue three
edges later again, so a full queue needs five edges without a departure. Each core's arbiter
serves the bank queues in turn and a core takes a response every cycle, so a head waits at most
three cycles (specification, Pipeline of a hit and Credit loops and queue depths). The queue
therefore never holds more than five, and no legal stimulus reaches the mutant.

The second loads the held flush mask at the start of a COMMIT or of the set fetch after a core
reset as well. The core side reads the held mask only for a flush, every FLUSH loads it at the
edge that completes the write, and a COMMIT or FLUSH written while another is in flight waits
for its acknowledge, so no COMMIT or fetch can start between a FLUSH's load and its use
(interfaces, Register set and commands and Resets). A FLUSH cut short by ``hresetn`` sends
nothing. The mutant therefore has no effect at the ports.

Both arguments rest on the documents. A random stress of all banks with the first mutant in (4
seeds of about 550 reads) and of bank 1 with the fourth-waiter mutant in (6 seeds of 3,000
requests, long read delays, full tables and read errors) passed; those stress benches were
scratch copies and are not part of the project.

Whole sign-off
==============

One ``make signoff THREADS=4 SIGNOFF_JOBS=10`` of a clean checkout of 246e263, with the
partitions built side by side first and the top built beside it, as for the release, took 87
minutes (13:36 to 15:04) and gave::

    rfc_bank: SIGNOFF PASS rfc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    rfc_xbar: SIGNOFF PASS rfc_xbar: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    rfc_top: SIGNOFF PASS rfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks: pass

The bench, coverage and gate-level simulation passed with the new cases at every level, and the
mutation check left the three survivors above (103 in the crossbar, 97 and 103 at the top) and
none in the bank, whose control mutants rose from 95% to 100%. ``runs/signoff.csv`` came out
unchanged, and the bank's report excerpt changed only in that figure. The flat timing and
clock arrival figures are those of the release. ``signoff run --release`` was not repeated on
246e263.
