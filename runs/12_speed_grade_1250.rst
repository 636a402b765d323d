Speed grade 1250: release 1.1's function at 800 ps, signed off from a clean checkout
====================================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
``3a5b9c8`` (run 9, 63 minutes on 15 cores). It rebuilt release 1.0 and
ECO 1 and signed both off as in run 8. It then timed release 1.1's routed
layout at 800 ps, built the speed grade in ``build/sg1250``, ran every own
check on it, its floorplan bad case and its hand-off, held release 1.0's and
1.1's layouts and release 1.1's hand-off against run 8's digests, and ran
the sign-off command with ``signoff/hopak_mmt_1250.toml``. All three
configurations ended ``SIGNOFF PASS``, every own check passed, and
``signoff/pending`` is empty.

.. code-block:: text

   SIGNOFF PASS hopak_mmt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hopak_mmt_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   sg1250-reference-bad: the floorplan comparison failed the moved pin as expected
   sg1250-handoff: the LEF equals release 1.1's
   release-digests: release 1.0's layout and release 1.1's layout and hand-off are unchanged
   SIGNOFF PASS hopak_mmt_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes ``runs/signoff.csv``. The
rows of release 1.0 and ECO 1 came out unchanged, and the speed grade's 18
rows were added. An earlier sign-off run of the same layout, built in the
working tree of commit ``64a4d2f``, had ended ``SIGNOFF FAIL`` on ``record``
alone, for want of those rows, with every figure the same as run 9's.

Releases unchanged
------------------

The constants in the constraints became derived figures (``clocks.sdc``:
``CLK_ADC_PERIOD``, default 888.889 ps). Written out by the timer on release
1.1's layout, the ``func``, ``shift`` and flow constraints at the default,
before and after the tree, equal the former ones line for line. Run 9
rebuilt release 1.0's final DEF with SHA-256 ``02d59ff1`` and release 1.1's
with ``257ced88``, as in run 8, and ``make release-digests`` found both DEFs
and every file of release 1.1's hand-off but the GDS equal to run 8's
(``runs/release_digests.sha256``). The GDS is streamed from the DEF; its
writer stamps the date. With one digest changed by hand, ``sha256sum -c``
reports that file ``FAILED`` and exits 1.

Opening timing
--------------

``make sg1250-opening`` timed release 1.1's routed layout (run 9's rebuild,
the same DEF as run 8's) with the constraints at 800 ps and the flow's
parasitics, setup at SS and hold at SS and FF, in ``func`` and ``shift``.
The full table is ``runs/opening_1250.rst``:

.. code-block:: text

   func  ss  setup  clk_d2 -> clk_d2    butterfly              42 failing  61 within 100 ps  -92.3 ps
   func  ss  setup  clk_d2 -> clk_d2    pair-search lane       12 failing  63 within 100 ps  -68.1 ps
   func  ss  setup  clk_d2 -> clk_d2    FFT split and control   3 failing  13 within 100 ps  -41.4 ps
   func  ss  setup  clk_adc -> clk_adc  macro address           0 failing  44 within 100 ps  +36.4 ps
   func  ss  setup  clk_d4 -> clk_d4    solver                  0 failing  40 within 100 ps  +38.0 ps
   func  ss  setup  clk_d2 -> clk_adc   crossings               0 failing   2 within 100 ps  +94.6 ps
   hold: none failing; worst +26.2 ps (SS) and +8.2 ps (FF) in both modes

All 57 failing endpoints lie inside ``clk_d2``, in the arithmetic of the
butterfly's multipliers, the pair-search lane's cross products and the FFT
split's power. None is a macro path, a port or a crossing. The plan's
projection (+95 ps kept on ``clk_d2`` to ``clk_adc``) matches the +94.6 ps
measured. No hold endpoint moves with the period. The table set the order of
the work: first a synthesis and placement at the new period, which reach
these classes, with SLVT repair left free; RTL only for a class that this
could not close.

The speed grade's layout
------------------------

