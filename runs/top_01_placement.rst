Top run 1: first placement with stand-in lanes
===============================================

The first top run took the committed top RTL through synthesis, floorplan and
placement with the four lanes as hardened blocks (``make str_top-timing``).
The lane flow had not written its abstract yet, so the lanes are the stand-in
views of ``flow/str_top/lane_abstract.py``: the lane's current outline of
2,280.48 by 1,092.84 um and its pin order, TopMetal1 supply straps every
75.6 um, and Liberty arcs from an assumed 1.0 ns clock insertion at the slow
corner. Every lane figure below is therefore an estimate.

.. image:: top_01_placement.png

Floorplan
=========

The outline follows the lane, so it grew with it from the plan's 4,320 by
2,230 um to 4,761.12 by 2,434.74 um. The floorplan script placed the lanes and
the FIFO by query and checked the channels::

    Floorplan: lanes 2280.48 x 1092.84 um, spine 150.24 um, edge gap 24.96 um,
    bottom gap 28.98 um, strip from y = 2254.56 um

======================================== ================
Item                                     Value
======================================== ================
spine between the lane columns           150.24 um
channel between upper and lower lanes    40.00 um
lane to west and east die edge           24.96 um
lane to south die edge                   28.98 um
north strip                              180.18 um
FIFO                                     right of the spine, flipped (MX), pins up
======================================== ================

Two tool traps cost a run each. With every macro placed by script, ORFS still
calls the macro placer, which counts the stock 40 um halos and every
placement blockage against the room for cells and stops::

    [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

The halo is now 1 um and the channel blockages are made after the macro
placer (``channels.tcl``), which then reports ``MPL-0017 No unfixed macros``
and skips. The second trap was global placement's region model: regions for
the strip and the spine (which cover all free area) made it count the lanes,
the blockages and the other regions as fixed area in every region, giving
negative utilization and ``GPL-0304 RePlAce diverged``. The port registers
(sample capture, clock switch, report output) now get small regions under their
pins after global placement, which legalization honours.

Synthesis and placement
=======================

=============================== ======== ============ ======== ============
Cells                            Synth.   Area (um2)   Placed   Area (um2)
=============================== ======== ============ ======== ============
logic (flops and gates)             5,033      126,132    5,033      155,229
of which flops                      1,993       97,635    1,993      126,538
buffers                               319        2,660    1,659       15,666
tie cells                               2           15    1,984       14,399
=============================== ======== ============ ======== ============

The top's own logic is 5,033 cells at synthesis, under half the plan's 11,000.
Its flops grew by 29% as scan flops (1,993 replaced, the two switch enables
kept plain). Each flop without a reset takes a tie cell of its own at the
floorplan. The chains were stitched after global placement::

    Scan chain 16: 1820 flops, from u_report_fifo.g_read_sync[0].u_sync.stage[0]
        to u_clock_switch.u_select_n.stage[1]
    Scan chain 17: 171 flops, from u_report_fifo.read_gray[3]
        to u_report_fifo.g_write_sync[2].u_sync.stage[2]

Supplies, macros and constraints passed the placement checks, and an early
sign-off run on the placed database passed ``sdc``, ``constrained`` and
``exceptions``. With the database named as ``files.odb``, ``crossings``,
``placement``, ``macros``, ``grid`` and ``size`` passed as well.

Timing
======

Placed timing at the slow corner with ideal clocks and estimated wires:

====== ========== ========== ========== ==========
Mode   Setup WNS  Setup TNS  Hold WNS   Hold TNS
====== ========== ========== ========== ==========
wide   -2.972 ns  -43.59 ns  -0.417 ns  -5.51 ns
narrow 0          0          -0.417 ns  -5.51 ns
shift  0          0          -0.417 ns  -5.51 ns
====== ========== ========== ========== ==========

The wide misses are 37 endpoints of the report merge, from the event queue's
and the lanes' skid buffers through the word select to ``word_data``. The
placement stage only repairs slew and capacitance, and the path still has
``sg13g2_buf_1`` cells driving 0.26 pF. A trial ``repair_timing -setup`` on the
placed database (not part of the flow) closed it with 14 buffers and 27 larger
cells, to +0.01 ns, so the flow's repair after the tree should reach it. The
hold misses are the FIFO's data inputs at their 1.0 ns hold requirement, which
repair after the tree removes.

Open points
===========

- The spine holds the steering, but 1,369 of the report merge's 2,551 cells
  sit in the strip beside the spine's top, most of them skid-buffer entries.
  The plan puts the merge at the tap level, halfway down the spine, so a spine
  region for it is the next floorplan step.
- Global placement's routing estimate showed 36.9% overflowed tiles, counted
  over the lanes, which leave Metal1 to Metal5 to nobody. Global routing was
  not run.
- The tree, routing, and the lanes' real abstract were not run or used.
