Run 13: releases 1.0 to 1.5 from a clean checkout
=================================================

Run 13 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
``c3d834e`` with an empty build folder, on 15 cores. It took 222 minutes,
with the CI run and release 1.5's release run beside it for part of the
time, and ended "make signoff: an own check or the sign-off command
failed" (Own checks below).
It rebuilt releases 1.0 to 1.4, which ended ``SIGNOFF PASS`` as in run 11
and matched their digests, and made release 1.5 again on release 1.4's
final database. Release 1.5's netlist now holds every new register at the
RTL's polarity, its route held every other wire, and the picture marks the
six spare groups it uses. Release 1.5 ended ``SIGNOFF OPEN`` with 27 checks
passing: ``rtl`` and ``goals``, open in run 12, pass, and ``equiv`` stays
open as a ``tool:`` row, because 45 accumulator bits outside the ECO's cone
stay undecided. Its release run ended ``SIGNOFF FAIL`` on that row alone.

.. list-table::
   :header-rows: 1

   * - Release
     - Configuration
     - Verdict in run 13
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
     - ``SIGNOFF OPEN``, 27 passed, ``equiv`` open

The check ``record`` is not applicable outside a release run, so each
configuration counts one check fewer than in run 11.
``make release-digests`` found the layouts and hand-offs of releases 1.0 to
1.4 and the synthesized netlists unchanged.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 206 s
   PASS  slack        42 of 42 items passed, 208 s
   PASS  gatesim      24 of 24 items passed, 696 s
   PASS  drc          3 of 3 items passed, 757 s
   PASS  routing      5 of 5 items passed, 834 s
   PASS  rtl          7 of 7 items passed, 1019 s
   OPEN  equiv        5 of 6 items passed, 1125 s
           error registers: 45 of 11007 registers' next states are undecided: u_solver.accumulator[10], ...
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN hopak_mmt_eco2 (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record

.. image:: layout_eco2.png
   :width: 480px
   :alt: Release 1.5's final layout with the six used spare groups marked apart from the unused ones

ECO netlist at the RTL's polarity
---------------------------------

Run 12's netlist built the held-bus bit (``u_ahb_regs.config_bus[63]``)
and the staged bit (``u_frame_seq.staged[63]``) on flops whose ``D`` took
an AOI22's output, so each flop held the complement of its register and
``QN`` gave the register's value. Sign-off's comparison paired registers
by their next-state function, found no partner for those two or for the
applied hold that reads them, and reported the 257 registers behind them
as different. The rows of run 12 blamed the comparison, wrongly.

In ``eco/hold_eco.v`` every flop now holds its register's value. ``D``
takes the next value through a spare inverter after the AOI22, and the
register is read through ``QN`` and a second inverter, as the hold register
already was. The register map gives ``inverted`` for all four, and
``scripts/eco_netlist.py`` refuses a flop marked ``same``; run 12's netlist
is the bad case of ``make eco2-bind-bad``:

.. code-block:: text

   eco_netlist: bus_reg holds the complement of u_ahb_regs.config_bus[63] (eco_output same); its D must take the register's next value

The netlist has 33 cells: 11 inverters, 5 AOI22, 6 NAND2, 6 NOR2, one
BUFx3 and 4 flops. The buffer drives the solver's load net
(``u_solver.update`` and three gates of the output step), which runs about
120 um from the NOR2 in ``spare_g49`` down to the update flop. Routed with
the NOR2 alone and every other wire held, that net reached 358.5 ps of slew
against the limit of 320 ps:

.. code-block:: text

   u_solver.update$_DFF_P_/D             320.0  358.5  -38.5 (VIOLATED)
   u_solver._16478_/A3                   320.0  355.4  -35.4 (VIOLATED)

Binding
-------

``scripts/eco_bind.py`` now takes the groups of the first layout first
(``--prefer-groups``, the six groups whose masks already changed in run
12) and improves its three greedy passes by swaps between cells of one type
while the sum of distances falls. Without the preference, the five extra
cells pulled ``spare_g41`` in as a seventh group; with it and the swaps all
33 cells sit in the same six groups, 1,343.6 um of pin distance in all, and
the four flops keep run 12's spares and leaves:

.. code-block:: text

   eco_bind: 33 cells in 6 groups (spare_g48 spare_g49 spare_g56 spare_g64 spare_g72 spare_g73), 4 clock leaves, 1343.6 um in all
   leaf hold_reg (spare_g72_dff1) on hclk leaf clknet_leaf_12__2921_, 40.2 um
   leaf bus_reg (spare_g56_dff1) on hclk leaf clknet_leaf_12__2921_, 47.5 um
   leaf staged_reg (spare_g48_dff1) on clk_d2 leaf clknet_leaf_55__2922_, 17.1 um
   leaf applied_reg (spare_g49_dff1) on clk_d2 leaf clknet_leaf_102__2922_, 35.6 um

Routing with the other wires held
---------------------------------

The bound on rerouted nets was set before the sign-off run from the netlist
and its binding: 33 new nets, 21 design nets read, 6 nets that lose a moved
pin, the 12 tie nets of the six groups and 3 clock leaves, 75 in all
(``signoff/hopak_mmt_eco2.toml``). Three routes were made on release 1.4's
final database, each compared with it net by net:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Router violations, first pass / end
     - Other nets moved
     - Slew misses
   * - Untouched nets dont_touch, 32 cells
     - 13 / 0
     - 3: ``_1772_``, ``net5268``, ``u_ahb_regs._0382_``
     - 0
   * - Untouched nets special, 32 cells
     - 23 / 0
     - 0
     - 4, on the load net
   * - Untouched nets special, 33 cells (the stage)
     - 23 / 0
     - 0
     - 0

Marking the untouched nets dont_touch did not hold them: the router still
moved segments of three neighbours, two of them run 12's. Marked as special
nets for the detailed route, they are fixed shapes to the router, which then
cleared its 23 first-pass violations in five iterations without moving
anything else and did not stall. They are signal nets again before the
database is written.

Each clock leaf kept every wire segment but the one its new branch joins
(``reroute_eco2.txt``, from ``make eco2-reroute``). ``clknet_leaf_102__2922_``
also lost one of its five router patches, a 0.037 x 0.018 um piece of M2,
which the router redraws on every net that it routes:

.. code-block:: text

   PASS leaf clknet_leaf_102__2922_: 136 of 137 wire segments kept, 21 added, 1 of 5 patches redrawn
   PASS leaf clknet_leaf_12__2921_: 6 of 7 wire segments kept, 35 added, 0 of 0 patches redrawn
   PASS leaf clknet_leaf_55__2922_: 122 of 123 wire segments kept, 21 added, 0 of 0 patches redrawn
   reroute_check: 42 nets of the start changed, 33 new, 60813 held unchanged, 0 failed

No touched net entered the clock root fence. Sign-off's ``frozen`` found no
cell added, removed, resized or moved and no base layer changed, and
``goals`` counted 75 rerouted nets against the bound of 75. The mask list
(``mask_list_eco2.txt``) has M2 to M7 and V1 to V6, as in run 12.

Equivalence
-----------

A trial on the new database (``signoff run signoff/hopak_mmt_eco2.toml --only
frozen,equiv,rtl,crossings,goals``, in its own folder) and run 13 gave the
same result. ``rtl`` passed, and ``equiv`` paired every register but left 45
accumulator bits undecided:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 517 s
           note: not a full proof: 567 of 34328 compare points rest on 20000 random cycles (u_fft.u_butterfly.high_result[24], ...)
   OPEN  equiv        5 of 6 items passed, 820 s
           error registers: 45 of 11007 registers' next states are undecided: u_solver.accumulator[10], u_solver.accumulator[11], ...

``points.txt`` of ``equiv`` names ``u_solver.accumulator[5]`` to ``[49]``
and nothing else; the log shows the comparison's SAT sweep (``&fraig`` and
``&sat`` with a conflict limit of 50,000) ending without an answer on them.
Each bit's next state holds the multiply-accumulate
``accumulator_term + (product ^ negate) + negate``, which the ECO does not
touch. The layout keeps release 1.3's synthesis of it, and release 1.5's
resynthesis, the reference of ``equiv``, built it differently, because the
solver's RTL changed around it. A second trial with ``patience = 4`` ran
2,493 s and left the same 45 bits. ``rtl`` decides the ECO's registers and
lets these bits rest on its random runs, as it does the butterfly's.

