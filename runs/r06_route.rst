..
   ----------------------------------------------------------------------------
   r06_route.rst  Clean rebuild into detailed routing
   ----------------------------------------------------------------------------

##########################################
r06  Clean rebuild into detailed routing
##########################################

The frozen RTL (``HIST_LEN`` 192) was built by ``make`` from synthesis
through placement, the clock tree and global routing into detailed routing
on eight threads, with the scripts of commits 82c72d8 to d602106. Every
timing and power figure rests on the typical-only SRAM views and is an
estimate.

Synthesis and placement
=======================

Synthesis, floorplan and placement took 16 minutes. The figures are given in
the following table.

===============================  ==============  ==============
Item                             Synthesis       Placement
===============================  ==============  ==============
Cells (taps and fill apart)      44,419          46,047
Buffers and inverters            8,112           9,672
Flops and latches                5,920           5,921
Standard-cell area (um2)         5,503.7         6,176.5
SLVT share                       0.0%            0.1%
===============================  ==============  ==============

Clock tree
==========

Run r05 showed clock pin slews up to 215.6 ps at global route on leaves that
the tree stage had judged at under 50 ps on M5 wire. The tree stage now
judges each leaf with M2's resistance and capacitance and also splits a leaf
with a pin more than 30 um from its driver, into groups at most 20 um across,
cut at the widest gap (commit 82c72d8)::

    cts_finish.tcl: clknet_3_4_0_clk_regs split into 3, clock pin slew 114.8 ps on M2 wire, farthest pin 113.2 um
    cts_finish.tcl: pass a, 52 wide leaf nets split into 66 groups
    cts_finish.tcl: 18 delay buffers taken out
    cts_finish.tcl: mean clk register arrival 362.1 ps at the slow corner
    cts_finish.tcl: 9 late ungated registers join the macro drivers
    scan_reorder.tcl: 5383 scan links moved, 34 buffers left without a load removed

The repair after the tree then stopped in the same session with a
segmentation fault in the timer's network, ten minutes into the stage::

    5# rsz::RepairDesign::repairDriver(...)
    Command terminated by signal 11

The saved tree (``4_1_cts_built.odb``) was repaired in a session of its own
(``cts_resume.tcl``) without a fault, and ``make`` now always runs the repair
that way. The tree stage's figures are given in the following table (slow
corner unless named, ps).

==========================================  ==============  ==============
Item                                        Built           After repair
==========================================  ==============  ==============
Register arrival, slow                      319.1 to 406.4  322.0 to 410.2
Register skew, slow / fast                  87.3 / 48.2     88.3 / 48.6
Loop macros against the mean                -4.5 to +6.4    -4.1 to +5.5
Worst port register against the mean        -44.4           -44.6
Worst clock pin slew, both corners          n/a             41.7
Setup WNS / TNS (ns)                        -266.6 / -73.3  -14.3 / -0.014
Hold WNS, slow / fast                       -49.9 / -61.6   met / met
Slew violations                             1,096           98
==========================================  ==============  ==============

Repair inserted 1,162 buffers on 310 nets for slew, repaired setup on 534
endpoints, put 519 delay buffers on single scan inputs and 1,886 hold
buffers. The database then holds 51,345 cells and 6,745.8 um2, SLVT 1.6%.
The tree in r05 had a register skew of 116 ps at the slow corner.

Global route
============

Run r05 overflowed M6, the only horizontal trunk layer, over the base
predictor for two sets of 30 rounds and dropped the trunk rule on 18 nets.
With no reserve on M6 and M7 the global route took 124 s in place of 873 s,
kept the rule on all 588 trunk nets and ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              439478        177059           40.29%             0 /  0 /  0
    M3              556853        210783           37.85%             0 /  0 /  0
    M4              440868        122388           27.76%             0 /  0 /  0
    M5              501306         90735           18.10%             0 /  0 /  0
    M6              588768        129699           22.03%             0 /  0 /  0
    M7              570584          8047            1.41%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 510371 um

The whole stage took 29 minutes (52 in r05). Slew repair inserted 392
buffers on 206 nets, setup repair took 5.5 minutes (17.7 in r05) and hold
repair 352 buffers. The stage reads (ps)::

    scene     setup WNS    setup TNS     hold WNS     hold TNS
    slow          -26.3       -148.0          0.0          0.0
    fast            0.0          0.0          0.0          0.0

    max slew violations              21

The worst setup endpoint is again the enable of the override port clock
gate: ``redir_tid`` enters 685 ps after the mean register clock and passes
seven gates of the kill logic to ``u_override/u_port_gate/u_icg/ENA``, whose
clock arrives 274 ps after the edge against a register mean of 381 ps. The 61
registers behind the gate arrive at 379 to 477 ps, so a later gate clock
would push port registers past their bound, and the path is left to the
repair on routed wires.

Clock figures on global-route parasitics: register arrival 315.5 to 457.3 ps
(skew 141.8) at the slow corner, the worst port register 70.0 ps after the
mean (``u_fetch_loop/g_thread[1].request_id_q[2]``, limit 62.5) and the worst
clock pin slew 117.9 ps, on four leaves 22 to 29 um across (limit 70)::

    LEAF clknet_3_2__leaf_u_update\/stage3_clk   sinks  14 slew  117.9 box 25.3 x 3.8
    LEAF clknet_4_1__leaf_u_history\/window_clk  sinks   7 slew   96.2 box 29.3 x 3.2
    LEAF clknet_1_1__leaf_u_base\/g_choice\[23\].row_clk  sinks 8 slew 76.3 box 22.5 x 10.8
    LEAF clknet_3_1_0_clk_regs                   sinks  12 slew   98.6 box 27.4 x 20.0

