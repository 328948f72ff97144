Checks run 5: the project's checks on release 1.1 from ECO run 2
================================================================

ECO run 2 (``eco_02``) replaced the database that ``checks_04`` judged, so
every check of ``make eco-checks`` ran again on it, on its whole sign-off
run (``build/signoff/str_top_eco``), on the patched RTL of ``make
eco-sources`` and on lane run 14 as release 1.0 left it. The scripts are
those of ``checks_04``. Two checks that ``checks_04`` left out ran as well:
the timed switchover with a late enable, and the strict antenna deck on the
ECO's GDS, through two new targets. Every check gave the expected result.
The RTL is that of ``checks_04``, so the RTL runs repeat its figures.

Commands
========

From commit ``a3deb82`` (the ECO script of ``eco_02``), after the sign-off
run of ``eco_02`` had written its report, with the database and sign-off
folder unchanged until the checks ended::

    $ make eco-switchover-netlist CHECK_CPUS=0-2
    $ make eco-switchover-sdf CHECK_CPUS=3-5
    $ make eco-switchover-sdf-late CHECK_CPUS=3-5
    $ make eco-flat-timing eco-clock-tree eco-channel-widths eco-scan-shift \
          eco-four-state-netlist eco-four-state eco-switchover CHECK_CPUS=6-7
    $ make eco-antenna-strict ANTENNA_CPUS=12-14

Each target ran on its own, so the set is that of ``make eco-checks`` with
the two new targets added. Cores 8 to 14 were busy with other runs.

Results
=======

=========================================== ======================== ======================== ========================
Figure                                      Release 1.0              Release 1.1              Release 1.1
                                            (``checks_03``)          (``checks_04``,          (this run,
                                                                     ``eco_01``)              ``eco_02``)
=========================================== ======================== ======================== ========================
flat setup WNS, slow: wide, narrow, shift   +0.240, +3.502, +1.385   +0.055, +3.502, +1.180   +0.578, +3.502, +1.280
flat hold WNS, slow: wide, narrow, shift    +0.350, +0.350, +0.221   +0.350, +0.350, +0.218   +0.350, +0.350, +0.223
flat setup WNS, fast: wide, narrow, shift   +4.353, +6.344, +5.612   +4.356, +6.344, +5.542   +4.353, +6.344, +5.573
flat hold WNS, fast: wide, narrow, shift    +0.095, +0.095, +0.095   +0.080, +0.080, +0.079   +0.082, +0.082, +0.082
clk_dsp insertion, slow, wide and narrow    4.434, 4.414 ns          4.452, 4.433 ns          4.444, 4.424 ns
clk_dsp insertion, fast, wide and narrow    1.896, 1.890 ns          1.911, 1.904 ns          1.914, 1.907 ns
skew within a lane, slow and fast           0.414, 0.192 ns          0.414, 0.192 ns          0.414, 0.192 ns
skew across the block, slow and fast        0.621, 0.277 ns          0.620, 0.287 ns          0.620, 0.287 ns
wide against narrow insertion, slow, fast   0.020, 0.007 ns          0.020, 0.007 ns          0.020, 0.007 ns
scan shift                                  18 of 18 chains          18 of 18 chains          18 of 18 chains
chain 16 length                             1,820                    1,923                    1,923
four-state, RTL and netlists                3 passed each            3 passed each            3 passed each
switchover, RTL                             144 passed, 4.3403 ns    144 passed, 4.3403 ns    144 passed, 4.3403 ns
switchover, netlists without delays         80 passed, 4.3403 ns     144 passed, 4.3403 ns    144 passed, 4.3403 ns
switchover, extracted delays, shortest      4.2706 and 4.3099 ns,    4.2706 and 4.3099 ns,    4.2706 and 4.3099 ns,
phase at the switch output, slow and fast   272 passed               272 passed               272 passed
shortest phase at the lane pins, slow       4.2889 to 4.2895 ns      4.2889 to 4.2896 ns      4.2899 to 4.2917 ns
shortest phase at the lane pins, fast       4.3081 to 4.3083 ns      4.3077 to 4.3090 ns      4.3069 to 4.3081 ns
switchover with the enable 200 ns late      fails, as it must        not run                  fails, as it must
                                            (2.0834 ns, 5 short,                              (2.0803 ns, 5 short)
                                            ``switchover_03_sdf``)
strict antenna deck on the top's GDS        no item (``antenna_01``) not run                  no item
widest plain channel                        39.90 um                 39.90 um                 39.90 um
=========================================== ======================== ======================== ========================

Every switchover run received 36 of 36 reports in each phase. Flat timing
agrees with sign-off's wide setup at the slow corner (+0.578 ns, the
released ``word_data[29]`` path), and its worst hold at the fast corner rose
from +0.080 to +0.082 ns against ``checks_04``. At the fast corner the
latest ``clk_dsp`` sink is a new register again,
``u_report_merge.u_events.entry_start[39]`` at 1.914 ns wide, and at the
slow corner it is the released ``g_lane[0].u_skid.g_entry[7].word[28]`` at
4.444 ns, 8 ps earlier than in ``checks_04``.

The run with the wide enable 200 ns late at its gate failed in phase 6 on
five short low phases at the switch output (2.0803 ns at the slow corner)
and at each lane's pin, which is the failure that the target requires::

    FAIL min_phase: 6100 phases, 5 short, shortest 2.0803 ns at 12890.030 ns, during the changes 2.0803 to 17.4310 ns, clk_w high 4.4100 ns and low 4.2706 ns
    eco-switchover-sdf-late: failed on short phases, as it must

The strict antenna deck, which also counts the nets across a lane's edge
that sign-off cannot see, found no item in the ECO's GDS, as in release
1.0's::

    klayout took 1596 s
    PASS strict deck: 0 items, 0 failing (Ant.b ratios up to 220 stand)

Run times: flat timing 9.3 minutes, the clock-tree script 5.5, scan shift
3.9, the four-state runs under a minute, the RTL switchover 2.3, the timed
switchover 23.0 and its late-enable run 4.7, the netlist switchover without
delays 49.5 and the strict antenna deck 26.6 on three cores.

Not run
=======

- ``make eco-switchover-bad``, whose testbench and script are unchanged
  since ``checks_04`` showed it failing on release 1.0's event reports.
- The lane's clock tree and utilization, since the lane is release 1.0's.
- A drop count other than 0 in the switchover simulation, which its
  traffic cannot reach.
