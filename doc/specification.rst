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
     - 3-bit tree pseudo-LRU of each of the 256 sets, in flops, written from a touch
       register one cycle after the decision
   * -
     - rfc_occupancy
     - occupancy of each tile in this bank, and its sum with the tile's pending count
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
       waiters, occupancy and pending sums, response credit and the pseudo-LRU touch register
     - bank
   * - 6
     - data SRAMs of the hit way capture the set address, and the pseudo-LRU array takes the
       touch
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
so the next lookup's decision sees it without forwarding. The pseudo-LRU array is the exception.
It is written one edge later, and its pending write is forwarded (see `Bypasses`_).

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
the core sent in the last cycle that ready was 1, so ``req_valid`` only enters a flop. With two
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

Stall, replay and bypasses
==========================

The bank pipeline has one stall point, one replay rule and two bypasses. The plan had a single
bypass, of the tag word. The second, of the pseudo-LRU bits, was added later to shorten the
decision cycle.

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

Bypasses
--------

A tag write that lands after a lookup's tag read and before its decision is not in the word
that the lookup read. With the write-back two slots after its read, only the lookup in the
slot between a fill's tag read and its write-back is affected, and only one write can fall in
that window, because a write at the decision edge itself would belong to a read in the same
slot. The decision stage therefore keeps the last tag write in a bypass register and takes the
written entry for its way when the sets match. Walker writes never overlap lookups.

The pseudo-LRU bits have a bypass of their own. In the planned pipeline the decision wrote the
array at the decision edge. The touch is known only at the end of the decision cycle, after the
quota check and the victim choice, and it then had to reach the enables of all 768 pseudo-LRU
flops through the set decode. At the first placements of the bank the paths into those enables
were the worst of the bank, with no margin for the clock tree (see `Size`_). The decision now
writes a touch register at the decision edge (a valid flag, the set and its new bits), and the
array is written from that register at the next edge, so the array's enables are decoded from
flops.

A lookup reads the bits of its set at edge 4, one cycle ahead of its decision. Two touches can
be missing from the array at that point, and both are forwarded:

* the read takes the touch register in place of the array when their sets match, because the
  array takes that touch at the same edge,
* the decision takes the touch register in place of the bits it read when the previous
  decision touched the same set.

Each decision therefore sees the bits that an array written at the decision edge would give,
and the victims are those of the planned pipeline. The reset walk clears the bits while no
lookup issues, so it never meets a pending touch. Nothing else is forwarded, since the miss
table, the occupancy and pending sums and the credits are written at the decision edge.

Misses and fills
================

A hit is preferred over a merge, and a merge over an allocation. A miss that matches an open
entry on its line key joins it as a waiter. Otherwise it allocates the lowest free entry,
chooses a victim and sends the entry number with ref, xc[9:1] and yc[10:1] on the miss port
from its miss register at edge 5. The victim rules, the quota check and the pseudo-LRU are
given in the interface document.

Two more measures keep the decision within its cycle. Each tile's occupancy plus pending count
is held in an 11-bit register of its own, which the decision edge updates with the same changes
as the two counts, so the quota check compares two flops, and an allocation selects between
two sums prepared before it. The victim is prepared for both outcomes of the quota check, the
one below the quota and the one at or above it, from the tag word, and the check selects
between them at the end. The bank keeps no separate pending counter, since the sum and the
occupancy hold the same information.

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
cycle. A bank registers the command at its port at edge C, issues its last lookup at edge C + 1
and no other until its walk ends. It starts its walk only when all three of these hold:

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
``flush_done`` at the 515th ``clk`` edge after the edge that raises its ``flush_valid``.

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
changes only while no send is in flight, or in a reset of both domains once the core side can
take no set (see `Resets`_). The edge that completes a COMMIT write loads the whole held copy at
once, and a FLUSH write sets the flush flag and the mask. Every send that is not a flush (a
COMMIT or the fetch after a core reset) and the reload after a reset of both domains clear the
flush flag, so it marks only a flush. The fetch starts only when no write to COMMIT or FLUSH is in its
data phase, so a write never meets the fetch start. Three ``hclk`` edges
later the request toggle flips. A COMMIT or FLUSH that has completed is always sent, also when
``hresetn`` falls after it (see `Resets`_). The core side sees the request after its
synchronizer, and at the next edge it loads the whole set, raises ``ports_open`` and flips the
acknowledge. For a flush it also sends ``flush_valid`` and the mask to the four banks for one
cycle and flips the acknowledge only at the second edge after the last bank's ``flush_done``.
The held copy, the toggles, their synchronizers and the send control are not cleared by
``hresetn``, so an AHB reset can never look like a new request.

rfc_ahb_regs refuses a write to COMMIT or FLUSH in its address phase when the crossing's
flush_busy is 1, which is the flush flag while a send is waiting or in flight
(STATUS.FLUSH_BUSY), or when its own flush_start is 1, which marks the last data cycle of an
accepted FLUSH. The second term keeps a command written right behind a FLUSH from waiting for
the whole flush. A refused write leaves data_command at 0, so nothing is loaded or sent, and
sets hresp_q. hreadyout_q goes to 0 for every command write and returns to 1 one cycle later
when hresp_q is 1, which gives the two-cycle ERROR response of a transfer of an unsupported
size. The rule as seen at the ports is given in the interface document (Commands during a
flush).

The second handshake brings status back. The AHB side requests a snapshot, and the core side
samples the occupancy of all four banks and its error flag at one edge and acknowledges. The
AHB side takes the snapshot and at once requests the next, so a loop takes 3 to 4 ``hclk``
cycles. The error flag is cleared when a snapshot takes it, so no error is lost between
snapshots.

Four synchronizers lead into ``hclk`` (the core reset, the two acknowledges and the flag that
the core side holds a set) and three into ``clk`` (the two requests and the register that
samples ``hresetn``). That register is an ordinary ``hclk`` path, because ``hresetn`` is timed
as a synchronous input of the AHB logic. Every data path of a crossing is
stable for at least two destination cycles before it is sampled. The paths are bounded with a
maximum delay of 0.9 ns, below one ``clk`` period, and hold is not checked on them.

Wide registers written rarely are clocked through rfc_clock_gate, whose SE pin takes
``scan_en``. The crossbar has 40 gates (port slots, lookup registers, queue entries, core
response registers), the bank 11 + 4 x MISS_DEPTH, which is 75 at the default (lookup queue
entries, miss-table entries, fill buffer, response register), and the top 89 (miss queue
entries, address and R registers, fill bus, AHB registers, held copy, core-side set and status
snapshots). The RTL instantiates the gate in regular threshold. The crossbar swaps its gates to
low threshold (ICGx1_ASAP7_75t_L) before its tree is built, which took its insertion at SS from
204 to 212 ps down to 192 to 206 ps and removed about 10% of its hold buffers. The bank keeps
regular-threshold gates, because its tree balances them against the SRAMs (run record Hold
buffers in release 1.3). The root of the core clock tree is placed in the top's east strip. The
tree aligns the mean clock arrival at the port registers of every level to within 30 ps, which
the cross-level skew script checks.

Each partition builds its own tree with a skew limit of 30 ps, and the bank also with a sink
slew of 55 ps, under the 60 ps limit. A port input counts from the early arrival at a reference
register while its capturing register is timed late, with no credit for the shared part of the
tree, so every level of insertion costs hold buffers at the ports. The limit of 30 ps gives the
bank a tree of 9 levels and the crossbar one of 7, where a limit of 20 ps had given 10 and 9 (run
record Hold buffers and the clock tree). An SRAM's clock pin must hang from a branch that also
clocks registers. Where the tree builder hangs it beside clock gates, which would clock it a gate
and two buffers before its registers, the clock tree stage moves the SRAM's leaf buffer beside
the leaf of the nearest ungated register.

