# jtp: joint-transmission downlink precoder

`jtp` precodes one carrier of an eight-antenna TD-SCDMA base-station sector. For each downlink slot it
takes the uplink channel estimates of up to eight users, builds their combined responses, forms and
factors the block-Toeplitz system with a banked block Cholesky unit, solves both data fields, normalizes
the transmit power from the forward-solve energy and spreads the result into chips at 1.28 Mcps on
eight antennas, so that each handset only needs to despread. It is one flat level on IHP SG13G2 with
seven single-port SRAMs, clocked at 102.4 MHz at the slow corner (1.08 V, 125 C), with two complex
MAC lanes (`LANES = 2`).

![Release 1.3, the spare cells of the fix marked in red (run 24, whose layout run 25 rebuilt exactly)](doc/eco3_layout.png)

This is release 1.3. It adds STATUS[24] LOST, a sticky flag that a slot became ready while the GAIN of
the slot before it was unread, and INFO[11:8] REVISION, which reads 1 (`doc/interface.rst`, "LOST and
REVISION"). Software checks REVISION before it relies on LOST, since releases 1.0 to 1.2 read 0 there.
The change was made on the routed layout of release 1.2 in the metal and via layers alone, from 24 of its
spare cells (20 gates, 2 flops and 2 taps in groups g30, g31 and g33), with every cell and filler of
release 1.2 kept at its place (`flow/metal_fix.tcl` with `eco/eco3_fix.tcl`; `runs/17_release_1_3.rst`).
Release 1.2 added the 49 spare groups, release 1.1 the GAIN register at 0x018. Figures come from run 25,
which cloned commit 634bb1d into a new folder with an empty build folder and an empty home folder,
rebuilt releases 1.0 to 1.2, applied the release 1.3 fix and signed off all four, unless the last column
names another record. The commits after 634bb1d change documents and records only.

## Targets and results

| Target | Limit | Release 1.3 | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.3 ns setup and 50 ps hold uncertainty | 9.765625 ns, slack >= 0 | setup +1.448 ns, hold +0.070 ns over both modes and three corners | sign-off slack, run 25 |
| Port budgets (est 3.9, sym 4.9, strobes 3.9, chips 5.3, register port 18 ns) | as stated | met | sign-off sdc and slack, run 25 |
| Throughput, worst slot of the sustained workload | <= 48,000 cycles (96,000/LANES), <= 69,120 | 31,836 cycles at LANES = 2 | testbench `+test=workload`, run 25 |
| Outline at RTL freeze | die 4,150,000 to 4,153,300 um2 | 2413.28 x 1721.00 um, 4,153,254.88 um2, unchanged from release 1.0 | sign-off goals and frozen, run 25 |
| Clock insertion delay / skew over every clk sink, SRAMs included | <= 2.7 ns / <= 0.6 ns | slow 2.117 / 0.433 ns, fast 0.993 / 0.192 ns; the sign-off reads 1.995 / 0.217 ns | `make eco3-checks`, run 25 |
| Core flops behind clock gates | >= 90% | 98.5% (the 2 used spare flops counted, the 96 others left out) | `make eco3-checks`, run 25 |
| Idle standard-cell power | <= 15% of full load | 10.3% (1.712 against 16.606 mW, typical corner, routed and extracted) | `make eco3-checks`, run 25 |
| Static IR drop | <= 2% per rail | 0.036% (0.44 mV), fed at the block's TopMetal1 pins | sign-off ir, run 25 |
| Estimated net capacitance within 10% of extracted | 90% of nets > 100 um | **44.3% of 7,310 nets, open** | `make eco3-correlation`, run 25 |
| 200 worst endpoints: extracted setup slack vs estimate less margin | none below | none below | `make eco3-correlation`, run 25 |
| DRC and LVS with the kit's decks | clean | clean | sign-off drc and lvs, run 25 |
| Coverage / mutants | 90% / 26 of 30 and 14 of 20 | 99.3% lines, 98.0% branches / 29 of 30 and 17 of 20 | sign-off coverage and mutants, run 25 |
| Cells | about 32,000 planned, at most 64,000 logic cells | 47,325 logic cells; 62,488 placed, 1,078 of them spare (24 now used) | sign-off size and placement, run 25 |
| Fix: cells of release 1.2 added / removed / moved / resized, nets routed again | 0 / 0 / 0 / 0, <= 106 | 0 / 0 / 0 / 0, 55; base layers 0 changes | sign-off frozen and goals, run 25 |
| Scan chains after the fix | lengths differ by at most one | chains 2 and 3 969 flops, the other six 968; shift passes on all eight | `make eco3-checks`, run 25 |
| Power, typical corner, sustained workload | none stated | 20.3 mW | sign-off power, run 25 |

Release 1.2 (run 23, commit 50566ce, `runs/16_release_1_2.rst`), release 1.1 (run 21, commit 357e969,
`runs/15_release_1_1.rst`) and release 1.0 (run 19, commit 4b7f030, `runs/14_release.rst`) met the same
targets, and run 25 rebuilt all three byte for byte. Run 25's verdicts:

    SIGNOFF PASS jtp: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS jtp_eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS jtp_eco2: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS jtp_eco3: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS jtp_eco3: 32 passed; not applicable: levels, faults        (--release)

Closed in this release: STATUS.LOST and INFO.REVISION, specified in `doc/interface.rst` and
`doc/specification.rst` ("Release 1.3 fix"), reviewed twice (`doc/design_review.rst`), written as patches
in `eco/`, tested in the testbench's gain sweep run and made in metal alone; the first fix with spare
flops, which tried the specification's clock, reset and chain rule; the metal-only fix stage now stops on a
negative slack of a touched net in either mode and lists the nets that the router took up; the floorplan
check's spare rules read the list of used spares.

Open: the sign-off command passes all four releases, but the block is **not signed off at every
target**. The capacitance correlation, a target that the command does not measure, misses and stands in
`signoff/pending`. Three estimates were tried: the platform's table (29.6%), a per-layer table fitted to
this block (45.8%) and the router's estimate from the extraction rules (38.8%). A study of the extracted
capacitance (`make cap-spread`) bounds any estimate of that form: a per-layer table on the exact routed
lengths reaches 33.5%, or 59.6% with the routed wire density added (run 13). The cause is the coupling to
neighbouring nets, from 3% to 48% of a long net's capacitance. Density and the kit's extra DRC rules were
not run on release 1.3 (the extra rules gave 0 markers on release 1.2). Mutants 7 and 108 survive, and no
port shows them (`doc/verification.rst`). The block is about 1.5 times the planned cell count because the
kit has no full-adder cell and the lanes, the spreader and the reciprocal square root hold thirteen 16x16
multipliers. The RTL of release 1.0 is frozen (see the specification's "RTL freeze"), and the changes of
releases 1.1 and 1.3 stand as patches in `eco/`. `jtp` is the only level, so its own timing is its flat
timing.

## Views of each release

| Release | LEF and Liberty in the repository | Rebuilt by | Sign-off configuration |
|---|---|---|---|
| 1.0 | `views/` | `make views` | `signoff/jtp.toml` |
| 1.1 | `views/release_1.1/` | `make eco1-views` | `signoff/jtp_eco1.toml` |
| 1.2 | `views/release_1.2/` | `make eco2-views` | `signoff/jtp_eco2.toml` |
| 1.3 | `views/release_1.3/` | `make eco3-views` | `signoff/jtp_eco3.toml` |

The GDS, netlists, SPEF and SDC of each release are written to `build/final/views/`,
`build/eco1/final/views/`, `build/eco2/final/views/` and `build/eco3/final/views/`. The four releases have
the same pins, outline and abstract. The scan chains of releases 1.1 and 1.2 hold 968 flops each, and in
release 1.3 chains 2 and 3 hold 969 (`doc/integration.rst`).

## Using the repository

The test command, which continuous integration runs from a clean checkout, is

    make ci

It runs the sign-off command's lock, design, testbench, coverage and mutant checks, synthesizes the RTL,
takes it through floorplan and placement, checks the floorplan and scan targets, proves the placed
netlist equal to the RTL and runs the early constraint checks on the placed design. It then applies the
release 1.1 patches (`make eco1-sources`), runs the sign-off command's lock, design and testbench checks
on them, reads both release 1.2 configurations, runs the lock and design checks of `jtp_eco2`, applies the
release 1.3 patches (`make eco3-sources`), reads `signoff/jtp_eco3.toml` and runs its lock, design and
testbench checks (under 14 minutes in all on a clean clone). `make signoff` rebuilds every stage of
release 1.0 from a clean checkout to GDS, the routed ECO stage included, applies the release 1.1 ECO
(`make eco1`), the release 1.2 ECO (`make eco2`) and the release 1.3 fix (`make eco3`), writes the
hand-off views of each release and runs the metal-only trial. It then runs the four sign-offs side by
side while the project's own checks run on each layout, and ends with the trial's sign-off, the
correlation checks of each release and the equivalence of the release 1.1, 1.2 and 1.3 layout netlists
with their RTL. It ends with a non-zero status while the capacitance correlation misses (77 min on run
25). `doc/flow.rst` guides you through the stages.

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
| `views/` | the committed LEF and Liberty views of release 1.0 (`make views`), of release 1.1 in `views/release_1.1/` (`make eco1-views`), of release 1.2 in `views/release_1.2/` (`make eco2-views`), with the digest of release 1.2's cells, and of release 1.3 in `views/release_1.3/` (`make eco3-views`) |
| `eco/` | the release 1.1 and 1.3 patches of RTL, model and testbench and the make rules that apply them, the release 1.3 fix file, the make rules of the spare checks, of the release 1.3 checks and of the metal-only fix stage |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
