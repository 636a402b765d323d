Hopak-MMT interface
===================

This note gives what is seen at the ports and registers of ``hopak_mmt``,
fully enough to verify the block from its pins. The function and the
arithmetic are in the specification.

Ports
-----

Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output drives
10 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``clk_adc``
     - in
     - south
     -
     - converter clock, 1,125 MHz (1,250 MHz in the speed grade 1250)
   * - ``adc_rst_n``
     - in
     - south
     - async
     - converter-side reset, active low
   * - ``adc_data[191:0]``
     - in
     - south
     - ``clk_adc``
     - 16 samples a cycle, sample ``i`` in bits ``12*i +: 12``, two's complement, oldest first, from sub-converter ``i mod 8``
   * - ``adc_valid``
     - in
     - south
     - ``clk_adc``
     - the cycle's samples are valid
   * - ``coef_gain[127:0]``
     - out
     - south
     - ``clk_adc``
     - gain error of sub-converter ``i`` in bits ``16*i +: 16``, signed, 16 fraction bits, positive for a high gain
   * - ``coef_skew[127:0]``
     - out
     - south
     - ``clk_adc``
     - timing error of sub-converter ``i`` in sample periods, bits ``16*i +: 16``, signed, 16 fraction bits, positive for a late sample
   * - ``coef_load``
     - out
     - south
     - ``clk_adc``
     - high for exactly two cycles at each coefficient update, from the first cycle in which the new coefficients are on the pins, as described below
   * - ``hclk``
     - in
     - north
     -
     - AHB-Lite clock, 250 MHz
   * - ``hresetn``
     - in
     - north
     - async
     - register-file reset, active low
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - north
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - north
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - north
     - ``hclk``
     - interrupt, active high, level
   * - ``scan_clk``
     - in
     - west
     -
     - scan clock, ``shift`` mode only
   * - ``scan_mode``, ``scan_en``
     - in
     - west
     - static
     - both 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - west
     - ``scan_clk``
     - chain inputs and outputs. ``scan_out`` is 0 while ``scan_en`` is 0, and always 0 in the RTL

Coefficient load strobe
-----------------------

The converter back end takes ``coef_load`` on a half-rate clock of its own,
divided from ``clk_adc`` by a divider that takes either phase at its reset.
The strobe is therefore two ``clk_adc`` cycles wide, so that a sampler on
either phase sees exactly one high sample of each update.

* The release of ``adc_rst_n`` fixes the phase of the divided clocks.
  Counting the ``clk_adc`` edges from the first one after ``adc_rst_n``
  rises, ``coef_load`` rises only on edges ``4k+3`` and falls on the edge
  ``4k+5``.
* ``coef_gain`` and ``coef_skew`` take their new values at the edge where
  ``coef_load`` rises, and hold them through both cycles of the strobe and
  until the next update.
* Strobes start a multiple of 4 cycles apart and never merge. In steady
  state they are one frame interval apart.
* When ``adc_rst_n`` falls in the cycle that ends with an edge ``4k+3`` at
  which an update is copied, the copy is still made, and the reset clears
  ``coef_load`` and the pins one edge later. That strobe lasts one cycle.
  The back end is in the same converter reset then. This is the only strobe
  of another width.

Release 1.0 held ``coef_load`` high for the first of these cycles only.
Since every strobe then fell on the same phase of a half-rate clock, the
back end saw every update or none, depending on the phase its divider took.

Release 1.3
-----------

Release 1.3 gates the clocks of its macros and of two register banks inside
the block, and its ports, registers and interrupt behave as release 1.1's,
cycle for cycle. Its scan chains are its own layout's, sixteen of 686 or 687
flops as in release 1.1. Every port register, the coefficient shadow
register and strobe, the sample bus registers and every ``hclk`` register
stay on the free-running clocks, so port budgets and the Liberty model's
arcs are measured as in release 1.1. In ``shift`` every gate is held open by
``scan_mode``, so the chains shift through the gated registers like the
others.

Release 1.4
-----------

Release 1.4 is release 1.3's synthesized netlist laid out again with spare
cells, so its ports, registers and interrupt behave as release 1.3's, cycle
for cycle. Nothing changes at the ports. Its scan chains are release 1.3's,
since the spares go in after the chains are stitched and are in none of
them. The spare cells' inputs are tied low and their outputs drive nothing.

Release 1.5
-----------

