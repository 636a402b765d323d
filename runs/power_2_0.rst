By the sign-off's categories, in mW over the workload run at TT:

=================  ============  ============  ======
Category (mW)      hopak_mmt_lp  hopak_mmt_2l  Change
=================  ============  ============  ======
Total                    37.087        40.280   3.193
Internal                 16.062        18.792   2.730
Switching                 4.554         5.013   0.459
Leakage                   1.470         1.474   0.004
Fixed macro power        15.000        15.000   0.000
Clock                     2.484         2.598   0.114
Sequential                6.570         7.059   0.490
Combinational             3.469         3.892   0.423
Macro                    24.564        26.730   2.166
Pad                       0.000         0.000   0.000
=================  ============  ============  ======

The categories overlap. Internal, switching and leakage add up to the instance report, and with
the fixed macro power to the total. Clock, sequential, combinational, macro and pad partition the
total by instance, and macro holds the macros' own Liberty power and the fixed macro power.
All of these sums were checked to 1e-4 mW.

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

hopak_mmt_2l, by unit, in mW (macros with the fixed macro power; enabled: registers with a load enable):

====================================  =======  =========  ==========  =======  =====  =============  ======  ======  =========
Unit                                    Cells  Registers  Sequential  Enabled  Clock  Combinational   Macro   Total  Share (%)
====================================  =======  =========  ==========  =======  =====  =============  ======  ======  =========
u_fft                                  18,674      3,021       1.912    0.390  0.035          1.590           3.537        8.8
u_pair_search                          16,570      2,302       1.427    0.317  0.001          0.659           2.088        5.2
u_solver                               12,166      4,039       1.734    0.381  0.000          0.173           1.907        4.7
u_capture                                 785        201       0.528    0.013  0.004          0.048           0.580        1.4
u_power_map                             1,543        527       0.447    0.001  0.021          0.076           0.543        1.3
u_frame_seq                             1,521        640       0.424    0.414  0.000          0.000           0.424        1.1
u_coef_out                                518        257       0.403    0.402  0.000          0.000           0.403        1.0
u_ahb_regs                              1,670        560       0.168    0.165  0.000          0.002           0.170        0.4
u_clock_reset                              24         12       0.017    0.014  0.010          0.000           0.027        0.1
clock tree buffers (clkbuf_*)             376          0       0.000    0.000  2.528          0.009           2.537        6.3
repair buffers (rebuffer*)              3,469          0       0.000    0.000  0.000          0.741           0.741        1.8
hold buffers (hold*)                    2,477          0       0.000    0.000  0.000          0.347           0.347        0.9
port buffers (input*, output*)            569          0       0.000    0.000  0.000          0.235           0.235        0.6
scan lockup latches and output gates       19          3       0.002    0.000  0.000          0.000           0.002        0.0
fillers, taps and edge cells           93,312          0       0.000    0.000  0.000          0.000           0.000        0.0
other top-level cells                   2,615        160       0.000    0.000  0.000          0.010           0.010        0.0
u_capture.u_buffer0.u_ram                   1                                                         3.407   3.407        8.5
u_capture.u_buffer1.u_ram                   1                                                         3.400   3.400        8.4
u_fft.u_bank0.u_ram                         1                                                         2.347   2.347        5.8
u_fft.u_bank1.u_ram                         1                                                         2.342   2.342        5.8
u_fft.u_bank2.u_ram                         1                                                         2.349   2.349        5.8
u_fft.u_bank3.u_ram                         1                                                         2.344   2.344        5.8
u_fft.u_twiddle.u_ram                       1                                                         2.454   2.454        6.1
u_power_map.u_map0.u_ram                    1                                                         2.186   2.186        5.4
u_power_map.u_map1.u_ram                    1                                                         2.184   2.184        5.4
u_power_map.u_map2.u_ram                    1                                                         1.860   1.860        4.6
u_power_map.u_map3.u_ram                    1                                                         1.857   1.857        4.6
all                                   156,319     11,722       7.059    2.098  2.598          3.892  26.730  40.280      100.0
====================================  =======  =========  ==========  =======  =====  =============  ======  ======  =========

hopak_mmt_2l, the 12 register banks that draw most, in mW:

=================================  =========  ================  ==========
Register bank                      Registers  With load enable  Sequential
=================================  =========  ================  ==========
u_solver.sum_ring                      2,352  none                   1.085
u_capture.sample_data                    192  none                   0.513
u_solver.solution_ring                   504  none                   0.246
u_frame_seq.status_bus                   356  all                    0.233
u_coef_out.coef_skew                     128  all                    0.202
u_fft.u_split.split_data                 256  none                   0.201
u_coef_out.coef_gain                     128  all                    0.200
u_fft.u_butterfly.low_word               192  all                    0.127
u_fft.u_butterfly.high_word              192  all                    0.127
u_fft.u_butterfly.twiddle_history        128  none                   0.119
u_ahb_regs.status_copy                   356  all                    0.104
u_power_map.previous_second               64  none                   0.092
=================================  =========  ================  ==========

