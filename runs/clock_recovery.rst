Clock network and hold recovery
===============================

Release 1.1 meets every timing target, but it carries about 6,000 hold cells
per outline, a register clock spread of nearly 300 ps at SS and delay cells in
the clock network. This record measures that state on release 1.1's layouts,
traces the causes and follows each change with its figures. The targets of
the work are at most 3,000 hold cells in each outline, a register clock spread
at SS of at most 150 ps, a mean register clock arrival no higher than release
1.1's, no cell in the clock network whose only purpose is delay, and lower
power and cell area, with setup and hold margins no smaller than release
1.1's.

State before
------------

All figures in this section come from ``make clock-census`` on run 15's final
layouts (release 1.1) with the extraction, libraries and constraints of full
sign-off run 14. Hold cells are the cells that repair names ``hold<N>``. A
chain of them is classed by the endpoint with the worst hold slack and by that
endpoint's worst hold path at FF, in the order port, macro, scan input, clock
leaf and clock gate subtree.

================================================ ============== ==============
hold cells at FF, func (cells / um2)             base           narrowed
================================================ ============== ==============
scan hop (chain ends on SI, launched by a flop)  955 / 97.5     458 / 46.7
register to register, same clock leaf            101 / 10.3     17 / 1.7
register to register, same gate subtree          16 / 1.6       34 / 3.5
register to register, across a gate subtree      611 / 62.4     794 / 81.0
into a macro input                               2,953 / 300.7  3,731 / 380.8
from or to a port                                1,223 / 124.8  1,092 / 111.5
no hold path found                               1              1
total                                            5,860 / 597.4  6,127 / 625.3
================================================ ============== ==============

The second ECO round's side-branch cells (``sidehold_*``, 33 and 569) are
counted apart. Of the cells that feed macros, 2,425 in the base outline sit
on the write data of the two punt macros, which both take the same bus.

================================================ ============== ==============
clock network cells (cells / um2)                base           narrowed
================================================ ============== ==============
tree buffers of ``core_clk`` (BUFx24)            1,223 / 534.9  1,260 / 551.1
trunk, leaf split and repair repeaters           33 / 9.4       85 / 25.7
clock gates and their clones                     69 / 18.1      69 / 18.1
macro clock buffers (BUFx8)                      14 / 2.4       14 / 2.4
HB4 delay cells in front of the parser gate      4 / 0.4        2 / 0.2
BUFx2 pads in front of macro clock buffers       2 / 0.1        12 / 0.9
second ECO round: late macro buffers             5 / 0.8        7 / 0.7
second ECO round: port register buffers          17 / 7.4       4 / 1.8
second ECO round: leaf split buffers             4 / 1.1        19 / 5.0
``tref_clk`` tree                                3 / 1.3        3 / 1.3
total                                            1,374 / 576.0  1,475 / 607.3
================================================ ============== ==============

============================================ ================= =================
register clock arrival, ideal edge (ps)      base              narrowed
============================================ ================= =================
SS, min / mean / max                         415.0/466.8/695.5 427.1/491.4/661.1
FF, min / mean / max                         266.1/307.8/425.3 280.1/320.3/414.1
macros at SS, min / mean / max               409.8/468.7/535.7 446.5/513.2/634.2
============================================ ================= =================

``clock_tree_base_release11.png`` shows the base outline's tree, drawn by
``scripts/clock_tree_picture.py`` (``make clock-tree-picture``) from run 15's
final database: each clock net is a star from its driver to its sinks,
coloured by its depth from the pin, with clock gates in magenta. The trunk
climbs the bank channel from the pin, and the east macros hang on long
branches.

The latest registers are the 16 behind the clone of the parser's clock gate
(693 to 696 ps at SS in the base outline). Without them the base outline's
registers end at 509 ps. Each gate subtree's figures are in the census reports.

Sign-off's power at TT with the workload's activity was 92.19 mW (base) and
92.53 mW (narrowed), of which the clock network's cells take 4.80 and
5.00 mW, the registers' clock pins about 1.96 mW, and the hold cells 0.12 and
0.10 mW. The standard cells cover 9,489.3 and 9,607.1 um2 in 61,644 and
62,558 cells.

Causes
------

The parser's clock gate. Its enable came combinationally from the ingress
issue logic, and at the gate's clone it arrived 261 ps late for the gate's
early clock pin. The clock tree stage then put four HB4 cells (269 ps) in
front of the clone, which clocked its registers 227 ps after the mean, and
hold repair padded the paths into them. DR-27 in *brownbul_pse design
review* takes the enable from a register.

The hold estimate ahead of routing. The hold slack at the output of
every hold cell of release 1.1's base layout was read in three ways:

========================================================= ========== =========
hold slack at FF at each hold cell                        median     p10 / p90
========================================================= ========== =========
sign-off's session on the final layout                    +55.7 ps
flow session (both corners, ``flow.sdc``), sign-off's     +55.7 ps   within
extraction, same layout                                              0.1 ps
clock tree stage's estimate on its own database           +37.2 ps
sign-off minus clock tree stage, same cell                +22.9 ps   -6.7 /
                                                                     +47.2
========================================================= ========== =========

The flow's own session therefore reads sign-off's hold exactly when it has
sign-off's extraction. Two corners in one session and the flow's SDC are not
the cause. The clock tree stage read hold a median 22.9 ps below sign-off, on
estimated wires and a tree that the later stages still change, and it
repaired with a 10 ps margin on top. On sign-off's extraction 3,885 of the
5,859 hold cells each had at least 10 ps more hold slack than their own delay.

