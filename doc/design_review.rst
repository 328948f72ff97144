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


Release 1.1 change
==================

The change that names the refused start in event reports (specification,
Event queue and Release 1.1) was reviewed in the same way before its RTL was
written, first as a plan (E1 to E4) and then as the specification and the
planned RTL, worked cycle by cycle in small simulations of the queue and of
the top (E5 to E9).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - E1
     - ``rpt_ready`` is held low until the FIFO is full and eleven starts go to busy slots. Eight are queued and three dropped, and traffic then resumes with no further refusal. A count carried by the next push is never reported, and a later ``rst_dsp_n`` clears it silently.
     - high
     - A drop adds 1 to the count of the newest queued entry, up to 15. That entry is never the head of a full queue, so its report always leaves with the count.
     - ``stop_start/queue_full`` (three drops, no later refusal), ``mode_change/refusing`` (20 drops, count 15)
     - passes on the patched RTL, fails on the released RTL
   * - E2
     - Entries of 12 bits cannot hold slot, reason, channel, SF code and count, and a count read at pop time would include drops that came after the entry. The flop budget was 32 short, and a flop without a reset also takes a tie cell.
     - medium
     - 16-bit entries, the count written with the entry. About 103 new flops: 88 in the queue, 7 in the slot table's event output, 8 in the index copies.
     - the ECO's ``cells_added`` goal, set from the budget and a trial before the first sign-off run
     - 103 new flops in the patched synthesis, 890 cells added in all (``eco_03``)
   * - E3
     - Every worst top setup endpoint (+0.240 ns, wide, slow) runs from ``read_index`` through the round robin and grant to ``word_data``. A copied synthesis cone of the new ``word_data[24:14]`` bits brings that logic in unrepaired, and the same logic once missed by 2.97 ns.
     - high
     - The released arbitration gates are kept. Each new bit adds one gate after its released last gate. The new queue logic reads copies of the indices, and the pop comes from one released net through one inverter.
     - goal on wide setup at the slow corner (no worse than +0.240 ns), flat timing and the clock-tree script on the ECO database
     - met in run ``eco_03`` at +0.727 ns (``word_data[29]``, 0.49 ns better than release 1.0), with the new logic at +1.097 ns or more, and flat timing and the clock-tree script pass (``checks_06``). Run ``eco_01`` had missed it at +0.055 ns, on new ``drop_count`` cones laid along whole rows of the fence; ``eco_02`` met it at +0.578 ns
   * - E4
     - A ``[frozen]`` table that keeps only ports, pin order and outline and lists every changed cell under ``except`` fails, since names that match no change fail the check. A ``nets_rerouted`` goal counting only the changed nets is missed, because the router also moves neighbours and the ``clk_dsp`` trunk passes the queue.
     - medium
     - Keep ports, pins, pin order, outline and placement. List under ``except`` only the released cells that the patch removes, as a trial prints them. Bound cells added, removed, resized and moved (none), and nets rerouted from a trial route.
     - the ECO's sign-off run, ``frozen`` and ``goals``
     - ``frozen`` passes with 890 cells added, none removed or moved, 2 resized (run ``eco_03``). The first nets goal, 200, came from a trial that had left the new nets unrouted, and was missed at 1,208 (``eco_01``) and 1,250 (``eco_02``), since every new net counts. Corrected before ``eco_03``'s whole run, as the fix intends, from a trial route of the patch with every net routed (run ``clean_01``, 1,248): the patched netlist's 890 new nets exactly, plus its 358 changed released nets with a fifth of room, 1,320. ``eco_03`` meets it at 1,251
   * - E5
     - The newest entry's index written as ``write_copy[2:0] - 1`` is 32 bits wide. When ``write_copy[2:0]`` is 0 it is out of range, so Yosys and Icarus drop the count's write while Verilator wraps to entry 7. The RTL bench passes and the netlist loses the count (eight pushes, then three drops, at that ring position).
     - high
     - A 3-bit index, ``write_copy[2:0] - 3'd1``, stated in the specification.
     - ``stop_start/ring_1`` to ``ring_8`` put the newest entry at every ring position, on RTL and in gatesim
     - pass on the patched RTL and in gatesim (run ``eco_03``); ``ring_4`` fails on a queue that drops the out-of-range write
   * - E6
     - The ECO runs none of the flow's scan steps, so the 103 new flops would be plain flops on no chain, against the rule that every flop but the switch enables is on a chain.
     - medium
     - The ECO makes them scan flops and stitches them as one segment into the ``clk_dsp`` chain after ``u_slot_table.event_slot[0]``, through a link buffer, and writes the chain list for the scan shift test.
     - scan shift through every chain on the ECO netlist (chain 16 of 1,923 flops)
     - 18 of 18 chains pass, chain 16 of 1,923 flops (``checks_06``)
   * - E7
     - The example of eleven refusals giving eight reports holds only with the queue empty and ``rpt_ready`` held low throughout. If ``rpt_ready`` rises once the FIFO is full, eleven refusals give eleven reports of count 0.
     - low
     - The example states its conditions.
     - ``stop_start/queue_full``
     - fixed in the interface
   * - E8
     - Mode select says every start is refused with a report of reason 2, but with eight reports queued a refusal gives none (297 refusals gave 137 reports and 160 counts).
     - low
     - Step 1 names the count in the newest queued report.
     - ``mode_change/refusing``
     - fixed in the interface
   * - E9
     - The plan said no two pushes fall within three cycles. Back-to-back start packets give pushes exactly three cycles apart.
     - low
     - Two pushes are at least three cycles apart.
     - ``reset_sys`` refusals after the reset, which are back to back
     - fixed in the specification


