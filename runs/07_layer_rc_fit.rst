Layer RC fit and stage margins
==============================

Up to run 9 the placement, clock-tree and global-route estimates used the
platform's layer values, which were fitted to other designs. The global-route
estimate of run 9 read the worst setup slack at +1.169 ns, and the sign-off's
extraction read +0.797 ns. Set against that extraction, the platform's table
prices a via at 2 ohm where extraction takes the technology LEF's 20 ohm,
Metal2 and Metal3 wires at three to five times their resistance, and Metal5 at
half its capacitance.

Fit
---

``make rc-fit`` fitted ``flow/layer_rc.tcl`` to the routed DEF of run 9 and
the sign-off's slow-corner SPEF of it (``scripts/fit_layer_rc.py``). It takes
the 7,144 signal nets and 559 clock nets of 100 um or more, whose wire
capacitance is not mostly pin access and vias. The layer values come from a
least-squares fit of each net's extracted capacitance and wire resistance (vias
taken off at the LEF's cut resistance) to its routed length on each layer,
scaled so that the median net is estimated exactly. The signal and clock
values for the placement estimate are fitted the same way to the length that
the placement estimate gives each net of the same layout, and their resistance
leaves out the pin vias that this estimate adds of its own. The cut resistances
are those of the technology LEF, which the sign-off's extraction uses.

The slow-corner SPEF carries 1.12 times the nominal capacitance, as the
sign-off extracts that corner, so the table is fitted for setup at the slow
corner.

===========  ==========  ==============  ==============  ==============  ==============
Wire         Length      R, fitted       C, fitted       R, platform     C, platform
===========  ==========  ==============  ==============  ==============  ==============
Metal2       147 mm      0.462 ohm/um    0.162 fF/um     2.535 ohm/um    0.169 fF/um
Metal3       516 mm      0.454 ohm/um    0.168 fF/um     1.543 ohm/um    0.183 fF/um
Metal4       651 mm      0.425 ohm/um    0.168 fF/um     0.631 ohm/um    0.166 fF/um
Metal5       849 mm      0.450 ohm/um    0.163 fF/um     0.684 ohm/um    0.086 fF/um
Signal       1,897 mm    1.370 ohm/um    0.173 fF/um     2.073 ohm/um    0.173 fF/um
Clock        138 mm      2.063 ohm/um    0.139 fF/um     2.486 ohm/um    0.145 fF/um
Via1 to 4    per cut     20 ohm                          2 ohm
TopVia1      per cut     4 ohm                           0.4 ohm
===========  ==========  ==============  ==============  ==============  ==============

The layer rows are per routed um and serve the global-route estimate. The
signal and clock rows are per um of the placement estimate, whose lengths are
shorter than routed ones (712 um against 1,595 um for one net that runs round
the SRAMs). Their resistance includes the vias between layers, which the
placement estimate does not see, and that makes up most of the difference
from the layer rows.

The table holds one set of values for both corners. Values for each corner
were tried, with the fast corner at 0.88/1.12 of the slow capacitance, but
they moved the slow corner's estimates too (the worst global-route path from
+0.197 ns to +0.251 ns with the same slow values), so they were dropped. The
fast corner is therefore estimated with 27% more wire capacitance than the
sign-off extracts there, and the hold margins below carry that.

Capacitance correlation
-----------------------

``make correlation`` runs ``scripts/rc_correlation.py`` on the global-route
estimate of a layout against the sign-off's slow-corner extraction of it, over
every net longer than 100 um. It fails when fewer than 90% of those nets have a
wire capacitance within 10% of extracted. Pin capacitance is left out of both
sides.

==============  ==============  ======  ==============  ==============  =========
Layout          Table           Nets    Median error    5% to 95%       Within 10%
==============  ==============  ======  ==============  ==============  =========
Run 9           platform        7,702   -12.9%          -45.5 to 25.6%  29.6%
Run 9           fitted          7,702   +1.5%           -20.9 to 32.0%  44.2%
Run 10          platform        7,717   -10.4%          -41.9 to 28.5%  29.2%
Run 10          fitted          7,717   +3.4%           -20.0 to 31.1%  45.0%
Check run 1     fitted          7,711   +3.4%           -20.4 to 32.2%  44.6%
Check run 2     fitted          7,854   +3.3%           -21.0 to 30.9%  44.8%
Check run 3     fitted          7,873   +2.9%           -21.2 to 30.8%  44.0%
==============  ==============  ======  ==============  ==============  =========

The fit centres the estimate and narrows its spread, but the figure stays far
from 90%. The limit is the extraction itself. Over the long signal nets of
run 9 the extracted capacitance runs from 0.124 to 0.214 fF/um (10th to 90th
percentile), because coupling to neighbouring nets, a median 27% of each net's
capacitance, changes from net to net. A value per layer cannot follow that.
No common scale of the fitted values puts more than 44.4% of the long nets of
run 9 within 10%, layer values fitted to the global route's own lengths put
44.9% of the long signal nets there, and the router's estimate from the
extraction rules 38.8%. With pin capacitance added to both sides the share
rises to 58 to 59%, which still misses. The target is open.
``10_rebuild_pass.rst`` measures the ceiling on run 13: a table per layer
applied to each net's exact routed lengths puts 33.5% of the long nets within
10%, and a model that adds the routed wire density around each net 59.6%.

Two kinds of net stand out. Clock nets read 14 to 22% high. Their extracted
capacitance is a median 0.131 fF/um against 0.166 fF/um for the long signal
nets of run 9, also where they have no wider spacing rule, and the layer
values serve both kinds. A few nets in the die margin along the west edge get
a long detour in the global route that the detailed router does not take, such
as this one of check run 1::

    net                                                           length um  estimate fF  extracted fF    error
    net21148                                                          253.3       385.11         27.39  1305.9%

