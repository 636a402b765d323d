Integration notes
=================

Hopak-MMT is delivered as one hardened block, ``hopak_mmt``, placed once
beside each of the four receive converters. These notes give what the chip
integration needs beyond the ports and registers of the interface notes.

Views
-----

``make handoff`` builds the block as of release 1.1 and collects in
``build/eco1/handoff`` what the chip takes. ``make handoff-1.0`` collects
the same files of release 1.0 in ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``hopak_mmt.gds``
     - the layout, with the SRAMs as black boxes taken from their LEF
   * - ``hopak_mmt.lef``
     - the abstract, with pins at the block's edges and M1 to M9 blocked over the die but the keep-out square
   * - ``hopak_mmt_ss.lib``, ``hopak_mmt_tt.lib``, ``hopak_mmt_ff.lib``
     - the block as one Liberty cell in ``func`` mode at each corner, timed on the final parasitics
   * - ``hopak_mmt.v``
     - the final netlist with the scan chains stitched
   * - ``hopak_mmt.spef``
     - the extracted parasitics
   * - ``hopak_mmt_func.sdc``, ``hopak_mmt_shift.sdc``
     - the constraints of each mode, written flat from the routed design
   * - ``scan_chains.txt``
     - one line a chain with its index, flop count, domain segments in shift order, lockup latch (``-`` for none) and first and last flop

The keep-out square at the south-east corner carries no obstruction in the
abstract, so that the chip can place the PLL and route there. Inside the
block, M3 and up are blocked over the whole square and 54 nm beyond its west
and north edges, so no block wire on those layers comes nearer to the square
than that. The kit's technology LEF has no OVERLAP layer, so the abstract's
size is the full rectangle and the PLL overlaps it. The abstract carries no
antenna data, because the kit states no antenna rules.

Each Liberty corner is written in a layout session of its own, so that the
fast view never takes the slow corner's delays. In the flat constraints, port
budgets that the source constraints count from the clocks' mean arrival at
the registers are written as the plain delays they came to.

The timing views are written from ``constraints/views.sdc``: the ``func``
constraints without the inputs' driving cell, which would otherwise count
into every arc and be counted again by the chip's own driver. Their arcs
carry the block's 5% derate on cells and wires, and the SRAMs' 10%, so the
chip should not derate them again. The writer leaves out path exceptions
that name ``-through`` or ``-to`` points. The block's only such exceptions
are the delay bounds and hold false paths between ``hclk`` and the converter
clocks (``constraints/crossings.sdc``), which cover paths from register to
register inside the block and no pin, so the views lose nothing that the chip
times. The reset inputs ``adc_rst_n`` and ``hresetn`` appear in the views with
setup checks against ``clk_adc`` and ``hclk``; their source constraints bound
them with ``-from`` exceptions alone. ``shift`` mode has no timing view. The chip times the scan ports from
``hopak_mmt_shift.sdc`` and the netlist, or tests the block at its own
pins.

Release 1.1
~~~~~~~~~~~

Release 1.1 holds ``coef_load`` high for two ``clk_adc`` cycles per update
(interface notes, section Coefficient load strobe). Its views come from
the ECO layout in ``build/eco1/pnr``, and release 1.0's from ``build/pnr``,
which the ECO leaves as it is. The ports, pins, outline, abstract and
clock tree are those of release 1.0, and the abstract LEF and both flat
constraint files are the same files byte for byte. In the timing views the
arcs to ``coef_load`` grow by up to 16 ps at SS, because the strobe's
register now drives one more gate. The arc from ``clk_adc`` to
``coef_load`` that the views check reports is 431.0, 303.1 and 231.2 ps at
SS, TT and FF in release 1.0, and 445.2, 312.4 and 237.7 ps in release 1.1.
No other table value moves by more than 1.1 ps. A correction filter that
takes ``coef_load`` on a half-rate clock of either phase sees one high
sample of each strobe.

Speed grade 1250
~~~~~~~~~~~~~~~~

The speed grade 1250 runs ``clk_adc`` at 800 ps (1,250 MHz) with release
1.1's function. ``make sg1250-handoff`` collects its views in
``build/sg1250/handoff``: GDS, abstract LEF, Liberty at SS, TT and FF at
1,250 MHz with arcs to both functional clock pins, routed netlist, SPEF,
the flat ``func`` and ``shift`` constraints at 800 ps, the scan chains and
the crossing report. Its LEF is release 1.1's byte for byte (the target
fails otherwise), so it drops into the same slot: same outline, keep-out,
pins and pin order. Its netlist, clock tree and routing are its own. Port
budgets are the same absolute times as release 1.1's.

