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
releases 1.0 to 1.6 share one slot; release 1.5 added a coefficient hold bit
(`CTRL[1]`) as a metal-only change of release 1.4, and release 1.6, with
55,543 placed standard cells (1,106 of them spares), is release 1.5's
function with four mends at the enable and the resets, laid out again from
the RTL. The two-lane releases analyze a frame every 2,582 `clk_d2` cycles
instead of 3,542 on an outline of their own (224.370 x 149.580 um): release
2.0, and release 2.1 with the same mends and 63,593 placed standard cells
(1,120 of them spares).

<img src="runs/layout_r21.png" width="360" alt="Final layout of release 2.1">
<img src="runs/layout_r16.png" width="360" alt="Final layout of release 1.6">

## Targets and results

The figures of releases 2.1 and 1.6 come from runs 17 and 18, their first
sign-off runs, on the working build at commits `81962b3` and `0ee571b`, and
the project's own checks on the same layouts
([record](runs/26_releases_1_6_2_1.rst)). The release runs are listed under
Status. The power and IR drop figures rest on typical-only SRAM views and
are estimates.

| Target | Limit | Release 1.6 | Release 2.1 | Run |
|---|---|---|---|---|
| Setup at SS, `func` all paths / register paths, `shift` | >= 0 | +97.4 / +97.4, +4,411.3 ps | +85.3 / +90.1, +4,425.1 ps | 18, 17 |
| Hold at SS / TT / FF, both modes | >= 0 | +24.3 / +13.3 / +7.3 ps | +26.0 / +14.7 / +8.9 ps | 18, 17 |
| `hresetn` to `hreadyout`, `hresp`, `hrdata`, `irq` at SS, 2.0 ns from the pin | >= 0 | +1,384.7 ps | +1,440.7 ps | 18, 17 |
| `adc_rst_n` through its synchronizer into the domain resets at SS | >= 0 | +335.3 ps | +348.0 ps | 18, 17 |
| Insertion delay at SS, `clk_adc` after the tree / final, divided clocks final | 350 / 350 / 420 ps | 344.0 / 320.4 / 324.0 ps | 337.9 / 333.1 / 323.6 ps | own |
| Skew at SS within a domain / across a crossing | 80 ps | 33.7 / 26.6 ps | 41.8 / 23.1 ps | own |
| Crossings, setup at SS / hold at FF, exceptions | >= 0, none | +168.2 / +11.4 ps, none | +215.1 / +14.3 ps, none | own |
| Port skew at the `clk_adc` port registers, SS | 44 ps | 6.7 ps | 17.0 ps | 18, 17 |
| Static IR drop, VDD / VSS (estimate) | 2.5% | 0.65% / 0.60% | 0.86% / 0.66% | 18, 17 |
| Power, workload run at TT (estimate) | 45.0 mW / none | 37.22 mW | 40.56 mW | 18, 17 |
| Frame interval (`clk_d2` cycles) | 3,584 / 2,700 | 3,542 (ratio 0.988) | 2,582 (ratio 0.956), 2 lanes | 18, 17 |
| Die | release 1.1's / release 2.0's outline | 217.512 x 144.990 um | 224.370 x 149.580 um | 18, 17 |
| Ports, pins, pin order, outline | release 1.4's / release 2.0's | unchanged, LEF release 1.4's byte for byte | unchanged, LEF release 2.0's byte for byte | 18, 17, own |
| Utilization outside the keep-out, start of placement / with spares | 56% | 52.97% / 54.51% | 53.11% / 54.66% | own |
| Synthesized / placed standard cells, SLVT share of the placed | about 52,000 / 125,000, 28% | 48,742 / 55,543, 5.1% | 55,535 / 63,593, 4.0% | 18, 17, own |
| Router violations, DRC markers beyond a stock block's | 0 | 0, 0 | 0, 0 | 18, 17 |
| Line / branch coverage | 90% | 99.5% / 98.6% | 99.5% / 98.6% | 18, 17 |
| Mutants caught by the design's bench at a release, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 | 28 of 30 / 19 of 20 | release runs |
| Equivalence of the final netlist with the synthesized netlist / the RTL | equivalent | proved / `rtl` passes | proved / `rtl` passes | 18, 17 |

