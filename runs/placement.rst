Placement of the base and narrowed outlines
===========================================

Two placements were made. Placement 1 had ``STASH_DEPTH`` 8 and is
described first. Placement 2 has ``STASH_DEPTH`` 4 and is the current one
(last section).

This run took the RTL through ORFS synthesis and the project's own stages to detailed
placement in both outlines: ``make flow`` (``flow/flow.mk``), with the
synthesis stamp ``b1651009`` (a SHA-256 over ``rtl/*.sv``, ``flow/config.mk``
and the synthesis command). Timing is at SS (0.63 V, 100 C) with ideal
clocks, scan flops and clock gates in place, 5% OCV, 10% on the SRAMs and
27 ps of setup uncertainty, from ``flow/timing_report.tcl`` with the mode's
sign-off constraints. SRAM figures rest on the typical-only fakeram views and
are estimates.

Outlines
--------

The core is sized from the synthesized netlist with each DFFHQN costed as
its SDFH, plus the macros, at 42% and an aspect of 5:1. The narrowed outline
keeps the width and gives up the north 69 rows (18.63 um).

======== ============ ============= ================== =============== ==================
outline  core (um)    core (um2)    scan netlist (um2) utilization     placed, all cells
======== ============ ============= ================== =============== ==================
base     747.684 x    111,838.6     7,954.8 + 39,004.1 41.99%          42.51%
         149.580
narrow   747.684 x    97,909.2      7,954.8 + 39,004.1 47.96%          48.52%
         130.950
======== ============ ============= ================== =============== ==================

Timing
------

Setup repair after detailed placement closes both outlines. Before it, the
worst paths missed the 5% goal (44 ps) by about 60 ps.

========= ============ ============ ============ ============ ============ ==========
outline   WNS before   TNS before   func WNS     func TNS     shift WNS    hold WNS
          repair       repair
========= ============ ============ ============ ============ ============ ==========
base      -100.9 ps    -3,248 ps    +1.4 ps      0            +737.1 ps    -9.6 ps
narrow    -109.0 ps    -16,016 ps   +0.4 ps      0            +733.2 ps    -8.8 ps
========= ============ ============ ============ ============ ============ ==========

Before repair, 173 endpoints of the base outline and 569 of the narrowed one
missed. The repair resized 154 and 138 cells (115 and 91 of them to SLVT)
and added 10 and 2 buffers.

The shift figure is the time-reference crossing under its 888 ps bound. Hold
is left for the clock tree stage. The worst misses are at the ports, where
the input register sees 0 ps of minimum input delay, and at the first flop
of chain 8.

Worst paths
-----------

Before repair the misses fell into three groups. Each is a wire-bound path
whose logic sits away from the macro it feeds, and an RTL register near the
macro would remove most of it.

* State macro address (base, -100.9 ps). ``u_config/cs_valid`` selects the
  access index in ``u_session``, which then crosses the column to
  ``u_session/g_state[0].u_state/u_ram/addr_in[10]``. Four gates and nine
  repeaters, about 550 ps of them in buffers and wire::

     0.0 ^ u_config/cs_valid$_SDFF_PP0_/CLK
    79.2 ^ u_config/cs_valid$_SDFF_PP0_/QN
   256.1 v u_session/_12508_/Y (OA21x2_ASAP7_75t_L)
   498.6 v u_session/_12510_/Y (AO21x2_ASAP7_75t_L)
   888.1 v u_session/g_state[0].u_state/load_slew14228/Y (BUFx12_ASAP7_75t_L)
   906.9 v u_session/g_state[0].u_state/u_ram/addr_in[10]   slack -100.9

* Punt copy (narrow, -109.0 ps; base, -63 ps in an earlier run). The entry
  select from ``u_punt/list_head`` reads the 12-entry header buffer in
  ``u_ingress`` through an AND4, OR4, OR5, OR5 tree and writes the beat
  straight into ``u_punt/g_queue[*].u_punt/u_ram/wd_in``.
* Key assembly (base, -38 ps). ``u_parser/lk_key[25..37]``.

After repair the worst endpoints are the same state macro inputs
(``addr_in``, ``wd_in`` of S0) and the punt macro data, at 0.4 to 3 ps.

Cells
-----

================== =========== ========= ==========
count              synthesized base      narrow
================== =========== ========= ==========
all cells          50,492      53,527    53,202
flops (SDFH)       11,802      11,802    11,802
clock gates        68          68        68
buffers            3,312       6,362     6,037
SLVT share         19.6%       14.5%     14.5%
taps and end caps  --          9,919     8,743
================== =========== ========= ==========

The synthesized count includes the 14 macros, the placed counts leave out
macros, taps and end caps.

Checks
------

``make check-floorplan`` (``scripts/check_floorplan.py``) passed on both
legalized databases: outline, utilization, macro placement and orientation,
the gap keep-outs (one gap in the base outline, two in the narrowed one),
pin sides and layers, the narrowed outline's kept and shifted pins, routing
layers, supplies, nine chains (1,475 flops in chains 0 to 6, 1,474 in chain
7, the 3 ``tref_clk`` flops in chain 8), and a clock at every register with
every endpoint timed in both modes. ``make check-floorplan-negative`` made a
copy of the base database with a bank turned to R90 and ``hdr_data[0]`` moved
to the north edge. The checker failed it on seven items, among them
``FAIL banks stand upright`` and ``FAIL every pin is on its interface's edge
['hdr_data[0]']``.

Fixes on the way
----------------

* The first placement put the worst path on ``scan_en``, at -722 ps. Left
  free for hold repair, the enable was timed at 888 ps into 11,802 SE pins
  and 68 gates. The flow constraints now give its setup nine core cycles,
  less than shift allows, and cut its path to the three ``tref_clk`` flops,
  whose clocks share no period with ``core_clk`` outside shift.
* ``scan_out[8]`` missed by 587 ps, since chain 8 holds ``tref_clk`` flops
  and its ports were timed against ``core_clk``. Chain 8's ports now count
  from ``tref_clk``.
* The header pins first ran up to 71 um on the west edge, above the half
  of the narrowed edge and the punt queue's lower edge. Their pitch went
  from 0.128 to 0.096 um.

Open points
-----------

* The session update logic lies north-west of the state column rather than
  in the channel of S0 and S1, as the plan places it. A region over that
  channel has not been tried.
* Hold, the clock tree, routing and extraction are not run, so no figure
  here is a sign-off figure.
* ``make ci-flow`` takes about 30 minutes with both outlines, above the
  20 minutes aimed at. The power grid (3 to 4 min) and timing-driven global
  placement (9 to 10 min) of each outline take most of it.

Placement 2, stash of 4
-----------------------

Placement 1 left the placed count at 53,527, above the planned 47,000, so
``STASH_DEPTH`` went to 4, the end of the accepted range nearest that figure.
The same ``make flow`` was run again on commit a516347 (``STASH_DEPTH`` 4),
with 6 threads.

========= ============ ============ ============ ============ ============ ========== =========
outline   core (um)    utilization  WNS before   func WNS     shift WNS    hold WNS   placed
                                    repair                                            cells
========= ============ ============ ============ ============ ============ ========== =========
base      745.146 x    42.00%       -77.0 ps     -3.6 ps      +774.2 ps    -9.4 ps    51,394
          149.040
narrow    745.146 x    47.99%       -101.2 ps    +0.7 ps      +775.4 ps    -8.5 ps    51,327
          130.410
========= ============ ============ ============ ============ ============ ========== =========

The synthesized netlist has 48,313 cells and 11,394 flops, against 50,478
and 11,802 with a stash of 8. SLVT is 11.6% of the base outline's cells. The
base outline's one miss (-3.6 ps, within the 44 ps goal) runs from
``u_lookup/lk_index[10]`` to the address of S0, the path that placement 1
showed. The narrowed outline's worst path before repair is the punt copy into
``u_punt/g_queue[0].u_punt/u_ram/wd_in``. ``make check-floorplan`` and
``make check-floorplan-negative`` passed again: nine chains, 1,423 or 1,424
flops in chains 0 to 7 and the 3 ``tref_clk`` flops in chain 8.
