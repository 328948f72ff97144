Checks run 8: release 1.2 with lane lp_04 across both levels
=============================================================

The project's checks on release 1.2: release 1.1's routed top (``6_final.odb``
SHA-1 ``d4950554``, unchanged), its GDS written again with the lane of run
``lane_lp_04`` (SHA-1 ``eddffc93``), and the sign-off runs of both levels
(``lane_lp_04`` and ``top_lp_03``). Each target ran on its own with the
scripts of commit ``2048e6f`` on cores 12 to 14, in two chains beside the
``--release`` runs and a clean rebuild.

============================== ======= ======== ==================================================
Target                         Result  Time     Figures
============================== ======= ======== ==================================================
``lp-flat-timing``             met     13 min   every mode at slow, typical and fast: setup
                                                +0.727 ns (wide, slow), hold +0.070 ns (fast,
                                                inside the lane), across the boundary +1.351 ns
                                                and +0.113 ns
``lp-pin-groups``,             met     22 min   worst slack through each lane pin group, both
``eco-pin-groups``                              releases, every mode and corner, table below
``lp-scan-en-settling``        done    4 min    7.683, 4.527 and 2.681 ns at slow, typical and
                                                fast from the port to the last scan enable
``lp-clock-tree``              met     7 min    insertion 4.445 ns (slow, wide), lane skew
                                                0.372 ns, block skew 0.620 ns, wide against
                                                narrow 0.020 ns; fast 0.135, 0.266 and 0.006 ns
``lp-switchover-sdf``          pass    17 min   272 checks at slow and fast, shortest phase
                                                4.2706 ns (``clk_w``'s own low phase, as in
                                                release 1.1)
``lp-switchover-sdf-late``     fails   4 min    short phases in phase 6 with the wide enable
                               as it            200 ns late, as it must
                               must
``lp-handoff``                 pass    4 min    169 views, the lane's GDS, LEF, Liberty and
                                                netlist those of run ``lane_lp_04``, both
                                                sign-off reports PASS
``lp-smp-arcs-check``          pass    7 min    4 x 132 sample-bus checks agree with flat
                                                timing within 0.3 ps
``lp-channel-widths``          met     1 s      widest channel 39.90 um against 50 um
``lp-scan-shift``              pass    4 min    18 chains flush, 4,038 shift cycles
``lp-four-state-netlist``      pass    1 min    3 passed, 1,834 known ``clk_dsp`` edges after
                                                release
``lp-switchover``              pass    2 min    144 checks on release 1.1's RTL, shortest phase
                                                4.3403 ns
``lp-switchover-netlist``      pass    34 min   144 checks on both netlists, eight phases, 36 of
                                                36 event reports, shortest phase 4.3403 ns
``lp-antenna-strict``          pass    13 min   no failing item; two lane nets stand under the
                                                220 bound (below)
============================== ======= ======== ==================================================

Flat timing by pin group
------------------------

The worst flat slack through each group of lane pins, release 1.1 against
release 1.2 (``doc/generated/pin_groups.rst`` holds every mode and corner):

======= ====== ====== ================= ========= ========= ========= =========
Group   Mode   Corner Checks            Setup 1.1 Setup 1.2 Hold 1.1  Hold 1.2
======= ====== ====== ================= ========= ========= ========= =========
inputs  wide   slow   setup, hold       +5.122    +5.108    +0.950    +0.930
inputs  wide   fast   setup, hold       +7.124    +7.101    +0.366    +0.390
outputs wide   slow   setup, hold       +5.405    +5.415    +0.499    +0.632
outputs wide   fast   setup, hold       +7.234    +7.215    +0.080    +0.113
rst_n   wide   slow   recovery, removal +2.732    +1.470    +3.086    +2.922
rst_n   wide   fast   recovery, removal +6.215    +5.635    +1.150    +1.186
scan    shift  slow   setup, hold       +25.078   +25.224   +1.530    +1.562
scan    shift  fast   setup, hold       +27.471   +27.479   +0.682    +0.695
======= ====== ====== ================= ========= ========= ========= =========

Every group keeps positive slack in every mode and corner. ``rst_n``
recovery loses the most, 1.262 ns at slow, to
``u_lane3/u_scheduler.resample_start``, whose reset tree behind the frozen
``rst_n`` buffer was built again (run ``lane_lp_04``, where the same check
sets the lane's own worst setup). The outputs gain hold, by 0.133 ns at slow,
and the inputs move by at most 0.024 ns.

Strict antenna deck
-------------------

``make lp-antenna-strict`` on the block's GDS (SHA-1 ``5fb14695``)::

   Ant.b_Metal2          2 items      0 failing   largest ratio 200.2
   Ant.b_Metal3          4 items      0 failing   largest ratio 200.9
   PASS strict deck: 22 items, 0 failing (Ant.b ratios up to 220 stand)

The 22 items are two nets inside the lane, each with two gates, listed once
per layer from the first one over 200: one at 200.21 from Metal2 up (gates
at 335.8, 840.4 um of the lane) and one at 200.90 from Metal3 up (542.1,
473.3 um). The router's checker read both at 200 or less, and the deck's
areas come out 0.1 to 0.5% larger, so the antenna step, which judges against
200 with no margin, let them pass. They stand under the 220 bound, so the
check passes, but releases 1.0 and 1.1 had no item at all. A margin in the
step's limit would give them diodes. It was not tried, since it means a new
lane run and every run after it. The ``A_ADDR[4]`` net that failed with
``lane_lp_02`` is not among them.

Bad inputs
----------

The new and changed targets were each run once on a damaged input, with the
scripts of this record, and failed as they must:

=================================== ===================================================================
Target                              Damage and result
=================================== ===================================================================
``pin-groups-bad``                  every lane's sample and configuration inputs left open in a copy
                                    of the top's netlist: ``MISS, inputs has no setup path; inputs
                                    has no hold path``
``scan-en-settling-bad``            ``u_lane0``'s ``scan_en`` left open: ``scan_en reaches 13650 of
                                    17502 scan flop enables``
``pin-groups-table`` (generator)    a missing log, a log without its verdict and a garbled slack each
                                    stop it with status 1 and no table
``lane-lp-views-bad``               a moved LEF pin, a pin left out of one Liberty view and a cut
                                    capacitance line fail; a capacitance 20% high is listed and passes
``lane-lp-arcs-bad``                a dropped arc and pin fail with 4 unmatched items, a cut table line
                                    fails; two moved arcs are listed and pass
``lane-lp-clock-tree-dead-bad``     one leaf buffer's output cut in release 1.0's netlist: the check
                                    lists exactly that buffer as a new dead cell
=================================== ===================================================================
