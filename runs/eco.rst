Post-route ECO of the base outline
==================================

The ECO stage (``flow/eco.tcl``) repairs the routed base outline on sign-off's
own parasitics, before fill. It reads ``8_route.odb`` and the SS and FF SPEF
that ``signoff run --only parasitics`` extracts from that database, repairs
slew and capacitance, then setup at SS, then hold at FF and SS, legalizes the
new and resized cells with every other cell locked, routes the changed nets
again and writes ``9_eco.odb``. The runs below took a copy of the routed
layout of commit f8790d3 (route 3, netlist of commit 6579902, the layout of
full sign-off run 2) in ``build/eco``, with 4 threads and signoff 1.6d. SRAM
figures rest on the typical-only fakeram views and are estimates.

Commands::

   signoff run signoff/brownbul_pse.toml -D odb=build/eco/8_route.odb \
     --only parasitics --out build/eco/so_parasitics -j 4
   env OUTPUT_DIR=build/eco ECO_PARASITICS=build/eco/so_parasitics/parasitics \
     FLOW_SDC=constraints/flow.sdc openroad -threads 4 -exit flow/eco.tcl
   signoff run signoff/brownbul_pse.toml -D odb=build/eco/9_eco.odb \
     --only slack,electrical --out build/eco/so_after -j 4

The extraction took 4.0 minutes and passed ``parasitics`` (3 of 3 items).
The sign-off run after the ECO took 5.2 minutes and needed no other input.
In the development runs ``openroad`` ran a wrapper that held
``set_thread_count`` at 4, since ``flow/platform.tcl`` sets 8.

Parasitics
----------

The flow's own stage reports missed the parasitics of clock-gate clones and
their nets. The tree builder escapes the slashes in the names that it derives
from a kept module, and 2,260 instance and net names in ``8_route.odb`` hold
``\/`` (``clone_1_u_parser\/u_gate_parse\/u_icg``,
``clkbuf_0_clonenet_1_u_config\/request_clk``). ``write_spef`` writes them
with plain slashes, and ``read_spef`` finds none of the clones::

   [WARNING STA-1650] build/flow/base/8_route.spef line 244840, net clonenet_1_u_parser/class_clk not found.
   [WARNING STA-1648] build/flow/base/8_route.spef line 345249, instance clone_1_u_parser/u_gate_parse/u_icg:SE not found.

The route stage's log has 202 such lines for 10 nets and 5 instances. Sign-off
renames the escaped names in its own copy before it extracts, and writes ``|``
as the SPEF divider. With the database's names, sign-off's SPEF left 5 clone
drivers unannotated and 14 partially annotated. The ECO stage renames the same
way and reads the SPEF with the file's divider. ``read_spef`` then warns of
no net, and ``report_parasitic_annotation`` lists 459 drivers, each on a net
with one pin and no wire (unused SRAM data outputs and spare bits). No loaded
net is missing, and the timing equals sign-off's exactly (table below).

The stage fails when a loaded net has no parasitics. Its negative run read a
copy of both SPEF files without the ``*D_NET`` of ``u_config/net13231`` and
stopped before any repair::

   Error: run_eco.tcl, 3 loaded nets without parasitics in build/eco/negative/parasitics: 1, such as u_config/net13231

Repair
------

In both ECO runs the nets that the repairs changed took their parasitics from
the global route guides (``estimate_parasitics -global_routing`` ahead of
``read_spef``), and every other net kept sign-off's SPEF. ``repair_design``
found 14 nets over the slew limit (the 140 pins of sign-off run 2, among them
the BUFx10 net ``u_config/net13231``) and put 19 buffers on them. Setup repair
at SS inserted 66 buffers, resized 448 cells (116 up, 332 Vt swaps), swapped
pins on 50 and cloned 6, and left 32 endpoints failing. Hold repair with the
HB delay cells freed and 5 ps of margin then cleared every hold endpoint at FF
and SS, and the hold-buffer count rose by 75, none at a macro input.
Legalization moved only the new and resized cells. In all, 213 cells were
added and none removed, and 659 nets lost their wires for the new route.

The stage now estimates the changed nets from their placement instead
(``estimate_parasitics -placement``), because ``repair_design`` stopped with
RSZ-0074 on a net whose guide reached only one of its pins. That version was
run on the same copy through hold repair only: 92 buffers for slew and setup,
461 cells resized, 36 hold buffers, no hold miss, and 28 setup endpoints
failing with an estimated -164.6 ps. It was not routed.

In a trial on the same database, setup repair with buffer removal took out
70 buffers and left 11 pins over the slew limit (452 ps at
``u_lookup/place13853/A``), so the stage runs it with
``-skip_buffer_removal``.

