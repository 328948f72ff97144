=============
Design review
=============

The plan was reviewed before any design work by reading only the
requirements and the plan, working concrete cases through it and recomputing
its budgets (findings R1 to R11). A second reading of the plan against the
requirements found cases C1 to C5, and the top's netlist simulation in
sign-off found case S1. Each finding has its fix in the
specification and the test or run that covers it. The last column gives the
state on the commit named in the README. A test that does not exist yet, or
fails, stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R1
     - One input sample per point makes an SF10 load 2,048 cycles, so three passes with the look-ahead wait take about 22,500 of the 23,000 cycles.
     - medium
     - The accumulator's carry advances one to three samples per point, one point per cycle, in the same one-cycle loop. The budget is about 19,500 cycles.
     - ``loop_latency`` run (FIGURE loop_cycles) and the cycle budget in the specification
     - met on RTL: 19,006 cycles
   * - R2
     - With eight packets running no symbol has its lane's other slot idle, and a port-to-port figure also counts the FIFO and ready stalls.
     - medium
     - A directed run with one SF10 packet per lane and ``rpt_ready`` high prints the figure. The schedule leaves room for ports and FIFO.
     - ``loop_latency`` run, goal ``bench_loop_cycles`` at most 23,000
     - met on RTL: 19,006 cycles
   * - R3
     - A stop then a start of a slot whose last symbol still waits behind the other slot lets the old loop update overwrite the new packet's timing and mislabel its report.
     - medium
     - A slot stays busy until its last service has ended and its report is queued. A start to a busy slot is refused with an event report.
     - ``stop_start`` run
     - passes on RTL
   * - R4
     - A mode request while a slot runs closes the bus, the stop beat is lost and the block hangs. A start racing the request is accepted after the idle check.
     - high
     - Two-phase change: refuse starts first, pass samples and stops, and switch only once refusal is in force and every slot is idle.
     - ``mode_change`` run, switchover simulation
     - passes on RTL, and the switchover simulation passes on RTL and on the final netlists (runs ``switchover_01``, ``switchover_02``)
   * - R5
     - ``rst_dsp_n`` alone clears the Gray write pointer while the read side runs, so it repeats or invents up to 255 reports.
     - high
     - ``rst_dsp_n`` also resets the read pointer, ``rpt_valid`` and both pointer synchronizers, each side on its own clock.
     - ``reset_dsp`` run
     - passes on RTL
   * - R6
     - The 4.34 ns minimum phase leaves 0.3 ps against the half period of ``clk_w``, so a timed netlist shows duty distortion as short phases.
     - medium
     - The switchover simulation judges the phases that the switch makes. On RTL and on the netlist without delays every phase must be at least 4.34 ns. With extracted delays a shorter phase passes only where it equals ``clk_w``'s own phase at the same point, since duty distortion is held by pulse-width timing and matched cells.
     - switchover simulation on RTL and with SDF at slow and fast, ``switchover-sdf-late`` (a late enable, which must fail), pulse-width slack in sign-off timing
     - met: shortest phase 4.3403 ns on RTL, and with delays no phase shorter than ``clk_w``'s own (low phase 4.2706 ns at the switch output, slow corner, run ``switchover_03_sdf``), pulse-width slack met in sign-off (``top_08``). The late enable gives 2.08 ns phases and fails
   * - R7
     - Case analysis on the switch's enables removes the clock-gating checks on its gates, so a late enable makes a runt that timing never reports.
     - medium
     - The unused source is stopped at its own gate's output and the enables stay free.
     - sign-off timing in wide and narrow, gating items
     - met: sign-off timing with the gating checks passes in wide and narrow (``top_06``)
   * - R8
     - The single-port macro needs up to 1.22 ns of hold on its inputs at the slow corner against 0.37 ns of clock-to-output, about 300 failing inputs per lane.
     - medium
     - Macro clock early within the lane skew budget, bit mask tied high, one delay cell budgeted per remaining input.
     - lane hold at slow and fast in sign-off timing, cell and area figures of the first placement
     - met: lane hold +0.281 ns slow and +0.043 ns fast, extracted (``lane_11``)
   * - R9
     - Sample-bus hold at the 0.3 ns minimum: the late derate on about 4.5 ns of insertion takes 0.23 ns.
     - medium
     - Capture registers on one tree branch by the pins, hold delay on the 33 inputs.
     - top hold on ``smp_*`` in wide and narrow, slow and fast
     - met: top hold +0.224 ns slow and +0.052 ns fast in wide mode, extracted (``top_06``)
   * - R10
     - The outline was computed as the core with 15% growth, so the routed lane would sit at about 55%.
     - medium
     - Core sized with 25% growth, then from the first synthesis and placement.
     - lane utilization check on the routed lane (52%)
     - met: 51.37% on the routed lane (``lane_11``)
   * - R11
     - Reset synchronizers on the scan chains: shifting a 0 through one resets every register behind it, so no chain flushes.
     - high
     - In test mode every synchronizer output follows its reset port. No chain ends on a synchronizer's first stage.
     - scan shift simulation through every chain on the netlist
     - passes: every chain flushes on the lane's and the top's netlists (``scan_shift_01``)
   * - C1
     - The input reopens on the new clock before the controller can have changed its own launch clock, so beats launched on the old clock can decode as a start.
     - high
     - ``sys_narrow_ack`` changes with the input closed. It opens only once ``sys_smp_narrow`` equals the new selection, also after ``rst_sys_n``.
     - ``mode_change`` and ``reset_sys`` runs
     - passes on RTL
   * - C2
     - The idle test misses a start still on its way to the lane. ``stat_active`` rises about five cycles later, so the clock changes under an accepted packet.
     - high
     - A busy bit per slot in the top, set when a start is accepted and cleared after the lane has shown the slot busy and then idle. Both checks use it.
     - ``busy_race`` run
     - passes on RTL
   * - C3
     - ``rst_dsp_n`` drops ``rpt_valid`` asynchronously into a running controller, which can go metastable.
     - medium
     - The read side is cleared on ``clk_sys`` edges from a synchronized ``rst_dsp_n``. The write pointer's synchronizer is one stage longer.
     - ``reset_dsp`` run (``rpt_valid`` changes only on ``clk_sys`` edges)
     - passes on RTL
   * - C4
     - A stop after a packet's last sample either loses the last symbol or leaves the slot busy for ever.
     - medium
     - A stop completes the current symbol with zero samples if its centre taps have all arrived, and otherwise discards it.
     - ``stop_start`` run, reference model
     - passes on RTL
   * - C5
     - ``rst_dsp_n`` during a mode change reopens the sample side while the clock is switching, and a new start gets through.
     - medium
     - Mode control treats a sample side in reset as idle and closed, and holds it in reset until the change has finished.
     - ``reset_change`` run
     - passes on RTL
   * - S1
     - The sample side's reset synchronizer can start asserted, so the lanes' ``rst_n`` is low from power-up and never falls. A register behind a closed lane clock gate then gets neither a falling reset edge nor a clock edge, and a two-state simulation from random values keeps its start value (gatesim of the top, one random start of three).
     - medium
     - Each lane clock gate (FFT engine, front end, both slots) is held open while ``rst_n`` is low, so every register behind it sees clock edges in reset. Silicon clears these registers by their asynchronous resets either way (specification, Resets).
     - ``reset_start`` and ``reset_cross`` runs from random initial values (seeds 8 and 16), gatesim of the top
     - passes on RTL, and ``reset_start`` fails on the lane RTL before the fix. Gatesim of both levels passes on the netlists built from the fixed RTL, every run from every random start (lane run 14, top run 7)

Lesser points taken into the plan: a skid buffer for the registered valid
and ready across the lane boundary, with the grant held for both words of a
pair; 32-bit lane report words to stay inside the spine's usable tracks;
reports dropped and counted rather than stalling the engine; both sources
running during a mode change; the lane clock pin at the middle of its inner
edge; ``FFT_WIDTH`` set from the placed cell count; two energy units on the
last FFT stage; reset release timed for recovery and removal, with only the
raw port path bounded.
