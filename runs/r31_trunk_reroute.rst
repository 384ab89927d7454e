..
   ----------------------------------------------------------------------------
   r31_trunk_reroute.rst  Run r31, the trunk reroute stage, and r32 and r33
   ----------------------------------------------------------------------------

###########################################################################
r31 to r33  The clock-trunk nets drawn again ahead of the nets in their way
###########################################################################

Run r31 is ``make signoff`` on a clean clone of commit d454e97 on twelve
threads, started at 20:15. Runs r32 and r33 are the trunk reroute stage
alone on a copy of r29's build, from r29's hold-round database
(5_4_eco_hold.odb): r32 with the stage of commit d454e97 on six threads,
r33 with the guide lift of commit 7976bc0 on four threads, each beside
other runs. Every timing and power figure rests on the typical-only SRAM
views and is an estimate.

Where r29's trunk wire below M5 came from
=========================================

Each piece of trunk wire below M5 beyond pin access (the measure of
scripts/clock_layers.py) was read against the global-route guides of its
net on the same layer, and the trunk guides below M5 longer than one gcell
were summed on the databases of the global-route stage.

==========================================  ==========  ==========
Figure                                      r26         r29
==========================================  ==========  ==========
M4 guides of trunk nets, first global       none        none
route (5_1_grt_routed.odb)
M4 guides of trunk nets after the clock     62.7 um,    76.4 um,
edits (5_1_grt.odb)                         10 nets     10 nets
Final trunk wire below M5 on the net's      16.30 um    45.98 um
own guide
Final trunk wire below M5 off its guide     84.97 um    70.28 um
==========================================  ==========  ==========

The incremental global routes that follow the clock edits of
route_finish.tcl give trunk nets M4 guides, which the first route, with the
trunk's layer range, does not. In r29 the longest are those of
``clknet_leaf_2_clk`` (17.7 um) and ``clknet_leaf_46_clk`` (10.8 um), the
nets above which the edits moved the tagged-table and history state clock
gates. The pieces off the guide are hops and escapes where other wire holds
the M5 and M6 tracks (classes in the run record of r29).

The stage
=========

Commit cdc5c25 adds the stage 5_5_trunk after the last hold round
(flow/trunk_route.tcl, scripts/trunk_reroute_nets.py); commit d454e97
leaves nets with a port out of its list. The list holds the trunk nets with
wire below M5 beyond pin access, the trunk nets with M5 or M6 wire within
0.6 um of those pieces, and every other net with M5 or M6 wire there. The
first detailed route draws the trunk nets alone, with the other listed
nets' pins disconnected and their guides kept aside; the second draws the
other nets. Commit 7976bc0 lifts the trunk nets' own guides below M5 to M5
and M6 before the first pass (flow/trunk_guides.tcl).

Three versions failed on the way, on r29's hold-round database: with the
other nets marked special and their guides in place the router stopped
with DRT-0218 on them; with their guides taken away it drew the trunk nets
clean in 15 minutes and then crashed while it wrote the pins' access points
back (``odb::dbITerm::setAccessPoint``); with the pins of nets with a port
disconnected it crashed while it read the ports
(``processBTermsAboveTopLayer``).

