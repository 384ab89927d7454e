# Conness-BPU

The Conness-BPU is the keyed-index branch predictor of one core of a 32-core
server processor. It predicts one 32-byte fetch block per cycle for two
threads from a BTB of 1,024 entries, an sgshare base predictor, three tagged
tables and an indirect target table, and keys every index, partial tag and
stored target with a 64-bit secret of the thread. It is implemented as one flat
block on ASAP7 with OpenROAD-flow-scripts at 800 MHz at the aged slow corner,
with ten SRAM macros.

![bpu final database of run r19 (commit 38e03db, the RTL before the handshake and cancel mends), cells coloured by unit, macros grey](runs/r19_final.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and ordering
rules are in [doc/interface.rst](doc/interface.rst), the review findings
with their cover are in [doc/design_review.rst](doc/design_review.rst), and
the chip team's notes are in [doc/integration.rst](doc/integration.rst).

## Status

The block is **not signed off**, and no whole run of the current RTL has
reached sign-off. The RTL mends the key handshake through a core reset,
drives `key_ack` from one flop and lets a redirect in an `ovr_` cycle of its
thread cancel the override's restart (interface Section 2.4, specification
Section 7.3). The bench runs override, core_reset, key_reset and redirect
fail on the RTL of commit f9222d5 and pass on the current RTL. The cancel
adds a path from `redir_valid` to every history bit that the restart can write, and that path misses setup at SS in
each whole run of the mended RTL. Their figures are given in the following
table (the flow's own reports; runs/r22_history_select.rst).

| Run | Commit | Stage reached | Setup at SS | Worst endpoint |
|---|---|---|---|---|
| r22 | 2063cee | ECO stage, stopped in its last hold round (RSZ-0074) | -23.8 ps on the ECO's routed wires, hold -4.8 ps at FF | history bit, from `redir_valid` |
| r23 | fc04f39 | global route, stopped | -60.1 ps after repair | history bit, from `redir_valid` |
| r24 | 7ee743e | global route, stopped in the detailed route | -66.7 ps after repair | history bit, from `redir_valid` |

The path is 442 to 484 ps long after the port's 685 ps budget, and the
history's gated word clocks arrive 67 to 96 ps before the register that the
budget is referred to. Two reruns of r24's global route with delay
buffers ahead of the history word gates (r25a, r25b) moved the misses to
other paths, but put history bits 95.8 ps after the mean clock arrival
(r25a, over the port registers' 62.5 ps bound) or lost 82 ps in the stage's
hold repair, around a branch of `u_tagged/g_flags[2]` that ends 84 ps after
the mean in r24's tree (r25b). The record also proposes a cancel that acts
one cycle later from a register; it has had no run. The timing row in
[signoff/pending](signoff/pending) gives these figures.

The last final database is that of run r19, `make signoff` on a clean clone
of commit 38e03db, whose sign-off step was run again on the same build at
commit 6a36364 ([runs/r19_hold_round.rst](runs/r19_hold_round.rst)). Its RTL
is that before the mends, and every figure below that names r19 describes
that layout, not the current one. The sign-off command ended with this line:

    SIGNOFF PASS bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A run of the release bars (`signoff run signoff/bpu.toml --release`) on the
same build ended with "SIGNOFF PASS bpu: 29 passed". In r19, setup, hold,
the port-register skew and the transition limits were met in both modes at
every corner, and the project's clock-wire-by-layer check failed: 72.88 um
of clock-trunk wire and 291 vias below M5 beyond pin access on 98 of 604
trunk nets, at most 4.32 um on one net
([runs/r20_trunk_escapes.rst](runs/r20_trunk_escapes.rst) splits it by
cause and judges three attempts on it). That row stays in
[signoff/pending](signoff/pending) with r19's figure, since no later run has
a final database. The project's other checks passed on r19: reset, scan
shift through all eight chains, SLVT share, the abstract LEF, the timing
models, and the floorplan and scan targets.

The RTL is frozen at `HIST_LEN` 192. On the current RTL the testbench,
mutant and coverage bars are met (`signoff run --only
lock,design,bench,mutants,coverage`); the one surviving mutant is shown
unobservable by the proof `formal-idle-read`. The floorplan places the
outline fixed at RTL freeze, and the current netlist fills it to 56.34%
(r24).

Every script under flow/ and scripts/ runs in `make signoff` except the two
that draw the pictures (scripts/layout_picture.py and
scripts/clock_picture.py). No ECO script or patch is kept outside the flow.

Release 1.0 is commit ee61c33, built by run r14
([runs/r14_release.rst](runs/r14_release.rst)) and not signed off.

The outline was fixed at RTL freeze and is given in the following table.

| Item | Value |
|---|---|
| Die | 197.856 x 123.660 um |
| Core | 193.536 x 119.340 um |
| die_area_um2 | 24,466.9 |

The targets of the hand-off sheet against the figures of run r19 (commit
38e03db) are given in the following table, with the bench's figures of the
current RTL. Every timing and power figure rests on the typical-only SRAM
views and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, aged SS with OCV | WNS >= 0 | +13.7 ps at SS in func (redir_tid to a BTB address pin); met in shift and at TT and FF | r19 |
| Hold, SS and FF | >= 0 | +10.6 ps at FF, +26.3 ps at SS and +19.0 ps at TT, in both modes | r19 |
| Port-register skew | 5% of the period (62.5 ps) | 52.1 ps at SS, 41.7 at TT, 36.5 at FF, all 814 port registers of clk within | r19 |
| Transition, data / clock | 120 / 70 ps | met at every corner (worst data pin 118.6 ps at SS, register clock pin 57.6 ps at TT) | r19 |
| SLVT share | <= 35% of cells | 2.5% (1,368 of 53,653 standard cells) | r19 |
| Clock-trunk wire below M5 | pin access only | 72.88 um and 291 vias beyond pin access on 98 of 604 trunk nets, open | r19 |
| Static IR drop | 2% per rail | worst rail 0.96% (VSS, 6.70 mV) | r19 |
| Placed cells | about 48,000 | 46,060 at placement; 53,653 standard cells in the final database with the tree, hold and repair buffers | r19 |
| Power, bench workload at TT | | 66.34 mW, of which 55.20 mW in the macros | r19 |
| Prediction slots lost | <= 0 | -227 (3,000 cycles, 2,447 predictions, 390 rewrites) | bench workload, current RTL |
| Update intake shortfall | <= 1 | 0 (1,500 updates in 3,000 cycles) | bench workload, current RTL |
| Override latency | <= 4 cycles | 3 edges, asserted in every bench run | bench, current RTL |

## Use

The tools are the machine's: `signoff` (the sign-off command), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator,
Icarus Verilog and KLayout's Python module.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage by `signoff` (the goals need a layout and are judged by the whole run), the flow to global placement with its checks, the early sign-off and the floorplan and scan target checks |
| `make place` | synthesis, floorplan and placement under build/flow |
| `make gds` | every stage on to the routed GDS: clock tree, global route, detailed route, ECO, fill and final reports |
| `make views` | hand-off files in build/flow/views from the final database, listed in the table below |
| `make signoff` | a clean rebuild to GDS and views, the whole `signoff run`, the project's own checks and the target checks |
| `make signoff-checks` | the whole `signoff run`, the project's own checks and the target checks on what the stages built |
| `make ir` | the static IR estimate from the bump landings and the current table of doc/spec.rst section 11 |
| `make check-own` | the project's own checks: four-state reset, scan shift, SLVT share, clock wire by layer, abstract LEF, timing models |
| `make check-lef` | the abstract LEF against the final die, the pin edges and layers of the floorplan, and the power pins on M9 |
| `make check-model` | setup, hold and clock-to-output of both timing models, on ports of every interface, against the final block's own timing at the same corner |
| `make check-lef-self-test`, `check-model-self-test`, `check-own-self-test` | each check on its bad input from tests/cases, where it must fail |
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
tables leave out the block's own wire to the output pin and read up to 18 ps
under the block at SS (9 ps at FF) at the SDC's 4 fF, so they are estimates
on the output side. Every timing figure of the models rests on the
typical-only SRAM views and is an estimate.

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the
committed files. A stage reruns when the content of its sources or the value
of its settings changes, not their dates, so a new checkout over a kept
`build/` reruns only what changed. The flow's stages run on `THREADS`
threads, 12 unless it is given on make's command line, and a run repeats
exactly only at the same count. `make ci` took 10 minutes from a clean clone
on eight threads (beside a detailed route of eight more), with the function
checks beside the flow and the checks on the placed database side by side;
one after the other they took 28 to 29 minutes. `make signoff` took 3 hours
35 minutes in run r19 on eight threads, most of it in the detailed route (62
minutes), the ECO stage with its full route (63 minutes) and its last hold
round (36 minutes, two route sessions). On twelve threads, run r22 took 21
minutes to the tree, 39 to the global route, 82 to the detailed route and
132 to the end of the ECO's route, its ECO stage beside run r23.

## Open items

Every check that is not met stands in [signoff/pending](signoff/pending) with
its reason.
