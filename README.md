# Hopak-MMT

Hopak-MMT is the background mismatch tracker of a time-interleaved 18 GS/s
converter. It captures 1,024-sample frames from the converter's 192-bit
sample bus, transforms them with a real 1,024-point FFT, compares every
in-band bin with its seven image bins, accumulates the qualified pairs into
recursive normal equations for each image order and solves them on a
quarter-rate clock. Eight gains and eight skews of 16 bits go to the
correction filter with a load strobe that is high for two `clk_adc` cycles.
Registers sit behind AHB-Lite. The block is hardened flat in ASAP7 at
1.125 GHz, with eleven SRAMs. It comes as two products. The one-lane
releases 1.0 to 1.5 share one slot, with about 55,700 placed standard
cells, 1,106 of them spares; release 1.5 adds a coefficient hold bit
(`CTRL[1]`) as a metal-only change of release 1.4. Release 2.0 has two
pair-search lanes, analyzes a frame every 2,582 `clk_d2` cycles instead of
3,542, and has an outline of its own (224.370 x 149.580 um) with 62,996
placed standard cells, 1,120 of them spares.

<img src="runs/layout_2l_lanes.png" width="360" alt="Release 2.0 after placement, with the two pair-search lanes coloured">
<img src="runs/layout_eco2.png" width="360" alt="Layout of release 1.5 with the spare groups marked">

## Targets and results

Release 2.0's figures come from run 14 ([record](runs/23_release_2_0.rst)),
a whole sign-off on the working build at commit `94779a1`, and the
project's own checks on the same layout. Run 16
([record](runs/25_release_2_0_release.rst)), a clean `make signoff` at
`935bef0`, rebuilt the same final DEF, gave the same recorded figures and
signed the release. The power and IR drop figures rest
on typical-only SRAM views and are estimates.

| Target | Limit | Release 2.0 | Run |
|---|---|---|---|
| Setup at SS, `func` / `shift` | >= 0 | +51.7 / +4,404.8 ps | 14 |
| Hold at SS / TT / FF | >= 0 | +23.3 / +15.5 / +7.8 ps | 14 |
| Insertion delay at SS, `clk_adc` after the tree / final, divided clocks final | 350 / 350 / 420 ps | 331.3 / 319.6 / 320.3 ps | own |
| Skew at SS within a domain / across a crossing | 80 ps | 38.5 / 23.3 ps | own |
| Crossings at SS, FF (second-slot map reads included), exceptions | >= 0, none | setup +183.3 ps, hold +15.1 ps, none | own ([excerpt](runs/crossings_2l_excerpt.txt)) |
| Port skew at the `clk_adc` port registers | 44 ps | 23.6 ps | 14 |
| Static IR drop (estimate) | 2.5% | 0.87% | 14 |
| Power, workload run at TT (estimate) | none | 40.28 mW ([by unit](runs/power_2_0.rst)) | 14 |
| Frame interval (`clk_d2` cycles), lanes | 2,700, 2 | 2,582 (ratio 0.956), 2 | 14 |
| Die area | 33,561.3 um2 | 224.370 x 149.580 um | 14 |
| Utilization outside the keep-out, start of placement / with spares | 53% / 56% | 53.03% / 54.58% | own |
| Placed standard cells, SLVT share | 125,000, 28% | 62,996, 6.3% | 14, own |
| Router violations, DRC markers beyond a stock block's | 0 | 0, 0 | 14 |
| Line / branch coverage | 90% | 99.5% / 98.6% | 14 |
| Mutants caught by the design's bench at a release, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 | 16, release run |
| Equivalence of the final netlist with the synthesized netlist / the RTL | equivalent | proved / `rtl` passes | 14 |

The table below gives release 1.5's figures from run 13
([record](runs/21_release_1_5_signoff.rst)), a clean `make signoff` at
commit `c3d834e`, and the project's own checks on its layout. Release 1.5 is
not signed off: its sign-off ended `SIGNOFF OPEN` with `equiv` open (see
Status).

