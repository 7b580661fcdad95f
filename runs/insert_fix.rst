The INSERT rule and its layouts (run 22)
========================================

The defect
----------

Up to commit 5d0d56f the configuration unit's DECIDE step tested the full
stash ahead of the free slots, so once four inserts had ended in the stash
every later INSERT was answered TABLE_FULL, however empty its buckets. The
interface's INSERT steps and the reference model stated the same order.
Commit 908e92e tests the full stash only where neither bucket has a free
slot (one term in ``rtl/pse_config.sv``), and the model, the interface and
review row DR-4 follow.

Tests, on the RTL of 5d0d56f and of 908e92e (``tb/run.sh``, Verilator 5.046;
``make test``):

======================================== ============================= ===========
test                                     5d0d56f                       908e92e
======================================== ============================= ===========
``+test=stash_full`` (new case)          fail: status 2 for the first  pass
                                         free-slot insert, cycle 573
``+test=config``, cases regenerated      fail                          pass
model unit test, stash full then a free  fail (on 5d0d56f's model)     pass
bucket slot
model unit test, 2,048 sessions and      fail (on 5d0d56f's model)     pass
40,000 replacements
======================================== ============================= ===========

The sign-off command's design check allows at most 12 bench runs (it failed
with the new case as a thirteenth: ``bench/runs: 13 runs (at most 12)``), so
``+test=stash_full`` runs under ``make test`` as the last line of
``tb/runs.txt`` and the sign-off list keeps its twelve; the config run in it
also failed on 5d0d56f. ``signoff run ... --only lock,design,bench`` passed
on 62e42c9 (16 of 16 bench items), and ``--only mutants,coverage`` passed
on 908e92e's RTL (coverage 3 of 3, mutants 2 of 2).

What the rule still refuses
---------------------------

The model's churn test (seed 30) fills the slice with 2,048 random sessions
and replaces one at a time. The stash is first full after 20,890
replacements; of the next 1,353 inserts, made with the stash full, 106 were
refused, since both their buckets were full. A scratch copy of the model
with a fifth stash entry placed every one of the 106 by relocation without
using that entry, so the rule refuses keys that eight moves would place. The
stash empties only by DELETE of its own keys. Changing that is a new
feature (a relocation that can be undone, or stash entries moved back) and
was not made.

Run 22
------

Run 22 is the build of commit 908e92e from an empty build folder in a clean
clone, with ``make -j2 signoff``. Commits 3eb69b5 to 62e42c9 (documents,
``design.json``'s bench list and ``tb/runs.txt``) were pulled into the clone
during synthesis; no stage input changed.

The base outline's second ECO round stopped after 5.7 minutes
(``estimate_parasitic_net: TypeError``): ``get_nets`` found no net for
``clknet_leaf_42_u_ingress/g_entry\[5\].entry_clk``, whose database name
keeps the escapes of a generate block's name, and the port register move
around that leaf had gone on with an empty net (``STA-0143``). Commit
ea2cbe6 looks such nets up without the escapes and stops on anything but one
match. The build went on in the same folder from the second round of both
outlines with ea2cbe6's ``flow/eco2_procs.tcl`` (the narrowed outline had
not reached it); every other flow file is as in 908e92e.

Stage figures (the stage reports; setup at SS, hold at FF, the route rows
from sign-off's extraction of the routed layout as the first ECO round reads
it, the first and second round rows at the round's estimate and after its
route):

====================== ================================ ================================
stage                  base                             narrowed
====================== ================================ ================================
tree                   -14.8 ps / -23.4 ps, 1,758 hold  -35.5 ps / -27.1 ps, 1,413 hold
                       cells                            cells
global route           -47.7 / +4.7 ps, 2,362 hold      -122.4 / +4.8 ps, 2,253 hold
                       cells                            cells
route (extracted)      -52.0 / -12.0 ps                 -41.3 / -37.5 ps
first round, estimate  +1.3 / +5.0 ps                   +1.3 / +5.0 ps
first round, routed    -7.4 / +3.2 ps                   -20.7 / -0.4 ps
second round, estimate +15.8 / +5.0 ps                  +17.5 / +5.0 ps
second round, routed   +15.8 / +2.4 ps                  +13.8 / +3.0 ps
cells, cell area       59,521, 9,273.1 um2              58,574, 9,226.0 um2
====================== ================================ ================================

The narrowed outline's global route read -122.4 ps at the punt list gates'
enables: the verdict FIFO's room flag (``u_verdict/verdict_room``, x 507 um)
reaches the ingress issue logic at x 186 um through one BUFx16f
(``place11257``) and a 200 um wire (281.5 ps into ``u_ingress/_21255_``). The
route's extraction read -41.3 ps, and the first round repaired it.

The narrowed second round's route stopped twice on a route marker beside
lookup macro w1_b0 and cleared the nets around it (44, then 7 more), as its
retry rule provides, and ended on the third attempt (71.6 minutes).

Full sign-off run 18
--------------------

Run 22's layouts, in the same clone beside the specification's lock. The
base outline's run (``-j 8``, about 68 minutes) started while the narrowed outline
was in its second round route, and the narrowed one (``-j 7``, about 59 minutes)
after its GDS; both are the commands of ``make signoff``, each with
``--record``. ``lock`` passed in both::

   SIGNOFF FAIL brownbul_pse (not signed off): 26 passed; failed: clocks; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN brownbul_pse_narrow (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record

======================= ================================================== ==========================================
figure                  base                                               narrowed
======================= ================================================== ==========================================
setup, SS               +15.8 ps (``u_session/s10_stored_conform`` to      +16.8 ps
                        state macro 0's ``wd_in[34]``)
hold, FF                +2.4 ps (``u_timebase/refill_time[2]`` to          +3.0 ps
                        ``u_parser/cfg_time[0]``, SI)
port register skew, SS  68.7 ps, missed (limit 44.4): 19 of 946 registers, 37.6 ps
                        the worst ``u_timebase/u_toggle_sync/meta`` at
                        403.3 ps against a mean of 471.9 ps; TT 52.3 ps,
                        FF 42.5 ps
clock pin slew, TT      53.0 ps                                            50.5 ps
IR drop, VDD / VSS      0.94% / 0.88%                                      1.14% / 0.97%
drc                     M4.W.5 at pin via bars, 12 markers in the 240      M4.W.5 at state macro 3's pin edge, 4
                        windows drawn, pending                             markers, pending
power, TT               92.38 mW                                           92.59 mW
cell area               9,273.1 um2                                        9,226.0 um2
mutants, coverage       30 of 30 and 20 of 20 caught; lines 100%, branches same
                        98.3%
======================= ================================================== ==========================================

The base outline's miss is the tref toggle synchronizer's first stage, a
``core_clk`` register that the port skew measure counts: it was 95.0 ps
before the mean at the second round's estimate, and the round's port
register taps moved 15 subtrees and left it at 51.5 ps, over the limit,
without stopping (``eco2_port_skew.rpt``). No round was run again for it.

The own checks passed on both outlines: scan shift through the nine chains
of 3 to 1,458 flops (11,661 scan flops), SLVT share 15.44% and 12.67%, the
four-state simulation (1,194 cycles, no unknown control output), state
memory pin contact 368 of 368, and utilization as the listed miss (42.16%
and 48.19%). ``make own-checks-negative`` failed every bad input as it must,
and ``make compare-pins compare-pins-negative`` passed (944 signal pins, the
north edge 18.63 um down) and failed its bad table. The run's ``--record``
figures stay in the clone: ``runs/signoff.csv`` keeps release 1.1's.

Not run: ``make views``, ``make signoff-release`` and the clock census, so
no release is declared from run 22.
