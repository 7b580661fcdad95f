brownbul_pse integration notes
==============================

``brownbul_pse`` is one slice of the PPPoE session termination engine, a
hard block in ASAP7 that runs at 1.125 GHz. It takes frame headers from the
port parser on its west edge, returns verdicts to the traffic manager on its
east edge and sends punt messages to the host-path block on its north edge.
Clocks, resets and scan enter on the south edge. The adjacent slice lies to
the south. The same netlist is delivered in two outlines, the base one and a
narrowed one that gives up a strip along the north edge. What is seen at the
ports is specified in *brownbul_pse interface*. These notes give what the
chip needs around the block.

These notes describe release 1.1 (commit 815bcb2): the layouts of run 15,
built from an empty folder, on the kit's unchanged state memory abstract.
Release 1.1's configuration unit refuses every INSERT while the four stash
entries are in use, however empty the key's buckets, so it should not go
into a chip; commit 908e92e fixes the rule (*brownbul_pse interface*,
Insert and relocation), and run 23's layouts carry the fix. Of these, the
base outline has views (``make views-base``) and its release run fails on
M4.W.5 alone; the narrowed outline misses hold by 7.1 ps at FF and has no
views. No release carries the fix yet, and the figures below are release
1.1's.
Neither outline is signed off or DRC-clean: both break deck rule M4.W.5 at
the same 24 nm M4 bars of the 368 state memory pin vias (DR-25; see State
memory pins). The base outline passes every other check, and its release
run fails on that item alone. The narrowed outline's SIGNOFF PASS in full
sign-off run 14 and under ``signoff run --release`` came from DRC window
samples that drew no pin row; the bars are there, and foundry DRC would
stop its GDS as it would the base one's. The views
figures below are those of run 15's layouts.
The items that concern the chip are listed under Known weaknesses. Figures
named "run 2", "run 10", "run 12" or "run 14" below come from those
sign-off runs' reports, and "run 15 layouts" are release 1.1's. Figures
named "views" come from ``make views`` on the layouts that they name.

Hand-off views
--------------

``make views`` writes the views of each outline into ``build/views/base``
and ``build/views/narrow``.

=================================== ===================================================
file                                contents
=================================== ===================================================
``brownbul_pse.gds``                layout, with the 14 SRAMs as empty cells because
                                    the kit has no layout for them
``brownbul_pse.lef``                abstract with every pin, and M1 to M9 blocked over
                                    the whole block
``brownbul_pse_*_SS.lib``           timing model at SS (0.63 V, 100 C), mode ``func``
``brownbul_pse_*_FF.lib``           timing model at FF, mode ``func``
``brownbul_pse.v``                  final flat netlist, with taps and fill
``brownbul_pse_SS.spef``            parasitics of the final layout, SS
``brownbul_pse_FF.spef``            the same extraction, since the kit has one set of
                                    RC rules
``brownbul_pse_func.sdc``           constraints of the functional mode
``brownbul_pse_shift.sdc``          constraints of scan shift
``brownbul_pse_pins.csv``           pin name, direction, layer, x and y of the pin
                                    centre and edge, in um
``brownbul_pse_state_pin_bars.csv`` the M4 bar of each state memory pin via
                                    (see State memory pins), in um
=================================== ===================================================

The timing models were written with one corner loaded in each session and
from the functional constraints without their driving cell, so that no port
driver is counted into the arcs. The model writer sets the derates aside, so
the arcs carry no OCV, and the chip applies its own. The models cover the
functional mode only. ``scan_en`` has no arc in them because it is held at
0 there. The resets have no hold arc, and the 16 constant verdict bits
(``verdict_data[14:0]`` and ``verdict_data[111]``) have no arc.

The mode SDCs state the port budgets against the register whose clock
arrives nearest the mean at SS. Sign-off picks that register at each corner,
so at FF the SDC's reference can sit slightly off that corner's mean.

