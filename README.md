# Hopak-MMT

Hopak-MMT is the background mismatch tracker of a time-interleaved 18 GS/s
converter. It captures 1,024-sample frames from the converter's 192-bit
sample bus, transforms them with a real 1,024-point FFT, compares every
in-band bin with its seven image bins, accumulates the qualified pairs into
recursive normal equations for each image order and solves them on a
quarter-rate clock. Eight gains and eight skews of 16 bits go to the
correction filter with a load strobe that is high for two `clk_adc` cycles.
Registers sit behind AHB-Lite. The block is hardened flat in ASAP7 at
1.125 GHz, with eleven SRAMs, one pair-search lane and about 55,700 placed
standard cells, 1,106 of them spares. This is release 1.4, release 1.3 with 79 groups of spare
cells in its base layers, so that a later change of function can be made on
the metal and via masks alone. Release 1.3, the low-power release, has
release 1.1's function in release 1.1's slot, with gated macro and register
clocks, at 37.1 mW against release 1.1's 62.2 mW. Release 1.1 was made from
release 1.0 by an ECO on its routed database, and release 1.2 is a speed
grade of release 1.1 at 1.25 GHz on the same outline and pins. Each has its
own section below, and `make signoff` rebuilds and signs off all five.

![Layout of release 1.4, spare groups marked](runs/layout_spare.png)

## Release 1.4: spare cells

Release 1.4 is release 1.3 with spare cells, the base for metal-only ECOs.
It lays out release 1.3's synthesized netlist, the same file by digest, on
release 1.0's floorplan in `build/spare`, so it keeps release 1.3's
function, and release 1.1's outline, keep-out, pins and pin order (its LEF
is release 1.1's byte for byte). Its configuration
(`signoff/hopak_mmt_spare.toml`) includes release 1.3's locked limits,
unchanged, with the power goal of 45.0 mW, and freezes ports, pins, pin
order and outline against release 1.1's final DEF.

- A spare stage (`flow/spare.tcl`) runs after placement, once the scan
  chains are stitched, and before the clock tree. Each group holds two
  `INVx1`, two `NAND2x1`, two `NOR2x1`, `AOI22x1`, `OAI22x1`, `XOR2x2`,
  `BUFx3`, two `SDFHx1` and two `TIELOx1`, in RVT, the design's most used
  drives and threshold voltage. Every input is tied low inside its group and
  no output has a load.
- The groups sit on a staggered lattice (rows 15 um apart, groups 30 um
  apart, alternate rows offset by 15 um), read against the macros, halos,
  keep-out and clock root fence. 77 lattice points and 2 groups added where
  legalization left cells out of reach give 79 groups, 1,106 cells and
  141.7 um2 (floorplan notes, section Spare cells; `runs/18_spare_cells.rst`).
- Groups are fixed and their gates, ties and tie nets `dont_touch`. The
  clock stage releases them for the tree builder, which otherwise builds a
  tree 12 ps later around fixed cells, and puts them back.
- Every spare has the prefix `spare_`, which the stitching, the floorplan
  and final checks and the clock check skip and count.
- `make check-spares` writes the spare map (each spare's instance, cell,
  group and place, and each group's nearest ungated leaf of every clock
  domain) and fails unless every group is complete and tied, no spare is in
  a chain or on a clock net, every cell of the function is within 15 um of a
  group, and every group has an ungated leaf of each domain within the
  distance at which a stub uses up the domain's skew margin (172, 196, 189
  and 203 um). `make check-spares-bad` removes a group and opens a spare
  input, and each must fail.
- The 17 RTL assertions that read the current reset now read the sampled
  one (`runs/17_assertions_at_reset.rst`). `u_solver.sums_order_range`
  failed falsely at the converter reset in every release. The synthesized
  netlists of releases 1.0 to 1.3 kept their digests, and `make assertions`
  runs every bench case with assertions on the RTL of all four releases.

Figures from the release run of release 1.4 (`runs/19_release_1_4.rst`) on
the build of run 11, and, for the rows marked *own*, from the own checks in
run 11's `make signoff`:

