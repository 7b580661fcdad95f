Clock tree and global route, first attempt
==========================================

The base outline of placement 2 (commit a516347, ``STASH_DEPTH`` 4) went
through the project's clock tree stage (``flow/cts.tcl``) and into global
routing (``flow/global_route.tcl``). The first global route run stopped in
its timing repair. A second one, with the repair taken out of the
incremental routing, finished, and detailed routing was started from it. Timing is from
OpenROAD with both corners loaded and estimated parasitics, not from
sign-off.

Clock tree
----------

The macros' clock pins were taken off the tree builder's macro tree and
hung on the register tree afterwards, and hold was repaired with HB delay
cells allowed.

============================= ============ ============
figure                        after tree   after global
                                           route
============================= ============ ============
setup WNS at SS               -9.6 ps      -117.5 ps
setup TNS at SS               -90 ps       -27,522 ps
hold WNS at FF                -113.0 ps    -115.4 ps
setup WNS at macro inputs     -1.8 ps      -104.9 ps
hold WNS at macro inputs      +1.7 ps      -9.4 ps
insertion at SS, min to max   424-809 ps   427-821 ps
macro clock pins at SS        468-507 ps   473-518 ps
hold buffers                  8,996        8,996
hold buffers at macro inputs  0            0
cells                         62,375       62,375
============================= ============ ============

Global routing on M2 to M7 found no overflow (11.2% of the resources used,
926 mm of wire). The 115 ps drop in setup from the tree to global route is
wire load on the long paths that placement showed (state macro address, the
punt copy, the key into the bucket hashes).

What stopped
------------

* The rotated state macros (``fakeram7_2048x39``) have 24 nm square M4 pins
  on the edge that the rotation turns parallel to M4, so the pin access
  finds no legal via: ``[ERROR DRT-0073] No access point for
  u_session/g_state\[0\].u_state/u_ram/rd_out[0] (fakeram7_2048x39)``. The
  stage draft lengthens each pin by 96 nm in the database to get past it.
  That changes the macro's view, which the sign-off ``macros`` check holds
  to its LEF, so it cannot stand as the fix. The macros are rotated because
  they are 166.6 um long and the core is 149.0 um high (130.4 um narrowed).
* The timing repair after global routing then stopped the tool:
  ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
  (1215, 178) usage=65535 limit=3300`` during the incremental route. The
  second run repairs outside the incremental route and routes the moved
  cells incrementally afterwards, which finished.
* Hold at FF is still -113 ps after the tree on a few paths. These were
  not read yet.

Second global route
-------------------

============================= ============
figure                        after repair
============================= ============
setup WNS at SS               -53.0 ps
setup TNS at SS               -3,284 ps
hold WNS at FF                -11.9 ps
setup WNS at macro inputs     -19.9 ps
hold WNS at macro inputs      -11.9 ps (14 endpoints)
hold buffers                  9,109, none at macro inputs
overflow                      0
antenna violations            0
cells                         62,728
============================= ============

The 53 ps miss is just outside the 44 ps goal for placed timing and is the
first figure with global-route wires. The hold misses are all at macro
inputs.

Next
----

Pin access to the rotated state macros needs a fix that keeps their LEF,
for example placing them so that each pin's track lines up with an M5 track
and reaching the pins from M5, or routing the pins first with the tree's
wires held. The incremental route failure needs its own reproduction.
Detailed routing was started from this database. Fill, GDS and the sign-off
run have not run.
