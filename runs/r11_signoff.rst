..
   ----------------------------------------------------------------------------
   r11_signoff.rst  Clean rebuild, the ECO's repairs on estimates, sign-off
   ----------------------------------------------------------------------------

##############################################################
r11  Clean rebuild, ECO repairs on estimates, and sign-off
##############################################################

Run r11 is ``make gds views`` in a fresh clone of commit 218a362 on a new
build machine, with an empty build folder, on eight threads: platform,
synthesis, floorplan, placement, clock tree, global route and detailed
route. From its routed database two ECO stages ran side by side, each in a
copy of the build folder:

- r11a: the ECO of commit 218a362, which holds commit 12c098f (the flow's
  dont-use list in the ECO session); stopped after its ECO report, not
  signed off;
- r11: the ECO of commit 7bd5151 (repairs on estimates, on a design without
  wires, 20 ps setup margin, no buffer removal), then the final report, GDS
  and views, and ``make signoff-checks``.

A third ECO stage, r11c (commit 03cf477, output repeaters), ran after them
from the same routed database and was signed off in full; its section
below gives why commit 09090a2 reverts it.

Commit e9bfe59 and the commit of this record change comments of
flow/eco.tcl only. Every
timing and power figure rests on the typical-only SRAM views and is an
estimate.

Stages
======

The elapsed time of each stage on eight threads is given in the following
table, from the stage logs and the files' times. The two ECO stages ran at
the same time, sixteen threads on fifteen cores.

==========================  ==========  ==========================================
Stage                       Elapsed     Result
==========================  ==========  ==========================================
Platform and synthesis      3 min       44,419 cells
Floorplan to placement      5 min       46,060 cells after detailed placement
Clock tree and repair       7 min       setup and hold met; skew 98.1 ps at SS
Global route and repair     8 min       setup -12.9 ps, hold -29.4 ps at FF
Detailed route              58 min      0 markers after 7 iterations
ECO of r11a                 81 min      setup -36.2 ps, hold -17.6 ps, 59 slews
ECO of r11                  68 min      setup +9.1 ps, hold -4.6 ps, 56 slews
Final report, GDS, views    5 min       from r11's ECO database
Sign-off run (-j 12)        9 min       SIGNOFF FAIL (pending row to remove)
==========================  ==========  ==========================================

The stages before the ECO give r10's figures: 46,060 cells placed, skew
98.1 ps at SS after the tree, -12.9 ps setup and -29.4 ps hold at FF after
the global-route repair, 421,237 um of wire and 599,665 vias after the
detailed route; the ECO's extraction of the routed wires reads (ps)::

    scene     setup WNS    setup TNS     hold WNS     hold TNS
    slow          -10.7       -146.7          0.0          0.0
    fast            0.0          0.0        -16.7       -181.9

Diagnosis of r10's ECO
======================

r10's ECO repaired setup to +0.2 ps and its rerouted result read -56.3 ps.
r11a's log shows the cause::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

before repair_design and before each of the two repair_timing calls. The
ECO read the extracted SPEF and set no estimate, so each net that the
repairs made or changed had no wire (the platform gives no wire-load
model). repair_timing takes the routed wires' values only on a design that
reads as routed, and the nets of the ECO's clock and port edits had no
wires yet. With the flow's dont-use list (commit 12c098f) the same ECO, r11a,
read -36.2 ps setup and -17.6 ps hold at FF after its route.

Four trials on r11's global-route database (outside the flow, on four
threads) tried estimates from the global router instead:

- the incremental session opened from the database's guides, then
  ``estimate_parasitics -global_routing``, reproduced the stage's figures
  (-12.2 ps setup); with the repairs inside that session, its end stopped
  with ``[ERROR GRT-0183] Net net230: heap underflow during 3D maze
  routing``, and again on ``u_update/_0520_`` with the repairs estimating
  from placement;
- an incremental session opened and closed before the estimate left most
  nets without routes: the estimate read no setup or slew miss at all, and
  repair_design stopped with RSZ-0074;
- a new global route of the whole block (101 s) read -66.7 ps setup and
  441 slew violations against -12.2 ps on the stage's own guides.