The row is listed again as ``tool:``, now with the netlist at the RTL's
polarity and the log naming only points outside the ECO. Three other
comparisons were tried on the final netlist with the equivalence checker,
and none decided the accumulator:

.. list-table::
   :header-rows: 1

   * - Comparison
     - Budget
     - Outcome
   * - Register by register against the resynthesis (``make eco2-equiv-map``, run 13)
     - 3,000 s
     - undecided on ``u_solver.accumulator[9]`` to ``[49]`` (41 points), everything else decided
   * - The same, with both syntheses' stages as hints (trial)
     - 1,200 s
     - undecided on ``u_solver.accumulator[8]`` to ``[49]`` (42 points)
   * - Against the RTL, registers free, with release 1.5's or release 1.3's stages as hints, with and without the reset named (trials)
     - 600 s each
     - no relation between the registers found, inconclusive

Reset of the applied hold
-------------------------

The specification now says why a missing converter reset of
``u_frame_seq.hold`` cannot reach a port before the next configuration
write, and the RTL asserts the reset (``hold_cleared``). ``make assertions``
ran every bench case on release 1.5's copy with it, and ``make
eco2-hold-reset-bad`` failed a copy without the reset, as it must:

.. code-block:: text

   eco2-hold-reset-bad: the check failed the copy without the reset, naming hopak_mmt_tb.dut.u_frame_seq.hold_cleared, 3 times after the converter reset during a hold, as expected

Before and after
----------------