Hold is repaired to 7 ps above the bar on placement and global-route estimates and to 5 ps on
extracted wires. On the layouts of release 1.0, sign-off read at most 2.0 ps less hold than the
flow's extraction at the ends within 12 ps of the bar, so 5 ps leaves 3 ps at sign-off, and the
global-route estimate drifted by 4.1 ps at its first percentile, so 3 + 4.1 ps before routing
leaves little to the routed repair (run record Hold margins from the flow's correlation). The top builds its own tree with a skew limit of 20 ps
and takes each partition's clock pin as a sink with the insertion delay of the partition's view,
behind two trim buffers. On extracted wires the route stage adds, removes and sizes trim buffers
to bring each partition's mean arrival, taken midway between SS and FF, within about 10 ps of
the top's own. In the layouts of release 1.1 the mean arrivals at the port registers of the three
levels spread by 10.1 ps at SS and 15.3 ps at FF (run record Clean-checkout sign-off and release
1.1). In those of release 1.5 they spread by 15.9 ps at SS and 13.8 ps at FF (run record Register
crossing keeps the core side's set, release 1.5), against 9.5 and 7.6 ps in release 1.4. The midway of a partition view's clock tree
path, at which the trim aims, lies below the mean arrival at its port registers by 11 ps at SS and
5 ps at FF in the bank and by 16 and 8 ps in the crossbar, and the route stage's tolerance does
not hide that gap, since the top's global-route stage trims to 5 ps. On release 1.3's top the
spread was 29.3 ps at SS; an aim corrected for the gap cost the top's output ports their hold at
FF and was not taken (run record Clean-checkout sign-off and release 1.3, section Failed
attempt).

The dont-use list bars every fractional drive (the xp cells), because their pins crowd the rows,
and with them the kit's hold cells HB1xp67 to HB4xp67. Every hold repair lifts the bar on these
four cells, in the flavours that the level's repairs allow (low threshold in the partitions, low
and super-low at the top), and sets it again afterwards, so the setup and limit repairs keep to
ordinary buffers. At FF an HB4xp67 gives about 28 ps for 0.102 um2 where a BUFx2 gives about
11 ps for 0.073 um2 (run record Hold buffers in release 1.3).

Resets
======

All flops reset synchronously, except the two flops of the reset synchronizer, because the
ASAP7 scan flops have no asynchronous reset. Data flops that a valid flag guards are not reset.
``rst_n`` enters rfc_reset_sync, which asserts at once and releases on ``clk``. Every unit gets
the synchronizer's output through three register stages:

* a partition through a first stage and a second-stage flop of its own in the top, and then the
  register at its ``rst_n`` port, which every partition keeps like any other input,
* the fill engine and the core side of the crossing through three stages in the top.

Every unit therefore enters and leaves reset on the same edge, three edges after the
synchronizer.

Because the stages delay assertion, the core ports and the AXI handshakes are gated. The top
forms a port gate, the synchronizer's output ANDed with three hold flops that follow it, and
drives it to the crossbar's ``rst_sync_n`` and to its own gates on ``axi_arvalid`` and
``axi_rready``. The crossbar's hub ANDs ``core{c}_req_ready`` and ``core{c}_rsp_valid`` with
``rst_sync_n``. These gates sit in the hub, next to the core pins, rather than in a top-level
region of their own. The port gate falls at once with ``rst_n``, so no core port or AXI channel
accepts or gives a transfer from that moment. In the three cycles before their own reset
arrives the units keep running, and none of it reaches a port.

The hold flops keep the gate closed until every unit has been reset. A pulse of ``rst_n`` that
spans at most one rising edge of ``clk`` holds the synchronizer's output low for only two or
three edges, which ends before the reset has passed the three stages. Gated by the
synchronizer alone, the ports opened one edge before the units took their first reset edge,
and a read address and a response from before the reset reached the pins. With the hold flops
the gate rises at the edge at which the units' own resets rise, which is their last reset edge,
so every gated flop holds its reset value for one more cycle. The low intervals of the
synchronizer and of the hold flops overlap by a full cycle, so the gate cannot rise in between.

In a core reset the fill engine clears its miss queues, outstanding table, address stages, AR
register and R slots, returns to 2 fill credits for each bank and abandons every outstanding
read. The core side acknowledges a command in flight without acting on it. Each bank's walker
then writes an all-zero tag word and clears the pseudo-LRU bits of sets 0 to 255, one per cycle,
and its first lookup issues 258 edges after its ``rst_n`` input rises. The bank starts with 6
response credits and empty queues, which match the 8 lookup credits of the crossbar and the 2
fill credits of the top.

After release the AHB side sees the core side out of reset and without a set, and it sends the
held copy unchanged, by the same sequence as a COMMIT. ``ports_open`` then rises, and the
crossbar, which captures it in a flop, raises ``core{c}_req_ready`` at the second edge after.
This takes about 22 cycles, well inside the 256-cycle walk, and a lookup that arrives before its
bank's walk has finished waits in the lookup queue. The fetch starts only while the register
that samples ``hresetn`` (below) is 1.

AMBA releases ``hresetn`` on an ``hclk`` edge, so the AHB transfer logic takes it directly as its
synchronous reset, and the first transfer after release is accepted. This logic holds the
address and data phase of a transfer, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata`` and the
status flags, and none of its flops is behind a clock gate. The register set (223 flops
behind 15 clock gates) and the AHB side of rfc_cfg_cdc take ``hresetn`` through one register
instead, which samples it at every ``hclk`` edge. The assertion of ``hresetn`` can come at any
time, and flops that each sample it could disagree at the edge near which it falls. The
register set could then be partly reset while a COMMIT still copied it into the held copy, and
a clock gate enable could change just before an edge and pass a short pulse. Behind the one
register, the register set and the crossing are reset at the same edge or not at all, and every
clock gate enable comes from a flop. Should that register go metastable, it has the rest of the
2.5 ns cycle to settle.

The register set is therefore reset one edge after the transfer logic, which is not visible at
the port. After a release, the first write lands one edge after its address phase, when the
registers have left reset. A read takes its data at the end of its wait state, when the
registers have been reset.

A COMMIT whose address phase and wait states all see ``hresetn`` at 1 loads the whole register
set into the held copy at the edge that ends its data phase, and its send goes ahead whatever
``hresetn`` does after that edge. A COMMIT that ``hresetn`` cuts short has no effect, so the held
copy keeps the last committed set, which a later FLUSH or the fetch after a core reset sends. A
FLUSH is decided in the same way. The load is also qualified with the send control being idle,
so a COMMIT that ``hresetn`` cuts at its address phase can never change the held copy during a
send. The rule as seen at the ports is given in the interface document. An AHB reset alone
returns the AHB registers to their reset values. The core side keeps its set, because only a
write to COMMIT sends a new one and a core reset fetches the held copy.

A core side that has been reset takes no set while the AHB side is in reset. It samples the
register that samples ``hresetn`` through a two-flop synchronizer, and while that reads 0 and
the core side holds no set, it acknowledges a request without loading it, as it does in reset.
The core ports therefore stay closed until ``hresetn`` rises, and the fetch after release brings
the held copy. A core side that holds a set takes a COMMIT sent during an AHB reset as before.
The synchronizer shows the AHB reset at most 5.3 ns after ``hresetn`` falls, and a core reset
that begins with ``hresetn`` leaves its reset at least 4.7 ns after that, so only a core reset
that begins within 0.6 ns of the fall can take a set while ``hresetn`` is 0. That set is the
last committed one, and the core side keeps it, as below.

A cold reset is an ``hclk`` edge at which the register that samples ``hresetn`` is 0 while the
AHB side also sees the core reset through its synchronizer. That synchronizer lags the core
side by up to three ``hclk`` edges, so the AHB side meets a cold reset also when ``hresetn``
falls up to about 7 ns after ``rst_n`` has risen (7.2 ns in zero-delay simulation), with no
overlap at the pins, and a core side that had only a short reset can then already run again.
At every cold reset the send control stops and the status loop is cleared, but the request
toggle is kept. A changed toggle would be a new request to a core side that may have left its
reset, while a core side in reset acknowledges whatever request it holds. The busy bits leave
out the request in flight, which the core side acknowledges without acting on it, so FLUSH_BUSY
and COMMIT_BUSY read 0 after release and the first write to COMMIT or FLUSH is accepted. It
waits for that acknowledge like any write behind a send. A flush whose toggle changed less than
four edges before the cold reset stays visible, because it may have reached a core side that
had just left a short reset and still runs.

A cold reset marks the held copy for a reload, which is decided once no send has been in flight
for two ``hclk`` edges. The flag that the core side holds a set can trail the acknowledge by one
edge, so only the second edge reads it for the state after the last acknowledge. A core side
without a set gets the reset values of the register set: the held copy takes them, the flush
flag and mask are cleared, also when that is after release, and the fetch after release sends
them. No request is then pending at the core side, so no capture sees the held copy change. The
reset values are constants in rfc_cfg_cdc, because the registers can be written once
``hresetn`` has risen. A core side that holds a set and is out of reset keeps it. The mark is
dropped, and the held copy stays the set that the core side took from it, which a later FLUSH
sends. This covers a core side that left a short reset and took a set before it saw the AHB
reset, while the AHB side, which sees the core reset late, still met a cold reset. A core side
that holds a set therefore gets a new one only from a COMMIT, which software writes with a
flush of the slots that it changes, so no line cached under one set is served under another.
The fetch and the writes to COMMIT and FLUSH wait until the reload is decided, as they wait
behind a send.

A cold reset that has lasted four edges is settled. The core side was then in reset at a sample
taken after every request in flight had reached it, so it holds no set and no command, and it cannot take
a set again before ``hresetn`` rises. From the fourth edge the held copy is reloaded also with a
request in flight, and from the fifth the request toggle is cleared, which gives the toggles
known values in a four-state simulation. The core side acknowledges the changed toggle without
acting on it, or loads the reloaded copy, which has been stable for more than two ``clk``
cycles, once ``hresetn`` has risen. What each reset alone does at the ports is tabulated in the
interface document.

In ``test_mode`` the core reset synchronizer is bypassed, so ``rst_n`` acts directly from its
pin, and the port gate is ``rst_n`` ANDed with the hold flops. ``hresetn`` has no synchronizer.
The hold flops have no reset and are on the top's ``clk`` chains, and the register that samples
``hresetn`` is on an ``hclk`` chain.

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
     - 3,422
     - 854 to 856
     - 15:12, 19:16, 23:20, 27:24
   * - rfc_xbar
     - 8
     - 8,045
     - 1,003 to 1,006
     - 11:4
   * - rfc_top, clk
     - 3
     - 3,305
     - 1,101 to 1,102
     - 2:0
   * - rfc_top, hclk
     - 1
     - 704
     - 704
     - 3

The counts are those of the chains stitched in the final netlists, as ``make check-scan-shift``
shifted them in the clean-checkout sign-off of 75dc276, with the bank at its default MISS_DEPTH
of 16. The crossbar's count is set by its four six-entry response
queues of 266 bits (6,384 flops) and four 264-bit core response registers (1,056). The bank's
is set by the miss table (about 70 flops an entry), the pseudo-LRU (768 flops), the fill buffer
and the port registers. The top's ``clk`` flops are mostly the four 16-entry miss queues and the
AXI and fill bus registers, and its ``hclk`` flops are the registers, the held copy of the set
and the occupancy mirror. In the RTL each level's scan outputs are tied to 0 and its scan inputs
are unread. The flow stitches the chains after placement, by location, and orders each chain
again once the clock tree is built, with its first and last flops in place. In the crossbar and
the top the flops between them follow a depth-first walk of the tree, so that a shift hop joins
flops of different leaf buffers only where the walk passes from one leaf to the next. Leaves of
the bank's tree span its data macros, so the bank's chains are instead ordered as a short path in
which a hop also pays for the tree levels that it climbs, for a capturing clock later than the
launching one and for each macro that it crosses (run record Scan chains reordered after the
tree).

Power
=====

The partitions use M1 and M2 rails and M5 and M6 straps, and their supply pins are the M6
straps over their whole length. The top's own regions get the same rails and straps. The top
adds M7 straps, which land on the partitions' M6 supply pins, and M8 and M9 straps fed from a
bump array on M9.

.. list-table::
   :header-rows: 1
   :widths: 12 24 12 12 40

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
     - Where
   * - M1, M2
     - rails
     - 0.018
     - 0.27
     - every row
   * - M5
     - straps
     - 0.12
     - 5.4
     - partitions and the top's own regions
   * - M6
     - straps, the partitions' supply pins
     - 0.288
     - 5.184
     - partitions and the top's own regions
   * - M7
     - straps
     - 0.544
     - 10.368
     - whole die but the notch, in step with the western group up to the eastern one and
       with the eastern group beyond it
   * - M7
     - group of five pairs
     - 0.544
     - 0.8 between straps
     - one group centred on each of the two bank centre lines, a VDD strap on the line itself
   * - M8
     - straps
     - 2.0
     - 6.0
     - whole die
   * - M9
     - straps, the top's supply pins
     - 2.0
     - 21.6
     - whole die

Sign-off draws each partition's power from its M6 supply pins on the instance's centre line.
u_bank0 and u_bank3 share one line (x = 158.784 um) and u_bank1 and u_bank2 another (x = 205.824
um), and each bank puts about 0.92 mA per um on its stretch of the line. A group of five M7
pairs over each line takes that current up from the pins without a long run along M6, and M8
is as dense as the deck's width and spacing rules allow (2.0 um at 1.0 um spacing), so that each
net has a third of the layer to spread it to the bumps. The rails in the channels between banks
have no low straps within reach, so they are tied by stacked vias to the M7 straps that cross
them. The bumps form a checkerboard on M9, each
centred on an M9 strap of its own net. Along a strap the bumps of one net are 43.2 um apart,
and so are the columns of one net, with the VSS rows half a pitch from the VDD rows. A pad is
16 um square and feeds its strap at three points, at its centre and 7 um to either side. These
points are given to sign-off as the feed points of the top.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Net
     - Bumps
     - Columns, x (um)
     - Rows, y (um)
   * - VDD
     - 64
     - 34.4 + 43.2 i, i = 0 to 7
     - 21.6 + 43.2 j, j = 0 to 7
   * - VSS
     - 64
     - 23.6 + 43.2 i, i = 0 to 7
     - 43.2 + 43.2 j, j = 0 to 7

Static IR drop is limited to 3% of the supply on each rail. The drops inside a partition and in
the top's grid above it add, so the limit is split into 1.0% inside a partition and 2.0% for the
top. Each 256x128 macro is taken at 3 mW and the 256x64 macro at 1.5 mW at full activity, which
is 25.5 mW of macro power in each bank and 102 mW in the cluster.

Floorplan
=========

The die is square with a 45 x 45 um notch at the north-east corner, kept free of cells, rows
and every layer below M8 for the process monitor and thermal sensor. The four banks stand in one
column with u_bank0 at the north, and the top's own logic fills a strip along the east edge. The
crossbar stands west of u_bank1 and u_bank2 only, as tall as the two of them, with the core ports
at the middle of its west edge. Between the die's west edge and the crossbar, a column of rows
holds one buffer of the top's own for every core port. u_bank0 and u_bank3 stand further west, beside the crossbar's
north and south ends, and take their crossbar groups from the ends of the crossbar through a
channel along the die's west edge. u_bank0 therefore clears the notch by more than it must, and
the height of the column sets the die. Partitions route up to M6 and the top up to M7. The top
can cross a partition only on M7, which is vertical, so each partition abuts the partitions and
top regions it talks to. Every partition is placed R0 from the abstract of its final, routed
database.

::

        west edge                                             east edge
        +--+--------------------------------+------+ notch 45 x 45
        |  | u_bank0                        |      |
        |  +--------------------------------+--+---+---------+
        +-+--------+ u_bank1                   |             |
        |p|        |                           | top strip:  |
   core |o| u_xbar +---------------------------+ fill engine,| AXI, AHB,
   ports|r|  hub   | u_bank2                   | AHB, CDC,   | clocks,
        |t|        |                           | resets      | resets, test
        +-+--------+---------------------------+             |
        |  +--------------------------------+                |
        |  | u_bank3                        |                |
        +--+--------------------------------+----------------+

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 26 20 18

   * - Level
     - Planned cells
     - Cells, final layout
     - Macros
     - Core or die
     - Utilization, target and measured
   * - rfc_bank
     - 20,000
     - 16,879
     - 8 x 256x128, 1 x 256x64, 11,938 um2
     - 293.76 x 91.26 um
     - 54%, 54.5% routed
   * - rfc_xbar
     - 20,000
     - 21,960
     - none
     - 46.22 x 184.68 um
     - 52%, 51.5% routed
   * - rfc_top
     - 11,000 of its own
     - 20,958 of its own
     - the five partitions
     - 372.096 um square
     - derived

Utilization is cell, tap and macro area over core area. The cells of the final layout and the
measured utilization are those of the clean-checkout sign-off of 75dc276 (run record Register
crossing keeps the core side's set, release 1.5); release 1.1 routed the crossbar at 52.7% on
48.60 x 181.17 um. The cell counts are sign-off's, without taps and fillers. They include the hold
buffers (1,644 in the bank, 2,985 in the crossbar and 2,419 in the top, against 1,925, 5,702 and
3,065 in release 1.1), the spare cells with their ties (160, 240 and 160) and the top's port
buffers. With the kit's hold cells, and low-threshold clock gates in the crossbar, the hold
buffers came down from release 1.1's by the causes that the run record Hold buffers in release 1.3
gives. The top's routed ECO stage added 1,282 of its 2,419, to meet the budgets that its hook adds
for flat timing at the ``clk`` outputs and the AXI read data inputs.

The plan sized the levels as follows. A 256x128 macro is 16.72 x 84.0 um and the 256x64 macro 16.72
x 42.0 um, so a bank holds 8 x 1,404.5 + 702.2 = 11,938 um2 of macros. Taking a mean bank cell of
0.14 um2 (a flop is 0.29 um2, a two-input gate 0.09 um2), 20,000 cells need 2,800 um2, and (11,938 +
2,800) / 0.54 = 27,300 um2, which is 300 x 91 um. The 84-um macros stand north to south in the 91-um
height. The crossbar, with a mean cell of 0.21 um2 because of its many flops, needs 4,200 um2, and
4,200 / 0.52 = 8,080 um2 fits a 22-um strip 370 um long. The column sets the die at about 370 um
square.

Partition outlines
------------------

The floorplan scripts derive every outline from the netlist and the partitions' views, so the
outlines follow the RTL. The area to place is the synthesized cell area with each flop at the size
of its scan twin, plus an allowance for the buffers and sizing that the flow adds. The bank allows
19% for placement. The crossbar allows 11.8%, up to its routed layout, and its utilization is
judged on the routed layout. The 11.8% is the growth from the scan netlist (3,928 um2) to global
route (4,391 um2) once the scan chains follow the clock tree, hold is repaired to 7 ps with the
kit's hold cells and the 204 spare cells are in (run records Crossbar outline at 52% and Hold
buffers in release 1.3). Tap cells are 0.108 x 0.27 um, one at each row end and one every 25 um.
Widths are rounded up to whole sites of 0.054 um.

A utilization target given as a whole percent holds to within 1 point. The outline's grid is far
finer: one row (0.27 um) of the crossbar's 184.68 um height moves its utilization by 0.08 points,
and one site column (0.054 um) of the bank's 293.76 um width moves the bank's by 0.01 points.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Quantity
     - Arithmetic
     - Value
   * - bank height
     - 338 rows x 0.27 um
     - 91.26 um
   * - bank area to place
     - 2,409.4 cells + 11,938.1 macros + 128.1 taps (13 in each row)
     - 14,475.6 um2
   * - bank width at 54%
     - 14,475.6 / (0.54 x 91.26) = 293.74, rounded to 5,440 sites
     - 293.76 um
   * - crossbar height for the width
     - 93.312 + 91.26 = 184.572, beside u_bank1 and u_bank2, rounded to 684 rows
     - 184.68 um
   * - crossbar area to route
     - 3,927.6 x 1.118 = 4,391.1 cells + 59.8 taps (3 in each row)
     - 4,450.9 um2
   * - crossbar width at 52%
     - 4,450.9 / (0.52 x 184.68) = 46.35, rounded to 859 sites
     - 46.386 um
   * - crossbar width for the middle cut
     - 1,400 nets / (47 tracks per um x 0.72) = 41.37
     - 41.37 um
   * - crossbar width used
     - max(46.386, 41.37), moved to the nearest width at which the top's M5 strap pairs keep
       1.0 um from its east edge, 3 sites narrower
     - 46.224 um
   * - crossbar rows at that width
     - 4,391.1 / (0.52 x 46.224 x 0.27 - 3 x 0.0292) = 685.9, at most 684 and at least
       (93.312 + 0.5 + 84.0 + 0.5) / 0.27 = 661
     - 184.68 um

About 1,400 nets cross the middle of the hub on the vertical layers M3 and M5 whatever the outline
(see `Crossbar routing`_). Of the 47 vertical tracks per um, 72% are left to them after the router's
reserve, the straps and the hub's own wiring, so the middle cut needs 41.37 um, and the width for
the 52% target is the larger. The crossbar's east edge faces the channel rows between banks, whose
M6 straps reach the top's M5 strap pairs, and a pair 0.1 um from a partition's edge once left 35
router markers at its pins (run record Port buffers of the top at the west edge). With the
crossbar at x 1.584 um, every width from 46.26 to 48.57 um brings a pair within 1.0 um of the
edge. The width that the target asks for falls among them, and the nearest allowed width is
46.224 um, 3 sites narrower, at which the nearest pair lies 1.032 um east of the edge. The next
allowed width above it is 48.60 um.

A narrower crossbar keeps the full height, because the rows that the target asks for at that
width are more than the 684 beside u_bank1 and u_bank2. A wider one would give back height
instead, down to the least height of 661 rows (178.47 um). That least height is set by the
crossbar groups of u_bank1 and u_bank2 (see `Pins and placement`_), which take the lower 84 um
of each bank's west edge, in the bank and in the crossbar alike, so that every pin faces its
partner. The crossbar is therefore 46.22 x 184.68 um, from y 93.312 to 277.992 um in the top.
The rows of the top between the crossbar and u_bank0 are plain channel rows. The routed
utilization of each level is in the table above.

Die outline
-----------

Blocks stand on a 0.192-um grid, which is common to the M4 (0.048 um) and M6 (0.064 um) tracks.
Banks repeat every 93.312 um, which is 486 grid steps and 18 pitches of the partitions' M6
straps, so every bank's west pins and supply straps fall on the same tracks as the crossbar
pins that face them. This leaves 2.052 um between banks.

The crossbar's x is a setting of its own, because its end pins and straps are laid out for it.
West of the crossbar stands the port column: a tap (0.108 um) and four buffers (0.27 um each)
in a row, 1.188 um, with 0.384 um of clearance so that the wires from the buffers reach the
crossbar's pins on their own tracks. The crossbar stands on a 0.144-um grid in x, which is common
to the M3 (0.036 um) and M5 (0.048 um) tracks, because the pins at its ends lie on both. Its M5
straps run in step with the top's (offset 0.3 um from the die's origin, pitch 5.4 um), so its
end pins keep clear of the top's straps beyond the edge. Its groups for u_bank0 and u_bank3 lie
at the west ends of its north and south edges, within 11.4 um of the die's west edge, and those
banks stand 0.5 um east of them.

