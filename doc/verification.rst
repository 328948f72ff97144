========================
Ventotene-STR test plan
========================

The block is verified by one self-checking testbench of ``str_top``
(``tb/str_tb.sv``), written from the specification and ``interface.rst``,
against expected reports from the reference model in ``model/``. The lanes
are tested where they stand: the lane's own sign-off configuration names
``dut.u_lane0`` as its instance. Every run has a watchdog and ends with
``BENCH PASS`` or ``BENCH FAIL``. All runs together stay under 40 seconds
of Verilator time.


Stimulus and expected reports
=============================

``model/gen_cases.py`` writes every case into ``tests/cases/RUN/`` (generated
files, committed with the generator). A run consists of one or more
segments, each a packet schedule that starts from idle slots.

``SEGMENT.beats.hex``
    One beat a line, 12 hex digits: bits ``[47:32]`` are the number of idle
    ``clk_dsp`` cycles before the beat (``smp_valid`` low) and bits
    ``[31:0]`` are ``smp_data``. The last line is ``ffffffffffff``.

``SEGMENT.reports.hex``
    One expected report a line, 16 hex digits, exactly as ``rpt_data``
    (word 1 in the upper half). The last line is ``ffffffffffffffff``.

Reports leave in a free order between slots (``interface.rst``, Order), so
the testbench sorts expected and received reports into one queue per slot
and one for event reports, and compares each queue in order. The
drop-count field is compared only in runs without back-pressure, where it
must be 0. The overrun flag is compared in every report. In release 1.3 the
model sets it where it is certain (case ``overrun_service``), and a report
that the model flags is compared in word 0 ``[31:10]`` only, since its peak
bin and word 1 come from overwritten samples. The model's
samples are LoRa up-chirps with random symbol values, sampled at twice the
chip rate with a timing offset and a rate error, plus noise, quantized to
six bits.

Beats are sent faster than the real sample rate (one sample per slot every
20 to 40 cycles) so that the runs stay short. The lane's schedule depends
only on the samples and not on their spacing, as long as the ring does not
overrun. ``overrun_service`` alone sends one slot's samples at the real
rate (one every 115.2 cycles) and another's in every cycle, to overrun the
ring while the symbol is served.


Runs
====

============== ================================================================== =========================
Run            What it does                                                       Covers
============== ================================================================== =========================
workload       eight packets, SF7 to SF10, two slots sharing a channel with        throughput, power
               different SF, rate ratios with Doppler, sustained; prints
               ``FIGURE cycles`` and the symbol throughput
loop_latency   one SF10 packet in each lane, other slots idle, ``rpt_ready``      R1, R2
               high; prints ``FIGURE loop_cycles``
stop_start     stop after a packet's last sample (the last symbol is completed     R3, stop rule
               with zero samples), stop in mid-symbol (discarded), start to a
               busy slot (event reason 1), stop and start of a slot while the
               engine serves the other slot
mode_change    wide to narrow and back with reports draining, a request while      R4, review case 1
               slots run, a start beat in the cycles of the request (event
               reason 2), beats on the old clock before ``sys_smp_narrow``
               follows (ignored); then four changes with every slot idle,
               each held to its bound in ``interface.rst`` (Mode select),
               the last two requested right after the previous change
reset_dsp      ``rst_dsp_n`` alone at its minimum length in mid-traffic with       R5, review case 3
               reports in the FIFO, a report read in the first ``clk_sys``
               cycle after release, a beat in the first ``clk_dsp`` cycle
               after release; ``rpt_valid`` changes only on ``clk_sys`` edges;
               then six more pulses, each falling one ``clk_sys`` cycle
               later into a stream of event reports read with ``rpt_ready``
               high, so that the read side enters reset in every step of a
               report fetch
reset_sys      ``rst_sys_n`` alone in narrow mode, then both resets together,      resets, review case 1
               each at minimum length; the block returns to wide mode
reset_change   ``rst_dsp_n`` during a mode change                                  review case 5
backpressure   ``rpt_ready`` low for long: reports are dropped and counted,       full report path
               none repeated, counts add up
config         gains packet, malformed packets (bad beat index, unknown opcode,   decoder
               interleaved sample beats), offset below 4, rate clamped
busy_race      a start accepted in the cycle before a mode request takes effect   review case 2
               delays the change until that packet ends
reset_start    power-up from random initial values with both resets low from      review case S1
               time zero, so the sample side's reset synchronizer can start
               asserted and the lanes' ``rst_n`` never falls; release with a
               beat in the first ``clk_dsp`` cycle and a read in the first
               ``clk_sys`` cycle, then a packet in every slot, compared
               exactly
reset_cross    begins as reset_start, then lands each reset alone and both        resets between clocks,
               together at every point of the transfers between clocks            review cases S1 and C3
               (below), with a probe after each release; ends with packets
               from idle slots
============== ================================================================== =========================

The two runs from random initial values are listed with Verilator's
random reset and their seeds (``+verilator+rand+reset+2``, seed 8 for
``reset_start`` and 16 for ``reset_cross``). Both seeds start the sample
side's reset synchronizer asserted, with lane registers behind closed clock
gates holding values that give wrong reports when nothing clears them. On
the lane RTL before its clock gates were held open in reset, both runs fail
in their first segment with wrong symbol reports (lanes 0 to 2 with seed 8,
lanes 1 and 2 with seed 16), while the other ten runs pass.

``reset_cross`` lands ``rst_sys_n`` alone, ``rst_dsp_n`` alone and both
together, each at its minimum length of 250 ns. Every reset is followed by
the same access and probe. Beat 0 of a start goes out in the first
``clk_dsp`` cycle after release and ``rpt_ready`` is high from the first
``clk_sys`` cycle. After release the testbench sends beats 1 and 2 of that
start, which must be discarded, then a start that must be taken and a
second one that must be refused with reason 1. After ``rst_sys_n`` the
probe goes out 16 ``clk_sys`` cycles after release, and ``sys_narrow_ack``
must be low. After ``rst_dsp_n`` alone it must show the mode in force, or
the one a change in progress was heading for. While a change that
``rst_dsp_n`` alone met is still running after release, the testbench keeps
sending starts, which must leave no trace because the sample side stays
held in reset. The sweeps are these:

================================= ====================== ================================================
Transfer                          Resets                 Points
================================= ====================== ================================================
mode change, both directions      each alone, and both   every ``clk_w`` period from the change of
                                                         ``sys_narrow`` until the input has reopened on
                                                         the new clock (60 points each way)
report fetch, reports read back   ``rst_sys_n``, and     each ``clk_sys`` cycle of a fetch (6 points)
to back                           both
FIFO write pointer, wide and      ``rst_dsp_n``, and     every ``clk_dsp`` cycle from the last beat of a
narrow                            both                   refused start until its event report is
                                                         presented (28 points wide, 14 or 15 narrow)
================================= ====================== ================================================

Within a sweep a report in flight may arrive or be lost, but none may be
repeated or invented, and ``rpt_valid`` and ``rpt_data`` must keep the
rules below.

Two protections are beyond these sweeps. The write pointer's third
synchronizer stage covers the two synchronizers of one reset resolving on
different edges, which a zero-delay simulation never shows, and a trial
with two stages passed ``reset_dsp`` and ``reset_cross``. With every slot idle a 250 ns reset
always ends after the change, so mode control's hold of the sample side is
exercised by ``reset_change``, where the change waits for running packets.

The minimum ``clk_dsp`` phase is checked by the switchover simulation
(``scripts/switchover``), which may observe the switch output and each
lane's ``clk_dsp`` pin inside the block, and the four-state reset check is
``scripts/four_state``. Both run on the RTL or on a netlist pair, the top's
netlist and the lane's, in which every flip-flop output is given 100 ps so
that registers behind a clock tree sample correctly (run
``switchover_02_netlist``). The switchover simulation also runs on the
final netlists with their extracted delays (below).

A run that needs timing-dependent outcomes (resets, refusals, drops) checks
them from the interface rules: no report lost or repeated outside a reset,
each refused start gives one event report, and the packets started after a
reset give exactly the model's reports.

``rpt_data`` must hold while the read side is in reset (``plan.rst``,
Resets). The read side enters reset on the ``clk_sys`` edge where
``rpt_valid`` falls, at the latest the third edge after ``rst_dsp_n``
falls, and leaves it after the second edge after release. The testbench
therefore compares ``rpt_data`` after each edge from the fourth in reset
up to the second after release with its value after the edge before, in
every run. A change on the entry edge itself is allowed, since that edge
may still finish a fetch. This rule is checked when ``rst_dsp_n`` is
asserted alone. Under ``rst_sys_n``, alone or with ``rst_dsp_n``,
``rpt_data`` must keep the value it had at assertion until the first report
after release is fetched (``interface.rst``, Resets). The testbench allows
a change only on the edge before the one where ``rpt_valid`` rises.


Release 1.1: event reports that name the refused start
======================================================

In release 1.1 an event report also carries the refused start's channel
and SF code, and counts the refusals dropped after it because the event
queue was full (``interface.rst``, Event report). The released testbench,
model and cases stay as they are. Their changes are patches
(``eco/tb.patch`` and ``eco/model.patch``), which ``make eco-sources``
applies to a copy in ``build/eco/src`` together with the RTL patch. The
patched generator writes the cases there, and the patched testbench reads
them from ``build/eco/src/tests/cases``. ``signoff/str_top_eco.toml``
runs it on the patched RTL.

Every event report is now compared in full: slot, reason, channel, SF
code and count, with bits ``[13:0]`` and word 1 at 0. The refusals of the
case files are expected from the model, and those of the released cases
keep their place and gain their start's fields. A refusal of one of the
testbench's own starts must name the last start that the testbench sent to
its slot, with a count of 0, because those refusals never meet a full
queue.

Queued or dropped
-----------------

Whether a refusal is queued or dropped depends on the event queue's
occupancy, and so on when the merge pops it, which follows the round robin,
the room in the FIFO and ``rpt_ready``. The model knows the outcome in two
cases, and the generator keeps to them. Where reports flow, refusals are
sparse, so every one is queued and reported with a count of 0. In a held
segment the testbench keeps ``rpt_ready`` low from an empty report path
until the segment's last beat has gone out. The FIFO's 128 pairs and its
output register then take exactly 129 reports, nothing leaves the queue
after that, and the model counts each later refusal in the newest queued
entry, up to 15. The queued reports leave with their counts when
``rpt_ready`` rises.

Where the testbench's own refusals meet the merge at times that it cannot
foresee, it keeps them in a list in the order they were sent and checks a
rule that holds whatever the timing. A report must name the refusal that
follows the ones that the previous report and its count cover, and a count
of 15 may cover 15 or more. Once the reports have drained, the last
report's count must reach the end of the list. Every refusal is therefore
either reported, or counted in the report of the last refusal queued
before it, in order and only once.

New cases
---------

Channels 0 to 31 and SF codes 0 to 3 occur in the reports of every held
segment that drains, and slots 0 to 7 in ``mode_change/refusing``.

========================= ===================================================================
Case                      What it checks
========================= ===================================================================
``stop_start/queue_full`` 140 refusals for slots 0 and 7, held. The FIFO takes 129, eight
                          are queued and three dropped, and no refusal follows. After the
                          drain the eighth queued report (slot 7, channel 31, SF code 3)
                          must carry a count of 3.
``stop_start``, pop sweep a refusal in the cycle where the merge pops a full queue (below)
``stop_start/ring_N``     eight held bursts back to back after the pop sweep, ``ring_1`` to
                          ``ring_8``, for slots 1 to 7 and 0. In ``ring_N`` the slot is
                          refused 137 + N times, so the eighth queued report counts N drops.
                          The newest entry moves one ring position per burst (below).
``mode_change/refusing``  157 refusals of reason 2 to every slot, held, while slots 2 and 5
                          keep a change to narrow mode waiting. The eighth queued report
                          (slot 0, channel 0, SF code 0) counts 20 drops, saturated at 15.
``reset_dsp/burst`` and   ``rst_dsp_n`` alone right after the last beat of 143 held
``after_burst``           refusals, the last six of them dropped. After release, beat 0 of a
                          start for slot 1 goes out in the fourth ``clk_dsp`` cycle, the
                          first one that the sample side takes, and 139 refusals follow it
                          back to back, the first as early as a refusal can come. The eighth
                          queued report counts 2 drops and nothing from before the reset.
