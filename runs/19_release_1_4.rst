Run 11 and the release of release 1.4
=====================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
``cc042a8`` in 105 minutes on 15 cores. It rebuilt releases 1.0 to 1.3,
built release 1.4 with its spare cells, and ran every own check, the
assertion check on every release's RTL among them.

.. code-block:: text

   ASSERTIONS PASS: 48 runs, 4 copies of 12 cases
   SIGNOFF PASS hopak_mmt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hopak_mmt_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hopak_mmt_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   release-digests: the layouts, hand-offs and synthesized netlists of releases 1.0 to 1.3 are unchanged
   SIGNOFF PASS hopak_mmt_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   check-spares-bad: both damaged layouts failed the spare check as expected
   spare-handoff: the LEF equals release 1.1's
   SIGNOFF PASS hopak_mmt_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.4's final DEF equals the last working layout of
``18_spare_cells.rst`` byte for byte, so the figures there hold for run 11.
Run 11 added release 1.4's rows to ``signoff.csv``; the other rows did not
change. The assertion check's bad case failed in the 10 cases that solve an
order, naming ``u_solver.divisor_range``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 10)
     - Release 1.4 (run 11)
   * - Power at TT, workload run
     - 37.087 mW
     - 37.096 mW
   * - Leakage at TT
     - 1.470 mW
     - 1.470 mW
   * - Setup at SS, ``func``
     - +88.3 ps
     - +87.3 ps
   * - Hold at SS / TT / FF, ``func``
     - +26.0 / +15.1 / +8.4 ps
     - +24.3 / +13.6 / +3.0 ps
   * - ``clk_adc`` at SS after the tree / final (own check)
     - 344.5 / 321.9 ps
     - 348.9 / 327.3 ps
   * - Divided clocks at SS, final (own check)
     - 317.0 ps
     - 332.7 ps
   * - Skew at SS, domain / crossing (own check)
     - 30.7 / 20.7 ps
     - 32.5 / 23.5 ps
   * - Static IR drop, VDD / VSS
     - 0.70% / 0.67%
     - 0.58% / 0.61%
   * - Placed standard cells
     - 54,770
     - 55,681 (1,106 spares)
   * - Cell area
     - 8,611 um2
     - 8,741 um2
   * - Spare groups, cells beyond 15 um of a group (own check)
     - none
     - 79, none (worst 14.63 um)

The spare cells add no measurable leakage at TT. Hold at FF fell from +8.4
to +3.0 ps on a scan path into the split's quarter registers; it is met.
The crossing report of the layout is ``crossings_spare.rst``, and the head of
the spare map ``spare_map_excerpt.txt``.

Release run
-----------

``signoff run signoff/hopak_mmt_spare.toml --release`` ran on run 11's
build and took 12 minutes:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hopak_mmt_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run
-------

- No metal-only ECO was made with the spares.
- The whole ``make ci`` ran on a clean checkout of ``cc042a8`` (22
  minutes); the later commits change documents only and were not run
  through it again.
