=======================================
Clean-checkout sign-off and release 1.0
=======================================

Commit ddaf13c was cloned into a new working tree whose ``build/`` was a link to an empty
folder, and every level was built and signed off there from the committed files and the
installed tools. The partitions were built to their hand-off views by ``make bank-handoff`` and
``make xbar-handoff`` side by side, and ``make signoff THREADS=4 SIGNOFF_JOBS=10`` was then
started beside ``make top-gds``. It took the partitions' built stages, ran the whole sign-off of
the bank and the crossbar with ``--record``, found the top's GDS in place, ran its whole
sign-off, and ended with the project's checks::

    rfc_bank: SIGNOFF PASS rfc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    rfc_xbar: SIGNOFF PASS rfc_xbar: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    rfc_top: SIGNOFF PASS rfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks: pass

.. list-table::
   :header-rows: 1

   * - Step
     - Time (15 cores)
   * - bank and crossbar to their hand-off views, side by side
     - 3 min 43 s
   * - top to GDS, beside the bank's sign-off
     - 12 min 27 s
   * - bank whole sign-off
     - 14 min
   * - crossbar whole sign-off
     - 24 min
   * - top whole sign-off
     - 45 min
   * - project checks
     - 2 min
   * - in all, from the clone to the last check
     - 88 min

Results
=======

The figures are those of the whole sign-off runs of the layout of afb714c to the last digit
(run record Whole sign-off of the short crossbar's layout). The records that ``--record``
wrote into ``runs/signoff.csv``, the pictures that ``make doc-pictures`` drew and the excerpts
that ``make signoff-excerpts`` wrote are byte for byte the committed ones.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells placed
     - Power (mW)
     - IR drop
     - Other
   * - rfc_bank
     - +57.1
     - +5.1
     - 17,155
     - 58.1
     - 0.29%
     - 54.6% routed
   * - rfc_xbar
     - +44.6
     - +4.3
     - 28,143
     - 11.6
     - 0.24%
     - 49.5% routed
   * - rfc_top
     - +37.2
     - +6.9
     - 24,278
     - 248.8 in all
     - 1.63% (VSS)
     - die 138,455 um2, clock skew 29.0 ps, port skew 13.7 ps

The project's checks gave::

    flat func SS: setup 36.8 ps, hold 14.4 ps
    flat shift SS: setup 690.4 ps, hold 14.4 ps
    flat func FF: setup 193.7 ps, hold 4.3 ps
    flat shift FF: setup 788.5 ps, hold 4.3 ps
    spread of the mean arrivals: 17.2 ps (at most 30 ps)
    spread of the mean arrivals: 12.8 ps (at most 30 ps)
    rfc_top: every chain of 28 shifts through its length
    reset check: every control output known in 822 clk and 308 hclk samples
    rfc_bank: utilization 54.6% of 293.8 x 91.3 um on build/flow/rfc_bank/final.def
    rfc_xbar: utilization 49.5% of 54.0 x 184.7 um on build/flow/rfc_xbar/final.def
    widest channel 11.904 um of 10 (at most 12 um)

The top's scan chains hold 1,101 flops on each ``clk`` chain and 695 on the ``hclk`` chain,
which the specification now gives.

Hand-off views
==============

``make handoff`` then wrote the views of all three levels in 1 min 31 s on two cores (425 MB),
and the new ``make handoff-compare`` timed every port bus of each level with its own
constraints and with the delivered ones, in both modes at SS, TT and FF.

The first comparison read the constraints before the parasitics, so the own constraints picked
their reference register on estimated wires while the delivered numbers came from the routed
tree. The bank's inputs then differed by 13.9 ps at SS. With the parasitics read first, every
input matches to 0.1 ps.

It also showed one delivered constraint looser than the level's own. The top's ``rst_n`` has
``set_max_delay 900 -ignore_clock_latency``, and its worst path runs through the reset logic to
``axi_arvalid``. In the own constraints the output delay counts from a reference register,
whose arrival that option leaves out, while the delivered number had the arrival taken off
already::

    own:        -515.00  385.00   output external delay      slack   93.74
    delivered:   -47.53  852.47   output external delay      slack  561.22

The delivered file now adds, for each output group counted from the mean arrival, a path delay
from ``rst_n`` of 900 ps less the arrival (432.527 ps to the ``clk`` outputs at SS), and the
comparison fails wherever a delivered slack exceeds the own one by more than 0.5 ps. On the
rebuilt views::

    rfc_top/func_SS    +0.0    +0.0 to +0.1   -61.1 to -17.2   -53.0 to -8.3   +21.8 ps setup at axi_arvalid
    rfc_top/func_FF    +0.0    +0.0           -32.1 to -10.3   -32.2 to -4.8   +7.8 ps hold at ahb_hwdata[0]
    delivered constraints: 18 comparisons, 0 faults

The columns are input setup, input hold, output setup and output hold, each the change of the
worst slack of a port bus from the own constraints to the delivered ones. Outputs are up to
61.1 ps stricter, the common part of the clock path that a reference register earns and a
number cannot.

The views and the comparison were made in the same working tree after its sign-off, with the
hand-off scripts of the later commits copied in. They take no part in ``make signoff``, and the
layout stages do not read them.

Release runs
============

After the whole runs, ``signoff run signoff/LEVEL.toml --release`` ran at each level in the
same working tree, at 0c3ea8d with the hand-off scripts of ade6f6f copied in, side by side
(three, three and six jobs, beside the hand-off views), each into a folder of its own::

    SIGNOFF PASS rfc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rfc_xbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rfc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each release run also passed ``record`` against the figures that the whole runs had written
into ``runs/signoff.csv``, and its slacks are those of the whole runs. They took 43 minutes
(bank), 53 minutes (crossbar) and 63 minutes (top), from 12:17.

The mutation check passed its bars at every level, and four mutants survived it, as in the
whole runs::

    rtl/bank/rfc_lookup_queue.sv:93: u_lookup_queue.wait_credit stuck at 1
    rtl/xbar/rfc_rsp_queue.sv:38: '!full' stuck at 1, in the logic of u_rsp_queue0.entry_enable
    rtl/bank/rfc_miss_table.sv:128: 'last_waiter[e] == 2'(k - 1)' stuck at 1, in the logic of
        u_bank1.u_miss_table.g_entry[4].g_waiter[3].u_gate.enable (drawn at the top)
    rtl/top/rfc_cfg_cdc.sv:149: u_ahb_regs.flush_start stuck at 1 as the condition of
        'held_mask <= flush_mask_start;', in the logic of u_cfg_cdc.held_mask

No bench run has a test aimed at them in this release. They are listed as open in the README.

Noticed
=======

The bank's global route ends with 1,279 tracks of overflow on 1,259 edges, none of them short of
tracks, and its detailed route with 0 markers. The crossbar ends with 2 tracks and the top with
1. The bank's figure was not looked into.

Not run
=======

A second clean clone of the release commit was not built. The release commit differs from
ddaf13c only in documents, run records, the writer of the delivered constraints and the
comparison above with its bad case, none of which is an input of a layout stage or of sign-off.
CI ran on a clean clone of 0c3ea8d (12 passed, 0 failed, 12 min 45 s) and on one of the
release commit, 0598a82, tagged v1.0 (12 passed, 0 failed, 9 min 10 s).
