Run 12: release 1.5, metal-only ECO 2
=====================================

Release 1.5 adds the coefficient hold (``CTRL[1]``) to release 1.4 on the
metal and via masks alone. The change was made on the build of run 11
(release 1.4 unchanged by digest), at commit ``21bc864`` for the layout and
``signoff run signoff/hopak_mmt_eco2.toml --record`` for run 12. Run 12 ended
``SIGNOFF OPEN``: 26 checks passed, and ``equiv``, ``rtl`` and ``goals`` are
open in ``signoff/pending``.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    9 of 9 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   OPEN  equiv        5 of 6 items passed
           fail registers: 257 of 11004 registers' next states differ from the synthesised netlist
           note: 3 registers of the synthesised netlist have no partner: u_ahb_regs.config_bus[63], u_frame_seq.hold, u_frame_seq.staged[63]
   OPEN  rtl          5 of 6 items passed
   OPEN  goals        7 of 8 items passed
           fail nets_rerouted: 72 (at most 70)
   SIGNOFF OPEN hopak_mmt_eco2 (not signed off): 26 passed; open: equiv, rtl, goals

RTL, bench and netlist
----------------------

The patched copy synthesized to 49,061 cells with 10,994 registers, and
``make eco2-registers`` found exactly the four new registers against release
1.3's 10,990. The synthesized netlist is equivalent to the patched RTL
(``make eco2-synth``), and the four-state reset check passed 5,390 checks.
The bench patch extends the runs ``registers``, ``reset_ahb`` and
``reset_adc``, since the design file allows twelve runs and release 1.3 uses
them all. On the patched RTL all twelve runs pass; on release 1.4's function
(``make eco2-bench-release``) all twelve fail, each on the identifier and the
three hold runs on a load during the hold. Line coverage is 99.48%, branch
coverage 98.61%, and 27 of 30 drawn mutants were caught (control 18 of 20).
The five survivors are release 1.3's, in logic the change does not touch.
The model needed no patch, since a hold loads nothing new.

The ECO netlist (``eco/hold_eco.v``) was written by hand: 24 gates and 4
flops of the spare types, reading 21 nets of release 1.4 that were found by
their function, and moving 14 design pins onto 5 new nets. No committed
check compared the netlist with the RTL before layout.

Binding and routing
-------------------

``scripts/eco_bind.py`` bound the 28 cells in six groups. The first layout
gave each ``hclk`` flop the nearest ungated leaf, which held crossing
registers, because the leaf rule excused port registers before it looked
for crossing ones. With both kinds kept apart, the two ``hclk`` flops share
``clknet_leaf_12__2921_``, the one ``hclk`` leaf with no crossing register
(it clocks one port register).

.. code-block:: text

   eco_bind: 28 cells in 6 groups (spare_g48 spare_g49 spare_g56 spare_g64 spare_g72 spare_g73), 4 clock leaves
   ECO spares: 28 bound, 28 new nets, 3 clock leaves (clknet_leaf_12__2921_ clknet_leaf_55__2922_ clknet_leaf_102__2922_)
   ECO rerouted: 67 signal nets
   ECO fence: no touched net crosses the clock root fence
   ECO worst setup slack 69.6 ps
   ECO worst hold slack ff 3.2 ps

The detailed router cleared its 12 first-pass violations in one iteration.
Each clock leaf kept its wires but one segment (141 of 142, 122 of 123 and
6 of 7 segments), and the branch to the new sink was added. No repair was
needed. The layout has no metal fill, so nothing was refilled.

Sign-off's frozen comparison found no cell added, removed, resized or moved,
and no change in the base layers. 72 nets were routed again, against a
bound of 70 set from the ECO netlist and its binding before the run. The two
nets beyond the bound are register-file nets beside the new wires
(``net5268``, 3 of its 73 segments, and ``u_ahb_regs._0382_``, 4 of 88),
which the router moved to clear the new branches. The mask list from the
two GDS files (``mask_list_eco2.txt``) has M2 to M7 and V1 to V6; M1, V0 and
every base layer are unchanged.

Equivalence
-----------

Sign-off's ``equiv`` and ``rtl`` paired 11,001 of 11,004 registers. Three of
the spare flops that keep their spare names found no partner, so the 257
registers that read the applied ``HOLD`` (``gain``, ``skew``, ``update``) were
reported as different. This is listed as a ``tool:`` row. The stand-in,
``make eco2-equiv-map``, renames the four spares from the register map and
compares the copy register by register with the patched synthesized
netlist. On the first layout's netlist, which differs from run 12's only in
the clock pins of the two ``hclk`` flops, it decided every point but 41 bits
of ``u_solver.accumulator``, which the ECO does not reach and which two
syntheses built differently, and ended undecided after 50 minutes. A second
try of 30 minutes with the syntheses' stages as hints left the same 41
points. It was not run again on run 12's netlist.
Its bad case, a map with two entries swapped, failed naming the four
registers. The comparison of that netlist with the patched RTL, registers free, was
also undecided after 10 minutes. The function of the final netlist rests on the
sign-off gate-level bench (24 of 24 runs), and is not proved.

