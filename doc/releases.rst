Release notes
=============

Hopak-MMT is hardened once, flat in ASAP7, and released in several forms
that share release 1.0's floorplan. Release 1.1 was made from release 1.0 by
an ECO on its routed database. Release 1.2 is a speed grade of release 1.1
at 1.25 GHz on the same outline and pins. Release 1.3, the low-power
release, has release 1.1's function in release 1.1's slot, with gated macro
and register clocks, at 37.1 mW against release 1.1's 62.2 mW. Release 1.4
is release 1.3 with 79 groups of spare cells in its base layers, so that a
later change of function can be made on the metal and via masks alone.
Release 1.5 is the first such change. From release 1.1 on, every release
keeps release 1.1's outline, keep-out, pins and pin order, and its abstract
LEF is release 1.1's byte for byte, so it drops into the same slot.
Release 2.0 is a second product, with two pair-search lanes and an outline
of its own, built from release 1.5's function as RTL. Releases 1.6 and 2.1
mend four faults at the enable and the resets of releases 1.5 and 2.0, and
are laid out again from the RTL in those releases' slots.

Each release has its own sign-off configuration in ``signoff/``, and
``make signoff`` rebuilds and signs off every one of them from a clean
checkout, except releases 1.1 and 1.5. Their ECOs on routed databases are no
longer built, since releases 1.6 and 2.1 need neither. Their scripts and
netlists stay in ``eco/``, ``flow/``, ``mk/`` and ``scripts/``, and run at
commit ``81962b3``, the last at which ``make signoff`` builds them; run 16,
at ``935bef0``, last ran them. The weaknesses listed under a release hold
for the later releases built on it, unless a later section says otherwise.

Sign-off
--------

Releases 2.1 and 1.6 were signed off on the working build, each with a
sign-off run that renewed its rows of ``runs/signoff.csv`` (runs 17 and 18)
and a release run (``runs/26_releases_1_6_2_1.rst``):

.. list-table::
   :header-rows: 1

   * - Release
     - Configuration
     - Verdict
   * - 2.1 (two lanes, mends)
     - ``signoff/hopak_mmt_r21.toml``
     - run 17 ``SIGNOFF PASS``, 29 passed; release run ``SIGNOFF PASS``, 30 passed
   * - 1.6 (one lane, mends)
     - ``signoff/hopak_mmt_r16.toml``
     - run 18 ``SIGNOFF PASS``, 29 passed; release run ``SIGNOFF PASS``, 30 passed

Run 16 ran ``make signoff`` on a clean checkout of commit ``935bef0``. It
rebuilt release 1.0, made ECO 1 on its routed database, built the speed
grade, the low-power release 1.3 and release 1.4 with spare cells, made
release 1.5 on release 1.4's routed database and built release 2.0 from
RTL. Release 2.0's sign-off run was made again on the same build after the
disk had filled during the first (``runs/25_release_2_0_release.rst``).
Release 1.5 is not signed off:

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
   * - 1.2 (speed grade 1250)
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
   * - 2.0 (two lanes)
     - ``signoff/hopak_mmt_2l.toml``
     - ``SIGNOFF PASS``, 27 passed; release run ``SIGNOFF PASS``, 29 passed

Run 19 ran ``make signoff`` on a working build at commit ``1a7f624``,
after the sign-off runs of releases 1.2 to 1.4 had failed ``frozen`` in
``make signoff`` at ``8ea7b5b`` for want of release 1.1's final DEF. Its
build held every release's layout, rebuilt from empty that day to the final
DEF of its digest, and release 1.1's final DEF as their reference. It ended ``SIGNOFF PASS`` for
releases 1.0 (29 passed), 1.2 to 1.4 (30 each, ``frozen`` against release
1.1 among them), 2.0 (29), 1.6 and 2.1 (30 each), with every own check
passing (``runs/27_make_signoff_references.rst``). No release run was made
again.

In run 16, outside a release run, the check ``record`` was not applicable, and ``lock``
is not applicable in a clone without the locked copy beside it. Every own
check passed on all seven layouts. The release runs of releases 1.1 to 1.4
(runs 8 to 11) each passed 30 checks, and release 2.0's release run on run
16's build passed 29 (``frozen`` does not apply to it). Release 1.5's
release run on run 13's build ended ``SIGNOFF FAIL`` with ``equiv`` alone
failing. Run 16 rebuilt the final DEFs of releases 1.0 to 1.4 and 2.0,
their hand-offs and the synthesized netlists of releases 1.0 to 1.3 and 2.0
unchanged, and ``make release-digests`` holds them against
``runs/release_digests.sha256``.

The sign-off covers the testbench, coverage and mutants, gate-level
simulation, crossings, timing in ``func`` and ``shift`` at SS, TT and FF, slew,
capacitance and clocks, DRC, LVS and routing, power and IR drop, and for
the ECO the frozen parts of release 1.0's layout. Equivalence is proved in
full for the synthesized netlist against the RTL (the equivalence checker,
``make equiv-synth``), the final netlist against the synthesized one
(sign-off's ``equiv``) and, in CI, the placed netlist against the RTL
(``make equiv-placed``). Sign-off's comparison of the final netlist with the
RTL (``rtl``) is not a full proof. In release 1.1, 564 of its 34,302 compare
points, the bits of the butterfly's ``high_result``, rest on 20,000 random
cycles (563 in release 1.0).

The RTL is frozen at commit ``9a1421c``, with the outline 217.512 x 144.990 um
(31,537.1 um2), as the specification states (section RTL freeze). The layout
scripts hold that outline, and the locked limits
(``signoff/hopak_mmt.limits.toml``) bound ``die_area_um2`` by it. Later releases
change the RTL only through patches that ``make`` applies to a copy.

The sixteen scan chains hold 686 or 687 flops. Three of them cross a clock
domain through a lockup latch, and every scan output leaves through an AND
with ``scan_en`` (floorplan notes, section Scan chains). ECO 1 kept them as
they were.

Building the releases
---------------------

The test command, ``make ci``, runs the model tests, the testbench with its
coverage and mutants under the sign-off command, the ECO configuration's
lock, design and bench checks on the patched copy (``make eco1-bench``),
synthesis, the layout through placement with the floorplan check, the SLVT
and four-state reset checks with their bad inputs, equivalence of the placed
netlist with the RTL and the early constraint check. Near the start it runs
every bench case with the RTL's assertions on every release's RTL, and the
check's bad case (``make assertions assertions-bad``). For the speed grade it
then runs its lock, design and bench checks at 0.8 ns, its synthesis and
layout through global placement on release 1.0's floorplan with the
floorplan comparison and its bad case, equivalence of its placed netlist
with its RTL, and its early check (``make sg1250-ci``). Release 1.3 follows
the same way (``make lp-ci``, with its floorplan check), then runs the
side-by-side comparison with release 1.1, the gate check, their bad cases
and the checks of its mutant survivors (``make lp-compare lp-compare-bad
lp-gate-check lp-gate-check-bad lp-mutants``). Release 1.4 follows through
its spare stage (``make spare-ci``: the floorplan comparison and its bad case,
the floorplan check with the spares in, the spare check and its bad cases,
equivalence of the netlist with the spares and ``--early``). Release 1.5's
bench runs on its copy (``make eco2-bench``), release 2.0 follows through its
spare stage (``make 2l-ci``), and releases 1.6 and 2.1 the way of releases
1.4 and 2.0 on their reference floorplans, with the tests of the mends on the
function before them (``make r16-ci r21-ci``). The saturation case runs on
the RTL of every release (``make saturation-releases``, with its bad case;
specification, section Verification), and every sign-off configuration's
``[frozen]`` start must have a target that builds it (``make
signoff-references``, with its bad case).

``make signoff`` builds release 1.0 to GDS, draws the pictures, writes the
hand-off views, runs the project's own checks (``make checks``,
``check-floorplan``, ``check-final``) and the whole sign-off command with
``signoff/hopak_mmt.toml``. The assertion check runs after release 1.0's own
checks. It then builds the speed grade (``make sg1250-layout``), runs the own checks on it (``make sg1250-checks``), its
floorplan bad case and its hand-off with the LEF comparison, and runs the
whole sign-off command with ``signoff/hopak_mmt_1250.toml``. Next it builds
release 1.3 (``make lp-layout``), runs the own checks on it (``make
lp-checks``), its floorplan bad case, its hand-off with the LEF comparison,
the comparison with release 1.1, the gate check, their bad cases and the
mutant checks, and runs
the whole sign-off command with ``signoff/hopak_mmt_lp.toml``. Then it builds release
1.4 (``make spare-layout``), runs release 1.3's own checks and the spare check
on it (``make spare-checks``), its floorplan bad case, its hand-off with the
spare map and the LEF comparison, the equivalence of its final netlist and
the whole sign-off command with ``signoff/hopak_mmt_spare.toml``. Releases
2.0, 1.6 and 2.1 follow, each with its own checks and sign-off run, and at
the end ``make release-digests`` holds the final DEFs, hand-offs and
synthesized netlists of the signed releases that it rebuilds against their
digests. Before each sign-off run it builds the layout that the
configuration's ``[frozen]`` section takes as reference, by the target that
``FROZEN_REFERENCES`` in the Makefile lists: release 1.1's final DEF for
releases 1.2 to 1.4 (``make eco1-reference``, the ECO on release 1.0's
routed database through the final stage), release 1.4's for release 1.6 and
release 2.0's for release 2.1. Release 1.1's final DEF and netlist are held
against their digests with the others. Release 1.1's own checks, views and
sign-off run (``make eco1-layout``, ``eco1-checks``, ``eco1-timing``), the
timing of its layout at 800 ps (``make sg1250-opening``), the power table of
releases 1.1 and 1.3 (``make lp-power``) and release 1.5's metal ECO (``make
eco2-layout`` and its checks) are no longer part of it.

