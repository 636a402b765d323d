Release 1.5: reference synthesis after release 1.3's operator record
=====================================================================

Release 1.5's layout keeps release 1.3's synthesis of every cone that the
metal ECO does not touch. Run 13 compared it with a plain resynthesis of
the patched RTL, and ``equiv`` left 45 bits of ``u_solver.accumulator``
undecided. The synthesis tool can record how it built each operator and
which polarity each register took, and a later build can follow that
record where the text is the same. This run tries that reference against
run 13's layout, which is unchanged.

Record and reference
--------------------

``make eco2-lp-record`` runs release 1.3's synthesis script unchanged on
release 1.3's copy, in ``build/eco2/lp_record``, and then writes the record
(``choices.txt``, 84 lines). Its netlist equals release 1.3's, built and
released (``cb567597...``), so the record is the one of the netlist in the
layout. Release 1.5's reference is then synthesized from the patched copy
with release 1.3's settings and that record.

The synthesis log counts 81 of 83 operators built as the record tells
(``tools/logs/release_1_5_reference.txt``). The two that were not followed
are the solver's, the last two lines of the record. Their keys and one figure changed,
while their forms are the same, so they are found no more once
the ECO adds the ``hold`` input to the solver. The solver has 12,293 cells
in the reference against 12,089 in release 1.3, and the multiply-accumulate
that feeds ``accumulator`` is planned at 158.9 um2 with its outputs at
3,091 ps, against 157.3 um2 and 3,032 ps in release 1.3.

We also gave the record's two solver lines release 1.5's keys in a copy, so
that all 83 operators followed it. The multiply-accumulate was planned
exactly as without the record (158.9 um2, 3,091 ps) and the solver kept
12,293 cells. The solver's difference therefore does not come from the
operator choices, and the copy was not kept.

Comparison
----------

``signoff run signoff/hopak_mmt_eco2.toml --only equiv,rtl`` on run 13's
final DEF and the new reference (``build/eco2/trial_like``):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 462 s
   OPEN  equiv        5 of 6 items passed, 744 s
           error registers: 46 of 11007 registers' next states are undecided:
             u_solver.accumulator[10], u_solver.accumulator[11], ... and 41 more

.. list-table::
   :header-rows: 1

   * - Reference
     - Operators following release 1.3
     - Registers undecided
     - ``equiv`` time
   * - Resynthesis (run 13)
     - none
     - 45 (``accumulator[5]`` to ``[49]``)
     - 1,125 s
   * - Resynthesis with release 1.3's record (this run)
     - 81 of 83
     - 46 (``accumulator[4]`` to ``[49]``)
     - 744 s

``points.txt`` lists the 46 accumulator bits and nothing else but the
three lockup latches, which only the final netlist has. The comparison's
SAT sweep on the remaining cone (conflict limit 50,000) wrote no answer
before its time ran out. Ports, outputs, clocks, resets and the macro
inputs are proved, and every register pairs.

Verdict
-------

The reference is not built like the layout, since the solver's
multiply-accumulate differs from release 1.3's. The open ``equiv`` row is
therefore a miss of the project, not of the sign-off command, and
``signoff/pending`` says so with its cause and figures. No ``[[retimed]]``
entry or other setting was added. Release 1.5 stays open, and no release
run was made for it. ``make eco2-equiv-map``, the register-map comparison
that stood in for ``equiv``, is no longer part of ``make ci`` or ``make
signoff``: it makes the comparison that ``equiv`` makes and was undecided
on the same bits in run 13.