Release 1.5 is release 1.4 with the coefficient hold, ``CTRL[1]``, made in
metal on release 1.4's routed database. Its ports are release 1.4's. ``ID``
reads 0x484D_0002. While the applied ``HOLD`` is 1 no coefficients are
loaded, and everything else at the ports and registers behaves as in
release 1.4. The scan chains are release 1.4's, and the four registers that
hold ``HOLD`` are on none of them.

Releases 1.6 and 2.1
--------------------

Release 1.6 is release 1.5's function laid out again from the RTL in the
same slot, with release 1.4's pins, pin order and abstract. Release 2.1 is
release 2.0's function laid out again on release 2.0's outline. Both mend
four faults of the register file and the frame sequencer, and ``ID`` reads
0x484D_0003 in both. This note describes releases 1.6 and 2.1. Releases 1.0
to 1.5 and 2.0 differ as follows:

* An applied ``ENABLE`` = 0 does not stop a capture in progress, so ``IDLE``
  waits until it has taken 64 consecutive valid cycles, and that frame is
  then analyzed and loaded.
* ``UPDATE`` is set only by a status update whose frame count differs from
  the copy's, so the first solve after a converter reset can leave it 0.
* With ``hresetn`` released before ``adc_rst_n``, the status registers and
  ``UPDATE`` can take undefined values from the core before it leaves reset.
* A twiddle write held when ``adc_rst_n`` falls ends with ERROR even when
  the core has already written the entry.
* The path from ``hresetn`` to ``hreadyout``, ``hresp``, ``hrdata`` and
  ``irq`` is not timed.

Registers
---------

Registers are 32 bits wide and word-aligned in a 4 KB window. Only 32-bit
accesses (``hsize`` = 2) to an aligned address are accepted. ``hburst`` and
``hprot`` are ignored, so a burst is taken as single transfers. Reserved
bits read 0 and ignore writes. An access that is refused gets the two-cycle
ERROR response.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x484D_0003
     - block identifier (0x484D_0001 in releases 1.0 to 1.4, 0x484D_0002 in releases 1.5 and 2.0)
   * - 0x004
     - ``CTRL``
     - RW, core
     - 0
     - [0] ``ENABLE``, [1] ``HOLD`` (release 1.5)
   * - 0x008
     - ``BAND``
     - RW, core
     - 0x01FF_0000
     - [8:0] ``LOW``, [24:16] ``HIGH``, inclusive bin limits
   * - 0x00C
     - ``RATIO``
     - RW, core
     - 0x0000_1000
     - [15:0] ``RATIO``, Q8.8
   * - 0x010
     - ``AVERAGE``
     - RW, core
     - 0x0006_0402
     - [3:0] ``AVERAGE`` (frames per map ``2^n``, values above 8 are taken as 8), [11:8] ``FORGET`` (values above 12 are taken as 12), [19:16] ``SHIFT``
   * - 0x014
     - ``FREEZE``
     - RW, core
     - 0x0000_0100
     - [15:0] ``FRACTION``, Q0.16
   * - 0x018
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] ``UPDATE``
   * - 0x01C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``UPDATE``, set by every status update, one for each analyzed frame
   * - 0x020
     - ``STATUS``
     - RO
     - see text
     - [0] ``IDLE``, [1] ``CORE_READY``, [2] ``CONFIG_BUSY``
   * - 0x024
     - ``LANES``
     - RO
     - ``LANES``
     - [2:0] number of pair-search lanes
   * - 0x028
     - ``FRAMES``
     - RO, status
     - 0
     - [15:0] frames analyzed, [22:16] ``FROZEN`` (bit ``m-1`` for order ``m``), [30:24] ``EMPTY``
   * - 0x040 to 0x058
     - ``PAIRS1`` to ``PAIRS7``
     - RO, status
     - 0
     - [9:0] qualified pairs of order ``m`` in the last analyzed frame
   * - 0x080 to 0x09C
     - ``COEF0`` to ``COEF7``
     - RO, status
     - 0
     - [15:0] gain, [31:16] skew of sub-converter ``i``, as last loaded
   * - 0x400 to 0x7FC
     - ``TWIDDLE0`` to ``TWIDDLE255``
     - WO, core
     -
     - [15:0] ``C[k]``, [31:16] ``S[k]``, see the specification

A read of ``TWIDDLE*`` and any access to an unmapped offset gets ERROR. A
write to a read-only register completes with OKAY and changes nothing.
Reads of the configuration registers return the values last written from
the bus side, which the core uses once they have been applied. Reads never
wait.

