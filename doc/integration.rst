=================
Integration notes
=================

Ventotene-STR is delivered as one hard block, ``str_top``, with the four
lanes inside it as hardened blocks of their own. The chip sees only the
top's ports, and every signal pin is on the north edge, against the
baseband controller. The block runs on the two ADC clocks and the fabric
clock, and makes its sample clock ``clk_dsp`` inside.


Release 1.1
===========

Release 1.1 changes the top only, as an ECO on release 1.0's routed top, so
the outline, pins, pin order, lanes, SDCs and modes are those of release 1.0.
An event report now names the refused start and counts the refusals that
could not be queued (``interface.rst``, Event report). A block integrated
as release 1.0 takes release 1.1 by swapping the top's GDS, netlists, SPEF
and timing models. Release 1.1 is signed off: its whole sign-off run
``eco_03`` passed, and so did ``signoff --release`` on the same database
(README, Release).

The worst setup paths of release 1.0's top run from the event queue's
``read_index[0]`` through the merge's round robin and grant to
``word_data`` (``word_data[29]`` at +0.240 ns, run ``top_08``). In release
1.1 the same path is the worst at +0.727 ns (run ``eco_03``), since two
released gates on it were sized up in place, and the new event-queue logic
has +1.097 ns or more. The reset recovery checks, which sign-off's
``setup.rpt`` lists first, start at +1.865 ns in release 1.0 and +1.783 ns
in release 1.1.

=================== ============================================= =============================================
Seen by             Release 1.0                                   Release 1.1
=================== ============================================= =============================================
firmware            event report word 0 ``[24:0]`` is 0           ``[24:20]`` channel, ``[19:18]`` SF code and
                                                                  ``[17:14]`` drops of the refused start,
                                                                  ``[13:0]`` 0
firmware            a refusal against eight queued event reports  counted in the newest queued report, up to 15
                    gives no report
firmware            symbol reports, configuration packets, mode   unchanged
                    change, resets
SoC timing          ports, pins, outline, LEF, SDCs               unchanged
SoC timing          top Liberty views                             new views of the ECO's top, with the sample
                                                                  bus's arcs (also added to release 1.0's)
SoC timing          top netlists, SPEF, GDS                       the ECO's, with 890 cells more and none moved
=================== ============================================= =============================================

Outline and placement
=====================

========================== ===============================================
Item                       Value
========================== ===============================================
die                        4,807.20 x 2,484.72 um
core                       (5.28, 7.56) to (4,801.92, 2,477.16) um
orientation                as drawn (R0), pin edge north
signal routing             Metal1 to TopMetal1, all blocked over the block
supply                     TopMetal2 straps, blocked elsewhere
========================== ===============================================

The abstract (``str_top.lef``) blocks every layer from Metal1 to TopMetal2
over the block, so no chip wire can cross it. The controller sits
against the north edge, where the pins reach the die boundary. Keep the
block as drawn, because the pin order below is the controller's.


Pins
====

The 146 signal pins lie on Metal4, 0.3 by 1.0 um, along the north edge
between x = 2,071.68 and 2,889.60 um, centred on the spine. Pins within a
group are 4.8 um apart and groups about 20 um apart. From west to east the
groups are scan control and chain inputs, resets, the sample bus,
``scan_clk``, ``clk_n`` and ``clk_w``, ``clk_sys``, the report bus, mode
select and the chain outputs. ``clk_n`` and ``clk_w`` straddle the spine's
centre line, next to the clock switch.

The pin order with every pin's position is in ``str_top_pins.csv`` of the
hand-off, and as a table in ``interface.rst`` (Top ports).
``scripts/pin_order.tcl`` writes the file from the pins that
``flow/str_top/pins.tcl`` places, and stops if a pin of the layout lies
anywhere else, so the file and the GDS always agree.


Power
=====

The supply pins are the top's TopMetal2 straps, which run east to west
across the core and end at x = 5.28 um and 4,801.92 um. VDD and VSS
alternate every 50 um.

===== ====== ======================================= ======================
Net   Width  Centres (y)                             Ends
===== ====== ======================================= ======================
VDD   10 um  132.56 um and every 100 um to 2,432.56  east and west edge
VSS   10 um  82.56 um and every 100 um to 2,382.56   east and west edge
VDD   5 um   22.0 um, split under the spine           east and west edge
VSS   5 um   14.0 um, split under the spine           east and west edge
VSS   10 um  1,150.0 um, between the lane rows        inside the block
===== ====== ======================================= ======================

