Seychelles-SDE integration notes
================================

``seychelles_sde`` is delivered as one flat hardened block in ASAP7. These
notes give what the chip's top level must provide and may assume when it
places the block: the outline and pins, the clocks and their insertion
delays, the resets, scan, the supply and its bumps, and the views that the
Makefile builds. Ports and registers are specified in the interface manual,
and the algorithms in the specification.

Outline and pins
----------------

The outline was fixed at RTL freeze and does not move with later layout
runs.

================ ============================================================
item             value
================ ============================================================
die              221.994 x 139.590 um, origin at the lower left corner
core             219.834 x 137.430 um, 1.08 um inside the die on every side
monitor keep-out 24 x 24 um at (62.0, 57.8) to (86.0, 81.8) um, closed to cells, macros and M1 to M4
signal layers    M1 to M7; no signal wire or pin above M7
supply layers    M1 and M2 rails, M5 to M7 straps, M8 and M9 power only
================ ============================================================

Signal pins lie on the die edge on M4 (west and east edges) and on M5 and
M7 (south and north edges).

=========== ================================================================
edge        pins
=========== ================================================================
south       ``replay_*``, ``clk_rd`` and ``rst_rd_n`` at the centre
north       ``mark_*`` east of centre, ``axi_*`` west of centre, ``clk_core``, ``clk_cfg``, ``rst_core_n`` and ``rst_cfg_n`` at the centre
west        ``scan_en`` and ``scan_in[31:0]``, each near the first flop of its chain
east        ``scan_out[31:0]``, each near the last flop of its chain
=========== ================================================================

Every input pin drives one buffer inside the block, and every functional
input and output is registered at the boundary except the ready inputs named
in the interface manual. Port budgets are taken from the mean clock arrival
at the block's registers, so the top times its side against that arrival,
not against the clock pin.

Clocks
------

The three clocks enter on their own pins. ``clk_cfg`` must come from the
same PLL as ``clk_core`` and rise with every other ``clk_core`` edge, because
paths between the two are timed as synchronous. ``clk_rd`` is asynchronous
to both and crosses only through the readout macros.

Inside the block each clock has its own tree, and ``clk_cfg`` is delayed at
its root so that its registers are clocked with ``clk_core``'s. The top must
deliver ``clk_cfg`` and ``clk_core`` to their pins with no more skew than its
own clock budget allows, since the block's balance starts at its pins. The
insertion delays below are the routed layout's, at SS with the flow's own
extraction (runs/, record 014).

========== ============================ ===========================================
clock      mean insertion at SS         spread over the registers
========== ============================ ===========================================
clk_core   232 ps                       16 ps among unscheduled registers
clk_cfg    246 ps                       13 ps after clk_core's mean
clk_rd     147 ps                       8 ps
========== ============================ ===========================================

A skew schedule delays the recovered-phase registers of each lane (R3) by
60 ps against the mean. The schedule is committed as a table with a reason
for each row (the flow's skew schedule), and the SRAM clock pins stay at the
mean.

Resets
------

All three resets are synchronous and active low, each registered at its
pin in its own clock domain. Each has a minimum length, and at power-up the
three must overlap, as the specification's section on resets gives. A
reset may be asserted in any cycle, alone or with the others.

Scan
----

Shift runs every clock at 100 MHz with ``scan_en`` held at 1. ``scan_en`` is
static in functional mode and must be 0 there. Each chain is timed on its own
clock, and the top must give each ``scan_in`` pin its chain's clock:

========= ================ ===================== ============
clock     chains           scan_in and scan_out  length
========= ================ ===================== ============
clk_core  22               bits 21:0             378 to 379
clk_rd    4                bits 25:22            335 to 336
clk_cfg   6                bits 31:26            354 to 355
========= ================ ===================== ============

Every flip-flop is on a chain and every chain inverts at each stage, because
the kit's scan flip-flop has an inverting output. The placement step writes
the order of every chain; a pattern shifted in with ``scan_en`` at 1 comes
out of a chain of odd length inverted.

Power and bumps
---------------

The block has one supply pair, VDD and VSS, with block pins on the M9
straps. The M8 and M9 straps are 2.0 um wide, with one strap of each net
every 7.2 um. The block draws about 123 mW at TT in the workload, of which
107 mW is the macros' estimate.

The static IR-drop limit of 3% per rail is judged with the supply fed at
package bumps, not along whole straps, because the power density is near
3 W/mm2. The block assumes bumps on a 40 um staggered pitch:

* rows 20 um apart alternate between VDD and VSS, on a grid centred on the
  core, with rows and bumps at odd multiples of 10 um from the centre;
* each row has a bump every 40 um, and alternate rows are shifted by 20 um,
  so that each rail's own bumps form a 40 um square grid;
* each bump feeds the block at the nearest point on an M9 strap of its own
  net.

The feed points that sign-off uses are generated from the outline and the
straps by ``make bump-sources``. A top level that places its bumps
differently must run the drop again with its own points. In a hierarchy the
drop of the top's grid adds to the block's, so the 3% must be shared out
between the levels. With these bumps the block's own drop is 2.12% on VDD
and 2.25% on VSS (runs/, record 014), which leaves the top about 0.8%.

Views
-----

``make views`` writes the hand-off views of the routed layout into the
flow's ``views`` folder:

====================================== ==============================================================================
file                                   contents
====================================== ==============================================================================
``seychelles_sde.gds``                 the layout, with the kit's cells; the SRAMs are empty black boxes
``seychelles_sde.lef``                 abstract of the block: pins, and every used layer blocked over the die
``seychelles_sde_ss.lib`` and TT, FF   timing views, one corner a session
``seychelles_sde.v``                   the routed netlist, without taps and fill
``seychelles_sde.spef``                parasitics of the flow's own extraction
``constraints/``                       the constraints, ``func.sdc`` and ``shift.sdc`` with the files they source
====================================== ==============================================================================

The timing views take ideal edges at the input pins, in place of the
constraints' driving cell, because the top's own cells drive them. They
leave out the exceptions of the clock-domain crossings inside the block,
which makes them more pessimistic than the block is, and their SRAM paths
rest on typical-only macro views. The constraints take the port budgets from
the mean clock arrival at the registers through the sign-off command's
helper (``at_mean_arrival``), which a top level that reads them needs too.

The kit's fast RVT view of XOR2 and XNOR2 holds an unconditional arc from
each input beside the conditional arcs that the cells' other views hold. A
timer that loads the fast corner beside the slow one in one session may pass
that arc by, with a warning, and time the cells at FF from the conditional
arcs alone. Sign-off loads one corner a session and times the cells at FF
with every arc of that view. On the block's routed layout (runs/, record 014)
the two ways give a path through such a cell 22.3 and 22.5 ps of cell delay,
so the block's FF timing covers these cells either way, and a top level may
load its corners as it likes.
