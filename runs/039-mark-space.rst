039: release 2.4 laid out again with the mark-space mend
========================================================

Release 2.4 as signed off in record 037 lost marks when the mark queue
filled while segments interleaved in short runs (design review, DR96). The
issue unit reserved ``LANES * 2`` entries only at a swap and for eight
cycles after it, but a beat's results reach the free count eleven cycles
after its decision, and two swaps nine cycles apart put three segment runs
among those eleven beats. The count then went below zero, wrapped to 124,
and the frame FIFOs overwrote their tails. The mend
(``four_lanes_1100mhz_low_power/mark_space_rtl.patch``) reserves ``LANES *
k`` with ``k`` from 1 to 3 over that depth, and adds the assertions
``free_not_negative`` and ``push_into_full``. The same layout run also
times ``scan_en`` in shift mode (DR97) and gives the skew schedule its own
reasons (DR98). Every run here was made in the working folder on eight
threads.

RTL
---

On the mended RTL the locked bench's twelve runs passed with the gate
monitor beside each, and the issue proof held 8 of 8 assertions with 4 of 4
covers. The mark-space testbench, written from the documents by a helper
who did not write the mend, checked every mark at each lane count, with no
assertion firing. On a copy whose issue unit reserves as before the mend it
lost marks at every lane count, and both assertions fired:

======= ============================== ================================ ======================================
LANES   mended: marks (results)        before the mend: marks lost      assertion failures before the mend
======= ============================== ================================ ======================================
4       2,176 of 2,176 (544 of 544)    1,492 (373 results)              ``push_into_full`` 373, ``free_not_negative`` 3
3       1,608 of 1,608 (402 of 402)    1,244 (311 results)              ``push_into_full`` 311, ``free_not_negative`` 4
2       1,072 of 1,072 (268 of 268)    780 (195 results)                ``push_into_full`` 195, ``free_not_negative`` 2
======= ============================== ================================ ======================================

At four lanes, with ``mark_ready`` held low, the issue unit stopped after
297 beats on the mended RTL and after 747 before the mend, and when
``mark_ready`` rose 29 results were missing in every lane, as the fault's
report describes. The test's case is tuned to the fault: with random frame
phases on each channel the RTL before the mend passed, so the generator
aligns the lanes' frames and places three completions of three runs within
eleven cycles where the queue reaches its reserve. The assertions hold the
general rule in every simulation.

Layout
------

The first build on the mended sources kept the spare plan of record 036
(DEF md5 b53bcca6). The plan no longer came from the final placement, so it
was made again from the new placement: 79 groups of 26 cells (2,054 cells,
268.4 um2) in place of 76. Adding the release's own skew schedule, whose
offsets equal the grade's, left the layouts byte for byte as they were.

A sign-off of the second build (DEF dc13d6c5) failed ``electrical`` in 9 of
13 items. The clock tree step had walked two symbol read gates up to the
net of ``clk_cfg``'s balance cell, an HB1xp67 at the root, which then drove
26.1 fF against 23.0 and gave 408 ps of slew against 320 at SS. The walk now
ends below a net that it would overload, and the four symbol read gates stay
on ``clk_cfg``'s leaf nets. That build (DEF f225c3c1) was clean in the
flow's electrical report, but ``electrical`` had also failed
``port_buffers``: once ``scan_en`` was timed, an inferred clock gate's SE
(``clockgate$_170``) sat on the port's own net beside its buffer, left there
by repair after ``buffer_ports``. Where a configuration sets
``PORT_LOADS_BUFFERED``, placement now moves such loads behind the port's
buffer (one load moved). That build is the release's layout (DEF e693edde),
with the flow's extraction:

.. code-block:: text

   build                     ss clk_core setup / hold   ff clk_core setup / hold   ff clk_rd hold
   b53bcca6 (old plan)       30.4 / 20.0 ps             274.7 / 7.9 ps             8.0 ps
   dc13d6c5 (new plan)       20.1 / 23.6 ps             277.4 / 9.1 ps             7.7 ps
   f225c3c1 (walk bounded)   37.8 / 19.6 ps             277.7 / 7.0 ps             5.7 ps
   e693edde (release)        32.5 / 19.6 ps             278.3 / 7.0 ps             5.7 ps

The sign-off of dc13d6c5 passed every other check, among them ``slack``
(36 of 36, after the crossing fix below), ``frozen``, ``power``, ``ir``,
``gatesim`` and ``faults`` (14 of 14, with ``mark_space_old_reservation``
caught by the mark-space testbench). Its mutant draw left four survivors:
the three known equivalents (tb/README.rst) and a clock inverted at the CLK
pin of lane 1's carry-state gate, which a zero-delay simulation cannot see.
Every clock gate now asserts that its gated clock rises only while its
clock is high (``gated_clock_in_phase``); with every gate's CLK inverted all
twelve bench runs fail on it, and on the RTL they pass.

The hand-off folder of the release's layout first failed its manifest,
which did not know release 2.4's own mode constraints, and the views check
read the grade's. Both were taught the files. A trial that also compared
``scan_en`` between the block and the views failed, since the views are
written with ``scan_en`` constant; views written with it free met a case
analysis at the top that the timer refuses on a model pin, so ``scan_en``
stays out of the views check (README, Open).

Scan enable in shift mode
-------------------------

A sign-off of the first build with ``scan_en`` free in shift mode failed
five setup checks at each corner, by -5.78 ps at SS:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_ingress.u_read_pointer_sync.stage1_q[4]$_DFF_P_ (... clocked by clk_rd)
   Path Group: path delay
   -5.7812   slack (VIOLATED)

The 800 ps bound on the ``clk_core`` to ``clk_rd`` crossings was written
from the clock, so it took ``scan_en``'s path to the scan enables of the
``clk_rd`` synchronizers' first stages for a crossing, with its 5 ns of
input delay. Where a mode times ``scan_en``, the bound and its hold
exception now start at the ``clk_core`` registers, which launch every
crossing. Hold in shift mode was met at every corner in that run.

Skew schedule
-------------

``make four-lanes-1100mhz-low-power-report-schedule`` on the release's
layout (DEF e693edde), at SS and FF in sessions of their own, worst slack
in ps, the least of each kind:

.. code-block:: text

   scheduled registers at SS         into setup  into hold  out of setup  out of hold  hold buffers
   lanes[1].u_lane.u_r3.phase_q            68.7       80.5          68.7         69.9             0
   lanes[1].u_lane.u_h2.level_q           158.1      131.3         265.4        109.3             0
   u_mark_queue.u_queue_ram.u_macro       250.2      105.3         111.6        168.9            79
   scheduled registers at FF
   lanes[0].u_lane.u_r3.phase_q           451.3       28.0         477.3         34.8             0
   lanes[*].u_readout_low.u_macro         478.6       16.2         442.7        184.2           275

Every group keeps its margins without an offset, so every row stays 0,
with these figures as its reason.