The setup figure after the repair is an estimate and reads worse than before.
The worst path is still the session update into the write data of S0, now
ending on ``wd_in[37]``, whose last net (``place8720``, a BUFx24) was changed
by the repair and is estimated from its global route at 42.9 fF and 99.8 ps.
Its neighbour ``wd_in[32]`` reads 33.9 fF and 76.7 ps in sign-off's
extraction, so most of that loss is the estimate. The routed figures decide.

Routing
-------

The first detailed route of every ECO run kept the wires of the unchanged
nets and routed the 659 changed nets again. After 8 minutes of pin access and
two optimization passes (5,892 markers, then 270) it stopped::

   [ERROR DRT-1231] Pin u_ingress/g_entry\[6\].data\[337\]$_DFF_P_/SI does not have access point

Neither that flop nor its net had been changed. In the first run the stage
removed the wires of that net (``net27648``) and routed again, which stopped
28 minutes later on another scan input of the header buffer
(``g_entry[11].data[112]``), and the run reached its 2-hour limit in the third
route. The stage now removes every signal wire after such a stop and routes
the block from its guides, as the route stage does. In the second run that
took 59 minutes and ended with 270 markers, the count that the first route
had reached before it stopped. Of these, 30 lie within 0.3 um of a changed
cell. The rest are spread over the west zone and the banks (V5 cut spacing
64, end-of-line keep-out on M2 and M3 80, shorts 59). The 270 markers are
listed in ``eco_drc.rpt``. Antenna check and unrouted nets gave 0 each.

Routing every net again also changed the RC of nets that the ECO did not
touch, so the repair, made on the routed parasitics, no longer holds
everywhere. The 147-load net ``u_lookup/net14538`` (driver BUFx5, same cells
and the same 23.4 fF of wire in both extractions) now has 183 ps from its
driver to ``u_lookup/_11481_/A``, against 117 ps before, and that pin reads
387 ps of slew.

The second run stopped at its last check, because the stage then read its own
OpenRCX SPEF with ``/`` as the divider and missed 1,213 loaded nets. The stage
now rewrites that file with ``|`` as its divider before reading it. Its
checks, extraction and reports were run again on the routed ``9_eco.odb``
(3.3 minutes), and every loaded net was then annotated.

Results
-------

Stage figures are the stage's own reports (``eco_before.rpt``,
``eco_repaired.rpt``, ``eco.rpt``) in one session with both corners, and
sign-off figures are ``signoff run --only parasitics`` before and
``--only slack,electrical`` after, one corner a session. Before the ECO the
stage's worst and total slack equal sign-off's.

==================================== ============ ============= =========== ============
figure                               before       after repair  after route sign-off
                                     (sign-off    (estimates on (stage's    after the
                                     SPEF)        changed nets) OpenRCX)    ECO
==================================== ============ ============= =========== ============
setup WNS, func SS (ps)              -94.4        -135.5        -101.6      -101.6
setup TNS, func SS (ps)              -7,332.7     -1,915.6      -4,137.2    -4,137
failing setup endpoints              411          32            290         290
hold WNS, FF (ps)                    -34.2        +5.1          +1.9        -3.4
hold WNS, SS (ps)                    -15.5        +14.7         +14.8       +13.8
failing hold endpoints               48           0             0           14
pins over the 320 ps slew limit, SS  140          0             64          64
worst slew at SS (ps)                432          --            --          387
cells (no taps or fill)              63,684       63,897        63,897      --
hold buffers (at macro inputs)       8,645 (0)    8,720 (0)     8,720 (0)   --
SLVT share (%)                       10.5         10.9          10.9        --
detailed-route markers               0            --            270         --
unrouted nets                        0            --            0           --
==================================== ============ ============= =========== ============

The ECO added 213 cells and removed none. It resized 99 cells to another
footprint and swapped the Vt of 246 more. The hold misses that sign-off still
finds after the ECO are input ports of the header (worst ``hdr_data[151]`` to
``u_ingress/in_data[151]``, -3.4 ps at FF), which the stage's own session
read as met. The 5 ps hold margin did not cover that difference. The setup
misses are still the session update into S0 and S1.

What failed or is open
----------------------

* The route after a DRT-1231 stop takes about an hour and left 270
  detailed-route markers, so ``9_eco.odb`` of this run cannot go to fill and
  GDS. The stop came on scan inputs of header buffer flops that the ECO did
  not touch.
* Setup at SS is 7 ps worse than before the ECO, with 121 fewer failing
  endpoints. Repair on the estimates of the changed nets overstated the
  gain, and the full route moved untouched nets.
* 64 pins at SS are over the slew limit after the full route: 63 loads of
  ``u_lookup/net14538`` (up to 387 ps) and ``place11181/A`` (321 ps). The
  ECO changed no cell on either net.
* 14 hold misses at FF remain on header input ports (-3.4 ps).
* One ECO round is all that the stage does. A second round on sign-off's
  extraction of ``9_eco.odb`` was not run.
