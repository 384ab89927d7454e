..
   ----------------------------------------------------------------------------
   r26_cancel_gate.rst  Runs r26 and r27, the cancel through one gate
   ----------------------------------------------------------------------------

##########################################################################
r26 and r27  Clean runs of the cancel through one gate and a second repair
##########################################################################

Run r26 is ``make signoff`` on a clean clone of commit c35ab2c on twelve
threads. It started at 09:02, and its stage logs end at 09:14 (clock tree),
09:37 (global route), 10:37 (detailed route, 0 violations), 11:37 (ECO
repairs and full reroute, 0 violations), 12:14 (last hold round) and 12:19
(final report); the views and the sign-off ended at 12:39. Run r27 is
``make signoff`` on a clean clone of commit ace1b97 on twelve threads,
started at 10:40 beside r26's ECO stage. The two commits differ only in
signoff/pending, the bench and the documents, so the flow of both is the
same. Every timing and power figure rests on the
typical-only SRAM views and is an estimate.

Changes
=======

In r22 to r24 (runs/r22_history_select.rst) every worst endpoint was a
history bit on the path from ``redir_valid`` through the override cancel.
Two causes were found on the databases of r24 and r25b.

* The cancel passed four gates after the port (AND2x6, NAND2x2, a buffer and
  NOR2x2, 88.7 ps at SS on r24's global route), because synthesis shared
  them with ``redirect_thread``. Commit c35ab2c puts the cancel into one
  three-input AND of its own module (``bpu_late_and``), with the early terms
  (``override_q`` and the core reset) ANDed ahead of it. The synthesized
  netlist has one AND3x2 there.
* The setup repair at global route judges its new nets before they are
  routed. On r25b's database after the stage, a buffer that the repair had
  put in the fetch loop (``u_history/rebuffer22900``, BUFx12f) drove 35.4 fF
  down to the history, with 80.3 ps of wire delay and 241.5 ps of slew at its
  far load, on the worst path (-70.1 ps with the constraints read again).
  The stage's repair had ended at -5.9 ps and its report read -87.7 ps. r22
  to r24's records put that loss on the stage's hold repair; this path shows
  the route of the repair's own nets. route_finish.tcl now repairs slews and
  setup once more on the routed nets, setup with a margin of 20 ps
  (``ROUTE_SETUP_MARGIN``).

Result
======

The synthesized netlist has 45,628 cells, and the floorplan places them in
the frozen outline at 56.84% utilization (r24: 44,909 cells, 56.34%). The
timing at each stage is given in the following table (ps, aged SS, the
flow's own reports).

=======================================  ==========  ==========  ==========
Stage                                    r24         r26         r26 hold
=======================================  ==========  ==========  ==========
Clock tree, after repair                 -23.0       met         met
Global route, after the first repair     -66.7       met         met
Global route, after the second repair    n/a         met         -5.0 (FF)
Routed, before the ECO                   n/a         met         -3.4 (FF)
ECO, repairs on estimates                n/a         met         met
ECO, routed and extracted                n/a         met         -17.6 (FF)
Last hold round, routed                  n/a         met         met
Sign-off                                 n/a         +8.0        +10.9 (FF)
=======================================  ==========  ==========  ==========

The tree's register skew was 91.8 ps at SS after repair and 102.0 ps after
the clock edits at global route, with the port registers at most +53.1 ps
from the mean (limit 62.5 ps), against 121.6 ps, 125.8 ps and +84.9 ps in
r24. The global route had no overflow. With the constraints read again on
the global-route database, the worst setup slack of ``clk`` at SS was
+5.7 ps, at ``u_history/g_thread[1].g_word[3].bits[4]``, and the paths from
``redir_valid`` into the history bits kept +5.7 ps or more.

The routed database read +5.2 ps of setup at SS before the ECO, and the
ECO's own route +7.9 ps with hold at -17.6 ps at FF. The last hold round
found 91 hold endpoints, inserted 39 hold buffers and routed 100 nets again
(0 violations after the router's passes). The final database has 55,675
standard cells.

The sign-off command ended::

    FAIL  slack        36 of 37 items passed, 179 s
            fail pending/*: nothing fails under the pending row bpu:slack: remove the row
    FAIL  clocks       12 of 13 items passed, 690 s
            fail port_skew/func/SS/clk: 0.067901 ns (at most 0.0625), u_history/g_thread[0].g_word[5].bits[19]$_SDFFE_PN0P_/CLK at 0.4141, mean 0.3462; 147 of 1302 port registers over
    SIGNOFF FAIL bpu (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slack item failed only on the pending row of the earlier setup misses,
which commit ace1b97 removes; r27 is the clean run of that commit. The
mutants item passed with two survivors, 18 (the one that ``make
formal-idle-read`` covers) and 94, ``override_q`` stuck at 1 in the new
cancel's ``rst_core & override_q``. Survivor 94 cancels a redirect's own
request when the next cycle redirects the same thread. Commit 5d1c01f adds
a redirect phase in which that happens (a second redirect naming a block
that the first has freed) and a fault case of the model; the function
checks on that commit catch mutant 94 in the redirect run.

The port registers over the bound are the 147 history bits of thread 0 in
words 0, 1, 2, 3, 5 and 6. The ECO's clock edits, judged on the first
route's extraction with the nets that they create estimated from placement,
reported every register within 55 ps of the mean (344.9 ps), and the ECO
then routed every clock net again (``ECO_KEEP_CLOCK_WIRES`` is 0). On r26's
final extraction, read with the flow's own measure, 393 registers lie more
than 55 ps from the mean of 346.2 ps, among them the base predictor's choice
rows 39 to 61 at up to +75.5 ps, which are no port registers. The branch of
the worst history word passes a repeater that the ECO added for a slow clock
net (``eco_0_clock_repeater_024846``, ten loads and 42.7 fF) ahead of the
leaf buffer of the word gate. Run r28 (below) shows that the reroute of the
clock nets is not the cause.

The project's own checks passed except the clock wire by layer (101.27 um
of trunk wire and 302 vias below M5 beyond pin access on 101 of 573 trunk
nets, against r19's 72.88 um on 98 of 604). The figures of r19 and r26 are
given in the following table (sign-off, worst over both modes).

============================  ====================  ====================
Figure                        r19                   r26
============================  ====================  ====================
Setup, SS                     +13.7 ps              +8.0 ps
Hold, SS                      +26.3 ps              +22.8 ps
Hold, TT                      +19.0 ps              +19.0 ps
Hold, FF                      +10.6 ps              +10.9 ps
Port-register skew, SS        52.1 ps (814 reg.)    67.9 ps (1,302 reg.)
Port-register skew, FF        36.5 ps               40.8 ps
Worst data slew, SS           118.6 ps              117.1 ps
Clock pin slew, TT            57.6 ps               47.2 ps
Trunk wire below M5           72.88 um              101.27 um
Standard cells                53,653                55,675
SLVT share                    2.5%                  2.7%
Power, TT workload            66.34 mW              66.51 mW
IR drop, worst rail           0.96%                 0.96%
============================  ====================  ====================

The port registers now include the history bits, which the cancel puts on
paths from ``redir_valid``. The picture of r26's final database is
runs/r26_final.png.

Run r27
=======

r27's stage logs end at 10:56 (clock tree), 11:23 (global route) and 12:29
(detailed route, 0 violations). Its databases equal r26's up to the tree.
In the global route's setup repair the running totals of negative slack
first differed by 0.1 ps from r26's, and from there the two runs diverged
slightly: the second repair inserted 46 buffers against 45, and the routed
database read +2.8 ps of setup and -4.3 ps of hold at FF before the ECO
(r26: +5.2 and -3.4 ps). The ECO's clock edits again left every register
within 55 ps of the mean (344.5 ps) before the ECO's route. Since its ECO
would route every clock net again as r26's did, r27 was stopped in its ECO
route at 12:46 to free the machine for r28, and it made no final database
and no sign-off.

Run r28
=======

Run r28 reran r26's ECO stage in a copy of r26's build folder with
``ECO_KEEP_CLOCK_WIRES`` set to 1, a change that is not committed. 1,333
clock nets kept their wires, and the ECO's route ended with 0 violations
after six passes. On its extraction, before the last hold round, setup read
+7.1 ps at SS and hold -18.0 ps at FF, as in r26. The flow's own measure on
that extraction put the mean at 347.5 ps, 387 registers more than 55 ps from
it, and the worst history bit at +67.8 ps with 143 history bits over
62.5 ps. Since ``make redo-eco`` then saw the changed setting and started
the stage again, r28 was stopped there; it has no hold round, final database
or sign-off.

With the clock wires kept, the history bits end as late as in r26, so the
reroute of the clock nets is not the cause. What remains are the ECO's own
clock edits, whose new nets (the repeater on the slow clock net, the split
leaves) are judged from placement estimates before they are routed, and the
new signal wires beside the kept clock wires. r28 does not separate the
two.

Not measured
============

On r26's final extraction the flow's late-branch upsizing with a bound of
45 ps (three rounds, 99 buffer swaps and no wires changed, in a session that was
not saved) moved the worst history bit from +67.9 to +68.5 ps and left 80
history bits over 62.5 ps, so upsizing the leaf buffers alone does not meet
the bound. No run has judged the ECO's clock edits on routed wires, tried a
tighter bound for its gate moves, or held back the repeater on the slow
clock net.