No layer lies above TopMetal2, so the chip grid joins the 48 full-width
straps at the east and west edges, in TopMetal2 at the same heights.

The 3% static IR drop per rail of the specification is spent inside the
block: 2.0% in each lane and 1.0% in the top, each counted from its own
level's supply pins. None of it is left for the chip grid, which must bring
the supply to the TopMetal2 straps within its own budget.

=========== ======== ========================== ===================
Level       Limit    Static drop at sign-off    Run
=========== ======== ========================== ===================
lane        2.0%     0.39% (4.63 mV)            ``lane_14``
top         1.0%     0.16% (1.95 mV)            ``top_08``
=========== ======== ========================== ===================

The drops are at the workload's power at the typical corner, 142.80 mW for
the whole block (about 119 mA per rail at 1.20 V).


Clocks
======

``clk_w`` (115.2 MHz) and ``clk_n`` (28.8 MHz) come from the two ADC chains
and are asynchronous to each other and to ``clk_sys`` (50 MHz).
``scan_clk`` (25 MHz) runs only in shift. Both ``clk_w`` and ``clk_n`` must
run whenever ``sys_narrow`` differs from ``sys_narrow_ack``, because each
switch enable falls on its own clock. A mode change with one source stopped
waits until that source runs again.

``clk_dsp`` is not a port. The clock switch makes it from ``clk_w`` in wide
mode and from ``clk_n`` in narrow mode, and the controller launches
``smp_*`` on the same source. A sample-bus bit must reach its pin no
earlier than 0.3 ns and no later than 3.5 ns (wide) or 13.9 ns (narrow)
after the ``clk_dsp`` edge at the sample-bus capture registers, and that
edge follows the edge at the ``clk_w`` or ``clk_n`` pin by the latency
below. The top's timing models state the same requirement as a setup and a
hold arc on each ``smp_*`` pin against ``clk_w`` (wide) or ``clk_n``
(narrow), so the SoC's timing checks the sample bus from the models
(Hand-off views, Sample bus in the timing models).

clk_dsp latency
---------------

The figures below come from sign-off's own timing graph of the clean ``make
signoff`` (top run 8 on lane run 14, commit ``f608db8``), whose SDCs carry
``clk_dsp``'s source latency from the ``clk_w`` and ``clk_n`` ports. The
mean is sign-off's mean ``clk_dsp`` arrival at the top's registers, the
range that of the 33 sample-bus capture registers from the project's clock
script on the same SPEF (run ``checks_03``), which measures only the slow
and fast corners.

====== ======== ======= ============================ ===================== ======================
Mode   Source   Corner  Sample-bus capture registers Mean, sign-off        Whole ``clk_dsp`` tree
====== ======== ======= ============================ ===================== ======================
wide   clk_w    slow    4.298 to 4.308 ns            4.308 ns              3.813 to 4.434 ns
narrow clk_n    slow    4.278 to 4.288 ns            4.288 ns              3.793 to 4.414 ns
wide   clk_w    typical not measured                 2.712 ns              not measured
narrow clk_n    typical not measured                 2.701 ns              not measured
wide   clk_w    fast    1.843 to 1.849 ns            1.835 ns              1.619 to 1.896 ns
narrow clk_n    fast    1.836 to 1.842 ns            1.828 ns              1.613 to 1.890 ns
====== ======== ======= ============================ ===================== ======================

The latency counts from the source pin and includes the switch (0.596 ns
from ``clk_w`` and 0.576 ns from ``clk_n`` at the slow corner). The two
modes differ by 0.020 ns at most at the capture registers, within the
specification's 0.3 ns, so one figure per corner serves both.

In release 1.1 the ECO's new registers hang on the same tree, and the
sample-bus capture registers see 4.318 to 4.328 ns (wide) and 4.298 to
4.308 ns (narrow) at the slow corner, and 1.854 to 1.860 ns and 1.847 to
1.853 ns at the fast corner: 11 to 20 ps later than in release 1.0 (run
``checks_06``). The whole tree spans 3.825 to 4.445 ns (wide, slow) and
1.627 to 1.907 ns (wide, fast).