The top's M5 strap pairs keep 1.0 um from the east edges of the crossbar and of every bank. The
crossbar's width meets this for its own edge. u_bank1 and u_bank2 stand east of a column of
48.60 um kept for the crossbar, the width that it had up to release 1.1, and step east from the
least gap to that column in grid steps until their east edge meets the clearance too. A narrower
crossbar leaves a wider channel to these banks, 5.76 um against 3.38 um at the full column, which
is still within the channel limit of 12 um, and the die and the other channels keep their places. The die's side is the largest of three needs:

* The height holds the column with two grid steps (0.384 um) to spare at each end.
* The east strip beside u_bank1 and u_bank2 is at least 17 um wide. It carries the wires from
  the east pins to the middle channel and the banks' fill pins, about 800 vertical tracks on M3
  and M5. The top's own cells and repeaters, 3,715 um2 at global route when the strip was sized
  and 3,160 um2 at global route in the layout of release 1.1, and 3,285 um2 routed in the layout
  of afb714c (sign-off's cell area in the top's whole
  sign-off), stand mostly beside u_bank0 and u_bank3, where the strip is 47 um wider and holds
  about 9,800 um2 of rows.
* u_bank0 keeps 8.0 um clear of the notch. Its fill group pins face the notch over the bank's
  upper 38 um (165 pins), and their wires reach the east strip only through this gap.

