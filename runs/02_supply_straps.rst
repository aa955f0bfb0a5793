Detailed route: Metal5 straps against the rail vias
===================================================

Run 2 went on from its global routes to detailed routing. The router
finished in 30 s but left 1,451 markers, all of one kind and all on the
supply nets. The first lines of its report (``build/route/reports/drc.rpt``)::

    violation type: Metal Spacing
            srcs: net:VSS
            bbox = (26.9900, 177.9700) - (30.9700, 178.1500) on Layer Metal5

Each marker is 3.98 x 0.18 um, under a TopMetal1 strap, along the lower edge
of a Metal5 core strap (736 on VDD, 715 on VSS). There the via stack from a
Metal1 rail up to TopMetal1 has its Metal5 landing 0.18 um from the strap,
below the Metal5 spacing.

The core straps were meant to sit centred between two rails. The grid
script gave ``add_pdn_stripe`` an offset of 2.5 rows less half the strap
width, but the offset places the strap's centre line, so every strap sat
0.7 um low: the strap at 178.15 to 179.55 um has its centre 1.19 um above the
rail at 177.66 um instead of the 1.89 um of mid-row.

Fix
---

``flow/pdn.tcl`` now gives the offset as 2.5 rows. Run 3 rebuilt the
floorplan, placement, tree and global routes with it.

=======================  ===========  ===========
Detailed route           Run 2        Run 3
=======================  ===========  ===========
Router markers           1,451        0
Antenna violations       0            0
Run time                 30 s         31 s
=======================  ===========  ===========

The checker in the final stage (``drt::check_drc``) found nothing on run 3
either. The kit's DRC deck was not run on these runs.