Its supply figures, beside release 1.1's, from the sign-off command's
``power`` (TT, workload run) and ``ir`` (static, fed at the M9 pin shapes)
checks. The supply current is the power over the TT supply of 0.7 V:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 8)
     - Speed grade 1250 (run 9)
   * - Power at TT
     - 62.2 mW
     - 69.0 mW
   * - Supply current at 0.7 V
     - 88.9 mA
     - 98.6 mA
   * - Static IR drop, VDD
     - 1.28%
     - 1.42%
   * - Static IR drop, VSS
     - 1.16%
     - 1.29%
   * - Left to the chip grid of the 2.5%, VDD
     - 1.22%
     - 1.08%
   * - Left to the chip grid of the 2.5%, VSS
     - 1.34%
     - 1.21%

The drops of the block and the chip grid add. A chip grid sized for release
1.1's share (1.22% on VDD) would take the speed grade to 2.64% on VDD, over
the 2.5%; the chip's grid over a speed-grade block must drop at most 1.08%
on VDD and 1.21% on VSS, and its own current rises with the clock too.

Low-power release 1.3
~~~~~~~~~~~~~~~~~~~~~

Release 1.3 has release 1.1's function and clock with gated macro and
register clocks. ``make lp-handoff`` collects its views in
``build/lp/handoff``: GDS, abstract LEF, Liberty at SS, TT and FF at 1,125
MHz with arcs to both functional clock pins, routed netlist, SPEF, the flat
``func`` and ``shift`` constraints, the scan chains and the crossing report.
Its LEF is release 1.1's byte for byte (the target fails otherwise), so it
drops into release 1.1's slot. Port budgets and port registers are release
1.1's, and the gates are inside the block, so the chip sees no new clock and
no new constraint. A chip-level scan test must hold ``scan_mode`` at 1 in
``shift`` as before, which also opens every gate.

Its supply figures, beside release 1.1's, from the sign-off command's
``power`` (TT, workload run) and ``ir`` (static, fed at the M9 pin shapes)
checks. The supply current is the power over the TT supply of 0.7 V:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 8)
     - Release 1.3 (run 10)
   * - Power at TT
     - 62.2 mW
     - 37.1 mW
   * - Supply current at 0.7 V
     - 88.9 mA
     - 53.0 mA
   * - Static IR drop, VDD
     - 1.28%
     - 0.70%
   * - Static IR drop, VSS
     - 1.16%
     - 0.67%
   * - Left to the chip grid of the 2.5%, VDD
     - 1.22%
     - 1.80%
   * - Left to the chip grid of the 2.5%, VSS
     - 1.34%
     - 1.83%

A chip grid sized for release 1.1's share serves release 1.3 with margin.
The figures are averages over the workload run. The static analysis gives
no peak, and with gated macros the current follows the slots in which they
are accessed.

Release 1.4
~~~~~~~~~~~

Release 1.4 is release 1.3 with spare cells in its base layers, for
metal-only ECOs. ``make spare-handoff`` collects its views in
``build/spare/handoff``: the same files as release 1.3's, and the spare map
(``spare_map.rst``). Its LEF is release 1.1's byte for byte, so it drops into
the same slot, and its ports, clocks and constraints are release 1.3's.

The spare map lists each spare's instance, cell, group and place, and for
each group the nearest ungated leaf net of ``clk_adc``, ``clk_d2``,
``clk_d4`` and ``hclk`` with its distance. A metal-only ECO of the block
takes its cells from the map, and the floorplan notes (section Spare cells)
give the rules for their clocks, the scan chains and the layers it must
keep. The spares leave the chip's view of the block unchanged, since their
inputs are tied inside the block and their outputs drive nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 10)
     - Release 1.4 (run 11)
   * - Power at TT
     - 37.1 mW
     - 37.1 mW
   * - Supply current at 0.7 V
     - 53.0 mA
     - 53.0 mA
   * - Static IR drop, VDD / VSS
     - 0.70% / 0.67%
     - 0.58% / 0.61%
   * - Left to the chip grid of the 2.5%, VDD / VSS
     - 1.80% / 1.83%
     - 1.92% / 1.89%

Release 1.5
~~~~~~~~~~~

Release 1.5 is release 1.4 with the coefficient hold, changed on the metal
and via masks alone. ``make eco2-handoff`` collects its views in
``build/eco2/handoff``: release 1.4's files, the new spare map, the spare
binding, the register map and the mask list. Its LEF is release 1.1's byte
for byte, and its ports, clocks and constraints are release 1.3's. ``ID``
reads 0x484D_0002 (0x484D_0001 up to release 1.4).

The masks to order are those of the layers that differ from release 1.4's
GDS, written by ``scripts/mask_layers.py`` from the two files:

.. list-table::
   :header-rows: 1

   * - Layers
     - Changed
   * - M2, M3, M4, M5, M6, M7
     - yes
   * - V1, V2, V3, V4, V5, V6
     - yes
   * - M1, V0 and every base layer (well, fin, gate, active, selects, LIG, LISD, Vt)
     - no