``STATUS.IDLE`` is 1 when the core has applied ``ENABLE`` = 0 and no
capture, transform, pair search or solve is in progress. ``IDLE`` reads 0 while
``CORE_READY`` is 0, because the core's own idle flag is not defined before
the divided clocks have run in reset. ``CORE_READY`` is the synchronized
inverse of the converter-side reset. ``CONFIG_BUSY`` is 1
while a configuration transfer is in flight, and reads 0 while ``CORE_READY``
is 0, because a transfer is withdrawn then and the core's acknowledge is not
defined before the divided clocks have run in reset. ``STATUS`` reads 0x3 after
both resets with the tracker disabled.

Configuration and twiddle writes
--------------------------------

A write to a configuration register (``CTRL`` to ``FREEZE``) updates the
register and starts a configuration transfer, which copies all five
registers into a staging register on ``clk_d2``. The write itself completes
without wait states. A further write to any configuration or twiddle
register while the transfer is in flight is held with ``hreadyout`` low
until the transfer has ended, and then completes. ``frame_seq`` applies the
staged configuration at the first cycle in which no transform runs, so
before the next transform starts. Each unit latches the values it uses when
it starts on a frame (the solver when it takes the sums of order 1), so a
change reaches every stage of the frames whose transform starts after it.
``ENABLE`` = 0 stops the captures. A capture still in progress when it is
applied is stopped and its frame dropped, and frames already captured are
completed. ``IDLE`` then follows whether or not the converter sends valid
samples.

Coefficient hold
----------------

``HOLD`` is applied like ``ENABLE``, within one frame interval of the write
(3,584 ``clk_d2`` cycles at one lane). While the applied ``HOLD`` is 1:

* ``coef_load`` stays 0, and ``coef_gain``, ``coef_skew`` and ``COEF0`` to
  ``COEF7`` keep the values of the last load.
* ``FRAMES``, ``PAIRS1`` to ``PAIRS7`` and ``IRQ_STATUS.UPDATE`` follow every
  analyzed frame, as without the hold.

Once the applied ``HOLD`` is 0, the next solve to end loads the coefficients
with a normal strobe. A solve that ended during the hold is not loaded.

Software holds the coefficients as follows:

#. Write ``CTRL`` with ``ENABLE`` = 1 and ``HOLD`` = 1.
#. Wait one frame interval. A strobe seen before then carries a solve that
   ended before the apply, and none follows.
#. Calibrate the correction filter.
#. Write ``CTRL`` with ``ENABLE`` = 1 and ``HOLD`` = 0. The next solve loads.

A bus-side reset during a hold clears ``CTRL.HOLD`` but not the applied
value, so the hold goes on until the next configuration write, which applies
``HOLD`` = 0 whatever register it writes. To keep holding, software writes
``CTRL`` with ``HOLD`` = 1 before any other configuration register. A
converter-side reset clears the applied value while ``CTRL.HOLD`` still reads
1, and stops the tracker. The configuration write that restarts it applies
``HOLD`` = 1 again, and nothing is loaded before that write.

A twiddle write is held with ``hreadyout`` low until the core has answered.
The core writes the entry and answers OKAY when it is idle, and refuses the
write, which then gets ERROR, when it is not. Software loads the table after
``STATUS.IDLE`` reads 1 and before it sets ``ENABLE``.

While the converter-side reset is asserted (``CORE_READY`` = 0) a
configuration or twiddle write gets ERROR. A configuration write held in its
data phase when ``CORE_READY`` falls ends with ERROR. A twiddle write held
then waits two more cycles for the core's answer, which the core keeps
through its reset:

* If the core had taken the write before the reset, the write ends with that
  answer. OKAY means that the entry is written by the time ``CORE_READY``
  reads 1 again, and ERROR that the core was not idle.
* If the core had not taken it, the write ends with ERROR and the entry is
  unchanged.

A register or entry is written only by writes that complete with OKAY.

Interrupt
---------

``irq`` is ``IRQ_STATUS.UPDATE`` and ``IRQ_ENABLE.UPDATE``. ``UPDATE`` is
set by every status update that the bus side takes, one for each analyzed
frame, and cleared by writing 1. The first solve after a converter reset
sets it too, although the frame count has started again from 0. It is set
during a coefficient hold as well, since every solve sends a status update.

