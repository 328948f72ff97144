Top run 5: the top routed and judged
====================================

The floorplan of run 4 taken to GDS on the lane views of lane run 10 (written
at 00:47, after the lane's hold fix), and then through a whole ``signoff run
signoff/str_top.toml``. The views were new since run 4, so ``make str_top``
rebuilt the top from synthesis, as the stage hashes ask. Two changes came in
since run 4:

- each chain head and each of chain 16's hops into the switch's ``clk_w`` and
  ``clk_n`` synchronizers got one ``sg13g2_dlygate4sd1_1``, for the shift hold
  that run 4 missed by 0.030 ns;
- the trunk's and roots' cells take names ending in ``_buf`` and their delay
  cells' nets ``_out``. Sign-off's first try on this run stopped, since Yosys
  cannot read a netlist in which a cell and a net share a name::

     ERROR: Cannot add cell `\clk_dsp_gated' because a signal with the same name was already created

.. image:: top_05_routed.png

Flow
====

=================================== =============================================
Stage                               Run 5
=================================== =============================================
lane registers, slow                pin plus 2.412 ns (middle of the lane's view)
top trees' mean, slow               3.993 ns free, 3.943 ns gated, lanes 3.913 ns
hold buffers after the tree         545
hold buffers at global routing      15
global routing overflow             0
antenna violations, global route    49, then 5, then 0 (468 lane-edge diodes first)
detailed routing                    0 violations, 23 antenna nets then 0, 12 min
=================================== =============================================

Sign-off
========

The timing is sign-off's, extracted, with 5% OCV, each mode and corner in
its own session:

====== ============ ============ ============ ============ ============ ============
Mode   Setup slow   Hold slow    Setup typ    Hold typ     Setup fast   Hold fast
====== ============ ============ ============ ============ ============ ============
wide   +0.770       +0.318       +3.727       +0.233       +4.260       +0.129
narrow +1.088       +0.318       +3.727       +0.233       +5.222       +0.129
shift  +1.474       +0.173       +4.137       +0.176       +5.666       +0.091
====== ============ ============ ============ ============ ============ ============

Slacks are in ns, and TNS is 0 everywhere. Shift's setup figure is a
recovery check. Other figures from the same run: utilization 85.0% (the
lanes and FIFO are 9.84 mm2 of the 11.84 mm2 core), 10,256 placed cells,
router violations 0, wire length 960,807 um, clock skew 0.389 ns and port
skew 0.245 ns by sign-off's own measure, clock slew 120 ps, power 141.8 mW
(132.1 mW of it in the lanes and FIFO), static IR drop 0.18%.

The verdict was SIGNOFF FAIL. Ten checks passed outright. Sixteen failed only
because their ``signoff/pending`` rows no longer cover a failure (equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, ir,
lvs, corners, parasitics, slack and clocks). What stays open:

.. code-block:: text

   fail rule/TM2.bR: 2 of '5.25. TM2.bR : Min. space of TopMetal2 lines ... is 5.0 um' at (1166.80, 25.41), (3637.08, 25.41)
   fail capacitance/wide/slow_1p08V_125C: 7 pins over; worst u_report_merge.word_data[16]$_DFFE_PP_/Q 401.1 fF (at most 300)
   fail slew/wide/slow_1p08V_125C: 4 pins over; worst u_report_fifo.ram_write_data[16]$_DFF_P_/D 2.543 ns (at most 2.507)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: clk_n, clk_w
   fail synth/test=workload: BENCH FAIL: 21 errors in run workload, after: 1243.100 ns (and every other test, on both netlists)
   fail str_lane: build/signoff/str_lane_record/report.json says OPEN
   error run: runs/signoff.csv has no row for str_top

The DRC marker is a 4.3 um gap between a 10 um TopMetal2 strap at y 27.56 um
and a 2.5 um TopMetal2 piece that pdngen leaves below the lower lanes. The
capacitance and slew misses are merge outputs on their long run north to the
FIFO, which repair at global routing judged under the limits. The gate-level
bench fails on the synthesized netlist as well as the final one, so it does
not come from the layout.

Clock tree
==========

``make clock-tree`` (flat, both levels' netlists and sign-off's SPEF):

================================== =========== ========== =========== ==========
Figure                             Wide slow   Wide fast  Narrow slow Narrow fast
================================== =========== ========== =========== ==========
clk_dsp insertion to lane register 4.590 ns    1.963 ns   4.594 ns    1.963 ns
skew across the block              0.778 ns    0.343 ns   0.778 ns    0.343 ns
spread of the top's own sinks      0.600 ns    0.240 ns   0.600 ns    0.240 ns
skew inside each lane              0.744 ns    under 0.6  0.744 ns    under 0.6
sample-bus capture, wide - narrow  +0.004 ns   +0.001 ns
================================== =========== ========== =========== ==========

These insertion figures start at the switch's output, not at the port. With
the committed SDC, OpenSTA gives ``clk_dsp`` no source latency::

   Warning 1062: generated clock clk_dsp source pin u_clock_switch.u_mux_dsp.u_cell/X missing paths from master clock clk_w.

The path from ``clk_w`` to the switch output, measured apart on the same
netlist and SPEF, is 0.292 ns to the mux input and 0.224 ns through it at the
slow corner, so the insertion from the port is about 5.11 ns against the
specification's 5.1 ns. The skew inside each lane is the lane's own. Run 6
adds the clock port buffers and shortens the trunk.

Not checked
===========

The switchover, four-state and scan shift simulations were not run on the
final netlist. The kit's density rules were not run (``note: density was not
checked``), nor its extra rules.