GRT-0183 is a known fault of this OpenROAD version's incremental global
route. Commit 4b36027 therefore removes every signal wire before the
repairs, keeps the extracted values of the nets the repairs do not change,
and sets the placement estimate for those they change
(``est::set_parasitics_src placement``); setup is repaired to a 20 ps
margin, and the hold repair keeps that margin. Its first run stopped in the
setup repair's first move::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Removing a buffer merges the global routes of its two nets, which the
routes read from the guides did not allow; commit 7bd5151 runs the setup
repair without buffer removal.

ECO stage of r11
================

The stage log's lines (``eco.tcl:`` and the repair summaries)::

    eco.tcl: 2 clock leaves split into 3 groups
    eco.tcl: 5 clock gates moved up one level
    eco.tcl: port buffer on scan_in[7]
    eco.tcl: key_ack hold in shift 22.2 ps by estimate, 6 delay buffers
    eco.tcl: wires removed from 53225 nets, which keep their guides
    [INFO RSZ-0038] Inserted 77 buffers in 84 nets.
    final |  0 | 128 |  7 |  0 | 12 | +0.0% | 20.140 | ...
    [INFO RSZ-0032] Inserted 185 hold buffers.
    eco.tcl: 402 cells new, moved or resized, 880 nets to route again in the global route

Before the repairs, with the clock and port edits, the extracted values read
-31.9 ps setup and -25.1 ps hold at FF; after them the estimate read every
setup and hold path met and 36 slew violations. The incremental global
route ended without fault. The detailed route counted 22,300, 3,577, 3,105,
101, 18, 13, 13 and 0 markers in its eight iterations: 420,956 um of wire
and 601,133 vias. The stage's report on the extracted new wires (ps)::

    scene     setup WNS    setup TNS     hold WNS     hold TNS
    slow            0.0          0.0          0.0          0.0
    fast            0.0          0.0         -4.6         -4.6

    max slew violations              56

    eco.tcl: setup 9.1 ps, hold -4.6 ps, 56 slew and 0 capacitance violations

Sign-off run
============

``make signoff-checks`` ran ``signoff run signoff/bpu.toml -j 12 --record``,
the project's own checks and the target checks. The command's last line
reads::

    SIGNOFF FAIL bpu (not signed off): 25 passed; failed: slack; open:
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