The hand-off of each release holds GDS, abstract LEF, Liberty at SS, TT and
FF, the routed netlist, SPEF, the flat constraints of both modes and the
chain report (integration notes, section Views):

.. list-table::
   :header-rows: 1

   * - Release
     - Target
     - Folder
   * - 1.0
     - ``make handoff-1.0``
     - ``build/handoff``
   * - 1.1
     - ``make handoff``
     - ``build/eco1/handoff``
   * - 1.2
     - ``make sg1250-handoff``, with the crossing report
     - ``build/sg1250/handoff``
   * - 1.3
     - ``make lp-handoff``, with the crossing report
     - ``build/lp/handoff``
   * - 1.4
     - ``make spare-handoff``, with the crossing report and the spare map
     - ``build/spare/handoff``
   * - 2.0
     - ``make 2l-handoff``, with the crossing report and the spare map
     - ``build/2l/handoff``
   * - 1.6
     - ``make r16-handoff``, with the crossing report and the spare map
     - ``build/r16/handoff``
   * - 2.1
     - ``make r21-handoff``, with the crossing report and the spare map
     - ``build/r21/handoff``

``make handoff-compare HANDOFF_REFERENCE=DIR`` holds a hand-off against
another. Other targets: ``make synth``, ``make place``, ``make final gds
picture``, ``make views``, ``make checks``, ``make checks-bad`` (each own check on
a bad input, among them ``check-scan-lockup-bad`` and ``check-fft-done-bad``),
``make crossing-report``, ``make check-fft-done``, ``make cases`` (regenerates the
bench vectors from the model), ``make eco-bad`` (the ECO stage on a damaged
copy of the routed database), ``make eco1-registers-bad``, ``make
eco1-bench-release``, and for the speed grade ``make sg1250-synth``,
``sg1250-place``, ``sg1250-checks``, ``sg1250-reference-bad``, ``sg1250-opening``
and ``sg1250-signoff``, and for release 1.3 ``make lp-synth``, ``lp-place``,
``lp-checks``, ``lp-reference-bad``, ``lp-compare``, ``lp-gate-check``,
``lp-mutants``, ``lp-power`` and ``lp-signoff``, and for release 1.4 ``make
spare-place``, ``spare-layout``, ``spare-checks``, ``check-spares``,
``check-spares-bad``, ``spare-equiv-final``, ``spare-handoff`` and
``spare-signoff``, for releases 1.6 and 2.1 ``make r16-layout``,
``r16-checks``, ``r16-signoff``, ``resets-bench-before-1l`` and each of
release 2.0's targets as ``r21-NAME`` (``mk/r21.mk``), and ``make
assertions-trace`` (the edge table at the converter reset).

Releases 1.6 and 2.1: enable and reset mends
--------------------------------------------

.. image:: ../runs/layout_r21.png
   :width: 480px
   :alt: Layout of release 2.1

Four faults of the register file and the frame sequencer, and one untimed
path, hold in every earlier release. Releases 1.6 and 2.1 mend them in the
one-lane and the two-lane product and are laid out again from the RTL. Each
drops into the slot of the release it replaces: release 1.6 takes release
1.0's floorplan with release 1.4's spare groups, like releases 1.3 to 1.5,
and its LEF equals release 1.4's byte for byte; release 2.1 takes release
2.0's floorplan. ``ID`` reads 0x484D_0003 in both (interface notes, section
Releases 1.6 and 2.1).

Function
~~~~~~~~

The source is release 1.5's copy (release 1.6) or release 2.0's (release
2.1) with the patches in ``resets/``, one a mend:

.. list-table::
   :header-rows: 1

   * - Fault in the earlier releases
     - Mend
   * - ``ENABLE`` = 0 applied while a capture waits for 64 consecutive valid cycles: ``IDLE`` never comes with ``adc_valid`` low, and the next frame is captured and loaded
     - ``frame_seq`` stops a capture that is in progress when the disable is applied, and the frame is dropped (``01_capture_stop.patch``)
   * - The first solve after a converter reset raises no ``UPDATE`` when its frame count equals the copy's
     - every status transfer sets ``UPDATE`` (``02_status_update.patch``)
   * - With ``hresetn`` released first at power-up, the status registers and ``UPDATE`` take the core's undefined request and bus
     - the status receiver takes nothing while ``CORE_READY`` is 0 (``02_status_update.patch``)
   * - A twiddle write that the core has taken ends with ERROR when ``adc_rst_n`` falls, yet the entry is written
     - the core keeps its answer through its reset, and the write ends with it (``03_twiddle_answer.patch``)
   * - The path from ``hresetn`` through the synchronizer's clear arc to ``hreadyout``, ``hresp``, ``hrdata`` and ``irq`` is timed nowhere
     - ``constraints/resets/clear_arcs.sdc`` times every clear arc, this path to 2.0 ns from pin to pin

The bench of both releases (``05_bench.patch``) adds a test of each fault to
an existing run, since the design file allows twelve:
``idle_after_disable`` (``registers``), ``update_after_converter_reset``
(``reset_adc``), ``status_at_power_up`` (``reset_ahb``) and
``twiddle_at_converter_reset`` (``errors``, the fall of ``adc_rst_n`` swept
from 0 to 48 ns after the write's address phase in 0.5 ns steps, with every
entry checked by one frame of the odd-bin case afterwards). A fifth,
``status_after_bus_reset`` (``reset_ahb``), holds ``hresetn`` across two
frames, because run 18's mutant draw left a status sender that loses a solve
behind a held transfer. ``make resets-bench-before-1l`` and
``resets-bench-before-2l`` run the bench on release 1.5's and release 2.0's
RTL with only the new identifier: each of the first four fails in its run,
naming its tag, and the other eight runs pass. On the
mended copies the sweep ends 80 writes with OKAY and 17 with ERROR (release
1.6) and 81 and 16 (release 2.1), each entry as its answer says.

The clear arcs also bring the fall of ``adc_rst_n`` through the clk_adc
synchronizer into the phase counter and the domain reset registers. These
paths are bounded so that a fall at any time reaches them by the second
``clk_adc`` edge, and the path into the synchronizer's second stage keeps
the one-period bound of every crossing, so it is now the worst setup path
of release 2.1.

Sign-off configurations
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/hopak_mmt_r16.toml`` includes release 1.3's locked limits and
``signoff/hopak_mmt_r21.toml`` release 2.0's. Both time ``func`` with
``constraints/resets/clear_arcs.sdc`` after the mode's own constraints, and
hold ports, pins, pin order and outline frozen against the release they
replace (release 1.4's and release 2.0's final DEF). The first layout of
release 2.1 placed 65 pins elsewhere than release 2.0, which ``frozen``
failed, so its floorplan now comes from release 2.0's.

Results
~~~~~~~

