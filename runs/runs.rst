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

Records: ``01_trial_synthesis.rst``, ``02_first_signoff.rst``,
``03_second_signoff.rst``, ``04_third_signoff.rst``,
``05_fourth_signoff.rst``, ``06_fifth_signoff.rst``, ``07_clean_signoff.rst``. ``signoff.csv`` holds
the figures of runs 4 and 5, which are equal, as the sign-off command
recorded them (``--record``). ``layout.png`` is the
final layout of run 4. ``crossings.rst`` is the crossing report of run 4's
layout, written by ``make crossing-report``, and ``crossings_excerpt.txt``
its summary lines.
