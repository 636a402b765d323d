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
standard cells, 1,106 of them spares. Release 1.5 adds a coefficient hold
bit (`CTRL[1]`) as a metal-only change of release 1.4, built from 28 of its
spare cells.

<img src="runs/layout_eco2.png" width="360" alt="Layout of release 1.5 with the spare groups marked">

## Targets and results

The table gives release 1.5's figures from run 12
([record](runs/20_release_1_5.rst)) and the project's own checks on its
layout. Release 1.5 is not signed off: run 12 ended `SIGNOFF OPEN` with
three rows open (see Status). The power and IR drop figures rest on
typical-only SRAM views and are estimates.

| Target | Limit | Release 1.5 | Run |
|---|---|---|---|
| Setup at SS, `func`: `clk_adc` 1,125 MHz, `clk_d2`, `clk_d4`, `hclk` 250 MHz | >= 0 | +87.3 ps | 12 |
| Hold at SS / TT / FF, `func` | >= 0 | +24.3 / +13.6 / +3.0 ps | 12 |
| Setup / hold at SS, `shift` (`scan_clk` 100 MHz) | >= 0 | +4,363 / +24.3 ps | 12 |
| Insertion delay at SS, `clk_adc` after the tree (release 1.4's tree) / final, divided clocks final | 350 / 350 / 420 ps | 348.9 / 327.3 / 332.7 ps | 11, 12, own |
| Skew at SS within a domain / across a crossing | 80 ps | 32.5 / 23.6 ps | 12, own |
| Crossings `clk_d2` / `clk_d4` to `clk_adc`, setup at SS, exceptions | >= 0, none | +176.3 / +403.3 ps, none | 12, own ([excerpt](runs/crossings_eco2_excerpt.txt)) |
| New `clk_d2` to `clk_d4` path from the applied `HOLD`, setup / hold at SS | >= 0 | +980.9 / +145.2 ps | 12, own |
| Port skew at the `clk_adc` port registers | 44 ps | 15.3 ps | 12 |
| Static IR drop, VDD / VSS (estimate) | 2.5% | 0.58% / 0.61% | 12 |
| Power, workload run at TT (estimate) | 45.0 mW | 37.1 mW | 12 |
| Placed standard cells | about 52,000 | 55,681, 28 of the 1,106 spares in use | 12 |
| Die, pins, pin order, ports, base layers | release 1.1's, release 1.4's | unchanged, LEF the same file; masks M2 to M7, V1 to V6 changed | 12, own |
| Cells added, removed, resized, moved / nets routed again | 0 / at most 70 | 0 / 72 (open) | 12 |
| Router violations, DRC markers beyond a stock block's | 0 | 0, 0 | 12 |
| Frame interval, one lane (`clk_d2` cycles) | 3,584 | 3,542 (ratio 0.988) | 12 |
| Line / branch coverage | 90% | 99.5% / 98.6% | 12 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 27 / 18 | 12 |
| Unused spares complete and tied, farthest cell from a group | all, 15 um | 79 groups, 14.63 um | 12, own |
| Equivalence of the final netlist with the RTL | equivalent | open (gate-level bench 24 of 24) | 12 |

## Releases

The [release notes](doc/releases.rst) give each release's change, figures,
commits and weaknesses. `make release-digests` holds the files in the last
column (hand-offs without their GDS, whose writer stamps the date) against
[runs/release_digests.sha256](runs/release_digests.sha256).

| Release | Sign-off configuration | Change | Signing run | Commit | Digests |
|---|---|---|---|---|---|
| 1.5 | `signoff/hopak_mmt_eco2.toml` | coefficient hold bit `CTRL[1]`, metal-only on release 1.4's spares | run 12, open | `21bc864` | none listed (not signed off) |
| 1.4 | `signoff/hopak_mmt_spare.toml` | release 1.3 with 79 spare groups in the base layers | run 11 and its release run | `cc042a8` | final DEF, hand-off (its netlist is release 1.3's) |
| 1.3 | `signoff/hopak_mmt_lp.toml` | gated macro and register clocks, 37.1 mW against 62.2 mW | run 10 and its release run | `2005608` | final DEF, hand-off, netlist |
| 1.2 | `signoff/hopak_mmt_1250.toml` | speed grade, `clk_adc` at 1,250 MHz | run 9 and its release run | `3a5b9c8` | final DEF, hand-off, netlist |
| 1.1 | `signoff/hopak_mmt_eco1.toml` | ECO 1 on release 1.0's routed database, two-cycle `coef_load` | run 8 and its release run | `a25c397` | final DEF, hand-off, netlist |
| 1.0 | `signoff/hopak_mmt.toml` | first release, one-cycle `coef_load` | run 7 and its release run | `7847ef9` | final DEF, netlist |

## Status

Releases 1.1 to 1.4 are signed off. `make signoff` on a clean checkout of
commit `cc042a8` (run 11) rebuilt releases 1.0 to 1.3 and built release 1.4,
and all five configurations ended `SIGNOFF PASS` with every own check
passing. The release runs of releases 1.1 to 1.4 each passed 30 checks,
with the record of 20 of 20. Nothing is open in their sign-off.

Release 1.5 is laid out and checked but not signed off. Run 12 ended
`SIGNOFF OPEN` with 26 checks passing and three rows in `signoff/pending`:

- `equiv` and `rtl` (a `tool:` row): sign-off's comparison pairs 11,001 of
  11,004 registers but not three of the four new registers, which are spare
  flops that keep their spare names, so the 257 registers they feed are
  reported as different. The stand-in, `make eco2-equiv-map`, compares the
  netlist with the spares renamed from the register map register by
  register. It was left undecided on 41 accumulator bits outside the ECO's
  cone, so the final netlist's function is not proved. The sign-off
  gate-level bench passes all 24 runs on it.
- `goals`: 72 nets were routed again against a bound of 70 set from the ECO
  netlist before the run, because the router moved a few segments of two
  neighbouring nets.

Every own check passed on release 1.5's layout. Its release run on the same
build ended `SIGNOFF FAIL` (27 checks passed, the same three failed), and
`make signoff` was not run from a clean checkout for release 1.5.

Weaknesses that still hold for the newest layout are listed below, and the
release notes list those of every release.

- The SRAM timing views are typical only, so paths through the SRAMs, and
  the power and IR drop figures, are estimates.
- ASAP7 has no antenna rules and no LVS deck with devices. Sign-off traced
  metal and vias to the cells' pins.
- Sign-off's comparison of the final netlist with the RTL is not a full
  proof, because the bits of the butterfly's `high_result` rest on 20,000
  random cycles (564 of 34,302 compare points in release 1.1). Toggle
  coverage is not measured, and the sign-off bench runs without assertions
  (`make assertions` runs every bench case with them).
- Five of the six mutants that survive the locked bench are caught only by
  the project's own checks (`make lp-mutants`), two of them by an odd-bin
  case that runs only there. Survivor 7 changes no port or access.
- Scan chain 0's path from its `hclk` segment into its `clk_d2` segment
  has no crossing entry, and only the `hclk` to `clk_d2` max-delay bounds it.
- `clk_adc` reaches 348.9 ps after the tree against 350 ps, and hold at FF
  keeps +3.0 ps.
- The ECO stage (timing repair) has repaired only a damaged test copy. The
  metal ECO stage did not need its repair path in release 1.5, so that path
  is untried.
- Every `hclk` register is readable on `hrdata`, so the `hclk` flops of a
  metal ECO always sit on a leaf with a port register.
- The four new registers of release 1.5 are on no scan chain.

## Building

The test command is `make ci`. `.ci/run` installs what it needs and calls
it. It runs the model tests, the testbench with coverage and mutants under
the sign-off command and the assertion check on every release's RTL. For
releases 1.0, 1.2 and 1.3 it runs synthesis and the layout through
placement, and for release 1.4 the layout of release 1.3's netlist through
its spare stage, each with the floorplan checks, equivalence of the placed
netlist with the RTL and the early constraint check. Release 1.1 gets the
lock, design and bench checks of its patched copy, and releases 1.2 and 1.3
those of their own. Release 1.5 gets its bench on its copy, the register-list
comparison and the bad ECO netlists on the spare stage's layout. The own
checks run with their bad inputs. The whole run took 32 minutes on a clean
checkout of `7792ca6`, beside other jobs on the same machine.

`make signoff` builds releases 1.0 to 1.5 to GDS in order, with their
pictures and hand-off views, runs the project's own checks and the whole
sign-off command with each configuration, and holds the earlier releases
against their digests. It runs every part whatever the others give, and
fails if any fails. With `SIGNOFF_ARGS=--record` it also renews
`runs/signoff.csv`. Run 11 took 105 minutes on 15 cores. A release run is
`signoff run signoff/NAME.toml --release` on that build.

The layout runs in stages (floorplan, place, cts, route, eco, final, and for
release 1.4 spare between place and cts). Each is a make target that runs
again when the content of its inputs changes. Release 1.5 starts from
release 1.4's final database with the metal ECO stage (floorplan notes,
section Metal ECO procedure). The ECO stage repairs what
fails at the sign-off corners on the routed database, and copies it
unchanged when nothing fails (floorplan notes, section ECO). `make handoff`
collects release 1.1's views in `build/eco1/handoff`, and the release notes
list the hand-off and other targets of every release. Results go to
`build/`, which may be a link to a cache folder.

## Tools

- `signoff`, the machine's sign-off command, configured in `signoff/`. Only
  its `SIGNOFF PASS` counts as signed off.
- Synthesis, place and route, the four-state simulator and the equivalence
  checker, listed with their versions and steps in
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
| `eco/` | ECO patches of the RTL and bench, applied to copies in `build/`, and the scripts that carry a changed cone into a routed database |
| `lp/` | release 1.3's own patches, one a unit, applied after ECO 1's to a copy in `build/lp` |
| `scripts/`, `mk/` | the project's own checks and their make rules |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of releases 1.0 to 1.5 with their common part, the three locked limits files and the list of open items |
| `doc/` | specification, interface notes, floorplan, integration notes, design review, release notes |
| `runs/` | table and records of the runs that decided something, layout pictures, report excerpts, release digests |
| `.ci/` | the CI script, which installs packages and runs `make ci` |