Runs 17 and 18 are the first sign-off runs of releases 2.1 and 1.6, with
``--record``, on the working build (``runs/26_releases_1_6_2_1.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.6, run 18
     - Release 2.1, run 17
   * - Setup at SS, ``func``, all paths / register paths
     - >= 0
     - +97.4 / +97.4 ps
     - +85.3 / +90.1 ps
   * - Setup at SS, ``shift``
     - >= 0
     - +4,411.3 ps
     - +4,425.1 ps
   * - Hold at SS / TT / FF, both modes
     - >= 0
     - +24.3 / +13.3 / +7.3 ps
     - +26.0 / +14.7 / +8.9 ps
   * - ``hresetn`` to the AHB outputs at SS (new)
     - >= 0
     - +1,384.7 ps
     - +1,440.7 ps
   * - ``adc_rst_n`` through the synchronizer at SS (new)
     - >= 0
     - +335.3 ps
     - +348.0 ps
   * - ``clk_adc`` at SS after the tree / final, divided clocks final
     - 350 / 350 / 420 ps
     - 344.0 / 320.4 / 324.0 ps
     - 337.9 / 333.1 / 323.6 ps
   * - Skew at SS within a domain / across a crossing
     - 80 ps
     - 33.7 / 26.6 ps
     - 41.8 / 23.1 ps
   * - Crossings, worst setup at SS / hold at FF, exceptions
     - >= 0, none
     - +168.2 / +11.4 ps, none
     - +215.1 / +14.3 ps, none
   * - Port skew at the ``clk_adc`` port registers, SS
     - 44 ps
     - 6.7 ps
     - 17.0 ps
   * - Static IR drop, VDD / VSS (estimate)
     - 2.5%
     - 0.65% / 0.60%
     - 0.86% / 0.66%
   * - Power, workload run at TT (estimate)
     - 45.0 mW / none
     - 37.22 mW
     - 40.56 mW
   * - Frame interval (``clk_d2`` cycles)
     - 3,584 / 2,700
     - 3,542 (ratio 0.988)
     - 2,582 (ratio 0.956)
   * - Die
     - release 1.1's / release 2.0's outline
     - 217.512 x 144.990 um
     - 224.370 x 149.580 um
   * - Utilization outside the keep-out, start of placement / with spares
     - 56%
     - 52.97% / 54.51%
     - 53.11% / 54.66%
   * - Synthesized / placed standard cells, spares, SLVT share of the placed
     - about 52,000 / 125,000, 28%
     - 48,742 / 55,543, 1,106, 5.1%
     - 55,535 / 63,593, 1,120, 4.0%
   * - Router violations, DRC markers beyond a stock block's
     - 0
     - 0, 0
     - 0, 0
   * - Line / branch coverage
     - 90%
     - 99.5% / 98.6%
     - 99.5% / 98.6%
   * - Mutants caught, all / control (release run)
     - 26 of 30 / 14 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - Equivalence of the final netlist with the synthesized netlist
     - equivalent
     - proved
     - proved

Both ended ``SIGNOFF PASS`` with 29 checks passed, and every own check of
release 1.4 (release 1.6) and of release 2.0 (release 2.1) passed on their
layouts. Release 1.6's hold is set at every corner by ``shift`` at the
``adc_data`` port registers; in ``func`` it is +26.5 / +15.1 / +8.7 ps.
Sign-off's comparison of the final netlist with the RTL leaves 797 of
36,032 compare points of release 2.1 on random cycles, the butterfly's
``high_result`` bits, as in release 2.0.

Weaknesses
~~~~~~~~~~

- A status update that the bus side has not taken when ``CORE_READY``
  falls is lost, so ``COEF0`` to ``COEF7`` may show the load before the
  last one until the next frame. The coefficient pins are cleared by the
  reset anyway.
- The bench's power-up test reads the status registers after ``hresetn``
  alone. A four-state simulator leaves the core's request at X there, which
  the unmended RTL does not take, so the test fails the earlier releases
  only through its second part, a status transfer frozen by a converter
  reset. Sign-off's gate-level runs start from random states.
- With a random two-state start, RTL assertions of ``frame_seq``, ``fft``,
  ``fft_control`` and ``power_map`` fire on the first ``clk_d2`` edge after
  the release, before ``d2_reset`` acts, in every release. The bench starts
  from zeros, and the gate-level runs have no assertions.
- No locked bench case saturates the weighted cross term of the pair
  search, so the sign-off bench and its mutants reach neither bound of it,
  in any release. The saturation case runs as an own check on the RTL of
  every release (``make saturation-releases``), not in the sign-off bench,
  whose twelve runs are taken; its coefficients follow the rule bit for bit
  and are no estimate of the mismatch.
- The weaknesses of releases 1.4 and 2.0 hold, except those listed above
  as mended.

Release 2.0: two lanes
----------------------

.. image:: ../runs/layout_2l.png
   :width: 480px
   :alt: Layout of release 2.0

A second converter product needs the coefficients to follow temperature
faster. Release 2.0 is Hopak-MMT with two pair-search lanes: release 1.5's
function (ECO 1's two-cycle ``coef_load``, release 1.3's gated clocks and
the ``HOLD`` bit, as RTL) with ``LANES`` = 2, built from RTL to GDS on an
outline of its own. It is a separate product, so releases 1.0 to 1.5 stay
as they are. The module keeps the name ``hopak_mmt`` and ``ID`` reads
release 1.5's 0x484D_0002. ``LANES`` reads 2, and the hand-off goes to
``build/2l/handoff`` (integration notes, section Release 2.0).

Function and size
~~~~~~~~~~~~~~~~~

The source is release 1.5's copy with four patches of its own
(``2l/``): the top's ``LANES`` default of 2, the previous-map bank enables
written as the OR over the lanes with the assertion ``lane_bank_enabled``,
the solver's assertion ``sums_taken_on_time``, and the bench's folded run
taking a list of cases in turn. The assertions leave the synthesized netlist
unchanged, by digest. The frame interval is 2,582
``clk_d2`` cycles in the workload run against 3,542 at one lane, so a frame
is analyzed 27% sooner.

At two lanes an order's sums arrive every 128 ``clk_d4`` cycles. The solver
takes each order in at most 110 cycles against 127 (the 128 less the
crossing) and a frame in 1,002 cycles against 1,350, so no second register
set is needed (specification, section Two-lane release 2.0). The first
two-lane synthesis has 55,213 standard cells, 6,520 more than release 1.5
in ``u_pair_search``, and the layout 62,996 placed cells with 1,120 spares
in 80 groups.

Outline and layout
~~~~~~~~~~~~~~~~~~

The floorplan derived the outline from that synthesis by release 1.0's rule,
224.370 x 149.580 um at 53.03% (floorplan notes, section Release 2.0
outline). The map row moved 6.858 um east and 2.160 um north against
release 1.0, and the FFT group and capture buffers kept their places. Two
clock tree settings differ from release 1.0's, both for ``clk_adc``'s
insertion delay on the wider die: the gates that drive a macro clock pin
alone are low-Vt, and the root buffer is SLVT.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/hopak_mmt_2l.toml`` includes the locked limits of this product
(``signoff/hopak_mmt_2l.limits.toml``: release 1.3's clocks, corners, port
budgets and IR drop, 125,000 cells, the frame interval within 2,700
``clk_d2`` cycles and two lanes) and the outline as a goal on the die
area (33,561.3 um2), and times both modes with release 1.3's constraints.
Lane 1 takes only odd bins and every locked case has its tones on even
bins, so the design file's folded run takes the odd-bin case after its own,
from both resets, within the bench's twelve runs. All twelve runs take 4.6 s
of simulation together against the bench's 40 s (release run of run 16). The workload run still
gives the ``FIGURE`` lines.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 2.0, runs 14 and 16
   * - Setup at SS, ``func`` / ``shift``
     - >= 0
     - +51.7 / +4,404.8 ps
   * - Hold at SS / TT / FF
     - >= 0
     - +23.3 / +15.5 / +7.8 ps
   * - ``clk_adc`` at SS after the tree / final, divided clocks final
     - 350 / 350 / 420 ps
     - 331.3 / 319.6 / 320.3 ps
   * - Skew within a domain / across a crossing, SS
     - 80 ps
     - 38.5 / 23.3 ps
   * - Static IR drop
     - 2.5%
     - 0.87%
   * - Power, workload at TT (estimate)
     - none
     - 40.28 mW
   * - Frame interval (``clk_d2`` cycles), lanes
     - 2,700, 2
     - 2,582 (ratio 0.956), 2
   * - Placed standard cells / synthesized
     - 125,000
     - 62,996 / 55,213
   * - SLVT share of the final cells
     - 28%
     - 6.3%
   * - Line / branch coverage
     - 90%
     - 99.5% / 98.6%
   * - Mutants caught, all / control
     - 85% / 70%
     - 28 of 30 / 19 of 20 by the design's bench (release run of run 16)

The second-slot reads of the previous map now carry data. Each bank's
``previous_second`` register takes the read of the second slot on
``clk_adc`` and holds it to the next ``clk_d2`` edge. The crossing report
(``runs/crossings_2l.rst``) lists both legs at every corner: into the
registers the worst setup slack is +394.6 ps at SS (hold +83.9 ps at FF),
and from them into the lanes +577.0 ps at SS (hold +37.2 ps at FF).

Power at TT in the workload run rises from release 1.3's 37.09 mW to 40.28
mW (``make 2l-power``, ``runs/power_2_0.rst``, both from the sign-off
folders of run 13 and run 14):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.3 (mW)
     - Release 2.0 (mW)
     - Reason
   * - Macros (Liberty power and fixed power)
     - 24.56
     - 26.73
     - A frame takes 2,582 ``clk_d2`` cycles instead of 3,542, so the FFT banks and twiddle table are clocked 27% more often over the run (342.9 against 435.8 edges a microsecond), and the map banks 22 to 33% more, since both previous-map banks are now read on every search cycle.
   * - ``u_fft``
     - 3.09
     - 3.54
     - More frames in the same run time.
   * - ``u_pair_search``
     - 1.65
     - 2.09
     - The second lane (565 more registers), and the search runs every 2,582 cycles.
   * - ``u_solver``, ``u_capture``, ``u_power_map``, registers and outputs
     - 4.07
     - 4.05
     - About the same. The solver works per frame and idles longer at one lane.
   * - Clock tree buffers
     - 2.43
     - 2.54
     - The wider die and the gated clocks running more often.
   * - Repair, hold and port buffers
     - 1.25
     - 1.32
     - More hold buffers on the wider die (2,477 against 2,263).

No power goal is set for this product.

Weaknesses
~~~~~~~~~~

- No locked bench case gives lane 1 a tone. The odd-bin case is the
  project's own (``tests/cases/odd_bins``) and reaches sign-off only through
  the design file's folded run.
- Three sign-off mutants survive the design's bench. Survivors 14 (the test
  enable of FFT bank 2's gate inverted) and 16 (bank 2 enabled in every read
  slot) change only the power, and ``make 2l-mutants`` kills their two-lane
  copies by the gate check and by the comparison. Survivor 95 (the last
  output step of the transform inverted) is caught by ``check-fft-done`` in
  ``make lp-mutants``; ``fft_control.sv`` is the same file in releases 1.3
  and 2.0.
- The power figures rest on typical-only SRAM views and are estimates, as
  for the one-lane releases.
