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
     - 7,336.1 um2
   * - Added by the scan swap (10,977 flops)
     - 800.2 um2
   * - Macros
     - 6,312.4 um2
   * - Die
     - 217.512 x 144.990 um
   * - Keep-out
     - 54.378 um square (W/4), rows cut to 54.270 um
   * - Utilization outside the keep-out
     - 52.99%

The figures are those of the netlist at RTL freeze (commit ``9a1421c``). The
specification's first estimate (8,000 um2 of cells, 211 x 141 um) did not
count the scan swap. Since the freeze the outline is set in the flow's
settings instead of derived, and the locked limits of the sign-off bound
``die_area_um2`` by it.

Keep-out
--------

The keep-out holds a hard placement blockage and routing blockages on M1 to
M9, so that neither signal wires nor supply straps enter it. On M3 and up the
blockage covers the whole W/4 square, which reaches above the last cut row,
and 54 nm beyond its west and north edges, because the router let via
enclosures reach 5 nm into a blockage that ended on the edge. On M1 and M2 it
stops half a rail and one spacing short of the rails beside it. Rows that reach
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
  butterfly a space of about 49 um between the pin edges.
- The twiddle macro stands east of the group, facing it across a 14 um
  channel plus its reserve.
- The four map macros form a row flush with the east core edge, above the
  keep-out. Each map faces its partner across a channel (``u_map0`` with
  ``u_map1`` for map A, ``u_map2`` with ``u_map3`` for map B), and the two
  pairs stand back to back. Pair search fills the space between this row and
  the capture channel.
- ``coef_out`` is held in a band along the south edge, east of the clock
  root and under the coefficient pins, so that its shadow register drives the
  pins over a few microns. ``ahb_regs`` is held in a band at the north edge
  under its pins. Each band is sized for its unit at 60% density, and the
  placer keeps other cells out of it.
- ``solver`` follows pair search, which feeds it, into the north-east. We
  first held it in the strip between the east capture buffer and the
  keep-out. That strip is walled by the keep-out and by the capture buffer,
  and the nets into the solver then crossed its north edge over too few
  tracks, so that global routing ended with overflow. Only the 257
  coefficient nets cross to ``coef_out`` now.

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
is sized for 35% density and is 3.780 x 4.050 um for 31 cells. The three
converter trees start from there.

The trees are built from that root with LVT buffers (BUFx4 to BUFx12, a
BUFx24 at the root), clock wires estimated as M5 and a skew bound of 40 ps.
The ``clk_d2`` and ``clk_d4`` branches hang on the ``clk_adc`` tree behind
their gates and are balanced with it, and every SRAM clock pin is a leaf of
the register tree. Trunk nets are routed at double width and spacing. The
clock stage then measures the late arrival at the slow corner at every
register and macro clock pin on a synchronous crossing, and would delay an
early branch with a buffer ahead of its leaf.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Paths
     - Arrival at the launch (ps)
     - Arrival at the capture (ps)
     - Largest difference (ps)
   * - ``clk_d2`` to ``clk_adc``
     - 1,054
     - 290 to 310
     - 295 to 308
     - 18
   * - ``clk_adc`` to ``clk_d2``
     - 1,188
     - 295 to 308
     - 293 to 311
     - 16
   * - ``clk_d2`` to ``clk_d4``
     - 154
     - 294 to 299
     - 295 to 304
     - 10
   * - ``clk_d4`` to ``clk_adc``
     - 257
     - 297 to 306
     - 294 to 306
     - 12

The figures are those of run 7's crossing report at SS, on the extracted
routed layout, with endpoints counted as paths. The SRAMs' timing views are
typical only.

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
   * - M7
     - vertical straps, under the M9 straps and midway between them
     - 0.544 um
     - 10.8 um
   * - M8
     - horizontal top straps
     - 1.6 um
     - 21.6 um
   * - M9
     - vertical top straps, the block's supply pins
     - 1.6 um
     - 21.6 um

M6 and M8 both run horizontally, so the M8 straps reach the core straps
through the vertical M7 straps. Every via array then joins two layers that
cross. We first landed M8 on the M5 straps with via stacks through M6 and M7,
but a stack leaves M6 and M7 pads as tall as the M8 strap. Such an M6 pad
breaks the 0.64 um limit on the width of M6 across its direction, and the V7
cuts at the ends of the M7 pad have no enclosure.

The M6 to M7 and M7 to M8 arrays use a cut pitch of 0.078 um, which keeps the
V6 and V7 cuts 45 nm apart, and the M8 to M9 arrays a pitch of 0.114 um. With
M7 straps under the M9 straps alone, the static drop was highest east of the
last M9 strap. The pairs midway between them double the V6 cuts, for about an
eighth of the M7 tracks, and the drop in run 7 was 1.28% on VDD and 1.16% on
VSS. The SRAMs'
M4 supply bars connect to the M5 straps that cross them. The keep-out carries
no strap.