``reset_sys/burst``, then ``rst_sys_n`` alone right after the last beat of 141 held
refusals after the reset  refusals, the last four dropped. Starts for slot 5, each with its
                          own channel and SF code, go out back to back from the first
                          ``clk_dsp`` cycle after release. The first one taken must begin
                          after the three ignored cycles and within the 16 ``clk_sys``
                          cycles in which the input opens, and every later one must be
                          refused with its own fields.
========================= ===================================================================

Refusal against a pop
---------------------

The merge pops the queue in the cycle where a freed FIFO pair reaches
``clk_dsp``, which cannot be seen at the ports. The pop sweep fills the
report path and the queue with ``rpt_ready`` low and then runs 24 steps.
Each step reads one report, so the merge pops the full queue once, and
sends a refusal one ``clk_dsp`` cycle later than the step before, then a
second refusal well after the pop. One of the two finds the queue full.
Every step starts at the same phase of ``clk_w`` against ``clk_sys``,
which repeats every 500 ``clk_w`` cycles (4,340 ns), and the rest of the
block is idle, so the pop falls in the same cycle of each step. The first
refusal must then be dropped up to some step and queued from the next one
on, and the testbench fails if either outcome is missing, if the order
breaks, or if a step reports both refusals or neither. Fullness is judged
before a pop in the same cycle, so the last step that drops the first
refusal is the one whose refusal met the pop.

On the patched RTL the first refusal is dropped up to step 10 and queued
from step 11 (``signoff run signoff/str_top_eco.toml --only design,bench
--out build/signoff/eco_bench_w``). To confirm this, a copy of the
patched queue that prints its pushes and pops was run once, in a one-off
run that the project does not keep. Its pops in the 24 steps fall exactly
4,340 ns apart, the first refusal is pushed from 10 cycles before the pop
to 13 after it, and in step 10 it is pushed in the pop's own cycle and
finds the queue full.

Note that the testbench sees only the step where the outcome changes. A
queue that judged fullness after the pop would move that step one earlier,
which at the ports looks the same as a pop one cycle earlier. A
behavioural queue written that way passed the sweep in a one-off run, with
the change after step 9.

Newest entry at every ring position
-----------------------------------

A drop is counted at ring index ``write_copy[2:0] - 1``, the newest entry
(Event queue in the specification and plan). Before its first drop a held
burst pushes 137 refusals, the 129 that go to the FIFO and the eight that
stay queued, and 137 is one more than a multiple of eight. The newest entry
of a burst is therefore at index P modulo 8, where P is the number of
refusals pushed since the last reset before the burst.

``queue_full`` counts its drops at index 2, ``refusing`` at 4 and
``after_burst`` at 0. The counts of ``reset_dsp/burst`` and
``reset_sys/burst`` are cleared by their resets and never read. The bursts
``ring_1`` to ``ring_8`` follow the pop sweep with no refusal between them,
so they count their drops at indices 4, 5, 6, 7, 0, 1, 2 and 3, and every
position is covered by a case whose counts the model gives exactly. Index 7,
where ``write_copy[2:0]`` is 0, falls in ``ring_4``. We read these indices
from a copy of the patched queue that printed ``write_copy`` at each drop,
in a one-off run. The pop sweep also drops a refusal in each of its 24
steps, so its drops visit every index as well, but there the counts are
checked only by the rule above.

