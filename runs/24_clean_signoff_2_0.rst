Run 15: releases 1.0 to 2.0 from a clean checkout
=================================================

Run 15 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
``94779a1`` with an empty build folder, on 15 cores. It started at 06:45
and ended after 198 minutes, with the CI run beside it for its first
68 minutes. Release 2.0's layout was built by a second ``make 2l-layout``
in the same clone while the one-lane releases ran, so that the run's own
``2l-layout`` found it up to date; every check and sign-off run of release
2.0 ran in the sequence of ``make signoff``. ``make 2l-power`` joined
``make signoff`` after this commit and was run by hand on the run's build.

.. list-table::
   :header-rows: 1

   * - Release
     - Configuration
     - Verdict in run 15
   * - 1.0
     - ``signoff/hopak_mmt.toml``
     - ``SIGNOFF PASS``, 27 passed
   * - 1.1 (ECO 1)
     - ``signoff/hopak_mmt_eco1.toml``
     - ``SIGNOFF PASS``, 28 passed
   * - 1.2 (speed grade)
     - ``signoff/hopak_mmt_1250.toml``
     - ``SIGNOFF PASS``, 28 passed
   * - 1.3 (low power)
     - ``signoff/hopak_mmt_lp.toml``
     - ``SIGNOFF PASS``, 28 passed
   * - 1.4 (spare cells)
     - ``signoff/hopak_mmt_spare.toml``
     - ``SIGNOFF PASS``, 28 passed
   * - 1.5 (coefficient hold)
     - ``signoff/hopak_mmt_eco2.toml``
     - ``SIGNOFF OPEN``, 27 passed, ``equiv`` open (46 accumulator bits, 1,057 s)
   * - 2.0 (two lanes)
     - ``signoff/hopak_mmt_2l.toml``
     - ``SIGNOFF PASS``, 27 passed (``lock`` is not applicable outside a release)

``make release-digests`` matched the final DEFs, hand-offs and synthesized
netlists of releases 1.0 to 1.4 after release 1.4 was built, so the flow's
changes for release 2.0 (die and release settings, the macro gate cell, the
checks' rules) leave them as they were. Release 1.5's final DEF is the same
file as in run 13 (``5a84ea79...``), and release 2.0's equals the one that
run 14 signed (``84e50af3...``).

The run ended without "make signoff: an own check or the sign-off command
failed", so every own check of every release passed, release 2.0's
two-lane checks and their bad cases among them. It renewed every row of
``runs/signoff.csv``. No release run was made on this build.
