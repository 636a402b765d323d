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

Records: ``01_trial_synthesis.rst``, ``02_first_signoff.rst``,
``03_second_signoff.rst``. ``signoff.csv`` holds the figures of run 2, as
the sign-off command recorded them. ``layout.png`` is the final layout of
run 2.
