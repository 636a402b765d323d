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
bit as a metal-only change of release 1.4, and is being built now.

<img src="runs/layout_spare.png" width="360" alt="Layout of release 1.4 with the spare groups marked">

## Targets and results

The table gives release 1.4's figures until release 1.5 is signed off, from
the release run on run 11's build ([record](runs/19_release_1_4.rst)) and
the project's own checks in run 11. The power and IR drop figures rest on
typical-only SRAM views and are estimates.

| Target | Limit | Release 1.4 | Run |
|---|---|---|---|
| Setup at SS, `func`: `clk_adc` 1,125 MHz, `clk_d2`, `clk_d4`, `hclk` 250 MHz | >= 0 | +87.3 ps | 11, release run |
| Hold at SS / TT / FF, `func` | >= 0 | +24.3 / +13.6 / +3.0 ps | 11, release run |
| Setup / hold at SS, `shift` (`scan_clk` 100 MHz) | >= 0 | +4,363 / +24.3 ps | 11, release run |
| Insertion delay at SS, `clk_adc` after the tree / final, divided clocks final | 350 / 350 / 420 ps | 348.9 / 327.3 / 332.7 ps | 11, own |
| Skew at SS within a domain / across a crossing | 80 ps | 32.5 / 23.5 ps | 11, own |
| Crossings `clk_d2` / `clk_d4` to `clk_adc`, setup at SS, exceptions | >= 0, none | +176.3 / +403.5 ps, none | 11, own ([report](runs/crossings_spare.rst)) |
| Port skew at the `clk_adc` port registers | 44 ps | 15.4 ps | 11, release run |
| Static IR drop, VDD / VSS (estimate) | 2.5% | 0.58% / 0.61% | 11, release run |
| Power, workload run at TT (estimate) | 45.0 mW | 37.1 mW | 11, release run |
| Placed standard cells | about 52,000 | 55,681, 1,106 of them spares | 11, release run |
| Die (217.512 x 144.990 um, 31,537.1 um2, frozen at RTL freeze), pins, pin order, ports | release 1.1's | unchanged, LEF the same file | 11, release run |
| Utilization outside the keep-out | 56% on the fixed die | 52.90% at the floorplan, 54.42% with spares | 11, own |
| Router violations, DRC markers beyond a stock block's | 0 | 0, 0 | 11, release run |
| Frame interval, one lane (`clk_d2` cycles) | 3,584 | 3,542 (ratio 0.988) | 11, `runs/signoff.csv` |
| Line / branch coverage | 90% | 99.5% / 98.6% | 11, release run |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 18 | 11, release run |
| Spare groups complete and tied, farthest cell from a group | all, 15 um | 79 of 79, 14.63 um | 11, own |
| Equivalence of the final netlist with the RTL | equivalent | equivalent | 11, own |

The SLVT share (28% at most), four-state reset, scan shift and keep-out
checks also passed in run 11, and their release 1.4 figures are not recorded.

## Releases

The [release notes](doc/releases.rst) give each release's change, figures,
commits and weaknesses. `make release-digests` holds the files in the last
column (hand-offs without their GDS, whose writer stamps the date) against
[runs/release_digests.sha256](runs/release_digests.sha256).

| Release | Sign-off configuration | Change | Signing run | Commit | Digests |
|---|---|---|---|---|---|
| 1.5 | `signoff/hopak_mmt_eco2.toml` | coefficient hold bit `CTRL[1]`, metal-only on release 1.4's spares | pending | pending | pending |
| 1.4 | `signoff/hopak_mmt_spare.toml` | release 1.3 with 79 spare groups in the base layers | run 11 and its release run | `cc042a8` | none listed (its netlist is release 1.3's) |
| 1.3 | `signoff/hopak_mmt_lp.toml` | gated macro and register clocks, 37.1 mW against 62.2 mW | run 10 and its release run | `2005608` | final DEF, hand-off, netlist |
| 1.2 | `signoff/hopak_mmt_1250.toml` | speed grade, `clk_adc` at 1,250 MHz | run 9 and its release run | `3a5b9c8` | final DEF, hand-off, netlist |
| 1.1 | `signoff/hopak_mmt_eco1.toml` | ECO 1 on release 1.0's routed database, two-cycle `coef_load` | run 8 and its release run | `a25c397` | final DEF, hand-off, netlist |
| 1.0 | `signoff/hopak_mmt.toml` | first release, one-cycle `coef_load` | run 7 and its release run | `7847ef9` | final DEF, netlist |

## Status

Releases 1.1 to 1.4 are signed off. `make signoff` on a clean checkout of
commit `cc042a8` (run 11) rebuilt releases 1.0 to 1.3 and built release 1.4,
and all five configurations ended `SIGNOFF PASS` with every own check
passing. The release runs of releases 1.1 to 1.4 each passed 30 checks,
with the record of 20 of 20. Nothing is open in sign-off, and
`signoff/pending` is empty.

Release 1.5 is open. The make rules of its source copy and synthesis and
its sign-off configuration are in place, and its patches, metal ECO stage,
checks and sign-off are not.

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
- The spares have not yet carried a metal-only ECO, and the ECO stage has
  repaired only a damaged test copy.

## Building

The test command is `make ci`. `.ci/run` installs what it needs and calls
it. It runs the model tests, the testbench with coverage and mutants under
the sign-off command and the assertion check on every release's RTL. For
releases 1.0, 1.2 and 1.3 it runs synthesis and the layout through
placement, and for release 1.4 the layout of release 1.3's netlist through
its spare stage, each with the floorplan checks, equivalence of the placed
netlist with the RTL and the early constraint check. Release 1.1 gets the
lock, design and bench checks of its patched copy, and releases 1.2 and 1.3
those of their own. The own checks run with their bad inputs. The whole run
took 22 minutes on a clean checkout of `cc042a8`.

`make signoff` builds releases 1.0 to 1.4 to GDS in order, with their
pictures and hand-off views, runs the project's own checks and the whole
sign-off command with each configuration, and holds the earlier releases
against their digests. It runs every part whatever the others give, and
fails if any fails. With `SIGNOFF_ARGS=--record` it also renews
`runs/signoff.csv`. Run 11 took 105 minutes on 15 cores. A release run is
`signoff run signoff/NAME.toml --release` on that build.

The layout runs in stages (floorplan, place, cts, route, eco, final, and for
release 1.4 spare between place and cts). Each is a make target that runs
again when the content of its inputs changes. The ECO stage repairs what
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
