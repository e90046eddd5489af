Seychelles-SDE integration notes
================================

``seychelles_sde`` is delivered as one flat hardened block in ASAP7. These
notes give what the chip's top level must provide and may assume when it
places the block: the outline and pins, the clocks and their insertion
delays, the resets, scan, the supply and its bumps, the lanes that are
built, and the views that the Makefile hands over. Ports and registers are
specified in the interface manual, and the algorithms in the specification.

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

Signal pins lie on the die edge, on M5 and M7 along the south and north
edges and on M4 along the west and east edges. Positions below are taken
from the routed layout and count from the die's lower left corner, along
the edge.

========= ============================================================ =================
edge      pins                                                         position (um)
========= ============================================================ =================
south     ``replay_*``, 522 pins                                       3.3 to 197.0
south     ``clk_rd``, ``rst_rd_n``                                     110.2, 117.1
north     ``axi_*``, 110 pins                                          4.0 to 102.9
north     ``clk_core``, ``rst_core_n``, ``clk_cfg``, ``rst_cfg_n``     110.8 to 116.7
north     ``mark_*``, 60 pins                                          119.0 to 136.5
west      ``scan_en``                                                  77.9
west      ``scan_in[31:0]``, each near the first flop of its chain     1.6 to 128.0
east      ``scan_out[31:0]``, each near the last flop of its chain     3.1 to 128.0
========= ============================================================ =================

Every input pin drives one buffer inside the block, and every functional
input and output is registered at the boundary except the ready inputs named
in the interface manual.

Port budgets
------------

Each budget is the time outside the block, counted from the mean clock
arrival at the block's registers, not from the clock pin. The top times its
side against that arrival.

============ ========= ============== ============== ===============================
interface    clock     input (ps)     output (ps)    ports
============ ========= ============== ============== ===============================
replay       clk_rd    380            330            ``replay_*``
marks        clk_core  450            500            ``mark_ready`` in, ``mark_*`` out
AXI4-Lite    clk_cfg   900            900            ``axi_*``
resets       own clock half period                   ``rst_core_n``, ``rst_cfg_n``, ``rst_rd_n``
scan         by chain  half period    half period    ``scan_en`` on clk_core, ``scan_in``, ``scan_out``
============ ========= ============== ============== ===============================

Hold is budgeted at 0 ps outside the block on every port. In shift mode
every clock runs at 10 ns and every port takes half the period.
``scan_en`` must be 0 and static in functional mode, where both modes of
releases 1.0 to 2.3 hold it by case analysis, so its budget is timed in
neither and is not met by any check. Release 2.4's shift mode leaves it
free and times it to every scan enable and clock gate test enable, at half
the 10 ns period (section Release 2.4). The routed block meets the other
budgets with the following worst slack at its ports, with the flow's own
extraction (``make views-check``, block sessions):

============ ========= ============== ============== ==================
interface    direction setup at SS    hold at SS     hold at FF
============ ========= ============== ============== ==================
replay       input     182.8 ps       30.8 ps        3.4 ps
replay       output    301.1 ps       92.8 ps        51.0 ps
marks        input     229.3 ps       104.0 ps       27.9 ps
marks        output    238.8 ps       83.7 ps        36.1 ps
AXI4-Lite    input     803.5 ps       45.3 ps        11.8 ps
AXI4-Lite    output    810.6 ps       96.5 ps        35.5 ps
scan         input     207.7 ps       33.8 ps        5.7 ps
scan         output    168.5 ps       69.7 ps        36.1 ps
resets       input     199.5 ps       55.7 ps        10.3 ps
============ ========= ============== ============== ==================

Clocks
------

The three clocks enter on their own pins. ``clk_cfg`` must come from the
same PLL as ``clk_core`` at half its frequency. Both clocks rise at time 0
in the constraints (1000 ps and 2000 ps periods), so ``clk_cfg`` rises with
every other ``clk_core`` edge and paths between the two are timed as
synchronous in both directions. ``clk_rd`` is asynchronous to both and
crosses only through the readout macros.

Inside the block each clock has its own tree, and ``clk_cfg`` is delayed at
its root so that its registers are clocked with ``clk_core``'s. The top must
deliver ``clk_cfg`` and ``clk_core`` to their pins with no more skew than its
own clock budget allows, since the block's balance starts at its pins. The
insertion delays below are the routed layout's, with the flow's own
extraction. SS and FF come from ``make check-clocks``, one corner a session,
over the registers that the skew schedule leaves at offset 0. TT is the mean
that the constraints' budget reference reads in the views check.

