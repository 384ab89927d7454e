..
   ----------------------------------------------------------------------------
   r20_trunk_escapes.rst  Causes of the trunk wire below M5, and trunk sites
   ----------------------------------------------------------------------------

############################################################################
r20  Trunk wire below M5 by cause, and trunk cells on sites with free stacks
############################################################################

Run r19's final database holds 72.88 um of clock-trunk wire and 291 vias
below M5 beyond pin access on 98 of 604 trunk nets (project check
clock_layers). This record splits that wire by cause, on the final database
and on the detailed route before the ECO, and judges fixes on detailed routes
of new global routes of r19's tree database. Every timing figure rests on the
typical-only SRAM views and is an estimate.

Diagnosis
=========

``make trunk-escapes`` (scripts/trunk_escapes.py, commit 2b50f4b) was run on
r19's ``5_2_route.odb`` and ``6_final.odb``. For each piece of trunk wire
below M5 beyond pin access it finds the nearest pin of the net. A piece
within 1.5 um of that pin is an *escape*, and the script names the first
shape of another net that the pin's straight via stack would meet on M5, M4,
M3 or M2, widened by the trunk rule's spacing. A piece farther away is a
*jumper*, and the script names what lies on the layer above it in the same
direction (M6 over an M4 piece, M5 over an M3 piece) along its length. A
horizontal piece under an M6 strap is counted on its own. The classes on
r19's two databases are given in the following table (length in um; the
third column of each database is the part within 2 um of a macro).

=========  ===========  ======  =========  =======  ======  =========  =======
Class      Blocker      Final   Final um   Macro    Route   Route um   Macro
=========  ===========  ======  =========  =======  ======  =========  =======
jumper     M6 trunk     33      12.65      2.61     29      39.57      31.18
jumper     M6 signal    51      10.48      3.80     47      38.99      23.00
escape     M5 strap     25      9.15       0        24      8.55       0
jumper     M5 signal    9       8.07       4.18     10      2.03       0.46
escape     M5 signal    14      6.88       0.95     16      9.08       1.43
escape     M5 trunk     13      6.72       2.75     17      16.71      10.60
under      M6 strap     14      4.36       0.19     19      6.83       0.88
jumper     M6 clear     17      4.06       0.78     19      4.97       0.81
jumper     M5 trunk     4       2.74       0.34     10      7.53       6.86
other                   26      7.77       1.07     25      8.91       1.21
total                   206     72.88      15.69    216     143.14     76.53
=========  ===========  ======  =========  =======  ======  =========  =======

Before the ECO, 58.1 um lie on one net (``delaynet_18_clk``, four M4 runs of
8.6 to 20.0 um between the macros of the west side), which the ECO's reroute
draws on M5 and M6. In the final database no piece is longer than 2.7 um.
The pieces cluster where trunk cells do. The base predictor's nets hold 22.5 um
of the final figure (58 pieces on 31 nets, 22.0 um of it on 30 nets of the
choice rows), all within x 154.7 to 183.0 um and y 52.1 to 68.9 um. Each of
the 64 row clock gates there drives a buffer with one load, which drives two
buffers some 10 to 17 um apart, so 256 trunk cells and 128 trunk nets of the
rows meet in that area, and each row's 17 registers spread over most of it.
The update and override pipelines (24.5 um on 20 nets) are the next such
knots. By the pins
that they serve, 49.7 um belong to BUFx8 cells and 12.4 um to BUFx12.

With the layer's own spacing instead of the trunk rule's, the blocker changes
for 36 pieces (11.65 um) and vanishes for 22 (7.29 um) of the final figure, so
the rule's double spacing is not the main cause. Most pieces are short hops:
a pin whose stack lands on an M5 strap, or on another trunk net's M5 wire,
steps aside on M4 or M3, and where the trunk nets of a knot have taken the
M6 tracks near the pins, a run goes under them on M4. The two close-ups show
one of each, drawn from the final database: the net's wire below M5 in black,
its pin in magenta, M4 violet, M5 blue, M6 green, other trunk wire dark,
signal wire faint and straps half-tone.

.. image:: r19_escape_strap.png
   :width: 45%
   :alt: escape from clkbuf_leaf_32_u_override/stage1_clk A under an M5 strap, 2.2 um of M4

.. image:: r19_escape_knot.png
   :width: 45%
   :alt: jumper of clknet_0_u_base/g_choice[6].row_clk under M6 trunk wires, 1.6 um of M4

The first is ``clknet_2_2__leaf_u_override/stage1_clk`` at
``clkbuf_leaf_32_u_override/stage1_clk/A``: the pin sits under a VDD strap on
M5, one row above an M6 strap pair, and the net leaves on M4 and M3 and runs
2.2 um on M4 along the strap pair before it rises. The second is
``clknet_0_u_base/g_choice[6].row_clk`` at the output of its buffer in the
choice-row knot: 1.6 um of M4 under M6 trunk wires of other rows.

Attempts
========