The function grid() rounds up to the block grid, w is the crossbar's width (46.224 um) and c the
column kept for it (48.600 um).

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Quantity
     - Arithmetic
     - Value
   * - port column
     - 0.108 + 4 x 0.270
     - 1.188
   * - crossbar x
     - 1.188 + 0.384, rounded up to 0.144 um
     - 1.584
   * - u_bank0 and u_bank3 x
     - grid(1.584 + 9.78 end-pin window + 0.5)
     - 11.904
   * - u_bank1 and u_bank2 x
     - grid(1.584 + c + 2.052) = 52.416, six grid steps east for the M5 pairs
     - 53.568
   * - crossbar to u_bank1 and u_bank2
     - 53.568 - 1.584 - w
     - 5.760
   * - u_bank0 east edge
     - 11.904 + 293.760
     - 305.664
   * - u_bank1 east edge
     - 53.568 + 293.760
     - 347.328
   * - east strip x
     - grid(347.328 + 2.052)
     - 349.440
   * - width for the east strip
     - east strip x + 17
     - 366.440
   * - width for the notch clearance
     - 305.664 + 8.0 + 45
     - 358.664
   * - height
     - 2 x 0.384 + 3 x 93.312 + 91.260
     - 371.964
   * - side
     - grid of the largest of the three
     - 372.096
   * - east strip beside u_bank1 and u_bank2
     - side - east strip x
     - 22.656
   * - u_bank0 clear of the notch
     - side - 45 - 305.664
     - 21.432
   * - column y
     - 5.184 x round((side - 371.196) / 10.368)
     - 0
   * - crossbar y
     - column y + 93.312, to 277.992
     - 93.312
   * - die area (um2)
     - side x side
     - 138,455

All values are in um except the area. The height sets the die at 372.096 um square, and the port
column and the strap clearance are paid for by the east strip, which was 20.544 um in runs 2b to 2d
without them (run record Crossbar outline attempts), 17.280 um in release 1.0 and is 22.656 um since
the crossbar's column was narrowed to 48.60 um (run record Crossbar outline at 52%). At the
crossbar's east edge the nearest M5 pair lies 1.032 um away, at u_bank1's and u_bank2's 1.176 um and
at u_bank0's and u_bank3's 2.376 um. The crossbar strip along the whole column, 41.418 um wide, had
set the die at 390.912 um through u_bank0's clearance of the notch, 14,357 um2 more (run record
Crossbar outline attempts). The column starts on a whole number of pitches of the M6 straps (5.184
um), so that the top's M6 straps run in step with the partitions' own and keep clear of their edge
pins. This puts it at y 0, with the 0.9 um to spare at the north.

Channels
--------

The channels between partitions, and from the die's west edge to u_bank0 and u_bank3, are plain
and within the limit of 12 um. They leave the boundary tracks to the top.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Channel
     - Width (um)
     - Use
   * - west edge to crossbar
     - 1.584
     - the port column, rows 1.188 um long beside the core window (y 133.65 to 233.82), each with
       a tap at its west end and up to four fixed buffers, one for each core port
   * - crossbar to u_bank1 and u_bank2
     - 5.760
     - no rows. Facing pins are joined by straight wires on M4 and M6.
   * - west edge to u_bank0 and u_bank3
     - 11.904
     - rows 10.9 um long with a tap at each end, kept from global placement by a soft blockage.
       The 301 wires of each outer bank's crossbar group run about 93 um north or south here,
       with their repeaters in the rows.
   * - crossbar ends to u_bank0 and u_bank3
     - 1.944 and 2.052
     - rows as between banks. The top's wires to the crossbar's scan pins turn in here.
   * - between banks (three)
     - 2.052
     - five or six rows, 0.2 um clear of the banks, for the repeaters of the nets from the
       east strip to the crossbar (clock, resets, register set, scan)
   * - banks to the east strip
     - 1.0 without rows
     - the fill group pins face the east strip's rows
   * - north of the column
     - 0.900
     - no rows over u_bank0

Every channel in the table, the die-edge ones included, is measured on the routed top by
``make check-channels``, which passes on the layouts of release 1.1 with 11.904 um at most (run
record Clean-checkout sign-off and release 1.1). The channels west of u_bank0 and u_bank3 first
had no blockage, and global placement put 71 cells of the register set's crossing there, whose
wires then ran east under the crossbar and overflowed the gap between u_bank3 and the crossbar
on their way to the middle channel (design review, row 29).

The nets from the east strip to the crossbar are about 300 um long. Without rows in the channels
they had no repeater, and the first placement of the top lost 430 ps on ``rst_sync_n`` alone (run
record Top placement). The nets between facing pins of the crossbar and u_bank1 and u_bank2 hold no
cell of the top. They are kept as straight wires, because repair would otherwise place their buffers
in the channel rows away from both pins. The floorplan marks for the repairs to leave alone every
net that joins partition pins only and spans at most the widest facing gap and 1.0 um. Since the
crossbar is narrower than its column, the widest gap is the 5.76 um to u_bank1 and u_bank2, the
limit is 6.76 um and 613 nets are kept (602 in release 1.1). The earlier limit of 5.1 um, from twice
the gap between banks, let the repairs buffer the nets across the wider gap, and the buffers' wires
filled the gaps between the partitions until the top's global route could not finish (run record
Crossbar outline at 52%). The 602 nets to u_bank0 and u_bank3 take repeaters in their channel's
rows, about 700 for each bank, because the bank's response outputs are sized for 5 fF and drove 405
ps transitions into the crossbar without them. The worst of these paths spent 224 ps in the top at
the top's global route in run 2d (run record Crossbar outline attempts), against the top's share of
0.45 T (422 ps). In the flat timing of the integration build the crossbar groups of u_bank0 and
u_bank3 kept at least 374 ps of setup (run record Integration of the short crossbar). None of these
paths adds a register, so the hit latency stays at 10 cycles for every bank.

