Seventh whole sign-off run: balanced scan chains, ECO stage, nothing pending
============================================================================

Commit ``7847ef9`` was cloned into an empty folder, with ``build`` a link to
an empty cache folder, and ``make signoff SIGNOFF_ARGS=--record`` was run
there. It built the block to GDS, drew the pictures, wrote the hand-off
views, ran every own check and then the whole sign-off command, in 21
minutes. ``signoff/pending`` is empty.

Verdict: ``SIGNOFF PASS``, 28 checks passed, and ``make signoff`` exited 0.
The run renewed ``runs/signoff.csv`` (18 figures), so ``record`` was not
compared in this run.

.. code-block:: text

   XCHECK PASS: 5390 checks, no unknown control output
   SCAN PASS: 16 chains, 1055 bits compared
   check_views: 0 failed
   PASS scan_lockups: 3 lockup latches, 0 faults
   PASS scan_outputs: 16 of 16 scan outputs behind an AND with scan_en
   PASS scan_balance: longest 687, shortest 686
   check_floorplan final: 15 passed, 0 failed
   PASS  crossings    8 of 8 items passed, 118 s
   PASS  slack        42 of 42 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 328 s
   PASS  mutants      2 of 2 items passed, 662 s
   SIGNOFF PASS hopak_mmt: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Scan chains
-----------

Run 6 had sixteen chains, each inside one clock domain, of 522 to 733 flops,
and the balance rule (10%) was listed as open. ``clk_adc`` (522 flops) and
``hclk`` (558) cannot fill a chain of the average length, so the chains now
cross domains. Each domain is one segment of a chain, a lockup latch sits at
each of the three changes of domain, and each chain leaves through an AND
with ``scan_en``. The flop counts are unchanged, since the RTL is frozen.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6 (``07ac84f``)
     - Run 7 (``7847ef9``)
   * - Chains, flops
     - 16, 522 to 733, one domain each
     - 16, 686 to 687
   * - Lockup latches, scan output gates
     - 0, 0
     - 3, 16
   * - Placed cells
     - 54,691
     - 54,782
   * - Cell area
     - 8,599.4 um2
     - 8,606.5 um2
   * - Setup at SS, ``func``
     - +63.1 ps
     - +100.1 ps
   * - Setup at SS, ``shift``
     - +5,977 ps
     - +4,396 ps (``scan_lockup_7_0`` to its next flop)
   * - Hold at SS / TT / FF, ``func``
     - worst +9.4 ps at FF
     - +27.5 / +17.0 / +8.3 ps
   * - Hold at SS / TT / FF, ``shift``
     - worst +9.4 ps at FF
     - +26.7 / +16.0 / +8.0 ps
   * - Exceptions (endpoints)
     - 16 (970)
     - 15 (956)
   * - Wire length
     - 431,140 um
     - 429,463 um
   * - Power, workload, TT
     - 62.3 mW
     - 62.2 mW
   * - IR drop, VDD / VSS
     - 1.28% / 1.16%
     - 1.28% / 1.16%
   * - Own checks
     - all but the listed scan balance
     - all pass

The exception that went is the ``func`` false path to ``scan_out``. With
``scan_en`` at 0 by case analysis the gated outputs are constant. Worst shift
setup is now the lockup path of chain 7, which has half a ``scan_clk``
period. Hold in both modes is set by other paths; every path through a latch
meets hold at all three corners, since the ``slack`` check covers every
endpoint.

The crossing report (``runs/crossings.rst``) now has a table of the lockup
paths in ``func``, timed from the latch's opening edge:

.. code-block:: text

   corner  latch              clocks             setup     hold
   SS      scan_lockup_0_0    hclk -> clk_d2    1657.5        -   (max-delay bound, no hold check)
   SS      scan_lockup_1_0    clk_adc -> clk_d2  266.3    456.0
   SS      scan_lockup_7_0    clk_d4 -> clk_d2   973.5    607.2
   TT      scan_lockup_1_0    clk_adc -> clk_d2  310.6    443.6
   FF      scan_lockup_1_0    clk_adc -> clk_d2  332.5    435.6

The single-cycle crossings keep their figures within a few picoseconds, with
no exception and at most 22.8 ps of skew at the crossing registers.

Findings on the way
-------------------

- The first layout with the new chains failed the own keep-out check: two
  via enclosures reached 5 nm into the keep-out square, which the abstract
  leaves free. The routing obstructions had ended on the last cut row
  (54.270 um) and not on the square (54.378 um), and the router let an
  enclosure reach into an obstruction. M3 and up are now blocked over the
  whole square and 54 nm beyond it (commit ``9c07425``).
- The floorplan check first required each latch on its flop's clock net.
  After the tree the two hang on different leaf nets of the same clock, so
  ``check-final`` failed. The rule now accepts the same domain after the tree
  (commit ``f5f5006``). The bad case, a latch clocked from the capturing
  side, still fails it.
- The hclk lockup path has no crossing entry. An entry naming it failed
  ``crossings`` as matching nothing, because ``scan_en`` at 0 cuts the path in
  ``func`` and ``shift`` is not searched. The reason is kept as a comment in
  the configuration.

ECO stage
---------

The ECO stage ran on the routed database and found nothing to repair:

.. code-block:: text

   ECO before: setup_ss_slack=79.7 setup_ss_failing=0 hold_ss_slack=24.6 hold_ss_failing=0
               hold_ff_slack=2.4 hold_ff_failing=0 slew_failing=0 capacitance_failing=0
   ECO: no violations at any corner; the routed database is written unchanged

No run so far has needed a repair. ``make eco-bad`` shows the repair on a
damaged copy of this layout (floorplan notes, section ECO): setup at SS went
from -16.1 to +29.9 ps and hold at FF from -38.0 to +6.0 ps, and the final
stage found no DRC violation. The sign-off command was not run on that copy.

Mutants
-------

The score is unchanged, 29 of 30 and 19 of 20. Survivor 95 (the test for the
transform's last output step) cannot be caught by the sign-off bench. The
bench may not bind into the design, and the mutant runs simulate a flattened
netlist without assertions. The specification now states the start and done
handshake, and ``make check-fft-done`` binds a checker for it into a build of
its own. All twelve runs pass, and ``check-fft-done-bad``, which applies the
same change by hand, fails on the checker. Survivor 7 stays, with its
reasoning in the release notes (section Release 1.0).