The design review's case for the 3-bit index is a 32-bit ``- 1``, which
points outside the ring when ``write_copy[2:0]`` is 0. Verilator wraps it
to 7, while Yosys and Icarus drop the write, so the netlist would lose the
count. To see that fault under Verilator, we made a one-off copy of the
patched queue that computes the index as
``{1'b0, write_copy[2:0]} - 4'd1`` and writes the count only when the
index is below 8. The testbench was built as ``make eco-bench-released``
builds it, on the files of ``designs/str_top_eco.json`` with that copy in
place of ``str_event_queue.sv``, and run from the repository root after
``make eco-sources``:

.. code-block:: text

   bench +verilator+seed+1 +test=stop_start +error_limit=100000 +period_ns=8.680556

``stop_start`` failed with 47 errors. The first 46 are in the pop sweep,
from its step 4 on, and the last one is in ``ring_4``:

.. code-block:: text

   ERROR at 2842923.100 ns in stop_start/ring_4: got 0000000063b00000 (event slot 4 reason 1
     channel 27 SF code 0 drops 0), expected 0000000063b10000 (event slot 4 reason 1 channel 27
     SF code 0 drops 4)

``mode_change``, ``reset_dsp`` and ``reset_sys`` passed on that copy. Note
that without ``+error_limit`` the run stops at its 20th error, in the pop
sweep.

Failure on the released RTL
---------------------------

``make eco-bench-released`` builds the patched testbench with the
released RTL, as sign-off builds a testbench, with the kit's SRAM models
and ``flow/eco/kit_cells.sv`` for the four kit cells. It runs
``stop_start``, ``mode_change``, ``reset_dsp`` and ``reset_sys`` with
``+error_limit=100000``, so that a run goes on past its usual 20 errors,
and passes only when every run ends with ``BENCH FAIL`` and each new case
has errors of its own. It fails when the testbench cannot be built or a
run ends without a verdict. All four runs failed (1,402, 139, 143 and 19
errors, logs in ``build/eco/released_bench``), and each burst from
``ring_1`` to ``ring_8`` has errors there. These lines show the missing
counts and fields:

.. code-block:: text

   ERROR at 1729443.100 ns in stop_start/queue_full: got 000000007a000000 (event slot 7 reason 1
     channel 0 SF code 0 drops 0), expected 000000007bfcc000 (event slot 7 reason 1 channel 31
     SF code 3 drops 3)
   ERROR at 1748323.100 ns in stop_start/pop_sweep: got 0000000062000000 (event slot 4 reason 1
     channel 0 SF code 0 drops 0), expected refusal 2 of 139, 0000000062100000 (event slot 4
     reason 1 channel 1 SF code 0 drops 0)
   ERROR at 2737723.100 ns in mode_change/refusing: got 0000000044000000 (event slot 0 reason 2
     channel 0 SF code 0 drops 0), expected 000000004403c000 (event slot 0 reason 2 channel 0
     SF code 0 drops 15)
   ERROR at 1592063.100 ns in reset_dsp/after_burst: got 000000004a000000 (event slot 1 reason 1
     channel 0 SF code 0 drops 0), expected 000000004bf08000 (event slot 1 reason 1 channel 31
     SF code 0 drops 2)
   ERROR at 1983683.100 ns in reset_sys/refusals_after_reset: got 000000006a000000 (event slot 5
     reason 1 channel 0 SF code 0 drops 0), expected refusal 2 of 19, 000000006a140000 (event
     slot 5 reason 1 channel 1 SF code 1 drops 0)

The released cases fail there too, since their event reports now carry
channels and SF codes. In one-off runs, behavioural queues that counted
drops in the head entry, let the count wrap past 15, or never cleared a
count each failed the held cases.

Sign-off of the patched testbench
---------------------------------

=========================== ============ ======================================
Item                        Figure       Run
=========================== ============ ======================================
bench, 12 runs              all pass     ``build/signoff/eco_bench_w``
RTL simulation, all runs    38.3 s       ``build/signoff/eco_bench_w``
lines covered               94.7 %       ``build/signoff/eco_cov_w``
branches covered            92.1 %       ``build/signoff/eco_cov_w``
mutants, all modules        29 of 30     ``build/signoff/eco_cov_w``
mutants, control logic      16 of 20     ``build/signoff/eco_cov_w``
=========================== ============ ======================================

The release's runs took 30.0 s at its own sign-off
(``build/signoff/str_top``). The time of the patched testbench depends on
the load of the machine. Over seven runs, with other simulations running
beside them, it ranged from 31.2 to 38.3 s, and the same testbench without
the ring bursts took 33.3 and 36.3 s in two runs alternated with two of
those (35.1 and 35.8 s). The ring bursts lengthen ``stop_start`` from
93,431 to 105,073 ``clk_sys`` cycles of simulated time, which is about
0.3 s. On a loaded machine the margin to the 40 s that sign-off allows for
all runs together is therefore small.

Coverage counts 1,793 of 1,894 lines and 1,128 of 1,225 branches, and no
line or branch of the new queue logic is left out. As in the release, two
mutants are proved equivalent and two set aside, and the five survivors
are the lane mutants top 6, 93, 94, 97 and 103 listed below. The one
mutant drawn in the new logic (27, a constant bit of the drop count's
increment) is caught by ``reset_dsp``.


Release 1.3: overrun during a service and a withdrawn mode request
==================================================================

Release 1.3 repairs the overrun flag and the withdrawal of a mode request
(specification, Release 1.3). As for release 1.1, the released testbench,
model and cases are patched in a copy: ``make repair-sources`` applies
release 1.1's patches and then those in ``eco/repair`` to
``build/repair/src``, where the repaired generator writes the cases and
from which the testbench reads them. ``signoff/str_lane_repair.toml`` and
``signoff/str_top_repair.toml`` run it on the repaired RTL. Sign-off allows
twelve runs, so the two new tests run at the end of existing runs:
``overrun_service`` after ``config``, and the withdrawal sweep after
``mode_change``.

Overrun during a service
------------------------

The overrun flag is compared in every report. Case ``overrun_service``
overruns the ring while a symbol of the slot is being served, with
``rpt_ready`` high:

=============== ==== =============================== ======== =====================
Segment         Slot Samples                         Rate     Expected report
=============== ==== =============================== ======== =====================
``real_rate``   0    one every 115.2 cycles on       0x279000 SF10 symbol 0, flag 1
                     average (2,736 beats)
``every_cycle`` 3    one every cycle (3,626 beats)   0x200000 SF10 symbol 0, flag 1
=============== ==== =============================== ======== =====================

Each ends with a stop that certainly discards the next symbol. Both
symbols are granted with ``ahead`` below 2557, and the samples that arrive
during the on-time pass overwrite the words that the early pass still has
to read, so the model sets the flag and writes the peak bin and word 1 as 0.
The testbench compares such a report in word 0 ``[31:10]``.

Withdrawn mode request
----------------------

After ``mode_change``'s own sequence, narrow mode is in force with every
slot idle and ``rpt_ready`` high. The testbench requests wide mode and sets
``sys_narrow`` back after N ``clk_sys`` edges, for N = 1, 2, 3 and so on
until a request is acknowledged before its return. It checks
``sys_narrow_ack`` on every ``clk_sys`` edge until the probe below has
ended, and it must not move. Beat 0 of a probe start is captured on the
first ``clk_dsp`` edge after the return plus the bound of
``interface.rst`` (Mode select), 7 ``clk_sys`` cycles, 9 cycles of the
source in force and 6 of the other. The probe is a start, a second start to
the same slot and a stop. The second start must be refused with reason 1,
which shows that the first was taken on the launch clock in force, and no
refusal of reason 2 may come. The segment ``mode_change/narrow`` then
plays and its reports are compared. The block then changes to wide mode and
the same sweep runs towards narrow, followed by ``mode_change/wide_again``.
On the repaired RTL, requests towards wide are withdrawn after 1 to 17
edges and towards narrow after 1 to 12, and the next one is acknowledged
before its return, as it must be.

Failure on the released RTL
---------------------------

``make repair-bench-released`` builds the repaired testbench and cases
with release 1.1's RTL (the repaired copy with ``eco/repair/rtl.patch``
taken out), runs ``mode_change`` and ``config`` with
``+error_limit=100000``, and passes only when both end with ``BENCH FAIL``
and each new case has errors of its own. ``mode_change`` failed with 49
errors, from a withdrawal after 9 edges towards wide and after 5 towards
narrow on, and ``config`` with 2 (logs in
``build/repair/released_bench``):

.. code-block:: text

   ERROR at 4006223.100 ns in overrun_service/real_rate: slot 0: got 0280365306000024 (slot 0
     symbol 0 bin 36 overrun 0 drops 0 e 40), expected 0000000007000000 (... overrun 1 ...)
   ERROR at 4191143.100 ns in overrun_service/every_cycle: slot 3: got ff2034801e0002a2 (slot 3
     symbol 0 bin 674 overrun 0 drops 0 e -14), expected 000000001f000000 (... overrun 1 ...)
   ERROR at 2813793.100 ns in mode_withdraw/to wide, 9 edges: sys_narrow_ack changed to 0 while
     sys_narrow is 1

The samples of those symbols give ``e`` close to 0, so the released
reports are wrong and unflagged.

