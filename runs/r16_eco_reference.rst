..
   ----------------------------------------------------------------------------
   r16_eco_reference.rst  Clean make signoff of d1a304f
   ----------------------------------------------------------------------------

##############################################################
r16  Clean make signoff of d1a304f: the ECO's input reference
##############################################################

Run r16 is ``make signoff`` on a clean clone of commit d1a304f on eight
threads, beside run r17 (eight more threads from 21:18 on). It started at
20:29 and ended at 23:47. The stage logs end at 20:40 (clock tree), 21:02
(global route with its clock edits and repairs), 22:14 (detailed route),
23:25 (ECO stage) and 23:29 (final report); the views, the sign-off run and
the project's checks took the rest. Up to the detailed route it is the flow
of run r15 (commit 1121e9d), and its global route gave r15's figures to the
line. Every timing and power figure rests on the typical-only SRAM views
and is an estimate.

Result
======

The command's last line::

    SIGNOFF FAIL bpu (not signed off): 26 passed; failed: slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The two failures are the following lines of build/signoff/bpu.log::

    FAIL  electrical   7 of 13 items passed, 176 s
            fail slew/func/SS: 5 pins over; worst u_update/place15921/A 0.1392 ns (at most 0.12), u_update/_2049_/B 0.1382 ns (at most 0.12)
            fail slew/func/TT: 5 pins over; worst clock_leaf_group_a_13/A 0.1324 ns (at most 0.12), u_update/place15921/A 0.1318 ns (at most 0.12)
    FAIL  slack        36 of 37 items passed, 177 s
            fail pending/*: nothing fails under the pending row bpu:slack: remove the row

Setup is met in both modes at every corner (+6.1 ps at SS in func, from
``u_fetch_loop/g_thread[1].request_id_q[1]`` to a word clock gate's enable),
and hold too (+10.6 ps at FF). The transition limit fails on 5 pins
at every corner and in both modes. The project's own checks gave 5 passed
and 1 failed (clock_layers, 101.23 um and 285 vias on 99 of 608 trunk nets).

The ECO's input reference
=========================

Commit 43ae971 makes the ECO stage read the constraints again on the
extracted routed wires, so that the input budgets count from the register
that the sign-off also takes. The stage's lines::

    Timing routed, before the ECO
    slow          -14.1       -153.0          0.0          0.0
    eco.tcl: 224 cells new, moved or resized, 531 nets to route again in the global route
    Timing routed, after the ECO
    slow            0.0          0.0          0.0          0.0
    fast            0.0          0.0          0.0          0.0

Run r15, the same routed database with the reference fixed at the tree
stage, read -10.3 ps before the ECO. With the register chosen as the
sign-off chooses it, the stage repaired the redirect inputs that r14's
sign-off had found 1.1 ps short, and the sign-off's +6.1 ps agrees with the
stage's own reading after its reroute (met). The pending row bpu:slack had
nothing left under it.

Transition: diagnosis
=====================

The final report of the flow (6_finish.rpt) gives the same 5 pins::

    u_update/place15921/A                 120.00  139.24  -19.24 (VIOLATED)
    u_update/_2049_/B                     120.00  138.15  -18.15 (VIOLATED)
    u_update/_2306_/A                     120.00  137.44  -17.44 (VIOLATED)
    clock_leaf_group_a_13/A               120.00  134.42  -14.42 (VIOLATED)
    u_update/_2075_/B                     120.00  134.00  -14.00 (VIOLATED)

Four are the loads of one net, ``u_update/net24652``, which the ECO's
repair_design made: it put a wire buffer (``u_update/wire24661``, BUFx6f)
at x = 113.1 um on the net of ``place15922`` and left it four loads at x =
61.1 to 75.9 um. The straight way between them crosses the SRAM
``u_btb/u_way_b0w1`` (x = 82.3 to 99.0 um, y = 37.4 to 79.4 um). The
detailed router took the net round it: 104.0 um of wire against a pin box
of 55.3 um (1.9 times), 19.6 fF of wire at 0.19 fF/um, which is the
estimate's own capacitance per micron (0.173 fF/um). The repair had judged
the new net on a placement estimate, which draws it straight over the macro:
47.7 ps at ``place15921/A`` against 139.2 ps extracted. Over the 99 load pins
of the 174 nets whose pins the ECO changed that read 60 ps or more either
way, the extracted slew was 1.48 times the placement estimate at the median,
2.18 at the 90th percentile and 2.95 at the worst, so no slew margin covers
such nets; the ECO's 15% was derived from the reroute's spread of nets that
keep their pins.

The fifth pin ends a clock net with one load, from
``clkbuf_3_2_0_u_history/g_thread[1].state_clk`` (BUFx16f at 100.2, 62.9 um)
to ``clock_leaf_group_a_13`` (69.8, 46.7 um), 46.6 um apart in x and y. It
read 132.9 ps at SS before the ECO already. The ECO's clock edits saw it and
left it::

    eco_0: clock net clknet_3_2_0_u_history\/g_thread\[1\].state_clk, worst load pin 132.9 ps, driver clkbuf_3_2_0_u_history\/g_thread\[1\].state_clk left as BUFx16f_ASAP7_75t_L

The edit puts a repeater halfway only to loads more than 50 um away, splits
only nets of more than one load and otherwise sizes the driver up; the
driver was already the largest clock buffer. A repeater halfway on such a
net, and a check of the nets that the ECO makes on route-aware wires before
the detailed route, are the fixes that these lines call for; neither is
made yet.

Clock trunk below M5
====================

The global route gave the 53.6 um of M4 guides on 5 trunk nets of r15
(``g_choice[62]``, ``[29]``, ``[50]``, ``[40]`` roots and
``delaynet_18_clk``). Measured by scripts/clock_layers.py on the detailed
route's database, 86.14 um of trunk wire lay below M5 beyond pin access
(M4 74.6 um, M3 11.4 um, M2 0.1 um); the five nets carried 42.1 um of it,
and the rest were escapes of 1 to 3 um at trunk pins. After the ECO's full
reroute the final database carries 101.23 um on 99 nets.

Figures
=======

The figures of r14 and r16 are given in the following table.

=====================================  ============  ============
Figure                                 r14           r16
=====================================  ============  ============
Setup WNS, SS func (ps)                -1.1          +6.1
Hold WNS, FF (ps)                      +9.0          +10.6
Port-register skew SS / TT / FF (ps)   48.8 / 37.9   53.8 / 50.1
                                       / 33.1        / 48.9
Transition, pins over 120 ps           0             5 (139.2 ps)
Register clock pin slew, TT (ps)       42.9          57.2
Trunk wire below M5 (um)               180.74        101.23
Trunk nets with such wire              94            99
Standard cells                         53,374        54,821
SLVT share                             2.4%          2.4%
Cell area (um2)                        6,940.7       7,049.4
Power, bench workload at TT (mW)       66.25         66.56
Worst IR drop                          0.96%         0.96%
=====================================  ============  ============
