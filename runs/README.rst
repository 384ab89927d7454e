..
   ----------------------------------------------------------------------------
   README.rst  Table of flow runs
   ----------------------------------------------------------------------------

##########
Flow runs
##########

Each run that decided something has a record beside this table. Timing is at
the slow corner with the aged derates of the functional SDC, and before the
clock tree it uses ideal clocks. Area is the standard-cell area without taps
and fill. Every figure rests on the typical-only SRAM views and is an
estimate.

The runs are listed in the following table.

======  ===========  ========  ===================  =========  =========  ========  ==========  =====  ===========
Run     Commit       HIST_LEN  Stage reached        WNS (ps)   TNS (ns)   Hold      Overflow    DRC    Area (um2)
======  ===========  ========  ===================  =========  =========  ========  ==========  =====  ===========
r01     451521a      192-320   synthesis            n/a        n/a        n/a       n/a         n/a    5,299-6,312
r02     451521a      256       detailed placement   -200.4     -231.4     119 ep.   not run     n/a    7,067.8
r03     none         192       detailed placement   -97.6      -10.4      -6.4 ps   not run     n/a    6,266.3
r04     53fe7d4      192       detailed placement   -58.4      -3.2       +2.6 ps   not run     n/a    6,174.3
r05     5b33544      192       global route         -32.7      -0.44      met       0           n/a    6,895.5
r06     d602106      192       detailed route       -26.3      -0.15      met       0           5,277  6,846.4
r07     d602106      192       detailed route       -33.0      -0.73      -20.3 ps  0           4      6,846.4
r08     a51cce8      192       GDS, sign-off run    -24.8      -3.52      -10.8 ps  0           0      6,862.6
r10-    a2d925d      192       GDS, sign-off run    -24.8      -3.52      -10.8 ps  0           0      6,862.6
r10     ae625b9      192       GDS, sign-off run    -67.7      -2.57      met       0           0      6,881.5
r11a    218a362      192       ECO stage            -36.2      -0.09      -17.6 ps  0           0      n/a
r11     7bd5151      192       GDS, sign-off run    +3.9       0          met       0           0      6,887.4
r11c    03cf477      192       GDS, sign-off run    -58.0      -0.29      -9.0 ps   0           0      6,889.2
r12     609c289      192       trim stage, route    n/a        n/a        n/a       n/a         36     n/a
r13a    f0f3cc4      192       global route         -16.5      -0.33      met       0           n/a    n/a
r13k    293ec84      192       ECO stage            +13.7      0          +3.4 ps   0           1      n/a
r13     293ec84      192       GDS, sign-off run    +5.0       0          met       0           0      6,939.5
r14     ee61c33      192       GDS, sign-off run    -1.1       -0.001     met       0           0      6,940.7
r15     1121e9d      192       detailed route       -0.3       -0.0003    met       0           0      n/a
r16     d1a304f      192       GDS, sign-off run    +6.1       0          met       0           0      7,049.4
r17     d0a4e91      192       GDS, sign-off run    +13.7      0          -6.9 ps   0           0      6,961.1
r18     38e03db      192       ECO hold round       met        0          met       n/a         0      n/a
r19     38e03db      192       GDS, sign-off run    +13.7      0          met       0           0      6,963.6
r20a    none         192       global route         -27.7      -0.057     met       0           n/a    n/a
r20b    none         192       detailed route       met        0          met       0           0      n/a
r20c    7dbf2eb      192       ECO stage            -18.1      n/a        met       0           0      n/a
r21a    3248214      192       clock tree           -316.2     not kept   not kept  n/a         n/a    not kept
r21b    f0de43b      192       clock tree           -180.4     not kept   not kept  n/a         n/a    not kept
r21c    6971feb      192       global route         -52.6      not kept   -44.9 ps  not kept    n/a    not kept
r22     2063cee      192       ECO stage            -23.8      -0.60      -4.8 ps   0           0      6,842.9
r23     fc04f39      192       global route         -60.1      -8.94      met       0           n/a    6,957.4
r24     7ee743e      192       global route         -66.7      -6.13      met       0           n/a    6,876.2
r25a    none         192       global route         -3.2       -0.004     met       0           n/a    n/a
r25b    none         192       global route         -87.7      -8.91      met       0           n/a    n/a
r26     c35ab2c      192       GDS, sign-off run    +8.0       0          met       0           0      7,246.1
r27     ace1b97      192       ECO stage, stopped   +2.8       0          -4.3 ps   0           0      n/a
r28     none         192       ECO stage, stopped   +7.1       0          -18.0 ps  0           0      n/a
======  ===========  ========  ===================  =========  =========  ========  ==========  =====  ===========

