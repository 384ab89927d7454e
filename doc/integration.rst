..
   ----------------------------------------------------------------------------
   integration.rst  Placing, clocking and powering the Conness-BPU
   ----------------------------------------------------------------------------

###########################
Conness-BPU integration
###########################

1. Design
=========

The Conness-BPU is delivered as one hard block, ``bpu``, which is placed once
in each core of the chip. It is a flat level with ten SRAM macros and 54,944
standard cells in the final database of run r43. It runs on two
asynchronous clocks (``clk`` at 800 MHz and ``key_clk`` at 500 MHz) and has
one supply pair (VDD and VSS). Its function, ports and ordering rules are
given in the Conness-BPU specification and the Conness-BPU interface.

The figures of these notes come from run r43 unless they name another run.
Run r43 is ``make signoff`` on a clean clone of commit 86c1e4e on eleven
threads (run record *r43 One layout with the routing marker beside the
trunk mended*). When the trunk stage started, the make was stopped, the
commits up to 0888d31 were taken in, and the make ran on from the last
hold round's database; those commits change only the trunk stage, so every
stage ran the files of 0888d31. Every timing and power figure rests on the
typical-only SRAM views and is an estimate.

The block passes the sign-off command (``SIGNOFF PASS``). Setup, hold, the
port-register skew, the data transition limit and every routing rule are
met, and the project's own check finds the clock-path transition limit of
70 ps met at every corner in both modes. Some clock-trunk wire runs below
M5 beyond pin access (Section 4.1), so the hand-off target for the trunk
layers is not met, and the project's check of it stands on the list of
pending items. The results are given in Section 9.2.

2. Floorplan
============

2.1 Outline and orientation
---------------------------

The outline is a rectangle of 1.6:1 with the long side north. It was fixed at
RTL freeze and is the same in each core. Its dimensions are given in the
following table.

==========================  ==================================================
Item                        Value
==========================  ==================================================
Die                         197.856 x 123.660 um (24,466.9 um2)
Core                        193.536 x 119.340 um, 2.160 um inside each edge
Macro rows                  y = 37.4 to 121.5 um, against the north core edge
South band                  y = 2.2 to 37.4 um, logic and the register file
Orientation                 R0 only
==========================  ==================================================

The abstract declares no symmetry, so the block is placed unrotated and
unmirrored, with its north edge toward the fetch unit. The macro arrangement
is given in the Conness-BPU specification, Section 10.2.

2.2 Neighbours and pins
-----------------------

The 506 signal pins are grouped by the neighbour that they face. Each pin is
a 0.024 x 0.084 um rectangle at the die edge, on M5 on the north and south
edges and on M4 on the east and west edges. The pins by edge are given in the
following table, with positions from the die's lower-left corner in the
abstract of run r43.

=====  =============================  ===============================  ====  =====  ================================
Edge   Neighbour                      Ports                            Pins  Layer  Span (um)
=====  =============================  ===============================  ====  =====  ================================
North  fetch unit, fetch target       ``fetch_*``, ``pred_*``,         233   M5     x = 100.0 to 130.6, over the
       queue                          ``ovr_*``                                     loop channel
East   back end                       ``redir_*``                      55    M4     y = 61.8 to 67.0
East   back end                       ``upd_*``                        130   M4     y = 31.2 to 61.7
West   key manager                    ``key_*``                        69    M4     y = 29.8 to 36.3 (``key_clk`` at
                                                                                    33.1)
West   test access                    ``scan_en``, ``scan_in``,        17    M4     y = 18.0 to 29.7
                                      ``scan_out``
South  clock tree and reset           ``clk``, ``rst_n``               2     M5     x = 96.97 (``clk``), 100.91
                                                                                    (``rst_n``)
=====  =============================  ===============================  ====  =====  ================================

2.3 Layers and routing over the block
-------------------------------------

The block routes its signals on M2 to M7 (M1 carries no routed wire) and its
clock trunk on M5 to M7. M8 and M9 carry its power mesh, and the M9 straps are
its power pins (Section 8.1). The abstract obstructs M1 to M9 over the whole
outline. No signal of the core or the chip may route over the block, and wires
between its neighbours pass around it. The only connection from above is the
power feed onto the M9 straps.

