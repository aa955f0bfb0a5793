First full run: port buffers, shift hold and clock slew
=======================================================

Run 4 was the first run of ``make gds`` from the sources, on the RTL with the
new intake, response builder and spreader (54,358 synthesized cells, 7,781
flops). It reached the GDS in 2 min 20 s. The router left no marker and no
antenna violation, and extraction gave +1.139 ns of setup at the slow corner
and +0.096 ns of hold at the fast one.

Sign-off was then run on it with ``--only`` for structure, crossings,
electrical, slack, clocks, sdc, constrained and exceptions. Structure,
crossings (no crossing left unlisted), sdc and constrained passed. These
failed::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 111 ports meet logic with no buffer or pad between: est_data[0], ...
    FAIL  slack        39 of 42 items passed
            fail hold/shift/slow_1p08V_125C: -0.66752 ns (at least 0), u_regport.request$_DFFE_PP0P_/Q
                 to u_regs.u_sync_request.stage1$_DFF_PP0_/D; 48 of 16102 endpoints miss
    FAIL  exceptions   2 of 3 items passed
            fail reasons: 2 of 12 exceptions have no reason
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 170.29 ps (at most 150), u_sym1.launch_wdata[2]$_DFF_PP0_/CLK

Causes and fixes
----------------

Port buffers. Placement buffered only the ports whose nets broke a limit.
The clock-tree stage now starts with ``buffer_ports`` on inputs and outputs.

Hold in shift. In shift both clocks come from one tester clock, so the
paths between the reg_clk and clk trees (register request, held address and
data, acknowledge, read data) are timed for hold there, while the functional
mode waives them. The reg_clk tree is 1.1 ns shorter than the clk tree, and
the flow repaired hold in the functional mode only. The clock-tree and
global-route stages now switch to the shift mode after their functional
repairs and repair hold there too, with the same margins.

Exceptions. The reset and crossing exceptions in the functional constraints
stood comment, command, comment, command, so a comment served two commands.
That is for the constraints' owner, and the next run passed.

Clock slew. One clock pin in the symbol channel reached 170 ps at the typical
corner, where sign-off allows 150 ps. The tree now aims at 0.18 ns at the
slow corner instead of 0.25 ns, since the typical corner reads about 0.77
times the slow slew. The skew bound went from 0.4 to 0.3 ns at the same
time, because routing had added 0.14 ns to the tree's own 0.39 ns.

==================================  ===============  ===============
Sign-off items                      Run 4            Run 5
==================================  ===============  ===============
Ports without a buffer              111              0
Worst hold, shift, slow             -0.668 ns        met
Exceptions without a reason         2                0
Clock pins over 150 ps (typical)    1                0
Worst setup, func (sign-off)        +1.026 ns        +0.654 ns
Worst hold (sign-off)               -0.668 ns        +0.059 ns
==================================  ===============  ===============

Run 5 then failed on two pins of a different kind, recorded in
``05_tie_fanout.rst``.