Resets of one side
------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``adc_rst_n`` asserted
     - From the third ``clk_adc`` edge on, ``coef_load`` is 0 and ``coef_gain`` and ``coef_skew`` are 0. The solver's sums and solutions, the maps' validity, the frame count and the applied configuration return to their reset values. The register file keeps its values. Configuration and twiddle writes get ERROR, and a held one ends as described in section Configuration and twiddle writes. Reads complete normally, and the status registers keep their last copy. A status update that has not been taken when ``CORE_READY`` falls is lost.
   * - ``adc_rst_n`` released
     - The core leaves reset with the reset configuration (tracker disabled) within 16 ``clk_adc`` cycles, and ``CORE_READY`` reads 1 within three ``hclk`` cycles after that. Software must write the configuration again. A configuration write in the first ``hclk`` cycle after ``CORE_READY`` reads 1 completes with OKAY and is applied.
   * - ``hresetn`` asserted
     - From the second ``hclk`` edge after ``hresetn`` falls, ``hreadyout`` is 1, ``hresp`` is 0, ``hrdata`` is 0 and ``irq`` is 0, as the master samples them at that edge. These outputs follow the register-file reset, which its synchronizer asserts asynchronously, with no register in between. A fall just before an edge leaves one period less the 2.0 ns output budget, so the path from ``hresetn`` to these outputs is timed to 2.0 ns. A transfer held with ``hreadyout`` low therefore ends at the first or the second edge. The register file and the status copy return to their reset values. The core keeps running on the configuration it last applied, an applied ``HOLD`` included, and keeps driving the coefficient pins. A transfer in flight is withdrawn. If the core had already copied it, the copy is complete and valid, because the bus that it reads is held in registers that ``hresetn`` does not clear.
   * - ``hresetn`` released
     - An address phase sampled at the first ``hclk`` edge after ``hresetn`` rises still gets the reset response (OKAY, read data 0, no effect), and transfers are taken from the second edge on. A configuration write then waits until any transfer withdrawn by the reset has ended on the core side, and then completes. If frames were analyzed while ``hresetn`` was low, the status copy holds the last of them and ``UPDATE`` is set within 40 ``hclk`` cycles after the release. Otherwise the copy is refreshed by the next analyzed frame.

Crossings
---------

The only asynchronous boundary is between ``hclk`` and ``clk_d2``. Three
transfers cross it, each a held bus with a four-phase request and
acknowledge: configuration (bus side to core), twiddle writes (bus side to
core, with the core's answer held beside the acknowledge) and status (core
to bus side, after each analyzed frame). A receiver copies the bus when its
synchronized request is high and its acknowledge is low, then raises the
acknowledge. A sender loads its held bus only while its request and the
synchronized acknowledge are both low, and drops its request when the
acknowledge arrives. Requests reset to 0, so a reset of either side alone
never starts a transfer. The core's status request and bus hold their
power-up values until the converter side leaves its reset, so the bus side
takes no status update while ``CORE_READY`` is 0. After ``hresetn`` the
status registers and ``UPDATE`` read 0 until the next status update. The
core keeps the acknowledge and answer of a twiddle write through its reset,
until the bus side drops the request. The bus-side held registers are not
cleared by ``hresetn``. ``IDLE`` and ``CORE_READY`` cross as levels. Every
synchronizer has two stages.

The status bus holds the frame count, ``FROZEN``, ``EMPTY``, the seven pair
counts and the eight coefficient words.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Configuration write while a configuration transfer is in flight
     - held until the transfer ends, then taken
   * - Twiddle write while the core is not idle
     - ERROR, entry unchanged
   * - Twiddle write and a configuration transfer
     - the later write is held until the earlier transfer ends
   * - Configuration or twiddle write during the converter-side reset
     - ERROR
   * - Twiddle write held when ``adc_rst_n`` falls
     - the core's answer if it had taken the write, else ERROR with the entry unchanged
   * - Status update while the bus side reads a status register
     - the read returns either the old or the new copy of the whole bus
   * - ``IRQ_STATUS`` written with 1 in the cycle in which a new status copy arrives
     - ``UPDATE`` stays set
   * - Capture buffer requested by the transform and by pair search
     - never happens, ``frame_seq`` gives each buffer to one unit
   * - ``ENABLE`` cleared while frames are in flight
     - a capture in progress is stopped and its frame dropped, frames already captured are transformed and searched, then ``IDLE`` is set
   * - ``HOLD`` applied while a solve is in progress
     - the solve loads if its output step comes before the applied value reaches the solver, and is dropped otherwise; software waits one frame interval after the write
   * - Configuration write to any register after ``hresetn`` during a hold
     - the whole register file is applied, ``HOLD`` = 0 unless ``CTRL`` was written with ``HOLD`` = 1 first
