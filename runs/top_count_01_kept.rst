Top run count_01: release 1.3's top over release 1.4's lane
============================================================

Release 1.4 changes only the lane's RTL, so the top keeps release 1.3's
routed database. ``make count-top`` copies release 1.3's filled database
and its SDC, runs the flow's final report and GDS with the views and GDS
of lane run ``lane_count_01``, and takes routed timing in every mode. The
final database is release 1.3's byte for byte, and so is its netlist. The
SPEF differs only in its date line, and the GDS holds the new lane::

   build/count/top/.../count/6_final.odb   SHA-1 8753bae7 (release 1.3: 8753bae7)
   build/count/top/.../count/6_final.gds   SHA-1 3da6ab69

Routed timing from ``flow/repair/top_timing.tcl``, against release 1.3's
(``top_repair_01``)::

   routed wide slow: setup WNS +1.218 TNS 0.000, hold WNS +0.384 TNS 0.000 (ns)   (1.3: +1.218, +0.384)
   routed narrow slow: setup WNS +1.809 TNS 0.000, hold WNS +0.384 TNS 0.000 (ns) (1.3: +1.640, +0.384)
   routed shift slow: setup WNS +1.676 TNS 0.000, hold WNS +0.355 TNS 0.000 (ns)  (1.3: +1.660, +0.355)
   routed wide fast: setup WNS +4.261 TNS 0.000, hold WNS +0.105 TNS 0.000 (ns)   (1.3: +4.261, +0.105)

Frozen table
------------

The configuration's ``[frozen]`` table keeps the top's ports, netlist,
clock tree, placement, base layers, pins, pin order, outline and every
metal and via layer. The first sign-off run, with release 1.3's
``6_final.odb`` as the start, gave::

   ERROR frozen       0 of 1 items passed, 8 s
           error run: frozen.start is the final layout itself

since the two files are equal, and the goals on the frozen check's figures
then had nothing to judge. The start is now release 1.3's ``6_final.def``,
which the flow writes beside its database, and the check compares the whole
layout (21 items, every figure 0). The goals, set before that first run,
are unchanged.

Sign-off
--------

``signoff run signoff/str_top_count.toml --record`` on cores 8 to 11
(28 minutes), with the lane's verdict from ``lane_count_01``'s record
run::

   PASS  frozen       21 of 21 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS str_top_count: 31 passed; not applicable: rebuilt, faults, record

======================================== ==================== ==================
Figure                                   ``top_repair_01``    ``top_count_01``
======================================== ==================== ==================
lane                                     ``lane_repair_02``   ``lane_count_01``
cells added, removed, resized, moved     16, 7, 0, 0 (on      0, 0, 0, 0 (on
                                         release 1.1)         release 1.3)
nets routed again                        111                  0
setup, slow: wide, narrow, shift         +0.727, +1.473,      +0.727, +1.643,
                                         +1.249 ns            +1.266 ns
hold: slow, typical, fast                +0.351, +0.198,      +0.351, +0.198,
                                         +0.093 ns            +0.094 ns
block power on the workload              89.01 mW             88.67 mW
IR drop                                  0.21%                0.21%
======================================== ==================== ==================

The worst wide path is release 1.3's, inside the top (``word_data[29]``).
Narrow and shift setup move with the lane's views.