- The four faults at the enable and the resets, and the untimed path from
  ``hresetn`` to the AHB outputs, that releases 1.6 and 2.1 mend (section
  Releases 1.6 and 2.1, and interface notes, section Releases 1.6 and 2.1).

Release 1.5: coefficient hold
-----------------------------

The converter back end calibrates its correction filter in the foreground
at start-up and after a temperature step. While it does, the coefficients at
the filter must not change, but the tracker should keep tracking, so that
the first load after the calibration is current. Up to release 1.4 software
can only clear ``ENABLE``, which stops the captures, so the normal equations
stop following the converter, and still lets the frames already captured
load coefficients. Release 1.5 is release 1.4 with a hold bit that stops the
loads and nothing else. Its wafers are already processed up to the first
metal, so the change is made on release 1.4's routed database with its
spare cells, on the metal and via masks alone. It is the first use of the
spares. Releases 1.0 to 1.4 stay buildable and unchanged.

Release 1.5 is laid out and checked, and not signed off. Run 12, the first
attempt, ended ``SIGNOFF OPEN`` with three rows open
(``runs/20_release_1_5.rst``). Run 13 laid it out again with the ECO's flops
at their registers' polarity and the other wires held, from a clean
checkout with every earlier release (``runs/21_release_1_5_signoff.rst``).
``rtl`` and ``goals`` pass there, and ``equiv`` stays open in
``signoff/pending`` (Results below).

Function
~~~~~~~~

- ``CTRL[1]`` is ``HOLD``, read-write with reset value 0, a configuration
  register bit like ``ENABLE`` (``CTRL[0]``). A write to any configuration
  register (``CTRL``, ``BAND``, ``RATIO``, ``AVERAGE``, ``FREEZE``) starts a
  configuration transfer of the whole register file across the ``hclk`` to
  ``clk_d2`` handshake, and ``frame_seq`` applies it with the rest of the
  configuration in the first cycle in which no transform runs. The applied
  value takes effect within one frame interval of the write (3,584 ``clk_d2``
  cycles at one lane).
- While the applied ``HOLD`` is 1, the solver's output step does not load its
  ``gain`` and ``skew`` registers and does not raise ``update``. ``coef_load`` stays
  0, and ``coef_gain``, ``coef_skew`` and ``COEF0`` to ``COEF7`` keep the last
  loaded values. Everything else goes on: captures, transforms, pair search,
  the sums, the solves, ``FRAMES`` (count, ``FROZEN``, ``EMPTY``), ``PAIRS*`` and
  the ``UPDATE`` interrupt. The interrupt follows the frame count, which
  follows the solver's ``frame_toggle``, and that is not gated.
- Once the applied ``HOLD`` is 0 again, the next solve loads as before. A
  solve that finished during the hold is not loaded later.
- ``ID`` reads 0x484D_0002, so that software can tell that ``HOLD`` exists.
  Releases 1.0 to 1.4 read 0x484D_0001.

Resets act on ``HOLD`` as on every configuration bit:

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``hresetn`` alone
     - The register clears (``HOLD`` reads 0), but the applied value does not, so the core keeps holding until the next configuration write. That write, to any configuration register, transfers the whole register file and so applies ``HOLD`` = 0 and ``ENABLE`` = 0. A ``BAND`` write after ``hresetn``, for example, ends the hold at its apply. Software that must keep the hold through a bus-side reset writes ``CTRL`` with ``HOLD`` = 1 first, and no ``coef_load`` follows.
   * - ``adc_rst_n`` alone
     - The applied value clears, but the register does not (``HOLD`` still reads 1), as for ``ENABLE``. Software writes ``CTRL`` again.

The change adds four registers. None is on a scan chain, because each is
built from a spare flop in a metal-only change.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Holds
   * - ``u_ahb_regs.hold``
     - ``hclk``
     - synchronous
     - the ``HOLD`` bit
   * - ``u_ahb_regs.config_bus[63]``
     - ``hclk``
     - none, loaded with the rest of the bus
     - its bit of the held configuration bus
   * - ``u_frame_seq.staged[63]``
     - ``clk_d2``
     - none
     - its bit of the staged configuration
   * - ``u_frame_seq.hold``
     - ``clk_d2``
     - synchronous
     - the applied value

Logic and layout
~~~~~~~~~~~~~~~~

- The change is a patch of release 1.3's RTL in ``eco/``, with patches of the
  bench and the model beside it, applied by ``make`` after release 1.3's
  patches to a copy in ``build/eco2``. The patched RTL is synthesized as the
  reference for equivalence (``make eco2-synth``), and its register list may
  differ from release 1.3's by the four registers above only.
- The applied value reaches the solver on a ``clk_d2`` to ``clk_d4`` path,
  timed single-cycle like every crossing between the synchronous domains.
  Nothing is added in the ``clk_adc`` domain, on the ``clk_d4`` to ``clk_adc``
  handoff or on the address path into the macros. The read-back of ``HOLD``
  and the new identifier change two bits of the read mux.
- The changed cone is written as a netlist of spare cell types only. A
  metal ECO stage binds each new cell to an unused spare of its type, near
  the pins that it connects, and routes the touched nets again while every
  other wire is held. It adds,
  removes, moves and resizes no cell, and repairs a timing or slew miss only
  with spare buffers and inverters and by routing on upper layers.
- Every new flop holds its RTL register's value (``D`` takes the next value,
  and the register is read through ``QN`` and a spare inverter). Used spares
  keep their instance names, and the stage writes a register map (RTL
  register, spare instance, output polarity) from which the constraints,
  the crossing entries and the own checks name them. A used
  spare flop takes its clock from an ungated leaf net of its domain that
  clocks no crossing register and no port register. ECO wires and refill
  stay outside the clock root fence.
- No clock tree is built again, so the insertion delays that count are those
  of release 1.4's final layout (``clk_adc`` 327.3 ps, divided clocks
  332.7 ps, against 350 and 420 ps).
- The hand-off lists the mask layers that differ from release 1.4's GDS.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/hopak_mmt_eco2.toml`` includes release 1.3's locked limits
(``signoff/hopak_mmt_lp.limits.toml``) and times both modes with release 1.3's
constraints. Its ``[frozen]`` table holds ports, pins, pin order, outline and
the base layers against release 1.4's final DEF. Its goals allow no cell
added, removed, moved or resized, and at most 75 nets routed again, a bound
set from the ECO netlist and its binding before the run (70 in run 12,
for 28 cells). The held-bus bit's spare (``spare_g56_dff1``) joins the
configuration crossing.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 11)
     - Release 1.5, run 12
     - Release 1.5, run 13
   * - Setup at SS / hold at FF, ``func``
     - +87.3 / +3.0 ps
     - +87.3 / +3.0 ps
     - +87.3 / +3.0 ps
   * - ``clk_adc`` / divided clocks at SS, final
     - 327.3 / 332.7 ps
     - 327.3 / 332.7 ps
     - 327.3 / 332.7 ps
   * - Power at TT
     - 37.096 mW
     - 37.101 mW
     - 37.102 mW
   * - Spares in use
     - 0 of 1,106
     - 28 in 6 groups
     - 33 in the same 6 groups
   * - Cells added, removed, resized, moved
     - ``-``
     - 0
     - 0
   * - Nets routed again (bound)
     - ``-``
     - 72 (70)
     - 75 (75), no other net moved
   * - Mask layers changed
     - ``-``
     - M2 to M7, V1 to V6
     - M2 to M7, V1 to V6
   * - Sign-off
     - ``SIGNOFF PASS``
     - ``SIGNOFF OPEN``, 26 passed
     - ``SIGNOFF OPEN``, 27 passed, ``equiv`` open

In run 13 ``make eco2-checks``, the rerouted-net comparison, the spare check
with the binding, the mask list, the clock leaves before and after, the
hand-off and the bad cases of every new check passed. The open row:

- ``equiv``: every register pairs, and ports, outputs, clocks, resets and
  macros are proved equal to the resynthesized RTL, but the next state of
  45 bits of ``u_solver.accumulator`` stays undecided. Their
  multiply-accumulate cone lies outside the ECO's cone, and release 1.3's
  synthesis, which the layout keeps, and release 1.5's resynthesis built it
  differently. The comparison's SAT sweep ends without an answer, also with
  four times the patience. ``rtl`` passes on the same netlist, with those
  bits among the points that rest on its random runs. The stand-in, ``make
  eco2-equiv-map``, compares the netlist register by register with the
  resynthesis and ended undecided on 41 of the same bits after 3,000 s.

Run 13 listed this row as a fault of the sign-off command. The reference
now follows release 1.3's operator record, written by release 1.3's
unchanged script after a digest check of its netlist
(``runs/22_release_1_5_reference.rst``). It follows 81 of 83 operators, not
the solver's, whose module the ECO changes, and ``equiv`` on run 13's
layout left 46 bits undecided (``accumulator[4]`` to ``[49]``) in 744 s. A
trial with every operator followed built the solver's multiply-accumulate
the same way, unlike release 1.3. The reference is therefore not built like
the layout, and the row is a miss of the project. ``make eco2-equiv-map``
left ``make ci`` and ``make signoff``.

