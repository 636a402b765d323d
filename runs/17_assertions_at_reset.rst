Assertions at the converter reset, disabled on the sampled reset
================================================================

The solver's assertion ``sums_order_range`` failed in the bench case
``single_tone`` on the RTL of every release. The failure comes at the
converter reset of the case's threshold part, where the core is disabled
and ``adc_rst_n`` is then held low for 40 ``clk_adc`` cycles. The sign-off bench never showed it,
because it is built without assertions. The design review of release 1.4
(spare cells, finding C2) read it as a false failure. We traced the reset to
confirm that reading before changing the RTL, on commit ``0cfaac0``.

Reset sequence
--------------

``make assertions-trace`` binds ``tests/assertions/reset_trace.sv`` into the
RTL and prints every ``clk_adc`` edge from two before the reset
synchronizer's release (edge R) to R+12, with the values that the registers
and the assertion sample at each edge. It ran ``single_tone`` on release
1.3's copy and on release 1.0, which gave the same rows. The key rows of the
release at 50,081.371 ns (``assertions_reset_excerpt.txt``):

.. code-block:: text

   edge  time_ns    d2 d4 | release_n reset_hold adc_reset d2_reset d4_reset sums_order state sums_toggle toggle_taken order pending ... antecedent | d4_reset order consequent
   R+0   50081.371  .  . |         0          1         1        0        0          7  IDLE           1            1     6       0 ...          0 |        0     6          1
   R+2   50083.149  ^  . |         1          1         1        0        0          7  IDLE           1            1     6       0 ...          0 |        0     6          1
   R+4   50084.927  ^  ^ |         1          1         1        1        0          7  IDLE           1            1     6       0 ...          0 |        1     6          1
   R+5   50085.816  .  . |         1          1         1        1        1          0  IDLE           0            1     6       1 ...          1 |        1     6          0
   R+8   50088.483  ^  ^ |         1          0         1        1        1          0  IDLE           0            1     6       1 ...          1 |        0     7          0
   R+9   50089.372  .  . |         1          0         0        0        0          0  IDLE           0            0     7       0 ...          0 |        0     7          0
   take at 56012.779 ns: sums_order 1, order 7 before and 0 after, 0 clk_d4 edges out of IDLE with order 7 before it

The trace confirms the sequence that the review gave, with two details
added:

.. list-table::
   :header-rows: 1

   * - Edge
     - Divided clocks
     - What the registers see
   * - before R
     - stopped
     - ``d2_reset`` and ``d4_reset`` low, the solver idle with ``toggle_taken`` equal to ``sums_toggle``
   * - R
     - none
     - the synchronizer output rises
   * - R+2
     - ``clk_d2``
     - pair search takes a normal step, and ``d2_reset`` rises
   * - R+4
     - ``clk_d2``, ``clk_d4``
     - pair search is reset (``sums_order`` 0, ``sums_toggle`` 0), the solver takes a normal step, and ``d4_reset`` rises
   * - R+6
     - ``clk_d2``
     - pair search is reset again
   * - R+8
     - ``clk_d2``, ``clk_d4``
     - the solver is reset and pair search a third time, and ``adc_reset``, ``d2_reset`` and ``d4_reset`` fall
   * - R+12
     - ``clk_d2``, ``clk_d4``
     - the first solver edge out of reset

Pair search therefore sees its reset at three edges (R+4, R+6 and R+8), and
its first edge after the release, R+2, is a normal one. From R+5 on, the
solver samples the state idle, a pending toggle (``sums_toggle`` 0 against
``toggle_taken`` 1) and ``sums_order`` 0. At R+8 the property
samples these values, which makes the antecedent true and the consequent
false. The old disable, ``reset !== 1'b0``, read ``d4_reset`` after the
edge, when it was already low, so the assertion was evaluated and failed.
With the sampled reset the assertion is disabled at R+8. The old form
also skipped R+4, where ``d4_reset`` rises after the solver's normal step,
and the new form checks that edge. A property that always fails, bound into
the solver in both forms, failed at R+8 and R+12 in the old form and at R+4
and R+12 in the new one. At R+12 the solver sees ``pending`` low.

Effect at the registers and ports
---------------------------------

.. list-table::
   :header-rows: 1

   * - Register or port
     - Value from R+8
   * - ``u_solver.order`` (no reset)
     - 7 (``sums_order`` 0 less 1), kept until the next take at 56,012.779 ns writes 0 for order 1
   * - Other solver registers
     - reset values, the state idle
   * - Pair search registers
     - reset values
   * - ``coef_gain``, ``coef_skew``, ``coef_load``
     - 0, as ``adc_reset`` left them, through R+12

``order`` is read only in the align, solve and write states (ring alignment,
the sum, solution and freeze flags). The solver stayed idle at every
``clk_d4`` edge from R+8 to the next take, where ``order`` is written before
it is read, so the value 7 reaches no other register and no port.

Change
------

