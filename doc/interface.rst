=====================
Namchi-RFC interfaces
=====================

Namchi-RFC (rfc_top) is the reference pixel cache of one encoder cluster. Four encoder cores
read 8x4-sample blocks of reference pictures through four core ports, and the cache fetches
missing blocks from memory with an AXI4 read master. Software sets the picture geometry, the
reference bases and the per-tile quotas through an AHB-Lite slave, and it flushes reference
slots through the same slave. This document gives what is seen at those ports and in the
registers. The internal design is described in the specification.

Clocks
======

Every core port and both AXI4 channels are synchronous to ``clk`` (1,066 MHz, period 0.938 ns).
The AHB-Lite slave is synchronous to ``hclk`` (400 MHz, period 2.5 ns), which is asynchronous
to ``clk``. In scan shift both clocks run at 100 MHz.

``hclk`` may stop between AHB transfers. The core side keeps its set and its traffic, and a
COMMIT, a FLUSH, the fetch after a core reset and the status snapshots wait until it runs again.

Ports of rfc_top
================

``{c}`` is the core index, 0 to 3. The core ports are placed on the west edge with core 0
northmost. The AXI4, AHB-Lite, clock, reset and test ports are placed on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk
     - in
     - 1
     -
     - core clock
   * - rst_n
     - in
     - 1
     - clk
     - core-domain reset, active low, asserted asynchronously, released on ``clk``
   * - hclk
     - in
     - 1
     -
     - AHB clock
   * - hresetn
     - in
     - 1
     - hclk
     - AHB-domain reset, active low, released on ``hclk``
   * - core{c}_req_valid
     - in
     - 1
     - clk
     - request valid
   * - core{c}_req_ready
     - out
     - 1
     - clk
     - the port can take a request
   * - core{c}_req_data
     - in
     - 40
     - clk
     - request (see `Requests`_)
   * - core{c}_rsp_valid
     - out
     - 1
     - clk
     - response valid for one cycle
   * - core{c}_rsp_data
     - out
     - 264
     - clk
     - response (see `Responses`_)
   * - axi_araddr
     - out
     - 40
     - clk
     - byte address of the line
   * - axi_arid
     - out
     - 4
     - clk
     - read identifier
   * - axi_arlen
     - out
     - 8
     - clk
     - always 0 (one beat)
   * - axi_arsize
     - out
     - 3
     - clk
     - always 5 (32 bytes)
   * - axi_arburst
     - out
     - 2
     - clk
     - always 01 (INCR)
   * - axi_arcache
     - out
     - 4
     - clk
     - always 0011 (normal, non-cacheable, bufferable)
   * - axi_arprot
     - out
     - 3
     - clk
     - always 000
   * - axi_arvalid
     - out
     - 1
     - clk
     - read address valid
   * - axi_arready
     - in
     - 1
     - clk
     - read address ready
   * - axi_rdata
     - in
     - 256
     - clk
     - read data, one line
   * - axi_rid
     - in
     - 4
     - clk
     - read identifier of the beat
   * - axi_rresp
     - in
     - 2
     - clk
     - read response
   * - axi_rlast
     - in
     - 1
     - clk
     - last beat
   * - axi_rvalid
     - in
     - 1
     - clk
     - read data valid
   * - axi_rready
     - out
     - 1
     - clk
     - read data ready
   * - ahb_hsel
     - in
     - 1
     - hclk
     - slave select
   * - ahb_haddr
     - in
     - 12
     - hclk
     - byte address within the register block
   * - ahb_htrans
     - in
     - 2
     - hclk
     - transfer type
   * - ahb_hwrite
     - in
     - 1
     - hclk
     - write when 1
   * - ahb_hsize
     - in
     - 3
     - hclk
     - transfer size, only 010 (word) is supported
   * - ahb_hwdata
     - in
     - 32
     - hclk
     - write data
   * - ahb_hready
     - in
     - 1
     - hclk
     - the previous transfer on the bus has completed
   * - ahb_hreadyout
     - out
     - 1
     - hclk
     - this slave completes its data phase
   * - ahb_hrdata
     - out
     - 32
     - hclk
     - read data
   * - ahb_hresp
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, also the SE pin of every clock gate
   * - test_mode
     - in
     - 1
     -
     - bypasses the reset synchronizers, 1 in scan shift
   * - scan_in
     - in
     - 28
     -
     - scan chain inputs (see `Scan chains`_)
   * - scan_out
     - out
     - 28
     -
     - scan chain outputs

Core ports
==========

Requests
--------

A request is transferred at a rising edge of ``clk`` where ``core{c}_req_valid`` and
``core{c}_req_ready`` are both 1. The tile of a request is the index ``c`` of the port that it
entered by.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 39:32
     - tag
     - returned unchanged with the response
   * - 31:30
     - ref
     - reference slot, 0 to 3
   * - 29:15
     - y
     - block row, two's complement
   * - 14:0
     - x
     - block column, two's complement

