State memory pins on the kit's abstract (release 1.1)
=====================================================

Release 1.0 lengthened the rotated state macros' pins in the database so
that the router found an access (*brownbul_pse design review*, item DR-25).
This record covers the change to the pin vias of ``flow/state_pin_access.tcl``
(``pin_access.rst``, section Best state), a trial route on a copy, run 12
(both outlines from an empty build folder, with three fixes to the second
ECO round on the way) and its sign-off, full sign-off run 11.

State before
------------

On release 1.0's layouts (run 11, the ``6_final.odb`` of each outline),
``scripts/state_pin_contact.py`` places the kit's 24 nm pin squares as each
state macro instance is placed and looks for M4 of the pin's own net (a
wire, or the M4 of one of its vias) on them:

========= ===== ============================== ==================================
outline   pins  net's M4 on the kit's square   net's M4 inside the macro outline,
                                               beyond the square
========= ===== ============================== ==================================
base      368   0                              368
narrowed  368   0                              368
========= ===== ============================== ==================================

In the base outline, ``rd_out[0]`` of ``u_session/g_state[0].u_state/u_ram``
(R270) has its kit square at x 563.136 to 563.160 um, y 21.408 to 21.432 um.
The access ``VIA45`` of its net stands at (563.196, 21.420) um, and its M4
spans x 563.173 to 563.219 um in the same row: on the 96 nm that the route
stage added to the pin, 13 nm beside the kit's square and inside the macro
outline, where the kit's abstract has its M4 obstruction. With the memory's
own layout in place every state memory signal would be open. Sign-off's
``lvs`` passed on these layouts, since it takes a black box's pins as the
database holds them, and ``macros`` failed on the 92 changed pins (full
sign-off run 10).

Change
------

``flow/global_route.tcl`` sources ``flow/state_pin_access.tcl`` in place of
the lengthening, after ``routing.tcl`` and before ``pin_access``, and the
file is an input of the global-route stage in ``flow/flow.mk``. The kit's
``fakeram7_2048x39`` stays in the database as its LEF gives it. The two
block vias stay in the database and are written to the DEF's VIAS section,
and so to the GDS. ``make own-checks`` runs ``state_pin_contact`` on both
outlines' final databases, and ``make own-checks-negative`` runs it on a
copy with one state memory net's wire destroyed (it printed ``1 of 368 pins
missed``) and against a copy of the kit's LEF with every pin moved 48 nm
along its edge (``368 of 368 pins missed``).

Trial on a copy
---------------

Run 11's base ``6_cts.odb`` (release 1.0's clock tree database) was taken
through the new global-route stage, the detailed-route stage, the finish
stage and the GDS stream by hand, in a folder of its own, at eight threads,
without the ECO rounds. Then ``signoff run --only macros,routing,lvs,drc``
ran on it at four threads.

- Pin access: ``#macroValidViaAp = 184``, ``#macroNoAp = 0`` (the two
  classes of 92 pins). Global route: 949,971 um, no overflow, stage WNS
  -29.5 ps at SS.
- Detailed route: 21,501, 2,786, 1,637, 29, 6, 6 and 0 markers by pass;
  695,420 vias. ``state_pin_contact``: 368 of 368 pins on the kit's
  squares, none with M4 inside the outline beyond the square; the four pin
  rows hold 92 ``state_pin_north`` vias each at y 21.420 um (S0, R270) and
  84.060 um (S2), and 92 ``state_pin_south`` vias at y 41.436 um (S1, R90)
  and 104.124 um (S3).
- Sign-off: ``lvs`` passed (7 of 7 items), with the note "black boxes with
  no layout, taken as their LEF pins"; ``routing`` passed (6 of 6);
  ``macros`` failed only on its pending row, under which nothing failed any
  more; ``drc`` failed on one rule::

     fail rule/M4.W.5: 22 of 'Min. horizontal width of M4 : 44nm' at (628.85, 84.11) in brownbul_pse, (628.87, 84.11) in brownbul_pse, (630.62, 84.11) in brownbul_pse and 19 more; stock blocks have none
     note: the deck ran on 240 of the die's 1200 windows; --seed draws others

  The 22 markers are both long edges of 11 pin via bars, five at S2's pin
  row (x 628.85 to 636.98 um, y 84.05 to 84.17 um) and six at S3's
  (x 618.48 to 627.39 um, y 104.02 to 104.14 um), in the windows that the
  sample drew.

