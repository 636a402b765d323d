Integration notes
=================

Hopak-MMT is delivered as one hardened block, ``hopak_mmt``, placed once
beside each of the four receive converters. These notes give what the chip
integration needs beyond the ports and registers of the interface notes.

Views
-----

``make final gds`` builds the block, and these views come out of the layout
flow under ``build/pnr``:

* ``hopak_mmt.gds`` and the final DEF, with the SRAMs as black boxes taken
  from their LEF,
* the final netlist ``hopak_mmt.final.v`` with the scan chains stitched,
* the extracted parasitics ``hopak_mmt.spef``,
* the constraints ``constraints/func.sdc`` and ``constraints/shift.sdc``,
  which source ``clocks.sdc``, ``ports.sdc`` and ``crossings.sdc``.

The abstract LEF and the Liberty timing model of the block are not written
yet. They are open items of the hand-off.

Placement in the chip
---------------------

* The sample bus, ``clk_adc``, ``adc_rst_n`` and the coefficient bus are on
  the south edge, AHB-Lite on the north edge and the scan ports on the west
  edge. Pins alternate between M5 and M7.
* The square at the south-east corner, a quarter of the block width on a
  side, holds no cell, pin, strap or signal wire of the block. The chip
  places the converter's clock PLL there.
* Signals use M1 to M7. The supply pins are M9 straps over the whole block
  outside the keep-out. The static IR drop of the block alone was 1.36% of
  the supply in the first whole sign-off run, out of the 2.5% allowed for
  each rail, so the chip's grid above the block has the rest.

Clocks
------

``clk_adc`` comes from the converter's clock tree. The block divides it by
two and four with clock gates at its root, next to the ``clk_adc`` pin, so
no divided clock crosses the block boundary. ``hclk`` is asynchronous to
``clk_adc``. The port budgets count from the mean clock arrival at the
block's registers, which the chip balances against its own tree. The
insertion delay measured at the slow corner is about 280 ps for ``clk_adc``
and the divided clocks and about 150 ps for ``hclk`` (first whole sign-off
run).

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
``scan_in[i]`` to ``scan_out[i]``. Each chain lies within one clock domain.
The chains invert, because the ASAP7 scan flop has only an inverted output.
The reset synchronizers and the phase counter are outside the chains.
