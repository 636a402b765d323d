Sixth whole sign-off run: make signoff from a clean checkout, signed off
=======================================================================

Commit ``07ac84f`` was cloned into an empty folder, with ``build`` a link to
an empty cache folder, and ``make signoff`` was run there. It synthesized the
RTL, laid the block out to GDS, drew the pictures, wrote the hand-off views
and the abstract, ran every own check (``make checks``, ``check-floorplan``,
``check-final``) and then the whole sign-off command, in 17 minutes. The
final DEF is byte for byte the one of runs 4 and 5.

Verdict: ``SIGNOFF PASS``, 28 checks passed, and ``record`` passed 20 of 20
against ``runs/signoff.csv``. The folder has no copy of the locked limits
beside it, so ``lock`` did not apply there; it passes in the working copy
(runs 4 and 5). ``make signoff`` exited 0.

.. code-block:: text

   XCHECK PASS: 5390 checks, no unknown control output
   SCAN PASS: 16 chains, 1791 bits compared
   check_views: 0 failed
   FAIL scan_balance: longest 733, shortest 522          (listed in signoff/pending)
   PASS  slack        42 of 42 items passed, 176 s
   PASS  mutants      2 of 2 items passed, 615 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hopak_mmt: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults
