Power of release 1.3 beside release 1.1
=======================================

Written by ``make lp-power`` (``scripts/power_breakdown.py``) from run 10's sign-off folders of
release 1.1 and release 1.3, workload run at TT; not edited by hand.

By the sign-off's categories, in mW over the workload run at TT:

=================  ==============  ============  =======
Category (mW)      hopak_mmt_eco1  hopak_mmt_lp   Change
=================  ==============  ============  =======
Total                      62.236        37.087  -25.149
Internal                   40.856        16.062  -24.794
Switching                   4.915         4.554   -0.361
Leakage                     1.464         1.470    0.006
Fixed macro power          15.000        15.000    0.000
Clock                       2.910         2.484   -0.426
Sequential                  7.372         6.570   -0.803
Combinational               3.445         3.469    0.024
Macro                      48.509        24.564  -23.945
Pad                         0.000         0.000    0.000
=================  ==============  ============  =======

The categories overlap. Internal, switching and leakage add up to the instance report, and with
the fixed macro power to the total. Clock, sequential, combinational, macro and pad partition the
total by instance, and macro holds the macros' own Liberty power and the fixed macro power.
All of these sums were checked to 1e-4 mW.

hopak_mmt_eco1, by unit, in mW (macros with the fixed macro power; enabled: registers with a load enable):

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

hopak_mmt_eco1, the 12 register banks that draw most, in mW:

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

hopak_mmt_eco1, by macro, in mW (clock in rising edges per us at the clock pin):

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

Clock-pin energy from the macros' Liberty, in pJ, with no condition on ce_in:

===============  ===  ===========  ============
Cell             Pin  Rising edge  Falling edge
===============  ===  ===========  ============
fakeram7_128x64  clk        1.345         1.345
fakeram7_256x32  clk        1.345         1.345
fakeram7_64x256  clk        1.345         1.345
===============  ===  ===========  ============

hopak_mmt_eco1, share of the macro's clock edges with ce_in high, and clock-pin power in mW
(free-running, and kept if the macro is clocked only at those edges):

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

The measured share is the time share of ce_in high over the whole workload run. ce_in comes from
registers on the macro's clock or a clock divided from it, so in the simulation without delays
it changes only at the macro's rising edges, and its time share equals the share of those edges
within the simulation's resolution.

hopak_mmt_eco1, macro clock gating alone:

* u_map0 + u_map2: 84.7% = search reads 78.0% + updates 6.7% (read_valid[0], write_valid[0])
* u_map1 + u_map3: 84.7% = search reads 78.0% + updates 6.7% (read_valid[1], write_valid[1])

Own-parity enables halve the search reads. The updates are taken as shared evenly by the two maps
of a bank, and the rest of each macro's share as search reads. The bank's sum does not depend on this.

==============================  ===============  ==========
Case                            Clock pins (mW)  Block (mW)
==============================  ===============  ==========
Macro clock pins, free-running           31.771      62.236
Gated at the measured shares             10.247      40.711
Gated, own-parity map enables             7.886      38.351
==============================  ===============  ==========

The gates' own power is not included.

hopak_mmt_lp, by unit, in mW (macros with the fixed macro power; enabled: registers with a load enable):