Each attempt ran the global route and the detailed route again on eight
threads or fewer from r19's tree database (``4_cts.odb``), in a copy of r19's
build folder with commit 6a36364's flow and the attempt's scripts. The first
two attempts stopped in their first global-route sessions on a flaw of the
clock edits that r19 never reached: at global route, an ``insert_buffer``
after a cell swap in the same batch stopped with EST-0104 ("inconsistent
parasitics state"), and with only a placement estimate between the two the
next legalisation crashed in the global router (signal 11 in
``grt::GlobalRouter::addDirtyNet``). Commit 7dbf2eb routes and estimates the
swaps (``route_clock_edits``) before such a buffer is inserted, and the
attempts below ran with that change.

r20a kept four sites of padding on each side of the 1,481 cells on trunk
nets while the placement was legalised before the global route (largest move
6.8 um). At global route the port registers of the key unit's thread 0 read
+116.9 ps from the mean arrival at SS (limit 62.5 ps) and setup -27.7 ps, so
the run was stopped before its detailed route.

r20b added the site rules of commit 7dbf2eb to that padding. In the first
pass they moved 862 of 894 trunk cells on faulty sites (401 in strap bands,
203 with a pin under an M5 strap, 568 crowded). Setup and hold were met at
global route, but the port registers read +72.5 ps at SS and the detailed
route before the ECO held 170.60 um of trunk wire below M5 beyond pin access
on 100 nets (105.2 um without the pieces over 5 um), more than r19.

r20c applied the site rules alone (commit 7dbf2eb). The stage's lines::

    trunk_rows.tcl: round 1, 958 trunk cells on faulty sites (393 band, 197 strap, 670 crowd), 911 moved by 0.54 um on average
    trunk_rows.tcl: round 2, 79 trunk cells on faulty sites (27 band, 5 strap, 59 crowd), 76 moved by 0.62 um on average
    trunk_rows.tcl: round 3, 8 trunk cells on faulty sites (2 band, 0 strap, 7 crowd), 8 moved by 0.63 um on average
    trunk_rows.tcl: round 4, 2 trunk cells on faulty sites (0 band, 0 strap, 2 crowd), 2 moved by 0.14 um on average
    trunk_rows.tcl: 997 trunk cells moved in all, 0 left on faulty sites

The figures of the three runs against r19 are given in the following table.
Timing is the global-route stage's own report after its repairs, on
global-route parasitics; the trunk figures are from ``make trunk-escapes`` on
the detailed route before the ECO.

=================================  =========  =========  =========  =========
Figure                             r19        r20a       r20b       r20c
=================================  =========  =========  =========  =========
setup WNS at SS (ps)               -2.3       -27.7      met        -5.4
hold WNS, SS and FF                met        met        met        met
port-register offset, SS (ps)      +57.8      +116.9     +72.5      +49.1
worst clock pin slew (ps)          111.5      89.0       102.1      87.4
trunk below M5, route (um)         143.14     not run    170.60     87.67
of it in pieces over 5 um          65.62      not run    65.40      14.41
trunk nets with such wire          104        not run    100        90
escapes under M5 straps (um)       8.55       not run    0.02       5.80
escapes under other trunk (um)     16.71      not run    7.53       12.98
detailed-route violations          0          not run    0          0
=================================  =========  =========  =========  =========

The clock pin slews are global-route estimates (r19 signed off at 57.6 ps
on routed wires). Before the ECO the site rules take the strap escapes down
by a third and the crowded escapes by a fifth (with the padding, to almost
none and by half, while other classes grew), but without the long runs,
which come and go with each global route, the wire below M5 falls only from
77.51 to 73.26 um. Padding spreads the trunk cells of the knots further and
costs the key unit's branch its balance.

The ECO stage of r20c (``make 5_4_eco.odb`` on ten threads, without the
stage's last hold round) then routed every net again, as r19's did. Its own
report on its extraction and ``make trunk-escapes`` on ``5_4_eco.odb`` give
the following figures; r19's ``5_4_eco.odb`` has the same trunk figure as its
final database.

==================================  ============  ============
Figure after the ECO's reroute      r19           r20c
==================================  ============  ============
setup WNS at SS (ps)                +13.6         -18.1
hold WNS (ps)                       -11.4         +5.2
trunk below M5 beyond access (um)   72.88         86.33
pieces, nets                        206, 98       189, 95
escapes under M5 straps (um)        9.15          5.99
escapes under other trunk (um)      6.72          13.58
escapes under signal wire (um)      6.88          12.31
==================================  ============  ============

The site rules leave more trunk wire below M5 in the final route than r19's
flow and cost 31.7 ps of setup, so the commit of this paragraph takes them out of
the flow again. The flow keeps the refresh of the clock edits, which acts
only where a buffer follows a swap in one batch and so not on r19's path.
The escape class has now had three attempts (r20a, r20b, r20c), and r19's
72.88 um stays the best figure. What is left is local demand for M5 and M6
where trunk cells cluster: the rules move the escapes between classes but
do not reduce that demand, which comes from the tree's shape (64 gated row
trees meeting in the choice rows) and would need a change of the tree.
