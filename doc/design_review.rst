Design review
=============

The plan was reviewed before design work. The review worked concrete cases
through it and reported the faults it could show. A second review of the plan
and the requirements added the cases S1 to S6. Every fix in the first table
is in the specification, the interface notes and the reference model. The
cases found later are fixed in the specification and the floorplan notes.
The last column
names the testbench run (``+test=NAME``), model test or sign-off run that
covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A frame is 64 words on 64 consecutive ``clk_adc`` edges. The read-then-write slot rule allowed one write per ``clk_d2`` cycle, so half of the words were lost.
     - serious
     - A buffer being captured is written on every ``clk_adc`` edge from the capture unit's own address counter. The slot rule applies from capture done.
     - every case run compares each coefficient load bit for bit with the model, which a lost word changes (``workload``, ``converge``, ``valid_gaps``)
   * - R2
     - Two lanes need ``P[k]``, ``P[k+1]`` and both images each cycle. One read per map macro and ``clk_d2`` cycle made a pass 3,584 cycles long.
     - serious
     - The previous map is read in both slots and banked by bin parity, which a bin shares with its images.
     - ``workload``: ``FIGURE frame_cycles`` against the goal ``frame_interval_ratio``
   * - R3
     - For ``m*128 + k > 512`` the image bin holds the conjugate term. With a gain error on sub-converter 1 only, part of it landed on sub-converter 7.
     - serious
     - Superseded by S1, which corrects the fold rule itself.
     - ``gain_one``; model test of the same case
   * - R4
     - At ``k`` = 64 orders 1 and 6 share image bin 192. A tone on a multiple of bin 8 keeps its phase between frames, so the bias never averages out.
     - serious
     - Every ``k`` that is a multiple of 64 is excluded for all orders.
     - ``bin64``; model test
   * - R5
     - With zero sums the freeze test read ``0 < 0`` and ``0/0`` reached the pins. Zero powers qualified every pair.
     - serious
     - Freeze when ``A0`` is zero or ``det <= FRACTION*A0*A2``. Qualify only with ``P[k] >= 1``. A frozen order keeps its solution.
     - ``zero``, ``single_tone``; model test
   * - R6
     - Toggle crossings misfired on a reset of one side, and the held bus had to stay still for up to a frame.
     - serious
     - Four-phase handshake, bus copied into a ``clk_d2`` staging register on arrival and applied before the next transform, writes held until the acknowledge, requests reset to 0.
     - ``reset_adc``, ``reset_ahb``; sign-off check ``crossings``
   * - R7
     - The port rows took 58 ps for clock-to-output, where SS Liberty gives 90 to 150 ps.
     - minor
     - Clock-to-output of 105 ps, budgets counted from the mean clock arrival, port registers LVT or SLVT of drive 2 to 4.
     - placed timing of the ``adc_*`` and ``coef_*`` paths
   * - R8
     - Bins 0 to 512 do not fit 64 words of eight bins.
     - minor
     - Bin 512 is stored in the imaginary half of bin 0.
     - model; bit-exact case runs
   * - R9
     - The crossing rows left out about 35 ps of clock OCV, and the macro inputs need about 180 ps of minimum path at SS.
     - minor
     - OCV term added to the budgets and macro halos sized for the hold buffers.
     - placed and routed timing
   * - R10
     - One lane was rejected without cause.
     - minor
     - One lane stays allowed. Its pair search runs back to back and hides capture and transform.
     - ``LANES`` is chosen from the trial synthesis; the workload run measures the chosen value
   * - R11
     - With ``scan_en`` held at 1 in the flow, no edge passes the clock gates and the shift paths behind them are neither timed nor repaired.
     - minor
     - The flow's constraints leave ``scan_mode`` and ``scan_en`` free. The sign-off modes set them.
     - ``shift`` mode timing
   * - S1
     - Take ``m`` = 1, ``k`` = 500, ``S = j`` and an order term of 0.01. The plan's rule conjugated ``conj(S)*X_img`` and gave -0.01 instead of +0.01, so the term rotated with twice the signal phase. For ``m`` = 7, ``k`` = 200 the index 1096 wraps to bin 72 unconjugated, yet the plan conjugated it.
     - serious
     - The image index is ``(128*m + k) mod 1024``. Where it exceeds 512 the lanes use ``conj(S)*conj(X[1024 - i])``, else ``conj(S)*X[i]``.
     - ``folded``, ``gain_one``; model test of both cases
   * - S2
     - A frame without qualified pairs still forgot and solved. The decayed sums gave ``g`` of about 1.2 where the true term was 0.01, after about 900 silent frames.
     - serious
     - The pair count travels with the sums. With no pair, forgetting and solving are skipped for that order and it is marked empty and frozen.
     - ``zero``; model test of the decayed case
   * - S3
     - A write held for the configuration acknowledge stayed held for the whole converter reset, which can deadlock a master that must end that reset.
     - serious
     - A held core access ends with ERROR when the converter reset arrives, and the request is withdrawn.
     - ``reset_adc``
   * - S4
     - ``hresetn`` could clear the configuration bus while the core copied it, leaving a mixed and possibly metastable copy.
     - serious
     - The crossing is driven from held registers that ``hresetn`` does not clear and that load only while the handshake is idle. Only the request is reset.
     - ``reset_ahb``; sign-off check ``crossings``
   * - S5
     - A disable is acknowledged long before it is applied, so twiddle writes could collide with a running transform.
     - serious
     - The core answers each twiddle write, and refuses it unless idle. ``STATUS.IDLE`` tells software when loading is safe.
     - ``errors``
   * - S6
     - Capture ignored ``adc_valid``, so invalid samples entered a frame.
     - serious
     - A frame is 64 consecutive valid cycles. Capture restarts at word 0 when ``adc_valid`` falls.
     - ``valid_gaps``

