..
   ----------------------------------------------------------------------------
   r17_held_trunk_cells.rst  Clean make signoff of d0a4e91
   ----------------------------------------------------------------------------

#####################################################################
r17  Clean make signoff of d0a4e91: trunk cells held out of the bands
#####################################################################

Run r17 is ``make signoff`` on a clean clone of commit d0a4e91 on eight
threads, beside run r16 (eight more threads until 23:47). It started at
21:18 and ended at 00:17. The stage logs end at 21:31 (clock tree), 21:52
(global route with its clock edits and repairs), 23:01 (detailed route),
00:01 (ECO stage) and 00:05 (final report). It differs from r16 only in the
global-route stage. Every timing and power figure rests on the typical-only
SRAM views and is an estimate.

Change
======

Commit 2910a13 moved each clock-trunk cell with a trunk pin in the gcell
rows of the M6 strap pairs (the bands) to the nearest row outside and
legalised; the legaliser put 170 of the 393 back (r15). Commit d0a4e91 picks
for each cell a place in a row, clear of fixed cells and of the cells moved
before it, holds the moved cells (FIRM) while the placement is legalised, so
that their neighbours give way, and repeats for cells that the legaliser
pushes into a band. It runs again inside the last incremental route of the
stage, after the clock edits and repairs. The stage's lines::

    trunk_rows.tcl: round 1, 23 M6 strap bands, 393 trunk cells with pins in them, 393 moved by 2.04 rows on average
    trunk_rows.tcl: round 2, 23 M6 strap bands, 56 trunk cells with pins in them, 56 moved by 2.75 rows on average
    trunk_rows.tcl: round 3, 23 M6 strap bands, 12 trunk cells with pins in them, 12 moved by 3.92 rows on average
    trunk_rows.tcl: round 4, 23 M6 strap bands, 1 trunk cells with pins in them, 1 moved by 2.00 rows on average
    trunk_rows.tcl: 462 trunk cells moved in all, 0 left with pins in the strap bands
    trunk_rows.tcl: round 1, 23 M6 strap bands, 2 trunk cells with pins in them, 2 moved by 1.50 rows on average
    trunk_rows.tcl: 2 trunk cells moved in all, 0 left with pins in the strap bands

On r16's database at the end of the same stage, 172 trunk cells had pins in
the bands.

Result
======

The command's last line::

    SIGNOFF OPEN bpu (not signed off): 27 passed; open: slack; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

The open item is hold, under the pending row bpu:slack (build/signoff/bpu.log)::

    OPEN  slack        33 of 36 items passed, 97 s
            fail hold/func/SS: -0.006886 ns (at least 0), scan_en to u_tagged/g_flags[2].g_group[4].flag_q[10]$_SDFF_PN0_/SE; 9 of 18950 endpoints miss, by 0.05033 ns in all
            fail hold/func/FF: -0.002166 ns (at least 0), u_update/tagged_index_update[0]$_DFF_P_/QN to u_tagged/u_table1/u_ram/addr_in[0]; 1 of 18950 endpoints miss, by 0.002166 ns in all
            fail hold/shift/FF: -0.002166 ns (at least 0), u_update/tagged_index_update[0]$_DFF_P_/QN to u_tagged/u_table1/u_ram/addr_in[0]; 1 of 12906 endpoints miss, by 0.002166 ns in all

Setup is met (+13.7 ps at SS in func, ``redir_tid`` to a BTB address pin),
and so are the transition limits (worst data pin ``u_history/_21381_/B``
118.6 ps at SS) and the port-register skew (52.1 ps at SS, 41.7 at TT,
37.3 at FF). The project's own checks gave 5 passed and 1 failed
(clock_layers), and the target checks passed.

Hold: diagnosis
===============

The ECO stage repaired to its hold margin of 5 ps on estimates (345 cells
new, moved or resized; 224 in r16) and read its own extraction after the
full reroute::

    Timing routed, before the ECO
    slow           -9.6       -183.3          0.0          0.0
    fast            0.0          0.0         -1.4         -1.5
    Timing routed, after the ECO
    slow            0.0          0.0         -5.8        -40.8
    fast            0.0          0.0        -11.4        -72.9

