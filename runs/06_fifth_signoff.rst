Fifth whole sign-off run: signed off with the last bench
========================================================

After run 4 the bench gained two checks, for the mutants that survived it:
``coef_load`` rises only on ``clk_adc`` edges ``4k+3`` after the release of
``adc_rst_n`` (every run), and a converter reset in scan mode clears the
coefficient pins after a rising edge of ``scan_clk`` and never after a falling
one (``reset_adc``). Each was seen to fail with its mutant made by hand in a
copy of the RTL (phase counter restarting at 1; ``scan_clk`` inverted at the
converter root mux). Nothing of the RTL, the constraints or the layout
changed, and the layout was not rebuilt.

``make signoff SIGNOFF_ARGS=--record`` on commit ``7667b32`` ran the own
checks and the whole sign-off command in 17 minutes.

Verdict: ``SIGNOFF PASS``, 28 checks passed; every recorded figure equals
run 4's, so ``runs/signoff.csv`` did not change.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 190 s
   PASS  slack        42 of 42 items passed, 208 s
   PASS  gatesim      24 of 24 items passed, 596 s
   PASS  mutants      2 of 2 items passed, 683 s
           all: 96.667 % (at least 85), 29 of 30 caught
           control: 95 % (at least 70), 19 of 20 caught
           note: survivor 7 (all): rtl/frame_seq.sv:155: 'staged[38:35] > 4'd8' stuck at 0
           note: survivor 95 (control): rtl/fft_control.sv:350: 'bin_step == 9'd128' inverted
   PASS  goals        2 of 2 items passed, 0 s      (frame interval, die_area_um2)
   SIGNOFF PASS hopak_mmt: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The two survivors are discussed in the release notes (section Release 1.0).
The first changes no output by the RTL's own saturation, and the second was
traced by hand in simulation and leaves every transform's end on the same
edge in the workload run.
