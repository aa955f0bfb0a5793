# jtp: joint-transmission downlink precoder

`jtp` precodes one carrier of an eight-antenna TD-SCDMA base-station sector. For each downlink slot it
takes the uplink channel estimates of up to eight users, builds their combined responses, forms and
factors the block-Toeplitz system with a banked block Cholesky unit, solves both data fields, normalizes
the transmit power from the forward-solve energy and spreads the result into chips at 1.28 Mcps on
eight antennas, so that each handset only needs to despread. It is one flat level on IHP SG13G2 with
seven single-port SRAMs, clocked at 102.4 MHz at the slow corner (1.08 V, 125 C), with two complex
MAC lanes (`LANES = 2`).

![Routed block, run 18](doc/layout.png)

This is release 1.2. It adds 49 groups of spare cells (two scan flops, a mux, NAND, NOR, AND-OR and
OR-AND terms, an XOR, inverters, buffers, a clock buffer and a delay cell in each, every input tied low)
to the routed layout of release 1.1, so that the next change after tape-out can be made in the metal and
via layers alone. Releases 1.0 and 1.1 held no spare cell, and release 1.1 needed new base masks. The
function is that of release 1.1, whose register GAIN at 0x018 gives the gain of the last processed slot
(`doc/interface.rst`). `flow/eco2.tcl` placed the groups on a grid over the standard-cell regions, with
no row point more than 200 um from a group, on the locked release 1.1 database, and moved, resized or
removed none of its cells (`runs/16_release_1_2.rst`, with the picture `doc/eco2_layout.png`).
`flow/metal_fix.tcl` is the stage for a later fix, tried once on a copy of release 1.2. Figures come
from run 23, which cloned commit 50566ce into a new folder with an empty build folder and an empty home
folder, rebuilt releases 1.0 and 1.1, applied the release 1.2 ECO and signed off all three, unless the
last column names another record. The commits after 50566ce change documents and records only.

## Targets and results

| Target | Limit | Release 1.2 | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.3 ns setup and 50 ps hold uncertainty | 9.765625 ns, slack >= 0 | setup +1.448 ns, hold +0.070 ns over both modes and three corners | sign-off slack, run 23 |
| Port budgets (est 3.9, sym 4.9, strobes 3.9, chips 5.3, register port 18 ns) | as stated | met | sign-off sdc and slack, run 23 |
| Throughput, worst slot of the sustained workload | <= 48,000 cycles (96,000/LANES), <= 69,120 | 31,836 cycles at LANES = 2 | testbench `+test=workload`, run 23 |
| Outline at RTL freeze | die 4,150,000 to 4,153,300 um2 | 2413.28 x 1721.00 um, 4,153,254.88 um2, unchanged from release 1.0 | sign-off goals and frozen, run 23 |
| Clock insertion delay / skew over every clk sink, SRAMs included | <= 2.7 ns / <= 0.6 ns | slow 2.117 / 0.434 ns, fast 0.993 / 0.192 ns; the sign-off reads 1.995 / 0.217 ns | `make eco2-checks`, run 23 |
| Core flops behind clock gates | >= 90% | 98.6% (the 98 spare flops, which take no clock, left out) | `make eco2-checks`, run 23 |
| Idle standard-cell power | <= 15% of full load | 10.3% (1.706 against 16.599 mW, typical corner, routed and extracted) | `make eco2-checks`, run 23 |
| Static IR drop | <= 2% per rail | 0.036% (0.44 mV), fed at the block's TopMetal1 pins | sign-off ir, run 23 |
| Estimated net capacitance within 10% of extracted | 90% of nets > 100 um | **44.2% of 7,291 nets, open** | `make eco2-correlation`, run 23 |
| 200 worst endpoints: extracted setup slack vs global-route slack less margin | none below | none below (0.42 ns margin) | `make eco2-correlation`, run 23 |
| DRC and LVS with the kit's decks | clean | clean; the kit's extra rules 0 markers | sign-off drc and lvs, run 23; `make eco2-extra-drc`, run 23 |
| Coverage / mutants | 90% / 26 of 30 and 14 of 20 | 99.3% lines, 98.0% branches / 29 of 30 and 17 of 20 | sign-off coverage and mutants, run 23 |
| Cells | about 32,000 planned, at most 64,000 logic cells | 47,330 synthesized logic cells; 62,488 placed, 1,078 of them spare | sign-off size and placement, run 23 |
| Spare groups: reach from any row point | about 200 um | 49 groups, worst 195.4 um (276.2 um along the axes); 833 spare logic cells, 1.33% of the placed cells | `make eco2-checks`, run 23 |
| ECO: cells of release 1.1 moved / resized / removed, cells added, nets routed again | 0 / 0 / 0, <= 2,156, <= 490 | 0 / 0 / 0, 1,078, 398 | sign-off frozen and goals, run 23 |
| Metal-only fix trial: base layers of release 1.2 | unchanged | unchanged (one spare buffer inserted, 3 nets routed again), equivalent, routed clean | `make metal-fix-trial-signoff`, run 23 |
| Power, typical corner, sustained workload | none stated | 20.3 mW | sign-off power, run 23 |