r03 ran on an RTL that was not committed (see its record). r05 and r06 are
timed with propagated clocks and global-route parasitics, and their hold
figures are met at SS and FF with a 10 ps margin. The detailed routes of both
were stopped before they ended; r06's DRC figure is the router's count after
its second iteration, and its timing and area figures are those at global
route. r07 routed r06's global route in detailed routing: its timing is
extracted from the routed wires before the ECO stage, its hold figure is the
fast corner's, and its DRC figure is the router's final count (see its
record). r08 is a clean rebuild to GDS whose final database was made from
the routed database without the ECO stage; its figures are the sign-off
command's on that database (functional mode; hold at the fast corner), and
its DRC figure is the router's final count (see its record). r10 is a
clean rebuild on a new build machine whose route equals r08's; r10- is its
routed database without the ECO stage ("r10 without ECO" in the record), and r10 is the ECO stage of commit
ae625b9 on it, each signed off in full (see its record). r11 is a
clean rebuild of commit 218a362 whose stages before the ECO equal r10's;
r11a is the ECO stage of that commit (with the flow's dont-use list in the
ECO session), its figures the stage's own report on the extracted new
wires (hold at the fast corner), and r11 is the ECO stage of commit
7bd5151 on the same routed database, signed off in full; r11c is the ECO
stage of commit 03cf477 (output repeaters) on it, signed off in full and
reverted by commit 09090a2 (see r11's record). r12 reran r11's ECO stage at
commit 8be4532 in a copy of r11's build folder, with r11's figures to the
line, and then the trim stage of commit 609c289 on its database; the
trim's router left 36 markers after its third round, and the stage wrote
no database (see its record).
r13 rebuilt r11's placement from the clock tree on with the clock edits at
global route (commit b74ef96 to the global route, its ECO stage of commit
293ec84 with two later fixes, see its record) and was signed off in full;
r13a is the same global route with all M6 capacity over the power straps
kept back, stopped in its detailed route, and r13k is the ECO stage on r13's
routed database with the untouched clock nets' wires kept, its figures the
stage's own report (hold at FF) and its DRC figure the router's count after
twenty passes. The picture of r13's final database is runs/r13_final.png,
and its clock trunk by layer runs/r13_clock.png.
r14 is ``make signoff`` on a clean clone of commit ee61c33, release 1.0,
its figures the sign-off command's. r15 is the flow of commit 1121e9d from
a clean clone to the detailed route (its timing figures at global route,
its DRC figure the router's final count); its ECO stage was stopped before it
ended (see their records). The pictures of r14's final database are
runs/r14_final.png and runs/r14_clock.png.
r16 is ``make signoff`` on a clean clone of commit d1a304f and r17 on a
clean clone of commit d0a4e91, run side by side on eight threads each,
their figures the sign-off command's (see their records). The pictures of
r17's final database are runs/r17_final.png and runs/r17_clock.png.
r18 is the last hold round of the ECO stage (commit 38e03db, without that
commit's slew and setup steps, which do not act there) on r17's routed ECO
database, its figures the round's own report on its extraction (see its
record).
r19 is ``make signoff`` on a clean clone of commit 38e03db, its sign-off step
run again at commit 6a36364 on the same build, its figures the sign-off
command's (see its record). The pictures of r19's final database are
runs/r19_final.png and runs/r19_clock.png.
r20a, r20b and r20c ran the global and detailed routes again from r19's tree
database in copies of r19's build folder, with the trunk-cell padding (r20a,
r20b, not committed) and the trunk site rules of commit 7dbf2eb (r20b, r20c);
their timing figures are the global-route stage's report, r20c's the ECO
stage's own report on its extraction (without the last hold round), r20a was
stopped before its detailed route, and the trunk wire below M5 of each is in their
record (runs/r20_trunk_escapes.rst).
r21a, r21b and r21c are ``make signoff`` on clean clones of the commits
that add the override cancel, stopped after the clock tree (r21a, r21b) or in
the detailed route (r21c, when its build machine was replaced); their build
folders were not kept, and "not kept" marks a figure that was not read from
their reports while they ran (see runs/r21_cancel.rst).
r22 is ``make signoff`` on a clean clone of commit 2063cee on twelve
threads, stopped in the last hold round of its ECO stage; its figures are
the ECO stage's own report on its extraction (hold at FF), its DRC figure
the ECO route's final count and its area that of the tree database (see
runs/r22_history_select.rst). r23 is ``make signoff`` on a clean clone of
commit fc04f39 on eight threads, stopped after its global route; its figures
are that stage's report and its area that of the tree database (see the same
record). r24 is ``make signoff`` on a clean clone of commit 7ee743e on eight
threads, stopped in its detailed route; its figures are its global-route stage's report and its area that
of the tree database (see the same record), and the picture of its
global-route database is runs/r24_grt.png. r25a and r25b rerun r24's
global-route stage in its build folder with delay buffers ahead of the
history word gates (r25b: runs/r25_word_delay.patch), their figures the
stage's report (see the same record).
r26 is ``make signoff`` on a clean clone of commit c35ab2c and r27 on a
clean clone of commit ace1b97, each on twelve threads, r27 started beside
r26's ECO stage. The two commits build the same flow. r26's figures are its
sign-off command's, which failed it on the port-register skew (67.9 ps at
SS) and on a stale pending row (see runs/r26_cancel_gate.rst); the picture
of its final database is runs/r26_final.png. r27 was stopped in its ECO
stage; its figures are those of its routed database before the ECO (the
ECO's first reading, hold at FF). r28 reran r26's ECO stage in a copy of
r26's build folder with the clock nets' wires kept (not committed) and was
stopped after the ECO's route; its figures are that route's extraction
before the last hold round (hold at FF, see the same record).
r09, the ECO
stage of commit a2d925d on r08's database, ran on a build machine that was
replaced before it ended; nothing of it was kept. "ep." counts
failing endpoints. "n/a" marks a figure that the stage
does not produce.
