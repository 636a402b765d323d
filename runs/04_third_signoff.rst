Third whole sign-off run: make signoff from a clean checkout
===========================================================

Commit ``101614a`` (RTL freeze, outline fixed) was cloned into an empty folder
and ``make signoff`` was run there with nothing built. It synthesized the
RTL, laid the block out to GDS (about three minutes, eight threads), drew the
pictures, wrote the hand-off views, ran the project's own checks and then the
whole sign-off command, in 25 minutes in all. The layout came out identical,
byte for byte, to the one built in the working copy (same DEF hash), so the
flow repeats at a fixed thread count.

Before this run the RTL gained one change (commit ``9a1421c``): the four-state
reset check had found ``STATUS.CONFIG_BUSY`` unknown during the power-on
converter reset. The divided clocks stop while ``adc_rst_n`` is held, so the
converter side's acknowledge registers keep their power-on state until the
release, and the bus side read them through its synchronizer. The
synchronized acknowledges now count only while ``CORE_READY`` is 1. The bench
gained tests for three surviving mutants (commits ``bf54a4e``, ``efea131``).

Verdict: ``SIGNOFF FAIL``, 26 checks passed, ``slack`` and ``record`` failed.

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 262 s
           fail hold/shift/FF: -0.008234 ns (at least 0),
           u_frame_seq.u_twiddle_receive.acknowledge$_DFFE_PP_/QN to
           u_ahb_regs.u_sync_twiddle_acknowledge.first_stage$_DFF_P_/D;
           11 of 22998 endpoints miss, by 0.02343 ns in all
   PASS  mutants      2 of 2 items passed, 871 s      (27 of 30, 19 of 20)
   PASS  ir           2 of 2 items passed, 929 s      (VDD 1.28 %, VSS 1.16 %)
   FAIL  record       19 of 20 items passed, 0 s
           fail wire_length_um: 4.2494e+05, recorded as 4.34e+05 (within 8.68e+03)
   SIGNOFF FAIL hopak_mmt (not signed off): 26 passed; failed: slack, record

The own checks ran first: four-state reset (5,390 checks, pass), SLVT share
(3.4% synthesized, 5.1% final), clock trees and crossings at SS, TT and FF
after the tree and on the final layout (pass), keep-out (pass), scan shift
through all 16 chains (pass), floorplan (pass but ``scan_balance``, listed).

Diagnosis
---------

The eleven hold misses are all in ``shift`` at FF. Two end on the first stage
of the ``hclk`` synchronizers of the configuration and twiddle acknowledges,
launched from the ``clk_d2`` side. The others are input ports into
``clk_adc`` and ``hclk`` registers (``adc_data``, ``haddr``), 2 to 3 ps short.

* The layout constraints let ``scan_clk`` stop at the clock gates, where
  ``clk_d2`` and ``clk_d4`` are defined. A shift-mode path from a divided
  domain into the ``hclk`` domain therefore had no clock at its start in
  layout, and the functional crossing has a hold false path, so hold repair
  never saw it.
* Sign-off counts the shift port budgets from ``scan_clk``'s mean arrival over
  all registers, most of them in the divided domains (reference pin
  ``u_fft.u_split.split_data[192]``, 203 ps at FF). Layout counted them from
  the ``clk_adc`` and ``hclk`` registers alone, about 40 ps later, so its hold
  requirement on those ports was that much easier.

Fix (commit ``8c2187b``, layout constraints only): after the tree, the
generated clocks ``scan_d2`` and ``scan_d4`` carry ``scan_clk`` through the
gates, and every port also gets the shift hold budget counted from their mean
arrival. ``signoff run --only slack,electrical`` on that layout: setup
+63.1 ps, hold +9.4 ps (``func`` and ``shift`` at FF alike), 42 of 42 items.

The wire length moved 2.1% from the recorded run 2 with the RTL change and
fails ``record``; the next whole run renews ``runs/signoff.csv``.