Routing
-------

Signals route on M2 to M7 and clock nets on M4 to M7. After repair on the
global routes, fill and decap cells go into the rows ahead of detailed
routing, so the router sees them. The kit's LEF states no antenna rules, so
the router's own antenna cure has nothing to mend, and ``check_antennas``
confirms it. In run 7 the router ended with no violation, and setup and hold
met at every corner on the extracted wires, but for the gating checks of
``scan_mode`` at the two root muxes, which the layout constraints leave open.

ECO
---

The ECO stage (``make eco``) runs between routing and final on the routed
database. It extracts the wires with the rules of the final stage and reads
setup at SS, hold at SS and FF, slew and capacitance under the layout
constraints. When nothing fails, the routed database is copied unchanged and
nothing is routed again. On the layout of run 7 nothing fails, so
``eco.odb`` there is a copy of ``route.odb``.

When something fails, the fill cells are removed and the repair runs inside
an incremental global routing session:

- ``repair_design`` for slew and capacitance, then setup and hold repair
- detailed placement with every cell that kept its master and place locked,
  so that only new, moved and resized cells are legalized
- wires removed from every net whose pins changed or whose cells moved or
  changed size, and the incremental global route closed
- fill placed again and the changed nets completed by the router

The database is written before the second extraction, as in the routing
stage. The log (``build/pnr/logs/eco.log``) gives the worst slack and the
number of failing endpoints of each check on lines that begin with
``ECO before:`` and ``ECO after:``. A miss that the repair leaves is stated
there too, and final goes on from the repaired database, so that sign-off
reports it.

Hold repair keeps 2 ps in hand here, against 5 ps in the routing stage. With
the larger margin it also buffered scan inputs that already met hold. On the
first version of the test case below (commit ``28025d0``, the layout before
the scan change), it added 201 buffers for five failing endpoints at 5 ps and
83 at 2 ps.

``make eco-bad`` copies the routed database to ``build/pnr_eco_bad`` and runs
the ECO and final stages there with a test case that downsizes the cells on
the worst setup paths and removes the hold buffers behind the worst hold
endpoints at FF. The target fails unless the case breaks setup at SS and
hold at FF, the ECO clears every violation and the final design rule check
finds nothing. On the layout of commit ``7847ef9``, which run 7 rebuilt
unchanged:

.. list-table::
   :header-rows: 1

   * - Check
     - Routed
     - Test case, before ECO
     - After ECO
   * - Setup at SS, worst slack (failing endpoints)
     - +79.7 ps (0)
     - -16.1 ps (3)
     - +29.9 ps (0)
   * - Hold at SS
     - +24.6 ps (0)
     - -52.8 ps (5)
     - +26.2 ps (0)
   * - Hold at FF
     - +2.4 ps (0)
     - -38.0 ps (5)
     - +6.0 ps (0)
   * - Slew, capacitance violations
     - 0, 0
     - 0, 0
     - 0, 0

The repair added, moved or resized 39 cells and routed 16 nets again. The
final stage then found no DRC violation and no wiring fault. The sign-off
command was not run on the repaired copy.

ECO 1: two-cycle coefficient load strobe
----------------------------------------

Release 1.1 changes the next state of ``u_coef_out.coef_load`` (the
specification, section Coefficient load strobe) as a functional ECO on
release 1.0's routed database, ``build/pnr/final.odb``. The RTL, bench,
constraints and layout scripts of release 1.0 stay as they are, so ``make``
still rebuilds that database. Everything of the ECO goes under
``build/eco1``.

``make eco1-layout`` runs these steps, each again when the content of its
inputs changes:

- ``eco/coef_load_rtl.patch`` and ``eco/coef_load_bench.patch`` are applied
  to a copy of ``rtl/`` and ``tb/`` in ``build/eco1/source``, with a design
  file that names the copy
- the copy is synthesized by the release's synthesis script and proved
  equal to the patched RTL
- a first router session reads the patched netlist and writes the register
  list and the cone of the register's D pin, every gate back to the
  registers, macros and ports that feed it (``eco/coef_load_cone.tcl``)
- a second session reads release 1.0's final database and does the edit
  (``eco/coef_load.tcl``), as listed below
- the release's ECO stage, final stage, GDS, views and picture run on the
  result in ``build/eco1/pnr``

The second session first compares the registers of the database, without
the lockup latches, with the patched netlist's, and stops on any difference
before it changes anything. ``make eco1-registers-bad`` synthesizes a copy
that holds the strobe by a conditional assignment, which gives
``coef_load$_DFFE_PP_``, and passes only when the ECO stops there and writes
no database.