The 17 assertions of this form now disable on the sampled reset,
``disable iff ($sampled(reset) !== 1'b0)``: capture 2, transform 1,
transform control 1, split 1, frame sequencer 5, power map 2, solver 5. No
other line of ``rtl/`` changed. Every patch of ``eco/`` and ``lp/`` applies
to the changed RTL with no offset and no fuzz, so none was refreshed. The
test patches of release 1.3 and ECO 1 in ``tests/cases`` apply as well.

The simulator, synthesis and the equivalence reference read the new form,
and synthesis gives the same netlists (below). A lint build of the RTL with
assertions in Verilator, which runs the sign-off bench, gives the same
single warning as before. Yosys's ``read_slang`` on its own refuses these
assertions in both forms ("unsupported SVA feature") and reads both alike
with ``--ignore-assertions``.

Synthesized netlists
--------------------

Each release was synthesized again from the changed RTL at 4 threads, and
each netlist was proved equivalent to its RTL. All four equal run 10's
netlists byte for byte:

.. list-table::
   :header-rows: 1

   * - Release
     - Netlist SHA-256, equal to run 10's
     - Equivalence
   * - 1.0
     - ``281accea2e1d95c671f88fae66ba5d18062b074b43a1cf4606889f779e9cd503``
     - equivalent
   * - 1.1 (ECO 1)
     - ``c3a1fdaa0e7b4502becf1e5b8f4307b1ba371ef352bc0a211ac39f883e5e252b``
     - equivalent
   * - 1.2 (speed grade 1250)
     - ``9d4036cda6c2ead55772d3bde6c1a7e671855b1e7ef44ccdbfb5db56ad8d8057``
     - equivalent
   * - 1.3
     - ``cb56759761ab3883136784f3c89f06c9503ba9b4ce113c600aa91cc33549818b``
     - equivalent

Assertion check
---------------

``make assertions`` runs the 12 bench cases of ``design.json`` on the RTL of
release 1.0 and on the copies of ECO 1, the speed grade (at its 0.8 ns
``clk_adc`` period) and release 1.3, eight simulations at once with a
120 s time-out each. It writes ``build/assertions/check/summary.txt`` and
fails on an assertion failure, a non-zero exit, a bench failure, a
time-out, a missing or unparsed log, a case run at another period, or a
case list that differs from ``design.json``.

.. list-table::
   :header-rows: 1

   * - Copy
     - Before the change
     - After the change
   * - Release 1.3
     - 11 pass, ``single_tone`` fails ``u_solver.sums_order_range`` once, at 50,088.483 ns
     - 12 pass
   * - Release 1.0
     - 11 pass, ``single_tone`` fails ``u_solver.sums_order_range`` once, at 50,088.483 ns
     - 12 pass
   * - ECO 1
     - 11 pass, ``single_tone`` fails ``u_solver.sums_order_range`` once, at 50,088.483 ns
     - 12 pass
   * - Speed grade 1250
     - 11 pass, ``single_tone`` fails ``u_solver.sums_order_range`` once, at 45,904.400 ns
     - 12 pass

.. code-block:: text

   ASSERTIONS FAIL: 4 of 48 runs, 4 copies of 12 cases
   ASSERTIONS PASS: 48 runs, 4 copies of 12 cases

``make assertions-bad`` applies ``tests/cases/assertion_consequent_broken.patch``
to a copy of release 1.0, which bounds the solver's divisor at 2^30 instead
of 2^46. The check failed in the 10 cases that solve an order, naming
``u_solver.divisor_range`` in each, and passed ``bin64`` and ``zero``, as
expected. The check was also seen to fail with the cell models left out
(every run an elaboration error), with a 0.1 s time-out, with the simulator
off the path, and on a summary with a log removed, an assertion report cut
short, an unknown error line and a case left out.

``make assertions`` took 4.1 s of wall time with 8 jobs after the change
and 4.3 s before it, the three copies built again included (about 24 s of
processor time), and 3.5 s with the copies in place. ``make
assertions-bad`` took 2.1 s and ``make assertions-trace`` 1.4 s.

After the change, ``signoff run signoff/hopak_mmt.toml --only
lock,design,bench`` passed on release 1.0 (bench 17 of 17, 70 s), and so did
``--only coverage,mutants`` (lines 99.5%, branches 98.4%, mutants 29 of 30
and 19 of 20 in control, survivors 7 and 95, 3.6 minutes). The
four-state reset check, the comparison of release 1.3 with release 1.1 and
the gate check passed.

Run 11
------

``make signoff`` on a clean checkout of ``cc042a8`` rebuilt every release
from the changed RTL. ``make release-digests`` held the final DEFs of
releases 1.0 to 1.3, the hand-offs of releases 1.1 to 1.3 and the four
synthesized netlists against run 8's, run 9's and run 10's digests, and the
assertion check and its bad case passed again there
(``19_release_1_4.rst``).

Not run
-------

* The assertions are checked only in the simulator. The sign-off bench
  builds in Verilator without assertions.