The port clamps the coordinates to the picture of the committed register set:
xc = clamp(x, 0, PIC_WIDTH - 1) in 10 bits and yc = clamp(y, 0, PIC_HEIGHT - 1) in 11 bits.
A request outside the picture therefore returns the nearest border line, and its tag is
returned unchanged.

``core{c}_req_ready`` is driven from a flop. Each port holds two requests, and only the oldest
of them competes for its bank. The ready flop falls at the end of a cycle in which the port held
a request, ready was 1 and the oldest request was not granted, and it rises again at the end of
the first cycle after which the port holds at most one request. A grant is withheld only when
another core is granted the same bank or the bank has no lookup credit left, so a core that
sends to a free bank in every cycle is never held off. The port passes its requests to the banks
in the order they were taken, so a request held for a busy bank also holds the requests behind
it on that port. Each bank grants one request per cycle, round-robin over the cores starting
after the core it granted last, and with core 0 after a core reset. A core that keeps requesting
one bank waits for at most three grants to other cores there, plus any cycles in which the bank
has no lookup credit.

``core{c}_req_ready`` is 0 from the moment ``rst_n`` falls, and after the core-domain reset it
stays 0 until the core side holds a register set (see `Resets`_).

Responses
---------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 263:256
     - tag
     - tag of the request
   * - 255:0
     - line
     - the 8x4 block, sample (i, j) in byte 8j + i, that is bits 64j + 8i + 7 to 64j + 8i

``core{c}_rsp_valid`` is 1 for one cycle for each response, and ``core{c}_rsp_data`` has no
meaning while it is 0. The response channel has no ready, so the core must take a response in
any cycle. Each accepted request gets one response, unless a core-domain reset comes first.
Responses to one core may return in any order and are matched to requests by the tag. The line
is the 32-byte AXI beat of its address, byte k of ``axi_rdata`` becoming byte k of the line.

Latency and throughput
----------------------

A hit takes 10 cycles in every bank. When the request handshake completes at edge 0, the core
samples ``core{c}_rsp_valid`` at edge 10. This holds without contention, that is when no other
core sends to the same bank, the bank has its credits, and no fill, delivery, flush or tag walk
takes the bank's issue slot.

A miss without contention loads the AXI read address register at edge 10, so ``axi_arvalid``
is 1 from then on. When its read beat is accepted at edge R, the first waiting core samples
``core{c}_rsp_valid`` at edge R + 14, and each further waiter of the line one cycle later.

Each bank decides one lookup per cycle. With the four cores sending hits to four different
banks in every cycle, the cluster delivers four lines per cycle, which is 4 x 32 bytes x
1,066 MHz = 136 GB/s.

Lines and addresses
===================

The clamped coordinates select a bank, a set within the bank and a tag. Any 2x2 group of
neighbouring blocks falls into four different banks.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Use
     - Bits
   * - bank
     - 2 yc[0] + xc[0]
   * - set (256 per bank)
     - {yc[4:1], xc[4:1]}
   * - tag (13 bits)
     - {ref, yc[10:5], xc[9:5]}

The cache is four-way set associative in each bank. A line is fetched from the 40-bit byte
address REF_BASE[ref] + (yc x PITCH + xc) x 32 modulo 2^40, where REF_BASE and PITCH come from
the committed register set. A reference picture is stored in raster order of its blocks, PITCH
lines to a block row. The product yc x PITCH is at most 2047 x 65535 and is never truncated.

AXI4 read master
================

The cache reads memory through a 256-bit AXI4 read master on ``clk``. It issues only reads.
Each read fetches one line with ARLEN 0, ARSIZE 5 and ARBURST INCR, so ``axi_araddr[4:0]`` is 0
and every read returns one beat. ARCACHE is 0011 and ARPROT is 000.

Each miss that allocates a miss-table entry in a bank makes one read, also when its line will
not be stored. A miss that merges with a pending read of the same line makes none. The fill
engine keeps the misses of each bank in a queue of 16. It takes one miss per cycle,
round-robin over the banks with a waiting miss, starting after the bank it served last, and
gives it the lowest-numbered free ARID. Up to 16 reads are outstanding. An ARID stays in use
from the cycle its miss is taken until its beat has been passed on to the bank.
``axi_arvalid`` stays 1 until ``axi_arready`` is 1.

The memory may return beats in any order and with any delay. ``axi_rready`` is driven from a
flop. The fill engine holds two beats, and ``axi_rready`` is 1 while one of them is free.
Beats are passed to the banks in the order they were accepted, each with one of its bank's two
fill credits. A beat for a bank that has no credit left waits and holds the beats behind it, so
``axi_rready`` can fall because of one bank. ``axi_rlast`` is not used. ``axi_rid`` must name an
outstanding read, which is not checked.