The patched cone has eight gates, fed by five registers: ``phase[0]``,
``phase[1]``, the synchronized converter reset, the solver's ``update`` and
``coef_load`` itself. Three of the gates are a buffer and inverters behind
a register. Each such net is taken from the nearest net that the release
drives from the same register with the same polarity through buffers and
inverters only, except the nets on the way to an output port, so that no
port path gains a load. The other five gates are copied as new cells
(``eco1_coef_load_1`` to ``_5``: an AND3, an AO21, an OR3 and two inverters),
and the register's D pin moves to the new cone. The release's D net keeps
two other loads, so no gate falls dead.

The detailed placer refuses a filled design, so the script frees fill
around the register, row by row, until each new cell finds a gap. Each cell
takes the free gap nearest the register in the orientation of its row, and
no other cell moves. Fill goes back into what is left. Wires are removed
from every net that gained, lost or moved a pin, and an incremental global
route and the detailed router complete them. The script's log
(``build/eco1/pnr/logs/patch.log``) names every cone input taken from the
release, every cell added, placed and removed and every net routed again.

.. list-table::
   :header-rows: 1

   * - Figure (run 8)
     - ECO 1
   * - Cells added, removed, resized, moved
     - 5, 0, 0, 0
   * - Fill cells taken out around the register
     - 17, within 8.64 um
   * - Nets routed again
     - 12
   * - Router violations after the ECO
     - 0
   * - Violations found by the ECO stage at the sign-off corners
     - none, so it copied the database