* DRC and LVS of an ECO database were not run, since no GDS was made.
* Each of the two ECO runs took about 2 hours with 4 threads, most of it in
  detailed routing.

Run 5 of the base outline
-------------------------

The stage ran in the flow (``make gds``, 8 threads) on route 5's
``8_route.odb`` with the placement estimate for the changed nets. Sign-off's
extraction took 3.3 minutes. The ECO route needed no second attempt: no
DRT-1231 stop, 2,490 markers in its first pass and 0 after its last, 0
antenna violations and no unrouted net, in 30 minutes. The run's last
report step stopped on the divider of the stage's own SPEF (1,217 nets
missed), after ``9_eco.odb`` had been written; the stage's report section
was then changed to the divider fix above, and the stage was not run again.
Its database went to fill, GDS and full sign-off run 3.

==================================== ============ ============= ============
figure                               before       after repair  sign-off
                                     (sign-off    (estimates on run 3
                                     SPEF)        changed nets)
==================================== ============ ============= ============
setup WNS, func SS (ps)              -96.8        -49.1         -52.2
failing setup endpoints              216          67            121
hold WNS, FF (ps)                    -32.3        -7.7          -15.3
failing hold endpoints               39           6             12
pins over the slew limit at SS       191          1             0
cells added, resized, Vt swapped     --           145, 98, 102  --
nets routed again                    --           706           --
==================================== ============ ============= ============

The hold misses left after the stage start at ``punt_ready`` and end on the
punt macros' address pins. The narrowed outline's ECO run hit DRT-1231 on
``u_config/hand[6]`` and was then killed by the machine's memory limit while
the base outline's sign-off run and a development ECO ran beside it.

Run 6 of both outlines
----------------------

Three changes entered the stage for run 6, each from a cause found in full
sign-off run 3:

* Hold buffers on failing setup paths are taken out where their hold slack
  at FF allows. The worst setup path of run 3, from ``u_lookup/key[54]`` to
  ``lk_hit``, held four HB4 cells (326 ps at SS) whose hold slack at FF was
  28 to 64 ps. A search through a buffer's pin leaves the pin constrained, and
  ``remove_buffers`` then refuses it (RSZ-0097), so the stage reads the output
  pin's ``slack_min``, which a path search showed to be 11 to 36 ps kinder.
  The hold repair that follows mends what the removals leave.
* Clock leaves that routing made slower are split on sign-off's parasitics,
  as the tree stage does on its estimate.
* Setup repair works on every failing endpoint.

The incremental route of the changed nets stopped on DRT-1231 in both
outlines (``u_ingress/g_entry[6].port[0]/SE`` in the base outline, the SI
pins of two header buffer flops in the narrowed one), on nets that the ECO
had not changed. The fallback then removed every signal wire and routed
again in the same session, which did not settle:

==================================== ============ ============
full reroute in the ECO session      base         narrowed
==================================== ============ ============
markers after 64 iterations          1,592        335
of them shorts (base)                957          --
shorts in the header buffer at       x < 100 um   --
==================================== ============ ============

Keeping new cells one site apart from their neighbours did not avoid the
stop (the base outline stopped on the same pin), so the stage now ends by
removing every signal wire and saving ``9_eco_unrouted.odb``, and
``eco_route.tcl`` routes it from its guides in a session of its own, as the
route stage does.

==================================== ============ ============
figure, sign-off parasitics          base         narrowed
==================================== ============ ============
setup WNS at SS before (ps)          -161.2       -48.2
failing setup endpoints before       262          131
hold WNS at FF before (ps)           -30.0        -60.3
failing hold endpoints before        13           546
pins over the slew limit before      265          37
hold buffers removed                 66           2
clock nets split                     2            6
setup WNS after repair (estimate)    -72.3        -125.9
failing setup endpoints after        40           65
hold WNS after repair (estimate)     -7.0         -50.8
failing hold endpoints after         2            513
cells added, removed, resized        149, 66, 35  1,825, 2, 32
==================================== ============ ============

In the narrowed outline the setup repair made the worst slack worse (-74.4
to -125.9 ps on ``u_session/g_state[0]`` write data) while it reduced the
failing endpoints, and the hold misses at the punt macros' write data stayed,
since padding them would break their setup.

Both routes from guides settled in a session of their own (``eco_route.tcl``,
8 threads): base 34.5 minutes, narrowed 35.1 minutes, 0 markers, 0 antenna
violations and no unrouted net in either. The new wiring differs from the
wiring that the repairs were judged on, so the stage's own extraction of
``9_eco.odb`` (all nets annotated) reads worse than the repair estimate:

