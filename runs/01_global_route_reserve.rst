Global route: tracks held back over the rows
============================================

Runs 1 and 2 took the placement of the 59,379-cell netlist through the clock
tree and global routing. Global routing held back 65% of Metal2, 50% of
Metal3 and 15% of Metal4 and Metal5 over the whole die, to leave pin access to
the detailed router.

Run 1
-----

The clock tree and its repair closed (setup +1.26 ns, hold +0.10 ns at both
corners, placement estimates). Global routing then ended with no gcell edge
short of tracks, but only after the router had given up on its first pass
and laid upper-layer wires off their tracks. Even so, 423 gcell edges carried
840 tracks more than the capacity left after the held-back share, and the
tightest window, 29 um square at the west die edge beside u_sym0, asked for
124% of what detailed routing can fill.

About half of the excess lay in the 10 um die margin west of u_est1 and
u_sym0, most of the rest at the east mouth of the symbol channel. The nets
most often named in the margin's entries were the intake's write data for
the estimate SRAMs (``u_intake.est_wdata[*]``) and the symbol launch
registers. The intake sits by the west pins, between the two SRAM
pairs, and the launch registers sit in the channels along the SRAM pins. A
net from one to the other must pass round the west or the east end of u_est1
or u_sym0, and below Metal5 only the margin is open at the west end. The
margin holds no cells, so the Metal2 held back there reserved pin access for
nothing, and the flat adjustment left about 25 vertical tracks across the
strip, fewer than the nets that crossed it.

Fix
---

The flow now holds tracks back over the row areas alone (the rows, merged
into 10 rectangles and snapped to the 7.2 um gcell grid), and leaves the die
margin and the SRAM halos at full capacity. Snapping matters: unsnapped
rectangles shared gcells along their edges, each edge gcell was cut twice,
and a row of gcells above u_sym0 overflowed (135 tracks). The router's own
option that keeps upper layers on their tracks (``GLOBAL_ROUTE_ARGS`` in
``tools/tools.mk``) is set too, because without it the router leaves 10
edges short of tracks on its first pass and falls back to off-track wires
(4,422 tracks over the held-back capacity).

====================================  =============  ===========
Global route                          Run 1          Run 2
====================================  =============  ===========
Edges short of tracks                 0, off track   0
Tracks over held-back capacity        840 on 423     22 on 17
Worst setup slack, slow (estimate)    +1.248 ns      +0.641 ns
Worst hold slack (estimate)           +0.100 ns      +0.100 ns
====================================  =============  ===========

The 22 tracks left lie at the east mouth of the symbol channel, where nets
from the channel turn north to the lanes between two TopMetal1 strap columns.
Every such edge has free tracks, and detailed routing of run 2 closed there.
The setup estimate fell by 0.6 ns with the routes kept on their tracks.
Extraction after detailed routing read 0.14 to 0.8 ns more setup slack than
the global-route estimate in the later runs.
