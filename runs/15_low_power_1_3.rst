Low-power release 1.3: gated macro and register clocks
======================================================

Release 1.3 is release 1.1's function at ``clk_adc`` 888.889 ps with a clock
gate in front of every SRAM and two gated register banks, built in
``build/lp`` on release 1.0's floorplan (die, keep-out, macros, clock root
fence and pins, compared before placement). The opening breakdown
(``14_opening_power.rst``) put 31.8 of release 1.1's 62.2 mW in the macros'
clock pins, charged on every edge, and estimated 38.4 mW with the macros
gated at their measured access shares and the previous map enabled for its
own parity. The work was therefore ordered: macro gates and the previous
map's enables first, register gates after, by the measured saving.

Each layout below ran the release's stages in the working tree, about three
minutes from synthesis to GDS. The clock figures are late arrivals at SS:
"flow" is the clock stage's own estimate, "after the tree" and "final" are
the project's clock check on ``cts.def`` (estimated wires) and on
``final.def`` with the flow's SPEF.

Macro gates
-----------

**Layout 1** (commit ``ecc6bb0``, RTL with the macro gates and own-parity
enables, flow unchanged). The clock stage stopped in its crossing step::

   Error: cts.tcl, 142 Invalid method. Must be one of: ... (class Net, asked for name)

The step delays a crossing register that the tree reaches well before the
other clock, and it had never found one in releases 1.0 to 1.2, so its net
lookup had never run. It now names the net through the timer.

**Layout 2.** The stage then delayed six branches, and the macros came out
late::

   crossing          paths     slack launch_min launch_max capture_min capture_max      skew
   clk_d2->clk_adc    1064     247.4     313.3     320.4     280.5     365.2      51.9

The macro clock pins were at 326 to 365 ps against 308 to 316 ps in release
1.1, past the 350 ps limit. Three causes showed in the clock paths:

* The tree builder gives every gated net a root buffer (BUFx24), even one
  that drives a single macro pin, which added about 30 ps.
* The crossing step counted each gate's own clock pin, which is a
  clock-gating check endpoint and ahead of its macro by the gate, as an
  early crossing register, and put a BUFx4 ahead of the gates (50 to 100 ps
  with its wire).
* The placer had left the gates 10 to 13 um from their macro pins.

**Layout 3.** With each macro gate moved beside its macro's clock pin after
global placement, the pins read 308 to 382 ps, since the other two causes
remained.

**Layout 4** (commit ``de970d7``). After the tree, the root buffer behind
each macro gate is taken out, so the gate drives its macro alone, and the
crossing step skips clock-gate clock pins. The gates' clock pins then sit at
231 to 239 ps and the macro pins at 315 to 325 ps (flow), and no branch was
delayed. A whole sign-off run of this layout in the working tree passed
every check but ``record``, which had no row yet:

.. code-block:: text

   figures: ... power_mw=38.222 setup_slack_ns=0.10589 hold_slack_ns=0.007292 ...
   SIGNOFF FAIL hopak_mmt_lp (not signed off): 29 passed; failed: record

38.2 mW matches the opening estimate of 38.4 mW. The worst gate enable
(clock-gating setup at SS) had +314 ps, from ``u_clock_reset.phase[0]`` into
the gate of ``u_power_map.u_map3``, so the early registered enable of the
plan was not needed.

Register gates
--------------

The opening table ranked the load-enabled register banks outside the ports
by their sequential power: the split's quarter registers (896 flops, 0.614
mW), the frame sequencer's status bus (0.234 mW), pair search's image and
signal words (512 flops, 0.355 mW) and the butterfly's operand words
(0.256 mW). The quarters load only while bins arrive and the capture words
once every eight bins, so those two were gated (commit ``ca248ef``), each on
the OR of its loads and the domain's reset. The other banks were not gated,
since the target was met with margin.

**Layout 5** (scratch build). With the two bank gates placed by the placer
at their banks, every tree was balanced to the later gated branches::

   FAIL insertion clk_adc: 368.4 ps at most, limit 350 ps, 541 sinks

**Layout 6** (commit ``2c6061c``). Each bank gate is placed at the top edge
of the clock root fence, so that its branch starts at the root and the gate
stands in for the branch's first buffer. The tree then met 350 ps with the
common target, so ``clk_adc`` did not need a target of its own:

.. code-block:: text

   clock tree at ss: cts.def, parasitics estimated from placement
   clk_adc     541     10    309.3    344.5      350     35.1       80
   clock tree at ss: final.def, parasitics SPEF hopak_mmt.spef
   clk_adc     541     10    291.3    321.9      350     30.7       80
   clk_d2     5861   1441    300.6    317.0      420     16.4       80

The second column counts the gated sinks in each domain: the ten macros on
``clk_adc``, and on ``clk_d2`` the twiddle macro, the 896 quarter registers
and the 544 capture-word registers. The sign-off run of this layout in the
working tree passed every check but ``record``, at 37.087 mW.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Macro clock pins, SS (flow)
     - ``clk_adc`` after the tree / final, SS (own check)
     - Setup, SS
     - Hold, FF
     - Power, TT
   * - release 1.1 (run 9)
     - 308 to 316 ps
     - 308.8 ps final
     - +100.1 ps
     - +8.3 ps
     - 62.2 mW
   * - 1, macro gates
     - stage stopped
     -
     -
     -
     -
   * - 2, crossing step repaired
     - 326 to 365 ps
     -
     -
     -
     -
   * - 3, gates beside the pins
     - 308 to 382 ps
     -
     -
     -
     -
   * - 4, root buffers out, gate pins skipped
     - 315 to 325 ps
     - 336.9 / 318.2 ps
     - +105.9 ps
     - +7.3 ps
     - 38.2 mW
   * - 5, register gates at their banks
     -
     - 368.4 ps (fails)
     -
     -
     -
   * - 6, register gates at the root fence
     -
     - 344.5 / 321.9 ps
     - +88.3 ps
     - +8.4 ps
     - 37.1 mW

Setup, hold and power of layouts 4 and 6 are the sign-off command's, from
runs in the working tree that failed only ``record``. The release's own
figures come from the clean run (``16_release_1_3.rst``).

Not done
--------

* The frame sequencer's status bus and the butterfly's operand words, the
  next load-enabled banks by measured saving (0.234 and 0.256 mW before
  gating), were not gated. The target is met without them.
* The solver's rings (1.36 mW) have no load enable and stay on the
  free-running clock, as do the capture sample registers (0.55 mW), which
  are port registers.
* Macro inputs were not held while idle. The macros' data-pin power is
  0.14 mW in release 1.1 (opening table), less than a holding register
  would cost.
