..
   ----------------------------------------------------------------------------
   r10_signoff.rst  Clean rebuild with the ECO stage routed, and sign-off
   ----------------------------------------------------------------------------

##############################################################
r10  Clean rebuild with the ECO stage routed, and sign-off
##############################################################

Run r10 is ``make gds views`` in a fresh clone of commit a2d925d on a new
build machine, with an empty build folder: platform, synthesis, floorplan,
placement, clock tree, global route and detailed route on eight threads.
Its first ECO route stalled and was stopped; commit ae625b9 changed the ECO
route, and the stage ran again from the same routed database. Two final
databases were signed off with ``make signoff-checks``:

- r10 without ECO: the final database, GDS and views made from the routed
  database, as in r08, by the same ORFS steps that ``make gds views`` runs
  (``make -o 5_4_eco.odb`` over a copy of the ECO's input database);
- r10: the final database, GDS and views made by ``make gds views`` after
  the ECO stage of commit ae625b9.

Every timing and power figure rests on the typical-only SRAM views and is an
estimate.

Stages
======

The elapsed time of each stage on eight threads is given in the following
table, from the stage logs and the files' times. The new machine is faster
than r08's: the same detailed route took 55 minutes against 2 h 40 min.

==========================  ==========  ==========================================
Stage                       Elapsed     Result
==========================  ==========  ==========================================
Platform and synthesis      3 min       44,419 cells
Floorplan to placement      5 min       46,060 cells after detailed placement
Clock tree and repair       7 min       setup and hold met; skew 98.1 ps at SS
Global route and repair     8 min       setup -12.9 ps, hold -29.4 ps at FF
Detailed route              55 min      0 markers after 7 iterations
ECO, first route            stopped     2,439 markers after 12 iterations
ECO, second route           75 min      0 markers after 8 iterations
Final report, GDS, views    6 min       from the ECO's database
Sign-off run (-j 12)        9 min       SIGNOFF OPEN, three checks open
==========================  ==========  ==========================================

The global route and the detailed route equal r08's in every figure read:
the same timing and clock report at global route, and 421,237 um of wire and
599,665 vias after detailed routing. The markers after each iteration of
the route stage were 21,816, 3,506, 2,756, 99, 7, 7 and 0.

ECO stage, first route
======================

The extracted routed wires read (ps)::

    scene     setup WNS    setup TNS     hold WNS     hold TNS
    slow          -10.7       -146.7          0.0          0.0
    fast            0.0          0.0        -16.7       -181.9

    max slew violations             360

The stage then made these edits (stage log, ``eco.tcl:`` lines)::

    eco.tcl: 2 clock leaves split into 3 groups
    eco.tcl: mean clk arrival at 5851 registers 344.3 ps at the slow corner
    eco.tcl: clock gate u_history/g_thread\[0\].u_state_gate/u_icg to move above clkbuf_leaf_44_clk (47.5 ps), branch +64.1 to +9.2 ps
    eco.tcl: clock gate u_history/g_thread\[1\].u_state_gate/u_icg to move above clkbuf_leaf_44_clk (47.5 ps), branch +65.8 to +9.3 ps
    eco.tcl: clock gate u_update/u_tagged_gate/u_icg to move above clkbuf_leaf_2_clk (40.8 ps), branch +99.9 to -9.9 ps
    eco.tcl: clock gate u_key_unit/g_thread\[0\].u_key_gate/u_icg to move above clkbuf_leaf_1_clk (47.9 ps), branch +105.2 to +55.7 ps
    eco.tcl: clock gate u_key_unit/u_capture_gate/u_icg to move above clkbuf_leaf_1_clk (47.9 ps), branch +78.9 to +33.8 ps
    eco.tcl: port buffer on scan_in[7]
    eco.tcl: key_ack hold in shift 22.2 ps by estimate, 6 delay buffers
    [INFO RSZ-0038] Inserted 66 buffers in 84 nets.
    final |  0 | 43 |  0 |  0 |  1 | +0.0% |  0.209 | ...
    [INFO RSZ-0032] Inserted 127 hold buffers.
    eco.tcl: 263 cells new, moved or resized, 384 nets to reroute

Setup read -55.4 ps after the gate moves and +0.2 ps after repair (43 cells
resized, 39 of them to a faster threshold voltage); hold at FF went from
-25.1 to +5.0 ps.

The route kept the wires of the 52,839 untouched nets and cleared their
guides, so that tracks would be assigned to the 384 touched nets only. The
first pass stopped on a pin of an untouched net::

    [ERROR DRT-1231] Pin u_base/g_choice\[7\].row_q\[15\]$_DFF_P_/SE does not have access point

the repeat of commit 546240d routed that net again. The second round
counted 5,249 and 2,500 markers after its first two passes and stopped in
its third the same way on ``u_override/va1[10]/D``. The third round counted
5,441 markers after its first pass, then 2,677, 2,584, 2,477, 2,463, 2,454,
2,457, 2,454, 2,446, 2,442, 2,439 and 2,439: about five fewer an
iteration. The run was stopped after 1 h 30 min in the stage.

Diagnosis: a net that keeps its wires but has no guide cannot be ripped up
and routed again by the detailed router, so the markers between a touched
net and its untouched neighbours stay. 'signoff help closing' (ECOs) gives
the full reroute from kept guides as the way that routed clean on another
block. Commit ae625b9 removes every signal wire after the incremental
global route and routes the whole block from the guides, as the route stage
does; the DRT-1231 repeat is dropped, since every pin's access is then found
afresh.

ECO stage, second route
=======================

Commit ae625b9 ran from the same routed database (``make gds views`` in the
clone, 17:11 to 18:27 by the files' times). The ECO's decisions and edits
were the same as in the first route, since its inputs were. Its route
removed the wires of all 52,839 further signal nets, kept their guides, and
counted 22,465, 3,614, 3,013, 83, 17, 16, 16 and 0 markers in its eight
iterations: no marker, and no DRT-1231. The route has 420,875 um of wire and
600,641 vias. The stage's own report on the extracted new wires reads (ps)::

    scene     setup WNS    setup TNS     hold WNS     hold TNS
    slow          -56.3      -1444.2          0.0          0.0
    fast            0.0          0.0         -2.9         -2.9

    max slew violations             157

Setup is worse than before the ECO (-10.7 ps): the repairs were sized on
the old wires' parasitics, and the ECO session did not carry the flow's
list of barred cells. The final netlist holds 55 HB1xp67 and 126 HB4xp67
cells, which the flow's DONT_USE_CELLS (``*xp*_ASAP7*``) bars and which r10
without ECO does not hold. The worst setup path in sign-off runs from
``redir_va[8]`` through a hold buffer and an HB1xp67 wire buffer that drives
13.7 fF at 257 ps slew. The ECO must apply the flow's dont-use list before
its repairs (commit 12c098f, not yet run).

Sign-off runs
=============

``make signoff-checks`` ran ``signoff run signoff/bpu.toml -j 12 --record``,
the project's own checks and the target checks. On r10 without ECO the
command's last line reads::

    SIGNOFF OPEN bpu (not signed off): 25 passed; open: slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

The shift-mode hold on the key unit's functional inputs, -255 ps in r08,
now passes: the shift SDC of commit ab6730e cuts hold from the key port's
registers to the key unit's D pins and back, and the scan shift simulation
is the assertion. The open items match r08's: setup -24.8 ps at SS (276
endpoints, -3.52 ns), hold -10.8 ps at FF on six scan-in pins (func and
shift), key_ack output hold -37 ps in shift at every corner, port-register
skew 105.2 ps at SS (130 registers over 62.5 ps), clock pin slew 95.8 ps at
TT on 11 pins, 360 slew violations at SS (worst ``scan_out[5]`` 340 ps) and
``scan_in[7]`` without a port buffer. IR drop reads 0.80% (5.57 mV) on VDD
and 0.96% (6.70 mV) on VSS, power 66.25 mW. The project's own checks: the
reset simulation, the scan shift through all eight chains and the SLVT share
pass; the clock wire by layer fails with 129.05 um and 320 vias on 97 of
601 trunk nets, as in r08.

On r10, the final database after the ECO, the command's last line reads::

    SIGNOFF OPEN bpu (not signed off): 25 passed; open: slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

The figures against r10 without ECO are given in the following table, from
the two sign-off reports.

==============================  ====================  ====================
Item                            r10 without ECO       r10
==============================  ====================  ====================
Setup, func, SS                 -24.8 ps, 276 ep.     -67.7 ps, 206 ep.
Setup TNS, func, SS             -3.52 ns              -2.57 ns
Hold, func and shift, FF        -10.8 ps, 6 ep.       met (+3.7 ps worst)
key_ack output hold, shift      -37 ps                met
Port-register skew, SS          105.2 ps, 130 regs    65.9 ps, 13 regs
Port-register skew, TT / FF     86.9 / 79.2 ps        met
Clock pin slew, TT              95.8 ps, 11 pins      met
Slew over 120 ps, SS / TT / FF  360 / 97 / 87         157 / 43 / 25
scan_in[7] port buffer          missing               met
Trunk wire below M5             129.05 um, 97 nets    152.47 um, 100 nets
SLVT share                      1.8%                  1.9% (995 of 52,885)
IR drop VDD / VSS               0.80% / 0.96%         0.80% / 0.96%
Standard-cell area              6,862.6 um2           6,881.5 um2
==============================  ====================  ====================

The worst slew stays at ``scan_out[5]`` (341 ps at SS): its output buffer,
which scan_reorder.tcl places beside the chain's last flop, drives about
190 um of wire to the port, and repair_design in the ECO did not mend it.
The project's own checks on r10: reset simulation, scan shift through all
eight chains and SLVT share pass; the clock wire by layer fails as listed.
runs/signoff.csv is the record of the r10 run.

Open
====

- Commit 12c098f sets the flow's dont-use list in the ECO session before
  its repairs; it has not run yet. The setup repair must then be judged on
  the rerouted wires (a second ECO pass on the routed result, or repair
  margins).
- ``scan_out[5]`` and ``scan_out[6]`` need their output buffers placed near
  the ports, or a second buffer.
- The port-register skew of 13 registers after the gate moves.
- The clock trunk leaves M5 to M7 on 100 nets in detailed routing.