Port budgets
============

Every delay counts from the mean arrival of its clock at the block's port
registers, and is met in sign-off timing with a ``sg13g2_buf_4`` driving
each input and 10 fF on each output.

============================================ ======== ============ =================
Ports                                        Clock    Modes        Delay outside
============================================ ======== ============ =================
``smp_valid``, ``smp_data``                  clk_dsp  wide         input 0.3 to 3.5 ns
``smp_valid``, ``smp_data``                  clk_dsp  narrow       input 0.3 to 13.9 ns
``rpt_ready``, ``sys_narrow``,               clk_sys  wide, narrow input 0.2 to 9.0 ns
``sys_smp_narrow``
``rpt_valid``, ``rpt_data``,                 clk_sys  wide, narrow output 0.2 to 9.0 ns
``sys_narrow_ack``
every data input and ``scan_in``             scan_clk shift        input 0.3 to 10.0 ns
every data output and ``scan_out``           scan_clk shift        output 0.2 to 10.0 ns
============================================ ======== ============ =================

Outside shift the resets, ``scan_in`` and ``scan_out`` are asynchronous to
every clock. They are bounded to 8 ns inside the block and have no hold
check. ``scan_mode`` and ``scan_en`` are static in each mode.


Resets
======

Both resets are asynchronous in assertion and released inside the block by
a synchronizer on each clock.

============= ======== ==========================================================
Reset         Minimum  Effect
============= ======== ==========================================================
``rst_sys_n`` 250 ns   everything, back to wide mode with every slot idle
``rst_dsp_n`` 250 ns   slots, steering, decoder and report FIFO; the mode is kept
============= ======== ==========================================================

The minimums are counted in cycles of ``clk_n`` and ``clk_sys``, so the
clocks must run during a reset. At power-up both resets are held low
together. Later either can be asserted alone, at any time, and no order is
needed between them. ``rst_dsp_n`` during a mode change lets the change
complete with the sample side held in reset. After release the
sample bus is ignored for three ``clk_dsp`` cycles and ``rpt_valid`` stays
low for three ``clk_sys`` cycles. After ``rst_sys_n`` the input opens once
``sys_smp_narrow`` is low, within 16 ``clk_sys`` cycles. Reports still in
the FIFO are lost in either reset.


Mode change
===========

The controller changes mode in three steps:

1. Set ``sys_narrow`` to the new mode. Within one ``clk_sys`` and four
   ``clk_dsp`` cycles every start is refused with an event report of reason
   2. Samples and stops still pass.
2. Stop the running packets, or let them end, and wait for
   ``sys_narrow_ack`` to equal ``sys_narrow``. The block then has closed its
   sample input and switched ``clk_dsp``.
3. Move the ``smp_*`` launch to the new clock and set ``sys_smp_narrow`` to
   the new mode. The input opens within one ``clk_sys`` and four
   ``clk_dsp`` cycles.

If ``sys_narrow`` returns to ``sys_narrow_ack`` before ``sys_narrow_ack``
has moved, nothing changes. The acknowledge keeps its value, ``clk_dsp``
ends on the source in force, and starts are taken again within the bound
given in Ventotene-STR interfaces (Mode select).

Reports keep flowing on ``clk_sys`` throughout. Reports of different slots
may arrive in any order, so the controller sorts them by the slot field.


Scan
====

Every flip-flop except the clock switch's two enable registers is on one
of 18 chains. ``scan_in[k]`` feeds chain ``k`` and ``scan_out[k]`` ends it.

=========== ============================================================ ============
Chains      Registers                                                    Flip-flops
=========== ============================================================ ============
0 to 15     lane ``i`` on chains ``4i`` to ``4i+3``                      964 or 965
16          top ``clk_dsp`` registers, with the switch's ``clk_w`` and   1,820
            ``clk_n`` synchronizers
17          top ``clk_sys`` registers                                    171
=========== ============================================================ ============

Shift runs with ``scan_mode`` and ``scan_en`` high and ``scan_clk`` at
25 MHz. ``scan_clk`` reaches every chain through the clock switch's test
mux and the ``clk_sys`` test mux. We hold ``clk_w``, ``clk_n`` and
``clk_sys`` low and both resets high while shifting. In test mode every
reset synchronizer's output follows its reset port, so shifting through a
synchronizer never resets the logic behind it, and the resets act directly.
Clock gates take ``scan_en`` on their test enable.