Release 1.2 change
==================

Re-implementing the lane for power under release 1.1's frozen top
(specification, Release 1.2) was reviewed before the first trial, as a plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - P1
     - New gates add an ``SCE`` load each on ``scan_en``, and a rebuilt tree resizes the cell after ``clk_dsp``. The cells on the port nets then differ from release 1.0's, so the pin antenna areas and the ``clk_dsp`` pin capacitance in the lane's views change, and the frozen top, which can take no diode or buffer and whose trunk drives four lane clock pins, rests on stale figures. The plan also kept obstructions and macro places without a ``[frozen]`` entry for them.
     - high
     - Every cell on a port's path keeps its released master and place, fixed before placement: port buffers and their hold delays, port registers, the cells on ``clk_dsp``, the first buffers of ``scan_en`` and ``rst_n``. New loads connect behind them. The LEF must equal release 1.0's. The pin capacitances are reported against release 1.0's and judged by the top's sign-off and flat timing (P4).
     - ``make lane-lp-boundary-check`` (every boundary cell against release 1.0's), ``make lane-lp-views`` (LEF, and the capacitances as a report), the top's sign-off run with the new lane
     - met in run ``lane_lp_04``: 305 cells and every port net as released, LEF identical (119 pins). The capacitances are reported, 147 of 378 figures moving by more than 0.6 fF (``rpt_data`` outputs by up to 75 fF), and the top's sign-off with the new views passes (run ``top_lp_03``)
   * - P2
     - The 32 ``rpt_data`` registers share one enable, so a gate would replace their released leaf buffer and move their clock. Any change of a port register's insertion appears one for one in its pin's arcs, so a 0.10 ns insertion allowance contradicts a 30 ps arc rule. At the fast corner a capture 25 ps later at an input port register passes both rules, yet a top hold path that release 1.1 closed with 15 ps then fails flat timing by 10 ps, and the frozen top cannot take a hold buffer.
     - high
     - Port registers, and registers whose enable comes straight from a port, are not gated. Each port register is brought back to its own released arrival. The arcs are reported against release 1.0's and the top's paths through the lane pins are judged by flat timing across both levels in every mode and corner, with setup and hold at least 0 ns (P4).
     - ``make lane-lp-arcs`` (every arc of every pin at slow, typical and fast, as a report), ``make lp-flat-timing`` and ``make lp-pin-groups`` (worst flat setup and hold through each lane pin group, release 1.1 against release 1.2)
     - the tree hook brings every port register within 0.070 ns of its released arrival with placement wires (run ``lane_lp_04``), and 158 of 351 pin and corner arcs move by more than the old bound (report). Flat timing across both levels meets in every mode and corner with the new lane (setup +0.727 ns, hold +0.070 ns at fast), and the worst flat slack through every pin group stays positive. ``rst_n`` recovery loses most, 1.262 ns at slow (+2.732 to +1.470 ns), the inputs at most 0.020 ns of hold (``checks_08``)
   * - P3
     - The block's 0.8 ns skew and 5.1 ns insertion count every sink, and the top's sinks cannot move. The lane's 0.6 ns spread alone lets gated registers arrive a gate stage later than release 1.0's, so block skew exceeds 0.8 ns whenever the top's earliest sink leads the lane's earliest by more than 0.2 ns, and a lane sink moved by the full spread meets the 5.1 ns insertion exactly.
     - medium
     - The lane gets a window at each corner for its earliest and latest sink from its ``clk_dsp`` pin, taken from release 1.1's flat clock report, so that block skew stays within 0.8 ns and insertion within 5.1 ns less the top's trunk to the lane pin.
     - ``make lane-lp-clock-tree`` (the lane's clock-tree check against the window from ``make lane-lp-window``), and the clock-tree script across both levels
     - met in runs ``lane_lp_01``, ``lane_lp_02`` and ``lane_lp_04`` at slow, typical and fast (0.29 ns to spare late at slow, lane skew 0.372 ns in ``lane_lp_04``), and the clock-tree script across both levels meets with the new lane (insertion 4.445 ns, block skew 0.620 ns slow and 0.266 ns fast, wide against narrow 0.020 ns, run ``checks_08``). Since ``lane_lp_04`` the lane's check also fails on any tree cell that reaches no sink (45 in ``lane_lp_02``, none now)
   * - P4
     - A lane routed anew cannot keep release 1.0's extracted pin capacitances, because a net's capacitance follows the wires around it. With release 1.0's wires laid shape for shape on all 265 boundary nets but ``clk_dsp`` (trial ``lane_lp_03``), 115 of 378 capacitance figures still differed by more than 0.6 fF (``rpt_data[27]``'s 500 um wire extracts at 49.5 fF against 93.5 fF) and 101 arcs by more than 30 ps. The 0.6 fF and 30 ps rules of P1 and P2 therefore cannot be met, however closely the boundary is held.
     - high
     - Both rules are withdrawn as gates. What they protected is checked on the final databases instead: ``str_top_lp`` reaches ``SIGNOFF PASS`` with the new lane's LEF, Liberty and report in every mode at slow and fast, slew, capacitance and fanout of the top's cells that drive lane pins included. Flat timing across both levels meets in every mode at slow, typical and fast. The clock-tree script meets across both levels with the lane's window, the LEF equals release 1.0's, every boundary cell is as released, and the strict antenna deck finds nothing in the whole block's GDS. The per-pin differences go to the integration notes.
     - trial ``lane_lp_03``; runs ``lane_lp_04``, ``top_lp_03``, ``checks_08``, ``release_1_2``
     - closed by the specification (Release 1.2, Acceptance). With lane ``lane_lp_04`` and release 1.1's top, ``str_top_lp`` reaches ``SIGNOFF PASS`` and ``--release``, flat timing and the clock-tree script meet in every mode and corner, the LEF and the 305 boundary cells are as released, and the strict deck finds no failing item in the block's GDS. ``lane-lp-views`` and ``lane-lp-arcs`` left ``signoff/pending`` and report the differences, which are tabled in the integration notes
   * - P5
     - The lane's antenna step judged macro inputs and lane inputs with the router's checker alone. That checker ignores an SRAM pin's ``ANTENNAMAXAREACAR`` (61.6 on ``A_ADDR[4]``, the ratio that the macro's own metal gives its gate), and a lane input also carries the top's metal, which the lane never sees. In run ``lane_lp_02`` the net from ``place7910`` to ``A_ADDR[4]`` of ``u_fft.u_bank_b.u_macro`` passed the checker at 159.7 and failed the strict deck on the block's GDS at 221.7.
     - medium
     - The step adds each macro pin's ``ANTENNAMAXAREACAR`` from its LEF to the checker's cumulative ratio, on every macro input net found in the database, and the top's unprotected metal on each lane input, read by layer from release 1.1's top (``flow/str_lane_lp/top_port_metal.txt``, ``make lane-lp-top-metal``), at every layer where no diode or driver is joined, and puts a diode beside each macro pin over 200. A boundary net over 200 stops the flow, since it can take no diode.
     - ``make lane-lp`` (``5_2_antenna_eco.log``), ``make lp-antenna-strict`` on the block's GDS
     - fixed in run ``lane_lp_04``: the step found the same net at 221.8 (61.6 of it the macro's) and put a diode beside the pin, and the strict deck on the block's GDS passed with the largest ratio 200.9 (``checks_08``). On a copy of ``lane_lp_02``'s routed database the step named exactly the net that the deck had failed, at 221.4. Only ``scan_en`` carries any unprotected top metal (5.71 um2 on Metal3 at ``u_lane0``)

Lesser points taken into the plan: a group too large for one gate's drive
gets its own tree after the gate, within the slew limit; the SRAM clock pins
keep their released lead, since the macros' input hold rests on it; the
launch and capture registers of the resampler's one-cycle loop and of the
bank-to-bank stages sit under one gate or none; the power check must see
the gated clock nets' activity from the testbench, with release 1.0's figure
measured the same way; the top's configuration drops release 1.1's
``except`` list and goals.


Release 1.3 change
==================

The repairs of release 1.3 (specification, Release 1.3) come from cases
worked against the released design. Each was run on the released RTL or
database first, and the mend was checked on the same case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - F1
     - An SF10 symbol at rate ratio 0x279000 with one sample every 115.2 cycles is granted with ``ahead`` near 2,533. About 55 samples arrive during the on-time pass and overwrite the word holding ``start - 2`` and ``start - 1`` before the early pass reads it. The report carries ``e`` of -19 or -21 where the samples give 1 to 3, with the overrun flag clear, because the flag was judged only at the grant.
     - high
     - The flag is set if ``ahead > 2556`` in any cycle from the grant to the launch of the late pass, whose oldest word cannot be overwritten before ``ahead`` reaches 2560. The model sets the flag where it is certain.
     - case ``overrun_service`` (``config`` run), ``make repair-bench-released``
     - passes on the repaired RTL, fails on release 1.1's (flag 0, ``e`` 40 and -14)
   * - F2
     - With every slot idle, ``sys_narrow`` rises and falls again five ``clk_sys`` edges later. Mode control has already flipped its selection, so ``sys_narrow_ack`` rises, ``clk_dsp`` moves to ``clk_n``, a second change brings both back, and a start sent after the return is ignored with the input closed.
     - high
     - In SWITCH the acknowledge moves only if ``sys_narrow`` still asks for the new mode. Otherwise the selection goes back once the switch has settled, and the request drops. Starts are taken again within 7 ``clk_sys``, 9 cycles of the source in force and 6 of the other, stated in the interface.
     - withdrawal sweep in the ``mode_change`` run, ``make repair-bench-released``
     - passes on the repaired RTL, fails on release 1.1's from a return after 5 edges towards narrow and 9 towards wide
   * - F3
     - Flipping the selection back at once on a withdrawal lets the old source raise its enable again before the new one has seen it fall. Both switch gates are then open, and with ``clk_n`` at 34.0 ns a ``clk_dsp`` phase of 3.63 ns came out in simulation.
     - high
     - The selection changes only while the switch is settled, with one source alone enabled. ``clk_dsp`` then runs on the other source for up to 164.2 ns (from wide) or 86.0 ns (from narrow) on a late withdrawal, with the input closed and every slot idle.
     - a sweep of withdrawals over 64 phase pairs of the sources, outside the repository; the switchover simulation on the repaired RTL
     - open: no kept test measures the ``clk_dsp`` phases during a withdrawal
   * - F4
     - The channel check measured only the gaps between the lanes of a column and to the west, east and south edges. The spine below the report merge holds no logic over 300 um of width, and the north strip over 230 um of height, so 39.90 um was not the widest plain channel.
     - medium
     - ``make channel-widths`` measures every region outside the lanes that holds no logic, as the largest empty square on a 1 um grid.
     - ``make channel-widths`` on every release's top
     - open: 299 um against 50 um in every release, in ``signoff/pending``. A new floorplan of the top is needed.
   * - F5
     - The repaired RTL moves the lane's routing, and the router takes ``rst_n``'s port net to ``reset_gate_buf_3`` on Metal3 at a ratio of 216.6, where global routing had estimated it under the limit. The antenna step may not put a diode on a net of the frozen boundary, so the flow stops (run ``lane_repair_01``). A ratio margin of 30% at global routing changed nothing.
     - medium
     - Release 1.3's lane may take a diode on a boundary net. No cell of the port's path changes and the LEF carries no antenna values, so the top sees only the diode's capacitance, judged by the top's sign-off and flat timing with the new views. The boundary check lists such a diode apart.
     - ``make lane-repair`` (``5_2_antenna_eco.log``), ``make lane-repair-boundary-check``, ``make repair-antenna-strict``
     - met in run ``lane_repair_02``: one diode on ``rst_n``, 56 in all, highest ratio 195.7, 305 boundary cells and every port net as released

Release 1.4 change
==================

The change of release 1.4 (specification, Release 1.4) comes from a case
worked against release 1.3. It was run on release 1.3's RTL first, and the
mend was checked on the same case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - F6
     - An SF7 symbol of slot 4 waits behind slot 5's SF10 service while its channel sends 9,000 samples in consecutive cycles. ``ahead`` passes 8,191 and wraps to -8,192, so the symbol is granted with a negative count and reported with the overrun flag clear, although its window was overwritten three times. The wrapped count also feeds completion and stop rule 1, so a slot that loses its count during its own service discards the next symbol on a stop.
     - high
     - ``ahead`` stops at 8,191, and a sample that arrives there sets ``lost`` until the next start. The overrun flag is set while ``ahead > 2556`` or ``lost``, from the grant to the launch of the late pass, so every later report of the packet is flagged.
     - segments ``count_loss``, ``count_in_service`` and ``count_restart`` of ``overrun_service`` (``config`` run), ``make count-bench-released``
     - passes on release 1.4's RTL, fails on release 1.3's (flag 0 on slot 4's symbol 0, slot 7's symbol 1 missing)
   * - F7
     - Built from release 1.4's RTL, one gated branch of the lane (``_62598_``, ``u_scheduler.point_count``) was late by 0.32 ns, so the clock-tree step moved its gate's clock input up the tree, past the buffer that it had found as the branch's root. The branch was then early by 0.07 ns, each delay cell went ahead of that buffer, which now drove nothing, the branch's arrival never moved, and the step added cells without end.
     - medium
     - A gated branch whose root no longer clocks any of its registers takes its delay cells ahead of its own gate, and a delay cell that moves none of the branch's registers stops the flow with an error.
     - ``make lane-count`` (``4_1_cts.log``)
     - met: the branch got one ``sg13g2_buf_2`` ahead of its gate, 2.641 ns against the target of 2.600 ns