| Target | Limit | Release 1.3 (run 10) | Release 1.4 (run 11) |
|---|---|---|---|
| Power, workload run, TT | 45.0 mW | 37.1 mW | 37.1 mW |
| Leakage at TT | | 1.47 mW | 1.47 mW |
| Setup at SS, `func` | >= 0 | +88.3 ps | +87.3 ps |
| Hold at SS / TT / FF, `func` | >= 0 | +26.0 / +15.1 / +8.4 ps | +24.3 / +13.6 / +3.0 ps |
| Setup / hold at SS, `shift` | >= 0 | +4,370 / +26.0 ps | +4,363 / +24.3 ps |
| Insertion delay at SS after the tree, `clk_adc` (*own*) | 350 ps | 344.5 ps | 348.9 ps |
| Insertion delay at SS, final, `clk_adc` / divided clocks (*own*) | 350 / 420 ps | 321.9 / 317.0 ps | 327.3 / 332.7 ps |
| Skew within a domain / across a crossing, SS (*own*) | 80 ps | 30.7 / 20.7 ps | 32.5 / 23.5 ps |
| Port skew at the `clk_adc` port registers | 44 ps | 8.0 ps | 15.4 ps |
| Static IR drop, VDD / VSS | 2.5% | 0.70% / 0.67% | 0.58% / 0.61% |
| Router violations, DRC markers beyond a stock block's | 0 | 0, 0 | 0, 0 |
| Placed standard cells | about 52,000 | 54,770 | 55,681, 1,106 of them spares |
| Utilization outside the keep-out (*own*) | 56% | 52.89% at the floorplan | 52.90% at the floorplan, 54.42% with the placed design and spares |
| Spare groups complete, tied, out of chains and clock nets (*own*) | all | | 79 of 79 |
| Farthest cell of the function from a group (*own*) | 15 um | | 14.63 um |
| Farthest group from an ungated leaf, `clk_adc` / `clk_d2` / `clk_d4` / `hclk` (*own*) | 172 / 196 / 189 / 203 um | | 123.9 / 74.6 / 134.2 / 166.4 um |
| Die, pins, pin order, ports against release 1.1 | unchanged | unchanged | unchanged (`[frozen]`; LEF the same file) |
| Equivalence of the final netlist with the RTL (*own*) | equivalent | | equivalent |
| Assertions in every bench case on the RTL of releases 1.0 to 1.3 (*own*) | none fail | `sums_order_range` in `single_tone` | 48 of 48 runs pass |
| Line / branch coverage, mutants all / control | 90%, 26 / 14 | 99.5% / 98.6%, 26 / 18 | 99.5% / 98.6%, 26 / 18 |

- Commits: the RTL assertions `72bbad3`, the assertion check `4bce998` and
  `cc042a8`, the spare stage `ee2f36e`, the spare check `f42e2de`, the
  configuration and make targets `821115e`. Run 11 rebuilt everything from a
  clean checkout of `cc042a8`; later commits add documents only.
- Closed: all five configurations, the release bars of release 1.4, every
  own check on its layout, the spare check and its bad cases, the LEF
  against release 1.1's, and the digests of releases 1.0 to 1.3.
- Open: nothing in sign-off, and `signoff/pending` is empty. Weaknesses are
  listed under Status.
- CI: `make ci` adds the assertion check and its bad case, and release 1.4
  through its spare stage with the floorplan comparison and its bad case,
  the floorplan check at the spare stage, the spare check and its bad cases,
  equivalence of the netlist with the spares and `--early` (`make
  assertions assertions-bad spare-ci`). Release 1.4's design file is release
  1.3's, whose bench runs in `make lp-ci`. The whole `make ci` took 22
  minutes on a clean checkout of `cc042a8`, within the 25 aimed at, and
  nothing moved out.
- Rebuild: `make signoff` builds it after releases 1.0 to 1.3; `make
  spare-layout` alone needs release 1.3's netlist and release 1.0's
  floorplan, which it builds. `make spare-handoff` collects its views with
  the spare map in `build/spare/handoff`. The release run is `signoff run
  signoff/hopak_mmt_spare.toml --release`.

## Low-power release 1.3

