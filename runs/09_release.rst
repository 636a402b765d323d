Release 1.0: release sign-off and hand-off views
================================================

The release was signed off on the build of run 7, the clean checkout of
commit ``7847ef9`` that ``make signoff`` had just passed. On that build
``signoff run signoff/hopak_mmt.toml --release`` held the release bars, with
nothing open, in 14 minutes.

Verdict: ``SIGNOFF PASS``, 29 checks passed, ``release`` true in
``report.json``. ``record`` passed 20 of 20 against the figures that run 7
had written to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 180 s
   PASS  slack        42 of 42 items passed, 207 s
   PASS  drc          3 of 3 items passed, 627 s
   PASS  mutants      2 of 2 items passed, 658 s
   PASS  rtl          7 of 7 items passed, 729 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hopak_mmt: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

Hand-off views
--------------

The checkout was then brought to commit ``b402855``, which changes no layout
input and adds the chain report to the hand-off. ``make handoff`` reused the
layout of run 7 without running any stage again (the final DEF's SHA-256
begins ``02d59ff1`` before and after) and collected:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Size
   * - ``hopak_mmt.gds``
     - layout, SRAMs as black boxes
     - 85.0 MB
   * - ``hopak_mmt.lef``
     - abstract, keep-out square free
     - 90.6 kB
   * - ``hopak_mmt_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views, one session a corner
     - 1.5 MB each
   * - ``hopak_mmt.v``
     - final netlist
     - 15.2 MB
   * - ``hopak_mmt.spef``
     - parasitics
     - 47.2 MB
   * - ``hopak_mmt_func.sdc``, ``hopak_mmt_shift.sdc``
     - flat constraints
     - 199 kB, 252 kB
   * - ``scan_chains.txt``
     - chains as stitched
     - 2.0 kB

``make check-views`` passed on them:

.. code-block:: text

   PASS lef_pins: 585 pins, 585 in the layout; missing [], extra []
   PASS lef_keepout: 0 obstructions inside the keep-out x 163.134 to 217.512, y 0 to 54.378 um
   PASS lib_pins_ss: 583 pins, 583 signal pins in the layout; missing [], extra []
   PASS lib_corners_coef_load: clk_adc to coef_load: FF 231.23, TT 303.07, SS 431 ps
   check_views: 0 failed

``make crossing-report`` on the same build wrote ``runs/crossings.rst`` and
``runs/crossings_excerpt.txt``, which hold the lockup paths as well.

Not run for the release: antenna checks (the kit has none), device-level LVS
(the kit has no deck), and SRAM timing beyond the typical views.
