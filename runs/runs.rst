Runs
====

One row per run that decided something. WNS and TNS are func at SS. Hold is
at SS with ideal clocks for the placement rows and at FF from the clock tree
on. Area is the cell area without taps and fill that the stage report gives.
The commit is that of the RTL and netlist. Records: ``placement.rst``,
``clock_tree.rst``, ``routing_base.rst``, ``clock_tree_closure.rst`` for
placement 4 onwards, ``eco.rst`` for the post-route ECO stage,
``pin_access.rst`` and ``ir_drop.rst``, ``insert_fix.rst`` for run 22, ``port_skew_fix.rst`` for run 23, ``history.rst`` for the figures of earlier runs and method notes, and ``signoff.rst`` for the full
sign-off runs. The narrowed rows start from the base outline's scan-inserted
netlist of placement 4.

=========== ========= ======= ================= ========= ========= ========= ======== ===== ==========
run         commit    stash   stage reached     WNS (ps)  TNS (ps)  hold (ps) overflow DRC   area (um2)
=========== ========= ======= ================= ========= ========= ========= ======== ===== ==========
placement 1 c771dd7   8       detailed place    +1.4      0         -9.6      not run  --    8,367
placement 2 a516347   4       detailed place    -3.6      -3.6      -9.4      not run  --    8,204
cts 1       c771dd7   8       clock tree        -195.3    -236      -32.1     not run  --    10,154
cts 2       a516347   4       clock tree        -9.6      -90       -113.0    not run  --    9,763
grt 1       a516347   4       pin access, stops --        --        --        not run  --    --
grt 2       a516347   4       global route,     -117.5    -27,522   -115.4    0        --    --
                              repair stops
grt 3       a516347   4       global route      -53.0     -3,284    -11.9     0        --    9,822
route 1     a516347   4       detailed route    -61.8     -2,978    -26.8     0        88    9,822
route 2     a516347   4       fill and GDS      -61.8     -2,978    -26.8     0        0     9,822
placement 3 6579902   4       detailed place    -28.2     -97.3     +8.4      not run  --    8,293
cts 3       6579902   4       clock tree        -103.3    -2,084    -3.1      not run  --    9,740
grt 4       6579902   4       global route      -110.2    -3,042    +1.3      0        --    9,851
route 3     6579902   4       fill and GDS      -94.4     -7,333    -34.2     0        0     9,851
placement 4 6579902   4       detailed place    -26.9     -90.8     +8.4      not run  --    8,296
cts 4       6579902   4       clock tree,       -249.4    -2,496    -88.7     not run  --    --
                              stopped