The strobe's timing before and after, from ``make eco1-timing`` in run 8
(the flow's parasitics, one session a corner, worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Path
     - SS before / after
     - TT before / after
     - FF before / after
   * - Setup into the register
     - 573.6 / 521.2
     - 668.5 / 627.3
     - 718.9 / 685.2
   * - Hold into the register
     - 91.8 / 92.3
     - 67.8 / 60.3
     - 49.2 / 39.4
   * - Setup at the pin (400 ps output delay)
     - 239.1 / 223.2
     - 315.7 / 305.1
     - 358.2 / 350.8
   * - Hold at the pin
     - 169.9 / 183.7
     - 115.0 / 123.7
     - 82.1 / 88.0

The pin lost up to 16 ps of setup at SS because the register's output now
also drives the new inverter, 3.7 um away. Sign-off run 8 passed on this
layout (``runs/10_eco1_signoff.rst``), and its figures are in the release
notes (section Release 1.1).

Scan chains
-----------

Every DFFHQN outside ``u_clock_reset`` is swapped for the SDFH of the same
drive after the floorplan. The first global placement then fixes the flop
locations, and the chains are stitched by location before placement goes on.
The 10,977 scan flops make fifteen chains of 686 and one of 687.

``hclk`` and ``clk_adc`` each hold fewer flops than a chain, so each fills the
start of one chain, and the rest of that chain is taken from the divided
domain whose nearest flops lie closest. ``clk_d4`` and then ``clk_d2`` fill
the other fourteen chains in vertical strips across the die, and the strip
left over from ``clk_d4`` is topped up with the ``clk_d2`` flops nearest to
it. Each domain is one unbroken segment of its chain, so there are three
changes of domain in all. Inside a segment the flops snake through 5.4 um
bands. The two stages of a synchronizer stay next to each other, first stage
first, so no chain ends on a first stage. SDFHx1 has only ``QN``, so the
chains invert from flop to flop.

A lockup latch (``DLLx1``, open while its clock is low) sits at each change of
domain. It is clocked from the clock net of the flop before it, so it holds
the bit for half a ``scan_clk`` period and shift hold across the change does
not depend on the skew between the ``hclk`` tree in the north and the
converter trees in the south. The latch adds a cell but no shift cycle, so
lengths and the expected shift latency count scan flops only. Each chain
leaves through an AND with ``scan_en`` (``scan_out_gate_i``), so in ``func``
the scan outputs are 0, as the RTL has them.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domains, in shift order
     - Flops
     - Lockup latch
   * - 0
     - ``hclk`` 558, ``clk_d2`` 128
     - 686
     - ``scan_lockup_0_0`` on ``hclk``
   * - 1
     - ``clk_adc`` 522, ``clk_d2`` 164
     - 686
     - ``scan_lockup_1_0`` on ``clk_adc``
   * - 2 to 6
     - ``clk_d4``
     - 686 each
     - none
   * - 7
     - ``clk_d4`` 609, ``clk_d2`` 77
     - 686
     - ``scan_lockup_7_0`` on ``clk_d4``
   * - 8 to 14
     - ``clk_d2``
     - 686 each
     - none
   * - 15
     - ``clk_d2``
     - 687
     - none

The longest chain is 687 flops and the shortest 686, within the 10% that the
specification allows. In ``func`` the latches follow their source flops and
drive only scan inputs, which ``scan_en`` at 0 deselects. The path from
``scan_lockup_0_0`` into ``clk_d2`` joins two asynchronous clocks. It carries
data only in ``shift``, and is bounded in functional timing by the ``hclk`` to
``clk_d2`` max-delay. It has no crossing entry in the sign-off configuration,
because with ``scan_en`` at 0 the crossing search finds no path there and
``shift`` is not searched. The other two latch paths are synchronous and are
timed from the latch's opening edge, which leaves them half a ``clk_adc``
period or more. From run 7 on, the crossing report lists all three with their
slack at each corner.

Checks
------

``make check-floorplan`` reads the floorplan and placed DEFs, and
``make check-final`` the final DEF, and holds them to these rules: outline aspect, keep-out blockages and emptiness (cells,
pins, straps and signal wires), utilization at 53 +- 1%, pin edges and
layer directions, macro orientation, routing layers up to M7, and the scan
chains (sixteen, every scan flop stitched once, each domain one segment of a
chain, a lockup latch at each change of domain and nowhere else, clocked
from the launching flop's clock net before the tree is built and from its
domain after, each scan output behind an AND with ``scan_en``, none
ending on a first stage, lengths within 10%). ``make check-floorplan-bad``
runs it on a copy with a turned macro, a moved pin, a register in the
keep-out, a cut chain, a latch clocked from the capturing side and a scan
output taken straight from its chain, and passes only when each of these is
reported.

Speed grade 1250
----------------

The speed grade 1250 is a new synthesis and layout of release 1.1's function
at ``clk_adc`` 800 ps, in ``build/sg1250``. Its source is a copy of release
1.0's RTL and bench with ECO 1's two patches (and any patch of its own in
``sg1250/``; none was needed), and its design file gives ``clk_adc`` 0.8 ns.
Synthesis, layout stages and checks are the release's, run with
``CLK_ADC_PERIOD=800``, which ``constraints/clocks.sdc`` turns into the
divided periods, the 3% setup uncertainties and the one-period bounds.

The floorplan scripts would size the capture channel and the clock root
fence from the new netlist's areas, and the pins would follow them. The
speed grade therefore takes them from release 1.0's floorplan, which release
1.1 kept: ``scripts/floorplan_reference.py`` writes the die, the eleven
macro placements and orientations, the clock root fence and every signal
pin's layer and centre from ``build/pnr/floorplan.def``, and the floorplan
script places them there (``FLOORPLAN_REFERENCE``). Keep-out, rows, taps,
hold reserves and the power grid follow from the same die and macros. The
unit regions of ``u_coef_out`` and ``u_ahb_regs`` are still sized from the
new netlist; they are placement guides only.

Before placement starts, the same script compares the new floorplan's die,
every pin (signal and supply), every macro, the fence and the keep-out's
layer blockages with release 1.0's, and fails on any difference.
``make sg1250-reference-bad`` moves ``clk_adc`` by one site in a copy and
must see the comparison fail on that pin. The floorplan script bounds the
utilization on the fixed die at 56%, and the floorplan check applies that
bound in place of release 1.0's 53 +- 1%. The speed grade's netlist of
48,898 cells (48,820 for release 1.0) fills 53.06% of the die outside the
keep-out.

Release 1.1's routed layout timed at 800 ps had 57 failing setup endpoints,
all inside ``clk_d2``: butterfly multiplier sums, pair-search lane cross
products and the FFT split's power (``runs/opening_1250.rst``). Synthesis and
repair at the new period closed them without any change to the RTL, the
floorplan or the flow's settings, and with SLVT at 4.9% of the cells against
a limit of 28%.

Low-power release 1.3
---------------------

Release 1.3 is built in ``build/lp`` on release 1.0's floorplan, taken and
compared in the same way as the speed grade's (``make lp-reference-bad``
moves ``clk_adc`` by a site and must fail). Its netlist of 48,378 cells fills
52.89% of the die outside the keep-out, under the 56% bound.

Each SRAM's clock gate (``ICGx4_ASAP7_75t_R``) is moved after global
placement to the row beside its macro's clock pin, just clear of the halo
and the end cap, and detailed placement legalizes it there. After the tree
the root buffer that the tree builder puts behind every gate is removed, so
the gate drives the macro's clock pin alone on a stub net. The gate then
takes the place of the last buffer of the macro's branch: its clock pin is
reached at about 235 ps and the macro pin at 315 to 325 ps at SS (flow
estimate), against 308 to 316 ps for the ungated macros of release 1.1.

