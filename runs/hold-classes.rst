=====================================
Hold buffers by class in release 1.1
=====================================

The census (``make report-hold-buffers``) puts each hold buffer in the class of the worst hold
path through it. This record gives the hold arithmetic at FF of the classes other than the scan
hops (see Scan chains reordered after the tree) and what this release did about each. Every term
is taken from a path that the layout tool reports on a final database with its own extraction,
in ps.

Port inputs
===========

A port's minimum input delay counts from the early clock arrival at a reference register that
sign-off's constraint procedure picks near the mean, and the capturing register is timed with its
late arrival. The two share most of the tree, but the timer gives an input delay no
reconvergence credit, so the 5% derates apply to the whole insertion delay. In the released
crossbar, bank2_rsp_data[112] into u_rsp_queue2.g_entry[1].data[112]:

.. list-table::
   :header-rows: 1

   * - Term
     - ps
   * - capturing register, late clock arrival
     - 124.8
   * - reference register, early clock arrival (input delay 0)
     - -107.7
   * - hold uncertainty
     - 8.0
   * - library hold time of D
     - 5.9
   * - wire from the pin
     - -2.9
   * - need before any buffer
     - 28.1

With a margin of 7 ps the path needs about 35 ps, three buffers of 12 to 16 ps, and with the 10 ps
of 1.0 it needed 38 ps. Of the 17.1 ps between the two arrivals, about 11.6 ps is the 10% spread
of early and late over the 116 ps insertion and the rest is the skew between the two registers.
Only a shorter tree at the port registers lowers the first part, by about 1 ps for every 10 ps of
insertion. The crossbar's tree is already the shallow one of release 1.0 (root, a leaf buffer,
the entry's clock gate and two levels below it for 266 registers, see Hold buffers and the clock
tree), and the port registers are nearly all of its registers. No change of the tree was made in
this release, so this class moves only with the margin and with placement.

SRAM inputs
===========

The SRAM model asks 50 ps of hold at every pin. In the bank of this release, u_miss_table.entry_tag[10]
into the tag SRAM's wd_in[58]: the register's clock arrives at 163.9 ps (early) and the SRAM's at
193.6 ps (late) less 16.0 ps of reconvergence credit, so with 38.3 ps of clock-to-QN and 44.6 ps
of logic the path meets the 50 ps hold and the 8 ps uncertainty by 11.0 ps without a buffer.
Paths with less logic between the register and the SRAM take the buffers of this class, which was
278 in 1.0 and 274 to 288 in the bank layouts of this release's attempts, since it follows from
the model's hold time.

Partition pins and register to register (top)
==============================================

The top's paths from a partition pin start at the partition's clock pin (trimmed so that the
partitions' port registers meet the top's mean arrival) plus the view's clock-to-output, and end at
a top register deep in the top's tree. For u_xbar/core1_rsp_data[151] to the top's output, the
crossbar's clock pin is reached at 184.5 ps and its output at 326.2 ps, while the reference
register u_fill_engine.write_pointer[10] is clocked at 329.0 ps (late), so the path meets hold by
9.9 ps through its port buffer alone. Paths into the top's own registers behind the fill engine's
gates, which lie further down the tree, take the partition-pin buffers.

Counts
======

.. list-table::
   :header-rows: 1

   * - Level, class
     - 1.0 buffers (um2)
     - 1.1 buffers (um2)
   * - rfc_bank, port input
     - 1,397 (112.2)
     - 1,653 (142.5)
   * - rfc_bank, SRAM
     - 278 (22.5)
     - 236 (18.5)
   * - rfc_xbar, port input
     - 4,615 (385.2)
     - 5,533 (476.3)
   * - rfc_top, port input
     - 1,966 (161.4)
     - 1,736 (139.3)
   * - rfc_top, partition pin
     - 857 (74.0)
     - 1,211 (102.4)
   * - rfc_top, register to register
     - 60 (4.5)
     - 68 (6.0)

The port-input class grew in the bank and the crossbar although the margin fell by 3 ps: the
crossbar of release 1.1 is 10% smaller and 3.5 um shorter, and with the same tree settings its
port registers took 1,148 more buffers than the 54.0 um crossbar of attempt 2 did at the same
margin (run record Crossbar outline at 52%). The counts are those of the clean-checkout
make signoff of 5347979; the power of each class is in the release record.
