# jtp: joint-transmission downlink precoder

`jtp` precodes one carrier of an eight-antenna TD-SCDMA base-station sector. For each downlink slot it
takes the uplink channel estimates of up to eight users, builds their combined responses, forms and
factors the block-Toeplitz system with a banked block Cholesky unit, solves both data fields, normalizes
the transmit power from the forward-solve energy and spreads the result into chips at 1.28 Mcps on
eight antennas, so that each handset only needs to despread. It is one flat level on IHP SG13G2 with
seven single-port SRAMs, clocked at 102.4 MHz at the slow corner (1.08 V, 125 C), with two complex
MAC lanes (`LANES = 2`).

![Placed block, run 12](doc/layout.png)

## Targets and results

Figures are from run 12 (`runs/09_clean_signoff.rst`), a clean rebuild from a fresh checkout, unless the
last column names another record. Run 13 (`runs/10_rebuild_pass.rst`) rebuilt the same sources from a
fresh clone at commit d1b7862 and repeated every figure; its whole sign-off ended in
`SIGNOFF PASS jtp: 29 passed`, with `runs/signoff.csv` as committed.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.3 ns setup and 50 ps hold uncertainty | 9.765625 ns, slack >= 0 | setup +1.294 ns, hold +0.108 ns over both modes and three corners | sign-off slack |
| Port budgets (est 3.9, sym 4.9, strobes 3.9, chips 5.3, register port 18 ns) | as stated | met | sign-off sdc, slack |
| Throughput, worst slot of the sustained workload | <= 48,000 cycles (96,000/LANES), <= 69,120 | 31,836 cycles at LANES = 2 | testbench `+test=workload` |
| Outline | 1.4:1, 53% starting utilization | die 2413.28 x 1721.00 um (1.402:1), 53% at the floorplan | floorplan check |
| Clock insertion delay / skew over every clk sink, SRAMs included | <= 2.7 ns / <= 0.6 ns | slow 2.019 / 0.425 ns, fast 1.028 / 0.296 ns | `make check-clock-tree` |
| Core flops behind clock gates | >= 90% | 98.6% | `make check-gating` |
| Idle standard-cell power | <= 15% of full load | 2.9% (0.365 against 12.621 mW, typical corner, placement wires) | `make check-idle-power` |
| Static IR drop | <= 2% per rail | 0.08%, fed at the block's TopMetal1 pins | sign-off ir |
| Estimated net capacitance within 10% of extracted | 90% of nets > 100 um | **45.8%, open** | `make correlation`, `make cap-spread`, `runs/07_layer_rc_fit.rst`, `runs/10_rebuild_pass.rst` |
| 200 worst endpoints: extracted setup slack vs global-route slack less margin | none below | none below (0.310 ns margin) | `make correlation` |
| DRC and LVS with the kit's decks | clean | clean (main rules; extra and density rules not run) | sign-off drc, lvs |
| Coverage / mutants | 90% / 26 of 30 and 14 of 20 | 99.2% lines, 97.8% branches / 29 of 30 and 17 of 20 | sign-off coverage, mutants |
| Cells | about 32,000 planned | 48,901 synthesized, 67,531 placed (16,134 buffers, mostly hold) | sign-off size, placement |

The sign-off command passes the block (run 13), but the hand-over is **not complete**: the capacitance
correlation, a target that the command does not measure, misses, and stands in `signoff/pending` with its
figure and cause. The extracted capacitance of this block's long nets spreads from 0.124 to 0.209 fF/um
with the coupling to their neighbours. Three estimates were tried (`runs/07_layer_rc_fit.rst`), and even
a table per layer on the exact routed lengths would put only 33.5% of the long nets within 10%, or 59.6%
with the routed wire density added (`runs/10_rebuild_pass.rst`).
The block is about 1.5 times the planned cell count because the kit has no full-adder cell and the
lanes, the spreader and the reciprocal square root hold thirteen 16x16 multipliers. The kit's extra DRC rules and density rules were
not run. The RTL is frozen (see the specification's "RTL freeze"). `jtp` is the only level, so its own
timing is its flat timing.

## Using the repository

The test command, which continuous integration runs from a clean checkout, is

    make ci

It runs the sign-off command's lock, design, testbench, coverage and mutant checks, synthesizes the RTL, takes it
through floorplan and placement, checks the floorplan and scan targets, proves the placed netlist equal
to the RTL and runs the early constraint checks on the placed design. `make signoff` rebuilds every
stage from a clean checkout to GDS, runs the project's own checks (`make own-checks`) and then the
whole sign-off.

You need these installed tools:

- `signoff`, the sign-off command, which judges the block against `signoff/jtp.limits.toml`,
- the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`,
- OpenROAD, Verilator, KLayout and Python 3 with NumPy,
- the IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD flow platform under `$FLOW_HOME`.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; top `jtp` |
| `tb/` | the top-level testbench and the benches of the own checks |
| `model/` | the bit-true model, the vector generator and the accuracy study |
| `tests/cases/` | generated test vectors and the bad inputs of the own checks |
| `constraints/` | constraints of the `func` and `shift` modes |
| `flow/` | technology set-up, floorplan, power grid, scan, placement, clock tree, routing and GDS stages |
| `scripts/` | the project's own checks and the capacitance study |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
