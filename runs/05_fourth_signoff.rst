Fourth whole sign-off run: signed off
=====================================

The layout of commit ``8c2187b`` (run 3's layout constraints with ``scan_d2``
and ``scan_d4`` behind the clock gates) was built and signed off with
``make signoff SIGNOFF_ARGS=--record``: layout to GDS, pictures, hand-off
views, the project's own checks and the whole sign-off command, which took
19 minutes. The run renewed ``runs/signoff.csv``.

Verdict: ``SIGNOFF PASS``, 28 checks passed, none failed or open.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  crossings    9 of 9 items passed, 141 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  electrical   13 of 13 items passed, 225 s
   PASS  slack        42 of 42 items passed, 235 s
   PASS  lvs          7 of 7 items passed, 311 s
   PASS  coverage     3 of 3 items passed, 311 s
   PASS  bench        17 of 17 items passed, 413 s
   PASS  routing      5 of 5 items passed, 568 s
   PASS  gatesim      24 of 24 items passed, 607 s
   PASS  clocks       13 of 13 items passed, 656 s
   PASS  drc          3 of 3 items passed, 666 s
   PASS  mutants      2 of 2 items passed, 705 s
   PASS  power        5 of 5 items passed, 708 s
   PASS  ir           2 of 2 items passed, 798 s
   PASS  rtl          7 of 7 items passed, 821 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS hopak_mmt: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

``antenna`` does not apply, since the kit has no antenna rules; ``record`` is
written, not compared, in a run with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3 (``101614a``)
     - Run 4 (``8c2187b``)
   * - Setup slack, ``func`` SS
     - +65.8 ps
     - +63.1 ps
   * - Hold slack, ``func`` FF
     - +9.3 ps
     - +9.4 ps
   * - Hold slack, ``shift`` SS / TT / FF
     - +19.4 / +2.7 / -8.2 ps
     - +29.4 / +18.2 / +9.4 ps
   * - Setup slack, ``shift`` SS
     - +5,970 ps
     - +5,977 ps
   * - Placed cells
     - 54,322
     - 54,691
   * - Cell area
     - 8,573.9 um2
     - 8,599.4 um2
   * - Wire length
     - 424,942 um
     - 431,140 um
   * - Power, workload run, TT
     - 62.26 mW
     - 62.32 mW
   * - Static IR drop VDD / VSS
     - 1.28 / 1.16%
     - 1.28 / 1.16%
   * - Mutants, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

The layout constraints' change cost 369 cells (mostly hold buffers on the
shift paths it exposed) and 25.6 um2 of cell area.

Own checks on this layout
-------------------------

.. code-block:: text

   XCHECK PASS: 5390 checks, no unknown control output
   PASS slvt_share: 3.4 % SLVT of 48820 cells in hopak_mmt.synth.v, limit 28.0 %
   PASS slvt_share: 5.1 % SLVT of 54691 cells in final.def, limit 28.0 %
   check_keepout: 0 failed
   SCAN PASS: 16 chains, 1791 bits compared
   check_floorplan floorplan: 11 passed, 0 failed
   check_floorplan final: 12 passed, 1 failed
   FAIL scan_balance: longest 733, shortest 522    (listed in signoff/pending)

   clock tree at ss: final.def, parasitics SPEF hopak_mmt.spef, late arrivals in ps
   clock     sinks      min      max    limit     skew    limit
   clk_adc     540    289.8    313.7      350     24.0       80
   clk_d2     5860    286.8    308.7      420     21.9       80
   clk_d4     4040    290.8    301.6      420     10.8       80
   hclk        560    157.4    160.3               2.9       80

The crossing report of this layout, every endpoint between ``clk_adc`` and the
divided clocks at SS, TT and FF, is ``crossings.rst``; its summary lines are
in ``crossings_excerpt.txt``.