========== ================= ================= ================= =================
clock      SS mean           SS spread         TT mean           FF mean (spread)
========== ================= ================= ================= =================
clk_core   232 ps            16 ps             176 ps            145 ps (18 ps)
clk_cfg    246 ps            12 ps             175 ps            137 ps (11 ps)
clk_rd     147 ps            8 ps              111 ps            92 ps (8 ps)
========== ================= ================= ================= =================

``clk_cfg`` is within 20 ps of ``clk_core``'s mean at every corner: 13 ps
later at SS, 1 ps earlier at TT and 8 ps earlier at FF. The latest
``clk_core`` sink at SS is 297 ps, within the 350 ps limit.

A skew schedule delays the recovered-phase registers of each lane (R3) by
60 ps against the mean. The schedule is committed as a table with a reason
for each row (the flow's skew schedule), and the SRAM clock pins stay at the
mean. The offset is built from delay cells, which scale with the corner as
the tree does, so the schedule is set and held at SS, where the setup that
it serves is closed. There the 30 phase registers land at +56.8 to +65.0 ps.
At FF they land at +30.5 to +36.5 ps, which for lanes 1 and 2 is 29.5 ps
short of the planned 60 ps. Hold at FF is met with these arrivals. The SRAM
clock pins stay within 10.2 ps of their clock's mean at both corners.

Resets
------

All three resets are synchronous and active low, each registered at its
pin in its own clock domain. Each has a minimum length, and at power-up the
three must overlap, as the specification's section on resets gives. A
reset may be asserted in any cycle, alone or with the others.

At power-up ``rst_core_n`` and ``rst_rd_n`` must overlap: each lasts at least
eight cycles of its own clock after the later of the two is asserted, with
both clocks running, and ``rst_cfg_n`` lasts at least three ``clk_cfg``
cycles and is asserted before both of the others have ended, so that every
lane's applied channel comes from the CHANNEL register's reset value. The readout crossing then starts from a known state, and
``replay_active`` rises about 30 ``clk_core`` cycles after the resets end,
once both flush exchanges have ended. After a reset of either side alone
``replay_active`` falls within the synchronizer latency and rises again with
128 credits once the exchange ends. When the resets overlap and end far
apart it can rise for a few cycles between the two exchanges; the controller
must drop its credits at every fall. Because each unit's reset follows its
pin by two cycles, a port keeps working for two edges after its pin falls,
so the AXI4-Lite master must start no transfer in the two ``clk_cfg`` cycles
before ``rst_cfg_n`` falls.

Software moves a lane to another channel with a flush, which it starts by
asserting ``rst_rd_n`` (or ``rst_core_n``), so the top must give software
control of one of these pins, for example through a reset register of the
acquisition ASIC that holds it for at least the minimum length.

Scan
----

Shift runs every clock at 100 MHz with ``scan_en`` held at 1. ``scan_en`` is
static in functional mode and must be 0 there. Each chain is timed on its own
clock, and the top must give each ``scan_in`` pin its chain's clock:

========= ====== ===================== ============ ======
clock     chains scan_in and scan_out  length       flops
========= ====== ===================== ============ ======
clk_core  22     bits 21:0             378 to 379   8,333
clk_rd    4      bits 25:22            335 to 336   1,343
clk_cfg   6      bits 31:26            354 to 355   2,127
========= ====== ===================== ============ ======

Every flip-flop is on a chain and every chain inverts at each stage, because
the kit's scan flip-flop has an inverting output. The placement step writes
the order of every chain. A pattern shifted in with ``scan_en`` at 1 comes
out of a chain of odd length inverted.

Power and bumps
---------------

The block has one supply pair, VDD and VSS, with block pins on the M9
straps. The M8 and M9 straps are 2.0 um wide, with one strap of each net
every 7.2 um.

The block draws 123 mW at TT in the workload run of the testbench (sign-off
power report, runs/, record 014). Of that, 106.8 mW is the macros, 6.0 mW
the clock trees, 8.9 mW the registers and 1.2 mW the other logic. The macro
figure is an estimate. The macros' Liberty views are typical only, and the
sign-off configuration adds to each macro's Liberty power on the workload
activity a fixed figure from the requirements: 3 mW for each 128x64, 2 mW
for the 64x64 and 5 mW for each 64x256. The nine 128x64, one 64x64 and three
64x256 macros of the three-lane block get 44 mW that way, and their Liberty
power gives the other 62.8 mW. The static IR drop rests on these figures.

The static IR-drop limit of 3% per rail is judged with the supply fed at
package bumps, not along whole straps, because the power density is about
4.0 W/mm2 (123 mW over the 221.994 x 139.590 um die). The block assumes bumps
on a 40 um staggered pitch:

* rows 20 um apart alternate between VDD and VSS, on a grid centred on the
  core, with rows and bumps at odd multiples of 10 um from the centre;
* each row has a bump every 40 um, and alternate rows are shifted by 20 um,
  so that each rail's own bumps form a 40 um square grid;
* each bump feeds the block at the nearest point on an M9 strap of its own
  net.

That gives 18 feed points for each rail. They are generated from the
outline and the straps by ``make bump-sources``. A top level that places its
bumps differently must run the drop again with its own points. In a
hierarchy the drop of the top's grid adds to the block's, so the 3% must be
shared out between the levels. With these bumps the block's own drop is
2.12% on VDD and 2.25% on VSS (runs/, record 014), which leaves the top
about 0.8%.

Lanes and replay channels
-------------------------

The block is built with three lanes. Lane k decodes channel k or channel 3,
as software chooses in its CHANNEL register, so any three of the four
channels are searched at once. All 512 bits of ``replay_data`` are read and
timed at the replay input budget, so the top drives all four channels and
ties none. Beats, tags and credits are unchanged by the lane count, so the
memory controller replays all four channels as before. A change of channel
takes effect at the next flush and restarts the search in every lane
(interface manual, Channel).

Software reads the lane count from ``ID[3:0]`` at address ``0x000``, which
reads 3. Lanes 0 to 2 have their registers at ``0x400 + 0x100*k`` and their
history at ``0x2000 + 0x400*k``. Lane 3's addresses (``0x700`` and
``0x2C00`` upwards) are unmapped, so reads return 0 and writes are ignored,
as the interface manual gives in its section on registers. ``mark_lane``
takes the values 0 to 2.

