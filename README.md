# Conness-BPU

The Conness-BPU is the keyed-index branch predictor of one core of a 32-core
server processor. It predicts one 32-byte fetch block per cycle for two
threads from a BTB of 1,024 entries, an sgshare base predictor, three tagged
tables and an indirect target table, and keys every index, partial tag and
stored target with a 64-bit secret of the thread. It is implemented as one flat
block on ASAP7 with OpenROAD-flow-scripts at 800 MHz at the aged slow corner,
with ten SRAM macros.

![bpu final database of run r43, cells coloured by unit, macros grey](runs/r43_final.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and ordering
rules are in [doc/interface.rst](doc/interface.rst), the review findings
with their cover are in [doc/design_review.rst](doc/design_review.rst), and
the chip team's notes are in [doc/integration.rst](doc/integration.rst).

## Status

The block passes the sign-off command in run r43
([runs/r43_routing_mend.rst](runs/r43_routing_mend.rst)), `make signoff` on
a clean clone of commit 86c1e4e on eleven threads. When the trunk stage
started, the make was stopped, the commits up to 0888d31 were taken into
the clone, and `make gds views` and then `make signoff-checks` ran on from
the last hold round's database. Those commits change only the trunk stage,
its make rule, signoff/pending and the specification, so every stage ran
the files of 0888d31. The sign-off command ended with this line:

    SIGNOFF PASS bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is met by 1.4 ps at SS in the functional mode and hold by 9.7 ps at
FF, in both modes. The port-register skew of `clk` is 58.5 ps at SS
against 62.5 ps, with all 1,301 port registers within. No routing marker
is left: the trunk stage now checks the die in an OpenROAD session of its
own after drawing the nets beside the FIXED trunk wires, and draws again
every net that a marker names beside a trunk wire, which in r43 was the one
net that r42 left there (specification Section 12.1).

Both SDCs limit the transition on clock paths to 70 ps
(`set_max_transition -clock_path`). OpenSTA keeps that limit but its slew
checks do not apply it, so the sign-off command's slew check judges clock
pins only at the 120 ps design limit, and the project's own check
`make check-clock-slew` (scripts/clock_slew.py) stands in: it times every
pin on a clock path of the final layout at SS, TT and FF in both modes. In
r43 all 9,735 clock-path pins are within the limit at every corner (worst
61.2 ps at SS). The global-route stage mends only clock nets over 120 ps on
its estimate; the ECO mends those over 63 ps on extracted wires (a larger
driver first, then a repeater, for a lone load at the middle of its route)
and the last hold round resizes the drivers of any left over 63 ps
(specification Section 12.1).

The project's own check of clock wire by layer fails in r43, so the block
is not handed off as meeting every target: 64.01 um of clock-trunk wire and
288 vias below M5 beyond pin access, on 86 of 579 trunk nets, against the
specification's rule of pin access only (r19: 72.88 um and 291 vias). The
trunk stage draws the trunk nets alone in one OpenROAD session and the nets
beside them in a second, with every trunk wire held FIXED; in r43 the
second session and the mend wrote none of them again. The item stands in
[signoff/pending](signoff/pending).

The flow's stages time the slow and fast corners in one session, where the
port budgets' reference register is the one nearest the mean at both; the
sign-off command times one corner at a time. The threshold-swap stage
(scripts/vt_eco.py) therefore mends the last setup, skew and hold misses in
sessions of one corner each, by flavour swaps that keep every wire.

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

The RTL is frozen at `HIST_LEN` 192. The testbench, mutant and coverage bars
are met in r43; the one surviving mutant is shown unobservable by the proof
`formal-idle-read`. The floorplan places the outline fixed at RTL freeze,
and r43's netlist of 45,753 cells fills it to 56.87%.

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

The targets of the hand-off sheet against the figures of run r43 are given
in the following table. Every timing and power figure rests on the
typical-only SRAM views and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, aged SS with OCV | WNS >= 0 | +1.4 ps at SS in func (`redir_tid` to `u_history/g_thread[0].g_word[3].bits[7]`); +149.4 ps at TT, +202.5 ps at FF; met in shift | r43 |
| Hold, SS and FF | >= 0 | +9.7 ps at FF, +22.2 ps at SS and +18.2 ps at TT, in both modes | r43 |
| Port-register skew | 5% of the period (62.5 ps) | clk 58.5 ps at SS, 44.0 ps at TT and 37.7 ps at FF, all 1,301 port registers within; key_clk 18.7 ps at SS | r43 |
| Transition, data | 120 ps | met at every corner in both modes (worst 117.1 ps at SS) | r43 |
| Transition, clock paths | 70 ps | met at every corner in both modes, 9,735 clock-path pins (worst 61.2 ps at SS, 54.2 ps at TT, 53.9 ps at FF) | r43, `make check-clock-slew` |
| SLVT share | <= 35% of cells | 6.9% (3,804 of 54,944 standard cells) | r43 |
| Clock-trunk wire below M5 | pin access only | 64.01 um and 288 vias beyond pin access on 86 of 579 trunk nets, open (project check) | r43 |
| Routing rules | no marker | no marker | r43 |
| Static IR drop | 2% per rail | worst rail 0.96% (VSS, 6.71 mV) | r43 |
| Placed cells | about 48,000 | 47,967 at placement; 54,944 standard cells in the final database with the tree, hold and repair buffers | r43 |
| Power, bench workload at TT | | 66.45 mW, of which 55.19 mW in the macros | r43 |
| Prediction slots lost | <= 0 | -227 (3,000 cycles, 2,447 predictions, 390 rewrites) | r43, bench workload |
| Update intake shortfall | <= 1 | 0 (1,500 updates in 3,000 cycles) | r43, bench workload |
| Override latency | <= 4 cycles | 3 edges, asserted in every bench run | bench, current RTL |

## Use

The tools are the machine's: `signoff` (the sign-off command), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator,
Icarus Verilog and KLayout's Python module.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage by `signoff` (the goals need a layout and are judged by the whole run), the flow to global placement with its checks, the early sign-off, the floorplan and scan target checks, the self-test of the trunk stage's FIXED wires and that of the clock-path slew check |
| `make place` | synthesis, floorplan and placement under build/flow |
| `make gds` | every stage on to the routed GDS: clock tree, global route, detailed route, ECO, trunk reroute, threshold swaps, fill and final reports |
| `make views` | hand-off files in build/flow/views from the final database, listed in the table below |
| `make signoff` | a clean rebuild to GDS and views, the whole `signoff run`, the project's own checks and the target checks |
| `make signoff-checks` | the whole `signoff run`, the project's own checks and the target checks on what the stages built |
| `make ir` | the static IR estimate from the bump landings and the current table of doc/spec.rst section 11 |
| `make check-own` | the project's own checks: four-state reset, scan shift, SLVT share, clock wire by layer, abstract LEF, timing models, clock-path slew |
| `make check-clock-slew` | every pin on a clock path of the final layout at SS, TT and FF in both modes against the SDC's clock-path transition limit (70 ps), which the sign-off command's slew check does not apply |
| `make check-lef` | the abstract LEF against the final die, the pin edges and layers of the floorplan, and the power pins on M9 |
| `make check-model` | setup, hold and clock-to-output of both timing models, on ports of every interface, against the final block's own timing at the same corner |
| `make check-lef-self-test`, `check-model-self-test`, `check-clock-slew-self-test`, `check-own-self-test` | each check on its bad input from tests/cases, where it must fail |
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
took 28 to 29 minutes. In run r43, on eleven threads, the stage logs end
16 minutes after the start (clock tree), then at 46 (global route), 93
(detailed route), 139 (ECO with its full route) and 173 (last hold round);
the trunk stage took 19 and 37 minutes for its two passes, 1 for the
check, 11 for the mend and 1 for the recheck, and the threshold-swap stage
4 minutes. The final report and the views took about 5 minutes, and the
sign-off and the project's checks about 16.

## Open items

Every sign-off item and project check that is not met stands in
[signoff/pending](signoff/pending) with its reason.
