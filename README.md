# jtp: joint-transmission downlink precoder

`jtp` precodes one carrier of an eight-antenna TD-SCDMA base-station sector. For each downlink slot it
takes the uplink channel estimates of up to eight users, builds their combined responses, forms and
factors the block-Toeplitz system with a banked block Cholesky unit, solves both data fields, normalizes
the transmit power from the forward-solve energy and spreads the result into chips at 1.28 Mcps on
eight antennas, so that each handset only needs to despread. It is one flat level on IHP SG13G2 with
seven single-port SRAMs, clocked at 102.4 MHz at the slow corner (1.08 V, 125 C), with two complex
MAC lanes (`LANES = 2`).

![Release 2.2 with its spare groups marked in red (run 36)](doc/bugfix_layout.png)

This is release 2.2 (sign-off level `jtp_bugfix`), release 2.1 with five faults of the RTL mended. It
replaces release 2.1 in the chip under the same abstract, with the same registers and ports, and
INFO.REVISION still reads 1 (`doc/integration.rst`, "Release 2.2"). The mends are `eco/bugfix_rtl.patch`
on release 2.1's sources, and the testbench's tests of them are `eco/bugfix_tb.patch`:

- a ready slot at diff 128 is discarded, as every diff from 128 to 255 is,
- chip_slot_ready is high from the first cycle in which a ready slot with diff 0 waits, so a slot strobe
  in the cycle after the slot became ready puts it on air,
- SLOT_CYCLES counts to the ready cycle, both counted, one less than before,
- a read cut by rst_n returns the register's value, and its acknowledge can reach you during the reset,
- a write cut by reg_rst_n takes effect as written or not at all.

Releases 1.0 to 2.1 carry all five faults and stay as they were. Their views and sign-off configurations
stay in the repository, and their stages, ECO scripts and metal-only fix scripts stay in the tree, but
neither `make signoff` nor CI runs them. They are built and signed off by `make signoff` at commit 92dbf48
(run 35 on commit cb8d7e1, `runs/19_release_2_1.rst`).

Release 2.2 is signed off: run 37, the release run from a fresh clone of commit 1822211, rebuilt run 36's
layout byte for byte and gave `SIGNOFF PASS jtp_bugfix: 31 passed`, and the release sign-off (`--release`)
gave `SIGNOFF PASS jtp_bugfix: 32 passed` with every recorded figure compared (`runs/20_release_2_2.rst`).

## Targets and results

| Target | Limit | Release 2.2 (runs 36 and 37) | Source |
|---|---|---|---|
| Power, typical corner, whole sustained workload | <= 18.0 mW, over >= 3,250,000 ns | 15.84 mW (release 2.1: 16.08 mW) | sign-off power, run 37 |
| Core clock, slow corner, 5% OCV, 0.3 ns setup and 50 ps hold uncertainty | 9.765625 ns, slack >= 0 | setup +1.181 ns, hold +0.079 ns | sign-off slack, run 37 |
| Port budgets (est 3.9, sym 4.9, strobes 3.9, chips 5.3, register port 18 ns) | as stated | met | sign-off sdc and slack, run 37 |
| Throughput, worst slot of the sustained workload | <= 48,000 cycles (96,000/LANES), <= 69,120 | 31,835 cycles at LANES = 2 | testbench `+test=workload`, sign-off bench, run 37 |
| Outline | release 2.1's die, pins and pin order | equal to release 2.1's | sign-off frozen, run 37 |
| Clock insertion delay / skew over every clk sink, SRAMs included | <= 2.7 ns / <= 0.6 ns | slow 2.002 / 0.481 ns, fast 0.969 / 0.271 ns | `make bugfix-checks`, run 37 |
| Core flops behind clock gates | >= 90% | 98.5% (the 80 spare flops left out) | `make bugfix-checks`, run 37 |
| Idle standard-cell power | <= 15% of full load | 12.3% (1.561 against 12.718 mW) | `make bugfix-checks`, run 37 |
| Static IR drop | <= 2% per rail | 0.030% on VDD, 0.041% on VSS | sign-off ir, run 37 |
| Estimated net capacitance within 10% of extracted | 90% of nets > 100 um | **48.5% of 7,945 nets, open** (release 2.1: 46.0%) | `make bugfix-correlation`, run 37 |
| DRC and LVS with the kit's decks | clean | clean | sign-off drc and lvs, run 37 |
| Spare groups | every row point within 200 um of a group | worst 193.1 um | `make bugfix-checks`, run 37 |
| Scan chains | lengths differ by at most one | chains 0 and 1 969 flops, the other six 968; shift passes on all eight | `make bugfix-checks`, run 37 |

Release 2.1 (run 35, commit cb8d7e1) was signed off at every level that the command judges, with the
verdict `SIGNOFF PASS jtp_low_power: 32 passed` from its release run, and releases 1.0 to 2.0 before it
(`runs/19_release_2_1.rst`).

