Second whole sign-off run
=========================

After run 1 the layout constraints gained the shift-mode port budgets, the
power grid was rebuilt through vertical M7 straps, the port buffers were
kept out of hold repair, slew was repaired after hold repair and the hold
reserves beside the macros were removed before fill. The crossings got
their entries and the solver's pair-count write was rewritten. The layout
of commit ``51b9fd7`` was built with ``make final gds`` in about three
minutes and the whole sign-off command ran on it with ``--record`` in 16
minutes (ten cores).

Verdict: ``SIGNOFF OPEN``, 27 checks passed, mutants open.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  crossings    9 of 9 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF OPEN hopak_mmt (not signed off): 27 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Setup slack, ``func`` SS
     - +84.7 ps
     - +61.8 ps
   * - Hold slack, ``func`` FF
     - +9.7 ps
     - +9.3 ps
   * - Hold slack, ``shift`` SS / FF
     - -54.5 / -38.6 ps
     - +26.7 / +4.6 ps
   * - Slew misses
     - 16 pins
     - 0
   * - Wells without a tap
     - 230
     - 0
   * - DRC markers beyond stock
     - 167
     - 0
   * - IR drop
     - 1.36%
     - 1.28%
   * - Placed cells
     - 53,873
     - 54,550
   * - Power
     - 61.9 mW
     - 62.2 mW

The run read the testbench of the working tree, which already held the
first of the tests added for the surviving mutants. The project's own
checks were run after the layout with ``make checks``. The four-state reset
check failed (one status bit unknown during the power-on converter reset,
and assertions that fire before the first reset edge) and stopped the
target, so the clock, crossing-report, keep-out and scan-shift checks were
not run on this layout.
