# Conness-BPU

The Conness-BPU is the keyed-index branch predictor of one core of a 32-core
server processor. It predicts one 32-byte fetch block per cycle for two
threads from a BTB of 1,024 entries, an sgshare base predictor, three tagged
tables and an indirect target table, and keys every index, partial tag and
stored target with a 64-bit secret of the thread. It is implemented as one flat
block on ASAP7 with OpenROAD-flow-scripts at 800 MHz at the aged slow corner,
with ten SRAM macros.

![bpu final database of run r17 (commit d0a4e91), cells coloured by unit, macros grey](runs/r17_final.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and ordering
rules are in [doc/interface.rst](doc/interface.rst), the review findings
with their cover are in [doc/design_review.rst](doc/design_review.rst), and
the chip team's notes are in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The last whole run is r17, `make signoff`
on a clean clone of commit d0a4e91, the flow of this head
([runs/r17_held_trunk_cells.rst](runs/r17_held_trunk_cells.rst)). The
sign-off command ended with this line:

    SIGNOFF OPEN bpu (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup, the port-register skew and the transition limits are met in both
modes at every corner. Two items stay open in
[signoff/pending](signoff/pending):

- hold, -6.9 ps at SS in the functional mode on 9 of 18,950 endpoints
  (`scan_en` to the scan-enable pins of u_tagged flag registers) and -2.2 ps
  at FF on one SRAM address pin; the ECO stage read -5.8 and -11.4 ps after
  its full reroute, having repaired to +5 ps on estimates;
- the project's clock-wire-by-layer check, 72.88 um of clock-trunk wire
  below M5 beyond pin access on 98 of 604 trunk nets, none over 4.4 um
  (after four attempts, listed in the row).

The project's other checks pass: reset, scan shift through all eight chains,
SLVT share, the abstract LEF, the timing models, and the floorplan and scan
targets. The RTL is frozen at `HIST_LEN` 192, and the testbench, mutant and
coverage bars are met; the one surviving mutant is shown unobservable by the
proof `formal-idle-read`.

Run r16 ([runs/r16_eco_reference.rst](runs/r16_eco_reference.rst)) built
the commit before (d1a304f) in the same way. It met setup (+6.1 ps, the
ECO stage now choosing the input reference register on the routed wires)
and hold (+10.6 ps at FF), and failed the transition limit on 5 pins (up
to 139.2 ps at SS): four loads of one net that the ECO's repair made and
the router took round a macro at 1.9 times its span, and one clock net of
one load that the ECO's clock edits left at the largest buffer.

Release 1.0 is commit ee61c33, built by run r14
([runs/r14_release.rst](runs/r14_release.rst)) and not signed off: setup
-1.1 ps at SS on one endpoint and 180.74 um of trunk wire below M5.

The outline was fixed at RTL freeze and is given in the following table.

| Item | Value |
|---|---|
| Die | 197.856 x 123.660 um |
| Core | 193.536 x 119.340 um |
| die_area_um2 | 24,466.9 |

The targets of the hand-off sheet against the figures of run r17 (commit
d0a4e91) are given in the following table. Every timing and power figure
rests on the typical-only SRAM views and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, aged SS with OCV | WNS >= 0 | +13.7 ps at SS in func (redir_tid to a BTB address pin); met in shift and at TT and FF | r17 |
| Hold, SS and FF | >= 0 | -6.9 ps at SS in func (9 endpoints) and -2.2 ps at FF in func and shift (1 endpoint), open; met at TT (+9.1 ps) and at SS in shift | r17 |
| Port-register skew | 5% of the period (62.5 ps) | 52.1 ps at SS, 41.7 at TT, 37.3 at FF, all 5,851 registers within | r17 |
| Transition, data / clock | 120 / 70 ps | met at every corner (worst data pin 118.6 ps at SS, register clock pin 57.6 ps at TT) | r17 |
| SLVT share | <= 35% of cells | 2.6% (1,368 of 53,619 standard cells) | r17 |
| Clock-trunk wire below M5 | pin access only | 72.88 um and 291 vias beyond pin access on 98 of 604 trunk nets, open | r17 |
| Static IR drop | 2% per rail | worst rail 0.96% (VSS, 6.70 mV) | r17 |
| Placed cells | about 48,000 | 46,060 at placement; 53,619 standard cells in the final database with the tree, hold and repair buffers | r17 |
| Power, bench workload at TT | | 66.34 mW, of which 55.20 mW in the macros | r17 |
| Prediction slots lost | <= 0 | -237 (3,000 cycles, 2,453 predictions, 392 rewrites) | bench workload |
| Update intake shortfall | <= 1 | 0 (1,500 updates in 3,000 cycles) | bench workload |
| Override latency | <= 4 cycles | 3 edges, asserted in every bench run | bench |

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
`build/` reruns only what changed. `make ci` took 10 minutes from a clean clone on eight threads (beside
a detailed route of eight more), with the function checks beside the flow
and the checks on the placed database side by side; one after the other they
took 28 to 29 minutes. `make signoff` took 3 hours 18 minutes in run r16
and 3 hours in run r17, each on eight threads beside the other, most of it in the detailed
route (about 70 minutes) and the ECO stage with its full route (60 to 71 minutes).

## Open items

Every check that is not met stands in [signoff/pending](signoff/pending) with
its reason.
