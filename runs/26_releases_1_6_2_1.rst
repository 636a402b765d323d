Runs 17 and 18: releases 2.1 and 1.6, with their release runs
=============================================================

Releases 1.6 and 2.1 are releases 1.5 and 2.0 with four mends at the enable
and the resets (``resets/``) and the clear arcs of the reset synchronizers
timed (``constraints/resets/clear_arcs.sdc``), laid out again from the RTL
in the slots of the releases they replace. Both were built on a working
build that started empty, after release 1.4's and release 2.0's layouts had
been rebuilt as the slots' references (their final DEFs, and release 2.0's
synthesized netlist, equal their digests). Layouts took about four minutes
each.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup SS, hold SS / FF (ECO stage)
     - Sign-off
   * - 2.1 L1
     - mends, release 2.0's settings and die
     - +38.0, +26.2 / +9.7 ps
     - trial: ``frozen`` failed, 65 pins moved against release 2.0
   * - 2.1 L2
     - and release 2.0's floorplan as the reference
     - +52.8, +26.2 / +9.2 ps
     - not run
   * - 2.1 L3
     - and the clear arcs in the flow
     - +73.4, +26.9 / +8.4 ps
     - run 17 and the release run
   * - 1.6 L1
     - mends, release 1.4's way on release 1.0's floorplan
     - +95.6, +25.1 / +9.5 ps
     - trial: 29 passed, ``record`` not yet written
   * - 1.6 L2
     - and the clear arcs in the flow
     - +85.2, +21.6 / +2.8 ps
     - run 18 and the release run

Release 2.1's first floorplan sized its pins from its own netlist, as
release 2.0's did, and placed 65 of them elsewhere (for example
``coef_gain[0]`` on M5 at x 115.296 against 115.248 um). Its floorplan now
comes from release 2.0's, with the comparison before placement and a moved
pin as its bad case. With the arcs enabled on release 2.0's layout, five
``adc_rst_n`` paths past the synchronizer (into ``reset_hold``, the phase
counter, ``second_round`` and ``d4_enable``) missed the one-period bound by
up to 36.7 ps at SS, because that bound counts the 360 ps input budget from
the mean clock arrival. They got a bound of their own, one period above the
input budget, as for ``hresetn``.

Sign-off
--------

Run 17 is ``make r21-signoff SIGNOFF_ARGS=--record`` at ``81962b3`` and run
18 ``make r16-signoff SIGNOFF_ARGS=--record`` at ``0ee571b``, both on the
working build. After run 18 the mutant draw of release 1.6 left control
mutant 109 alive (``status_pending`` reading its held value as 0), so the
bench's ``reset_ahb`` run gained the test ``status_after_bus_reset``
(``0e4bda3``) before the release runs, which ran at ``0e4bda3`` from the
working tree, so that ``lock`` could compare (``runs/release_1_6_excerpt.txt``,
``runs/release_2_1_excerpt.txt``).

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
   * - 17
     - ``signoff/hopak_mmt_r21.toml --record``
     - ``SIGNOFF PASS``, 29 passed, 1,088 s
   * - 18
     - ``signoff/hopak_mmt_r16.toml --record``
     - ``SIGNOFF PASS``, 29 passed, 1,101 s
   * - 2.1 release run
     - ``signoff/hopak_mmt_r21.toml --release``
     - ``SIGNOFF PASS``, 30 passed, 1,042 s; mutants 28 of 30 and 19 of 20, survivors 14, 16 and 95
   * - 1.6 release run
     - ``signoff/hopak_mmt_r16.toml --release``
     - ``SIGNOFF PASS``, 30 passed, 940 s; mutants 28 of 30 and 19 of 20, survivors 14, 16 and 95

The new timing at SS in ``func``, from sign-off's path lists:

.. code-block:: text

   release 2.1  hresetn -> hrdata[22]                       +1.441 ns  (bound 6.0 ns, budgets 2.0 + 2.0 ns)
   release 2.1  adc_rst_n -> u_clock_reset.phase[0]/D         +0.348 ns  (bound 1.249 ns)
   release 2.1  adc_rst_n -> u_adc_reset_sync.release_n/D     +0.085 ns  (bound 0.889 ns, the worst setup path)
   release 1.6  hresetn -> hrdata[12]                       +1.385 ns
   release 1.6  adc_rst_n -> u_clock_reset.reset_hold/D       +0.335 ns
   release 1.6  adc_rst_n -> u_adc_reset_sync.release_n/D     +0.099 ns

Own checks
----------

Every own check passed on both layouts: release 1.4's checks with the spare
check and its bad cases, the floorplan comparison's bad case, the hand-off
(release 1.6's LEF equals release 1.4's byte for byte), the final netlist's
equivalence with the RTL (release 1.6), and release 2.0's checks on release
2.1 (assertions at two lanes with the slow-solver case, bench and figures,
gate and bank check, the comparison with the ungated reference, which now
takes the mends too, and 12 of 12 two-lane mutants). ``make
resets-bench-before-1l`` and ``-2l`` failed each test of the mends in its
run on the function of releases 1.5 and 2.0, and the check itself failed on
the mended copy, where no test fails. Release 2.1's first round of own checks failed
the comparison with the ungated reference in all 13 cases, and with it the
two-lane mutants, because that reference had neither the mends nor the new
tests (the ID alone differed in every run). The reference now takes the
release's own patches after the lane patch (``bd660fa``), and the comparison,
its bad case and the mutants passed. After ``status_after_bus_reset`` was
added, the assertion runs of both copies, release 2.1's bench with its
figures, the comparison and the two-lane mutants passed again.

Not run
-------

``make signoff`` as a whole was not run on this commit: releases 1.0 to 1.3
were not rebuilt, and release 1.4's and 2.0's sign-off runs were not made
again. ``.ci/run`` passed on a clean clone of ``b5da3e5`` with an empty
environment in 47 minutes. Its first attempt, at ``8b0fdf3``, had failed only
at release 2.1's comparison with the ungated reference, before
``bd660fa``.
