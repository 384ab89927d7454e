..
   ----------------------------------------------------------------------------
   r43_routing_mend.rst  Run r43: the trunk stage's mend and the sign-off
   ----------------------------------------------------------------------------

###########################################################################
r43  One layout with the routing marker beside the trunk mended
###########################################################################

Run r42 met setup, hold, the port-register skew and the clock-path
transition limit, and left the sign-off open on one routing marker: M4
corner spacing between the trunk net ``clknet_0_clk_regs`` and
``u_update/net17019`` at (121.034, 68.148) um. Run r43 is the same flow
with three sessions added to the trunk stage, which check the die, mend
such markers and check it again. Every
timing and power figure rests on the typical-only SRAM views and is an
estimate.

The run
=======

r43 is ``make signoff`` on a clean clone of commit 86c1e4e on eleven
threads, started at 11:36. When the trunk stage started (14:29), the make
was stopped, commits fb625a3 and ccf92fd were pulled into the clone, and
``make gds views`` ran on from the last hold round's database. That trunk
stage ran the router's check at the end of its second pass, in the same
session, and found 316 markers, none beside a trunk wire, so its mend drew
nothing; a check of its second pass's database in a session of its own
found the marker of r42 there (below). The make was stopped again in the
final report (15:38), commit 0888d31 was pulled, and ``make gds views``
and then ``make signoff-checks`` ran on from the last hold round's
database once more, so the trunk stage and every later step ran the files
of 0888d31. The commits change only the trunk stage (flow/trunk_route.tcl
and its make rule), signoff/pending and the specification, so no stage
before the trunk stage reads a file that they change.

The stage logs end 16 minutes after the start (clock tree), then at 46
(global route), 93 (detailed route), 139 (ECO with its full route) and 173
(last hold round). The trunk stage of 0888d31 took 19 minutes for its
first session, 37 for its second, 1 for the check, 11 for the mend with
its extraction and report, and 1 for the recheck; the threshold-swap stage
took 4 minutes and the final report and views 5.

Up to the trunk stage r43 repeats r42: the ECO's report and edit list and
the hold round's first and repaired reports are the same files byte for byte, and the hold
round's routes stopped on the same two pins (DRT-1231 on the SE pins of
``u_override/targets2[43]`` and ``u_base/g_choice[62].row_q[9]``).

Where the marker came from
==========================

The trunk stage's second pass draws the 1,611 nets beside the trunk with
all 579 trunk wires held FIXED. In r42 it ended with 0 violations by the
router's own count, but the router's stand-alone check (``drt::check_drc``)
on its database found the marker that sign-off found. Probes on r42's trunk
database (sessions of two to four threads):

- A detailed route of the database as it stands, every wire ROUTED: the
  router's first iteration counted 27 violations, all metal spacing on M5
  (22) and M6 (5), and not the M4 corner spacing. They are taken to be
  places where a net of the second pass lies closer to a trunk wire than
  the trunk's non-default rule (double spacing) allows, which the router
  does not see while the trunk wires are FIXED; sign-off, which holds nets
  with a non-default rule to the LEF's spacing, reported none of them. They
  were not examined one by one. The probe was stopped in its second
  iteration.
- The same with every trunk wire FIXED and ``u_update/net17019`` without
  its wire: the router drew the net again with 0 violations and wrote none
  of the 579 trunk wires again (the box checks below).
- A first mend session drew again every net that any marker of the check
  named (139 nets); it was stopped before its route, since most of those
  markers are not real (below).
- The mend session with its check run in the same session before the
  route: the router counted 15 violations at 30% of its first iteration,
  as with the trunk wires ROUTED, since the check had loaded the router's
  design before they were held FIXED. It was stopped.
- The check in a session of its own on r42's trunk database, then the mend
  and the recheck as committed in 0888d31 (probe p43, three threads): of
  the check's 317 markers over the whole die, one named a trunk net and
  another net (the marker above) and four named the trunk net
  ``clknet_0_u_fetch_loop/g_skid[0].entry_clk`` alone; the other 312 name
  no trunk net. The mend drew ``u_update/net17019`` again with 0
  violations and wrote none of the 579 trunk wires again; the recheck, in
  a session of its own, found 316 markers, none beside a trunk wire. The
  clock-layer check read r42's 64.01 um and 288 vias on the result.
- Checks of a 22 x 20 um box round the marker, each in a session of its
  own: 15 markers on r42's and on r43's second-pass database, the marker
  among them; 14 on the mended databases, without it. The other 14 lie on
  the box's borders.

Sign-off found one marker on r42's final database where the whole-die check
finds 317: the check also reports markers on the borders of its own work
regions, which the sign-off command's checks of shifted tiles do not
repeat. The mend therefore takes only the markers that name a trunk net.

The trunk stage in r43
======================

The stage listed 250 trunk nets and 1,611 nets beside them, lifted 72.4
um of trunk guides below M5, and held all 579 trunk wires FIXED in its
second session, which wrote none of them again. The check in its own
session found 317 markers, one of them beside a trunk wire: M4 corner
spacing between ``clknet_0_clk_regs`` and ``u_update/net17019``, as in
r42. The mend drew ``u_update/net17019`` again and wrote none of the trunk
wires again, and the recheck found 316 markers, none beside a trunk wire.

The second pass left the marker that r42's left, and the threshold-swap
stage read the same figures as in r42 (setup +1.4 ps at SS
after 2 swaps, hold +10.7 ps at FF and +18.2 ps at TT with none).

Sign-off
========

``make signoff-checks`` ran the sign-off command on the final build with
signoff/pending of commit ccf92fd (the routing row taken out), which
ended::

    SIGNOFF PASS bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The make target itself exits with an error, because the project's clock
wire by layer check fails (below). The figures of r42 and r43 are given in
the following table (sign-off, worst over both modes; the clock-path
transition and the trunk wire from the project's checks).

============================  ====================  ====================
Figure                        r42                   r43
============================  ====================  ====================
Verdict                       SIGNOFF OPEN          SIGNOFF PASS
Routing markers               1                     0
Setup, SS                     +1.4 ps               +1.4 ps
Hold, FF                      +9.7 ps               +9.7 ps
Port-register skew, clk, SS   58.5 ps               58.5 ps
Clock-path transition, SS     61.2 ps               61.2 ps
Data transition, SS           117.1 ps              117.1 ps
Trunk wire below M5           64.01 um, 288 vias    64.01 um, 288 vias
SLVT share                    6.9%                  6.9%
Standard cells                54,944                54,944
Power, TT                     66.45 mW              66.45 mW
IR drop, worst rail           0.96%                 0.96%
============================  ====================  ====================

The project's check of clock wire by layer fails with 64.01 um and 288
vias below M5 beyond pin access on 86 nets, within r19's 72.88 um and 291
vias; the hand-off target (pin access only) is not met, and the item
stays in signoff/pending with r43's figure. The clock-path transition
check passes at every corner in both modes (runs/r43_clock_slew.txt). The
layout picture is runs/r43_final.png.

Not done
========

The 27 places where a net of the trunk stage's second pass lies closer to a
trunk wire than the trunk's non-default rule allows (r42's database; r43's
was not probed) were not mended: the router does not see them while the
trunk wires are FIXED, and a detailed route with them ROUTED may redraw
trunk wires. The remaining trunk wire below M5 was not traced. Setup
margin is +1.4 ps at SS; its endpoint,
``u_history/g_thread[0].g_word[3].bits[7]``, has no flavour left to swap.
