Clean run 3: make signoff of three releases from a fresh clone
==============================================================

``make signoff`` builds release 1.0 from the checkout, then release 1.1's
ECO on it, then release 1.2's lane and the top's GDS with it, and runs
sign-off and the project's checks on each. This run did so in a fresh clone
of commit ``2f536d4`` with no ``build/``, with the lock folder beside the
clone::

    $ git clone main clone && cd clone
    $ make signoff

It ran with the Makefile's own cores: flows and checks on cores 0 to 7, the
top's flow on 8 to 11, beside other runs of the session on 8 to 14. It
started at 13:44 and ended at 18:39, after 4 h 55 min, with make's status 2
and four failed steps, all of release 1.2.

=========================================== ========= ============================================
Step                                        Ended     Result
=========================================== ========= ============================================
release 1.0 lane to GDS                     14:08     ``6_final.odb`` SHA-1 ``2d0124fd``, as released
release 1.0 lane sign-off                   14:23     ``SIGNOFF PASS str_lane``, 30 passed
release 1.0 top to GDS                      14:26     ``6_final.odb`` SHA-1 ``42cc9bba``, as released
release 1.0 top sign-off                    14:53     ``SIGNOFF PASS str_top``, 31 passed
release 1.0 project checks                  15:21     every one passed
release 1.1 ECO and its sign-off            15:56     ``6_final.odb`` SHA-1 ``d4950554``, as released;
                                                      ``SIGNOFF PASS str_top_eco``, 32 passed
release 1.1 project checks                  16:23     every one passed
release 1.2 boundary capture                16:23     ``release_boundary.tcl`` as committed
release 1.2 lane to GDS and views           16:53     ``6_final.odb`` SHA-1 ``2cbb3d14``, as run
                                                      ``lane_lp_02``; GDS equal with header dates
                                                      cleared
release 1.2 floorplan check, lane sign-off  17:08     every floorplan target met;
                                                      ``SIGNOFF PASS str_lane_lp``, 31 passed
boundary cells, utilization                 17:08     305 cells as released; 49.89%
``lane-lp-views``                           17:08     FAIL, 152 items, as in run ``lane_lp_02``
``lane-lp-arcs``                            17:24     FAIL, 113 pins, as in run ``lane_lp_02``
``lane-lp-clock-tree``                      17:29     met at slow, typical and fast (0.28 ns to
                                                      spare late at slow)
release 1.2 top GDS                         17:29     equal to run ``top_lp_02``'s with header
                                                      dates cleared
release 1.2 top sign-off                    17:57     ``SIGNOFF PASS str_top_lp``, 32 passed
``lp-flat-timing``, ``lp-clock-tree``       18:05     met in every mode and corner
``lp-switchover-sdf``                       18:13     272 passed, shortest phase 4.2706 ns
``lp-switchover-sdf-late``                  18:15     fails on five short phases, as it must
``lp-handoff``                              18:17     FAIL: the lane's GDS in the folder is release
                                                      1.0's (see below)
``lp-smp-arcs-check``                       18:21     4 x 132 checks agree within 0.3 ps
``lp-channel-widths``, ``lp-scan-shift``,   18:23     met (39.90 um); 18 of 18 chains; 3 passed
``lp-four-state-netlist``
``lp-antenna-strict``                       18:39     FAIL, 10 items, ratio 221.7 (925 s)
=========================================== ========= ============================================

Releases 1.0 and 1.1 rebuilt byte for byte, with their sign-off runs
passing and every project check of ``make signoff`` passing, in 2 h 39 min
(3 h 7 min in run ``clean_02`` on seven cores). Release 1.2's lane and the
top's GDS rebuilt as in runs ``lane_lp_02`` and ``top_lp_02`` (the GDS
compared with the dates of their BGNLIB and BGNSTR records zeroed), and
both sign-off runs passed. Release 1.2's steps took 2 h 16 min.

The steps that failed are the known ones: the two boundary checks that
stand in ``signoff/pending``, with the same figures as before, the strict
antenna deck on the lane's SRAM address net (run ``checks_07``), and
``lp-handoff``. The clone's ``scripts/handoff/collect.py`` still copied
release 1.0's lane into the folder, and the target's own comparison caught
it::

    cmp build/handoff_1_2/str_lane/str_lane.gds build/str_lane_lp/results/ihp-sg13g2/str_lane/base/6_final.gds
    build/handoff_1_2/str_lane/str_lane.gds build/str_lane_lp/results/ihp-sg13g2/str_lane/base/6_final.gds differ: byte 18, line 1
    make signoff: lp-handoff failed

Commit ``4198d80`` fixes it, and ``make lp-handoff`` passed with it (run
``checks_07``), but this clean run does not include it. Since release 1.2 is
not declared, a clean run of the final flow is still to come.
