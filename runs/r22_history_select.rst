..
   ----------------------------------------------------------------------------
   r22_history_select.rst  Clean make signoff of 2063cee, stopped in the hold round
   ----------------------------------------------------------------------------

#########################################################################
r22  Clean make signoff of 2063cee: redirect paths into the history bits
#########################################################################

Run r22 is ``make signoff`` on a clean clone of commit 2063cee on twelve
threads, started at 03:40. It is the first whole run of the mended key
handshake, the override cancel with the history's select once a thread,
the frozen outline and the clock edits with their refresh at global route
(commits 7dbf2eb and f9222d5). Its stage logs end at 04:01 (clock tree),
04:19 (global route), 05:02 (detailed route, 0 violations), 05:52 (ECO
repairs and full reroute, 0 violations) and 05:54, when the last hold round
stopped in its setup repair, so the run made no final database and no
sign-off.
Every timing figure rests on the typical-only SRAM views and is an
estimate.

Result
======

The synthesized netlist has 44,257 cells, and the floorplan places them in
the frozen outline at 56.06% utilization. The timing at each stage is given
in the following table (ps, aged SS, the flow's own reports).

=======================================  ==========  ==========  ==========
Stage                                    Setup WNS   Setup TNS   Hold WNS
=======================================  ==========  ==========  ==========
Clock tree, after repair                 -35.8       -4,574      met
Global route, after repair               -5.3        -22.0       met
Routed, before the ECO                   -35.3       -779.5      met
ECO, repairs on estimates                -9.9        -32.0       met
ECO, routed and extracted                -23.8       -595.3      -4.8 (FF)
=======================================  ==========  ==========  ==========

On the ECO's routed wires the forty worst endpoints at SS are history bits,
all on paths from ``redir_valid`` through the cancel::

    u_history/g_thread[1].g_word[6].bits[19]$_SDFFE_PN0P_/D  -22.3 (VIOLATED)
    u_history/g_thread[1].g_word[6].bits[24]$_SDFFE_PN0P_/D  -19.4 (VIOLATED)
    u_history/rebuild_window[126]$_DFF_P_/D                   -6.5 (VIOLATED)

On the tree database the worst such path took 442 ps from the port, of
which 165 ps were a buffer chain behind the thread's select that carried
the position decode to the six words, and the word clocks arrived 96 ps
before the register that the port budget is referred to. The ECO's repairs
on estimates stopped at -9.9 ps at the enable of a history state gate.

The last hold round stopped in its setup repair::

    eco_hold.tcl: setup -22.3 ps, hold -4.8 ps, 21 slew and 0 capacitance violations on the ECO's routed wires
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_history/g_thread\[1\].u_word_select/_041_/Y' ... found route to 1 pins, expected 3
    Error: eco_hold.tcl, 76 RSZ-0074

Fix
===

Commit fc04f39 keeps the cancel off the clock-gate enables of the history
(the gates open for either result, since the state and the words hold when
only the cancelled request enables them) and selects the decode once a word.
Run r23 is ``make signoff`` on a clean clone of fc04f39 on eight threads,
beside r22's last stages. Its tree stage read -42.2 ps after repair and its
global route -60.1 ps (TNS -8.94 ns), worst at
``u_history/g_thread[1].g_word[4].bits[7]`` from ``redir_valid``. Behind
the word's select the write strobe, bit and clear still reached 32 bits
through a BUFx5 with a fanout of 22 and a BUFx2 (about 85 ps on the tree
database), and the run was stopped after its global route.

Commit 7ee743e selects the write strobe, bit and clear once for every eight
bits, and the hold round's setup repair sizes and swaps pins only, with a
stop reported and the round going on.
