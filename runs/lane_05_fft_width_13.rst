Lane run 5: FFT_WIDTH 13 on the widened core
============================================

``FFT_WIDTH`` was set to 13 after run 4, since the placed lane at 15 bits held
about 40,950 cells against the plan's 18,000 and the narrowest accepted width
comes nearest. This run took the lane at 13 bits through global routing on
the core widened for 15 bits (2,304.96 by 1,069.74 um).

=============================== ============ ============ ============ ============
Cells                            Synthesis    Area (um2)   Placed       Area (um2)
=============================== ============ ============ ============ ============
logic (flops and gates)          31,016       441,467      31,016       497,490
of which flops                   3,859        189,048      3,859        245,064
buffers                          8,157        67,590       2,612        19,189
tie cells                        2            15           4,378        31,774
=============================== ============ ============ ============ ============

Placed timing at the slow corner was +1.153 ns in wide mode (+16.887
narrow, +19.895 shift), hold -0.590 ns before the tree, with the worst path
back in the butterfly (``u_fft.u_butterfly.difference_im_1[3]`` to
``u_fft.u_butterfly.im_cos_low[19]``). Placement overflowed 0.1% of its
tiles and global routing none. Hold repair after the tree started from
-0.935 ns on ``u_window0.u_ring.u_macro/A_DIN[30]`` and again took over
1,100 buffers (1,122, then 41 after global routing).

============================ =========== ================
Step                          Util. (%)   Design area (um2)
============================ =========== ================
placement                     46.6        1,148,863
tree and repair               48.6        1,197,175
global routing and repair     49.3        1,216,598
============================ =========== ================

.. image:: lane_05_placement.png

Decision
========

At 49.3% the core is now larger than the target needs. It was narrowed to
2,208.48 um for 51.5% at global routing:

.. code-block:: text

   core = 1,216,598 / 0.515 = 2.362 mm2 = 2,208.48 x 1,069.74 um (283 rows)
