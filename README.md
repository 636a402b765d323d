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

The block is **not signed off**. The last whole run of the sign-off command
(run 2 in `runs/`, on the layout of commit `51b9fd7`) ends `SIGNOFF OPEN`:
27 checks pass, including timing in both modes at SS, TT and FF, DRC, LVS,
IR drop, crossings, equivalence and gate-level simulation, and one is open,
the mutant score (25 of 30 caught, 26 needed). The open items, with their
figures, are listed in `signoff/pending`:

- mutants, 25 of 30 caught over all modules,
- scan chain balance, 733 against 522 flops, which sixteen chains each
  inside one clock domain cannot meet,
- the four-state reset check, which finds one status bit unknown while the
  converter side is still in its power-on reset.

The RTL is not frozen yet. The abstract LEF, the Liberty timing model and
the crossing report excerpt are not yet part of the hand-off.

## Targets and results

Figures from whole sign-off run 2 (`runs/03_second_signoff.rst`) unless a
row names another source.

| Target | Limit | Measured |
|---|---|---|
| Setup at SS, `func` (5% OCV, 3% uncertainty) | >= 0 | +61.8 ps |
| Hold at SS / FF, `func` (8 ps uncertainty) | >= 0 | +26.7 / +9.3 ps |
| Setup / hold at SS, `shift` (`scan_clk` 100 MHz) | >= 0 | +5,976 / +26.7 ps |
| Hold at FF, `shift` | >= 0 | +4.6 ps |
| Insertion delay, `clk_adc` / divided clocks (SS, mean at registers) | 350 / 420 ps | 277 / 268 to 271 ps |
| Skew within a domain, between `clk_adc` and divided clocks | 80 ps | 32.8 ps worst (sign-off clock skew) |
| Port skew at port registers | 5% or 30 ps | 24.3 ps |
| Static IR drop per rail | 2.5% | 1.28% |
| Power, workload run | | 62.2 mW |
| Router violations, DRC markers | 0 | 0, 0 |
| Placed standard cells | about 52,000 | 54,550 (51,982 at placement) |
| Die | W = 1.5 H | 217.5 x 145.0 um |
| Utilization at placement, outside the keep-out | 53% | within 53% +- 1, `make check-floorplan` |
| SLVT share | 28% | 3.7% of the synthesized netlist |
| Frame interval, one lane | 3,584 `clk_d2` cycles | 3,542 (ratio 0.988) |
| Line / branch coverage | 90% | 99.5% / 98.3% |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 25 / 17 |
| Scan chains, balance | 16 chains, 10% | 16 chains, 40% (open) |

## Building

The test command is `make ci`. It runs the model tests, the testbench and
its mutants under the sign-off command, synthesis, the layout through
placement with the floorplan check, equivalence of the placed netlist with
the RTL and the early constraint check. `make signoff` builds the block to
GDS, runs the project's own checks and then the whole sign-off command.
Other targets: `make synth`, `make place`, `make final gds picture`,
`make checks`, `make cases` (regenerates the bench vectors from the model).

Results go to `build/`, which may be a link to a cache folder.

## Tools

- `signoff`, the machine's sign-off command, configured in `signoff/`. Only
  its `SIGNOFF PASS` counts as signed off.
- Synthesis, place and route, the four-state simulator and the equivalence
  checker, with versions and the step each runs, are listed in
  [tools/README.rst](tools/README.rst).
- OpenROAD (pictures, the project's timing and layout checks), Yosys,
  Verilator, KLayout with the ASAP7 flow scripts in `$FLOW_HOME`, and
  Python 3 with pytest.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM simulation models |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | model tests, bench vectors and the bad inputs of the own checks |
| `constraints/` | SDC by mode (`func`, `shift`) and for the layout flow |
| `flow/` | layout scripts: set-up, floorplan, macros, pins, power grid, placement, scan, clock tree, routing, final |
| `scripts/`, `mk/` | the project's own checks |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface notes, floorplan, integration notes, design review |
| `runs/` | table and records of the runs that decided something, layout picture, report excerpts |