Release 1.5 is therefore not signed off. The attempts so far, each on the
same final netlist:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Reference
     - Result
   * - Run 12 and run 13
     - release 1.5's resynthesis
     - 45 accumulator bits undecided (1,125 s in run 13), also with four times the patience
   * - ``make eco2-equiv-map``
     - the same resynthesis, register by register
     - 41 of the same bits undecided after 3,000 s
   * - Record trial
     - the resynthesis following release 1.3's operator record (81 of 83 operators)
     - 46 bits undecided, 744 s
   * - Record trial, every operator forced
     - 83 of 83 operators followed
     - the multiply-accumulate planned as before (158.9 um2), so no comparison was run
   * - Run 15
     - as the record trial
     - 46 bits undecided, 1,057 s
   * - Run 16
     - as the record trial
     - 46 bits undecided, 1,188 s

Release 2.0 carries the same hold function, since its source is release
1.5's copy. It is built from RTL, so its reference is its own synthesis, and
its ``equiv`` is proved in every run.

Weaknesses
~~~~~~~~~~

- The final netlist is not proved equal to the resynthesized RTL in the 46
  accumulator bits (above). Their cone is release 1.4's, whose final netlist
  was proved equal to release 1.3's synthesis, but that argument is
  reasoning, not a check.
- The two ``hclk`` flops share the one ``hclk`` leaf with no crossing
  register, 40 and 48 um away, and its port register moved by 12.9 ps at SS
  in run 12. Every ``hclk`` register is readable on ``hrdata``, so no
  ``hclk`` leaf is free of port registers.
- The four new registers are on no scan chain.
- The bench checks the hold inside three existing runs, since the design
  file allows twelve runs.
- No bench case can see a missing reset of ``u_frame_seq.hold``, and the
  four-state reset check only looks at ports. After ``adc_rst_n`` alone
  ``ENABLE`` and the pending configuration are 0, and the bus side sends the
  register file again only on a configuration write, so no frame reaches the
  solver's output step, the only reader of the applied value. That write
  applies ``HOLD`` in the same cycle as ``ENABLE``, so the stale value is
  overwritten before it can stop a load. The assertion
  ``u_frame_seq.hold_cleared`` (the applied value is 0 in the cycle after a
  ``d2_reset`` cycle) now catches it. ``make assertions`` runs all twelve
  bench cases on release 1.5's copy, and ``make eco2-hold-reset-bad`` runs
  them on a copy without the reset (``tests/cases/hold_reset_removed.patch``),
  where every run fails the assertion after the power-on reset, with the hold
  unknown, and ``reset_adc`` fails it again after its converter reset during
  a hold. The sign-off bench and its mutants run without assertions, so a
  sign-off mutant that drops this reset still survives there.
- The ECO netlist was written by hand, and the nets it reads were found by
  a one-off random simulation that is not in the repository. No committed
  check compares it with the RTL before layout; sign-off's ``rtl`` does so
  on the layout.
- The metal ECO stage holds the other wires by marking them special nets
  for the detailed route. A route that cannot close without moving a
  neighbour would leave router violations, which the stage reports but does
  not stop on, and sign-off's routing and DRC checks would fail.
- Release 1.5 is no longer rebuilt by ``make signoff`` (release 1.6 replaces
  it in its slot), so its figures are run 16's.
- The four faults at the enable and the resets, and the untimed path from
  ``hresetn`` to the AHB outputs, that releases 1.6 and 2.1 mend (section
  Releases 1.6 and 2.1, and interface notes, section Releases 1.6 and 2.1).

Release 1.4: spare cells
------------------------

.. image:: ../runs/layout_spare.png
   :width: 480px
   :alt: Layout of release 1.4 with the spare groups marked

Release 1.4 is release 1.3 with spare cells, the base for metal-only ECOs.
It lays out release 1.3's synthesized netlist, the same file by digest, on
release 1.0's floorplan in ``build/spare``, so it keeps release 1.3's
function, and release 1.1's outline, keep-out, pins and pin order (its LEF
is release 1.1's byte for byte). It has about 55,700 placed standard cells,
1,106 of them spares. Its configuration (``signoff/hopak_mmt_spare.toml``)
includes release 1.3's locked limits, unchanged, with the power goal of
45.0 mW, and freezes ports, pins, pin order and outline against release
1.1's final DEF.

- A spare stage (``flow/spare.tcl``) runs after placement, once the scan
  chains are stitched, and before the clock tree. Each group holds two
  ``INVx1``, two ``NAND2x1``, two ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x2``,
  ``BUFx3``, two ``SDFHx1`` and two ``TIELOx1``, in RVT, the design's most used
  drives and threshold voltage. Every input is tied low inside its group and
  no output has a load.
- The groups sit on a staggered lattice (rows 15 um apart, groups 30 um
  apart, alternate rows offset by 15 um), read against the macros, halos,
  keep-out and clock root fence. 77 lattice points and 2 groups added where
  legalization left cells out of reach give 79 groups, 1,106 cells and
  141.7 um2 (floorplan notes, section Spare cells; ``runs/18_spare_cells.rst``).
- Groups are fixed and their gates, ties and tie nets ``dont_touch``. The
  clock stage releases them for the tree builder, which otherwise builds a
  tree 12 ps later around fixed cells, and puts them back.
- Every spare has the prefix ``spare_``, which the stitching, the floorplan
  and final checks and the clock check skip and count.
- ``make check-spares`` writes the spare map (each spare's instance, cell,
  group and place, and each group's nearest ungated leaf of every clock
  domain) and fails unless every group is complete and tied, no spare is in
  a chain or on a clock net, every cell of the function is within 15 um of a
  group, and every group has an ungated leaf of each domain within the
  distance at which a stub uses up the domain's skew margin (172, 196, 189
  and 203 um). ``make check-spares-bad`` removes a group and opens a spare
  input, and each must fail.
- The 17 RTL assertions that read the current reset now read the sampled
  one (``runs/17_assertions_at_reset.rst``). ``u_solver.sums_order_range``
  failed falsely at the converter reset in every release. The synthesized
  netlists of releases 1.0 to 1.3 kept their digests, and ``make assertions``
  runs every bench case with assertions on the RTL of all four releases.

Figures from the release run of release 1.4 (``runs/19_release_1_4.rst``) on
the build of run 11, and, for the rows marked *own*, from the own checks in
run 11's ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3 (run 10)
     - Release 1.4 (run 11)
   * - Power, workload run, TT
     - 45.0 mW
     - 37.1 mW
     - 37.1 mW
   * - Leakage at TT
     -
     - 1.47 mW
     - 1.47 mW
   * - Setup at SS, ``func``
     - >= 0
     - +88.3 ps
     - +87.3 ps
   * - Hold at SS / TT / FF, ``func``
     - >= 0
     - +26.0 / +15.1 / +8.4 ps
     - +24.3 / +13.6 / +3.0 ps
   * - Setup / hold at SS, ``shift``
     - >= 0
     - +4,370 / +26.0 ps
     - +4,363 / +24.3 ps
   * - Insertion delay at SS after the tree, ``clk_adc`` (*own*)
     - 350 ps
     - 344.5 ps
     - 348.9 ps
   * - Insertion delay at SS, final, ``clk_adc`` / divided clocks (*own*)
     - 350 / 420 ps
     - 321.9 / 317.0 ps
     - 327.3 / 332.7 ps
   * - Skew within a domain / across a crossing, SS (*own*)
     - 80 ps
     - 30.7 / 20.7 ps
     - 32.5 / 23.5 ps
   * - Port skew at the ``clk_adc`` port registers
     - 44 ps
     - 8.0 ps
     - 15.4 ps
   * - Static IR drop, VDD / VSS
     - 2.5%
     - 0.70% / 0.67%
     - 0.58% / 0.61%
   * - Router violations, DRC markers beyond a stock block's
     - 0
     - 0, 0
     - 0, 0
   * - Placed standard cells
     - about 52,000
     - 54,770
     - 55,681, 1,106 of them spares
   * - Utilization outside the keep-out (*own*)
     - 56%
     - 52.89% at the floorplan
     - 52.90% at the floorplan, 54.42% with the placed design and spares
   * - Spare groups complete, tied, out of chains and clock nets (*own*)
     - all
     -
     - 79 of 79
   * - Farthest cell of the function from a group (*own*)
     - 15 um
     -
     - 14.63 um
   * - Farthest group from an ungated leaf, ``clk_adc`` / ``clk_d2`` / ``clk_d4`` / ``hclk`` (*own*)
     - 172 / 196 / 189 / 203 um
     -
     - 123.9 / 74.6 / 134.2 / 166.4 um
   * - Die, pins, pin order, ports against release 1.1
     - unchanged
     - unchanged
     - unchanged (``[frozen]``; LEF the same file)
   * - Equivalence of the final netlist with the RTL (*own*)
     - equivalent
     -
     - equivalent
   * - Assertions in every bench case on the RTL of releases 1.0 to 1.3 (*own*)
     - none fail
     - ``sums_order_range`` in ``single_tone``
     - 48 of 48 runs pass
   * - Line / branch coverage, mutants all / control
     - 90%, 26 / 14
     - 99.5% / 98.6%, 26 / 18
     - 99.5% / 98.6%, 26 / 18

The crossing report of the layout, every path between ``clk_adc`` and
``clk_d2`` or ``clk_d4`` at SS, TT and FF with its slack and exceptions (none),
is ``runs/crossings_spare.rst`` (summary in
``runs/crossings_spare_excerpt.txt``), and the head of the spare map is
``runs/spare_map_excerpt.txt``.

