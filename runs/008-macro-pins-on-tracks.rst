008: macro pins on the routing tracks
=====================================

To see whether 524 pins fit the two-lane south edge on M5 and M7, the placed
design was routed once in detail (``make route-check``: global and detailed
routing of a copy, clocks unbuffered, nothing kept). The router stopped
before it reached the pins of the ports:

::

  [ERROR DRT-0073] No access point for u_mark_queue.u_queue_ram.u_macro/rdata_out[0] (fakeregfile_64x64).
  2456 pins have none (fakeram7_64x256/addr_in[0] FN: 1, ...). 2456 pins of blocks lie on no
  track of their layer (place_macro puts them on tracks), or fixed metal shuts them in.

Cause
-----

Every macro pin is a 24 x 24 nm square on M4 at the macro's edge, its centre
12 nm above a multiple of 48 nm from the macro's origin. The M4 tracks lie
12 nm above multiples of 48 nm from the die's origin, and the floorplan put
the macros on the manufacturing grid only, so the pins fell between tracks.
Since the four-lane flow was never routed, this had gone unseen.

Fix
---

Each macro now moves up or down, toward the middle of the core, by less than
one M4 pitch until its pins lie on M4 tracks. That let the two-lane design
route clean, but three and four lanes still left hundreds of violations, all
at macro pin edges, as M4 spacing, end-of-line and corner spacing between a
signal wire and the macro's own M4 supply stripes, which begin 48 nm inside
the edge. Where the router reaches a pin depends on which vertical tracks
cross it: a via on an M3 track 7 to 20 nm in from the edge broke the rules,
one on an M5 track crossing the pin did not. The M3 and M5 tracks repeat every
144 nm, so each macro also moves sideways by less than 144 nm until an M5
track crosses its pins 16 nm in from the edge and no M3 track does. That puts
the pin edge 76 nm past a multiple of 144 nm in MY and 92 nm past it in R0.

==================================================== ========== ========== ==========
macro positions                                      2 lanes    3 lanes    4 lanes
==================================================== ========== ========== ==========
manufacturing grid only                              stopped    not run    not run
pins on M4 tracks                                    0          490        1,011
and pin edge 76 nm past 144 nm in both orientations  12         30         12
and pin centre on an M3 track                        509        1,309      1,991
and pin edge 76 nm (MY) or 92 nm (R0) past 144 nm    0          0          0
==================================================== ========== ========== ==========

The figures are the violations left after detailed routing. The last row
is the floorplan now; detailed routing took 4 s at two lanes and 11 s at four
on eight threads. The floorplan check allows a macro to stand up to one M4
pitch from a core edge and up to 144 nm from a column edge.

The ports needed nothing: the 524 replay and control pins on M5 and M7 along
the south edge route without a violation at the default spacing, 40 of them
under a power strap of their own layer.

Unchecked
---------

The trial route has no clock tree, no timing-driven repair after routing and
no metal fill; the kit's density rules for M5 and Pad are left to fill and
not checked.