cts 5       6579902   4       clock tree        -35.6     -627      -31.0     not run  --    10,147
grt 5       6579902   4       global route      -115.6    -6,518    -11.9     0        --    10,242
route 5     6579902   4       detailed route    -96.8     -4,126    -32.3     0        0     10,242
narrow p4   6579902   4       detailed place    -8.1      -8.1      +8.8      not run  --    8,267
narrow cts5 6579902   4       clock tree        -27.5     -119      -61.4     not run  --    9,428
narrow grt5 6579902   4       global route      -38.0     -419      -92.6     0        --    9,848
cts 6       6579902   4       clock tree        -37.2     -203      -31.0     not run  --    10,111
grt 6       6579902   4       global route      -170.6    -12,479   -4.1      0        --    10,236
route 6     6579902   4       detailed route    -161.2    -8,796    -30.0     0        0     10,236
narrow cts6 6579902   4       clock tree        -27.5     -119      -61.4     not run  --    9,428
narrow grt6 6579902   4       global route      -106.3    -5,290    -69.1     0        --    9,709
narrow rt6  6579902   4       detailed route    -48.2     -1,371    -60.3     0        0     9,709
placement 5 a705cc4   4       detailed place    -20.0     -35.3     +8.4      not run  --    8,226
cts 7       a705cc4   4       clock tree        -47.5     -131      -57.2     not run  --    9,348
grt 7       a705cc4   4       global route      -68.0     -413      -41.3     0        --    9,524
route 7     a705cc4   4       detailed route    -27.5     -1,498    -29.5     0        0     9,524
eco 7       a705cc4   4       second ECO round  -16.2     -334      -12.4     --       0     9,745
narrow p5   a705cc4   4       detailed place    -7.8      -7.8      +8.2      not run  --    8,232
narrow cts7 a705cc4   4       clock tree        -6.3      -27       -8.9      not run  --    10,034
narrow grt7 a705cc4   4       global route      -76.2     -247      +5.1      0        --    10,078
narrow rt7  a705cc4   4       detailed route    --        --        --        0        0     10,078
narrow eco7 a705cc4   4       second ECO round  -20.0     -99       -3.9      --       0     10,169
route 8     a705cc4   4       detailed route    -27.5     -1,498    -29.5     0        0     9,524
eco 8       a705cc4   4       second ECO round  -9.7      -14       +0.7      --       0     9,793
narrow rt8  a705cc4   4       detailed route    --        --        --        0        0     10,078
narrow eco8 a705cc4   4       second ECO round  -25.7     -33       +4.2      --       0     10,186
eco 9       a705cc4   4       second ECO round  -0.0      -0.0      +0.5      --       0     9,797
narrow eco9 a705cc4   4       second ECO round  -2.0      -2.0      +4.2      --       0     10,187
cts 10      a705cc4   4       clock tree        -4.3      -4        -1.4      not run  --    9,373
grt 10      a705cc4   4       global route      -42.9     -2,455    +5.1      0        --    9,412
route 10    a705cc4   4       detailed route    -45.1     -10,983   -21.2     0        0     9,412
eco 10      a705cc4   4       second ECO round  +9.9      0         +5.2      --       0     9,465
narrow ct10 a705cc4   4       clock tree        -8.1      -12       +2.7      not run  --    9,409
narrow gr10 a705cc4   4       global route      -12.1     -192      +5.0      0        --    9,463
narrow rt10 a705cc4   4       detailed route    -42.2     -2,079    -17.3     0        0     9,463
narrow ec10 a705cc4   4       second ECO round  +3.8      0         +1.3      --       0     9,545
eco 11      a705cc4   4       second ECO round  +11.5     0         -3.0      --       0     9,470
narrow ec11 a705cc4   4       second ECO round  +5.5      0         +1.2      --       0     9,549
cts 12      a705cc4   4       clock tree        -4.3      -4        -1.4      not run  --    9,373
grt 12      a705cc4   4       global route      -29.5     -1,400    +5.1      0        --    9,412
route 12    a705cc4   4       detailed route    -50.9     -11,447   -21.1     0        0     9,412
eco 12      a705cc4   4       second ECO round  +12.1     0         +3.2      --       0     9,475
narrow ct12 a705cc4   4       clock tree        -8.1      -12       +2.7      not run  --    9,409
narrow gr12 a705cc4   4       global route      -31.5     -259      +4.4      0        --    9,463
narrow rt12 a705cc4   4       detailed route    --        --        --        0        0     9,463
narrow ec12 a705cc4   4       second ECO round  -12.5     -47       +1.5      --       0     9,544
cts 13      a705cc4   4       clock tree        -4.3      -4        -1.4      not run  --    9,373
grt 13      a705cc4   4       global route      -29.5     -1,425    +5.1      0        --    9,412
route 13    a705cc4   4       detailed route    -52.1     -9,455    -20.9     0        0     9,412
eco 13      a705cc4   4       second ECO round  +10.4     0         +4.2      --       0     9,461
narrow ct13 a705cc4   4       clock tree        -8.1      -12       +2.7      not run  --    9,409
narrow gr13 a705cc4   4       global route      -31.5     -259      +4.4      0        --    9,463
narrow rt13 a705cc4   4       detailed route    --        --        --        0        0     9,463
narrow ec13 a705cc4   4       second ECO round  +0.2      0         +2.1      --       0     9,576
eco 14      a705cc4   4       second ECO round  +10.4     0         +3.7      --       0     9,489
narrow ec14 a705cc4   4       second ECO round  +3.6      0         +0.9      --       0     9,607
eco 15      a705cc4   4       second ECO round  +10.4     0         +3.7      --       0     9,489
narrow ec15 a705cc4   4       second ECO round  +3.6      0         +0.9      --       0     9,607
placement 6 f013113   4       detailed place    +0.4      0         +8.5      not run  --    8,261
narrow p6   f013113   4       detailed place    +1.1      0         +8.8      not run  --    8,254
cts 16      f013113   4       clock tree        -14.3     -179      -3.1      not run  --    9,320
grt 16      f013113   4       global route      -17.9     -1,148    +5.1      0        --    9,365
narrow ct16 f013113   4       clock tree        -1.5      -2        -25.2     not run  --    9,328
narrow gr16 f013113   4       global route      -53.6     -1,453    -42.9     0        --    9,513
cts 17      f013113   4       clock tree,       -49.3     --        -24.7     not run  --    9,498
                              stopped
cts 18      f013113   4       clock tree,       -16.0     --        -8.6      not run  --    9,503
                              stopped
