# Conness-BPU

The Conness-BPU is the keyed-index branch predictor of one core of a 32-core
server processor. It predicts one 32-byte fetch block per cycle for two
threads from a BTB of 1,024 entries, an sgshare base predictor, three tagged
tables and an indirect target table, and keys every index, partial tag and
stored target with a 64-bit secret of the thread. It is implemented as one flat
block on ASAP7 with OpenROAD-flow-scripts at 800 MHz at the aged slow corner,
with ten SRAM macros.

![bpu final database of run r31 (commit d454e97), cells coloured by unit, macros grey](runs/r31_final.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and ordering
rules are in [doc/interface.rst](doc/interface.rst), the review findings
with their cover are in [doc/design_review.rst](doc/design_review.rst), and
the chip team's notes are in [doc/integration.rst](doc/integration.rst).

## Status

The block is **signed off** by the sign-off command, with one target of the
hand-off sheet open, the clock-trunk wire below M5 (below). Run r31 is
`make signoff` on a clean clone of commit d454e97 on twelve threads
([runs/r31_trunk_reroute.rst](runs/r31_trunk_reroute.rst)). The sign-off
command ended with this line:

    SIGNOFF PASS bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The RTL of r31 is that of the current commit. Its flow holds the trunk
reroute stage (below) without the lift of the trunk guides that commit
7976bc0 adds and without the FIXED trunk wires of commits b9f2cc6 and
a2d0fb4; the other later commits update comments, tests and the
documents. Setup is met by
19.6 ps at SS, hold by 10.3 ps at FF, the port-register skew of `clk` is
36.6 ps at SS against its bound of 62.5 ps, and the transition limits are
met in both modes at every corner.

`make signoff` itself exits with an error, because the project's own check
of clock wire by layer fails in the same run: 101.05 um of clock-trunk wire
and 300 vias below M5 beyond pin access, on 84 of 578 trunk nets, against
the specification's rule of pin access only (r19: 72.88 um and 291 vias on
98 of 604; r29: 116.26 um and 289 vias on 95 of 578). The item stands in
[signoff/pending](signoff/pending) with r31's figure. Two causes of r29's
figure were found. The incremental global routes after the clock edits give
trunk nets guides on M4, which the first global route does not, and 45.98
um of r29's trunk wire below M5 lay on them. The rest lay where the
detailed router hops down to M4 or M3 beside other nets' wire on M5 and M6.
Since commit cdc5c25 the route ends with a stage that draws the trunk nets
again, alone, and then the nets that had M5 or M6 wire beside their pieces
below M5 (specification Section 12.1). r31 repeated r29 up to that stage
(the stage listed the same nets on both), and the stage left 101.05 um.
Commit 7976bc0 adds the lift of the trunk guides below M5 to that stage: on
r29's hold-round database (run r33) it left 56.06 um and 304 vias on 85
nets, below r19's length but above its via count. The stage's second pass,
which draws the other nets, had ripped up and redrawn trunk wires of the
first, which had left 50.43 um and 287 vias on 81 nets (run r36). Since
commit b9f2cc6 the second pass runs with every trunk wire FIXED, which the
router neither rips up nor redraws, and on r36's database, in a session of
its own, it left the trunk wires as drawn, 50.43 um and 287 vias (run r37).
Run r38, `make signoff` of a clean clone of b9f2cc6, repeated r29 up to the
stage, which stopped on its own check because the router had written a
trunk wire again as ROUTED; commit a2d0fb4 lists such wires and goes on.
Run r39 ran r38's build on from the stage with that flow: with both passes
in one session the router wrote all 578 trunk wires again, 19 with new
shapes, and the figure came out at r33's 56.06 um and 304 vias on 85 nets,
with SIGNOFF PASS and setup, hold, skew and transitions met; r39 is not a
run of a clean clone. Holding the trunk wires needs the second pass in a
session of its own, which the flow does not do yet
([runs/r38_trunk_fixed.rst](runs/r38_trunk_fixed.rst)).

The RTL mends the key handshake through a core reset, drives `key_ack` from
one flop and lets a redirect in an `ovr_` cycle of its thread cancel the
override's restart (interface Section 2.4, specification Section 7.3). The
cancel passes one kept three-input AND after `redir_valid` and reaches every
history bit that the restart can write; since commit 9f72089 it also closes
the entry gates of its thread, so that the restart block that the redirect
kills writes no entry of a block that the queue keeps. The bench runs
override, core_reset, key_reset and redirect fail on the RTL of commit
f9222d5, and the override run fails on the RTL before 9f72089 (at cycle
12,237 in its default run); all pass on the current RTL.

