# Hopak-MMT

Hopak-MMT is the background mismatch tracker of a time-interleaved 18 GS/s
converter. It captures 1,024-sample frames from the converter's 192-bit
sample bus, transforms them with a real 1,024-point FFT, compares every
in-band bin with its seven image bins, accumulates the qualified pairs into
recursive normal equations for each image order and solves them on a
quarter-rate clock. Eight gains and eight skews of 16 bits go to the
correction filter with a load strobe. Registers sit behind AHB-Lite. The
block is hardened flat in ASAP7 at 1.125 GHz, with eleven SRAMs, one
pair-search lane and about 54,000 placed standard cells.

![Layout](runs/layout.png)

## Targets and results

Figures from the release run (`runs/09_release.rst`), which gave the same
figures as run 7 on the same build (`runs/08_closing_signoff.rst`), and, for
the rows marked *own*, from the project's own checks in run 7's
`make signoff`.

| Target | Limit | Measured |
|---|---|---|
| Setup at SS, `func` (5% OCV, 3% uncertainty) | >= 0 | +100.1 ps |
| Hold at SS / TT / FF, `func` (8 ps uncertainty) | >= 0 | +27.5 / +17.0 / +8.3 ps |
| Setup at SS, `shift` (`scan_clk` 100 MHz) | >= 0 | +4,396 ps |
| Hold at SS / TT / FF, `shift` | >= 0 | +26.7 / +16.0 / +8.0 ps |
| Insertion delay at SS, `clk_adc` / divided clocks (*own*, latest register) | 350 / 420 ps | 308.8 / 310.8 ps |
| Skew within a domain (*own*, SS) | 80 ps | 22.7 ps |
| Skew between `clk_adc` and a divided clock at the crossing registers (*own*, every corner) | 80 ps | 22.8 ps |
| Port skew at the `clk_adc` port registers (5% of the period) | 44 ps | 7.6 ps |
| Static IR drop per rail | 2.5% | 1.28% VDD, 1.16% VSS |
| Power, workload run, TT | | 62.2 mW (48.5 mW in the SRAMs, estimate) |
| Router violations, DRC markers beyond a stock block's | 0 | 0, 0 |
| Placed standard cells | about 52,000 | 54,782 |
| Die (outline frozen at RTL freeze) | W = 1.5 H | 217.512 x 144.990 um, 31,537.1 um2 |
| Utilization at placement, outside the keep-out (*own*) | 53% | 53.00% |
| Keep-out: cells, macros, pins, signal wires and vias (*own*) | none | none |
| SLVT share (*own*) | 28% | 3.4% synthesized, 6.4% final |
| Four-state reset simulation, unknown control outputs (*own*) | none | none of 5,390 checks |
| Scan chains (*own*) | 16 chains within 10% | 686 to 687 flops, 3 lockup latches |
| Scan shift through every chain, final netlist (*own*) | all pass | 16 chains pass |
| Transform start and done handshake (*own*) | every bench run | 12 of 12 |
| Hand-off views: abstract pins, free keep-out, one corner per Liberty view (*own*) | all pass | all pass |
| Frame interval, one lane | 3,584 `clk_d2` cycles | 3,542 (ratio 0.988) |
| Line / branch coverage | 90% | 99.5% / 98.4% |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 / 19 |

The crossing report, every path between `clk_adc` and `clk_d2` or `clk_d4`
at SS, TT and FF with its slack, exceptions (none) and the clock arrival at
the crossing registers, and the three lockup paths with their slack, is
`runs/crossings.rst` (summary in `runs/crossings_excerpt.txt`).

## Status

The block is signed off. `make signoff` on a clean checkout of commit
`7847ef9` (run 7, `runs/08_closing_signoff.rst`) ends `SIGNOFF PASS` with 28
checks passed, and every own check passes. The sign-off covers the testbench,
coverage and mutants, gate-level simulation, equivalence with the RTL,
crossings, timing in `func` and `shift` at SS, TT and FF, slew, capacitance
and clocks, DRC, LVS and routing, and power and IR drop. Nothing is open, and
`signoff/pending` is empty.

