..
   ----------------------------------------------------------------------------
   r14_release.rst  Release 1.0, a clean make signoff of ee61c33
   ----------------------------------------------------------------------------

##############################################
r14  Release 1.0: clean make signoff of ee61c33
##############################################

Run r14 is ``make signoff`` on a clean clone of commit ee61c33 on eight
threads, beside a second flow run of eight more from the global route on.
It started at 14:54 and ended at 18:52. The stage logs end at 15:04 (clock
tree), 15:21 (global route with its clock edits and repairs), 17:02
(detailed route), 18:30 (ECO stage) and 18:35 (final report); the views,
the sign-off run and the project's checks took the rest. Every timing and power figure rests on the
typical-only SRAM views and is an estimate.

Result
======

The command's last line::

    SIGNOFF FAIL bpu (not signed off): 26 passed; failed: slack,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

The two failures are the following lines of build/signoff/bpu.log::

    FAIL  electrical   13 of 14 items passed, 160 s
            fail pending/*: nothing fails under the pending row bpu:electrical: remove the row
    FAIL  slack        35 of 36 items passed, 163 s
            fail setup/func/SS: -0.001066 ns (at least 0), redir_tid to u_fetch_loop/pred_next_va[27]$_DFF_P_/D; 1 of 19087 endpoints miss, by 0.001066 ns in all

The transition limits are met at every corner (worst data pin
``scan_out[0]`` at 106.2 ps at SS), so the electrical row is removed from
signoff/pending. Setup in the functional mode at SS misses by 1.1 ps on one
endpoint, which now stands in signoff/pending. The project's own checks gave
5 passed and 1 failed (clock_layers, 180.74 um), and the target checks
passed (``check_targets: all targets met``).

Diagnosis
=========

Up to the global route r14 repeats r13: the same placement, and the global
route gave the same trunk guides below M5 (111.7 um on 8 trunk nets) and
took the rule off the same 17 trunk nets. r13 ran the global-route code of
commit b74ef96, r14 that of the head, which orders the clock edits
differently (slow nets first, delay stages on early branches), so the
databases part from there on. The detailed route ended with 5 markers after
20 passes (r13: 0 after 10).

The ECO stage read -10.8 ps of setup on its extraction of the routed
wires, repaired to its 20 ps margin, routed every net again (0 markers
after 12 passes) and read +14.9 ps setup and +3.7 ps hold on its own
extraction of the new wires::

    eco.tcl: setup -10.8 ps, hold -0.0 ps, 92 slew and 0 capacitance violations
    eco.tcl: 254 cells new, moved or resized, 595 nets to route again in the global route
    eco.tcl: setup 14.9 ps, hold 3.7 ps, 0 slew and 0 capacitance violations

The sign-off read -1.1 ps on the same final database, 16 ps below the
stage's own figure (r13: +9.0 against +5.0 ps). The sign-off's SS
parasitics equal the flow's final SPEF net for net (capacitance and
resistance of the 52,926 nets whose names match in both files), so the
difference lies in how the two sessions time, not in the extraction. The
one failing endpoint is a redirect input path into the fetch loop's
next-address register, the tightest budget of the block (685 ps), whose
input delay counts from a reference register chosen near the mean clock
arrival. Each session picks that register itself, and they differ: for
``redir_tid`` the flow's final SDC names ``u_btb/tag_q[10]``, the sign-off's
SS session ``u_base/g_choice[22].row_q[2]`` and its FF session
``u_base/g_choice[34].row_q[5]``. The sign-off's SS session puts the mean
clock arrival of ``u_btb/tag_q[10]`` at 320.2 ps and that of its own
reference at 333.8 ps, the mean of all registers. The flow chose
``u_btb/tag_q[10]`` when it read the constraints at the tree stage, on
placement estimates with both corners loaded, and every later stage reads
the SDC that the flow wrote, with that register fixed (4_cts.sdc to
6_final.sdc). The sign-off chooses again on the final wires, one corner at
a time. The flow's repairs therefore launched the redirect inputs about
14 ps earlier than the sign-off does, which is most of the 16 ps. The fix
belongs in the flow, which should choose the reference again on the
routed wires before its repairs. Commit 43ae971 makes the ECO stage do
that. On r14's routed database the redirect inputs then read -16.4 ps
before the ECO's repairs, against -0.7 ps with the register of the tree
stage, and the stage repairs them to its margin. The change was run only to
that first reading and is not in this release.

The trunk wire below M5 is 180.74 um on 94 nets (179.67 um on 86 nets
before the ECO). The global route's M4 guides account for the worst nets
(u_history g_word[1] and g_word[6] word_clk roots, 33.2 and 20.9 um of M4,
delaynet_33_clk 17.4 um, clock_leaf_group_a_3_feed_1_net 10.1 um). Run r15
(runs/r15_trunk_rows.rst) takes the cause of those guides away and is not
part of this release.

Figures
=======

The figures of r13 and r14 are given in the following table (SS unless
stated).

================================  =====================  =====================
Figure                            r13                    r14
================================  =====================  =====================
Setup WNS, func                   +5.0 ps                -1.1 ps (1 endpoint)
Hold WNS at FF                    +9.0 ps                +9.0 ps
Port-register skew SS / TT / FF   50.1 / 39.9 / 34.8 ps  48.8 / 37.9 / 33.1 ps
Registers beyond 62.5 ps at SS    0                      0
Clock pin slew at TT              41.0 ps                42.9 ps
Mean clk arrival SS               334.1 ps               333.8 ps
Slew violations SS / TT / FF      1 / 0 / 0              0 / 0 / 0
Trunk wire below M5 (own check)   230.14 um, 92 nets     180.74 um, 94 nets
SLVT share                        2.4%                   2.4% (1,262 of 53,374)
Standard-cell area                6,939.5 um2            6,940.7 um2
Power (TT, bench workload)        66.25 mW               66.25 mW
IR drop, worst rail               0.96%                  0.96% (VSS, 6.70 mV)
================================  =====================  =====================

Views
=====

``make views`` built every hand-off file of the README's table in
build/flow/views from r14's final database: bpu.gds, bpu.lef,
bpu_ss_aged.lib, bpu_ff.lib, bpu.v, bpu.spef, bpu_func.sdc, bpu_shift.sdc
and bpu_clock_layers.txt. The models were written one corner to a session
with the constraints' derates annotated. ``check-lef`` and ``check-model``
passed as part of the project's own checks. The picture of the final
database is runs/r14_final.png, and its clock trunk by layer
runs/r14_clock.png (trunk wire below M5 beyond pin access in black).

Not run or not checked
======================

- ``signoff run --release`` was not run, since two items are open.
- The spread of the ECO's full reroute between two netlists was not measured
  in this run; r13 and r14 share the netlist up to the global route and read
  +5.0 and -1.1 ps at sign-off.
- The run shared the machine with run r15 (sixteen threads on fifteen
  cores), so its stage times are longer than alone.
