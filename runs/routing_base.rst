Clock tree, routing and GDS of the base outline
===============================================

This run took the placed base outline (``STASH_DEPTH`` 4, 51,394 placed
cells, 11,394 scan flops, 64 clock gates, func WNS -3.6 ps at SS with ideal
clocks) through the project's own clock tree, global route, detailed route and fill
stages to ``build/flow/base/6_final.odb`` and ``6_final.gds``, with
``make -o place gds`` (``flow/flow.mk``). Every stage ran at full size with
8 threads. Timing is at SS and FF with 5% OCV, 10% on the SRAMs and the
flow constraints, in one session holding both corners. The routed figures
use OpenRCX parasitics. SRAM figures rest on the typical-only fakeram views
and are estimates. ``clock_tree.rst`` records the first global route
attempts from the same clock tree.

============== ============================== ========
stage          script                         run time
============== ============================== ========
clock tree     ``flow/cts.tcl``               16.0 min
global route   ``flow/global_route.tcl``      20.4 min
detailed route ``flow/detail_route.tcl``      38.0 min
fill, DEF      ``flow/finish.tcl``            3.3 min
GDS            KLayout ``def2stream.py``      0.5 min
============== ============================== ========

Results
-------

===================================== ======== ======== ======== ========
figure                                placed   6_cts    7_grt    6_final
===================================== ======== ======== ======== ========
setup WNS at SS (ps)                  -3.6     -9.6     -53.0    -61.8
setup TNS at SS (ps)                  -3.6     -90.2    -3,284   -2,978
failing setup endpoints               1        27       132      160
hold WNS at SS (ps)                   --       -196.5   +14.7    -7.0
hold WNS at FF (ps)                   -9.4     -113.0   -11.9    -26.8
failing hold endpoints                --       13       14       84
register clock latency at SS (ps)     ideal    424-809  449-843  414-786
mean register latency at SS (ps)      ideal    494.6    521.1    507.8
hold buffers (at macro inputs)        0        8,996    9,109    9,109 (0)
cell area, no taps or fill (um2)      8,203.5  9,763.4  9,822.2  9,822.2
global route overflow                 --       --       0        --
detailed route markers                --       --       --       0
===================================== ======== ======== ======== ========

The placed hold figure is with ideal clocks. The latency ranges include the
16 ``u_parser/cfg_time`` flops, which are clocked about 330 ps late on
purpose (see below). ``report_clock_skew`` gives 417 ps of setup skew and
-490 ps of hold skew on the routed tree for the same reason.

Clock tree
----------

The tree is built to the slow corner with M5 wire RC, balanced across the
clock gates (``-balance_levels``), without dummy loads and without a
non-default rule. The 14 SRAM clock pins are taken off before the tree is
built. Afterwards each gets a BUFx8 at its pin, joined to the ungated net
whose latency is nearest the median of the 200 registers closest to the
pin, and then BUFx2 cells until the estimate reaches that median. All 14
macros ended within 7 ps of their targets (``cts_macro_clocks.rpt``), and
hold repair put no buffer at any of the 2,864 macro inputs. Of the 9,109
hold buffers (HB4xp67), 7,099 sit on scan hops between flops of different
gated subtrees, and 1,492 on functional D inputs.

The tree builder clones a clock gate whose registers lie far apart. Its
clone of ``u_parser/u_gate_parse`` stood 360 um east of its enable logic,
and the first run (``cts-1``) ended with the gate's enable at -195.3 ps::

   1094.7 v wire14369/Y (BUFx16f_ASAP7_75t_SL)
   1267.7 v clone_1_u_parser/u_gate_parse/u_icg/ENA (ICGx1_ASAP7_75t_L)
   -195.3   slack (VIOLATED)

Every register behind that clone had over 440 ps of setup slack on its
output, so the stage now delays the clock pin of any gate whose enable
misses after electrical repair when its registers can spare the delay
with 100 ps left over (``cts_gate_skew.rpt``). Five HB4 cells moved the
clone 334 ps later, and ``u_verdict/u_gate_output`` got one. The scan hop
into the delayed flops then needed about 300 ps of hold padding, which the
hold repair in the clock tree stage did not finish (-113.0 ps at FF) and the
one at global route did.

