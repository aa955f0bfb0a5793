# jtp: joint-transmission downlink precoder

`jtp` precodes one carrier of an eight-antenna TD-SCDMA base-station sector. For each downlink slot it
takes the uplink channel estimates of up to eight users, builds their combined responses, forms and
factors the block-Toeplitz system with a banked block Cholesky unit, solves both data fields, normalizes
the transmit power from the forward-solve energy and spreads the result into chips at 1.28 Mcps on
eight antennas, so that each handset only needs to despread. It is one flat level on IHP SG13G2 with
seven single-port SRAMs, clocked at 102.4 MHz at the slow corner (1.08 V, 125 C), with two complex
MAC lanes (`LANES = 2`).

![Routed block, run 18](doc/layout.png)

This is release 1.1. It adds the read-only register GAIN at 0x018, which gives the gain of the last
processed slot (G, eg and the slot number, see `doc/interface.rst`), so that software can keep transmit
power records. Release 1.0 used the gain inside the block only. The register was added by a functional
ECO on the routed layout of release 1.0: the RTL, scripts and layout of release 1.0 stay as they are, the
changes of RTL, model and testbench are patches in `eco/`, and `flow/eco1.tcl` added 62 cells to the
routed database without moving, resizing or removing any of release 1.0's (`runs/15_release_1_1.rst`,
with the picture `doc/eco1_layout.png`). Figures come from run 21, which cloned commit 357e969 into a
new folder with an empty build folder and an empty home folder, rebuilt release 1.0, applied the ECO and
signed off both releases, unless the last column names another record. The commits after 357e969
change documents and records only, apart from one more own check on the ECO layout (the four-state check
on its netlist), which passed on run 20's identical layout.

## Targets and results

| Target | Limit | Release 1.1 | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.3 ns setup and 50 ps hold uncertainty | 9.765625 ns, slack >= 0 | setup +1.449 ns, hold +0.070 ns over both modes and three corners | sign-off slack, run 21 |
| Port budgets (est 3.9, sym 4.9, strobes 3.9, chips 5.3, register port 18 ns) | as stated | met | sign-off sdc and slack, run 21 |
| Throughput, worst slot of the sustained workload | <= 48,000 cycles (96,000/LANES), <= 69,120 | 31,836 cycles at LANES = 2 | testbench `+test=workload`, run 21 |
| Outline at RTL freeze | die 4,150,000 to 4,153,300 um2 | 2413.28 x 1721.00 um, 4,153,254.88 um2, unchanged from release 1.0 | sign-off goals and frozen, run 21 |
| Clock insertion delay / skew over every clk sink, SRAMs included | <= 2.7 ns / <= 0.6 ns | slow 2.117 / 0.433 ns, fast 0.993 / 0.192 ns; the sign-off reads 1.995 / 0.217 ns | `make eco1-checks`, run 21 |
| Core flops behind clock gates | >= 90% | 98.6% | `make eco1-checks`, run 21 |
| Idle standard-cell power | <= 15% of full load | 10.3% (1.705 against 16.594 mW, typical corner, routed and extracted) | `make eco1-checks`, run 21 |
| Static IR drop | <= 2% per rail | 0.036% (0.44 mV), fed at the block's TopMetal1 pins | sign-off ir, run 21 |
| Estimated net capacitance within 10% of extracted | 90% of nets > 100 um | **44.3% of 7,291 nets, open** | `make eco1-correlation`, run 21 |
| 200 worst endpoints: extracted setup slack vs global-route slack less margin | none below | none below (0.42 ns margin) | `make eco1-correlation`, run 21 |
| DRC and LVS with the kit's decks | clean | clean | sign-off drc and lvs, run 21 |
| Coverage / mutants | 90% / 26 of 30 and 14 of 20 | 99.3% lines, 98.0% branches / 29 of 30 and 17 of 20 | sign-off coverage and mutants, run 21 |
| Cells | about 32,000 planned, at most 64,000 logic cells | 47,330 synthesized logic cells; 61,410 placed | sign-off size and placement, run 21 |
| ECO: cells of release 1.0 moved / added / nets routed again | 0 / <= 124 / <= 604 | 0 / 62 (none resized or removed) / 323 | sign-off frozen and goals, run 21 |
| Power, typical corner, sustained workload | none stated | 20.3 mW | sign-off power, run 21 |