3. Port budgets
===============

3.1 Budgets
-----------

Every budget counts from the mean clock arrival at the block's registers
(Section 4.1). An input budget is the latest arrival at the pin after that
edge. An output budget is the time that the receiving side needs from the pin
to its register. The hold budget of all ports is 0 ps, so an input must be
held until the mean arrival of the edge that samples it, and an output does
not change before the mean arrival of the edge that launches it. The budgets
are given in the following table.

=============================================  ===========  ==========  ===========
Ports                                          Clock        Input (ps)  Output (ps)
=============================================  ===========  ==========  ===========
``fetch_*``, ``pred_*`` and ``ovr_*`` outputs  ``clk``                  560
``pred_ready``                                 ``clk``      560
``redir_*``                                    ``clk``      685
``upd_valid``, ``upd_data``                    ``clk``      625
``upd_ready``                                  ``clk``                  625
``rst_n``                                      ``clk``      625
``scan_en``, ``scan_in``, ``scan_out`` (func)  ``clk``      625         625
``key_*`` inputs                               ``key_clk``  1000
``key_ack``                                    ``key_clk``              1000
all ports in scan shift                        test clock   5000        5000
=============================================  ===========  ==========  ===========

The redirect budget is the tightest of the block and is derived in the
Conness-BPU specification, Section 9.2.

3.2 Assumptions
---------------

The budgets hold under the boundary conditions of the following table, which
both mode constraints set.

=============================  ==========================================================
Item                           Value
=============================  ==========================================================
Driver of each input           ``BUFx4_ASAP7_75t_R``, clock ports included
Load on each output            4 fF
Reference edge                 the register whose clock arrival is nearest the mean at
                               every corner (``set_input_delay -reference_pin``)
Clock uncertainty              40 ps setup, 10 ps hold
Maximum transition             120 ps on data, 70 ps on clock paths
Derates                        the aged slow corner of the Conness-BPU specification,
                               Section 13
=============================  ==========================================================

Any difference between the block's mean arrival and the clock at a
neighbour's registers is taken out of these budgets.

3.3 Results
-----------

The worst slack of each interface in the functional mode of the sign-off of
run r43 is given in the following table, setup at SS and hold as the worst of
SS and FF. In run r43 the FF figure is the worse one on every row. That
sign-off held ``scan_en`` at 0 by case analysis, as the written constraints do
(Section 9.2), so no path from ``scan_en`` was timed in the functional mode
and its row carries no figure. The scan inputs and scan outputs are timed as
ordinary ports of ``clk``. Every port meets its setup and hold budgets, and
the redirect inputs meet setup by the smallest margin.

==================================  ==========  =========  ======================================================
Ports                               Setup (ps)  Hold (ps)  Worst setup path
==================================  ==========  =========  ======================================================
``redir_*``                         +1.4        +17.4      ``redir_tid`` to a history bit of thread 0
``pred_ready``                      +16.2       +32.8      ``pred_ready`` to ``u_fetch_loop``
``upd_valid``, ``upd_data``         +110.0      +20.4      ``upd_valid`` to the packet clock gate
``fetch_*``, ``pred_*``, ``ovr_*``  +208.3      +27.0      ``rst_core`` to ``fetch_valid``
``upd_ready``                       +230.4      +113.8     ``rst_core`` to ``upd_ready``
``rst_n``                           +314.6      +30.7      ``rst_n`` to ``rst_core``
``scan_en``                         not timed   not timed  none, held at 0 by case analysis
``scan_in``                         +194.3      +17.3      ``scan_in[7]`` to the scan input of
                                                           ``u_key_port/key_ack``
``scan_out``                        +342.4      +36.1      a ``u_tagged`` counter register to ``scan_out``
``key_*`` inputs                    +658.7      +20.4      ``key_req`` to the key data clock gate
``key_ack``                         +648.3      +110.8     ``u_key_port/key_ack`` to ``key_ack``
==================================  ==========  =========  ======================================================

The input slacks are the worst over the endpoints whose worst path starts
at that port group, as the sign-off's path table lists them.

4. Clocks
=========

4.1 Clock entry and insertion delay
-----------------------------------

