=============
Design review
=============

The plan was reviewed before any design work by reading only the
requirements and the plan, working concrete cases through it and recomputing
its budgets. A second reading of the plan against the requirements found
cases C1 to C5. Each finding below has the fix taken into the specification
and the test or run that covers it. The state of each test is in the last
column: a test that does not exist yet, or fails, is marked open and stands
in ``signoff/pending``.

===== ======================================================== ======== ======================================================= ====================================== ===========
Item  Failing case                                             Severity Fix                                                     Test or run                            State
===== ======================================================== ======== ======================================================= ====================================== ===========
R1    One input sample per point makes an SF10 load 2,048      medium   The accumulator's carry advances one to three samples  ``loop_latency`` run                   open
      cycles, so three passes with the look-ahead wait take             per point, one point per cycle, in the same one-cycle  (FIGURE loop_cycles), cycle budget
      about 22,500 of the 23,000 cycles                                 loop. Budget about 19,500 cycles                        table in the specification
R2    With eight packets running no symbol has its lane's      medium   A directed run with one SF10 packet per lane and       ``loop_latency`` run, goal             open
      other slot idle, and a port-to-port figure also counts            ``rpt_ready`` high prints the figure. The schedule     ``bench_loop_cycles`` at most 23,000
      the FIFO and ready stalls                                         leaves room for ports and FIFO
R3    Stop then start of a slot whose last symbol still waits  medium   A slot stays busy until its last service has ended     ``stop_start`` run                     open
      behind the other slot: the old loop update overwrites             and its report is queued. A start to a busy slot is
      the new packet's timing and its report is mislabelled             refused with an event report
R4    A mode request while a slot runs closes the bus, the     high     Two-phase change: refuse starts first, pass samples    ``mode_change`` run, switchover        open
      stop beat is lost and the block hangs. A start racing             and stops, switch only once refusal is in force and    simulation
      the request is accepted after the idle check                      every slot is idle
R5    ``rst_dsp_n`` alone clears the Gray write pointer while  high     ``rst_dsp_n`` also resets the read pointer,            ``reset_dsp`` run                      open
      the read side runs, so it repeats or invents up to 255            ``rpt_valid`` and both pointer synchronizers, each
      reports                                                           side on its own clock
R6    The 4.34 ns minimum phase leaves 0.3 ps against          medium   The switchover simulation is zero-delay on RTL and     switchover simulation, pulse-width     open
      ``clk_w``'s half period, so a timed netlist shows duty            netlist. Duty distortion is held by pulse-width        slack in sign-off timing
      distortion as short phases                                        timing and matched cells
R7    Case analysis on the switch's enables removes the        medium   The unused source is stopped at its own gate's         sign-off timing in wide and narrow,    open
      clock-gating checks on its gates, so a late enable                output and the enables stay free                       gating items
      makes a runt that timing never reports
R8    The single-port macro needs up to 1.22 ns of hold on     medium   Macro clock early within the lane skew budget, bit     lane hold at slow and fast in          open
      its inputs at the slow corner against 0.37 ns of                  mask tied high, one delay cell budgeted per            sign-off timing, cell and area
      clock-to-output: about 300 failing inputs per lane                remaining input                                        figures of the first placement
R9    Sample-bus hold at the 0.3 ns minimum: the late derate   medium   Capture registers on one tree branch by the pins,      top hold on ``smp_*`` in wide and      open
      on about 4.5 ns of insertion takes 0.23 ns                        hold delay on the 33 inputs                            narrow, slow and fast
R10   The outline was computed as the core with 15% growth,    medium   Core sized with 25% growth, about 2,040 x 967 um       utilization script on the routed lane  open
      so the routed lane would sit at about 55%                                                                                 (52%)
R11   Reset synchronizers on the scan chains: shifting a 0     high     In test mode every synchronizer output follows its     scan shift simulation through every    open
      through one resets every register behind it, so no                reset port. No chain ends on a synchronizer's first    chain on the netlist
      chain flushes                                                     stage
C1    The input reopens on the new clock before the            high     ``sys_narrow_ack`` changes with the input closed. It   ``mode_change`` and ``reset_sys``      open
      controller can have changed its own launch clock, so              opens only once ``sys_smp_narrow`` equals the new      runs
      beats launched on the old clock can decode as a start             selection, also after ``rst_sys_n``
C2    The idle test misses a start still on its way to the     high     A busy bit per slot in the top, set when a start is    ``busy_race`` run                      open
      lane: ``stat_active`` rises about five cycles later, so           accepted and cleared after the lane has shown the
      the clock changes under an accepted packet                        slot busy and then idle. Both checks use it
C3    ``rst_dsp_n`` drops ``rpt_valid`` asynchronously into a  medium   The read side is cleared on ``clk_sys`` edges from a   ``reset_dsp`` run (``rpt_valid``       open
      running controller, which can go metastable                      synchronized ``rst_dsp_n``. The write pointer's        changes only on ``clk_sys`` edges)
                                                                        synchronizer is one stage longer
C4    A stop after a packet's last sample either loses the     medium   A stop completes the current symbol with zero samples  ``stop_start`` run, reference model    open
      last symbol or leaves the slot busy for ever                      if its own samples have all arrived, and otherwise
                                                                        discards it
C5    ``rst_dsp_n`` during a mode change reopens the sample    medium   Mode control treats a sample side in reset as idle     ``reset_change`` run                   open
      side while the clock is switching, and a new start gets           and closed, and holds it in reset until the change
      through                                                           has finished
===== ======================================================== ======== ======================================================= ====================================== ===========

Lesser points taken into the plan: a skid buffer for the registered valid
and ready across the lane boundary, with the grant held for both words of a
pair; 32-bit lane report words to stay inside the spine's usable tracks;
reports dropped and counted rather than stalling the engine; both sources
running during a mode change; the lane clock pin at the middle of its inner
edge; ``FFT_WIDTH`` set from the placed cell count; two energy units on the
last FFT stage; reset release timed for recovery and removal, with only the
raw port path bounded.
