# jtp: joint-transmission downlink precoder

`jtp` precodes one carrier of an eight-antenna TD-SCDMA base-station sector. For each downlink slot it
takes the uplink channel estimates of up to eight users, builds their combined responses, forms and
factors the block-Toeplitz system with a banked block Cholesky unit, solves both data fields, normalizes
the transmit power from the forward-solve energy and spreads the result into chips at 1.28 Mcps on
eight antennas, so that each handset only needs to despread. It is one flat level on IHP SG13G2 with
seven single-port SRAMs, clocked at 102.4 MHz at the slow corner (1.08 V, 125 C), with two complex
MAC lanes (`LANES = 2`).

![Release 2.0, the compact derivative, with its spare groups marked in red (run 29)](doc/compact_layout.png)

This is release 2.0, the compact derivative (sign-off level `jtp_compact`). It has release 1.3's function,
registers and ports, and INFO.REVISION reads 1, so software for release 1.3 runs on it unchanged. Its
layout is new on every layer, on a die 18% smaller: the core is sized for 65% starting utilization in
place of 53%, because the standard cells of releases 1.0 to 1.3 filled only about 37% of their rows. The
stage scripts are release 1.0's, run with the level's settings (`flow/compact/settings.tcl`), a pin stage
that keeps release 1.3's pin order, and a stage that places release 1.2's spare groups before the clock
tree (`doc/flow.rst`, "Compact derivative"). Its views carry the same cell name `jtp` as those of releases
1.0 to 1.3 with another abstract, so never put both sets in one library (`doc/integration.rst`, "Release
2.0"). Releases 1.0 to 1.3 stay as they were and still build. Figures come from run 29, which cloned
commit 120dbcc into a new folder with an empty build folder and an empty home folder, rebuilt releases
1.0 to 1.3 and the derivative and signed off all five, unless the last column names another record
(`runs/18_release_2_0.rst`). The commits after 120dbcc change documents and records only, but for
f716e74, which makes `make signoff` fail when a step leaves no status file.

## Targets and results

| Target | Limit | Release 2.0 | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.3 ns setup and 50 ps hold uncertainty | 9.765625 ns, slack >= 0 | setup +1.166 ns, hold +0.079 ns over both modes and three corners | sign-off slack, run 29 |
| Port budgets (est 3.9, sym 4.9, strobes 3.9, chips 5.3, register port 18 ns) | as stated | met | sign-off sdc and slack, run 29 |
| Throughput, worst slot of the sustained workload | <= 48,000 cycles (96,000/LANES), <= 69,120 | 31,836 cycles at LANES = 2 | testbench `+test=workload`, run 29 |
| Outline | 1.4:1 at 65% starting utilization, die <= 3,425,000 um2 | 2181.44 x 1558.46 um (1.400:1), 3,399,687 um2, 65.00% | sign-off goals and `make compact-checks`, run 29 |
| Clock insertion delay / skew over every clk sink, SRAMs included | <= 2.7 ns / <= 0.6 ns | slow 2.041 / 0.472 ns, fast 0.973 / 0.240 ns | `make compact-checks`, run 29 |
| Core flops behind clock gates | >= 90% | 98.5% (the 82 spare flops left out) | `make compact-checks`, run 29 |
| Idle standard-cell power | <= 15% of full load | 9.8% (1.597 against 16.250 mW, typical corner, routed and extracted) | `make compact-checks`, run 29 |
| Static IR drop | <= 2% per rail | 0.035% (0.42 mV), fed at the block's TopMetal1 pins | sign-off ir, run 29 |
| Estimated net capacitance within 10% of extracted | 90% of nets > 100 um | **47.3% of 7,586 nets, open** | `make compact-correlation`, run 29 |
| 200 worst endpoints: extracted setup slack vs estimate less margin | none below | none below | `make compact-correlation`, run 29 |
| DRC and LVS with the kit's decks | clean | clean; the kit's extra rules gave 0 markers | sign-off drc and lvs, run 29; `make compact-extra-drc`, run 28 |
| Coverage / mutants | 90% / 26 of 30 and 14 of 20 | 99.3% lines, 98.0% branches / 29 of 30 and 17 of 20 | sign-off coverage and mutants, run 29 |
| Cells | about 32,000 planned, at most 64,000 logic cells | 47,325 logic cells; 61,978 placed, 902 of them spare in 41 groups | sign-off size and placement, run 29 |
| Spare groups | every row point within 200 um of a group | worst 193.4 um; group masters still the tree's leaf buffer and hold repair's delay cell | `make compact-checks`, run 29 |
| Scan chains | lengths differ by at most one | chains 0 and 1 969 flops, the other six 968; shift passes on all eight | `make compact-checks`, run 29 |
| Power, typical corner, sustained workload | none stated | 20.0 mW | sign-off power, run 29 |

Release 1.3 (run 25, commit 634bb1d, `runs/17_release_1_3.rst`), release 1.2 (run 23), release 1.1 (run 21)
and release 1.0 (run 19) met the same targets on the outline of 2413.28 x 1721.00 um, and run 29 rebuilt
all four byte for byte. Run 29's verdicts, the last from the release run, which was started while `make
signoff` ran its last steps on the other releases:

    SIGNOFF PASS jtp: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS jtp_eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS jtp_eco2: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS jtp_eco3: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS jtp_compact: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS jtp_compact: 31 passed; not applicable: frozen, levels, faults        (--release)

Closed in this release: the outline at 65%, with every target of the requirements met on it; the same
floorplan script for both outlines, with the level's settings in a file of its own; release 1.3's pin
order kept on every edge; spare groups placed before the clock tree; the own checks in their release 1.3
form with the level's targets, each seen to fail on a bad input; five sign-offs in `make signoff`,
started as the machine's cores and memory allow; the kit's extra DRC rules on the release 1.3 and 2.0
GDS.

Open: the sign-off command passes all five levels, but the block is **not signed off at every target**.
The capacitance correlation, a target that the command does not measure, misses on every release and
stands in `signoff/pending`. Three estimates were tried: the platform's table (29.6%), a per-layer table
fitted to this block (45.8%) and the router's estimate from the extraction rules (38.8%). A study of the
extracted capacitance (`make cap-spread`) bounds any estimate of that form: a per-layer table on the exact
routed lengths reaches 33.5%, or 59.6% with the routed wire density added (run 13). The cause is the
coupling to neighbouring nets, from 3% to 48% of a long net's capacitance. On the derivative the clock
tree's setup margin (0.13 ns) was exceeded on 3 of the 200 worst endpoints, by up to 0.294 ns, which
costs nothing on this layout; the layer table and stage margins were not fitted again, since the slack
target passes. Density rules were not run. Mutants 7 and 108 survive, and no port shows them
(`doc/verification.rst`). The block is about 1.5 times the planned cell count because the kit has no
full-adder cell and the lanes, the spreader and the reciprocal square root hold thirteen 16x16
multipliers. The RTL of release 1.0 is frozen (see the specification's "RTL freeze"), and the changes of
releases 1.1 and 1.3 stand as patches in `eco/`. `jtp` and `jtp_compact` are single flat levels, so their
own timing is their flat timing.

## Views of each release

| Release | LEF and Liberty in the repository | Rebuilt by | Sign-off configuration |
|---|---|---|---|
| 1.0 | `views/` | `make views` | `signoff/jtp.toml` |
| 1.1 | `views/release_1.1/` | `make eco1-views` | `signoff/jtp_eco1.toml` |
| 1.2 | `views/release_1.2/` | `make eco2-views` | `signoff/jtp_eco2.toml` |
| 1.3 | `views/release_1.3/` | `make eco3-views` | `signoff/jtp_eco3.toml` |
| 2.0 | `views/release_2.0/` | `make compact-views` | `signoff/jtp_compact.toml` |

The GDS, netlists, SPEF and SDC of each release are written to `build/final/views/`,
`build/eco1/final/views/`, `build/eco2/final/views/`, `build/eco3/final/views/` and
`build/compact/final/views/`. Releases 1.0 to 1.3 have the same pins, outline and abstract. Release 2.0 has
a smaller outline with the same pins in the same order, so its abstract differs under the same cell name. The scan chains of releases 1.1 and 1.2 hold 968 flops each, and in
release 1.3 chains 2 and 3 hold 969, in release 2.0 chains 0 and 1 (`doc/integration.rst`).

## Using the repository

The test command, which continuous integration runs from a clean checkout, is

    make ci

It runs the sign-off command's lock, design, testbench, coverage and mutant checks, synthesizes the RTL,
takes it through floorplan and placement, checks the floorplan and scan targets, proves the placed
netlist equal to the RTL and runs the early constraint checks on the placed design. It then applies the
release 1.1 patches (`make eco1-sources`), runs the sign-off command's lock, design and testbench checks
on them, reads both release 1.2 configurations, runs the lock and design checks of `jtp_eco2`, applies the
release 1.3 patches (`make eco3-sources`) and runs the lock, design and testbench checks of `jtp_eco3` and
`jtp_compact`. Last it takes the derivative through its floorplan, pin, placement and spare stages, checks
its floorplan, scan and spare targets on the placed database, proves its placed netlist equal to release
1.3's RTL and runs the early constraint checks on it (21 min 47 s on a clean clone of commit 5f7c449 with an empty home folder, and 19 min 55 s on commit 120dbcc while run 29 ran beside it, against an aim of 20 minutes). `make signoff` rebuilds
every stage of release 1.0 from a clean checkout to GDS, the routed ECO stage included, applies the release
1.1 ECO (`make eco1`), the release 1.2 ECO (`make eco2`) and the release 1.3 fix (`make eco3`), builds the
derivative (`make compact`), writes the hand-off views of each release and runs the metal-only trial. It
then runs the five sign-offs in the background, as many at a time as the machine's cores and memory allow
(three at three threads each on 15 cores and 47 GB), while the project's own checks run on each layout,
and ends with the trial's sign-off, the correlation checks of each release and the equivalence of the
release 1.1, 1.2, 1.3 and 2.0 layout netlists with their RTL. It ends with a non-zero status while the
capacitance correlation misses (137 min on run 29). `doc/flow.rst` guides you through the stages.

You need these installed tools:

- `signoff`, the sign-off command, which judges the block against `signoff/jtp.limits.toml`,
- the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`,
- OpenROAD, Verilator, KLayout, Yosys with SymbiYosys and ABC, and Python 3 with NumPy,
- the IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD flow platform under `$FLOW_HOME`.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; top `jtp` |
| `tb/` | the top-level testbench and the benches of the own checks |
| `model/` | the bit-true model, the vector generator and the accuracy study |
| `tests/cases/` | generated test vectors and the bad inputs of the own checks |
| `constraints/` | constraints of the `func` and `shift` modes |
| `flow/` | technology set-up, floorplan, power grid, scan, placement, clock tree, routing, ECO, spare-cell, metal-only fix and GDS stages; in `flow/compact/` the derivative's settings, pin and spare stages, make rules and own checks |
| `scripts/` | the project's own checks and the studies of capacitance, detours and repair cells |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, layout flow guide, verification plan and design review |
| `runs/` | run table and run records |
| `views/` | the committed LEF and Liberty views of release 1.0 (`make views`), of release 1.1 in `views/release_1.1/` (`make eco1-views`), of release 1.2 in `views/release_1.2/` (`make eco2-views`), with the digest of release 1.2's cells, of release 1.3 in `views/release_1.3/` (`make eco3-views`) and of release 2.0 in `views/release_2.0/` (`make compact-views`) |
| `eco/` | the release 1.1 and 1.3 patches of RTL, model and testbench and the make rules that apply them, the release 1.3 fix file, the make rules of the spare checks, of the release 1.3 checks and of the metal-only fix stage |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