The release notes give the figures of every earlier release: release 2.0's
of runs 14 and 16, release 1.5's of run 13, and releases 1.0 to 1.4's.

## Releases

The [release notes](doc/releases.rst) give each release's change, figures,
commits and weaknesses. `make release-digests` holds the files in the last
column (hand-offs without their GDS, whose writer stamps the date) against
[runs/release_digests.sha256](runs/release_digests.sha256).

| Release | Sign-off configuration | Change | Signing run | Commit | Digests |
|---|---|---|---|---|---|
| 2.1 | `signoff/hopak_mmt_r21.toml` | release 2.0 with the enable and reset mends, laid out again on release 2.0's floorplan | run 17 and its release run | `0e4bda3` | final DEF, hand-off, netlist |
| 1.6 | `signoff/hopak_mmt_r16.toml` | release 1.5 with the enable and reset mends, laid out again from the RTL in release 1.4's slot | run 18 and its release run | `0e4bda3` | final DEF, hand-off, netlist |
| 2.0 | `signoff/hopak_mmt_2l.toml` | two pair-search lanes on an outline of its own | run 16 and its release run | `935bef0` | final DEF, hand-off, netlist |
| 1.5 | `signoff/hopak_mmt_eco2.toml` | coefficient hold bit `CTRL[1]`, metal-only on release 1.4's spares | run 13, open (`equiv`, a miss of the project); no longer built | `c3d834e` | none listed (not signed off) |
| 1.4 | `signoff/hopak_mmt_spare.toml` | release 1.3 with 79 spare groups in the base layers | run 11 and its release run | `cc042a8` | final DEF, hand-off (its netlist is release 1.3's) |
| 1.3 | `signoff/hopak_mmt_lp.toml` | gated macro and register clocks, 37.1 mW against 62.2 mW | run 10 and its release run | `2005608` | final DEF, hand-off, netlist |
| 1.2 | `signoff/hopak_mmt_1250.toml` | speed grade, `clk_adc` at 1,250 MHz | run 9 and its release run | `3a5b9c8` | final DEF, hand-off, netlist |
| 1.1 | `signoff/hopak_mmt_eco1.toml` | ECO 1 on release 1.0's routed database, two-cycle `coef_load`; no longer built | run 8 and its release run | `a25c397` | listed, no longer checked (its LEF is the slot's reference) |
| 1.0 | `signoff/hopak_mmt.toml` | first release, one-cycle `coef_load` | run 7 and its release run | `7847ef9` | final DEF, netlist |

Releases 1.1 and 1.5 were made by ECOs on routed databases, which the
layouts of releases 1.6 and 2.1 do not need, so `make ci` and `make signoff`
no longer check or sign them off. `make signoff` still builds release 1.1's
final DEF (`make eco1-reference`), since the sign-off runs of releases 1.2
to 1.4 hold their ports, pins, pin order and outline to it, and holds it to
its digest. Their own checks, views, sign-off runs and mask checks stay in
`eco/`, `flow/metal_eco.tcl`, `mk/eco.mk`, `mk/eco2*.mk`, `tools/eco*.mk`
and `scripts/`, and run at commit `81962b3`, the last at which `make
signoff` builds them; run 16 (`935bef0`) last ran them. Their source patches
stay in the source chain of every later release.

## Status

Releases 1.6 and 2.1 are signed off: runs 17 and 18 ended `SIGNOFF PASS`
with 29 checks passed, and their release runs at `0e4bda3` ended `SIGNOFF
PASS` with 30 (`frozen` and `record` included), in 16 and 17 minutes.
Every own check passed on both layouts, and the bench's tests of the four
mends failed on the function of releases 1.5 and 2.0, each in its run
(`make resets-bench-before-1l resets-bench-before-2l`). Releases 1.0, 1.2 to 1.4
and 2.0 were signed off before (run 16, a clean `make signoff` of
`935bef0`, [record](runs/25_release_2_0_release.rst)). The working build of
runs 17 and 18 rebuilt releases 1.4 and 2.0, the references of the new
releases' slots, and their final DEFs, release 1.4's LEF and release 2.0's
synthesized netlist equal their digests.