Before and after
----------------

Release 1.4's figures are from run 11, release 1.5's from run 12 and the own
checks on its layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 11)
     - Release 1.5 (run 12)
   * - Power at TT, workload run
     - 37.096 mW
     - 37.101 mW
   * - Setup at SS, ``func``
     - +87.3 ps
     - +87.3 ps
   * - Hold at SS / TT / FF, ``func``
     - +24.3 / +13.6 / +3.0 ps
     - +24.3 / +13.6 / +3.0 ps
   * - Static IR drop, VDD / VSS
     - 0.58% / 0.61%
     - 0.58% / 0.61%
   * - ``clk_adc`` at SS, final (own check)
     - 327.3 ps
     - 327.3 ps
   * - Divided clocks at SS, final
     - 332.7 ps
     - 332.7 ps
   * - ``hclk`` at SS, final, latest / skew
     - 159.4 / 11.5 ps
     - 164.1 / 6.8 ps
   * - Wire length
     - 433,707 um
     - 434,312 um
   * - Placed cells, spares in use
     - 55,681, 0
     - 55,681, 28

Clock latency of the touched leaves at SS (``clock_leaves_eco2.rst``, from
``make eco2-clock-leaves``, one session a corner on each layout):

.. list-table::
   :header-rows: 1

   * - Leaf
     - Sinks
     - Latest before
     - Latest after
   * - ``clknet_leaf_12__2921_`` (``hclk``)
     - 1 / 3
     - 147.9 ps
     - 164.1 ps
   * - ``clknet_leaf_55__2922_`` (``clk_d2``)
     - 28 / 29
     - 304.7 ps
     - 307.0 ps
   * - ``clknet_leaf_102__2922_`` (``clk_d2``)
     - 29 / 30
     - 308.2 ps
     - 312.9 ps

No crossing register's arrival moved by more than 0.3 ps at any corner
(SS 0.3 ps at ``u_solver.gain[84]``). The ``hclk`` leaf's own register, a
port register, moved by 12.9 ps at SS, and every port path still passes.

Crossing report, worst setup and hold slack at SS / TT / FF in ps
(``crossings_eco2_excerpt.txt``):

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.4
     - Release 1.5
   * - Address path, ``clk_d2`` to ``clk_adc``
     - 176.3, 95.5 / 398.2, 50.5 / 522.9, 23.7
     - 176.3, 95.5 / 398.2, 50.5 / 522.9, 23.7
   * - Coefficient handoff, ``clk_d4`` to ``clk_adc``
     - 403.5, 88.3 / 542.9, 62.0 / 616.7, 46.0
     - 403.3, 88.3 / 542.9, 62.0 / 616.7, 46.0
   * - ``clk_d2`` to ``clk_d4``, all
     - 985.4, 74.6 / 1222.2, 36.1 / 1352.5, 13.0
     - 980.9, 74.6 / 1217.7, 36.1 / 1343.8, 12.9
   * - ``u_frame_seq.hold`` into the solver
     - none
     - 980.9, 145.2 / 1217.7, 82.0 / 1343.8, 44.4

Own checks
----------

``make eco2-checks`` passed on the layout: the reset check, SLVT share
(6.6%), the clock check at SS, TT and FF with the four registers in their
domains, the crossing report, the keep-out, the scan shift simulation of 16
chains (1,054 bits), the views, the FFT done check and the final floorplan
check (16 rules, the chain check accepting exactly the four listed
unscanned flops). The spare check with the binding passed (28 spares
bound, 4 flops, 4 registers), and so did the mask list, the crossing entry
against the register map, the hand-off (LEF equal to release 1.1's) and the
bad cases of every new check.

Not run
-------

``make signoff`` from a clean checkout was not run for release 1.5; releases
1.0 to 1.4 were taken from run 11's build, which ``make release-digests``
holds. The release run on the same build (``signoff run
signoff/hopak_mmt_eco2.toml --release``) ended ``SIGNOFF FAIL`` with 27
checks passing, the record among them, and ``equiv``, ``rtl`` and ``goals``
failing, since the release bars allow no open row.