Changes
-------

- RTL: DR-27, the parser gate's enable from a register.
- Clock tree stage: no delay cell in front of a clock gate. Gates whose
  enable misses are listed in ``cts_gate_skew.rpt``. A macro's clock buffer
  no longer gets BUFx2 pads. Each macro tries five more nets within reach,
  all macros at once, and keeps the one that the estimate puts nearest its
  target, and the balance step moves a macro only by the net it joins. Hold
  repair takes no margin here. A first version moved each macro once, to the
  net whose latency plus the first choice's delay came nearest its target.
  That delay depends on the branch that each net needs, and the base outline's
  tree stage then clocked the punt macros 62 ps after their target (528.8 ps
  at SS against 465.9 ps) and state macro 2's write side missed by 81.4 ps:
  hold repair put in 6,443 cells and setup ended at -49.3 ps, against 4,561
  cells and -14.3 ps with the pads. That run was stopped at global route.
- First ECO round: on sign-off's extraction, hold cells with at least 10 ps
  more hold slack than their own delay are taken out in rounds, with no two
  on one path in a round, before the round's hold repair (margin 5 ps) puts
  back what is missing. Tried on release 1.1's routed base database (run 15),
  eight rounds took out 2,418 hold cells (1,053 in the first, 111 in the
  eighth, with 950 candidates left), and hold repair put back 197: 3,451
  hold cells after the round against 5,672 before, with setup and hold met at
  the round's estimate (WNS 0.0 ps at SS, hold +5.0 ps at FF) and ten slew
  misses for the second round. The flow now allows up to 20 rounds and stops
  when fewer than ten cells are left to take.

Runs
----

All runs start from the placement of the new RTL (commit f013113), which met
setup at SS in both outlines (+0.4 and +1.1 ps, ``placement 6`` and ``narrow
p6`` in ``runs.rst``).

Run 16 is release 1.1's flow on the new RTL. The parser gate's clone got no
delay cells, and at the base tree stage the hold cells fell from 5,608 to
4,561, the register arrival at SS from 438.8 to 726.8 ps to 400.0 to 515.6 ps.
The narrowed outline's tree stage left 293 hold misses at macro inputs, and
its global route ended with 509 (-42.9 ps at FF) and 6,187 hold cells: the
tree stage had hung the four way-0 banks on leaf nets whose branch made them
54 to 104 ps later than their target.

Runs 17 and 18 were stopped after the tree stage, each on a fault in the
macro choice (Changes above). Run 18 kept each macro's first net as it was
recorded before ``repair_clock_nets`` put a repeater on it, so that going
back to it hung the macro on the long net in front of the repeater. Its base
tree stage put the punt macros 63 ps late again (528.8 ps at SS against
465.9 ps) with 6,489 hold cells.

Run 19 is the flow of commit 2e1d872.

============================ ============ ============ ============ ============
figure                       run 15 base  run 19 base  run 15 narr. run 19 narr.
============================ ============ ============ ============ ============
tree stage: hold cells       5,608        1,580        5,565        2,682
tree stage: hold misses left 2            108          0            403
tree stage: setup WNS (ps)   -4.3         -18.9        -8.1         -1.1
tree stage: registers at SS  438.8-726.8  424.6-539.5  436.4-684.1  459.0-587.9
tree stage: cell area (um2)  9,373.2      9,007.9      9,408.9      9,120.0
global route: hold cells     5,672        3,832        5,648        5,380
global route: hold misses    0            0            0            519
global route: setup WNS (ps) -29.5        -65.4        -31.5        -35.3
============================ ============ ============ ============ ============

Without a margin the tree stage's hold repair put in 1,580 cells in the base
outline, and global route, which repairs with 5 ps on its own estimate, added
2,252 more: its estimate read hold at FF 53.4 ps short at 2,052 endpoints,
where the tree stage had left 108. Global route's estimate was not measured
against sign-off. The narrowed outline's punt macros joined a split trunk
net (``clktrunk_15_0``) at 507.0 ps at SS by the tree stage's estimate, and
global route's estimate put their write pins 70 to 74 ps short of hold at FF,
which its repair could not mend within the setup margin.

The first ECO round of run 19 read sign-off's extraction of the routed
databases. In the base outline it found setup at -67.4 ps and hold at
-53.1 ps at FF (73 misses), took out 658 hold cells with room (596 in the
first of three rounds) and put back 439: 3,613 hold cells, with setup and hold
met at its estimate. In the narrowed outline it took out 1,163, and its
hold repair brought the count to 5,825 (the repair's log reports 378
insertions, the stage report 1,608 new hold cells, which was not traced) and
left 299 hold misses at the punt macros' write pins (-22.0 ps at
FF), where global route's estimate had read 70 to 74 ps and sign-off's
extraction read 27 to 31 ps before the round. Global route's estimate was
therefore about 40 ps pessimistic at those pins.

The second round then had setup at -30.1 ps (base) and -33.4 ps (narrowed)
on the extraction of the first round's wiring. It clocked four macros later
in the base outline and one in the narrowed outline, among them punt macro
0, for their write side, and repaired the hold that this cost at the punt
macros' 256 write pins on side branches: 2,839 ``sidehold`` cells in the base
outline and 2,420 in the narrowed one, against 33 and 569 in release 1.1.
It added 3,152 and 2,892 cells in all, and the round's estimate ended at
+7.0 and +0.1 ps of setup and +1.7 and +5.0 ps of hold at FF.

