Release 1.2: release sign-off of the speed grade 1250 and its hand-off
=====================================================================

Release 1.2, the speed grade 1250, was signed off on the build of run 9,
the clean checkout of commit ``3a5b9c8`` that ``make signoff`` had just
passed at all three configurations (``12_speed_grade_1250.rst``). On that
build ``signoff run signoff/hopak_mmt_1250.toml --release`` held the release
bars, with nothing open, in 15 minutes.

Verdict: ``SIGNOFF PASS``, 30 checks passed. ``record`` passed 20 of 20
against the figures that run 9 had written to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 163 s
   PASS  slack        42 of 42 items passed, 208 s
   PASS  crossings    8 of 8 items passed, 215 s
   PASS  equiv        6 of 6 items passed, 389 s
   PASS  gatesim      24 of 24 items passed, 644 s
   PASS  drc          3 of 3 items passed, 700 s
   PASS  clocks       13 of 13 items passed, 701 s
   PASS  sdc          22 of 22 items passed, 702 s
   PASS  power        5 of 5 items passed, 747 s
   PASS  ir           2 of 2 items passed, 830 s
   PASS  rtl          7 of 7 items passed, 906 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hopak_mmt_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

Hand-off views
--------------

``make sg1250-handoff`` ran in run 9 and collected the speed grade's views
in ``build/sg1250/handoff``: the GDS, the abstract LEF, Liberty at SS, TT
and FF written from the ``func`` constraints at 800 ps (one session a
corner), the final netlist, SPEF, the flat constraints of ``func`` and
``shift`` (``create_clock -name clk_adc -period 800.0000``), the chain
report and the crossing report. The target compared the LEF with release
1.1's and found it the same file. ``make check-views`` passed on the views
in run 9's own checks, with arcs from both functional clock pins:

.. code-block:: text

   PASS lib_corners_coef_load: clk_adc to coef_load: FF 208.12, TT 264.58, SS 364.07 ps
   PASS lib_corners_hreadyout: hclk to hreadyout: FF 189.56, TT 254.99, SS 371.8 ps
   PASS lib_corners_irq: hclk to irq: FF 186.77, TT 250.55, SS 365.6 ps

After the speed grade was built, ``make release-digests`` found release
1.0's and 1.1's final DEFs and release 1.1's hand-off unchanged against run
8 (``12_speed_grade_1250.rst``).
