Release 1.1: release sign-off of ECO 1 and the hand-off views
=============================================================

Release 1.1 was signed off on the build of run 8, the clean checkout of
commit ``a25c397`` that ``make signoff`` had just passed at both
configurations (``10_eco1_signoff.rst``). On that build
``signoff run signoff/hopak_mmt_eco1.toml --release`` held the release bars,
with nothing open, in 13 minutes.

Verdict: ``SIGNOFF PASS``, 30 checks passed. ``record`` passed 20 of 20
against the figures that run 8 had written to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        17 of 17 items passed, 138 s
   PASS  slack        42 of 42 items passed, 163 s
   PASS  frozen       6 of 6 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 334 s
   PASS  drc          3 of 3 items passed, 547 s
   PASS  mutants      2 of 2 items passed, 589 s
   PASS  ir           2 of 2 items passed, 703 s
   PASS  rtl          7 of 7 items passed, 746 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hopak_mmt_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Hand-off views
--------------

``make eco1-handoff`` reused the ECO build and collected the views of
release 1.1 in ``build/eco1/handoff``: the GDS, the abstract LEF, Liberty at
SS, TT and FF, the final netlist, SPEF, the flat constraints of ``func`` and
``shift``, and the chain report. ``make check-views`` had passed on them in
run 8's own checks:

.. code-block:: text

   PASS lib_corners_coef_load: clk_adc to coef_load: FF 237.7, TT 312.38, SS 445.22 ps
   check_views: 0 failed

Release 1.0's figures for the same arc are 231.23, 303.07 and 431 ps. The
LEF, both constraint files and the chain report are the same files as
release 1.0's. The Liberty tables were compared value by value with release
1.0's: the arcs to ``coef_load`` grow by up to 15.8 ps at SS, 10.1 ps at TT
and 7.1 ps at FF, and no other value moves by more than 1.1 ps (a few
``coef_gain`` bits beside the rerouted nets).

Release 1.0 after the ECO
-------------------------

``make handoff`` then built release 1.0's hand-off in ``build/handoff``
from ``build/pnr``, after the ECO's build. ``make handoff-compare`` held it
against the release 1.0 hand-off that an earlier clean checkout of commit
``7847ef9``'s layout had built:

.. code-block:: text

   same shapes hopak_mmt.gds
   same adb1fdec0893c5e4 hopak_mmt.lef
   same 66061733f3b2ec19 hopak_mmt.spef
   same 303a1d8c6b34b9c3 hopak_mmt.v
   same b9e8a2a8f15885fd hopak_mmt_ff.lib
   same 6626de94c785d664 hopak_mmt_func.sdc
   same 9b1dc1bc4dfbf69c hopak_mmt_shift.sdc
   same abd44341568dbabf hopak_mmt_ss.lib
   same b812f9dd6f49f1e8 hopak_mmt_tt.lib
   same a0380b40524aa07e scan_chains.txt

The GDS is compared by its shapes, since the writer dates every cell. Held
against release 1.1's hand-off, the same target fails on the GDS, SPEF,
netlist and the three Liberty views, and passes the LEF, both constraint
files and the chain report.

Not run for the release: antenna checks (the kit has none), device-level LVS
(the kit has no deck), and SRAM timing beyond the typical views.
