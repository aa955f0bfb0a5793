Runs 30 to 35: release 2.1, power recovery on the compact derivative
=====================================================================

Release 2.1 takes power out of release 2.0 with release 1.3's function, release 2.0's die and pins and
an abstract equal to release 2.0's but for the pins' antenna figures. It is its own sign-off level,
``jtp_low_power``, whose locked limits add a ceiling of 18.0 mW on the workload's power at the typical
corner, with mode, corner and a floor of 3,250,000 ns on the workload fixed, and hold the die area to
release 2.0's. Runs 30 to 34 were made in the working tree, run 35 is the release run from a fresh clone.

Run 30: release 2.0 measured, and the first layout of release 2.1
-----------------------------------------------------------------

The working tree rebuilt release 2.0 from the sources and its sign-off power check read 19.982 mW, run
29's figure. ``make power-report`` summed the check's per-instance file (``build/power_report/release_2_0.txt``)::

    class                   count        mW   share
    total                            19.982  100.0%
    clock                             4.352   21.8%
    sequential                       11.207   56.1%
    combinational                     3.094   15.5%
    macro                             1.329    6.7%

    unit               cells        mW   share
    u_spreader        13,530     8.922   44.7%
    clock tree         2,355     4.277   21.4%
    u_proc            24,706     3.411   17.1%

    kind                       cells        mW   share
    clock-tree buffers         2,355     4.277   21.4%
    flops and latches          7,749    11.207   56.1%
    repair buffers             7,013     0.398    2.0%
    hold-repair delay cells    1,816     0.012    0.1%
    the multipliers           15,291     1.428    7.1%
    SRAMs                          7     1.329    6.7%

    register group                                        bits        mW   share
    u_spreader.ring_q[][]$_DFF_P_                          320     1.795    9.0%
    u_spreader.ring_i[][]$_DFF_P_                          320     1.793    9.0%
    u_spreader.chip_data[]$_DFFE_PP0P_                     192     0.825    4.1%
    u_proc.lane[].u_lane.entry[].value[]$_DFFE_PP0P_       512     0.426    2.1%
    u_spreader.symbol_second[]$_DFFE_PP_                    32     0.106    0.5%
    u_spreader.symbol_first[]$_DFFE_PP_                     32     0.104    0.5%
    u_spreader.symbol_next[]$_DFFE_PP_                      32     0.103    0.5%

``make activity-report`` ran the workload on release 2.0's synthesized netlist (346,092 cycles of clk) and
counted, for each clock gate, the cycles in which it is enabled and those in which its flops change, and
for each SRAM the cycles with its chip enable on and its used accesses (``build/activity/report.txt``)::

    Clock gate (u_cell)                        Flops  Enabled  Enabled %  Changed  Changed %  Toggles/flop/cycle
    u_spreader_gate.u_cell                      1470   313766     90.660   274564     79.333            0.193735
    u_proc_gate.u_cell                          2122    76578     22.126    76417     22.080            0.016915
    u_intake.u_est_port_gate.u_cell               75    38776     11.204     1476      0.426            0.001939
    u_intake.u_sym_port_gate.u_cell               74    38316     11.071     1012      0.292            0.000603

    Macro     Words  A_MEN cycles  A_MEN %  Writes  Reads  Used writes  Used reads
    u_resp0    1024         78304    22.63    1536  76768         1488       75280
    u_resp1    1024         92168    26.63    1792  90376         1736       88640
    u_factor   1024         24880     7.19    2713  22167         2691       16004

The report supports these fixes, largest first:

1. **The spreader's accumulators.** The ring of eight 40-bit I and Q entries turns in every cycle of the
   spreader's gate, which is enabled in 90.7% of the workload's cycles, so its 640 flops take 3.59 mW,
   18% of the block. Each entry meets the adder once in eight cycles. Slots that load only in their own
   cycle, each behind a clock gate, clock 80 flops in 65 of a chip's 80 cycles. Expected saving about
   3 mW with the leaf buffers behind the new gates. Cost: eight gates, an 8-to-1 choice of 40 bits in
   front of each adder, and the rounding moved behind the adder, on a path with 1.17 ns of slack. No
   test is added, since every chip of every run passes through the slots.
