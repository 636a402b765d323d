Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (SS)
     - TNS
     - Worst hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial synthesis, two lanes
     - ``cddc88b``
     - synthesis
     - met (estimate)
     - 0
     -
     -
     -
     - 8,240
   * - trial synthesis, one lane
     - ``a530186``
     - placement
     - met (estimate)
     - 0
     -
     -
     -
     - 7,317
   * - sign-off run 1
     - ``a530186``
     - GDS, whole sign-off
     - +84.7 ps
     - 0
     - -54.5 ps (``shift``)
     - 0
     - 167
     - 8,570
   * - sign-off run 2
     - ``51b9fd7``
     - GDS, whole sign-off
     - +61.8 ps
     - 0
     - +4.6 ps
     - 0
     - 0
     - 8,566
   * - sign-off run 3, ``make signoff`` from a clean checkout
     - ``101614a``
     - GDS, whole sign-off, own checks
     - +65.8 ps
     - 0
     - -8.2 ps (``shift`` FF, 11 endpoints)
     - 0
     - 0
     - 8,574
   * - sign-off run 4, ``SIGNOFF PASS``
     - ``8c2187b``
     - GDS, whole sign-off, own checks
     - +63.1 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 8,599
   * - sign-off run 5, ``SIGNOFF PASS``, last bench
     - ``7667b32``
     - GDS, whole sign-off, own checks
     - +63.1 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 8,599
   * - sign-off run 6, ``SIGNOFF PASS``, ``make signoff`` from a clean checkout
     - ``07ac84f``
     - GDS, views, whole sign-off, own checks
     - +63.1 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 8,599
   * - sign-off run 7, ``SIGNOFF PASS``, nothing pending, ``make signoff`` from a clean checkout
     - ``7847ef9``
     - GDS, views, whole sign-off, own checks
     - +100.1 ps
     - 0
     - +8.0 ps (``shift`` FF)
     - 0
     - 0
     - 8,606
   * - release 1.0, ``--release`` on run 7's build, ``SIGNOFF PASS``
     - ``7847ef9``
     - whole sign-off with the release bars, hand-off views
     - +100.1 ps
     - 0
     - +8.0 ps (``shift`` FF)
     - 0
     - 0
     - 8,606

   * - sign-off run 8, ``make signoff`` from a clean checkout, release 1.0 rebuilt, ``SIGNOFF PASS``
     - ``a25c397``
     - GDS, views, whole sign-off, own checks
     - +100.1 ps
     - 0
     - +8.0 ps (``shift`` FF)
     - 0
     - 0
     - 8,606
   * - sign-off run 8, ECO 1 on release 1.0's routed database, ``SIGNOFF PASS``
     - ``a25c397``
     - ECO, GDS, views, whole sign-off, own checks
     - +100.1 ps
     - 0
     - +8.0 ps (``shift`` FF)
     - 0
     - 0
     - 8,607
   * - release 1.1, ``--release`` on run 8's ECO build, ``SIGNOFF PASS``
     - ``a25c397``
     - whole sign-off with the release bars, hand-off views
     - +100.1 ps
     - 0
     - +8.0 ps (``shift`` FF)
     - 0
     - 0
     - 8,607
   * - opening timing, release 1.1's layout of run 8 at ``clk_adc`` 800 ps, flow parasitics
     - ``3a5b9c8``
     - timing only
     - -92.3 ps (57 endpoints)
     - -2.1 ns
     - +8.2 ps (FF)
     -
     -
     - 8,607
   * - sign-off run 9, release 1.0, ECO 1 and the speed grade 1250, ``SIGNOFF PASS`` at all three
     - ``3a5b9c8``
     - speed grade: synthesis at 800 ps, GDS, views, whole sign-off, own checks
     - +77.7 ps
     - 0
     - +8.4 ps (FF)
     - 0
     - 0
     - 8,667
   * - release 1.2, ``--release`` on run 9's speed-grade build, ``SIGNOFF PASS``
     - ``3a5b9c8``
     - whole sign-off with the release bars, hand-off views
     - +77.7 ps
     - 0
     - +8.4 ps (FF)
     - 0
     - 0
     - 8,667
   * - release 1.3 layout 1, macro gates, working tree
     - ``ecc6bb0``
     - clock tree (stopped in the crossing step)
     -
     -
     -
     -
     -
     -
   * - release 1.3 layouts 2 and 3, crossing step repaired, gates beside their pins
     - working tree before ``de970d7``
     - GDS (flow); macro clock pins up to 365 and 382 ps
     - met (flow)
     - 0
     -
     - 0
     -
     -
   * - release 1.3 layout 4, root buffers behind the macro gates removed, whole sign-off in the working tree
     - ``de970d7``
     - GDS, whole sign-off (``record`` alone failed)
     - +105.9 ps
     - 0
     - +7.3 ps (FF)
     - 0
     - 0
     - 8,662
   * - release 1.3 layout 5, register gates at their banks, scratch build
     - ``ca248ef``
     - GDS (flow), own checks; ``clk_adc`` 368.4 ps after the tree
     - met (flow)
     - 0
     -
     - 0
     -
     -
   * - release 1.3 layout 6, register gates at the root fence, whole sign-off in the working tree
     - ``2c6061c``
     - GDS, whole sign-off (``record`` alone failed)
     - +88.3 ps
     - 0
     - +8.4 ps (FF)
     - 0
     - 0
     - 8,611
   * - sign-off run 10, releases 1.0, 1.1, 1.2 and 1.3, ``SIGNOFF PASS`` at all four
     - ``2005608``
     - release 1.3: synthesis, GDS, views, whole sign-off, own checks
     - +88.3 ps
     - 0
     - +8.4 ps (FF)
     - 0
     - 0
     - 8,611
   * - release 1.4 layout 1, spares fixed through the tree
     - working tree before ``ee2f36e``
     - GDS (flow), own checks; ``clk_adc`` 356.6 ps after the tree
     - met (flow)
     - 0
     -
     - 0
     -
     -
   * - release 1.4 layout 2, spares released for the tree builder
     - working tree before ``ee2f36e``
     - GDS (flow), spare check; ``clk_adc`` 353.4 ps after the tree, 59 cells out of reach
     - met (flow)
     - 0
     -
     - 0
     -
     -
   * - release 1.4 layouts 3 and 4, design locked at the spare stage, groups added for coverage, whole sign-off in the working tree
     - ``ee2f36e``
     - GDS, whole sign-off (``record`` alone failed), own checks
     - +87.3 ps
     - 0
     - +3.0 ps (FF)
     - 0
     - 0
     - 8,741
   * - sign-off run 11, releases 1.0 to 1.4, ``SIGNOFF PASS`` at all five
     - ``cc042a8``
     - release 1.4: GDS, views, whole sign-off, own checks
     - +87.3 ps
     - 0
     - +3.0 ps (FF)
     - 0
     - 0
     - 8,741
   * - sign-off run 12, release 1.5 on run 11's build, ``SIGNOFF OPEN``
     - ``21bc864``
     - release 1.5: metal ECO, GDS, views, whole sign-off, own checks
     - +87.3 ps
     - 0
     - +3.0 ps (FF)
     - 0
     - 0
     - 8,741
   * - sign-off run 13, releases 1.0 to 1.5 from a clean checkout, ``SIGNOFF PASS`` at five, release 1.5 open
     - ``c3d834e``
     - release 1.5: metal ECO, GDS, views, whole sign-off, own checks
     - +87.3 ps
     - 0
     - +3.0 ps (FF)
     - 0
     - 0
     - 8,741
   * - release 1.5's reference with release 1.3's operator record, ``equiv`` and ``rtl`` on run 13's layout
     - ``643306c``
     - release 1.5: sign-off ``--only equiv,rtl``
     - +87.3 ps
     - 0
     - +3.0 ps (FF)
     - 0
     - 0
     - 8,741
   * - release 2.0 layout L1, release 1.0's settings on the derived die
     - ``96ebb87``
     - release 2.0: routed, own checks
     - +74.0 ps
     - 0
     - +5.9 ps (FF)
     - 0
     - 0
     - -
   * - release 2.0 layout L2, low-Vt macro clock gates
     - ``266ed61``
     - release 2.0: routed, own checks
     - +78.7 ps
     - 0
     - +5.8 ps (FF)
     - 0
     - 0
     - -
   * - release 2.0 layout L3, SLVT root buffer, whole sign-off trial
     - ``de3be9c``
     - release 2.0: routed, own checks, whole sign-off
     - +51.7 ps
     - 0
     - +7.8 ps (FF)
     - 0
     - 0
     - 9,782
   * - sign-off run 14, release 2.0 on the working build, ``SIGNOFF PASS``
     - ``94779a1``
     - release 2.0: whole sign-off with ``--record``, release run
     - +51.7 ps
     - 0
     - +7.8 ps (FF)
     - 0
     - 0
     - 9,782
   * - sign-off run 16, ``make signoff`` from a clean checkout, and release 2.0's release run, ``SIGNOFF PASS``
     - ``935bef0``
     - releases 1.0 to 2.0: whole sign-off with ``--record`` and own checks; release 2.0's release run
     - +51.7 ps (2.0)
     - 0
     - +7.8 ps (FF, 2.0)
     - 0
     - 0
     - 9,782
   * - sign-off run 17, release 2.1, ``SIGNOFF PASS``, and its release run
     - ``81962b3``, release run ``0e4bda3``
     - GDS, whole sign-off with ``--record``, own checks
     - +85.3 ps
     - 0
     - +8.9 ps (FF)
     - 0
     - 0
     - 9,840
   * - sign-off run 18, release 1.6, ``SIGNOFF PASS``, and its release run
     - ``0ee571b``, release run ``0e4bda3``
     - GDS, whole sign-off with ``--record``, own checks
     - +97.4 ps
     - 0
     - +7.3 ps (``shift`` FF)
     - 0
     - 0
     - 8,733
   * - sign-off run 19, ``make signoff`` on the working build, releases 1.0, 1.2 to 1.4, 2.0, 1.6 and 2.1 ``SIGNOFF PASS``
     - ``1a7f624``
     - releases 1.0 to 2.1: whole sign-off and own checks, release 1.1's final DEF as reference
     - +51.7 ps (2.0)
     - 0
     - +3.0 ps (1.4)
     - 0
     - 0
     - as runs 16 to 18

