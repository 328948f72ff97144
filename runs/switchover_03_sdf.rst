Switchover simulation with extracted delays
===========================================

The switchover simulation of ``switchover_01`` now also runs on the final
netlists of both levels with the delays of their extraction, at the slow
and the fast corner (``make switchover-sdf``). ``make signoff`` runs it in
place of the netlist run without delays. The test plan (``verification.rst``,
Switchover with extracted delays) describes the run, its rule for short
phases and what Icarus leaves out. This record gives the first run and why
the scripts look as they do.

The databases of this first run came from the clean ``make signoff`` of
commit ``31801e1`` (lane run 14 and top run 7), whose lane sign-off passed
and whose top sign-off failed on ``gatesim`` and ``record``. Both sign-off runs had finished before this one started::

    $ make switchover-sdf CHECK_CPUS=12-14 TOP_SIGNOFF=.../signoff/str_top LANE_SIGNOFF=.../signoff/str_lane

============================================ ============
File                                         SHA-1
============================================ ============
``str_top/layout/final.v``                   ``412180c8``
``str_lane/layout/final.v``                  ``1333126b``
``str_top/parasitics/slow_1p08V_125C.spef``  ``782f985e``
``str_top/parasitics/fast_1p32V_m40C.spef``  ``54412101``
``str_lane/parasitics/slow_1p08V_125C.spef`` ``c2f9cdd4``
``str_lane/parasitics/fast_1p32V_m40C.spef`` ``b66b0b2f``
============================================ ============

Annotation time
===============

Before the lane's sign-off folder existed, we timed the lane alone from
its flow database (netlist written from ``6_final.odb`` and the flow's
SPEF). A run of 2.3 us took 1,214 s, nearly all of it in
``$sdf_annotate``. Icarus finds every instance of an SDF and both ends of
every wire by a linear search of the scope, and the flat lane scope holds
about 36,000 cells with delays and 40,000 nets. For the top with four lanes
that would have been well over an hour a run. The scripts now place each
module's cells in groups of 100, as modules whose ports are the nets that
their cells use, and annotate every group from its own file. The same lane
then took 4 s to annotate. The grouping keeps every net, the lane instances
and every cell's name. A one-off comparison of the grouped netlists with
sign-off's found all 153,998 cell pin connections on their original nets.

Two further steps came out of the first runs. Icarus does not parse
``COND`` entries with ``&`` in them, nor a bit index in an ``IOPATH``
(``A_CLK A_DOUT[0]``), and it stops reading the file at the first one. The
split SDF therefore keeps each arc's unconditional delay and gives each
SRAM's read data one delay. A second ``$sdf_annotate`` cannot change a wire
delay that the first one set (``VPI error: Could not insert
intermodpath``), so the late-enable input edits the split SDF in place.

Results
=======

Every run passed: 272 checks over 16 runs (eight ``clk_n`` phases at each
corner), 36 of 36 reports in every run and no message from the annotation::

    build/switchover_sdf/slow/icarus: 1711 groups, 149903 cells, 156470 wire delays within a
    group and 203450 from a group port, 18 bus paths of one delay; left out 84 wire delays into
    top ports, 1328 into antenna diodes, 189425 conditional delays and 315509 timing checks
    ...
    PASS min_phase: 6179 phases, 0 short, shortest 4.2706 ns at 32796.733 ns, during the changes
    4.2706 to 108.4202 ns, clk_w high 4.4100 ns and low 4.2706 ns
    ...
    slow: shortest clk_dsp phase 4.2706 ns
    fast: shortest clk_dsp phase 4.3089 ns
    272 passed, 0 failed

=================================== ====================== ======================
``clk_w`` high and low phase         Slow                   Fast
=================================== ====================== ======================
switch output                       4.4100 and 4.2706 ns   4.3717 and 4.3089 ns
``u_lane0`` and ``u_lane1`` pins    4.3910 and 4.2896 ns   4.3723 and 4.3083 ns
``u_lane2`` and ``u_lane3`` pins    4.3927 and 4.2879 ns   4.3736 and 4.3070 ns
longest phase during a change       101.9 to 122.6 ns      101.9 to 122.6 ns
=================================== ====================== ======================