The copy (release 1.0's RTL and bench with ``eco/coef_load_rtl.patch`` and
``eco/coef_load_bench.patch``) synthesized at 800 ps to 48,898 cells and
7,355.0 um2 of logic (48,870 for ECO 1's copy at 888.889 ps), 4.6% SLVT,
and was proved equal to its RTL. The floorplan took release 1.0's die,
macros, fence and pins, and the comparison before placement passed on every
pin, macro, the fence and the keep-out. Utilization on the fixed die came to
53.06% (53.07% by the floorplan check, bound 56%). The release's layout
stages then closed the design in their first run, with no change to the RTL,
the flow settings or the floorplan. No RTL patch was made (``sg1250/`` holds
none).

.. list-table:: Before and after, setup and hold in ps
   :header-rows: 1

   * - Layout, timing
     - Setup SS ``func``
     - Failing setup endpoints
     - Hold SS / FF ``func``
     - Hold SS / FF ``shift``
     - SLVT (final)
     - Placed cells
   * - Release 1.1 (run 8) at 800 ps, flow parasitics (``make sg1250-opening``)
     - -92.3
     - 57
     - +26.2 / +8.2
     - +26.2 / +8.2
     - 6.4%
     - 54,787
   * - Speed grade at 800 ps, flow parasitics (the same script on its layout)
     - +65.0
     - 0
     - +26.9 / +8.9
     - +30.7 / +8.9
     - 4.9%
     - 54,989
   * - Speed grade at 800 ps, sign-off (run 9)
     - +77.7
     - 0
     - +26.2 / +8.4
     - +25.2 / +8.4
     - 4.9%
     - 54,989

The speed grade's final DEF has SHA-256 ``3caf3293`` in run 9 and in the
earlier build of the same inputs. Its layout picture is
``runs/layout_1250.png``: the macros, fence and pin rows are release 1.1's.

Sign-off figures of the speed grade (run 9):

.. code-block:: text

   setup SS func +77.7 ps; hold SS / TT / FF +26.2 / +15.8 / +8.4 ps; shift setup SS +4,433 ps, hold +25.2 / +15.8 / +8.4 ps
   power 69.0 mW at TT on the workload run, 53.8 mW of it in the SRAMs (estimate); period/clk_adc: the workload runs at 0.8 ns
   IR drop 1.42 % VDD (9.97 mV), 1.29 % VSS (9.03 mV), both at u_power_map.u_map2.u_ram
   port skew at the clk_adc port registers 9.4 ps (at most 40); frozen ports, pins, pin order, outline: 0 changes
   router violations 0, DRC markers beyond a stock block's 0; frame interval 3,542 clk_d2 cycles (ratio 0.988)
   coverage 99.5 % lines, 98.6 % branches; mutants 29 of 30, 19 of 20 (survivors #7 and #95, as in release 1.0)
   rtl: not a full proof, 561 of 34,302 compare points rest on 20,000 random cycles

Own checks on the speed grade (``make sg1250-checks``, run 9): four-state
reset 5,390 checks with no unknown control output; SLVT 4.6% synthesized,
4.9% final (limit 28%); the clock check after the tree and on the final
layout at SS, TT and FF, with at most 304.8 ps insertion for ``clk_adc`` and
302.6 ps for the divided clocks at SS (limits 350 and 420 ps) and at most
24.9 ps skew in a domain; keep-out clean; 16 chains of 686 or 687 flops with
3 lockup latches, and the shift simulation of the final netlist through
every chain; the hand-off views; the transform handshake in all 12 bench runs
at ``clk_adc`` 0.8 ns; and the floorplan rules at placement and on the final
layout. The crossing report at SS, TT and FF is ``runs/crossings_1250.rst``
(summary ``runs/crossings_1250_excerpt.txt``): ``clk_d2`` to ``clk_adc``
keeps +106.7 ps of setup at SS, ``clk_d4`` to ``clk_adc`` +329.8 ps, no
crossing has an exception, and the crossing skew is at most 16.0 ps.

The four-state reset check drives ``clk_adc`` with its own fixed half period
of 444 ps. It is a simulation without delays, so its verdict does not depend
on the period; it was not run at 400 ps.

Bad cases seen to fail
----------------------

- ``make sg1250-reference-bad`` (run 9): ``clk_adc`` moved east by one site
  in a copy of the speed grade's floorplan; the comparison failed on that pin.
- The floorplan check's utilization rule on the reference die, run by hand
  with the bound set to 50%: ``FAIL utilization: 53.07 %``.
- ``scripts/opening_table.py`` given a log that did not finish: it stops
  with ``did not finish`` and exit 1.
- ``make release-digests`` with one digest changed by hand: ``FAILED``,
  exit 1 (above).