Pins and placement
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - Group
     - Edge
     - Placement
   * - core ports, core0 to core3
     - west
     - at the crossbar's own core pins, on the same layer and track, each through its own buffer
       in the port column
   * - AHB-Lite, ``hclk``, ``hresetn``, AXI4 read data channel
     - east
     - from the south end up to the middle channel, the read data beside the fill engine
   * - ``clk``, ``rst_n``, ``test_mode``
     - east
     - at the middle channel, between u_bank1 and u_bank2
   * - AXI4 read address channel, ``scan_en``
     - east
     - from the middle channel up to the notch
   * - ``scan_in``, ``scan_out``
     - east
     - on the side of the middle channel where the partition's own scan pin lies

The clock and the core reset enter at the middle channel, whose far end holds the crossbar's
clock, reset and register-set pins. The reset synchronizer, the hold flops and the port gate sit
at the channel's east end, and the gate reaches the crossbar's ``rst_sync_n`` along the channel
through repeaters. With ``rst_n`` at the north end of the east edge, the gate's logic was placed
90 um north of the channel and the path to ``core0_rsp_valid`` failed by 77.5 ps (run record Top
placement).

Every other signal port whose net reaches a gate or a partition's pin, rather than a register or
an inverter, gets a buffer of the top's own at the clock tree stage, kept from the repairs. A
partition's pin counts as logic, because the partition is timed by its view, which shows no
buffer behind the pin.

Every bank instance is R0 with the same pins. Its crossbar group (lookup, response and their
credits) is placed on the lower 84 um of the west edge and its fill group (miss, fill, flush,
quota, occupancy, clock, reset and scan) along the east edge, on M4 and M6 tracks that the bank
owns.

The core ports sit in a window of 100 um at the middle of the crossbar's west edge, core 0
northmost. They are 4 x 307 = 1,228 pins. At one pin on every second track of M4 (48 nm) and M6
(64 nm) an edge takes 18.2 pins per um, so the pins need 67 um, and the window leaves room for
power straps. u_bank1 and u_bank2 face their groups on the crossbar's east edge. The groups of
u_bank0 and u_bank3, 301 pins each, lie in a window from 0.5 to 9.78 um at the west end of the
north and south edges, on every second M3 track and every M5 track 0.1 um clear of the M5 strap
pairs, 303 slots in all. The crossbar's M5 straps run in step with the top's, so these pins keep
clear of the top's straps beyond the edge too. The pin lowest
on u_bank0 takes the easternmost slot, and on u_bank3 the highest does, so that the wires turn
into the bank without crossing. Each chain's scan pins lie at the east end of the north or south
edge, whichever is nearer its band.

The crossbar's hub faces the core window and holds the port buffers, clamps, response arbiters
and core response registers. Each bank's arbiter, lookup register and response queue stand
opposite that bank's pins: those of u_bank0 and u_bank3 across the north and south ends, and
those of u_bank1 and u_bank2 east of the hub. Placement keeps them there with five regions sized
by the area of their cells, and removes the regions before the timing-driven placement goes on.
Without such regions the core port registers of the column strip were placed about 100 um south
of their pins.

The fill engine sits at the middle of the east strip and drives the fill bus north and south to
the banks' east edges. The strip also holds the AHB block, the crossing logic, the reset
synchronizer and stages and the clock root.

Inside a bank, from west to east, lie the decision logic and the response register (about
56 um), the tag SRAM, the four pairs of data macros and the fill buffer (21.6 um). The tag SRAM
is R0 with its pins towards the decision logic. Way w is pair w. Its macro of bits 255:128
stands on the west side of the pair and is mirrored (MY), and its macro of bits 127:0 stands on
the east side in R0, so that their pins face a shared channel of 4 um. Rows of 14.4 um between
the pairs hold the way select, which takes the read line of all four ways at once. For each bit
it is one AND-OR of five terms, built as two cells in series. Four terms take the read outputs
of the four ways, each enabled by a decode of the registered hit way, and the fifth takes the
fill buffer's line when a waiter is delivered. Nearly all of these cells stand in the rows
between pairs 0 and 1 and between pairs 1 and 2, so the read data of every way crosses at least
one macro to reach them, and the selected line runs west on M6 over the macros, which block M1
to M4 only, to the response register. Write data runs from the fill buffer at the east end to
every pair. Rows narrower than 14 um beside a macro are removed, because they would get no tap
cells, and a strip of full-length rows about 6 um high stays above the macros.

Crossbar routing
----------------