2. **The chip bus.** ``chip_data`` (192 flops, 0.825 mW) loads in 2 of every 80 cycles but, as a flop
   with an enable, is clocked in every cycle. One gate saves about 0.8 mW, at no slack and one gate's
   area.
3. **The symbol registers.** ``symbol_next``, ``symbol_first`` and ``symbol_second`` (96 flops, 0.31 mW)
   load on the symbol delay line alone. Two gates save about 0.25 mW.
4. **Recovery after the clock tree.** The 3.09 mW of combinational power comes with 1.17 ns of setup
   slack. Downsizing before global routing might save a few percent of it, at the cost of the slack down
   to a floor.
5. **Not taken.** The multiplier operands of the spreader are forced to zero on skipped reads (1.43 mW in
   the thirteen multipliers' cones), but the workload skips few reads. The chip enables of the SRAMs are
   on exactly in the cycles of an access, and only u_factor repeats reads (28% of its reads, 0.335 mW for
   the unit), so no SRAM change was made. Hold repair's delay cells take 0.012 mW, so fewer of them gain
   nothing. The intake's port gates (149 flops) change in under 0.5% of their enabled cycles, but hold
   little power.

``eco/low_power_rtl.patch`` makes fixes 1 to 3 on release 1.3's sources, and the level's first layout
(``make low-power`` with no recovery) read 16.011 mW, with +1.286 ns of setup and +0.083 ns of hold at
sign-off. Its extraction gave the level's stage margins (``make correlation`` on run 30)::

    slack_correlation: setup optimism over the worst 200 estimated and extracted endpoints: +0.848 ns at u_intake.sym_wdata[16]$_DFFE_PP0P_/D, stage margin 0.220 ns
    slack_correlation: setup optimism over the worst 200 estimated and extracted endpoints: +0.688 ns at u_intake.sym_wdata[16]$_DFFE_PP0P_/D, stage margin 0.130 ns
    slack_correlation: 1 of 200 endpoints below the estimate less the 0.130 ns margin (estimate at most +0.189 ns over extracted): MISS
    slack_correlation: setup optimism over the worst 200 estimated and extracted endpoints: +0.043 ns at u_resp1.capture[9]$_DFF_PP0_/D, stage margin 0.040 ns

Run 31: recovery with the first margin
--------------------------------------

Run 31 set the tree's setup margin to 0.19 ns, the most by which the tree's estimate read over the
extracted slack on the estimate's 200 worst endpoints, and recovered down to 0.70 ns. Recovery removed
1,104 buffers, added 297 and resized 1,304 cells (771 smaller), and took the tree's estimate from
+1.201 to +0.946 ns. The flow guide, however, sets a margin over the worst 200 endpoints of the estimate
and of the extraction together, which gives 0.69 ns at the tree, so run 31 was set aside unsigned.

Run 32: the level's own margins
-------------------------------

Run 32 set the level's margins to the figures above, rounded up to 10 ps: 0.85 ns at placement, 0.69 ns at
the tree and 0.05 ns at global routing, with recovery down to 0.70 ns. Recovery removed 450 buffers, added
155 and resized 2,289 cells (1,857 smaller), and took the tree's estimate from +1.409 to +0.955 ns. The sign-off read 15.957 mW,
+1.019 ns of setup and +0.073 ns of hold. Its mutant check passed, but noted that its survivors were not
tried for equivalence, because the prover cannot model the slots as an array read by a variable index.
Release 2.0's draw had its survivors proved or set aside.

Run 33: the slots as plain registers
------------------------------------

The slots were written as plain registers in two flat buses, with the same function and the same
synthesized cell count (49,862 cells). The mutant check on the patched RTL then proved or set aside all
but five survivors, the four of release 2.0 and mutant 102 (*Verification plan*, "Release 2.1"). The
full sign-off of run 33 failed two checks:

- ``frozen``: 388 pins changed against release 2.0's final DEF. The pin placer spaces the pins by the
  level's own netlist, so the same die and the same order still gave other places.
- ``electrical``: rst_n met logic with no buffer. The tree's repair to the 0.69 ns margin had removed
  1,800 buffers, resized 2,944 cells and added 705 buffers, and rst_n's port buffer was among those
  removed.

Run 34: the released layout
---------------------------

The level's pin stage now puts every signal pin on its shape in release 2.0's final layout
(``flow/low_power/pin_shapes.txt``), and the recovery stage buffers again any input that lost its port
buffer and holds the port nets while it recovers. In run 34 no port had lost its buffer::

    pins: 403 signal pins on release 2.0's shapes
    recover: port buffers added again on 0 inputs:
    recover: 405 port nets held during recovery

Recovery removed 265 buffers, added 123 and resized 1,553 cells (1,194 smaller), and took the tree's
estimate from +1.238 to +0.902 ns and the cell area from 2,267,935 to 2,264,126 um2. The level's spare
stage placed 40 groups (858 cells), the worst row point 192.3 um from its group, and the spare masters
report read ``same`` for both masters. Its sign-off passed every check that it ran, ``frozen`` included,
and its own checks all passed::

    own checks on the release 2.1 layout:
    check-xprop pass
    check-scan pass
    low-power-chain-lengths pass
    check-gating pass
    low-power-idle-power pass
    low-power-check-floorplan pass
    low-power-pin-order-check pass
    check-clock-tree pass
    check-xprop on the layout netlist pass
    own checks of release 2.1 on bad inputs:
    low-power-floorplan-bad pass
    low-power-floorplan-spares-bad pass
    low-power-pin-order-bad pass

On the bad inputs the floorplan check failed the layout against a core one row short (``core size``),
the spare rules failed an untied spare input and a layout without group g33 (worst distance 249.7 um),
and the pin order check failed the floorplan before the pin stage. The level's margins held on its own
extraction (``make low-power-correlation``)::

    slack_correlation: setup optimism over the worst 200 estimated and extracted endpoints: +0.599 ns at u_intake.sym_wdata[62]$_DFFE_PP0P_/D, stage margin 0.850 ns
    slack_correlation: setup optimism over the worst 200 estimated and extracted endpoints: +0.463 ns at u_intake.sym_wdata[62]$_DFFE_PP0P_/D, stage margin 0.690 ns
    slack_correlation: setup optimism over the worst 200 estimated and extracted endpoints: +0.035 ns at u_resp0.capture[26]$_DFF_PP0_/D, stage margin 0.050 ns
    slack_correlation: 0 of 200 endpoints below the estimate less the 0.050 ns margin (estimate at most -0.348 ns over extracted): PASS
    rc_correlation: 46.0% of 7706 nets over 100 um within 10% of extracted wire capacitance, target at least 90%: MISS

Run 35: the release run
-----------------------

A fresh clone of commit cb8d7e1, with an empty build folder and an empty home folder, ran
``make signoff SIGNOFF_FLAGS=--record`` in 8,563 s (143 min). It rebuilt releases 1.0 to 2.1, whose layouts
took 20 minutes, and ran the six sign-offs three at a time at three threads each, beside the own checks::

    signoff: 6 sign-off runs, at most 3 at a time at 3 threads each
    signoff: 23:50:49 starting jtp_low_power
    signoff: 23:50:49 starting jtp_compact
    signoff: 23:50:49 starting jtp
    signoff: 00:41:31 starting jtp_eco1
    signoff: 00:44:31 starting jtp_eco2
    signoff: 00:44:51 starting jtp_eco3

    SIGNOFF PASS jtp: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS jtp_eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS jtp_eco2: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS jtp_eco3: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS jtp_compact: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS jtp_low_power: 31 passed; not applicable: levels, faults, record

Every step exited with 0 but the six correlation steps, which exit with 2 because the capacitance figure
misses on every release. The final DEFs of release 2.0 and 2.1 equal those of the working tree (runs 30
and 34) byte for byte. Releases 1.0 to 1.3 were not built in the working tree this time, and their DEFs of
run 29 were not at hand, so their rebuild was judged by the sign-off's ``rebuilt`` check, which found the
committed LEF and Liberty views of every release equal to the rebuilt ones, and by release 1.2's cell
digest in ``make eco2-checks``. The mutant check on release 2.1 caught 29 of 30 and 17 of 20, with mutants
95 and 102 set aside by rule. The release run, ``signoff run signoff/jtp_low_power.toml --release`` with
an output folder of its own, was started at 01:45, after the level's own sign-off, while the last
sign-offs and the correlation and equivalence steps ran::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS jtp_low_power: 32 passed; not applicable: levels, faults

It took 1,569 s at six threads. ``make low-power-equivalence`` passed, and ``make low-power-correlation``
read the figures of run 34. CI on a clean clone of the same commit with an empty home folder passed in
11 min 38 s while run 35 ran beside it.

Before and after
----------------

Release 2.0's figures are those of run 29 (its power report of run 30), release 2.1's those of run 34,
which run 35 rebuilt byte for byte.

===========================================  ==========================  ==========================
Figure                                       Release 2.0 (run 29)        Release 2.1 (run 34)
===========================================  ==========================  ==========================
Die                                          2181.44 x 1558.46 um        2181.44 x 1558.46 um
Die area                                     3,399,687 um2               3,399,687 um2
Core area                                    3,325,289 um2               3,325,289 um2
Utilization at the floorplan                 65.00%                      65.24%
Utilization after placement                  66.60%                      67.27%
Middle column                                572.48 um                   572.48 um
West column between the pairs                718.22 um                   718.22 um
Response channel / factor band               294.84 / 234.24 um          294.84 / 234.24 um
Synthesized cells                            49,228                      49,862
Placed cells (buffers, delay cells)          61,978 (8,225, 1,200)       63,022 (8,772, 1,084)
Spare groups (cells), worst distance         41 (902), 193.4 um          40 (858), 192.3 um
Wire length, sign-off                        3,480,200 um                3,457,800 um
Global-route overflow                        0                           0
Setup WNS / TNS, func, slow corner           +1.166 / 0 ns               +0.973 / 0 ns
Setup WNS, shift, slow corner                +19.121 ns                  +19.198 ns
Hold, func / shift, fast corner              +0.079 / +0.079 ns          +0.083 / +0.083 ns
clk insertion / skew, slow corner            2.041 / 0.472 ns            1.952 / 0.375 ns
clk insertion / skew, fast corner            0.973 / 0.240 ns            0.969 / 0.214 ns
Power, typical corner, workload              19.98 mW                    16.08 mW (-19.5%)
Clock / sequential / combinational           4.352 / 11.207 / 3.094 mW   3.713 / 7.603 / 3.435 mW
Macro / leakage                              1.329 / 0.016 mW            1.330 / 0.016 mW
Internal / switching                         14.542 / 5.424 mW           11.228 / 4.837 mW
Workload energy                              67,543 nJ                   54,357 nJ
Idle / full load, typical, routed            1.597 / 16.250 mW (9.8%)    1.647 / 12.958 mW (12.7%)
Core flops behind clock gates                98.5%                       98.5%
Static IR drop, VDD / VSS                    0.035% / 0.034%             0.032% / 0.035%
Capacitance correlation, nets > 100 um       47.3% of 7,586              46.0% of 7,706
Slack correlation, 200 worst endpoints       none below                  none below
Scan chains                                  2 x 969, 6 x 968            2 x 969, 6 x 968
===========================================  ==========================  ==========================

The power report of both layouts (``make power-report``) by unit, kind and register group::

                                     release 2.0        release 2.1
    u_spreader                          8.922 mW           5.760 mW
    clock tree                          4.277 mW           3.614 mW
    u_proc                              3.411 mW           3.362 mW
    u_resp1 / u_resp0                   1.010 / 0.757      1.003 / 0.773
    clock-tree buffers                  4.277 mW           3.614 mW
    clock gates                         0.075 mW (41)      0.099 mW (56)
    flops and latches                   11.207 mW          7.603 mW
    repair buffers                      0.398 mW           0.565 mW
    hold-repair delay cells             0.012 mW           0.010 mW
    the multipliers                     1.428 mW           1.384 mW
    SRAMs                               1.329 mW           1.330 mW
    other logic                         1.257 mW           1.476 mW
    ring / slots (640 flops)            3.588 mW           1.060 mW
    chip_data (192 flops)               0.825 mW           0.032 mW

The 56 gates of release 2.1 are release 2.0's 41, the eleven new ones, and four that synthesis inferred
for the symbol intake's 32 hold bits, with their test enable moved to scan_en as for every inferred gate.
The activity report of release 2.1's netlist (``build/activity_2_1/report.txt``)::

    u_spreader_gate.u_cell                       542   313766     90.660   266116     76.892            0.136795
    u_spreader.g_slot[0].u_slot_gate.u_cell       80    27648      7.989    20177      5.830            0.020118
    u_spreader.u_symbol_pair_gate.u_cell          64    27648      7.989    17415      5.032            0.025049
    u_spreader.u_chip_gate.u_cell                192     6912      1.997     5632      1.627            0.008165
    u_spreader.u_symbol_next_gate.u_cell          32    27648      7.989    17415      5.032            0.025072

``make low-power-gate-enables`` timed the enables of the eleven new gates and the four inferred ones on
run 34's database with the sign-off's slow extraction. The chip bus's gate has 2.252 ns to spare, the
slots' 3.165 to 3.455 ns, the symbol registers' 8.148 and 8.222 ns and the inferred gates' 3.292 to
3.563 ns.

The combinational power rose by 0.34 mW with the slots' 8-to-1 choices in front of the adders, and the
setup slack fell from +1.166 to +0.973 ns, mostly to recovery, which took the tree's estimate down to its
floor. The idle ratio rose from 9.8% to 12.7%, because the full load fell and the idle clock tree did not.

Review tests
------------

Each row of the release 2.1 review was covered by the run named in its last column:

- 12.1: a copy of ``signoff/jtp_low_power.toml`` with ``[power] corner = "slow_1p08V_125C"`` added was
  refused by ``signoff validate`` (``SIGNOFF ERROR: ... power.corner is already set, to another value, by
  an included file``). Release 2.0's 19.982 mW (run 30) and release 2.1's figure were measured with the
  same run, mode and corner, over 3,380,256.75 ns.
- 12.2: ``make low-power-correlation`` on run 34 and run 35, above.
- 12.3: the spare masters report of run 34 reads ``same`` for both masters, and run 35 rebuilt releases
  1.0 to 2.0.
- 12.4: CI on a clean clone of commit cb8d7e1 ran coverage and mutants of ``jtp_low_power`` and passed in
  11 min 38 s.
- 12.5: the frozen check of ``jtp_low_power`` failed run 33 (388 pins) and passed run 34 and run 35.
- 12.6 and 12.7: *Verification plan*, "Release 2.1", and *Integration notes*, "Release 2.1".

Not done
--------

- The spreader's multiplier operands, the SRAM chip enables and hold repair were left as they were, for
  the reasons above. Flops of one gate were not placed together by a stage of their own.
- Recovery saved little: run 30 without it read 16.011 mW and run 32 with it 15.957 mW, 0.3%.
- Density rules and the kit's extra DRC rules were not run on release 2.1.
- The capacitance correlation stays open.