Records, one a run: ``01_trial_synthesis.rst`` (both trial syntheses),
``02_first_signoff.rst`` (run 1), ``03_second_signoff.rst`` (run 2),
``04_third_signoff.rst`` (run 3), ``05_fourth_signoff.rst`` (run 4),
``06_fifth_signoff.rst`` (run 5), ``07_clean_signoff.rst`` (run 6),
``08_closing_signoff.rst`` (run 7), ``09_release.rst`` (release 1.0),
``10_eco1_signoff.rst`` (run 8, release 1.0 and ECO 1),
``11_release_1_1.rst`` (release 1.1), ``12_speed_grade_1250.rst`` (the
opening timing and run 9, release 1.0, ECO 1 and the speed grade) and
``13_release_1_2.rst`` (release 1.2). ``signoff.csv`` holds the figures of
run 8 for both configurations as the sign-off command recorded them
(``--record``); those of ``hopak_mmt`` equal run 7's. ``layout.png`` is the
final layout of ECO 1 in run 8, drawn by the ECO's picture step.
``crossings.rst`` is the crossing report of run 7's layout, written by
``make crossing-report`` on the release 1.0 build, and
``crossings_excerpt.txt`` its summary lines. ``crossings_eco1.rst`` and
``crossings_eco1_excerpt.txt`` are the same report of the ECO layout in run
8.
Run 9 added the speed grade's rows to ``signoff.csv`` and left the others
unchanged. ``opening_1250.rst`` is the opening timing table of release 1.1's
layout at 800 ps, written by ``make sg1250-opening`` in run 9.
``crossings_1250.rst`` and ``crossings_1250_excerpt.txt`` are the crossing
report of the speed grade's layout in run 9, and ``layout_1250.png`` its
final layout. ``release_digests.sha256`` holds run 8's digests of release
1.0's and 1.1's final DEFs and release 1.1's hand-off files but the GDS, for
``make release-digests``, and run 9's of release 1.2's final DEF and hand-off.
``14_opening_power.rst`` is the power breakdown of release 1.1 in run 9,
``15_low_power_1_3.rst`` the record of release 1.3's layouts and
``16_release_1_3.rst`` that of run 10 and release 1.3's release run. Run 10
added release 1.3's rows to ``signoff.csv`` and left the others unchanged.
``power_1_3.rst`` is release 1.3's power beside release 1.1's, written by
``make lp-power`` in run 10. ``crossings_lp.rst`` and
``crossings_lp_excerpt.txt`` are the crossing report of release 1.3's
layout in run 10, and ``layout_lp.png`` its final layout.
``17_assertions_at_reset.rst`` records the assertions' change to the sampled
reset, and ``assertions_reset_excerpt.txt`` is its edge table at the
converter reset, written by ``make assertions-trace``.
``18_spare_cells.rst`` is the record of release 1.4's layouts and
``19_release_1_4.rst`` that of run 11 and release 1.4's release run. Run 11
added release 1.4's rows to ``signoff.csv`` and left the others unchanged.
``crossings_spare.rst`` and ``crossings_spare_excerpt.txt`` are the crossing
report of release 1.4's layout in run 11, ``spare_map_excerpt.txt`` the head
of its spare map, and ``layout_spare.png`` its final layout with the spare
groups marked. ``release_digests.sha256`` now also holds run 10's digests of
release 1.3's final DEF and hand-off and of the synthesized netlists of
releases 1.0 to 1.3.
``20_release_1_5.rst`` is the record of release 1.5, the metal-only ECO of
the coefficient hold, and of run 12, its sign-off on run 11's build, which
ended ``SIGNOFF OPEN`` with three rows in ``signoff/pending``. Run 12 added
release 1.5's rows to ``signoff.csv``. ``crossings_eco2.rst`` and
``crossings_eco2_excerpt.txt`` are the crossing report of its layout,
``clock_leaves_eco2.rst`` the clock arrivals of release 1.4's and release
1.5's layouts, ``mask_list_eco2.txt`` the mask list, ``spare_map_eco2_excerpt.txt``
the used spares of its spare map and ``layout_eco2.png`` its final layout.
``release_digests.sha256`` now also holds run 11's digests of release 1.4's
final DEF and hand-off.
``21_release_1_5_signoff.rst`` is the record of run 13, ``make signoff`` on
a clean checkout, with release 1.5 made again at the RTL's polarity and with
held wires, and of its release run. Run 13 renewed every row of
``signoff.csv``. ``crossings_eco2.rst``, ``crossings_eco2_excerpt.txt``,
``clock_leaves_eco2.rst``, ``mask_list_eco2.txt``,
``spare_map_eco2_excerpt.txt`` and ``layout_eco2.png`` now come from run 13,
and ``reroute_eco2.txt`` is its net-by-net comparison with release 1.4's
final DEF, written by ``make eco2-reroute``.
``22_release_1_5_reference.rst`` is the record of release 1.5's
equivalence trial with a reference that follows release 1.3's operator
record. ``23_release_2_0.rst`` is the record of release 2.0's layouts L1 to
L3 and of run 14, its sign-off on the working build with ``--record``,
which added release 2.0's rows to ``signoff.csv``, and of its release run.
``layout_2l.png``, ``layout_2l_lanes.png`` and ``layout_2l_density.png``
(placement with the lanes coloured, and cell density in 5 um bins),
``crossings_2l.rst`` with ``crossings_2l_excerpt.txt`` and
``power_2_0.rst`` (``make 2l-power``) come from layout L3, which run 14
signed. The ECO stage's setup figure of L3 (+35.8 ps) was the flow's
estimate; sign-off's is +51.7 ps.
``24_clean_signoff_2_0.rst`` is the record of run 15, ``make signoff`` on a
clean checkout of ``94779a1`` with releases 1.0 to 2.0, which renewed every
row of ``signoff.csv``.
``25_release_2_0_release.rst`` is the record of run 16, ``make signoff`` on a
clean checkout of ``935bef0``, with release 2.0's bench taking the odd-bin
case in its folded run, and of release 2.0's release run on its build.
``release_2_0_excerpt.txt`` is that release run's list of checks.
``release_digests.sha256`` now also holds run 16's digests of release 2.0's
final DEF, synthesized netlist and hand-off. ``signoff.csv`` came out of run
16 unchanged.
``26_releases_1_6_2_1.rst`` is the record of releases 1.6 and 2.1, the
enable and reset mends laid out again from the RTL, and of runs 17 and 18,
their first sign-off runs with ``--record``, which added their rows to
``signoff.csv``, and their release runs. ``release_1_6_excerpt.txt`` and
``release_2_1_excerpt.txt`` are the release runs' lists of checks, and
``layout_r16.png`` and ``layout_r21.png`` the final layouts with the spare
groups. ``release_digests.sha256`` now also holds the final DEFs,
hand-offs and synthesized netlists of releases 1.6 and 2.1.
