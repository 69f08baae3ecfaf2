========================
Namchi-RFC specification
========================

Namchi-RFC is the reference pixel cache shared by the four encoder cores of one video encoder
cluster. It holds 8x4-sample blocks of up to four reference pictures in a four-way set
associative cache of four interleaved banks, 32 KB of data in each bank, and fetches missing
blocks over a 256-bit AXI4 read master. It is built in ASAP7 at 1,066 MHz as the top level
rfc_top with two kinds of hardened partition: the crossbar rfc_xbar (one instance, u_xbar) and
the bank rfc_bank (one master, four instances u_bank0 to u_bank3). The top contains the fill
engine, the AHB-Lite register block and the clock, reset and test logic.

The cluster contains 36 SRAM macros, nine in each bank. The ports, the registers and the
outcome of every collision seen at the ports are given in the interface document.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Level
     - Unit
     - Function
   * - rfc_xbar
     - rfc_core_port (x4)
     - two-entry port buffer with a registered ready, clamp and bank select
   * -
     - rfc_bank_arbiter (x4)
     - round-robin over the cores for one bank, lookup register and lookup credits
   * -
     - rfc_rsp_queue (x4)
     - six-entry response queue of one bank and its credits back to the bank
   * -
     - rfc_rsp_arbiter (x4)
     - round-robin over the bank queues whose head is for one core, core response register
   * - rfc_bank
     - rfc_lookup_queue
     - eight lookups with issue and retire pointers, so that a lookup can be replayed
   * -
     - rfc_tag_array
     - tag SRAM wrapper, tag port selection (walker, fill, lookup), registered tag read
   * -
     - rfc_decide
     - hit on four ways, miss-table match, quota check and victim choice in one cycle
   * -
     - rfc_plru
     - 3-bit tree pseudo-LRU of each of the 256 sets, in flops
   * -
     - rfc_occupancy
     - occupancy and pending count of each tile in this bank
   * -
     - rfc_miss_table
     - MISS_DEPTH entries of line key, victim way, store and count flags and up to four
       waiters (core, tag)
   * -
     - rfc_fill_seq
     - two-entry fill buffer, tag read-modify-write, data write, delivery to the waiters
   * -
     - rfc_data_array
     - eight data SRAM wrappers and the way select
   * -
     - rfc_bank_out
     - bank response register and response credits
   * -
     - rfc_walker
     - invalidates every set after reset and walks the sets for a flush
   * - rfc_top
     - rfc_fill_engine
     - miss queue of each bank, round-robin, address generation in two stages, outstanding
       table indexed by ARID, AR and R registers, fill bus
   * -
     - rfc_ahb_regs
     - AHB-Lite slave and the registers
   * -
     - rfc_cfg_cdc
     - register set and commands from ``hclk`` to ``clk``, status and occupancy from ``clk`` to
       ``hclk``
   * - common
     - rfc_sram_256x128, rfc_sram_256x64, rfc_clock_gate, rfc_sync, rfc_reset_sync
     - wrappers of the SRAM macros, the integrated clock gate and the synchronizers

Lines and tags
==============

A request is clamped and split into bank, set and tag at the core port, as the interface
document gives. The picture size is captured in flops at every edge, so a request is clamped
with the size in effect in the cycle it leaves the port buffer. The crossbar sends the bank
xc[9:1] and yc[10:1], because xc[0] and yc[0] are the bank index. The bank takes the set from
{y[3:0], x[3:0]} of these and the tag from {ref, y[9:4], x[8:4]}.

A tag entry is 16 bits: {valid, owner[1:0], tag[12:0]}. The four ways of a set share one 64-bit
word of the 256x64 tag SRAM, way w in bits 16w + 15 to 16w. Four 16-bit entries are what a
64-bit word holds, and this is what limits the cache to four reference slots. The data of way w
is held in macros 2w (line bits 127:0) and 2w + 1 (line bits 255:128), addressed by the set.

Pipeline of a hit
=================

Edge 0 is the rising edge at which the request handshake completes at a core port. Every stage
ends on a register, and every partition port is registered on both sides.

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - Edge
     - Register written
     - Level
   * - 0
     - port buffer
     - crossbar
   * - 1
     - lookup register to the bank, after clamp, bank select and arbitration
     - crossbar
   * - 2
     - bank input register and lookup queue entry
     - bank
   * - 3
     - tag SRAM captures the set address
     - bank
   * - 4
     - registered tag read
     - bank
   * - 5
     - decision register (hit way, merge, victim, allocation), together with the miss table,
       waiters, pseudo-LRU, pending counts and response credit
     - bank
   * - 6
     - data SRAMs of the hit way capture the set address
     - bank
   * - 7
     - bank response register, after the way select
     - bank
   * - 8
     - response queue entry
     - crossbar
   * - 9
     - core response register
     - crossbar

