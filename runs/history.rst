Run history and method notes
============================

Release 1.1 is run 15, with its sign-off figures from full sign-off run 14.
This record keeps the figures of earlier runs behind them and the notes on how the
post-route stages reach them. Each run's own record in ``runs/`` has the
detail.

Release 1.1 figures
-------------------

The targets against release 1.1's results (run 15, full sign-off run 14),
with the run of each figure, as the README gave them up to release 1.1.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - base outline
     - narrowed outline
     - run
   * - throughput
     - at least 562 Mpps (``bench_mpps``)
     - 562.8 Mpps at 0.888 ns
     - same
     - full sign-off run 14
   * - latency, no contention
     - at most 13 cycles
     - 12 cycles
     - same
     - same run
   * - setup, func, SS with 5% OCV
     - no negative slack
     - met, +10.4 ps
     - met, +3.6 ps at ``u_parser/lk_key[22]``
     - same run
   * - hold, func and shift, SS to FF
     - no negative slack
     - met, worst +3.7 ps at FF
     - met, worst +0.9 ps at FF
     - same run
   * - hold buffers
     - small repair at the 2,864 macro inputs (plan)
     - 5,860 hold cells, 156 of them ending on an SRAM pin
     - 6,127, 5 on an SRAM pin
     - second ECO round of run 15
   * - state memory paths
     - no negative slack
     - write +10.4 / read +28.9 ps at SS, +6.9 / +175.0 ps hold at FF
     - +17.2 / +15.1 ps, +5.7 / +201.4 ps
     - full sign-off run 14, ``make state-ram-paths``
   * - slew, capacitance
     - Liberty's limits
     - met
     - met
     - same run
   * - clock pin slew
     - 60 ps at TT
     - met, 51.6 ps
     - met, 50.4 ps
     - same run
   * - port register skew
     - 5% of the period (44.4 ps)
     - met, 26.1 ps at SS, 24.1 ps TT, 25.7 ps FF
     - met, 39.3 ps at SS, 36.9 ps TT, 38.1 ps FF
     - same run
   * - static IR drop
     - at most 3% per rail
     - VDD 0.91%, VSS 0.96%
     - VDD 1.18%, VSS 0.84%
     - same run; ``runs/ir_drop.rst``
   * - SRAM views
     - the kit's LEF
     - met: ``macros`` passes, the database holds the kit's ``fakeram7_2048x39``
     - same
     - same run
   * - state memory pins
     - every signal on the memory's own pin
     - 368 of 368 pins reached on the kit's squares, no M4 inside the memory beyond them
     - same
     - ``make own-checks``, run 15
   * - DRC, LVS, grid
     - no class of error beyond a stock block's
     - ``lvs``, ``grid``, ``placement`` and ``routing`` pass; ``drc`` open on M4.W.5 (22 markers, 11 pin via bars, in the 240 of 1,200 windows drawn)
     - ``lvs``, ``grid``, ``placement``, ``routing`` pass; ``drc`` drew 210 of 1,050 windows, none at a pin row, and found nothing (``--seed 2`` on run 12's layout drew 210 others and found M4.W.5 at 21 bars)
     - full sign-off run 14; ``--only drc --seed 2`` in run 11
   * - SLVT share
     - at most 25% of cells
     - 11.45% of 61,644 cells
     - 11.78% of 62,558 cells
     - ``make own-checks``, run 15
   * - scan chains
     - nine chains, full scan
     - nine chains of 3 to 1,424 flops (11,395 scan flops), each pattern back after its length, with the scan_en protocol asserted
     - same chains
     - ``make own-checks``, run 15
   * - no unknown control output after reset
     - four-state simulation
     - none in 1,194 cycles of the final netlist
     - same
     - ``make own-checks``, run 15
   * - utilization
     - 42% base, 48% narrowed
     - 42.02%
     - 48.03%
     - ``make own-checks``, run 15
   * - die area
     - at most 113,000 um2 (base)
     - 112,936 um2
     - 99,020 um2
     - full sign-off run 14
   * - kept pins in the narrowed outline
     - west, east, south equal; north order and pitch
     - --
     - 532 west, 130 east and 23 south pins equal, 259 north pins 18.630 um lower in order and pitch
     - ``make compare-pins``, run 15
   * - power at TT
     - --
     - 92.2 mW
     - 92.5 mW
     - full sign-off run 14
   * - size
     - about 47,000 cells
     - 48,605 synthesized, 61,644 after the ECO rounds
     - 62,558
     - run 15
   * - mutants
     - 85% of 30, 70% of 20 control
     - pass
     - pass
     - full sign-off run 14
   * - coverage
     - 90% of lines and branches
     - pass (100% of lines, 98.3% of branches)
     - pass
     - full sign-off run 14

State memory pin vias
---------------------

The state memory pin vias' 24 nm M4 bars break deck rule M4.W.5 at all 368
state memory signal pins of each outline (DR-25). The bars stand at the same
places in both outlines (*brownbul_pse integration notes*, section State
memory pins), and ``brownbul_pse_state_pin_bars.csv`` of ``make views`` lists
every bar.

====== =================== ================================ ======================
memory placement and edge  bars, y (um)                     x (um)
====== =================== ================================ ======================
S0, S2 R270, north edge    21.408 to 21.528, 84.048 to      563.148 to 727.788
                           84.168
S1, S3 R90, south edge     41.328 to 41.448, 104.016 to     564.972 to 729.612
                           104.136
====== =================== ================================ ======================

No access on the kit's abstract avoids them (``runs/pin_access.rst``, three
attempts).