Sign-off of the repaired testbench
----------------------------------

=========================== ============================ ===========================================
Item                        Figure                       Run
=========================== ============================ ===========================================
bench, 12 runs              all pass                     ``build/signoff/str_top_repair.function``
RTL simulation, all runs    34.7 s                       ``build/signoff/str_top_repair.function``
lines, branches covered     top 94.8 %, 92.2 %;          ``str_top_repair.function``,
                            lane 93.4 %, 90.7 %          ``str_lane_repair.function``
mutants, all modules        top 29 of 30, lane 30 of 30  the same
mutants, control logic      top 16 of 20, lane 17 of 20  the same
=========================== ============================ ===========================================

The survivors are those of release 1.1 (top 6, 93, 94, 97 and 103, lane
92, 93 and 95). ``make repair-mutant-proofs`` runs the proofs below on the
repaired RTL, whose scheduler is part of the engine unit, and they give the
same verdicts: lane 92 and 95 and top 93 and 97 equivalent, lane 1, 27 and
30 different.


Release 1.4: lost sample count
==============================

Release 1.4 stops each slot's ``ahead`` at 8,191 and marks the count lost
(specification, Release 1.4). ``make count-sources`` applies release 1.1's,
release 1.3's and then ``eco/count``'s patches to ``build/count/src``,
where the patched generator writes the cases and from which the testbench
reads them. ``signoff/str_lane_count.toml`` and
``signoff/str_top_count.toml`` run it on the patched RTL. The new segments
play at the end of ``overrun_service``, and so of the ``config`` run, each
after the one before has drained, with ``rpt_ready`` high:

==================== ===== ========================================= ===========================
Segment              Slots Samples                                   Expected reports
==================== ===== ========================================= ===========================
``count_loss``       4, 5  slot 5 SF10, 2,060 in consecutive         slot 5 symbol 0 exact;
                           cycles; then slot 4 SF7, 9,000 in         slot 4 symbols 0 and 1
                           consecutive cycles while its symbol 0     flagged
                           waits behind slot 5's service
``count_in_service`` 7     SF10 in every cycle through the service   symbols 0 and 1 flagged
                           of its own symbol 0, 10,764 in all
``count_restart``    4, 7  new SF7 packets, one every 20 cycles      four each, exact
==================== ===== ========================================= ===========================

In ``count_loss`` slot 4's symbol starts at ring index 20, so sample 8,212
finds the count at 8,191, thousands of cycles before the grant. Both slots
are stopped before the update of slot 4's symbol 0. In
``count_in_service`` the count is lost at sample 8,204 and the stop follows
2,560 samples later, so that a count that wrapped instead would still be
negative after the update. In both, the update leaves ``ahead`` at 8,191
less the step, above every on-time index, so the stop pads the next symbol,
which is served as the last one and flagged. Slots 4 and 7 are the first
and second slot of their lanes, so each slot's copy of the new logic is
exercised.

The model predicts these outcomes with three rules, each taken only where
it is certain and raising ``TimingError`` otherwise. Symbols that the
model had served after a symbol whose overrun is certain are withdrawn,
since the lane raises the next request only after the update. Samples that
certainly reach the slot before that update only add to its count, and
mark it lost past 8,191. A stop that certainly reaches the slot after the
flagged symbol's request and before its update pads the next symbol when
the count is lost. Every case of earlier releases comes out of the patched
generator byte for byte the same.

``make count-bench-released`` builds the patched testbench and cases with
release 1.3's RTL (the copy with ``eco/count/rtl.patch`` taken out), runs
``config``, and passes only when it ends with ``BENCH FAIL`` and each new
case has errors of its own (logs in ``build/count/released_bench``):

.. code-block:: text

   ERROR at 4401463.100 ns in overrun_service/count_loss: slot 4: got 000034382000001d (slot 4
     symbol 0 bin 29 overrun 0 drops 0 e 0), expected 0000000021000000 (... overrun 1 ...)
   ERROR at 6330183.100 ns in overrun_service/count_in_service: count_in_service: 1 reports
     still missing after 100000 clk_dsp cycles without one

Release 1.3 grants slot 4's symbol with its wrapped count and reports it
unflagged, and discards slot 7's next symbol on a negative count. Every
other run of release 1.3's RTL gives the same log with the patched bench
as with its own.

Sign-off of the patched testbench
---------------------------------

=========================== ============================ ===========================================
Item                        Figure                       Run
=========================== ============================ ===========================================
bench, 12 runs              all pass                     ``build/signoff/str_top_count.function``
RTL simulation, all runs    32.1 s                       ``build/signoff/str_top_count.function``
lines, branches covered     top 94.9 %, 92.2 %;          ``str_top_count.function``,
                            lane 93.4 %, 90.7 %          ``str_lane_count.function``
mutants, all modules        top 29 of 30, lane 29 of 30  the same
mutants, control logic      top 16 of 20, lane 17 of 20  the same
=========================== ============================ ===========================================

The top's survivors are release 1.1's (6, 93, 94, 97 and 103), and the
lane's control survivors are too (92, 93 and 95). The lane's control mutant
96, ``update`` stuck at 1 in ``saturate`` of the second slot, survived
until ``count_in_service`` moved from slot 6 to slot 7, so that the second
slot of a lane loses its count as well. Lane mutant 14, which holds the
front end's clock gate closed instead of open during reset, is a new
survivor of the draw over all modules. Sign-off's own proof found it
equivalent on release 1.3's RTL, and on this RTL it stays a survivor. We
expect no port to show it, since the front end's registers either have a
reset of their own or are loaded before the first pass reads them, but
nothing here proves that, so it stays listed.


Surviving mutants
=================

The mutants check passes at both levels. The figures below come from
``signoff run --only lock,design,bench,mutants`` at each level, on commit
``c094e38`` with this testbench (outputs ``build/signoff/verif_top_head``
and ``build/signoff/verif_lane_head``). The same runs on commit ``41ae997``
gave the same figures and survivors.

===== ============================ ================
Level Drawn over all modules       Control logic
===== ============================ ================
top   29 of 30 (2 proved, 2 set    16 of 20
      aside)
lane  30 of 30 (1 proved)          17 of 20
===== ============================ ================