==================================== ============ ============
figure, flow extraction of 9_eco     base         narrowed
==================================== ============ ============
setup WNS at SS (ps)                 -116.0       -117.3
failing setup endpoints              93           113
hold WNS at FF (ps)                  -11.1        -48.3
failing hold endpoints               9            523
pins over the slew limit             85           99
cells                                67,436       63,947
hold buffers                         2,513        9,788
==================================== ============ ============

A second round of the stage on sign-off's extraction of ``9_eco.odb`` would
repair against the wiring that stays, but it was not run, since a round and
its full route take about 45 minutes and the sign-off run another 80.

Second round
------------

The first round judges its repairs on wiring that its own route from guides
then replaces. The second round (``flow/eco2.tcl``, ``flow/eco2_route.tcl``)
therefore reads sign-off's extraction of ``9_eco.odb``, splits clock leaves
over 65 ps at SS, repairs slew and capacitance with a 10% margin, setup at
SS and hold at FF (keeping 10 ps of setup), legalizes only new and resized
cells, and removes the wires of the nets that it changed. The other nets keep
their wires, and ``eco2_route.tcl`` routes the rest in a session of its own.
When the router stops on a pin without access (DRT-1231), the pin's net is
listed in ``eco2_retry_nets.txt`` and the route starts again with that net
cleared too, up to five times.

The round was first tried on a copy of the run 6 base layout (``9_eco.odb``
with the SPEF of full sign-off run 4) in ``build/eco2dev``, with 8 threads::

   env OUTPUT_DIR=build/eco2dev/base ECO2_INPUT=.../run6/base/9_eco.odb \
     ECO2_PARASITICS=.../run6/base FLOW_SDC=dev.sdc openroad -threads 8 -exit flow/eco2.tcl

``dev.sdc`` sources ``constraints/flow.sdc`` and lifts the new fanout limit,
which the run 6 layout was not built to. The first attempt of the route
stopped after 4.7 minutes on
``u_ingress/g_entry[10].data[497]$_DFF_P_/SE`` (net ``net3101``, a scan
enable branch of 30 loads, untouched by the round), beside a slew buffer that
the round had put into the same header buffer entry. With that net cleared
the route ended after 18.3 minutes with 0 markers.

==================================== ============= =============
figure, base outline of run 6        before        after round 2
==================================== ============= =============
setup WNS at SS (ps)                 -116.0        -24.3
setup TNS at SS (ps)                 -1,959.7      -729.6
failing setup endpoints              93            75
hold WNS at FF (ps)                  -11.1         -11.6
pins over the slew limit             85            0
cells added, resized, Vt swapped     --            35, 14, 15
nets routed again                    --            106
==================================== ============= =============

"Before" is the flow's extraction of ``9_eco.odb`` and equals full sign-off
run 4 for setup. "After" is the flow's extraction of the routed result, which
read -26.1 ps in the repair estimate, so the kept wiring held the estimate.
The hold misses are the ``punt_ready`` paths into the punt macros' address,
which the RTL of DR-26 removes. This trial was not signed off, since its RTL
is the one before DR-26.

Run 7
-----

Run 7 took both outlines of the DR-26 RTL through both rounds in the flow
(``make gds gds-narrow``, 8 threads a stage). Every figure is the flow's
extraction with ``|`` as divider, with every loaded net annotated. The
"before" column of the first round is sign-off's extraction of
``8_route.odb``.

==================================== =============== ===============
figure                               base            narrowed
==================================== =============== ===============
setup WNS / TNS at SS, route (ps)    -27.5 / -1,498  -38.2 / -297
failing setup endpoints              177             29
hold WNS at FF (ps), failing         -29.5, 384      -7.9, 62
pins over the slew limit             35              71
first round: estimate after repair   -19.4 / -26     -5.6 / -10
first round: cells added, resized    1,316, 20       627, 9
first round: route from guides       35.8 min, 0     35.2 min, 0
after the first round (ps)           -14.1 / -331    -16.4 / -263
failing setup endpoints              72              37
hold WNS at FF (ps), failing         -21.2, 140      -5.5, 8
pins over the slew limit             13              15
second round: estimate after repair  -19.4 / -28     -13.5 / -27
second round: cells added, resized   767, 10         129, 10
second round: nets routed again      1,558           269
second round: route, markers         17.9 min, 0     17.3 min, 0
after the second round (ps)          -16.2 / -334    -20.0 / -99
failing setup endpoints              60              14
hold WNS at FF (ps), failing         -12.4, 34       -3.9, 1
pins over the slew limit             2               13
hold cells, at SRAM pins             8,837, 155      12,672, 88
==================================== =============== ===============

The hold cell counts were taken at every level of the hierarchy by the
finish stage of this run. Its other stage reports were written before the
stage report's own count was fixed, so their ``hold_buffers`` lines count
top-level cells only (2,475 in the base outline). The layout does not depend
on either count.

