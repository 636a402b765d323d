Run 19: make signoff with the [frozen] references built, and the saturation case
================================================================================

``make signoff`` at ``8ea7b5b`` failed the sign-off runs of releases 1.2, 1.3
and 1.4 at ``frozen.start``: their configurations hold ports, pins, pin
order and outline to release 1.1's final DEF (``build/eco1/pnr/final.def``),
which ``make signoff`` had stopped building with release 1.1's ECO. Each
sign-off run now first builds the layout that its configuration's
``[frozen]`` section names, by the target that ``FROZEN_REFERENCES`` in the
Makefile lists (release 1.1's by ``make eco1-reference``), and ``make
signoff-references`` in ``make ci`` checks that every configuration's start
has such a target.

Run 19 is ``make signoff`` on the working build at commit ``1a7f624``, with
a clean working tree, started at 10:14. The build had been filled from
empty the same day: releases 1.0, 1.1 (``make eco1-layout``), 1.2, 1.3, 1.4,
1.6, 2.0 and 2.1 were laid out first, so ``make eco1-reference`` found
release 1.1's final DEF up to date. It was also run alone in a folder that
held nothing of release 1.1, where it rebuilt release 1.0's layout and then
release 1.1's final DEF, whose digest equals run 8's
(``257ced88...``). ``--record`` was not given: ``record`` held every
run's main figures to ``runs/signoff.csv`` and passed, and ``lock`` compared
the locked copy.

.. list-table::
   :header-rows: 1

   * - Release
     - Configuration
     - Verdict
     - ``frozen``
     - Setup / hold (ps)
     - Power (mW)
   * - 1.0
     - ``signoff/hopak_mmt.toml``
     - ``SIGNOFF PASS``, 29 passed
     - not applicable
     - +100.1 / +8.0
     - 62.23
   * - 1.2
     - ``signoff/hopak_mmt_1250.toml``
     - ``SIGNOFF PASS``, 30 passed
     - 4 of 4 against release 1.1
     - +77.7 / +8.4
     - 68.99
   * - 1.3
     - ``signoff/hopak_mmt_lp.toml``
     - ``SIGNOFF PASS``, 30 passed
     - 4 of 4 against release 1.1
     - +88.3 / +8.4
     - 37.09
   * - 1.4
     - ``signoff/hopak_mmt_spare.toml``
     - ``SIGNOFF PASS``, 30 passed
     - 4 of 4 against release 1.1
     - +87.3 / +3.0
     - 37.10
   * - 2.0
     - ``signoff/hopak_mmt_2l.toml``
     - ``SIGNOFF PASS``, 29 passed
     - not applicable
     - +51.7 / +7.8
     - 40.28
   * - 1.6
     - ``signoff/hopak_mmt_r16.toml``
     - ``SIGNOFF PASS``, 30 passed
     - 4 of 4 against release 1.4
     - +97.4 / +7.3
     - 37.22
   * - 2.1
     - ``signoff/hopak_mmt_r21.toml``
     - ``SIGNOFF PASS``, 30 passed
     - 4 of 4 against release 2.0
     - +85.3 / +8.9
     - 40.56

Every figure above equals its row in ``runs/signoff.csv``: the layouts were
rebuilt to the same final DEFs. ``make release-digests`` then held 79
files against ``runs/release_digests.sha256``, release 1.1's final DEF and
netlist among them, and every one was unchanged. The whole run took 350
minutes; ``runs/make_signoff_19_excerpt.txt`` holds each run's verdict and
``frozen`` line.

Own checks
----------

Every own check in ``make signoff`` passed, among them:

- ``make saturation-releases``: the saturation case passed the folded run of
  the RTL copy of releases 1.0, 1.1, 1.2, 1.3, 1.5, 2.0, 1.6 and 2.1, 16
  loads each. ``make saturation-releases-bad``: release 1.0's copy with the
  real part's negative bound at -2^24 + 1 passed the locked folded case and
  failed the saturation case with 9 coefficient loads differing.
- ``make signoff-references`` and its bad case.
- ``make odd-bins-releases``, the assertion check and their bad cases, and
  each release's checks as in run 16 and runs 17 and 18.

``.ci/run`` passed on a clean clone of ``1a7f624`` with an empty environment
in 99 minutes, at a lower priority beside this run.

Not run
-------

Release runs (``--release``) were not made again: the layouts, hand-offs and
netlists are those of the signing runs, by their digests. Releases 1.1 and
1.5 were not signed off again; release 1.1's final DEF was built as the
reference only.