``clk`` enters at the middle of the south edge on M5 and drives the internal
tree of the block. The chip's clock tree delivers ``clk`` to the pin early
enough that the block's mean register arrival lines up with the clock at the
neighbours' registers, and keeps its transition at the pin within 70 ps. The
insertion delay to balance is the mean arrival of the following table, which
the sign-off of run r43 measured from the clock pin to the active edge of each
register (macros and clock gates left out), midway between the early and late
arrival under the derates of each corner.

=======================  ========================  ========  ========  ========
Clock                    Pins                      SS (ps)   TT (ps)   FF (ps)
=======================  ========================  ========  ========  ========
``clk``, func            ``clk``                   331.3     237.3     189.2
``key_clk``, func        ``key_clk``               184.4     129.9     102.4
test clock, shift        ``clk`` and ``key_clk``   329.5     236.0     188.1
=======================  ========================  ========  ========  ========

The spread of the port registers about the mean is bounded by 5% of the
period. The port registers are those on paths to or from a port with
``scan_en`` held at 0, 1301 of ``clk`` and 68 of ``key_clk``. The figures of
run r43 are given in the following table.

===========  ======  ===========  ==========  ==========================================
Clock        Corner  Spread (ps)  Bound (ps)  Result
===========  ======  ===========  ==========  ==========================================
``clk``      SS      58.5         62.5        met, all 1301 registers
``clk``      TT      44.0         62.5        met
``clk``      FF      37.7         62.5        met
``key_clk``  SS      18.7         100         met, all 68 registers
``key_clk``  TT      13.6         100         met
``key_clk``  FF      10.8         100         met
===========  ======  ===========  ==========  ==========================================

The latest port register at SS is ``u_tagged/table_counter2[4]``, at 389.8
ps. The transition at the register clock pins is 41.7 ps at TT. The clock
trunk leaves M5 to M7 for 64.01 um of wire and 288 vias beyond pin access, on
86 of 579 trunk nets, which stands open against the specification's rule of
pin access only.

The timing models of run r43 carry the following values on their clock pins
(rising edge).

====================  ===========  =================  =============  ===========
Model                 Pin          Capacitance (fF)   Earliest (ps)  Latest (ps)
====================  ===========  =================  =============  ===========
``bpu_ss_aged.lib``   ``clk``      11.8               226.2          392.5
``bpu_ss_aged.lib``   ``key_clk``  8.7                130.1          192.9
``bpu_ff.lib``        ``clk``      12.1               140.8          235.6
``bpu_ff.lib``        ``key_clk``  9.0                78.0           109.6
====================  ===========  =================  =============  ===========

The models were written one corner to a session on the parasitics of the
flow, with the constraints' derates annotated, and ``make check-model``
compared their setup, hold and clock-to-output on ports of every interface
with the block's own timing at the same corner, with ``scan_en`` held at 0 as
in the written constraints. In run r43 both models agreed with it within the
check's tolerances. The tree of the chip is balanced to the mean of the first
table.

4.2 Key clock and shift clock
-----------------------------

``key_clk`` enters on the west edge among the key pins. It is asynchronous to
``clk`` and is balanced only against the registers of the key manager. Both
handshake signals pass two-flop synchronizers inside the block (Conness-BPU
interface, Section 2.4).

In scan shift the tester drives one 100 MHz clock into both ``clk`` and
``key_clk``. The two trees are balanced separately, and at SS the key tree
arrives about 147 ps before the core tree. The lockup latch of chain 7
covers that difference (Section 7).

5. Resets
=========

5.1 Each reset alone
--------------------

Both resets are active low and synchronous to their clocks, because no ASAP7
scan flop has an asynchronous reset. The clock of a domain must therefore run
while its reset is low. Each reset is registered once in its domain before it
fans out, and a reset of one domain leaves the other running. The behaviour at the
ports is given in the following table.

=============  ===========  ===============================================  ===============================================
Reset          Clock        While in reset                                   After release
=============  ===========  ===============================================  ===============================================
``rst_n``      ``clk``      ``upd_ready``, ``fetch_valid``, ``pred_valid``   both keys invalid. A 256-cycle table sweep
                            and ``ovr_valid`` low, redirects ignored, no     follows, with no block issued and
                            key installed. A key request not yet installed   ``upd_ready`` low, while key installs and
                            is held, and ``key_ack`` waits for its install   redirects are taken
