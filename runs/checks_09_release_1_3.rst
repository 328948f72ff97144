Checks run 9: release 1.3 across both levels
============================================

The project's checks on release 1.3: the top of run ``top_repair_01``
(``6_final.odb`` SHA-1 ``8753bae7``), the lane of run ``lane_repair_02``
(SHA-1 ``022479e7``), the repaired RTL in ``build/repair/src``, and the
sign-off runs of both levels (their ``--record`` runs). Each target ran on
its own with the scripts of commit ``5da41ee``, beside the ``--release``
runs.

============================== ======= ======== ==================================================
Target                         Result  Time     Figures
============================== ======= ======== ==================================================
``repair-flat-timing``         met     8 min    every mode at slow, typical and fast: setup
                                                +0.727 ns (wide, slow), hold +0.079 ns (fast,
                                                inside the lane), across the boundary +1.824 ns
                                                and +0.118 ns
``repair-pin-groups``          met     7 min    every lane pin group positive in every mode and
                                                corner; ``rst_n`` recovery +1.824 ns at slow
                                                (release 1.2 +1.470, release 1.1 +2.732)
``repair-scan-en-settling``    done    3 min    7.683 ns at slow from the port to the last scan
                                                enable, 5.740 ns to the lanes' flops
``repair-clock-tree``          met     3 min    insertion 4.445 ns (slow, wide), lane skew
                                                0.339 ns, block skew 0.619 ns, wide against
                                                narrow 0.020 ns; fast block 0.265 ns and 0.007 ns
``lane-repair-clock-tree``     met     15 min   the lane's sinks inside release 1.1's window at
                                                every corner (0.285 ns to spare late at slow);
                                                ``clk_dsp`` tree 1,301 cells, 3,856 of 3,856
                                                sinks reached, no cell without a sink
``lane-repair-arcs``           report  12 min   201 of 351 pin and corner arcs beyond the old
                                                30 ps bound (158 in release 1.2), the largest
                                                ``rst_n`` at slow, -755.8 ps
``lane-repair-boundary-check`` met     1 min    305 cells and every port net as released, one
                                                antenna diode on ``rst_n``
``lane-repair-utilization``    met     1 min    49.87% against 52%
``lane-repair-views``          report  1 s      LEF identical, 158 of 378 pin capacitance
                                                figures beyond release 1.2's old 0.6 fF bound
``repair-switchover-sdf``      pass    10 min   272 checks at slow and fast, shortest phase
                                                4.2706 ns (``clk_w``'s own low phase, as in
                                                releases 1.1 and 1.2)
``repair-switchover-sdf-late`` fails   2 min    short phases in phase 6 with the wide enable
                               as it            200 ns late (2.0996 ns), as it must
                               must
``repair-handoff``             pass    6 min    175 views and files in ``build/handoff_1_3``, the
                                                lane's GDS, LEF, Liberty and netlist those of run
                                                ``lane_repair_02``, the top's GDS that of run
                                                ``top_repair_01``
``repair-smp-arcs-check``      pass    3 min    4 x 132 sample-bus checks agree with flat
                                                timing within 0.3 ps
``repair-channel-widths``      miss,   6 s      299 um in the spine below the merge, 94 um above
                               listed           it, 229 um in the north strip
``repair-scan-shift``          pass    3 min    18 chains flush, 4,038 shift cycles
``repair-four-state``          pass    1 min    3 passed on the repaired RTL
``repair-four-state-netlist``  pass    1 min    3 passed, 1,834 known ``clk_dsp`` edges after
                                                release
``repair-switchover``          pass    2 min    144 checks on the repaired RTL, shortest phase
                                                4.3403 ns
``repair-switchover-netlist``  pass    28 min   144 checks on both netlists, eight phases, 36 of
                                                36 event reports, shortest phase 4.3403 ns
``repair-antenna-strict``      pass    26 min   28 items, none failing; two lane nets stand at
                                                ratios up to 200.9 under the 220 bound
``repair-bench-released``      fails   4 min    the new cases on release 1.1's RTL: 49 errors in
                               as it            ``mode_change``, 2 in ``config``
                               must
``repair-mutant-proofs``       pass    8 min    lane 92 and 95, top 93 and 97 equivalent on the
                                                repaired RTL; lane 1, 27 and 30 differ
============================== ======= ======== ==================================================

The strict deck lists the same kind of items as for release 1.2: two nets
inside the lane, one with four gates near (530, 465) um and one with two
near (1960, 818) um in the lane's coordinates, each at a ratio of 200.9 or
less on Metal3 and above. The lane's antenna step judges against 200 with
no margin, and the deck's areas come out slightly larger than the router
checker's.

The lane's window and its arcs read release 1.1's sign-off runs of both
levels and its clock-tree check, which were run again on this machine for
them (``SIGNOFF PASS str_lane`` with 30 passed, the top's run of
``signoff/str_top_eco.toml`` whose netlist and parasitics they read, and
``make eco-clock-tree``, met). The arcs are a report since release 1.2 (specification, Release 1.2,
Acceptance), and the top's sign-off and flat timing above judge them.