Sign-off's deck runs on a sample of windows. In full sign-off run 11 the base
outline's sample drew 11 of the bars (22 markers), and the narrowed outline's
drew none, so its passing ``drc`` is no evidence that the bars are absent
there. With ``--seed 2`` it drew 21 of them (42 markers on S1's and S3's pin
rows).

Margins
-------

The narrowed outline's setup and hold margins are small, +3.6 ps of setup at
``u_parser/lk_key[22]`` and +0.9 ps of hold at FF in full sign-off run 14.
Its setup there was +0.2 ps in full sign-off run 12, on run 13's layout, and
-12.5 ps in full sign-off run 11.

The second ECO round reached these margins by three means:

- up to three late clock buffers in series at the punt macros (513 more hold
  cells on side branches, 31 um2)
- side-branch hold cells measured at SS and taken out where they leave less
  than 10 ps of setup
- Vt swaps of the capturing register

Repeaters at slow far loads were tried and are not in the flow
(``runs/state_pin_vias.rst``, The second round changed).

Repeatability
-------------

Full sign-off runs 12 to 14 ran in clones beside the specification's lock,
where ``lock`` passed. The flow's databases do not repeat to the bit at eight
threads. In run 15 against run 13, the narrowed outline's detailed placement
mirrored two of its 20,861 mirrored cells the other way at the end of the
clock tree stage (the placements agree again after global route). The base
outline's databases differ in bytes from global route on, with every
instance's place and every net's pins the same. Every stage report and the
final layouts were the same.

Runs 12 and 13, which read the same files, gave different base figures from
the clock tree stage on (global route TNS -1,399.6 against -1,425.3 ps). That
cause was not traced, and run 12's databases were not kept.

ECO rounds
----------

The ECO stage runs in two rounds (``runs/eco.rst``). The first routes every
net again from its guides, since incremental routes stopped on DRT-1231 in
run 6. The second works on sign-off's extraction of that wiring and routes
only what it changed, clearing a net and starting again when the router stops
on DRT-1231 (no stop in runs 7 to 11). It repairs setup by Vt swaps only,
since ``repair_timing -setup`` there judged resized cells on estimated wires
and lost setup in trials.

