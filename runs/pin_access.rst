Pin access of the rotated state macros
======================================

The four state macros (``fakeram7_2048x39``) stand rotated in the base
outline, so their 24 nm square M4 pins lie on a south or north edge, parallel
to M4. The route stage has so far lengthened every signal pin by 96 nm in the
database, which sign-off's ``macros`` check finds as 92 pin differences
from the kit's LEF (*brownbul_pse design review*, item DR-25). These runs
looked for an access that keeps the kit's abstract. None of them gives one
that both the router's rules and the flow's KLayout deck accept. The best
state passes the router and keeps the LEF, and breaks one deck rule at every
state macro pin.

Test case
---------

``tests/cases/pin_access/run.sh`` builds a small block with two state macros
placed as S0 and S1 (R270 at the core's south edge, R90 20 um above it, pins
centred on M4 and M5 tracks as the floorplan puts them), every one of their
184 signal pins wired to a flop, the block's core grid and rotated-macro
grids, and the routing layers of ``flow/routing.tcl``. It runs pin access,
global and detailed routing at 4 threads, streams the GDS as the flow does
and runs the flow's KLayout deck on M3 to M6. A run takes about 3 minutes.
``run.sh --unpatched`` leaves the fix out, and an argument names the output
folder (by default ``build/pin_access/patched`` or ``unpatched``).
``ORIENTS="MYR90 MXR90"`` places the other two rotations, and
``PIN_ACCESS_SCRIPT`` names another fix to try. The case fails if any of these
is seen:

- a pin access error, or an exit of the tool;
- a difference between the database's ``fakeram7_2048x39`` and the kit's LEF
  (pins and obstructions);
- a detailed-route marker, or a marker of a fresh ``drt::check_drc`` within
  2 um of a state macro;
- a net without wires, or a pin via whose M5 does not reach another via of
  its net (``joins.py``);
- a KLayout deck marker in the pin vias or on a pin row.

Markers of the fresh check away from the macros are counted but not judged.
In these runs they were at most four, all on the clock net at the north edge
of the die, with and without a fix. The deck's markers in the supply grid's
via cells (M4.W.3, V4.M5.AUX.2, V5.M6.AUX.2) are the same with and without a
fix and are left to sign-off.

Each check was seen to fail: pin access on the kit's abstract, the LEF
comparison with the lengthened pins, the route markers, the fresh check and
the M5 joins with an earlier pin via (below), and the deck with the pin vias.
The count of nets without wires gave 1 on a copy of the routed case with the
wire of net ``n143`` deleted.

What limits every access
------------------------

The pin is below M4's minimum area (576 against 2,000 nm2), so every access
adds M4 outside the macro, and that M4 must touch the pin on the macro edge.
The router holds it to these rules of the technology LEF:

- ``RECTONLY``: the pin and the added M4 must merge into one rectangle, so
  the added M4 is exactly 24 nm wide where it meets the pin;
- the obstruction covers the outline on M1 to M4, so added M4 may touch the
  macro only on the pin's own face;
- the default ``VIA45`` has a 46 x 24 nm M4 enclosure, which overlaps the
  obstruction beside the pin on every rotated edge.

The flow's deck asks for M4 at least 44 nm wide horizontally (M4.W.5), without
bends (M4.AUX.3). A 24 nm bar breaks M4.W.5, and a wider piece that meets
the pin breaks ``RECTONLY`` or runs into the obstruction. So no M4 that meets
the pin passes both, whatever the placement, the orientation or the router's
options.

Attempts
--------

**1. A stub drawn as the block's own wire.** A 46 x 72 nm M4 stub under each
pin with a ``VIA45`` to its M5 track, written as the net's ``ROUTED`` wire
with ``dbWireEncoder`` and then as a ``FIXED`` one. Pin access does not count
the net's own wires, routed or fixed, so both runs stop as without a fix::

   [ERROR DRT-0073] No access point for ram0/rd_out[0] (fakeram7_2048x39).
   [ERROR DRT-0073] No access point for ram1/rd_out[0] (fakeram7_2048x39).

``drt::check_drc`` on six such stubs found 18 ``Rect Only``, 18 ``Short`` with
the macro and 4 ``Metal Spacing`` to its supply bars::

   violation type: Short
       srcs: net:n148 inst:ram1
       bbox = (191.9410, 41.4230) - (191.9870, 41.4240) on Layer M4
   violation type: Metal Spacing
       srcs: net:n148 net:VDD
       bbox = (191.9760, 41.4240) - (191.9870, 41.4720) on Layer M4

A 24 nm wide stub 96 nm long under the pin gave no marker of the router's
checker, but pin access still ignores it. The same bar is accepted once it
is part of a via that pin access can try, which is the fix below.

**2. The router's access options.** ``pin_access`` with
``-via_in_pin_bottom_layer M4 -via_in_pin_top_layer M4``, with
``-min_access_points 1``, and with ``-via_access_layer`` M4 and M5 each ended
with the same DRT-0073 lines. Via-in-pin only forbids a via larger than the
pin, and the other two do not add vias. ``-bottom_routing_layer`` is refused
(``[ERROR DRT-0511] -bottom_routing_layer is deprecated``), and
``detailed_route -no_pin_access`` without a prior pin access stops at the
guides::

   [WARNING DRT-0215] Pin ram1/rd_out[26] not covered by guide.
   [ERROR DRT-0218] Guide is not connected to design for net d6