The core samples ``rsp_valid`` at edge 10, so a hit takes 10 cycles. The limit is 10 cycles,
so no stage is spare, and a bank that is farther from the crossbar's hub cannot take an extra
stage. A lookup issues at edge 3 straight from the bank input register when no older lookup is
waiting in the queue. Everything that a decision reads is written at the decision edge itself,
so the next lookup's decision sees it without forwarding.

Issue slots
-----------

Each edge at which the tag SRAM can capture an address is an issue slot, and each slot carries
one operation. A slot is given, in this order of priority, to:

1. the tag write-back of a read-modify-write issued two slots earlier (a fill's tag read or a
   flush walk's read), which cannot be refused,
2. the reset walk, then the flush walk,
3. the fill sequencer, for a fill's tag read or one delivery,
4. the oldest lookup that has not issued.

A delivery does not use the tag SRAM but takes a slot of its own. Once issued, an operation
moves down the pipeline one stage per cycle.

Credit loops and queue depths
=============================

Flow control across a partition boundary is by credits, one pulse for each freed entry, so no
ready crosses a boundary within a cycle. A queue must hold at least as many entries as its
credit loop has edges, counted from the use of a credit to the first use of the same credit
after it returns. Otherwise the loop limits the rate below one transfer per cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 22 42 8 8

   * - Loop
     - Credit used
     - Steps until it can be used again
     - Edges
     - Depth
   * - lookup
     - lookup register written (1)
     - entry retired at the decision and bank credit flop (5), crossbar credit flop (6), next
       lookup register (7)
     - 6
     - 8
   * - response
     - hit decided, or fill delivery given its slot (5)
     - queue entry moves to the core response register and crossbar credit flop (9), bank
       credit flop (10), next decision (11)
     - 6
     - 6

The lookup queue holds 8 lookups besides the bank input register, because a lookup stays in
the queue from its arrival until its decision retires it. Six entries cover the loop, and the
two beyond it let the crossbar keep sending through two lost issue slots, such as a fill's
tag read and write-back or a replay. A returned credit is captured in a flop and spent in the
next cycle.

The response queue is 6 deep, which sustains one hit per cycle when its core takes a response
from it in every cycle. The bank counts a credit as available when its counter is not zero or
a credit pulse sits in its input register. When the response arbiter serves another bank, the
queue fills, and hits of this bank replay until a credit returns. Misses, merges and squashed
lookups take no response credit. A delivery issues only when a credit is certain to be left at
its decision, that is when the credits exceed the lookups and deliveries in the two stages
ahead of it. Lookups do not issue while a delivery waits for this, so credits can build up,
and a delivery is never squashed.

A core port holds two requests. Its ready is a flop, written at edge n from the state before
edge n, and cannot know that an entry frees at edge n. The port therefore computes ready as if
the core sends in every cycle that ready is 1, so ``req_valid`` feeds no logic. With two
entries the second takes the request of the edge at which a grant was missed, and ready falls
only then, so a core sending to a free bank in every cycle is never held off. Only the oldest
request of a port competes for a bank.

A response queue offers only its head, to the response arbiter of the core the head names. An
entry for another core waits behind it, for at most three cycles, because each core's arbiter
serves the bank queues round-robin. The bank's credit counts entries, so the queue stays 6
deep although the loop keeps it below full in normal traffic.

The fill bus into a bank is also credited. A bank has a fill buffer of 2 entries, and the top
starts with 2 credits for each bank, so one fill can be written and delivered while the next
is received. A credit pulse from the bank at edge F can be spent on a fill loaded at F + 3. The
miss port is not credited. A miss-table entry sends its request once, in the cycle after its
allocation, so the top's miss queue of 16 for each bank cannot overflow for any MISS_DEPTH up
to 16.

Stall, replay and bypass
========================

The bank pipeline has one stall point, one replay rule and one bypass.

Stall
-----

A lookup waits at issue, between edges 2 and 3, while an operation of higher priority takes
the slot (a tag write-back, a walk, a fill's tag read or a delivery).

Replay
------

A lookup whose decision cannot complete is squashed, together with the younger lookups in the
access and decision stages and one issued at the same edge. Fill and walk operations already in
the pipeline go on. The issue pointer returns to the squashed lookup, which is then the oldest
lookup in the queue.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Case
     - Condition at the decision
     - Reissues when
   * - no credit
     - it hits and no response credit is available
     - a response credit is available
   * - waiters full
     - it misses, and the open entry for its line already has four waiters
     - that entry is free
   * - table full
     - it misses, no open entry matches, and every entry is in use
     - any entry is free
   * - ways excluded
     - it misses, no open entry matches, and each way of its set is the victim of a pending
       entry that stores
     - one of those entries is free

When the table is full and the ways are excluded at once, the lookup waits for any free entry.
The ways-excluded case replays whatever the tile's quota. The condition is tested as a level in
every cycle, not as a retire event. A hit that finds no credit while the miss table is empty
would otherwise wait for a retire that never comes. No lookup issues while the wait holds, so
no merge or allocation can happen meanwhile, the condition can only move towards clear, and a
level test cannot miss a retire in the cycle of the squash. The lookup issues again in the
first slot in which its condition holds and no operation of higher priority takes the slot.
Lookups therefore retire, and leave the bank, in the order they entered it.

Bypass
------

A tag write that lands after a lookup's tag read and before its decision is not in the word
that the lookup read. With the write-back two slots after its read, only the lookup in the
slot between a fill's tag read and its write-back is affected, and only one write can fall in
that window, because a write at the decision edge itself would belong to a read in the same
slot. The decision stage therefore keeps the last tag write in a bypass register and takes the
written entry for its way when the sets match. Walker writes never overlap lookups. Nothing
else is forwarded, since the miss table, pending counts, occupancy and credits are written at
the decision edge. The pseudo-LRU bits are read one cycle early and corrected from the previous
decision's write, which behaves as a read at the decision.

Misses and fills
================

A hit is preferred over a merge, and a merge over an allocation. A miss that matches an open
entry on its line key joins it as a waiter. Otherwise it allocates the lowest free entry,
chooses a victim and sends the entry number with ref, xc[9:1] and yc[10:1] on the miss port
from its miss register at edge 5. The victim rules, the quota check and the pseudo-LRU are
given in the interface document.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Miss-table field
     - Bits
     - Written
   * - valid
     - 1
     - set at allocation, cleared when the last waiter's delivery is decided
   * - closed
     - 1
     - set at the decision of the fill's tag read, after which no lookup matches the entry
   * - set and tag (line key)
     - 8 + 13
     - at allocation
   * - victim way
     - 2
     - at allocation
   * - store
     - 1
     - at allocation, 1 when the fill will be written into the victim way
   * - counted
     - 1
     - at allocation, 1 when the allocation raised the tile's pending count
   * - last waiter
     - 2
     - 0 at allocation, raised by one at each merge
   * - waiters 0 to 3
     - 4 x (2 + 8)
     - core and request tag, waiter 0 at allocation

The owner of the line is waiter 0's core. A way is excluded from victim choice while a valid
entry of its set stores into it, including an entry whose fill has written the way but whose
deliveries are not finished. Counted is 1 when the line is stored and the victim is not a
valid line of the same tile.

The fill engine serves the banks' miss queues round-robin and forms the address in two stages.
Stage 1 selects REF_BASE[ref][39:5] and forms yc x PITCH[7:0] and yc x PITCH[15:8]. Stage 2 adds
them and xc into a 35-bit line address, dropping the carry out of address bit 39. The xc[0] and
yc[0] bits come from the index of the bank that sent the miss. Its outstanding table records
bank and entry for each ARID. A returning beat is held in one of two slots, looked up by RID and
sent on the fill bus to its bank with the entry number and the error flag. The fill bus carries
one set of data flops for all four banks and one ``fill_valid`` flop for each.

A fill is an operation of the bank pipeline. Fills are taken one at a time in arrival order from
the fill buffer, a FIFO. With I the slot of its tag read:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Slot or edge
     - Operation
   * - slot I
     - tag read of the entry's set
   * - slot I + 1
     - free for a lookup, the only read that needs the bypass
   * - slot I + 2
     - tag write-back with the new entry {valid, owner, tag} in the victim way. The decision
       of the tag read, at the same edge, updates occupancy and pending count and closes the
       entry.
   * - edge I + 3
     - data write of the line into the victim way's two macros, in the data stage of slot I
   * - slots I + 3 and later
     - deliveries in waiter order, one slot each, each waiting for a certain response credit
   * - delivery slot + 2
     - the delivery's decision takes a response credit, and the last one frees the entry
   * - last delivery + 4
     - the fill buffer entry is freed and ``fill_credit`` pulses

The next fill's tag read comes at least two slots after the previous fill's last delivery, so
the fill buffer's line is selected once for the data write and once for the deliveries and
never needs two entries in one cycle. The data write uses the data stage of the fill's own
slot, so it never meets a lookup's data read. A fill loaded by the top at edge F is in the
buffer at F + 1, its tag read issues at F + 3 at the earliest, and without credit stalls its
first waiter's response register is written at F + 10.

Lookups decided up to slot I + 1 can still join the entry. From slot I + 2 on it is closed, and
a lookup reads the new tag, through the bypass when it was read in slot I + 1, and hits if the
line was stored. A lookup for a line whose fill was not stored misses again and allocates a new
entry. The waiter list is therefore final when the deliveries start.

An error fill and a fill that does not store use the same slots and write neither tag nor data.
The error fill delivers a zero line and lowers the pending count if it was raised. The fill
engine sets an error flag on the core side for each error fill, and the next status snapshot
carries it to STATUS.AXI_ERROR.

Flush
=====

The core side sends a flush command with a mask of reference slots to all four banks for one
cycle. A bank registers it, stops issuing lookups from the next cycle, and starts its walk only
when all three of these hold:

* issue has stopped,
* no issued lookup is still waiting for its decision, and
* the miss table is empty.

Without the second condition a lookup issued just before the stop could allocate a miss whose
fill writes a line of the flushed slot into a set that the walk has passed. The walker reads
each of the 256 sets and writes it back two slots later, in the pattern read, read, write,
write, so the walk takes 512 cycles. It clears each valid way whose tag bits 12:11 (the
reference slot) are in the mask and lowers the owner's occupancy for each line it clears. A set
with nothing to clear is not written. The bank writes ``flush_done`` for one cycle at the edge
of the last write-back and issues lookups again from the next slot. An idle bank writes
``flush_done`` 515 cycles after the flush command register.

A flush command that reaches a bank before its walk has started joins it, with the masks ORed.
One that arrives during a walk runs as a second walk after it, with the OR of the masks that
arrived meanwhile, and one that arrives during the reset walk runs after that. A bank pulses
``flush_done`` once for each walk. The core side acknowledges the flush when it has captured a
``flush_done`` pulse from every bank, in any order, and ignores a pulse when no flush is
active. Because the register block sends one command at a time, only the last of these cases
arises in the cluster.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Clock
     - Period, func
     - Period, shift
     - Reaches
   * - clk
     - 0.938 ns
     - 10 ns
     - every partition, the fill engine, the core side of rfc_cfg_cdc, the reset stages
   * - hclk
     - 2.5 ns
     - 10 ns
     - rfc_ahb_regs, the AHB side of rfc_cfg_cdc

The fills need no crossing because the memory interface runs on the core clock (8,533 MT/s
divided by 8). The only crossings between ``clk`` and ``hclk`` are in rfc_cfg_cdc, which runs
two handshakes, each a request toggle and an acknowledge toggle through two-flop synchronizers
(rfc_sync).

The first carries the register set (223 bits) and the commands from ``hclk`` to ``clk``. Its
data is a held copy of the set on the AHB side, with a flush flag and the 4-bit mask, which
changes only while no send is in flight. The edge that completes a COMMIT write loads the held
copy, and a FLUSH write sets the flush flag and the mask. Three ``hclk`` edges later the request
toggle flips, but only if a two-flop synchronized copy of ``hresetn`` is then 1. An ``hresetn``
that falls near the copy can leave the copy partly loaded, and the send is then dropped. The
core side sees the request after its synchronizer, and at the next edge it loads the whole set,
raises ``ports_open`` and flips the acknowledge. For a flush it also sends ``flush_valid`` and
the mask to the four banks for one cycle and flips the acknowledge only at the second edge
after the last bank's ``flush_done``. The held copy, the toggles, their synchronizers and the
send control are not cleared by ``hresetn``, so an AHB reset can never look like a new request.

The second handshake brings status back. The AHB side requests a snapshot, and the core side
samples the occupancy of all four banks and its error flag at one edge and acknowledges. The
AHB side takes the snapshot and at once requests the next, so a loop takes 3 to 4 ``hclk``
cycles. The error flag is cleared when a snapshot takes it, so no error is lost between
snapshots.

Five synchronizers lead into ``hclk`` (``hresetn``, the core reset, the two acknowledges and the
flag that the core side holds a set) and two into ``clk`` (the two requests). Every data path of
a crossing is stable for at least two destination cycles before it is sampled. The paths are
bounded with a maximum delay of 0.9 ns, below one ``clk`` period, and hold is not checked on
them.

Wide registers written rarely are clocked through rfc_clock_gate, whose SE pin takes
``scan_en``. The crossbar has 40 gates (port slots, lookup registers, queue entries, core
response registers), the bank 11 + 4 x MISS_DEPTH, which is 75 at the default (lookup queue
entries, miss-table entries, fill buffer, response register), and the top 89 (miss queue
entries, address and R registers, fill bus, AHB registers, held copy, core-side set and status
snapshots). The root of the core clock tree is placed in the top's east strip. The tree aligns
the mean clock arrival at the port registers of every level to within 30 ps, which the
cross-level skew script checks.

Resets
======

All flops reset synchronously, except the two flops of the reset synchronizer, because the
ASAP7 scan flops have no asynchronous reset. Data flops that a valid flag guards are not reset.
``rst_n`` enters rfc_reset_sync, which asserts at once and releases on ``clk``. Its output goes
two ways:

* without a register, to the crossbar's ``rst_sync_n`` and to the top's gates on
  ``axi_arvalid`` and ``axi_rready``,
* through two register stages, one second-stage flop for each destination, to the ``rst_n``
  of each partition, the fill engine and the core side of the crossing, so that all of them
  enter and leave reset on the same edge.

The register stages delay assertion by two edges. The crossbar's hub therefore ANDs
``core{c}_req_ready`` and ``core{c}_rsp_valid`` with ``rst_sync_n`` itself, so no core port
accepts or gives a transfer from the moment ``rst_n`` falls. These gates sit in the hub, next to
the core pins, rather than in a top-level region of their own. In the two cycles before its own
``rst_n`` arrives, the crossbar may still take a request or write a lookup internally. None of
it reaches a core, because both core outputs are gated and all partitions enter reset on the
same edge.

In a core reset the fill engine clears its miss queues, outstanding table, address stages, AR
register and R slots, returns to 2 fill credits for each bank and abandons every outstanding
read. The core side acknowledges a command in flight without acting on it. Each bank registers
its ``rst_n`` once more, like any other input, so its logic leaves reset one edge after the
crossbar and the fill engine. Its walker then writes an all-zero tag word and clears the
pseudo-LRU bits of sets 0 to 255, one per cycle, and its first lookup issues 258 edges after its
``rst_n`` input rises. The bank starts with 6 response credits and empty queues, which match
the 8 lookup credits of the crossbar and the 2 fill credits of the top.

After release the AHB side sees the core side out of reset and without a set, and it sends the
held copy unchanged, by the same sequence as a COMMIT. ``ports_open`` then rises, and the
crossbar, which captures it in a flop, raises ``core{c}_req_ready`` at the second edge after.
This takes about 22 cycles, well inside the 256-cycle walk, and a lookup that arrives before its
bank's walk has finished waits in the lookup queue. The fetch starts only while the
synchronized ``hresetn`` is 1.

AMBA releases ``hresetn`` on an ``hclk`` edge, so the AHB logic takes it directly as its
synchronous reset, and the first transfer after release is accepted. An AHB reset alone returns
the AHB registers to their reset values. The core side keeps its set, because only a write to
COMMIT sends a new one and a core reset fetches the held copy. A COMMIT whose three-cycle wait
ends while the synchronized ``hresetn`` is 0 is dropped, and its set stays in the held copy. When
``hresetn`` is 0 while the AHB side also sees the core reset through its synchronizer, which
needs about 3 ``hclk`` cycles of overlap, the AHB side clears the request toggle, the send
control and the status loop, and loads the held copy with the registers' reset values. The
core side needs no such step, because its acknowledge follows the request while it is in reset.
What each reset alone does at the ports is tabulated in the interface document.

In ``test_mode`` the core reset synchronizer is bypassed, so ``rst_n`` acts directly from its
pin. ``hresetn`` has no synchronizer.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - scan_en
     - test_mode
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` 1,066 MHz, ``hclk`` 400 MHz
   * - shift
     - 1
     - 1
     - both 100 MHz

Test
====

Scan chains are stitched inside each level and brought out without being joined, so every
partition instance has scan ports of its own. A chain holds at most 1,500 flops and flops of
one clock, and no chain ends on the first stage of a synchronizer. Clock gates take
``scan_en`` on the SE pin of the ICG cell.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 20 20

   * - Level
     - Chains
     - Flops
     - Per chain
     - Top bits
   * - rfc_bank (each)
     - 4
     - about 2,830
     - 707 to 709
     - 15:12, 19:16, 23:20, 27:24
   * - rfc_xbar
     - 8
     - 8,044
     - 1,006
     - 11:4
   * - rfc_top, clk
     - 3
     - about 3,260
     - about 1,090
     - 2:0
   * - rfc_top, hclk
     - 1
     - about 700
     - about 700
     - 3

The bank's chains are those stitched in its first placement, and the other counts are those of
the first synthesis. The top's 3,963 flops are split between the clocks by estimate. The
crossbar's count is set by its four six-entry response queues of 266 bits (6,384 flops) and four
264-bit core response registers (1,056). The bank's is set by the pseudo-LRU (768 flops), the
fill buffer, the miss table and the port registers. The top's ``clk`` flops are mostly the four
16-entry miss queues and the AXI and fill bus registers, and its ``hclk`` flops are the
registers, the held copy of the set and the occupancy mirror. In the RTL each level's scan
outputs are tied to 0 and its scan inputs are unread. The flow stitches the chains after
placement.

Power
=====

The partitions use M1 and M2 rails and M5 and M6 straps, with their supply pins on M6. The top's
own regions get the same rails and straps. The top adds M7 straps, which land on the
partitions' M6 supply pins, and M8 and M9 straps fed from a bump array on M9. The bump positions
are given to sign-off as the feed points.

Static IR drop is limited to 3% of the supply on each rail. The drops inside a partition and in
the top's grid above it add, so the limit is split into 1.0% inside a partition and 2.0% for the
top. Each 256x128 macro is taken at 3 mW and the 256x64 macro at 1.5 mW at full activity, which
is 25.5 mW of macro power in each bank and 102 mW in the cluster.

Floorplan
=========

The die is square with a 45 x 45 um notch at the north-east corner, kept free of cells and of
routing below M8 for the process monitor and thermal sensor. The four banks stand in one
column. The crossbar is a strip along the west edge, and the top's own logic is a strip along
the east edge. Plain channels between partitions are about 2 um, well below the limit of
12 um, and they leave the boundary tracks to the top, which joins facing pins with short
straight wires. Partitions route up to M6 and the top up to M7. The top can cross a partition
only on M7, which is vertical, so each partition abuts the partitions and top regions it talks
to.

::

        west edge                                           east edge
        +--------+--------------------------------+-----+ notch 45 x 45
        |        | u_bank0                        |     |
        |        +--------------------------------+-----+---------+
        | u_xbar | u_bank1                        | top strip     |
   core |  hub   +--------------------------------+ fill engine,  | AXI, AHB,
   ports|        | u_bank2                        | AHB, CDC,     | clocks,
        |        +--------------------------------+ resets        | resets, test
        |        | u_bank3                        |               |
        +--------+--------------------------------+---------------+

Every bank instance is R0 with the same pins. Its crossbar group (lookup, response and their
credits) is placed on the west edge and its fill group (miss, fill, flush, quota, occupancy,
clock, reset and scan) on the east edge, on M4 and M6 tracks that the bank owns.

The core ports sit in a window of about 100 um at the middle of the west edge, core 0
northmost. They are 4 x 307 = 1,228 pins. At one pin on every second track of M4 (48 nm) and M6
(64 nm) an edge takes 18.2 pins per um, so the pins need 67 um, and the window leaves room for
power straps. The crossbar's hub faces the window and holds the port buffers, clamps, response
arbiters and core response registers. Its arms run north and south beside the banks, with each
bank's arbiter, lookup register and response queue opposite its bank. At the middle of the
strip two banks' response queue heads cross, 532 wires, on the 1,069 M3 and M5 tracks of the
22-um strip.

The fill engine sits at the middle of the east strip and drives the fill bus north and south to
the banks' east edges. The strip is at least 45 um wide, so u_bank0 clears the notch, and it
also holds the AHB block, the crossing logic, the reset synchronizers and the clock root. Its
cells need far less than the strip, whose width is set by the notch.

Inside a bank the tag SRAM and the decision logic lie at the west end, the eight data macros
in four facing pairs across the middle, and the fill buffer at the east end. Way w is pair w,
whose two macros face a shared channel of a few microns. Read data is selected way by way as
the bus passes each pair westward on M6 over the macros, which block M1 to M4 only, and write
data runs from the east end the same way. Rows narrower than 14 um beside a macro are blocked,
because they would get no tap cells.

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 24 16

   * - Level
     - Cells
     - Macros
     - Size
     - Utilization
   * - rfc_bank
     - 20,000
     - 8 x 256x128, 1 x 256x64, 11,938 um2
     - about 300 x 91 um
     - 54%
   * - rfc_xbar
     - 20,000
     - none
     - about 22 x 370 um
     - 52%
   * - rfc_top
     - 11,000 of its own
     - the five partitions
     - about 370 x 370 um
     - derived

Utilization is cell, tap and macro area over core area. A 256x128 macro is 16.72 x 84.0 um and
the 256x64 macro 16.72 x 42.0 um, so a bank holds 8 x 1,404.5 + 702.2 = 11,938 um2 of macros.
Taking a mean bank cell of 0.14 um2 (a flop is 0.29 um2, a two-input gate 0.09 um2), 20,000
cells need 2,800 um2, and (11,938 + 2,800) / 0.54 = 27,300 um2, which is 300 x 91 um. The 84-um
macros stand north to south in the 91-um height. The crossbar, with a mean cell of 0.21 um2
because of its many flops, needs 4,200 um2, and 4,200 / 0.52 = 8,080 um2 fits a 22-um strip
370 um long. The column sets the die: four banks and three gaps give 4 x 91 + 3 x 2 = 370 um
of height, and 22 + 2 + 300 + 2 + 45 = 371 um of width. The top's own 11,000 cells take about
1,500 um2 of the 45 x 325 um of east strip below the notch.

The bank is 338 rows of 0.27 um high (91.26 um). The floorplan computes its width from the
synthesized cell area, with each flop at the size of its scan twin, the taps and the macros at
54% utilization, so the outline follows the netlist until the RTL is frozen. The first
placement of the bank gives a core of 278.5 x 91.26 um at 54.7% utilization, narrower than the
planned 300 um.

Timing budgets
==============

The budgets follow the contract method of The circuit and physical design of the POWER4
microprocessor (sections Design methodology, Integration and Chip timing and extraction): size
and timing budgets are set for each block early, pins lie only on tracks that the child owns,
and timing is joined across the levels from extracted wires. Each path between levels starts
and ends on a register. Budgets count from the mean clock arrival at a level's port registers,
as sign-off measures them, so a partition's own clock insertion delay is not part of them.

A path between partitions, or between a partition and the top's logic, is shared out as 25% of
the period to the launching level (clock to output and the buffer to its pin), 45% to the
top's wire and 30% to the capturing level (pin to register, hold buffers and setup). With
T = 938 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Share
     - ps
     - Constraint
   * - launch, 0.25 T
     - 234.5
     -
   * - top wire, 0.45 T
     - 422.1
     -
   * - capture, 0.30 T
     - 281.4
     -
   * - partition output delay, 0.75 T
     - 703.5
     - wire and capture outside the launching partition
   * - partition input delay, 0.70 T
     - 656.6
     - launch and wire outside the capturing partition

After the setup uncertainty of 28 ps, a launching partition has 938 - 703.5 - 28 = 206.5 ps from
the mean clock arrival at its port registers to its pin, and a capturing partition has
938 - 656.6 - 28 = 253.4 ps from its pin to the register, setup included. With the 5% on-chip
variation on data paths these leave 196.7 ps and 241.3 ps of nominal delay. The mean clock
arrivals of two levels may differ by up to 30 ps, which comes out of the top's 422 ps of wire
and leaves 392 ps for it.

The cluster's own ports are budgeted from outside. Each level's constraints are arranged by
clock and interface, in one file for each mode.

.. list-table::
   :header-rows: 1
   :widths: 26 16 20 38

   * - Interface
     - Clock
     - Outside
     - Inside, after 28 ps uncertainty
   * - core ports
     - clk
     - 375 ps
     - 938 - 375 - 28 = 535 ps
   * - AXI4
     - clk
     - 515 ps
     - 938 - 515 - 28 = 395 ps
   * - AHB-Lite
     - hclk
     - 1.25 ns
     - 2,500 - 1,250 - 28 = 1,222 ps
   * - scan ports, shift
     - clk, hclk
     - 2 ns
     - 10,000 - 2,000 - 28 = 7,972 ps
   * - clk to hclk crossings
     -
     - maximum delay 0.9 ns
     - hold not checked
   * - ``rst_n`` to the synchronizer and the gates
     -
     - maximum delay 0.9 ns
     - hold not checked

The core pins lie on the die's west edge, against the crossbar's hub. The crossbar's core ports
take the cluster's 375 ps and 25 ps of top wire, 400 ps in all, which leaves the crossbar
938 - 400 - 28 = 510 ps. The unregistered ``rst_sync_n`` crosses the die from the east strip
and releases on ``clk``, so the crossbar times it as a clocked input with 0.35 T = 328 ps
outside. Through the hub's gate to a core output it then has 938 - 328 - 400 - 28 = 182 ps. Its
assertion is asynchronous by design, and the ``rst_n`` pin is bounded by the maximum delay
above. The scan and test pins carry no functional data and are timed in func mode with nothing
outside them.

Uncertainty is 28 ps for setup and 8 ps for hold, with 5% on-chip variation. Setup is signed
off at SS (0.63 V, 100 C) and hold at SS and FF. SLVT cells are at most 28% of the cells of each
level, and LVT cells are not limited. The SRAM macros have typical timing views only, so they
take twice the on-chip variation (10%), and every figure on a path through a macro is an
estimate.

The outer instances, u_bank0 and u_bank3, are farthest from the crossbar's hub and from the
fill engine, and they must meet the same budget set, because no instance has constraints of its
own. After the first flat timing with extracted parasitics at both levels, the set is revised
once. The old and new budgets are recorded with the flat slack at each bank port in all four
placed contexts.

Size
====

The plan sized each level before any RTL existed. The first synthesis, at the SS corner with
an LVT base, gives the cells and flops below.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 50

   * - Level
     - Planned cells
     - Cells
     - Flops
     - Main contributors
   * - rfc_bank
     - 20,000
     - 8,905
     - 2,813
     - pseudo-LRU of 256 sets with its read and write selection, miss table and its compares,
       fill buffer, way select of 256 bits, port registers
   * - rfc_xbar
     - 20,000
     - 17,058
     - 8,044
     - four response queues of 6 x 266 bits, four core response registers, port buffers,
       clamps, arbiters
   * - rfc_top
     - 11,000
     - 8,384
     - 3,963
     - four 16-entry miss queues, address generation, outstanding table, AXI registers, fill
       bus, registers and crossing

The mean cell area of the first synthesis is 0.135 um2 in the bank (1,206 um2 of cells),
0.197 um2 in the crossbar (3,354 um2) and 0.19 um2 in the top (1,614 um2), close to the
0.14 um2 and 0.21 um2 taken for the floorplan.

MISS_DEPTH moves the size most. An entry is about 70 flops (a 21-bit key, victim, flags and
four waiters of 10 bits), a key compare and a set compare in the decision cycle, and its clock
gates. Synthesis of the bank alone at the three depths gives:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - MISS_DEPTH
     - Cells
     - Flops
     - Clock gates
     - Worst path
   * - 4
     - 8,362
     - 2,550
     - 27
     -
   * - 8
     - 9,174
     - 2,834
     - 43
     - 852 of 860 ps
   * - 16
     - 10,840
     - 3,398
     - 75
     - 862 of 862 ps

Each entry thus costs about 208 cells and 70 flops. The required times include 22 ps for the
setup of the scan flops that replace the plain ones later. At 8 entries the worst path is the
occupancy update at a fill's tag write-back. At 16 it is the pending-count update after the
miss-table compare, with no margin left, because the match logic of the single-cycle decision
widens with the depth. A bank keeps MISS_DEPTH distinct misses in flight, while the fill engine
keeps 16 reads outstanding for the whole cluster. With 8 entries, two banks that miss together
can use all 16 reads. With 4, all four banks must miss at once to do so, and with 16 a single
bank can. The default is 16, the allowed depth that brings the bank nearest its estimate of 20,000 cells, and 4 to 16 are allowed. Entry numbers are 4 bits on all ports and
the top's miss queues are 16 deep, so the parameter changes only the bank. It is a default of
rfc_bank and is never overridden at instantiation. The synthesis figures rest on the SRAM
macros' typical-only timing views and are estimates.

Protocol models
===============

Two Murphi models in model/ check the protocol before the bank RTL relies on it, at the
smallest size at which requests collide. The message model covers the exchange between the
crossbar, the bank and the fill engine, and treats any message that a state does not expect as
an error. The pipeline model covers the bank pipeline cycle by cycle with all its tables, and
with only the stall, replay rule and bypass given above. Both check ownership, data, order and
freedom from deadlock, and ``make model`` runs them. Their sizes, results and what they leave
out are given here when the models are complete.