The two corners gave the same handshake in every phase: 720 or 740 ns from
request to ``sys_narrow_ack`` for a change to narrow and 2,160 or 2,180 ns
to wide, with 4 or 5 and 12 or 13 reports drained meanwhile.

The shortest phase at every point is ``clk_w``'s own low phase, and the
switch made no shorter one in either direction. That low phase is under
4.34 ns, by 70 ps at the switch output at the slow corner. The rising edge
of ``clk_w`` reaches the switch output 0.592 ns after the port and the
falling edge 0.662 ns after it, mainly in the OR (0.129 ns rising against
0.203 ns falling) and the test mux (0.176 against 0.223 ns). The lane pins
are a little closer to the half period, since the top's tree buffers pull
the other way. These are the duty-cycle figures that the specification
leaves to pulse-width timing, which passed in the top's sign-off of the
same databases.

The whole run took 15 min 22 s on three cores: 70 s to write both SDFs
(sta at both corners beside the grouping and the compile) and split them,
then 16 simulations of about 2 min 40 s each, three at a time.

Failing input
=============

``make switchover-sdf-late`` runs phase 6 at the slow corner with the wire
into the wide gate's enable pin set to 200 ns. The narrow side sees the
enable fall on time, so both gates pass their clocks into the OR for a
while. The run failed on the phase checks at the switch output and at all
four lane pins, and the target passed::

    build/switchover_sdf_late/slow/icarus_top_60.sdf: (INTERCONNECT net4866
        u_clock_switch_x2e_u_gate_w_x2e_u_cell/GATE (0.0007:0.0007:0.0007) (0.0007:0.0007:0.0007)) now
        (... (200.0000:200.0000:200.0000) (200.0000:200.0000:200.0000))
    ERROR at 12820.586 ns: clk_dsp low phase of 2.0834 ns
    ERROR at 12821.794 ns: u_lane0.clk_dsp low phase of 2.1024 ns
    FAIL min_phase: 6100 phases, 5 short, shortest 2.0834 ns at 12890.030 ns, during the changes
    2.0834 to 17.4310 ns, clk_w high 4.4100 ns and low 4.2706 ns
    12 passed, 5 failed
    switchover-sdf-late: failed on short phases, as it must

The target took 3 min 26 s. An earlier form that gave the late delay as a
second SDF failed on the annotation messages alone, with no short phase,
which is why the split SDF is now edited in place.

Not covered
===========

The timed runs fill the FIFO with event reports rather than the
``busy_race`` case's symbol reports. One timed run with the case (phase 6,
slow, on one core) was stopped by its 70-minute time-out before it ended
(exit status 124 after 4,201 s), so the lanes' symbol path was not
simulated with delays. Timing checks, conditional delays and the wires into antenna
diodes and top ports are left out, as the test plan says. Only the
switchover scenario was run, with the wide mode's port conditions at both
corners, and no typical corner.

On the final databases
======================

The same target on the databases of the clean ``make signoff`` at
``f608db8`` (lane run 14, top run 8), run from commit ``6306272`` with
``TOP_SIGNOFF`` and ``LANE_SIGNOFF`` pointing at that run's sign-off
folders, took 16 min 43 s on three cores and passed: 272 checks over 16
runs, 36 of 36 reports in every run, and no phase shorter than ``clk_w``'s
own at any point.

=================================== ============ ============
Shortest ``clk_dsp`` phase          Slow         Fast
=================================== ============ ============
switch output                       4.2706 ns    4.3099 ns
``u_lane0`` and ``u_lane1`` pins    4.2895 ns    4.3083 ns
``u_lane2`` and ``u_lane3`` pins    4.2889 ns    4.3081 ns
=================================== ============ ============