Run 19, `make signoff` at `1a7f624` on a working build whose layouts had
been rebuilt from empty that day to the final DEFs of their digests, ended
`SIGNOFF PASS` for releases 1.0, 1.2 to 1.4, 2.0, 1.6 and 2.1, with 29 or 30 checks
passed each, and every own check passed, the saturation case on every
release's RTL among them ([record](runs/27_make_signoff_references.rst)).
The `frozen` check of releases 1.2 to 1.4, which had failed in `make
signoff` at `8ea7b5b` because release 1.1's final DEF was no longer built,
passed against it. The release runs were not made again.

Release 1.5 is not signed off and is no longer built. Its sign-off ended
`SIGNOFF OPEN` with one row in `signoff/pending`, a miss of the project:
`equiv` left the next state of 46 bits of `u_solver.accumulator` undecided
against the resynthesized RTL, since the reference cannot be built like the
layout's multiply-accumulate ([record](runs/22_release_1_5_reference.rst);
run 16 left the same 46 bits in 1,188 s). Release 1.6 replaces it in its
slot with the same function and its own layout, and its `equiv` is proved.

Releases 1.0 to 1.5 and 2.0 keep four faults at the enable and the resets
and an untimed path from `hresetn` to the AHB outputs, which releases 1.6
and 2.1 mend (interface notes, section Releases 1.6 and 2.1).

Weaknesses that still hold for the newest layouts are listed below, and the
release notes list those of every release.

- The SRAM timing views are typical only, so paths through the SRAMs, and
  the power and IR drop figures, are estimates.
- ASAP7 has no antenna rules and no LVS deck with devices. Sign-off traced
  metal and vias to the cells' pins.