Hand-off views
==============

``make handoff`` writes the views into ``build/handoff`` after ``make
signoff``. It builds nothing, takes every netlist and SPEF from the whole
sign-off run of its level, and stops when a view is missing or differs from
the file that sign-off read. The folder's README lists each file with its
source, the sign-off verdicts and the commit, and ``SHA256SUMS`` each
file's checksum. On the databases of the clean ``make signoff`` (lane run
14, top run 8) it wrote 154 files (334 MB) in 1.5 minutes from commit
``250da97``, after 91 comparisons with the files that sign-off read. With
the sample-bus arcs, run ``views_01`` wrote the same views and six more logs
(160 files) into a scratch folder in 2.6 minutes, and run ``handoff_02``
wrote them into ``build/handoff`` in 3.0 minutes.

Release 1.1 changes only the top, so ``make eco-handoff`` runs the same
target on the ECO's database (``build/eco/flow/results/ihp-sg13g2/str_top/eco``)
and its whole sign-off run (``build/signoff/str_top_eco``), with release
1.0's lane, and writes the same views into ``build/handoff_1_1``. The
switchover test there holds the patched RTL and cases from ``build/eco/src``
and runs with ``--release 1.1``. Run ``handoff_04`` wrote 188 files
(339 MB) in 2.9 minutes, after 52 comparisons with the files that the two
sign-off runs read, both of which passed. The top's LEF and pin order are
the same files in both releases.

======================= =================================== ============================= =========================
View                    Files                               Made by                       Run in force
======================= =================================== ============================= =========================
top layout              ``str_top.gds``, lanes and SRAMs    top flow                      ``top_08``
                        merged
top netlists            ``str_top.pg.v`` (LVS),             top sign-off                  ``top_08``
                        ``str_top.v`` (timing)
top parasitics          ``str_top_slow.spef``, ``_typ``,    top sign-off                  ``top_08``
                        ``_fast``
top abstract and models ``str_top.lef``,                    ``make handoff``, one session ``top_08``,
                        ``str_top_MODE_CORNER.lib``         a mode and corner, and one    ``views_01``
                                                            for the sample-bus arcs
lane layout, netlists,  ``str_lane/``                       lane flow and sign-off        ``lane_14``
parasitics
lane abstract and       ``str_lane/str_lane.lef``,          ``make lane-abstract``, one   ``lane_14``
models                  ``str_lane_CORNER.lib``             session a corner
constraints             ``constraints/``, both levels,      the checkout                  signed off with
                        three modes and the common SDCs                                   ``lane_14``, ``top_08``
pin order               ``str_top_pins.csv``                ``scripts/pin_order.tcl``     ``top_08``
switchover test         ``switchover/``                     ``scripts/switchover`` with   ``switchover_03_sdf``,
                                                            the RTL and ``tests/cases``   ``checks_03``
======================= =================================== ============================= =========================

In release 1.1 the top's layout, netlists, parasitics, models and pin order
come from ``eco_03`` and ``handoff_04``, and the lane's views and the
constraints are those in the table.

``make repair-handoff`` writes release 1.3's views into
``build/handoff_1_3``: the top of run ``top_repair_01`` with its sign-off
run, the lane of run ``lane_repair_02`` with its own, and the switchover
test with the repaired RTL and cases from ``build/repair/src``. Its event
reports carry release 1.1's fields, so the test runs with ``--release
1.1``. Run ``checks_09`` wrote 175 files, and the sample-bus arcs in the
top's views agree with flat timing within 0.3 ps.

``make count-handoff`` writes release 1.4's views into
``build/handoff_1_4`` in the same way: the top of run ``top_count_01``,
which is release 1.3's top with the new lane's GDS, with its sign-off run,
the lane of run ``lane_count_01`` with its own, and the switchover test
with the patched RTL and cases from ``build/count/src``. The top's netlist,
SPEF and pin order are release 1.3's, and its timing models follow the new
lane's views. Run ``checks_10`` wrote 179 views, and the sample-bus arcs in
the top's views agree with flat timing within 0.3 ps.

