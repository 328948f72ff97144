Lane run count_01: release 1.4's lane
=====================================

``make lane-count``: release 1.2's flow on release 1.4's RTL, with the
antenna step allowed a diode on a boundary net as for release 1.3, at the
flow of the commit that records this run.

.. image:: lane_count_01_routed.png
   :width: 640

The first attempt never left the clock-tree step. The branch of
``u_scheduler.point_count``'s gate (``_62598_``) was late by 0.32 ns, so the
step moved the gate's clock input up the tree, past ``delaybuf_16_clk_dsp``,
which it had taken as the branch's root at the start of the pass. The
branch was then 0.07 ns early, and every ``sg13g2_buf_2`` went ahead of that
buffer, which now drove nothing. A debug copy of the step printed::

   DEBUG branch _62598_ sg13g2_buf_2 mean 2.5310567999999996 roots delaybuf_16_clk_dsp added 8 pins 10
   DEBUG root delaybuf_16_clk_dsp master sg13g2_buf_16 dnt 0 in delaybuf_16_clk_dsp_delay_2_out out delaynet_16_clk_dsp
   DEBUG   load delaybuf_16_clk_dsp X sg13g2_buf_16

The step now gives a branch whose root no longer clocks any of its
registers its delay ahead of its own gate, and stops with an error when a
delay cell moves none of them. The stage then ran from placement::

   Clock branch _62598_: root delaybuf_16_clk_dsp no longer clocks it, delay goes ahead of the gate
   Clock branch _62598_: 10 registers, mean 2.919 ns before, 2.641 ns now, gate clocked from delaynet_23_clk_dsp, added sg13g2_buf_2
   Clock tree: registers from 2.392 to 2.659 ns, port registers' largest change from release 1.0 +0.068 ns (u_ports.sample_valid[1]$_DFF_PN0_)

The antenna step needed two rounds, and one diode sits on ``smp_valid[1]``::

   Antennas: highest ratio with the macros' or the top's metal 179.7 (u_fft.u_bank_a.u_macro/A_ADDR[0] on Metal3)
   Antennas: 45 diodes after detailed routing, no violation left
   port smp_valid[1] net carries the antenna diode antenna_eco_12
   boundary_check: met, 305 cells and every port net as released

The stage's comment in ``flow/str_lane_lp/cts.tcl`` was reworded after the
stage had run. Only comments differ, so the stage stamps were written again
for the committed file and the database was kept.

Sign-off
--------

``signoff run signoff/str_lane_count.toml`` on cores 0 to 7 (17 minutes)
passed every check but ``record``, since ``runs/signoff.csv`` had no row
for the new configuration yet::

   PASS  frozen       4 of 4 items passed
   PASS  goals        2 of 2 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL str_lane_count (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

======================================== ===================== ==================
Figure                                   ``lane_repair_02``    ``lane_count_01``
======================================== ===================== ==================
RTL                                      release 1.3           release 1.4
cells at synthesis (sign-off)            35,428                35,294
placed cells                             37,193                37,178
registers                                3,852                 3,854
utilization, routed                      49.87%                49.91%
power on the workload (goal 20.5 mW)     19.62 mW              19.54 mW
clock power                              7.96 mW               7.85 mW
setup, wide, slow                        +0.907 ns             +0.673 ns
hold, fast                               +0.079 ns             +0.116 ns
clock skew, largest (sign-off)           0.275 ns              0.270 ns
IR drop                                  0.09%                 0.08%
antenna diodes after detailed routing    56                    45
======================================== ===================== ==================

``6_final.odb`` has SHA-1 ``ce457b88``. The LEF is release 1.0's, 146 of
378 pin capacitance figures differ from release 1.0's by more than 0.6 fF
and 148 of 351 pin arcs by more than their bound, reported as for releases
1.2 and 1.3 (``make lane-count-views``, ``make lane-count-arcs``).