The SPEF is read with ``brownbul_pse.v`` and gives parasitics for every
loaded net. Five cloned clock gates have a slash in their flat name, and a
session that reads the block from its OpenROAD database instead of the
netlist does not find their nets in the SPEF.

Clocks
------

Insertion delay is the mean clock arrival at the block's registers from its
clock pin, with the ``BUFx4_ASAP7_75t_R`` driver that sign-off puts on the
pin (run 2). The SRAMs are clocked from the register tree and are not
counted in the mean.

============ ======= ============ ========= ========= ========= =============
clock        period  pin          SS        TT        FF        relation
============ ======= ============ ========= ========= ========= =============
``core_clk`` 888 ps  south, M7,   448.6 ps  348.2 ps  292.5 ps
                     x = 337.360
``tref_clk`` 3.2 ns  south, M7,   55.5 ps   41.1 ps   33.1 ps   asynchronous
                     x = 514.576                                to core_clk
============ ======= ============ ========= ========= ========= =============

With an ideal edge at the pin, as in the timing models, the mean arrival of
``core_clk`` is 424.4 ps at SS and 293.3 ps at FF in the base outline and
444.2 ps and 304.4 ps in the narrowed one, and that of ``tref_clk`` 45.3 ps
and 28.4 ps in both (views of release 1.1, the run 15 layouts). The table above is from run 2, with the
driver on the pin. In release 1.1's layouts, with the driver on the pin and
sign-off's extraction, the registers' arrival spreads from 415.0 to 695.5 ps
at SS and from 266.1 to 425.3 ps at FF in the base outline, and from 427.1
to 661.1 ps and 280.1 to 414.1 ps in the narrowed one (``make
clock-census``). The latest are the 16 registers behind the clone of the
parser's clock gate.

Every port budget below counts from the mean arrival. The chip's tree must
therefore bring the ``core_clk`` edge to the port registers of the port
parser, the traffic manager and the host-path block at the time that the
block's own registers see it, that is one insertion delay after the block's
pin. The block's 27 ps setup and 8 ps hold uncertainty are its own, and the
chip's jitter and skew towards the neighbours come on top.

In scan shift both clocks run at 10 ns. The shift simulation drives them in
phase, and no chain mixes them.

Ports and budgets
-----------------

In ``func`` each input is driven by ``BUFx4_ASAP7_75t_R`` and each output
drives 5 fF. A neighbour must drive every input at least as strongly and
load no output with more. The external delays are those of the
specification's limits.

============================== ===== ===== ======== ======== ================
ports                          edge  dir   external inside   neighbour must
============================== ===== ===== ======== ======== ================
``hdr_valid``, ``hdr_data``,   west  in    360 ps   501 ps   launch within
``hdr_len``, ``hdr_port``                                    360 ps of the
                                                             mean edge
``hdr_credit``                 west  out   400 ps   461 ps   capture within
                                                             400 ps
``verdict_valid``,             east  out   400 ps   461 ps   capture within
``verdict_data``                                             400 ps
``verdict_ready``              east  in    400 ps   461 ps   launch within
                                                             400 ps
``punt_valid``, ``punt_data``, north out   445 ps   416 ps   capture within
``punt_last``                                                445 ps
``punt_ready``                 north in    445 ps   416 ps   launch within
                                                             445 ps
``scan_in[7:0]``, ``scan_en``  south in    360 ps   501 ps   launch within
                                                             360 ps
``scan_out[7:0]``              south out   400 ps   461 ps   capture within
                                                             400 ps
``scan_in[8]``                 south in    360 ps   2,813 ps launch within
                                                             360 ps of
                                                             ``tref_clk``
``scan_out[8]``                south out   400 ps   2,773 ps capture within
                                                             400 ps of
                                                             ``tref_clk``
``core_rst_n``, ``tref_rst_n`` south in    none     888 ps   see Resets
============================== ===== ===== ======== ======== ================