- Commits: the RTL assertions ``72bbad3``, the assertion check ``4bce998`` and
  ``cc042a8``, the spare stage ``ee2f36e``, the spare check ``f42e2de``, the
  configuration and make targets ``821115e``. Run 11 rebuilt everything from a
  clean checkout of ``cc042a8``; later commits add documents only.
- Closed: all five configurations, the release bars of release 1.4, every
  own check on its layout, the spare check and its bad cases, the LEF
  against release 1.1's, and the digests of releases 1.0 to 1.3.
- Open: nothing in sign-off, and ``signoff/pending`` is empty.
- CI: ``make ci`` adds the assertion check and its bad case, and release 1.4
  through its spare stage with the floorplan comparison and its bad case,
  the floorplan check at the spare stage, the spare check and its bad cases,
  equivalence of the netlist with the spares and ``--early`` (``make
  assertions assertions-bad spare-ci``). Release 1.4's design file is release
  1.3's, whose bench runs in ``make lp-ci``. The whole ``make ci`` took 22
  minutes on a clean checkout of ``cc042a8``, within the 25 aimed at, and
  nothing moved out.
- Rebuild: ``make signoff`` builds it after releases 1.0 to 1.3; ``make
  spare-layout`` alone needs release 1.3's netlist and release 1.0's
  floorplan, which it builds. ``make spare-handoff`` collects its views with
  the spare map in ``build/spare/handoff``. The release run is ``signoff run
  signoff/hopak_mmt_spare.toml --release``.

Weaknesses of release 1.4:

- ``clk_adc`` reaches 348.9 ps after the tree against its 350 ps limit
  (release 1.3: 344.5 ps), and hold at FF keeps +3.0 ps (release 1.3:
  +8.4 ps). Both pass, and the final ``clk_adc`` is 327.3 ps.
- The four-state reset check simulates the RTL, which has no spare cells, so
  it has nothing to skip or count.
- A group spreads over the free sites around its point, up to 19.1 um in
  width plus height, and coverage is measured from each cell's centre to a
  group's bounding box. The leaf distances are measured to the nearest pin
  of the leaf net, not along a route, and the derived limits leave out the
  new register's pin load and slew.
- There are 79 groups, where the plan estimated 50 to 55, since the narrow
  macros hold lattice points with free sites within reach.
- The spare check's bad cases change connectivity only. In the damaged
  final DEF the routed wire still reaches the opened pin.
- No metal-only ECO has been made with the spares, so the ECO rules of the
  floorplan notes have not been exercised on a layout.
- The sign-off bench still runs without assertions. ``make assertions`` runs
  every bench case with them on the RTL of every release.

Low-power release 1.3
---------------------

.. image:: ../runs/layout_lp.png
   :width: 480px
   :alt: Layout of release 1.3