cts 19      f013113   4       clock tree        -18.9     -242      -8.1      not run  --    9,008
grt 19      f013113   4       global route      -65.4     -3,778    +2.0      0        --    9,270
narrow ct19 f013113   4       clock tree        -1.1      -2        -27.6     not run  --    9,120
narrow gr19 f013113   4       global route      -35.3     -1,804    -73.8     0        --    9,452
route 19    f013113   4       detailed route    -67.4     -4,468    -53.1     0        0     9,270
eco 19      f013113   4       second ECO round  -0.8      -1        -3.8      --       0     9,477
placement 7 2ffcc5f   4       detailed place    +1.6      0         +8.1      not run  --    8,332
narrow p7   2ffcc5f   4       detailed place    +1.3      0         +8.9      not run  --    8,327
cts 20      2ffcc5f   4       clock tree        -19.7     -987      -11.5     not run  --    9,102
grt 20      2ffcc5f   4       global route      -11.3     -163      +0.5      0        --    9,291
narrow ct20 2ffcc5f   4       clock tree        -16.2     -550      -5.8      not run  --    9,066
narrow gr20 2ffcc5f   4       global route      -49.6     -441      -3.0      0        --    9,135
route 20    2ffcc5f   4       detailed route    -43.3     -2,494    -11.2     0        0     9,291
narrow rt20 2ffcc5f   4       detailed route    -49.7     -2,899    -23.7     0        0     9,135
eco 20      2ffcc5f   4       second ECO round  +10.5     0         +0.5      --       0     9,292
narrow ec20 2ffcc5f   4       second ECO round  -10.5     -11       -6.4      --       0     9,213
cts 21      2ffcc5f   4       clock tree        -22.3     -1,079    -12.2     not run  --    9,042
grt 21      2ffcc5f   4       global route      -52.9     -1,528    +4.7      0        --    9,163
narrow ct21 2ffcc5f   4       clock tree        -16.0     -627      -5.5      not run  --    9,068
narrow gr21 2ffcc5f   4       global route      -16.1     -33       +4.4      0        --    9,184
route 21    2ffcc5f   4       detailed route    -25.2     -299      -4.8      0        0     9,163
narrow rt21 2ffcc5f   4       detailed route    -47.1     -2,737    -20.9     0        0     9,184
eco 21      2ffcc5f   4       second ECO round  +12.8     0         +4.3      --       0     9,207
narrow ec21 2ffcc5f   4       second ECO round  -6.5      -10       -8.1      --       0     9,239
cts 22      908e92e   4       clock tree        -14.8     -859      -23.4     not run  --    9,117
grt 22      908e92e   4       global route      -47.7     -249      +4.7      0        --    9,208
narrow ct22 908e92e   4       clock tree        -35.5     -1,793    -27.1     not run  --    9,058
narrow gr22 908e92e   4       global route      -122.4    -8,883    +4.8      0        --    9,183
route 22    908e92e   4       detailed route    -52.0     -547      -12.0     0        0     9,208
narrow rt22 908e92e   4       detailed route    -41.3     -460      -37.5     0        0     9,183
eco 22      908e92e   4       second ECO round  +15.8     0         +2.4      --       0     9,273
narrow ec22 908e92e   4       second ECO round  +16.8     0         +3.0      --       0     9,226
=========== ========= ======= ================= ========= ========= ========= ======== ===== ==========

The routed rows use OpenRCX parasitics in the flow, without 178 nets whose
names read_spef did not find, except narrow rt6, whose figures come from
sign-off's extraction of its routed database (the flow's own report read
+46.0 ps there, with about 1,200 nets unannotated). Run 6 carries the power
grid without a halo on the state macros, the macro clock balance of the
tree stage, and from the ECO stage on the hold buffer removal and leaf split. The DRC column is the detailed router's own
count. Sign-off figures for route 2 and route 3 are in ``signoff.rst``.

Run 7 is the first layout of the RTL with DR-26 (``punt_ready`` steers flops
only). Its flow adds a fanout limit of 24 for the repairs, hold repair at
global route that keeps 30 ps of setup, and the second ECO round. The eco rows
are the flow's extraction after the second ECO round (``eco.rst``). The route
stage's own report of narrow rt7 misses about 1,000 nets (2,001 STA-1650
warnings over its two corners) and reads +57.9 ps
setup and -116.6 ps hold, so its figures are left out; sign-off's extraction
of the same database reads -38.2 ps setup and -7.9 ps hold at FF
(``eco_before.rpt``).

Run 8 repeats run 7 from the clock tree (a stage report script, an input of
those stages, had changed), with the same result through detailed route
(the cts, grt and route rows of run 7 stand for it too), and then both ECO
rounds with the changes that ``eco.rst`` (Run 8) describes: the leaf split by
place, and in the second round the balanced punt list gates, Vt swaps for
setup, hold on side branches, far-load slew and the SDC read after the
extraction.

Run 9 takes run 8's first-round databases through the second ECO round
again, which now clocks a macro later where its write side misses setup
(``eco.rst``, Run 9); its sign-off is full sign-off run 7.