A calibration of the correction filter is bracketed by a hold:

1. Write ``CTRL`` with ``HOLD`` = 1 and ``ENABLE`` as it was. Coefficients
   stop loading within one frame interval (3,584 ``clk_d2`` cycles at one
   lane), and ``FRAMES``, ``PAIRS*`` and the ``UPDATE`` interrupt go on.
2. Calibrate the filter.
3. Write ``CTRL`` with ``HOLD`` = 0. The next solve loads, and no solve
   that ended during the hold is loaded later.

After ``hresetn`` alone the register reads 0 but the core keeps holding
until the next configuration write, which applies the whole register file.
Software that must keep the hold writes ``CTRL`` with ``HOLD`` = 1 before any
other configuration register. After ``adc_rst_n`` alone the core stops
holding while ``HOLD`` still reads 1, and software writes ``CTRL`` again.

The spare map of release 1.5 (``spare_map.rst`` in the hand-off) lists the
28 used spares with the ECO cell or register each serves, and the 1,078
unused ones with release 1.4's rules, and is the base of the next metal ECO.
Power and IR drop are release 1.4's within rounding (37.1 mW, 0.58% /
0.61%).

Release 2.0
~~~~~~~~~~~

Release 2.0 is a separate product with two pair-search lanes, for a
converter whose coefficients must follow temperature faster. Its function,
ports, register map and constraints are release 1.5's, and it analyzes a
frame every 2,700 ``clk_d2`` cycles at most instead of every 3,584. Its
hand-off goes to a folder of its own, ``build/2l/handoff``, with the same
file names as the one-lane releases, so the two hand-offs must be kept
apart by their folders.

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.0 to 1.5
     - Release 2.0
   * - Module and cell name
     - ``hopak_mmt``
     - ``hopak_mmt``
   * - ``ID`` (0x000)
     - 0x484D_0001, 0x484D_0002 from release 1.5
     - 0x484D_0002
   * - ``LANES`` (0x024)
     - 1
     - 2
   * - Frame interval, at most
     - 3,584 ``clk_d2`` cycles
     - 2,700 ``clk_d2`` cycles
   * - Outline and abstract LEF
     - release 1.1's
     - its own, larger, with the same pin edges and pin order
   * - Hand-off folder
     - ``build/eco2/handoff`` for release 1.5
     - ``build/2l/handoff``

Software tells the products apart by ``LANES``, since the module name and
``ID`` are the same. The chip floorplan tells them apart by the LEF, and a
release 2.0 block needs a slot of its own. A chip cannot instantiate both
products under the one module name, so a chip that needs both renames one
of them. With ``HOLD`` (release 1.5), coefficients stop loading within one
frame interval, 2,700 ``clk_d2`` cycles at two lanes. Power and IR drop of
release 2.0 are not measured yet.

Releases 1.6 and 2.1
~~~~~~~~~~~~~~~~~~~~

Releases 1.6 and 2.1 replace releases 1.5 and 2.0 in their slots. Release
1.6's LEF is release 1.4's byte for byte, and release 2.1 keeps release
2.0's die, pins and pin order. ``ID`` reads 0x484D_0003 in both, and
``LANES`` still tells the products apart. The hand-offs go to
``build/r16/handoff`` and ``build/r21/handoff``, with the same file names and
the spare map of each layout.

Their timing views carry a combinational arc from ``hresetn`` to
``hreadyout``, ``hresp``, ``hrdata`` and ``irq``, and their flat constraints
bound that path, since the outputs follow the register-file reset with no
register in between. The chip must deliver the fall of ``hresetn`` so that
the master sees the reset response from the second ``hclk`` edge after it.

A driver written for the earlier releases keeps working, and can drop two
workarounds. ``IDLE`` now follows ``ENABLE`` = 0 whether or not the
converter sends samples, and a twiddle write that ends with OKAY has always
written its entry, also across a converter reset. ``UPDATE`` is set once
for every analyzed frame, the first after a converter reset included.

At TT on the workload run release 1.6 draws 37.22 mW and release 2.1
40.56 mW. Their static IR drop is 0.65% / 0.60% and 0.86% / 0.66% on VDD /
VSS (runs 18 and 17).

Placement in the chip
---------------------

* The sample bus, ``clk_adc``, ``adc_rst_n`` and the coefficient bus are on
  the south edge, AHB-Lite on the north edge and the scan ports on the west
  edge. North and south pins alternate between M5 and M7, and the west pins
  between M4 and M6. ``clk_adc`` and ``adc_rst_n`` are on M5.
* The square at the south-east corner, a quarter of the block width on a
  side, holds no cell, pin, strap or signal wire of the block. The chip
  places the converter's clock PLL there.
