Lane run repair_02: release 1.3's lane
======================================

``make lane-repair`` at the flow of this commit: release 1.2's flow on the
repaired RTL, with the antenna step allowed a diode on a boundary net
(``LANE_BOUNDARY_DIODES=1``) after run ``lane_repair_01`` stopped on
``rst_n``. Synthesis, floorplan, placement and the tree were those of
``lane_repair_01``, and global routing ran again from the tree.

.. image:: lane_repair_02_routed.png
   :width: 640

The antenna step needed three rounds::

   Antenna round 1: 51 diodes
   Antenna round 2: 4 diodes
   Antenna round 3: 1 diodes
   Antennas: highest ratio with the macros' or the top's metal 195.7 (u_fft.u_bank_a.u_macro/A_CLK on Metal3)
   Antennas: 56 diodes after detailed routing, no violation left

One of the diodes, ``antenna_eco_14``, sits on ``rst_n`` beside
``reset_gate_buf_3``. The boundary check then gives::

   port rst_n net carries the antenna diode antenna_eco_14
   boundary_check: met, 305 cells and every port net as released

Sign-off
--------

``signoff run signoff/str_lane_repair.toml --record`` on cores 0 to 7
(18 minutes)::

   PASS  frozen       4 of 4 items passed
   PASS  power        3 of 3 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS str_lane_repair: 30 passed; not applicable: rebuilt, levels, faults, record

======================================== ================= =================
Figure                                   ``lane_lp_04``    ``lane_repair_02``
======================================== ================= =================
RTL                                      release 1.1       release 1.3
cells at synthesis (sign-off)            35,363            35,428
placed cells                             37,051            37,193
utilization, routed                      49.81%            49.87%
power on the workload (goal 20.5 mW)     19.50 mW          19.62 mW
clock power                              7.85 mW           7.96 mW
setup, wide, slow                        +0.391 ns         +0.907 ns
hold, fast                               +0.070 ns         +0.079 ns
clock skew, largest (sign-off)           0.284 ns          0.275 ns
IR drop                                  0.10%             0.09%
antenna diodes after detailed routing    44                56
======================================== ================= =================

``6_final.odb`` has SHA-1 ``022479e7``. The worst setup path of release
1.2's lane was ``rst_n``'s recovery at +0.391 ns. Here the reset tree came
out faster and the worst path is +0.907 ns. The function figures
(``bench_cycles``, ``bench_loop_cycles``) are release 1.2's, since the new
watch of the overrun flag changes no cycle of the schedule.
