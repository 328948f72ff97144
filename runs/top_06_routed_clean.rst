Top run 6: port buffers, repair margins and a shorter trunk
===========================================================

Run 5 left four faults of the top's own flow: two TopMetal2 spacing markers
(TM2.bR), seven merge outputs over the 300 fF capacitance limit and four
pins over the slew limit, no buffer on the ``clk_w`` and ``clk_n`` ports, and
an insertion from the port estimated at 5.11 ns against 5.1 ns (an estimate
that counted the switch path twice, see below). This run is
the same RTL and lane views, rebuilt from synthesis with four changes:

- ``clk_w`` and ``clk_n`` each get an ``sg13g2_buf_4`` beside their pin
  (``clock_trunk.tcl``), the same cell on both, so the two source paths
  stay matched;
- the trunk's buffers stand up to 450 um apart instead of 300 um, four
  stages instead of six;
- repair runs with ``CAP_MARGIN = 40`` and ``SLEW_MARGIN = 20`` (percent);
- the first TopMetal2 strap pair of the top's grid starts at 75 um instead
  of 25 um.

The strap change did not remove what pdngen puts in the 29 um below the lower
lanes. Those pieces stayed at the same places, now 5 um wide instead of
2.5 um, and the nearest strap is 53 um away:

.. code-block:: text

   VSS TopMetal2 5.28 11.5 2325.78 16.5
   VDD TopMetal2 5.28 19.5 2325.78 24.5
   VSS TopMetal2 5.28 77.56 4801.92 87.56

Sign-off's DRC found nothing in this GDS.

.. image:: top_06_routed.png

Results
=======

========================================= ================ ================
Figure                                    Run 5            Run 6
========================================= ================ ================
trunk stages, switch to tap               6                4
lane registers' middle, slow (flow)       3.913 ns         3.774 ns
hold buffers after the tree, at grt       545, 15          539, 17
detailed routing                          0 violations     0 violations
antenna violations after routing          0                0
TM2.bR markers (sign-off DRC)             2                0
pins over capacitance, slew (slow)        7, 4             0, 0
ports without a buffer                    clk_n, clk_w     none
insertion to lane register, slow          4.590 ns         4.437 ns
skew across the block, slow and fast      0.778, 0.343 ns  0.749, 0.341 ns
spread of the top's own sinks, slow       0.600 ns         0.637 ns
========================================= ================ ================

The insertion and skew rows are ``make clock-tree`` on the final netlists and
sign-off's SPEF. The SDC gives ``clk_dsp`` no source latency (OpenSTA warning
1062), so that check times a copy of ``clk_dsp`` from the port, and its
insertion counts the 0.571 ns from ``clk_w`` to the switch output (run
``checks_02``). An estimate made while building this run added the switch
path a second time and came to 5.08 ns. The sample-bus capture registers see the
clock 0.002 ns later in narrow mode than in wide at the slow corner, and
0.000 ns at the fast corner, with the switch paths built from the same cells.
Each lane's own skew is 0.744 ns at the slow corner, against its 0.6 ns.

Sign-off timing, extracted, 5% OCV, one mode and corner a session (ns, TNS 0
everywhere):

====== ============ ============ ============ ============ ============ ============
Mode   Setup slow   Hold slow    Setup typ    Hold typ     Setup fast   Hold fast
====== ============ ============ ============ ============ ============ ============
wide   +0.824       +0.224       +3.804       +0.120       +4.281       +0.052
narrow +1.222       +0.380       +3.804       +0.262       +5.269       +0.149
shift  +1.207       +0.265       +3.990       +0.177       +5.585       +0.096
====== ============ ============ ============ ============ ============ ============

The least hold, +0.052 ns in wide mode at the fast corner, is chain 16's hop
from ``u_report_fifo.write_gray[6]`` into ``u_clock_switch.u_other_w.stage[0]``,
which carries the delay cell of run 5.

Sign-off
========

SIGNOFF FAIL, with 10,340 placed cells, utilization 85.0%, wire length
958,936 um, clock skew 0.352 ns, port skew 0.208 ns, clock slew 115 ps,
power 141.8 mW and static IR drop 0.15% by sign-off's own figures. Every
layout, timing and deck check found nothing, and failed
only on its ``signoff/pending`` row, which no longer covers a failure: equiv,
rtl, structure, crossings, placement, macros, grid, routing, antenna, power,
ir, drc, lvs, corners, parasitics, slack, clocks and electrical. Those rows
have to go. What remains is not the layout's:

- gatesim, where all ten tests now pass on the final netlist and all ten
  fail on the synthesized one (``slot 1: got d0e02e5208000059 ... expected
  faa0366e08000060`` in the workload run), so the fault lies before the
  layout;
- levels, since the lane's own recorded run says OPEN and
  ``rtl/lane/str_fft.sv`` has changed since;
- record, since ``runs/signoff.csv`` has no row for the top yet.

Not checked
===========

The switchover, four-state and scan shift simulations were not run on the
final netlist. The kit's density and extra rules were not run by sign-off.
They were run afterwards on this database (runs ``checks_02``,
``scan_shift_01``, ``switchover_02``).
