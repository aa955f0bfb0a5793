Layout runs
===========

Each row is one run of the back end (clock tree, global and detailed routing,
final views) on the full design. The netlist column gives the synthesized
cells and flops of the run, since the RTL changed between runs. The slack
figures come from the furthest stage the run reached: extracted parasitics
after detailed routing, the global-route estimate before it. Setup (WNS, TNS)
is the slow corner's, hold is the worst of both corners. Overflow counts
gcell edges short of tracks, and after the slash the tracks over the
capacity that global routing holds back for pin access. DRC counts the
router's markers. Area is cells and SRAMs, with the utilization of the core.

===  ===============  ============  =========  =========  =========  ===============  =====  ====================  ==========================
Run  Netlist          Reached       WNS (ns)   TNS (ns)   Hold (ns)  Overflow         DRC    Area (um2)            Record
===  ===============  ============  =========  =========  =========  ===============  =====  ====================  ==========================
1    59,379 / 7,813   global route  +1.248     0          +0.100     0 / 840          --     --                    01_global_route_reserve
2    59,379 / 7,813   detail route  +0.641     0          +0.100     0 / 22           1,451  2,338,268 (55%)       01, 02_supply_straps
3    59,379 / 7,813   final         +0.899     0          +0.011     0 / 26           0      2,337,798 (55%)       03_hold_margin
4    54,358 / 7,781   GDS           +1.139     0          +0.096     0 / 83           0      2,313,334 (55%)       04_first_full_run
5    54,358 / 7,781   GDS           +0.808     0          +0.078     0 / 79           0      2,315,909 (56%)       04, 05_tie_fanout
6    -- / 7,711       GDS           +0.928     0          +0.063     0 / 79           0      2,302,697 (56%)       05_tie_fanout
7    50,131 / 7,715   GDS           +0.819     0          +0.102     0 / 14           0      2,309,227 (56%)       05_tie_fanout
8    50,131 / 7,715   global route  --         --         --         12,281 / 22,517  --     2,258,919 (55%)       05_tie_fanout
9    49,033 / 7,722   GDS           +1.307     0          +0.077     0 / 12           0      2,282,005 (56%)       06_signoff
10   48,908 / 7,722   GDS           +1.025     0          +0.113     0 / 213          0      2,286,634 (56%)       06, 08_clock_leaves
11   48,908 / 7,722   GDS           +1.283     0          +0.134     0 / 22           0      2,360,587 (58%)       08_clock_leaves
12   48,908 / 7,722   GDS           +1.283     0          +0.134     0 / 22           0      2,360,587 (58%)       09_clean_signoff
13   48,908 / 7,722   GDS           +1.283     0          +0.134     0 / 22           0      2,360,587 (58%)       10_rebuild_pass
14   48,908 / 7,722   GDS           +1.333     0          +0.065     0 / 65           0      2,266,481 (56%)       11_channel_pins
15   48,908 / 7,722   GDS           +1.074     0          +0.073     0 / 167          0      2,260,887 (56%)       11_channel_pins
16   48,908 / 7,722   GDS           +1.403     0          +0.073     0 / 63           0      2,266,205 (56%)       11_channel_pins
17   48,908 / 7,722   GDS           +1.406     0          +0.048     0 / 63           0      2,257,282 (55%)       12_routed_eco
18   48,908 / 7,722   GDS           +1.407     0          +0.074     0 / 63           0      2,266,407 (56%)       11, 13_hold_repair
19   48,908 / 7,722   GDS           +1.449     0          +0.071     0 / 63           0      2,266,407 (56%)       14_release
20   49,284 / 7,744   GDS (ECO)     +1.404     0          +0.073     -                0      2,268,290 (56%)       15_release_1_1
21   49,284 / 7,744   GDS (ECO)     +1.449     0          +0.070     -                0      2,268,290 (56%)       15_release_1_1
22   49,284 / 7,744   GDS (ECO)     +1.448     0          +0.070     -                0      2,283,760 (56%)       16_release_1_2
23   49,284 / 7,744   GDS (ECO)     +1.448     0          +0.070     -                0      2,283,760 (56%)       16_release_1_2
24   49,221 / 7,746   GDS (fix)     +1.448     0          +0.070     -                0      2,283,760 (56%)       17_release_1_3
25   49,221 / 7,746   GDS (fix)     +1.448     0          +0.070     -                0      2,283,760 (56%)       17_release_1_3
26   49,221 / 7,746   GDS           +1.006     0          +0.085     0 / --           0      2,283,074 (69%)       18_release_2_0
27   49,221 / 7,746   GDS           +1.412     0          +0.068     0 / --           0      --                    18_release_2_0
28   49,221 / 7,746   GDS           +1.166     0          +0.079     0 / 2            0      2,279,697 (69%)       18_release_2_0
29   49,221 / 7,746   GDS           +1.166     0          +0.079     0 / 2            0      2,279,697 (69%)       18_release_2_0
30   49,862 / 7,746   GDS           +1.284     0          +0.087     --               0      2,296,353 (69%)       19_release_2_1
31   49,862 / 7,746   GDS           +0.575     0          +0.019     --               0      --                    19_release_2_1
32   49,862 / 7,746   GDS           --         --         --         --               0      --                    19_release_2_1
33   49,862 / 7,746   GDS           +1.027     0          +0.068     --               0      --                    19_release_2_1
34   49,862 / 7,746   GDS           +0.977     0          +0.087     0 / 75           0      2,291,776 (69%)       19_release_2_1
35   49,862 / 7,746   GDS           +0.977     0          +0.087     0 / 75           0      2,291,776 (69%)       19_release_2_1
36   49,745 / 7,746   GDS           +1.181     0          +0.079     0 / 197          0      2,288,780 (69%)       20_release_2_2
37   49,745 / 7,746   GDS           +1.181     0          +0.079     0 / 197          0      2,288,780 (69%)       20_release_2_2
===  ===============  ============  =========  =========  =========  ===============  =====  ====================  ==========================