The late port register sits on the last of them. The ECO stage now splits
any leaf over 65 ps on the routed wires (commit 8caec98).

Trunk rule
==========

The first detailed route from this database ended its first iteration with
37,335 violations, 7,113 of them rectangle-only on M5::

    [INFO DRT-0199]   Number of violations = 37335.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Rect Only            0      0      0      0      0      0      0   7113      0    474      0     11
    Metal Spacing       62    589      0   2001      0    316      0   1524      0    682      0     28
    eolKeepOut           0   7383      0    958      0   1257      0    423      0    202      0     32

Its second iteration had reached 70% after 33 minutes when it was stopped.
The trunk rule drew double width on M5 to M7, and the technology's
WIDTHTABLE allows on M5 only 0.024 um and then 0.12 um, on M6 and M7 only
0.032 um and then 0.16 um. The rule was narrowed to the layers' own width
with double spacing (commit 9643ecf), and the global route was run again
with it. The trunk nets then took long detours round the overflow at the
choice rows: one trunk net carried 76.6 fF and took 203 ps to the next
buffer, the register skew rose to 210.1 ps at the slow corner and setup to
-104.3 ps (TNS -4.25 ns) after repair, so that run was stopped at the start
of its detailed route.

The global route now keeps the double-width rule as its model of two tracks
for each trunk wire, and ``route_finish.tcl`` narrows the rule to each
layer's own width at the end of the stage (commit d602106). For r06 the
database of the first global route was narrowed by the same procedure
(``trunk_rule_to_layer_width``) and the detailed route started from it,
which is what a clean ``make`` does with the committed scripts.

Detailed route
==============

The detailed route from the narrowed database ended its first iteration
after 45 minutes with 26,230 violations and no rectangle-only ones; most lie
at the pins on M2::

    [INFO DRT-0199]   Number of violations = 26230.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    244      0    338      0    151      0     98      0
    EOL                  0   1462      0    286      0    187      0     38      0     46      0      8
    Metal Spacing       62    581      0   1974      0    265      0    366      0    475      0     23
    Recheck             12   2950      0   1893      0    603      0    225      0    101      0      7
    Short                0   2207     87    672     22    426     60    286     41    449     14     13
    eolKeepOut           0   7323      0    930      0    927      0    177      0    177      0     24

The second iteration took 69 minutes and left 5,277 violations, a third of
them end-of-line keep-out on M2 and a fifth metal spacing on M3::

    [INFO DRT-0199]   Number of violations = 5277.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    110      0     59      0     54      0      3      0
    EOL                  0    367      0     90      0     73      0     13      0      4      0      1
    Metal Spacing       46     75      0   1048      0     90      0     46      0     36      0      4
    Recheck              3    124      0    117      0     17      0      0      0      0      0      0
    Short                0    240      8    210      3    167      0      9      0      6      1      1
    eolKeepOut           0   1542      0    291      0    347      0     57      0     12      0      3

The run was stopped early in the third iteration, about two hours after the
detailed route started.

A global route with more of M2 and M3 kept back (0.5 and 0.4 in place of
0.25) was tried beside it from the same tree database, on four threads, to
move wire off the pin layers. It ended without overflow after 483 s, moved
24% of the M2 demand and 11% of the M3 demand to M4 to M7 for 3.6% more
wire, and read -29.9 ps after setup repair against -24.7 ps with the
committed reserve. Its effect on the detailed route was not measured, and
the committed reserve is unchanged.

Checks on the global-route database
===================================

Sign-off's netlist and placement checks were run on the global-route
database of r06 (``--only``, with a copy of the configuration that names
that database) while the detailed route ran. No net needed renaming apart
from its instance (``net_names.tcl``: 0 nets renamed). The results are given
in the following table.

===============  ==============================
Check            Result
===============  ==============================
gatesim          24 of 24 pass
size             2 of 2 pass
equiv            6 of 6 pass
rtl              7 of 7 pass (41 of 19,112 compare points on 20,000 random cycles)
structure        7 of 7 pass
crossings        5 of 5 pass
placement        4 of 4 pass
macros           15 of 15 pass
grid             7 of 7 pass
===============  ==============================

Sign-off gives 52,455 placed cells, 6,846.4 um2 of standard cells and 62.2%
utilization of the core there. The project's own checks on the same database:
the scan shift passes through all eight chains (740 cycles, 256 bits out of
each, none wrong), the SLVT share is 2.5% (1,310 of 52,455 cells) and the
four-state reset simulation passes. The clock-wire check fails there, as it
must, since the database holds no routed clock wire::

    FAIL  clock layers: no routed clock wire in build/flow/orfs/results/asap7/bpu/base/5_1_grt.odb

Not run
=======

The ECO stage, fill, the final reports, the GDS, the hand-off views, the
whole ``signoff run`` in both modes, the project's clock-wire check on a
routed database and the sign-off drop were not reached in r06. Sign-off's
function checks (lock, design, bench, coverage, mutants) were run on the
frozen RTL during r06 and pass: coverage 99.3% of lines and 99.2% of
branches, mutants 29 of 30 and 20 of 20 in control logic. The survivor
holds the register file's read enable at 1 (``u_update.valid2`` stuck at 1
at ``ren_in``); it is believed to change no read that is used, which was
not proved.

The next pass starts with the detailed route of this global-route database,
which the committed scripts rebuild, and needs about two hours or more at
this violation count before the ECO stage and the whole sign-off run.
