017: the channel select network, chosen at global and detailed route
======================================================================

Release 1.1 lets each lane take a channel other than its own (DR34). Two
networks cover every choice of three channels out of four. In the chosen
one, lane ``k`` takes its own channel or channel 3 through a two-input
multiplexer, so only channel 3's 128 bits run to the other lanes. In the
other (``runs/017-full-network_rtl.patch``, applied after the release's RTL
patch) every lane takes any channel through a four-input multiplexer and
its CHANNEL register holds the channel number, which brings all four
channels to every lane. Channel 3's pins share lane 0's third of the south
edge with channel 0, so the chosen network sends 256 bits across the
boundary between the first and second thirds and 128 across the next; the
other sends 768 and 640.

Both were made on the routed layout of release 1.0 by the same change step
(``make eco-route``, the other with ``ECO=build/eco-full
ECO_EXPERIMENT=runs/017-full-network_rtl.patch``), with the same scripts,
seeds and thread count, and compared at the change's global route and after
its detailed route and repair.

=============================================== ================ ================
figure                                          two-input (kept) four-input
=============================================== ================ ================
nets routed anew by the change                  2,133            3,588
first incremental global route: nets, overflow  2,392, 796       3,369, 7,523
after the new cells' placement: nets, overflow  1,641, 142       1,840, 5,417
cells added by the change                       2,257            3,300
routed setup slack at SS, clk_core / clk_rd     +29.5 / +116.9   +12.1 / +9.1
routed hold slack at FF, clk_rd                 +8.1             +7.7
=============================================== ================ ================

The four-input network overflowed the south band's global routes tenfold.
Its detailed route closed, but the detours cost ``clk_core`` 17 ps in lane
1's A5 and G4 paths, which run through the same rows, and left ``clk_rd``
+9.1 ps on the replay paths into the far lanes' readout pairs. The
two-input network kept ``clk_core`` at release 1.0's +29.7 ps within
0.2 ps, so release 1.1 takes it.

The figures of both columns come from change steps made before two faults
of the change script were found (record 018): macro bus pins were read as
undriven when the changed cones were taken, and the scan stitch could move
a repeater that also drove logic. Both faults touch the register file and
the scan chains alike in the two networks, not the replay wires, so the
comparison stands; the kept network's final figures are in record 018.
