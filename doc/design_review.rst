=========================
Namchi-RFC design review
=========================

The plan of Namchi-RFC was reviewed before design work began, against the requirements only,
by working concrete cases through it and recomputing its budgets. Each row below is a fault
shown by such a case. Every fix is part of the specification, and the last column names the
test or run that shows the fault is gone.

Plan
====

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 1
     - serious
     - The response credit was taken at issue and the response queue held 4. A credit used at
       edge 3 could be used again only at edge 11, so a bank issued 4 lookups in 8 cycles and
       the cluster gave 68 GB/s. The lookup loop, edges 1 to 7, with 4 entries allowed 4
       lookups in 6 cycles.
     - A hit takes its response credit at the decision edge, which makes a loop of 6 edges
       and a queue of 6. A hit without a credit replays. The lookup queue is 8 deep. Both
       loops are derived in the specification.
     - Sustained hit workload, at least 136 GB/s.
   * - 2
     - serious
     - A ready driven from a flop in front of a single port register cannot know at edge 0
       that the register frees at edge 1. A core could send only in every second cycle, which
       gives two lines per cycle.
     - Two-entry port buffer with a registered ready.
     - All four cores sending in every cycle, with a check that ready never falls without
       back-pressure.
   * - 3
     - serious
     - The miss table, pseudo-LRU and occupancy were written one edge after the decision,
       without forwarding. Two cores missing one line in consecutive cycles allocated two
       entries with the same victim, and two misses with one free entry both took it, so one
       core got the other's data.
     - The decision writes the miss table, waiters, pseudo-LRU, pending counts and credits
       at the decision edge itself.
     - Misses to one line from two cores in consecutive cycles, and to two lines with one free
       entry. Pipeline model.
   * - 4
     - serious
     - Occupancy moved at allocation. An AXI error left the victim valid while its owner had
       already lost a count, so repeated errors wrapped the 11-bit counter and the tile
       stopped allocating. Fills returning out of order let a tile hold more than its quota.
     - Occupancy moves only when a fill writes a way or a flush clears a line. A pending
       count for each tile is checked with occupancy against the quota. An error fill clears
       only the pending count.
     - AXI error on a miss whose victim belongs to another tile, followed by a read of OCC.
       Quota run with fills returned out of order.
   * - 5
     - serious
     - An AHB reset cleared the request toggle from 1 to 0. The core side took this as a new
       request and loaded the reset values (REF_BASE 0, quota 0) in mid-traffic.
     - The toggles, their synchronizers and the held copy of the set are not cleared by
       ``hresetn``.
     - AHB reset alone in mid-traffic with the toggle at 1, checking data and quotas.
   * - 6
     - serious
     - ``hresetn`` passed through a synchronizer, so the AHB logic stayed in reset for two
       edges after release and dropped a write in the first cycle while ``ahb_hreadyout``
       was 1.
     - The AHB logic takes ``hresetn`` directly as its synchronous reset, because AMBA
       releases it on an ``hclk`` edge.
     - AHB write in the first cycle after ``hresetn`` rises, then read back.
   * - 7
     - serious
     - The synchronized core reset reached the partitions two or three edges after ``rst_n``
       fell. ``core{c}_req_ready`` stayed 1 and ``axi_arvalid`` could stay 1 while ``rst_n``
       was 0.
     - ``core{c}_req_ready``, ``core{c}_rsp_valid``, ``axi_arvalid`` and ``axi_rready`` are
       gated with the reset synchronizer's output, which asserts at once.
     - Core reset in mid-traffic, with assertions on these ports in every cycle that
       ``rst_n`` is 0.
   * - 8
     - serious
     - The 1,228 core-port pins on the crossbar's 62-um west edge needed 67 um of M4 and M6
       tracks at one pin on every second track, before any power strap.
     - Column floorplan. The crossbar is a strip along the west edge, with the core ports in
       a window of about 100 um at its hub.
     - Floorplan check of pin sides and pin density. Global route overflow at the crossbar.
   * - 9
     - serious
     - The gap between the two rows of banks was as tall as the crossbar, 62 um or more, and
       held mostly wires. It was a plain channel five times the 12-um limit, and the die size
       did not count it. A 12-um channel holds 437 tracks against about 870 wires.
     - Column floorplan. The banks stand in one column, each abutting the crossbar strip on
       the west and the top's strip on the east, with gaps of about 2 um.
     - Floorplan check of channel widths. Global route of the top.
   * - 10
     - serious
     - A launch share of 25% leaves 206 ps after uncertainty, less than a bank's clock
       insertion delay of about 150 ps plus clock to output and a buffer.
     - Budgets count from the mean clock arrival at each level's port registers. The top's
       clock tree aligns those arrivals across the levels to within 30 ps.
     - Partition sign-off of port budgets. Cross-level skew script. Flat timing.
   * - 11
     - minor
     - The top's own cells had no rails or low straps, so the check for unconnected supplies
       fails at the first placement.
     - The top's regions get M1 and M2 rails and M5 and M6 straps.
     - Placement of the top in CI with the supply check.
   * - 12
     - minor
     - Abutting partitions left no boundary track to the top, against the rule that pins lie
       only on tracks the child owns.
     - Gaps of about 2 um between partitions.
     - Floorplan check.
   * - 13
     - minor
     - Misses and squashed lookups took response credits that no queue entry returned, so
       four misses could stop a bank.
     - Only hits and fill deliveries take a response credit, at the decision edge.
     - Random run rich in misses, under the watchdog.
   * - 14
     - minor
     - A miss between FLUSH_BUSY reading 0 and a later REF_BASE write reaching the core side
       could cache a line from the old base.
     - The register set crosses in the order written, and software commits the new REF_BASE
       before it flushes.
     - Flush run that changes REF_BASE, commits, flushes and checks the new data.