Neither route of the second round stopped on DRT-1231, so no net was
cleared. Most of the cells that both rounds add in the base outline are HB4
hold cells (1,292 of 1,316 in the first round and 713 of 767 in the second),
where the worst hold misses are the header buffer's data legs into the punt
macros' write data. In this run's tree the punt macros are
clocked 88 ps after the header buffer entries at SS (578 against 490 ps at
global route) and 55 ps after them at FF, while the write data's setup comes
from the late punt list registers with a few picoseconds to spare, so hold
can be bought only on the data legs, one entry at a time. The second round's
setup estimate in the base outline (-27.8 ps TNS) did not hold once its 1,558
nets were routed (-333.5 ps); its repairs added hold cells whose own wires
were estimated from placement. The slew misses left after the second round
are small (7.1 ps over at worst in the base outline, 24.9 ps in the narrowed
one, on ``place13022/A``), on nets whose drivers repair_design did not
change although they were over the limit before the round.

Leaf split by place
-------------------

Both rounds grouped a slow leaf's sinks by y alone. The narrowed outline's
first round thereby made ``clkleaf_eco_1_0`` with six sinks 206.5 um apart
(half perimeter), and the second round, which found it slow, hung the same
six on one more buffer, which gave the 185.3 ps at TT of full sign-off run
5. After run 7 the split halves a group across the longer side of its box
until it holds at most six sinks within 40 um. A dry run of the new grouping
on the narrowed outline's ``9_eco.odb`` of run 7 (grouping only, no cell
inserted) split that net into groups of 31.9, 0 and 2.9 um and
``clkleaf_eco_4_0`` (121.2 um) into groups of 6.9, 0 and 0 um, and left the
12-sink leaves of the tree at two groups of six, as before. The new grouping
has not yet been run in a layout.

Run 8
-----

Run 8 took both outlines of the same RTL and netlist (commit a705cc4)
through the flow again from the clock tree, since the stage report script,
an input of every stage from the tree on, had changed. The clock tree,
global route and detailed route came out as in run 7, figure for figure
(base: -47.5, -68.0 and -27.5 ps), so the flow repeats at a pinned thread
count. From the first ECO round on the run has:

- the leaf split by place (above), now run in a layout: 2 nets split in the
  base outline's first round and 8 in the narrowed one's, widest group
  6.9 um; the second rounds found no slow leaf. The first attempt stopped
  in the split (``insert_buffer gave no cell for clkleaf_eco_0_1``): a new
  buffer inside a module with a bracketed name is not found by its full name
  in the block, so the split now takes the cell from ``sta_to_db_inst``.
- in the second round (commits dcf6acf to 97dca04, ``flow/eco2_procs.tcl``):

  - the punt list clock gates balanced. In run 7, ``g_list[1]`` and
    ``g_list[2]`` hung one buffer (``u_punt/delaybuf_15``) below lists 0
    and 3, 41 ps later at SS, and list 2's select path set the setup miss
    at the punt macros' write data. ``balance_gate_group`` moves a gate's
    clock pin up its buffer chain to the net that brings it nearest the
    earliest gate without going below it (base: both gates to
    ``clknet_leaf_4_core_clk``, 418.9 -> 392.7 ps estimated; narrowed: the
    four gates lie within 2 ps, none moved). The estimator then holds the
    changed nets as invalid and the next repair stops on EST-0104, so every
    net is estimated again, sign-off's extraction is read again and the two
    nets take a placement estimate. Without a timing update at that point, a
    trial's repair_design saw 29 slew misses instead of 45 and its setup
    repair started from -43.8 ps instead of -10.7 ps, so the update is part
    of the step.
  - setup by Vt swaps alone. Each cell on a failing path at SS goes from
    LVT to SLVT; a swap keeps every pin shape, so its nets keep sign-off's
    extraction. repair_timing -setup is not run in this round any more: on
    run 7's base first-round database with the gate move, it took the
    estimate from -10.7 to -19.4 ps (a resized driver's net, estimated
    again, lost 12 ps at the state macros).
  - hold on side branches. repair_timing -hold puts its delay at the driver
    of a failing pin, and stopped in run 7 where that driver also carries a
    path with no setup to spare (the header buffer entries and the punt list
    select into the same write data pins). ``repair_hold_side_branches``
    puts an HB cell at the first pin of the failing path, counted from the
    launching register, whose SS setup slack covers 2.5 times the need plus
    10 ps; repair_timing -hold then takes what is left.
  - slew at far loads: drivers of pins over 300 ps are resized to the next
    drive, up to three steps, and a net still over then gets a BUFx12f
    halfway to its far half of loads. A first version put a BUFx6f beside
    the driver, which behind a BUFx24 weakened the long wire and lost 30 ps
    at the state macros in a trial; that version was not run in a layout.
  - the SDC read after sign-off's extraction. Its port budgets follow the
    registers' mean clock arrival, which ``sdc.tcl`` measures when the SDC
    is read; read before the extraction, it measured without wires, and the
    flow saw the narrowed outline's ``scan_in[5]`` to
    ``u_config/table_address[9]/SI`` met by 0.6 ps where sign-off run 5 read
    -13.8 ps (-14.3 ps with the SDC read after the extraction). The first
    round and the route stages' own reports still read the SDC first.