``key_rst_n``  ``key_clk``  ``key_ack`` low after the first cycle, no        installed keys kept, the core unaffected. A
                            request accepted, a request in flight dropped    dropped request may still be installed,
                                                                             without ``key_ack``. A request is accepted
                                                                             once the core's acknowledge of any earlier
                                                                             one is seen low
=============  ===========  ===============================================  ===============================================

The outcome of each reset in mid-traffic is given in the Conness-BPU
specification, Table 2.1.

5.2 Order
---------

At power-up both resets must be asserted, each with its clock running. The
core side of the key handshake has no reset of its own and follows
``req_sent``, which the key reset clears, so ``rst_n`` must be low at the
first three ``clk`` edges after the second ``key_clk`` edge at which
``key_rst_n`` is low. The resets may then be released in either order, since
a key request raised while the core is in reset is held and installed in the
first cycles after the core reset ends. A thread then starts in the following
order.

1. Both resets are released.
2. The key manager installs the key of each thread, with a request raised
   after ``rst_n`` went low. This is needed after every core reset, because a
   core reset clears both keys. A request already raised when ``rst_n`` falls
   completes as usual, but its key may have been installed before the reset
   and cleared by it (Conness-BPU interface, Section 2.4).
3. After ``key_ack`` has risen for that request, the back end sends the
   thread's starting redirect (Section 6).
4. The thread predicts once the table sweep has ended.

6. Key install and starting redirect
====================================

A thread predicts only with a valid key and a fetch address. An install
clears the fetch address of its thread, so the back end sends a thread's
starting redirect only after ``key_ack`` has risen for the new key, after a
core reset as after a rekey (Conness-BPU interface, Section 4). The outcome
of each order is given in the following table.

====================================  ===================================================
Redirect of the thread                Outcome
====================================  ===================================================
before the install                    lost at the install, and the thread waits for
                                      another redirect
in the cycle of the install           the install wins and the redirect is lost
after ``key_ack`` has risen           the thread starts with its history cleared
====================================  ===================================================

The key manager follows the handshake of the Conness-BPU interface,
Section 2.4, and the following rules.

- It requests a rekey of a thread only after the thread's back end has
  drained, that is, when the back end holds no block of the thread and every
  training packet of the thread has been taken.
- After a core reset it installs the key of each thread again (Section 5.2).

``key_ack`` for a request rises only after the core has installed that
request's key, and more than two ``key_clk`` periods after the install. The
key is therefore in place once ``key_ack`` is seen, unless a core reset has
cleared it since. ``key_ack`` is on ``key_clk``, and the path that tells the
back end passes a synchronizer outside the block. This is case S2 of the
Conness-BPU design review, and the bench run ``rekey`` covers both orders.

7. Scan
=======

Full scan uses eight chains, stitched by location and restitched leaf net by
leaf net after the clock tree. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0, 1 and 2 invert the shifted data, and chains 3 to 7
do not. ``scan_en`` is held at 1 in scan shift and at 0 in every other mode.
It is also the test enable of the clock gates, which therefore pass the clock
in shift. The chains of run r43 are given in the following table, with pin
positions on the west edge.

=====  ==================  ===================  =====  ==================================================
Chain  ``scan_in`` y (um)  ``scan_out`` y (um)  Flops  Content
=====  ==================  ===================  =====  ==================================================
0      29.388              21.324               741    ``clk`` flops
1      29.676              20.556               741    ``clk`` flops
2      29.484              19.212               741    ``clk`` flops
3      29.580              18.060               740    ``clk`` flops
4      29.292              17.964               740    ``clk`` flops
5      29.100              19.788               740    ``clk`` flops
6      29.004              19.500               740    ``clk`` flops
7      29.196              21.420               740    70 ``key_clk`` flops, lockup latch, 670 ``clk``
                                                       flops
=====  ==================  ===================  =====  ==================================================

All 5,923 flops lie on the chains. The lockup latch (``scan_lockup_key``) is
clocked from the leaf of the last key flop and is open while that clock is
low. The core flop after it then captures at the next edge whatever the skew
between the two trees. The shift figures of run r43 are given in the
following table.