"Inside" is the period of the port's clock less the external delay and the
27 ps setup uncertainty. Every minimum external delay is 0, so an input may
change right at the mean edge, and the capture of an output may need no hold
beyond that edge. In ``shift`` every port has 2 ns of external delay against the
10 ns clock. Each output leaves from a register next to its pin, and the
header inputs enter one. ``punt_ready`` ends on flops only (DR-26 of
*brownbul_pse design review*).

The timing models give the same budgets at the pin. Clock to output is at
a 5 fF load, and setup and hold are relative to the clock edge at the
block's pin. The tables below were printed by ``scripts/port_arcs.py`` from
the views of release 1.1, the run 15 layouts (the worse of rise and fall for
each pin, the range over the pins of a group). The models themselves are the reference.

Base outline:

================= =================== =================== ============
ports             SS                  FF                  arc
================= =================== =================== ============
header in         -228.0 to -108.8 ps -196.6 to -137.7 ps setup
header in         195.8 to 302.5 ps   177.1 to 229.4 ps   hold
``hdr_credit``    695.7 ps            454.9 ps            clock to out
verdict out       637.7 to 772.0 ps   416.2 to 533.1 ps   clock to out
``verdict_ready`` -144.5 ps           -104.2 ps           setup
``verdict_ready`` 319.7 ps            229.6 ps            hold
punt out          543.0 to 670.6 ps   343.8 to 411.3 ps   clock to out
``punt_ready``    -110.4 ps           -97.0 ps            setup
``punt_ready``    308.4 ps            215.6 ps            hold
================= =================== =================== ============

Narrowed outline:

================= =================== =================== ============
ports             SS                  FF                  arc
================= =================== =================== ============
header in         -252.9 to -118.5 ps -210.7 to -143.9 ps setup
header in         206.7 to 329.3 ps   184.3 to 244.3 ps   hold
``hdr_credit``    742.8 ps            494.3 ps            clock to out
verdict out       692.4 to 838.9 ps   453.9 to 581.8 ps   clock to out
``verdict_ready`` -163.8 ps           -108.9 ps           setup
``verdict_ready`` 323.3 ps            214.8 ps            hold
punt out          594.5 to 728.9 ps   383.8 to 441.7 ps   clock to out
``punt_ready``    -129.8 ps           -117.0 ps           setup
``punt_ready``    329.8 ps            240.3 ps            hold
================= =================== =================== ============

The hold figures are large because the clock reaches the input registers
one insertion delay after the pin. A chip tree balanced as above delays the
neighbour's launch by the same amount.

Resets
------

``core_rst_n`` and ``tref_rst_n`` are active low and asynchronous at the
pins. Each enters a two-flop synchronizer in its own domain and then acts
synchronously, since no ASAP7 scan flop has an asynchronous reset. Inside the
block each pin is held to one core period up to its synchronizer, and no hold
check applies there.

============== ============================== ================================
reset          minimum length                 after release
============== ============================== ================================
``core_rst_n`` 8 ``core_clk`` cycles, with    the eight banks are cleared in
               the clock running              256 cycles, then 12 credits
                                              return on ``hdr_credit``, one
                                              per cycle
``tref_rst_n`` 4 ``tref_clk`` cycles, with    the refill time advances again
               the clock running
============== ============================== ================================

The sequence at power-up is the same as after any core reset:

#. Both clocks run and both resets are asserted for at least their minimum
   length. They may be released in either order.
#. While the core reset and the table clear last, ``hdr_credit``,
   ``verdict_valid`` and ``punt_valid`` are low and ``hdr_valid`` is
   ignored.
#. The port parser's credit count must be cleared by the same core reset,
   because the block returns exactly its 12 credits afterwards.
#. The first frame may be sent in the cycle after the first credit returns.

A core reset alone loses the frames in the buffer and any beat on the
verdict or punt port, and the host path must discard a punt message of which
it holds fewer than three beats. A time-reference reset alone stops the
refill time while the core keeps running. *brownbul_pse interface*, section
Resets, gives the full effect of each.

Scan
----