Found in layout
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Proposed fix
     - Status
   * - P1
     - The plan asks for sixteen chains, each inside one functional domain, with lengths within 10%. The frozen netlist has 522 flops on ``clk_adc``, 558 on ``hclk``, 5,858 on ``clk_d2`` and 4,039 on ``clk_d4``. The two small domains each fill one chain of 522 and 558 flops, so the other fourteen chains would have to hold at most 580 flops each, 8,120 in all, against 9,897.
     - minor
     - Either twenty chains (one each for ``clk_adc`` and ``hclk``, eleven for ``clk_d2``, seven for ``clk_d4``, 522 to 580 flops), which widens ``scan_in`` and ``scan_out`` to 20 bits, or sixteen chains of about 689 flops that cross domains in ``shift`` mode, where every flop runs on ``scan_clk``, with a lockup latch at each change of domain. Both change the plan's scan section and the first changes the ports.
     - Closed by the revised scan plan. Sixteen chains of 686 and 687 flops cross domains, with a lockup latch at each of the three changes of domain (floorplan notes, section Scan chains). ``make check-floorplan`` passes the balance rule, and sign-off run 7 passed with ``signoff/pending`` empty.

Review of the scan change
-------------------------

The plan's scan section was revised to chains that cross domains, and the
revision was reviewed against the requirements and the plan. It found three
faults, all fixed in the plan before layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A stitched ``scan_out`` is the last flop's output whatever ``scan_en`` is, so it differs from the RTL (tied low) and toggles on a divided clock in ``func``.
     - serious
     - Each chain leaves through an AND with ``scan_en``, placed at stitching, so ``scan_out`` is 0 in ``func`` and needs no false path.
     - ``func`` timing in sign-off run 7, with no exception on ``scan_out``; the floorplan check's ``scan_outputs`` rule and its bad case; ``make check-scan``
   * - L2
     - A lockup element was counted as a bit of its chain, so a chain description one bit too long compares every bit one shift late.
     - serious
     - A lockup latch adds a cell and no shift cycle. Lengths, the balance rule and the shift latency count scan flops only.
     - ``make check-scan`` (every chain, final netlist) and ``make check-scan-lockup-bad``, which counts each latch as a bit and fails exactly the three chains that have one
   * - L3
     - The lockup paths in ``func`` are half-cycle paths, not single-cycle ones, and the latches are not idle.
     - minor
     - The paths are timed from the latch's opening edge and listed with their slack.
     - the crossing report at SS, TT and FF (``runs/crossings.rst``, run 7)

