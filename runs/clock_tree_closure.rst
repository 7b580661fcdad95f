Clock tree closure attempts
===========================

Full sign-off run 2 failed the clock checks with 195 ps of slew on leaf clock
pins at TT (limit 60 ps, 148 of 11,394 pins) and 103 ps of port register
skew at SS (limit 44.4 ps). The clock network then held five HB4 delay cells
in front of the cloned parser gate and strings of BUFx2 cells in front of
the macro clock buffers. These runs start from the placement of this
session (chains ordered by clock gate, clock gates kept out of setup repair
at placement). Figures are from OpenROAD with placement parasitics and the
clock wire at M5's RC, not from sign-off.

Slow leaves
-----------

The TT parasitics of run 2 were read onto its final database, and every
register clock pin over 60 ps was listed with its net. All 148 hang on leaf
nets driven by BUFx24 (clock tree) or BUFx12f (clock net repair) with 4 to
26 sinks, mostly the leaves of the gated parser and punt subtrees
(``clknet_4_4__leaf_u_parser/parse_clk`` 23 pins, ``clknet_4_6__leaf_u_punt/answer_clk``
21 pins). The driver is as strong as the kit allows, so the wire is the
cause.

Two tree-only runs of ``clock_tree_synthesis`` on the same placement, without
repair, gave at SS:

=============================== =============== ===============
figure                          12 sinks, 30 um 8 sinks, 20 um
=============================== =============== ===============
clock buffers                   1,228           1,718
insertion, median and max       507 / 594 ps    517 / 572 ps
clock pin slew, max             277 ps          191 ps
clock pin slew over 80 ps       112 pins        116 pins
=============================== =============== ===============

Smaller clusters alone do not cure the long leaves. The clock stage now
splits every leaf that still gives a register clock pin more than 65 ps at
SS after the tree: its sinks are grouped by place, six to a group, and each
group gets a BUFx12f of its own (``cts_leaf_split.rpt`` lists the nets).

Attempt 1: no delay cells, clock gates not cloned (run 4)
---------------------------------------------------------

This run took every delay cell out of the clock network. The gate-skew step
with HB4 cells and the BUFx2 strings in front of the macro clock buffers were
removed, leaves were clustered at 8 sinks in 20 um, and clock gates were
locked while the tree was built, because the tree builder clones a gate
whose registers lie far apart and moves the copy among them, away from its
enable logic. A macro was joined to an ungated net within 40 um of its clock
pin, measured to the net's nearest pin.

The tree builder put the 68 clock gates on its macro tree and padded the
register tree's root with a chain of BUFx24 delay buffers (16 in series,
about 400 ps) to match the gated subtrees. The parser's gate, now driving all
214 of its registers across the parser, was clocked at 205 ps while its
enable was launched at 785 ps:

.. code-block:: text

    u_parser/u_gate_parse/u_icg/ENA (ICGx1_ASAP7_75t_L) 1028.02 1277.40 -249.38 (VIOLATED)

=============================== =============== ===============
figure                          run 3 tree      run 4 tree
=============================== =============== ===============
insertion at SS, min to max     409-834 ps      571-771 ps
insertion at SS, mean           483 ps          682 ps
setup WNS at SS after repair    -103.3 ps       -249.4 ps
hold WNS at FF after repair     -3.1 ps         -88.7 ps
hold violations at FF           5               559
of them at macro inputs         0               527
hold buffers                    8,096           2,812, 559 misses left
=============================== =============== ===============

The run was stopped after the clock stage, because its enable and hold
misses were far beyond those of run 3. Locking the gates made one gated
subtree span the parser, and the tree builder's balancing then delayed every
other register by the depth of that subtree.

Run 5: the run 3 tree with the placement and leaf changes
---------------------------------------------------------

Run 5 went back to the run 3 tree (12 sinks in 30 um, gates free to be
cloned, the gate-skew step and the macro pads) and kept what the other
attempts showed to help: chains ordered by clock gate at placement, leaves
over 65 ps split, macros joined to a net whose nearest pin is within 40 um,
and the state macros clocked with their launching registers. The delay
cells are therefore back: five HB4 cells in front of the cloned parser gate
and one in front of the punt output gate (``cts_gate_skew.rpt``), and BUFx2
pads in front of three macro clock buffers (``cts_macro_clocks.rpt``).

