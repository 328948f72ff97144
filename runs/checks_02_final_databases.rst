Checks run 2: the own scripts on the final databases
====================================================

The project's own checks were run on the databases in force: lane run 11
and top run 6, each with the netlist and per-corner SPEF of its whole
sign-off run (``build/signoff/str_lane`` and ``build/signoff/str_top``). The
scripts are those of ``checks_01``, ``scan_shift_01`` and ``switchover_02``,
unchanged.

================================= ========================== ========================== ==========
Figure                            Slow                       Fast                       Limit
================================= ========================== ========================== ==========
flat setup WNS, wide/narrow/shift +0.629, +3.469, +0.550 ns  +4.287, +6.331, +5.290 ns  0
flat hold WNS, wide/narrow/shift  +0.182, +0.217, +0.134 ns  +0.002 ns in each mode     0
worst path across a lane edge     setup +0.755, hold +0.578  met                        0
clk_dsp insertion from the port   4.437 wide, 4.439 narrow   1.903 ns                   5.1 ns
skew within each lane             **0.744 ns**               0.328 to 0.330 ns          0.6 ns
skew across the block             0.749 ns                   0.341 ns                   0.8 ns
wide against narrow, 33 capture   4.241 and 4.243 ns         1.825 and 1.825 ns         0.3 ns
registers (mean insertion)
lane utilization, routed          51.37%                                                52%
widest plain channel              39.90 um between lane rows                            50 um
================================= ========================== ========================== ==========

The channels to the die edge are 28.98 um to the south and 24.96 um to the
sides. The clock script times a copy of ``clk_dsp`` from the port, because the mode
SDCs give ``clk_dsp`` no source latency (OpenSTA warning 1062). Its
insertion counts the 0.571 ns from ``clk_w`` to the switch output. Flat
timing reads the kit's cell Liberty (revision 0.1.4), which is slower than
the flow platform's copy that sign-off reads, so its fast hold of +0.002 ns
is tighter than sign-off's +0.052 ns.

The one miss is the skew within a lane, the same in each copy and in the
lane alone (0.745 ns from its own port). The earliest sink is the FFT bank's
SRAM clock (3.688 ns) and the latest a window register (4.433 ns). Lane run
12 traced it to the FFT engine's gated branch and tried a fix.

Simulations on the final netlists
=================================

================================== ==================================================== ==========
Check                              Result                                               Status
================================== ==================================================== ==========
scan shift, 18 chains              lanes 964 or 965 flops a chain, chain 16 1,820,      18 passed
                                   chain 17 171, each matching the flow's report
four-state after reset             ``rpt_valid``, ``sys_narrow_ack`` and ``clk_dsp``    3 passed
                                   known after release
switchover, both directions        shortest ``clk_dsp`` phase 4.3403 ns over eight      80 passed
                                   ``clk_n`` phases, 36 of 36 reports in each
================================== ==================================================== ==========

The switchover and four-state runs used the top's ``6_final.v`` with four
copies of the lane's, as ``make switchover-netlist`` and
``make four-state-netlist`` do.
