..
   ----------------------------------------------------------------------------
   r15_trunk_rows.rst  Clock-trunk cells out of the strap rows
   ----------------------------------------------------------------------------

##############################################
r15  Clock-trunk cells out of the strap rows
##############################################

Run r15 is the flow of commit 1121e9d (2910a13 and its crash fix) from a
clean clone on eight threads, beside run r14, to the detailed route. Its
ECO stage was started after it and stopped before it ended. Every timing figure rests on the typical-only SRAM
views and is an estimate.

Diagnosis
=========

The trunk wire below M5 of r13 and r14 was split by cause. The global route
itself gave 8 trunk nets guides on M4 (111.7 um), although their layer
range is M5 to M7. Replaying the global route alone on r13's tree database
gave the following (trunk nets only)::

    variant                                         M4 guides   nets   rule taken off
    as built (M6 kept back over the strap pairs)    70.1 um     3      17 nets
    no M6 kept back over the strap pairs            0           0      0
    trunk rule at single width in the route         107.7 um    8      17 nets
    trunk cells moved out of the strap rows         0           0      0

The M6 capacity kept back over each strap pair (commit f0f3cc4) leaves no
M6 track for a trunk wire in the two gcell rows under it. The router routes
in two dimensions first, so a trunk net whose pins all lie in such a row
runs along it and is then given M4. The root of u_history's g_word[1]
word clock, for example, drives four BUFx12 in the row at y = 24.0 um, under
the strap pair at y = 24.13 to 24.80 um, and got 38.8 um of M4 guide.
Without the kept-back capacity the router gives no M4 guide, but the
detailed router then finds those rows full and draws the trunk on M4 there
(r11). So the cells move, not the capacity: trunk_rows.tcl moves each cell
with a trunk pin in those rows to the nearest row outside and legalises, in
the global-route stage before the route.

Global route
============

The stage's lines::

    trunk_rows.tcl: round 1, 23 M6 strap bands, 393 trunk cells with pins in them, 393 moved by 1.78 rows on average
    trunk_rows.tcl: round 1, after legalisation 175 trunk cells with pins in the strap bands
    trunk_rows.tcl: round 3, after legalisation 170 trunk cells with pins in the strap bands

The legaliser put 170 cells back where the rows outside were full (a search
for free sites within 10 um of each cell found room for only 104 of the
393). The first run of the stage crashed: a clock gate move left a repeater
without loads, which was removed with its net outside the incremental
route, and the estimate on global-route wires then read the stale route
(signal 11 in ``dbNet::getNonDefaultRule``). Commit 1121e9d moves the gates
inside the incremental route.

The figures at the end of the global-route stage are given in the following
table.

=================================  ===========  ===========
Figure                             r14          r15
=================================  ===========  ===========
Trunk guides below M5              111.7 um     53.6 um
Trunk nets with such guides        8            5
Trunk nets whose rule was removed  17           0
Setup WNS, SS (ps)                 met          -0.3
Hold WNS, FF (ps)                  met          met
clk registers, mean SS (ps)        351.7        366.4
Latest register from mean (ps)     +50.6        +68.5
Earliest register from mean (ps)   -41.9        -39.5
Slew violations                    107          118
Wirelength (um)                    518,925      523,679
=================================  ===========  ===========

The first global route gave no trunk net an M4 guide; the 53.6 um come from
the incremental routes of the clock edits and repairs, on the choice-row
roots of the base predictor (g_choice[62], [29], [50], [40]) and
delaynet_18_clk. The tree reads later and wider than r14's at this stage.

Detailed route
==============

The detailed route counted 21,904, 3,691, 3,100, 150, 5 and 0 markers, and
ended after six passes (r14: 5 markers left after 20). The project's
clock_layers script on the routed database::

    FAIL  clock trunk layers: 91.48 um of trunk wire and 260 vias below M5 beyond pin access, on 87 nets

against 179.67 um on 86 nets for r14's routed database. The five worst nets
are the five with global-route guides on M4 (12.3, 11.1, 8.2, 5.5 and
4.6 um).

The ECO stage's first reading of the extracted routed wires, before its
edits, is given in the following table.

=================================  ===========  ===========
Figure (routed, before the ECO)    r14          r15
=================================  ===========  ===========
Setup WNS, SS (ps)                 -10.8        -10.3
Hold WNS, FF (ps)                  -0.0         +3.7
Slew violations                    92           120
Mean clk arrival, SS (ps)          334.6        342.9
Registers over 55 ps from mean     0            0
=================================  ===========  ===========

The wider spread that the global-route estimate showed is not on the routed
wires.

Not run or not checked
======================

- The ECO stage, final report, views and sign-off of r15 were not run to
  the end, so the change is not in release 1.0, and its figures after the
  ECO are not known.
- The incremental routes after the clock edits still give a few trunk nets
  M4 guides, and 170 trunk cells stay in the strap rows.
- The register spread at global route grew by 18 ps at its late end, on
  the estimate.
