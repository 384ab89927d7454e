..
   ----------------------------------------------------------------------------
   r38_trunk_fixed.rst  Runs r34 to r39: trunk wires held in the trunk stage
   ----------------------------------------------------------------------------

###########################################################################
r34 to r39  Trunk wires held FIXED while the trunk stage draws the blockers
###########################################################################

Run r33 left 56.06 um and 304 vias of clock-trunk wire below M5 beyond pin
access on r29's hold-round database, below r19's 72.88 um but above its
291 vias. Runs r34 and r35 looked at the global-route guides that the
trunk stage lifts, r36 and r37 at the two passes of the stage, and r38 is
``make signoff`` on a clean clone of commit b9f2cc6, which holds the trunk
wires FIXED in the stage's second pass; r39 ran r38's build on from the
trunk stage with the flow of commit a2d0fb4. Every timing and power figure
rests on the typical-only SRAM views and is an estimate.

Probes before the run
=====================

Runs r34 and r35 ran the global-route stage again from r31's tree
database (4_cts.odb) in a copy of r31's build, on four threads beside
other runs; runs r36 and r37 ran parts of the trunk reroute stage on the
copy of r29's build that r33 used, on four threads.

r34 routed every net again from scratch at the end of route_finish.tcl,
after the clock edits and both repairs, with the trunk rule at double
width as in the first route. It took the trunk guides below M5 beyond the
gcells of their pins from 74.1 um to none, but it moved the clock tree
that the edits had balanced on the incremental routes: at the global-route
estimate the mean register arrival of ``clk`` at SS rose from 359.6 to
382.8 ps and its spread from 114.7 to 148.5 ps, the worst port register
from +69.5 to +85.1 ps off the mean (bound 62.5), hold fell from met to
-28.1 ps at SS and -44.4 ps at FF, and 137 pins broke the slew limit
(r31's stage report: none). It was not taken further.

r35 kept the flow's incremental routes but ended each with the trunk rule
at double width, as in the first route, to see whether the narrowed rule
gave the M4 guides. The trunk guides below M5 beyond the gcells of their
pins read 2.8 um after the slow-net round, 64.4 um after the gate moves
and 72.4 um after the next refresh of the edits, against 74.1 um at the end of r34 before its new route.
The guides come from the incremental route itself, which draws the moved
gates' nets into the capacity that the other nets leave; the rule's width
does not cause them. The run was stopped there.

r36 repeated r33's first pass (trunk nets alone) and wrote its database.
Measured with the blockers connected again, its trunk wire below M5
beyond pin access was 50.43 um and 287 vias on 81 nets, against r33's
56.06 um and 304 vias after the second pass. The second pass of r33 had
ripped up and redrawn trunk wires in regions with violations.

r37 ran the second pass on r36's database with every trunk wire FIXED
(commit b9f2cc6, flow/wire_type.tcl). It ended with 0 violations after 42
minutes, every trunk wire's raw ops were those of r36, and the figure read
50.43 um and 287 vias on 81 nets.

=========================================  ============  ============  ============
Figure (r29's hold-round database)         r33           r36           r37
=========================================  ============  ============  ============
Passes run                                 both          first         second, on
                                                                       r36
Trunk wires FIXED in the second pass       no                          yes
Trunk wire below M5 beyond pin access      56.06 um      50.43 um      50.43 um
Vias below M5 beyond pin access            304           287           287
Trunk nets with either                     85            81            81
Second pass, minutes (violations at end)   41 (0)                      42 (0)
=========================================  ============  ============  ============

The first figure measured on r36's database, 50.05 um and 283 vias, was
read with the blockers' pins still disconnected, where trunk nets whose
loads drive a disconnected net read as leaves; the comment of commit
b9f2cc6 carries it, and commit a8c26f7 gives the figure with the blockers
connected.

flow/wire_type.tcl writes a net's wire again op by op with every path of
the given type and compares the decoded ops before and after. Written
FIXED and ROUTED again, all 53,954 wires of r36's database kept their raw
ops byte for byte. The landing checks run its self-test
(``make wire-type-self-test``), which was seen to fail on a copy that
writes every path ROUTED.

Run r38
=======

r38 is ``make signoff`` on a clean clone of commit b9f2cc6 on eleven
threads, started at 01:48. It repeated r29 up to the trunk stage, as r31
did: the hold round stopped once with DRT-1231 on the same pin
(``u_base/g_choice[9].row_q[11]``, SE) and routed at its second session,
and the stage listed the same 231 trunk nets and 1,367 other nets and
lifted the same 72.4 um of guides. The first pass ended with 0 violations
after 13 minutes (678, 8, 1 and 0 at the end of its iterations, as in
r33), the second with 0 violations after 26 minutes (6,017, 276, 148, 4
and 0). Then the stage's check found that the router had written the
trunk wire of ``delaynet_43_clk`` again as ROUTED although it was FIXED,
and the stage stopped with an error, about 3 hours 20 minutes into the
run. No final database, sign-off or figure of trunk wire came out of r38,
and its trunk stage's database was not written, so what the router did to
that wire is not known. In r37, on four threads, no trunk wire was written
again.

Commit a2d0fb4 lists each trunk wire that the second pass writes again,
with whether its shapes changed, and goes on, so that the project's check
of clock wire by layer judges the result.

Run r39
=======

r39 updated r38's clone to commit a2d0fb4 and ran ``make gds views`` and
``make signoff-checks`` on eleven threads in r38's build, from 05:29. Only
the trunk stage's sources had changed, so the stages up to the hold round
are r38's and only the trunk stage and those after it ran again. r39 is
not a ``make signoff`` of a clean clone, and its figures are not those of
the README and the integration notes.

The stage repeated r38's passes (first pass 678, 8, 1, 0 violations in 13
minutes; second 6,017, 276, 148, 4, 0 in 25 minutes) and then listed all
578 trunk wires as written again by the second pass, 19 of them with
changed shapes, among them 17 nets of the choice-row clocks of
``u_base``. The trunk wire below M5 beyond pin access came out at 56.06 um
and 304 vias on 85 of 578 trunk nets, r33's figure to the hundredth. In
one session the router did not hold the FIXED wires: the first pass had
drawn them in the same session, and the second wrote every one of them
again. In r37 the second pass ran in a session of its own on the database
written after the first, and held every trunk wire. Holding the trunk
wires therefore needs the two passes in two sessions, which the flow does
not do yet.

The sign-off command ended::

    SIGNOFF PASS bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed except the clock wire by layer, so
``make signoff-checks`` exited with an error; the target checks pass.

============================  ====================  ====================
Figure                        r31                   r39
============================  ====================  ====================
Setup, SS                     +19.6 ps              +19.9 ps
Hold, FF                      +10.3 ps              +10.3 ps
Hold, SS / TT                 +22.0 / +18.1 ps      +20.9 / +18.1 ps
Port-register skew, SS        36.6 ps               36.7 ps
Data transition, SS           110.2 ps              110.1 ps
Clock pin transition, TT      41.6 ps               41.6 ps
Standard cells, final         54,785                54,785
SLVT share                    6.8%                  6.8%
Power, bench workload, TT     66.37 mW              66.37 mW
Worst IR drop (VSS)           0.96% (6.71 mV)       0.96% (6.71 mV)
Trunk wire below M5           101.05 um, 300 vias   56.06 um, 304 vias
Longest trunk piece below M5  16.47 um              5.62 um
============================  ====================  ====================

The lift of the trunk guides thus took the whole flow's figure below r19's
length (72.88 um), with the via count still above r19's 291. The
signed-off layout of the README is still r31's. The picture of r39's final
database is runs/r39_final.png.
