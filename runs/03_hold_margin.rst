Final: hold margin at global route
==================================

Run 3 was the first to reach the final stage, with the grid fixed. After
extraction, setup had +0.899 ns at the slow corner, but hold at the fast
corner was down to +0.011 ns, from the +0.100 ns that global-route repair had
left::

    corner fast
    min_delay/hold group clk
    u_factor.capture[33]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_2)    0.741    0.752    0.011 (MET)
    u_est0.capture[58]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)    0.714    0.736    0.022 (MET)

The tightest ends are scan paths between neighbouring capture registers
beside the SRAM pins. They lost 0.09 ns between the global-route estimate
and extraction, where the clock tree's routed wires replace its estimated
ones. Sign-off extracts the fast corner with minimum RC, so +0.011 ns left
no room for its own reading.

Fix
---

Hold repair at global route now aims at 0.2 ns at both corners: the 0.1 ns
that the SRAM inputs need, plus the 0.09 ns lost between the estimate and
extraction. The clock-tree stage keeps 0.1 ns.

==========================================  ===========  ===========
After extraction                            Run 3        Run 4
==========================================  ===========  ===========
Hold margin at global route                 0.1 ns       0.2 ns
Worst hold slack, fast                      +0.011 ns    +0.096 ns
Worst setup slack, slow                     +0.899 ns    +1.139 ns
==========================================  ===========  ===========

Run 4 also carried new RTL (54,358 synthesized cells against 59,379), so its
setup figure is not a like-for-like comparison.
