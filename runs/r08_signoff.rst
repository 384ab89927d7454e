..
   ----------------------------------------------------------------------------
   r08_signoff.rst  Clean rebuild to GDS and the first whole sign-off run
   ----------------------------------------------------------------------------

###############################################################
r08  Clean rebuild to GDS and the first whole sign-off run
###############################################################

Run r08 is ``make signoff`` in a fresh clone of commit a51cce8: a clean
platform, synthesis, floorplan with the new macro gap, placement, clock
tree, global route with the 0.5/0.4 reserve on M2/M3, and detailed route on
eight threads. Its ECO stage failed twice (see below), and the final
database, GDS, views and the sign-off run were then made from the routed
database without an ECO, by the same ORFS steps that ``make gds views``
runs, followed by ``make signoff-checks`` (commit 8e7a892 in the clone).
Every timing and power figure rests on the typical-only SRAM views and is
an estimate.

Stages
======

The elapsed time of each stage on eight threads is given in the following
table, from the stage logs.

==========================  ==========  ==========================================
Stage                       Elapsed     Result
==========================  ==========  ==========================================
Platform and synthesis      4 min       44,419 cells
Floorplan to placement      11 min      46,060 cells after detailed placement
Clock tree and repair       15 min      setup and hold met; skew 96.7 ps at SS
Global route and repair     22 min      setup -12.9 ps, hold -29.4 ps at FF
Detailed route              2 h 40 min  0 markers after 7 iterations
ECO                         failed      DRT-1231 after 25 min of its route
Final report, GDS, views    13 min      from the routed database, no ECO
Sign-off run (-j 12)        17 min      SIGNOFF FAIL, three checks open
==========================  ==========  ==========================================

Clock tree
==========

