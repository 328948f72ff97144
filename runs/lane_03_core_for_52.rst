Lane run 3: core for 52% after routing
======================================

The outline in force. Same RTL as runs 1 and 2, on a core of 2,260.32 by
1,069.74 um (die 2,280.48 by 1,092.84 um), taken through the tree and global
routing. It is the first run to meet every floorplan and scan target with room
for the steps after placement.

Utilization
===========

============================ =========== ================
Step                          Util. (%)   Design area (um2)
============================ =========== ================
placement                     48.6        1,176,016
tree and repair               50.9        1,230,046
global routing and repair     51.7        1,251,126
============================ =========== ================

Placement overflowed 1.1% of its tiles (``GPL-0042``), and global routing
left none, with Metal2 at 50% and Metal5 at 4% of its capacity:

.. code-block:: text

   Metal2          167048         82803           49.57%             0 /  0 /  0
   Metal3          293401         99466           33.90%             0 /  0 /  0
   Metal4          413148        118164           28.60%             0 /  0 /  0
   Metal5          496950         18644            3.75%             0 /  0 /  0

The tree has 965 clock buffers. Hold repair added 322 buffers after the tree
and 150 after global routing, and antenna repair 97 diodes.

Placed timing
=============

Slow corner, ideal clocks, 5% OCV and the specified uncertainty:

====== ========== ========== ==================
Mode   Setup WNS  Setup TNS  Hold WNS (no tree)
====== ========== ========== ==================
wide   +0.268 ns  0          -0.584 ns
narrow +17.077 ns 0          -0.584 ns
shift  +20.086 ns 0          -0.585 ns
====== ========== ========== ==================

The worst path is now in the butterfly's complex multiply, from
``u_fft.u_butterfly.difference_im_1[0]`` to ``u_fft.u_butterfly.im_cos_low[19]``
(+0.27 ns), followed by the resampler's accumulator into
``u_resampler.buffer`` (+0.52 ns). The larger core costs about 0.2 ns of wire
on these paths against run 2. After the tree the flow's own figure was
+0.023 ns setup and +0.080 ns hold, and +0.011 ns and +0.080 ns after global
routing, both corners loaded.

Checks
======

``make lane-check`` met every target::

   PASS  placed utilization 48.6% (40945 cells, 575606 um2 of cells, 600410 um2 of macros, core 2260.32 x 1069.74 um), routed target 52.0%
   PASS  every signal pin on the east edge, on Metal1 Metal2 Metal3 Metal4 Metal5
   PASS  clk_dsp at the middle of the edge (0.0 um)
   PASS  4 chains hold all 3854 scan flops
   check_floorplan: every target met

To see the check fail, a scratch copy of the placed database in ``build/``
had ``clk_dsp`` moved 54 um up the edge and ``rpt_valid`` moved to the north
edge. The check then exited with status 1::

   FAIL  1 signal pins are off the inner (east) edge or its layers, such as {rpt_valid on Metal2 at 1499.9 1091.84}
   FAIL  clk_dsp is 53.76 um from the middle of the edge
   check_floorplan: 2 targets missed

``signoff run --early`` on the placed database passed sdc, constrained and
exceptions in all three modes (25,170 timed endpoints).

.. image:: lane_03_placement.png

Not run
=======

Detailed routing, the final report and a whole sign-off run on a routed
database. The SRAMs are still clocked by the stock tree rather than early,
so hold on their inputs is met by delay buffers alone.
