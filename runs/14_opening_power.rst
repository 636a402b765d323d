Opening power breakdown of release 1.1
======================================

Release 1.1 (``signoff/hopak_mmt_eco1.toml``) draws 62.2 mW at TT over the
sign-off's workload run (81.6 us, bring-up included, ``clk_adc`` at
888.889 ps), as signed off in run 9. This breakdown is the starting point of
the low-power release 1.3, whose target is 45.0 mW on the same run.

Every table below is written by ``scripts/power_breakdown.py`` from run 9's
sign-off output of release 1.1 (``build/eco1/signoff`` of the clean checkout
of ``3a5b9c8``): ``report.json``, ``power/instances.tsv``,
``power/clocks.log`` (the sign-off's clock and register groups),
``power/macro*.lib`` and ``activity/activity.tcl``. The fixed macro powers are
the limits' (3 mW for each ``fakeram7_64x256``, 1 mW for each other macro). To
regenerate, and later to add release 1.3 beside it::

   python3 scripts/power_breakdown.py build/eco1/signoff
   python3 scripts/power_breakdown.py build/eco1/signoff build/lp/signoff

The script stops with a message and exit status 1 on a missing file or
figure, a line that does not parse, a macro without activity on its clock or
``ce_in`` pin, a clock pin whose Liberty energy depends on slew, or sums that
do not agree with ``report.json`` to 1e-4 mW.

Categories
----------

=================  ==============
Category (mW)      hopak_mmt_eco1
=================  ==============
Total                      62.236
Internal                   40.856
Switching                   4.915
Leakage                     1.464
Fixed macro power          15.000
Clock                       2.910
Sequential                  7.372
Combinational               3.445
Macro                      48.509
Pad                         0.000
=================  ==============

The categories overlap. Internal, switching and leakage add up to the
instance report (47.236 mW), and with the 15.0 mW of fixed macro power to the
total. Clock, sequential, combinational, macro and pad split the same total
by instance. Macro holds the macros' own Liberty power and the fixed power.

By unit
-------

Sequential is the sign-off's group of registers. Enabled is the part of it in
registers that synthesis built with a load enable (``$_DFFE_`` in the name),
the only ones that release 1.3 may put behind a gate. Clock is every cell
whose output carries a clock. The clock tree's buffers are the flow's
``clkbuf_*`` cells at the top level. Macro rows include their fixed power.
The second table lists the register banks (names without bit index) that
draw most.

====================================  =======  =========  ==========  =======  =====  =============  ======  ======  =========
Unit                                    Cells  Registers  Sequential  Enabled  Clock  Combinational   Macro   Total  Share (%)
====================================  =======  =========  ==========  =======  =====  =============  ======  ======  =========
u_fft                                  18,630      3,021       2.337    0.938  0.000          1.271           3.609        5.8
u_pair_search                          10,141      1,736       1.316    0.575  0.000          0.663           1.979        3.2
u_solver                               12,176      4,039       1.755    0.374  0.000          0.173           1.927        3.1
u_capture                                 780        201       0.576    0.011  0.000          0.042           0.618        1.0
u_power_map                             1,592        527       0.435    0.001  0.000          0.076           0.511        0.8
u_frame_seq                             1,498        638       0.423    0.414  0.000          0.000           0.423        0.7
u_coef_out                                511        257       0.340    0.339  0.000          0.000           0.340        0.5
u_ahb_regs                              1,677        558       0.167    0.164  0.000          0.003           0.170        0.3
u_clock_reset                              23         12       0.021    0.019  0.012          0.000           0.033        0.1
clock tree buffers (clkbuf_*)             339          0       0.000    0.000  2.897          0.006           2.903        4.7
repair buffers (rebuffer*)              3,248          0       0.000    0.000  0.000          0.788           0.788        1.3
hold buffers (hold*)                    2,013          0       0.000    0.000  0.000          0.251           0.251        0.4
port buffers (input*, output*)            570          0       0.000    0.000  0.000          0.157           0.157        0.3
scan lockup latches and output gates       12          3       0.002    0.000  0.000          0.000           0.002        0.0
fillers, taps and edge cells           86,462          0       0.000    0.000  0.000          0.000           0.000        0.0
other top-level cells                   1,577          0       0.000    0.000  0.000          0.015           0.015        0.0
u_capture.u_buffer0.u_ram                   1                                                         6.210   6.210       10.0
u_capture.u_buffer1.u_ram                   1                                                         6.211   6.211       10.0
u_fft.u_bank0.u_ram                         1                                                         4.194   4.194        6.7
u_fft.u_bank1.u_ram                         1                                                         4.185   4.185        6.7
u_fft.u_bank2.u_ram                         1                                                         4.204   4.204        6.8
u_fft.u_bank3.u_ram                         1                                                         4.193   4.193        6.7
u_fft.u_twiddle.u_ram                       1                                                         2.653   2.653        4.3
u_power_map.u_map0.u_ram                    1                                                         4.166   4.166        6.7
u_power_map.u_map1.u_ram                    1                                                         4.163   4.163        6.7
u_power_map.u_map2.u_ram                    1                                                         4.167   4.167        6.7
u_power_map.u_map3.u_ram                    1                                                         4.162   4.162        6.7
all                                   141,260     10,992       7.372    2.834  2.910          3.445  48.509  62.236      100.0
====================================  =======  =========  ==========  =======  =====  =============  ======  ======  =========

===========================  =========  ================  ==========
Register bank                Registers  With load enable  Sequential
===========================  =========  ================  ==========
u_solver.sum_ring                2,352  none                   1.106
u_fft.u_split.quarter              896  all                    0.614
u_capture.sample_data              192  none                   0.564
u_solver.solution_ring             504  none                   0.252
u_frame_seq.status_bus             356  all                    0.234
u_fft.u_split.split_data           256  none                   0.189
u_pair_search.image_word           256  all                    0.178
u_pair_search.signal_word          256  all                    0.177
u_coef_out.coef_gain               128  all                    0.170
u_coef_out.coef_skew               128  all                    0.169
u_fft.u_butterfly.low_word         192  all                    0.128
u_fft.u_butterfly.high_word        192  all                    0.128
===========================  =========  ================  ==========

By macro
--------

The clock pin's power is its Liberty energy at each edge times the pin's
toggle rate in the activity. The Liberty view charges it on every edge,
whether ``ce_in`` is high or not.

===============  ===  ===========  ============
Cell             Pin  Rising edge  Falling edge
===============  ===  ===========  ============
fakeram7_128x64  clk        1.345         1.345
fakeram7_256x32  clk        1.345         1.345
fakeram7_64x256  clk        1.345         1.345
===============  ===  ===========  ============

=========================  ===============  =======  ========  =========  =======  ======  ======  =========  ===============
Macro                      Cell               Clock  Internal  Switching  Leakage   Fixed   Total  Clock pin  Of internal (%)
=========================  ===============  =======  ========  =========  =======  ======  ======  =========  ===============
u_capture.u_buffer0.u_ram  fakeram7_64x256  1124.86     3.042      0.039    0.129   3.000   6.210      3.026             99.5
u_capture.u_buffer1.u_ram  fakeram7_64x256  1124.86     3.042      0.040    0.129   3.000   6.211      3.026             99.5
u_fft.u_bank0.u_ram        fakeram7_128x64  1124.86     3.046      0.019    0.129   1.000   4.194      3.026             99.4
u_fft.u_bank1.u_ram        fakeram7_128x64  1124.86     3.046      0.011    0.129   1.000   4.185      3.026             99.4
u_fft.u_bank2.u_ram        fakeram7_128x64  1124.86     3.046      0.029    0.129   1.000   4.204      3.026             99.4
u_fft.u_bank3.u_ram        fakeram7_128x64  1124.86     3.046      0.019    0.129   1.000   4.193      3.026             99.4
u_fft.u_twiddle.u_ram      fakeram7_256x32   562.26     1.513      0.011    0.129   1.000   2.653      1.512            100.0
u_power_map.u_map0.u_ram   fakeram7_256x32  1124.86     3.034      0.004    0.129   1.000   4.166      3.026             99.7
u_power_map.u_map1.u_ram   fakeram7_256x32  1124.86     3.034      0.001    0.129   1.000   4.163      3.026             99.7
u_power_map.u_map2.u_ram   fakeram7_256x32  1124.86     3.033      0.005    0.129   1.000   4.167      3.026             99.8
u_power_map.u_map3.u_ram   fakeram7_256x32  1124.86     3.033      0.001    0.129   1.000   4.162      3.026             99.8
all                                                    31.912      0.179    1.418  15.000  48.509     31.771
=========================  ===============  =======  ========  =========  =======  ======  ======  =========  ===============

Access shares
-------------

The measured share is the time share of ``ce_in`` high over the run.
``ce_in`` comes from registers on the macro's clock or a clock divided from
it, so in the simulation without delays it changes only at the macro's rising
edges, and its time share is the share of those edges within the
simulation's resolution. The activity keeps no per-edge trace, so the edges
were not counted one by one. The expected column is the plan's estimate for
one frame interval in steady state. Kept if gated is the clock-pin power that
remains when the macro is clocked only at those edges.

=========================  =========================  ============  =========  =============  ==============  ================
Macro                      Expected                   Measured (%)  Clock pin  Kept if gated  Own parity (%)  Kept, own parity
=========================  =========================  ============  =========  =============  ==============  ================
u_capture.u_buffer0.u_ram  1/8 searched, 10% filled            6.5      3.026          0.198             6.5             0.198
u_capture.u_buffer1.u_ram  1/8 searched, 10% filled            6.5      3.026          0.197             6.5             0.197
u_fft.u_bank0.u_ram        32.5%                              30.5      3.026          0.922            30.5             0.922
u_fft.u_bank1.u_ram        32.5%                              30.5      3.026          0.922            30.5             0.922
u_fft.u_bank2.u_ram        32.5%                              30.5      3.026          0.922            30.5             0.922
u_fft.u_bank3.u_ram        32.5%                              30.5      3.026          0.922            30.5             0.922
u_fft.u_twiddle.u_ram      72% of clk_d2                      68.5      1.512          1.036            68.5             1.036
u_power_map.u_map0.u_ram   100% previous, 7% current          49.5      3.026          1.496            26.4             0.799
u_power_map.u_map1.u_ram   100% previous, 7% current          49.5      3.026          1.496            26.4             0.799
u_power_map.u_map2.u_ram   100% previous, 7% current          35.2      3.026          1.066            19.3             0.584
u_power_map.u_map3.u_ram   100% previous, 7% current          35.2      3.026          1.066            19.3             0.584
=========================  =========================  ============  =========  =============  ==============  ================

The map macros swap between the current and previous roles at every frame,
so each measured share mixes both. The activity of the search read register
(``u_pair_search.map_read``) and of the power map's update registers
(``read_valid``, ``write_valid``, one slot each) splits the shares of each
bank's two macros exactly:

.. code-block:: text

   u_map0 + u_map2: 84.7% = search reads 78.0% + updates 6.7%
   u_map1 + u_map3: 84.7% = search reads 78.0% + updates 6.7%

Own-parity enables halve the search reads. The own parity column takes the
updates as shared evenly by the two maps of a bank and the rest of each
macro's share as search reads. The sum over a bank, which is all that the
estimate uses, does not depend on that split.

Findings
--------

* The SRAMs take 48.5 mW, of which 31.8 mW is their clock pins (2.69 pJ a
  cycle, 3.03 mW at each ``clk_adc`` macro and 1.51 mW at the twiddle
  macro) and 15.0 mW the fixed power. Data pins take only 0.14 mW of internal
  and 0.18 mW of switching power, against the plan's 1.7 mW. The macros'
  leakage (1.42 mW) makes up most of the rest.
* The logic takes 13.7 mW, as planned: registers 7.37 mW, clock tree 2.91 mW,
  combinational cells 3.44 mW (repair, hold and port buffers 1.20 mW of it).
  Cell leakage is under 0.05 mW, so threshold voltage is not worth
  recovering.
* Measured shares are at or below the plan's. The FFT banks (30.5% against
  32.5%), the twiddle macro (68.5% against 72%) and the search reads (78.0%
  against 3,528 of 3,542 ``clk_d2`` cycles) are lower mainly because the run
  includes bring-up, in which the macros idle. The capture buffers are
  accessed at 6.5% each, about half the plan's mix of 1/8 and 10%. We have
  not traced that difference. It lowers the estimate by about 0.3 mW.