Trials in a scratch folder, on run 7's and run 8's first-round databases
with their sign-off extraction, that were not taken: repair_timing -setup
after the gate move (above); moving late launching flops up their clock
chain, up to two steps within the setup slack at their own inputs
(``u_session/s10_forward`` and three header buffer issue registers moved by
43 to 73 ps, worst setup -16.0 -> -21.6 ps, the issue registers landing on a
trunk net); one step for each failing launcher on run 8's final databases
with the flow's extraction (base: ``s10_forward`` moved 43.4 ps earlier and
``u_parser/cfg_opcode[7]`` 30.2 ps, worst setup -9.7 -> -19.8 ps once the
changed clock nets took a placement estimate in place of their extraction;
narrowed: ``refresh_valid[3]`` needed 30.7 ps and one step gave 129.2 ps, so
nothing moved). A clock net that loses its extraction for an estimate moves
every sink on it, so a clock pin move is judged only where the nets are
small, as for the punt list gates.

==================================== ================ ==============
figure, flow's extraction            base             narrowed
==================================== ================ ==============
route (ps)                           -27.5 / -1,498   -38.2 / -297
first round: estimate after repair   -19.4 / -26      -5.6 / -8
first round: cells added, resized    1,304, 20        646, 9
first round: route from guides       28.8 min, 0      28.5 min, 0
after the first round (ps)           -18.7 / -149     -23.7 / -158
hold WNS at FF (ps), failing         -23.3, 171       -11.4, 15
pins over the slew limit             11               17
second round: gates moved            2                0
second round: Vt swaps               76               58
second round: far-load slew          8 resized        8 resized,
                                                      2 repeaters
second round: side-branch hold cells 934              38
second round: repair_timing -hold    393 cells        164 cells
second round: estimate after repair  -9.7 / -14       -10.3 / -19
second round: nets routed again      2,995            542
second round: route, markers         17.8 min, 0      16.8 min, 0
after the second round (ps)          -9.7 / -14       -25.7 / -33
failing setup endpoints              4                5
hold WNS at FF (ps), failing         +0.7, 0          +4.2, 0
pins over the slew limit             0                0
cells, hold cells (SRAM pins)        65,116, 8,615    68,388, 12,794
                                     (155)            (87)
==================================== ================ ==============

The first round's column "route" is sign-off's extraction of
``8_route.odb``. In the base outline the worst setup path after the second
round is ``u_session/s10_forward`` into state macro 0's write data
(-9.66 ps), on an all-SLVT path, with the macro clocked 46 ps before the
flop at SS. In the narrowed outline the second round's estimate did not hold
on one path: ``u_session/refresh_valid[3]`` (clocked at 604 ps at SS, the
state macro at 415 ps) into state macro 0's ``addr_in[9]`` read -10.3 ps in
the estimate and -25.7 ps routed.

Full sign-off run 6 on these layouts (``signoff.rst``) read setup -9.7 ps
(4 endpoints) and hold met (+0.7 ps at FF) in the base outline, and setup
-25.7 ps (5 endpoints) and hold met (+4.2 ps) in the narrowed one, with no
pin over the slew limit in either and the clock pin slew met in both.

Run 9
-----

Run 9 took both outlines' run 8 databases through the second ECO round
again (commit 86ddcec); everything up to the first round's route is run 8's.
The round now clocks a macro later where its write side misses setup from
registers (``delay_early_macros`` in ``flow/eco2_procs.tcl``): a buffer goes
between the macro's own clock buffer and its clock pin (25 fF), and is made
weaker one drive at a time, from BUFx8 to BUFx2. The strongest drive that
meets the write side with 5 ps in hand is kept, or the weakest that keeps
40 ps on the read side, the hold of the macro's inputs at FF above -5 ps
(hold repair follows) and the clock pin's slew at SS within 65 ps; where
even a BUFx8 breaks one of them, the buffer is taken out again. Only the
macro's own short clock net and the new one change, so the tree's nets keep
their wires and extraction. ``insert_buffer`` names the new cell in the
load's module with a number appended, so the step takes the cell that it
returns; two first attempts in a scratch folder stopped on looking it up by
name.

==================================== ================ ==============
figure, flow's extraction            base             narrowed
==================================== ================ ==============
macros clocked later                 5 (BUFx8 each,   3 (two BUFx8,
                                     about 24 ps)     one BUFx4f)
