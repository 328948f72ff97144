Lane run 8: scan chains walked by clock branch
==============================================

Run 7 left 804 hold buffers after the tree, and 464 of them drove a scan
flop's ``SCD``. Chains stitched by location alone step often between flops of
different clock branches: ``clk_dsp`` itself and the outputs of the four clock
gates (``front_clock``, ``u_fft.engine_clk`` and the two slot gates), which
the tree builder balances against each other only coarsely. A shift path is a
flop's ``Q`` straight into the next ``SCD``, so any skew between the two
branches becomes a hold miss.

The stitcher now walks each quarter of the lane once per clock branch,
largest first, each walk leaving the east edge and coming back to it. The
flops per branch are 1,219 (``u_fft.engine_clk``), 1,059 (``clk_dsp``), 931
(``front_clock``) and 325 for each slot gate, so every chain changes branch
four times. Everything else is as in run 7, from the same synthesis and
floorplan.

=================================== ============== ==============
After the tree (flow's view)         Run 7          Run 8
=================================== ============== ==============
hold endpoints before repair         814            405
worst hold before repair             -0.390 ns      -0.383 ns
hold buffers after the tree          804            413
of which on an ``SCD`` pin           464            3
hold buffers after global routing    72             15
global routing wire length           2,868,019 um   2,565,799 um
utilization at global routing        51.4%          51.1%
=================================== ============== ==============

Placed timing at the slow corner is unchanged in substance: +1.185 ns in
wide mode, with the butterfly's multiply on top
(``u_fft.u_butterfly.difference_im_1[0]`` to
``u_fft.u_butterfly.im_cos_high[19]``). ``make lane-check`` met every target
(chains of 964 and 965 flops), and the early sign-off run passed.

One item got worse. Setup repair after the tree stopped at -0.301 ns on 29
endpoints, all ``scan_en`` into ``u_fft.u_clock_gate.u_cell/SCE``, where run 7
had closed at +0.164 ns. The flow times that net at the wide period only
because it leaves ``scan_en`` free for the shift paths' hold repair. The
modes of sign-off hold it by case analysis, and after global routing the
flow found no setup miss at all.

.. image:: lane_08_placement.png

Not run: detailed routing and sign-off.