Timing views
------------

The timing views are written from the routed layout with the flow's own
extraction, one corner a session, from the functional constraints. They
take ideal edges at the input pins in place of the constraints' driving
cell, because the top's own cells drive them. They carry the block's clock
trees inside their arcs, so the setup and hold checks at an input pin and
the clock-to-output arcs count from the clock pin.

The constraints count every budget from the mean clock arrival at the
block's registers, through the sign-off command's helper
(``at_mean_arrival``), which a top level that reads them needs too. At a top
that holds only the timing views the helper finds no register and falls
back to the clock at the pin. ``make views-check`` reads the views that way
at an empty top and compares the worst port slack of each interface with
the routed block, at SS, TT and FF in both modes. Every port is timed on
both sides or on neither. The top reads each budget shifted by the block's
mean insertion (setup at inputs and hold at outputs better, hold at inputs
and setup at outputs worse, by 80 to 263 ps), so its input hold reads
-77 to -184 ps. Once the insertion is taken out, the two agree within
-10 to +23 ps, which is the OCV derate on the budget's reference register
in the block, partly taken back by reconvergence credit on the outputs. A
top must therefore count the budgets from the block's mean insertion, by
feeding the block's clock pins that much earlier than its own registers or
by adding it as latency on its side of each port path.

The constraints bound the ``clk_rd`` crossings inside the block with a
maximum delay of 800 ps, without clock latency, and no hold check: the Gray
pointers and flush levels into the first synchronizer stages in both
directions, and the tag column into ``clk_core``. These exceptions name
registers inside the block, so the timing views leave them out and, read at
a top, those lines match nothing. No port path passes a crossing, so the
views time every port as the block does. The crossing is closed inside the
block, and the top only needs to keep ``clk_rd`` asynchronous to the other
two clocks.

The kit's fast RVT view of XOR2 and XNOR2 holds an unconditional arc from
each input beside the conditional arcs that the cells' other views hold. A
timer that loads the fast corner beside the slow one in one session may pass
that arc by, with a warning, and time the cells at FF from the conditional
arcs alone. Sign-off loads one corner a session and times the cells at FF
with every arc of that view. On the block's routed layout (runs/, record 014)
the two ways give a path through such a cell 22.3 and 22.5 ps of cell delay,
so the block's FF timing covers these cells either way, and a top level may
load its corners as it likes.