- No locked bench case saturates the weighted cross term of the pair
  search, so the sign-off bench and its mutants reach neither bound of it.
  The project's saturation case (RATIO 0) reaches both bounds of both parts
  and runs as an own check on every release's RTL (`make
  saturation-releases`), not in the sign-off bench, whose twelve runs are
  taken.
- No locked bench case puts a tone on an odd bin. The two-lane releases'
  folded run takes the project's own odd-bin case, and the one-lane releases
  get it only as an own check (`make odd-bins-releases`). Sign-off survivors
  14, 16 and 95 change only the power or the handshake and are caught by own
  checks (`make 2l-mutants`, `make lp-mutants`). Run 18's draw also left
  control mutant 109 of release 1.6 (a solve lost behind a status transfer
  held by a long bus-side reset), which the bench's `status_after_bus_reset`
  test now kills.
- Sign-off's comparison of the final netlist with the RTL is not a full
  proof, because the butterfly's `high_result` bits rest on 20,000 random
  cycles (797 of 36,032 compare points in release 2.1). Toggle coverage is
  not measured, and the sign-off bench runs without assertions (`make
  assertions` runs every bench case with them).
- With a random two-state start, RTL assertions of `frame_seq`, `fft`,
  `fft_control` and `power_map` fire on the first `clk_d2` edge after the
  converter reset's release, before `d2_reset` acts, in every release. The
  bench starts from zeros and the gate-level runs have no assertions.
- A status update that the bus side has not taken when `CORE_READY` falls
  is lost, so `COEF0` to `COEF7` may show the load before the last one
  until the next frame.
- The bench's power-up test fails the earlier releases only through its
  second part, a status transfer frozen by a converter reset, because the
  four-state simulator leaves the core's request at X after power-up and the
  earlier RTL does not take an X request. Sign-off's gate-level runs start
  from random states.
- Scan chain 0's path from its `hclk` segment into its `clk_d2` segment
  has no crossing entry, and only the `hclk` to `clk_d2` max-delay bounds it.
- Release 1.6's `clk_adc` reaches 344.0 ps after the tree against 350 ps, and
  its hold at FF keeps +7.3 ps.
- The ECO stage (timing repair) has repaired only a damaged test copy.

## Building

The test command is `make ci`. `.ci/run` installs what it needs and calls
it. It runs the model tests, the check of the odd-bin case against its
generator, the testbench with coverage and mutants under the sign-off
command, the assertion check and the odd-bin and saturation cases on every
release's RTL, and the check that every sign-off configuration's `[frozen]`
reference has a target that builds it (`make signoff-references`). For
releases 1.0, 1.2 and 1.3 it runs synthesis and the layout through
placement, and for release 1.4 the layout of release 1.3's netlist through
its spare stage, each with the floorplan checks, equivalence of the placed
netlist with the RTL and the early constraint check. Release 1.1 gets the
lock, design and bench checks of its patched copy, and releases 1.2 and 1.3
those of their own. Release 1.5 gets its bench on its copy. Release 2.0 goes
through its spare stage with the floorplan check, equivalence of its placed
netlist and its early check, and runs its RTL assertions at two lanes, its
bench with the odd-bin case, the gate and bank check, the comparison with its
ungated reference and its mutants. Releases 1.6 and 2.1 go the way of
releases 1.4 and 2.0 on their reference floorplans (`make r16-ci r21-ci`),
with their benches, and the bench's tests of the mends must fail on the
function of releases 1.5 and 2.0 (`make resets-bench-before-1l
resets-bench-before-2l`). The own checks run with their bad inputs. The
whole run took 47 minutes on a clean checkout of `b5da3e5`, with an empty
environment, at a lower priority beside a sign-off run on the same machine.

`make signoff` builds releases 1.0, 1.2 to 1.4, 2.0, 1.6 and 2.1 to GDS in
order, with their pictures and hand-off views, runs the project's own checks
and the whole sign-off command with each configuration, and holds the
earlier releases against their digests. Before each sign-off run it builds
the layout that the configuration's `[frozen]` section takes as reference
(`FROZEN_REFERENCES` in the Makefile), release 1.1's final DEF among them. It runs every part whatever the
others give, and fails if any fails. With `SIGNOFF_ARGS=--record` it also
renews `runs/signoff.csv`. Run 16, with releases 1.1 and 1.5 still in it,
reached release 2.0's sign-off after about 190 minutes on 15 cores; a
layout takes about five minutes and a sign-off run of releases 1.6 or 2.1
about 20. A release run is `signoff run signoff/NAME.toml --release` on that
build.

The layout runs in stages (floorplan, place, cts, route, eco, final, and for
release 1.4 spare between place and cts). Each is a make target that runs
again when the content of its inputs changes. Releases 1.6 and 2.1 also read
`constraints/resets/clear_arcs.sdc` in every stage and in their views. The
ECO stage repairs what fails at the sign-off corners on the routed database,
and copies it unchanged when nothing fails (floorplan notes, section ECO).
The release notes list the hand-off and other targets of every release. Results go to
`build/`, which may be a link to a cache folder.

## Tools

- `signoff`, the machine's sign-off command, configured in `signoff/`. Only
  its `SIGNOFF PASS` counts as signed off.
- Synthesis, place and route, the four-state simulator and the equivalence
  checker, listed with their versions and steps in
  [tools/README.rst](tools/README.rst).
- OpenROAD (the project's timing and layout checks), Yosys, Verilator,
  KLayout (GDS and pictures) with the ASAP7 flow scripts in `$FLOW_HOME`,
  and Python 3 with pytest and numpy.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM simulation models |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | model tests, bench vectors and the bad inputs of the own checks |
| `constraints/` | SDC by mode (`func`, `shift`) and for the layout flow; `constraints/resets/` holds the clear arcs of releases 1.6 and 2.1 |
| `flow/` | layout scripts: set-up, floorplan, macros, pins, power grid, placement, scan, spare cells, clock tree, routing, ECO, final |
| `eco/` | ECO patches of the RTL and bench, applied to copies in `build/`, and the scripts that carry a changed cone into a routed database |
| `lp/` | release 1.3's own patches, one a unit, applied after ECO 1's to a copy in `build/lp` |
| `2l/` | release 2.0's own patches, applied after release 1.5's to a copy in `build/2l` |
| `resets/` | the enable and reset mends of releases 1.6 and 2.1 and their bench tests, applied after release 1.5's or release 2.0's patches to copies in `build/r16` and `build/r21` |
| `scripts/`, `mk/` | the project's own checks and their make rules |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of releases 1.0 to 1.6, 2.0 and 2.1 with their common part, the four locked limits files and the list of open items |
| `doc/` | specification, interface notes, floorplan, integration notes, design review, release notes |
| `runs/` | table and records of the runs that decided something, layout pictures, report excerpts, release digests |
| `.ci/` | the CI script, which installs packages and runs `make ci` |