Global route
------------

Pin access stopped on the rotated state macros::

   [ERROR DRT-0073] No access point for u_session/g_state\[0\].u_state/u_ram/rd_out[0] (fakeram7_2048x39).
   [ERROR DRT-0073] No access point for u_session/g_state\[1\].u_state/u_ram/rd_out[0] (fakeram7_2048x39).

The SRAM's pins are 24 nm squares on M4 at the macro edge. Rotated, that
edge runs along M4, so every access needs a via on the pin, and pin access
finds none. Widening ``rd_out[0]`` moved the error to ``rd_out[1]``, and it
fails in all four rotated orientations. The global route stage therefore
draws every signal pin of ``fakeram7_2048x39`` 96 nm longer along the edge,
in the database only. The kit's LEF is unchanged.

The second run stopped inside ``repair_timing``, which ran between
``global_route -start_incremental`` and ``-end_incremental``::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (1215, 178) usage=65535 limit=3300

The repairs now run outside the incremental routing, and setup repair
works on the worst half of the failing endpoints, since one pass over all
824 had taken over 20 minutes. Global routing ends with no overflow (11.2%
of the resources used, 925,915 um). With routed wire loads the worst slack
fell from -9.6 to -117.5 ps, and repair brought it back to -53.0 ps.

Detailed route
--------------

The first detailed route stayed at 88 markers from its fifth pass to its
64th, all on M5 at the pin rows of S0 and S2, between the pins' vias and the
VDD via stacks of the macro grid's outer M6 strap, which runs 24 nm from the
pins::

   violation type: Metal Spacing
   	srcs: net:u_session/record_read\[11\] net:VDD
   	bbox = (583.1040, 21.3730) - (583.1270, 21.3970) on Layer M5

The stage now removes the supply vias within 0.2 um of a state macro's pin
row (876 of them) before routing. That strap keeps its M7 vias and the other
macro-grid straps, 2.7 um apart, feed the M4 bars. The second detailed route
converged from 18,300 markers to 0 in seven passes, with 820,369 um of wire
and 671,218 vias, M7 the highest signal layer. check_antennas found nothing
(the kit's LEF has no antenna rules), and no signal net is without wires.

Fill and GDS
------------

Every row is filled with LVT and SLVT filler cells (1.95 million of them,
no empty site), the taps are kept, and ``global_connect`` joins the new
cells. The GDS is streamed by the platform's ``def2stream.py`` with the
platform's KLayout technology, the LEF paths counted from the DEF's folder,
and the cells kept as instances. The kit has no layout for the three
fakeram macros, so they are empty cells. ``runs/brownbul_pse_routed.png``
is made from this GDS by ``scripts/routed_picture.py``
(``make runs/brownbul_pse_routed.png``), and ``runs.rst`` holds the rows
of these runs.

Remaining misses
----------------

* Setup at SS, -61.8 ps on the punt copy into ``u_punt/g_queue[0]`` (the
  header-buffer read tree, 203 ps in one long net), and about -50 ps on
  key assembly from the header buffer entries into ``u_parser``, where the
  launching entry flops are clocked 73 ps after the parser flops.
* Hold at FF, -26.8 ps at the address and enable pins of both punt macros,
  whose setup is held by ``punt_ready``, and -13 to -18 ps on a few scan
  hops into header buffer entries.
* The routed timing in the stage reports misses the parasitics of 178
  nets: read_spef does not find names such as
  ``clone_1_u_session/g_hold\[1\].u_gate_hold/u_icg`` that write_spef wrote.
  Sign-off extracts its own.

Open points
-----------

* S0 and S2 are placed R270, which puts their address and clock pins at
  the east end of the column, where the plan has them at the west end for
  all four state macros.
* The rotated-macro grid's outer strap should keep clear of the pin row, so
  that the supply vias need not be removed after the grid is built.
* A repair of setup and hold on the extracted layout, with an incremental
  route, was not tried.