The slack check fails on one item only::

    fail pending/*: nothing fails under the pending row bpu:slack: remove the row

Every setup and hold item of both modes at SS, TT and FF passes: setup
+3.92 ps at SS in func (``redir_tid`` to ``u_btb/tag_q[18]``), hold
+1.98 ps at FF (``u_tagged/stage1_tag[6]`` to the scan input of
``u_update/indirect_entry[61]``), output hold +33.1 ps at FF in shift
(``key_ack``). The pending row is removed with this record. With the new
signoff/pending, ``signoff run signoff/bpu.toml --only
slack,clocks,electrical -j 4`` on the same final database gives ``PASS
slack 36 of 36 items passed``, electrical open as before, and clocks with
every skew item met and the one failure ``nothing fails under the pending
row bpu:clocks``: run alone, the clocks check counts 810 port registers of
clk, against 5,851 in the whole run, and finds a skew of 44.7 ps at SS. The
whole run's verdict is the one recorded here, and the row stays.

The figures against r10 are given in the following table, from the two
sign-off reports.

==============================  ====================  ====================
Item                            r10                   r11
==============================  ====================  ====================
Setup, func, SS                 -67.7 ps, 206 ep.     +3.9 ps, met
Setup, func, TT / FF            met                   +159.8 / +223.4 ps
Hold, func and shift            met (+3.7 ps worst)   met (+2.0 ps worst)
Port-register skew, SS          65.9 ps, 13 regs      67.6 ps, 13 regs
Port-register skew, TT / FF     met                   63.6 ps, 12 regs / met
Clock pin slew, TT              met                   51.8 ps, met
Slew over 120 ps, SS / TT / FF  157 / 43 / 25         56 / 9 / 9
Worst slew                      scan_out[5] 341 ps    scan_out[5] 340 ps
Trunk wire below M5             152.47 um, 100 nets   151.42 um, 94 nets
SLVT share                      1.9%                  2.0% (1,066 of 52,961)
IR drop VDD / VSS               0.80% / 0.96%         0.80% / 0.96%
Standard-cell area              6,881.5 um2           6,887.4 um2
Power                           66.25 mW              66.27 mW
==============================  ====================  ====================

Of the 56 slew pins at SS, five are scan outputs (``scan_out[5]`` 339.8 ps,
``[6]`` 294.6, ``[3]`` 262.4, ``[4]`` 191.2, ``[0]`` 178.1 ps), two are the
inputs of the clock-leaf group buffers ``clock_leaf_group_a_63`` and
``_64`` (190.9 and 184.1 ps, on a clock net that repair_design leaves
alone), and the rest lie between 120 and 141 ps on data pins. The scan
outputs' drivers stand beside the chains' last flops on the right while the
ports are on the left edge: 182 to 256 um of routed wire, which
repair_design did not split. The port-register skew stays at
``u_update/indirect_entry[4]`` (407.5 ps against the mean 339.8 ps at SS).

The project's own checks on r11: reset simulation, scan shift through all
eight chains (740 flops each) and SLVT share pass; the clock wire by layer
fails with 151.42 um and 297 vias below M5 beyond pin access on 94 of 603
trunk nets. The target checks pass. runs/signoff.csv is the record of the
r11 run, and runs/r11_final.png the layout picture of its final database.

Run r11c: output repeaters
==========================

Commit 03cf477 added BUFx4 repeaters, at most 90 um apart, on each output
more than 100 um from its driver: 18 on scan_out[0] to [6] (179 to 236 um
from their drivers). r11c ran its ECO stage from r11's routed database
(23:19 to 00:26 by the files' times, beside a landing run of the CI for
part of it), then the final report, GDS and views, and ``make
signoff-checks`` on the result. Its repairs were
r11's (77 buffers in 81 nets, 128 cells resized, 185 hold buffers), and its
route ended with no marker. The stage's report on the new wires read
-58.0 ps setup and -16.4 ps hold at FF, with 58 slew violations. The
command's last line reads::

    SIGNOFF FAIL bpu (not signed off): 25 passed; failed: clocks; open:
    slack, electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

==============================  ====================  ====================
Item                            r11                   r11c
==============================  ====================  ====================
Setup, func, SS                 +3.9 ps, met          -58.0 ps, 22 ep.
Hold, func and shift, FF        +2.0 ps, met          -9.0 ps, 21 ep.
Port-register skew, SS / TT     67.6 / 63.6 ps        60.2 / 56.6 ps, met
Slew over 120 ps, SS / TT / FF  56 / 9 / 9            58 / 20 / 20
Worst slew, SS                  scan_out[5] 340 ps    repeater input 193 ps
Trunk wire below M5             151.42 um, 94 nets    121.80 um, 100 nets
==============================  ====================  ====================

The worst setup path runs from ``u_meta_queue/g_thread[1].head_q[0]`` to
the address of ``u_btb/u_way_b1w0/u_ram``, the hold misses are scan inputs
in ``u_base``'s choice rows, and the clocks check fails only on its pending
row (every skew item met). The scan outputs left the slew list; one
repeater's input reads 193 ps, and pins of ``u_fetch_loop`` that met in
r11 now read up to 172 ps. The repairs were the same, so the differences
come from the full reroute of a netlist changed by 18 cells, clock nets
included: the ECO's result moves by tens of picoseconds with the route.
Commit 09090a2 reverts 03cf477, so that the head's ECO stage is r11's.

Open
====

- The ECO routes every net again, clock nets included, and its timing
  moves by tens of picoseconds from one netlist to the next (r11 against
  r11c). Keeping the clock wires of the nets that the ECO leaves alone is
  not tried yet.
- The scan outputs' slew: repeaters as in r11c, spaced closer than 90 um,
  once the route's spread is under control.
- The two clock-leaf group inputs over 120 ps, and 49 data pins between
  120 and 141 ps at SS.
- The port-register skew of 13 registers at SS and 12 at TT.
- The clock trunk leaves M5 to M7 on 94 nets in detailed routing.