Macro clock gating alone
------------------------

With every macro clocked only at the edges where ``ce_in`` is high, release
1.3's total is estimated as 62.2 mW less, for each macro, its clock-pin power
times (1 - share):

==============================  ===============  ==========
Case                            Clock pins (mW)  Block (mW)
==============================  ===============  ==========
Macro clock pins, free-running           31.771      62.236
Gated at the measured shares             10.247      40.711
Gated, own-parity map enables             7.886      38.351
==============================  ===============  ==========

* At the measured shares with release 1.1's map enables we expect 40.7 mW
  (plan 42.5 mW).
* With own-parity enables on the previous map we expect 38.4 mW (plan
  39.5 mW), 6.6 mW under the 45.0 mW target.
* The gates' own power (eleven ``ICGx4`` cells and their enable logic) is not
  included. Each of the two divider gates draws 1.7 to 5.1 uW, so we expect
  well under 0.1 mW for all eleven.

Register gating
---------------

Gating a register bank saves at most its sequential power, and less by the
share of edges at which the gate must be open. By unit, in order of the
measured saving that gating can reach (registers with a load enable):

#. ``u_fft``: 0.94 mW of 2.34 mW, mostly the split's quarter store (896
   flops, 0.61 mW) and the butterfly's words and operands.
#. ``u_pair_search``: 0.58 mW of 1.32 mW, mostly the signal and image words
   (512 flops, 0.36 mW).