That made the pending list: the ``macros`` rows are gone and rule M4.W.5
is pending for both levels.

Run 12, from an empty build folder
----------------------------------

A clone of commit 7d6c907 with an empty build folder ran ``make -j2
signoff``. Synthesis to clock tree took 36 minutes for both outlines; the
clock tree database of the base outline gave the trial's global route
figures exactly.

============================ ========================= =========================
stage                        base                      narrowed
============================ ========================= =========================
pin access                   184 via accesses, no pin  the same
                             without one
global route                 949,971 um, no overflow,  981,228 um, no overflow,
                             WNS -29.5 ps              WNS -31.5 ps
detailed route, markers by   21,501, 2,795, 1,635, 29, 21,271, 2,724, 1,734, 41,
pass                         6, 6, 0                   6, 6, 0
first ECO round's route      1 marker left after 64    0
                             passes
============================ ========================= =========================

The marker that the first round's full route left in the base outline::

   violation type: Lef58EolKeepOut
   	srcs: net:u_session/net17378 net:u_session/net17397
   	bbox = (703.7030, 84.1680) - (703.7030, 84.1920) on Layer M4

It lies at the north end of the pin via bar of ``addr_in[0]`` on S2's pin
row (the bar ends at y 84.168 um), where the wire of the ``addr_in[3]`` net
runs on M4 just beyond it. The second round's route (which routes only what
the round changes) kept it through its 64 passes too; the build was stopped
before the finish stage. The second round now clears the nets that the first
round's markers name and routes them with its own changes, and its route
starts again with the named nets cleared while a marker names a net that
was not yet cleared (commit ece70a9). With only the two named nets cleared,
the marker came back between the same nets; with the 17 signal nets whose
guides reach within 0.5 um of it cleared as well (commit c56dbe0), it came
back again, through all 64 passes. The other net drops from its M5 column on
the next track, x 703.740 um, to the M4 track beyond the bar's end, y
84.204 um: its ``VIA45`` M4 (x 703.717 to 703.763 um) lies 13 nm from the
bar's corner, inside M4's ``LEF58_EOLKEEPOUT`` (``EOLKEEPOUT 0.025 EXTENSION
0.048 0.02425 0.048 CORNERONLY``), which a 24 nm end of line carries.