====================================  =======  =========  ==========  =======  =====  =============  ======  ======  =========
Unit                                    Cells  Registers  Sequential  Enabled  Clock  Combinational   Macro   Total  Share (%)
====================================  =======  =========  ==========  =======  =====  =============  ======  ======  =========
u_fft                                  18,480      3,021       1.792    0.380  0.028          1.268           3.088        8.3
u_solver                               12,041      4,039       1.757    0.374  0.000          0.168           1.926        5.2
u_pair_search                           9,999      1,737       1.031    0.289  0.001          0.623           1.654        4.5
u_capture                                 791        201       0.566    0.011  0.003          0.051           0.619        1.7
u_power_map                             1,648        527       0.438    0.001  0.017          0.077           0.531        1.4
u_frame_seq                             1,499        638       0.423    0.414  0.000          0.000           0.423        1.1
u_coef_out                                514        257       0.378    0.376  0.000          0.000           0.378        1.0
u_ahb_regs                              1,668        558       0.167    0.164  0.000          0.002           0.170        0.5
u_clock_reset                              23         12       0.016    0.013  0.011          0.000           0.027        0.1
clock tree buffers (clkbuf_*)             439          0       0.000    0.000  2.424          0.007           2.431        6.6
repair buffers (rebuffer*)              3,279          0       0.000    0.000  0.000          0.813           0.813        2.2
hold buffers (hold*)                    2,263          0       0.000    0.000  0.000          0.277           0.277        0.7
port buffers (input*, output*)            571          0       0.000    0.000  0.000          0.163           0.163        0.4
scan lockup latches and output gates       17          3       0.001    0.000  0.000          0.000           0.001        0.0
fillers, taps and edge cells           86,450          0       0.000    0.000  0.000          0.000           0.000        0.0
other top-level cells                   1,538          0       0.000    0.000  0.000          0.019           0.019        0.1
u_capture.u_buffer0.u_ram                   1                                                         3.353   3.353        9.0
u_capture.u_buffer1.u_ram                   1                                                         3.353   3.353        9.0
u_fft.u_bank0.u_ram                         1                                                         2.087   2.087        5.6
u_fft.u_bank1.u_ram                         1                                                         2.080   2.080        5.6
u_fft.u_bank2.u_ram                         1                                                         2.098   2.098        5.7
u_fft.u_bank3.u_ram                         1                                                         2.089   2.089        5.6
u_fft.u_twiddle.u_ram                       1                                                         2.177   2.177        5.9
u_power_map.u_map0.u_ram                    1                                                         1.930   1.930        5.2
u_power_map.u_map1.u_ram                    1                                                         1.950   1.950        5.3
u_power_map.u_map2.u_ram                    1                                                         1.718   1.718        4.6
u_power_map.u_map3.u_ram                    1                                                         1.730   1.730        4.7
all                                   141,231     10,993       6.570    2.024  2.484          3.469  24.564  37.087      100.0
====================================  =======  =========  ==========  =======  =====  =============  ======  ======  =========

hopak_mmt_lp, the 12 register banks that draw most, in mW:

=================================  =========  ================  ==========
Register bank                      Registers  With load enable  Sequential
=================================  =========  ================  ==========
u_solver.sum_ring                      2,352  none                   1.108
u_capture.sample_data                    192  none                   0.553
u_solver.solution_ring                   504  none                   0.254
u_frame_seq.status_bus                   356  all                    0.234
u_coef_out.coef_skew                     128  all                    0.190
u_fft.u_split.split_data                 256  none                   0.190
u_coef_out.coef_gain                     128  all                    0.186
u_fft.u_butterfly.low_word               192  all                    0.128
u_fft.u_butterfly.high_word              192  all                    0.128
u_fft.u_butterfly.twiddle_history        128  none                   0.112
u_ahb_regs.status_copy                   356  all                    0.104
u_power_map.previous_second               64  none                   0.091
=================================  =========  ================  ==========

hopak_mmt_lp, by macro, in mW (clock in rising edges per us at the clock pin):