Scan is full, in 9 chains of SDFH flops, and is shifted at 100 MHz with
``scan_en`` high. Chains 0 to 7 hold the ``core_clk`` registers and chain 8
the three ``tref_clk`` registers. Every clock gate has its test enable on
``scan_en``, so the gated registers are clocked during shift. The SDFH cell
has only a QN output, so data inverts at every flop, and a chain of odd
length returns its pattern inverted. Both outlines use the chains stitched in
the base outline.

======== ============ ========== ===============
chains   clock        length     pattern returns
======== ============ ========== ===============
0 to 6   ``core_clk`` 1,424 each uninverted
7        ``core_clk`` 1,423      inverted
8        ``tref_clk`` 3          inverted
======== ============ ========== ===============

The shift simulation of the final netlist holds both resets asserted and
the functional inputs idle, and shifts one bit into every chain on each
rising edge. Each chain gave its pattern back after its length, in both outlines
(``make own-checks``, run 15 layouts). In functional operation ``scan_en``
must be held low. Only the shift is checked. The block comes with no
capture patterns.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are pins on the block's M9 straps, 35 of each net,
1.6 um wide, with one pair every 21.6 um across the block. The straps run
the height of the core (y = 1.071 to 150.129 um in the base outline). The
abstract blocks M9 over the whole block, so the chip's grid must connect to
every strap and routes no wire of its own over the block.

Sign-off computes the static drop with every strap of a rail held at the
ideal supply, so the chip's own drop down to the M9 straps comes on top. The
block's limit is 3% of the 0.7 V supply (21 mV) per rail, and the chip must
budget its grid so that both drops together stay within the chip's own
limit. The grid below M9 is an M8 mesh of 1.6 um straps, M7 landings, M5 and
M6 straps over the logic, macro grids on the SRAMs' M4 bars, and the rails
on M1 and M2.

============================================ ======================== ===========
figure                                       value                    run
============================================ ======================== ===========
power at TT on the sustained workload        92.2 mW, estimate        run 14
static drop, ``VDD``                         0.91%                    run 14
static drop, ``VSS``                         0.96%                    run 14
============================================ ======================== ===========

The SRAM power in that analysis is 3 mW per 256x256, 2 mW per 2048x39 and
1 mW per 64x256, which are estimates.

Pin placement
-------------

=========== ===== ====== ========================== ==============================
pins        count layers base outline (um)          narrowed outline
=========== ===== ====== ========================== ==============================
west        532   M4, M6 x = 0.120,                 the same
                         y = 3.084 to 54.032
east        130   M4, M6 x = 746.808,               the same
                         y = 41.340 to 90.832
north       259   M5, M7 y = 151.080,               y = 132.450, x, order and
                         x = 19.644 to 102.204      pitch the same
south       23    M5, M7 y = 0.120,                 the same
                         x = 41.100 to 540.048
``VDD``,    35    M9     straps over the block      the same x, shorter straps
``VSS``     each
=========== ===== ====== ========================== ==============================

The base die is 746.928 x 151.200 um around a core of 744.768 x 149.040 um.
The narrowed outline gives up the north eighth of the core height, 18.630 um,
so its die is 746.928 x 132.570 um and its core 744.768 x 130.410 um. Its
west, east and south edges and every pin on them keep their coordinates
exactly. The north edge and its pins move down by 18.630 um, and each north
pin keeps its x, so their order and pitch are unchanged. The neighbour to the
north sees the same pins 18.630 um lower.

``make compare-pins`` holds the two outlines to these rules pin by pin, on
their final databases. On the run 15 layouts it passed: 532 west, 130 east
and 23 south pins unmoved and 259 north pins 18.630 um lower, in the same
order and at the same pitch.

Figures that rest on typical SRAM views
---------------------------------------

The kit's SRAMs (``fakeram7_256x256``, ``fakeram7_2048x39``,
``fakeram7_64x256``) have a typical Liberty view only, which is used at
every corner. These figures are therefore estimates:

- the block's internal setup and hold slack on paths into or out of the
  SRAMs, among them the worst setup path of run 2,