==================================== ============ ============ ============ ============
after the second round               run 15 base  run 19 base  run 15 narr. run 19 narr.
==================================== ============ ============ ============ ============
``hold<N>`` cells                    5,860        3,782        6,127        6,107
``sidehold`` cells                   33           2,839        569          2,420
cell area (um2)                      9,489.3      9,476.8      9,607.1      9,736.3
setup / hold at the round's estimate +10.4 / +3.7 +7.0 / +1.7  +3.6 / +0.9  +0.1 / +5.0
==================================== ============ ============ ============ ============

Run 15's row gives full sign-off run 14's margins, run 19's the round's own
estimate.

The punt write bus is the structure that now sets the hold cell count. Both
punt macros take the same 256-bit bus, a select between the header copy from
the 12 entries of the header buffer and the message's metadata, so its
shortest paths are short and its longest ones bind the write side. Each ps by
which a round clocks a punt macro later for its write side costs hold cells
on 256 bits. The next steps are to decide the punt macros' clock from the
routed write side in the first round, on the tap they join, and to look at a
register stage at the punt macros' write data, whose reason would be these
reports. Scan hops, the other large class, are not yet ordered by clock
leaf, and the second round's port register buffers and late macro buffers
are still delay cells in the clock network.

Sign-off of run 19
------------------

Full sign-off ran on run 19's base layout (``signoff run
signoff/brownbul_pse.toml -j 7 --record``, in a clone beside the
specification's lock). It reads setup at -0.8 ps at SS
(``u_ingress/issue_entry[3]`` to ``u_parser/p_protocol[5]``, 2 endpoints),
hold at -3.8 ps at FF in both modes (``u_punt/answer_punt_drops[3]`` to punt
macro 0's ``wd_in[30]``, 16 endpoints), and one slew miss on the input of
``clkbuf_macro_12`` (341.5 ps at SS against 320 ps), the net that the second
round's late buffer in front of state macro 2 drives. Port register skew fails
too: the 112 port registers of the verdict output stand up to 57.6 ps after
the mean arrival at SS (limit 44.4 ps), because the tree's mean fell to
444.5 ps at SS while the subtree of the verdict output gate stayed at about
502 ps. The base layout of run 19 is therefore not signed off, and its
margins are below release 1.1's (+10.4 ps setup, +3.7 ps hold, port skew
26.1 ps at SS). Sign-off's power at TT is 92.17 mW against
92.19 mW in release 1.1, with the clock network at 4.93 mW against 4.80 mW,
and the hold cells at 0.09 mW against 0.12 mW (from sign-off's instance
table). The cell area is 9,476.8 um2 against 9,489.3 um2 in 62,637 cells.
The run ended with::

   SIGNOFF FAIL brownbul_pse (not signed off): 24 passed; failed: slack, clocks, electrical; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

``drc`` is open on the pending M4.W.5 rows alone, as in release 1.1, and
``lock``, the bench, mutants, coverage, equivalence and the gate-level
simulations pass on the new RTL. The run's ``--record`` figures stay in
that clone: ``runs/signoff.csv`` keeps release 1.1's. The own checks and
the pin comparison were not run on run 19. The clock census of its base
layout follows below.

The narrowed outline's second round route stopped on pins without access
(DRT-1231) four times (on ``u_ingress/g_entry[7].data[339]/SI``,
``u_ingress/g_entry[9].data[151]/SE`` and two more pins), each time clearing
one more net, and ended on its fifth attempt. Its GDS was written, but the
narrowed outline of run 19 was not signed off.

Run 19's hold cells
-------------------

``make clock-census`` on run 19's base layout with the extraction of full
sign-off run 15 (census outputs outside the repository) classes its 3,782
``hold<N>`` cells as follows. ``scripts/hold_cell_ends.tcl`` then counts a
class's cells by the ports behind them and the endpoints or macros ahead of
them.

================================================ ==============
hold cells at FF, func, run 19 base              cells
================================================ ==============
scan hop (chain ends on SI, launched by a flop)  466
register to register, same clock leaf            30
register to register, same gate subtree          3
register to register, across a gate subtree      614
into a macro input                               1,877
from or to a port                                791
no hold path found                               1
total                                            3,782
================================================ ==============

Of the cells into macro inputs, 1,377 end on the punt macros' write pins,
on top of the 2,839 ``sidehold`` cells that the second round put on the
same bus. Of the port cells, 782 stand between the header input ports
(``hdr_data``, ``hdr_len``, ``hdr_port``) and their 530 input registers
behind ``u_ingress/u_gate_input``. ``scripts/input_hold.tcl`` reads those
registers' hold at FF on sign-off's extraction: without the delay of the
hold cells on each one's worst path it would be -26.0 ps (median; -38.3 ps
worst, -21.8 ps at the 90th percentile). The header inputs' minimum delay is
0 ps at the registers' mean clock arrival, so a register clocked at the mean
needs its hold time and the 8 ps of hold uncertainty from the port's short
path alone.