Each bank's response queue head must reach cores on both sides of the hub, so 4 x 266 = 1,064
response wires cross the middle of the crossbar whatever the placement, with about 130 request
wires and the control besides. Counted from the pin groups alone, the middle cut carries at
least 1,204 wires, and the placed netlists carry 1,366 to 1,410 there, against about 47 vertical
tracks per um on M3 and M5 (M1 carries the rails and M7 is the top's). The plan counted two
banks' queue heads, 532 wires, and left out this redistribution in the hub. The cut needs width
only at the hub, since away from the core window each cut carries a single bank's group.

The crossbar therefore stands beside u_bank1 and u_bank2 alone, and its width comes from the 52%
target at that height, which asks for more than the middle cut needs, and moves 3 sites narrower for
the strap clearance (see `Partition outlines`_). A crossbar strip along the whole column routed only
at 41.418 um, far under the target, and one that was wide only beside the middle banks was sized at
its cut width and stayed under the target in its narrow arms.

.. list-table::
   :header-rows: 1
   :widths: 26 18 26 30

   * - Crossbar
     - Utilization
     - Global route and routing
     - Run
   * - strip of 371.25 um, 22.19 um wide
     - 50.4% placed
     - overflow of 24,437 tracks
     - Crossbar routing at the middle cut
   * - strip of 371.25 um, 39.20 um wide
     - 28.8% placed
     - overflow of 8 tracks
     - Partitions to GDS
   * - strip of 371.25 um, 41.418 um wide
     - 27.2% placed, 34.6% routed
     - no overflow, 0 markers
     - Partitions to GDS (6462d41)
   * - wide beside u_bank1 and u_bank2 only, 22.194 and 41.418 um
     - 35.4% placed
     - overflow of 3 tracks, not taken further
     - Crossbar outline attempts, attempt 3
   * - beside u_bank1 and u_bank2, 44.388 x 184.68 um
     - 49.8% placed, 61.4% routed
     - no overflow, 0 markers
     - Crossbar outline attempts, run 2a
   * - beside u_bank1 and u_bank2, 53.19 x 184.68 um
     - 41.5% placed, 52.0% routed
     - 0 to 1 track, 0 markers
     - Crossbar outline attempts, runs 2b to 2d
   * - beside u_bank1 and u_bank2, 54.00 x 184.68 um, at x 1.584 um
     - 40.8% placed, 50.1% routed
     - 1 track, 0 markers
     - Integration of the short crossbar
   * - the same outline, layout of afb714c
     - 49.5% routed
     - overflow not recorded, 0 markers
     - Whole sign-off of the short crossbar's layout
   * - 48.60 x 184.68 um, scan chains ordered by the tree, 10 ps hold margins
     - 51.3% routed
     - 6 tracks, 0 markers
     - Crossbar outline at 52%, attempt 1
   * - the same outline, 7 ps hold margins
     - 50.9% routed
     - 1 track, 0 markers
     - Crossbar outline at 52%, attempt 2
   * - 48.60 x 181.17 um, ending 3.4 um below u_bank1
     - 46.2% placed, 52.7% routed
     - 1 track, 0 markers
     - Crossbar outline at 52%, attempt 3, and the release record of 1.1
   * - 46.22 x 184.68 um, hold cells and spare cells, growth 11.8%
     - 51.5% routed
     - overflow and markers not recorded
     - Crossbar outline at 52%, Outline with the hold cells

The margins are small. Changes of the scan pin windows and the placement density moved the
global route by up to 6 tracks and the timing at global route by up to 17 ps, while every
routed crossbar up to release 1.1 had 0 markers and met timing. The last column names the run
record of each row.

Spare cells
===========

Every level carries groups of spare cells beside the logic that later changes are most likely to
touch, so that a change of logic can be made in the routing and via layers alone. A spare has no
function until a change connects it, and none is there to reach a size. A metal-only change may
alter M1 and every routing layer above it, with their vias. It must keep every base layer, which
are the wells, diffusion and poly, and with them the place and orientation of every cell, spares
and fillers included.

Groups
------

A group holds 17 spare cells and the tie cells that hold their inputs low, all low threshold.

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 52

   * - Kind
     - Cell
     - Count
     - Use
   * - inv0, inv1
     - INVx2_ASAP7_75t_L
     - 2
     - inversion, and the polarity of a reused net
   * - buf
     - BUFx2_ASAP7_75t_L
     - 1
     - a hold delay or a long wire
   * - nand2, nor2, and2, or2
     - NAND2x1, NOR2x1, AND2x2, OR2x2
     - 4
     - two-input logic, and the reduction of a compare
   * - xnor2, xor2
     - XNOR2x1, XOR2x1
     - 2
     - equality of one bit
   * - and4, nor3
     - AND4x1, NOR3x1
     - 2
     - wide decodes
   * - ao21, oai21, oa21
     - AO21x1, OAI21x1, OA21x2
     - 3
     - set, clear and enable terms of a next state
   * - ao22, aoi22
     - AO22x1, AOI22x1
     - 2
     - a two-way select
   * - flop
     - SDFHx1_ASAP7_75t_L
     - 1
     - a new state bit
   * - tie0 to tie2
     - TIELOx1_ASAP7_75t_L
     - 3
     - the spares' inputs, at most 16 on each

The kinds come from the changes that the design has needed or may need. The release 1.2 change
took XNOR2, AND2, NOR2, AND5, AND4, NOR3, a buffer, OA21, OAI21 and AO21, and every one of them
but the AND5 is in a group. An AND5 is built from the AND4 and the AND2. Dropping an AXI read beat
whose RID names no outstanding read needs a compare of the 4-bit RID against the outstanding-read
vector, which takes XNOR2 or XOR2 for each bit, AO22 or AOI22 to select, NAND2 or NOR2 to reduce,
and a flop. A compare of four bits spans two groups of a region.

Regions
-------

A region is a unit of the level, found by the instance names of its registers, and its groups
stand beside the registers on the region's clock.

.. list-table::
   :header-rows: 1
   :widths: 14 34 12 12 28

   * - Level
     - Region (instances)
     - Groups
     - Clock
     - Spare cells
   * - rfc_bank
     - miss_table (u_miss_table), decide (u_decide)
     - 4 each
     - clk
     - 136, and 24 ties
   * - rfc_xbar
     - bank_arbiter0 to 3 (u_bank_arbiter0 to 3), rsp_arbiter0 to 3 (u_rsp_arbiter0 to 3),
       rsp_queue0 to 3 (u_rsp_queue0 to 3)
     - 1 each
     - clk
     - 204, and 36 ties
   * - rfc_top
     - ahb_regs (u_ahb_regs)
     - 2
     - hclk
     - 136 in all, and 24 ties
   * -
     - cfg_cdc (u_cfg_cdc, its clk side)
     - 2
     - clk
     -
   * -
     - fill_engine (u_fill_engine)
     - 4
     - clk
     -

The top's groups stand in its own logic and none inside a partition. The counts are about 0.5% to
1% of each level's placed cells (`Spare cells as placed`_).

The spares are added after global placement and before the scan chains are stitched. The
registers of each region on its clock are sorted along the longer side of their spread and cut
into as many slices of equal count as the region has groups. Each group is placed in rows of about
2.2 um around the register nearest the mean of its slice, and the detailed placer then legalizes
it among the region's own cells.

Names and connections
---------------------

An ECO script finds the spares by name:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Name
     - Object
   * - spare_<region>_<group>_<kind>
     - a spare cell, for example spare_miss_table_2_nand2 or spare_fill_engine_0_flop
   * - spare_<region>_<group>_tie<k>
     - a tie cell of the group
   * - spare_<region>_<group>_tie<k>_low
     - the net that the tie cell drives

Groups are numbered from 0 in each region. A tie net cannot take its cell's name, because Verilog
gives nets and instances one name space and the netlist readers refuse the clash.

Every input of a spare is tied low. The logic spares, the ties and the tie nets are dont_touch, so
that the repairs keep them. A spare flop has its CLK on the net of its region's clock port, the
ungated root, so the clock tree builder takes it as a sink, and its D, SI and SE are tied low. It
is not dont_touch, because the tree builder cannot connect the clock pin of a dont_touch flop.

Spare flops are on no scan chain. A spare captures a constant, so it adds nothing that a test
could find, and the chains keep the lengths given in `Test`_. A change that takes a spare flop
into use connects its SE to ``scan_en`` and its SI and QN into a chain hop of the same clock, in
metal like the rest of the change.

Spare cells as placed
---------------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 12 18 18

   * - Level
     - Cells, placed
     - Spare cells
     - Share
     - Area, with ties
     - Farthest from anchor
   * - rfc_bank
     - 16,879
     - 136
     - 0.81%
     - 17.9 um2
     - 2.08 um
   * - rfc_xbar
     - 21,960
     - 204
     - 0.93%
     - 26.8 um2
     - 3.42 um
   * - rfc_top (own)
     - 20,958
     - 136
     - 0.65%
     - 17.9 um2
     - 1.81 um

The placed cells are sign-off's count on the final database of the clean-checkout sign-off of
75dc276, spares and their ties included; the spares and the distances are those of ``make
report-spares`` on the same databases. A group takes 2.1 um2 and its ties 0.13 um2. Every spare
and tie of the placed layout is in the routed one, and none lies farther from its group's anchor
than the last column gives, measured from the cell's centre.

The floorplan and scan check (``make check-floorplan``) holds every group of each region whole
and of its kinds against the level's settings, each input tied low, each spare flop on its
region's clock and no spare on a chain. ``make report-spares`` lists every spare with its cell,
place and region, and counts them by region and kind, after detailed placement and after routing.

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
   * - every port, shift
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

The core pins lie on the die's west edge, across the port column from the crossbar's hub. The
crossbar's core ports take the cluster's 375 ps and 25 ps of top wire, 400 ps in all, which leaves
the crossbar 938 - 400 - 28 = 510 ps. The port column's buffers are super-low threshold because they
must fit the 25 ps. On the worst input at SS a buffer took 22.4 ps over the port driver's own delay,
where a low threshold one took 30.9 ps (run record Port buffers of the top at the west edge,
measured beside the full-height crossbar). The crossbar's ``rst_sync_n`` comes from the top's port
gate, which has no register after it. It crosses the die from the east strip along the middle
channel and releases on ``clk``, so the crossbar times it as a clocked input with 0.35 T = 328 ps
outside. Through the hub's gate to a core output it then has 938 - 328 - 400 - 28 = 182 ps. Its
assertion is asynchronous by design, and the ``rst_n`` pin is bounded by the maximum delay above.
The scan and test pins carry no functional data. In func mode they take the core ports' 375 ps
outside, so that their paths stay bounded, against ``hclk`` for the top's own ``hclk`` chain
(``scan_in[3]``, ``scan_out[3]``) and against ``clk`` for the others.

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF. SLVT cells are at most 28% of
the cells of each level, and LVT cells are not limited. Every level takes the clock uncertainty,
the derates and the port drive and load given below for the partitions. The SRAM macros have
typical timing views only, so they take twice the derate of the other cells, and every figure
on a path through a macro is an estimate.

The outer instances, u_bank0 and u_bank3, are farthest from the crossbar's hub and from the
fill engine, and they must meet the same budget set, because no instance has constraints of its
own. After the first flat timing with extracted parasitics at both levels, the set is revised
once. The old and new budgets are recorded with the flat slack at each bank port in all four
placed contexts.

Partition budgets at RTL freeze
-------------------------------

The budgets below are the contract between the top and each partition from the `RTL freeze`_
until the single revision. A partition must meet them on its own, and the top must deliver
every signal to a partition's pin, and take it from there, within the delay outside it. Each
value is a maximum delay outside the partition, counted from the mean clock arrival at the
partition's port registers. Every minimum delay is 0. Bus ports are named without their index,
and ``{b}`` and ``{c}`` stand for the bank and core numbers 0 to 3.

.. list-table:: rfc_bank
   :header-rows: 1
   :widths: 18 46 12 12 12

   * - Group
     - Ports
     - Direction
     - func (ps)
     - shift (ps)
   * - crossbar group
     - ``lookup_valid``, ``lookup_core``, ``lookup_tag``, ``lookup_ref``, ``lookup_x``,
       ``lookup_y``, ``rsp_credit``
     - input
     - 656.6
     - 7,000
   * - crossbar group
     - ``lookup_credit``, ``rsp_valid``, ``rsp_core``, ``rsp_data``
     - output
     - 703.5
     - 7,500
   * - fill group
     - ``fill_valid``, ``fill_entry``, ``fill_error``, ``fill_data``, ``flush_valid``,
       ``flush_mask``, ``quota``
     - input
     - 656.6
     - 7,000
   * - fill group
     - ``miss_valid``, ``miss_entry``, ``miss_ref``, ``miss_x``, ``miss_y``, ``fill_credit``,
       ``flush_done``, ``occupancy``
     - output
     - 703.5
     - 7,500
   * - reset and scan
     - ``rst_n``, ``scan_in``
     - input
     - 656.6
     - 7,000
   * - scan
     - ``scan_out``
     - output
     - 703.5
     - 7,500

.. list-table:: rfc_xbar
   :header-rows: 1
   :widths: 18 46 12 12 12

   * - Group
     - Ports
     - Direction
     - func (ps)
     - shift (ps)
   * - core ports
     - ``core{c}_req_valid``, ``core{c}_req_data``
     - input
     - 400
     - 2,025
   * - core ports
     - ``core{c}_req_ready``, ``core{c}_rsp_valid``, ``core{c}_rsp_data``
     - output
     - 400
     - 2,025
   * - bank groups
     - ``bank{b}_lookup_credit``, ``bank{b}_rsp_valid``, ``bank{b}_rsp_core``,
       ``bank{b}_rsp_data``
     - input
     - 656.6
     - 7,000
   * - bank groups
     - ``bank{b}_lookup_valid``, ``bank{b}_lookup_core``, ``bank{b}_lookup_tag``,
       ``bank{b}_lookup_ref``, ``bank{b}_lookup_x``, ``bank{b}_lookup_y``, ``bank{b}_rsp_credit``
     - output
     - 703.5
     - 7,500
   * - register set
     - ``ports_open``, ``pic_width``, ``pic_height``
     - input
     - 656.6
     - 7,000
   * - synchronized reset
     - ``rst_sync_n``
     - input
     - 328.3
     - 3,500
   * - reset and scan
     - ``rst_n``, ``scan_in``
     - input
     - 656.6
     - 7,000
   * - scan
     - ``scan_out``
     - output
     - 703.5
     - 7,500

The func values are 0.70 T for inputs, 0.75 T for outputs and 0.35 T for ``rst_sync_n``, with
T = 938 ps, and the shift values are the same shares of 10 ns. The crossbar's core ports are
the exception, at the cluster's budget with 25 ps of top wire added (2 ns and 25 ps in shift).
Both partitions make the following assumptions in both modes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - clock
     - ``clk``, 938 ps in func and 10 ns in shift
   * - clock uncertainty
     - 28 ps for setup, 8 ps for hold
   * - derate of cells and nets
     - 0.95 early, 1.05 late
   * - derate of the SRAM macros (rfc_bank)
     - 0.90 early, 1.10 late
   * - drive of every input
     - output Y of BUFx4_ASAP7_75t_R
   * - load on every output
     - 5 fF
   * - ``scan_en``
     - held at 0 in func and at 1 in shift, with no delay

Budget revision after flat timing
---------------------------------

The first flat timing of the routed levels, each with its extracted parasitics (run record Budget
revision, the top's grid and flat timing), met setup in both modes at both corners and failed hold
at FF only, by 2.8 ps on 15 core response outputs (``core2_rsp_data[103]`` the worst), and by 5.7
ps once the crossbar's inputs alone had been padded. The top had met hold at the crossbar's core
inputs only by clocking the crossbar 17 ps early, because those inputs were then straight wires
from the ports, and the early crossbar then changed its outputs too soon for a register of another
level. Flat timing counts the derates of both clock trees in full where they share only the root,
which the crossbar's own timing does not. The revision moves that margin into the crossbar and
changes no maximum delay:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Budget of rfc_xbar
     - At the freeze (ps)
     - Revised (ps)
   * - minimum input delay of the core inputs
     - 0
     - -20
   * - minimum output delay of the core outputs
     - 0
     - -15
   * - every other minimum delay
     - 0
     - 0
   * - every maximum delay
     - as above
     - unchanged

The top's route stage now aims every partition's mean clock arrival at the top's own (see
`Clocking`_). No bank port fails in any of the four contexts, in either mode or corner, before
or after the revision. The slack of every bank port in each context is recorded with the run
that measured it (run records Budget revision, the top's grid and flat timing, and Integration
of the short crossbar). In the flat timing of release 1.1 the least margins of the bank ports
are +134.0 ps of setup at SS (``scan_in`` of u_bank3), and at FF +13.5 ps of hold on
``rsp_data`` (u_bank1) and +13.8 ps on ``scan_in`` (u_bank2), with the budget set unchanged (run
record Clean-checkout sign-off and release 1.1).

Size
====

The plan sized each level before any RTL existed. The first synthesis, at the SS corner with
an LVT base and with the bank at MISS_DEPTH 8, gives the cells and flops below.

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
0.14 um2 and 0.21 um2 taken for the floorplan. The present RTL, with the bank at MISS_DEPTH 16
and its decision-cycle changes, synthesizes to 10,821 cells and 3,422 flops in the bank and
17,049 cells and 8,045 flops in the crossbar in the flow's own synthesis (run record First
synthesis and depth). The whole sign-off of the layout of afb714c counts 10,812 synthesized cells
in the bank, 17,049 in the crossbar and 8,419 in the top. The routed
cell counts are given under `Floorplan`_.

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
widens with the depth.

