Floorplan
=========

Hopak-MMT is placed flat in ASAP7 on a rectangular outline with ``W = 1.5 H``.
A square keep-out of side ``W/4`` at the south-east corner is left to the
converter's clock PLL. The eleven SRAMs stand where the data flow puts them,
and the logic fills the rest. The floorplan script derives every size below
from the synthesized netlist and prints it, so these notes give the rules and
the figures of the current netlist.

Outline
-------

Utilization is the standard-cell and macro area over the core area outside
the keep-out, at the start of placement, and is set to 53%. Taps and end caps
are not counted. Placement starts after the scan swap, and an SDFH flop is
larger than the DFFHQN that it replaces (1.35 um against 1.08 um in a row), so
the swap is counted before the outline is sized.

With a core margin ``m`` of 2.16 um on every side, the free core area is

.. math::

   A_{free} = (W - 2m)(H - 2m) - (W/4 - m)^2

and ``H`` is solved from ``0.53 A_free = A_cells + A_scan + A_macros``, then
rounded to whole rows (0.27 um) and whole sites (0.054 um).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells after synthesis
     - 8,267.5 um2
   * - Added by the scan swap (11,474 flops)
     - 836.5 um2
   * - Macros
     - 6,312.4 um2
   * - Die
     - 224.370 x 149.580 um
   * - Keep-out
     - 56.106 x 56.160 um
   * - Utilization outside the keep-out
     - 53.07%

The specification's first estimate (8,000 um2 of cells, 211 x 141 um) did not count the
scan swap. The outline joins the sign-off limits at RTL freeze, and is then
set in the flow's settings instead of derived.

Keep-out
--------

The keep-out holds a hard placement blockage and routing blockages on M1 to
M9, so that neither signal wires nor supply straps enter it. Rows that reach
into it are cut back to its west edge. The row whose lower edge lies on the
keep-out's top edge is cut back too, because its lower rail would sit on the
blocked edge and reach no strap. No pin is placed on the two die edges that
bound the keep-out.

Macros
------

The SRAM pins are on M4 along the west edge of an unflipped macro, so every
macro is placed R0 or MY with its pin edge towards the logic that it serves.
Macro corners sit on a 2.16 um grid, where the rows (0.27 um) and the M4
tracks (0.048 um) meet, and macros along the core edge stand flush with it.

Every macro input needs about five hold buffers at every corner. Beside each
pin edge we keep a hold reserve whose width is

.. math::

   r = \frac{5 \, n_{in} \, A_{BUFx2}}{h \, (1 - 0.5)}

with ``A_BUFx2`` = 0.0729 um2 and ``h`` the macro height. The reserve is a
partial placement blockage at 50% density, so that global placement leaves
half of it free for the buffers that hold repair adds later. A halo of
1.08 um around every macro stays free of rows.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Inputs
     - Hold reserve
   * - ``fakeram7_64x256``
     - ``u_capture`` buffers
     - 265
     - 4.158 um
   * - ``fakeram7_128x64``
     - ``u_fft`` banks
     - 74
     - 2.484 um
   * - ``fakeram7_256x32``
     - ``u_fft`` twiddle, ``u_power_map`` maps
     - 43
     - 0.756 um

The arrangement follows the frame's path through the block.

- The capture buffers stand at the south edge, flush with the west core edge.
  ``u_buffer0`` is mirrored, so both pin edges face the capture channel that
  holds the input registers and the write and read muxes. The channel is the
  two hold reserves plus the capture logic at 60% density, and never less
  than 14 um of rows. The sample pins sit below it.
- The four FFT banks form a 2x2 group north of the capture pair. The west
  column (``u_bank0``, ``u_bank1``, mirrored) is flush with the core edge and
  the east column mirrors it about the capture channel, which leaves the
  butterfly a court of about 49 um between the pin edges.
- The twiddle macro stands east of the group, facing it across a 14 um
  channel plus its reserve.
- The four map macros form a row flush with the east core edge, above the
  keep-out. Each map faces its partner across a channel (``u_map0`` with
  ``u_map1`` for map A, ``u_map2`` with ``u_map3`` for map B), and the two
  pairs stand back to back. Pair search fills the space between this row and
  the capture channel.