Top 100 is now caught by the ``reset_dsp`` run. The eight survivors left
change nothing that an input sequence can show at the ports. Four of them
are proved so by ``make mutant-proofs`` (``scripts/mutants/run.sh``), and
four rest on the reasoning in the table alone, so they stay listed rather
than excluded.

A proof reads the unit that holds the mutant twice, as committed and with
the mutant applied as a patch (``scripts/mutants/NAME.patch``). The mutant
side uses the gold side's registers, except the ones that the mutant
changes, and the proof shows by induction that every shared register loads
the same value on both sides, that the unit's outputs agree from the first
reset on, and that the few invariants written in the unit's check hold. If
all of that holds in every cycle, the mutant unit follows the gold one
register for register. ABC checks the base case to 40 cycles
(``bmc3``) and the induction step to 10 (``ind``). Clock gates become
register enables, the SRAM macros are cut out with their pins compared and
their read data shared, scan is off, every register starts at zero, and
``rst_n`` is taken at clock edges, which ``reset_sync`` guarantees because
it releases only on the second edge. ``engine_unit`` (scheduler and loop
filter) passes the new timing on only while ``done`` is high, because
``str_slot_state`` reads it only under ``update``. Every run also proves
three caught mutants different (lane 1, 27 and 30, found in cycles 37, 1
and 8), so the proof is seen to fail where it must.

========= ======================================= ======================================== ==================
Level, id Mutant                                  Why no port shows it                     Backed by
========= ======================================= ======================================== ==================
top 6     scheduler ``raised[1]`` stuck at 1      slot 0 would win whenever both slots     reasoning only
                                                  wait, but a served slot raises its next
                                                  request only after five settle cycles
                                                  from its update, and by then the
                                                  scheduler, idle from the same update,
                                                  has granted the other slot. Two
                                                  requests therefore wait together only
                                                  when raised in the same cycle, where
                                                  slot 0 goes first in both
top 93    loop filter ``stage[2]`` stuck at 1     the sum is right from ``stage[3]`` on,   proved,
          (``time_sum``)                          because its inputs hold from grant to    ``engine_unit``
                                                  the loop's end, and ``start_sum`` and
                                                  the slots read it only then
top 97    loop filter ``stage[0]`` inverted       the value loaded a cycle late is the     proved,
          (``rate_advance``)                      same, because ``rate`` and ``sf`` hold   ``engine_unit``
                                                  for the whole loop, and only
                                                  ``stage[2]`` reads it
top 94    ``read_valid`` of a ring never reset    the first edge in reset loads it from    reasoning only
                                                  ``ring_reading``, held at 0. The
                                                  resampler's clock now runs in reset, so
                                                  before that edge a stale word may enter
                                                  its ``buffer[0]``, but a pass start
                                                  clears ``tail`` and ``count`` and the
                                                  pass's first word overwrites it before
                                                  a tap is emitted from it
top 103   FFT ``loading`` never falls             points only come during a load, since    reasoning only
                                                  the resampler emits exactly 2^(7+SF)
                                                  samples a pass and the front clock
                                                  stops at the last one, and every pass
                                                  start sets ``loading`` again
lane 92   FFT peak ``pair_valid`` never reset     the engine clock runs in reset and loads proved,
                                                  it from ``energy_valid``, which is held  ``fft_unit``
                                                  at 0, and until that edge its readers
                                                  are held in reset
lane 93   scheduler's capture condition inverted  ``peak_bin`` then follows the best bin   reasoning only
          for ``peak_bin``                        through the on-time pass and misses only
                                                  the ``pass_done`` edge, but the best bin
                                                  is final a cycle earlier and is read
                                                  only in the early and late passes
lane 95   loop filter ``start`` inverted          the sum loads every cycle but the start  proved,
          (``sum``)                               cycle and is right from ``prepare[1]``   ``engine_unit``
                                                  on, when the divider first reads it,
                                                  because the energies hold while the
                                                  scheduler waits in ``UPDATE``
========= ======================================= ======================================== ==================

The other four need more of the lane than these units hold (the slot
states' request timing, the front end's point count, or the FFT's peak
search at ``pass_done``). No proof of them has been run, so they rest on
their reasoning.

Checks outside the testbench
============================

Sign-off runs the testbench on the RTL and on both netlists, coverage,
mutants, equivalence and every layout and timing check. The project's own
scripts cover the rest, each on the final databases of both levels:

========================= ================================================== ==========================
Target                    What it checks                                     Record
========================= ================================================== ==========================
``make scan-shift``       a random stream through each of the 18 chains,     ``scan_shift_01``
                          with resets held high (R11)
``make switchover``       mode changes both ways with lanes idle and         ``switchover_01``,
                          reports draining: no ``clk_dsp`` phase under       ``switchover_02``
                          4.34 ns, no report lost or repeated (R4, R6),
                          on RTL and on the netlists (``-netlist``)
``make switchover-sdf``   the same on the sign-off netlists with SDF from    ``switchover_03_sdf``
                          their extraction, slow and fast
``make four-state``       no control output unknown after reset (Icarus)     ``switchover_02``
``make flat-timing``      both levels linked flat in sta, every mode, slow,  ``checks_01``,
                          typical and fast                                   ``checks_06``
``make clock-tree``       ``clk_dsp`` insertion from the port, skew within   ``checks_01``
                          a lane and across the block, wide against narrow
                          insertion at the sample-bus registers
``make lane-utilization`` cells and macros over the routed lane's core       ``checks_01``
``make channel-widths``   plain channels between lanes and to the die edge   ``checks_01``
========================= ================================================== ==========================

Release 1.2 adds checks on the re-implemented lane and across its boundary:

================================ ============================================= ================
Target                           What it checks                                Record
================================ ============================================= ================
``make lane-lp-boundary-check``  every cell on a port's path, the port         ``lane_lp_02``,
                                 registers and the port nets as released       ``lane_lp_04``
``make lane-lp-clock-tree``      the lane's sinks within the window of         ``lane_lp_04``
                                 release 1.1's flat clock, and no tree cell
                                 that reaches no sink
``make lane-lp-top-metal``       the top's metal on each lane input, read      ``lane_lp_04``
                                 again from release 1.1's top, against the
                                 table that the antenna step reads
``make lp-pin-groups``           worst flat setup and hold through each group  ``checks_08``
                                 of lane pins, against release 1.1's
                                 (``eco-pin-groups``)