**3. Placement.** Moving both macros by 12, 24, 36 and -12 nm off the track
grid gave DRT-0073 each time. With a 12 nm shift an M4 track runs on the
macro edge, and a block via with a 24 x 46 nm M4 enclosure centred there gave
every pin an access and a clean detailed route, but puts the pins off the
24 nm grid and needs a floorplan change. The vias below need no shift. An
upright state macro would need a core at least 170.6 um high (166.6 um and
two 2 um halos) against 149.04 um in the base outline and 130.41 um in the
narrowed one. That changes the outline, which *brownbul_pse implementation
plan*, section Floorplan, fixes.

Best state: pin vias
--------------------

``flow/state_pin_access.tcl`` defines two block vias, ``state_pin_south`` and
``state_pin_north``, with their origin at the pin's centre:

=============== =================== ================ ====================
via             M4 (nm)             V4 (nm)          M5 (nm)
=============== =================== ================ ====================
state_pin_south -12 -108 12 12      -12 -36 12 -12   -12 -47 12 12
state_pin_north -12 -12 12 108      -12 12 12 36     -12 -12 12 48
=============== =================== ================ ====================

With the pin, the M4 is a 24 x 120 nm rectangle, which meets M4's minimum
area and no obstruction beyond the pin. The cut lies 24 nm outside the edge
on the pin's M5 track. Pin access tries ``VIA45`` first, finds it blocked,
and keeps whichever of the two fits the pin's edge. Two details came from
failed runs:

- With both vias the same size, pin access kept only one of them and
  ``ram1/rd_out[0]`` (R90) found no access. The north via's M5 is 1 nm
  longer.
- The router treats a via's layers as meeting at its origin. With M5 only
  around the cut, a net routed north from the pin over the macro left a 13 nm
  gap and an open net (``MYR90 MXR90``, net ``n122``, 5 markers left from
  the fourth pass on). ``joins.py`` found it (``not_joined n122 at (159696,
  41365, 159720, 41411)``), and the M5 now reaches the pin's centre.

The deck flags M4.W.5 on both long edges of the bar in each via cell, and
such a marker stands for every copy of the via::

   M4.W.5 VIA_state_pin_south edge: (-0.012,-0.108;-0.012,0.012)
   M4.W.5 VIA_state_pin_north edge: (-0.012,-0.012;-0.012,0.108)

Results
-------

Small case, R270 and R90 unless noted:

============================== ============== ============= ==========================
figure                         lengthened     kit abstract, pin vias
                               pins           no fix
============================== ============== ============= ==========================
pin access                     all pins       DRT-0073 on   all 184 pins, one via
                                              rd_out[0]     access each
pin differences from the LEF   92             0             0
detailed-route markers         0              not reached   0 (613, 3, 3, 0 by pass)
fresh check_drc at the macros  0              not reached   0
pin vias joined on M5          --             --            184 of 184
KLayout deck at the pins       0              not reached   M4.W.5 in both via cells
MYR90 and MXR90                not run        not run       as R270 and R90 (661, 17,
                                                            14, 0 markers by pass)
verdict of ``run.sh``          FAIL (LEF)     FAIL          FAIL (M4.W.5)
============================== ============== ============= ==========================

On a copy of ``build/flow/base/6_cts.odb`` with the pin vias, ``pin_access``
at 4 threads found access for every pin of the four state macros
(``#macroValidViaAp = 184``, ``#macroNoAp = 0``, two unique classes of 92
pins) in 6 minutes, and global routing ended with no overflow and
981,870 um of wire.

Integration
-----------

In ``flow/global_route.tcl`` the lines from ``# STATE MACRO PINS`` to the end
of its ``foreach`` are replaced by::

   source [file join [file dirname [info script]] state_pin_access.tcl]

It stays after ``routing.tcl`` and before ``pin_access``. The database must
hold the kit's ``fakeram7_2048x39`` (a database from the lengthening flow is
refused, since its pins are no longer 24 nm square), with every state macro
pin centred on M4 and M5 tracks as the floorplan places them. The vias stay
in the database, so ``flow/detail_route.tcl`` needs no change, and the DEF
and GDS carry them. The global-route stage's inputs in ``flow/flow.mk`` should
list the new file. Both outlines use it.

Not run or open
---------------

- The full detailed route of the block was not run, because the method fails
  the small case on the deck. The pin rows of S0 and S2 once held 88 markers
  against the outer strap's via stacks (*Clock tree, routing and GDS of the
  base outline*, section Detailed route), and the pin vias have not been
  routed there.
- Sign-off was not run on a layout with the pin vias. ``macros`` was
  expected to pass and ``drc`` to fail on rule M4.W.5, unless that rule is among those
  that stock blocks break.
- Sign-off's DRC takes the black boxes as their LEF pins, and how it draws
  them was not checked. Drawn on the M4 layer of the deck, the kit's pins and
  supply bars of the rotated macros gave thousands of M4 markers in the
  small case with any access (M4.W.2, M4.W.3, M4.W.5, M4.AUX.3 and others),
  so today's passing ``drc`` suggests that sign-off does not draw them
  there.
- The fix that passes both rule sets is outside the route stage: an abstract
  with pins at least 44 nm along the edge (what the lengthening draws), an
  upright placement with a taller outline, or a waiver of M4.W.5 at these
  pins.

Since then
----------

The pin vias went into the route stage of both outlines (run 12), and
sign-off ran on them (full sign-off run 11): ``macros``, ``lvs`` and
``routing`` pass, and ``drc`` finds rule M4.W.5 at the bars, as expected
above. The pin rows of S0 and S2 held no marker against the strap via stacks
in the detailed route. The ECO routes needed a via blockage at the bar
ends' corners (``state_pin_vias.rst``).