The fix that held (commit b2a9cd2): while the second round's route runs, V3
and V4 are blocked at both corners of every bar end (1,472 boxes of 36 x
72 nm, over the cuts of vias on the M5 tracks one pitch to each side and the
M4 tracks from one pitch behind the end to one beyond it, 18 nm or more from
the pin via's own cut), so that no via lands there; wires may pass, and the
blockages are removed before the database is written. The second round's
route then converged in both outlines:

======================================== ========================= =========================
second ECO round's route                 base                      narrowed
======================================== ========================= =========================
markers by pass                          3,644, 819, 755, 2, 0     6,549, 873, 739, 7, 2,
                                                                   2, 0
nets cleared for the first round's       17 (2 named, 15 near)     0
markers
state pin contact on ``6_final.odb``     368 of 368, none inside   368 of 368, none inside
======================================== ========================= =========================

The build folder started empty at 7d6c907, and the ECO stages were run again
in it after commits ece70a9, c56dbe0 and b2a9cd2; the stages before them
kept their content-hash stamps. A build of one commit from an empty folder
through to sign-off is still to be run for the release (see Not run or
open).

Sign-off before and after
-------------------------

Full sign-off run 10 ran on release 1.0's layouts (run 11); full sign-off
run 11 on run 12's, in the build's own checkout (``make signoff``, the two
levels side by side at 8 and 7 threads, with ``--record``). That checkout
lies outside the folder that holds the specification's lock, so ``lock``
printed N/A there; it passes in the main checkout.

============================== ======================== ======================== ======================== ========================
figure                         base, run 10             base, run 11             narrowed, run 10         narrowed, run 11
============================== ======================== ======================== ======================== ========================
verdict                        OPEN (macros)            OPEN (drc, M4.W.5)       OPEN (macros)            FAIL (slack; drc's
                                                                                                          pending row)
``macros``                     92 pin differences       pass, 15 of 15           92 pin differences       pass, 15 of 15
``lvs``                        pass (database pins)     pass (kit's pins)        pass (database pins)     pass (kit's pins)
``routing``                    pass                     pass                     pass                     pass
``drc``                        pass                     M4.W.5, 22 markers in    pass                     no marker in 210 of
                                                        240 of 1,200 windows                              1,050 windows
setup, func, SS                +11.5 ps                 +12.1 ps                 +5.5 ps                  -12.5 ps (6 endpoints)
hold, worst (FF)               +3.8 ps                  +3.2 ps                  +1.2 ps                  +1.5 ps
port skew SS / TT / FF         34.8 / 27.9 / 27.6 ps    29.9 / 27.3 / 27.2 ps    35.6 / 34.7 / 34.8 ps    36.2 / 34.6 / 34.7 ps
clock pin slew, TT             52.9 ps                  52.7 ps                  51.2 ps                  50.4 ps
IR drop VDD / VSS              0.90 / 0.95%             0.90 / 0.94%             1.18 / 0.83%             1.18 / 0.84%
power, TT                      92.1 mW                  92.2 mW                  92.5 mW                  92.5 mW
cell area                      9,470.2 um2              9,475.1 um2              9,548.8 um2              9,544.4 um2
wire                           853,897 um               855,149 um               875,034 um               874,721 um
============================== ======================== ======================== ======================== ========================

The tool's lines, run 11::

   OPEN  drc          3 of 4 items passed, 2051 s
           fail rule/M4.W.5: 22 of 'Min. horizontal width of M4 : 44nm' at (628.85, 84.11) in brownbul_pse, (628.87, 84.11) in brownbul_pse, (630.62, 84.11) in brownbul_pse and 19 more; stock blocks have none [open: ...]
           note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39, fakeram7_256x256, fakeram7_64x256
           note: the deck ran on 240 of the die's 1200 windows; --seed draws others
   SIGNOFF OPEN brownbul_pse (not signed off): 26 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   FAIL  slack        35 of 36 items passed, 1021 s
           fail setup/func/SS: -0.01254 ns (at least 0), u_punt/g_list[3].list_q[68]$_DFF_P_/QN to u_punt/g_queue[0].u_punt/u_ram/wd_in[39]; 6 of 25260 endpoints miss, by 0.04704 ns in all
   FAIL  drc          3 of 4 items passed, 2155 s
           fail pending/rule/M4.W.5: nothing fails under the pending row brownbul_pse_narrow:drc:rule/M4.W.5: remove the row
           note: the deck ran on 210 of the die's 1050 windows; --seed draws others
   SIGNOFF FAIL brownbul_pse_narrow (not signed off): 26 passed; failed: drc, slack; not applicable: lock, antenna, rebuilt, levels, faults, record

The narrowed outline's draw held no pin row, so its ``drc`` verdict is no
evidence that the bars are gone there: they stand at the same places as in
the base outline (``state_pin_contact``). Its M4.W.5 row is removed, and its
setup miss stands as a row of its own. Run again on the same layout with
those rows, the narrowed level printed ``SIGNOFF OPEN brownbul_pse_narrow
(not signed off): 28 passed; open: slack``.

State memory paths
------------------

``make state-ram-paths`` (``scripts/state_ram_paths.tcl``) reads each
sign-off run's timing session and reports the worst write slack (paths into
a state memory's inputs) and read slack (paths through its outputs) in func
mode, setup at SS and hold at FF. Worst over the four memories, in ps:

=================== ============= ============= ============= =============
figure              base, run 10  base, run 11  narr., run 10 narr., run 11
=================== ============= ============= ============= =============
write setup, SS     13.0          12.9          22.5          19.0
read setup, SS      27.6          27.2          17.0          15.3
write hold, FF      6.2           8.1           6.9           5.2
read hold, FF       171.3         174.7         205.2         201.4
=================== ============= ============= ============= =============

No state memory path misses in either outline, before or after. The script
was run on the folders of full sign-off runs 10 and 11; ``make
state-ram-paths`` runs it on ``build/signoff/full`` and
``build/signoff/narrow`` and writes ``build/checks/state_ram_paths_*.rpt``,
each with the worst path of each memory and side.

Narrowed outline: setup
-----------------------

The miss of -12.5 ps is on the punt side, not at the state memories. Its
path runs from ``u_punt/g_list[3].list_q[68]`` through two long nets:
``place8616`` (BUFx6f, 21 loads, 39.5 fF) gives ``u_ingress/_30780_/C``
214 ps of slew and 70 ps of wire, and that OA211x2 then takes 94 ps;
``place9666`` (BUFx10) gives ``place9665/A`` 140 ps of slew and 46 ps of
wire. Every cell on it is SLVT after the second round's swaps, and the
second round's late clock for the punt macros stopped at a BUFx4, the next
drive breaking the clock pin slew. In run 11 the same outline met setup by
+5.5 ps; there the first round's database came from run 10, whose first
round ended at -30.9 ps at the round's estimate, against -50.6 ps in this
build.

Two trials of a repair, on copies, at the second round's estimate only
(neither was routed or signed off, and neither is in the flow): a BUFx12f
halfway to the farther half of the loads of each net on a failing path whose
load sees more than 120 ps while its driver sees less than half of that.

- Before the hold repair: both nets above got one, the estimate went from
  -13.1 to -4.6 ps and, after a second round of swaps, -4.1 ps; the hold
  repair then took it to -8.5 ps.
- After the hold repair: -8.5 ps with the repeaters, -4.1 ps after the
  swaps, and hold at FF fell to -7.7 ps.

Sign-off run 11 also read two misses behind the worst one. From the input
``punt_ready`` into ``u_punt/punt_data[7]`` and ``[30]`` (-6.9 and -6.5 ps):
the second round's hold repair on side branches had put an HB1xp67 at
``u_punt/_4983_/B``, on ``punt_ready``'s branch, for 6.1 ps of hold at
``u_punt/punt_valid`` with 32.0 ps of setup at that pin, and the cell took
57 ps at SS (its rule asked for 2.5 times the hold needed plus 10 ps, which
underrates the smallest cell). And ``u_parser/lk_key[22]`` read +0.06 ps
(-4.1 ps at the round's estimate), with every cell before it SLVT and the
register itself LVT.

The second round changed (commit 77a0301)
-----------------------------------------

Each step was run as the second round alone (``flow/eco2.tcl`` with
``ECO2_INPUT`` and ``ECO2_PARASITICS`` pointing at run 12's first round
database and sign-off extraction, seven threads, a scratch output folder),
and read at the round's estimate after every repair; none of them was
routed:

================================================ ============ ============ =============== ============
narrowed outline, second round only              after swaps  after every  punt macros'    cells
                                                 (ps)         repair (ps)  write side (ps)
================================================ ============ ============ =============== ============
run 12 as built                                  -13.1        -13.1        -13.1           61,881
late clock of up to three buffers in series      -4.1         -8.5         +9.5            62,394
the same and far-load repeaters before the swaps -0.9         -8.5         +9.5            62,400
the same without repeaters, side-branch cells    -4.1         -4.1         +9.5            62,394
measured at SS and taken out where they leave
less than 10 ps of setup
the same and the capturing register swapped too  +2.3         +2.3         +9.5            62,398
================================================ ============ ============ =============== ============

- Late clock: punt macro 0's single buffer stopped at BUFx4 (write -13.1 ps,
  hold +0.9 ps at FF, clock pin slew 64.1 ps at SS), the next drive breaking
  the 65 ps limit. A second buffer in series, weakened in the same way,
  stopped at BUFx4 too with the write side at +9.5 ps, hold at -13.8 ps
  (the floor is -15 ps) and slew 64.1 ps; punt macro 1 went from -10.0 to
  +12.7 ps (hold -9.6 ps). The hold that this costs the entries' data bits
  into the punt macros took 555 delay cells on side branches, against 51 in
  run 12: 513 more cells and 31 um2 more cell area.
- In every trial with the later clock, the worst path after all repairs was
  ``punt_ready`` into ``u_punt/punt_data[7]`` at -8.5 ps, through the
  HB1xp67 above. Measured after it goes in, that cell leaves -8.5 ps of
  setup at its output and is taken out; the hold at ``punt_valid`` is then
  met by ``repair_timing -hold``.
- The far-load repeaters did not help once the hold repair had run and are
  not in the flow.
- The swaps now take each failing path's capturing register as well:
  ``u_parser/lk_key[22]`` became SDFHx2 SLVT, and the worst path went from
  -4.1 to +2.3 ps.
- The base outline, through the same round: +13.0 ps after every repair, as
  in run 12, with a second late clock buffer at ``u_lookup/u_bank_w1_b3``
  (write side -1.6 to +11.7 ps) and 106 Vt swaps (124 in run 12; the
  narrowed outline 536, against 480).

Run 13, from an empty build folder at 4dca632
---------------------------------------------

A clone of commit 4dca632 (the second round of 77a0301, and the narrowed
setup row taken off ``signoff/pending``) beside the specification's lock,
with an empty build folder, ran ``make -j2 signoff``: 2 h 15 min to the GDS
of both outlines, then full sign-off run 12 side by side (56 and 47
minutes), the own checks, their negative runs and the pin comparison. The
make ended with exit 2, because the base level failed.

- The narrowed outline's stages to the first ECO round's report gave run
  12's figures exactly, and its second round gave the trial's estimate
  exactly (+2.3 ps). The base outline's did not: its clock tree report
  equals run 12's, its database does not, and from global route on the
  figures differ (global route TNS -1,425.3 against -1,399.6 ps, second
  round +10.5 against +13.0 ps). The base outline's flow is therefore not
  repeatable to the bit at a pinned thread count, as release 1.0's base
  layout already showed.
- Both ECO routes ended with 0 markers; ``state_pin_contact`` reached 368 of
  368 pins in both outlines.

============================== ======================== ========================
full sign-off run 12           base (run 13)            narrowed (run 13)
============================== ======================== ========================
verdict                        SIGNOFF FAIL             **SIGNOFF PASS**
``macros``, ``lvs``,           pass                     pass
``routing``
``drc``                        open: M4.W.5, 22 markers pass: no marker in 210
                               in 240 of 1,200 windows  of 1,050 windows
``electrical``                 **fail**: slew at        pass
                               ``place11875/A`` 329.9
                               ps at SS (limit 320), in
                               func and shift
setup, func, SS                +10.4 ps, state macro 1  +0.2 ps,
                               ``wd_in[24]``            ``u_parser/lk_key[22]``
hold, worst (FF)               +4.2 ps                  +2.1 ps
port skew SS / TT / FF         27.6 / 25.5 / 26.8 ps    35.7 / 34.1 / 34.2 ps
clock pin slew, TT             50.8 ps                  50.4 ps
IR drop VDD / VSS              0.90 / 0.95%             1.18 / 0.84%
power, TT                      92.2 mW                  92.5 mW
cells, cell area               61,492, 9,460.9 um2      62,398, 9,575.6 um2
wire                           850,327 um               875,224 um
============================== ======================== ========================

The tool's lines::

   SIGNOFF FAIL brownbul_pse (not signed off): 26 passed; failed: electrical; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   11 of 13 items passed, 2444 s
           fail slew/func/SS: 1 pins over; worst place11875/A 0.3299 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst place11875/A 0.3299 ns (at most 0.32)
   SIGNOFF PASS brownbul_pse_narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The slew miss: ``u_parser/_1370_`` (NOR2x1) drives ``item_session_id[2]``
over 108.9 um of wire to one load, ``place11875/A`` (BUFx3). The second
round did not touch that net; its wire is the same in the round's input and
in the final layout. In the round's input extraction the net held 20.8 fF
and the load saw 287.1 ps, within the round's slew margin of a tenth (288
ps); in the final layout's extraction it holds 24.5 fF, from wires that the
round routed beside it, and the load sees 329.9 ps, with the NOR2's inputs
unchanged (152.9 and 128.6 ps). Commit 821ea4b makes the round's slew margin
a fifth of the limit.