- the power and the IR drop.

Insertion delay, the clock to output of every output, and the setup and hold
of every other input do not pass through an SRAM.

State memory pins
-----------------

The four state memories (``fakeram7_2048x39``, S0 to S3 in
``u_session/g_state[0..3].u_state/u_ram``) stand rotated, so their 24 nm
square M4 pins lie on the edge that faces the channel between them. Release
1.1 keeps the kit's abstract unchanged and reaches every signal pin with a
block via of its own at the pin's centre: a 24 x 120 nm M4 bar from the pin
out of the macro, which with the pin meets M4's minimum area, a V4 cut
24 nm outside the edge, and M5 back to the pin's centre (``state_pin_north``
on a north edge, ``state_pin_south`` on a south edge). The memory's M4 within
its outline is touched only on the pin square. ``make own-checks`` holds
every one of the 368 signal pins of each outline to this
(``state_pin_contact``).

The bar is narrower than the flow's KLayout deck allows for M4 (rule M4.W.5,
44 nm), and the deck marks both of its long edges. No access on the kit's
abstract avoids it: the technology LEF's ``RECTONLY`` and the macro's M4
obstruction leave a 24 nm bar on the pin's face as the only M4 that meets the
pin. The memory's supplier and the foundry need to accept or replace these
bars. They stand at these places, in the block's coordinates (um), one bar
per signal pin, 92 per memory, the bars spanning 120 nm in y from the pin
row outwards:

====== ========= ======== =================== ================== ==================
memory placement pin edge via                 bars, y            pin centres, x
====== ========= ======== =================== ================== ==================
S0     R270      north    ``state_pin_north`` 21.408 to 21.528   563.148 to 727.788
S1     R90       south    ``state_pin_south`` 41.328 to 41.448   564.972 to 729.612
S2     R270      north    ``state_pin_north`` 84.048 to 84.168   563.148 to 727.788
S3     R90       south    ``state_pin_south`` 104.016 to 104.136 564.972 to 729.612
====== ========= ======== =================== ================== ==================

The places are the same in both outlines (``state_pin_contact`` on the
run 15 layouts). Each bar is 24 nm wide, centred on its pin's x.
``make views`` lists every bar with its pin in
``brownbul_pse_state_pin_bars.csv``. The flow's deck, run by sign-off on a
sample of the die's 10 um windows, found the bars in the windows that it drew
and no other M4.W.5 marker (``runs/state_pin_vias.rst``).

Release 1.0's layouts do not connect the state memories: their route stage
lengthened each pin by 96 nm in the database, and the access vias of all 368
pins of each outline lie 13 nm beside the kit's pin square, inside the
memory's outline. They must not be used.

Known weaknesses
----------------

- Run 14, on release 1.1's layouts, meets setup and hold at every corner
  in both modes in both outlines: worst setup +10.4 ps (base) and +3.6 ps (narrowed) at SS, worst
  hold +3.7 ps and +0.9 ps at FF. The narrowed outline's margins are small:
  run 12, on run 13's layout, read +0.2 ps of setup there.
  Every register clock pin is within the 60 ps slew limit at TT (51.6 ps
  and 50.4 ps).
- Every ``core_clk`` port register is within 44.4 ps (5% of the period) of
  the mean at every corner (run 14: at most 26.1 ps base and 39.3 ps
  narrowed, at SS). A budget counted from the mean is off by up to that much
  at a given register. The verdict output registers of the base outline
  carry a clock buffer that the second ECO round added to bring them nearer
  the mean (ten such buffers in the base outline of layout run 12), so their clock to
  output is about 23 ps longer than in run 10's views.
- The state memory pin vias break deck rule M4.W.5 at every state memory
  signal pin in both outlines (DR-25; see State memory pins), which keeps
  both from sign-off. How the pin vias appear in each hand-off view other than the
  GDS and the DEF was not checked.
- The timing models cover ``func`` only. Scan shift at the chip is timed
  from ``brownbul_pse_shift.sdc`` and the netlist.