A bank keeps MISS_DEPTH distinct misses in flight, while the fill engine keeps 16 reads
outstanding for the whole cluster. With 8 entries, two banks that miss together can use all 16
reads. With 4, all four banks must miss at once to do so, and with 16 a single bank can, which
also covers a longer memory latency. The default is 16, the allowed depth that brings the bank
nearest its estimate of 20,000 cells, and 4 to 16 are allowed. Each entry adds four clock gates,
so the bank has 75 at the default. Entry numbers are 4 bits on all ports and the top's miss
queues are 16 deep, so the parameter changes only the bank. It is a default of rfc_bank and is
never overridden at instantiation.

The first placement of the bank failed by 40.8 ps, and at 16 entries with later flow scripts
it met by 13.9 ps. In both the worst paths ran from the pending counts through the quota check
and the victim choice to the pseudo-LRU enables. With the sum register, the late pseudo-LRU write and the two prepared victims (see
`Bypasses`_ and `Misses and fills`_), the bank places at 16 entries with +55.5 ps of worst slack
at SS with ideal clocks, on its ``rsp_data`` ports. Its worst internal path, from the miss-table
set compare to a tile's sum, has +73.2 ps (run record Bank placement and the decision cycle).
The routed bank of release 1.3 signs off with +20.6 ps of setup at SS, from its ``fill_data``
input to the fill buffer, release 1.1's with +36.6 ps on its ``fill_error`` input and release
1.0's with +57.1 ps on a ``quota`` input (run records Clean-checkout sign-off and release 1.3,
Clean-checkout sign-off and release 1.1, and Whole sign-off of the short crossbar's layout), so
the fallback of
registering the set-equal vector of the entries one stage earlier was not needed. The synthesis
and placement figures rest on the SRAM macros' typical-only timing views and are estimates.

RTL freeze
==========

The RTL is frozen at commit c384dbd. From then on the RTL is changed only for a reason given by
a report, a review or a failing test, and each change is recorded with its reason in the run
records (runs/). The changes since the freeze are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Units
     - Change
     - Reason
   * - rfc_ahb_regs, rfc_cfg_cdc, rfc_top
     - The register set and the AHB side of the crossing take ``hresetn`` through one register.
       A COMMIT or FLUSH that has completed is sent without a check of ``hresetn``, and the
       two-flop copy of ``hresetn`` is removed. The copy into the held copy is qualified with
       the send control being idle. The flop count is unchanged.
     - Design review, rows 22 and 26
   * - rfc_ahb_regs
     - A write to COMMIT or FLUSH while a flush is in flight is refused with the ERROR response
       and has no effect, where it was held with ``ahb_hreadyout`` 0 until the flush ended. The
       next states of data_command and hresp_q change, and no register is added.
     - Design review, row 24
   * - rfc_cfg_cdc
     - A cold reset keeps the request toggle until it is settled, reloads the held copy with
       the reset values only while no send is in flight and hides the request it cut off from
       the busy bits. A core side without a set acknowledges a request without loading it while
       the AHB side is in reset. 11 flops are added.
     - Bench runs cold_pulse and cold_status
   * - rfc_cfg_cdc
     - The reload after a cold reset is decided once no send has been in flight for two edges.
       Only a core side without a set gets the reset values, and one that holds a set keeps it,
       where the held copy had been sent to it again. The writes to COMMIT and FLUSH and the
       fetch wait for the decision. The flop count is unchanged.
     - Bench run cold_lines

CI measures the testbench's coverage of the RTL from the freeze on. The partition budgets that
hold at the freeze are given under `Partition budgets at RTL freeze`_.

Protocol models
===============

Two Murphi models in model/ check the protocol of the bank and the units around it, with the
fewest tiles, lines, entries and credits at which two requests can meet on one line or one
resource. They were checked before the bank RTL was written.
``make model`` checks them again with Rumur, whose generated checker is compiled with
``-O2 -mcx16`` and runs on four threads, and it fails when a model reports an error or runs
longer than five minutes. The runs are kept out of CI because of their length.

The message model, rfc_messages.m, follows the messages between the tiles, one bank with its
miss table, the fill engine, the AXI read channel and the register crossing. Each message is
handled in one step, and a message that its receiver does not expect in its present state stops
the check with an error. The pipeline model, rfc_bank_pipe.m, follows one bank edge by edge with
its lookup queue and its issue and retire pointers, the tag word, the miss table and its
waiters, the pseudo-LRU bits, the pending counts, the occupancy, the response credits and the
fill buffer. It has the stall, the replay rule and the tag bypass given under
`Stall, replay and bypasses`_, and no other stall or forwarding. It writes the pseudo-LRU bits
at the decision edge, as the plan did. The design writes them one edge later and forwards the
pending touch, which gives the same bits at every decision (see `Bypasses`_), so the victims of
the model are those of the design.

