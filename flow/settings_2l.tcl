# CLOCK TREE
# On the wider die the gated clock pins of the west FFT banks and capture buffers came 7 ps over clk_adc's
# insertion limit at the tree stage. Their gates take the low-Vt twin, which drives the macro pin faster.
set cts(macro_gate_cell) ICGx4_ASAP7_75t_L
