Lane run 1: placement on the planned core
=========================================

The first full-size lane run took the committed lane RTL (``FFT_WIDTH`` 15)
through synthesis and placement on the plan's first outline, a core of
2,040.00 by 967.68 um. Macros, pins, scan and the power grid came out as
designed. The core did not: at 59.6% placed the lane could never route at
52%.

Synthesis
=========

ABC mapped for delay (``ABC_AREA = 1``) and its buffers were counted apart,
since the floorplan removes them.

=============================== ======== ============
Cells at synthesis               Count    Area (um2)
=============================== ======== ============
logic (flops and gates)          33,787      467,426
of which flops                    3,854      188,803
ABC buffers                       8,814       74,909
SRAM macros                           4      600,410
=============================== ======== ============

That is 37% more logic area than the plan's 340,000 um2. The placed cell
count was 40,948:

=============================== ======== ============
Placed                           Count    Area (um2)
=============================== ======== ============
logic, flops now scan flops      33,787      523,367
buffers from repair               2,814       20,706
tie cells                         4,347       31,549
=============================== ======== ============

The tie cells are the flow's own. Every flop of the kit has a reset pin, so
each flop without a reset gets its ``RESET_B`` from a tie cell of its own
(3,763 of them), and the SRAMs' tied inputs take the rest.

Timing and layout
=================

Placed timing at the slow corner, with ideal clocks, 5% OCV and the specified
uncertainty (``make lane-timing``):

====== ========== ========== ==================
Mode   Setup WNS  Setup TNS  Hold WNS (no tree)
====== ========== ========== ==================
wide   +0.573 ns  0          -0.590 ns
narrow +17.014 ns 0          -0.590 ns
shift  +20.022 ns 0          -0.590 ns
====== ========== ========== ==================

The hold misses are the SRAM inputs, as planned, and are repaired after the
tree. The worst setup path runs from ``u_scheduler.service_rate`` through
the resampler's phase accumulator to its tap buffer
(``u_resampler.buffer[4]``), the one-cycle loop of the plan, with six repair
buffers in series on the buffer's load enable.

The floorplan check failed on utilization alone::

   FAIL  placed utilization 59.6% (40948 cells, 575622 um2 of cells, 600410 um2 of macros, core 2040.00 x 967.68 um) is above the routed target of 52.0%

Global placement's routing estimate showed the same crowding, with 18.8% of
its tiles overflowed (``GPL-0042``).

.. image:: lane_01_placement.png

Decision
========

The core was sized again from this synthesis. With the plan's 25% growth it
would have been 2.28 mm2, but placement alone had already added 23% (scan,
repair and ties), and the tree and hold delays add more. We took 28%:

.. code-block:: text

   core = (1.28 x 467,426 + 600,410) / 0.52 = 2.305 mm2
        = 2,201.76 x 1,047.06 um (277 rows, aspect kept)

Not run: the tree, routing and sign-off.