Both models read an undefined field as an error, and they leave idle fields undefined, which
keeps the number of states down. They check the following properties.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Property
     - Check
   * - Ownership
     - Every valid line has one owner tile and one copy. The occupancy of a tile equals the
       lines it owns, and its pending count equals its allocations that will add a line. The
       two together never exceed its quota. A line that waits for its fill is not cached, and
       no line has two miss entries.
   * - Data
     - A response carries the line that its request named, or a zero line when the read of the
       miss that it waited on failed. Once a flush has finished, no cached line and no miss
       entry of a flushed slot holds content fetched before the flush command.
   * - Order
     - A bank decides its lookups in the order they entered it. COMMIT and FLUSH reach the core
       side one at a time in the order written.
   * - Requests
     - Every outstanding request is in exactly one place, and a response to a request that is
       not outstanding is an error. Response credits are conserved.
   * - Progress
     - In the message model a liveness property requires that from every state all requests
       can be answered and the flush can finish. In the pipeline model the environment can
       settle at any edge. It then sends no lookup or flush, returns every AXI read at once and
       takes every response at once, and an edge that changes nothing before the bank is idle
       is a deadlock.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Item
     - Models
     - Design
   * - Tiles
     - 2, with 2 and 1 outstanding requests
     - 4
   * - Banks
     - 1
     - 4
   * - Sets and ways
     - 1 set of 2 ways
     - 256 sets of 4 ways
   * - Lines
     - 3, two in reference slot 0 and one in slot 1
     - not limited
   * - Miss table
     - 2 entries of 2 waiters
     - MISS_DEPTH entries (16) of 4 waiters
   * - Quotas
     - 1 line for tile 0, 2 lines for tile 1
     - 0 to 1024 lines
   * - AXI reads
     - one for each miss entry, returned in any order, with data or an error
     - 16 outstanding for the cluster
   * - Response credits
     - 1
     - 6
   * - Fill buffer
     - 1 entry
     - 2 entries
   * - Lookup queue
     - 3 entries
     - 8 entries
   * - Flush
     - slot 0, while slot 1 keeps its line
     - any mask

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 26 18

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - rfc_messages.m
     - 3,913,160
     - 14,305,016
     - 115 to 153 s on four threads, about 68 s of it the search and the rest the liveness
       check
     - no error
   * - rfc_bank_pipe.m
     - 2,596,420
     - 12,967,510
     - 74 to 125 s on four threads
     - no error

Earlier rules
-------------

Each model keeps a switch for an earlier rule that the design replaced.
``make -C model original`` sets one switch at a time to false, checks the model on one thread so
that the trace is the shortest, and passes only when every variant gives a counterexample. The
cluster testbench repeats each counterexample at the ports.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 10 44

   * - Switch set to false
     - States
     - Rules fired
     - Time
     - Counterexample
   * - HOLD_FLUSH in rfc_messages.m
     - 1,451
     - 3,038
     - below 1 s
     - the error "flush command while the bank is flushing"
   * - LEVEL_REPLAY in rfc_bank_pipe.m
     - 139,532
     - 533,607
     - 16 s
     - deadlock
   * - WALK_AFTER_DECISIONS in rfc_bank_pipe.m
     - 691
     - 1,467
     - below 1 s
     - the invariant "the miss table is empty while the walker runs" fails

**Second FLUSH during a walk.** The earlier rule held a write to COMMIT or FLUSH only until the
previous command had been acknowledged, and the core side acknowledged a flush when it took it.
Software that writes FLUSH twice with two masks then sends the second command while the banks
are still walking for the first. A bank that ignored it would leave the second slot cached with
FLUSH_BUSY reading 0, and a core side that held it would let the first done clear FLUSH_BUSY
before the second walk had started. The model holds a FLUSH write while FLUSH_BUSY reads 1. The
design's core side acknowledges a flush only when every bank has reported done, and the register
block refuses a COMMIT or FLUSH written while a flush is in flight (see `Clocking`_). A refused
write has no effect and is a write that software did not make, so the refusal adds no order of
commands that the model's software could not send. The models were not changed or run again for
the refusal, and this rests on that reasoning, not on a run. The flush run of the testbench
writes FLUSH 1 and FLUSH 2 in back-to-back transfers, expects the ERROR response for the second,
writes it again once FLUSH_BUSY reads 0, and checks that both slots are gone afterwards.

**Squashed hit after the last retire.** The plan reissued a lookup squashed for want of a
response credit when a miss entry retired. In the shortest trace the last delivery of the only
entry takes the last credit and retires the entry, and a hit on the delivered line decides two
cycles later, finds no credit and is squashed. The credit comes back in the next cycle, but no
entry is left to retire, so the hit never issues again and the bank stops. The design tests the
reissue condition as a level in every cycle (see `Replay`_). In the credit_flush run core 0
takes 48 deliveries from the three other banks while all four cores send hits to one bank that
has no miss, for each bank in turn. Every hit must be answered within 200 cycles of the last
beat.

**Walk started under a lookup.** The plan started the walk as soon as issue had stopped and the
miss table was empty. A lookup that issued just before the command then decides a miss after the
walk has started, and its fill needs the tag port while the walker holds every slot. Had the fill
waited for the walk, its line would have been written into a set that the walk had passed. The
design also waits until no issued lookup is waiting for its decision (see `Flush`_). The flush
run sends one request for an uncached line of the flushed slot to each bank at every offset from
about 10 cycles before to 30 cycles after the FLUSH write, and checks that a line read before
the walk is answered before FLUSH_BUSY falls and is no longer cached afterwards.

**Waiter of a failed read.** The first data check of the message model allowed a zero line only
for requests outstanding when the error returned. It failed for a request that joins the entry
after the error beat while the beat waits for the bank's fill buffer. Every waiter of a failed
read gets a zero line, whenever it joined. The model lets a lookup join an entry until its last
delivery has been decided. The design closes the entry at the fill's tag write-back slot, so a
later lookup for a line that was not stored allocates a new entry and reads the line again (see
`Misses and fills`_). The line then has two entries for a while, the first still delivering and
the second open. The model never reaches this state, and its ownership check would report it.
The axi_error run sends a request for the failed line at each offset from 2 to 12 cycles after
the error beat in every bank, while a fill with four waiters holds the fill sequencer. A request that gets a zero
line must make no read, and one that gets the line must make exactly one.

Decisions
---------

The plan left the following open. Each was decided in the models, and the design follows them
except where the last column says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Point
     - As modelled
     - In the design
   * - FLUSH behind a FLUSH
     - a FLUSH write waits while FLUSH_BUSY reads 1
     - a COMMIT or FLUSH written while a flush is in flight is refused and has no effect, and
       one written behind a COMMIT waits for its acknowledge
   * - Old content after a flush
     - when FLUSH_BUSY reads 0, no cached line and no miss entry of a flushed slot holds
       content whose read was requested before the command reached the bank. Lookups that
       arrived during the flush are decided after the walk and may cache new lines of the slot.
     - the same
   * - Stop of issue
     - a bank registers the command at its port at edge C, issues its last lookup at edge C + 1
       and no other until its walk ends. Fills and deliveries go on while the bank waits for
       its walk.
     - the same
   * - Walker
     - changes only the tag word. A cleared way keeps its data, which no lookup reads again.
     - the same
   * - FLUSH_BUSY
     - clears when every bank has reported done
     - the same
   * - Order of a decision
     - hit, which needs a response credit, then merge, which needs a free waiter, then
       allocation, which needs a free entry and a way that is not excluded. A lookup that would
       not store replays when every way is excluded.
     - the same
   * - Squash
     - the lookup and every younger one in the issue and tag read stages, with the issue
       pointer returned to the retire pointer
     - the same, including a lookup that issues at the same edge
   * - Reissue
     - tested on registered state in every cycle
     - the same
   * - Tag bypass
     - one entry, since one write at most falls between a read and its decision
     - one entry
   * - Issue slots
     - write-back, walker read, fill sequencer, lookup
     - the same, with the reset walk ahead of the flush walk
   * - Fill slots
     - every fill takes its read and write-back slots, also a failed one or one that does not
       store
     - the same
   * - Counts
     - occupancy, pending count and tag change at the fill's write-back, the data one edge
       later
     - the same
   * - Joining an entry
     - until the decision of its last delivery
     - until the fill's write-back slot
   * - Delivery without a credit
     - dropped and issued again, with no squash of lookups
     - never issued without a certain credit, so never dropped
   * - Retire
     - at the decision of the last delivery, and a way stays excluded until then
     - the same, with the fill buffer entry freed four edges later
   * - Pending count
     - raised by an allocation whose victim is not a valid line of the same tile
     - the same
   * - Pseudo-LRU
     - touched by hits and allocations
     - touched by hits and by allocations that store, one edge after the decision with the
       touch forwarded
   * - Beat without a fill credit
     - held in the fill engine
     - the same, in one of its two beat slots

Three points were not modelled, and the design settles them. A core reset during a flush
acknowledges the command without acting on it, so FLUSH_BUSY falls (see `Resets`_). A quota
lowered below a tile's occupancy evicts nothing, and the tile then replaces only its own lines.
The fill engine gives each read the lowest free ARID and keeps 16 reads outstanding for the
cluster, so a bank's misses can wait for an ID.

Omissions
---------

Both models leave out the resets of either domain, the tag walk after a core reset and the fetch
of the register set that follows it. They have one bank, so the crossbar's arbiters and the
lookup credits are missing, and the lookup queue holds every request. A line's data is its
identity, and content fetched before a flush command is marked instead of carrying REF_BASE
values. Latency, throughput and the lengths of the credit loops are not modelled. Nor are the
AXI IDs (one for each miss entry), quota changes while lines are held, clamping and the set
index, or the AHB registers other than COMMIT, FLUSH and FLUSH_BUSY.

The message model flushes slot 0 only, its COMMIT carries no values, and its walk and the
crossing of the done are one step. The pipeline model was cut to finish within five minutes. Its
pseudo-LRU state is one bit for two ways, the walk covers the set that holds the lines and one
empty set, tile 0 asks only for lines 0 and 1 and tile 1 only for lines 0 and 2. With all three
lines for both tiles it passed 7 million states and did not finish in five minutes. A livelock of the settled
environment, a loop of states that never reaches idle, is not reported. Neither model has the
design's second bypass or its early closing of an entry. The cluster testbench covers these with
back-to-back requests to one set in adjacent cycles, whose victims the reference model predicts,
and with requests for a line and its victim at every offset around the line's fill.