Both netlists of each level hold the antenna diodes (536 in the top, 197 in
a lane) and no fill cells, which have no devices. The kit needs no tap
cells. The flow's own ``6_final.v`` lacks the antenna diodes and is not
handed over. The mode SDCs source their level's common SDC from the same
folder, and the common SDCs source ``/opt/signoff/sdc.tcl`` of the sign-off
installation for ``at_mean_arrival``, which is not part of the hand-off.
``constraints/resolved/`` therefore also holds the SDCs as sign-off wrote
them for each level, mode and corner, with every port delay on its reference
pin, which read without it.

The switchover test runs from ``switchover/`` on the RTL
(``scripts/switchover/run.sh``) or on the netlists, top first
(``scripts/switchover/run.sh --out build/netlist ../str_top.v
../str_lane/str_lane.v``).

Sample bus in the timing models
-------------------------------

``write_timing_model`` writes each model from one mode SDC, the cells of one
corner and that corner's SPEF. It puts a check on the pins of its capture
clock, and the sample bus is captured on ``clk_dsp``, which is generated at
the clock switch's output, so it writes no arc for ``smp_*`` in wide and
narrow mode. Moved to a clock on the ``clk_w`` port, ``clk_dsp`` does get
arcs, but the tool times its models without the SDC's derates, and those
arcs came out 0.24 to 0.26 ns optimistic against flat timing in wide mode
at the slow corner. The sample-bus arcs therefore come from sign-off timing itself.
``scripts/handoff/smp_arcs.tcl`` reads the same database, SPEF and mode SDC
in a session of its own, drivers and derates included, measures each pin's
requirement and adds it to the model. ``make top-views`` runs both scripts
for every mode and corner, and ``make handoff`` calls it.

Each of the 33 pins gets a ``setup_rising`` and a ``hold_rising`` arc with a
rise and a fall value, against ``clk_w`` in wide mode and ``clk_n`` in
narrow mode. Setup is the late data delay less the early clock latency plus
the register's setup time, and hold is the late clock latency plus the hold
time less the early data delay. Both latencies count from the clock pin, so
the switch and the ``clk_dsp`` tree are inside the arcs. The values are
constant and hold for the slew that a ``sg13g2_buf_4`` gives at the clock
and sample pins, as in sign-off. They leave out the driver's delay into the
pin, which the SoC's timing adds from the pin capacitance of the model, and
they leave out clock uncertainty, which the SoC applies on its own clock.
In shift the bus is ``scan_clk`` data, and the model keeps the arcs that
``write_timing_model`` writes against ``scan_clk``, without the derates.

====== ======= ======== ==================== ==================
Mode   Corner  Clock    Setup (ns)           Hold (ns)
====== ======= ======== ==================== ==================
wide   slow    clk_w    -3.046 to -2.835     3.469 to 3.634
wide   typical clk_w    -1.933 to -1.811     2.205 to 2.300
wide   fast    clk_w    -1.317 to -1.261     1.515 to 1.566
narrow slow    clk_n    -3.029 to -2.818     3.449 to 3.614
narrow typical clk_n    -1.923 to -1.801     2.194 to 2.289
narrow fast    clk_n    -1.312 to -1.256     1.508 to 1.559
====== ======= ======== ==================== ==================

The figures are those of run ``views_01`` on top run 8. For example, in
wide mode at the slow corner, with the specification's uncertainties of
0.260 ns and 0.05 ns, every bit may change at its pin between 3.684 ns and
11.255 ns after the ``clk_w`` edge at the ``clk_w`` pin.

In release 1.1 (run ``handoff_04``) every arc moves by the same amount,
because ``clk_dsp`` reaches the capture registers of the ECO's top about
20 ps later at the slow corner. Setup is 18.8 to 18.9 ps lower and hold
20.8 to 20.9 ps higher at slow, 14.2 and 15.7 ps at typical, and 10.4 and
11.5 ps at fast, in both modes within 0.1 ps. The wide window at the slow
corner becomes 3.704 ns to 11.274 ns.