#. ``u_frame_seq``: 0.41 mW, mostly the status bus (356 flops, 0.23 mW).
#. ``u_solver``: 0.37 mW of 1.76 mW. The equation and solution registers
   qualify. The sum and solution rings (2,856 flops, 1.36 mW) have no load
   enable and stay on the free-running clock unless an RTL enable stops each
   ring with its counters.

``u_coef_out`` (0.34 mW) is the coefficient shadow register, a port
register, and ``u_ahb_regs`` (0.17 mW) is the ``hclk`` domain. Neither is
gated. ``u_capture`` (0.58 mW) is the sample bus register and
``u_power_map`` (0.44 mW) has no load-enabled bank, so both stay as they
are. Register gating adds at most about 2.3 mW, which the target does not
need.

Not checked
-----------

* The tables of release 1.3 have not been produced, because release 1.3 has
  not been signed off. The script's handling of a gated macro (its clock
  edges kept against the gate's clock input) has run only on a hand-edited
  copy of run 9's activity.
* Glitch power is left out, because the activity comes from a simulation
  without delays. The SRAM figures rest on the macros' Liberty views and the
  fixed macro power, so they are estimates.

Bad input
---------

``tests/cases/power_breakdown_bad`` holds a ``report.json`` with run 9's
figures and an instance report whose third line lacks a column::

   $ python3 scripts/power_breakdown.py tests/cases/power_breakdown_bad; echo "exit $?"
   power_breakdown: tests/cases/power_breakdown_bad/power/instances.tsv line 3: cannot parse: u_clock_reset.u_d4_gate.u_cell	ICGx4_ASAP7_75t_R	1.1553e-06	5.173e-07	1.6730e-06
   exit 1

A copy of run 9's ``report.json`` without ``power_mw`` gave
``power_breakdown: .../report.json: no figure power_mw`` and exit 1, and a
copy of the activity without ``u_fft.u_bank2.u_ram.ce_in`` gave
``no activity for u_fft.u_bank2.u_ram.ce_in`` and exit 1.