Interface decisions
===================

The decisions that settle the plan's open choices got the same review. It found five more
faults.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 15
     - serious
     - A hit without a response credit was squashed and reissued only when a miss-table entry
       retired. With the miss table empty no entry ever retires, so the bank stopped for good.
     - A squashed lookup reissues when the condition that blocked it has cleared, tested as a
       level in every cycle. For a hit this is a free response credit.
     - Hit traffic from four cores to all banks that fills the response queues while no miss
       is pending, under the watchdog. Pipeline model.
   * - 16
     - serious
     - After an AHB reset alone the AHB registers held their reset values. A following FLUSH
       carried the current values across, and a core reset fetched them, so the core side got
       REF_BASE 0 and quota 0.
     - Only a write to COMMIT sends a new set. FLUSH crosses as a command with the last
       committed set, and a core reset fetches the last committed set.
     - AHB reset alone, then FLUSH, then a core reset, checking that data and quotas follow
       the last committed set.
   * - 17
     - serious
     - ``hresetn`` asserts asynchronously. Falling near the edge that copies the set into the
       held copy, it could leave the copy partly reset, and the request toggle then sent the
       corrupted set to the core side.
     - After the copy the AHB side waits three ``hclk`` cycles and flips the toggle only if a
       two-flop synchronized copy of ``hresetn`` is still 1. That control is not reset by
       ``hresetn``.
     - ``hresetn`` asserted at each ``hclk`` cycle around a COMMIT, checking that the core side
       keeps the old set or gets the whole new one.
   * - 18
     - serious
     - The flush walk started once issue had stopped and the miss table was empty, while a
       lookup issued just before the stop was still undecided. That lookup then allocated a
       miss, whose fill wrote a line of the flushed slot into a set the walk had passed.
     - The walk starts only when issue has stopped, no issued lookup is still waiting for its
       decision, and the miss table is empty.
     - FLUSH written under miss traffic to the flushed slot, checking that no old line is
       returned after FLUSH_BUSY falls. Pipeline model.
   * - 19
     - serious
     - The gates of the core ports on the asynchronously asserted reset were placed in the
       top, but the core pins land on the crossbar's hub at the west edge, where the
       floorplan has no top-level region.
     - The gates sit in the crossbar's hub, fed by its ``rst_sync_n`` input, which is the
       reset synchronizer's output without register stages.
     - Core reset in mid-traffic with the port assertions of row 7. Floorplan check that no
       top-level cell lies on the west edge.