The two register bank gates in ``clk_d2`` (the split's quarters and pair
search's capture words) are moved to the top edge of the clock root fence.
Their branches then start at the root like every other branch, and the gate
stands in for the branch's first buffer. Left at their banks, they made the
tree builder balance every tree to the gated branches, and ``clk_adc``
reached 368 ps after the tree. The crossing step of the clock stage skips a
clock gate's own clock pin, which is ahead of its sinks by the gate and is no
crossing register.

The three converter trees keep one target. On the final layout at SS
(``make lp-checks``) ``clk_adc`` reaches 291.3 to 321.9 ps (limit 350 ps),
``clk_d2`` 300.6 to 317.0 ps and ``clk_d4`` 289.9 to 310.7 ps (limit 420
ps), with skews of 30.7, 16.4 and 20.8 ps. The clock check counts 10 gated
sinks on ``clk_adc`` and 1,441 on ``clk_d2``. Crossing skew is at most 20.7
ps, with no exception.

Spare cells (release 1.4)
-------------------------

Release 1.4 is release 1.3's synthesized netlist, the same file, laid out
again in ``build/spare`` on release 1.0's floorplan, with spare cells in its
base layers so that a later change of function can be made on the metal and
via masks alone. The floorplan is taken and compared as for release 1.3
(``make spare-reference-bad`` moves ``clk_adc`` by a site and must fail).

A group holds two ``INVx1``, two ``NAND2x1``, two ``NOR2x1``, one
``AOI22x1``, one ``OAI22x1``, one ``XOR2x2``, one ``BUFx3``, two ``SDFHx1``
and two ``TIELOx1``, all in RVT. The spare stage picks each family's most
used drive and the most used threshold voltage from the placed netlist, and
the flip-flop is the scan swap's type. A group is 14 cells and 1.79 um2.

Lattice
~~~~~~~

Rows of groups are 15 um apart and groups 30 um apart in a row, with every
other row offset by 15 um, starting at the core's lower left corner. Every
point of the core then lies within 15 um of a lattice point in x plus y, and
each group serves 450 um2. The stage reads the macros (with their 1.08 um
halo), the hard placement blockages (the keep-out) and the exclusive regions
(the clock root fence) from the database, and cuts every row into free
stretches. A lattice point is kept if a free stretch lies within 15 um of
it, and it then moves to the nearest free point of such a stretch. The hold
reserves beside the macros are partial blockages and count as free.

Legalization takes a group over the free sites around its point while the
design's cells stay locked, so that the placement that the clock tree sees
is release 1.3's. A group can then end on the far side of a narrow macro
from the cells that its point served, so the stage measures every cell of
the design against the placed groups and adds a group at the nearest free
point of any cell left beyond 15 um, until none is left.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Lattice points with free sites within 15 um
     - 77
   * - Groups added for cells out of reach
     - 2
   * - Groups, cells, area
     - 79, 1,106 cells, 141.7 um2
   * - Largest group, width plus height
     - 19.1 um
   * - Utilization outside the keep-out with the spares
     - 52.90% at the floorplan, 54.42% at the spare stage with the placed design
   * - Farthest cell of the function from a group (final layout)
     - 14.63 um

The plan's estimate was 50 to 55 groups and 80 um2. The narrow macros (the
FFT banks, the twiddle macro and the map banks) hold lattice points that lie
within 15 um of free sites on one side or both, and each of these becomes a
group at the macro's edge, which gives the larger count. The area is still
about 0.5% of the free core.

Flow
~~~~

The spare stage (``flow/spare.tcl``) runs after placement, which has
stitched the scan chains, placed the design again around them, moved the
clock gates and repaired the design, and before the clock tree. Its groups
are legalized and then fixed (``FIRM``). The gates, the tie cells and the
tie nets are marked ``dont_touch``. The flip-flops are not, because a
protected flip-flop stops the tree builder, and the spare check finds any
that a later stage removed or resized.

The tree builder treats fixed cells as obstructions. Around the fixed spares
it clustered the sinks into 290 leaf buffers in place of release 1.3's 381,
and the map macros came 12 ps later, which took ``clk_adc`` to 356.6 ps after
the tree. The clock stage therefore releases the spares for the tree builder
alone, puts every spare back where it was and fixes it again, so that the
stage's legalization moves the new buffers instead. No spare moves after the
spare stage, and the spare check compares each group's corner with the
stage's report.

Every spare has the prefix ``spare_``. The stitching, the floorplan and
final checks and the clock check skip and count it: the final floorplan
check reports 158 spare flops not judged in ``scan_chains``, and the
clock check as many in ``clock_arrivals``. On releases 1.0 to 1.3 each
counts 0. The four-state reset check simulates the RTL, which has no spares.

Each spare input is tied low by one of its group's two ``TIELOx1`` cells:
one drives the gates' 18 inputs, the other the flip-flops' data, scan input,
scan enable and clock pins and the inverters' and buffer's inputs. No tie net
leaves its group and no spare output has a load. A spare flip-flop's clock
is on a tie net, so it is on no clock net and in no scan chain.

