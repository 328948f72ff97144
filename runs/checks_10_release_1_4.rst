Checks run 10: release 1.4 across both levels
=============================================

The project's checks on release 1.4: the top of run ``top_count_01``
(``6_final.odb`` SHA-1 ``8753bae7``, release 1.3's), the lane of run
``lane_count_01`` (SHA-1 ``ce457b88``), the patched RTL in
``build/count/src``, and the sign-off runs of both levels (their
``--record`` runs). ``make count-checks`` runs release 1.3's checks on
release 1.4's folders. Each target ran on its own, at the flow of the
commit that records this run, beside the ``--release`` runs.

============================== ======= ======== ==================================================
Target                         Result  Time     Figures
============================== ======= ======== ==================================================
``count-flat-timing``          met     8 min    every mode at slow, typical and fast: setup
                                                +0.727 ns (wide, slow), hold +0.093 ns (fast),
                                                across the boundary +1.396 ns and +0.159 ns
``count-pin-groups``           met     8 min    every lane pin group positive in every mode and
                                                corner; ``rst_n`` recovery +1.601 ns at slow
                                                (release 1.3 +1.824, release 1.2 +1.470)
``count-scan-en-settling``     done    3 min    7.683 ns at slow from the port to the last scan
                                                enable, 5.574 ns to the lanes' flops
``count-clock-tree``           met     4 min    insertion 4.445 ns (slow, wide), lane skew
                                                0.345 ns, block skew 0.619 ns, wide against
                                                narrow 0.020 ns; fast block 0.265 ns and 0.007 ns
``lane-count-clock-tree``      met     2 min    the lane's sinks inside release 1.1's window at
                                                every corner (0.333 ns to spare late at slow);
                                                ``clk_dsp`` tree 1,311 cells, 3,858 of 3,858
                                                sinks reached, no cell without a sink
``lane-count-arcs``            report  21 min   148 of 351 pin and corner arcs beyond the old
                                                30 ps bound (201 in release 1.3), the largest
                                                ``rst_n`` at slow, +938.9 ps
``lane-count-boundary-check``  met     1 min    305 cells and every port net as released, one
                                                antenna diode on ``smp_valid[1]``
``lane-count-utilization``     met     4 s      49.91% against 52%
``lane-count-views``           report  3 s      LEF identical, 146 of 378 pin capacitance
                                                figures beyond the old 0.6 fF bound
``count-switchover-sdf``       pass    10 min   272 checks at slow and fast, shortest phase
                                                4.2706 ns (``clk_w``'s own low phase, as in
                                                releases 1.1 to 1.3)
``count-switchover-sdf-late``  fails   3 min    short phases in phase 6 with the wide enable
                               as it            200 ns late (2.0976 ns), as it must
                               must
``count-handoff``              pass    2 min    179 views in ``build/handoff_1_4``, 90 checked
                                                against sign-off, the lane's GDS, LEF, Liberty
                                                and netlist those of run ``lane_count_01``
``count-smp-arcs-check``       pass    6 min    4 x 132 sample-bus checks agree with flat
                                                timing within 0.3 ps
``count-channel-widths``       miss,   6 s      299 um in the spine below the merge, as in every
                               listed           release
``count-scan-shift``           pass    3 min    18 chains flush, 4,038 shift cycles
``count-four-state``           pass    3 s      3 passed on the patched RTL
``count-four-state-netlist``   pass    19 s     3 passed, 1,834 known ``clk_dsp`` edges after
                                                release
``count-switchover``           pass    1 min    144 checks on the patched RTL, shortest phase
                                                4.3403 ns
``count-antenna-strict``       pass    19 min   16 items, none failing, at two places in the
                                                block, ratios up to 200.8 under the 220 bound
``count-bench-released``       fails   3 min    the new cases on release 1.3's RTL fail:
                               as it            ``count_loss`` (flag 0) and ``count_in_service``
                               must             (report missing)
``count-mutant-proofs``        pass    1 min    lane 92 and 95, top 93 and 97 equivalent on
                                                release 1.4's RTL; lane 1, 27 and 30 differ
============================== ======= ======== ==================================================

``count-switchover-netlist`` was not run, as for release 1.3, since the run
with extracted delays covers the same netlists. The model's unit tests on
release 1.4's model gave 53 passed and the three listed misses.

The mutant proofs and the model's tests were run with the commands that
``make count-mutant-proofs`` and ``make model-tests`` use, on the folder
that ``make count-sources`` had written, since a sign-off run was reading
that folder and the targets write it again first.
