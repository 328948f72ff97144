Switchover and four-state simulations on the RTL
================================================

These are the first runs of the project's own clock switch and reset checks,
both in Icarus Verilog 13 on the top RTL (``designs/str_top.json``) with the
kit's cell models and the SRAM models built with ``FUNCTIONAL``, so every cell
and macro runs without delays. The netlist runs are still to come.

Icarus cannot read the RTL as it stands. It stops on a variable index into a
packed array inside ``always_comb`` in ``str_report_formatter``::

    rtl/lane/str_report_formatter.sv:88: error: A reference to a net or variable
    (`read_pointer') is not allowed in a constant expression.

Both scripts therefore read the RTL with ``read_slang`` in Yosys, run only
``proc`` and ``bwmuxmap``, and simulate the Verilog that Yosys writes. Its
``if`` statements become multiplexers, which carry an unknown select on as X
where the RTL would take the else branch, so the four-state result is, if
anything, stricter than a run on the source. Once the formatter reads the
entry into a plain 64-bit signal before taking a half, the scripts can drop
this step.

Switchover
==========

``scripts/switchover/run.sh`` simulates eight relative phases of clk_n
against clk_w (clk_n's rising edge 0 to 7.595 ns after clk_w's, in eighths of
a clk_w period, with index 0 on the same instant), two at a time. Since clk_n
is four clk_w periods to within 2 ps, each phase holds for the whole run.
clk_sys moves by eighths of its own period. Each run resets the block, plays
the ``busy_race`` case with every start accepted (24 symbol reports), then
sends a start, a second start and a stop to each slot, which gives one event
report of reason 1 per slot. All of this waits in the FIFO with ``rpt_ready``
low.

We then change the mode to narrow and back as the controller does it
(Ventotene-STR interfaces, section Mode select). Before each request one slot is started and kept busy, so
that a start sent two clk_sys cycles after the request is refused with
reason 2 for certain, and the change goes ahead only after that slot's stop.
``rpt_ready`` is high in one clk_sys cycle in four during each change, and a
busy-slot event follows each change to show that the input has opened again.
Every run expects 36 reports: 24 symbol reports, 8 plus 2 of reason 1 and 2 of
reason 2. A symbol report must match an outstanding expected one exactly, so
a repeat shows as unexpected.

::

    $ scripts/switchover/run.sh
    phase 0: 10 passed, 0 failed, shortest phase 4.3403 ns, expected 36 received 36
    ...
    phase 7: 10 passed, 0 failed, shortest phase 4.3403 ns, expected 36 received 36
    FIGURE switch_min_phase_ns 4.3403
    80 passed, 0 failed

    PASS min_phase: 92320 phases, 0 under 4.34 ns, shortest 4.3403 ns at 65556.559 ns,
         during the changes 4.3403 to 134.5264 ns

================================= =====================================
Result (eight phases)             RTL
================================= =====================================
shortest clk_dsp phase            4.3403 ns (clk_w's own half period)
shortest phase during a change    4.3403 ns
longest phase during a change     107.4 to 134.5 ns (low)
reports expected and received     36 and 36 in every run
reports drained during a change   4 (to narrow), 8 or 9 (to wide)
wide to narrow, request to ack    760 ns, held slot included
narrow to wide, request to ack    2,160 ns, held slot included
unknown on clk_dsp after reset    none
run time                          about 100 s on two threads
================================= =====================================

The shortest phase is clk_w's half period, 0.3 ps above the target. The switch
itself never made a shorter one. During a handover the output stays low for
107 to 134 ns, depending on the phase.

Four-state reset
================

``scripts/four_state/run.sh`` starts with every register and memory at X,
holds both resets low for 250 ns with all clocks running, and then runs 400
clk_sys cycles with quiet inputs. ``rpt_valid``, ``sys_narrow_ack`` and the
clk_dsp net must never be X or Z after release, and clk_dsp must keep
toggling::

    PASS rpt_valid: 0 unknown values after release, now 0
    PASS sys_narrow_ack: 0 unknown values after release, now 0
    PASS clk_dsp: 0 unknown values and 1834 known edges after release
    3 passed, 0 failed

Failing demonstrations
======================

Each check was run once on an input that must fail, and did (exit status 1).

================================================= ================================================================
Command                                           Result
================================================= ================================================================
``switchover/run.sh --clk-w-ns 8.0 --phases 2``   ``FAIL min_phase``, shortest 4.0000 ns, 18 passed, 2 failed
``four_state/run.sh --reset none``                clk_dsp and ``sys_narrow_ack`` X after 250 ns, 1 passed, 2 failed
``four_state/run.sh --reset dsp``                 the same, since ``rst_dsp_n`` leaves the clock switch alone
``switchover/run.sh /nonexistent/netlist.v``      iverilog fails, 0 passed, 1 failed
``four_state/run.sh`` without yosys on the path   0 passed, 1 failed
================================================= ================================================================

``four_state/run.sh --reset sys`` passes, as it should, because ``rst_sys_n``
resets the whole block.

Not covered
===========

The netlist runs have not been made. Both scripts take the netlist files as
arguments, and ``--net`` names the clk_dsp net if synthesis renames it. The
switchover run covers wide and narrow changes with idle lanes only, and none
with ``rst_dsp_n`` during a change. The four-state run pulses the resets once
from an all-X start and does not repeat them in mid-traffic.