The RTL is frozen at commit `9a1421c`, with the outline 217.512 x 144.990 um
(31,537.1 um2), as the specification states (section RTL freeze). The layout
scripts hold that outline, and the locked limits
(`signoff/hopak_mmt.limits.toml`) bound `die_area_um2` by it.

The sixteen scan chains hold 686 or 687 flops. Three of them cross a clock
domain through a lockup latch, and every scan output leaves through an AND
with `scan_en` (floorplan notes, section Scan chains).

Known weaknesses of the verification:

- One of the thirty mutants drawn over all modules survives (29 caught,
  26 needed), and one of the twenty in control logic (19 caught, 14
  needed).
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
- The path from the `hclk` segment of chain 0 into its `clk_d2` segment has
  no crossing entry, because the sign-off command finds no crossing there
  with `scan_en` at 0. It is bounded by the `hclk` to `clk_d2` max-delay.
- The ECO stage has repaired only a damaged test copy (`make eco-bad`). The
  signed-off layout needed nothing from it.
- The SRAM timing views are typical only, so paths through the SRAMs, and
  the power and IR drop figures, are estimates.
- ASAP7 has no antenna rules and no LVS deck with devices. Sign-off traced
  metal and vias to the cells' pins.

## Release 1.0

Release 1.0 is the layout of commit `7847ef9`. A clean checkout of that
commit passed `make signoff` (run 7, 21 minutes on 15 cores), and
`signoff run signoff/hopak_mmt.toml --release` on the same build then held
the release bars with nothing open, in 14 minutes. Both ended
`SIGNOFF PASS` (`runs/08_closing_signoff.rst`, `runs/09_release.rst`). The
tag `v1.0` marks the commit that holds these notes. It changes no layout
input from `7847ef9`, so it builds the same layout.

- Closed: every check of the sign-off command, the release bars and every
  own check. `signoff/pending` is empty.
- Open: nothing in sign-off. The weaknesses listed above stand.
- Rebuild: `make signoff`, then `make handoff`, which reuses the build and
  took about a minute. The hand-off holds the GDS, the abstract LEF, Liberty
  at SS, TT and FF, the final netlist, SPEF, the flat constraints of `func`
  and `shift`, and the chain report (integration notes).
- `make ci`, the test command, took 6 minutes on a clean checkout of
  commit `a6db03a`.

## Building

The test command is `make ci`. It runs the model tests, the testbench with
its coverage and mutants under the sign-off command, synthesis, the layout
through placement with the floorplan check, the SLVT and four-state reset
checks with their bad inputs, equivalence of the placed netlist with the RTL
and the early constraint check.

`make signoff` builds the block to GDS, draws the pictures, writes the
hand-off views, runs the project's own checks (`make checks`,
`check-floorplan`, `check-final`) and then the whole sign-off command; it
fails if either fails. `make signoff SIGNOFF_ARGS=--record` also renews
`runs/signoff.csv`. From a clean checkout of commit `7847ef9` it took 21
minutes on 15 cores and ended `SIGNOFF PASS` with every own check passing
(run 7).

`make handoff` collects what the chip takes in `build/handoff`: GDS, abstract
LEF, Liberty at SS, TT and FF, the routed netlist, SPEF and the flat
constraints of both modes (`doc/integration.rst`). Other targets: `make
synth`, `make place`, `make final gds picture`, `make views`, `make checks`,
`make checks-bad` (each own check on a bad input, among them
`check-scan-lockup-bad` and `check-fft-done-bad`), `make crossing-report`,
`make check-fft-done`, `make cases` (regenerates the bench vectors from the
model), `make eco-bad` (the ECO stage on a damaged copy of the routed
database).

The layout runs in stages (floorplan, place, cts, route, eco, final), each a
make target that runs again when the content of its inputs changes. The ECO
stage repairs what fails at the sign-off corners on the routed database and
routes the changes again, and copies the database unchanged when nothing
fails, as on the layout of run 7 (floorplan notes, section ECO).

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
| `flow/` | layout scripts: set-up, floorplan, macros, pins, power grid, placement, scan, clock tree, routing, ECO, final |
| `scripts/`, `mk/` | the project's own checks |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface notes, floorplan, integration notes, design review |
| `runs/` | table and records of the runs that decided something, layout picture, report excerpts |