===========================================  ==================================================
Item                                         Result
===========================================  ==================================================
Shift clock and port budgets                 10 ns, 5.0 ns in and out
Setup of the shift mode, SS                  +4.328 ns
Hold of the shift mode, FF                   +9.71 ps
``scan_in`` hold, FF                         +17.0 ps
``scan_out`` output hold, FF                 +36.4 ps
Scan shift simulation                        256 or 257 bits through each chain, none wrong
``scan_out`` transition, SS                  within 120 ps in run r43. The worst port in run
                                             r14 was ``scan_out[0]``, at 106.2 ps
===========================================  ==================================================

Each chain ends at the flop nearest its ``scan_out`` pin, and the output
nets are buffered before routing. Capture cycles are not a
sign-off mode and were not timed. They would need the two clock trees
balanced to each other, or the key crossing masked by the pattern generator.

8. Power
========

8.1 Supply pins
---------------

The block has one supply pair and no other domain. Its pins are the M9 straps
of its mesh, upright over the whole core height, as given in the following
table from the abstract of run r43.

=====  =====  ======  ==========  ==========  =======================  ==================
Net    Layer  Straps  Width (um)  Pitch (um)  Strap centres, x (um)    Extent, y (um)
=====  =====  ======  ==========  ==========  =======================  ==================
VDD    M9     30      2.0         6.25        10.938 to 192.188        2.151 to 121.509
VSS    M9     31      2.0         6.25        7.813 to 195.313         2.151 to 121.509
=====  =====  ======  ==========  ==========  =======================  ==================

Below M9 the grid has M8 straps across at the same pitch, M7 straps that are
doubled over the macro columns, M5 and M6 straps and the cell rails
(Conness-BPU specification, Section 11).

8.2 Bump pattern
----------------

Power is fed from package bumps that land directly on the M9 straps, one VDD
and one VSS bump in each 50 x 50 um tile counted from the die's lower-left
corner. Each landing is 16 um square, at mid-height of its tile, with VDD at a
quarter and VSS at three quarters of the tile width. The die is 123.7 um tall,
and the top row of tiles has no bumps. The 16 bump centres are given
in the following table.

=====  ==================================  ================
Net    x (um)                              y (um)
=====  ==================================  ================
VDD    12.5, 62.5, 112.5, 162.5            25.0 and 75.0
VSS    37.5, 87.5, 137.5, 187.5            25.0 and 75.0
=====  ==================================  ================

These landings are the feed points of the sign-off IR analysis. A chip whose
bump grid does not fall on this pattern in each core must repeat the IR
analysis of the block with the landings of the chip.

The current under each tile is estimated by the flow (``make ir``) from
Liberty power at the slow corner with an activity of 0.1 and the macro power
of the specification, at 0.63 V, on the clock-tree database of run r06. It
totals 69.0 mW (109.5 mA) and is given in the following table. It was not
regenerated on run r43.

=================  ==========  ============  =============  ===============
Tile rows, y (um)  x 0 to 50   x 50 to 100   x 100 to 150   x 150 to 197.9
=================  ==========  ============  =============  ===============
100 to 123.7       6.5 mA      6.6 mA        5.5 mA         4.6 mA
50 to 100          16.2 mA     17.8 mA       13.6 mA        9.0 mA
0 to 50            4.6 mA      6.2 mA        5.5 mA         13.3 mA
=================  ==========  ============  =============  ===============

The sign-off of run r43 gives 66.45 mW on the bench workload at TT, of which
the macros take 55.19 mW.

8.3 IR drop budget
------------------

In the chip the drop inside the block adds to the drop of the package and of
the chip's grid ahead of the bump landings, so the specification's limit of 2%
per rail is shared between them. The sign-off of run r43 measured the static
drop of the block from ideal supplies at the landings (110 VDD and 120 VSS
feed points on the M9 straps), with the workload power of 66.4 mW and a 0.70 V
supply. The share that remains for the chip is given in the following table.

