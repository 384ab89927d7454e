# Conness-BPU

The Conness-BPU is the keyed-index branch predictor of one core of a 32-core
server processor. It predicts one 32-byte fetch block per cycle for two
threads from a BTB of 1,024 entries, an sgshare base predictor, three tagged
tables and an indirect target table, and keys every index, partial tag and
stored target with a 64-bit secret of the thread. It is implemented as one flat
block on ASAP7 with OpenROAD-flow-scripts at 800 MHz at the aged slow corner,
with ten SRAM macros.

![bpu final database of r08, cells coloured by unit, macros grey](runs/r08_final.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and ordering
rules are in [doc/interface.rst](doc/interface.rst), and the review findings
with their cover are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL is frozen at ``HIST_LEN`` 192 with
the outline below, the testbench passes every run against the reference
model, and the mutant and coverage bars are met. Run r08 (recorded in
[runs/r08_signoff.rst](runs/r08_signoff.rst)) rebuilt the design with
`make signoff` from a clean clone of commit a51cce8 through the clock tree,
global route and a detailed route that ended with no marker. Its ECO stage
stopped in its route (DRT-1231, a pin without an access point on a net
that the ECO did not touch), so the final
database, GDS and views were made from the routed database without the ECO,
and the whole `signoff run` and the project's own checks ran on them
(commit 8e7a892). The verdict is SIGNOFF FAIL. Twenty checks failed only
because signoff/pending still listed them as open (rows now removed); all
their other items passed. Three checks stay open:
slack (setup 24.8 ps short at the aged slow corner, hold 10.8 ps short at
the fast corner on six scan-in pins, and hold in shift mode 255 ps short on
the key unit's functional inputs), clocks (port-register skew and clock pin
slew) and electrical (360 slew violations and one unbuffered scan input).
The other checks, among them routing, DRC, LVS, IR drop, equivalence and
the gate-level simulations, have every item met; the lock check passed in a
run of its own, as the clone had no lock to compare. Of the project's own
checks, reset, scan shift and SLVT share pass and the clock wire by layer
fails. The ECO stage's route now repeats on such pins (commits 69f6550
and 546240d), which has not run on a full ECO yet. Every miss stands in [signoff/pending](signoff/pending)
with its figure and cause.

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
SRAM views and is an estimate. Figures named r08 come from the sign-off run
and the project's checks on the final database of run r08, made without the
ECO stage ([runs/r08_signoff.rst](runs/r08_signoff.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, aged SS with OCV | WNS >= 0 | -24.8 ps, 276 endpoints, -3.52 ns in all (func); met in shift | r08 |
| Hold, SS and FF | >= 0 | func: +20.0 ps at SS, -10.8 ps at FF on 6 scan-in endpoints; shift: -255 ps at SS and -156 ps at FF on the key unit's functional inputs, key_ack output -37 ps | r08 |
| Transition, data / clock | 120 / 70 ps | 360 pins over at SS, worst scan_out[5] 340 ps; clock pin slew 95.8 ps at TT on 11 pins (sign-off's typical limit 60 ps) | r08 |
| SLVT share | <= 35% of cells | 1.8% (955 of 52,682 standard cells) | r08 |
| Clock-trunk wire below M5 | pin access only | 129.05 um and 320 vias beyond pin access on 97 of 601 trunk nets | r08 |
| Static IR drop | 2% per rail | VDD 0.80% (5.57 mV), VSS 0.96% (6.70 mV) | r08 |
| Placed cells | about 48,000 | 46,060 at placement; 52,682 standard cells in the final database with the tree, hold and repair buffers | r08 |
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
aim of 20. In r08 on eight threads synthesis to placement took 15 minutes, the
clock tree 15, global routing with its repairs 22 and detailed routing
2 h 40 min; the final report, GDS and views took 13 minutes, and the whole
sign-off run 17 minutes on twelve cores.

## Open items

Every check that is not met stands in [signoff/pending](signoff/pending) with
its reason.