Release 1.0 (run 19, commit 4b7f030, `runs/14_release.rst`) met the same targets with the same figures
within a few picoseconds and microwatts, and run 21 rebuilt it byte for byte. Run 21's verdicts:

    SIGNOFF PASS jtp: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS jtp_eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS jtp_eco1: 32 passed; not applicable: levels, faults        (--release)

Closed in this release: the register GAIN, specified in `doc/specification.rst` and `doc/interface.rst`,
tested after every slot of every testbench run and at the ends of its range, reviewed twice
(`doc/design_review.rst`), added by ECO and signed off with the frozen check against release 1.0.

Open: the sign-off command passes both releases, but the block is **not signed off at every target**.
The capacitance correlation, a target that the command does not measure, misses and stands in
`signoff/pending`. Three estimates were tried: the platform's table (29.6%), a per-layer table fitted to
this block (45.8%) and the router's estimate from the extraction rules (38.8%). A study of the extracted
capacitance (`make cap-spread`) bounds any estimate of that form: a per-layer table on the exact routed
lengths reaches 33.5%, or 59.6% with the routed wire density added (run 13). The cause is the coupling to
neighbouring nets, from 3% to 48% of a long net's capacitance. Mutants 7 and 108 survive, and no port
shows them (`doc/verification.rst`). A hold miss between two cells of release 1.0 could not be repaired
after the ECO, since those cells are dont_touch; none arose. The block is about 1.5 times the planned
cell count because the kit has no full-adder cell and the lanes, the spreader and the reciprocal square
root hold thirteen 16x16 multipliers. The RTL of release 1.0 is frozen (see the specification's "RTL
freeze"), and release 1.1's changes to it stand as patches in `eco/`. `jtp` is the only level, so its
own timing is its flat timing.

## Views of each release

| Release | LEF and Liberty in the repository | Rebuilt by | Sign-off configuration |
|---|---|---|---|
| 1.0 | `views/` | `make views` | `signoff/jtp.toml` |
| 1.1 | `views/release_1.1/` | `make eco1-views` | `signoff/jtp_eco1.toml` |

The GDS, netlists, SPEF and SDC of each release are written to `build/final/views/` and
`build/eco1/final/views/`. Both releases have the same pins and outline, and release 1.1's scan chains
hold 968 flops each (`doc/integration.rst`).

## Using the repository

The test command, which continuous integration runs from a clean checkout, is

    make ci

It runs the sign-off command's lock, design, testbench, coverage and mutant checks, synthesizes the RTL, takes it
through floorplan and placement, checks the floorplan and scan targets, proves the placed netlist equal
to the RTL and runs the early constraint checks on the placed design. It then applies the release 1.1
patches (`make eco1-sources`) and runs the sign-off command's lock, design and testbench checks on them.
`make signoff` rebuilds every stage of release 1.0 from a clean checkout to GDS, the routed ECO stage
included, applies the release 1.1 ECO (`make eco1`), and for each release writes the hand-off views,
runs the project's own checks, the whole sign-off and the correlation checks, and for release 1.1 the
equivalence of the layout netlist with the patched RTL. It ends with a non-zero status while the
capacitance correlation misses. `doc/flow.rst` guides you
through the stages.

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
| `flow/` | technology set-up, floorplan, power grid, scan, placement, clock tree, routing, ECO and GDS stages |
| `scripts/` | the project's own checks and the studies of capacitance, detours and repair cells |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, layout flow guide, verification plan and design review |
| `runs/` | run table and run records |
| `views/` | the committed LEF and Liberty views of release 1.0 (`make views`), and of release 1.1 in `views/release_1.1/` (`make eco1-views`) |
| `eco/` | the release 1.1 patches of RTL, model and testbench, and the make rules that apply them |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
