Checks run 6: the project's checks on release 1.1 from ECO run 3
================================================================

ECO run 3 (``eco_03``) replaced the database that ``checks_05`` judged, so
every check of ``make eco-checks`` ran again on it (``6_final.odb``
``d4950554``), on its whole sign-off run that passed
(``build/signoff/str_top_eco``), on the patched RTL of ``make eco-sources``
and on lane run 14 as release 1.0 left it, together with the timed
switchover with a late enable and the strict antenna deck on the ECO's GDS.
Flat timing now covers the typical corner as well: ``scripts/sta_levels.tcl``
reads the typical views, and ``make flat-timing`` loops over the slow,
typical and fast corners (commit ``ea80615``). Every check gave the expected
result.

Commands
========

From commits ``d0df17c`` and ``ea80615`` (flat timing with the typical
corner), each target on its own, with the database and sign-off folder
unchanged until the checks ended::

    $ make eco-scan-shift eco-four-state eco-four-state-netlist eco-channel-widths \
          eco-switchover eco-switchover-netlist CHECK_CPUS=0-6
    $ make eco-antenna-strict ANTENNA_CPUS=7
    $ make eco-flat-timing eco-clock-tree eco-switchover-sdf eco-switchover-sdf-late CHECK_CPUS=0-6
    $ make eco-flat-timing CHECK_CPUS=7                  (again, with the typical corner)

The first line ran while the sign-off run of ``eco_03`` was still going;
none of its targets reads the sign-off folder. The targets that read it ran
after that run had written its report. Cores 8 to 14 were busy with the
clean rebuild (``clean_02``). Release 1.0's flat timing was also run at the
typical corner, from the same commit, on its own sign-off folder
(``make flat-timing CHECKS=...``): every mode met, with setup +3.691, +5.341
and +4.051 ns and hold +0.212, +0.212 and +0.198 ns in wide, narrow and
shift; its slow and fast figures were those of ``checks_03``.

Results
=======

=========================================== ======================== ======================== ========================
Figure                                      Release 1.0              Release 1.1              Release 1.1
                                            (``checks_03``)          (``checks_05``,          (this run,
                                                                     ``eco_02``)              ``eco_03``)
=========================================== ======================== ======================== ========================
flat setup WNS, slow: wide, narrow, shift   +0.240, +3.502, +1.385   +0.578, +3.502, +1.280   +0.727, +3.502, +1.301
flat hold WNS, slow: wide, narrow, shift    +0.350, +0.350, +0.221   +0.350, +0.350, +0.223   +0.350, +0.350, +0.219
flat setup WNS, typical: wide, narrow,      +3.691, +5.341, +4.051   not run                  +3.964, +5.341, +4.003
shift                                       (this run)
flat hold WNS, typical: wide, narrow, shift +0.212, +0.212, +0.198   not run                  +0.212, +0.212, +0.199
                                            (this run)
flat setup WNS, fast: wide, narrow, shift   +4.353, +6.344, +5.612   +4.353, +6.344, +5.573   +4.355, +6.344, +5.585
flat hold WNS, fast: wide, narrow, shift    +0.095, +0.095, +0.095   +0.082, +0.082, +0.082   +0.080, +0.080, +0.080
clk_dsp insertion, slow, wide and narrow    4.434, 4.414 ns          4.444, 4.424 ns          4.445, 4.425 ns
clk_dsp insertion, fast, wide and narrow    1.896, 1.890 ns          1.914, 1.907 ns          1.907, 1.901 ns
skew within a lane, slow and fast           0.414, 0.192 ns          0.414, 0.192 ns          0.414, 0.192 ns
skew across the block, slow and fast        0.621, 0.277 ns          0.620, 0.287 ns          0.620, 0.281 ns
wide against narrow insertion, slow, fast   0.020, 0.007 ns          0.020, 0.007 ns          0.020, 0.007 ns
scan shift                                  18 of 18 chains          18 of 18 chains          18 of 18 chains
chain 16 length                             1,820                    1,923                    1,923
four-state, RTL and netlists                3 passed each            3 passed each            3 passed each
switchover, RTL                             144 passed, 4.3403 ns    144 passed, 4.3403 ns    144 passed, 4.3403 ns
switchover, netlists without delays         80 passed, 4.3403 ns     144 passed, 4.3403 ns    144 passed, 4.3403 ns
switchover, extracted delays, shortest      4.2706 and 4.3099 ns,    4.2706 and 4.3099 ns,    4.2706 and 4.3099 ns,
phase at the switch output, slow and fast   272 passed               272 passed               272 passed
shortest phase at the lane pins, slow       4.2889 to 4.2895 ns      4.2899 to 4.2917 ns      4.2889 to 4.2906 ns
shortest phase at the lane pins, fast       4.3081 to 4.3083 ns      4.3069 to 4.3081 ns      4.3077 to 4.3090 ns
switchover with the enable 200 ns late      fails, as it must        fails, as it must        fails, as it must
                                            (2.0834 ns, 5 short,     (2.0803 ns, 5 short)     (2.0803 ns, 5 short)
                                            ``switchover_03_sdf``)
strict antenna deck on the top's GDS        no item (``antenna_01``) no item                  no item
widest plain channel                        39.90 um                 39.90 um                 39.90 um
=========================================== ======================== ======================== ========================

Every switchover run received 36 of 36 reports in each phase. Flat timing
agrees with sign-off's wide setup at the slow corner (+0.727 ns, the
released ``word_data[29]`` path). Its worst hold at the fast corner is
+0.080 ns, 2 ps below ``checks_05``, across the lane boundary in every mode.
At the fast corner the latest ``clk_dsp`` sink is a new register again,
``u_report_merge.u_events.entry_start[39]`` at 1.907 ns wide, and at the
slow corner it is the released ``g_lane[0].u_skid.g_entry[7].word[28]`` at
4.445 ns. The sample-bus capture registers see 4.318 to 4.328 ns (wide,
slow) and 1.854 to 1.860 ns (wide, fast).

The run with the wide enable 200 ns late at its gate failed in phase 6 on
five short low phases at the switch output and at each lane's pin, the
failure that the target requires::

    FAIL min_phase: 6100 phases, 5 short, shortest 2.0803 ns at 12890.030 ns, during the changes 2.0803 to 17.4310 ns, clk_w high 4.4100 ns and low 4.2706 ns
    eco-switchover-sdf-late: failed on short phases, as it must

The strict antenna deck found no item in the ECO's GDS::

    klayout took 1681 s
    PASS strict deck: 0 items, 0 failing (Ant.b ratios up to 220 stand)

Run times: scan shift 3.5 minutes, the four-state runs under a minute, the
RTL switchover 1.3, the netlist switchover without delays 43.8, flat timing
5.9 (slow and fast) and 12.1 (all three corners, on one core), the
clock-tree script 4.2, the timed switchover 19.2 and its late-enable run
4.2, and the strict antenna deck 28.0 on one core.

Not run
=======

- ``make eco-switchover-bad``, whose testbench and script are unchanged
  since ``checks_04`` showed it failing on release 1.0's event reports.
- The lane's clock tree and utilization, since the lane is release 1.0's.
- The clock-tree script at the typical corner, which it does not measure.
- A drop count other than 0 in the switchover simulation, which its
  traffic cannot reach.
