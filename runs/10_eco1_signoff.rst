ECO 1: release 1.0 and the two-cycle strobe, signed off from a clean checkout
=============================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
``a25c397`` (run 8, 42 minutes on 15 cores). It rebuilt release 1.0 to GDS
with its own checks and sign-off, then made ECO 1 on release 1.0's routed
database in ``build/eco1``, ran the own checks on the ECO layout, the
strobe's timing before and after, the two ECO bad cases, and the sign-off
command with ``signoff/hopak_mmt_eco1.toml``. Both configurations ended
``SIGNOFF PASS``, every own check passed, and ``signoff/pending`` is empty.

.. code-block:: text

   SIGNOFF PASS hopak_mmt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ...
   PASS  frozen       6 of 6 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 352 s
   PASS  gatesim      24 of 24 items passed, 574 s
   PASS  drc          3 of 3 items passed, 625 s
   PASS  mutants      2 of 2 items passed, 660 s
   PASS  rtl          7 of 7 items passed, 846 s
           note: not a full proof: 564 of 34302 compare points rest on 20000 random cycles
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS hopak_mmt_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.0 rebuilt unchanged. Its final DEF's SHA-256 begins
``02d59ff1``, as in run 7, and its 18 recorded figures equal run 7's in
``runs/signoff.csv``. ``record`` is not applicable in a run that writes the
file; the release run compares against it.

The ECO
-------

The patched copy synthesized to 48,870 cells (48,820 for release 1.0) with
the same 11,002 registers, macros and clock gates, and was proved equal to
the patched RTL. The cone of ``u_coef_out.coef_load`` in the patched
netlist has eight gates, fed by ``phase[0]``, ``phase[1]``, the synchronized
converter reset, ``update`` and ``coef_load``. From the script's log:

.. code-block:: text

   ECO registers: 11002 in the release, 11002 in the patched netlist
   ECO input: _2378_ taken from net1856, u_clock_reset.adc_reset$_DFF_P_ QN
   ECO input: _2965_ taken from net3027, u_clock_reset.phase\[0\]$_DFFE_PP_ QN, inverted
   ECO input: _2967_ taken from _2952_, u_clock_reset.phase\[1\]$_DFFE_PP_ QN, inverted
   ECO added: eco1_coef_load_1 AND3x1_ASAP7_75t_L for u_coef_out._0374_
   ECO added: eco1_coef_load_2 AO21x1_ASAP7_75t_R for u_coef_out._0373_
   ECO added: eco1_coef_load_3 INVx1_ASAP7_75t_SL for _5284_
   ECO added: eco1_coef_load_4 INVx1_ASAP7_75t_R for u_coef_out._0264_
   ECO added: eco1_coef_load_5 OR3x1_ASAP7_75t_L for u_coef_out._0263_
   ECO fill removed: 17 cells within 8.640 um of the register
   ECO rerouted: 12 nets
   ECO figures: added=5 removed=0 resized=0 rerouted=12 fill_removed=17

The reset buffer and the two phase inverters of the cone were taken from
nets that the release already drives. The inverter of ``coef_load`` was
copied, because the release's only inverted copy feeds the pin's output
buffer. The router reported no violation. The ECO stage then found nothing
to repair at the sign-off corners and copied the database, so ``flow/eco.tcl``
has still repaired no real layout. The ECO's final DEF is the same, byte for
byte, as in the trial run of the same scripts before this one (SHA-256
begins ``257ced88``).

.. list-table:: Frozen figures against the goals set from the cone
   :header-rows: 1

   * - Figure
     - Goal
     - Run 8
   * - ``cells_added``
     - at most 8
     - 5
   * - ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - 0, 0, 0
   * - ``nets_rerouted``
     - at most 14
     - 12
   * - ``[frozen]`` ports, pins, pin order, outline, clock tree, placement
     - no change
     - no change

No cell was removed, so ``[frozen]`` names no exception. Sign-off does not
count fill cells; the 17 taken out and those put back are not in these
figures.

Strobe timing
-------------

From ``make eco1-timing``, with the flow's parasitics, worst slack in ps,
release 1.0 / release 1.1:

.. list-table::
   :header-rows: 1

   * - Path
     - SS
     - TT
     - FF
   * - Setup into ``u_coef_out.coef_load``
     - 573.6 / 521.2
     - 668.5 / 627.3
     - 718.9 / 685.2
   * - Hold into it
     - 91.8 / 92.3
     - 67.8 / 60.3
     - 49.2 / 39.4
   * - Setup at the pin (400 ps output delay)
     - 239.1 / 223.2
     - 315.7 / 305.1
     - 358.2 / 350.8
   * - Hold at the pin
     - 169.9 / 183.7
     - 115.0 / 123.7
     - 82.1 / 88.0

The block's worst slacks are release 1.0's but one: setup at SS
+100.1 ps, hold at SS, TT and FF +27.5, +17.0 and +8.3 ps in ``func`` and
+27.5, +16.0 and +8.0 ps in ``shift``. In release 1.0 the worst ``shift``
hold at SS was +26.7 ps, from ``adc_valid`` to
``u_capture.sample_valid``, a path that the ECO does not touch. The ECO
run's report names only its new worst path, so that path's slack after the
ECO is not known, and the cause of the change was not traced. The crossing report of the ECO layout
(``runs/crossings_eco1.rst``) differs from release 1.0's only in
``clk_d4->clk_adc``, where ``update`` now also reaches the new cone: setup
+387.4 to +382.3 ps and hold +91.8 to +95.3 ps at SS.

Own checks and bad cases
------------------------

On the ECO layout: four-state reset (5,390 checks), SLVT 3.8% synthesized
and 6.4% final, clock tree and crossings at SS, TT and FF (insertion at SS
308.8 ps for ``clk_adc``, skew 22.7 ps), keep-out, scan shift through all 16
chains of the final netlist, views, the transform handshake in all 12 bench
runs and the final floorplan rules (15 of 15) passed.

``make eco1-registers-bad`` stopped at the register comparison:

.. code-block:: text

   ECO register only in the release: u_coef_out.coef_load$_DFF_P_
   ECO register only in the patched netlist: u_coef_out.coef_load$_DFFE_PP_
   eco1-registers-bad: the ECO stopped at the register comparison as expected

``make eco1-bench-release`` ran the patched bench on release 1.0's RTL.
Every one of the 12 runs failed with both the width message and a sampler
message, for example ``update 1: strobe width 1, expected 2 clk_adc cycles``
and ``update 1: back-end sampler on odd clk_adc edges took 0 strobes for 1
updates``.

Not covered
-----------

- No drawn mutant touches the new next-state expression. The run on
  release 1.0's RTL stands in for the mutant that restores it.
- The copy-cycle reset is tried at one point, 0.4 of a period after edge
  ``4k+2``, and only in ``reset_adc``, whose case gives a predictable
  interval between strobes. With another case the run may miss its window,
  which it reports as a failure.
- Toggle coverage is not measured, as for release 1.0.
- The equivalence of the final netlist with the RTL rests on random cycles
  for 564 of its 34,302 compare points, all in the butterfly's
  ``high_result``. Equivalence with the synthesized netlist is a full proof.