Global route's hold estimate was measured in the same way as the tree
stage's (``scripts/hold_estimate.tcl``): at the 3,174 hold cells of run 19's
global route that are still in its final base layout, sign-off's hold slack
at FF less global route's own estimate is -1.6 ps (median), -22.2 ps at the
10th percentile and +16.9 ps at the 90th. Global route's estimate is
therefore not pessimistic as a whole, and its repair margin of 5 ps stays.
The 40 ps by which it read the narrowed punt write pins short of sign-off
in run 19 is a local difference at the late punt macros, which the register
stage of DR-28 takes away.

Changes for run 20
------------------

- RTL: DR-28 in *brownbul_pse design review*. Each punt beat is registered
  (``store_data``, 265 flops behind a clock gate of its own) and written into
  its macro in the next cycle, so the punt macros' 256 write pins are driven
  from flops alone.
- Clock tree stage: a punt macro's target is the median latency of its
  launching registers alone, less 45 ps at SS (about 30 ps at FF), so that
  the flops' clock-to-output covers the macro's 50 ps hold and the 8 ps of
  uncertainty without hold cells.
- Clock tree stage: the header input registers' gate joins the ungated net
  that brings its 530 registers nearest 30 ps at SS before the mean of all
  registers, within 120 um and with 56 ps of slew at the gate's clock pin. A
  balancing buffer that this leaves without loads is taken out. On run 19's
  tree stage database the gate went from ``delaynet_15`` to ``delaynet_14``,
  its registers from 471.2 to 449.9 ps at SS (mean of all registers
  476.0 ps), and ``delaybuf_15`` was taken out.
- Second ECO round: a macro whose write side misses, and a subtree whose port
  registers stand more than 36 ps from the mean, move by the clock input of
  their driver (the macro's clock buffer, a leaf buffer or a clock gate) to
  another tap of the same tree within 40 um, tried in turn on sign-off's
  extraction. A tap is kept where the macro's read side keeps 40 ps and its
  inputs' hold stays above -15 ps, or where the subtree's port registers
  come within 36 ps without another port register going outside it. The
  delay buffers in front of macros and port register subtrees are gone. A
  trial estimates the two nets that it touches from their placement, and
  the first version, which kept those estimates for the next cell's trials,
  read the state macros' clock pins up to 100 ps late on run 19's first
  round database. Sign-off's extraction is now read again after each cell's
  trials. On run 19's first round databases the round put the port
  registers within 26.5 ps (base, from 60.0 ps) and 35.5 ps (narrowed, from
  73.2 ps) of the mean by two and four taps, among them the verdict output
  gate, and moved lookup bank 0 of way 0 from -24.8 to +43.3 ps of write
  slack.

Run 20
------

Run 20 is the build of commit 76b14e6 from an empty build folder (a clean
clone, ``make -j2 signoff``), with the changes above. The tree stage's
figures are its own estimate, and the second round's are its estimate on
sign-off's extraction of the first round's wiring.

============================ ============ ============ ============ ============
figure                       run 19 base  run 20 base  run 19 narr. run 20 narr.
============================ ============ ============ ============ ============
tree stage: hold cells       1,580        1,866        2,682        1,358
tree stage: hold misses left 108          335          403          141
tree stage: setup WNS (ps)   -18.9        -19.7        -1.1         -16.2
tree stage: registers at SS  424.6-539.5  416.2-519.3  459.0-587.9  452.8-554.3
global route: hold cells     3,832        3,369        5,380        1,771
global route: setup WNS (ps) -65.4        -11.3        -35.3        -49.6
first round: cells taken out 658          522          1,163        141
first round: hold cells      3,613        3,073        5,825        2,191
second round: ``sidehold``   2,839        52           2,420        56
second round: registers, SS  394.6-515.0  407.5-516.3  446.7-639.6  449.0-548.8
second round: mean at SS     444.5        475.0        491.9        500.4
cell area after the round    9,476.8      9,291.8      9,736.3      9,212.8
setup / hold, round estimate +7.0 / +1.7  +9.3 / +5.0  +0.1 / +5.0  -6.3 / +5.0
============================ ============ ============ ============ ============

The punt macros took the largest share of hold cells off. The tree stage
put punt macro 0 of the base outline at 472.6 ps at SS against its target of
417.9 ps, since no net within 40 um reached earlier, and global route
repaired the hold that this cost at its write pins. Both narrowed punt
macros stand 33 ps before their target, which costs nothing. The header
input gate joined ``clktrunk_4_0_net`` (base, its registers from 486.5 to
450.1 ps at SS against a goal of 447.6 ps) and ``clknet_leaf_0_core_clk``
(narrowed, 499.4 to 484.8 ps against 482.0 ps).

The first round's room rule took out 522 and 141 hold cells in one round
each. A second round found fewer than ten cells that no other claimed path
held.

The second round's taps put the narrowed port registers within 36.8 ps of
the mean at SS (from 54.3 ps, eleven taps in three passes). In the base
outline the only port registers outside 36 ps were seven leaves of the
header input gate, 36.4 ps early, and the taps that moved them later left
the worst at -42.5 ps by the round's estimate, inside the limit of 44.4 ps
but worse than before. Two faults of the tap trials showed here. The check
counted the other port registers outside 36 ps and not how far out they
stood, which is now a bound on each one's offset (commit after run 20). And
a trial's estimate of the two nets that it touches stays on those nets
during the cell's later trials, until the extraction is read again after
the cell: a trial of the new check on run 20's base first round database
moved the same seven leaves and gave the same -42.5 ps. Each trial needs
its own restore, or trials that compare against an estimated baseline,
before the taps can be trusted near a limit.

The narrowed round left one setup miss at its estimate, ``u_punt/store_data
[242]`` at -6.3 ps, the copy select into the new write stage, which the Vt
swaps did not mend. The mean register arrival at SS is 475.0 and 500.4 ps
by the round's estimate, 8 to 9 ps above release 1.1's 466.8 and 491.4 ps
and 30.5 and 8.5 ps above run 19's. The spread at SS is 108.8 and
99.8 ps, against 120.4 and 192.9 ps in run 19.

Both second round routes stopped once on DRT-1231
(``u_ingress/g_entry[6].data[375]/SE`` in the base outline,
``u_lookup/bucket_way1[7]/SI`` in the narrowed one) and went on with that
net cleared.

Full sign-off run 16 on run 20's layouts (``make -j2 signoff`` in the clean
clone, both outlines side by side) ended with::

   SIGNOFF FAIL brownbul_pse (not signed off): 26 passed; failed: electrical; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL brownbul_pse_narrow (not signed off): 27 passed; failed: drc, slack; not applicable: antenna, rebuilt, levels, faults, record