Release 1.1 (run 21, commit 357e969, `runs/15_release_1_1.rst`) and release 1.0 (run 19, commit 4b7f030,
`runs/14_release.rst`) met the same targets with the same figures within a few picoseconds and
microwatts, and run 23 rebuilt both byte for byte. Run 23's verdicts:

    SIGNOFF PASS jtp: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS jtp_eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS jtp_eco2: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS jtp_eco2: 32 passed; not applicable: levels, faults        (--release)

Closed in this release: the spare groups, specified in `doc/specification.rst` ("Spare cells") with the
rule for a later fix in `doc/integration.rst`, derived in `doc/flow.rst`, reviewed twice
(`doc/design_review.rst`), added by ECO and signed off with the frozen check against release 1.1; the
metal-only fix stage and its trial; a digest of the released cells and fill
(`views/release_1.2/base_layers.txt`); the kit's extra DRC rules on the release GDS.

Open: the sign-off command passes all three releases, but the block is **not signed off at every
target**. The capacitance correlation, a target that the command does not measure, misses and stands in
`signoff/pending`. Three estimates were tried: the platform's table (29.6%), a per-layer table fitted to
this block (45.8%) and the router's estimate from the extraction rules (38.8%). A study of the extracted
capacitance (`make cap-spread`) bounds any estimate of that form: a per-layer table on the exact routed
lengths reaches 33.5%, or 59.6% with the routed wire density added (run 13). The cause is the coupling to
neighbouring nets, from 3% to 48% of a long net's capacitance. No fix with a spare flop has been run, so
the clock, reset and chain rule for a used flop is untried, and the floorplan check's spare rules cannot
yet run on a layout with used spares. The ECO's router took up 153 nets of release 1.1, 16 of them clock
nets, which moved the slow-corner skew by 1 ps. Mutants 7 and 108 survive, and no port shows them
(`doc/verification.rst`). Density was not checked. The block is about 1.5 times the planned cell count
because the kit has no full-adder cell and the lanes, the spreader and the reciprocal square root hold
thirteen 16x16 multipliers. The RTL of release 1.0 is frozen (see the specification's "RTL freeze"), and
release 1.1's changes to it stand as patches in `eco/`. `jtp` is the only level, so its own timing is its
flat timing.

## Views of each release

| Release | LEF and Liberty in the repository | Rebuilt by | Sign-off configuration |
|---|---|---|---|
| 1.0 | `views/` | `make views` | `signoff/jtp.toml` |
| 1.1 | `views/release_1.1/` | `make eco1-views` | `signoff/jtp_eco1.toml` |
| 1.2 | `views/release_1.2/` | `make eco2-views` | `signoff/jtp_eco2.toml` |

The GDS, netlists, SPEF and SDC of each release are written to `build/final/views/`,
`build/eco1/final/views/` and `build/eco2/final/views/`. The three releases have the same pins, outline
and abstract, and the scan chains of releases 1.1 and 1.2 hold 968 flops each (`doc/integration.rst`).

## Using the repository

The test command, which continuous integration runs from a clean checkout, is

    make ci

It runs the sign-off command's lock, design, testbench, coverage and mutant checks, synthesizes the RTL,
takes it through floorplan and placement, checks the floorplan and scan targets, proves the placed
netlist equal to the RTL and runs the early constraint checks on the placed design. It then applies the
release 1.1 patches (`make eco1-sources`), runs the sign-off command's lock, design and testbench checks
on them, reads both release 1.2 configurations and runs the lock and design checks of `jtp_eco2`.
`make signoff` rebuilds every stage of release 1.0 from a clean checkout to GDS, the routed ECO stage
included, applies the release 1.1 ECO (`make eco1`) and the release 1.2 ECO (`make eco2`), writes the
hand-off views of each release and runs the metal-only trial. It then runs the three sign-offs side by
side while the project's own checks run on each layout, and ends with the trial's sign-off, the
correlation checks of each release and the equivalence of the release 1.1 and 1.2 layout netlists with
the patched RTL. It ends with a non-zero status while the capacitance correlation misses (80 min on run
23). `doc/flow.rst` guides you through the stages.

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
| `flow/` | technology set-up, floorplan, power grid, scan, placement, clock tree, routing, ECO, spare-cell, metal-only fix and GDS stages |
| `scripts/` | the project's own checks and the studies of capacitance, detours and repair cells |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, layout flow guide, verification plan and design review |
| `runs/` | run table and run records |
| `views/` | the committed LEF and Liberty views of release 1.0 (`make views`), of release 1.1 in `views/release_1.1/` (`make eco1-views`) and of release 1.2 in `views/release_1.2/` (`make eco2-views`), with the digest of release 1.2's cells |
| `eco/` | the release 1.1 patches of RTL, model and testbench and the make rules that apply them, the make rules of the release 1.2 spare checks and of the metal-only fix stage |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