Slack correlation
-----------------

``scripts/slack_correlation.py`` takes the 200 worst setup endpoints of the
global-route estimate at the slow corner and fails if any of them has an
extracted slack below its estimated slack less the global-route setup margin.

==============  ==============  ======  ====================  =============  ======
Layout          Table           Margin  Estimate over         Endpoints      Result
                                        extracted, at most    below
==============  ==============  ======  ====================  =============  ======
Run 9           platform        0.05    +0.651 ns             48 of 200      MISS
Run 9           fitted          0.31    +0.047 ns             0 of 200       PASS
Run 10          platform        0.05    +0.044 ns             0 of 200       PASS
Run 10          fitted          0.31    +0.030 ns             0 of 200       PASS
Check run 1     fitted          0.31    +0.119 ns             0 of 200       PASS
Check run 2     fitted          0.31    +0.049 ns             0 of 200       PASS
Check run 3     fitted          0.31    +0.042 ns             0 of 200       PASS
==============  ==============  ======  ====================  =============  ======

With the platform's table the estimate of run 9 was optimistic on the lane
sums, whose paths start at a register with a 1.6 mm net::

    u_proc.lane[0].u_lane.imag_sum[16]$_DFFE_PP_/D                   1.476      0.825      +0.651

With the fitted table the same endpoint reads pessimistic, and the worst
endpoints now read worse than extracted by 0.03 to 0.24 ns on average, since
nets over 1 mm (7 to 11%) and clock nets are estimated high.

Stage margins
-------------

Each stage's margin is the most by which its own estimate read better than
the extraction, over the worst 200 endpoints of the estimate and the worst 200
after extraction, rounded up to 10 ps. Both sets count, because an endpoint
that the estimate reads well but extraction does not is never repaired. The
placement view times ideal clocks with the placement estimate, the clock-tree
view propagated clocks with the placement estimate, and the global-route view
the global routes. Setup is at the slow corner and hold at the fast one.
``make correlation`` prints these figures for every stage.

=============  ========  =========  =========  =========  =========  ========
Optimism (ns)  Run 9     Run 10     Check 1    Check 2    Check 3    Margin
=============  ========  =========  =========  =========  =========  ========
Place, setup   1.005     0.106      0.329      0.175      0.176      1.01
Place, hold    0.237     0.229      0.206      0.295      0.299      0.30
CTS, setup     0.920     -0.004     0.221      0.044      0.044      0.92
CTS, hold      0.243     0.281      0.273      0.277      0.272      0.29
Route, setup   0.301     0.030      0.119      0.049      0.044      0.31
Route, hold    0.168     0.170      0.171      0.222      0.218      0.23
=============  ========  =========  =========  =========  =========  ========

The margins were set from runs 9 and 10 and check runs 1 and 2, and check
run 3 was built with them. The large setup margins of placement and the clock
tree come from the lane sums of run 9. Their paths start at
u_sym1.capture[37], whose output net is routed 1,595 um round the SRAMs where
the placement estimate takes 712 um. The hold margins are set by
the SRAM inputs and the scan inputs of the registers beside them. Placement
repairs no timing, so its margins only appear in its report line. Before this
record the clock tree had 0.1 ns for both checks and global routing 0.05 ns
for setup and 0.2 ns for hold.

Check runs
----------

The check runs were built in ``build/rc`` from the netlist of run 10, from the
floorplan to the final views, with the fitted table. Check run 1 had the
margins from run 9 alone, check run 2 those from runs 9 and 10 and check
run 1, and check run 3 the margins above. They were not signed off. Each was
extracted with OpenROAD's ``extract_parasitics``, the kit's rules and the LEF's
cut resistances, which gives the sign-off's SPEF of run 9 exactly, and the
slow and fast corners were scaled by 1.12 and 0.88 as the sign-off does. The
slacks below are the router's reading of these SPEFs, which for run 9 is
within 1 ps of the sign-off's (+0.798 ns against +0.797 ns).

=============================  ==========  ==========  ==========  ==========  ==========
Figure                         Run 9       Run 10      Check 1     Check 2     Check 3
=============================  ==========  ==========  ==========  ==========  ==========
Setup slack, slow, extracted   +0.798 ns   +0.995 ns   +1.513 ns   +1.530 ns   +1.403 ns
Hold slack, fast, extracted    +0.067 ns   +0.082 ns   +0.053 ns   +0.071 ns   +0.098 ns
Hold buffers                   4,802       4,964       7,323       8,231       8,259
Area, cells and SRAMs (um2)    2,282,005   2,286,585   2,327,648   2,349,220   2,349,407
=============================  ==========  ==========  ==========  ==========  ==========

The higher hold margins cost about 3,300 hold buffers and 2.7% of area
against run 10, whose setup and hold after extraction already met with the
old margins. In the check runs the clock-tree stage placed all but about 100
of the hold buffers. Its hold margin rose from 0.1 ns to 0.25 and then
0.29 ns, while global routing repairs hold again with a better estimate, so
most of that area could be saved by a lower clock-tree hold margin. That was
not tried.

Not checked
-----------

- The sign-off did not run on the check runs. Their extraction repeats the
  sign-off's method, as described above.
- Run 10's placement used the platform's table and its clock tree and global
  routes an earlier fit of the run 9 data. Its figures above come from
  estimates made afresh with the fitted table on its saved layout.
- Only the functional mode was correlated. Shift mode was not.
- Nets of 100 um or less were neither fitted nor measured.
- Hold has no correlation target. Its margins are measured only.
- At the time of these runs the stage stamps of the Makefile did not list
  ``flow/layer_rc.tcl``. They have listed it since run 11, so a new fit reruns
  every stage from the floorplan.