Using a group in a metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare map (``spare_map.rst`` in the hand-off) gives every spare's
instance, cell, group and place, and for each group and each of ``clk_adc``,
``clk_d2``, ``clk_d4`` and ``hclk`` the nearest ungated leaf net and its
distance.

- A used spare input is taken off its tie net and joined to its new net.
  Every input of a used gate is joined, since the binding does not say
  which inputs a cell uses, and the spare check fails a used gate with an
  input left on a tie net. The ECO netlist therefore uses each gate with
  all its inputs.
- A spare flip-flop's clock pin joins an ungated leaf net of its domain: one
  with only buffers and inverters back to the domain's root (the output of
  the root mux for ``clk_adc`` and ``hclk``, and of the divider gate for
  ``clk_d2`` and ``clk_d4``). The gated leaves of release 1.3 (the split's
  quarter registers, pair search's capture words and each macro's gate
  output) clock their banks only when those load.
- A used spare flip-flop stays out of the scan chains, with its scan enable
  and scan input tied low. Joining a chain would need a segment of its own
  domain, since a group has no lockup latch, and the spare check does not
  accept it.
- The ECO keeps every base layer. Its sign-off configuration starts from
  release 1.4's final DEF and keeps ports, pins, pin order, outline and
  ``base_layers`` frozen, so that no cell is added, removed, moved or
  resized and the fill and taps stay, with goals of 0 on the cell figures
  and a bound on the rerouted nets taken from the ECO netlist.

The leaf distance that the spare check allows is the stub length whose
delay takes the skew margin left in the domain. A stub of length L on M5,
the clock wires' layer (19.3 ohm/um and 0.172 fF/um in the flow's
parasitics), adds an Elmore delay of about r c L^2 / 2 to the new
register's clock, and the domain's skew must stay within 80 ps. With
release 1.3's final skews at SS:

.. list-table::
   :header-rows: 1

   * - Domain
     - Skew at SS
     - Margin
     - Leaf distance
     - Worst group, release 1.4
   * - ``clk_adc``
     - 30.7 ps
     - 49.3 ps
     - 172 um
     - 123.9 um
   * - ``clk_d2``
     - 16.4 ps
     - 63.6 ps
     - 196 um
     - 74.6 um
   * - ``clk_d4``
     - 20.8 ps
     - 59.2 ps
     - 189 um
     - 134.2 um
   * - ``hclk``
     - 11.6 ps
     - 68.4 ps
     - 203 um
     - 166.4 um

Distances are taken in x plus y to the nearest pin of the leaf net, so the
routed stub can be longer. The new register's pin load and the slew at its
pin are not counted. Where a long stub needs the group's spare buffer, the
buffer's delay comes out of the same margin.

Metal ECO procedure
~~~~~~~~~~~~~~~~~~~

Release 1.5 was the first change made this way. The stage serves any later
metal ECO, since it reads an ECO netlist and a spare map, and no instance
name of its own.

- The change is written as one structural Verilog module of spare cell
  types (``eco/hold_eco.v``). Its inputs carry the names of the nets of the
  routed design that it reads: register outputs, ports and nets found by
  their function in the routed netlist. An output is a new net, and its
  ``eco_pins`` attribute lists the design pins that move onto it. A flop's
  clock is an input with ``eco_clock`` naming its domain, and its
  ``eco_register`` attribute names the RTL register and the polarity of
  ``QN``. The netlist was written by hand.
- Every flop holds its RTL register's value: ``D`` takes the register's
  next value, and the register is read through ``QN`` and a spare
  inverter. A flop whose ``Q`` holds the complement makes sign-off's
  register-by-register equivalence fail, so ``scripts/eco_netlist.py``
  refuses a flop marked ``eco_output = "same"``.
- ``scripts/eco_bind.py`` binds each cell to an unused spare of its type in
  the group nearest, in x plus y, to the pins the cell connects (the nearest
  pin of every net it reads, each pin that moves onto its output and the
  cells already bound), in three passes. Swaps between cells of one type and
  moves to free spares follow while they shorten the sum of all distances.
  Groups named with ``--prefer-groups`` are taken first while one has a free
  cell of the type, so that a second change reuses the groups whose masks
  already change. It stops on a net the design lacks or a cell type with
  too few free spares.
- Each flop takes the nearest ungated leaf of its domain whose sinks hold
  no crossing register and no port register, within the leaf distance of
  the spare map. Every ``hclk`` register reaches ``hrdata`` through the read
  mux, so no ``hclk`` leaf is free of port registers, and ``hclk`` flops take
  the nearest ungated leaf. The crossings from ``hclk`` are timed with
  ``-ignore_clock_latency``, so the leaf's latency moves no crossing bound.
