022: the four-lane hold repair margins
======================================

The block repairs hold with a 10 ps margin after the tree and after global
routing and 5 ps after detailed routing, beyond the constraints' 8 ps hold
uncertainty. Each margin was weighed by a run with no margin at all,
``FLOW=build/four_lanes/probe_margin0 HOLD_MARGIN=0 ROUTED_HOLD_MARGIN=0``, on
record 021's design and schedule.

================================ ================ ================
figure                           10 / 10 / 5 ps   0 / 0 / 0
================================ ================ ================
hold buffers                     5,090            4,977
hold buffer area                 2.99%            2.94%
hold at FF, clk_core             +9.3 ps          +6.6 ps
hold at FF, clk_cfg              +7.6 ps          +5.2 ps
setup at SS, clk_core            +26.7 ps         +22.2 ps
================================ ================ ================

Even with no margin, the repair leaves every path at least 5.2 ps beyond the
uncertainty at FF, so the margins bought 2.4 to 2.7 ps for 113 buffers.
The derivative repairs hold with no margin before the detailed route, where
the routed repair corrects what extraction shows. A first choice of 1 ps
after it, for the 0.4 ps by which sign-off's hold at FF fell short of the
route step's in release 1.1 (record 019), gave the same layout as no margin
(4,977 buffers, the same slacks). Sign-off then timed that layout's hold at
FF at +4.1 ps against the route step's +5.2 ps, 1.1 ps short, so the routed
margin is 2 ps. Every path already had more, so the layout does not change.
Setup keeps the block's 10 and 5 ps margins.

Sign-off's layout, logic and timing groups passed on this layout
(``signoff run signoff/seychelles_sde_four_lanes.toml --only
lock,logic,layout,decks,timing,goals``, 29.5 minutes): 22 checks passed,
and ``goals`` failed only because the bench was not in the run, so the
samples-per-cycle goal had no figure.

================================ =========================
figure                           sign-off
================================ =========================
setup at SS, func / shift        +30.9 ps / +89.9 ps
hold at FF / SS                  +4.1 ps / +19.3 ps
static IR drop, worst rail       2.20%
power at TT on the workload      161.1 mW (macros 139.9 mW)
DRC, LVS, routing                clean
================================ =========================