Open on release 2.2: the capacitance correlation misses, as on every release, and stands in
`signoff/pending`, because the coupling to neighbouring nets, from 3% to 48% of a long net's capacitance,
is not in any estimate of the router's form (run 13). `make signoff` therefore ends with a non-zero status
from the correlation step alone. Density rules were not run. The kit's extra DRC rules ran once on release
2.2's GDS, outside the release run, and found no marker (`make bugfix-extra-drc`). The new reset tests
watch the crossing inside the block only with the watcher of the own checks (`make
bugfix-crossing-watch`), since the sign-off's testbench stays on the ports, and in zero-delay simulation
fault 5 shows at the ports only as a harmless read. The sign-off's mutant draw leaves five survivors (7,
96, 99, 102 and 108), answered or listed in `doc/verification.rst`. The RTL of release 1.0 is frozen (see
the specification's "RTL freeze"), and the changes of releases 1.1, 1.3, 2.1 and 2.2 stand as patches in
`eco/`. Every level is a single flat level, so its own timing is its flat timing.

## Views of each release

| Release | LEF and Liberty in the repository | Rebuilt by | Sign-off configuration |
|---|---|---|---|
| 1.0 | `views/` | `make views` | `signoff/jtp.toml` |
| 1.1 | `views/release_1.1/` | `make eco1-views` | `signoff/jtp_eco1.toml` |
| 1.2 | `views/release_1.2/` | `make eco2-views` | `signoff/jtp_eco2.toml` |
| 1.3 | `views/release_1.3/` | `make eco3-views` | `signoff/jtp_eco3.toml` |
| 2.0 | `views/release_2.0/` | `make compact-views` | `signoff/jtp_compact.toml` |
| 2.1 | `views/release_2.1/` | `make low-power-views` | `signoff/jtp_low_power.toml` |
| 2.2 | `views/release_2.2/` | `make bugfix-views` | `signoff/jtp_bugfix.toml` |

The GDS, netlists, SPEF and SDC of each release are written to `build/final/views/`,
`build/eco1/final/views/`, `build/eco2/final/views/`, `build/eco3/final/views/`,
`build/compact/final/views/`, `build/low_power/final/views/` and `build/bugfix/final/views/`. Releases 1.0 to 1.3 have the same pins, outline and abstract. Release 2.0 has
a smaller outline with the same pins in the same order, so its abstract differs under the same cell name. Releases 2.1 and 2.2 have release 2.0's abstract but for the pins' antenna figures. The scan chains of releases 1.1 and 1.2 hold 968 flops each, and in
release 1.3 chains 2 and 3 hold 969, in releases 2.0 to 2.2 chains 0 and 1 (`doc/integration.rst`).

## Using the repository

The test command, which continuous integration runs from a clean checkout, is

    make ci

It applies the release 1.1, 1.3, 2.1 and 2.2 patches (`make bugfix-sources`) and starts the sign-off
command's lock, design, testbench, coverage and mutant checks on release 2.2 in the background. Meanwhile
it runs the five new tests on release 2.1's RTL, each of which must fail with its own error line (`make
bugfix-tests-unmended`), runs the resets run with the crossing watcher on the mended RTL (`make
bugfix-crossing-watch`), takes release 2.2 through its floorplan, pin, placement and spare stages, checks
its floorplan, scan and spare targets, proves its placed netlist equal to its RTL and runs the early
constraint checks on it. `make signoff` builds release 2.2 and, as the abstract that it must keep,
release 2.1's layout, writes release 2.2's views, runs its sign-off (eight threads) while the own checks
run, and ends with the layout equivalence, the correlation figures and the enable slack of the new clock
gates. It ends with a non-zero status while the capacitance correlation misses. `doc/flow.rst` guides you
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
| `tb/` | the top-level testbench and the benches of the own checks (release 2.2 adds the crossing watcher by its patch) |
| `model/` | the bit-true model, the vector generator and the accuracy study |
| `tests/cases/` | generated test vectors and the bad inputs of the own checks |
| `constraints/` | constraints of the `func` and `shift` modes |
| `flow/` | technology set-up, floorplan, power grid, scan, placement, clock tree, routing, ECO, spare-cell, metal-only fix and GDS stages; in `flow/compact/` the derivative's settings, pin and spare stages, make rules and own checks; in `flow/low_power/` those of release 2.1, with its recovery stage, and in `flow/bugfix/` the make rules and own checks of release 2.2 |
| `scripts/` | the project's own checks, the power and activity reports, and the studies of capacitance, detours and repair cells |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, layout flow guide, verification plan and design review |
| `runs/` | run table and run records |
| `views/` | the committed LEF and Liberty views of release 1.0 (`make views`), of release 1.1 in `views/release_1.1/` (`make eco1-views`), of release 1.2 in `views/release_1.2/` (`make eco2-views`), with the digest of release 1.2's cells, of release 1.3 in `views/release_1.3/` (`make eco3-views`) of release 2.0 in `views/release_2.0/` (`make compact-views`) of release 2.1 in `views/release_2.1/` (`make low-power-views`) and of release 2.2 in `views/release_2.2/` (`make bugfix-views`) |
| `eco/` | the release 1.1 and 1.3 patches of RTL, model and testbench, the release 2.1 patch of the RTL, the release 2.2 patches of RTL and testbench with the check of the new tests on the unmended RTL, the make rules that apply them, the release 1.3 fix file, the make rules of the spare checks, of the release 1.3 checks and of the metal-only fix stage |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