=========================  ===============  ======  ========  =========  =======  ======  ======  =========  ===============
Macro                      Cell              Clock  Internal  Switching  Leakage   Fixed   Total  Clock pin  Of internal (%)
=========================  ===============  ======  ========  =========  =======  ======  ======  =========  ===============
u_capture.u_buffer0.u_ram  fakeram7_64x256   73.54     0.214      0.010    0.129   3.000   3.353      0.198             92.4
u_capture.u_buffer1.u_ram  fakeram7_64x256   73.39     0.214      0.011    0.129   3.000   3.353      0.197             92.4
u_fft.u_bank0.u_ram        fakeram7_128x64  342.89     0.942      0.016    0.129   1.000   2.087      0.922             97.9
u_fft.u_bank1.u_ram        fakeram7_128x64  342.88     0.942      0.009    0.129   1.000   2.080      0.922             97.9
u_fft.u_bank2.u_ram        fakeram7_128x64  342.89     0.942      0.027    0.129   1.000   2.098      0.922             97.9
u_fft.u_bank3.u_ram        fakeram7_128x64  342.88     0.942      0.018    0.129   1.000   2.089      0.922             97.9
u_fft.u_twiddle.u_ram      fakeram7_256x32  385.39     1.037      0.011    0.129   1.000   2.177      1.037            100.0
u_power_map.u_map0.u_ram   fakeram7_256x32  292.82     0.799      0.002    0.129   1.000   1.930      0.788             98.6
u_power_map.u_map1.u_ram   fakeram7_256x32  301.06     0.821      0.001    0.129   1.000   1.950      0.810             98.6
u_power_map.u_map2.u_ram   fakeram7_256x32  214.20     0.585      0.003    0.129   1.000   1.718      0.576             98.5
u_power_map.u_map3.u_ram   fakeram7_256x32  219.89     0.601      0.001    0.129   1.000   1.730      0.591             98.5
all                                                    8.038      0.108    1.418  15.000  24.564      7.887
=========================  ===============  ======  ========  =========  =======  ======  ======  =========  ===============

Clock-pin energy from the macros' Liberty, in pJ, with no condition on ce_in:

===============  ===  ===========  ============
Cell             Pin  Rising edge  Falling edge
===============  ===  ===========  ============
fakeram7_128x64  clk        1.345         1.345
fakeram7_256x32  clk        1.345         1.345
fakeram7_64x256  clk        1.345         1.345
===============  ===  ===========  ============

hopak_mmt_lp, share of the macro's clock edges with ce_in high, and clock-pin power in mW
(free-running, and kept if the macro is clocked only at those edges):

=========================  =========================  ============  =========  =============  ==============  ===================
Macro                      Expected                   Measured (%)  Clock pin  Kept if gated  Edges kept (%)  Clock pin, measured
=========================  =========================  ============  =========  =============  ==============  ===================
u_capture.u_buffer0.u_ram  1/8 searched, 10% filled            6.5      3.026          0.198             6.5                0.198
u_capture.u_buffer1.u_ram  1/8 searched, 10% filled            6.5      3.026          0.197             6.5                0.197
u_fft.u_bank0.u_ram        32.5%                              30.5      3.026          0.922            30.5                0.922
u_fft.u_bank1.u_ram        32.5%                              30.5      3.026          0.922            30.5                0.922
u_fft.u_bank2.u_ram        32.5%                              30.5      3.026          0.922            30.5                0.922
u_fft.u_bank3.u_ram        32.5%                              30.5      3.026          0.922            30.5                0.922
u_fft.u_twiddle.u_ram      72% of clk_d2                      68.5      1.512          1.036            68.5                1.037
u_power_map.u_map0.u_ram   100% previous, 7% current          26.0      3.026          0.788            26.0                0.788
u_power_map.u_map1.u_ram   100% previous, 7% current          26.8      3.026          0.810            26.8                0.810
u_power_map.u_map2.u_ram   100% previous, 7% current          19.0      3.026          0.576            19.0                0.576
u_power_map.u_map3.u_ram   100% previous, 7% current          19.5      3.026          0.591            19.5                0.591
=========================  =========================  ============  =========  =============  ==============  ===================

The measured share is the time share of ce_in high over the whole workload run. ce_in comes from
registers on the macro's clock or a clock divided from it, so in the simulation without delays
it changes only at the macro's rising edges, and its time share equals the share of those edges
within the simulation's resolution.

