..
   ----------------------------------------------------------------------------
   r29_entry_cancel.rst  Run r29, the cancelled request's entry write, and r30
   ----------------------------------------------------------------------------

###########################################################################
r29 and r30  The ECO's slow clock nets and the cancelled request's entries
###########################################################################

Run r29 is ``make signoff`` on a clean clone of commit 9f72089 on eleven
threads, started at 15:25. Run r30 is the ECO stage of r26 again, in a copy
of r26's build, with the ECO scripts of commit 3c26b6e (the stages before
it unchanged). Every timing and power figure rests on the typical-only SRAM
views and is an estimate.

Cause of r26's port-register skew
=================================

The flow's own measure (arrival at the clock pin at SS against the mean
over the 5,853 registers of ``clk``) was read on r26's databases with the
extraction of each:

========================================  ===========  ============  =========
Database                                  Latest       Registers     History
                                          history bit  over 55 ps    words of
                                                                     thread 0
========================================  ===========  ============  =========
Routed, before the ECO                    +48.9 ps     2             +42.7 to
                                                                     +48.9
After r26's ECO                           +67.9 ps     393           +61.9 to
                                                                     +67.9
After r30's ECO (commit 3c26b6e)          +41.2 ps     4             +36.3 to
                                                                     +41.2
========================================  ===========  ============  =========

Every word of thread 0 moved 16 to 21 ps later in r26's ECO, and thread
1's words 2.5 ps earlier, as the mean moved. The ECO found one clock net
with a load pin over its bound of 100 ps, ``grt_0_clock_net_222889``
(105.3 ps), which the global-route stage had made with a repeater of its
own and which feeds the word gates' leaf buffers of thread 0's history. All
eight loads were more than 50 um from the driver, so the ECO put them
behind a second BUFx8 halfway (``eco_0_clock_repeater_024846``), and the
first BUFx8 then drove that one alone. On word 5's clock path the clock pin
moved from 1,606.0 ps to 1,625.1 ps (period edge included). The ECO judged
the new nets from placement and read the words within 55 ps of the mean.

On the routed database before the ECO, with its extraction, a BUFx12 as
the net's driver reads 92.9 ps at the worst load pin and leaves the latest
history bit at +41.3 ps, a BUFx16f 86.2 ps and +33.8 ps. Commit 3c26b6e
has the ECO try the larger sizes of a slow clock net's driver first, each
read on the extracted wires, and insert a repeater only where none brings
the net within its bound. In r30 the ECO took the BUFx12 (92.9 ps), read
setup +3.5 ps and hold +1.3 ps on its own extraction, and its hold round had
nothing to repair. On r30's extraction 4 registers lie more than 55 ps from
the mean (the key unit's request synchronizer, ``ack_core`` and
``install_pending``, +55.3 to +56.2 ps), and the latest history bit +41.2
ps. r30 was not carried on to a final database or a sign-off.

Run r29
=======

Commit 9f72089 holds the ECO change of commit 3c26b6e and one RTL change:
the cancel of an override's restart request now closes the entry gates of
its thread (``bpu_history``), so that the killed restart block writes no
entry pointer or restart flag of the block after the overridden one, which
the queue keeps. The synthesized netlist has 45,753 cells (r26: 45,628),
and the floorplan places them in the frozen outline at 56.87% utilization.

