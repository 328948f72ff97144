Clean run 4: make signoff of three releases from a fresh clone
==============================================================

``make signoff`` builds release 1.0, release 1.1's ECO on it and release
1.2's lane and top GDS, and runs sign-off and the project's checks on each.
Release 1.2's lane flow, views and sign-off now run beside release 1.0's top
and release 1.1, since they need only release 1.0's lane. This run did it in
a fresh clone with no ``build/``, with the lock folder beside the clone::

    $ git clone main clone && cd clone
    $ make signoff

The clone was made at commit ``e89b13e``, the flow of run ``lane_lp_04``.
While it ran, it was moved forward three times, to ``152eef8`` at 20:47,
``2048e6f`` at 21:15 and ``99e6f11`` at 22:15, so that the sign-off runs
compared their figures with the record that ``lane_lp_04`` and
``top_lp_03`` had just written. Those commits change ``runs/signoff.csv``,
``signoff/pending``, documents and run records only, none of them an input
of a flow step. It ran with the Makefile's own cores (flows and checks on 0
to 7, the top's flow and sign-off on 8 to 11), beside this session's other
runs on 8 to 14. It started at 19:52 and ended at 00:15, after 4 h 22 min,
with make's status 0.

=========================================== ========= ============================================
Step                                        Ended     Result
=========================================== ========= ============================================
release 1.0 lane to GDS                     20:21     ``6_final.odb`` SHA-1 ``2d0124fd``, as released
release 1.0 lane sign-off                   20:37     ``SIGNOFF PASS str_lane``, 30 passed
release 1.0 top to GDS                      20:40     ``6_final.odb`` SHA-1 ``42cc9bba``, as released
release 1.0 top sign-off                    21:07     ``SIGNOFF PASS str_top``, 31 passed
release 1.0 project checks, release 1.1 ECO 22:10     ``6_final.odb`` SHA-1 ``d4950554``, as released;
and its sign-off                                      ``SIGNOFF PASS str_top_eco``, 32 passed
release 1.1 project checks                  22:34     every one passed
release 1.2 lane to GDS and views, beside   20:59     ``6_final.odb`` SHA-1 ``eddffc93``, as run
release 1.0                                           ``lane_lp_04``; GDS equal with header dates
                                                      zeroed
release 1.2 lane sign-off, boundary cells,  21:13     ``SIGNOFF PASS str_lane_lp``, 31 passed (its
utilization                                           record compared); 305 cells as released;
                                                      49.81%
``lane-lp-top-metal``, ``lane-lp-views``,   22:50     the table as committed; LEF identical, 147
``lane-lp-arcs``                                      capacitance figures and 158 pin arcs beyond
                                                      the old bounds, as in ``lane_lp_04``
``lane-lp-clock-tree``                      22:55     window met at every corner, no tree cell
                                                      without a sink
release 1.2 top GDS and sign-off            23:20     GDS equal to run ``top_lp_03``'s with header
                                                      dates zeroed; ``SIGNOFF PASS str_top_lp``, 32
                                                      passed (its record compared)
release 1.2 project checks                  00:15     every one passed, with the figures of
                                                      ``checks_08``: flat timing met in every mode
                                                      and corner, the pin-group table and the views
                                                      and arcs reports identical to that run's,
                                                      ``scan_en`` 7.683 ns, clock tree met with no
                                                      dead cell, switchover with delays 272 passed
                                                      (4.2706 ns), the late run failing as it must,
                                                      hand-off, sample-bus arcs within 0.3 ps, 18
                                                      chains, four-state, and the strict deck with
                                                      22 items and none failing
=========================================== ========= ============================================

All three releases rebuilt as run: releases 1.0 and 1.1 byte for byte
(``2d0124fd``, ``42cc9bba``, ``d4950554``), and release 1.2's lane database
byte for byte as run ``lane_lp_04`` (``eddffc93``), its lane and top GDS
equal to those of ``lane_lp_04`` and ``top_lp_03`` once the dates of their
BGNLIB and BGNSTR records are zeroed. Every level reached ``SIGNOFF PASS``,
release 1.2's lane and top with their figures compared with the record, and
every project check of ``make signoff`` passed.

Releases 1.0 and 1.1 took 2 h 42 min, against 2 h 39 min in run
``clean_03`` with release 1.2's lane now built beside them, and release
1.2's remaining steps 1 h 41 min, against 2 h 16 min for all of release
1.2's steps in ``clean_03``. ``--release`` of release 1.2's configurations
was not run on this build. It passed on the databases of ``lane_lp_04`` and
``top_lp_03`` (``release_1_2_signoff``), which this build reproduces.
