Lane run 6: core for FFT_WIDTH 13
=================================

The outline in force: a core of 2,208.48 by 1,069.74 um (283 rows) in a die
of 2,228.64 by 1,092.84 um, with the same RTL as run 5 (``FFT_WIDTH`` 13).
Every floorplan and scan target is met, and the lane reaches global routing
at 51.6%.

Cells and utilization
=====================

=============================== ============ ============ ============ ============
Cells                            Synthesis    Area (um2)   Placed       Area (um2)
=============================== ============ ============ ============ ============
logic (flops and gates)          31,016       441,467      31,016       497,490
of which flops                   3,859        189,048      3,859        245,064
buffers                          8,157        67,590       2,618        19,225
tie cells                        2            15           4,378        31,774
=============================== ============ ============ ============ ============

============================ =========== ================
Step                          Util. (%)   Design area (um2)
============================ =========== ================
placement                     48.6        1,148,899
tree and repair               50.8        1,199,309
global routing and repair     51.6        1,218,264
============================ =========== ================

From synthesis without buffers to global routing the cells grow by 40%
(441,467 to 617,854 um2), where the plan allowed 25%. Scan flops, tie cells,
the tree (901 clock buffers) and about 1,100 hold buffers make up most of it.

Placement overflowed 0.3% of its tiles, and global routing none:

.. code-block:: text

   Metal2          162049         78325           48.33%             0 /  0 /  0
   Metal3          284780         93126           32.70%             0 /  0 /  0
   Metal4          400754        116181           28.99%             0 /  0 /  0
   Metal5          483427         18231            3.77%             0 /  0 /  0

Timing
======

Placed, at the slow corner with ideal clocks, 5% OCV and the specified
uncertainty (``make lane-timing``):

====== ========== ========== ==================
Mode   Setup WNS  Setup TNS  Hold WNS (no tree)
====== ========== ========== ==================
wide   +1.174 ns  0          -0.587 ns
narrow +16.970 ns 0          -0.587 ns
shift  +19.978 ns 0          -0.587 ns
====== ========== ========== ==================

The worst setup paths are in the butterfly's complex multiply, from
``u_fft.u_butterfly.difference_im_1[0]`` to
``u_fft.u_butterfly.im_cos_high[17]``. Wide mode has 1.17 ns in hand, far
from the -0.43 ns at which paths would go back to the RTL.

After the tree, repair closed setup at +0.164 ns (``scan_en`` into the test
enables again) and hold at +0.080 ns, from -0.913 ns on
``u_window0.u_ring.u_macro/A_DIN[44]``, with 1,055 hold buffers. Global
routing and repair added 71 hold buffers and 93 diodes, both corners met in
the flow's own timing.

Checks
======

``make lane-check`` met every target (four chains of 964 or 965 flops, all
3,859 flops on a chain, pins on the east edge with ``clk_dsp`` at its middle,
macros in their halves facing the band, keep-outs clear, Metal2 to Metal5).
On a scratch copy of the placed database with ``clk_dsp`` moved 54 um up the
edge and ``rpt_valid`` moved to the north edge, it exited with status 1::

   FAIL  1 signal pins are off the inner (east) edge or its layers, such as {rpt_valid on Metal2 at 1499.9 1091.84}
   FAIL  clk_dsp is 53.76 um from the middle of the edge
   check_floorplan: 2 targets missed

``signoff run --early`` on the placed database passed sdc, constrained and
exceptions in all three modes (25,122 timed endpoints).

.. image:: lane_06_placement.png

Not run
=======

Detailed routing and a whole sign-off on a routed database. The SRAMs are
clocked by the stock tree, so their input hold is met by delay buffers alone,
and most of the 1,126 hold buffers sit on their inputs. Clocking the macros
early, as the plan intends, is the next change to the tree.
