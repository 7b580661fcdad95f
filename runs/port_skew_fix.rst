Port register skew after the INSERT fix (run 23)
================================================

The miss
--------

Full sign-off run 18 on run 22's layouts failed the base outline's clocks
check: port register skew 68.7 ps at SS (limit 44.4 ps), 19 of 946
registers over (``insert_fix.rst``, Full sign-off run 18). A session on
run 22's final base database with sign-off run 18's extraction, using the
second round's own measure (``port_register_pins``, ``port_offset_range``),
listed the registers over 36 ps:

- ``u_timebase/u_toggle_sync/meta`` at -68.7 ps: it stands at the die's lower
  edge with no leaf of the register tree within 60 um. Its buffer hung on an
  early trunk branch (-95.0 ps at the round's estimate), and the only later
  tap within 40 um took it to -51.5 ps there.
- 16 punt read side registers under ``clktrunk_2_0`` (leaves 8, 11, 12 and
  13) at -45.1 to -49.2 ps: the trunk's only later tap made them earlier, and
  each later pass walked up to the same trunk again.
- ``u_core_reset_sync/meta`` at +50.1 ps: +36.8 ps before the slow leaf
  split, which came after the port register taps and gave it a buffer of its
  own on a leaf whose driver stands 93 um away.
- verdict output registers on two gated leaves at -41.8 to -44.5 ps, for
  which no tap fitted.

Changes (commit 1280e88)
------------------------

After the leaf split, the second round (``flow/eco2.tcl``) now takes the
port registers that are still outside its 36 ps target: an early one gets
clock buffers (BUFx12f) in series in front of its clock pin, in groups of at
most 12 within 40 um, until the group's earliest register is within 10 ps
of the mean; a late one has its leaf's buffer moved one stage up the tree,
kept where the leaf's port registers and every other port register stay
within target. The round then stops where a port register is over the limit
at its own estimate. On run 22's final base database with sign-off run 18's
extraction the two steps took the worst port register from 68.7 to 35.6 ps
at that estimate (28 buffers, one leaf moved up).

Run 23
------

Run 23 is run 22's build folder taken on from the second ECO round of both
outlines with commit 1280e88 (every earlier stage input unchanged). Second
round port registers, at the round's estimate (``eco2_port_skew_final.rpt``):

====================== ========================== ==========================
step                   base                       narrowed
====================== ========================== ==========================
after the taps         51.5 ps (toggle sync)      40.0 ps
after the leaf split   60.8 ps (core reset sync)  40.0 ps
early port buffers     26 in 11 groups            none
late leaf moved up     core reset sync leaf,      ``u_punt/punt_drops`` leaf,
                       +60.8 to +25.2 ps          +37.9 to -2.3 ps
final                  34.6 ps                    33.9 ps
====================== ========================== ==========================

The round's estimate after repair read +15.8 / +5.0 ps (base) and +17.5 /
+5.0 ps (narrowed), setup at SS and hold at FF. Both routes ended on the
first attempt.

Full sign-off run 19
--------------------

Run 23's layouts, one sign-off run for each outline with ``--record`` (the
commands of ``make signoff``), side by side with 7 threads each::

   SIGNOFF OPEN brownbul_pse (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL brownbul_pse_narrow (not signed off): 27 passed; failed: slack; open: drc; not applicable: antenna, rebuilt, levels, faults, record

======================= ========================================== ==========================================
figure                  base                                       narrowed
======================= ========================================== ==========================================
port register skew      37.7 ps SS, 30.0 ps TT, 25.9 ps FF, at     34.5 ps SS, 28.3 ps TT, 24.8 ps FF, at
                        ``u_verdict/verdict_room[3]``; 0 of 946    ``u_ingress/g_entry[3].data[189]``; 0 of
                        over                                       946 over
setup, SS               +15.8 ps                                   +5.2 ps (``punt_ready`` to
                                                                   ``u_punt/punt_last``)
hold, FF                +2.6 ps                                    **-7.1 ps, missed**: ``u_punt/punt_drops[12]``
                                                                   to ``u_punt/answer_punt_drops[12]``, 10
                                                                   endpoints, -31.3 ps in all, func and shift
clock pin slew, TT      52.9 ps                                    50.5 ps
IR drop, VDD / VSS      0.94% / 0.88%                              1.15% / 0.98%
drc                     M4.W.5, 12 markers drawn, pending          M4.W.5, 4 markers drawn, pending
power, TT; cell area    92.53 mW; 9,287.3 um2                      92.59 mW; 9,226.6 um2
======================= ========================================== ==========================================

The narrowed outline's hold miss comes from the leaf moved one stage up: its
registers launch about 40 ps earlier, the round's hold repair met its 5 ps
margin on its estimate of the moved trunk net, and the routed layout read
-7.1 ps. The second round's extra hold uncertainty covers registers that
capture below a changed clock net, not those that capture from them.

The base outline's views were made from its layout (``make views-base``)
and ``signoff run signoff/brownbul_pse.toml --release`` gave::

   SIGNOFF FAIL brownbul_pse (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults

that is, the pending M4.W.5 item alone.

Hold round (commit 4552c86)
---------------------------

A third round (``flow/eco3.tcl``, stages ``eco3-parasitics`` and ``eco3``)
reads sign-off's extraction of the second round's routed database, repairs
hold where it is missed there (side branches, then ``repair_timing -hold``
with 10 ps of setup kept), routes the changed nets only and stops on any
route marker; where nothing is missed it copies the database unchanged, and
the finish stage reads its output.

Base outline, ``make gds`` at commit 4552c86 in run 23's folder: the round
read setup +15.8 ps and hold +2.6 ps on sign-off's extraction and copied
``9_eco2.odb``; the finish stage then wrote ``6_final.odb``, ``.def``,
``.v`` and the GDS equal to the byte to those that full sign-off run 19
read (SHA-256 compared), so that run and the base views stand for the flow
with this round.

Narrowed outline, ``make gds-narrow`` at commit 4552c86 (24.3 minutes for
the round, 15.9 of them in detailed route at 8 threads):

============================== ==============================================
step                           narrowed
============================== ==============================================
before, sign-off's extraction  setup +5.1 ps at SS; hold -7.1 ps at FF, 10
                               endpoints, -31.3 ps in all
repair                         26 hold cells (21 HB1xp67, 5 HB2xp67)
route                          51 nets rerouted, 0 markers, 0 unrouted nets
after, the flow's extraction   setup +5.1 ps, hold +5.0 ps
============================== ==============================================

Full sign-off run 20
--------------------

The narrowed outline's layout after the hold round, with ``--record`` and
7 threads (68 minutes)::

   SIGNOFF OPEN brownbul_pse_narrow (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record

======================= ==========================================
figure                  narrowed, run 20
======================= ==========================================
port register skew      34.5 ps SS, 28.3 ps TT, 24.8 ps FF, at
                        ``u_ingress/g_entry[3].data[189]``; 0 of
                        946 over
setup, SS               +5.2 ps (``punt_ready`` to
                        ``u_punt/punt_last``)
hold, FF                +5.0 ps (``u_punt/answer_tag[4]`` to
                        ``u_punt/store_data[156]``)
clock pin slew, TT      50.5 ps
IR drop, VDD / VSS      1.15% / 0.98%
drc                     M4.W.5, 4 markers drawn (state macro 3's pin
                        edge), pending
power, TT; cell area    92.59 mW; 9,228.1 um2
======================= ==========================================

Both outlines of run 23 are therefore SIGNOFF OPEN on the pending M4.W.5
item alone: base in run 19, narrowed in run 20. ``runs/signoff.csv`` holds
the figures that these two runs recorded.

Own checks and pin comparison
-----------------------------

``make own-checks own-checks-negative compare-pins compare-pins-negative``
on run 23's final layouts (narrowed after the hold round), every part
ended as it must:

============================== ======================== ========================
check                          base                     narrowed
============================== ======================== ========================
scan shift, 9 chains           pass (3 to 1,458 flops,  pass
                               11,661 scan flops)
SLVT share                     15.40% of 59,681 cells   12.65% of 58,607 cells
utilization                    42.16%, listed miss      48.19%, listed miss
four-state simulation          pass (1,194 cycles)      pass
state memory pins              368 of 368               368 of 368
============================== ======================== ========================

Each negative run failed its bad input for the expected reason, and the pin
comparison passed: 532 west, 130 east and 23 south pins unmoved, 259 north
pins 18.630 um lower in the same order and pitch; its negative run failed
the moved south pin and the swapped north pins.

Views and release runs
----------------------

``make views-base`` and ``make views-narrow`` wrote both outlines' views
from run 23's layouts with the parasitics of sign-off runs 19 and 20. Mean
clock arrival with an ideal edge at the pin, from the views' logs:
``core_clk`` 434.2 ps at SS and 295.9 ps at FF (base), 425.5 ps and
290.5 ps (narrowed); ``tref_clk`` 45.4 ps and 28.5 ps in both.

``signoff run ... --release`` on each outline::

   SIGNOFF FAIL brownbul_pse (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL brownbul_pse_narrow (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults

Each fails on the pending M4.W.5 item alone. Release 1.2 is these
layouts and views (README, Releases); like release 1.1, neither outline is
DRC-clean.

Clock census
------------

``make clock-census`` on run 23's layouts with the extraction of sign-off
runs 19 and 20 (register arrivals, ps, min / mean / max):

=========== ======================= =======================
corner      base                    narrowed
=========== ======================= =======================
SS, func    377.2 / 472.6 / 523.9   398.8 / 463.4 / 523.9
FF, func    239.9 / 309.0 / 353.1   249.2 / 303.5 / 340.5
=========== ======================= =======================

The census counts hold cells by their names (``hold<N>`` and side
branches), so its hold cell count of the narrowed outline (2,276) leaves out
the hold round's 26 cells, which are named ``eco3hold_*``.

``make state-ram-paths`` on the same sign-off runs, worst over the four
state memories, in ps (no state memory path misses):

=================== ======== ========
figure              base     narrowed
=================== ======== ========
write setup, SS     15.8     20.9
read setup, SS      26.7     19.1
write hold, FF      12.6     7.1
read hold, FF       202.4    175.5
=================== ======== ========

Not run on run 23: the clock tree picture.

Weakness
--------

The second round's extra hold uncertainty covers registers that capture
below a changed clock net, not those launching from one. The hold round
catches such a miss on sign-off's extraction, as it did for the narrowed
outline, but the second round alone does not.
