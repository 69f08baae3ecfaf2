=========================
Namchi-RFC design review
=========================

The plan of Namchi-RFC was reviewed before design work began, against the requirements only,
by working concrete cases through it and recomputing its budgets. Each row below is a fault
shown by such a case. Every fix is part of the specification, and the last column names the
test or run that shows the fault is gone. Runs of the cluster testbench are named by their test
(the ``+test`` plusarg), for example credit_flush. Later changes to the architecture got the
same review, and the faults that are still open are listed last.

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
     - workload, which fails below four lines per cycle (136.46 GB/s in the whole sign-off of
       every level, layout of afb714c).
   * - 2
     - serious
     - A ready driven from a flop in front of a single port register cannot know at edge 0
       that the register frees at edge 1. A core could send only in every second cycle, which
       gives two lines per cycle.
     - Two-entry port buffer with a registered ready.
     - workload, which fails if ``core{c}_req_ready`` is 0 while a request waits in the
       stream.
   * - 3
     - serious
     - The miss table, pseudo-LRU and occupancy were written one edge after the decision,
       without forwarding. Two cores missing one line in consecutive cycles allocated two
       entries with the same victim, and two misses with one free entry both took it, so one
       core got the other's data.
     - The decision writes the miss table, waiters, pseudo-LRU, pending counts and credits
       at the decision edge itself.
     - miss (one line from tiles 0 and 1 in adjacent cycles, two lines with one free entry).
       Pipeline model.
   * - 4
     - serious
     - Occupancy moved at allocation. An AXI error left the victim valid while its owner had
       already lost a count, so repeated errors wrapped the 11-bit counter and the tile
       stopped allocating. Fills returning out of order let a tile hold more than its quota.
     - Occupancy moves only when a fill writes a way or a flush clears a line. A pending
       count for each tile is checked with occupancy against the quota. An error fill clears
       only the pending count.
     - axi_error (six error fills on a victim of tile 1, OCC read after each). quota (fills
       returned in reverse and random order).
   * - 5
     - serious
     - An AHB reset cleared the request toggle from 1 to 0. The core side took this as a new
       request and loaded the reset values (REF_BASE 0, quota 0) in mid-traffic.
     - The toggles, their synchronizers and the held copy of the set are not cleared by
       ``hresetn``.
     - ahb_reset (``hresetn`` falls in mid-traffic with the toggle at 1).
   * - 6
     - serious
     - ``hresetn`` passed through a synchronizer, so the AHB logic stayed in reset for two
       edges after release and dropped a write in the first cycle while ``ahb_hreadyout``
       was 1.
     - The AHB logic takes ``hresetn`` directly as its synchronous reset, because AMBA
       releases it on an ``hclk`` edge.
     - ahb_reset (a write in the first cycle after ``hresetn`` rises, read back).
   * - 7
     - serious
     - The synchronized core reset reached the partitions two or three edges after ``rst_n``
       fell. ``core{c}_req_ready`` stayed 1 and ``axi_arvalid`` could stay 1 while ``rst_n``
       was 0.
     - ``core{c}_req_ready``, ``core{c}_rsp_valid``, ``axi_arvalid`` and ``axi_rready`` are
       gated with the reset synchronizer's output, which asserts at once, held by three hold
       flops (row 21).
     - core_reset, and the power-on of every run. The four ports are checked 5 ps after
       ``rst_n`` falls and at every ``clk`` edge while it is 0.
   * - 8
     - serious
     - The 1,228 core-port pins on the crossbar's 62-um west edge needed 67 um of M4 and M6
       tracks at one pin on every second track, before any power strap.
     - Column floorplan. The crossbar is a strip along the west edge, with the core ports in
       a window of about 100 um at its hub. Since the short crossbar (rows 27 to 32) the strip
       stands beside u_bank1 and u_bank2 only, with the same core window.
     - scripts/check_floorplan.tcl on the crossbar and the top (pin sides and layers, core
       ports north to south). ``make check-pins`` and ``make check-layers`` on the routed
       levels, which pass on the layout of afb714c (run record Whole sign-off of the short
       crossbar's layout). The full-height crossbar strips overflowed at the middle cut of
       the hub, not at the pins, and the crossbar beside u_bank1 and u_bank2 routes with 0
       markers (specification, Crossbar routing).
   * - 9
     - serious
     - The gap between the two rows of banks was as tall as the crossbar, 62 um or more, and
       held mostly wires. It was a plain channel five times the 12-um limit, and the die size
       did not count it. A 12-um channel holds 437 tracks against about 870 wires.
     - Column floorplan. The banks stand in one column, each abutting the crossbar strip on
       the west and the top's strip on the east, with gaps of about 2 um. Since the short
       crossbar (rows 27 to 32) only u_bank1 and u_bank2 abut the crossbar, and u_bank0 and
       u_bank3 face the top's 11.904-um channels at the die's west edge.
     - ``make check-channels`` on the routed top, 11.904 um at most on the layout of afb714c
       (run record Whole sign-off of the short crossbar's layout). Global route check of the
       top (run record Top placement), 1 track of overflow on the layout of afb714c.
   * - 10
     - serious
     - A launch share of 25% leaves 206 ps after uncertainty, less than a bank's clock
       insertion delay of about 150 ps plus clock to output and a buffer.
     - Budgets count from the mean clock arrival at each level's port registers. The top's
       clock tree aligns those arrivals across the levels to within 30 ps.
     - Sign-off's port budgets and port skew in each level's whole sign-off, the project's
       cross-level skew check (17.2 ps at SS and 12.8 ps at FF against 30 ps) and flat
       timing, all passed on the layout of afb714c (run record Whole sign-off of the short
       crossbar's layout).
   * - 11
     - minor
     - The top's own cells had no rails or low straps, so the check for unconnected supplies
       fails at the first placement.
     - The top's regions get M1 and M2 rails and M5 and M6 straps.
     - ``check_power_grid`` in the top's grid stage, and sign-off's grid check of the top,
       which passes on the layout of afb714c. The CI placement and its supply check cover the
       bank.
   * - 12
     - minor
     - Abutting partitions left no boundary track to the top, against the rule that pins lie
       only on tracks the child owns.
     - Gaps of about 2 um between partitions.
     - scripts/check_floorplan.tcl (partition pins on their own edges, on M4 and M6, and on M3
       and M5 at the crossbar's north and south ends). The top's floorplan leaves 2.052 um
       between banks, 3.384 um from the crossbar to u_bank1 and u_bank2, and 5.454 and
       2.052 um from the crossbar's ends to u_bank0 and u_bank3 (specification, Channels).
   * - 13
     - minor
     - Misses and squashed lookups took response credits that no queue entry returned, so
       four misses could stop a bank.
     - Only hits and fill deliveries take a response credit, at the decision edge.
     - random, random_quota and credit_flush, under the hang check (no request waits 6,000
       cycles).
   * - 14
     - minor
     - A miss between FLUSH_BUSY reading 0 and a later REF_BASE write reaching the core side
       could cache a line from the old base.
     - The register set crosses in the order written, and software commits the new REF_BASE
       before it flushes.
     - flush, ahb_reset and random_quota (REF_BASE, COMMIT and FLUSH back to back, then every
       line of the slot from the new base).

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
     - credit_flush (hits squashed for want of a credit in a bank with no miss to retire).
       Pipeline model.
   * - 16
     - serious
     - After an AHB reset alone the AHB registers held their reset values. A following FLUSH
       carried the current values across, and a core reset fetched them, so the core side got
       REF_BASE 0 and quota 0.
     - Only a write to COMMIT sends a new set. FLUSH crosses as a command with the last
       committed set, and a core reset fetches the last committed set.
     - ahb_reset (registers rewritten without COMMIT), core_reset (COMMIT written while
       ``rst_n`` is 0, fetch after a quiet core reset), regs (reset values when nothing was
       committed).
   * - 17
     - serious
     - ``hresetn`` asserts asynchronously. Falling near the edge that copies the set into the
       held copy, it could leave the copy partly reset, and the request toggle then sent the
       corrupted set to the core side.
     - First fixed by a check of a synchronized ``hresetn`` three ``hclk`` cycles after the
       copy, which dropped the send. That check is gone since the fix of row 22: the register
       set takes ``hresetn`` from one register, so the copy is whole, and a complete COMMIT is
       always sent.
     - ahb_reset (``hresetn`` falls 0 to 3 ``hclk`` cycles after a COMMIT that changes two
       bases and PITCH).
   * - 18
     - serious
     - The flush walk started once issue had stopped and the miss table was empty, while a
       lookup issued just before the stop was still undecided. That lookup then allocated a
       miss, whose fill wrote a line of the flushed slot into a set the walk had passed.
     - The walk starts only when issue has stopped, no issued lookup is still waiting for its
       decision, and the miss table is empty.
     - flush (FLUSH written while a miss is held), credit_flush. Pipeline model.
   * - 19
     - serious
     - The gates of the core ports on the asynchronously asserted reset were placed in the
       top, but the core pins land on the crossbar's hub at the west edge, where the
       floorplan has no top-level region.
     - The gates sit in the crossbar's hub, fed by its ``rst_sync_n`` input, which the top
       drives from its port gate without a register.
     - core_reset, as row 7. Between the west edge and the crossbar the top's floorplan has
       only the port column, whose rows hold one buffer for each core port and no logic.

Later changes
=============

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 20
     - serious
     - The decision cycle had no margin. The pending count was added to the occupancy,
       compared with the quota, used for the victim and decoded to the enables of all 768
       pseudo-LRU flops. The first placement of the bank failed by 40.8 ps, and at 16 entries
       later flow scripts met by 13.9 ps before any clock tree.
     - A register of occupancy plus pending for each tile. The pseudo-LRU array is written one
       cycle after the decision from a touch register, whose pending write is forwarded to the
       next read, a second bypass beside the plan's tag bypass. Both quota outcomes get a victim
       and the check selects one. The bank places with +55.5 ps.
     - miss, quota, random and random_quota, whose victims the reference model predicts, and
       the equivalence proof of the placed netlist against the changed RTL (run record Bank
       placement and the decision cycle). The routed bank signs off with +57.1 ps of setup at
       SS on the layout of afb714c (run record Whole sign-off of the short crossbar's layout).
       The pipeline model does not yet model the late pseudo-LRU write.
   * - 21
     - serious
     - core_reset, seed 3. A pulse of ``rst_n`` over a single ``clk`` edge released the
       synchronizer after two or three edges, and the port gates opened one edge before the
       units took their first reset edge. A read address from before the reset was accepted,
       its beat went to stale waiters, OCC[1][1] read 2047, and responses from before the
       reset reached the cores.
     - The port gate is the synchronizer's output ANDed with three hold flops, so it opens at
       the edge at which the units' resets rise. It drives the crossbar's ``rst_sync_n`` and the
       AXI gates. Every unit gets three register stages.
     - core_reset (pulses of 5.3 cycles and over a single ``clk`` edge, with the port checks of
       row 7).
   * - 22
     - serious
     - ``hresetn`` fell near the edge that copies a COMMIT into the held copy. The 223 flops of
       the register set and their 15 clock gates each sampled the assertion on their own, so at
       the wait-state edge some could be reset while the COMMIT still completed and copied them.
       The send was dropped as row 17 required, but the copy held a mix of the old and the new
       set, and a later FLUSH or the fetch after a core reset sent it.
     - The register set and the AHB side of the crossing take ``hresetn`` through one register,
       so they are all reset at one edge, one edge after the transfer logic. A COMMIT whose
       address phase and wait states see ``hresetn`` at 1 copies a set that no reset has
       touched, and it is always sent. One cut short has no effect, so the last committed set
       stays in use. The check of row 17 and its two-flop copy of ``hresetn`` are removed. A
       cold reset loads the held copy one edge after the registers are reset. No flop is added.
     - commit_reset drops ``hresetn`` between edges, before each edge from the address phase
       of a COMMIT that changes several values to a few edges after its data phase, and then
       checks that a FLUSH and a core reset each send exactly the last complete set (bench run
       ``ahb_reset,commit_reset``). It fails on the RTL before the fix, after the AHB reset,
       when ``hresetn`` falls 2.9 to 7.1 ns after the address phase. The RTL never sent a mixed
       set in simulation, since a simulated flop has no metastable state. The bench of release 1.1
       does not test a FLUSH cut short by ``hresetn``, or a core reset that overlaps ``hresetn``
       by only one or two ``hclk`` cycles. The patched bench of release 1.2 tests both:
       flush_reset (run ``ahb_reset,commit_reset,flush_reset``) and reset_overlap (run
       ``core_reset,reset_overlap``), each with an access in the first cycle after each reset
       ends. ahb_reset as for row 17, which still accepts either set after a COMMIT
       followed by ``hresetn``. The whole sign-off of every level on the layout of afb714c,
       which has the fixed RTL, ran the bench on the RTL and the final netlists, coverage,
       mutants and equivalence, and passed (run record Whole sign-off of the short crossbar's
       layout).
   * - 25
     - moderate
     - Flat timing of the routed levels failed hold at FF by 2.8 ps on 15 core response
       outputs. The crossbar's core inputs were then straight wires from the ports, so the top had
       clocked the crossbar 17 ps early to meet their hold, and its outputs then changed too
       soon for a register of another level.
     - The crossbar keeps the margin itself: a minimum input delay of -20 ps on the core inputs
       and a minimum output delay of -15 ps on the core outputs. The top aims every partition at
       its mean arrival (specification, Budget revision after flat timing).
     - Flat timing (``make check-flat-timing``) and the top's sign-off slack check. On the
       layout of afb714c flat hold at FF is +4.3 ps, at a scan input inside the crossbar, and
       the top's own hold +6.9 ps (run record Whole sign-off of the short crossbar's layout).
   * - 26
     - minor
     - ``hresetn`` asserted between two ``hclk`` edges reached the enables of the 16 clock gates
       of the AHB registers and the held copy, and 276 flops, without a register. A gate whose
       enable changes close to the rising edge of ``hclk`` can pass a shortened pulse.
     - The gates and 237 of the flops take the register of row 22. The transfer logic keeps
       ``hresetn`` as its synchronous reset, as row 6 requires. None of the 39 flops that it
       resets is behind a clock gate, and it accepts no transfer at an edge where ``hresetn`` is
       0, so the register's lag is not seen at the port.
     - ahb_reset (a write in the first cycle after release, reset values read back). A timing
       query of the synthesized top finds no path from ``hresetn`` to a clock gate enable, where
       it found 16 before the change.

Short crossbar
==============

The floorplan in which the crossbar stands beside u_bank1 and u_bank2 only, with u_bank0 and
u_bank3 further west, got the same review before it was built at both levels.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 27
     - serious
     - The top's M7 cluster stood on the centre of one bank only, x 158.784 um (u_bank0 and
       u_bank3). The drop analysis feeds u_bank1's and u_bank2's current in at their own centre
       line, 34.944 um further east, where the nearest M7 straps were 3.84 um (power) and
       1.34 um (ground) away. Without a cluster on its line a bank had reached 8.59% on VDD
       (first grid of the top, run record Budget revision, the top's grid and flat timing).
     - One cluster of five pairs on each bank centre line. The regular M7 straps keep step with
       the western cluster up to the eastern one and with the eastern one beyond it.
     - Sign-off's ir check of the routed top: 0.46% on VDD and 0.50% on VSS in the integration
       build, the worst point in the channel west of u_bank3 (run record Integration of the
       short crossbar), and 1.31% on VDD and 1.63% on VSS against 2.0% in the whole sign-off of
       the layout of afb714c (run record Whole sign-off of the short crossbar's layout).
   * - 28
     - moderate
     - 22 of the crossbar's end pins lay on the tracks of the top's M5 straps beyond its north
       and south edges, 0 to 0.072 um from a strap's centre, because the crossbar skipped only
       its own strap phase, 0.384 um off the top's.
     - The crossbar's M5 straps run in step with the top's for its x in the cluster, so the
       slots clear of its own straps are clear of the top's. The nearest M5 end pin is now
       0.096 um from a top strap, edge to edge.
     - The top's detailed route. The abstract's obstructions also reached 0.023 um past the
       north and south edges over these pins and left 3,497 router markers, and are now cut
       back to the outline. The top of afb714c routes with 0 router markers and passes sign-off's
       drc.
   * - 29
     - moderate
     - Global placement put 71 of the top's cells, among them 23 flops of the register set's
       crossing, into the rows west of u_bank3. Their wires ran east under the crossbar to its
       register-set pins and overflowed the 2.052-um gap between u_bank3 and the crossbar by 3
       tracks.
     - Soft blockages over the rows west of u_bank0 and u_bank3, as over the gaps between
       banks. Repair may still place repeaters there.
     - The top's global route: no overflow in that gap. The one track left lay at the
       south-east corner of u_bank2 in the integration build (run record Integration of the
       short crossbar).
   * - 30
     - moderate
     - The project's checks did not know the floorplan: the pin check wanted every bank group
       on the crossbar's east edge (602 faults), the floorplan check wanted the crossbar's pins
       on M4 and M6 only (618 faults) and judged its placed layout against a target set for
       the routed one, and the channel check did not measure the channels at the die's west
       edge.
     - The pin check holds the groups of u_bank0 and u_bank3 to the north and south edges,
       within 12 um of the west end, the floorplan check holds the end pins to M3 and M5 and
       the crossbar's utilization to its routed layout, and the channel check measures every
       partition that faces the west edge.
     - ``make check-layout-case`` (tests/cases/xbar_bad_pins.def and
       tests/cases/top_edge_channel.def), ``make check-pins check-channels
       check-utilization``. The last three pass on the layout of afb714c.
   * - 31
     - minor
     - The scripts as committed no longer gave the floorplan that had been measured (a
       placement allowance of 28% against the 7% described), so no figure applied to them.
     - The figures are those of one build of the scripts as committed.
     - Run record Whole sign-off of the short crossbar's layout, in which every level was
       built to GDS from the scripts of afb714c. That build went on from earlier stages in its
       build folder, and a build from a clean checkout has not been recorded.
   * - 32
     - moderate
     - The top failed hold at FF by 11.8 ps at global route, on core inputs, and the
       crossbar's clock mean lay 23.3 ps after the top's.
     - The route stage aims every partition's clock at the top's mean on extracted wires.
     - The top's routed timing and flat timing. In the integration build the top's hold was
       +9.0 ps at FF by sign-off, flat hold +4.5 ps at FF, and the partitions' mean arrivals lay
       within 8.1 ps of the top's at FF (run record Integration of the short crossbar). On the
       layout of afb714c the top's hold is +6.9 ps and flat hold +4.3 ps at FF, and the mean
       arrivals of the levels spread by 12.8 ps at FF (run record Whole sign-off of the short
       crossbar's layout).

Release 1.2 ECO
===============

The change of release 1.2, which refuses a write to COMMIT or FLUSH during a flush, got the same
review, given the requirements, the specification with its ECO plan and the interface document.
It closes row 24. Its findings, rows 33 to 43, fixed the documents only, because the RTL already
held in every case that was worked (a send that is not a flush clears the flush flag, and the
fetch waits for a command in its data phase). Row 44 was found by the patched bench.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 24
     - minor, closed in 1.2
     - A COMMIT or FLUSH written during a flush held ``ahb_hreadyout`` at 0 for the whole flush,
       at least 515 ``clk`` cycles, and stalled the AHB bus with it.
     - Release 1.2 refuses the write with the two-cycle ERROR response, and the write has no
       effect. A write behind a COMMIT or the fetch still waits, at most 7 ``hclk`` cycles
       (interface document, Commands during a flush).
     - Patched bench: flush_refuse (run ``regs,flush_refuse``), flush_back_to_back and
       flush_commit_flush (run ``flush``), and an assertion in every run that no stretch of
       ``ahb_hreadyout`` 0 exceeds 7 cycles. They fail on the RTL of release 1.1 and pass on the
       patched RTL and the ECO's netlist (run record Release 1.2 ECO).
   * - 33
     - serious
     - No document said when the flush flag of the held copy clears. By the documents, a FLUSH
       cut off by a core reset would leave the flag set, and a COMMIT written during the fetch
       after the reset would be refused, although STATUS had read FLUSH_BUSY 0.
     - The specification states the flag's life. Every send that is not a flush and a reset of
       both domains clear it, as the RTL does, and the interface document says that the fetch
       never shows FLUSH_BUSY.
     - fetch_flush (run ``quota,fetch_flush``): a FLUSH cut off by a core reset alone or by
       both resets, then a COMMIT or FLUSH at each ``hclk`` offset 0 to 12 during the fetch. Every
       one is accepted within 7 cycles and takes effect, and STATUS reads FLUSH_BUSY 0
       throughout. It passes on the RTL of release 1.1 as well.
   * - 34
     - serious
     - No document said what happens when the fetch after a core reset starts while a COMMIT
       or FLUSH is in its data phase. A complete COMMIT could then be dropped.
     - The fetch starts only when no write to COMMIT or FLUSH is in its data phase, which the
       RTL's fetch condition already required. A row of Where requests meet gives the outcome.
     - fetch_meet (run ``credit_flush,fetch_meet``): the release of ``rst_n`` swept from 25 ns
       before to 25 ns after that of ``hresetn``, with a COMMIT as the first transfer and a
       FLUSH behind it (105 trials), and COMMIT then FLUSH after a core reset at 8 phases. No
       command is lost. It passes on the RTL of release 1.1 as well.
   * - 35
     - minor
     - The interface document bounded the fall of FLUSH_BUSY after ``rst_n`` falls at 3
       ``hclk`` cycles. The reset passes three ``clk`` stages first, and the fall can come at the
       fourth ``hclk`` edge.
     - By the fourth ``hclk`` edge after ``rst_n`` falls (within 10 ns).
     - reset_refuse (run ``latency,reset_refuse,reset_flush,commit_phase``): a COMMIT at each
       ``hclk`` edge 0 to 6 after ``rst_n`` falls during a flush is refused at edges 0 to 3,
       either way at edge 4 and accepted at edges 5 and 6, with STATUS agreeing. It fails on the
       RTL of release 1.1, which holds the COMMIT.
   * - 36
     - minor
     - The 7-cycle bound on ``ahb_hreadyout`` 0 left out the crossing's path delays.
     - The derivation counts both 0.9 ns paths and gives the inequality it rests on, with
       0.39 ns to spare.
     - commit_phase (same run): 156 pairs of COMMITs over every ``clk`` alignment, the second
       held 6 or 7 cycles and never more. The simulation has no delays, so the 0.39 ns margin
       itself is not tested.
   * - 37
     - minor
     - COMMIT_BUSY was said to fall 6 to 7 ``hclk`` edges after the write. The handshake gives 5 to
       6 after the edge that completes it.
     - The interface document gives 5 to 6 and names the edge.
     - None measures the edge. regs checks that COMMIT_BUSY reads 1 right after a COMMIT.
   * - 38
     - minor
     - The retry rule assumed that the processor sees each write's error at once. Behind a
       bridge that posts writes, a refused COMMIT and FLUSH may both come back later, and
       retrying only the last would flush without the new set.
     - Every refused COMMIT and FLUSH is written again in the order written, and the integration
       notes say how the error reaches the processor.
     - flush_commit_flush (run ``flush``) writes the refused COMMITs again once FLUSH_BUSY reads 0.
   * - 39
     - minor
     - The specification's protocol-model text still described the hold of release 1.1.
     - The text says what release 1.2 does and that the models were not run again for it.
     - flush_back_to_back (run ``flush``) expects the ERROR response for the second FLUSH.
   * - 40
     - minor
     - Two rows of the interface document contradicted the refusal: a COMMIT or FLUSH while
       ``rst_n`` is 0 always completed, and the wait states left out the fetch.
     - Both rows say what release 1.2 does.
     - reset_overlap (run ``core_reset,reset_overlap``) and reset_refuse
   * - 41
     - minor
     - The ECO's frozen table kept the placement of every cell, but the ECO removes and places
       again the filler cells.
     - None needed. Sign-off's frozen comparison leaves the fillers out, and the ECO plan says
       so.
     - ECO sign-off: frozen passes with 12 cells added, 0 removed and 0 moved.
   * - 42
     - remark
     - The ECO plan miscounted the kinds of cell, said that every mask changes and that all
       the top's logic is LVT, and gave spare cells without their reason.
     - The counts, the masks (M8 and M9 unchanged), the thresholds and the reason are corrected.
     - None (documents).
   * - 43
     - remark
     - No document said that leaving scan shift needs a reset of both domains. ``hresetn`` alone
       leaves the crossing as shifted, which could refuse every command.
     - The interface document says so under Scan chains.
     - None. The scan shift check does not leave shift.
   * - 44
     - minor
     - Found by the patched bench. A FLUSH written while ``rst_n`` is 0, with ``rst_n`` rising
       0.3 to about 5 ns after the write, still ran its walk, and FLUSH_BUSY stayed 1 for about
       297 ``hclk`` cycles. The interface document said that such a FLUSH has no effect and that
       FLUSH_BUSY falls by the sixth edge. Release 1.1 behaves the same.
     - The interface document gives both outcomes. The FLUSH has no effect when ``rst_n`` is
       still 0 three ``hclk`` cycles after the write completes, since its request then meets
       the core side in reset. Otherwise it may run after the reset walks.
     - reset_flush (run ``latency,reset_refuse,reset_flush,commit_phase``), which sweeps the
       rise of ``rst_n`` from 0.3 to 15 ns after the write and needs both outcomes below 7.5 ns.

Open faults
===========

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 23
     - minor, open
     - A fill whose entry is not allocated, or a beat whose RID names no outstanding read, is
       taken as it comes and answers the stale waiters of that entry. Neither can arise by
       construction, but a corrupted response would.
     - None. Each ARID stays outstanding until its beat is passed on, and each entry until its
       last delivery, so only a memory that breaks the AXI ID rules can send one.
     - None. The memory model returns only outstanding IDs.