The own checks and their negative runs and the pin comparison passed as in
run 12 (``state_pin_contact`` 368 of 368 in both outlines, SLVT 11.5% and
11.8%, utilization 42.02% and 48.03%, scan shift through nine chains, no
unknown control output in 1,194 cycles). ``make views`` and ``signoff run
--release`` were not run on this build, since the base level failed.

Run 14: run 13's first round databases through the second round again
---------------------------------------------------------------------

A clone of commit 821ea4b, with a copy of run 13's flow folder as its build
folder, ran ``make -j2 signoff``. Every stage up to the second round's
input kept its content-hash stamp (synthesis ran again and wrote the same
netlist); the second round, its route, finish and GDS ran again in both
outlines, then full sign-off run 13, the own checks, their negative runs
and the pin comparison.

- The second round's slew repair, with a fifth of the limit in hand, put in
  194 buffers in the base outline and 220 in the narrowed one (42 and 70 in
  run 13) and routed 495 and 1,560 nets again (208 and 1,280); its estimate
  of setup was +10.5 and +2.3 ps, as in run 13. Both routes ended with 0
  markers.

============================== ======================== ========================
full sign-off run 13           base (run 14)            narrowed (run 14)
============================== ======================== ========================
verdict                        SIGNOFF OPEN             **SIGNOFF PASS**
``macros``, ``lvs``,           pass                     pass
``routing``, ``electrical``
``drc``                        open: M4.W.5, 22 markers pass: no marker in 210
                               in 240 of 1,200 windows  of 1,050 windows
