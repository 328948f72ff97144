Checks run 7: release 1.2's top and lane across both levels
===========================================================

The project's checks across both levels on release 1.2's candidate: release
1.1's routed top (``6_final.odb`` SHA-1 ``d4950554``, unchanged), its GDS
written again with the lane of run ``lane_lp_02`` (SHA-1 ``2cbb3d14``), and
the sign-off runs of both levels (runs ``lane_lp_02`` and ``top_lp_02``).
Flat timing and the clock-tree script had already met on the same databases
(run ``top_lp_02``). Each target below ran on its own, with the scripts as
committed in ``4198d80`` and ``CHECK_CPUS=8-14``, beside other runs.

============================== ======= ======== ==================================================
Target                         Result  Time     Figures
============================== ======= ======== ==================================================
``lp-channel-widths``          met     3 s      widest channel 39.90 um against 50 um
``lp-scan-shift``              pass    160 s    18 chains flush: 16 lane chains of 963, top
                                                chains of 1,923 and 171, 4,038 shift cycles
``lp-four-state-netlist``      pass    17 s     no unknown on ``rpt_valid`` or
                                                ``sys_narrow_ack`` after release, 1,834 known
                                                ``clk_dsp`` edges
``lp-switchover-netlist``      pass    18 min   144 checks, eight phases, 36 of 36 event
                                                reports, shortest phase 4.3403 ns
``lp-switchover-sdf``          pass    8 min    272 checks at slow and fast, shortest phase
                                                4.2706 ns (``clk_w``'s own low phase, as in
                                                release 1.1)
``lp-switchover-sdf-late``     fails   2 min    five short phases in phase 6 (2.0803 ns), as
                               as it            it must with the wide enable 200 ns late
                               must
``lp-handoff``                 pass    2 min    169 views, the lane's GDS, LEF, Liberty and
                                                netlist those of run ``lane_lp_02``
``lp-smp-arcs-check``          pass    4 min    4 x 132 sample-bus checks agree with flat
                                                timing within 0.3 ps
``lp-antenna-strict``          FAIL    17 min   one lane net over the deck's bound, ratio
                                                221.7 against 220
============================== ======= ======== ==================================================

The hand-off folder ``build/handoff_1_2`` names ``scripts/switchover/run.sh
--release 1.1`` for its switchover test, since release 1.2 keeps release
1.1's RTL and function.

Strict antenna deck
-------------------

The strict deck fails for the first time: releases 1.0 and 1.1 had no item.

.. code-block:: text

   klayout took 1017 s
   Ant.b_Metal3          2 items      2 failing   largest ratio 221.7
   Ant.b_Metal4          2 items      2 failing   largest ratio 221.7
   Ant.b_Metal5          2 items      2 failing   largest ratio 221.7
   Ant.b_TopMetal1       2 items      2 failing   largest ratio 221.7
   Ant.b_TopMetal2       2 items      2 failing   largest ratio 221.7
   FAIL strict deck: 10 items, 10 failing (Ant.b ratios up to 220 stand)

The items are one net in cell ``str_lane``, at about (407.4, 162.5) um: net
``net7909`` from ``place7910`` (``sg13g2_buf_1``) to ``A_ADDR[4]`` of the
SRAM ``u_fft.u_bank_b.u_macro``, with no diode. The macro's own Metal2 on
that pin, which the macro's LEF does not describe, and the lane's Metal2
reach a ratio of 194.2, and the lane's Metal3 brings it over the bound.
Release 1.0 routed the net mostly on Metal4 (Metal2 18.5 um, Metal3
16.9 um, Metal4 166.3 um), the new lane mostly on Metal2 (133.7, 26.4 and
81.1 um). The router's ``check_antennas`` and the kit's deck, which the lane's
sign-off uses, both pass it, so the lane's flow never saw it. A diode beside
the macro pin, put in by the lane's antenna step, would clear it. The lane
was not changed in this run.