The base outline meets setup and hold in both modes at SS and FF (+10.5 ps
and +0.5 ps) and port register skew (``clocks`` passes). It misses the slew
limit at one pin, ``clkbuf_macro_12/A`` (435.3 ps at SS against 320 ps),
the input of state macro 2's clock buffer. The tree stage hung that buffer
on ``net17487`` 175.2 um away (state macro 0's on ``net17489``, 237.8 um),
since no net of the tree lay within 40 um of the state macros, and the
macro trials run after the long trunk split, so nothing split that wire.
``drc`` is open on the pending M4.W.5 rows alone.
``clock_tree_base_run20.png`` (``scripts/clock_tree_picture.py`` on run 20's
final base database, drawn as the release 1.1 picture) shows those branches
reaching the state macros at the east end from the middle of the block.

The narrowed outline passes ``clocks`` and ``electrical`` and misses setup by
10.5 ps at SS on one endpoint (``u_punt/list_head[0]`` to
``u_punt/store_data[242]``, the copy select into the new write stage; the
round's estimate read -6.3 ps) and hold by 6.4 ps at FF on five scan hops
in the punt output register (``u_punt/punt_data[9]`` to ``punt_data[21]/SI``),
whose leaves the round's taps had moved (the round's estimate read +5.0 ps).
Its ``drc`` sample held four M4.W.5 markers on state macro 3's pin edge for
the first time, the same bars as the base outline's pending row, now listed
for the narrowed outline too.

======================================= ============== ============== ============== ==============
figure (sign-off extraction)            release 1.1    run 20 base    release 1.1    run 20 narr.
                                        base                          narrowed
======================================= ============== ============== ============== ==============
hold cells (``hold<N>`` + ``sidehold``) 5,860 + 33     3,073 + 52     6,127 + 569    2,191 + 56
of them into the punt macros            2,425 (bus)    697            not counted    0
from or to a port                       1,223          604            1,092          901
scan hops                               955            495            458            393
across a gate subtree                   611            645            794            442
register arrival at SS, min-max         415.0-695.5    407.8-515.8    427.1-661.1    449.5-552.4
register arrival at SS, mean            466.8          474.9          491.4          501.1
delay cells in the clock network        28             0 (35 tree     25             0 (50 tree
                                                       balancing)                    balancing)
clock network cells / area (um2)        1,374 / 576.0  1,406 / 591.6  1,475 / 607.3  1,457 / 611.9
clock network power at TT (mW)          4.80           5.02           5.00           5.16
hold cell power at TT (mW)              0.12           0.08           0.10           0.07
power at TT (mW)                        92.19          92.22          92.53          92.47
cell area (um2)                         9,489.3        9,291.8        9,607.1        9,212.8
setup / hold (ps)                       +10.4 / +3.7   +10.5 / +0.5   +3.6 / +0.9    -10.5 / -6.4
======================================= ============== ============== ============== ==============

Release 1.1's figures are those of State before (full sign-off run 14). The
delay cells of release 1.1 are the HB4 cells, pads and the second round's
macro and port register buffers of its census. Those of run 20 are none of
those kinds, but the tree builder's level balancing put in 35 and 50
``delaybuf`` buffers (CTS-0036), which the census counts with the tree
buffers. The clock census and power census were run on run 20's layouts
with sign-off run 16's extraction and power (outputs outside the
repository), the FF shift view of the census was not run.

Against the targets:

- hold cells at most 3,000: met in the narrowed outline (2,247), missed in
  the base outline (3,125) by the 697 cells at punt macro 0, which the tree
  stage hung 55 ps after its target for want of an earlier net within
  40 um;
- register spread at SS at most 150 ps: met (108.0 and 102.9 ps);
- mean register arrival no higher than release 1.1's: missed by 8.1 and
  9.7 ps;
- no delay cells in the clock network: met for the kinds of release 1.1,
  open for the tree builder's balancing buffers;
- lower power: missed in the base outline (92.22 against 92.19 mW), met in
  the narrowed one (92.47 against 92.53 mW); the clock network takes 0.22
  and 0.16 mW more than in release 1.1;
- lower cell area: met (-197.5 and -394.3 um2);
- margins no smaller than release 1.1's: base setup met, base hold missed
  (+0.5 against +3.7 ps), narrowed outline failed.

