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

These notes describe release 1.2: the layouts of run 23, built with commit
4552c86 from the RTL of commit 908e92e, which fixes release 1.1's INSERT rule
(*brownbul_pse interface*, Insert and relocation). Release 1.1 refuses every
INSERT while the four stash entries are in use, however empty the key's
buckets, and should not go into a chip.
Neither outline of release 1.2 is signed off or DRC-clean: both break deck
rule M4.W.5 at the same 24 nm M4 bars of the 368 state memory pin vias
(DR-25; see State memory pins). Full sign-off gives SIGNOFF OPEN on that
item alone for both outlines (run 19 base, run 20 narrowed), and the release
runs on the views fail on it alone; foundry DRC would stop either GDS at the
bars.
The items that concern the chip are listed under Known weaknesses. Figures
named "run 19" or "run 20" below come from those full sign-off runs'
reports on release 1.2's layouts (run 19 base, run 20 narrowed), and
figures named "views" from ``make views`` on the same layouts.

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
pin (runs 19 and 20). The SRAMs are clocked from the register tree and are
not counted in the mean.

======================== ======= ============ ========= ========= ========= =============
clock                    period  pin          SS        TT        FF        relation
======================== ======= ============ ========= ========= ========= =============
``core_clk``, base       888 ps  south, M7,   472.6 ps  367.6 ps  309.0 ps
                                 x = 337.360
``core_clk``, narrowed   888 ps  the same     463.4 ps  360.7 ps  303.5 ps
``tref_clk``, base       3.2 ns  south, M7,   55.3 ps   41.0 ps   33.0 ps   asynchronous
                                 x = 514.576                                to core_clk
======================== ======= ============ ========= ========= ========= =============

The ``tref_clk`` figures are the base outline's; the narrowed outline's are
within 0.3 ps of them. With an ideal edge at the pin, as in the timing
models, the mean arrival of ``core_clk`` is 434.2 ps at SS and 295.9 ps at
FF in the base outline and 425.5 ps and 290.5 ps in the narrowed one, and
that of ``tref_clk`` 45.4 ps and 28.5 ps in both (views). With the driver
on the pin and sign-off's extraction, the ``core_clk`` registers' arrival
spreads from 377.2 to 523.9 ps at SS and from 239.9 to 353.1 ps at FF in
the base outline, and from 398.8 to 523.9 ps and 249.2 to 340.5 ps in the
narrowed one (``make clock-census`` on release 1.2's layouts with the
extraction of runs 19 and 20).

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
the views of release 1.2 (the worse of rise and fall for each pin, the range
over the pins of a group). The models themselves are the reference.

Base outline:

================= =================== =================== ============
ports             SS                  FF                  arc
================= =================== =================== ============
header in         -268.6 to -166.3 ps -210.7 to -137.0 ps setup
header in         233.9 to 323.0 ps   193.1 to 240.5 ps   hold
``hdr_credit``    696.0 ps            453.9 ps            clock to out
verdict out       659.5 to 809.0 ps   423.5 to 557.1 ps   clock to out
``verdict_ready`` -113.5 ps           -79.8 ps            setup
``verdict_ready`` 290.7 ps            195.4 ps            hold
punt out          558.6 to 650.9 ps   351.2 to 403.5 ps   clock to out
``punt_ready``    -138.9 ps           -99.0 ps            setup
``punt_ready``    327.2 ps            228.1 ps            hold
================= =================== =================== ============

Narrowed outline:

================= ================== =================== ============
ports             SS                 FF                  arc
================= ================== =================== ============
header in         -211.2 to -75.2 ps -183.9 to -110.6 ps setup
header in         131.2 to 286.2 ps  145.0 to 216.5 ps   hold
``hdr_credit``    792.5 ps           514.3 ps            clock to out
verdict out       679.0 to 822.2 ps  433.6 to 564.6 ps   clock to out
``verdict_ready`` -121.9 ps          -108.7 ps           setup
``verdict_ready`` 304.1 ps           216.0 ps            hold
punt out          529.8 to 646.6 ps  338.9 to 412.7 ps   clock to out
``punt_ready``    -89.1 ps           -97.9 ps            setup
``punt_ready``    313.1 ps           225.2 ps            hold
================= ================== =================== ============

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

============== ============ ========== ===============
chains         clock        length     pattern returns
============== ============ ========== ===============
0, 4           ``core_clk`` 1,458 each uninverted
1 to 3, 5 to 7 ``core_clk`` 1,457 each inverted
8              ``tref_clk`` 3          inverted
============== ============ ========== ===============

The shift simulation of the final netlist holds both resets asserted and
the functional inputs idle, and shifts one bit into every chain on each
rising edge. Each chain gave its pattern back after its length, in both outlines
(``make own-checks``, release 1.2's layouts). In functional operation ``scan_en``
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
power at TT on the sustained workload        92.5 mW (base),          runs 19
                                             92.6 mW (narrowed),      and 20
                                             estimates
static drop, ``VDD``                         0.94% (base),            runs 19
                                             1.15% (narrowed)         and 20
static drop, ``VSS``                         0.88% (base),            runs 19
                                             0.98% (narrowed)         and 20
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
their final databases. On release 1.2's layouts it passed: 532 west, 130 east
and 23 south pins unmoved and 259 north pins 18.630 um lower, in the same
order and at the same pitch.

Figures that rest on typical SRAM views
---------------------------------------

The kit's SRAMs (``fakeram7_256x256``, ``fakeram7_2048x39``,
``fakeram7_64x256``) have a typical Liberty view only, which is used at
every corner. These figures are therefore estimates:

- the block's internal setup and hold slack on paths into or out of the
  SRAMs, among them the base outline's worst setup path in run 19,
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

The places are the same in both outlines (``state_pin_contact`` on
release 1.2's layouts). Each bar is 24 nm wide, centred on its pin's x.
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

- Runs 19 and 20, on release 1.2's layouts, meet setup and hold at every
  corner in both modes: worst setup +15.8 ps (base) and +5.2 ps (narrowed)
  at SS, worst hold +2.6 ps and +5.0 ps at FF. The margins are small, and
  the narrowed outline's hold margin comes from a hold round after the last
  clock change (it read -7.1 ps before). Every register clock pin is within
  the 60 ps slew limit at TT (52.9 ps and 50.5 ps).
- Every ``core_clk`` port register is within 44.4 ps (5% of the period) of
  the mean at every corner (runs 19 and 20: at most 37.7 ps base and
  34.5 ps narrowed, at SS). A budget counted from the mean is off by up to
  that much at a given register. In the base outline, 26 clock buffers in
  series (11 groups) delay early port registers towards the mean, so that
  their arcs in the models include that delay.
- The state memory pin vias break deck rule M4.W.5 at every state memory
  signal pin in both outlines (DR-25; see State memory pins), which keeps
  both from sign-off. How the pin vias appear in each hand-off view other than the
  GDS and the DEF was not checked.
- The timing models cover ``func`` only. Scan shift at the chip is timed
  from ``brownbul_pse_shift.sdc`` and the netlist.
