Lane run 4: retimed lane RTL on the run 3 core
==============================================

The lane RTL was retimed after run 3 (a registered resampler carry, a ring
tap buffer with head and tail pointers, a two-cycle divider step and more
stages in the loop update and the slot look-ahead). This run took it through
global routing on the core of run 3 (2,260.32 by 1,069.74 um) to see whether
that outline still holds.

Cells
=====

=============================== ============ ============ ============ ============
                                 Synthesis    Area (um2)   Placed       Area (um2)
=============================== ============ ============ ============ ============
logic (flops and gates)          34,401       480,959      34,401       539,615
of which flops                   4,041        197,964      4,041        256,620
buffers                          9,241        76,306       2,852        20,965
tie cells                        2            15           4,540        32,950
=============================== ============ ============ ============ ============

The logic grew by 2.9% against run 3.

Timing
======

Placed at the slow corner with ideal clocks, setup was +0.927 ns in wide
mode (+16.979 narrow, +19.987 shift) and hold -0.596 ns before the tree. The
worst setup path now runs from ``u_ports.command_valid`` to
``u_slot1.ahead[13]``, in the slot state's look-ahead count. The
resampler's accumulator and the butterfly are off the top of the list.

After the tree, repair closed setup at +0.101 ns (807 endpoints, again
``scan_en`` into the test enables) and hold at +0.080 ns, but hold took 1,100
buffers against 322 in run 3. The log shows where they went: the SRAM input
``u_window1.u_ring.u_macro/A_ADDR[2]`` stayed at -0.549 ns for about 800
iterations while buffers went in elsewhere.

.. code-block:: text

          0 |       0 |       0 |            0 |    +0.0% |  -1.054 | -118.821 | u_window1.u_ring.u_macro/A_ADDR[2]
        110 |       0 |     126 |            0 |    +0.2% |  -0.549 | -68.866 | u_window1.u_ring.u_macro/A_ADDR[2]
        950 |       0 |     965 |            0 |    +1.3% |  -0.549 | -20.966 | u_window1.u_ring.u_macro/A_ADDR[2]
      final |       0 |    1100 |            0 |    +1.4% |   0.080 |   0.000 | u_resampler.buffer[32]$_DFFE_PP_/SCD

Global routing left no overflow (Metal2 at 51%), and repair added 136 hold
buffers and 108 diodes.

============================ =========== ================
Step                          Util. (%)   Design area (um2)
============================ =========== ================
placement                     49.4        1,193,940
tree and repair               51.7        1,249,043
global routing and repair     52.5        1,269,847
============================ =========== ================

.. image:: lane_04_placement.png

Decision
========

At 52.5% the core no longer meets the target, so it was widened by 44.64 um
to 2,304.96 um, for 51.5% at global routing:

.. code-block:: text

   core = 1,269,847 / 0.515 = 2.466 mm2 = 2,304.96 x 1,069.74 um (283 rows)

Most of the hold buffers are on SRAM inputs. Clocking the macros early, as the
plan intends, would remove most of them, and is the next change to the tree.
