=====================================
AHB reset during a COMMIT (review 22)
=====================================

Fault
=====

Row 22 of the design review was open at the RTL freeze. ``hresetn`` is asynchronous in its
assertion, and the 223 flops of the AHB register set and their 15 clock gates each took it
directly as a synchronous reset. Where it fell close to the ``hclk`` edge that ends a COMMIT's
data phase, some of them could be reset at that edge while the COMMIT still copied the set into
the held copy. The send was then dropped (row 17), but the held copy kept the mix, and a later
FLUSH or the fetch after a core reset sent it. Row 26 is the same cause seen from the clock
gates: 16 clock gate enables and 276 flops were reached by ``hresetn`` between two edges.

Fix
===

The register set and the AHB side of rfc_cfg_cdc take ``hresetn`` through one register, which
samples it at every ``hclk`` edge. The AHB transfer logic keeps ``hresetn`` directly, so
nothing changes at the port. A COMMIT whose address phase and wait states see ``hresetn`` at 1
is complete and is always sent. One cut short has no effect. The check of row 17, with its
two-flop copy of ``hresetn``, is removed, and a cold reset loads the held copy one edge after
the registers take their reset values. The rule is stated in the interface document, Resets.

Runs
====

The top was synthesized before and after the change (build folder of the run, not kept)::

    cells 8,428 -> 8,424, registers 4,000 -> 4,000, clock gates 89 -> 89

A timing query on the synthesized top traced the fan-out of ``hresetn`` before and after.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Before
     - After
   * - clock gate enables reached by ``hresetn``
     - 16
     - 0
   * - flops reached by ``hresetn``
     - 276
     - 40 (transfer logic, no clock gate)
   * - cells of the synthesized top
     - 8,428
     - 8,424
   * - bench runs passing on the RTL (``signoff run --only bench``)
     - 16 of 16
     - 16 of 16, with commit_reset

The directed test commit_reset cuts a COMMIT at 28 points (before each ``hclk`` edge from the
address phase to four edges after the data phase) and checks the set in use after the AHB
reset, after a FLUSH and after a core reset. On the RTL before the fix it failed with 88 errors,
all right after the AHB reset, when ``hresetn`` fell 2.9 to 7.1 ns after the address phase::

    ERROR at 24501.598 ns, cycle 26121: commit_reset round 8, after the AHB reset: the ports do not show set B, the last complete one

A copy of the bench whose model took cut COMMITs as complete failed all three phases in four
rounds (258 errors), which shows that the FLUSH and fetch checks can fail. The fixed RTL passes
the whole bench, and the bank's bench passes too. The crossbar's bench, coverage, mutants, the
routed netlist and the structure and crossings checks were not run on this change; the next
whole sign-off of every level runs them.