- ``solver`` and ``coef_out`` are left to the placer in the strip between
  the east capture buffer and the keep-out, which the coefficient pins pull
  them into. ``ahb_regs`` follows its pins to the north edge.

Pins
----

M5 and M7 run vertically, so they carry the pins of the north and south
edges, and M4 and M6 those of the west edge. Neighbouring pins alternate
between the two layers, each on a track of its own layer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, west to east or south to north
     - Layers
     - Pitch
   * - South
     - ``adc_data[0]`` to ``adc_data[191]``, ``adc_valid``, centred on the capture channel
     - M5, M7
     - 0.2 um
   * - South
     - ``adc_rst_n``, ``clk_adc`` on the die's centre line
     - M5
     -
   * - South
     - ``coef_gain``, ``coef_skew``, ``coef_load`` from the clock root up to the keep-out
     - M5, M7
     - spread evenly
   * - North
     - AHB-Lite ports in the order of the interface table, centred
     - M5, M7
     - 0.4 um
   * - West
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``, centred
     - M4, M6
     - 0.4 um

Clock root
----------

The ``clk_adc`` root mux, both clock gates, the registers of ``u_clock_reset``
on the root net (the phase counter, the gate enables and the ``clk_adc``
reset synchronizer) and the gates that feed only these sit in an exclusive
region on the south core edge, centred over the ``clk_adc`` pin. The region
is sized for 35% density and is 4.266 x 4.320 um for 38 cells. The three
converter trees start from there.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - rails on the rows
     - 0.018 um
     - rows
   * - M5
     - vertical straps over the core and the macros
     - 0.12 um
     - 5.4 um
   * - M6
     - horizontal straps
     - 0.288 um
     - 5.4 um
   * - M8
     - horizontal top straps
     - 1.6 um
     - 21.6 um
   * - M9
     - vertical top straps, the block's supply pins
     - 1.6 um
     - 21.6 um

M6 and M8 both run horizontally, so the M8 straps land on the M5 straps with
via stacks through M6 and M7. Each M8 strap lies in the gap between two M6
pairs, so that no stack passes an M6 strap of the other net. The stacks use a
cut pitch of 0.078 um, which keeps the V5 to V7 cuts 45 nm apart, and the
M8 to M9 vias a pitch of 0.114 um. The SRAMs' M4 supply bars connect to the
M5 straps that cross them. The keep-out carries no strap.

Scan chains
-----------

Every DFFHQN outside ``u_clock_reset`` is swapped for the SDFH of the same
drive after the floorplan. The first global placement then fixes the flop
locations, and the flops of each clock domain are stitched in vertical
strips, one strip a chain, snaking through 5.4 um bands. The number of chains
per domain is chosen to make the longest chain as short against the shortest
as whole chains allow. The two stages of a synchronizer stay next to each
other, first stage first, so no chain ends on a first stage. SDFHx1 has only
``QN``, so the chains invert from flop to flop.

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops
     - Chains
     - Length
   * - ``hclk``
     - 559
     - 1
     - 559
   * - ``clk_adc``
     - 522
     - 1
     - 522
   * - ``clk_d2``
     - 6,358
     - 8
     - 794 to 795
   * - ``clk_d4``
     - 4,035
     - 6
     - 672 to 673

The longest chain is 1.52 times the shortest, against the 10% that the specification
asks. With one domain to a chain, ``clk_adc`` and ``hclk`` each hold fewer
flops than the average chain (717), so no split of sixteen chains balances
them. Closing the target needs more scan ports or chains that cross domains,
and either would change the specification's scan plan.

Checks
------

``make check-floorplan`` reads the floorplan and placed DEFs and holds them
to these rules: outline aspect, keep-out blockages and emptiness (cells,
pins, straps and signal wires), utilization at 53 +- 1%, pin edges and
layer directions, macro orientation, routing layers up to M7, and the scan
chains (sixteen, each in one domain, every scan flop stitched once, none
ending on a first stage, lengths within 10%). ``make check-floorplan-bad``
runs it on a copy with a turned macro, a moved pin, a register in the
keep-out and a cut chain, and passes only when each of these is reported.
