..
   ----------------------------------------------------------------------------
   r22_history_select.rst  Runs r22 to r24, redirect paths into the history
   ----------------------------------------------------------------------------

###########################################################################
r22 to r24  Clean runs of the cancel: redirect paths into the history bits
###########################################################################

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

Run r23
=======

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

Run r24
=======

Run r24 is ``make signoff`` on a clean clone of commit 7ee743e on eight
threads, started at 06:00 and stopped in its detailed route at 06:58, so
that r25a could use its build folder. Its netlist has 44,909 cells (56.34% in the
outline). Its tree stage read -23.0 ps after repair, against -35.8 ps in r22
and -42.2 ps in r23. At global route it read -66.7 ps after repair (TNS
-6.13 ns, 0 overflow). After the repair the clock edits at global route
reported a register skew of 125.8 ps at SS and port-register offsets up to
+84.9 ps at ``u_tagged/g_flags[2]`` (limit 62.5 ps), against 95.0 ps and
-50.0 ps in r22, and the upsizing of the late branches did not bring them
back. With the constraints read again on the global-route database, the
worst path is::

    redir_valid (in)                                           input external delay 685.0 at 1107.1
    u_history/place14419/Y (BUFx12f, fanout 30)                1442.8
    .../g_word[4].g_group[1].u_control_select/_08_/Y (AO21x2)  1523.9
    u_history/g_thread[1].g_word[4].bits[10]$_SDFFE_PN0P_/D    1591.4, required 1542.4, slack -49.0

The picture of r24's global-route database (runs/r24_grt.png, cells
coloured by unit) shows the history (blue) across the south of the block,
about 180 um wide, and the fetch loop (red), where the cancel is decoded
from ``redir_valid``, north of it between the SRAM columns.

The selects a group of eight bits took the fanout after the select from
about 85 ps to 26 ps, but the cancel itself now reaches 528 selects of a
thread spread over the history's area (a 58 ps wire between two of its
buffers), and the word clocks arrive 67 ps before the reference register of
the port budget.

Diagnosis
=========

In r22 to r24 the redirect path into the history bits is 442 to 484 ps
long after the 685 ps input budget. With 40 ps of uncertainty and 23 ps of
setup it leaves no room for the 67 to 96 ps by which the gated word clocks
arrive before the reference register. Moving the select within the history
changes where the fanout lies but not its size: every bit that the
override's restore can write or clear must see the cancel in the cycle of
the redirect. A cancel that takes effect one cycle later, from a register,
would leave only a flop input on the port's path. The redirect would then
repair from the registered state, undoing the override's cut of the queue
and the one history bit that its restore wrote. Such a change has had no
run yet.

Runs r25a and r25b
==================

Both rerun the global-route stage of r24 on its tree database, in r24's
build folder on twelve threads, with delay buffers ahead of the clock pins
of the fourteen history word gates, and neither is part of the flow. The
pins' arrivals below are midway between the early and late arrival at SS.
Part of the redirect path's loss is that spread itself: the budget's
reference register is read late (422.1 ps on r24's global route) and the
history bits early (355.3 ps).

r25a put two BUFx4 ahead of every word gate. On r24's global-route database
by placement estimate, the bits moved from -21.3 to +25.4 ps and the paths
launched from them kept 231.8 ps, with hold into them at +5.2 ps at FF. The
stage then read -3.2 ps after repair (TNS -3.9 ps), its worst endpoint a
BTB address pin, but the latest history bits ended 95.8 ps after the mean
arrival, over the 62.5 ps bound of the port registers.

r25b (runs/r25_word_delay.patch) gives a word gate one BUFx4 a round, three
rounds at most, while its latest bit stays 45 ps or less after the mean. On
the global route three words of thread 0 took two buffers each and the other
eleven none, since their latest bits already lay more than 20 ps after the
mean, 30 ps above their earliest. Its setup repair ended at -5.9 ps (a BTB
address pin), but the stage read -87.7 ps after its hold repair (217 cells
resized, 10 buffers). r24 shows the same pattern: -20.3 ps at the end of
the setup repair and -66.7 ps after the hold repair. In both, the branch of
``u_tagged/g_flags[2]`` ends 84 to 85 ps after the mean, and the upsizing
of its buffers at global route did not move it.

The next run of this RTL needs the branch of ``u_tagged/g_flags[2]`` within
the bound before the hold repair at global route, and a delay of the history
words that stays within the port registers' bound.
