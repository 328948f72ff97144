====
Runs
====

Every run that decided something, with its record. Timing is the lane at the
slow corner (1.08 V, 125 C) in wide mode, with 5% OCV and the specified
uncertainty. Placed figures have ideal clocks, so their hold column shows the
SRAM input misses that repair after the tree removes. Utilization counts
standard cells and macros over the core. Overflow is that of global routing
where the run reached it, else the share of overflowed tiles in global
placement's estimate.

======================== ============= ======== === ========= ========================== ======= =========================================
Run                      Stage reached WNS (ns) TNS Hold (ns) Overflow                   DRC     Area
======================== ============= ======== === ========= ========================== ======= =========================================
`lane_01_first_outline`_ placement     +0.573   0   -0.590    18.8% of tiles (placement) not run core 2,040.00 x 967.68 um, 59.6% placed
`lane_02_resized_core`_  global route  +0.472   0   -0.591    0                          not run core 2,201.76 x 1,047.06 um, 54.3% routed
`lane_03_core_for_52`_   global route  +0.268   0   -0.584    0                          not run core 2,260.32 x 1,069.74 um, 51.7% routed
`top_01_placement`_      placement     -2.972   -44 -0.417    36.9% of tiles (placement) not run top die 4,761.12 x 2,434.74 um, stand-in lanes
======================== ============= ======== === ========= ========================== ======= =========================================

All three runs are of the same RTL (``FFT_WIDTH`` 15): 33,787 cells and
467,426 um2 at synthesis without ABC's 8,814 buffers, and about 40,950 placed
cells, of which 4,347 are tie cells and 2,810 repair buffers.

.. _lane_01_first_outline: lane_01_first_outline.rst
.. _lane_02_resized_core: lane_02_resized_core.rst
.. _lane_03_core_for_52: lane_03_core_for_52.rst
.. _top_01_placement: top_01_placement.rst
