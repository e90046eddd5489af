013: routing, GDS and the first whole sign-off run
==================================================

The route step takes the tree of run 012 through global routing, repair on
its wires, detailed routing, repair on extracted wires, fill and the GDS
merge. Detailed routing ended with no violation after nine iterations
(6,083 at the first), and global routing with no overflow. A whole
``signoff run`` followed in both modes at SS, TT and FF. A trial run on the
unstitched placement of run 010 came first and found five faults, each
fixed before this one:

=============== ========================================================= ==================================================
check           what failed                                               fix
=============== ========================================================= ==================================================
structure       171 unread inputs and 36 constant outputs                 ``[[allow]]`` entries for the unused AXI address and data bits, channel 3 of the replay bus and the OKAY responses, each with its reason; the chains now drive ``scan_in`` and ``scan_out``
crossings       7,445 crossings between clk_core and clk_cfg unlisted,    the two are declared related (one PLL, fixed phase); the resets are synchronous inputs with port budgets, so their asynchronous entry was removed
                and the pin reset registers held to a reset synchronizer
electrical      five inputs met logic without a buffer                    a buffer on every input port after global placement
clocks          86.6 ps clock slew at TT on the 19 scheduled registers     a BUFx4 after each schedule delay cell (record 012)
record          no runs/signoff.csv                                       this run was made with ``--record``
=============== ========================================================= ==================================================

Results
-------

The run on this layout failed only in ``ir``:

::

  FAIL  ir           0 of 2 items passed, 1111 s
        fail drop/VDD: 12.073 % (at most 3), 84.5 mV at lanes[1].u_readout_low.u_macro (97.848, 18.048)
        fail drop/VSS: 7.3101 % (at most 3), 51.2 mV at lanes[0].u_readout_high.u_macro (50.928, 17.664)
  SIGNOFF FAIL seychelles_sde (not signed off): 27 passed; failed: ir

=================================== =======================================
figure                              value
=================================== =======================================
setup slack, worst                  +68.0 ps (func, SS); shift +150.2 ps
hold slack, worst                   +8.2 ps (func and shift, FF); +25.9 ps at SS
clock latency, skew                 239 ps (clk_cfg, SS), 69 ps over all registers and corners
clock slew at registers, TT         29.4 ps (limit 60)
power at TT                         123.0 mW, of which 106.8 mW in the macros
placed cells                        63,211 (taps, fill apart); 9,298 um2
wire length                         439.6 mm; 0 router violations
DRC, LVS                            0 markers outside the stock rules; LVS clean
gate simulation                     22 of 22 runs pass on both netlists
mutants                             27 of 30 and 19 of 20 caught
=================================== =======================================

The project's own checks on the same layout all pass but the four-state
check on the netlist (signoff/pending): ``clk_core`` mean insertion 227.0 ps
and 290.8 ps at the latest sink, skew 15.7 ps, ``clk_cfg`` 14.8 ps from
``clk_core``'s mean, the phase registers 52.6 to 65.5 ps behind the mean
against +60 ps, hold buffers 2.73% and SLVT 7.28% of the cells, and the shift
simulation through all 32 chains of the routed netlist.

The IR drop
-----------

With the supply fed at bumps on a 40 um staggered pitch (integration notes),
the drop is worst at the readout macros on the south edge, 20 to 40 um from
the nearest VDD bump row. Two things make it large. Sign-off adds the
requirement's macro figures (44 mW together) to the macros' own Liberty
power (62.8 mW), so the 13 macros draw 106.8 mW of the 123 mW. And the grid
above M4 carried that current sparsely: one M7 strap of each net every
10.8 um and one M8 and M9 strap every 21.6 um. Record 014 follows with the
grid.