=====  =============  ================  ============================================  =================
Rail   Limit          Block, r43        Worst point                                   Left for the chip
=====  =============  ================  ============================================  =================
VDD    2% (14.0 mV)   0.80% (5.59 mV)   ``u_meta_queue/u_queue/u_ram`` (175.0, 16.1)  1.20% (8.41 mV)
VSS    2% (14.0 mV)   0.96% (6.71 mV)   ``u_tagged/u_table1/u_ram`` (10.5, 100.3)     1.04% (7.29 mV)
=====  =============  ================  ============================================  =================

The block's drop is an estimate, because its macro power is the
specification's figure added to the typical-only Liberty power.

9. Hand-off files
=================

9.1 Files
---------

``make views`` builds the hand-off files from the final database into
build/flow/views. They are listed in the following table.

========================================================  ===========================================================
File                                                      Content
========================================================  ===========================================================
``build/flow/views/bpu.gds``                              routed layout, a copy of 6_final.gds
``build/flow/views/bpu.lef``                              abstract with the outline, signal pins, M9 power pins and
                                                          the obstruction of M1 to M9
``build/flow/views/bpu_ss_aged.lib``                      timing model at SS (0.63 V, 100 C) with the aged derates
``build/flow/views/bpu_ff.lib``                           timing model at FF (0.77 V, 0 C) without aging
``build/flow/views/bpu.v``                                scan-inserted netlist of the final database, with the
                                                          lockup latch
``build/flow/views/bpu.spef``                             parasitics of the final database, one set for every corner
``build/flow/views/bpu_func.sdc``                         functional constraints, written at the slow corner
``build/flow/views/bpu_shift.sdc``                        scan shift constraints, written at the slow corner
``build/flow/views/bpu_clock_layers.txt``                 clock wire by layer, trunk and leaf, with the trunk wire
                                                          below M5 beyond pin access
========================================================  ===========================================================

9.2 Caveats
-----------

The three SRAM macros ship only a typical Liberty view, which both corners
read with a 10% derate each way, and with the aging derate at SS (1.166 late,
0.90 early). Every timing figure of this document, the arcs of both models
that pass a macro, and every power and IR figure are therefore estimates. The
macro cells in the GDS hold no shapes, because the SRAMs of the kit have no
layout. A chip-level DRC or LVS sees them as empty cells.

The written ``bpu_func.sdc`` holds ``scan_en`` at 0 by case analysis and sets
no multicycle path on the scan pins, and both models are written with it. The
sign-off of run r43 timed the functional mode in the same way. The flow itself
reads constraints of its own, which leave ``scan_en`` free so that shift paths
get their hold repair, and sign-off never reads them. The sign-off runs up to
run r17 received the flow's setting in their environment. They timed the
functional mode with ``scan_en`` free and with the flow's multicycle paths on
the scan inputs and scan enables, and their figures include paths from
``scan_en`` that the written constraints hold constant. Both written SDCs
carry the aged derates of the slow corner.

The sign-off command passes run r43 (``SIGNOFF PASS``, 28 checks
passed). Its results and those of the project's own checks on
the final database are given in the following table.

=========================================  =============================================================
Item                                       Result
=========================================  =============================================================
Setup, functional mode, SS                 +1.4 ps, ``redir_tid`` to a history bit of thread 0
Hold, both modes                           +9.7 ps at FF, +22.2 ps at SS, +18.2 ps at TT
Port-register skew                         within the bound at every corner (Section 4.1)
Data transition                            within 120 ps at every corner, 117.1 ps at SS
Clock-path transition, project's check     within 70 ps at every corner in both modes, 61.2 ps at SS on
                                           the worst of 9,735 clock-path pins
Routing                                    no marker
Clock-trunk layers, project's check        not met, trunk wire below M5 beyond pin access (Section 4.1)
=========================================  =============================================================

The trunk wire below M5 stands on the list of pending items. The views of Section 9.1 are written from this database.

10. Sources
===========

The figures were read from the sign-off report of run r43 (its timing, clock,
IR and power items), the hand-off views of that run, and the project's checks
on its final database. The tile currents come from the flow's estimate on run
r06, because ``make ir`` was not run on r43. The transition of
``scan_out[0]`` comes from the sign-off of run r14, because the sign-off of
run r43 reports only the worst pin of the block. Nothing was run for this
document. No model exists at TT, the IR drop was analysed in the functional
mode only, and no chip-level clock balancing, IR analysis or DRC has been run
with these views.
