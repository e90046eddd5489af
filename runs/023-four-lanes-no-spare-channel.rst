023: the four-lane derivative without the channel choice registers
==================================================================

With every channel on its own lane, release 1.1's channel choice has no
spare channel to name, yet its sources keep one choice bit for each lane
in the register file, in the read side's copy and in the applied choice:
12 flip-flops that always hold 0 (design review, DR48). The derivative's
patch ``four_lanes/no_spare_channel_rtl.patch`` generates none of them
when ``LANES`` is 4, so CHANNEL reads ``k`` in both fields from constants
and a CONTROL write is never refused for the channel. At three lanes the
patch takes the other branch and changes nothing, but release 1.1 keeps
its sources as they are.

The same flow, schedule and margins (records 021 and 022) gave:

====================================== ================ ================
figure                                 record 022       this run
====================================== ================ ================
registers, synthesis                   15,276           15,264
cells, synthesis                       71,526           71,550
placed cells, taps apart               70,715           70,825
``clk_core`` setup at SS, route step   +22.2 ps         +22.7 ps
hold at FF, route step                 +5.2 ps          +6.6 ps
into the R3 loop, routed, SS           +98 to +110 ps   +82 to +127 ps
into the H2 loop, routed, SS           +234 to +303 ps  +205 to +454 ps
hold buffers                           4,977 (2.94%)    4,845 (2.92%)
SLVT share                             4.93%            6.23%
``clk_core`` mean / latest at SS       248.8 / 260.6 ps 229.7 / 242.0 ps
skew among unscheduled registers       18.0 ps          20.1 ps
scheduled sinks within 25 ps, SS / FF  74 / 74 of 74    74 / 74 of 74
====================================== ================ ================

The smaller netlist gave placement another start, and the tree came out
19 ps earlier. Lane 0's flags now run up to 103.2 um from C1 to H2, and
its paths into the level loop keep +204.6 ps routed. The views and their
check at an empty top (``make four-lanes-views four-lanes-views-check``)
passed on this layout, with every port timed alike at the top and in the
block.
