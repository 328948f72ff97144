Top run 2: report merge at the tap level, setup repair in placement
===================================================================

This run took the top through synthesis, floorplan and placement again
(``make str_top-timing``, four threads on cores 8 to 11). The top RTL is the
same as in run 1, so synthesis gave the same 5,033 cells. The lanes are still
the stand-in views, now from the lane's core of 2,208.48 by 1,069.74 um, which
makes each lane 2,228.64 by 1,092.84 um and the die 4,657.44 by 2,434.74 um.
Every lane figure below is therefore an estimate.

.. image:: top_02_placement.png

Cause
=====

Run 1 missed wide setup by 2.972 ns in the report merge. The placement stage
only repaired slew and capacitance, so the merge's long nets kept the 1x
buffers that synthesis and global placement gave them, and 1,369 of the
merge's 2,551 cells sat in the north strip beside the top of the spine rather
than at the tap level where the lanes' report buses meet.

Merge region
============

We first gave global placement a region for the merge, in the spine and clear
of every lane and blockage. Its region model still counted fixed area from
outside the region against it::

    [INFO GPL-0019] Utilization:                   -37.896 %
    [WARNING GPL-0302] Target density 0.4500 is too low for the available free area.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

So ``merge_region.tcl`` now makes the region after global placement. The
merge's cells are the instances named ``u_report_merge.*`` (2,551, the skid
buffers and event queue among them) and every cell whose loads are all merge
cells, since synthesis leaves most of the merge's gates, ties and buffers
without a hierarchical name (3,204 more). The region spans the spine and is
sized for 65% fill around the tap, and the cells are spread over its rows in
their placed order::

    Region report_merge: 5755 instances in 336 rows, x 2253.60 to 2403.84 um,
        y 506.52 to 1776.60 um (tap at 1141.77 um)

The legalizer keeps every cell outside a group out of its region, and it may
move a cell by at most 100 rows, so buffers that repair had put inside the
region or over a lane edge beside it could not go anywhere::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    Total Placement Failures:        283
    [ERROR DPL-0036] Detailed placement failed.

Before each legalization ``region_members.tcl`` now adds such cells to the
region's group (473 in this run). All 2,551 named merge cells end inside the
region and none in the strip. Only the merged words run north to the FIFO.

Repair in placement
===================

``place_repair.tcl`` runs ``repair_design`` and ``repair_timing -setup`` on the
legal placement, then legalizes again and runs the placement checks. Two
findings shaped it. The stage's written copy of the flow SDC has lost the pin
lists of the synchronizer bounds (``set_max_delay -ignore_clock_latency
8.0000`` with no ``-to``), so crossings showed as 1.6 ns misses and repair
put an ``sg13g2_buf_16`` on a switch enable. The step therefore reads the flow
SDC again. And the reset trees are reached in test mode straight from
``rst_sys_n`` through the reset bypass, which missed its 8 ns bound in shift
mode by 0.36 ns because the flow held ``scan_mode`` at 0. The flow SDC now
leaves ``scan_mode`` free as well as ``scan_en`` and bounds both as static
inputs.

Timing
======

Placed timing at the slow corner with 5% OCV, the specified uncertainty,
ideal clocks and estimated wires (``flow/str_top/placed_timing.tcl``). The
middle column is the database after the flow's own ``repair_design`` with the
merge in its region, before legalization and the new repair step.

====== ================== ================== ==================
Mode   Run 1 setup        Run 2 before       Run 2 placed
       WNS, TNS (ns)      repair step (ns)   WNS, TNS (ns)
====== ================== ================== ==================
wide   -2.972, -43.59     -1.033, -15.13     +0.147, 0
narrow 0                  +4.382, 0          +4.385, 0
shift  0                  -1.446, -4.34      +1.052, 0
====== ================== ================== ==================

The worst wide path now ends in the slot table
(``u_slot_table.takes_samples[4]``, +0.15 ns), whose spine cells moved round
the region. The worst data endpoint inside the merge has +0.87 ns
(``u_report_merge.word_data[3]``), and the merged words reach the FIFO with
4.8 ns to spare. Hold is -0.510 ns (TNS -6.95 ns) on the FIFO's data inputs
against their 1.0 ns hold requirement, which repair after the tree is meant
to remove, as in run 1.

Cells
=====

=============== ================= ================= =================
Cells           Synthesis         Run 1 placed      Run 2 placed
=============== ================= ================= =================
logic           5,033 (126,132)   5,033 (155,229)   5,033 (155,191)
of which flops  1,993 (97,635)    1,993 (126,538)   1,993 (126,536)
buffers         319 (2,660)       1,659 (15,666)    1,692 (17,357)
tie cells       2 (15)            1,984 (14,399)    1,984 (14,399)
total           5,354 (128,806)   8,676 (185,294)   8,709 (186,947)
=============== ================= ================= =================

Areas are in um2. The chains were stitched after the region was made, with
1,820 flops on chain 16 and 171 on chain 17.

Checks
======

The placement checks passed (supplies, macros, and ``flow.sdc`` reading clean
with no unconstrained endpoint). ``signoff run signoff/str_top.toml --early``
gave SIGNOFF PARTIAL with ``lock``, ``sdc``, ``constrained`` and
``exceptions`` passing, both on the synthesized netlist and on the placed
database (``-D lane=build/str_top/lane_standin``). ``make str_top-early`` in a
fresh clone, with no build folder, gave SIGNOFF PARTIAL with no failure.

Not checked
===========

- The clock tree, global routing and the lanes' real abstract were not run or
  used. Global placement's estimate showed 33.5% overflowed tiles, counted
  over the lanes as in run 1.
- The legalization after the tree (``flow/common/post_cts.tcl``) does not add
  repair and tree buffers to the regions, so it can meet the same DPL-0036.
  That stage needs the adoption step before its ``detailed_placement``.
- The spine's routing load with the merge at 65% fill beside the lanes'
  buses was not measured.
