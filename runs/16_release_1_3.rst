Release 1.3 signed off from a clean checkout, with releases 1.0 to 1.2
======================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
``2005608`` (run 10, 97 minutes on 15 cores, with ``make ci`` of a later
commit running beside it for 22 of them). It rebuilt release 1.0, ECO 1 and
the speed grade and signed them off as in run 9, then built release 1.3 in
``build/lp``, ran every own check on it, its floorplan bad case, its
hand-off, the comparison with release 1.1 and the gate check with their bad
cases, held the layouts and hand-offs of releases 1.0 to 1.2 against their
digests, and ran the sign-off command with ``signoff/hopak_mmt_lp.toml``.
All four configurations ended ``SIGNOFF PASS``, and every own check passed.

.. code-block:: text

   SIGNOFF PASS hopak_mmt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hopak_mmt_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hopak_mmt_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   lp-reference-bad: the floorplan comparison failed the moved pin as expected
   lp-handoff: the LEF equals release 1.1's
   lp-compare PASS: 12 cases
   lp-compare-bad: every port compared equal and the dropped write failed the write comparison, as expected
   lp-gate-check PASS: 1705277 edges in 12 cases, the gate open at every one
   lp-gate-check-bad: the assertion failed the late gate enable, as expected
   release-digests: release 1.0's layout and the layouts and hand-offs of releases 1.1 and 1.2 are unchanged
   SIGNOFF PASS hopak_mmt_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures of releases 1.0, 1.1 and 1.2 equal run 9's (power 62.235,
62.236 and 68.986 mW, setup +100.1, +100.1 and +77.7 ps). Release 1.3's 18
rows were added to ``signoff.csv`` and the others came out unchanged.

The layout and flow changes that release 1.3 needed (macro gates beside
their pins, the root buffer behind each macro gate removed, bank gates at
the root fence, the crossing step's fix) leave releases 1.0 to 1.2 as they
were: their final DEFs (``02d59ff1``, ``257ced88``, ``3caf3293``) and the
hand-offs of releases 1.1 and 1.2 but the GDS equal the digests of runs 8
and 9 (``release_digests.sha256``).

Release 1.3
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 9)
     - Release 1.3 (run 10)
   * - Power at TT, workload run
     - 62.2 mW
     - 37.1 mW (goal 45.0)
   * - Macros (Liberty and the fixed 15.0 mW)
     - 48.5 mW
     - 24.6 mW
   * - Setup, SS, ``func``
     - +100.1 ps
     - +88.3 ps
   * - Hold, SS / TT / FF, ``func``
     - +27.5 / +17.0 / +8.3 ps
     - +26.0 / +15.1 / +8.4 ps
   * - Hold, FF, ``shift``
     - +8.0 ps
     - +8.4 ps
   * - Clock-gating setup / hold, worst gate, SS
     -
     - +210.2 / +173.9 ps
   * - Insertion delay at SS, ``clk_adc`` / divided (own, final)
     - 308.8 / 310.8 ps
     - 321.9 / 317.0 ps
   * - Gated sinks, ``clk_adc`` / ``clk_d2`` (own)
     - 0 / 0
     - 10 / 1,441
   * - Static IR drop, VDD / VSS
     - 1.28% / 1.16%
     - 0.70% / 0.67%
   * - Placed standard cells
     - 54,787
     - 54,770
   * - SLVT, synthesized / final (own)
     - 3.8% / 6.4%
     - 4.3% / 6.7%
   * - Mutants caught, all / control
     - 29 / 19 of 30 / 20
     - 26 / 18 of 30 / 20

The breakdown by category, unit and macro beside release 1.1's is
``power_1_3.rst``, written by ``make lp-power`` in this run. The macro
clock pins fell from 31.8 to 7.9 mW, the sequential power from 7.4 to 6.6
mW (the two gated banks: the transform from 2.34 to 1.79 mW, pair search
from 1.32 to 1.03 mW) and the clock tree from 2.9 to 2.4 mW. Every macro's
measured share of clock edges equals its share of edges with ``ce_in`` high
(``power_1_3.rst``, access shares). The previous-map banks fell from 49.5%
and 35.2% to between 19.0% and 26.8%.

The worst setup path is pair search's lane cross product, inside
``clk_d2``, as in release 1.1. The worst clock-gating setup check is the
gate of ``u_capture.u_buffer1``, from ``u_pair_search.capture_buffer``; the
bank gates keep more than 1.1 ns. The crossing report at SS, TT and FF is
``crossings_lp.rst`` (summary in ``crossings_lp_excerpt.txt``): crossing
skew at most 20.7 ps, no exception. ``layout_lp.png`` is the final layout.

Mutants
-------

The sign-off command drew mutants over the copy's RTL. 26 of 30 over all
modules were caught (26 needed) and 18 of 20 in control logic (14 needed).
The survivors and the own checks that were added for them after this run
(``make lp-mutants``, commit ``a33785d``, in CI and in later ``make
signoff`` runs):

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Own check that fails on it
   * - 7
     - ``frame_seq``: the clamp of ``AVERAGE`` at 8 removed
     - none: every reader saturates at 8 (survivor in release 1.1 too)
   * - 14
     - test enable inverted at the SE pin of transform bank 2's gate
     - the gate check, which now also holds each gate closed at edges with
       the enable and ``scan_mode`` low (63,804 of 63,804 idle edges open)
   * - 16
     - transform bank 2's read enable stuck at 1
     - the comparison: 31,992 reads that release 1.1 did not make
   * - 23
     - pair search's signal word loaded at every gated edge
     - an odd-bin case written through the reference model: 3 coefficient
       loads differ
   * - 95
     - the transform's last-output test inverted
     - ``check-fft-done`` on the mutant's copy (survivor in release 1.1 too)
   * - 104
     - the butterfly's high-word load inverted
     - the odd-bin case: 3 coefficient loads differ

Survivors 23 and 104 survive the locked bench because every bench tone lies
on an even bin. In release 1.1 the macro's read data went unknown after an
idle edge, which showed both. A gated macro holds its last read, so the
wrong load takes a word equal to the right one.

Release run
-----------

``signoff run signoff/hopak_mmt_lp.toml --release`` on run 10's build,
with run 10's ``signoff.csv``, took 14 minutes:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=37.087 period_ns=0.88889 setup_slack_ns=0.088306 hold_slack_ns=0.008358 ...
   SIGNOFF PASS hopak_mmt_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals run 10's.

Not run or not checked
----------------------

* Run 10 predates the gate check's idle count and ``make lp-mutants``. Both
  passed in the working tree on run 10's RTL and in CI on commit
  ``727dbcc``.
* ``lp-compare`` accepts the failure of the RTL assertion
  ``u_solver.sums_order_range`` in ``single_tone`` only because release
  1.1 fails it at the same edge. The assertion fires as the domains' resets
  release one ``clk_d4`` edge apart, in release 1.0's RTL too. The sign-off
  bench does not evaluate assertions, so it has not shown there.
* The odd-bin case runs only in ``make lp-mutants``, not in the locked
  bench.