``make smp-arcs-check`` times the sample bus from the models in a small
session (the model, a ``sg13g2_buf_4`` on each pin and the specified input
delays) and compares each pin's setup and hold slack with flat timing of both
levels' netlists and SPEF, for wide and narrow at slow and fast. The input
delays count from the register that flat timing takes as the mean
``clk_dsp`` arrival, which shares the ``clk_dsp`` trunk with the capture
registers. Flat timing credits back the derate on that shared part (0.058 to
0.060 ns at slow, 0.024 to 0.025 ns at fast), which a model cannot hold, so the models are
that much pessimistic and the check compares them with flat slack less the
credit. All 528 comparisons of run ``views_01`` agreed within 0.3 ps, and the
check allows 10 ps. On release 1.1's views, with the ECO's netlist and SPEF
(``SMP_VIEWS=build/handoff_1_1``, ``TOP_SIGNOFF=build/signoff/str_top_eco``),
all 528 agreed within 0.3 ps as well (run ``handoff_04``). The check fails
on a pin or arc missing from a model and on an arc 0.2 ns off.


Release 1.2
===========

Release 1.2 cuts the lane's power with clock gates from synthesis and a
lighter clock tree. For the SoC it changes the lane's inside only. The top's
routed database stays release 1.1's, and so do the ports, pin order, SDCs,
modes and function. The lane's LEF is identical to release 1.0's, and every
cell on a lane port's path keeps its released master and place, so the top
needs no new buffer or diode. What changes is the lane's netlist, GDS and
Liberty views, the top's GDS (written again with the new lane's) and the
block's power. The block takes 88.53 mW on the workload with the new lane (run
``top_lp_03``), against 143.77 mW in release 1.1, and each lane 19.50 mW
against 33.31 mW (run ``lane_lp_04``). Release 1.2 is signed off: both
configurations passed ``signoff --release`` on the databases of runs
``lane_lp_04`` and ``top_lp_03``, and a clean rebuild reproduced them
(README, Release).

The new lane's views differ from release 1.0's, which the top was closed
against, because the wires between the boundary cells are routed anew and a
net's extracted capacitance follows the wires around it. The top's sign-off
with the new views passes, and flat timing across both levels, which reads
the new lane's netlist and parasitics, meets in every mode and corner. The
tables below give the worst flat slack through each group of lane pins in
both releases (``make lp-pin-groups``, ``make eco-pin-groups``) and then
every pin capacitance and arc of the new lane's views against release 1.0's
(``make lane-lp-difference-tables``).

Flat timing by pin group
------------------------

.. include:: generated/pin_groups.rst

.. include:: generated/lane_lp_differences.rst

Scan enable
-----------

Flat timing holds ``scan_en`` by case analysis, so it has no path through
it. We measured its settling from the top's ``scan_en`` port to every scan
flop's and clock gate's ``SCE`` pin of both levels with extracted parasitics
(``make lp-scan-en-settling``, run ``checks_08``):

====== ================ ================= =================== =================
Corner Every scan flop  Lane scan flops   Every clock gate    Earliest flop
====== ================ ================= =================== =================
slow   7.683 ns         5.884 ns          7.652 ns            0.575 ns
typ    4.527 ns         3.574 ns          4.499 ns            0.366 ns
fast   2.681 ns         2.236 ns          2.657 ns            0.251 ns
====== ================ ================= =================== =================

The longest path ends in the report merge (``u_report_merge``) at the top,
so release 1.1 gives the same 7.683 ns. The SoC must let ``scan_en`` settle for
7.7 ns at the slow corner before the first clock edge after a change. The
earliest arrival (0.251 ns at the fast corner) is what its hold against the
last edge before a change can count on.

Not checked
===========

- The sample-bus arcs at the typical corner, and every other arc of the
  top's models, were not compared with flat timing. ``write_timing_model``
  writes the other arcs without the SDC's 5% derates.
- ``clk_dsp`` latency at the typical corner per register. Sign-off's mean
  arrival is given above.
- Capture in test mode. Only shift is timed and simulated.
- The kit's extra DRC rules, at both levels.
- Dynamic IR drop and electromigration. The drops above are static, and
  sign-off feeds the grid over the whole length of the supply pins. A feed
  at the east and west ends alone was not analysed.
- The hand-off's switchover test runs on the netlists without gate delays.
  The project runs it with SDF from sign-off's extraction (``make
  switchover-sdf``, run ``switchover_03_sdf``), which needs the checkout.