The own checks of ``make signoff`` in that clone stopped at the
utilization check (42.16% against 42%), since commit 76b14e6 has no pending
row for it, and the negative runs and the pin comparison with its negative
run passed there. ``make -k own-checks`` of commit e26ac5d on run 20's
results then passed every check on both outlines: scan shift through the
nine chains, SLVT share (13.54% and 14.05%), the four-state simulation and
state memory pin contact (368 of 368), with utilization reported as the
listed miss of ``signoff/pending``.

Run 20 is therefore not released. The next attempt has its causes from these
reports: a punt macro's net may lie further than 40 um when no nearer one
reaches its target, and the macro buffers' input wires are split after the
macro trials; the second round's tap trials need a restore after each trial
(or a comparison against an estimated baseline), and the narrowed copy
select into ``store_data`` needs setup at the round (it is a full-cycle path
from the punt list, placed across the block).

Changes for run 21
------------------

Each change answers one of run 20's reports above. The tree stage's changes
were tried on run 20's placement of both outlines (``flow/cts.tcl`` run alone
on its ``5_detail_place.odb``), the second round's on run 20's first round
databases with sign-off run 16's extraction of them (``flow/eco2.tcl`` run
alone up to its unrouted database); those outputs stay outside the
repository. Run 21 is the clean build of commit 254cf10 (``make -j2
signoff`` in an empty build folder).

- Far macro clock buffers (tree stage, ``chain_far_macro_buffers``). After
  the macro balance, a macro buffer whose net has no other pin within 60 um
  gets a BUFx16f every 60 um at most on the line from that pin, placed just
  outside any macro on the way. On run 20's base placement this put three
  repeaters on state macro 2's 232.9 um wire (the wire that read 435.3 ps of
  slew at ``clkbuf_macro_12/A`` in sign-off run 16) and one on each of state
  macros 0 and 1 (112.1 and 113.0 um); the buffers' input slews then read
  23.6 to 24.6 ps at the stage's estimate. In the narrowed outline all four
  state macros got one (60.4 to 115.2 um).
- Farther nets for the macro trials (tree stage, ``trial_nets``). Where no
  net within 40 um comes within 10 ps of a macro's goal, up to three nets
  between 40 and 60 um are tried too, and one is kept only where the macro
  buffer's input slew at SS stays within 80 ps. On run 20's base placement
  punt macro 0 went from 472.6 to 411.0 ps against its target of 417.9 ps
  (punt macro 1: 409.5 ps), and the tree stage's hold buffers from 1,866 to
  1,263; its mean register arrival at SS read 478.2 ps (481.2 ps in run 20).
  In the narrowed outline the punt macros read 429.5 and 414.3 ps against
  463.8 ps (run 20: 430.7 and 428.9 ps) and the stage's hold buffers were
  1,369 (run 20: 1,358).
- Clock gates whose registers capture too early (second round,
  ``retap_early_gates``, before the port register and macro taps). On run
  20's narrowed first round database the store gate's registers read -20.8 ps
  of capture setup; its first later tap (``delaynet_20``) gave +2.2 ps for
  -8.1 ps of hold at their inputs, which the round's hold repair mends. The
  base outline's store gate (-5.3 ps) found no tap within its limits and
  stayed; its way-1 bucket gate moved (capture +9.2 to +42.4 ps, hold +4.6
  ps).
- Tap trials on one estimate (``try_clock_taps``). The present net and every
  candidate are estimated from their placement before the first trial and
  the present tap is scored on that, so that each trial meets the same
  state; the port register bound (``::tap_bound``) comes from that score. A
  macro's own clock net is no longer a candidate (the way-1 bucket gate had
  tried ``clkbuf_macro_4_net``).
- Hold on moved clock branches (``widen_hold_below_changed_nets``). The
  registers on each clock net that the round changed, and on the leaves that
  its buffers drive, get 16 ps of hold uncertainty (the SDC's 8 ps and 8 ps
  more) for the round's hold repair, for run 20's -6.4 ps at five scan hops
  below the punt output gate's moved leaves. With every register below a
  changed net counted instead, the narrowed trial gave 5,976 clock pins and
  852 side-branch hold cells (56 in run 20), so deeper registers are left
  out.

The flow's hold at the header inputs
------------------------------------

After run 11's base route the flow read -3.0 ps of hold at
``u_ingress/in_data`` where sign-off read +19.6 ps, and the difference had
not been traced. Run 20's base outline shows it again on one layout: the
route stage's report (``route_hold.rpt``, OpenRCX extraction) read -23.4 ps
at FF at ``u_ingress/in_data[411]``, and the first ECO round's report of the
same routed database on sign-off's extraction (``eco_before.rpt``) read a
worst hold of -11.2 ps with no ``in_data`` endpoint among the worst.

The port budgets of the SDC count from the register nearest the mean clock
arrival, which the SDC picks when it is read (``-reference_pin``). The route
stage reads the SDC before routing and before any parasitics, so it picks
that register on arrivals without wires. A session on run 20's base
``8_route.odb`` and ``8_route.spef`` (outputs outside the repository) read
the SDC that way and then again after the SPEF:

================================ ================ ================
hold at FF                       SDC read before  SDC read again
                                 the SPEF         after the SPEF
================================ ================ ================
``u_ingress/in_data[411]/D``     -23.4 ps         +16.7 ps
``u_ingress/in_data[403]/D``     -23.0 ps         +17.1 ps
``u_ingress/in_data[483]/D``     -19.7 ps         +20.5 ps
worst hold                       -23.4 ps         -11.2 ps
================================ ================ ================

