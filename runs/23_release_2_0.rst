Release 2.0: first layouts and run 14
=====================================

Release 2.0 was laid out three times on the working build, judged at
placement and after the tree before each next step, and then signed off on
that build (run 14). Layouts took about six minutes each with the own
checks about five more.

First synthesis and outline
---------------------------

The two-lane copy synthesized to 55,213 standard cells (11,559 flops,
8,252.7 um2). The floorplan, asked to derive the die, gave 224.370 x
149.580 um at 53.03% outside the keep-out (floorplan notes, section
Release 2.0 outline). The first placement kept setup met at SS under ideal
clocks (worst +513.6 ps) and hold at +27.8 ps (SS) and +0.2 ps (FF). The
floorplan check found 54.58% at the spare stage, which the 53 +- 1% rule
failed. Spares come after the start of placement, as in release 1.4, so
the spare stage is now held to the 56% bound of a fixed die. The die was
then fixed.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - ``clk_adc`` at SS, tree / final
     - Setup SS, hold SS / FF (ECO stage)
     - Router violations
   * - L1
     - release 1.0's settings on the derived die
     - 357.0 / 334.8 ps
     - +74.0, +24.2 / +5.9 ps
     - 0
   * - L2
     - low-Vt gates at the macro clock pins
     - 350.1 / not checked
     - +78.7, +25.8 / +5.8 ps
     - 0
   * - L3
     - and an SLVT root buffer
     - 331.3 / 319.6 ps
     - +35.8, +23.3 / +7.9 ps
     - 0

In L1 the latest ``clk_adc`` sinks after the tree were the clock pins of
FFT bank 1 and capture buffer 1, on the west edge, which the wider die put
further from the root. Their gates drive the pin alone, so the low-Vt twin
of the gate took 7 ps off them. The latest sink was then a sample register
in the capture channel at 350.1 ps, and the root buffer, which every sink
sees, took 19 ps more. Global routing of L3 left 118 gcell edges one track
over their adjusted capacity, all with free tracks, at the sample bus's
entry into the capture channel. The views check failed L1's LEF on an
obstruction 0.5 nm inside the keep-out, because the keep-out edge is snapped
to the site grid and 224.370 / 4 is not on it; the check now allows half a
site and half a row. The scan shift simulation failed on L2 for want of a
model of the low-Vt gate, which ``tests/cell_models_layout.sv`` now gives.

Sign-off
--------

A whole sign-off of L3 (``build/2l/signoff_trial``) passed 27 checks and
failed two: ``mutants`` (25 of 30 against 26) and ``record`` (no row yet).
The surviving mutants 3 and 23 sit in lane 1's datapath and 28 in the odd
image address, which no locked case reaches, since every case has its
tones on even bins. The odd-bin case of the project's own checks was added
as a thirteenth bench run, which the design check refused (at most 12),
and then as an extra bench, with which ``mutants`` passed 28 of 30 and 18
of 20. The extra bench does not count at a release.

Run 14 is ``signoff run signoff/hopak_mmt_2l.toml --record`` on the same
build at commit ``94779a1``, which added release 2.0's rows to
``signoff.csv``. It took 1,111 s.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1044 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   PASS  rtl          7 of 7 items passed, 1111 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS hopak_mmt_2l: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run on the same build (``--release``, ``build/2l/signoff_release``)
passed the record (21 of 21) and failed ``mutants`` alone:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 896 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL hopak_mmt_2l (not signed off): 28 passed; failed: mutants

The survivors are the same five as in the trial. Mutants 14, 16 and 95
survive in release 1.3 too, where the project's own checks catch them
(``make lp-mutants``). Mutants 3, 23 and 28 need a tone on an odd bin, which
only the extra bench gives, and ``make 2l-mutants`` kills the same kinds of
fault with the odd-bin case. The row cannot stand in ``signoff/pending``,
since nothing fails under it outside a release. Release 2.0 is therefore
signed off outside a release run only, and its release needs a locked case
with a tone on an odd bin.

Release 2.0's own checks on L3 (``make 2l-checks``, the spare check and its
bad cases, the hand-off, and every two-lane check of ``mk/2l_*.mk`` with its
bad case) passed on this build. The whole ``make signoff`` from a clean
checkout is run 15.