The macros have typical-only Liberty views, derated by 10% at every corner.
Every timing figure that rests on an SRAM path inside the block, and the
macro power above, is therefore an estimate. No port path passes an SRAM,
because every port is registered at the boundary.

Hand-off folder
---------------

``make views`` writes the hand-off folder, the flow's ``views`` folder, and
ends with a manifest that names every file with the commit and the run that
made it. It holds:

=========================================== ==============================================================================
file                                        contents
=========================================== ==============================================================================
``seychelles_sde.gds``                      the layout, merged with the kit's cell layouts and filled with filler cells; the SRAMs are empty black boxes and no metal fill is drawn
``seychelles_sde.lef``                      abstract of the block: pins, and every used layer blocked over the die
``seychelles_sde_ss.lib``, ``_tt``, ``_ff`` timing views, one corner a session
``seychelles_sde.v``                        the routed netlist, without taps and fill
``seychelles_sde.spef``                     parasitics of the flow's one extraction, which serves every corner
``constraints/``                            ``func.sdc`` and ``shift.sdc`` with the files that they source, and ``channel_crossing.sdc``, which each mode reads after them
``skew_schedule.csv``                       release 1.1's skew schedule, with the reason for each row
``schedule_report.txt`` and ``.csv``        clock insertion and skew, and each schedule row against the routed arrivals at SS and FF, both judged
``hold_buffer_report.txt``                  hold-buffer count and area against the standard-cell area, and the SLVT share
``manifest.txt``                            the files, the commit, the run, the reports' results and a note on the constraints
``logs/``                                   the sessions' logs and the clock arrivals at SS and FF
=========================================== ==============================================================================

The hand-off folder holds release 1.1's layout: release 1.0's with the
channel select made on it (runs/, record 018). Release 1.0 is rebuilt by
``make route`` from the same sources, its hand-off from commit 3584ed0. The
route step extracts one set of parasitics, with the kit's one set of
extraction rules, so there is one SPEF for every corner. The hold-buffer
report gives the hold buffers' area against the 10% limit. Each mode's constraints are read from the folder that
holds ``constraints/``, because they source each other by that relative
path.

Four-lane derivative
--------------------

Release 2.0 is the same block at four lanes, built in an outline of its own
(specification, section Four-lane derivative). Its ports, port budgets,
clocks, resets and supply are those given above, and
``make four-lanes-views`` makes its hand-off folder. The sections above stay
true of release 1.1. Every lane decodes its own channel, so all 512 bits of
``replay_data`` are read as before. ``ID[3:0]`` reads 4, lane 3 is mapped at
``0x700`` and ``0x2C00``, and ``mark_lane`` takes the values 0 to 3.

================ ============================================================
item             value
================ ============================================================
die              253.152 x 159.030 um, origin at the lower left corner
core             250.992 x 156.870 um, 1.08 um inside the die on every side
monitor keep-out 24 x 24 um at (72.384, 67.515) to (96.384, 91.515) um, closed to cells, macros and M1 to M4
signal layers    M1 to M7, as in the block
supply layers    as in the block, M8 and M9 power only
================ ============================================================

The pins keep their edges and layers. Positions are those of the routed
layout of runs/, record 023, counted from the die's lower left corner along
the edge:

========= ============================================================ =================
edge      pins                                                         position (um)
========= ============================================================ =================
south     ``replay_data`` channel 0, 128 pins                          19.4 to 43.7
south     ``replay_data`` channel 1, 128 pins                          81.6 to 106.6
south     ``replay_valid``, ``replay_tag``, ``replay_first``,           118.6 to 134.4
          ``replay_credit``, ``replay_active``, ``clk_rd`` (124.8),
          ``rst_rd_n`` (126.9)
south     ``replay_data`` channel 2, 128 pins                          144.6 to 168.9
south     ``replay_data`` channel 3, 128 pins                          208.3 to 232.7
north     ``axi_*``, 110 pins                                          4.0 to 118.5
north     ``rst_cfg_n``, ``clk_core``, ``clk_cfg``, ``rst_core_n``     120.8 to 127.7
north     ``mark_*``, 60 pins                                          134.6 to 145.9
west      ``scan_en``                                                  98.3
west      ``scan_in[31:0]``, each near the first flop of its chain     2.4 to 143.6
east      ``scan_out[31:0]``, each near the last flop of its chain     12.8 to 155.2
========= ============================================================ =================

