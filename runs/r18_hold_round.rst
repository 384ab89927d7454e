..
   ----------------------------------------------------------------------------
   r18_hold_round.rst  Last hold round on r17's ECO database
   ----------------------------------------------------------------------------

#####################################################################
r18  Last hold round of the ECO stage on r17's routed ECO database
#####################################################################

Run r18 is the new last round of the ECO stage (``flow/eco_hold.tcl`` and
``flow/eco_hold_route.tcl``, make target ``5_4_eco_hold.odb``) on the build
of run r17, whose stages up to the ECO are those of the landed flow. It ran
on eight threads. The scripts were those of commit 38e03db without the slew
and setup steps of ``eco_hold.tcl``, which add nothing on this database (no
slew or capacitance violation, setup +13.7 ps at SS). Every timing figure
rests on the typical-only SRAM views and is an estimate.

The run ended with the routed database of the round. No final database,
GDS or sign-off was made from it, because a later ``make signoff`` in the
same folder started with ``clean-flow`` and removed the build. The figures
below are the lines of the round's own log.

Cause
=====

The ECO stage routes every signal net again after its repairs. In r17 it
repaired hold to its 5 ps margin on estimates and read -5.8 ps at SS and
-11.4 ps at FF on its own extraction after the route, and the sign-off read
-6.9 ps at SS and -2.2 ps at FF (runs/r17_held_trunk_cells.rst). A later
full reroute would move hold by as much again, so the misses are repaired
on the drawn wires with the untouched nets' wires kept.

An earlier trial on the same database (recorded in r17's record) stopped
every time with DRT-1231 on the SE pin of
``u_fetch_loop/g_thread[0].fetch_ok_q``, a pin of a net that the round did
not touch. 'signoff help closing' (ECOs) gives the cure, which is to remove
that net's wires too and route again. The make rule now does this.

Result
======

The round's lines::

    Timing routed ECO database, before the hold round
    slow            0.0          0.0         -6.9        -50.3
    fast            0.0          0.0        -11.4        -76.2
    [INFO RSZ-0046] Found 55 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 34 hold buffers.
    eco_hold.tcl: 34 cells new, moved or resized, 68 nets to route again
    [ERROR DRT-1231] Pin u_fetch_loop/g_thread\[0\].fetch_ok_q$_SDFF_PP0_/SE does not have access point
    hold round: DRT-1231 on u_fetch_loop/g_thread\[0\].fetch_ok_q$_SDFF_PP0_/SE in route attempt 1, routed again
    eco_hold_route.tcl: 1 pins listed after DRT-1231, 1 more nets lose their wires
    [INFO DRT-0199]   Number of violations = 127.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 0.
    Timing routed, after the hold round
    slow            0.0          0.0          0.0          0.0
    fast            0.0          0.0          0.0          0.0

The first route session stopped 3.5 minutes into its first pass. The second
took 20 minutes, with four passes. The figures before and after the round
are given in the following table (flow timing on the round's own
extraction, worst slack, 0.0 meaning met).

====================  ==============  ==============
Figure                Before round    After round
====================  ==============  ==============
Setup, SS             +13.7 ps        met
Hold, SS              -6.9 ps         met
Hold, FF              -11.4 ps        met
Slew violations       0               0
Route markers         0               0
Cells added           n/a             34
====================  ==============  ==============

Not measured
============

The report prints met slack as 0.0, so the margin after the round is not
known from this run. The trunk wire below M5 and the sign-off figures were
not measured, since the build was removed before the final stage. Run r19,
the whole run of the commit that carries the round, gives them.