Release 1.3 is release 1.1's function at ``clk_adc`` 1,125 MHz with gated
macro and register clocks. It draws 37.1 mW at TT on the workload run,
against release 1.1's 62.2 mW and the goal of 45.0 mW. It keeps release
1.1's outline, keep-out, pins and pin order, so its LEF abstract is release
1.1's byte for byte and it replaces release 1.1 in the same slot. It is a
new synthesis and layout in ``build/lp``, from a copy of release 1.0's RTL and
bench with ECO 1's patches and its own patches in ``lp/``, one for each unit.
It has its own locked limits (``signoff/hopak_mmt_lp.limits.toml``: release
1.1's, with the power goal) and configuration (``signoff/hopak_mmt_lp.toml``),
whose ``[frozen]`` table holds ports, pins, pin order and outline against
release 1.1's final DEF.

Release 1.1's macros took 31.8 mW in their clock pins, charged at every
edge whether ``ce_in`` was high or not, and the breakdown of its sign-off
power (``runs/14_opening_power.rst``) put the measured access shares at 6.5%
(capture buffers) to 68.5% (twiddle). The changes, in the order of that
saving:

- Every SRAM wrapper has a clock gate enabled by the wrapper's enable, with
  its test enable on ``scan_mode``. The gate is placed beside its macro and
  drives the macro's clock pin alone.
- At one lane each previous-map bank is enabled only for the search reads
  of its own parity, the bank whose data the lane takes.
- The split's quarter registers and pair search's capture words, the two
  load-enabled banks with the largest measured saving outside the ports,
  sit behind gates on their loads and the domain's reset. Pulses, flags,
  handshakes, the solver's rings, the port registers and the ``hclk`` domain
  stay on the free-running clocks.
- The bank gates are placed at the clock root fence, so that the three
  trees keep one target within 350 ps (``runs/15_low_power_1_3.rst``).

.. list-table::
   :header-rows: 1

   * - Power at TT, workload run (mW)
     - Release 1.1 (run 9)
     - Release 1.3 (run 10)
   * - Total
     - 62.2
     - 37.1
   * - Macros, with the 15.0 mW that sign-off adds
     - 48.5
     - 24.6
   * - Macro clock pins
     - 31.8
     - 7.9
   * - Sequential
     - 7.4
     - 6.6
   * - Clock tree
     - 2.9
     - 2.5
   * - Combinational
     - 3.4
     - 3.5

Figures from the release run of release 1.3 (``runs/16_release_1_3.rst``) on
the build of run 10, and, for the rows marked *own*, from the own checks in
run 10's ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Power, workload run, TT
     - 45.0 mW
     - 37.1 mW (62.2 in release 1.1)
   * - Setup at SS, ``func`` (5% OCV, 3% uncertainty)
     - >= 0
     - +88.3 ps
   * - Hold at SS / TT / FF, ``func`` (8 ps uncertainty)
     - >= 0
     - +26.0 / +15.1 / +8.4 ps
   * - Setup at SS, ``shift``
     - >= 0
     - +4,370 ps
   * - Hold at SS / TT / FF, ``shift``
     - >= 0
     - +26.0 / +15.1 / +8.4 ps
   * - Clock-gating checks at SS, worst gate, setup / hold
     - >= 0
     - +210.2 / +173.9 ps
   * - Insertion delay at SS, ``clk_adc`` / divided clocks (*own*, final)
     - 350 / 420 ps
     - 321.9 / 317.0 ps
   * - Insertion delay at SS after the tree, ``clk_adc`` (*own*)
     - 350 ps
     - 344.5 ps
   * - Skew within a domain / across a crossing (*own*, SS)
     - 80 ps
     - 30.7 / 20.7 ps
   * - Gated sinks counted in their domain (*own*), ``clk_adc`` / ``clk_d2``
     -
     - 10 / 1,441
   * - Port skew at the ``clk_adc`` port registers (5% of the period)
     - 44 ps
     - 8.0 ps
   * - Static IR drop per rail
     - 2.5%
     - 0.70% VDD, 0.67% VSS
   * - Router violations, DRC markers beyond a stock block's
     - 0
     - 0, 0
   * - Placed standard cells
     - about 52,000
     - 54,770
   * - Die, pins, pin order, ports against release 1.1
     - unchanged
     - unchanged (``[frozen]``; LEF the same file)
   * - Utilization at placement on the fixed die (*own*)
     - 56%
     - 52.89%
   * - SLVT share (*own*)
     - 28%
     - 4.3% synthesized, 6.7% final
   * - Four-state reset simulation (*own*)
     - none unknown
     - none of 5,390 checks
   * - Scan chains, shift through every chain (*own*)
     - 16 within 10%, all pass
     - 686 to 687 flops, 3 lockup latches, 16 pass
   * - Transform start and done handshake (*own*)
     - every bench run
     - 12 of 12
   * - Side by side with release 1.1, every bench case (*own*)
     - no difference
     - 12 of 12: ports on every edge, every macro write, every read
   * - Macro gates open at every edge with ``ce_in`` high (*own*)
     - all
     - 1,705,277 of 1,705,277 edges
   * - Frame interval, one lane
     - 3,584 ``clk_d2`` cycles
     - 3,542 (ratio 0.988)
   * - Line / branch coverage
     - 90%
     - 99.5% / 98.6%
   * - Mutants caught, all / control
     - 26 of 30 / 14 of 20
     - 26 / 18

The crossing report of the layout is ``runs/crossings_lp.rst`` (summary in
``runs/crossings_lp_excerpt.txt``), and the power table beside release 1.1's
is ``runs/power_1_3.rst``.

- Commits: the limits and configuration ``8ca31f3``, the source patches
  ``ecc6bb0`` and ``ca248ef``, the flow's gate placement and tree ``de970d7`` and
  ``2c6061c``, the comparison ``525b946``, and ``2005608``, whose clean checkout
  passed run 10. The release run used run 10's build. The mutant checks
  (``a33785d``) and later commits add tests and documents; none changes a
  layout input or a sign-off configuration.
- Closed: all four configurations, the release bars of release 1.3, every
  own check on its layout, the floorplan comparison and its bad case, the
  LEF against release 1.1's, the comparison with release 1.1 and the gate
  check with their bad cases.
- Open: nothing in sign-off, and ``signoff/pending`` is empty.
- Integration: release 1.3 draws 53.0 mA at TT and leaves the chip grid
  1.80% on VDD and 1.83% on VSS of the 2.5% (integration notes, section
  Low-power release 1.3).
- CI: ``make ci`` adds release 1.3's lock, design and bench checks, its flow
  through global placement with the floorplan comparison and check, the
  equivalence of its placed netlist, ``--early``, the comparison, the gate
  check, their bad cases and the mutant checks (``make lp-ci lp-compare
  lp-compare-bad lp-gate-check lp-gate-check-bad lp-mutants``). The whole
  ``make ci`` took 19 minutes on a clean checkout of commit ``a6a4e4d``, within
  the 20 allowed, and nothing was left out.
- Rebuild: ``make signoff`` builds it after releases 1.0 to 1.2; ``make
  lp-layout`` alone needs release 1.0's floorplan, which it builds. ``make
  lp-handoff`` collects its views in ``build/lp/handoff``, and ``make lp-power``
  writes its power beside release 1.1's. The release run is ``signoff run
  signoff/hopak_mmt_lp.toml --release``.

Weaknesses of release 1.3:

- Four of the thirty mutants over all modules survive the locked bench
  (26 caught, 26 needed) and two of the twenty in control logic (18 caught,
  14 needed). Own checks fail on five of them (``make lp-mutants``): the gate
  check on a gate held open (14), the comparison on extra reads (16), an
  odd-bin case written through the reference model on two mutants that the
  gated macros' held read data hide from every bench case, whose tones all
  lie on even bins (23, 104), and ``check-fft-done`` (95). The sixth (7) is
  release 1.1's first survivor and changes no port or access.
- The odd-bin case runs in ``make lp-mutants`` and ``make odd-bins-releases``,
  not in the locked bench.
- The comparison reads the ports at each rising edge of their clock, so a
  glitch between edges is not compared, and it checks one lane only. It
  compares read addresses and edges, not read data.
- The four-state reset check and the scan shift simulation ran on its RTL
  and final netlist with the gates in. The reset check does not exercise
  ``scan_mode``.
- The RTL assertion ``u_solver.sums_order_range`` failed in ``single_tone``, as
  in every earlier release, because its disable read the current reset.
  Release 1.4 mended it (section Release 1.4).

Speed grade 1250 (release 1.2)
------------------------------

.. image:: ../runs/layout_1250.png
   :width: 480px
   :alt: Layout of the speed grade 1250

The speed grade runs ``clk_adc`` at 800 ps (1,250 MHz), ``clk_d2`` at 1,600 ps
and ``clk_d4`` at 3,200 ps, with release 1.1's function, outline, keep-out,
pins and pin order, so its LEF abstract is release 1.1's byte for byte and
it drops into the same slot. It is a new synthesis and layout in
``build/sg1250`` from a copy of release 1.0's RTL and bench with ECO 1's
patches. It has its own locked limits (``signoff/hopak_mmt_1250.limits.toml``:
the periods above with 3% setup uncertainty, the same absolute port budgets,
macro powers scaled to 1,250 MHz) and its own configuration,
``signoff/hopak_mmt_1250.toml``, whose modes set the constraints' period
variable ``CLK_ADC_PERIOD`` to 800 and whose ``[frozen]`` table holds ports,
pins, pin order and outline against release 1.1's final DEF. Patches of the
speed grade's own would go in ``sg1250/``, which does not exist because none
has been needed.

Release 1.1's routed layout timed at 800 ps failed setup at 57 endpoints,
all inside ``clk_d2`` (butterfly multipliers, the pair-search lane's cross
products, the FFT split), worst -92.3 ps (``runs/opening_1250.rst``). The
release's synthesis and layout stages, run at the new period on release
1.0's floorplan, closed them in their first run, with no RTL patch and no
change to the flow's settings (``runs/12_speed_grade_1250.rst``).

Figures from the release run of release 1.2 (``runs/13_release_1_2.rst``) on
the build of run 9, and, for the rows marked *own*, from the own checks in
run 9's ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Setup at SS, ``func`` (5% OCV, 3% uncertainty: 24 / 48 / 96 ps)
     - >= 0
     - +77.7 ps
   * - Hold at SS / TT / FF, ``func`` (8 ps uncertainty)
     - >= 0
     - +26.2 / +15.8 / +8.4 ps
   * - Setup at SS, ``shift``
     - >= 0
     - +4,433 ps
   * - Hold at SS / TT / FF, ``shift``
     - >= 0
     - +25.2 / +15.8 / +8.4 ps
   * - Crossings ``clk_d2`` / ``clk_d4`` to ``clk_adc``, setup at SS (*own*)
     - >= 0
     - +106.7 / +329.8 ps
   * - Insertion delay at SS, ``clk_adc`` / divided clocks (*own*, latest register)
     - 350 / 420 ps
     - 304.8 / 302.6 ps
   * - Skew within a domain / across a crossing (*own*, SS)
     - 80 ps
     - 24.9 / 16.0 ps
   * - Port skew at the ``clk_adc`` port registers (5% of the period)
     - 40 ps
     - 9.4 ps
   * - Static IR drop per rail
     - 2.5%
     - 1.42% VDD, 1.29% VSS
   * - Power, workload run, TT
     -
     - 69.0 mW (53.8 mW in the SRAMs, estimate)
   * - Router violations, DRC markers beyond a stock block's
     - 0
     - 0, 0
   * - Placed standard cells
     - about 52,000
     - 54,989
   * - Die, pins, pin order, ports against release 1.1
     - unchanged
     - unchanged (``[frozen]``; LEF the same file)
   * - Utilization at placement on the fixed die (*own*)
     - 56%
     - 53.07%
   * - SLVT share (*own*)
     - 28%
     - 4.6% synthesized, 4.9% final
   * - Four-state reset simulation (*own*)
     - none unknown
     - none of 5,390 checks
   * - Scan chains, shift through every chain (*own*)
     - 16 within 10%, all pass
     - 686 to 687 flops, 3 lockup latches, 16 pass
   * - Transform start and done handshake at 0.8 ns (*own*)
     - every bench run
     - 12 of 12
   * - Frame interval, one lane
     - 3,584 ``clk_d2`` cycles
     - 3,542 (ratio 0.988), 11% more frames a second
   * - Line / branch coverage
     - 90%
     - 99.5% / 98.6%
   * - Mutants caught, all / control
     - 26 of 30 / 14 of 20
     - 29 / 19

The crossing report of the layout is ``runs/crossings_1250.rst`` (summary in
``runs/crossings_1250_excerpt.txt``).

- Commits: the constraints' period variable ``b037af1``, the speed grade's
  set-up ``e848ae9``, its place in ``make signoff`` and CI ``64a4d2f``, and
  ``3a5b9c8``, whose clean checkout passed run 9. The release run used run 9's
  build.
- Closed: all three configurations, the release bars of release 1.2, every
  own check on the speed grade's layout, the floorplan comparison and its
  bad case (``make sg1250-reference-bad``), and the LEF against release 1.1's.
- Open: nothing in sign-off.
- Open items: the speed grade's locked list allows any item of a
  configuration in ``signoff/pending``, one row each with its figure and
  cause. The sign-off command refuses a second list beside that one, so the
  locked ``tb/pending`` is not copied into the project, and ``signoff/pending``,
  empty, is the one list.
- Integration: the speed grade's supply current (98.6 mA at TT) and its IR
  drop leave the chip grid 1.08% on VDD and 1.21% on VSS of the 2.5%, less
  than release 1.1's 1.22% and 1.34% (integration notes, section Speed grade
  1250).
- CI: ``make ci``, the test command, with the speed grade's part
  (``make sg1250-ci``), took 15 minutes on a clean checkout of commit
  ``744d3a3``, within the 20 allowed; nothing was left out.
- Rebuild: ``make signoff`` builds it after release 1.0 and ECO 1; ``make
  sg1250-layout`` alone needs release 1.0's floorplan, which it builds.
  ``make sg1250-handoff`` collects its views in ``build/sg1250/handoff``. The
  release run is ``signoff run signoff/hopak_mmt_1250.toml --release``.

Weaknesses of the speed grade, beside those of release 1.1, which apply to
it too:

- The four-state reset check drives ``clk_adc`` at its own fixed 888 ps
  period, not at 800 ps. It simulates without delays, so the period does not
  enter its verdict, but it was not run at 800 ps.
- The opening timing of release 1.1's layout at 800 ps uses the flow's
  parasitics, not the sign-off command's extraction. On the speed grade's
  own layout the flow's figure (+65.0 ps) was 12.7 ps below sign-off's
  (+77.7 ps).

Release 1.1
-----------

.. image:: ../runs/layout.png
   :width: 480px
   :alt: Layout of release 1.1

Release 1.1 holds ``coef_load`` high for exactly two ``clk_adc`` cycles per
coefficient update, phases 1 and 2 of the phase counter, with the
coefficients unchanged through both. The converter back end samples the
strobe on a half-rate clock whose divider takes either phase at its reset.
Release 1.0's one-cycle strobe fell on the same phase at every update, so
the back end saw every update or none. Now a sampler of either phase sees
each update once. The one exception is a strobe cut to one cycle when
``adc_rst_n`` falls in its copy cycle (interface notes, section Coefficient
load strobe).

The change is ECO 1, made on release 1.0's routed database:

- The RTL and bench changes are ``eco/coef_load_rtl.patch`` and
  ``eco/coef_load_bench.patch``, applied by ``make`` to a copy in ``build/eco1``.
  The RTL, bench, model, constraints and flow of release 1.0 are unchanged
  since its layout commit ``7847ef9``. The model works frame by frame and
  holds no strobe timing, so it needed no change.
