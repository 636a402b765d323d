# expect: insertion clk_adc
# expect: skew clk_adc
# expect: crossing_skew clk_d2->clk_adc
# expect: crossing_exceptions clk_d4->clk_adc

# The leaf clock net of one capture buffer loaded with 250 fF more.
set_load 250 [get_nets -of_objects [get_pins u_capture.u_buffer0.u_ram/clk]]

# The solver handoff given two clk_adc cycles.
set_multicycle_path -setup 2 -from [get_clocks clk_d4] -to [get_clocks clk_adc]
set_multicycle_path -hold 1 -from [get_clocks clk_d4] -to [get_clocks clk_adc]