Run 10 goes from the clock tree again, with the trunk split and the late
repeater branches joined further up (``clock_tree_closure.rst``, Run 10),
and the second ECO round's corrected margins (``eco.rst``, Run 10). Its
route rows are sign-off's extraction of the routed database, as read by
the first ECO round; its sign-off is full sign-off run 8.

Run 11 takes run 10's first-round databases through the second ECO round
again, which now brings the port registers within 36 ps of the mean clock
arrival and splits clock leaves above 56 ps at SS (``eco.rst``, Run 11). Its
rows are the flow's report after the round's route; the base hold figure
there (-3.0 ps on seven ``u_ingress/in_data`` inputs) differs from
sign-off's (+3.8 ps worst), as ``eco.rst`` describes. Its sign-off is full
sign-off runs 9 and 10.

Run 12 is the build of release 1.1's flow, with the state memories on the
kit's abstract and the pin vias of ``flow/state_pin_access.tcl``, from an
empty build folder (``state_pin_vias.rst``). Its eco rows are full sign-off
run 11's figures; the route stage's own report of narrow rt12 read +62.7 ps
setup and -102.1 ps hold and is left out, as for narrow rt7.

Run 13 is the build of commit 4dca632 from an empty build folder, with the
second ECO round of commit 77a0301 (``state_pin_vias.rst``, Run 13). Its eco
rows are full sign-off run 12's figures; the base row misses the slew limit
at one pin (329.9 ps against 320 ps), which the table does not show. The
narrowed rows up to the first ECO round equal run 12's, and the route
stage's own report of narrow rt13 is left out, as for narrow rt12.

Run 14 takes run 13's first-round databases through the second ECO round
again, with the slew margin of commit 821ea4b (``state_pin_vias.rst``, Run
14). Its rows are full sign-off run 13's figures.

Run 15 is release 1.1's build of commit 815bcb2 from an empty build folder
(``state_pin_vias.rst``, Release 1.1). Each stage report of both outlines is
the same file as run 13's up to the first ECO round and as run 14's from the
second round on, so its clock tree, global route and route rows would be
those of run 13 and are not repeated. Its eco rows are full sign-off run
14's figures.

Runs 16 to 19 carry the parser gate enable of DR-27 (commit f013113) and
are recorded in ``clock_recovery.rst``. Run 16 is release 1.1's flow on the
new RTL. Run 17 adds the tree stage without delay cells and without hold
margin, with each macro moved once by its first choice's delay, and was
stopped at global route. Run 18 tries five nets for each macro but kept the
first choice's net from before repair_clock_nets split it, and was stopped
after the tree stage. Run 19 is the flow of commit 2e1d872. Its eco row
is full sign-off run 15's figures on the base layout, which also misses the
slew limit at one clock buffer input; the narrowed outline's second round
route had not ended, and its rows stop at global route.

Run 20 is the build of commit 76b14e6 from an empty build folder, with the
punt write stage of DR-28 (commit 2ffcc5f), the tree stage's punt macro and
header input leads and the second ECO round's taps (``clock_recovery.rst``,
Run 20). Its route rows are the first ECO round's reading of sign-off's
extraction of the routed layouts (``eco_before.rpt``), and its eco rows full
sign-off run 16's figures. The base row misses the slew limit at one clock
buffer input, which the table does not show.

Run 21 is the build of commit 254cf10 from an empty build folder, with the
tree stage's repeaters for far macro buffers and farther nets for the macro
trials and the second round's gate taps, one-estimate tap trials and extra
hold uncertainty on changed clock leaves (``clock_recovery.rst``, Changes
for run 21). Its narrowed second round route stopped on an unrouted clock
net, and both outlines were taken on from the second round with the change
of commit e6bbff2 (``clock_recovery.rst``, Run 21). Its route rows are the
first ECO round's reading of sign-off's extraction (``eco_before.rpt``) and
its eco rows full sign-off run 17's figures.

Run 22 is the build of commit 908e92e (the INSERT rule fix) from an empty
build folder, with the second ECO round of commit ea2cbe6
(``insert_fix.rst``, Run 22). Its route rows are the first ECO round's
reading of sign-off's extraction (``eco_before.rpt``) and its eco rows full
sign-off run 18's figures.

Run 23 takes run 22's build folder on from the second ECO round of both
outlines with commit 1280e88 (port registers after the leaf split), and then
through the hold round of commit 4552c86, which copied the base database and
repaired the narrowed outline's hold (26 cells). Its figures are full
sign-off run 19's (base) and run 20's (narrowed, after the hold round) and
stand in ``port_skew_fix.rst`` without rows here. Run 23's layouts and views
are release 1.2.