``make lp-scan-en-settling``     ``scan_en`` from the port to every scan       ``checks_08``
                                 enable of both levels, and that it reaches
                                 all of them
``make lp-antenna-strict``       the strict antenna deck on the block's GDS    ``checks_08``
``make lane-lp-views``,          pin capacitances and arcs against release     ``lane_lp_04``
``make lane-lp-arcs``            1.0's, as reports that fail only when a view
                                 cannot be read or matched
================================ ============================================= ================

Each was seen to fail on a bad input, as its record says. A target that a
script misses stands in ``signoff/pending`` with its figure.

Tests of the reference model
============================

``model/test_model.py`` holds unit tests of the model, written for pytest.
It belongs to the released model and is not edited. ``make model-tests``,
part of ``make ci``, runs it under pytest on the released model and on
release 1.1's patched model (``build/eco/src``), each time together with
the project's FFT accuracy test ``scripts/model_tests/test_fft_accuracy.py``
on the same model. Every test passes except three listed misses, all of them
the FFT's maximum error at SF10: 47 tests pass on the released model and 51
on the patched one.

FFT accuracy
------------

``test_fft_follows_numpy`` feeds the FFT random full-scale input, four
trials at each SF from 7 to 10 drawn from one generator (seed 1). It
requires every bin to lie within 4 LSB, plus 0.2% of the largest bin, of
NumPy's result, and the RMS error of each trial to stay under 2.0 LSB.
Because all 32 checks sit in one function, the first miss would hide the
rest. ``test_fft_accuracy.py`` therefore draws exactly the same inputs in
the same order and asserts each bound of each trial as a case of its own
(``test_fft_max_error[sf9-trial0]``, ``test_fft_rms_error[sf10-trial3]``).
It loads ``str_model.py`` from the folder given by ``--model-dir`` and
stops when the locked tests of the same run have imported a model from
another folder.

Both models give the same figures (largest error against its bound, in LSB):

=== ============= ============= ============= ============= ============
SF  Trial 0       Trial 1       Trial 2       Trial 3       RMS error
=== ============= ============= ============= ============= ============
7   2.99 / 4.60   2.92 / 4.61   2.94 / 4.70   3.47 / 4.65   1.31 to 1.36
8   3.33 / 4.51   3.94 / 4.57   3.44 / 4.50   2.91 / 4.49   1.33 to 1.35
9   4.11 / 4.34   3.57 / 4.34   3.81 / 4.34   3.47 / 4.49   1.31 to 1.34
10  4.43 / 4.30   3.73 / 4.25   4.32 / 4.28   3.92 / 4.25   1.33 to 1.35
=== ============= ============= ============= ============= ============

SF10 trials 0 and 2 miss the maximum bound (4.430 LSB against 4.299 and
4.321 LSB against 4.277). The error behaves as rounding noise. Its RMS is
about 1.34 LSB at every SF, and its largest value grows with the number of bins,
so the bound, not the model, is too tight for 1,024 bins. The RTL's reports
match the model's in every testbench run, so the miss concerns the model's
accuracy against floating point, not the RTL.

Listed misses
-------------

The pytest plugin ``scripts/model_tests/listed_misses.py`` names the listed
misses and runs each as a strict expected failure. Pytest reports it as
``XFAIL`` with its reason, and a pass (``XPASS``) fails ``make
model-tests`` and with it CI, so that the listing is revisited. A listed
name that matches no collected test stops the run with an error. The
listed misses are:

- ``test_fft_max_error[sf10-trial0]`` and ``test_fft_max_error[sf10-trial2]``
- ``test_fft_follows_numpy`` as a whole, because it fails at SF10. Its
  reason says that its SF7 to SF9 maximum bounds and its RMS bounds are
  asserted by ``test_fft_accuracy.py``.

``make model-tests-bad`` runs the target's command on a copy of the
released model whose butterflies drop one more bit from the sum path
(``u_re >> 2 << 1`` for ``u_re >> 1``). It passes only when pytest fails
with at least one SF7 to SF9 maximum case or RMS case among the failures.
Some lines of its output::

    E       AssertionError: SF7 trial 0: 5.028 LSB against 4.595
    E       AssertionError: SF9 trial 0: 7.088 LSB against 4.341
    E       AssertionError: SF10 trial 0: 2.209 LSB RMS against 2.0
    30 failed, 17 passed, 3 xfailed in 1.92s
    model-tests-bad: 12 SF7 to SF9 maximum cases and 16 RMS cases failed, as they must

The plugin's two stops were seen on copies of the model. With the locked
test's bound raised to 5 LSB, its strict expected failure passed::

    [XPASS(strict)] listed miss: only its SF10 maximum bound fails (trial 0 4.430 LSB ...
    1 failed, 47 passed, 2 xfailed in 1.83s                        (exit 1)

and with the test renamed::

    ERROR: listed misses not among the collected tests: test_fft_follows_numpy   (exit 4)

Switchover with extracted delays
--------------------------------

The netlist run without delays shows a runt that the switching sequence
makes, but not one that the switch's own delays make, such as an enable
that reaches its gate after the other source's gate has opened. ``make
switchover-sdf`` therefore runs the switchover simulation on the netlists
of both levels' sign-off folders (``build/signoff/str_top`` and
``build/signoff/str_lane``) with their extracted delays, and ``make
signoff`` runs it in place of the netlist run without delays. It takes
about 15 minutes on three cores (run ``switchover_03_sdf``).

For each corner, sta links the top with its four lanes, reads both levels'
SPEF and the wide mode's SDC (``scripts/sta_levels.tcl``) and writes one
SDF. Delays do not depend on the mode. Icarus then runs the eight ``clk_n``
phases of the RTL run at the slow corner (1.08 V, 125 C) and at the fast
corner (1.32 V, -40 C), 16 runs in all, with ``-gspecify``,
``-ginterconnect`` and the SRAM models with their specify blocks. The cell
models are copied with a resolution of 1 ps.

Icarus needs the netlists and the SDF in another form, which
``scripts/switchover/icarus_sdf.py`` writes into the run's folder. Icarus
splits an SDF instance path at every dot, even an escaped one, so escaped
names such as ``u_clock_switch.u_gate_w.u_cell`` are spelled with
``_x2e_`` in both copies. It also finds every SDF instance by a linear
search of its scope, which takes about 20 minutes for a flat lane, so the
copies hold each module's cells in groups of 100. Each group is a module
whose ports are the nets its cells use, and it is annotated from its own
file. Nets, lane instances and cell names stay as they are.

