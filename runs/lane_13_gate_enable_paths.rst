Lane run 13: the clock gates' reset paths miss setup
=====================================================

The first lane of the clean ``make signoff`` (commit ``a8fa37e``): the RTL
that holds each lane clock gate open while ``rst_n`` is low, the flow on the
platform's cell Liberty, the wire model of ``flow/common/wire_rc.tcl``, the
branch balance after the tree and an SRAM lead of 0.20 ns. Synthesis to GDS
took 27 minutes on eight threads. The run was stopped during sign-off once
timing had failed, so DRC, LVS and the rest were not judged on it.

Sign-off's timing misses setup at two clock gates in wide mode:

.. code-block:: text

   FAIL  slack        62 of 63 items passed, 281 s
   slack  max  setup  -0.297550  u_gate_slot0.u_cell/GATE           rst_n
   slack  max  setup  -0.129769  u_fft.u_clock_gate.u_cell/GATE     rst_n
   slack  max  setup   0.085258  u_gate_slot1.u_cell/GATE           rst_n

Cause
=====

With the gates open in reset, ``rst_n`` reaches each gate's enable logic.
Its port budget counts from the mean register clock (2.62 ns), while each
gate sees the clock at 0.99 to 1.3 ns, near the root of its branch, so the
path from the port to a gate has about 1.6 ns less than a path to a
register. Two things spent the rest:

- The slot 0 gate took ``rst_n`` from deep in the reset's buffer tree, which
  reaches all 3,852 flops, through four ``buf_1`` cells that timing repair
  had strung in (``rebuffer10333`` to ``place9386``, 2.8 ns).
- The FFT engine's enable logic sits 1,047 um from its gate, and a
  ``nand3_1`` drove that wire with 2.4 ns of slew: 1.89 ns of delay and
  0.68 ns of setup at the gate.

Fix
===

The lane's tree hook (``flow/str_lane/cts.tcl``, commit ``924fa5c``) now
gives each gate's ``rst_n`` input a ``buf_4`` of its own on the port net,
and puts a ``buf_8`` beside any enable logic that is more than 50 um from
its gate. Run from this run's placement through the tree:

============================================= ============ ============
After the tree's repair (slow, wide, placed)  Before       After
============================================= ============ ============
FFT gate ``GATE`` from ``rst_n``              +0.013 ns    met, not worst
worst setup endpoint                          +0.013 ns    +0.156 ns (FFT gate ``SCE``)
buffers on the gates' enables                 0            8
============================================= ============ ============

Other figures of this run (sign-off, extracted)
===============================================

============================ =============== ===============
Figure                       Run 11          Run 13
============================ =============== ===============
setup WNS, slow, wide        +1.258 ns       -0.298 ns (gates)
next endpoint, slow, wide    (n/a)           +0.738 ns (recovery)
setup WNS, slow, narrow      +16.179 ns      +14.546 ns
setup WNS, slow, shift       +19.188 ns      +17.555 ns
hold WNS, slow               +0.281 ns       +0.391 ns
hold WNS, typical            +0.151 ns       +0.219 ns
hold WNS, fast               +0.043 ns       +0.092 ns
============================ =============== ===============

The lane's clock branches came out of the tree's hook within 0.07 ns of
each other (means 2.544 to 2.615 ns, placed estimate), and the four SRAM
clocks 0.18 to 0.28 ns ahead of the mean register.
