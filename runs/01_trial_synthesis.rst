Trial synthesis and the lane count
==================================

The full-size RTL was synthesized at the slow corner with two lanes and
with one, and both netlists were taken through placement. ``LANES`` is the
one sizing parameter, and the specification sets it to the value that comes
nearest 52,000 placed standard cells.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Synthesized cells
     - Flops
     - Cell area (um2)
     - Placed cells
     - Frame interval (``clk_d2``)
   * - 2
     - 55,222
     - 11,546
     - 8,240
     - 58,383
     - 2,646 of 2,700
   * - 1
     - 48,655
     - 10,989
     - 7,317
     - 51,982
     - 3,542 of 3,584

Placed cells are the standard cells of the placed DEF without taps, fill
and macros. The two-lane placement came from a scratch run of the same flow
on the RTL of that hour, the one-lane placement from ``make place`` at
commit ``a530186``. The frame intervals are the workload run's
``FIGURE frame_cycles`` at commits ``cddc88b`` (two lanes) and ``931997c``
(one lane).

We set ``LANES`` = 1. The transform, at 18,601 cells, and the solver, at
12,237, are each larger than the plan's estimate, so one lane lands on the
planned size and two would overshoot it by 12%.

The first one-lane run missed its interval at 3,626 cycles. The solver
waited up to 48 ``clk_d4`` cycles for an order's slot in its recirculating
store, so the coefficient loads jittered by up to 96 ``clk_d2`` cycles
around the pair search's period. The inverse DFT now starts a fixed 112
``clk_d4`` cycles after order 7 is taken, and the interval is 3,542 cycles
in every frame.

Per unit at one lane (cells): transform 18,601, solver 12,237, pair search
10,180, power map 1,632, register file 1,675, frame sequencer 1,506, capture
789, coefficient output 518, clock and reset 22, top-level glue 1,495. SLVT
cells are 3.7% of the netlist.
