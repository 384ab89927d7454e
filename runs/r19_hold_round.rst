..
   ----------------------------------------------------------------------------
   r19_hold_round.rst  Clean make signoff of 38e03db
   ----------------------------------------------------------------------------

#######################################################################
r19  Clean make signoff of 38e03db: last hold round on the routed wires
#######################################################################

Run r19 is ``make signoff`` on a clean clone of commit 38e03db on eight
threads. It started at 02:04 and ended at 05:39. The stage logs end at 02:17
(clock tree), 02:31 (global route), 03:33 (detailed route), 04:36 (ECO
repairs and full reroute), 05:12 (last hold round) and 05:17 (final
report). Every timing and power figure rests on the typical-only SRAM views
and is an estimate.

While the detailed route ran, the clone was advanced to commit 6afa8c5, and
its sign-off step was run once more on the same build at commit 6a36364
(below). The commits after 38e03db change the Makefile's environment for the
sign-off run, signoff/pending and documents. ORFS reads ``flow/config.mk``
itself, so its stages see the same settings, and every stage of r19 is that
of a clean run of 6a36364.

Changes
=======

The ECO stage ends with a last round on its own routed wires
(``flow/eco_hold.tcl``, ``flow/eco_hold_route.tcl``, Section 12.1 of the
Conness-BPU specification), first run as r18 on r17's database. The
stages before it are those of r17, and their logs match r17's line for
line up to the ECO's repairs.

Up to r17 the Makefile exported ``SCAN_EN_FREE = 1`` from ``flow/config.mk``
to every recipe, the sign-off run included. The functional SDC then left
``scan_en`` free and put the flow's multicycles on every SI and SE pin, so
the sign-off timed paths from ``scan_en`` in the functional mode and counted
every flop as a port register (5,851 in r17 against 810 in a ``--only
clocks`` run from a shell, as r11's record found). r17's hold misses at SS
in the functional mode were such paths. Commit e9581cf unexports the
variable, and the sign-off step of r19 reads the functional mode with
``scan_en`` held at 0 and no multicycles, as the hand-off views always did.
The sign-off's figures show it, with 8 exceptions over 205 endpoints in r19
against 9 (15 multicycles) over 24,417 endpoints in r17.
An early sign-off run on r19's global placement passed its sdc, exceptions
and constrained checks with it, and on r19's clock-tree database with
placement estimates the scan-input paths in the functional mode met setup
by 217.6 ps at least.

Result
======

The hold round's lines::

    eco_hold.tcl: setup 13.7 ps, hold -11.4 ps, 0 slew and 0 capacitance violations on the ECO's routed wires
    [INFO RSZ-0046] Found 55 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 34 hold buffers.
    eco_hold.tcl: 34 cells new, moved or resized, 68 nets to route again
    hold round: DRT-1231 on u_fetch_loop/g_thread\[0\].fetch_ok_q$_SDFF_PP0_/SE in route attempt 1, routed again
    eco_hold_route.tcl: 1 pins listed after DRT-1231, 1 more nets lose their wires
    [INFO DRT-0199]   Number of violations = 0.

These equal r18's. The first sign-off step (at 6afa8c5) ended::

    FAIL  slack        36 of 37 items passed, 140 s
            fail pending/*: nothing fails under the pending row bpu:slack: remove the row
    SIGNOFF FAIL bpu (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Commit 6a36364 removes the row, and the sign-off step run again on the same
build ended::

    SIGNOFF PASS bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A run of the release bars on the same build and commit (``signoff run
signoff/bpu.toml --release``, its own output folder) ended::

    SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks gave 5 passed and 1 failed (clock_layers, 72.88 um
as in r17), and the target checks passed. The figures of r17 and r19 are
given in the following table (sign-off, worst slack over both modes).

============================  ====================  ====================
Figure                        r17                   r19
============================  ====================  ====================
Setup, SS                     +13.7 ps              +13.7 ps
Hold, SS                      -6.9 ps (9 ep.)       +26.3 ps
Hold, TT                      +9.1 ps               +19.0 ps
Hold, FF                      -2.2 ps (1 ep.)       +10.6 ps
Port-register skew, SS        52.1 ps               52.1 ps
Port-register skew, FF        37.3 ps               36.5 ps
Worst data slew, SS           118.6 ps              118.6 ps
Clock pin slew, TT            57.6 ps               57.6 ps
Trunk wire below M5           72.88 um              72.88 um
Standard cells                53,619                53,653
Cell area                     6,961.1 um2           6,963.6 um2
SLVT share                    2.6%                  2.5%
Power, TT workload            66.34 mW              66.34 mW
IR drop, worst rail           0.96%                 0.96%
============================  ====================  ====================

r19's worst hold path at FF is ``u_update/tagged_tag4[9]`` to the SI pin of
``u_update/tagged_index4[10]``, and at SS one inside ``u_key_unit``. The
port-register skew now counts 814 clk registers at each corner, the ones
on port paths with ``scan_en`` held.

Not measured
============

The spread that the hold round's own route causes on the untouched nets
was not measured apart from the totals above. The clock-trunk figure stays
open under the pending row clock_layers.