Release 1.3 is release 1.1's function at `clk_adc` 1,125 MHz with gated
macro and register clocks. It draws 37.1 mW at TT on the workload run,
against release 1.1's 62.2 mW and the goal of 45.0 mW. It keeps release
1.1's outline, keep-out, pins and pin order, so its LEF abstract is release
1.1's byte for byte and it replaces release 1.1 in the same slot. It is a new
synthesis and layout in `build/lp`, from a copy of release 1.0's RTL and
bench with ECO 1's patches and its own patches in `lp/`, one for each unit.
It has its own locked limits (`signoff/hopak_mmt_lp.limits.toml`: release
1.1's, with the power goal) and configuration (`signoff/hopak_mmt_lp.toml`),
whose `[frozen]` table holds ports, pins, pin order and outline against
release 1.1's final DEF.

Release 1.1's macros took 31.8 mW in their clock pins, charged at every
edge whether `ce_in` was high or not, and the breakdown of its sign-off
power (`runs/14_opening_power.rst`) put the measured access shares at 6.5%
(capture buffers) to 68.5% (twiddle). The changes, in the order of that
saving:

- Every SRAM wrapper has a clock gate enabled by the wrapper's enable, with
  its test enable on `scan_mode`. The gate is placed beside its macro and
  drives the macro's clock pin alone.
- At one lane each previous-map bank is enabled only for the search reads
  of its own parity, the bank whose data the lane takes.
- The split's quarter registers and pair search's capture words, the two
  load-enabled banks with the largest measured saving outside the ports,
  sit behind gates on their loads and the domain's reset. Pulses, flags,
  handshakes, the solver's rings, the port registers and the `hclk` domain
  stay on the free-running clocks.
- The bank gates are placed at the clock root fence, so that the three
  trees keep one target within 350 ps (`runs/15_low_power_1_3.rst`).

| Power at TT, workload run (mW) | Release 1.1 (run 9) | Release 1.3 (run 10) |
|---|---|---|
| Total | 62.2 | 37.1 |
| Macros, with the 15.0 mW that sign-off adds | 48.5 | 24.6 |
| Macro clock pins | 31.8 | 7.9 |
| Sequential | 7.4 | 6.6 |
| Clock tree | 2.9 | 2.5 |
| Combinational | 3.4 | 3.5 |

Figures from the release run of release 1.3 (`runs/16_release_1_3.rst`) on
the build of run 10, and, for the rows marked *own*, from the own checks in
run 10's `make signoff`:

| Target | Limit | Measured |
|---|---|---|
| Power, workload run, TT | 45.0 mW | 37.1 mW (62.2 in release 1.1) |
| Setup at SS, `func` (5% OCV, 3% uncertainty) | >= 0 | +88.3 ps |
| Hold at SS / TT / FF, `func` (8 ps uncertainty) | >= 0 | +26.0 / +15.1 / +8.4 ps |
| Setup at SS, `shift` | >= 0 | +4,370 ps |
| Hold at SS / TT / FF, `shift` | >= 0 | +26.0 / +15.1 / +8.4 ps |
| Clock-gating checks at SS, worst gate, setup / hold | >= 0 | +210.2 / +173.9 ps |
| Insertion delay at SS, `clk_adc` / divided clocks (*own*, final) | 350 / 420 ps | 321.9 / 317.0 ps |
| Insertion delay at SS after the tree, `clk_adc` (*own*) | 350 ps | 344.5 ps |
| Skew within a domain / across a crossing (*own*, SS) | 80 ps | 30.7 / 20.7 ps |
| Gated sinks counted in their domain (*own*), `clk_adc` / `clk_d2` | | 10 / 1,441 |
| Port skew at the `clk_adc` port registers (5% of the period) | 44 ps | 8.0 ps |
| Static IR drop per rail | 2.5% | 0.70% VDD, 0.67% VSS |
| Router violations, DRC markers beyond a stock block's | 0 | 0, 0 |
| Placed standard cells | about 52,000 | 54,770 |
| Die, pins, pin order, ports against release 1.1 | unchanged | unchanged (`[frozen]`; LEF the same file) |
| Utilization at placement on the fixed die (*own*) | 56% | 52.89% |
| SLVT share (*own*) | 28% | 4.3% synthesized, 6.7% final |
| Four-state reset simulation (*own*) | none unknown | none of 5,390 checks |
| Scan chains, shift through every chain (*own*) | 16 within 10%, all pass | 686 to 687 flops, 3 lockup latches, 16 pass |
| Transform start and done handshake (*own*) | every bench run | 12 of 12 |
| Side by side with release 1.1, every bench case (*own*) | no difference | 12 of 12: ports on every edge, every macro write, every read |
| Macro gates open at every edge with `ce_in` high (*own*) | all | 1,705,277 of 1,705,277 edges |
| Frame interval, one lane | 3,584 `clk_d2` cycles | 3,542 (ratio 0.988) |
| Line / branch coverage | 90% | 99.5% / 98.6% |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 18 |

- Commits: the limits and configuration `8ca31f3`, the source patches
  `ecc6bb0` and `ca248ef`, the flow's gate placement and tree `de970d7` and
  `2c6061c`, the comparison `525b946`, and `2005608`, whose clean checkout
  passed run 10. The release run used run 10's build. The mutant checks
  (`a33785d`) and later commits add tests and documents; none changes a
  layout input or a sign-off configuration.
- Closed: all four configurations, the release bars of release 1.3, every
  own check on its layout, the floorplan comparison and its bad case, the
  LEF against release 1.1's, the comparison with release 1.1 and the gate
  check with their bad cases.
- Open: nothing in sign-off, and `signoff/pending` is empty. The mutant
  survivors and the other weaknesses are listed under Status.
- Integration: release 1.3 draws 53.0 mA at TT and leaves the chip grid
  1.80% on VDD and 1.83% on VSS of the 2.5% (integration notes, section
  Low-power release 1.3).
- CI: `make ci` adds release 1.3's lock, design and bench checks, its flow
  through global placement with the floorplan comparison and check, the
  equivalence of its placed netlist, `--early`, the comparison, the gate
  check, their bad cases and the mutant checks (`make lp-ci lp-compare
  lp-compare-bad lp-gate-check lp-gate-check-bad lp-mutants`). The whole
  `make ci` took 19 minutes on a clean checkout of commit `a6a4e4d`, within
  the 20 allowed, and nothing was left out.
- Rebuild: `make signoff` builds it after releases 1.0 to 1.2; `make
  lp-layout` alone needs release 1.0's floorplan, which it builds. `make
  lp-handoff` collects its views in `build/lp/handoff`, and `make lp-power`
  writes its power beside release 1.1's. The release run is `signoff run
  signoff/hopak_mmt_lp.toml --release`.


## Release 1.1: targets and results

![Layout of release 1.1](runs/layout.png)

Figures from the release run of release 1.1 (`runs/11_release_1_1.rst`) on
the build of sign-off run 8 (`runs/10_eco1_signoff.rst`), and, for the rows
marked *own*, from the project's own checks on the ECO layout in run 8's
`make signoff`.

| Target | Limit | Measured |
|---|---|---|
| Setup at SS, `func` (5% OCV, 3% uncertainty) | >= 0 | +100.1 ps |
| Hold at SS / TT / FF, `func` (8 ps uncertainty) | >= 0 | +27.5 / +17.0 / +8.3 ps |
| Setup at SS, `shift` (`scan_clk` 100 MHz) | >= 0 | +4,396 ps |
| Hold at SS / TT / FF, `shift` | >= 0 | +27.5 / +16.0 / +8.0 ps |
| `coef_load` at the pin, setup at SS against its 400 ps output delay (*own*) | >= 0 | +223.2 ps (+239.1 in release 1.0) |
| Insertion delay at SS, `clk_adc` / divided clocks (*own*, latest register) | 350 / 420 ps | 308.8 / 310.8 ps |
| Skew within a domain (*own*, SS) | 80 ps | 22.7 ps |
| Skew between `clk_adc` and a divided clock at the crossing registers (*own*, every corner) | 80 ps | 22.8 ps |
| Port skew at the `clk_adc` port registers (5% of the period) | 44 ps | 7.6 ps |
| Static IR drop per rail | 2.5% | 1.28% VDD, 1.16% VSS |
| Power, workload run, TT | | 62.2 mW (48.5 mW in the SRAMs, estimate) |
| Router violations, DRC markers beyond a stock block's | 0 | 0, 0 |
| Placed standard cells | about 52,000 | 54,787 |
| Die (outline frozen at RTL freeze) | W = 1.5 H | 217.512 x 144.990 um, 31,537.1 um2 |
| Utilization at placement, outside the keep-out (*own*, release 1.0) | 53% | 53.00% |
| Keep-out: cells, macros, pins, signal wires and vias (*own*) | none | none |
| SLVT share (*own*) | 28% | 3.8% synthesized, 6.4% final |
| Four-state reset simulation, unknown control outputs (*own*) | none | none of 5,390 checks |
| Scan chains (*own*) | 16 chains within 10% | 686 to 687 flops, 3 lockup latches |
| Scan shift through every chain, final netlist (*own*) | all pass | 16 chains pass |
| Transform start and done handshake (*own*) | every bench run | 12 of 12 |
| Hand-off views: abstract pins, free keep-out, one corner per Liberty view (*own*) | all pass | all pass |
| Frame interval, one lane | 3,584 `clk_d2` cycles | 3,542 (ratio 0.988) |
| Line / branch coverage | 90% | 99.5% / 98.4% |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 / 19 |
| ECO 1: cells added / removed / resized / moved | 8 / 0 / 0 / 0 at most | 5 / 0 / 0 / 0 |
| ECO 1: nets routed again | 14 at most | 12 |
| ECO 1: ports, pins, pin order, outline, clock tree, placement of release 1.0 | unchanged | unchanged |

The ECO goals are bounds set from the patched cone before the ECO was run
(floorplan notes, section ECO 1). The crossing report of the ECO layout,
every path between `clk_adc` and `clk_d2` or `clk_d4` at SS, TT and FF with
its slack, exceptions (none) and the clock arrival at the crossing
registers, and the three lockup paths with their slack, is
`runs/crossings_eco1.rst` (summary in `runs/crossings_eco1_excerpt.txt`);
release 1.0's is `runs/crossings.rst`.

## Status

Releases 1.1 to 1.4 are signed off. `make signoff` on a clean checkout of
commit `cc042a8` (run 11) rebuilt release 1.0, made ECO 1 on its routed
database, and built the speed grade, the low-power release 1.3 and release
1.4 with spare cells. All five sign-off configurations,
`signoff/hopak_mmt.toml` for release 1.0, `signoff/hopak_mmt_eco1.toml` for
the ECO, `signoff/hopak_mmt_1250.toml` for the speed grade,
`signoff/hopak_mmt_lp.toml` for release 1.3 and
`signoff/hopak_mmt_spare.toml` for release 1.4, ended `SIGNOFF PASS` (28,
29, 29, 29 and 29 checks), and every own check passed on all five layouts,
the assertion check on the RTL of every release among them. The release
runs of releases 1.1 (on run 8's build), 1.2 (run 9's), 1.3 (run 10's) and
1.4 (run 11's) each passed 30 checks, with the record of 20 of 20. Nothing is open, and
`signoff/pending` is empty. Run 11 rebuilt the final DEFs of releases 1.0
to 1.3, the hand-offs of releases 1.1 to 1.3 and the synthesized netlists
of releases 1.0 to 1.3 unchanged from runs 8, 9 and 10.

The sign-off covers the testbench, coverage and mutants, gate-level
simulation, crossings, timing in `func` and `shift` at SS, TT and FF, slew,
capacitance and clocks, DRC, LVS and routing, power and IR drop, and for the
ECO the frozen parts of release 1.0's layout. Equivalence is proved in full
for the synthesized netlist against the RTL (the equivalence checker, `make
equiv-synth`), the final netlist against the synthesized one (sign-off's
`equiv`) and, in CI, the placed netlist against the RTL (`make
equiv-placed`). Sign-off's comparison of the final netlist with the RTL
(`rtl`) is not a full proof: 564 of its 34,302 compare points, the bits of
the butterfly's `high_result`, rest on 20,000 random cycles (563 in release
1.0).

The RTL is frozen at commit `9a1421c`, with the outline 217.512 x 144.990 um
(31,537.1 um2), as the specification states (section RTL freeze). The layout
scripts hold that outline, and the locked limits
(`signoff/hopak_mmt.limits.toml`) bound `die_area_um2` by it. Release 1.1
changes the RTL only through `eco/coef_load_rtl.patch`, which `make` applies
to a copy.

The sixteen scan chains hold 686 or 687 flops. Three of them cross a clock
domain through a lockup latch, and every scan output leaves through an AND
with `scan_en` (floorplan notes, section Scan chains). The ECO kept them as
they were.

Known weaknesses of the verification:

- One of the thirty mutants drawn over all modules survives (29 caught,
  26 needed), and one of the twenty in control logic (19 caught, 14
  needed), in both releases.
  - The first clamps `AVERAGE` to 8 in `frame_seq`. Reading the RTL, it
    changes no output, because the map period counter saturates at 256
    frames for every value from 8 up and `power_map` clamps its own shift.
    The command's proof did not decide it.
  - The second inverts the test for the transform's last output step, so
    that `done` stays high through the last stage. No port shows it, since
    the transform ends only when the power map is idle, which it is from the
    same cycle in every case. The sign-off bench may not reach inside the
    design and its mutant runs drop assertions, so the handshake is checked
    by `make check-fft-done`, which binds a checker for it into a build of
    its own and fails on this change (`check-fft-done-bad`).
- No drawn mutant touches the strobe's new next state. The patched bench's
  run on release 1.0's RTL (`make eco1-bench-release`), which fails every
  run, stands in for the mutant that restores it.
- The bench drops `adc_rst_n` in a copy cycle at one point of the cycle and
  only in `reset_adc`, whose case gives a predictable interval between
  strobes. With another case that run may miss its window, which it
  reports as a failure.
- The path from the `hclk` segment of chain 0 into its `clk_d2` segment has
  no crossing entry, because the sign-off command finds no crossing there
  with `scan_en` at 0. It is bounded by the `hclk` to `clk_d2` max-delay.
- The ECO stage has repaired only a damaged test copy (`make eco-bad`).
  Neither the signed-off layout of release 1.0 nor the ECO layout needed
  anything from it.
- Toggle coverage is not measured: the sign-off command applies that bar
  only to emitted Verilog.
- The SRAM timing views are typical only, so paths through the SRAMs, and
  the power and IR drop figures, are estimates.
- ASAP7 has no antenna rules and no LVS deck with devices. Sign-off traced
  metal and vias to the cells' pins.
- Speed grade: the four-state reset check drives `clk_adc` at its own fixed
  888 ps period, not at 800 ps. It simulates without delays, so the period
  does not enter its verdict, but it was not run at 800 ps.
- Speed grade: the opening timing of release 1.1's layout at 800 ps uses the
  flow's parasitics, not the sign-off command's extraction; on the speed
  grade's own layout the flow's figure (+65.0 ps) was 12.7 ps below
  sign-off's (+77.7 ps).
- Release 1.3: four of the thirty mutants over all modules survive the
  locked bench (26 caught, 26 needed) and two of the twenty in control logic
  (18 caught, 14 needed). Own checks fail on five of them (`make
  lp-mutants`): the gate check on a gate held open (14), the comparison on
  extra reads (16), an odd-bin case written through the reference model on
  two mutants that the gated macros' held read data hide from every bench
  case, whose tones all lie on even bins (23, 104), and `check-fft-done`
  (95). The sixth (7) is release 1.1's first survivor and changes no port
  or access.
- Release 1.3: the odd-bin case runs only in `make lp-mutants`, not in the
  locked bench.
- The RTL assertion `u_solver.sums_order_range` failed in `single_tone` in
  every release, because its disable read the current reset. The 17
  assertions of that form now read the sampled reset, and `make assertions`
  runs every bench case with assertions on the RTL of every release. The
  sign-off bench itself still runs without assertions.
- Release 1.3: the comparison reads the ports at each rising edge of their
  clock, so a glitch between edges is not compared, and it checks one lane
  only. It compares read addresses and edges, not read data.
- Release 1.3: the four-state reset check and the scan shift simulation ran
  on its RTL and final netlist with the gates in; the reset check does not
  exercise `scan_mode`.
- Release 1.4: `clk_adc` reaches 348.9 ps after the tree against its
  350 ps limit (release 1.3: 344.5 ps), and hold at FF keeps +3.0 ps
  (release 1.3: +8.4 ps). Both pass; the final `clk_adc` is 327.3 ps.
- Release 1.4: the four-state reset check simulates the RTL, which has no
  spare cells, so it has nothing to skip or count.
- Release 1.4: a group spreads over the free sites around its point, up to
  19.1 um in width plus height, and coverage is measured from each cell's
  centre to a group's bounding box. The leaf distances are measured to the
  nearest pin of the leaf net, not along a route, and the derived limits
  leave out the new register's pin load and slew.
- Release 1.4: 79 groups, where the plan estimated 50 to 55, since the
  narrow macros hold lattice points with free sites within reach.
- Release 1.4: the spare check's bad cases change connectivity only; in the
  damaged final DEF the routed wire still reaches the opened pin.
- Release 1.4: no metal-only ECO has been made with the spares, so the ECO
  rules of the floorplan notes have not been exercised on a layout.

## Release 1.1

Release 1.1 holds `coef_load` high for exactly two `clk_adc` cycles per
coefficient update, phases 1 and 2 of the phase counter, with the
coefficients unchanged through both. The converter back end samples the
strobe on a half-rate clock whose divider takes either phase at its reset.
Release 1.0's one-cycle strobe fell on the same phase at every update, so
the back end saw every update or none. Now a sampler of either phase sees
each update once. The one exception is a strobe cut to one cycle when
`adc_rst_n` falls in its copy cycle (interface notes, section Coefficient
load strobe).

The change is ECO 1, made on release 1.0's routed database:

- The RTL and bench changes are `eco/coef_load_rtl.patch` and
  `eco/coef_load_bench.patch`, applied by `make` to a copy in `build/eco1`.
  The RTL, bench, model, constraints and flow of release 1.0 are unchanged
  since its layout commit `7847ef9`. The model works frame by frame and
  holds no strobe timing, so it needed no change.
- The copy is synthesized by the release's script. The ECO script
  (`eco/coef_load.tcl`) checks its register list against release 1.0's,
  copies the changed cone of `u_coef_out.coef_load` into the database,
  places 5 new cells in freed fill with every other cell kept, and routes
  12 nets again. The ECO stage found nothing to repair (floorplan notes,
  section ECO 1).
- Its configuration `signoff/hopak_mmt_eco1.toml` includes the same locked
  limits and adds a `[frozen]` table against release 1.0's final DEF and
  the ECO goals above.

Commits: the ECO set-up `0040b3e`, the ECO script `3733623`, the bench
patch `181b139`, and `a25c397`, whose clean checkout passed run 8. The
release run used run 8's build. Later commits add the hand-off comparison,
point `make handoff` at release 1.1 and change documents. None of them
changes a layout input, a check or a sign-off configuration.

- Closed: both configurations, the release bars of release 1.1, every own
  check on both layouts, and the ECO bad cases (`make eco1-registers-bad`,
  `make eco1-bench-release`). Release 1.0's hand-off, rebuilt after the ECO,
  equals its earlier build (`make handoff-compare`).
- Open: nothing in sign-off. The weaknesses listed above stand.
- Rebuild: `make signoff` (42 minutes on 15 cores), then `make handoff`,
  which collects release 1.1's views in `build/eco1/handoff`. The release
  run is `signoff run signoff/hopak_mmt_eco1.toml --release`.
- `make ci`, the test command, now with the ECO configuration's bench
  checks, took 9 minutes on a clean checkout of commit `561c89a`.

## Speed grade 1250 (release 1.2)

The speed grade runs `clk_adc` at 800 ps (1,250 MHz), `clk_d2` at 1,600 ps
and `clk_d4` at 3,200 ps, with release 1.1's function, outline, keep-out,
pins and pin order, so its LEF abstract is release 1.1's byte for byte and
it drops into the same slot. It is a new synthesis and layout in
`build/sg1250` from a copy of release 1.0's RTL and bench with ECO 1's
patches. It has its own locked limits (`signoff/hopak_mmt_1250.limits.toml`:
the periods above with 3% setup uncertainty, the same absolute port budgets,
macro powers scaled to 1,250 MHz) and its own configuration,
`signoff/hopak_mmt_1250.toml`, whose modes set the constraints' period
variable `CLK_ADC_PERIOD` to 800 and whose `[frozen]` table holds ports,
pins, pin order and outline against release 1.1's final DEF.

Release 1.1's routed layout timed at 800 ps failed setup at 57 endpoints,
all inside `clk_d2` (butterfly multipliers, the pair-search lane's cross
products, the FFT split), worst -92.3 ps (`runs/opening_1250.rst`). The
release's synthesis and layout stages, run at the new period on release
1.0's floorplan, closed them in their first run, with no RTL patch and no
change to the flow's settings (`runs/12_speed_grade_1250.rst`).

Figures from the release run of release 1.2 (`runs/13_release_1_2.rst`) on
the build of run 9, and, for the rows marked *own*, from the own checks in
run 9's `make signoff`:

| Target | Limit | Measured |
|---|---|---|
| Setup at SS, `func` (5% OCV, 3% uncertainty: 24 / 48 / 96 ps) | >= 0 | +77.7 ps |
| Hold at SS / TT / FF, `func` (8 ps uncertainty) | >= 0 | +26.2 / +15.8 / +8.4 ps |
| Setup at SS, `shift` | >= 0 | +4,433 ps |
| Hold at SS / TT / FF, `shift` | >= 0 | +25.2 / +15.8 / +8.4 ps |
| Crossings `clk_d2` / `clk_d4` to `clk_adc`, setup at SS (*own*) | >= 0 | +106.7 / +329.8 ps |
| Insertion delay at SS, `clk_adc` / divided clocks (*own*, latest register) | 350 / 420 ps | 304.8 / 302.6 ps |
| Skew within a domain / across a crossing (*own*, SS) | 80 ps | 24.9 / 16.0 ps |
| Port skew at the `clk_adc` port registers (5% of the period) | 40 ps | 9.4 ps |
| Static IR drop per rail | 2.5% | 1.42% VDD, 1.29% VSS |
| Power, workload run, TT | | 69.0 mW (53.8 mW in the SRAMs, estimate) |
| Router violations, DRC markers beyond a stock block's | 0 | 0, 0 |
| Placed standard cells | about 52,000 | 54,989 |
| Die, pins, pin order, ports against release 1.1 | unchanged | unchanged (`[frozen]`; LEF the same file) |
| Utilization at placement on the fixed die (*own*) | 56% | 53.07% |
| SLVT share (*own*) | 28% | 4.6% synthesized, 4.9% final |
| Four-state reset simulation (*own*) | none unknown | none of 5,390 checks |
| Scan chains, shift through every chain (*own*) | 16 within 10%, all pass | 686 to 687 flops, 3 lockup latches, 16 pass |
| Transform start and done handshake at 0.8 ns (*own*) | every bench run | 12 of 12 |
| Frame interval, one lane | 3,584 `clk_d2` cycles | 3,542 (ratio 0.988), 11% more frames a second |
| Line / branch coverage | 90% | 99.5% / 98.6% |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 / 19 |

- Commits: the constraints' period variable `b037af1`, the speed grade's
  set-up `e848ae9`, its place in `make signoff` and CI `64a4d2f`, and
  `3a5b9c8`, whose clean checkout passed run 9. The release run used run 9's
  build.
- Closed: all three configurations, the release bars of release 1.2, every
  own check on the speed grade's layout, the floorplan comparison and its
  bad case (`make sg1250-reference-bad`), and the LEF against release 1.1's.
- Open: nothing in sign-off. The weaknesses listed above stand, and those of
  release 1.1 apply to the speed grade too.
- Open items: the speed grade's locked list allows any item of a
  configuration in `signoff/pending`, one row each with its figure and
  cause. The sign-off command refuses a second list beside that one, so the
  locked `tb/pending` is not copied into the project, and `signoff/pending`,
  empty, is the one list.
- Integration: the speed grade's supply current (98.6 mA at TT) and its IR
  drop leave the chip grid 1.08% on VDD and 1.21% on VSS of the 2.5%, less
  than release 1.1's 1.22% and 1.34% (integration notes, section Speed grade
  1250).
- CI: `make ci`, the test command, with the speed grade's part
  (`make sg1250-ci`), took 15 minutes on a clean checkout of commit `744d3a3`,
  within the 20 allowed; nothing was left out.
- Rebuild: `make signoff` builds it after release 1.0 and ECO 1; `make
  sg1250-layout` alone needs release 1.0's floorplan, which it builds.
  `make sg1250-handoff` collects its views in `build/sg1250/handoff`. The
  release run is `signoff run signoff/hopak_mmt_1250.toml --release`.

## Release 1.0

Release 1.0 is the layout of commit `7847ef9`, signed off in run 7 and its
release run (`runs/08_closing_signoff.rst`, `runs/09_release.rst`), with the
release notes of commit `fed28c2`. Its coefficient strobe is one cycle
wide. Release 1.1 leaves every input of that layout unchanged, so any later
commit still builds it: `make signoff` rebuilds it first, into `build/pnr`,
and signs it off with `signoff/hopak_mmt.toml`, and `make handoff-1.0`
collects its views in `build/handoff`. Run 8 rebuilt the same final DEF and
figures, and its hand-off equals the one built for release 1.0.

## Building

The test command is `make ci`. It runs the model tests, the testbench with
its coverage and mutants under the sign-off command, the ECO configuration's
lock, design and bench checks on the patched copy (`make eco1-bench`),
synthesis, the layout through placement with the floorplan check, the SLVT
and four-state reset checks with their bad inputs, equivalence of the placed
netlist with the RTL and the early constraint check. For the speed grade it
then runs its lock, design and bench checks at 0.8 ns, its synthesis and
layout through global placement on release 1.0's floorplan with the
floorplan comparison and its bad case, equivalence of its placed netlist
with its RTL, and its early check (`make sg1250-ci`). Release 1.3 follows
the same way (`make lp-ci`, with its floorplan check), then runs the
side-by-side comparison with release 1.1, the gate check, their bad cases and
the checks of its mutant survivors (`make lp-compare lp-compare-bad
lp-gate-check lp-gate-check-bad lp-mutants`).
Release 1.4 follows through its spare stage (`make spare-ci`: the floorplan
comparison and its bad case, the floorplan check with the spares in, the
spare check and its bad cases, equivalence of the netlist with the spares
and `--early`). Near the start it runs every bench case with the RTL's
assertions on every release's RTL, and the check's bad case (`make
assertions assertions-bad`).

`make signoff` builds release 1.0 to GDS, draws the pictures, writes the
hand-off views, runs the project's own checks (`make checks`,
`check-floorplan`, `check-final`) and the whole sign-off command with
`signoff/hopak_mmt.toml`. It then makes ECO 1 (`make eco1-layout`), runs the
own checks on the ECO layout (`make eco1-checks`), the strobe's timing
before and after (`make eco1-timing`), the two ECO bad cases, and the whole
sign-off command with `signoff/hopak_mmt_eco1.toml`. Then it times release
1.1's layout at 800 ps (`make sg1250-opening`), builds the speed grade
(`make sg1250-layout`), runs the own checks on it (`make sg1250-checks`),
its floorplan bad case and its hand-off with the LEF comparison, and runs
the whole sign-off command with `signoff/hopak_mmt_1250.toml`. Last it
builds release 1.3 (`make lp-layout`), runs the own checks on it (`make
lp-checks`), its floorplan bad case, its hand-off with the LEF comparison,
the comparison with release 1.1, the gate check, their bad cases and the
mutant checks, holds the layouts of releases 1.0 to 1.2 and the hand-offs of
releases 1.1 and 1.2 against their digests (`make release-digests`), runs
the whole sign-off command with `signoff/hopak_mmt_lp.toml` and writes the
power table beside release 1.1's (`make lp-power`). Last it builds release
1.4 (`make spare-layout`), runs release 1.3's own checks and the spare check
on it (`make spare-checks`), its floorplan bad case, its hand-off with the
spare map and the LEF comparison, the equivalence of its final netlist and
the whole sign-off command with `signoff/hopak_mmt_spare.toml`. The
assertion check runs after release 1.0's own checks. It fails if any part
fails, and runs every part whatever the others give. `make signoff
SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`. From a clean checkout
of commit `cc042a8` it took 105 minutes on 15 cores and ended `SIGNOFF PASS`
at all five configurations with every own check passing (run 11).

`make handoff` collects what the chip takes for release 1.1 in
`build/eco1/handoff`, `make handoff-1.0` for release 1.0 in
`build/handoff`, and `make sg1250-handoff` for the speed grade in
`build/sg1250/handoff`, with its crossing report, and `make lp-handoff` for
release 1.3 in `build/lp/handoff`: GDS, abstract LEF, Liberty at SS, TT and FF, the
routed netlist, SPEF, the flat constraints of both modes and the chain
report (`doc/integration.rst`). `make handoff-compare
HANDOFF_REFERENCE=DIR` holds a hand-off against another. Other targets:
`make synth`, `make place`, `make final gds picture`, `make views`, `make
checks`, `make checks-bad` (each own check on a bad input, among them
`check-scan-lockup-bad` and `check-fft-done-bad`), `make crossing-report`,
`make check-fft-done`, `make cases` (regenerates the bench vectors from the
model), `make eco-bad` (the ECO stage on a damaged copy of the routed
database), `make eco1-registers-bad`, `make eco1-bench-release`, and for the
speed grade `make sg1250-synth`, `sg1250-place`, `sg1250-checks`,
`sg1250-reference-bad`, `sg1250-opening` and `sg1250-signoff`, and for
release 1.3 `make lp-synth`, `lp-place`, `lp-checks`, `lp-reference-bad`,
`lp-compare`, `lp-gate-check`, `lp-mutants`, `lp-power` and `lp-signoff`,
and for release 1.4 `make spare-place`, `spare-layout`, `spare-checks`,
`check-spares`, `check-spares-bad`, `spare-equiv-final`, `spare-handoff` and
`spare-signoff`, and `make assertions-trace` (the edge table at the
converter reset).

The layout runs in stages (floorplan, place, cts, route, eco, final, and
for release 1.4 spare between place and cts), each a
make target that runs again when the content of its inputs changes. The ECO
stage repairs what fails at the sign-off corners on the routed database and
routes the changes again, and copies the database unchanged when nothing
fails, as on the layouts of run 7 and of ECO 1 (floorplan notes, section
ECO). ECO 1's steps under `build/eco1` rerun on the same rule.

Results go to `build/`, which may be a link to a cache folder.

## Tools

- `signoff`, the machine's sign-off command, configured in `signoff/`. Only
  its `SIGNOFF PASS` counts as signed off.
- Synthesis, place and route, the four-state simulator and the equivalence
  checker, with versions and the step each runs, are listed in
  [tools/README.rst](tools/README.rst).
- OpenROAD (the project's timing and layout checks), Yosys, Verilator,
  KLayout (GDS and pictures) with the ASAP7 flow scripts in `$FLOW_HOME`,
  and Python 3 with pytest.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM simulation models |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | model tests, bench vectors and the bad inputs of the own checks |
| `constraints/` | SDC by mode (`func`, `shift`) and for the layout flow |
| `flow/` | layout scripts: set-up, floorplan, macros, pins, power grid, placement, scan, spare cells, clock tree, routing, ECO, final |
| `eco/` | ECO 1: the RTL and bench patches and the scripts that read the changed cone and copy it into release 1.0's database |
| `sg1250/` | patches of the speed grade's own (none so far; the folder does not exist until one is needed) |
| `lp/` | release 1.3's own patches, one a unit, applied after ECO 1's to a copy in `build/lp` |
| `scripts/`, `mk/` | the project's own checks |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of release 1.0, ECO 1, the speed grade 1250 and release 1.3 with their common part, the three locked limits files and the list of open items |
| `doc/` | specification, interface notes, floorplan, integration notes, design review |
| `runs/` | table and records of the runs that decided something, layout picture, report excerpts |