- ``flow/metal_eco.tcl`` lifts dont_touch from the bound spares, their tie
  nets and the moved pins' cells, takes the used inputs off the ties (a
  flop's scan enable and scan input stay), makes the connections, and puts
  dont_touch back. The wires of every touched signal net are removed, and
  an incremental global route and detailed route follow. The clock leaves
  keep their wires, so the router adds the branch to the new sink and
  reroutes only what it must. The stage fails if any touched net has a wire
  inside the clock root fence.
- The router moves sound wires to make way for new ones, and dont_touch does
  not stop it. During the detailed route every net that the stage does not
  touch is therefore marked special, so that its wires are fixed shapes to
  the router, and is made a signal net again after it. The stage writes the
  touched nets and the leaves (``reports/metal_eco_nets.txt``), and ``make
  eco2-reroute`` compares the final DEF with the start net by net: only
  those nets may change, and each leaf keeps every wire segment but one.
- The layout has no metal fill, and filler and tap cells are base layers, so
  nothing is refilled. Repair with spare buffers and inverters or on upper
  layers was not needed in release 1.5.
- Release 1.5 used groups ``spare_g48``, ``spare_g49`` (``frame_seq`` and
  the solver), ``spare_g56``, ``spare_g64``, ``spare_g72`` and ``spare_g73``
  (register file and read mux).

Spare check on a layout with used spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage writes two files into its layout's ``reports`` folder. The
spare binding (``spare_binding.txt``) lists every used spare with the ECO
cell that it implements, its cell and its group. The register map
(``register_map.txt``) lists every used spare flip-flop with its RTL
register, the polarity of ``QN`` (``same`` or ``inverted``) and its clock
domain. Given both files and the spare map of the layout that the change
starts from, ``make eco2-check-spares`` splits the spares into used and
unused ones. Unused spares keep release 1.4's rules. The rule
``spare_places`` holds every spare, used or not, to the cell and place of
the base map, and ``spare_binding`` holds the used ones to the binding:

- The instance is a spare of the group that the binding names, of the
  binding's cell, and not a tie cell.
- No input is open, on a tie net or on a net without a driver. A used
  flip-flop's scan enable and scan input stay on its group's tie net.
- Its output has at least one load and drives no scan input.
- No pin is on a clock net, except a flip-flop's clock pin, which must be
  on an ungated leaf net of the register map's domain.
- Every bound flip-flop is in the register map, and every register there
  is bound.
- A spare outside the binding with an input off its group's tie nets or a
  loaded output fails too (and fails ``spare_ties`` or ``spare_loads``).

Coverage counts every group that keeps one unused gate or flip-flop, and is
measured to the group's whole bounding box as before. It asks for a group
within 15 um, not a group of every cell type, because a metal-only change
cannot add spares and the reach of a type shrinks with every use. The reach
of each type is measured and written in the map (section Reach by type),
but not judged. The leaf distance serves a new flip-flop, so it is judged
for the groups that keep an unused flip-flop. The map written with a
binding adds the section Used spares, with the ECO cell or register that
each serves, and lists only the unused spares under Spares, so that it is
the base map of the next change.

The check reads connectivity from the DEF. It does not read the routing,
the polarity in the register map (equivalence proves it) or whether a leaf
clocks a crossing or port register. Until the ECO stage has made a layout,
``make eco2-spares-case`` binds six spares of two groups in a copy of
release 1.4's final DEF (``tests/cases/spare_binding_layout.py``) and runs
the check on it. ``make eco2-check-spares-bad`` adds a tied spare to the
binding, leaves a connected spare out of it and gives a register another
domain, and each must fail ``spare_binding``. It also moves an unused spare
by a site, which must fail ``spare_places``.

Mask list
~~~~~~~~~

``make eco2-masks`` compares release 1.5's GDS with release 1.4's, layer by
layer, and writes ``mask_list.txt``. Routing metals and their vias (M1 to M9
and V1 to V9) are metal masks. Every other layer is a base layer: well,
fin, gate, cut, active, implants, threshold voltage layers, LIG, LISD, V0,
the cell boundary and any layer that the kit's layer properties do not
name. Names come from the platform's KLayout layer properties. The command
fails when a base layer differs or an input cannot be read.

The GDS writer stamps dates, so shapes are compared, not bytes. Cells are
matched by name, first by their own shapes and placements. A layer on
which every cell agrees is the same. A layer on which only the top cell
differs is compared flat in a window made of the changed shapes and the
boxes of the changed placements. Any other layer, and one whose window
holds more than 2,000 polygons or a fifth of the die, is compared flat over
the die in 50 um tiles on four threads. On release 1.4's GDS against a copy
with a wire and a via moved (``make eco2-masks-case``) the run takes about
15 s and 0.7 GB. Release 1.3 against release 1.4 (``make eco2-masks-bad``),
whose spare cells and clock buffers change the base layers, takes about
85 s and 1.6 GB and must fail on them.