=============================== =============== ===============
figure (base outline)           run 3 tree      run 5 tree
=============================== =============== ===============
insertion at SS, min to max     409-834 ps      410-772 ps
insertion at SS, mean           483 ps          452 ps
macro clock pins at SS          456-502 ps      451-569 ps
setup WNS at SS after repair    -103.3 ps       -35.6 ps
setup TNS at SS after repair    -2,084 ps       -627 ps
hold WNS at FF after repair     -3.1 ps         -31.0 ps
hold violations at FF           5               94
of them at macro inputs         0               93
hold buffers                    8,096           2,437
leaves split                    --              12 nets
=============================== =============== ===============

Ordering each chain by clock gate took the hold buffers from 8,096 to 2,437
in the base outline. Note that every hold buffer figure of the stage reports,
these two among them, counts only cells whose name starts with ``hold`` at
the top level. In the base outline hold repair names most of its cells
inside a module (``u_punt/hold19703``), and those were never counted.
Counted at every level (``scripts/hold_cells.tcl``), the final base layout of
run 6 holds 12,820 hold cells, of which 2,513 are at the top level and 302
end on an SRAM pin. The narrowed outline's netlist has no hierarchy, so its
figures (9,788 in run 6, 78 at SRAM pins) were complete. How much of the
reduction above holds for all hold cells was not measured. The narrowed outline carries the base outline's chains,
which its own placement spreads out again: its tree took 5,666 hold buffers
and left 526 hold misses at macro inputs (-61.4 ps at FF) for the later
stages.

The parser's gate remains the open cause. Its enable comes from the ingress
issue logic (``parse_load = issue_frame | issue_refresh``), a combinational
path across two units, and any subtree below the gate takes its depth off
that path. The fixes that remain are an enable registered a cycle earlier
(an RTL change) or a placement region that keeps the gate, its registers and
the issue logic together.

Run 6: macro clocks balanced against their read side
----------------------------------------------------

In full sign-off run 3 the worst setup class after the key compare was the
read of state macro 3 into ``u_session/s9_rows`` (-50.3 ps at SS). The
macro was clocked at 530 ps and its read capture registers at 366 ps, since
its target came from the registers that launch into its write pins. The
same run gave it +232.8 ps into its write pins. The lookup and punt macros
showed the opposite, 0 to 40 ps into their write pins against 200 to 490 ps
out of their read pins.

The clock stage now measures both sides of each macro after its first setup
repair. A macro with less than 20 ps out of its read pins and more into its
write pins is clocked earlier by half the difference, at most until the read
side reaches 20 ps, by joining its buffer to an earlier net of the tree
(``cts_macro_balance.rpt``). A trial that also moved macros later for their
write pins did not settle. The update loop runs from one state macro's read
pins to another's write pins, so moving one later took its neighbour's
slack, and after three rounds state macro 1 stood 220 ps late behind four
BUFx2 pads, which hold repair would have paid for at each of its inputs.
Macros are therefore moved earlier only.

==================================== ============== ==============
figure (base outline, tree stage)    cts 5          cts 6
==================================== ============== ==============
state macro 3 clock at SS            519.6 ps       432.2 ps
its read side after setup repair     -68.7 ps       +68.3 ps
its write side after setup repair    +217.4 ps      +91.0 ps
setup WNS at SS after repair         -35.6 ps       -37.2 ps
setup TNS at SS after repair         -627 ps        -203 ps
failing setup endpoints              75             19
hold WNS at FF after repair          -31.0 ps       -31.0 ps
hold buffers                         2,437          2,437
==================================== ============== ==============

Only state macro 3 moved. The earlier net that the stage chose gave it
more than the goal, so four BUFx2 pads make up the rest. In the narrowed
outline state macro 3 had 0.1 ps out of its read pins at this stage, and
the nearest earlier net gave it the same latency, so nothing moved there.

Run 10: long trunk nets and late repeater branches
--------------------------------------------------

In full sign-off runs 6 and 7 the port register skew (68.5 ps base,
83.4 ps narrowed) and the narrowed outline's setup miss came from the
register tree's trunk. The tree builder balances its own levels, but
``repair_clock_nets`` then breaks a long level net with a repeater and
leaves the repeater's own net long: base ``wire17565`` (a BUFx16f) drove
eleven BUFx24 leaf buffers and three macro buffers spread over 120 um, 59 ps
of wire at the tree stage's estimate and 143 ps from it to the far leaf's
output in sign-off run 6. The registers behind such a repeater carry one
stage and a long wire more than their siblings.

