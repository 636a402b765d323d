Run 16: releases 1.0 to 2.0 from a clean checkout, and release 2.0's release run
=================================================================================

Release 2.0's release run failed ``mutants`` in run 14, because no case of
the design's bench gave lane 1 a tone. The folded run of release 2.0's
design file now takes the odd-bin case after the folded case, from both
resets (``2l/04_bench_cases_in_turn.patch``, ``+case=folded,odd_bins``), so
the bench keeps twelve runs and the odd-bin case counts at a release. The
case is committed in ``tests/cases/odd_bins`` and checked against its
generator byte for byte (``make odd-bins-case``, with an edited copy as its
bad case). The configuration's extra bench and its own die goal were
removed, since the locked limits now hold the outline.

Run 16 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
``935bef0``, started at 14:51. Releases 1.0 to 1.5 ran in sequence as
before. The disk filled during release 2.0's sign-off run, which then ended
in errors (``close for final.def failed``), and the rest of the run was
stopped. After space was freed, release 2.0's sign-off run was made again
on the same build (``signoff run signoff/hopak_mmt_2l.toml --record --out
build/2l/signoff``), followed by ``make 2l-power`` and ``make
release-digests``. Release 2.0's layout and own checks had finished before
the disk filled and were not rerun. The own checks added after ``935bef0``
(``make odd-bins-releases odd-bins-releases-bad`` and ``make 2l-mutants``
with survivors 14 and 16) ran on the same build at ``afbe988``.

.. list-table::
   :header-rows: 1

   * - Release
     - Configuration
     - Verdict in run 16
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
     - ``SIGNOFF OPEN``, 27 passed, ``equiv`` open (46 accumulator bits, 1,188 s)
   * - 2.0 (two lanes)
     - ``signoff/hopak_mmt_2l.toml``
     - ``SIGNOFF PASS``, 27 passed (rerun on the same build)
   * - 2.0, release run
     - ``signoff/hopak_mmt_2l.toml --release``
     - ``SIGNOFF PASS``, 29 passed, in 17 min

The release run was made from the working tree at ``afbe988`` with
``build`` pointing at run 16's build, so that ``lock`` could compare the
project with the locked copy; the configuration and the design's sources
are the same as at ``935bef0``. Its excerpt is
``runs/release_2_0_excerpt.txt``:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 210 s
   PASS  mutants      2 of 2 items passed, 850 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hopak_mmt_2l: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run after run 14
     - Release run after run 16
   * - Mutants caught, all (at least 26 of 30)
     - 25 of 30
     - 28 of 30
   * - Mutants caught, control (at least 14 of 20)
     - 18 of 20
     - 19 of 20
   * - Bench runs, simulation time together
     - 12, 3.4 s
     - 12, 4.6 s (40 s allowed)
   * - Verdict
     - ``SIGNOFF FAIL``
     - ``SIGNOFF PASS``

The survivors are 14 and 16, which change only the power, and 95 in the
control set. ``make 2l-mutants`` kills the two-lane copies of 14 and 16 by
the gate check (13 of 13 runs) and by the comparison (13 of 13 runs), and
``make lp-mutants`` kills 95 with ``check-fft-done`` on release 1.3's copy,
whose ``fft_control.sv`` is the same file.

Release 2.0's final DEF (``84e50af3...``), synthesized netlist and hand-off
are the same files as in runs 14 and 15, so the layout did not change.
``runs/signoff.csv`` came out unchanged. ``make release-digests`` now also
holds release 2.0's final DEF, netlist and hand-off without its GDS, and
matched releases 1.0 to 1.4 and 2.0 on run 16's build. Release 1.5's final
DEF is the same file as in run 13 (``5a84ea79...``).

Not checked in this run: the final "make signoff" verdict line, since the
run was stopped after the disk filled. Every own check of releases 1.0 to
2.0 printed its pass line, and no make step failed before release 2.0's
sign-off run.
