018: the channel select made on release 1.0's routed layout
===========================================================

Release 1.1 is a functional change of the frozen block. The RTL and the
flow's scripts stay as release 1.0 left them and rebuild its routed layout;
the change is the patch ``eco/channel_select_rtl.patch``, applied to a copy
of the sources, and the layout step ``tools/eco_layout.tcl`` makes it on
release 1.0's routed database (``make eco-route``).

How the change is made
----------------------

The changed RTL is synthesized with the frozen settings. Its netlist is not
taken whole: synthesis builds unchanged logic anew too, and where the RTL
leaves a value open (A5 reads past the end of ``in_bits``, which synthesis
warns of), it may choose another value. Taken whole, the netlist rewired
lane logic that did not change and took ``clk_core`` from +29.7 to
-314 ps before repair and +18.6 ps after it. The layout therefore takes on
the frozen netlist with only the fan-in cones of the changed registers and
pins copied in from the new one (``eco/hybrid.py``, ``eco/endpoints.txt``):
the new registers, the register file's CONTROL enable, read sample and read
data, and the readout macros' write data. The equivalence checker proves
that netlist equal to the changed RTL, and the routed one too.

The layout tool takes the netlist on without repair (``update_layout
-skip_repair``), because the new registers' clocks read far too late until
they are placed and hung on their trees. Then, in one incremental session:
channel 3's 128 input registers stand in a block just above the readout
macros in the gap between lane 0's and lane 1's pairs; the new clock gates
stand among their registers and hang where the nearest frozen gate with the
same enable hangs, with a tree of their own below; moved and new clock pins
hang on the nearest leaf net at the depth that clocks most of their tree's
flops; the 140 new flops join the frozen scan chains next to their nearest
flop of the same domain, three lanes' chains staying within one flop of each
other. Slew and load are repaired on global routes, the frozen cells stay
locked while the new ones are legalised, detailed routing follows, and the
last repair runs on extracted wires.

Faults found on the way
-----------------------

=============================================== ===================================================================
what was seen                                   cause and fix
=============================================== ===================================================================
the routed netlist not equal to the changed     the cone copy read a macro's bus pins (``rdata_out[0]``) as
RTL at ``axi_rdata``                            undriven, so history reads took a frozen net of the same name;
                                                bus pins are now read by their names
readout write enables and other frozen logic    the scan stitch moved a repeater that the scan path shared with
not equal to the RTL                            logic; it now moves only repeaters that serve the scan path alone
setup -1.8 ns and 1,083 cells resized during    the repair inside ``update_layout`` timed new registers before
the change                                      their clocks were hung; the change now repairs after placing them
six hold buffers on each channel 3 input,       new clock gates hung on leaf nets, one level too late; they now
``clk_rd`` +20.9 ps                             hang where a frozen gate of the same enable hangs, with a tree
an early ``clk_core`` sink, skew 68.9 ps        a shallow leaf net took two new registers; leaves are taken at
                                                the depth of most of their tree's flops
frozen lane 1 G4 to A5 paths down to +8.9 to    the change's routes detoured frozen wires in the rows that
+16.4 ps                                        channel 3's wires cross; those wires keep to M5 to M7, and the
                                                last repair holds every path to 30 ps
=============================================== ===================================================================

Where channel 3's input registers stand
---------------------------------------

Three places were tried with the change otherwise the same:

=================================== ===================== ===================== ===================================
place                               ``clk_core`` setup    ``clk_rd`` setup      what limited it
=================================== ===================== ===================== ===================================
bottom rows of the lane 0-1 gap     +14.3 ps              +98.4 ps              lane 1's G4-A5 nets detoured, 25 to
                                                                                67 um and 35 to 75 um
lane 1's pair channel               +8.9 ps               +89.1 ps              the same detours, and FF hold +5.0 ps
                                                                                on ``clk_rd``
above the macros in the lane 0-1    +29.5 ps              +24.4 ps              the late clock gates (fixed above)
gap (kept)
=================================== ===================== ===================== ===================================

Result
------

The kept change, as ``make eco-route`` makes it from a clean clone of
9f0dcf6 (the build of record 019; three builds on this machine gave the same
DEF byte for byte):

=============================================== =====================================
figure                                          value
=============================================== =====================================
frozen cells that taking on the netlist shifted 111, put back where release 1.0 had them
cells added / removed (sign-off ``frozen``)     3,171 / 1,051; 0 resized, 0 moved
nets routed anew by the change                  2,234 (sign-off counts 7,726 changed)
last incremental global route: overflow         38, on edges that all have free tracks
detailed route                                  0 violations
flow's slack at SS: clk_core / clk_rd / clk_cfg +32.5 / +113.3 / +210.8 ps
flow's hold at FF: clk_core / clk_rd / clk_cfg  +12.3 / +13.0 / +16.1 ps
sign-off's setup at SS, func / shift            +46.5 / +101.7 ps
sign-off's hold at FF / SS                      +11.9 / +30.9 ps
standard-cell area                              9,482 um2 (release 1.0: 9,255 um2)
placed cells                                    65,515 (taps and fill apart)
=============================================== =====================================

The last repair holds every path to 30 ps of setup and 10 ps of hold on
the extracted wires, which is why the flow's and sign-off's slack lie above
release 1.0's. It added 1,938 hold buffers and 5 setup buffers and resized
70 cells, none of them frozen: sign-off's ``frozen`` check counts 0 frozen
cells resized and its goal ``cells_moved`` reads 0. The hold buffers are
3.45% of the cell area (``make check-cells``), against 2.73% in release
1.0.