* Signals route on M2 to M7 above the cells' M1. The supply pins are M9
  straps over the whole block outside the keep-out.
* The block draws 62.2 mW at TT on the workload run, 48.5 mW of it in the
  SRAMs, whose power is an estimate (3 mW for each capture buffer macro and
  1 mW for each other macro). Its static IR drop alone, fed at its M9 pin
  shapes, is 1.28% on VDD and 1.16% on VSS (run 7). Of the 2.5% allowed for
  each rail, the chip's grid above the block therefore has 1.22% on VDD and
  1.34% on VSS.

Clocks
------

``clk_adc`` comes from the converter's clock tree. The block divides it by
two and four with clock gates at its root, next to the ``clk_adc`` pin, so
no divided clock crosses the block boundary. ``hclk`` is asynchronous to
``clk_adc``. The port budgets count from the mean clock arrival at the
block's registers, which the chip balances against its own tree. The timing
views carry these arrivals in their arcs.

.. list-table:: Mean clock arrival at the registers in ps, as the sign-off command reports it (run 7)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_adc``
     - 279
     - 203
     - 160
   * - ``clk_d2``
     - 275
     - 201
     - 159
   * - ``clk_d4``
     - 278
     - 210
     - 172
   * - ``hclk``
     - 143
     - 107
     - 86
   * - ``scan_clk`` (``shift``)
     - 372
     - 277
     - 223

The block's own clock check reads late arrivals with the 5% derate. At SS
it gives 286 to 309 ps for ``clk_adc`` against a limit of 350 ps, 290 to
311 ps for the divided clocks against 420 ps, and at most 22.7 ps of skew
within a domain (``runs/crossings_excerpt.txt``).

Resets
------

``adc_rst_n`` and ``hresetn`` are asynchronous, active low and independent.
Either may be asserted alone at any time, with the outcomes given in the
interface notes. After ``adc_rst_n`` the tracker is disabled and software
must write the configuration again. The twiddle table is kept through both
resets.

Test
----

In ``shift`` mode (``scan_mode`` = 1, ``scan_en`` = 1) every flop is
clocked by ``scan_clk`` through the root muxes, and the 16 chains run from
``scan_in[i]`` to ``scan_out[i]``. Fifteen chains hold 686 flops and one 687.
Three chains cross a change of clock domain through a lockup latch, which
adds no shift cycle, so a chain of N flops shows the bit that entered N shifts
earlier. Every scan flop inverts, because the ASAP7 scan flop has only an
inverted output, so after N shifts a bit leaves the 686-flop chains as it
entered and chain 15 (687 flops) inverted. Each ``scan_out`` leaves through
an AND with ``scan_en``, so it is 0 whenever ``scan_en`` is 0. The reset
synchronizers and the phase counter are outside the chains, and
``adc_rst_n`` and ``hresetn`` must stay high while shifting. The SRAMs are
not in the chains, and scan does not test them.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domains, in shift order
     - Flops
     - Lockup cells
   * - 0
     - ``hclk``, ``clk_d2``
     - 686
     - ``scan_lockup_0_0``
   * - 1
     - ``clk_adc``, ``clk_d2``
     - 686
     - ``scan_lockup_1_0``
   * - 2 to 6
     - ``clk_d4``
     - 686
     - none
   * - 7
     - ``clk_d4``, ``clk_d2``
     - 686
     - ``scan_lockup_7_0``
   * - 8 to 14
     - ``clk_d2``
     - 686
     - none
   * - 15
     - ``clk_d2``
     - 687
     - none

The tester sets up shift as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Setting
   * - ``scan_mode``
     - 1 before ``scan_clk`` starts, and through the whole test
   * - ``scan_en``
     - 1 while shifting
   * - ``scan_clk``
     - at most 100 MHz (10 ns period), the only clock that runs
   * - every input, ``scan_in`` included
     - changes 0 to 3.0 ns after ``scan_clk`` rises
   * - every output, ``scan_out`` included
     - valid 3.0 ns before the next rising edge of ``scan_clk``, held until that edge; 10 fF load

Only shift is timed. A capture cycle (``scan_en`` at 0 with ``scan_mode`` at 1)
is not signed off. In run 7 shift setup was +4,396 ps at SS, set by the
lockup path of chain 7, and shift hold +8.0 ps at FF.

Limits of the sign-off in this kit
----------------------------------

* The SRAMs have typical timing views only. Paths through them carry a 10%
  derate at SS and FF, and their power is an estimate.
* ASAP7 states no antenna rules, so no antenna check was made. The chip must
  check the nets that reach the block's pins by its own rules.
* There is no device-level LVS deck. Sign-off traced the GDS's metal and vias
  to the cells' pins, with the SRAMs as black boxes. The chip's LVS must take
  the block's cells and SRAMs as abstracts.
* The DRC deck is the flow's, with no sign-off deck beyond it.
