# CLOCK TREE
# On the wider die the clk_adc tree came 7 ps over its insertion limit at the tree stage, at the gated clock pins of
# the west FFT banks and capture buffers, and then 0.1 ps over at the sample registers in the capture channel. The
# gates that drive a macro pin alone take the low-Vt twin, and the root buffer, which every sink sees, the SLVT one.
set cts(macro_gate_cell) ICGx4_ASAP7_75t_L
set cts(root_buffer) BUFx24_ASAP7_75t_SL
