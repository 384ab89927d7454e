# Conness-BPU

The Conness-BPU is the keyed-index branch predictor of one core of a 32-core
server processor. It predicts one 32-byte fetch block per cycle for two
threads from a BTB of 1,024 entries, an sgshare base predictor, three tagged
tables and an indirect target table, and keys every index, partial tag and
stored target with a 64-bit secret of the thread. It is implemented as one flat
block on ASAP7 with OpenROAD-flow-scripts at 800 MHz at the aged slow corner,
with ten SRAM macros.

![bpu after detailed route (r07), cells coloured by unit, macros grey](runs/r07_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and ordering
rules are in [doc/interface.rst](doc/interface.rst), and the review findings
with their cover are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL is frozen at ``HIST_LEN`` 192 with
the outline below, the testbench passes every run against the reference
model, and the mutant and coverage bars are met. The Makefile holds every
stage from the RTL through the clock tree, routing, the ECO stage and fill to
GDS and the hand-off views. The second pass (run r06, recorded in
[runs/](runs/README.rst)) was rebuilt by `make` from synthesis and reached
global routing with setup 26 ps short at the aged slow corner and hold met.
Run r07 routed it in detailed routing in 4 h 38 min with four spacing
markers left, all between stacked macros placed 48 nm apart. On the routed
wires setup is 33 ps short at the aged slow corner and hold 20 ps short at
the fast corner. The ECO stage, the final database, GDS and the whole
sign-off run on a routed database are still open. Sign-off's netlist and
placement checks pass on the global-route database of r06, and its function
checks pass on the sources. Every miss stands in
[signoff/pending](signoff/pending) with its figure.

The RTL is frozen. Further changes go in as an ECO. The outline of the 56%
floorplan of the frozen netlist (44,419 synthesized cells, 5,503.7 um2) is
given in the following table.

| Item | Value |
|---|---|
| Die | 197.856 x 123.660 um |
| Core | 193.536 x 119.340 um |
| die_area_um2 | 24,466.9 |

The targets of the hand-off sheet against the measured figures are given in
the following table. Every timing and power figure rests on the typical-only
SRAM views and is an estimate. Figures named r06 come from the run recorded in
[runs/r06_route.rst](runs/r06_route.rst), whose stages ran on the scripts of
commits 82c72d8 to d602106, those named r07 from
[runs/r07_route.rst](runs/r07_route.rst), the detailed route of r06's
database, and those named r05 from [runs/r05_route.rst](runs/r05_route.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, aged SS with OCV | WNS >= 0 | -33.0 ps, TNS -0.73 ns on the routed wires before the ECO stage (-26.3 ps at global route in r06); not measured after an ECO yet | r07 |
| Hold, SS and FF | >= 0 | met at SS, -20.3 ps (TNS -2.04 ns) at FF on the routed wires before the ECO stage; met at both at global route in r06 | r07 |
| Transition, data / clock | 120 / 70 ps | 227 slew violations on the routed wires before the ECO stage; clock 112.4 ps at worst on four leaf nets that the ECO stage splits (41.7 ps at the tree stage) | r07 |
| SLVT share | <= 35% of cells | 2.5% (1,310 of 52,455) at global route | r06 |
| Clock-trunk wire below M5 | pin access only | not measured: the project's check reads the final database, which does not exist yet | |
| Static IR drop | 2% per rail | estimate 0.96% VDD, 1.11% VSS on the clock-tree database (flow, SS Liberty power at activity 0.1 with the sheet's macro power); sign-off not run | r06 |
| Placed cells | about 48,000 | 46,047 at placement; 52,455 at global route with the tree, hold and repair buffers | r06 |
| Prediction slots lost | <= 0 | -237 (3,000 cycles, 2,453 predictions, 392 rewrites) | bench workload |
| Update intake shortfall | <= 1 | 0 (1,500 updates in 3,000 cycles) | bench workload |
| Override latency | <= 4 cycles | 3 edges, asserted in every bench run | bench |

## Use

The tools are the machine's: `signoff` (the sign-off command), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator,
Icarus Verilog and KLayout's Python module.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, goals, mutants and coverage by `signoff`, the flow to global placement with its checks, the early sign-off and the floorplan and scan target checks |
| `make place` | synthesis, floorplan and placement under build/flow |
| `make gds` | every stage on to the routed GDS: clock tree, global route, detailed route, ECO, fill and final reports |
| `make views` | hand-off views: abstract LEF, timing models at aged SS and at FF, netlist, SPEF and the SDC of each mode |
| `make signoff` | a clean rebuild to GDS and views, the whole `signoff run`, the project's own checks and the target checks |
| `make signoff-checks` | the whole `signoff run`, the project's own checks and the target checks on what the stages built |
| `make ir` | the static IR estimate from the bump landings and the current table of doc/spec.rst section 11 |
| `make check-own` | the project's own checks: four-state reset, scan shift, SLVT share, clock wire by layer |
| `make redo-cts`, `redo-cts-repair`, `redo-grt`, `redo-route`, `redo-eco`, `redo-final`, `redo-gds` | one stage again from the database before it |
| `tb/run.sh` | the testbench runs against the RTL, outside the sign-off command |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the
committed files. A stage reruns when the content of its sources or the value
of its settings changes, not their dates, so a new checkout over a kept
`build/` reruns only what changed. `make ci` takes about 29 minutes on eight threads, most of it
synthesis, timing-driven global placement, mutants and coverage, against an
aim of 20. On eight threads synthesis to placement takes 16 minutes, the
clock tree 17 and global routing with its repairs 29; detailed routing
took 4 h 38 min in r07, of which about 65 minutes went on four markers that
no iteration could clear.

## Open items

Every check that is not met stands in [signoff/pending](signoff/pending) with
its reason.