With the SDC read again, the flow's session gives the first ECO round's
worst hold on sign-off's extraction (-11.2 ps), so the difference comes from
the budgets' reference register and not from the extraction. The route and
finish stages only report, and they now read the SDC again after their
extraction. The global route stage, which repairs hold, reads the SDC in the
same place, but there the second reading changed nothing: the stage run
alone on run 21's base tree database gave the same unrepaired figures with
the SDC read again after the global route's estimate (worst hold -23.8 ps
at FF, 722 misses, TNS -5,747.7 ps), so it stays as it is. The tree stage
and both ECO rounds read the SDC after their parasitics.

The tree builder's balancing buffers
------------------------------------

The tree builder balances each clock gate's branch against the deepest one
with delay buffers (``delaybuf_*``, CTS-0033). In run 21's base tree stage
there are 35: a chain of five from the ``core_clk`` pin in front of the
ungated registers' own tree (``clkbuf_regs_0_core_clk``), and 30 in front
of clock gates, macro buffers and leaves (narrowed: 50 in all). ``clock_tree_synthesis -delay_buffer_derate 0.5`` on run
20's base placement left the count at 35, so the option does not reach this
balancing.

Two trials took such a buffer out where its loads could join a net of the
ungated tree within 50 um whose driver arrives as late as the buffer's
output, the net of the tree within reach nearest in arrival, with the loads'
arrival at SS moved by at most 8 ps (the tree stage alone on run 21's
placement, outputs outside the repository):

============================================ ============ ============ ============
tree stage at SS (base / narrowed)           run 21       loads        loads and the
                                                          checked      other sinks
                                                                       checked
============================================ ============ ============ ============
delay buffers taken out                      0 / 0        11 / 11      7 / 8
latest register arrival (ps)                 519.3 /      542.5 /      543.3 /
                                             555.0        621.7        559.5
mean register arrival (ps)                   478.2 /      479.4 /      479.3 /
                                             510.7        513.2        509.9
hold buffers of the stage                    1,263 /      1,496 /      1,322 /
                                             1,369        1,407        1,338
============================================ ============ ============ ============

With the moved loads alone checked, joining them moved the other sinks of
the chosen nets. With those checked as well, the narrowed outline came out
close to run 21, but the base outline's latest register still rose by
24 ps and its hold buffers by 59, which was not traced before the end of
this work. Neither version is in the flow, and the five buffers at the root
stay in both trials: no net within 50 um of them arrives as late. The
balancing buffers remain an open item of the delay cell target.

Run 21
------

Run 21 is the build of commit 254cf10 (RTL of commit 2ffcc5f) from an empty
build folder in a clean clone beside the specification's lock, with ``make
-j2 signoff``. Its narrowed second ECO round stopped in its route: the late
macro taps had joined ``clkbuf_macro_6`` and ``clkbuf_macro_7`` to
``net15524``, the output of a tree buffer (``max_length15270``) that the
tree stage had left without loads, so the net had no route guide, the
incremental route left it without wires, and the route session's check
stopped on it (``loaded nets without parasitics in 9_eco2.spef: 1``).
Commit e6bbff2 keeps nets with their driver alone out of the taps. The
build then went on in the same folder from the second ECO round of both
outlines, with e6bbff2's ``flow/eco2_procs.tcl`` and every other flow file
as in commit 254cf10. Before that, a restart that would have taken the later
commits' tree-stage comment and route and finish stage reports was stopped
one minute into the tree stage; it overwrote the tree stage's log and trunk
split report of both outlines. The narrowed ones were replaced by those of
the tree stage run alone on the same placement, whose stage report and
macro reports are the same files; the base ones are lost (that run's base
stage report differs from run 21's in the TNS's last digit). Full sign-off
run 17 then ran on both outlines side by side::

   SIGNOFF OPEN brownbul_pse (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL brownbul_pse_narrow (not signed off): 27 passed; failed: slack; open: drc; not applicable: antenna, rebuilt, levels, faults, record

The base outline meets every check but its pending M4.W.5 item (12 markers
at state memory pin via bars in the windows drawn): setup +12.8 ps, hold
+4.3 ps at FF, clock pin slew 51.1 ps at TT, port register skew 34.2 ps at
SS, IR drop 0.81%. Its slew at the state macros' clock buffers is within the
limit now that their wires have repeaters: ``clock_tree_base_run21.png``
(``scripts/clock_tree_picture.py`` on run 21's base ``6_final.odb``) shows
them on the lines to the east column.

The own checks of ``make signoff`` passed on both outlines: SLVT share
13.83% and 13.55%, the four-state simulation (1,194 cycles, no unknown
control output), state memory pin contact 368 of 368, scan shift through the
nine chains of 3 to 1,458 flops, and utilization as the listed miss of
``signoff/pending``; their negative runs failed as they must, and the pin
comparison and its negative run passed. ``make signoff`` itself ended with
an error, since the narrowed outline's sign-off failed.

The narrowed outline misses setup by 6.5 ps at SS at two endpoints
(``u_ingress/issue_entry[0]`` into ``u_parser/cfg_mru[0]``) and hold by
8.1 ps at FF at 64 of lookup macro w1_b0's write data pins (from
``u_config/hand``), in func and shift alike.

- The setup miss is the header buffer's entry select into the parser
  registers, through a buffer tree of four BUFx5/BUFx6f levels with 16 to
  22 loads each (73 to 109 ps a level at SS). Sign-off's extraction of the
  routed layout read -43.9 ps at ``u_parser/cfg_rate[10]`` (``eco_before``),
  the first ECO round repaired its worst setup to -2.3 ps at its estimate,
  and after its route, which routes every net again from its guides,
  sign-off's extraction read -92.0 ps at the same endpoint. The second
  round's Vt swaps (545 cells to SLVT) took its estimate to -19.6 ps, and
  the routed result is -6.5 ps.
- The hold miss follows a late macro tap: the second round moved w1_b0's
  clock buffer from ``clknet_leaf_11_core_clk`` to the trunk net
  ``clknet_2_2__leaf_core_clk_regs`` for its write side (+82.0 ps of write
  setup at -13.5 ps of hold, within the -15 ps floor), and the round's hold
  repair mended its inputs to +5 ps on that trunk net's placement estimate.
  The 8 ps of extra hold uncertainty on changed clock nets covers registers
  only, not macro clock pins.

Figures of run 21 against release 1.1, from ``make clock-census``'s SS
func and FF func views and its power census on run 21's layouts with full
sign-off run 17's extraction and power (outputs outside the repository; the
FF shift view was not run), and full sign-off run 17 for power, area and
margins:

