002: first floorplan and placement
==================================

The floorplan follows the specification's table: readout pairs along the
south edge, carry-state columns west and east, symbol pairs and the queue
macro in the north band, and the monitor keep-out at a third of the width.
The outline comes from run 001 at 54%: a core of 252.5 x 158.0 um.

Cause
-----

Power grid analysis after the floorplan showed two taps cut off from the
supply:

::

  [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 1 cell and 0 block pins.
    The largest: (86.238, 92.061) - (86.346, 92.340) um
  [WARNING PSM-9098] Cut off from the main part of net VSS: 1 part(s) with 1 cell ...

The keep-out edges do not fall on row boundaries. The rows that only touched
the keep-out were kept, but their rails crossed the M1 and M2 obstructions by
a few nanometres and were trimmed there, so any cell placed in that stretch
of the row would have had no supply.

Fix
---

Rows are now cut one row height above and below the keep-out and two sites
beside it. The grid check then reports every shape of VDD and VSS connected,
and the placed design passes it.

A second finding of this run shaped the floorplan: the channel inside each
mirrored macro pair must leave rows of at least 14 um, or the rows get no
taps. The channel is 18 um, which leaves 14 um between the 2 um halos; every
channel row has a tap at both ends.

Before and after
----------------

======================== ================= =================
figure                   first floorplan   after the fix
======================== ================= =================
cells cut off the grid   2 taps            0
======================== ================= =================

Placement on the mended floorplan (timing-driven global placement, repair,
detailed placement) gave a WNS of -34.0 ps and a TNS of -252.0 ps on
``clk_core`` over 13 endpoints, all in the lanes' M7 frame-time arithmetic;
``clk_rd`` and ``clk_cfg`` met.