The second round clocks a macro later where its write side misses (up to
three buffers between the macro's own clock buffer and its pin,
``runs/eco.rst``, Runs 9 and 10, and ``runs/state_pin_vias.rst``), swaps Vt
on paths within 15 ps, and repairs hold on side branches. Until run 10 its
hold and Vt steps gave their margins to ``find_timing_paths`` in seconds
instead of ps, so they saw only negative slack. Moving a launching flop's
clock pin on the routed database lost setup in two trials (``runs/eco.rst``,
Run 8). Setup and hold are met in both outlines in full sign-off run 14
(release 1.1's layouts), in run 13 on the same layouts, and in run 10 on
release 1.0's.

The round's estimate and the routed result differ by a few ps:

====== ============================ ============== ============
run    outline                      estimated (ps) routed (ps)
====== ============================ ============== ============
run 11 base                         +12.7          +11.5
run 11 narrowed                     +2.2           +5.5
run 8  narrowed, one path           -10.3          -25.7
====== ============================ ============== ============

After run 11's base route the flow's own report read hold -3.0 ps at FF on
seven ``u_ingress/in_data`` inputs where sign-off read +19.6 ps on the worst
of them. The flow's report reads both corners together and sign-off one
corner at a time, and that difference was not traced further
(``runs/eco.rst``, Run 11). The first round and the route stages' own reports
still read the SDC before the extraction, so their port budgets use a mean
clock arrival measured without wires.

Both ECO routes of run 12 put an address net's via inside the end-of-line
keepout of a pin via bar's corner at S2 and kept that marker through 64
passes, however many nets around it were cleared. The second round now blocks
V3 and V4 at every bar end's corners while its route runs. The first round's
route has no such blockage, and its marker's nets and their neighbours are
cleared and routed again by the second round (``runs/state_pin_vias.rst``).

Slew
----

The second round's ``repair_design`` keeps a fifth of the limit in hand. It
kept a tenth until commit 821ea4b, and run 13's base outline then missed at
``place11875/A`` (329.9 ps against 320 ps in full sign-off run 12) on a net
that the round left alone but whose capacitance rose from 20.8 to 24.5 fF
from the round's new wires beside it. The round resizes the drivers of far
loads over 300 ps and puts a repeater halfway to the far loads where that is
not enough. Both outlines meet the slew limit in full sign-off run 14.

Leaf splits
-----------

The ECO rounds' leaf split groups a slow leaf's sinks by place (at most six
within 40 um). In run 8 it split 2 leaves in the base outline and 8 in the
narrowed one, widest group 6.9 um.

The second round splits leaves above 56 ps at SS since run 11, and above
65 ps before. The wire sets most of a long leaf's slew, so TT reads little
below SS, and run 10's narrowed outline missed the 60 ps limit at TT on one
pin with nothing split. Run 11 split 1 and 2.

Port register skew
------------------

Port register skew is met in both outlines. At SS, against 44.4 ps:

==================== ============ ================
run                  base (ps)    narrowed (ps)
==================== ============ ================
full sign-off run 14 26.1         39.3
run 11               29.9         36.2
run 10               34.8         35.6
run 8                45.8         44.6
==================== ============ ================

The clock tree stage splits the register tree's long trunk nets and joins
late repeater branches one level up (``runs/clock_tree_closure.rst``,
Run 10), but its estimate used a pin arrival property that read up to 30 ps
more than the SDC's own measure. The last step is taken in the second ECO
round with the SDC's measure on sign-off's extraction. Early leaves or
subtrees get a buffer at their driver, and a late register moves to a nearby
leaf (``runs/eco.rst``, Run 11). In the narrowed outline
``u_core_reset_sync/meta`` stays the latest port register (+38.8 ps at the
round's estimate), with no leaf near enough the mean within 30 um.

Hold cell counts
----------------

The stage reports counted hold buffers by top-level name only until commit
5fc9b86, and every earlier hold buffer figure in ``runs/`` is such a count
(run 6's final base layout held 12,820 hold cells, not 2,513). The stage
report now counts at every level. Run 7's counts come from its finish stage,
which counted the same way. The layouts do not depend on the count.

The narrowed outline carries the base outline's chains, which its placement
spreads out. With the balanced register tree it needs 6,139 hold cells
against 5,970 in the base outline (runs 10 and 11, and 12,797 and 8,637 in
run 9). Its hold from the ``scan_in`` ports, which missed in run 5, is met
since the second ECO round reads the SDC after the extraction.

Punt read side
--------------

The punt read side of DR-26 reads the punt macros up to twice as often as
needed (every cycle of a stall), and the read pointer's adder and compare
still drive the macro pins. Both are low findings of its review
(*brownbul_pse design review*). Setup from ``punt_ready`` into
``read_ptr[7]`` is met in full sign-off run 6 (+38.3 ps, against -10.9 ps in
run 5), after the Vt swaps of the second ECO round.

Net names at the finish stage
-----------------------------

The finish stage renames a net that carries a port's name without being the
port's net. The narrowed outline's flop behind ``scan_out[0]`` once shorted
its output buffer in the netlist.

Scan enable constraints
-----------------------

``constraints/flow.sdc`` gives ``scan_en`` a nine-cycle setup multicycle to
``core_clk`` and a false path to the three ``tref_clk`` flops. The scan shift
testbench asserts the protocol that the multicycle relies on. The false path
to ``tref_clk`` rests on its written reason (no common period, timed in shift
mode).

CI runs
-------

CI passed on a clean clone with an empty HOME at commit 1a7bd87 in
15.9 minutes (951 s) and at 921ce1a (874 s), beside other runs on the
machine. The later commits change the second ECO round, which CI does not
run, the pending list, records and documents. ``.ci/run`` on a clean clone of
commit f58f0a8 (release 1.1's records) with an empty HOME passed on this
machine in 865 s.
