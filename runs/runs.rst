Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (SS)
     - TNS
     - Worst hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial synthesis, two lanes
     - ``cddc88b``
     - synthesis
     - met (estimate)
     - 0
     -
     -
     -
     - 8,240
   * - trial synthesis, one lane
     - ``a530186``
     - placement
     - met (estimate)
     - 0
     -
     -
     -
     - 7,317
   * - sign-off run 1
     - ``a530186``
     - GDS, whole sign-off
     - +84.7 ps
     - 0
     - -54.5 ps (``shift``)
     - 0
     - 167
     - 8,570
   * - sign-off run 2
     - ``51b9fd7``
     - GDS, whole sign-off
     - +61.8 ps
     - 0
     - +4.6 ps
     - 0
     - 0
     - 8,566
   * - sign-off run 3, ``make signoff`` from a clean checkout
     - ``101614a``
     - GDS, whole sign-off, own checks
     - +65.8 ps
     - 0
     - -8.2 ps (``shift`` FF, 11 endpoints)
     - 0
     - 0
     - 8,574
   * - sign-off run 4, ``SIGNOFF PASS``
     - ``8c2187b``
     - GDS, whole sign-off, own checks
     - +63.1 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 8,599
   * - sign-off run 5, ``SIGNOFF PASS``, last bench
     - ``7667b32``
     - GDS, whole sign-off, own checks
     - +63.1 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 8,599
   * - sign-off run 6, ``SIGNOFF PASS``, ``make signoff`` from a clean checkout
     - ``07ac84f``
     - GDS, views, whole sign-off, own checks
     - +63.1 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 8,599
   * - sign-off run 7, ``SIGNOFF PASS``, nothing pending, ``make signoff`` from a clean checkout
     - ``7847ef9``
     - GDS, views, whole sign-off, own checks
     - +100.1 ps
     - 0
     - +8.0 ps (``shift`` FF)
     - 0
     - 0
     - 8,606
   * - release 1.0, ``--release`` on run 7's build, ``SIGNOFF PASS``
     - ``7847ef9``
     - whole sign-off with the release bars, hand-off views
     - +100.1 ps
     - 0
     - +8.0 ps (``shift`` FF)
     - 0
     - 0
     - 8,606

   * - sign-off run 8, ``make signoff`` from a clean checkout, release 1.0 rebuilt, ``SIGNOFF PASS``
     - ``a25c397``
     - GDS, views, whole sign-off, own checks
     - +100.1 ps
     - 0
     - +8.0 ps (``shift`` FF)
     - 0
     - 0
     - 8,606
   * - sign-off run 8, ECO 1 on release 1.0's routed database, ``SIGNOFF PASS``
     - ``a25c397``
     - ECO, GDS, views, whole sign-off, own checks
     - +100.1 ps
     - 0
     - +8.0 ps (``shift`` FF)
     - 0
     - 0
     - 8,607
   * - release 1.1, ``--release`` on run 8's ECO build, ``SIGNOFF PASS``
     - ``a25c397``
     - whole sign-off with the release bars, hand-off views
     - +100.1 ps
     - 0
     - +8.0 ps (``shift`` FF)
     - 0
     - 0
     - 8,607

Records, one a run: ``01_trial_synthesis.rst`` (both trial syntheses),
``02_first_signoff.rst`` (run 1), ``03_second_signoff.rst`` (run 2),
``04_third_signoff.rst`` (run 3), ``05_fourth_signoff.rst`` (run 4),
``06_fifth_signoff.rst`` (run 5), ``07_clean_signoff.rst`` (run 6),
``08_closing_signoff.rst`` (run 7), ``09_release.rst`` (release 1.0),
``10_eco1_signoff.rst`` (run 8, release 1.0 and ECO 1) and
``11_release_1_1.rst`` (release 1.1). ``signoff.csv`` holds the figures of
run 8 for both configurations as the sign-off command recorded them
(``--record``); those of ``hopak_mmt`` equal run 7's. ``layout.png`` is the
final layout of ECO 1 in run 8, drawn by the ECO's picture step.
``crossings.rst`` is the crossing report of run 7's layout, written by
``make crossing-report`` on the release 1.0 build, and
``crossings_excerpt.txt`` its summary lines. ``crossings_eco1.rst`` and
``crossings_eco1_excerpt.txt`` are the same report of the ECO layout in run
8.
