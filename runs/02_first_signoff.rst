First whole sign-off run
========================

The one-lane design was taken from RTL to GDS with ``make final gds`` at
commit ``a530186`` (about two minutes on eight threads) and the whole
sign-off command was run on it at commit ``f7fafef`` with the first
sign-off configuration. The run took 19 minutes.

Verdict: ``SIGNOFF FAIL``, with 21 checks passed and these failed.

.. code-block:: text

   FAIL  structure    unread_input: 8 unread inputs not listed: hburst[0..2], hprot[0..3] and 1 more
   FAIL  lvs          wells: 230 n-wells reach no tap (fill every row): 161.514,65.61 um ...
   FAIL  electrical   slew/func/SS: 16 pins over; worst hold6736/Y 0.3491 ns (at most 0.32)
   FAIL  slack        hold/shift/SS: -0.054545 ns, adc_data[79] to u_capture.sample_data[79]/D;
                      203 of 22998 endpoints miss
   FAIL  crossings    unlisted/func: 489 crossings with no [[crossing]] entry
   FAIL  drc          rule/M6.W.2: 135 markers; rule/V7.M7.EN.1: 32 markers
   ERROR mutants      with no mutant on, run test=workload does not pass on the RTL as Yosys reads it
   ERROR record       runs/signoff.csv has no row for hopak_mmt

Main figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func`` at SS / TT / FF
     - 84.7 / 310.3 / 352.6 ps
   * - Hold slack, ``func`` at SS / TT / FF
     - 26.6 / 15.7 / 9.7 ps
   * - Hold slack, ``shift`` at SS / TT / FF
     - -54.5 / -43.6 / -38.6 ps
   * - Clock skew, clock slew
     - 22.5 ps, 31.5 ps
   * - Power (workload run), IR drop
     - 61.9 mW, 1.36%
   * - Die, utilisation
     - 217.5 x 145.0 um, 50.0%
   * - Placed cells, router violations
     - 53,873, 0
   * - Line and branch coverage
     - 99.5%, 97.7%
   * - Frame interval ratio
     - 0.988

Causes and fixes:

* The AHB burst and protection inputs are ignored by design. They are now
  listed as allowed unread inputs with that reason.
* The crossings are the three handshakes between ``hclk`` and ``clk_d2``,
  the two level flags and the reset synchronizers. Each now has its entry
  and scheme in the configuration.
* The mutant runs read the RTL through Yosys, which turned the solver's
  part-select write of a pair count at a computed offset into a select with
  a negative start, and Verilator read that as zero. The write now goes
  field by field under a constant offset.
* The shift-mode hold misses are functional inputs into the scan flops'
  ``D`` pins. The shift mode gives every port a minimum input delay of 0,
  and the flow's own constraints timed only the functional budgets, so hold
  repair never saw these paths.
* The wells, slew and DRC misses belong to the fill, hold-buffer sizing and
  power grid of the flow, and were taken up as layout work.

Not checked by this run: antenna rules (ASAP7 has none), levels and faults
(none listed).