hopak_mmt_2l, by macro, in mW (clock in rising edges per us at the clock pin):

=========================  ===============  ======  ========  =========  =======  ======  ======  =========  ===============
Macro                      Cell              Clock  Internal  Switching  Leakage   Fixed   Total  Clock pin  Of internal (%)
=========================  ===============  ======  ========  =========  =======  ======  ======  =========  ===============
u_capture.u_buffer0.u_ram  fakeram7_64x256   93.53     0.268      0.010    0.129   3.000   3.407      0.252             93.8
u_capture.u_buffer1.u_ram  fakeram7_64x256   91.56     0.263      0.009    0.129   3.000   3.400      0.246             93.7
u_fft.u_bank0.u_ram        fakeram7_128x64  435.80     1.193      0.025    0.129   1.000   2.347      1.172             98.2
u_fft.u_bank1.u_ram        fakeram7_128x64  435.80     1.193      0.019    0.129   1.000   2.342      1.172             98.2
u_fft.u_bank2.u_ram        fakeram7_128x64  435.80     1.193      0.027    0.129   1.000   2.349      1.172             98.2
u_fft.u_bank3.u_ram        fakeram7_128x64  435.80     1.193      0.022    0.129   1.000   2.344      1.172             98.2
u_fft.u_twiddle.u_ram      fakeram7_256x32  486.88     1.310      0.015    0.129   1.000   2.454      1.310            100.0
u_power_map.u_map0.u_ram   fakeram7_256x32  388.98     1.055      0.002    0.129   1.000   2.186      1.046             99.2
u_power_map.u_map1.u_ram   fakeram7_256x32  388.98     1.055      0.001    0.129   1.000   2.184      1.046             99.2
u_power_map.u_map2.u_ram   fakeram7_256x32  268.02     0.727      0.004    0.129   1.000   1.860      0.721             99.1
u_power_map.u_map3.u_ram   fakeram7_256x32  268.05     0.727      0.001    0.129   1.000   1.857      0.721             99.1
all                                                   10.178      0.134    1.418  15.000  26.730     10.031
=========================  ===============  ======  ========  =========  =======  ======  ======  =========  ===============

Clock-pin energy from the macros' Liberty, in pJ, with no condition on ce_in:

===============  ===  ===========  ============
Cell             Pin  Rising edge  Falling edge
===============  ===  ===========  ============
fakeram7_128x64  clk        1.345         1.345
fakeram7_256x32  clk        1.345         1.345
fakeram7_64x256  clk        1.345         1.345
===============  ===  ===========  ============

hopak_mmt_2l, share of the macro's clock edges with ce_in high, and clock-pin power in mW
(free-running, and kept if the macro is clocked only at those edges):

=========================  =========================  ============  =========  =============  ==============  ===================
Macro                      Expected                   Measured (%)  Clock pin  Kept if gated  Edges kept (%)  Clock pin, measured
=========================  =========================  ============  =========  =============  ==============  ===================
u_capture.u_buffer0.u_ram  1/8 searched, 10% filled            8.3      3.026          0.252             8.3                0.252
u_capture.u_buffer1.u_ram  1/8 searched, 10% filled            8.1      3.026          0.246             8.1                0.246
u_fft.u_bank0.u_ram        32.5%                              38.7      3.026          1.172            38.7                1.172
u_fft.u_bank1.u_ram        32.5%                              38.7      3.026          1.172            38.7                1.172
u_fft.u_bank2.u_ram        32.5%                              38.7      3.026          1.172            38.7                1.172
u_fft.u_bank3.u_ram        32.5%                              38.7      3.026          1.172            38.7                1.172
u_fft.u_twiddle.u_ram      72% of clk_d2                      86.6      1.512          1.309            86.6                1.310
u_power_map.u_map0.u_ram   100% previous, 7% current          34.6      3.026          1.046            34.6                1.046
u_power_map.u_map1.u_ram   100% previous, 7% current          34.6      3.026          1.046            34.6                1.046
u_power_map.u_map2.u_ram   100% previous, 7% current          23.8      3.026          0.721            23.8                0.721
u_power_map.u_map3.u_ram   100% previous, 7% current          23.8      3.026          0.721            23.8                0.721
=========================  =========================  ============  =========  =============  ==============  ===================

The measured share is the time share of ce_in high over the whole workload run. ce_in comes from
registers on the macro's clock or a clock divided from it, so in the simulation without delays
it changes only at the macro's rising edges, and its time share equals the share of those edges
within the simulation's resolution.