Run r26 (commit c35ab2c) missed the port-register skew (67.9 ps at SS,
147 history bits of thread 0 over the bound). Its ECO had put a repeater
on a slow clock net ahead of every word gate of thread 0's history and
judged the repeater's new nets from placement; the registers behind it
arrived about 19 ps later on the extracted wires. Since commit 3c26b6e the
ECO first tries a larger driver for such a net, read on the extracted
wires. Run r30, r26's ECO stage again with that flow, took a BUFx12 and
left the latest history bit at +41.2 ps, and in r29 no register of `clk`
lay more than 55 ps from the mean on the ECO's extraction. Runs r27 and r28
are in [runs/r26_cancel_gate.rst](runs/r26_cancel_gate.rst).

The RTL is frozen at `HIST_LEN` 192. The testbench, mutant and coverage bars
are met in r31; the one surviving mutant is shown unobservable by the proof
`formal-idle-read`. The floorplan places the outline fixed at RTL freeze,
and r31's netlist of 45,753 cells fills it to 56.87%.

Every script under flow/ and scripts/ runs in `make signoff` except the two
that draw the pictures (scripts/layout_picture.py and
scripts/clock_picture.py). One patch is kept outside the flow:
runs/r25_word_delay.patch, which applies to flow/route_finish.tcl at commit
7ee743e and was run only on r24's global route.

Release 1.0 is commit ee61c33, built by run r14
([runs/r14_release.rst](runs/r14_release.rst)) and not signed off.

The outline was fixed at RTL freeze and is given in the following table.

| Item | Value |
|---|---|
| Die | 197.856 x 123.660 um |
| Core | 193.536 x 119.340 um |
| die_area_um2 | 24,466.9 |

The targets of the hand-off sheet against the figures of run r31 (commit
d454e97) are given in the following table. Every timing and power figure
rests on the typical-only SRAM views and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, aged SS with OCV | WNS >= 0 | +19.6 ps at SS in func (`redir_tid` to a history bit of thread 0); met in shift and at TT and FF | r31 |
| Hold, SS and FF | >= 0 | +10.3 ps at FF, +22.0 ps at SS and +18.1 ps at TT, in both modes | r31 |
| Port-register skew | 5% of the period (62.5 ps) | 36.6 ps at SS, 26.2 ps at TT and 22.8 ps at FF, all 1,301 port registers of clk within; key_clk 19.0 ps at SS | r31 |
| Transition, data / clock | 120 / 70 ps | met at every corner (worst data pin 110.2 ps at SS, register clock pin 41.6 ps at TT) | r31 |
| SLVT share | <= 35% of cells | 6.8% (3,704 of 54,785 standard cells) | r31 |
| Clock-trunk wire below M5 | pin access only | 101.05 um and 300 vias beyond pin access on 84 of 578 trunk nets, open | r31 |
| Static IR drop | 2% per rail | worst rail 0.96% (VSS, 6.71 mV) | r31 |
| Placed cells | about 48,000 | 47,967 at placement; 54,785 standard cells in the final database with the tree, hold and repair buffers | r31 |
| Power, bench workload at TT | | 66.37 mW, of which 55.19 mW in the macros | r31 |
| Prediction slots lost | <= 0 | -227 (3,000 cycles, 2,447 predictions, 390 rewrites) | r31, bench workload |
| Update intake shortfall | <= 1 | 0 (1,500 updates in 3,000 cycles) | r31, bench workload |
| Override latency | <= 4 cycles | 3 edges, asserted in every bench run | bench, current RTL |

## Use