The timing at each stage is given in the following table (ps, aged SS
unless marked, the flow's own reports).

=======================================  ==========  ==========
Stage                                    Setup       Hold
=======================================  ==========  ==========
Clock tree, after repair                 -29.3       met
Global route, after the first repair     -42.1       met
Global route, after the second repair    -41.2       met
Routed, before the ECO                   +3.7        -25.1
ECO, routed and extracted                +19.7       -1.8 (FF)
Last hold round, routed                  met         met
Sign-off                                 +19.5       +10.5 (FF)
=======================================  ==========  ==========

The tree came out worse than r26's: register skew 104.3 ps at SS after
repair, with the latest port register +68.4 ps from the mean on placement
estimates (r26: 91.8 ps and +49.0 ps), and the worst setup endpoint at the
tree was a write-data pin of the metadata register file. At global route
the second repair stopped at -41.2 ps on the biased table's address pins,
the port registers reached +69.5 ps (``u_key_unit/g_thread[0].key_q[62]``)
and two macros lay just over their 30 ps offset on the estimate (+30.4 and
+31.1 ps). The detailed route read setup met and hold -25.1 ps at SS before
the ECO. These differences were not traced. The RTL change adds one AND
term to each of 64 entry gate enables, and the netlist has 125 cells more.

The ECO found no slow clock net and no leaf to split. It moved the key
unit's thread 0 clock gate up one level (branch +55.6 to +0.5 ps) and put
four BUFx4 ahead of that gate's leaf buffers, whose registers then lay 60 to
64 ps before the mean. It changed 252 cells and routed 492 nets again. On
its extraction, read with the flow's own measure, no register of ``clk``
lies more than 55 ps from the mean of 336.9 ps, and the latest history bit
is at +16.9 ps. The last hold round found 28 hold endpoints, inserted 24
hold buffers and 2 slew buffers and routed 52 nets again; its first route
stopped with DRT-1231 at ``u_base/g_choice[9].row_q[11]`` (SE pin), and the
second, with that pin listed, ended with 0 violations. The final database
has 54,785 standard cells.

The sign-off command ended::

    SIGNOFF PASS bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from ``redir_tid`` to
``u_history/g_thread[0].g_word[4].bits[3]`` (+19.5 ps), and the worst hold
at FF is into the scan input of one ``u_history/train_window`` register
from another (+10.5 ps). The
port-register skew of ``clk`` is 36.7 ps at SS (latest
``u_base/choice_low_q[32]`` at 373.6 ps against a mean of 336.9 ps), 26.0
ps at TT and 22.5 ps at FF, with none of the 1,301 port registers over
62.5 ps. The mutants item passed with one survivor, 18, which ``make
formal-idle-read`` covers. The project's own checks passed except the clock
wire by layer, 116.26 um of trunk wire and 289 vias below M5 beyond pin
access on 95 of 578 trunk nets, so ``make signoff`` exited with an error
after the sign-off; the target checks (``scripts/check_targets.py``) pass.
The figures of r26 and r29 are given in the following table (sign-off,
worst over both modes).

============================  ====================  ====================
Figure                        r26                   r29
============================  ====================  ====================
Setup, SS                     +8.0 ps               +19.5 ps
Hold, FF                      +10.9 ps              +10.5 ps
Port-register skew, SS        67.9 ps               36.7 ps
Data transition, SS           117.1 ps              111.2 ps
Clock pin transition, TT      47.2 ps               41.6 ps
Standard cells, final         55,675                54,785
SLVT share                    2.7%                  6.8%
Power, bench workload, TT     66.51 mW              66.37 mW
Worst IR drop (VSS)           0.96% (6.70 mV)       0.96% (6.71 mV)
Trunk wire below M5           101.27 um, 302 vias   116.26 um, 289 vias
============================  ====================  ====================

Bench
=====

Commit ce5f939 adds a phase to the override run: thread 1, issuing alone,
runs the switch program with a conditional branch taken at random 30% of
the time in the blocks after the overridden one, and the back end redirects
in 75% of ``ovr_`` cycles naming the block after the overridden one, for
20,000 cycles. On the RTL before 9f72089 the run fails at cycle 12,237
(``ovr_valid`` expected 1, actual 0), and with ``+seed=3`` at cycle 9,472;
on 9f72089 all twelve runs pass, and the override run with seeds 2 to 5.
The function checks pass on ce5f939. The phase as first written, with the
switch program alone, passed on the old RTL: the kept block there holds
only a jump, whose training reads no history. With an unbiased branch and
1,500 cycles it also passed; 20,000 cycles at 30% failed on every one of
five seeds within 7,500 cycles of the phase.

Open
====

The clock-trunk wire below M5 grew from r19's 72.88 um (291 vias, 98 of 604
nets) to r26's 101.27 um and r29's 116.26 um. The classes of
scripts/trunk_escapes.py on the final databases of r19
(runs/r20_trunk_escapes.rst) and r29 (build/checks/trunk_escapes_final.txt,
read after the run) are given in the following table (um, near-macro
pieces included).

==========================================  ==========  ==========
Class and blocker                           r19         r29
==========================================  ==========  ==========
M4 jumper under M6 signal wire              10.48       32.79
M4 jumper under M6 trunk wire               12.65       19.47
Escape under M5 signal wire                 6.88        16.88
Escape under an M5 strap                    9.15        10.37
Escape under M5 trunk wire                  6.72        6.76
Everything else                             27.00       29.99
Total                                       72.88       116.26
==========================================  ==========  ==========

Most of the growth lies where signal wires take the trunk's layers, M6
over the M4 jumpers (20.17 um of them within 2 um of a macro) and M5 over
the escapes. r19's final database had no piece longer than 2.7 um; r29's
has seven, 38.62 um together, on five nets with 48.88 um in all
(``clknet_leaf_2_clk`` 16.61 um, ``clknet_3_1_0_clk_regs`` 8.72,
``u_key_unit/g_thread[1].key_clk_gated`` 8.07,
``u_history/g_thread[0].g_word[6].word_clk`` 7.77 and
``clknet_leaf_46_clk`` 7.71). Why the signal
wires stand there in r29 and not in r19 was not traced, nothing was mended,
and the item stays in signoff/pending with r29's figure.