Review of ECO 1
---------------

The plan's section on ECO 1, the two-cycle ``coef_load`` strobe of release
1.1, was reviewed against the requirements and the plan, with the released
RTL, constraints and flow read for facts. No serious fault was found. The
next state ``copy || (coef_load && phase == 1)`` gives a strobe in phases 1
and 2 with the coefficients stable through both, strobes are a multiple of 4
cycles apart, ``coef_load`` stays a register output on its 400 ps output
budget, and no register is added.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The stated fault of release 1.0 was wrong. Copies are made only at phase 0 of a free-running counter, so every one-cycle strobe falls on the same phase of a half-rate sampler: one on even edges sees every strobe, one on odd edges none. The plan said "one update in two", and a bench sampler on the even phase alone would pass release 1.0's logic.
     - minor
     - The cause is stated as every strobe or none, by the phase that the back end's divider takes at reset.
     - the patched bench: a strobe of exactly two cycles at every update of every run, and samplers on even and odd edges that must each take every update once; ``make eco1-bench-release`` runs it on release 1.0's RTL and passes only when every run fails on both
   * - E2
     - The two-cycle width fails when ``adc_rst_n`` falls in a copy cycle. With the fall between edges ``4k+2`` and ``4k+3`` and ``update`` high, ``coef_out`` is still out of reset at ``4k+3`` and copies, and the reset clears the strobe at ``4k+4``.
     - minor
     - The exception is stated once in the specification, and the width check accepts one cycle only there.
     - the bench run ``reset_adc``, which drops ``adc_rst_n`` in a copy cycle and checks the one-cycle strobe, the copied coefficients and the cleared pins
   * - E3
     - "Register names match" is not certain for the changed register. Written as a conditional assignment, synthesis infers an enable flip-flop named ``coef_load$_DFFE_PP_``, which the release's database lacks, so the cone has nothing to attach to.
     - minor
     - The next state is written as a plain expression, and the ECO script compares the patched netlist's register list with the release's and stops on any difference.
     - ``make eco1-registers-bad``, which stops at the comparison on a copy written as a conditional assignment; ``[frozen]`` clock tree and equivalence in the ECO's sign-off
   * - E4
     - The ECO could overwrite release 1.0's views and hand-off, since their folders are fixed and judged by date.
     - minor
     - Every ECO result goes under ``build/eco1``.
     - release 1.0's hand-off built after the ECO and compared by checksum with the one built for release 1.0 (``runs/11_release_1_1.rst``)

Review of the speed grade 1250
------------------------------