- The copy is synthesized by the release's script. The ECO script
  (``eco/coef_load.tcl``) checks its register list against release 1.0's,
  copies the changed cone of ``u_coef_out.coef_load`` into the database,
  places 5 new cells in freed fill with every other cell kept, and routes
  12 nets again. The ECO stage found nothing to repair (floorplan notes,
  section ECO 1).
- Its configuration ``signoff/hopak_mmt_eco1.toml`` includes the same locked
  limits and adds a ``[frozen]`` table against release 1.0's final DEF and
  the ECO goals below.

Figures from the release run of release 1.1 (``runs/11_release_1_1.rst``) on
the build of sign-off run 8 (``runs/10_eco1_signoff.rst``), and, for the rows
marked *own*, from the project's own checks on the ECO layout in run 8's
``make signoff``:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Setup at SS, ``func`` (5% OCV, 3% uncertainty)
     - >= 0
     - +100.1 ps
   * - Hold at SS / TT / FF, ``func`` (8 ps uncertainty)
     - >= 0
     - +27.5 / +17.0 / +8.3 ps
   * - Setup at SS, ``shift`` (``scan_clk`` 100 MHz)
     - >= 0
     - +4,396 ps
   * - Hold at SS / TT / FF, ``shift``
     - >= 0
     - +27.5 / +16.0 / +8.0 ps
   * - ``coef_load`` at the pin, setup at SS against its 400 ps output delay (*own*)
     - >= 0
     - +223.2 ps (+239.1 in release 1.0)
   * - Insertion delay at SS, ``clk_adc`` / divided clocks (*own*, latest register)
     - 350 / 420 ps
     - 308.8 / 310.8 ps
   * - Skew within a domain (*own*, SS)
     - 80 ps
     - 22.7 ps
   * - Skew between ``clk_adc`` and a divided clock at the crossing registers (*own*, every corner)
     - 80 ps
     - 22.8 ps
   * - Port skew at the ``clk_adc`` port registers (5% of the period)
     - 44 ps
     - 7.6 ps
   * - Static IR drop per rail
     - 2.5%
     - 1.28% VDD, 1.16% VSS
   * - Power, workload run, TT
     -
     - 62.2 mW (48.5 mW in the SRAMs, estimate)
   * - Router violations, DRC markers beyond a stock block's
     - 0
     - 0, 0
   * - Placed standard cells
     - about 52,000
     - 54,787
   * - Die (outline frozen at RTL freeze)
     - W = 1.5 H
     - 217.512 x 144.990 um, 31,537.1 um2
   * - Utilization at placement, outside the keep-out (*own*, release 1.0)
     - 53%
     - 53.00%
   * - Keep-out: cells, macros, pins, signal wires and vias (*own*)
     - none
     - none
   * - SLVT share (*own*)
     - 28%
     - 3.8% synthesized, 6.4% final
   * - Four-state reset simulation, unknown control outputs (*own*)
     - none
     - none of 5,390 checks
   * - Scan chains (*own*)
     - 16 chains within 10%
     - 686 to 687 flops, 3 lockup latches
   * - Scan shift through every chain, final netlist (*own*)
     - all pass
     - 16 chains pass
   * - Transform start and done handshake (*own*)
     - every bench run
     - 12 of 12
   * - Hand-off views: abstract pins, free keep-out, one corner per Liberty view (*own*)
     - all pass
     - all pass
   * - Frame interval, one lane
     - 3,584 ``clk_d2`` cycles
     - 3,542 (ratio 0.988)
   * - Line / branch coverage
     - 90%
     - 99.5% / 98.4%
   * - Mutants caught, all / control
     - 26 of 30 / 14 of 20
     - 29 / 19
   * - ECO 1: cells added / removed / resized / moved
     - 8 / 0 / 0 / 0 at most
     - 5 / 0 / 0 / 0
   * - ECO 1: nets routed again
     - 14 at most
     - 12
   * - ECO 1: ports, pins, pin order, outline, clock tree, placement of release 1.0
     - unchanged
     - unchanged

The ECO goals are bounds set from the patched cone before the ECO was run
(floorplan notes, section ECO 1). The crossing report of the ECO layout,
every path between ``clk_adc`` and ``clk_d2`` or ``clk_d4`` at SS, TT and FF with
its slack, exceptions (none) and the clock arrival at the crossing
registers, and the three lockup paths with their slack, is
``runs/crossings_eco1.rst`` (summary in ``runs/crossings_eco1_excerpt.txt``).

Commits: the ECO set-up ``0040b3e``, the ECO script ``3733623``, the bench
patch ``181b139``, and ``a25c397``, whose clean checkout passed run 8. The
release run used run 8's build. Later commits add the hand-off comparison,
point ``make handoff`` at release 1.1 and change documents. None of them
changes a layout input, a check or a sign-off configuration.

- Closed: both configurations, the release bars of release 1.1, every own
  check on both layouts, and the ECO bad cases (``make eco1-registers-bad``,
  ``make eco1-bench-release``). Release 1.0's hand-off, rebuilt after the ECO,
  equals its earlier build (``make handoff-compare``).
- Open: nothing in sign-off.
- Rebuild: ``make signoff`` (42 minutes on 15 cores), then ``make handoff``,
  which collects release 1.1's views in ``build/eco1/handoff``. The release
  run is ``signoff run signoff/hopak_mmt_eco1.toml --release``.
- ``make ci``, the test command, now with the ECO configuration's bench
  checks, took 9 minutes on a clean checkout of commit ``561c89a``.

Weaknesses of release 1.1, beside those of release 1.0:

- No drawn mutant touches the strobe's new next state. The patched bench's
  run on release 1.0's RTL (``make eco1-bench-release``), which fails every
  run, stands in for the mutant that restores it.
- The bench drops ``adc_rst_n`` in a copy cycle at one point of the cycle and
  only in ``reset_adc``, whose case gives a predictable interval between
  strobes. With another case that run may miss its window, which it
  reports as a failure.
- The ECO stage has repaired only a damaged test copy (``make eco-bad``).
  Neither the signed-off layout of release 1.0 nor the ECO layout needed
  anything from it.

Release 1.0
-----------

Release 1.0 is the layout of commit ``7847ef9``, signed off in run 7 and its
release run (``runs/08_closing_signoff.rst``, ``runs/09_release.rst``), with the
release notes of commit ``fed28c2``. Its coefficient strobe is one cycle
wide. Release 1.1 leaves every input of that layout unchanged, so any later
commit still builds it: ``make signoff`` rebuilds it first, into ``build/pnr``,
and signs it off with ``signoff/hopak_mmt.toml``, and ``make handoff-1.0``
collects its views in ``build/handoff``. Run 8 rebuilt the same final DEF and
figures, and its hand-off equals the one built for release 1.0. Its
crossing report is ``runs/crossings.rst`` (summary in
``runs/crossings_excerpt.txt``).

Weaknesses of release 1.0:

- One of the thirty mutants drawn over all modules survives (29 caught,
  26 needed), and one of the twenty in control logic (19 caught, 14
  needed), in releases 1.0 and 1.1.

  - The first clamps ``AVERAGE`` to 8 in ``frame_seq``. Reading the RTL, it
    changes no output, because the map period counter saturates at 256
    frames for every value from 8 up and ``power_map`` clamps its own shift.
    The command's proof did not decide it.
  - The second inverts the test for the transform's last output step, so
    that ``done`` stays high through the last stage. No port shows it, since
    the transform ends only when the power map is idle, which it is from the
    same cycle in every case. The sign-off bench may not reach inside the
    design and its mutant runs drop assertions, so the handshake is checked
    by ``make check-fft-done``, which binds a checker for it into a build of
    its own and fails on this change (``check-fft-done-bad``).

- Every locked bench case has its tones on even bins, so each frame repeats
  after 512 samples and the capture words of points p and p + 256 are equal.
  A fault that feeds the butterfly the wrong one of the two words passes the
  sign-off bench of releases 1.0 to 1.5. The odd-bin case
  (``tests/cases/odd_bins``) therefore runs as an own check on the RTL copy
  of each release at one lane, in ``make ci`` and ``make signoff`` (``make
  odd-bins-releases``, with release 1.4 through release 1.3's copy). Its bad
  case (``make odd-bins-releases-bad``) is release 1.0 with stage 0 reading
  the low capture word for both operands, which passes the locked ``folded``
  case and fails three coefficient loads of the odd-bin case.
- The path from the ``hclk`` segment of chain 0 into its ``clk_d2`` segment has
  no crossing entry, because the sign-off command finds no crossing there
  with ``scan_en`` at 0. It is bounded by the ``hclk`` to ``clk_d2`` max-delay.
- Toggle coverage is not measured, because the sign-off command applies that
  bar only to emitted Verilog.
- The SRAM timing views are typical only, so paths through the SRAMs, and
  the power and IR drop figures, are estimates.
- ASAP7 has no antenna rules and no LVS deck with devices. Sign-off traced
  metal and vias to the cells' pins.
- The four faults at the enable and the resets, and the untimed path from
  ``hresetn`` to the AHB outputs, that releases 1.6 and 2.1 mend (section
  Releases 1.6 and 2.1, and interface notes, section Releases 1.6 and 2.1).