Release 1.4's figures are from run 11, release 1.5's from runs 12 and 13
and the own checks on their layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 11)
     - Release 1.5 (run 12)
     - Release 1.5 (run 13)
   * - Power at TT, workload run
     - 37.096 mW
     - 37.101 mW
     - 37.102 mW
   * - Setup at SS, ``func``
     - +87.3 ps
     - +87.3 ps
     - +87.3 ps
   * - Hold at SS / TT / FF, ``func``
     - +24.3 / +13.6 / +3.0 ps
     - +24.3 / +13.6 / +3.0 ps
     - +24.3 / +13.6 / +3.0 ps
   * - ``clk_adc`` / divided clocks at SS, final
     - 327.3 / 332.7 ps
     - 327.3 / 332.7 ps
     - 327.3 / 332.7 ps
   * - ``hclk`` at SS, latest / skew
     - 159.4 / 11.5 ps
     - 164.1 / 6.8 ps
     - 165.5 / 8.0 ps
   * - ``u_frame_seq.hold`` into the solver, setup / hold at SS, TT, FF
     - none
     - 980.9, 145.2 / 1217.7, 82.0 / 1343.8, 44.4
     - 925.1, 152.7 / 1185.0, 86.0 / 1325.7, 49.5
   * - Address path and coefficient handoff, setup at SS
     - 176.3 / 403.5 ps
     - 176.3 / 403.3 ps
     - 176.3 / 403.4 ps
   * - Wire length
     - 433,707 um
     - 434,312 um
     - 434,355 um
   * - Spares in use, groups
     - 0
     - 28, 6
     - 33, the same 6
   * - Nets routed again, bound
     - ``-``
     - 72, 70
     - 75, 75

The applied hold's path into the solver lost 55.8 ps of setup slack at SS
to the buffer and the longer load net, and keeps 925 ps. No crossing
register's clock arrival moved by more than 0.4 ps at any corner
(``clock_leaves_eco2.rst``); the ``hclk`` leaf's port register moved by
14.1 ps at SS, and every port path passes.

Own checks
----------

``make signoff`` ran every own check of release 1.5 on run 13's layout. All
passed but two:

- ``make eco2-checks`` stopped its SLVT check of the synthesized netlist
  with "No rule to make target build/eco2/synth/hopak_mmt.synth.v": on an
  empty build nothing before it had synthesized the patched copy. The other
  checks of the target passed: the four-state reset check (5,390 checks),
  SLVT share of the final layout (6.6%), the clock check at SS, TT and FF
  with the four registers in their domains, the crossing report, the
  keep-out, the scan checks (the four mapped registers out of the chains,
  154 unused spare flops not judged) and the shift simulation of 16 chains
  (1,054 bits), the views, the FFT done check and the final floorplan
  check (16 rules). Commit ``fdc08fc`` makes the target synthesize first,
  and ``make eco2-checks`` on run 13's build at that commit
  passed every check, the SLVT share of the synthesized netlist (4.3%)
  among them.
- ``make eco2-equiv-map``, the stand-in for ``equiv``, ended undecided
  (above), as expected.

The rerouted-net comparison and its bad case, the clock leaves before and
after, the crossing entry against the register map, the register-list
comparison and its bad case, the bad ECO netlists, the bench on release
1.4's function, the spare check with the binding (33 spares bound, 4 flops,
4 registers; coverage 14.63 um) and its bad cases, the mask list and its
bad case, the hand-off (LEF equal to release 1.1's), the assertion check
on release 1.5's copy and ``eco2-hold-reset-bad`` passed.

Release run
-----------

``signoff run signoff/hopak_mmt_eco2.toml --release`` on run 13's build,
started once the layout was written and run beside the stand-in, ended
``SIGNOFF FAIL`` in 19 minutes: 28 checks passed, the record among them
with 20 of 20, and ``equiv`` failed on the 45 accumulator bits, since a
release run allows no open row.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 160 s
   PASS  slack        42 of 42 items passed, 180 s
   PASS  gatesim      24 of 24 items passed, 976 s
   PASS  drc          3 of 3 items passed, 1001 s
   PASS  rtl          7 of 7 items passed, 1113 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   ERROR equiv        5 of 6 items passed, 1015 s
           error registers: 45 of 11007 registers' next states are undecided: u_solver.accumulator[10], ...
   SIGNOFF FAIL hopak_mmt_eco2 (not signed off): 28 passed; failed: equiv; not applicable: lock, antenna, rebuilt, levels, faults

Not run or not checked
----------------------

- No committed check compares the ECO netlist with the RTL before layout.
  Sign-off's ``rtl`` does so on the layout.
- The 45 accumulator bits are not proved equal to the resynthesis. Their
  cone is release 1.4's, whose final netlist was proved equal to release
  1.3's synthesis in run 11, but that is reasoning, not a check.
- CI (``.ci/run``) ran on a clean clone of ``c3d834e`` beside run 13, at a
  lower priority, and passed in 38 minutes.
