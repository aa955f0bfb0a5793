# jtp: joint-transmission downlink precoder

`jtp` precodes one carrier of an eight-antenna TD-SCDMA base-station sector. For each downlink slot it
takes the uplink channel estimates of up to eight users, builds their combined responses, forms and
factors the block-Toeplitz system with a banked block Cholesky unit, solves both data fields, normalizes
the transmit power from the forward-solve energy and spreads the result into chips at 1.28 Mcps on
eight antennas, so that each handset only needs to despread. It is one flat level on IHP SG13G2 with
seven single-port SRAMs, clocked at 102.4 MHz at the slow corner (1.08 V, 125 C), with two complex
MAC lanes (`LANES = 2`).

![Release 2.1, the low-power release, with its spare groups marked in red (run 35)](doc/low_power_layout.png)

This is release 2.1, the low-power release of the compact derivative (sign-off level `jtp_low_power`). It
has release 1.3's function, registers and ports, and INFO.REVISION still reads 1. Its die, pin shapes, pin
order and supply straps are release 2.0's, so the chip takes it in release 2.0's place under the same
abstract (`doc/integration.rst`, "Release 2.1"). It draws 16.08 mW on the sustained workload at the typical
corner, 19.5% less than release 2.0's 19.98 mW, against a ceiling of 18.0 mW. A power report of release 2.0
(`make power-report`, `make activity-report`) found 3.59 mW in the spreader's turning ring of 640 flops,
which loads in every cycle of an air slot. The spreader's eight accumulators are now slots that load only
when they meet the adder, each behind a clock gate, and its chip bus and symbol registers are gated on
their loads (`eco/low_power_rtl.patch` on release 1.3's sources, `doc/specification.rst`, "Low-power
release"). The layout recovers power after the clock tree down to a setup floor of 0.70 ns, with stage
margins derived from the level's own extraction (`doc/flow.rst`, "Low-power release"). Releases 1.0 to 2.0
stay as they were and still build. Figures come from run 35, which cloned commit cb8d7e1 into a new folder
with an empty build folder and an empty home folder, rebuilt releases 1.0 to 2.1 and signed off all six,
unless the last column names another record (`runs/19_release_2_1.rst`). The commits after cb8d7e1 change
documents, records and `tools/README.rst`, and add the report of the new gates' enable slack
(`make low-power-gate-enables`).

## Targets and results

| Target | Limit | Release 2.1 | Source |
|---|---|---|---|
| Power, typical corner, whole sustained workload | <= 18.0 mW, over >= 3,250,000 ns | 16.08 mW over 3,380,257 ns (release 2.0: 19.98 mW) | sign-off power, run 35 |
| Core clock, slow corner, 5% OCV, 0.3 ns setup and 50 ps hold uncertainty | 9.765625 ns, slack >= 0 | setup +0.973 ns, hold +0.083 ns over both modes and three corners | sign-off slack, run 35 |
| Port budgets (est 3.9, sym 4.9, strobes 3.9, chips 5.3, register port 18 ns) | as stated | met | sign-off sdc and slack, run 35 |
| Throughput, worst slot of the sustained workload | <= 48,000 cycles (96,000/LANES), <= 69,120 | 31,836 cycles at LANES = 2 | testbench `+test=workload`, run 35 |
| Outline | release 2.0's die, 3,399,000 to 3,400,400 um2 | 2181.44 x 1558.46 um, 3,399,687 um2; pins, pin order and outline equal to release 2.0's | sign-off goals and frozen, run 35 |
| Clock insertion delay / skew over every clk sink, SRAMs included | <= 2.7 ns / <= 0.6 ns | slow 1.952 / 0.375 ns, fast 0.969 / 0.214 ns | `make low-power-checks`, run 35 |
| Core flops behind clock gates | >= 90% | 98.5% (the 80 spare flops left out) | `make low-power-checks`, run 35 |
| Idle standard-cell power | <= 15% of full load | 12.7% (1.647 against 12.958 mW, typical corner, routed and extracted) | `make low-power-checks`, run 35 |
| Static IR drop | <= 2% per rail | 0.035% (0.42 mV), fed at the block's TopMetal1 pins | sign-off ir, run 35 |
| Estimated net capacitance within 10% of extracted | 90% of nets > 100 um | **46.0% of 7,706 nets, open** | `make low-power-correlation`, run 35 |
| 200 worst endpoints: extracted setup slack vs estimate less margin | none below | none below, with the level's margins | `make low-power-correlation`, run 35 |
| DRC and LVS with the kit's decks | clean | clean | sign-off drc and lvs, run 35 |
| Coverage / mutants | 90% / 26 of 30 and 14 of 20 | 99.3% lines, 98.0% branches / 29 of 30 and 17 of 20 | sign-off coverage and mutants, run 35 |
| Cells | about 32,000 planned, at most 64,000 logic cells | 47,615 logic cells; 63,022 placed, 858 of them spare in 40 groups | sign-off size and placement, run 35 |
| Spare groups | every row point within 200 um of a group | worst 192.3 um; group masters still the tree's leaf buffer and hold repair's delay cell | `make low-power-checks`, run 35 |
| Scan chains | lengths differ by at most one | chains 0 and 1 969 flops, the other six 968; shift passes on all eight | `make low-power-checks`, run 35 |

Release 2.0 (run 29, commit 120dbcc, `runs/18_release_2_0.rst`) met the same targets but power, and
releases 1.0 to 1.3 (runs 19 to 25) on the outline of 2413.28 x 1721.00 um. Run 35's verdicts, the last
from the release run of `jtp_low_power`, which ran beside the second wave of sign-offs:

    SIGNOFF PASS jtp: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS jtp_eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS jtp_eco2: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS jtp_eco3: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS jtp_compact: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS jtp_low_power: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS jtp_low_power: 32 passed; not applicable: levels, faults        (--release)

Closed in this release: the power ceiling, from fixes that a power report and an activity report of
release 2.0 support; release 2.0's die, pins and abstract, held by the sign-off's frozen check; stage
margins and a recovery floor derived from the level's own extraction; the own checks in their release 2.0
form with the level's targets, each seen to fail on a bad input; six sign-offs in `make signoff`; coverage
and mutants in CI on the only RTL that changes.

Open: the sign-off command passes all six levels, but the block is **not signed off at every target**.
The capacitance correlation, a target that the command does not measure, misses on every release and
stands in `signoff/pending`. Three estimates were tried: the platform's table (29.6%), a per-layer table
fitted to this block (45.8%) and the router's estimate from the extraction rules (38.8%). A study of the
extracted capacitance (`make cap-spread`) bounds any estimate of that form: a per-layer table on the exact
routed lengths reaches 33.5%, or 59.6% with the routed wire density added (run 13). The cause is the
coupling to neighbouring nets, from 3% to 48% of a long net's capacitance. The power recovery after the
clock tree saved only about 0.3%. The spreader's multiplier operands, the SRAM chip enables and hold
repair were left as they were, because the report showed little to gain there. Density rules and the
kit's extra DRC rules were not run on release 2.1. Mutants 7 and 108 survive, and no port shows them, and
a mutant that held the chip bus's or `symbol_next`'s new clock gate on would survive too, since it changes
power alone (`doc/verification.rst`, "Release 2.1"). The block is about 1.5 times the planned cell count
because the kit has no full-adder cell and the lanes, the spreader and the reciprocal square root hold
thirteen 16x16 multipliers. The RTL of release 1.0 is frozen (see the specification's "RTL freeze"), and
the changes of releases 1.1, 1.3 and 2.1 stand as patches in `eco/`. Every level is a single flat level,
so its own timing is its flat timing.

## Views of each release

| Release | LEF and Liberty in the repository | Rebuilt by | Sign-off configuration |
|---|---|---|---|
| 1.0 | `views/` | `make views` | `signoff/jtp.toml` |
| 1.1 | `views/release_1.1/` | `make eco1-views` | `signoff/jtp_eco1.toml` |
| 1.2 | `views/release_1.2/` | `make eco2-views` | `signoff/jtp_eco2.toml` |
| 1.3 | `views/release_1.3/` | `make eco3-views` | `signoff/jtp_eco3.toml` |
| 2.0 | `views/release_2.0/` | `make compact-views` | `signoff/jtp_compact.toml` |
| 2.1 | `views/release_2.1/` | `make low-power-views` | `signoff/jtp_low_power.toml` |

The GDS, netlists, SPEF and SDC of each release are written to `build/final/views/`,
`build/eco1/final/views/`, `build/eco2/final/views/`, `build/eco3/final/views/`,
`build/compact/final/views/` and `build/low_power/final/views/`. Releases 1.0 to 1.3 have the same pins, outline and abstract. Release 2.0 has
a smaller outline with the same pins in the same order, so its abstract differs under the same cell name. Release 2.1 has release 2.0's abstract but for the pins' antenna figures. The scan chains of releases 1.1 and 1.2 hold 968 flops each, and in
release 1.3 chains 2 and 3 hold 969, in releases 2.0 and 2.1 chains 0 and 1 (`doc/integration.rst`).

## Using the repository

The test command, which continuous integration runs from a clean checkout, is

    make ci

It applies the release 1.1, 1.3 and 2.1 patches (`make low-power-sources`) and starts two jobs in the
background: the sign-off command's lock, design, testbench, coverage and mutant checks on release 2.1,
the only RTL that changes, and its lock, design and testbench checks of releases 1.0 to 2.0 (lock and
design for `jtp_eco2`). Meanwhile it reads every configuration, synthesizes the RTL, takes it through
floorplan and placement, checks the floorplan and scan targets, proves the placed netlist equal to the RTL
and runs the early constraint checks on the placed design. Then it takes release 2.1 through its
floorplan, pin, placement and spare stages, checks its floorplan, scan and spare targets on the placed
database, proves its placed netlist equal to its patched RTL and runs the early constraint checks on it.
Release 1.0's coverage and mutants and release 2.0's placement checks judge sources and layouts that no
longer change, so they left CI to keep it within 20 minutes and run in `make signoff` (CI took 11 min
38 s on a clean clone of commit cb8d7e1 with an empty home folder, with run 35 beside it). `make signoff`
rebuilds every stage of release 1.0 from a clean checkout to GDS, the routed ECO stage included, applies
the release 1.1 ECO (`make eco1`), the release 1.2 ECO (`make eco2`) and the release 1.3 fix (`make eco3`),
builds release 2.0 (`make compact`) and release 2.1 (`make low-power`), writes the hand-off views of each
release and runs the metal-only trial. It then runs the six sign-offs in the background, as many at a time
as the machine's cores and memory allow (three at three threads each on 15 cores and 47 GB), while the
project's own checks run on each layout, and ends with the trial's sign-off, the correlation checks of
each release and the equivalence of the release 1.1, 1.2, 1.3, 2.0 and 2.1 layout netlists with their
RTL. It ends with a non-zero status while the capacitance correlation misses (143 min on run 35).
`doc/flow.rst` guides you through the stages.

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
| `flow/` | technology set-up, floorplan, power grid, scan, placement, clock tree, routing, ECO, spare-cell, metal-only fix and GDS stages; in `flow/compact/` the derivative's settings, pin and spare stages, make rules and own checks; in `flow/low_power/` those of release 2.1, with its recovery stage |
| `scripts/` | the project's own checks, the power and activity reports, and the studies of capacitance, detours and repair cells |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, layout flow guide, verification plan and design review |
| `runs/` | run table and run records |
| `views/` | the committed LEF and Liberty views of release 1.0 (`make views`), of release 1.1 in `views/release_1.1/` (`make eco1-views`), of release 1.2 in `views/release_1.2/` (`make eco2-views`), with the digest of release 1.2's cells, of release 1.3 in `views/release_1.3/` (`make eco3-views`) of release 2.0 in `views/release_2.0/` (`make compact-views`) and of release 2.1 in `views/release_2.1/` (`make low-power-views`) |
| `eco/` | the release 1.1 and 1.3 patches of RTL, model and testbench, the release 2.1 patch of the RTL and the make rules that apply them, the release 1.3 fix file, the make rules of the spare checks, of the release 1.3 checks and of the metal-only fix stage |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