The plan's section on the speed grade 1250 (release 1.2), release 1.1's
function at ``clk_adc`` 800 ps on release 1.1's outline and pins, was
reviewed against the requirements, the plan and its locked limits, with the
released constraints, flow scripts, sign-off settings and release 1.1's
figures read for facts. The cases S1 to S5 of this section are not the
second review's S1 to S6 above. Found sound: the limits state the plan's
periods, uncertainties, absolute port budgets, layers, outline and
throughput; the macro powers are the release's scaled by 1,250/1,125; the
SRAM models' minimum period (157 ps) and access time (218 ps) fit 800 ps;
insertion delay and skew do not depend on the period; the bench scales its
bounds with the clock period that the design file gives it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Pins and macros would move with the new netlist. The floorplan scripts size the capture channel from the capture unit's cell area and centre the sample pins on it, and start the coefficient pin row from a clock root fence sized from the clock unit's area. A netlist synthesized at 800 ps has other areas, so the pins and the LEF would differ from release 1.1's, seen only at the final sign-off.
     - serious
     - The speed grade takes the die, keep-out, macro placements, clock root fence and every pin from release 1.0's floorplan (``scripts/floorplan_reference.py``), which release 1.1 kept. Utilization on the fixed die is measured by the floorplan script and bounded at 56%.
     - the comparison of the speed grade's floorplan with release 1.0's before placement starts, and ``make sg1250-reference-bad``, which moves ``clk_adc`` by one site and must fail naming it; ``[frozen]`` ports, pins, pin order and outline in ``signoff/hopak_mmt_1250.toml``; ``make sg1250-handoff``, which fails unless the LEF equals release 1.1's byte for byte
   * - S2
     - The new period could not reach the sign-off modes, the bench or power. The modes sat in the common settings file, which no configuration can override, and the design file gave ``clk_adc`` 0.888889 ns. The setup uncertainties and the ``hclk`` and ``adc_rst_n`` bounds were literals.
     - serious
     - ``clk_adc``'s period is a variable in ``constraints/clocks.sdc`` (``CLK_ADC_PERIOD``, default 888.889 ps), and the divided periods, the 3% setup uncertainties and the one-destination-period bounds are derived from it. Each configuration states its modes; the speed grade's set the period to 800 ps, and its design file gives ``clk_adc`` 0.8 ns.
     - the speed grade's sign-off ``sdc``, ``bench``, ``gatesim`` and ``power`` checks at 0.8 ns (``power`` states the workload's and the mode's ``clk_adc`` at 0.8 ns); the constraints written out by the timer at 800 ps, with 24, 48 and 96 ps setup uncertainty and a 1,600 ps ``hclk`` to ``clk_d2`` bound; at the default, the written-out ``func``, ``shift`` and flow constraints equal release 1.0's line for line
   * - S3
     - An RTL patch on ECO 1's copy would break release 1.1: ECO 1 applies every patch in its list, and a new register stops its register comparison, so release 1.1's database is never written.
     - serious
     - The speed grade has its own copy under ``build/sg1250``: release 1.0's RTL and bench, ECO 1's two patches, then its own (``sg1250/*.patch``; none was needed). ECO 1's copy and list are unchanged.
     - ``make release-digests`` after every speed-grade build in ``make signoff``: release 1.0's and 1.1's final DEFs and release 1.1's hand-off against run 8's digests
   * - S4
     - The chip grid's share of the IR-drop limit shrinks at 1,250 MHz, since the block's drop rises with its power.
     - minor
     - The integration notes give the speed grade's supply current, measured drop and the chip grid's remaining share beside release 1.1's.
     - sign-off ``ir`` of the speed grade; integration notes, section Speed grade 1250
   * - S5
     - Two rows of the plan's budget table and its slack projection were wrong: macro read data are captured by ``clk_d2`` (48 ps uncertainty, 377 ps left), the butterfly row left out 35 ps of OCV (1,312 ps), and paths captured by a divided clock lose 83.6 and 167.1 ps, not 86.2 and 172.5.
     - minor
     - Table and projection corrected in the plan; the work was ordered by measured timing, not by the projection.
     - the opening timing of release 1.1's layout at 800 ps by clock and path class (``make sg1250-opening``, ``runs/opening_1250.rst``)

Review of the low-power release 1.3
-----------------------------------

The plan's section on the low-power release 1.3, release 1.1's function at
45.0 mW or less with gated macro and register clocks on release 1.1's
outline and pins, was reviewed against the requirements, the plan and its
locked limits, with the released RTL, the sign-off documentation, the SRAM
and cell Liberty views and release 1.1's figures read for facts. The cases
P1 to P7 are this section's own. Found sound: the macro clock-pin energy
(1.345 pJ an edge whatever ``ce_in`` is, 31.8 mW in all); the fixed macro
power of 15.0 mW; the access shares of the capture buffers, the current map
and the twiddle macro; gating at ``ce_in`` keeps release 1.1's function,
since the SRAM model leaves read data unknown after an edge with ``ce_in``
low and no unit uses them; resets still reach the gated registers; the
gate's setup of 60 to 80 ps at SS; the gates stay open in ``shift`` through
their test enable; the limits file.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The previous map is clocked on every edge, not on half. At one lane ``power_map`` enables both previous-map macros with ``map_read`` in both slots, so gated at their enable they keep 6.0 mW, not 3.0, and the block comes to about 42.5 mW before the gates' own power. The FFT banks recount to 32.5%, not 35%.
     - serious
     - Each previous-map bank is enabled only for the search reads of its own parity, the bank that the lane takes its data from (``map_read`` is one bit a bank). The estimate is restated at 39.5 mW.
     - the opening breakdown by macro (``runs/14_opening_power.rst``: 49.5% and 35.2% measured shares, 38.4 mW estimated with own-parity enables); the closing table of release 1.3 beside it; ``make lp-compare``, whose only allowed difference in reads is the previous map's other parity
   * - P2
     - A gate on a pulse register repeats the coefficient strobe. A solver gate closed while it waits for sums holds ``update`` at 1, and ``coef_out`` then copies on every phase 0. The solver's sum and solution rings shift on every ``clk_d4`` edge and have no load enable.
     - serious
     - Only registers with an RTL load enable are gated, and a gate's enable is the OR of their load conditions and the domain's reset. Pulses, flags, handshakes, the rings and every port register stay on the free-running clock. Release 1.3 gates the split's quarter registers (on ``bin_valid``) and pair search's capture words (on their two loads), the two largest measured savings among load-enabled banks outside the ports.
     - ``make lp-compare``, every output port of release 1.3 against release 1.1 on every edge of its clock in all twelve bench cases; the locked bench's strobe checks
   * - P3
     - A second gate in series takes ``clk_adc`` past 350 ps. The three trees are balanced to one target, so a bank gate added below the divider delays every tree by the gate.
     - serious
     - The binding limit is ``clk_adc``'s 350 ps. Each bank gate is placed at the clock root fence, so that its branch starts there and the gate stands in for the branch's first buffer. With the gates at their banks the tree reached 368 ps for ``clk_adc`` at SS after the tree, and with them at the fence 344.5 ps; the final layout reads 321.9 ps.
     - own clock check after the tree and on the final layout at SS, TT and FF; the crossing report; the sign-off ``clocks`` check
   * - P4
     - A port comparison cannot show that gating moved no cycle. Pair search never reads the current map's bins 0, 512 and the multiples of 64, so a gate that drops one of those writes passes every bench case and every port comparison.
     - serious
     - Every macro write is compared edge by edge with release 1.1, every read of release 1.3 must be one that release 1.1 made at the same edge and address, and a bound assertion holds each macro gate open at every edge at which its ``ce_in`` is high.
     - ``make lp-compare`` and ``make lp-compare-bad`` (a copy whose current-map gate drops the write of bin 512 fails the write comparison while every port compares equal); ``make lp-gate-check`` and ``make lp-gate-check-bad``
   * - P5
     - The plan's slack figure and gate delay for the enable path were wrong: the worst ``clk_d2``-launched macro input path keeps +180.8 ps at SS in release 1.1, and the gate driving a 25 fF macro clock pin takes 66 to 73 ps.
     - minor
     - Figures restated: about +35 ps on the ``clk_adc``-launched enable and +95 ps on the ``clk_d2``-launched one. The early registered enable is kept in reserve for a report that shows less.
     - the clock-gating checks in the sign-off timing of release 1.3: the worst gate enable keeps +210.2 ps of setup and +173.9 ps of hold at SS in run 10, so the early enable was not needed
   * - P6
     - The fallback enable register lost the slot: one ``clk_d2`` flop cannot tell the read slot from the write slot, so the banks, the current map and the capture buffers would open in both.
     - minor
     - The slot selects after the ``clk_d2`` flop, a short ``clk_adc`` path. The fallback was not needed, since the enable paths closed.
     - the opening and closing power tables by macro
   * - P7
     - The AHB registers that load ``hwdata`` are port registers, so gating the register file would put port registers behind a gate and shift the Liberty arcs.
     - minor
     - The ``hclk`` domain is not gated, and every port register stays on its free-running clock.
     - the sign-off port skew of ``clk_adc`` and ``hclk``; the list of gated registers in the run record

Review of release 1.4 (spare cells)
-----------------------------------

The plan's section on release 1.4, release 1.3 with spare cells for
metal-only ECOs on release 1.1's outline and pins, was reviewed against the
requirements and the plan, with the released RTL, flow scripts, own checks
and the sign-off command's notes read for facts. The cases C1 to C4 are this
section's own. Found sound: a group of about 1.5 um2; utilization of about
53.2% under the 56% bound; leakage in microwatts; protected gates with free
flip-flops; a tied clock pin is on no clock net; frozen ports, pins, outline
and LEF unaffected; the scan shift simulation traces chains from the ports;
the spare flip-flops can serve all four domains through leaf nets below the
root muxes; the two inverters give the flip-flop's true output.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Spare flip-flops with their clock on a tie net stop the scan stitching if they are added before it ("flops on no known clock"), and added after it they fail the floorplan and final checks' ``scan_chains`` and the clock check's ``clock_arrivals``.
     - serious
     - Spares carry the prefix ``spare_`` and are added by a stage of their own after placement (stitching, incremental placement, repair) and before the clock tree. The stitching, the floorplan and final checks and the clock check skip and count the prefix, so releases 1.0 to 1.3, which have none, keep their verdicts.
     - ``make spare-checks``: ``scan_chains`` counts the spare flip-flops as not judged at the spare and final stages, ``clock_arrivals`` counts them after the tree and on the final layout; the release digests of releases 1.0 to 1.3 in run 11
   * - C2
     - The solver's ``sums_order_range`` fails in ``single_tone`` in every release's RTL. ``disable iff (reset !== 1'b0)`` reads the current reset, already low after the ``clk_d4`` edge at which the solver's registers are reset (R+8 after the synchronizer's release at R), and evaluates values sampled in reset.
     - serious
     - The 17 assertions of that form disable on the sampled reset, in ``rtl/``, with no change to synthesized logic. An own check runs every bench case with the assertions on every release's RTL.
     - ``runs/17_assertions_at_reset.rst`` (edge table from ``make assertions-trace``); ``make assertions`` on releases 1.0, 1.1, 1.2 and 1.3 and ``make assertions-bad``; the synthesized netlists' digests in ``make release-digests``
   * - C3
     - The nearest clock leaf of a domain can be a gated leaf: release 1.3 has 1,441 gated ``clk_d2`` sinks and ten macro gate outputs on ``clk_adc``, which a spare flip-flop would see only when that bank loads.
     - serious
     - The spare map names, for each group and domain, the nearest ungated leaf (only buffers and inverters back to the root, no gate but the dividers) and its distance, and an ECO uses only those.
     - ``make check-spares`` (rule ``spare_leaf`` per domain against the distances derived in the floorplan notes, section Spare cells); the spare map in the hand-off
   * - C4
     - A 22 um square grid does not give 15 um in x plus y: the centre of a square is 22 um from every group.
     - minor
     - A staggered lattice, rows 15 um apart, groups 30 um apart in a row, alternate rows offset by 15 um.
     - ``make check-spares`` (rule ``spare_coverage``, every cell of the function within 15 um of a group, on the spare stage and the final layout)

Review of release 1.5 (metal-only ECO 2, coefficient hold)
----------------------------------------------------------

The plan's section on release 1.5, a coefficient hold bit made on release
1.4's routed database with its spare cells, was reviewed against the
requirements and the plan, with release 1.4's layout, spare map, own checks
and the sign-off command's notes read for facts. The cases M1 to M4 are
this section's own. Run 12 (``runs/20_release_1_5.rst``) is the run that
covers them. A review of run 12 added M5 to M8, which run 13
(``runs/21_release_1_5_signoff.rst``) covers. A review of run 13 added M9,
which the equivalence trial of ``runs/22_release_1_5_reference.rst`` covers.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Used spares can be neither matched by name nor renamed. Kept under their spare names, the new registers are skipped by the own checks as spares, and a crossing entry with the RTL name matches nothing. Renamed, the frozen comparison sees a cell removed and one added, and the chain check finds four unscanned flops.
     - serious
     - Used spares keep their names. The stage writes a register map (RTL register, spare, polarity, domain) and a spare binding. The crossing entry names the held-bus bit's spare from the map, the own checks skip only unused spares and count used spare flops in their domains, and the chain check accepts exactly the mapped unscanned flops.
     - ``signoff run --only frozen,equiv,rtl,crossings`` on the first ECO database: ``frozen`` and ``crossings`` passed, ``equiv`` and ``rtl`` could not pair three of the spare flops (``tool:`` rows in ``signoff/pending``); ``make eco2-equiv-map`` (undecided on 41 accumulator bits) and its swapped-map bad case; ``make eco2-crossing-entry``; the clock check and crossing report list the four registers; ``make eco2-check-spares``
   * - M2
     - A bus-side reset and any configuration write release the hold. After ``hresetn`` alone, a ``BAND`` write transfers the whole register file and applies ``HOLD`` = 0.
     - serious
     - The specification states the rule as the design behaves: the next configuration write after ``hresetn`` applies the register file's values, ``HOLD`` = 0 among them, and software that must keep holding writes ``CTRL`` with ``HOLD`` = 1 first.
     - bench run ``reset_ahb`` (``hresetn`` alone during a hold, followed once by a ``BAND`` write and once by a ``CTRL`` write with ``HOLD`` = 1), on the RTL and, in sign-off's gate-level bench, on the final netlist
   * - M3
     - The ``UPDATE`` interrupt would stop with ``update``.
     - not a fault
     - The interrupt follows the frame count, which follows the solver's ``frame_toggle``, and that is not gated.
     - bench run ``registers`` (``FRAMES`` and ``UPDATE`` advance on every solve during a hold)
   * - M4
     - The ECO reroutes clock leaves and crowds the clock root: a spare flop joins a leaf that clocks crossing registers, the router replaces the leaf's wiring, and new wires pass beside the ``clk_adc`` branches.
     - serious
     - A used flop takes the nearest ungated leaf that clocks no crossing register and, outside ``hclk``, no port register. The leaf keeps its wires, the stage fails if a touched net enters the clock root fence, and the clock check runs on both layouts.
     - ``make eco2-clock-leaves`` (each leaf kept all its segments but one; no crossing register moved by more than 0.3 ps); the crossing report at SS, TT and FF; the stage's fence check
   * - M5
     - Two of the four ECO flops hold the complement of their RTL registers: the held-bus and staged bits take an AOI22's output on ``D`` and are read from ``QN`` unchanged (``eco_output = "same"``). Sign-off's comparison then finds no partner for them or for the applied hold behind them, and reports the 257 registers they feed as different. The ``tool:`` rows of run 12 blamed the comparison.
     - serious
     - Every ECO flop holds its register's value: ``D`` takes the next value through a spare inverter after the AOI22, and the register is read through ``QN`` and a second inverter. The ECO netlist reader refuses a flop marked ``same``.
     - ``equiv`` and ``rtl`` of run 13 pair every register (``rtl`` passes); ``make eco2-bind-bad`` (run 12's netlist, ``tests/cases/eco_netlist_complement.v``, stops the binding)
   * - M6
     - The router moves segments of neighbouring nets (``net5268``, ``u_ahb_regs._0382_``) to make way for the ECO's wires, so more nets change than the ECO touches.
     - serious
     - Every net that the stage does not touch is a special net during the detailed route, so its wires are fixed shapes. Marking them dont_touch was tried first and did not hold them. The bound on rerouted nets is set from the ECO netlist and its binding before the sign-off run.
     - ``make eco2-reroute`` and its bad case (a held net's segment moved); ``goals`` of run 13 (75 nets, at most 75)
   * - M7
     - No test sees a missing converter reset of the applied hold, since the next configuration write applies ``HOLD`` together with ``ENABLE``.
     - minor
     - The specification states why it cannot reach a port, and the assertion ``hold_cleared`` checks the reset.
     - ``make assertions`` on release 1.5's copy; ``make eco2-hold-reset-bad`` (a copy without the reset fails ``hold_cleared``)
   * - M8
     - The run record cites a check of the ECO netlist by random simulation that is not in the repository.
     - minor
     - The claim is taken out of the record. The netlist is checked on the layout by sign-off's ``rtl`` and ``equiv`` and by the gate-level bench.
     - run 13's record
   * - M9
     - ``equiv`` was listed as a fault of the sign-off command, but the reference resynthesis had not been told to build the operators as release 1.3's synthesis built them, which the synthesis tool offers for this case.
     - serious
     - A step of release 1.5's build runs release 1.3's unchanged synthesis script, writes its operator record and fails unless its netlist equals release 1.3's by digest; release 1.5's reference follows the record. The comparison then decides everything but 46 accumulator bits, and the row is a miss of the project, because the record is not followed for the solver, whose module the ECO changes.
     - ``make eco2-lp-record`` (digest against the built and released netlist); the ``equiv`` trial of ``runs/22_release_1_5_reference.rst``

Review of release 2.0 (two-lane derivative)
-------------------------------------------

The plan's sections on release 2.0 and on the equivalence reference after a
metal ECO were reviewed against the requirements and the plan. The cases D1
to D6 are this section's own. The reviewer's spare count (about 850) did not
hold against release 1.4's measured 79 groups on a smaller die; release
2.0's lattice gave 80 groups.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Finding
     - Severity
     - Fix
     - Covered by
   * - D1
     - The solver was budgeted per frame, but sums arrive per order: at two lanes every 128 ``clk_d4`` cycles. A solver of 170 cycles an order passes the frame budget yet loses order 5's sums to order 6's.
     - serious
     - The specification counts the solver's cycles per order (at most 110 against 127, the 128 less the crossing) and per frame (1,002 against 1,350), with margins. The assertion ``sums_taken_on_time`` fails when an order's sums arrive before the solver has taken the previous order's. No second register set is needed.
     - ``make 2l-assertions`` (every two-lane bench case); ``make 2l-order-assertion-bad`` (a solver 64 cycles slower fails it in 10 of 12 cases); ``make 2l-solver-schedule``; the workload's coefficients against the model and the frame interval goal in sign-off
   * - D2
     - The two-lane low-power proof had no valid reference: release 1.1's RTL differs in ``ID`` and ``HOLD``.
     - serious
     - The reference is an ungated copy of release 1.5's function at two lanes.
     - ``make 2l-compare`` (release 1.1's RTL with ECO 2's patches at two lanes as the ungated reference, every port and macro access in 13 cases) and ``make 2l-compare-bad`` (the odd-bank enable without lane 1 fails the read comparison in every case)
   * - D3
     - The outline estimate gave 50.3%, and spares were counted before they exist.
     - minor
     - Utilization is counted as for release 1.0 and the spares come after placement. The outline is derived from the first two-lane synthesis (224.370 x 149.580 um, 53.03%).
     - ``make 2l-check-floorplan`` on the first placement; floorplan notes, section Release 2.0 outline
   * - D4
     - At two lanes lane 1 reads the odd bank on every cycle, so a bank enable taken from lane 0's parity would leave the odd bank's gate shut.
     - minor
     - Each bank's enable is the OR over the lanes of a read of that bank, written per lane (``2l/02_map_read_lanes.patch``), with the assertion ``lane_bank_enabled`` for each lane.
     - ``make 2l-assertions``; ``make 2l-gate-check`` with its previous-map bank check; ``make 2l-gate-check-bad`` and ``make 2l-mutants`` with ``tests/cases/2l_odd_bank_lane1_dropped.patch``, the mutant that drops lane 1's term (caught by the bench, the odd-bin case, the comparison and the bank check)
   * - D5
     - Writing the operator record into the shared synthesis script would change release 1.3's frozen script.
     - minor
     - A step of release 1.5's build runs the unchanged script through a wrapper (``tools/synth_record.tcl``), writes the record and fails unless its netlist equals release 1.3's digest. Release 2.0 writes its record from the start.
     - ``make eco2-lp-record``; ``make release-digests`` (releases 1.0 to 1.4)
   * - D6
     - Every locked bench case has its tones on even bins, so points p and p + 256 of a frame hold the same samples. A stage 0 that reads the low capture word for both operands passes the bench of releases 1.0 to 1.5.
     - minor
     - The locked bench stays as it is. The odd-bin case (one tone in every image class of bins 1 to 63) runs as an own check on the RTL copy of each release at one lane, release 1.4 through release 1.3's copy.
     - ``make odd-bins-releases``; ``make odd-bins-releases-bad`` (``tests/cases/odd_bins_butterfly_word.patch`` passes the locked ``folded`` case and fails three loads of the odd-bin case); ``make odd-bins-case``