setup, func, SS                +10.4 ps, state macro 1  +3.6 ps,
                               ``wd_in[24]``            ``u_parser/lk_key[22]``
hold, worst (FF)               +3.7 ps                  +0.9 ps
port skew SS / TT / FF         26.1 / 24.1 / 25.7 ps    39.3 / 36.9 / 38.1 ps
clock pin slew, TT             51.6 ps                  50.4 ps
IR drop VDD / VSS              0.91 / 0.96%             1.18 / 0.84%
power, TT                      92.2 mW                  92.5 mW
cells, cell area               61,644, 9,489.3 um2      62,558, 9,607.1 um2
wire                           849,561 um               874,673 um
============================== ======================== ========================

The tool's lines::

   SIGNOFF OPEN brownbul_pse (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS brownbul_pse_narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` ended with exit 0: every own check passed on both
outlines (``state_pin_contact`` 368 of 368, SLVT 11.45% and 11.78%,
utilization 42.02% and 48.03%, scan shift through nine chains, no unknown
control output in 1,194 cycles), every negative run failed as it must, and
the pin comparison passed (north pins 18.630 um lower in order and pitch).
``make state-ram-paths`` found no miss: base write / read +10.4 / +28.9 ps
at SS and +6.9 / +175.0 ps at FF, narrowed +17.2 / +15.1 ps and +5.7 /
+201.4 ps.

These layouts are not a build of one commit from an empty folder: run 14's
stages before the second round are run 13's, built at commit 4dca632, whose
files those stages read are the same at 821ea4b. ``make views`` then built
every view of both outlines from them (exit 0, in the same clone);
``signoff run --release`` was not run.

Release 1.1: run 15, from an empty build folder at 815bcb2
----------------------------------------------------------

A clone of commit 815bcb2 (flow of 821ea4b, RTL a705cc4) beside the
specification's lock, with an empty build folder, ran ``make -j2 signoff``:
1 h 58 min to the GDS of the base outline and 2 h 00 min to the narrowed
one's, then full sign-off run 14 side by side (61 and 54 minutes), the own
checks, their negative runs and the pin comparison; the make ended with
exit 0 after 3 h 17 min.

- Every report that the flow's stages wrote in run 15 is byte for byte the
  same file as in run 13 up to the first ECO round, and as in run 14 from
  the second round on, in both outlines (``cmp`` on each ``*.rpt`` of both
  flow folders). The final DEF (without its comment and header lines) and
  the final netlist of both outlines equal run 14's, and full sign-off run
  14's figures equal full sign-off run 13's (``runs/signoff.csv`` was
  written again with the same content).
- The databases are not byte for byte the same. The base outline's agree
  with run 13's through the clock tree stage and differ from global route
  on, where every instance's master, place and orientation and every net's
  pins agree (a dump of ``7_grt.odb`` from both) and the stage's reports
  agree. The narrowed outline's clock tree database differs: at the end of
  that stage ``optimize_mirroring`` mirrored 20,861 instances in both runs,
  but two of them differently (``u_ingress/_24901_`` and ``hold16584``, R0
  against MY); after global route every instance's place and orientation
  agree again. So OpenROAD's detailed placement mirroring is not
  repeatable at eight threads, and here it had no effect on the result.
  What made run 12's and run 13's base databases differ from the clock tree
  stage on was not traced; run 12's databases were not kept.

============================== ======================== ========================
full sign-off run 14           base (run 15)            narrowed (run 15)
============================== ======================== ========================
verdict                        SIGNOFF OPEN             **SIGNOFF PASS**
``macros``, ``lvs``,           pass                     pass
``routing``, ``electrical``
``drc``                        open: M4.W.5, 22 markers pass: no marker in 210
                               in 240 of 1,200 windows  of 1,050 windows
setup, func, SS                +10.4 ps, state macro 1  +3.6 ps,
                               ``wd_in[24]``            ``u_parser/lk_key[22]``
hold, worst (FF)               +3.7 ps                  +0.9 ps
port skew SS / TT / FF         26.1 / 24.1 / 25.7 ps    39.3 / 36.9 / 38.1 ps
clock pin slew, TT             51.6 ps                  50.4 ps
IR drop VDD / VSS              0.91 / 0.96%             1.18 / 0.84%
power, TT                      92.2 mW                  92.5 mW
cells, cell area               61,644, 9,489.3 um2      62,558, 9,607.1 um2
wire                           849,561 um               874,673 um
============================== ======================== ========================

The tool's lines::

   SIGNOFF OPEN brownbul_pse (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS brownbul_pse_narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed on both outlines (``state_pin_contact`` 368 of 368,
SLVT 11.45% and 11.78%, utilization 42.02% and 48.03%, scan shift through
nine chains, no unknown control output in 1,194 cycles), every negative run
failed as it must, and the pin comparison passed (north pins 18.630 um
lower in order and pitch).

``make views`` then built every view of both outlines from these layouts
(exit 0, 11 min), and ``make state-ram-paths`` printed the same slacks as
for run 14 (no miss). ``make signoff-release`` (``signoff run --release``,
``-j 8`` base and ``-j 7`` narrowed side by side, 58 and 49 minutes, each in
its own output folder) printed::

   SIGNOFF FAIL brownbul_pse (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS brownbul_pse_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults

Under ``--release`` nothing may stay open, so the pending M4.W.5 item fails,
and it is the only check that fails; the narrowed level passes every check.
Release 1.1 is these layouts and views. Neither outline is DRC-clean or
signed off: both carry the same 368 M4.W.5 pin via bars, and the narrowed
outline's PASS rests on a window sample that drew no pin row.

Not run or open
---------------

- The base outline's M4.W.5 item stays open (``signoff/pending``), so its
  release run fails; the narrowed outline's ``drc`` sample of run 15 held no
  pin row, as in runs 12 to 14.
- The flow's databases do not repeat to the bit at eight threads (Release
  1.1 above). What made run 12's and run 13's base figures differ from the
  clock tree stage on was not traced; run 12's databases were not kept.
- The narrowed outline's setup margin is small (+0.2 ps in run 13, +3.6 ps
  in runs 14 and 15, at ``u_parser/lk_key[22]``), and its hold margin too
  (+0.9 ps at FF in runs 14 and 15).
- The narrowed outline's ``drc`` sample held no pin row. ``signoff run
  --only drc --seed 2`` on run 12's layout drew 210 other windows and found
  rule M4.W.5 at 21 bars (42 markers), 11 on S1's pin row (y 41.328 um) and
  10 on S3's (y 104.016 um), x 598.94 to 715.42 um, and no other rule
  beyond the stock ones: the bars are there, as ``state_pin_contact`` and
  the base outline show.
- How the pin vias appear in the hand-off views other than GDS and DEF was
  not checked.