=========================================  ============  ============  ============
Figure (r29's hold-round database)         Before        r32           r33
=========================================  ============  ============  ============
Trunk wire below M5 beyond pin access      116.27 um     101.05 um     56.06 um
Vias below M5 beyond pin access            289           300           304
Trunk nets with either                     95            84            85
On the net's own guide                     45.98 um      45.79 um      1.82 um
Listed trunk nets / other nets                           231 / 1,367   231 / 1,367
Guides lifted                                                          72.4 um
First pass, minutes (violations at end)                  19 (0)        27 (0)
Second pass, minutes (violations at end)                 39 (0)        41 (0)
=========================================  ============  ============  ============

In r33 115 of the 142 vias farther than 3 um from a pin of their net are
M4-M5 pairs round an M4 jog of about 0.1 um, where the trunk changes M5
track; the vias were not mended. Each stage's own timing report on its
extraction (flow/bpu_flow.sdc) read setup and hold met at both corners.

Run r31
=======

Commit d454e97 holds the RTL of r29 and its flow with the trunk reroute
stage. Up to the stage, r31 repeated r29 on twelve threads where r29 ran on
eleven: the synthesized netlists are the same file, the stage listed the
same 231 trunk nets and 1,367 other nets from the hold-round database, and
the hold round stopped once with DRT-1231 on the same pin
(``u_base/g_choice[9].row_q[11]``, SE) and routed clean at its second
session. The stage's first pass ended with 0 violations after 11 minutes,
the second with 0 violations after 29, and its own timing report on its
extraction read setup and hold met at both corners. The final database has
54,785 standard cells, as r29's.

The sign-off command ended::

    SIGNOFF PASS bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from ``redir_tid`` to
``u_history/g_thread[0].g_word[4].bits[3]`` (+19.6 ps), as in r29, and the
worst hold at FF is again between two ``u_history/train_window`` registers
through the scan input (+10.3 ps). The port-register skew of ``clk`` is
36.6 ps at SS (latest ``u_base/choice_low_q[40]`` at 373.4 ps against a mean
of 336.8 ps), 26.2 ps at TT and 22.8 ps at FF, with none of the 1,301 port
registers over 62.5 ps. The mutants item passed with one survivor, 18,
which ``make formal-idle-read`` covers. The project's own checks passed
except the clock wire by layer, 101.05 um of trunk wire and 300 vias below
M5 beyond pin access on 84 of 578 trunk nets, so ``make signoff`` exited
with an error after the sign-off; the target checks
(``scripts/check_targets.py``) pass. The figures of r29 and r31 are given
in the following table (sign-off, worst over both modes).

============================  ====================  ====================
Figure                        r29                   r31
============================  ====================  ====================
Setup, SS                     +19.5 ps              +19.6 ps
Hold, FF                      +10.5 ps              +10.3 ps
Port-register skew, SS        36.7 ps               36.6 ps
Data transition, SS           111.2 ps              110.2 ps
Clock pin transition, TT      41.6 ps               41.6 ps
Standard cells, final         54,785                54,785
Wire length                   438,880 um            438,936 um
Power, bench workload, TT     66.37 mW              66.37 mW
Worst IR drop (VSS)           0.96% (6.71 mV)       0.96% (6.71 mV)
Trunk wire below M5           116.26 um, 289 vias   101.05 um, 300 vias
============================  ====================  ====================

The run took 3 hours 35 minutes from 20:15, with r32 and r33 beside it for
its first 149 minutes; the trunk reroute stage took 43 minutes of it.

The classes of scripts/trunk_escapes.py on r31's final database, read after
the run, against r29's (um, near-macro pieces included):

==========================================  ==========  ==========
Class and blocker                           r29         r31
==========================================  ==========  ==========
M4 jumper under M6 signal wire              32.79       15.00
M4 jumper under M6 trunk wire               19.47       27.68
Escape under M5 signal wire                 16.88       13.08
Escape under an M5 strap                    10.37       9.59
Everything else                             36.75       35.71
Total                                       116.26      101.06
==========================================  ==========  ==========

The jumpers under signal wire halved; the long pieces on the nets' own M4
guides stayed (``clknet_leaf_2_clk`` 16.47 um, 45.79 um on guide in all).

Open
====

The trunk wire below M5 stays above the specification's rule of pin
access only and above r19's figure. The guide lift of commit 7976bc0 took
the length on r29's database below r19's 72.88 um in run r33, but not the
vias (304 against 291), and it has not run in a whole run. The lift works
on the guides that the incremental global routes give; those routes
themselves, and the M5 track changes through M4 jogs that hold most of the
vias, are not mended. The item stays in signoff/pending with r31's figure.