Before the first change the FIFO is filled with event reports alone, four
refused starts on every slot, rather than by the ``busy_race`` case and one
round of refused starts, because one timed run with the case (phase 6,
slow) had not finished after 70 minutes when it was stopped. The mode
changes, the drain and the 36 expected reports are as in the RTL run, and
``--case busy_race`` plays the case instead.

Each run checks the phases at the switch output and at each lane's
``clk_dsp`` pin. With delays every ``clk_w`` phase differs from the half
period by the duty-cycle distortion of the cells on its way, which
pulse-width timing holds. A timed run therefore takes the last phases
before the first mode change as ``clk_w``'s own at each point, and a phase
under 4.34 ns fails unless it equals ``clk_w``'s own phase of the same level
to within 1 ps. A run also fails on any message of the SDF annotation, a
missing result line, or 30 minutes without an end.

Icarus does not apply all of the SDF:

====================================== ===================================================
Left out or changed                    Effect on the run
====================================== ===================================================
timing checks (setup, hold, recovery,  not written to the copies, since Icarus runs none,
width)                                 so a violation never makes an unknown; sign-off
                                       timing holds them
conditional delays (``COND``)          Icarus cannot parse sta's conditions, so each arc
                                       keeps its unconditional delay, the largest over
                                       its conditions
bit index in an ``IOPATH``             an SRAM's 64 read-data paths become one with the
                                       largest delay, which Icarus applies by the edge of
                                       bit 0
wires across a group or lane boundary  annotated from the load's group port to the load
                                       with the whole wire's delay, so a lane's
                                       ``clk_dsp`` pin carries the waveform of the top's
                                       driving buffer and the wire's delay lands at the
                                       lane's first buffers (rise and fall differ by at
                                       most 1.3 ps at the slow corner)
wires into top ports and antenna       left out, since no cell sees them
diodes
slew and pulse shape                   every arc has one delay per edge, rounded to 1 ps,
                                       and a pulse shorter than a cell's delay vanishes
                                       there rather than passing on as a runt
====================================== ===================================================

``make switchover-sdf-late`` is the input that must fail. It runs phase 6
at the slow corner with the wire into the wide gate's enable set to 200 ns,
so both gates pass their clocks into the OR for a while, and it passes only
when that run fails on short phases at the switch output.

Run ``switchover_03_sdf`` on the databases of a clean ``make signoff``
passed all 272 checks with 36 of 36 reports in each run:

============================ ==================== ====================
Shortest phase               Slow                 Fast
============================ ==================== ====================
switch output                4.2706 ns            4.3089 ns
lane ``clk_dsp`` pins        4.2879 to 4.2896 ns  4.3070 to 4.3083 ns
============================ ==================== ====================

Each is ``clk_w``'s own low phase at that point, and no shorter phase
occurred during either change. At the slow corner the switch output's low
phase is 70 ps under 4.34 ns, because the OR and the test mux fall more
slowly than they rise. With the late enable the run failed with low phases
of 2.08 ns at the switch output and 2.10 ns at the lane pins.

Antennas across the lane edge
=============================

The lane's abstract carries no antenna values, so neither the top's router
nor sign-off's antenna check sees the gate behind a lane input or the wire
that a lane output drives. The top's flow places an ``sg13g2_antennanp``
beside each lane input and beside each gate that a lane drives, and ``make
antenna-strict`` checks the result in the routed top's GDS (cell
``str_top``), where the lanes' own layout is present.

The kit's antenna deck would pass most of these nets anyway. It takes any
diffusion on a gate's net as a protection diode and then holds the net to
Ant.e (a ratio of 20,000), even when that diffusion is a driver that only a
higher metal reaches, which protects nothing while the lower layers are
etched. ``scripts/antenna/strict.sh`` therefore writes a copy of the kit's
deck into its output folder (``build/antenna_strict``) with four edits.
Every net is held to Ant.b (200), a layer's area counts only while no
diffusion is joined to the gate through the layers up to it, and the rule
values are still read from the kit. The script fails when an edit leaves
the deck unchanged, so that a new kit cannot quietly turn it back into the
plain deck. It then runs KLayout on the GDS and counts the report's items
by rule category.

An Ant.b item whose cumulative ratio is at most 220 is listed but does not
fail, because a ratio up to 220 against the limit of 200 may stand. Every
other item fails, and so does a run that gives no verdict (a missing tool
or file, a KLayout error, a time-out after two hours, or a report that
cannot be parsed or lacks the Ant.b categories up to TopMetal2). Note that
one inverter input over the limit gives 12 items, one for each of its two
gate shapes at every cumulative step from Metal2 to TopMetal2. On the
routed top of the clean ``make signoff`` the deck found no item in 22
minutes on one thread (run ``antenna_01_strict_deck``).

``make antenna-strict-bad`` builds three small layouts from kit cells at
run time (``scripts/antenna/bad_input.py``) and runs the script on them. An
``sg13g2_inv_1`` has 0.24 um2 of gate, so 400 um of 0.2 um wide Metal2 on
its input gives a ratio of about 330, and 252 um one of about 210. The
target passes only when the strict deck fails the bad layout, the kit's
deck fails fewer of its items, and the strict deck passes the control and
lists the third layout without failing it. Its run (KLayout 0.30.8, 11 s
for the whole target) gave these results:

================= ============================================= ======================= =======================
Layout            Nets                                          Strict deck             Kit's deck
================= ============================================= ======================= =======================
antenna_bad       an inverter input on 400 um of Metal2, its    24 items, 24 failing,   12 items, 12 failing,
                  driver joined only through Metal3, and the    largest ratio 331.8     largest ratio 331.6
                  same wire without a driver
antenna_control   the two nets above, each with an              no items                not run
                  ``sg13g2_antennanp`` on its Metal2 wire
antenna_allowance an inverter input on 252 um of Metal2, its    12 items, none failing, not run
                  driver joined only through Metal3             ratio 209.4
================= ============================================= ======================= =======================

The kit's deck failed only the net without a driver and passed the one
whose driver is joined through Metal3.
