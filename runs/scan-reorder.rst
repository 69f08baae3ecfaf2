===================================
Scan chains reordered after the tree
===================================

In release 1.0 the scan class of hold buffers (a buffer whose worst hold path ends at a flop's
scan input) was 1,276 of the bank's 2,959 hold buffers, 4,544 of the crossbar's 9,398 and 2,384 of
the top's 5,273 (``make report-hold-buffers`` on the layouts of the clean-checkout make signoff
of 246e263). The chains are stitched after placement, by location, before the clock tree exists,
so that half to nine tenths of the hops of each chain joined flops under different leaf buffers
of the tree.

Hold arithmetic
===============

A shift hop is a path from one flop's QN to the next flop's SI within one clock, so the timer
credits the common clock path and only the part below the point where the two clock paths part
counts. At FF, with the crossbar's SDFHx1 flops:

.. list-table::
   :header-rows: 1

   * - Term (ps, FF)
     - Hop between clock gates (1.0)
     - Hop under one leaf
   * - clock-to-QN, early
     - 29.0
     - 29 to 30
   * - library hold time of SI
     - 6.2
     - 6.2 to 6.6
   * - hold uncertainty
     - 8.0
     - 8.0
   * - skew below the parting point, after reconvergence credit
     - 9.8 to about 25
     - under 2
   * - repair margin
     - 10 (7 from this release)
     - 7
   * - need less clock-to-QN
     - +5 to +20, one or two buffers of 12 to 16 ps
     - about -6, no buffer

The 1.0 column comes from u_rsp_queue3.g_entry[5].data[163] to g_entry[2].data[163] in the
released crossbar: launch clock 107.4 ps (early) under the gate of entry 5, capture 126.0 ps (late)
under the gate of entry 2, the paths parting at clkbuf_leaf_1_clk with 8.8 ps of reconvergence
credit. Between flops of one leaf only that leaf's net and the last buffer's derate differ.

Fix
===

``flow/scan_reorder.tcl`` runs in the clock tree stage of every level, after the tree is built and
legalized. Each chain keeps its flops, its scan ports, its length and its first and last flop,
which sit at its pins (the last one is never a synchronizer's first stage). The flops between
them are ordered by a depth-first walk of the clock tree, so that a hop leaves its leaf only
between two leaves and crosses as few levels as it can. The leaves and subtrees below a node are
taken in the mean stitched order of their flops, so that the chain still runs out along its band
and back, and the flops of a leaf are walked nearest first. Buffers that carried only an old hop
are removed. The stage writes ``reports/scan_order.txt``.

Two earlier versions failed. Walking every subtree nearest first from the scan input ended chains
far from their scan outputs: the bank's scan_out[0] to scan_out[2] then missed setup in the
functional mode by up to 145 ps at the repair stage, since those ports have an output delay.
Ordering the flops of a leaf by the stitched order instead of by distance doubled the wire.

Results
=======

Hops that leave their leaf, and the chains' Manhattan length, before and after the reorder on the
layouts of the clean-checkout make signoff of 5347979 (crossbar 48.60 x 181.17 um):

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Hops off their leaf, before
     - After
     - Wire (um), before
     - After
   * - rfc_bank
     - 4
     - 1,936
     - 314
     - 9,055
     - 20,742
   * - rfc_xbar
     - 8
     - 6,630
     - 383
     - 15,592
     - 24,042
   * - rfc_top
     - 4
     - 2,581
     - 213
     - 12,841
     - 15,158

The wire of the bank's chains 2 and 3 grows nearly threefold, and why was not looked into. The
bank still routes with 0 markers.

Hold buffers of the scan class (``make report-hold-buffers``):

.. list-table::
   :header-rows: 1

   * - Level
     - 1.0
     - Reordered, margins of 1.0
     - Reordered, margins of 1.1
   * - rfc_bank
     - 1,276 (98.6 um2)
     - 61
     - 34
   * - rfc_xbar
     - 4,544 (356.2 um2)
     - 99 (crossbar 54.0 um wide)
     - 62
   * - rfc_top
     - 2,384 (182.1 um2)
     - not run
     - 50

The last column is that of the release's layouts, from the clean-checkout make signoff of
5347979, whose scan shift check (``make check-scan-shift``) shifted every chain of the final
netlists through its length.
