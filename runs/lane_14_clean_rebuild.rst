Lane run 14: the lane of the clean make signoff
===============================================

The lane as ``make signoff`` builds it from a clean checkout of commit
``31801e1`` with an empty build folder: the RTL that holds the lane's clock
gates open while ``rst_n`` is low, the platform's cell Liberty in the flow and
in sign-off, the wire model of ``flow/common/wire_rc.tcl``, the branch
balance after the tree, an SRAM lead of 0.20 ns, and a buffer of its own for
each gate's ``rst_n`` input (run 13's fix). Synthesis to GDS took 30 minutes
on eight threads (05:57 to 06:27), and the lane's whole ``signoff`` run 18
minutes beside the top's build.

.. code-block:: text

   worst slack max 0.61                                  (flow, 6_finish.rpt)
   PASS  slack        63 of 63 items passed, 344 s
   PASS  lvs          10 of 10 items passed, 815 s
   PASS  drc          3 of 3 items passed, 833 s
   PASS  gatesim      20 of 20 items passed, 987 s
   SIGNOFF PASS str_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. image:: lane_14_routed.png
   :width: 640

The routed lane (``flow/common/picture.tcl`` on ``6_final.odb``): the four
SRAMs in the corners, registers and logic between them.

The gates' reset paths that failed run 13 now pass. The worst setup
endpoint at the slow corner is a register path in the FFT engine (+1.134 ns).

Clock tree
==========

The project's clock script (``make lane-clock-tree``) on this database:

.. code-block:: text

   skew lane wide slow: 0.414 ns, from 2.200 ns at u_window0.u_ring.u_macro/A_CLK to 2.614 ns at u_slot0.number[8]$_SDFFE_PP0P_/CLK, limit 0.6 ns
     registers alone 0.291 ns (2.323 to 2.614 ns), SRAM clock pins 2.224, 2.223, 2.200, 2.357
   skew lane wide fast: 0.192 ns, from 0.952 ns at u_fft.u_bank_b.u_macro/A_CLK to 1.144 ns at u_slot0.number[8]$_SDFFE_PP0P_/CLK, limit 0.6 ns

The registers now spread over 0.291 ns against 0.707 ns in run 11, and the
SRAM clocks lead the latest register by at most 0.414 ns. The plan's budget
(Clock tree) allows 0.25 ns for the spread, 0.20 ns for the lead and 0.15
ns of margin.

Before and after
================

============================ =============== =============== ===============
Figure (sign-off, extracted) Run 11          Run 13          Run 14
============================ =============== =============== ===============
setup WNS, slow, wide        +1.258 ns       -0.298 ns       +1.134 ns
setup WNS, slow, narrow      +16.179 ns      +14.546 ns      +16.543 ns
setup WNS, slow, shift       +19.188 ns      +17.555 ns      +19.552 ns
hold WNS, slow               +0.281 ns       +0.391 ns       +0.350 ns
hold WNS, typical            +0.151 ns       +0.219 ns       +0.212 ns
hold WNS, fast               +0.043 ns       +0.092 ns       +0.096 ns
skew within the lane, slow   0.745 ns        not measured    0.414 ns
utilization                  51.37%          not judged      51.20%
static IR drop               0.36%           not judged      0.39% (4.63 mV)
DRC, LVS                     clean           not judged      clean
cells, routed                40,367          not judged      40,127
power (workload)             33.01 mW        not judged      33.31 mW
============================ =============== =============== ===============

The kit's extra DRC rules were not run, as in every run of a design of over
10,000 cells (``[decks] extra_rules = false``).