Release 2.0 outline
-------------------

Release 2.0 has two pair-search lanes and an outline of its own. It is built
in ``build/2l`` by release 1.0's floorplan, pin, grid, spare and clock
scripts, with the die and a file of changed settings
(``flow/settings_2l.tcl``) as the only inputs that differ. Macros, pins, the
clock root fence, the spare lattice and the keep-out are placed by query
relative to the outline, as for release 1.0.

The outline follows the rule of section Outline. The floorplan derives it
from the first two-lane synthesis when ``FLOORPLAN_DIE=derive`` is given:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells after synthesis (55,213 cells)
     - 8,252.7 um2
   * - Added by the scan swap (11,559 flops)
     - 841.8 um2
   * - Macros
     - 6,312.4 um2
   * - Die
     - 224.370 x 149.580 um (33,561.3 um2)
   * - Core outside the keep-out
     - 29,055.7 um2
   * - Utilization at the start of placement
     - 53.03%
   * - Utilization with the spare groups and placement's buffers
     - 54.58%, bound 56%

The first placement met 53% with this die, so the die was fixed in
``mk/2l.mk`` and joined the sign-off configuration as a goal on
``die_area_um2``. The plan's estimate was near 225 by 150 um. The spare
groups come after placement, as in release 1.4, and the floorplan check
bounds the spare stage at 56%, as it does on a die sized for another
netlist. The lattice gave 80 groups (1,120 cells, 142.3 um2); one group was
added by the coverage pass.

Macros
~~~~~~

The FFT group and the capture buffers stand on the west edge and keep their
places exactly. The map row follows the east edge and the keep-out's top,
so each map macro moved 6.858 um east and 2.160 um north against release
1.0. No macro, pin group or fence was placed by hand.

The second lane adds about 6,500 cells to ``u_pair_search``. Placement put
each lane in two parts (``runs/layout_2l_lanes.png``): one in the gap
between map banks 0 and 1, and one near the middle of the die, lane 1
east of the twiddle table and west of the clock root, lane 0 west of map
bank 0 and east of the clock root. The density map (``runs/layout_2l_density.png``,
5 um bins) shows no bin over 80% outside the capture channel, where the
sample registers and port buffers stand as in release 1.0.

Changed settings
~~~~~~~~~~~~~~~~

Two numbers differ from release 1.0's settings, both in the clock tree:

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 1.0
     - Release 2.0
     - Reason
   * - Cell of the gates that drive a macro clock pin alone
     - ``ICGx4_ASAP7_75t_R`` (the RTL's)
     - ``ICGx4_ASAP7_75t_L``
     - The west FFT banks and capture buffers reached 357.0 ps at SS after the tree stage, against 350 ps.
   * - Root buffer
     - ``BUFx24_ASAP7_75t_L``
     - ``BUFx24_ASAP7_75t_SL``
     - The sample registers in the capture channel then reached 350.1 ps. The root buffer is common to every sink.

With both, ``clk_adc`` reaches 331.3 ps at SS after the tree stage and
319.6 ps on the routed layout (layout of commit ``de3be9c``). The tree
stage swaps the macro gates after the tree is built, and the scan shift
simulation takes the low-Vt gate's model from ``tests/cell_models_layout.sv``.

First layout
~~~~~~~~~~~~

At placement the worst setup slack at SS was +513.6 ps under ideal clocks,
and hold +27.8 ps at SS and +0.2 ps at FF. Global routing left 118 gcell
edges over their adjusted capacity by one track each, all with free tracks,
at the sample bus's entry into the capture channel (x 51 to 52 um, south
edge), as in the one-lane releases. Detailed routing ended with no
violation, and the ECO stage found nothing to repair: setup +35.8 ps at SS,
hold +23.3 ps at SS and +7.9 ps at FF.

Releases 1.6 and 2.1
--------------------

Both are laid out again from the RTL in the slot of the release that they
replace, with that release's settings. Release 1.6 takes die, keep-out,
macros, clock root fence and pins from release 1.0's floorplan and adds
release 1.4's 79 spare groups after placement, as release 1.4 did. Release
2.1 takes the same items from release 2.0's floorplan, with release 2.0's
settings and its 80 spare groups. A first layout of release 2.1 that sized
its pins from its own netlist placed 65 of them elsewhere than release 2.0,
so the floorplan comparison now holds every pin to release 2.0's before
placement starts.

The flow also reads ``constraints/resets/clear_arcs.sdc``, which times the
reset synchronizers' clear arcs, in every stage. The ECO stage found no violation on either layout: setup +85.2 ps at SS, hold
+21.6 ps at SS and +2.8 ps at FF for release 1.6, and +73.4 ps, +26.9 ps and
+8.4 ps for release 2.1, as the flow estimates them.
