Lane run 2: the resized core through global routing
===================================================

Same RTL and flow as run 1, on the core of 2,201.76 by 1,047.06 um derived
there. We took this one past placement, through the tree and global routing,
to measure what those steps add before fixing the outline for good.

Placement
=========

The lane placed at 51.0% with 40,985 cells, and every target of
``make lane-check`` was met at the time:

.. code-block:: text

   PASS  placed utilization 51.0% (40985 cells, 575992 um2 of cells, 600410 um2 of macros, core 2201.76 x 1047.06 um), routed target 52.0%
   PASS  chain 0: scan_in[0] to scan_out[0], 963 flops, ending on u_loop.rate_sum[3]$_DFFE_PP_
   PASS  4 chains hold all 3854 scan flops

Placed timing at the slow corner was +0.472 ns in wide mode (+17.161 narrow,
+20.169 shift), with the same worst path as run 1, from
``u_scheduler.service_rate`` into ``u_resampler.buffer``. Global placement
overflowed 3.1% of its tiles, down from 18.8%.

.. image:: lane_02_placement.png

Tree and global routing
=======================

The tree took 975 clock buffers (all ``sg13g2_buf_16``), 71 delay buffers
and 438 dummy loads. After the tree the SDC was read again against the mean
clock arrival. Setup then missed by 2.30 ns on 846 endpoints, all of them
``scan_en`` reaching the scan flops' and clock gates' test enables, which the
flow times at the wide period because it leaves ``scan_en`` free. Repair
buffered that net and closed it:

.. code-block:: text

          0* | ... |   -2.297 |  -2.3 | -230.7 |  846 | u_fft.u_clock_gate.u_cell/SCE
       final | ... |    0.004 |   0.0 |    0.0 |    0 | u_fft.u_butterfly.im_cos_high\[6\]$_DFF_P_/SCE

Hold repair after the tree found 916 endpoints, worst -0.918 ns on
``u_window0.u_ring.u_macro/A_DIN[24]``, and inserted 265 hold buffers, close to
the plan's estimate of about 300 per lane. Global routing then left no
overflow (Metal2 52% used, Metal3 36%, Metal4 31%, Metal5 4%), and repair
with routed parasitics added 9 setup and 129 hold buffers and 69 antenna
diodes.

============================ =========== ================
Step                          Util. (%)   Design area (um2)
============================ =========== ================
placement                     51.0        1,176,402
tree                          53.4        1,231,425
global routing and repair     54.3        1,251,302
============================ =========== ================

Decision
========

The steps after placement add 3.3 points, so this core would route at about
54%. Measured from synthesis, the cells grow by 39% (650,892 um2 at global
routing for 467,426 at synthesis), not by the plan's 25%. The next core is
sized for 51.8% at global routing:

.. code-block:: text

   core = 1,251,302 / 0.518 = 2.418 mm2
        = 2,260.32 x 1,069.74 um (283 rows)

The floorplan check now requires the placed lane to stay below 49.5%, since
3 points of growth follow it.

Not run: detailed routing and sign-off. The 975 clock buffers are all the
largest buffer of the kit, and a smaller buffer list for the tree's leaves
is still to be tried.