The tools are the machine's: `signoff` (the sign-off command), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator,
Icarus Verilog and KLayout's Python module.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage by `signoff` (the goals need a layout and are judged by the whole run), the flow to global placement with its checks, the early sign-off, the floorplan and scan target checks and the self-test of the trunk stage's FIXED wires |
| `make place` | synthesis, floorplan and placement under build/flow |
| `make gds` | every stage on to the routed GDS: clock tree, global route, detailed route, ECO, trunk reroute, fill and final reports |
| `make views` | hand-off files in build/flow/views from the final database, listed in the table below |
| `make signoff` | a clean rebuild to GDS and views, the whole `signoff run`, the project's own checks and the target checks |
| `make signoff-checks` | the whole `signoff run`, the project's own checks and the target checks on what the stages built |
| `make ir` | the static IR estimate from the bump landings and the current table of doc/spec.rst section 11 |
| `make check-own` | the project's own checks: four-state reset, scan shift, SLVT share, clock wire by layer, abstract LEF, timing models |
| `make check-lef` | the abstract LEF against the final die, the pin edges and layers of the floorplan, and the power pins on M9 |
| `make check-model` | setup, hold and clock-to-output of both timing models, on ports of every interface, against the final block's own timing at the same corner |
| `make check-lef-self-test`, `check-model-self-test`, `check-own-self-test` | each check on its bad input from tests/cases, where it must fail |
| `make wire-type-self-test` | flow/wire_type.tcl on the placed database: a wire written FIXED and ROUTED again keeps its raw ops, and the wires of tests/cases/wire_type_short.tcl stop it |
| `make redo-cts`, `redo-cts-repair`, `redo-grt`, `redo-route`, `redo-eco`, `redo-final`, `redo-gds` | one stage again from the database before it |
| `make formal-idle-read` | the proof that the update unit's idle metadata reads change no output (the surviving mutant, see doc/spec.rst section 15); `formal-idle-read-self-test` shows it failing on an observable mutant |
| `tb/run.sh` | the testbench runs against the RTL, outside the sign-off command |

`make views` writes the hand-off files of the following table into
build/flow/views. The chip team's notes on the block are in
[doc/integration.rst](doc/integration.rst).

| File | Content |
|---|---|
| bpu.gds | routed layout, a copy of 6_final.gds |
| bpu.lef | abstract with the pins and an obstruction on every layer |
| bpu_ss_aged.lib | timing model at SS with OCV, aging and the typical-only macro derates of the functional SDC |
| bpu_ff.lib | timing model at FF with OCV and the macro derates |
| bpu.v | scan-inserted netlist of the final database |
| bpu.spef | extracted parasitics of the final database |
| bpu_func.sdc, bpu_shift.sdc | constraints of each mode as sign-off reads them, with scan_en held low in the functional mode |
| bpu_clock_layers.txt | clock wire and vias by layer for the trunk and the leaves, and every trunk wire and via below M5 with its net and place, marked as pin access or beyond |

`write_timing_model` sets the constraints' derates aside, so views.tcl
annotates every delay arc with its derate before it writes a model. The
models of r11 and earlier were written without and read up to 68 ps
optimistic on setup at SS; they must be rebuilt. The models' clock-to-output
tables leave out the block's own wire to the output pin and read up to 17 ps
under the block at SS (8 ps at FF) in r26 at the SDC's 4 fF, so they are estimates
on the output side. Every timing figure of the models rests on the
typical-only SRAM views and is an estimate.

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the
committed files. A stage reruns when the content of its sources or the value
of its settings changes, not their dates, so a new checkout over a kept
`build/` reruns only what changed. The flow's stages run on `THREADS`
threads, 12 unless it is given on make's command line. Runs r26 and r27, both
on twelve threads from commits with the same RTL and flow, wrote the same
databases up to the tree and diverged in the global route's setup repair,
where their running totals of negative slack first differed by 0.1 ps, so
runs at one thread count do not always repeat.
`make ci` took 10 minutes from a clean clone on eight threads (beside a
detailed route of eight more), with the function checks beside the flow and
the checks on the placed database side by side; one after the other they
took 28 to 29 minutes. `make signoff` took 3 hours 35 minutes in run r31 on
twelve threads, with runs r32 and r33 (the trunk reroute stage alone, on six
and then four threads) beside it for its first 149 minutes. Its stage logs
end 17 minutes after the start (clock tree), then at 42 (global route), 86
(detailed route), 132 (ECO with its full route), 155 (last hold round, two
route sessions after a DRT-1231 stop), 198 (trunk reroute, two route
passes) and 202 (final report), and the views and the sign-off took the
last 13 minutes.

## Open items

Every check that is not met stands in [signoff/pending](signoff/pending) with
its reason.
