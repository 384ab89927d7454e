..
   ----------------------------------------------------------------------------
   r07_route.rst  Detailed route of the r06 global route
   ----------------------------------------------------------------------------

##########################################
r07  Detailed route of the r06 global route
##########################################

Run r07 took the global-route database of r06 (commit d602106) through
detailed routing and fill on eight threads with ``make redo-route``, and
started the ECO stage on the routed database (``make redo-eco``, the
``eco.tcl`` of commit 8caec98). The ECO stage was stopped in its detailed
route, so there is no final database, GDS or sign-off run yet. Every timing
figure rests on the typical-only SRAM views and is an estimate.

Detailed route
==============

The router ran 64 iterations in 278 minutes (4 h 38 min, 11.0 GB peak). The
markers after each iteration are given in the following table, from the
stage log.

=========  ==========  ===============
Iteration  Markers     Elapsed (min)
=========  ==========  ===============
0          26,230      40.8
1          5,277       60.5
2          4,175       49.3
3          210         30.5
4          18          10.7
5          10          3.7
6          10          0.6
7          4           10.4
8 to 64    4           about 65
=========  ==========  ===============

The routed database has 421,856 um of wire (M2 79,451, M3 129,021, M4
94,184, M5 45,874, M6 68,040, M7 5,284 um) and 618,811 vias, and nothing
on M1, M8 or M9. The four markers that no iteration cleared are M4 spacing
between a macro and a wire::

    violation type: Metal Spacing
        srcs: inst:u_tagged/u_indirect/u_ram net:u_tagged/read_row\[128\]
        bbox = (42.2080, 79.4880) - (42.2320, 79.5360) on Layer M4

The same marker stands at the top corner of ``u_tagged/u_table2``,
``u_btb/u_way_b0w1`` and ``u_btb/u_way_b1w1``. Each of these macros has a
second macro stacked above it in its column, and ``macro_place.tcl`` snapped
the upper macro down to the M4 track grid, which left a gap of 48 nm. The
net is the upper macro's bottom read pin (``u_tagged/u_table3/u_ram/rd_out[0]``
at y = 79.536 um for the first marker), so its access wire lies 48 nm from
the lower macro's M4 obstruction, where M4's spacing table asks 72 nm next
to wide metal. No route can clear that. ``macro_place.tcl`` now keeps
stacked macros at least two M4 tracks (96 nm) apart (commit b1cad37), which
needs a new floorplan. The same commit caps the router at 20 iterations,
since it spent about 65 of its 278 minutes on the four markers.

Global-route reserve
====================

A second detailed route ran beside r07 on six threads, from the same tree
database routed globally with 0.5 of M2 and 0.4 of M3 kept back in place of
0.25 (3.6% more wire, setup 5 ps worse after the global-route repair). It
left fewer markers after every iteration and was stopped at iteration 19
with the same four markers. The figures are given in the following table.

=========  ================  ===================
Iteration  r07 (0.25/0.25)   Trial (0.5/0.4)
=========  ================  ===================
0          26,230            22,350
1          5,277             3,439
2          4,175             2,902
3          210               108
4          18                4
=========  ================  ===================

The trial spent 47, 69, 53 and 31 minutes on its first four iterations on
six threads, against 41, 61, 49 and 31 on eight, about a fifth less
processor time. The reserve of 0.5 and 0.4 is now the flow's (commit
b1cad37).

Routed timing and the ECO stage
===============================

The ECO stage extracted the routed wires and read (ps)::

    scene     setup WNS    setup TNS     hold WNS     hold TNS
    slow          -33.0       -734.9          0.0          0.0
    fast            0.0          0.0        -20.3      -2044.4

    max slew violations             227

Setup is 7 ps worse than at global route and hold at the fast corner is 20
ps short, where the global route had met it with a 10 ps margin. The worst
hold endpoint is ``u_fetch_loop/g_thread[0].request_id_q[3]``. The stage
then split the four clock leaves over 65 ps (112.4, 92.3, 65.7 and 86.1 ps
at their worst pin) into eight groups, inserted 43 buffers on 63 nets for
slew, and repaired setup from -43.4 ps (with the reconvergence credit off)
to met with 84 resized cells, 75 of them swapped to a faster threshold
voltage. Hold repair left -12.3 ps after three buffers, and 21 delay buffers
went on single endpoints. The stage counted 405 new, moved or resized cells
and 601 nets to reroute, and was stopped 20% into its detailed route to
leave the machine to the landing checks. Its result is not known.

Not run
=======

The ECO's detailed route, fill, the final report, GDS, the hand-off views
and the sign-off run on a routed database were not run. The sign-off
function checks (lock, design, bench, goals, mutants, coverage) were run on
the sources of this commit and pass. The mutant check notes one survivor,
the read enable of the metadata queue's register file held at 1
(``u_update.valid2`` at ``ren_in`` of ``u_meta_queue.u_queue.u_ram``). The
read data is taken only in the cycle after a read with ``valid2`` set, so
the extra reads look harmless from the RTL, but no proof or test of that was
run, and the survivor stands as a known weakness of the bench.

Next
====

The full flow runs again from synthesis with the macro gap, the new reserve
and the iteration cap. The r07 routed database is kept outside the
repository to take the ECO stage to GDS and a first whole sign-off run in
the meantime.