| Target | Limit | Release 1.5 | Run |
|---|---|---|---|
| Setup at SS, `func`: `clk_adc` 1,125 MHz, `clk_d2`, `clk_d4`, `hclk` 250 MHz | >= 0 | +87.3 ps | 13 |
| Hold at SS / TT / FF, `func` | >= 0 | +24.3 / +13.6 / +3.0 ps | 13 |
| Setup / hold at SS, `shift` (`scan_clk` 100 MHz) | >= 0 | +4,363 / +24.3 ps | 13 |
| Insertion delay at SS, `clk_adc` after the tree (release 1.4's tree) / final, divided clocks final | 350 / 350 / 420 ps | 348.9 / 327.3 / 332.7 ps | 11, 13, own |
| Skew at SS within a domain / across a crossing | 80 ps | 32.5 / 23.6 ps | 13, own |
| Crossings `clk_d2` / `clk_d4` to `clk_adc`, setup at SS, exceptions | >= 0, none | +176.3 / +403.4 ps, none | 13, own ([excerpt](runs/crossings_eco2_excerpt.txt)) |
| New `clk_d2` to `clk_d4` path from the applied `HOLD`, setup / hold at SS | >= 0 | +925.1 / +152.7 ps | 13, own |
| Port skew at the `clk_adc` port registers | 44 ps | 15.4 ps | 13 |
| Static IR drop, VDD / VSS (estimate) | 2.5% | 0.58% / 0.61% | 13 |
| Power, workload run at TT (estimate) | 45.0 mW | 37.1 mW | 13 |
| Placed standard cells | about 52,000 | 55,681, 33 of the 1,106 spares in use | 13 |
| Die, pins, pin order, ports, base layers | release 1.1's, release 1.4's | unchanged, LEF the same file; masks M2 to M7, V1 to V6 changed | 13, own |
| Cells added, removed, resized, moved / nets routed again | 0 / at most 75 | 0 / 75, no other net moved | 13, own |
| Router violations, DRC markers beyond a stock block's | 0 | 0, 0 | 13 |
| Frame interval, one lane (`clk_d2` cycles) | 3,584 | 3,542 (ratio 0.988) | 13 |
| Line / branch coverage | 90% | 99.5% / 98.6% | 13 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 27 / 18 | 13 |
| Unused spares complete and tied, farthest cell from a group | all, 15 um | 79 groups, 14.63 um | 13, own |
| Equivalence of the final netlist with the resynthesized RTL / the RTL | equivalent | open: 46 accumulator bits undecided with release 1.3's operator record (45 in run 13) / `rtl` passes | [trial](runs/22_release_1_5_reference.rst), 13 |

## Releases

The [release notes](doc/releases.rst) give each release's change, figures,
commits and weaknesses. `make release-digests` holds the files in the last
column (hand-offs without their GDS, whose writer stamps the date) against
[runs/release_digests.sha256](runs/release_digests.sha256).

| Release | Sign-off configuration | Change | Signing run | Commit | Digests |
|---|---|---|---|---|---|
| 2.0 | `signoff/hopak_mmt_2l.toml` | two pair-search lanes on an outline of its own | run 16 and its release run | `935bef0` | final DEF, hand-off, netlist |
| 1.5 | `signoff/hopak_mmt_eco2.toml` | coefficient hold bit `CTRL[1]`, metal-only on release 1.4's spares | run 13, open (`equiv`, a miss of the project) | `c3d834e` | none listed (not signed off) |
| 1.4 | `signoff/hopak_mmt_spare.toml` | release 1.3 with 79 spare groups in the base layers | run 11 and its release run | `cc042a8` | final DEF, hand-off (its netlist is release 1.3's) |
| 1.3 | `signoff/hopak_mmt_lp.toml` | gated macro and register clocks, 37.1 mW against 62.2 mW | run 10 and its release run | `2005608` | final DEF, hand-off, netlist |
| 1.2 | `signoff/hopak_mmt_1250.toml` | speed grade, `clk_adc` at 1,250 MHz | run 9 and its release run | `3a5b9c8` | final DEF, hand-off, netlist |
| 1.1 | `signoff/hopak_mmt_eco1.toml` | ECO 1 on release 1.0's routed database, two-cycle `coef_load` | run 8 and its release run | `a25c397` | final DEF, hand-off, netlist |
| 1.0 | `signoff/hopak_mmt.toml` | first release, one-cycle `coef_load` | run 7 and its release run | `7847ef9` | final DEF, netlist |

## Status

Releases 1.1 to 1.4 and 2.0 are signed off. Run 16, `make signoff` on a
clean checkout of `935bef0` ([record](runs/25_release_2_0_release.rst)),
rebuilt releases 1.0 to 2.0. Releases 1.0 to 1.4 and 2.0 ended `SIGNOFF
PASS` with every own check passing, and their layouts, hand-offs and
synthesized netlists matched the digests of runs 8 to 11. The disk filled
during release 2.0's sign-off run, which was made again on the same build
and passed. Release 2.0's release run on run 16's build then passed 29
checks, with 28 of 30 mutants caught by the design's own bench, because
its folded run now takes the odd-bin case after the folded case. Its final
DEF, netlist and hand-off equal those of runs 14 and 15 and are now listed
in `runs/release_digests.sha256`. The release runs of releases 1.1 to 1.4
(runs 8 to 11) each passed 30 checks.

Release 1.5 is laid out and checked but not signed off. Its sign-off ends
`SIGNOFF OPEN` with one row in `signoff/pending`, a miss of the project:

- `equiv`: every register pairs, and ports, outputs, clocks, resets and
  macros are proved equal to the resynthesized RTL, but the next state of 46
  bits of `u_solver.accumulator` stays undecided. The reference now follows
  release 1.3's operator record, taken from release 1.3's unchanged script
  with its netlist's digest checked, for 81 of 83 operators. The two that it
  does not follow are the solver's, whose module the ECO changes, and the
  solver's multiply-accumulate is built differently from the layout's
  (158.9 against 157.3 um2 as planned). A trial with every operator followed
  built it the same way, so the record alone cannot give a reference built
  like the layout ([record](runs/22_release_1_5_reference.rst)). `rtl`
  passes, with those bits among the points that rest on its random runs.
  Run 16 left the same 46 bits undecided in 1,188 s (45 in run 13, 46 in
  run 15). The release notes list every attempt.
- Release 2.0 carries the same hold function, since its source is release
  1.5's copy built from RTL, and its `equiv` is proved in every run.

Weaknesses that still hold for the newest layout are listed below, and the
release notes list those of every release.

- The SRAM timing views are typical only, so paths through the SRAMs, and
  the power and IR drop figures, are estimates.
- ASAP7 has no antenna rules and no LVS deck with devices. Sign-off traced
  metal and vias to the cells' pins.
- Release 1.5's final netlist is not proved equal to its resynthesis in 46
  accumulator bits (above).
- No locked bench case puts a tone on an odd bin. Release 2.0's folded run
  takes the project's own odd-bin case, and the one-lane releases get it
  only as an own check. Sign-off survivors 14, 16 and 95 change only the
  power or the handshake and are caught by own checks (`make 2l-mutants`,
  `make lp-mutants`).
- Sign-off's comparison of the final netlist with the RTL is not a full
  proof, because multiplier bits (the butterfly's `high_result`, and in
  release 1.5 the solver's accumulator) rest on 20,000 random cycles (567
  of 34,328 compare points in release 1.5). Toggle
  coverage is not measured, and the sign-off bench runs without assertions
  (`make assertions` runs every bench case with them).
- Five of the six mutants that survive release 1.3's locked bench are
  caught only by the project's own checks (`make lp-mutants`), two of them
  by the odd-bin case. The one-lane releases' bench has even-bin tones only,
  so the odd-bin case runs on their RTL as an own check (`make
  odd-bins-releases`). Survivor 7 changes no port or access.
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
- The metal ECO stage holds the untouched wires as special nets during its
  route. A change that cannot be routed without moving a neighbour leaves
  router violations, which the stage reports but does not stop on.

## Building

The test command is `make ci`. `.ci/run` installs what it needs and calls
it. It runs the model tests, the check of the odd-bin case against its
generator, the testbench with coverage and mutants under the sign-off
command, and the assertion check and the odd-bin case on every release's
RTL. For
releases 1.0, 1.2 and 1.3 it runs synthesis and the layout through
placement, and for release 1.4 the layout of release 1.3's netlist through
its spare stage, each with the floorplan checks, equivalence of the placed
netlist with the RTL and the early constraint check. Release 1.1 gets the
lock, design and bench checks of its patched copy, and releases 1.2 and 1.3
those of their own. Release 1.5 gets its bench on its copy, the register-list
comparison and the bad ECO netlists on the spare stage's layout. Release
2.0 goes through its spare stage with the floorplan check, equivalence of
its placed netlist and its early check, and runs its RTL assertions at two
lanes, its bench with the odd-bin case, the gate and bank check, the
comparison with its ungated reference and its mutants. The own checks run
with their bad inputs. The whole run took 42 minutes on a clean checkout of
`1ef22bb`, at a lower priority beside run 16 on the same machine.

`make signoff` builds releases 1.0 to 1.5 and 2.0 to GDS in order, with their
pictures and hand-off views, runs the project's own checks and the whole
sign-off command with each configuration, and holds the earlier releases
against their digests. It runs every part whatever the others give, and
fails if any fails. With `SIGNOFF_ARGS=--record` it also renews
`runs/signoff.csv`. Run 15 took 198 minutes on 15 cores, with the CI run
beside it for its first 68 minutes; run 16 reached release 2.0's sign-off
after about 190 minutes, and that sign-off run takes about 20 minutes. A release run is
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
| `2l/` | release 2.0's own patches, applied after release 1.5's to a copy in `build/2l` |
| `scripts/`, `mk/` | the project's own checks and their make rules |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of releases 1.0 to 1.5 and 2.0 with their common part, the four locked limits files and the list of open items |
| `doc/` | specification, interface notes, floorplan, integration notes, design review, release notes |
| `runs/` | table and records of the runs that decided something, layout pictures, report excerpts, release digests |
| `.ci/` | the CI script, which installs packages and runs `make ci` |