So the stage ended knowing of the misses: its reroute took up to 16 ps of
hold from paths that it had left at +5 ps. The worst path at SS runs from
``scan_en`` (its input delay counted from the reference register
``u_base/g_choice[46].row_q[13]``, clocked at 306.2 ps) through three
buffers to a scan-enable pin whose register is clocked at 398.3 ps, at the
end of the latest branch: ``delaybuf_18_clk``, then the ECO's clock repeater
``eco_0_clock_repeater_023402`` on it, then a leaf buffer and the flag
group's clock gate. In r16, whose ECO made other edits on another route,
hold was met by +10.6 ps. This is the spread of the ECO's full reroute
(doc/spec.rst section 12.1); the fix that it calls for, a last hold round on
the extracted wires that keeps the wires of the nets it does not touch, is
not yet written.

A probe of such a round ran on r17's ECO database (5_4_eco.odb with its own
extraction, six threads, a script outside the repository): it read -6.9 ps
at SS and -11.4 ps at FF as the stage did, repair_timing inserted 34 hold
buffers (55 endpoints under the 5 ps margin), and the estimate then read
both corners met, with 68 nets to route again. The detailed route with the
other wires kept stopped each time with::

    [ERROR DRT-1231] Pin u_fetch_loop/g_thread\[0\].fetch_ok_q$_SDFF_PP0_/SE does not have access point

four times: as written; with the wires of every net on a cell within 2 um
of a new cell removed too; with the new cells also padded by one site; and
with the wires also removed round every cell on a touched net (the last one
40% into the first pass). No new cell lies within 3 um of that register. The round is
therefore not in the flow; the pin's access needs its own diagnosis first.

Clock trunk below M5
====================

The held cells did not bring the trunk's long runs below M5 down at the
global route: its guides on M4 moved to another net. Measured by
scripts/clock_layers.py and the guides in the databases:

===========================================  ===========  ===========
Figure                                       r16          r17
===========================================  ===========  ===========
Trunk cells in the bands, stage start / end  170 / 172    0 / 0
Trunk M4 guides at global route (um)         53.6         66.7
Trunk nets with such guides                  5            2
Largest (delaynet_18_clk, um)                13.1         63.8
Trunk wire below M5, detailed route (um)     86.14        143.14
Trunk wire below M5, final (um)              101.23       72.88
Trunk nets with such wire, final             99           98
Largest on one net, final (um)               12.36        4.32
===========================================  ===========  ===========

``delaynet_18_clk`` joins a BUFx8 at (80.4, 61.3 um) to eight loads from
x = 29.3 to 100.2 um and y = 41.6 to 90.2 um; the global route gave it M4
runs at y = 36.5, 54.2 and 77.0 um, 30.2, 20.5 and 11.4 um long, where the
two-dimensional route had put its horizontal runs. The detailed route drew
59.3 um of it on M4. The ECO's full reroute then took that net, and every
other long run, back to M5 to M7: in the final database no trunk net has
more than 4.32 um below M5 beyond pin access. What is left lies in escapes
from trunk pins: 48.3 um on M4 (5.5 um of it within 0.2 um of an M6 strap)
and 24.0 um on M3 (10.1 um of it within 0.2 um of an M5 strap), 0.5 um on
M2.

Figures
=======

The figures of r16 and r17 are given in the following table.

=====================================  ============  ============
Figure                                 r16           r17
=====================================  ============  ============
Setup WNS at global route, SS (ps)     -0.3          -2.3
Slew violations at global route        118           50
Detailed route markers at the end      0             0
Setup WNS, SS func (ps)                +6.1          +13.7
Hold WNS, SS func / FF (ps)            +22.2/+10.6   -6.9/-2.2
Port-register skew SS / TT / FF (ps)   53.8 / 50.1   52.1 / 41.7
                                       / 48.9        / 37.3
Transition, pins over 120 ps           5 (139.2 ps)  0 (118.6 ps)
Register clock pin slew, TT (ps)       57.2          57.6
Trunk wire below M5 (um)               101.23        72.88
Standard cells                         54,821        53,619
SLVT share                             2.4%          2.6%
Cell area (um2)                        7,049.4       6,961.1
Power, bench workload at TT (mW)       66.56         66.34
Worst IR drop                          0.96%         0.96%
=====================================  ============  ============

The head keeps d0a4e91: with it no trunk cell is left in a band, and r17 is
the first run whose sign-off meets setup and the transition limits together;
the trunk figures of both runs rest on which nets each route happens to run
along the bands.