state macro 0: write side before,    -9.7, +11.9 ps;  -23.7, +5.6 ps;
after (estimate); hold at FF after   +4.0 ps          +0.5 ps
punt macros                          left: a BUFx8    write side met
                                     took their hold
                                     from -24.6 to
                                     -39.5 ps
second round: Vt swaps               69               51
second round: side-branch hold cells 940              41
second round: repair_timing -hold    412 cells        57 cells
second round: estimate after repair  +0.4 / 0         +4.2 / 0
second round: nets routed again      3,061            560
second round: route, markers         13.2 min, 0      12.2 min, 0
after the second round (ps)          -0.0 / -0.0      -2.0 / -2.0
failing setup endpoints              1                1
hold WNS at FF (ps)                  +0.5             +4.2
cells, hold cells (SRAM pins)        65,149, 8,637    68,397, 12,797
                                     (155)            (87)
==================================== ================ ==============

The base outline's last endpoint, ``u_lookup/key[43]`` from
``u_parser/cfg_opcode[7]``, had 5 ps or more in the round's estimate, so its
LVT cells were not swapped, and it came out of the incremental route at
0.0 ps. In the narrowed outline state macro 0's ``addr_in[9]`` from
``u_session/refresh_valid[3]`` read +5.6 ps in the estimate and -2.0 ps
routed. The round therefore swaps Vt on paths within 15 ps from commit
f9c6b93 on (run 10). Full sign-off run 7 on these layouts: ``signoff.rst``.

Run 10
------

Run 10 took both outlines from the clock tree again, with the tree stage's
split of long trunk nets and its late repeater branches joined further up
(``clock_tree_closure.rst``, Run 10), through both ECO rounds. The second
round has three changes over run 9 (commits f9c6b93 to f51510d):

- ``find_timing_paths`` takes its slack bound in ps, the user's unit. The
  hold side-branch and Vt swap steps gave their margins in seconds, so in
  runs 8 and 9 they saw only negative slack: the 5 ps margins came to
  nothing, which is why run 9's ``u_lookup/key[43]`` (0.0 ps routed) kept
  its LVT cells. A first start of run 10 with the old bound swapped 14 cells
  and stopped at +5.0 ps estimated; it was stopped in the route and started
  again.
- Vt swaps on paths within 15 ps: the incremental route moved paths by up
  to 8 ps from the round's estimate in run 9.
- A later macro clock may take the macro's input hold at FF to -15 ps (was
  -5 ps) for the hold repair after it: with -5 ps, the narrowed punt macro 0
  stopped at a write side of -12.5 ps.

==================================== ================ ==============
figure, flow's extraction            base             narrowed
==================================== ================ ==============
route (ps), sign-off's extraction    -45.1 / -10,983  -42.2 / -2,079
hold WNS at FF (ps) after the route  -21.2            -17.3
first round: cells added, resized    356, 91          526, 33
first round: estimate after repair   -9.0 / -10       +0.2 / 0
first round: route from guides       23.5 min, 0      23.8 min, 0
after the first round (ps)           -16.7 / -306     -30.9 / -739
hold WNS at FF (ps), failing         -4.3, 41         +3.2, 0
pins over the slew limit             19               12
second round: gates moved            2                0
second round: macros clocked later   6                5
second round: far-load slew          8 changes        10 changes
second round: Vt swaps               69               446
second round: side-branch hold cells 23               68
second round: estimate after repair  +12.7 / 0        +2.1 / 0
second round: nets routed again      127              268
second round: route, markers         15.6 min, 0      15.5 min, 0
after the second round (ps)          +9.9 / 0         +3.8 / 0
hold WNS at FF (ps), failing         +5.2, 0          +1.3, 0
pins over the slew limit             0                0
cells, hold cells (SRAM pins)        61,578, 5,970    61,916, 6,139
                                     (156)            (5)
==================================== ================ ==============

The route left the punt macros' write data as the worst class in the base
outline (192 of 509 failing endpoints at -45.1 ps). The second round clocks
both punt macros, both state macros 0 and 1 and two lookup macros later,
and every path then meets at the flow's extraction. Against run 9, the base
outline has 3,571 fewer cells and 2,667 fewer hold cells, and the narrowed
outline 6,481 and 6,658 fewer: the balanced register tree needs far less
hold repair (hold buffers at the tree stage: 5,608 and 5,565, against 5,414
and 11,952 in run 8).

Run 11
------