After the tree and its repair, the clock report of the tree stage reads at
the slow corner: 5,851 registers, mean arrival 348.4 ps, 309.3 to 405.9 ps
(skew 96.7 ps); the worst port register 44.5 ps after the mean (limit
62.5 ps); the ten macros 1.6 ps before to 24.5 ps after the mean (limits
30 ps for the fetch loop's macros, 62.5 ps for the others). At global route
the same report reads a skew of 188.0 ps (313.6 to 501.6 ps) and a worst
clock pin slew of 109.2 ps.

Detailed route
==============

The router ended with no marker. The markers after each iteration are given
in the following table, from the stage log.

=========  ==========
Iteration  Markers
=========  ==========
0          15,959
1          3,208
2          2,512
3          92
4          7
5          7
6          0
=========  ==========

Against r07 (26,230, 5,277, 4,175, 210 in its first four iterations and
four markers that no iteration cleared), the reserve of 0.5/0.4 on M2/M3 and
the two-track gap between stacked macros gave a clean route in 2 h 40 min
against 4 h 38 min. The route has 421,237 um of wire (M2 67,048, M3
113,368, M4 97,179, M5 59,915, M6 75,216, M7 8,509 um) and 599,665 vias.

ECO stage
=========

The first ECO route, on r07's database, counted 2,146,067 markers after its
first pass. A trial on r07's routed database, with the wires of 53 nets
removed and nothing else changed, counted 38 markers at 30% of the router's
first pass, and 855,983 when the same session had run extract_parasitics
first. The extraction now runs in a session of its own
(``eco_extract.tcl``, commit 8e7a892).

With that change the ECO stage ran on r08's routed database. The extracted
routed wires read (ps)::

    scene     setup WNS    setup TNS     hold WNS     hold TNS
    slow          -10.7       -146.7          0.0          0.0
    fast            0.0          0.0        -16.7       -181.9

    max slew violations             360

The stage split two clock leaves (88.8 and 102.7 ps at their worst pin) into
three groups, inserted 66 buffers on 84 nets for slew, repaired setup to
+0.2 ps without the reconvergence credit (39 cells resized, 35 of them to a
faster threshold voltage), and put 105 delay buffers on single hold
endpoints. Its route then stopped at the end of its first pass with::

    [ERROR DRT-1231] Pin u_base/g_choice\[7\].row_q\[15\]$_DFF_P_/SE does not have access point

a net that the ECO did not touch. Commits 69f6550 and 546240d route such
nets again with their global-route guides restored; that has not run on a
full ECO yet.

Sign-off run
============

``make signoff-checks`` ran ``signoff run signoff/bpu.toml -j 12 --record``
(runs/signoff.csv is its record), the project's own checks and the target
checks on the final database of the routed wires without an ECO. The
command's last line::

    SIGNOFF FAIL bpu (not signed off): 6 passed; failed: gatesim, equiv, rtl,
    structure, crossings, placement, macros, grid, routing, antenna, power,
    ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions, record;
    open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
    levels, faults

Each of the twenty failed checks failed only on the item "nothing fails
under the pending row ...: remove the row"; those rows are now removed. The
clone had no lock to compare, so ``lock`` was not applicable; a run of
``--only lock`` with the lock in place passed. The open items, from the
command's report:

- setup/func/SS: -24.8 ps, ``redir_tid`` to ``u_fetch_loop/pred_va[26]``;
  276 of 19,087 endpoints miss, by 3.52 ns in all. TT and FF meet.
- hold/func/FF: -10.8 ps, ``u_tagged/stage1_tag[6]`` to
  ``u_update/indirect_entry[61]/SI``; 6 endpoints. SS meets (+20.0 ps).
- hold/shift: -255 ps at SS, -182 at TT, -156 at FF, from
  ``u_key_port/key_data_q`` to ``u_key_unit/install_key`` D pins (66 to
  72 endpoints); key_ack output hold -37 ps. The shift SDC puts one clock
  on both clock ports, and the key_clk tree is about 180 ps shorter than
  the clk tree (means 186 and 367 ps at SS at global route). The scan cells
  do not sample D while scan_en is 1, but the Liberty hold arc on D has an
  unconditional form, so the check stands.
- clocks: port-register skew 105.2 ps at SS (limit 62.5 ps, 130 registers
  over, worst ``u_key_unit/g_thread[0].key_q[58]``), 86.9 at TT, 79.2 at
  FF; clock pin slew 95.8 ps at TT (limit 60 ps) on 11 pins.
- electrical: 360 pins over 120 ps at SS (97 at TT, 87 at FF), worst
  ``scan_out[5]`` 340 ps; ``scan_in[7]`` reaches chain 7's first flop with
  no buffer.

The project's own checks: the four-state reset simulation, the scan shift
simulation through all eight chains (740 flops each, chain 7 through the
lockup latch) and the SLVT share (1.8%, 955 of 52,682 standard cells) pass.
The clock wire by layer fails: 129.05 um of trunk wire and 320 vias below M5
beyond pin access on 97 of 601 trunk nets, of 11,486 um of trunk wire in
all. The target checks (utilization, aspect, macros, pins, layers, scan,
SDC derates and transition limits) pass. The static IR drop reads 0.80%
(5.57 mV) on VDD and 0.96% (6.70 mV) on VSS, and the power 66.25 mW.

A first whole sign-off run on r07's routed database without an ECO, earlier
the same day, gave the same three open checks (setup -33.0 ps, 227 slew
violations, the same shift hold misses) and a fourth, routing: the four M4
spacing markers between stacked macros that r08's macro gap removed.

Open
====

- The ECO stage with the repeat on DRT-1231 (commits 69f6550 and 546240d)
  has not run on a full ECO; its capture of the router's message was tried
  in a scratch session on a stand-in command.
- The shift-mode hold on the key unit's functional inputs needs the key_clk
  tree brought to the clk tree's latency, or an exception with its proof.
- In r07 the worst slews (205 ps at SS) were at the inputs of leaf buffers
  that one of the tree's delay buffers drives across the die. In r08 the
  same kind of net, from ``delaybuf_33_clk`` (BUFx8), spans 162 um
  (half-perimeter of its pins) to nine leaf buffers; repair_design leaves
  clock nets alone. Its slew in r08 was not read.
- The clock trunk leaves M5 to M7 on 97 nets in detailed routing.
- ``scan_in[7]`` needs a port buffer.