The scan chains split 23, 3 and 6 by clock: ``scan_in`` and ``scan_out``
bits 22:0 on ``clk_core`` (479 or 480 flops a chain), 25:23 on ``clk_rd``
(491 or 492) and 31:26 on ``clk_cfg`` (461 or 462). ``scan_in[22]`` and
``scan_out[22]`` thus belong to a ``clk_core`` chain here and to a
``clk_rd`` chain in the three-lane block.

The figures below are those of the derivative's layouts in runs/ (records
022 and 023), and release 2.0's release record and the release history
(section Release 2.0) give the final ones. The insertion delays of the
routed layout of record 023, with the flow's own extraction, over the
registers that the skew schedule does not name:

========== ================= ================= =================
clock      SS mean           SS spread         FF mean (spread)
========== ================= ================= =================
clk_core   229.7 ps          20.1 ps           140.6 ps (18.1 ps)
clk_cfg    239.2 ps          13.5 ps           138.4 ps (12.5 ps)
clk_rd     138.4 ps          12.7 ps           85.5 ps (12.4 ps)
========== ================= ================= =================

``clk_cfg`` is 9.5 ps later than ``clk_core``'s mean at SS and 2.2 ps earlier
at FF. The latest ``clk_core`` sink at SS is 242.0 ps, within the 350 ps
limit. Every offset of the derivative's skew schedule is 0, so the loop
registers and the SRAM clock pins are clocked at their clock's mean, and all
74 scheduled sinks land within 25 ps of it at SS and FF. The timing through
the macros rests on their typical-only views and is an estimate.

The derivative's constraints are ``four_lanes_func.sdc`` and
``four_lanes_shift.sdc`` in the hand-off folder's ``constraints/``, which
source the block's. No channel choice crosses to ``clk_rd`` at four lanes,
so they carry no channel crossing bound and the folder holds no
``channel_crossing.sdc``. Read at an empty top
(``make four-lanes-views-check``), the views of that layout time every port
as the block does.

The IR drop assumes the same bumps as the block, on a 40 um staggered pitch
centred on the core at (126.576, 79.515) um. Over this die they give 24 feed
points for each rail (18 in the three-lane block), in rows at 9.5, 49.5,
89.5 and 129.5 um for VDD and 29.5, 69.5, 109.5 and 149.5 um for VSS, six
bumps a row, each moved to the nearest M9 strap of its net.
``make four-lanes-bump-sources`` writes them from the derivative's layout.
Sign-off's power report on the routed layout of record 022 gives 161.1 mW at
TT on the workload, 139.9 mW of it the macros with the requirements' 58 mW
for the 17 macros added to their Liberty power. Over the die of 253.152 x
159.030 um that is 4.0 W/mm2, as at three lanes. Sign-off's static IR check
on the same layout gives a drop of 2.20% on the worse rail, which leaves the
top about 0.8%. Both figures rest on the typical-only SRAM models and are
estimates.

1.1 GHz grade
-------------