Run 11 took both outlines from run 10's first-round databases
(``9_eco.odb`` and sign-off's extraction of it) through the second round
again, with two changes (commit 199bac6); everything up to the first round
is run 10's.

- Port register skew. Sign-off holds every register on a port path within
  44.4 ps (5% of the period) of the mean clock arrival of all the clock's
  registers, at each corner, and full sign-off run 8 read 45.8 ps (base,
  31 registers early) and 44.6 ps (narrowed, ``u_ingress/in_valid`` late) at
  SS. The round now measures each register's arrival with the SDC helper's
  own measure (``::clock_arrival::at_vertex`` and ``mean_clock_arrival``),
  which gave sign-off run 8's figures to the tenth of a ps on run 10's
  layouts; the pin property ``arrival_max_rise``, which the clock tree
  stage's estimate and the round's macro step use, read up to 30 ps more on
  the same pins. A port register more than 36 ps late at SS or FF is moved
  to a leaf of the same tree within 30 um whose registers stand within
  20 ps of the mean, and kept there where it and the port registers of both
  leaves then stand within 36 ps. A leaf with port registers more than
  36 ps early, or the highest net above it whose port registers all stand
  more than 26 ps early and whose subtree holds no macro clock, gets a
  buffer at its driver, made weaker one drive at a time until its port
  registers come within 36 ps (``eco2_port_skew.rpt``). The 8 ps left to
  the limit is for the routing of the changed nets. A first form moved a
  late leaf's buffer one level up (``clkbuf_leaf_15`` from
  ``clknet_2_0_0`` to ``clknet_1_0_1`` in the narrowed outline); the two
  trunk nets then took placement estimates, the round read
  ``u_punt/room_used[4]`` 45.4 ps late and setup at -45.6 ps before repair,
  and that start was stopped before its route. A second trial read the
  arrivals without a timing update and saw no step change anything.
- Clock leaf split at 56 ps at SS (was 65 ps). The wire sets most of a long
  leaf's slew, and one RC set serves every corner, so slew at TT is little
  below that at SS: run 10's narrowed ``u_punt/answer_bytes[20]`` read
  60.8 ps at SS and 60.0 ps at TT in sign-off run 8, against the limit of
  60 ps at TT.

==================================== ================ ==============
figure, second round                 base             narrowed
==================================== ================ ==============
port registers, worst at SS/FF       -46.5 / -42.5    +45.7 / +28.4
before (round's estimate, ps)
late registers moved                 0                1
early leaves or subtrees buffered    7                4
port registers, worst after (ps)     34.1             38.8
clock leaves split (over 56 ps)      1                2
macros clocked later                 10               7
Vt swaps                             68               446
side-branch hold cells               38               60
estimate after repair (ps)           +12.7 / 0        +2.2 / 0
hold WNS at FF, estimate (ps)        +5.2             +5.0
cells added, resized                 92, 4            155, 2
nets routed again                    178              283
route, markers                       21.8 min, 0      14.4 min, 0
after the route, flow's report       +11.5 / 0        +5.5 / 0
hold WNS at FF (ps), failing         -3.0, 7          +1.2, 0
cells                                61,606           61,922
==================================== ================ ==============

In the base outline the buffered nets are six leaves under the split
trunks (``clknet_leaf_0``, ``_17``, ``_26``, ``_27``, ``_30`` and ``_35``
of ``core_clk_regs``) and ``clknet_leaf_15_core_clk``, the leaf above the
verdict output gate, whose 112 port registers stood 41.8 to 46.5 ps early:
the step went up through the gate, since every port register below it was
early. Every first step (BUFx24) already brought its registers within
36 ps. In the narrowed outline ``u_ingress/in_valid`` moved 10.5 um to
``clknet_leaf_19_core_clk_regs`` (+45.7 -> +16.6 ps at SS), and four
leaves got a buffer. ``u_core_reset_sync/meta`` stays at +38.8 ps
(estimate): no leaf within 30 um stood near enough the mean.

The base outline's second round ran first on a revision of the step that
moved late leaves instead of registers; it found no late register there,
and the committed revision wrote the same ``9_eco2_unrouted.odb``, byte for
byte, so the route and the later stages stand. In the narrowed outline a
route process of the stopped first start kept running and wrote its
``9_eco2.odb`` after the run's own route had finished and ``finish`` had
read it; ``finish`` had taken the run's own database (61,922 cells against
the stopped start's 61,972), and the route and later stages were run again
to make the build folder consistent: that route (14.4 minutes) wrote the
same database, so ``finish`` found its input unchanged and the signed-off
layout stands.

The flow's report after the base route read hold at FF -3.0 ps on seven
``u_ingress/in_data`` registers from ``hdr_data``, where sign-off read
+19.6 ps on the worst of them (``in_data[271]``) and +3.8 ps worst overall
(a scan hop). The flow's report reads both corners in one session, and
sign-off one corner a session; the port budgets follow the register that
``at_mean_arrival`` picks in each, which may differ. That cause was not
checked further: sign-off's figure is the one that counts, and the round
had repaired hold on its own estimate (+5.2 ps) before the route.

Full sign-off run 9 (``signoff.rst``) read port skew 34.8 ps base and
35.6 ps narrowed at SS, met at every corner, and the narrowed clock pin
slew at 51.2 ps at TT.