A beat with ``axi_rresp[1]`` 0 (OKAY, or EXOKAY, which is not expected) is written into the
cache, unless its miss was allocated without storing, and delivered to the requests waiting
for the line. A beat with ``axi_rresp[1]`` 1 (SLVERR or DECERR) is an error. Each waiting
request then gets a response whose line is zero, and nothing is written. STATUS.AXI_ERROR is
set about 5 ``hclk`` cycles after the fill engine passes the beat to its bank, which can wait
for the bank's fill credit and comes before the first zero line.

``axi_arvalid`` and ``axi_rready`` are 0 from the moment ``rst_n`` falls. Reads that are
outstanding at a core-domain reset are abandoned. The memory-side stop is reset with ``rst_n``
too, so no beat of them arrives after the reset.

AHB-Lite slave
==============

The register block is an AHB-Lite slave on ``hclk``. A transfer is taken at an edge where
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1 (NONSEQ or SEQ). IDLE and BUSY
transfers get a zero-wait OKAY response. Offsets are byte offsets in ``ahb_haddr[11:0]``, and
``ahb_haddr[1:0]`` is ignored. ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` are driven
from flops and reset to 1, 0 and 0.

Only word transfers (``ahb_hsize`` 010) are supported. Any other size gets the two-cycle ERROR
response (``ahb_hreadyout`` 0 and ``ahb_hresp`` 1, then ``ahb_hreadyout`` 1 and ``ahb_hresp``
1), and the transfer has no effect. A write to a read-write register has no wait state. A read
has one wait state, and a read right after a write to the same register returns the new
value. A write to COMMIT or FLUSH has one wait state, or more while a COMMIT or the fetch after
a core reset is in flight, and gets the ERROR response at once while a flush is in flight. The
bound on the wait is derived under `Commands during a flush`_. An unmapped offset reads 0 and
ignores writes, with an OKAY response and the same timing. Writes to read-only registers and
bits are ignored. COMMIT and FLUSH read 0, and bits that a register does not define read 0.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 40 16

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - STATUS
     - RO, bit 2 W1C
     - 0 FLUSH_BUSY, 1 COMMIT_BUSY, 2 AXI_ERROR, 3 SET_VALID
     - 0, see below
   * - 0x004
     - COMMIT
     - WO
     - any write sends the register set to the core side
     -
   * - 0x008
     - FLUSH
     - WO
     - [3:0] mask of reference slots to flush
     -
   * - 0x010
     - PIC_WIDTH
     - RW
     - [10:0] picture width in blocks, 1 to 1024
     - 1024
   * - 0x014
     - PIC_HEIGHT
     - RW
     - [11:0] picture height in blocks, 1 to 2048
     - 2048
   * - 0x018
     - PITCH
     - RW
     - [15:0] lines per block row in memory
     - 1024
   * - 0x020 + 8r
     - REF_BASE_LO[r]
     - RW
     - [31:5] base address bits 31:5 of slot r, [4:0] read 0
     - 0
   * - 0x024 + 8r
     - REF_BASE_HI[r]
     - RW
     - [7:0] base address bits 39:32 of slot r
     - 0
   * - 0x040 + 4t
     - QUOTA[t]
     - RW
     - [10:0] lines that tile t may hold in each bank, 0 to 1024
     - 1024
   * - 0x080 + 16b + 4t
     - OCC[b][t]
     - RO
     - [10:0] lines that tile t holds in bank b
     - 0

Here r, t and b run from 0 to 3. The registers store the written bits without a range check. A
QUOTA value above 1024 acts as 1024. Quotas count lines in each bank separately, and their sum
may exceed 1024. PIC_WIDTH and PIC_HEIGHT values outside their ranges are not supported, and
the lines returned for them are not specified.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Bit
     - STATUS field
     - Meaning
   * - 0
     - FLUSH_BUSY
     - 1 from the edge that completes a write to FLUSH until the core side acknowledges the
       flush, which it does once all four banks have finished their walks
   * - 1
     - COMMIT_BUSY
     - 1 while a register set or command is on its way to the core side, that is from the edge
       that completes a write to COMMIT or FLUSH, or from the start of the fetch after a core
       reset, until the acknowledge is back. It stays 1 for the whole of a flush.
   * - 2
     - AXI_ERROR
     - set by an AXI read that returned SLVERR or DECERR, held until software writes 1 to it.
       An error that arrives in the cycle of the clearing write leaves the bit set.
   * - 3
     - SET_VALID
     - a synchronized copy of the core side's flag that it holds a register set, 2 to 3
       ``hclk`` edges behind the core side

FLUSH_BUSY and COMMIT_BUSY follow the crossing itself, which ``hresetn`` does not clear, so
after an AHB reset alone they still show a command that was in flight.

Register set and commands
-------------------------

The writable registers (PIC_WIDTH, PIC_HEIGHT, PITCH, REF_BASE and QUOTA) form the register
set. A write to one of them changes only the AHB side. The core side works with the last
committed set, which a write to COMMIT sends across. The edge that completes the COMMIT write
copies the set into a held copy, and the core side loads the whole held copy at one ``clk`` edge
about 4 ``hclk`` cycles later. COMMIT_BUSY falls 5 to 6 ``hclk`` edges after the edge that
completes the write. A COMMIT
or FLUSH that ``hresetn`` cuts short has no effect (see `Resets`_).

A write to FLUSH sends a flush command for the slots in its mask. The command carries the held
copy again, not the values written since, so software commits before it flushes. The core side
sends the command to all four banks and acknowledges it once every bank has finished its walk.
COMMIT and FLUSH cross to the core side on one handshake and take effect there in the order
they were written. A write to COMMIT or FLUSH while a COMMIT, or the fetch after a core reset,
is in flight is held with ``ahb_hreadyout`` 0 until the acknowledge of the earlier one is back.
A write to COMMIT or FLUSH while a flush is in flight is refused (see `Commands during a flush`_).

To change the reference picture in slot r, software writes REF_BASE_LO[r] and REF_BASE_HI[r],
writes COMMIT, writes FLUSH with bit r set, and waits until STATUS.FLUSH_BUSY reads 0. From then
on every line of slot r comes from the new base.

The core side reads each value of the set at its own point. A request is clamped with the
picture size in force in the cycle it leaves its port buffer. A miss is checked against the
quota in force at its decision, and it is addressed with the base and pitch in force when the
fill engine starts its address.

OCC[b][t] shows the last occupancy snapshot from the core side. The 16 values of one snapshot
are sampled at one ``clk`` edge, and a new snapshot arrives every 3 to 4 ``hclk`` cycles.

Commands during a flush
-----------------------

A write to COMMIT or FLUSH is refused when a flush is in flight at the ``hclk`` edge that starts
its data phase, that is when FLUSH_BUSY is 1 in its address phase or that edge completes a
write to FLUSH. A refused write gets the two-cycle ERROR response at once (``ahb_hreadyout`` 0
and ``ahb_hresp`` 1 in the first cycle of its data phase, then ``ahb_hreadyout`` 1 and
``ahb_hresp`` 1), and it has no effect. Nothing is sent to the core side, the held copy and the
command in flight are unchanged, and the flush runs to its end with its own mask. STATUS shows
no trace of the refused write. FLUSH_BUSY and COMMIT_BUSY stay 1 until the flush is
acknowledged, as they would without it.

The decision is taken once, at the edge that starts the data phase. A write whose address phase
falls in the last cycle in which FLUSH_BUSY is 1 is refused, also though FLUSH_BUSY is 0 during
its data phase. A write whose address phase follows that cycle is accepted. A STATUS read
returns FLUSH_BUSY as it is in the first cycle of its data phase, so a write that follows a
STATUS read of FLUSH_BUSY 0 is never refused, since only a write to FLUSH can start a flush.

The ERROR response is a safeguard for the bus, and a driver follows the sequence under `Register
set and commands`_, which waits for FLUSH_BUSY 0 before the next command and never gets it.
Behind a bridge that posts writes, the ERROR reaches the processor as a write error some time
after the write, possibly as an imprecise bus error. Software that gets it polls STATUS until
FLUSH_BUSY reads 0 and writes again every COMMIT and FLUSH that was refused, in the order
written, from the first one refused. Register writes in between took effect on the AHB side, so
a COMMIT written again sends them.

A write to COMMIT or FLUSH that is accepted while a COMMIT or the fetch after a core reset is in
flight waits for its acknowledge. The earlier write completes at edge 0 and the request leaves
for the core side at edge 3. Each path of the crossing is bounded to 0.9 ns (specification,
Clocking). The request reaches the core side's first synchronizer stage within 0.9 ns, the two
stages and the acknowledge flop take at most 3 ``clk`` periods (2.81 ns), and the acknowledge
reaches the first ``hclk`` stage within 0.9 ns more, 4.61 ns after edge 3 at the latest. This is
less than 2 ``hclk`` periods (5.0 ns), so the first stage takes it by edge 5 and the second by
edge 6. The waiting write sees the earlier one acknowledged in the cycle after edge 6 and
``ahb_hreadyout`` rises at edge 7. The bound rests on 2 x 0.9 ns + 3 ``clk`` periods being less
than 2 ``hclk`` periods, with 0.39 ns to spare. ``ahb_hreadyout`` is therefore 0 for at most 7
consecutive ``hclk`` cycles, from edge 0 to edge 7. No other transfer has more than one wait
state, and a write during a flush is refused, so the bound holds for every transfer and does not
depend on the traffic at the core ports.

Cache behaviour
===============

Misses and merging
------------------

A lookup hits when its line is in a valid way. Otherwise, when the bank's miss table holds an
open miss for the same line, the lookup joins it as a waiter, whichever tile made that miss. A
hit is preferred over a merge, and a merge over a new miss. A pending miss holds up to four
waiters, and each waiter gets its own response with its tag, in the order they joined. A miss
closes when its fill writes the tag, after which no lookup can join it. Otherwise the lookup
allocates the lowest free entry of the miss table, chooses a victim way and makes one AXI read.
Each bank holds 16 pending misses. The line is owned by the tile whose lookup allocated the
entry.

Victim choice and quotas
------------------------

Each tile has two counts in each bank. Its occupancy (OCC) is the number of valid lines it
owns there. Its pending count is the number of its pending misses that will add a line to it.
A way is excluded when it is the victim of a pending miss that will store its line. The
victim is chosen at allocation:

1. if the tile's occupancy plus pending count is below its quota, the first invalid way that is
   not excluded, or, if there is none, the pseudo-LRU way among the ways that are not excluded,
2. otherwise the pseudo-LRU way among the tile's own valid ways that are not excluded.

If rule 2 finds no way, the miss is allocated without storing. Its line is fetched and
delivered to the waiters but not written into the cache. A miss adds one to the tile's pending
count only when it stores and its victim is not a valid line of the same tile. A tile therefore
never holds more lines in a bank than its quota, whatever order fills return in. A tile whose
quota is lowered below its occupancy keeps its lines and replaces only its own lines from then
on.

When the fill writes the tag, the pending count drops by one if it was raised, the owner gains
a line, and the owner of a valid victim loses one. The victim's old line stays valid, and can
hit, until then.

The pseudo-LRU state of a set is three bits. Bit 0 points to the half to replace next (0 for
ways 0 and 1, 1 for ways 2 and 3), bit 1 to the way within ways 0 and 1, and bit 2 to the way
within ways 2 and 3. A choice among a subset of the ways follows the bits, and takes the other
side at a node whose side holds no allowed way. A touch of way w sets bit 0 to the inverse of
w[1], and bit 1 (for ways 0 and 1) or bit 2 (for ways 2 and 3) to the inverse of w[0]. A hit
touches its way, and an allocation that stores touches its victim. Nothing else changes the
bits, and a core reset clears them to 000.

Flush
-----

A flush command reaches all four banks. A bank registers the command at its port at edge C,
issues its last lookup at edge C + 1 and no other until its walk ends. It starts its walk when
no issued lookup is still waiting for its decision and its miss table is empty, so every miss
decided before the command is filled and delivered first. The walk reads each of the 256 sets
and writes it back two cycles later, clearing every valid way whose reference slot is in the
mask and lowering the owner's occupancy for each. It takes 512 cycles, and an idle bank finishes
at the 515th ``clk`` edge after the edge at which the core side sends the command. The bank then
resumes issuing. Requests that arrive during a flush wait in the bank's lookup queue and the
core ports, and they are decided after the walk. A flush command that reaches a bank during its
reset walk is run after it.

Resets
======

Each domain has its own reset, and either may be asserted alone at any time. Every unit of the
core side leaves reset on the same ``clk`` edge, three edges after the reset synchronizer
releases. The partitions' reset inputs rise one edge earlier, because each partition registers
its reset at its port.

A four-state simulation needs both resets asserted together for at least 10 ``hclk`` cycles at
power-up, because only a reset of both domains that long gives the crossing's toggles known
values. In the circuit any values that the toggles power up with form an idle handshake after
the first reset of both domains.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - From the moment ``rst_n`` falls, ``core{c}_req_ready``, ``core{c}_rsp_valid``,
       ``axi_arvalid`` and ``axi_rready`` are 0, and they stay 0 until every unit has been
       reset, also after a pulse that spans at most one ``clk`` edge. The whole core side is
       cleared. Requests in flight get no response, outstanding AXI reads are abandoned, and a
       COMMIT or FLUSH in flight is acknowledged without effect. After release all occupancy
       counts are 0. Each bank clears its 256 sets, one per cycle, so its first lookup issues
       258 ``clk`` edges after its reset input rises. The core side fetches
       the held copy of the last committed set, and ``core{c}_req_ready`` rises about 22
       ``clk`` cycles after ``rst_n``. A request accepted before its bank's walk has ended waits
       in the bank's lookup queue. The AHB registers keep their values, and STATUS.SET_VALID
       reads 0 until the set has arrived. A flush in flight is acknowledged, so FLUSH_BUSY falls
       by the fourth ``hclk`` edge after ``rst_n`` falls (within 10 ns), or the sixth after the
       edge that completed the write to FLUSH if that is later and ``rst_n`` is still 0 three
       ``hclk`` cycles after that edge, and until then a write to COMMIT or FLUSH is refused.
       After release, a write to COMMIT or FLUSH waits behind the fetch, within the bound given
       under `Commands during a flush`_. The fetch never shows FLUSH_BUSY.
   * - ``hresetn`` alone
     - While ``hresetn`` is 0 no AHB transfer is accepted, and ``ahb_hreadyout`` is 1. The AHB
       registers and AXI_ERROR return to their reset values, and OCC reads 0 until the next
       snapshot, which arrives within 5 ``hclk`` cycles of the release. The core side keeps its
       set and its traffic. It gets no new set until the next COMMIT, except the set of a COMMIT
       that was complete before ``hresetn`` fell. The first transfer after release is accepted.
       A flush in flight runs on through the AHB reset, so a write to COMMIT or FLUSH in the
       first cycle after release is refused while FLUSH_BUSY is 1.
   * - both
     - When ``hresetn`` is 0 for at least 3 ``hclk`` cycles while the core side is in reset,
       the reset values of the register set become the last committed set, and the core side
       gets them at its fetch. The handshake is cleared, so FLUSH_BUSY and COMMIT_BUSY read 0
       after release and the first write to COMMIT or FLUSH is accepted. When ``rst_n`` is
       released first, the fetch starts once ``hresetn`` has risen and the AHB side has seen the
       end of the core reset, which it sees at most 15 ns after ``rst_n`` rises. COMMIT_BUSY
       reads 1 from the start of the fetch until it is acknowledged, and a COMMIT or FLUSH
       written after that start waits behind it. An ``hresetn`` that falls less than 10 ns after
       ``rst_n`` rises counts as overlapping the core reset. When the two resets overlap by fewer
       than 3 ``hclk`` cycles, the last committed set is either the old one or the reset values,
       whole, and which of the two is free. Each reset then acts as it does alone, and a write
       in the first cycle after both have ended is accepted, or refused by the rule above while
       a flush is still in flight. A core side that has taken a set after its reset keeps it
       until the next COMMIT, so no line cached under that set is served under the other.

A write to COMMIT is complete when ``hresetn`` is 1 at the ``hclk`` edge of its address phase
and at every edge of its data phase at which ``ahb_hreadyout`` is 0. Since a COMMIT has at least
one wait state, these are at least two edges. The value of ``hresetn`` at the edge that ends the
data phase, and after it, does not matter.

* A complete COMMIT is always carried out. Its whole set, as written by the transfers before
  it, becomes the last committed set and reaches the core side at one ``clk`` edge, with the
  timing given under `Register set and commands`_, also when ``hresetn`` falls after it.
  While the core side is in reset, the set arrives with the fetch after release.
* A COMMIT that is not complete has no effect. Nothing is sent, the core side keeps its set,
  and the last committed set stays that of the last complete COMMIT.
* A FLUSH and the fetch after a core reset send the last committed set. After an ``hresetn``
  that cut a COMMIT short, this is the set of the complete COMMIT before it, not the interrupted
  one and not the reset values that the registers read after the AHB reset, also when no
  COMMIT is written after the reset.
* A write to FLUSH is complete, or has no effect, by the same rule.

When ``hresetn`` falls within the setup and hold window of one of these edges, the write may be
taken as complete or not. Either way the core side and every later send use one whole set, the
old or the new one. The fetch after a core reset starts only when ``hresetn`` is 1. In
``test_mode`` the core reset synchronizer is bypassed and ``rst_n`` acts directly.

Where requests meet
===================

The outcome of every case in which two requests, commands or resets meet on one line or one
resource is given below. Where the order is free, each order gives a correct result and the
testbench must accept either.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two cores send to one bank in one cycle
     - The bank's arbiter grants them one per cycle, round-robin, starting after the core it
       granted last.
   * - Same line missed by two tiles, or twice by one tile
     - The second miss joins the first while that is open. One AXI read is made, and each
       request gets one response with its tag. The line is owned by the tile whose miss
       allocated the entry, and only that tile's pending count can rise.
   * - Fifth miss on one open line
     - The lookup and all younger lookups in that bank are replayed until the entry is free,
       which is when its last waiter has been answered.
   * - Miss table full
     - The missing lookup and all younger lookups in that bank are replayed until an entry is
       free. Lookups leave a bank in the order they entered it. Other banks are not affected.
   * - Every way of a set excluded
     - A new miss to that set is replayed until one of those misses frees its entry, also for
       a tile over its quota that would not store the line.
   * - Hit with no response credit
     - The hit is replayed, with all younger lookups in that bank, as soon as a credit is
       free. No response is lost or duplicated. Deliveries of a fill wait for a credit before
       they issue and are never replayed.
   * - Hit during a fill of the same set
     - A lookup decided before the fill writes the tag hits the victim's old line with the old
       data, or joins the open miss for the new line. A lookup decided after it misses on the
       old line and hits on the new one, even while the fill's waiters are still being
       answered.
   * - Quota exhausted
     - The victim is the pseudo-LRU line of the tile itself in the set. If the tile holds no
       line there, the request gets its line without a cache write, and a later request for
       the line misses again.
   * - AXI error
     - Every waiter gets a zero line with its tag. Nothing is written, the victim stays
       valid, the pending count drops and STATUS.AXI_ERROR is set. A later request for the
       line misses and reads it again.
   * - Beat for a bank whose fill buffer is full
     - The beat waits in the fill engine and holds the beats behind it. ``axi_rready`` falls
       when both of the engine's beat slots are taken.
   * - Flush during traffic
     - Requests decided before the walk use the old contents. Requests decided after it see
       the flushed tags. Which requests fall on which side is free. No response is lost.
   * - Register write during traffic
     - Only the AHB side changes. The core side is not affected until the next COMMIT.
   * - COMMIT during traffic
     - The new set takes effect on the core side at one ``clk`` edge. A request in flight at
       that edge may be clamped, checked against its quota or addressed with either the old or
       the new values. Software changes the base or geometry of a slot only with a COMMIT and a
       flush of that slot.
   * - COMMIT and FLUSH in sequence
     - They take effect in the order written. A second one written behind a COMMIT waits with
       ``ahb_hreadyout`` 0 until the COMMIT has been acknowledged, within the bound given under
       `Commands during a flush`_.
   * - COMMIT or FLUSH during a flush
     - The write gets the ERROR response at once and has no effect. The flush runs to its end,
       and the same write is accepted once FLUSH_BUSY reads 0 (see `Commands during a flush`_).
   * - Clearing AXI_ERROR as an error arrives
     - The error wins and the bit stays 1.
   * - Core-domain reset during traffic
     - See `Resets`_. No response or AXI transfer completes from the moment ``rst_n`` falls
       until every unit has been reset.
   * - COMMIT or FLUSH while ``rst_n`` is 0
     - The write completes, or is refused while FLUSH_BUSY is 1. A COMMIT takes effect through
       the fetch after release. A FLUSH has no effect, since the reset clears the cache, when
       ``rst_n`` is still 0 three ``hclk`` cycles (7.5 ns) after the edge that completes the
       write, because its request then meets the core side in reset. When ``rst_n`` rises
       sooner, the request may instead reach the core side after its reset, and the flush then
       runs after each bank's reset walk, with FLUSH_BUSY 1 until the walks end. Either outcome
       is correct, and STATUS and the refusal of later commands follow the one taken.
   * - COMMIT or FLUSH as the core side leaves reset
     - The fetch after a core reset starts only when no write to COMMIT or FLUSH is in its data
       phase. A write whose data phase has begun completes first and sends the held copy with
       its own command, and the core side then needs no fetch. A write that comes after the
       fetch has started waits behind it.
   * - AHB reset during a COMMIT
     - The COMMIT takes effect if it is complete, and has no effect otherwise (see `Resets`_).
       The core side, a later FLUSH and the fetch after a core reset use the old set or the
       whole new one, never a mix.
   * - Core reset while ``hresetn`` is 0
     - The fetch waits until ``hresetn`` is 1, and the core ports stay closed until then,
       except after a core reset that begins within 0.6 ns of the fall of ``hresetn``, which can
       take the last committed set while ``hresetn`` is 0.
   * - Access in the first cycle after a reset
     - After ``hresetn`` rises, the first AHB transfer is accepted, and a write to COMMIT or
       FLUSH is refused while a flush is in flight. After ``rst_n`` is released, a core request
       is accepted in the first cycle that ``core{c}_req_ready`` is 1.

Scan chains
===========

``scan_in`` and ``scan_out`` carry 28 separate chains. A chain holds flops of one clock only.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bits
     - Level
     - Clock
   * - [2:0]
     - rfc_top, own flops
     - clk
   * - [3]
     - rfc_top, own flops
     - hclk
   * - [11:4]
     - u_xbar
     - clk
   * - [15:12]
     - u_bank0
     - clk
   * - [19:16]
     - u_bank1
     - clk
   * - [23:20]
     - u_bank2
     - clk
   * - [27:24]
     - u_bank3
     - clk

Shift leaves every flop of the chains, the crossing's toggles, send control and flush flag
among them, at the values shifted in. A reset of both domains, with ``hresetn`` 0 for at least
3 ``hclk`` cycles while ``rst_n`` is 0, returns the design to its reset state after shift. The
crossing's request and acknowledge toggles may then both keep the value 1, which is an idle
handshake as well.
``hresetn`` alone does not clear the crossing, so a flush flag and an unanswered request left
by shift would refuse every COMMIT and FLUSH.

Partition ports
===============

rfc_top contains one crossbar partition (u_xbar, rfc_xbar) and four bank partitions (u_bank0
to u_bank3, one rfc_bank master placed R0 four times with no parameter override). Crossbar bank
port b connects to u_bank{b}. Each partition output is driven from a flop and every partition
input goes into a flop before any logic, except where noted. Flow control across a partition
boundary uses credits, one pulse for each freed queue entry, so no ready crosses a boundary
within a cycle.

rfc_xbar
--------

The core ports are placed on the west edge. The groups of u_bank1 and u_bank2 are placed on
the east edge, each opposite its bank, and those of u_bank0 and u_bank3 at the west ends of the
north and south edges. The clock, reset, register-set and ``scan_en`` pins face the channel
between u_bank1 and u_bank2 on the east edge, and each chain's scan pins lie at the east end of
the north or south edge.

.. list-table::
   :header-rows: 1
   :widths: 34 6 8 52

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - synchronous reset, active low, from the top's reset stages, registered at the port
   * - rst_sync_n
     - in
     - 1
     - the top's port gate, the reset synchronizer's output ANDed with three hold flops,
       without a register after it. It falls at once with ``rst_n`` and rises at the edge at
       which every unit's own reset rises. It gates ``core{c}_req_ready`` and
       ``core{c}_rsp_valid`` directly, so these are 0 from the moment ``rst_n`` falls until
       every unit has been reset.
   * - ports_open
     - in
     - 1
     - 1 once the core side holds a register set, ``core{c}_req_ready`` is 0 while it is 0
   * - pic_width
     - in
     - 11
     - picture width in blocks
   * - pic_height
     - in
     - 12
     - picture height in blocks
   * - core{c}_req_valid, core{c}_req_ready, core{c}_req_data, core{c}_rsp_valid, core{c}_rsp_data
     -
     -
     - as on rfc_top
   * - bank{b}_lookup_valid
     - out
     - 1
     - lookup to bank b
   * - bank{b}_lookup_core
     - out
     - 2
     - tile of the lookup
   * - bank{b}_lookup_tag
     - out
     - 8
     - request tag
   * - bank{b}_lookup_ref
     - out
     - 2
     - reference slot
   * - bank{b}_lookup_x
     - out
     - 9
     - xc[9:1]
   * - bank{b}_lookup_y
     - out
     - 10
     - yc[10:1]
   * - bank{b}_lookup_credit
     - in
     - 1
     - one pulse for each freed lookup-queue entry of bank b
   * - bank{b}_rsp_valid
     - in
     - 1
     - response from bank b
   * - bank{b}_rsp_core
     - in
     - 2
     - core the response is for
   * - bank{b}_rsp_data
     - in
     - 264
     - {tag, line}
   * - bank{b}_rsp_credit
     - out
     - 1
     - one pulse for each freed response-queue entry of bank b
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - scan_in, scan_out
     - in, out
     - 8
     - scan chains

The crossbar starts with 8 lookup credits for each bank (the bank's lookup queue is 8 deep)
and holds a 6-entry response queue for each bank.

rfc_bank
--------

The crossbar group is placed on the west edge and the fill group, with the clock, reset and
scan ports, on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - lookup_valid
     - in
     - 1
     - lookup from the crossbar's lookup register
   * - lookup_core
     - in
     - 2
     - tile
   * - lookup_tag
     - in
     - 8
     - request tag
   * - lookup_ref
     - in
     - 2
     - reference slot
   * - lookup_x
     - in
     - 9
     - xc[9:1]
   * - lookup_y
     - in
     - 10
     - yc[10:1]
   * - lookup_credit
     - out
     - 1
     - one pulse for each retired lookup-queue entry
   * - rsp_valid
     - out
     - 1
     - response
   * - rsp_core
     - out
     - 2
     - core the response is for
   * - rsp_data
     - out
     - 264
     - {tag, line}
   * - rsp_credit
     - in
     - 1
     - one pulse for each freed entry of the crossbar's response queue, the bank starts with 6
   * - miss_valid
     - out
     - 1
     - one pulse when a miss allocates a miss-table entry
   * - miss_entry
     - out
     - 4
     - miss-table entry number
   * - miss_ref
     - out
     - 2
     - reference slot
   * - miss_x
     - out
     - 9
     - xc[9:1]
   * - miss_y
     - out
     - 10
     - yc[10:1]
   * - fill_valid
     - in
     - 1
     - fill of one line
   * - fill_entry
     - in
     - 4
     - miss-table entry the fill is for
   * - fill_error
     - in
     - 1
     - the read returned SLVERR or DECERR: deliver a zero line, write nothing
   * - fill_data
     - in
     - 256
     - line
   * - fill_credit
     - out
     - 1
     - one pulse for each freed fill-buffer entry, the top starts with 2 for each bank
   * - flush_valid
     - in
     - 1
     - one-cycle flush command
   * - flush_mask
     - in
     - 4
     - reference slots to flush
   * - flush_done
     - out
     - 1
     - one-cycle pulse when the bank's flush walk has finished
   * - quota
     - in
     - 44
     - {quota3, quota2, quota1, quota0}, 11 bits each
   * - occupancy
     - out
     - 44
     - {occ3, occ2, occ1, occ0}, lines that each tile holds in this bank
   * - clk
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - synchronous reset, active low, from the top's reset stages, registered at the port
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - scan_in, scan_out
     - in, out
     - 4
     - scan chains

The miss port has no flow control. Each miss-table entry is sent once while it is allocated,
and the top holds a 16-entry miss queue for each bank, which cannot overflow because the
miss table holds at most 16 entries. Entry numbers are 4 bits for the same reason. All four
bank instances are one master and cannot know their index, so the top appends xc[0] = b[0]
and yc[0] = b[1] to the coordinates of a miss from u_bank{b} when it forms the AXI address.
The miss-table depth is the parameter MISS_DEPTH of rfc_bank, 16 by default.