======================================= ============== ============== ============== ==============
figure                                  release 1.1    run 21 base    release 1.1    run 21 narr.
                                        base                          narrowed
======================================= ============== ============== ============== ==============
hold cells (``hold<N>`` + ``sidehold``) 5,860 + 33     2,253 + 53     6,127 + 569    2,067 + 502
register arrival at SS, min-max         415.0-695.5    398.5-511.0    427.1-661.1    455.4-562.2
register arrival at SS, mean            466.8          469.9          491.4          505.0
delay cells in the clock network        28             0 (35 tree     25             0 (49 tree
                                                       balancing)                    balancing)
clock network cells / area (um2)        1,374 / 576.0  1,414 / 594.0  1,475 / 607.3  1,464 / 613.9
clock network power at TT (mW)          4.80           5.09           5.00           5.22
hold cell power at TT (mW)              0.12           0.07           0.10           0.08
power at TT (mW)                        92.19          92.28          92.53          92.56
cell area (um2)                         9,489.3        9,206.7        9,607.1        9,238.9
setup / hold (ps)                       +10.4 / +3.7   +12.8 / +4.3   +3.6 / +0.9    -6.5 / -8.1
======================================= ============== ============== ============== ==============

Against the targets:

- hold cells at most 3,000: met in both outlines (2,306 and 2,569), with
  punt macro 0 clocked ahead of its register stage (the tree stage's hold
  buffers fell from 1,866 to 1,263); 405 and 465 hold cells end on macro
  inputs in all, not broken down by macro here;
- register spread at SS at most 150 ps: met (112.5 and 106.8 ps);
- mean register arrival no higher than release 1.1's: missed by 3.1 and
  13.6 ps (runs 19, 20 and 21 all missed it). The tree builder balances
  every gated branch to the latest one with delay buffers (The tree
  builder's balancing buffers, above), so the mean follows the deepest gated
  subtree; only a designed trunk would move it;
- no delay cells in the clock network: met for the kinds of release 1.1,
  open for the tree builder's balancing buffers (35 and 49);
- lower power: missed by 0.09 and 0.03 mW. The clock network takes 0.29
  and 0.22 mW more than in release 1.1; DR-28's register stage adds 265
  clocked flops and their leaves, and the tree's balancing buffers stay;
- lower cell area: met (-282.6 and -368.2 um2);
- margins no smaller than release 1.1's: met in the base outline (+12.8 /
  +4.3 ps against +10.4 / +3.7 ps), failed in the narrowed one.

Run 21 is therefore not released. Its causes for the next attempt: the
first ECO round's full route, which undid its own setup repair on the header
buffer's select tree in the narrowed outline; the second round's macro taps
onto trunk nets, whose placement estimate missed the hold at the macro's
inputs by 13 ps or more (the extra hold uncertainty should cover macro clock
pins as well); and a designed trunk for the mean arrival and the balancing
buffers.

Two more weaknesses showed in run 21's reports. The port register taps move
the leaves of one net one at a time (commit 254cf10's second round, tried
on run 20's base first round database, moved seven leaves of the header
input gate off
``clknet_2_3__leaf_u_ingress/input_clk``), and each move makes the leaves
left on that net earlier, so the last one ends further out than the first
(-43.0 ps at the round's estimate against -36.9 ps before); a move of the
net's own driver would take them together. The tree stage left
``max_length15270`` in the narrowed outline without loads, after its trunk
split and repeater balance moved them away; such a buffer costs power and
no check finds it.

Changes after run 21
--------------------

Both are in the flow from the commits named and not yet in a full build.

- The route and finish stages read the SDC again after their extraction
  (commit a5abdc5, The flow's hold at the header inputs above). They only
  report.
- The extra hold uncertainty of the second round covers the clock pins of
  macros whose clock buffer hangs on a changed net (commit 80a075c).
  The second round alone on run 21's narrowed first round database (outputs
  outside the repository) marked 317 clock pins, six of them macros'
  (lookup macro w1_b0 among them), in place of 311, took 618 side-branch
  hold cells in place of 502, and kept its estimate of setup at -19.6 ps
  and of hold at +5.0 ps.