Release 2.1 is the four-lane derivative at 1.1 GHz (specification, section
1.1 GHz grade). It takes release 2.0's place without any change that the
top can see outside its clocks: the same die, core, keep-out, macros, supply
pins, signal pins on the same shapes in the same order (sign-off's
``frozen`` check holds them to release 2.0's routed layout), the same
register map and the same latencies in cycles. ``make
four-lanes-1100mhz-views`` makes its hand-off folder.

========= ============================== ==================================
clock     release 2.0                    release 2.1
========= ============================== ==================================
clk_core  1000 ps                        909.09 ps
clk_cfg   2000 ps, half of clk_core      1818.18 ps, half of clk_core
clk_rd    833.33 ps, asynchronous        833.33 ps, asynchronous
========= ============================== ==================================

The replay, mark and AXI budgets are unchanged in picoseconds. The reset,
``scan_en`` and scan ports keep half their clock's period, so
``rst_core_n`` is budgeted 454.5 ps and ``rst_cfg_n`` 909.1 ps outside the
block. Shift mode still runs every clock at 100 MHz. The scan chains keep
their clocks and lengths and their pins, but their flops are stitched in the
grade's own order, so scan patterns are generated for the grade and
release 2.0's do not apply.

The grade's constraints are ``four_lanes_1100mhz_func.sdc`` and
``four_lanes_1100mhz_shift.sdc`` in the folder's ``constraints/``. They set
the two periods and then source the block's files.

The insertion delays of the grade's routed layout at SS, with the flow's
own extraction, over the registers that the skew schedule does not name
(runs/, record 028):

========== ================= ================= =================
clock      SS mean           SS spread         FF mean (spread)
========== ================= ================= =================
clk_core   250.4 ps          14.7 ps           156.3 ps (15.3 ps)
clk_cfg    261.5 ps          16.8 ps           145.0 ps (13.4 ps)
clk_rd     152.0 ps          10.2 ps           92.5 ps (7.0 ps)
========== ================= ================= =================

The latest ``clk_core`` sink at SS is 259.0 ps. Every offset of the grade's
schedule is 0, and all 74 scheduled sinks land within 8.6 ps of their
clock's mean at SS and FF. Read at an empty top
(``make four-lanes-1100mhz-views-check``), the views time every port as the
block does, within -21.7 to +21.8 ps. Sign-off's power report gives
168.3 mW at TT on the workload, 145.2 mW of it the macros, and its static IR
check a drop of 1.95% on VDD and 2.27% on VSS with the same 48 feed points as
release 2.0 (``signoff/bump_sources_four_lanes.toml``). The timing through
the macros, the power and the drop rest on the typical-only SRAM models and
are estimates.

Spare cells and metal-only changes
----------------------------------

Release 2.2 is release 2.1 with 75 groups of spare cells in its layout
(specification, section Spare cells). It takes release 2.1's place without
any change that the top can see: the same die, core, keep-out, macros,
supply pins, signal pins, pin order (sign-off's ``frozen`` check holds them
to release 2.1's routed layout), clocks, budgets, register map and
latencies. ``make four-lanes-1100mhz-spares-views`` makes its hand-off
folder, which adds the spare map (``spare_map.csv``) and the spare check's
report (``spare_report.txt``) to release 2.1's files. The scan chains keep
their pins, clocks and lengths, but their order is release 2.2's own, so
scan patterns are generated for it.

The insertion delays of release 2.2's routed layout, with the flow's own
extraction, over the registers that the skew schedule does not name (the
300 spare flops among them; runs/, record 031):

========== ================= ================= =================
clock      SS mean           SS spread         FF mean (spread)
========== ================= ================= =================
clk_core   257.1 ps          17.1 ps           161.7 ps (17.9 ps)
clk_cfg    253.5 ps          11.7 ps           141.3 ps (13.0 ps)
clk_rd     147.4 ps          14.2 ps           92.1 ps (9.0 ps)
========== ================= ================= =================

The spare map is generated from the routed layout by the spare check
(``scripts/check_spares.py --map``). It has one row for each spare cell:

================= ==================================================================
column            contents
================= ==================================================================
group             the group's name, g00 to g74
unit              the unit of the data flow whose registers the group serves most
centre_x_um, _y   the centre of the group's cells, in um from the die's origin
box               the box around the group's cells (x0 y0 x1 y1, um)
instance          the spare's instance name in the netlist and the layout
kind              flop_core, flop_cfg, nand2, nor2, and2, or2, xor2, xnor2, ao22,
                  oa22, ao21, oa21, inv, buf, buf_strong, delay_short, delay_long,
                  tie_lo or tie_hi
master            the kit cell
x_um, y_um        the cell's origin
status            unused, or used once a change has connected it
================= ==================================================================

Every register of the block lies within 25 um, Manhattan, of a group that
holds every kind. The spares take 254.8 um2, 2.06% of the standard-cell
area, and 0.35 mW of the 168.8 mW that sign-off gives at TT on the
workload, almost all of it the spare flops' clock pins (their leakage is
1.6 uW). Read at an empty top, release 2.2's views time every port as the
block does, within -9.8 to +21.2 ps. Gate inputs are tied low through the group's own TIELO
cells, outputs are open, and the spare flops are clocked by the tree and
tied off, on no scan chain.

A functional fix after tape-out is made in the metal and via layers alone:

#. The RTL change is written as a patch to the sources, and the changed RTL
   is synthesized. Its netlist is the reference for equivalence.
#. The spares nearest the registers that the change touches are taken from
   the spare map, and wired as the specification's table of connections
   gives: a reset through the unit's reset term, an enable through an AO22,
   the flop's inverted output through the logic or a spare inverter, a
   delay cell on a new path that is short at FF, and a used spare flop
   stitched into the shorter nearby chain of its own domain.
#. The change list names each pin that moves, the net that it joins and the
   net that it leaves (``instance,pin,net,was``), with net names from the
   routed netlist. ``four_lanes_1100mhz_spares/trial/changes.csv`` is an
   example.
#. ``flow/metal_change.tcl`` makes the change on release 2.2's routed
   database. ``four_lanes_1100mhz_spares/trial/trial.mk`` holds the make
   rules, which serve as the template. The stage refuses a pin that is not
   on the net that the list names, and stops if any cell was added,
   removed, resized, moved or turned.
#. Sign-off judges the result with ``frozen`` keeping the base layers, the
   pins and the outline against release 2.2's routed DEF, ``equiv`` against
   the changed RTL's netlist, and every other check. The spare check and
   the floorplan check take the change list (``--used``), and the scan
   shift check runs on the new chains.
#. The hand-off folder is made again: the GDS differs from release 2.2's
   only in metal and vias, and the netlist, parasitics, timing views and
   spare map are new.

The stage was tried once on a scratch configuration that is not released
(runs/, record 030). It delayed the register file's write response by one
``clk_cfg`` cycle with group g64's NOR2, HB1 delay cell and ``clk_cfg`` flop,
touched eight nets in 17 s, and passed ``frozen`` (no cell added, removed,
resized or moved, eight nets rerouted), ``equiv``, timing at every corner
(the changed paths keep +1,389.6 ps of setup at SS and +62.0 ps of hold at
FF), routing, DRC and LVS. The trial left its flop off the scan chains,
which a released fix would not do.

Release 2.3: the lock-lost flag
-------------------------------

Release 2.3 is release 2.2's routed layout with one change made in the
metal and via layers alone (specification, section Metal-only change of
release 2.3): lane STATUS[3] shows a 64b/66b loss of lock since the lane was
last enabled, and ID reads 0x5DE50304 (interface manual, Registers). Every
cell, its place, the taps and the fill are release 2.2's, and so are the
die, core, keep-out, macros, supply pins, signal pins and their order
(sign-off's ``frozen`` check holds the base layers, pins, pin order and
outline to release 2.2's routed layout), the clocks, port budgets,
latencies and the rest of the register map. ``make
four-lanes-1100mhz-lock-lost-views`` makes its hand-off folder from the
changed layout: the GDS differs from release 2.2's in metal and vias only,
and the netlist, parasitics, timing views and reports are new.

What the top and its software must redo:

* Scan patterns. The four flag registers are stitched into ``clk_core``
  chains 16, 5, 6 and 13, which grow from 479 to 480 flops with one more
  inversion each. The folder's ``scan_chains.json`` gives the order of
  every chain.
* Software that reads the version. ID[15:8] reads 0x03, and STATUS[3] means
  lock lost only from that version; releases before read 0 there.
* Timing at the top. The views are written again from the changed layout,
  and the top reads them as it read release 2.2's. Read at an empty top
  they time every port as the block does, within -9.9 to +21.3 ps.

The insertion delays of release 2.3's changed layout, with the change
stage's own extraction, over the registers that the skew schedule does not
name (runs/, record 034), are release 2.2's within 0.2 ps, since the flags
were already sinks of the tree:

========== ================= ================= =================
clock      SS mean           SS spread         FF mean (spread)
========== ================= ================= =================
clk_core   257.2 ps          17.3 ps           161.7 ps (17.9 ps)
clk_cfg    253.5 ps          11.6 ps           141.3 ps (12.9 ps)
clk_rd     147.4 ps          14.2 ps           92.1 ps (9.0 ps)
========== ================= ================= =================

The change as made, from ``four_lanes_1100mhz_lock_lost/changes.csv``:

========================= ===================================================================
where                     what
========================= ===================================================================
each lane's D6 group      a spare ``clk_core`` flop holds the flag, set by D6's lock-lost
(g53, g30, g31, g48)      pulse through an AND2 and a NOR2, dropped by an AO21 of the
                          enable's first cycle and the unit reset; an inverter drives the flag
                          to the register file; an HB1 feeds its scan input
register file groups      one gate a lane (AO21, AO22, OA22, or lane 3's NAND2 pair with an
(g51, g47, g59)           inverter) adds the flag to ``core_sample[k][3]`` under the STATUS
                          select
g68                       an OR2 adds the ID select to ``axi_rdata[8]``
========================= ===================================================================

The spare map in the hand-off folder (``spare_map.csv``, written by
``scripts/check_spares.py --map`` with the change list) marks the 31 used
spares ``used``. What a second change has left is in the specification:
221 ``clk_core`` and 75 ``clk_cfg`` spare flops, and every register within
25 um of an unused spare of every kind.

Release 2.4: gated macro clocks
-------------------------------

Release 2.4 is release 2.3's function built again through every layer with
a clock gate in front of each macro clock pin (specification, section Power
recovery of release 2.4). It takes release 2.3's place: the same die, core,
keep-out, macro places, supply pins, signal pins and their order (sign-off's
``frozen`` check holds pins, pin order and outline to release 2.3's routed
layout), the clocks, port budgets, latencies and register map. The ID still
reads 0x5DE50304, so software sees no change and cannot tell release 2.4
from release 2.3 by a register.

Sign-off gives 94.2 mW at TT on the workload, against release 2.3's
168.8 mW, and 36.2 mW of it without the requirements' 58 mW of per-macro
figures (runs/, record 040). The figure rests on the macros' typical-only
views and is an estimate. It is an average over the bench's workload,
which streams beats in 3,387 of its 18,737 ``clk_core`` cycles, so a top
that streams without pause draws more in its readout macros, up to the
2.96 and 3.23 mW of each clock pin that release 2.3 drew in every cycle.

What the top must redo:

* Scan patterns. Every cell is placed again, so the chains keep their
  pins, clocks and lengths (``clk_core`` 23 chains of 479 and 480 flops,
  ``clk_rd`` 3 of 491 and 492, ``clk_cfg`` 6 of 461 and 462) but follow
  release 2.4's own placement, and the four ``tag_valid_ahead`` registers
  are on them. The enable logic of the macro clock gates is observed only
  at the gates and the macros, which are black boxes to scan. No pattern
  generation is part of the project.
* Timing at the top. ``make four-lanes-1100mhz-low-power-views`` writes the
  hand-off folder from the routed layout, with the views made again at SS,
  TT and FF. Each macro clock pin is a sink one gate deeper than the
  registers, balanced to its clock's mean, so the views' clock insertion
  holds the gates. Read at an empty top, they time every port but
  ``scan_en`` as the block does, within -12.5 to +21.8 ps. They are written
  from the functional constraints, where ``scan_en`` is constant, so they
  carry no check at ``scan_en``.
* ``scan_en``. Release 2.4's shift mode leaves ``scan_en`` free, so sign-off
  times it from the port, with half the 10 ns shift period outside, to the
  scan enable of every flop and the test enable of every clock gate, at SS,
  TT and FF. In functional mode it must be 0 and static, and is not timed.
  The hand-off's mode constraints are ``four_lanes_1100mhz_low_power_func.sdc``
  and ``four_lanes_1100mhz_low_power_shift.sdc``.
* Marks. The issue unit reserves queue space for every frame result that
  can arrive after a decision, up to ``3 x LANES`` entries where two swaps
  fall within eleven beats, so no mark is lost when ``mark_ready`` holds the
  queue full. The issue unit may therefore hold beats a few entries earlier
  than release 2.3 while the queue is nearly full; nothing else that the top
  sees changes.
* The spare map. The spare groups are planned again on release 2.4's own
  placement: 79 groups of 26 cells, g00 to g78, in the map's columns of
  release 2.2, none of them used. Every register lies within 23.11 um of a
  group that holds every kind. The spare flops stay on the free clocks, so
  a metal-only fix wires them as in release 2.3.

The insertion delays of release 2.4's routed layout, with the flow's own
extraction, over the registers that the skew schedule does not name
(runs/, record 040):

========== ================= ================= =================
clock      SS mean           SS spread         FF mean (spread)
========== ================= ================= =================
clk_core   230.2 ps          19.9 ps           140.5 ps (21.3 ps)
clk_cfg    236.4 ps          12.3 ps           140.5 ps (13.2 ps)
clk_rd     145.1 ps          24.7 ps           90.3 ps (19.5 ps)
========== ================= ================= =================
