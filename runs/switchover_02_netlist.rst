Switchover and four-state simulations on the netlist
====================================================

The switchover and four-state simulations of ``switchover_01`` now run on
netlists as well as on the RTL. Both scripts take the netlist files as
arguments, the top's netlist first and the lane's after it, so that the
four lane instances of the top all use the lane's netlist. The kit's cell
models and the SRAM models built with ``FUNCTIONAL`` stand in for every cell
and macro, and gates switch without delay. The testbenches, the stimulus and
the checks are the same as on the RTL, and ``scan_mode`` and ``scan_en`` are
held low, so the scan flops of the final netlists run in their functional
mode. The phase monitor watches ``clk_dsp`` at the switch's output, ahead of
the clock tree.

The runs were made with this change to the scripts, on netlists copied
into ``build/verif/netlist`` first. Times are UTC.

================= ====================================================================== ==============
Netlist           File, as written                                                       SHA-1
================= ====================================================================== ==============
top, synthesized  ``build/str_top/results/ihp-sg13g2/str_top/base/1_2_yosys.v``, 23:12   ``5f4386c5``
top, final A      ``build/str_top/results/ihp-sg13g2/str_top/base/6_final.v``, 00:50     ``b98c0fbd``
top, final B      the same file, 01:26                                                   ``f5787da3``
lane, final A     ``build/str_lane/results/ihp-sg13g2/str_lane/base/6_final.v``, 23:07   ``71fee33e``
lane, final B     the same file, 00:43                                                   ``c74f64d0``
================= ====================================================================== ==============

Lane A predates commit ``1b94619`` (Farrow arrays). Top A is the first
final netlist in which the top flow had named the clock trunk's cells apart
from their nets. Top B was built against the views of lane B, so pair B is
the one that would be handed over now.

Flip-flops behind a clock tree
==============================

With the kit's cell models as shipped, the top's synthesized netlist with
lane A lost every symbol report in phase 0, while the event reports, the
mode changes and the clock switch were all correct::

    ERROR at 385790.300 ns: report f82036d620000070 was not expected or came twice
    ...
    FAIL symbol_reports: 24 received, 24 not received, 24 unexpected or repeated
    9 passed, 1 failed

With no delay anywhere, a clock edge reaches a register behind a few tree
buffers a few simulation steps after it reaches the register that feeds it,
and by then that register's Q has already changed. The lane's registers sit
on a tree of several levels, the top's synthesized registers on none, and
the macro clocks are taken early, so samples and FFT points shift by a
cycle here and there. The scripts now simulate a copy of the cell models,
written under the run's output folder, in which every flip-flop and latch
output has 100 ps of delay. No clock path passes through such an output,
so the clock edges keep their zero-delay timing and the phase figure is
unchanged. The script fails if the copy does not find the kit's 21 outputs
to delay. The RTL runs use the same copy and give the same results as in
``switchover_01``.

Results
=======

Every run passed. Each switchover run simulates eight phases of ``clk_n``
against ``clk_w``, with both directions of mode change, lanes idle and
reports draining, and expects 36 reports (24 symbol reports and 12 event
reports)::

    $ scripts/switchover/run.sh --jobs 3 --out build/verif/switchover_final2 \
          build/verif/netlist/str_top_6_final_0126.v build/verif/netlist/str_lane_6_final_0043.v
    phase 0: 10 passed, 0 failed, shortest phase 4.3403 ns, expected 36 received 36
    ...
    phase 7: 10 passed, 0 failed, shortest phase 4.3403 ns, expected 36 received 36
    FIGURE switch_min_phase_ns 4.3403
    80 passed, 0 failed

=========================== ============ =============== ================= ========== ================
Design                      Switchover   Shortest phase  Reports           Four-state Run time
=========================== ============ =============== ================= ========== ================
RTL                         80 of 80     4.3403 ns       36 of 36 in each  3 of 3     98 s, one core
top synthesized, lane A     80 of 80     4.3403 ns       36 of 36 in each  3 of 3     34 min, 3 cores
top A, lane A               80 of 80     4.3403 ns       36 of 36 in each  3 of 3     51 min, 3 cores
top B, lane B               80 of 80     4.3403 ns       36 of 36 in each  3 of 3     37 min, 3 cores
=========================== ============ =============== ================= ========== ================

The other figures were the same in all four. The longest ``clk_dsp`` phase
during a change was 107.4 to 134.5 ns over the eight phases. A change to
narrow took 740 to 760 ns from request to ``sys_narrow_ack``, and one to
wide 2,160 to 2,180 ns, with 4 and then 8 or 9 reports drained meanwhile.

The shortest phase is ``clk_w``'s own half period in every run, as on the
RTL, so the switch never made a shorter one. The four-state run on each
netlist found no unknown value on ``rpt_valid``, ``sys_narrow_ack`` or
``clk_dsp`` after release::

    PASS rpt_valid: 0 unknown values after release, now 0
    PASS sys_narrow_ack: 0 unknown values after release, now 0
    PASS clk_dsp: 0 unknown values and 1834 known edges after release
    3 passed, 0 failed

The SRAM models start with unknown contents and outputs, and the FIFO's
output register and the lanes' data paths have no reset. None of these
unknowns reached a control output or a report.

Failing demonstrations
======================

Each script was run on a netlist with inputs that must fail, and failed
(exit status 1). Unless stated, the pair is the top's synthesized netlist
with lane A.

===================================================================== =====================================================================
Command                                                               Result
===================================================================== =====================================================================
``switchover/run.sh --clk-w-ns 8.0 --phases 1``                       ``FAIL min_phase``, 91,270 phases under 4.34 ns, shortest 4.0000 ns,
                                                                      9 passed, 1 failed
``switchover/run.sh`` with the top's synthesized netlist alone        iverilog: unknown module type ``str_lane``, 0 passed, 1 failed
``four_state/run.sh --reset none``, and on top A with lane A          ``rpt_valid``, ``sys_narrow_ack`` and ``clk_dsp`` unknown after
                                                                      250 ns, 0 passed, 3 failed
``four_state/run.sh --reset dsp``                                     ``sys_narrow_ack`` and ``clk_dsp`` unknown, 1 passed, 2 failed
``four_state/run.sh`` on a kit copy whose flops read ``buf(Q,``       only 0 flop outputs given a delay, 0 passed, 1 failed
``four_state/run.sh`` on the top's final netlist of 00:30             iverilog: ``clk_dsp_top_delay_0`` declared as a net and as a cell,
                                                                      0 passed, 1 failed
===================================================================== =====================================================================

``four_state/run.sh --reset sys`` passes on the netlist, as on the RTL,
because ``rst_sys_n`` resets the whole block. The last row is a real fault
of that netlist, which the top flow mended in top A.

Not covered
===========

The netlists are simulated without delays, so duty-cycle distortion in the
switch's cells is left to the pulse-width checks of timing. Only the
switchover scenario of ``switchover_01`` was run: no reset during a change,
and no change while packets run. The four-state run pulses the resets once
from an unknown start. The netlists come from the RTL of their own flow
runs, and none has been built from the FFT change of commit ``c094e38``.
