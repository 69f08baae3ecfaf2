=========================
First synthesis and depth
=========================

Each level was first synthesized from the RTL of 14:31 on 2026-12-20, before the crossbar, top
and bank RTL commits (b3b3db4, 47c12fb, f7d7ad8), with the SS libraries, registers kept, LVT
cells and SLVT for the latest paths, and RVT barred except for taps and the clock-gate
wrapper. The top was synthesized with rfc_bank and rfc_xbar as black boxes. Slacks are the
synthesis estimate of the layout, and the bank's area rests on the typical-only SRAM models,
so both are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 22 10 14 14

   * - Level
     - Cells
     - Registers
     - Area (um2)
     - SLVT
     - Estimate
     - Planned cells
   * - rfc_bank
     - 8,905
     - 2,813
     - 13,144 (macros 11,938)
     - 10.8%
     - met by 1 ps
     - 20,000
   * - rfc_xbar
     - 17,058
     - 8,044
     - 3,354
     - 4.2%
     - missed by 18 ps
     - 20,000
   * - rfc_top (own)
     - 8,384
     - 3,963
     - 1,614
     - 1.6%
     - met by 1 ps
     - 11,000

With RVT allowed the counts were 8,686, 16,050 and 8,503, and the bank missed by 30 ps, so RVT
stays barred. Every level is below its planned count. No logic is added to reach a size.

Miss-table depth
================

The miss-table depth moves the bank's size most, and the plan accepts 4 to 16 entries. A
quick synthesis of the bank at each depth (14:42 to 14:43, RVT and LVT, 50 ps of uncertainty
that includes 22 ps for the scan flops' setup) gave:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 22 18

   * - MISS_DEPTH
     - Cells
     - Registers
     - Clock gates
     - Area with macros (um2)
     - Estimate
   * - 4
     - 8,362
     - 2,550
     - 27
     - 13,018.6
     - met by 1 ps
   * - 8
     - 9,174
     - 2,834
     - 43
     - 13,165.5
     - missed by 1 ps
   * - 16
     - 10,840
     - 3,398
     - 75
     - 13,457.3
     - met by 0 ps

MISS_DEPTH is set to 16 (commit e749830), the allowed depth nearest the 20,000-cell estimate.
More entries in flight also cover a longer memory latency. Under the flow's own synthesis the
committed bank at depth 16 gives 10,423 cells and 3,398 registers, and 10,821 cells and 3,422
registers after the decision-cycle change of the bank placement record.

Crossbar size
=============

The crossbar's count is set by its flops, and its flops are set by the queues. Of its 8,044
flops, 6,384 are the response queues (4 banks x 6 entries x 266 bits), 1,056 the core response
registers, 320 the port slots, 124 the lookup registers, 23 the picture size and 137 control.
The queue depth of 6 follows from the six-edge response credit loop and the widths from the
ports, so the count stays near 17,000 whatever the synthesis settings (17,049 cells and 8,045
registers in the flow's synthesis of commit 47c12fb).

Not checked
===========

The SRAM Liberty models are typical-only, so the bank's slack at the macro pins is not an SS
figure. The depth sweep used a quicker script than the flow, and its counts differ from
the flow's by up to 4%. The top's count leaves out the partitions.
