Checks run 3: the project's checks in the clean make signoff
============================================================

The project's own checks as ``make signoff`` runs them after both levels'
sign-off, from a clean checkout of commit ``f608db8`` with an empty build
folder, on lane run 14 and top run 8. Every check passed. The lane's and the
top's sign-off gave:

.. code-block:: text

   SIGNOFF PASS str_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS str_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in a clean checkout, which holds no copy of the
locked limits to compare. The release runs of both levels compared it.

Flat timing
===========

Both netlists with the SPEF of both levels, one mode and corner a session
(``make flat-timing``):

====== ============== ============== ============== ==============
Mode   Setup, slow    Hold, slow     Setup, fast    Hold, fast
====== ============== ============== ============== ==============
wide   +0.240 ns      +0.350 ns      +4.353 ns      +0.095 ns
narrow +3.502 ns      +0.350 ns      +6.344 ns      +0.095 ns
shift  +1.385 ns      +0.221 ns      +5.612 ns      +0.095 ns
====== ============== ============== ============== ==============

TNS is zero in every mode and corner. Paths across the lane boundary have
at least +2.58 ns of setup and +0.105 ns of hold.

Clock tree
==========

``clk_dsp`` from the ``clk_w`` and ``clk_n`` ports, on sign-off's timing
graph with the source latency through the switch (``make clock-tree`` and
``make lane-clock-tree``):

=============================================== ============= =============
Figure                                          Slow          Fast
=============================================== ============= =============
switch output after ``clk_w``, ``clk_n``        0.596, 0.576  0.245, 0.239
insertion, latest sink, wide and narrow         4.434, 4.414  1.896, 1.890
skew within each lane (in the top, and alone)   0.414 ns      0.192 ns
skew across the block, every sink               0.621 ns      0.277 ns
sample-bus capture registers, wide              4.298 to      1.843 to
                                                4.308 ns      1.849 ns
sample-bus capture registers, narrow            4.278 to      1.836 to
                                                4.288 ns      1.842 ns
wide against narrow, mean of the 33 registers   0.020 ns      0.007 ns
=============================================== ============= =============

The limits are 5.1 ns for insertion, 0.6 ns within a lane, 0.8 ns across
the block and 0.3 ns between the modes. Within a lane the registers alone
spread over 0.291 ns at the slow corner, and the SRAM clocks lead them by
up to 0.123 ns. Across the block the earliest sink is the report FIFO's
SRAM and the latest a report-merge register.

Other checks
============

============================== ===================================================
Check                          Result
============================== ===================================================
lane utilization               51.20% (limit 52%)
channels                       39.90 um between lane rows, every other within
                               50 um
scan shift, final netlists     18 of 18 chains shift, length as planned
switchover, RTL                80 passed, shortest phase 4.3403 ns, 36 of 36
                               reports in every ``clk_n`` phase
switchover, netlists without   80 passed, same figures
delays
four-state, RTL and netlists   3 passed each, no unknown output after reset
============================== ===================================================

The switchover simulation with extracted delays, which replaced the
netlist run without delays in ``make signoff`` at commit ``6306272``, was
run on the same databases afterwards (``switchover_03_sdf``). The strict
antenna deck is in ``antenna_01_strict_deck``.