The clock tree stage now has two steps after ``repair_clock_nets``
(``flow/cts.tcl``, commit 10f4828):

- Long trunk nets: a clock net whose far load sees more than 30 ps of wire
  at the estimate has its loads grouped along x, at most 40 um across, and
  every group of two or more loads farther than 20 um from the driver gets a
  BUFx16f at its centre (``cts_trunk_split.rpt``). The long wire then
  carries one buffer input in place of many.
- Late repeater branches: a clock repeater (``wire*`` from
  ``repair_clock_nets`` or ``clktrunk_*`` from the step above, on a clock
  net) whose registers are clocked more than 20 ps after the mean of all the
  registers and clock gates of its tree (from the root, or from its clock
  gate) is joined to the net one buffer further up, and kept there only
  where that brings it nearer the mean; up to three rounds.

Trials in a scratch folder on run 8's placed databases (not taken): the
first version of the second step took the repeater's siblings on its own
net as the reference, and left the base outline's ``u_verdict`` port
registers 49 ps late behind ``wire17564``, whose siblings were all late
too. Its first form also matched the placement's own long-wire buffers
(also named ``wire*``) and moved a ``scan_en`` repeater; the step now takes
only repeaters on clock nets and counts only clock pins.

The port register figure below is an own estimate at the tree stage: the
arrival at SS of every ``core_clk`` register on a path from an input port or
to an output port (947 with the two clock gates), against their mean, with
placement parasitics and M5 clock wires; sign-off measures the same after
routing.

==================================== ============ ============ ============ ============
figure, tree stage                   base run 8   base run 10  narrow run 8 narrow run 10
==================================== ============ ============ ============ ============
long nets split, buffers added       --           5, 5         --           25, 52
repeaters joined further up          --           15           --           35
latest port register, over the mean  +62.0 ps     +31.6 ps     +72.3 ps     +43.6 ps
earliest port register (no gates)    -45.6 ps     -20.3 ps     -58.3 ps     -51.0 ps
setup WNS / TNS at SS after repair   -47.5 / -131 -4.3 / -4    -6.3 / -27   -8.1 / -12
hold WNS at FF after repair          -57.2 ps     -1.4 ps      -8.9 ps      +2.7 ps
hold buffers                         5,414        5,608        11,952       5,565
register insertion at SS, min/max    426.8/787.0  438.8/726.8  434.6/714.2  436.4/684.1
==================================== ============ ============ ============ ============

Full sign-off run 8 on the routed layouts of this run (``signoff.rst``)
read port skew 45.8 ps base and 44.6 ps narrowed at SS (limit 44.4; 68.5
and 83.4 ps in run 7), met at TT and FF in both. The base outline's worst is
now on the early side, behind ``wire17564``, which this step joined two
levels up for its branch's mean; a move bounded by the branch's earliest
and latest registers rather than its mean is the next step. The balanced
tree also needs far less hold repair: the final layouts carry 5,970 and
6,139 hold cells, against 8,637 and 12,797 in run 9 (``eco.rst``, Run 10).

Run 11: port registers in the second ECO round
----------------------------------------------

The port register figures in the table above are the pin property
``arrival_max_rise``. On run 10's routed layouts that property read up to
30 ps more than the SDC helper's own measure (``::clock_arrival``), which
gives sign-off's figures to the tenth of a ps, and not by the same amount on
every pin (27.0 ps on ``u_verdict/verdict_room[3]``, 31.9 ps on
``u_verdict/verdict_q[120]``): the tree stage's estimate could not place a
register within a few ps of sign-off's limit. The last step is therefore
taken on the routed layout, in the second ECO round, with the SDC's
measure and sign-off's extraction (``eco.rst``, Run 11): early leaves or
subtrees get a buffer at their driver, and a late register moves to a
nearby leaf nearer the mean. Full sign-off run 9 read 34.8 ps (base) and
35.6 ps (narrowed) at SS, against 45.8 and 44.6 ps in run 8, and met at TT
and FF.