Runs 1 to 3 started from one placement. Run 1's log was overwritten by a
later diagnostic run of the same stage, so its area was not kept. Run 6 was
started twice, and its synthesis log was overwritten, so only its flop count
is known. Run 8 stopped when global routing failed with congestion, and its
area is that of the clock-tree stage.

Runs 30 to 35 are release 2.1 on release 2.0's die. Later runs of the level overwrote the logs of runs 31
to 33, so only the figures noted at the time are kept; run 32's sign-off read +1.019 ns of setup and
+0.073 ns of hold. Run 35 is run 34 rebuilt from a fresh clone of commit cb8d7e1.
Runs 36 and 37 are release 2.2 on the same die. Run 37 is run 36 rebuilt from a fresh clone of commit
1822211.

Run 13 is run 12 rebuilt from a clean clone of the repository, with the same sources;
every figure repeated and its sign-off passed (``10_rebuild_pass.rst``).

From run 14 on, the slack after extraction is the flow's own reading with the
sign-off's corner scaling: the slow corner at 1.12 and the fast corner at 0.88
times the nominal capacitance, where earlier rows time both corners with the
nominal one. Run 14 moved the stream pins into the channels and took hold repair
off the clock tree. Run 15 held the SRAM registers at their pins and was
dropped. Run 16 is run 15 without that step, and run 18 has the stage margins
derived from runs 14 and 16. Run 17 took the clock tree of run 16 and repaired
hold at global routing with no margin, to give the routed ECO stage a real
residue; its row is after that stage. Run 19 rebuilt run 18 from a clean clone for release 1.0,
and its slacks are the sign-off's.

Runs 20 and 21 are release 1.1, a functional ECO on the routed layout of run 19, and their netlist is
the patched RTL's synthesis. Run 20 built it in the working tree, and its slacks are those of the routed
ECO stage. Run 21 rebuilt releases 1.0 and 1.1 from a clean clone, with slacks from the sign-off of
``jtp_eco1``. Global routing was incremental, so the overflow column does not apply.

Runs 22 and 23 are release 1.2, the spare cells added on the routed layout of run 21. Their netlist is
release 1.1's, and the area column counts the spares. Run 22 built it in the working tree, and its slacks
are from the sign-off of ``jtp_eco2`` on that build. Run 23 rebuilt the three releases from a clean
clone, with slacks from the sign-off of ``jtp_eco2``.

Runs 24 and 25 are release 1.3, STATUS.LOST and INFO.REVISION made from spare cells of run 23 in the metal
and via layers alone. Their netlist is the resynthesized release 1.3 RTL and its flops. Run 24 is the
working build and run 25 the release run from a fresh clone.

Runs 26 to 29 are release 2.0, the compact derivative: release 1.3's netlist on a new outline at 65%
utilization, built on every layer. Run 26 is the first placement, taken to GDS with the pin placer's own
pin order, and its slacks are the flow's own, since its sign-off was stopped. Run 27 put the pins in
release 1.3's order, and run 28 moved two pin shapes out of the macros' halos. The slacks of runs 27 to 29
are from the sign-off of ``jtp_compact``, and run 27's area was not kept. Run 28 is the working build and
run 29 the release run from a fresh clone.

Run 10 is run 9's flow on the RTL as it stood after the sign-off of run 9
(``rtl/jtp_solve.v`` and ``rtl/jtp_spreader.v`` had changed). Its only
sign-off came from a dry run of the Makefile (``08_clock_leaves.rst``).
Run 11 adds the fitted layer RC and stage margins of ``07_layer_rc_fit.rst``
and narrower clock leaves. The 213 tracks of run 10 over the held-back
capacity lie at the east mouth of the symbol channel, as in the earlier runs.

The clock-tree stage of run 9 was run a second time at the same four
threads and wrote the same DEF, byte for byte.

Sign-off on runs 4 and 5 (``--only``, see the records) read +1.026 ns and
+0.654 ns of setup and -0.668 ns and +0.059 ns of hold.

Clock tree
----------

Insertion delay and skew are read after extraction over every sink of clk,
the seven SRAM clock pins included, at the slow corner (latest arrivals).

===  =====================  ============  ====================
Run  Insertion delay (ns)   Skew (ns)     SRAM clock pins (ns)
===  =====================  ============  ====================
3    1.462 to 1.891         0.429         1.462 to 1.535
4    1.277 to 1.808         0.531         1.277 to 1.455
5    1.329 to 1.842         0.513         1.329 to 1.464
6    1.323 to 1.761         0.437         1.323 to 1.430
7    1.355 to 1.788         0.434         1.355 to 1.420
9    1.319 to 1.777         0.459         1.319 to 1.456
10   1.527 to 1.952         0.425         1.527 to 1.570
11   1.593 to 2.019         0.425         1.593 to 1.757
14   1.727 to 2.174         0.446         1.727 to 1.780
15   1.735 to 2.187         0.452         1.735 to 1.907
16   1.750 to 2.186         0.436         1.750 to 1.773
18   1.764 to 2.189         0.425         1.764 to 1.779
20   1.766 to 2.189         0.424         1.766 to 1.780
22   1.766 to 2.190         0.424         1.766 to 1.781
===  =====================  ============  ====================
