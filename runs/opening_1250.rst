build/eco1/pnr/final.def at clk_adc 800 ps
==========================================

Written by make sg1250-opening (scripts/opening_timing.tcl, scripts/opening_table.py) with the flow's
parasitics of the layout, one session a mode and corner; not edited by hand.

Sessions (mode, corner, check, failing endpoints, worst slack in ps):

========  ======  =====  =======  ===========
Mode      Corner  Check  Failing  Worst slack
========  ======  =====  =======  ===========
func      ss      setup       57        -92.3
func      ss      hold         0         26.2
func      ff      hold         0          8.2
shift     ss      setup        0       4554.3
shift     ss      hold         0         26.2
shift     ff      hold         0          8.2
========  ======  =====  =======  ===========

Endpoints failing, and setup endpoints passing by less than 100 ps, by check, launch and capture
clock, and path class, worst first:

====  ======  =====  ==================  =====================  =======  ==========  ==========  =============================================================
Mode  Corner  Check  Clocks              Class                  Failing  Within 100  Worst (ps)  Worst endpoint
====  ======  =====  ==================  =====================  =======  ==========  ==========  =============================================================
func  ss      setup  clk_d2 -> clk_d2    butterfly              42       61          -92.3       u_fft.u_butterfly.u_low_multiplier.real_sum_low[33]$_DFF_P_/D
func  ss      setup  clk_d2 -> clk_d2    pair-search lane       12       63          -68.1       u_pair_search.u_lane0.cross_im[31]$_DFF_P_/D
func  ss      setup  clk_d2 -> clk_d2    FFT split and control  3        13          -41.4       u_fft.u_split.power1[31]$_DFF_P_/D
func  ss      setup  clk_adc -> clk_adc  macro address          0        44          36.4        u_capture.u_buffer1.u_ram/wd_in[170]
func  ss      setup  clk_d4 -> clk_d4    solver                 0        40          38.0        u_solver.u_divider.remainder[23]$_DFFE_PP_/D
func  ss      setup  clk_d2 -> clk_adc   crossings              0        2           94.6        u_power_map.u_map2.u_ram/ce_in
====  ======  =====  ==================  =====================  =======  ==========  ==========  =============================================================
