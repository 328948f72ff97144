=========================================
Ventotene-STR specification and plan
=========================================

Ventotene-STR tracks the symbol timing of up to eight LoRa packets at once
for the LEO gateway baseband. The upstream preamble detector hands each
packet over with its channel, spreading factor (SF 7 to 10) and coarse
timing. The packet gets one of eight slots, two in each of four identical
lanes, and from then on every symbol is resampled at the slot's current
timing, dechirped, transformed and searched for its peak. The energies half
a sample early and late of the peak steer a second-order loop that updates
the slot's phase, rate ratio and integer window position before its next
symbol. One 64-bit report per symbol goes out to the fabric on ``clk_sys``.

The block is built in IHP SG13G2 as two hardened levels, ``str_lane``
(placed four times as ``u_lane0`` to ``u_lane3``) and ``str_top``. The main
clock is 115.2 MHz. What is visible at the ports and registers is given
exactly in ``interface.rst``. This document gives the function and the
arithmetic, which the reference model in ``model/`` follows bit for bit,
and the physical plan.

.. contents::
   :local:
   :depth: 1


Overview
========

.. code-block:: text

                       north edge: smp_*  rpt_*  sys_*  clocks  resets
   +-----------------------------------------------------------------------+
   | sample input, config decoder, report FIFO, report out, clock switch   |
   +-----------------+-----------------------------+-----------------------+
   |   u_lane0       |  spine: steering, busy      |   u_lane1 (mirrored)  |
   |                 |  table, report merge        |                       |
   +-----------------+                             +-----------------------+
   |   u_lane2       |                             |   u_lane3 (mirrored)  |
   +-----------------+-----------------------------+-----------------------+

A slot's samples (6-bit I and Q) arrive at twice the chip rate, which is one
sample every 115.2 ``clk_dsp`` cycles in both modes: 115.2 MHz over 1 MS/s
in wide mode and 28.8 MHz over 250 kS/s in narrow mode. A lane therefore
has the same cycle budget per symbol in both modes.

Slot numbers run from 0 to 7. Slot ``g`` is slot ``g % 2`` of lane
``g / 2``.


Lane units
==========

Window writer and ring
----------------------

Each slot owns one 512x64 single-port macro used as a ring of 2,560
samples. The writer packs five samples into a 60-bit word (sample ``j`` of
the word in bits ``12j+11:12j``, I in the upper six bits) and writes the
word once the fifth sample has arrived. Ring index ``n`` (0 to 2,559) is
word ``n / 5``, position ``n % 5``. The writer keeps the index of the next
sample, which starts at 0 when the slot starts.

A resampler read has priority over a writer write in the same cycle. The
completed word waits in a holding register, and the resampler never reads
two cycles in a row, so the write goes out within two cycles.

Slot timing state
-----------------

Each slot holds:

========== ======= ===============================================================
Field      Bits    Meaning
========== ======= ===============================================================
``start``  12      ring index of the integer sample at the window start
``frac``   20      fractional window position, units of 2^-20 sample
``rate``   22      input samples per output point, unsigned Q2.20
``ahead``  14      signed: samples given to the writer at or beyond ``start``,
                   up to 8,191
``lost``   1       ``ahead`` has stopped at 8,191 with samples still arriving
``sf``     2       spreading factor code, SF = 7 + code
``number`` 10      symbol number in the packet, modulo 1,024
========== ======= ===============================================================

A start sets ``start`` to the offset given (ring indices count from the
slot's first sample), ``frac`` to the given 16 bits followed by four
zeros, ``rate`` as given, ``ahead`` to minus the offset and ``number`` to
0. Offsets below 4 are taken as 4, so that the early pass of the first
symbol never reads a ring word that the packet has not written. Every
sample adds one to ``ahead`` in the cycle it reaches the writer, before the
word that holds it is complete, and so does every zero sample that a stop
appends.

``ahead`` stops at 8,191. A sample that reaches the writer while it is
8,191, other than in the cycle of a loop update, leaves it there and sets
``lost``, which only the next start clears. From then on ``ahead`` is lower
than the number of samples written at or beyond ``start`` by an unknown
amount. Completion and stop rule 1 act on that lower count, and every
later report of the packet carries the overrun flag (Report formatter).
This happens, for example, to an SF7 symbol that waits behind an SF10
service of 15,360 cycles or more while its channel sends a sample in every
cycle.

With ``N = 2^SF``, symbol ``number`` needs ring samples up to relative index

.. code-block:: text

   last = floor((frac + 2^19 + (N - 1) * rate) / 2^20) + 2

which is the last tap of the late pass. The symbol is complete, and the slot
asks for the engine, once ``ahead``, less the samples still held for an
unfinished word (0 to 4), exceeds ``last``. The held samples are left out
because the ring takes whole words only. Stop rule 1 (Slot life cycle) and
the overrun test (Report formatter) compare ``ahead`` itself.

Slot scheduler
--------------

Both slots share one engine (resampler, dechirp, FFT, energies, loop).
Requests are served in the order they were raised. If both are raised in
the same cycle, slot 0 goes first. One service runs the on-time pass, which finds
the peak bin, then the early and the late pass, then the loop update. The
slot's report is queued, and then the next request is served.

Resampler
---------

A pass streams ``N`` points. Pass ``d`` (early, on time, late) starts at
fixed-point position ``t0 = frac + d`` with ``d`` = -2^19, 0 and +2^19.
Point ``k`` lies at ``t_k = t0 + k * rate``, which the phase accumulator
forms by adding ``rate`` once per cycle. Its integer part ``r_k =
floor(t_k / 2^20)`` is a signed index relative to ``start``, and the
interpolation fraction is ``mu = (t_k >> 12) & 255``. The accumulator's
carry moves the read position by one to three samples, inside the same
one-cycle loop.

The taps of point ``k`` are ``a = x[r-1]``, ``b = x[r]``, ``c = x[r+1]``
and ``e = x[r+2]``, where ``x[i]`` is ring sample ``(start + i) mod 2560``.
The cubic Lagrange interpolator is evaluated in Farrow form, for I and Q
separately, in integers that never overflow:

.. code-block:: text

   c3 = -a + 3b - 3c + e
   c2 = 3a - 6b + 3c
   c1 = -2a - 3b + 6c - e
   c0 = 6b
   v2 = ((c3 * mu) >>> 8) + c2
   v1 = ((v2 * mu) >>> 8) + c1
   y  = ((v1 * mu) >>> 8) + c0

``>>>`` is an arithmetic shift, which rounds toward minus infinity. ``y`` is
six times the interpolated sample and fits in 10 signed bits.

The taps come from a short sample buffer of at least eight samples that one
ring read refills with five, so a pass needs about ``N * rate / 5`` reads.

Chirp generator and dechirp
---------------------------

Point ``k`` is multiplied by the conjugate of the base up-chirp. Its phase,
in units of 1/2048 cycle, is

.. code-block:: text

   q_k = ((k * k) << (10 - SF)) - (k << 10)   mod 2048

which the generator forms incrementally (``q_{k+1} = q_k + ((2k + 1) <<
(10 - SF)) - 1024``). The table index is ``t = q_k >> 2`` (9 bits), and the
table holds ``C(t) = floor(127 cos(2 pi t / 512) + 0.5)`` and ``S(t) =
floor(127 sin(2 pi t / 512) + 0.5)``. Then

.. code-block:: text

   zr = yI * C + yQ * S
   zi = yQ * C - yI * S
   fr = zr >>> (17 - FFT_WIDTH)
   fi = zi >>> (17 - FFT_WIDTH)

and ``(fr, fi)`` is FFT input point ``k``.

FFT
---

The FFT is a 2^SF-point radix-2 decimation in frequency with natural input
order, one butterfly per cycle, between banks A and B (two 512x64
single-port macros). A point is ``{re, im}``, each ``W = FFT_WIDTH`` bits,
``re`` in the upper half. Storage position ``p`` is word ``p >> 1``: the
even position in bits ``2W-1:0``, the odd one in bits ``4W-1:2W``. Bits
above ``4W`` are written as zero.

The load writes input point ``k`` at position ``k`` of bank A, one word
every second cycle. Stage ``s`` (0 to SF-1) pairs positions that differ in
bit ``c = SF - 1 - s``. For each pair ``(p, p + 2^c)`` with bit ``c`` of
``p`` clear:

.. code-block:: text

   u  = a + b                         a = X[p], b = X[p + 2^c]
   v  = a - b
   j  = (p mod 2^c) << (SF - 1 - c)   twiddle exponent, 0 to N/2 - 1
   m  = j << (10 - SF)                index into the 1,024-point table
   Tc = floor(8191 cos(2 pi m / 1024) + 0.5)
   Ts = floor(8191 sin(2 pi m / 1024) + 0.5)
   X'[p]       = sat(u >>> 1)
   X'[p + 2^c] = sat((vr * Tc + vi * Ts) >>> 14),  sat((vi * Tc - vr * Ts) >>> 14)

``sat`` saturates each component to ``W`` signed bits. Stages read the bank
that the stage before wrote (stage 0 reads A, stage 1 reads B, and so on).
For ``c >= 1`` both points of a word share bit ``c``, so a stage reads the
words ``w`` and ``w + 2^(c-1)`` in consecutive cycles, performs the two
butterflies that they feed and writes both words back at the same
addresses of the other bank. For ``c = 0`` the pair is the word itself.
The last stage writes nothing: its outputs go to the energy units, two per
cycle. After the last stage, position ``p`` holds bin ``bitrev_SF(p)``.

Energies and peak search
------------------------

The energy of a bin is ``re^2 + im^2`` (``2W`` bits, unsigned). The on-time
pass finds the bin of largest energy. A tie goes to the lower bin number.
The early and late passes keep the energy of that same bin, ``E_early``
and ``E_late``. The on-time peak energy is ``E_peak``.

Loop filter
-----------

After the late pass the loop computes, with ``kp`` and ``ki`` from the
gains register (after reset 1 and 13, a damped setting for SF7 to SF10):

.. code-block:: text

   D = E_late - E_early
   S = E_late + E_early
   e = 0 if S == 0 else trunc(D * 1024 / S)      -1024 to 1024, rounded toward zero
   rate' = clamp(rate + ((e << 10) >>> ki), 0x100000, 0x2FFFFF)
   t     = frac + (rate << SF) + ((e << 10) >>> kp)
   frac' = t mod 2^20
   step  = t >> 20
   start' = (start + step) mod 2560
   ahead' = ahead - step           (plus the samples given to the writer meanwhile)
   number' = number + 1

The advance uses the rate that the symbol was resampled with. New gains
apply to loop updates that begin after the gains packet has acted. A late
energy above the early one means the window is early, so ``e`` is positive
and the window moves later. The division is a sequential one of about 12
cycles.

Report formatter
----------------

Each service queues one two-word report in the lane's report queue (four
reports). The report is taken while the queue has room and is otherwise
dropped. The formatter counts drops (saturating at 15) and puts the count
into the next report that it queues, then clears it. A drop never stalls
the engine. The report format is in ``interface.rst``.

Samples keep arriving while a slot is served, so the ring can lose words
that the service has not read yet. The lane sets the report's overrun flag
if ``ahead > 2556``, or ``lost`` is set, in any cycle from the grant up to
the cycle in which the late pass is launched. Since ``ahead`` only rises until the loop
update, this is its value at that launch. The late pass reads its oldest
word four cycles after the launch. That word holds ``start - 1`` or
``start`` and is overwritten at the earliest when ``ahead`` reaches 2560,
which the three samples that can arrive meanwhile cannot do from 2556. The
on-time and early passes read all their words before the launch. The flag
is therefore never clear when the service may have read an overwritten
word, and it is set at most eight samples before that can happen. The peak
bin, ``e`` and ``E_peak`` of a flagged report, and the slot's timing state
after that loop update, may come from overwritten samples. For example, an
SF10 symbol at rate ratio 0x279000 (2.47) is granted with ``ahead`` near
2,534, and at the real sample rate its report is flagged because about 55
more samples arrive during its on-time pass. A slot whose count is lost may
be any number of samples ahead, so each of its later reports is flagged.

Slot life cycle
---------------

A slot is idle after reset. A start makes it active, and ``stat_active``
rises in the cycle after the start reaches the lane's port register. A stop
takes effect as follows:

1. If the centre tap ``r`` of the on-time pass's last point has reached the
   writer, that is ``ahead > floor((frac + (N - 1) * rate) / 2^20)``, the
   writer appends zero samples until the symbol is complete (a partial word is
   written out as well), and the symbol is served normally. Its report is
   the packet's last.
2. Otherwise the current symbol is discarded.

A stop that arrives while a symbol of the slot waits for the engine or is
being served takes effect after that service's loop update, and the rule is
then applied to the next symbol with the updated state.

The slot stays busy (``stat_active`` high) until the stop has taken effect
and the service of its last symbol, queued or running, has ended with its
report queued or dropped. Samples that reach a stopped slot are ignored.
A start for a busy slot is refused by the top and reported (see
``interface.rst``), so a new packet never inherits the old one's state.


Top units
=========

Sample input and configuration decoder
--------------------------------------

``smp_valid`` and ``smp_data`` are captured in registers by the pins. A
sample beat goes to steering. Configuration beats form packets (start,
stop, gains), which the decoder checks and executes. The formats and the
rules for malformed packets are in ``interface.rst``.

Slot table, busy table and steering
-----------------------------------

The slot table holds each slot's channel and whether it takes samples. A
sample beat for channel ``ch`` is given to every slot that takes samples on
``ch``, so two packets of different SF on one channel are both served. Each
lane has one sample bus (``smp_iq``) and one strobe per slot.

The busy table holds one bit per slot. It is set when the top accepts a
start and cleared only after the lane has shown the slot active and then
idle again. A start is refused while the bit is set, and the mode change's
idle test uses it. This covers the cycles in which a start is on its way to
the lane and ``stat_active`` has not yet risen.

Report merge
------------

Each lane port has a skid buffer of eight words in the top. The lane
presents a word only after it has seen ``rpt_ready`` high, and the top
lowers ``rpt_ready`` while fewer than four entries are free, which covers
the round trip through the registers on both sides of the boundary. The
merge grants a source that holds a whole report, round robin over the four
lanes and the top's own event reports, and holds the grant for both words.

Event queue
-----------

A refused start leaves the slot table as an event with its slot, reason,
channel and SF code, one cycle after its last beat. The event queue holds
eight entries of 16 bits (slot, reason, channel, SF code and a 4-bit drop
count) in a ring with 4-bit write and read indices. A push writes the
entry with a count of 0. A push that finds the queue full writes nothing
and adds 1 to the count of the newest entry, the one at ``write_index - 1``
modulo 8, up to 15. The index is three bits wide, because a 32-bit ``- 1``
indexes outside the ring when ``write_index`` is a multiple of 8, and
simulators then disagree on the write.
The merge pops the head when it grants the event source and writes the
entry's fields into word 0 of the report.

A full queue holds eight entries, so the newest one is never the head and
its count is never read in the cycle it changes, even when the head is
popped then. Fullness is judged before a pop in the same cycle. A push and a
drop never meet, since there is one event a cycle, and two pushes are at
least three cycles apart, since a start takes three beats. Both resets clear the indices, which empties the queue
with its counts.

In release 1.1 the new fields are kept apart from the released ones: the
slot and reason stay in the released 5-bit entries, the start's fields
(``entry_start``) and counts (``drop_count``) are new registers, and the
full test, the newest-entry update and the head read of the new fields use
copies of the two indices (``write_copy``, ``read_copy``). The released
``not_empty``, round robin and grant logic keeps its loads, so the ECO
leaves the merge's critical path as it was (Release 1.1).

Report FIFO and output
----------------------

The FIFO is a 256x32 two-port macro holding 128 reports as word pairs.
It is written on ``clk_dsp`` and read on ``clk_sys``. Both pointers count
word pairs in Gray code (eight bits, seven for the address and one for the
wrap), so the read side never sees half a report. The write pointer is
synchronized into ``clk_sys`` by three stages, the read pointer into
``clk_dsp`` by two. The read side fetches both words of a pair into the
output register, which drives ``rpt_data`` and ``rpt_valid``.

Clock switch
------------

The switch has one enable register per source, in the source's own domain,
behind a two-stage synchronizer. The ``clk_w`` enable may rise only after
the ``clk_n`` enable has been seen low, and the reverse. Each enable drives
a latch-based clock gate (``sg13g2_lgcp_1``), whose latch is open only while
the source is low, so a gated output always has whole pulses. The two gated
clocks are ORed, and a test mux then selects ``scan_clk`` when
``scan_mode`` is high. The path is built from the same cells for both
sources.

Mode control
------------

Mode control runs on ``clk_sys`` and changes the clock in two phases.

1. ``sys_narrow`` differs from the current selection. Mode control raises
   its change request, which reaches the sample side through a
   synchronizer. From then on the sample side refuses every start, while
   samples and stops still pass.
2. Once the refusal is in force and every busy bit and every
   ``stat_active`` is low, the sample side closes its input and says it is
   ready. Mode control then flips the selection and waits until the switch
   shows the new source alone enabled. If ``sys_narrow`` still asks for the
   new mode on the edge where it sees this, mode control raises or lowers
   ``sys_narrow_ack`` to match and drops the request one cycle later.

If ``sys_narrow`` returns to ``sys_narrow_ack`` before ``sys_narrow_ack``
has moved, nothing changes. In phase 1 mode control just drops the
request. In phase 2 it keeps the new selection until the switch shows the
new source alone enabled, flips the selection back, waits until the old
source alone is enabled again, and then drops the request with
``sys_narrow_ack`` unchanged. The other source's enable is then high for
up to 3 ``clk_sys`` cycles and 3 cycles of that source (164.2 ns of
``clk_n`` from wide mode, 86.0 ns of ``clk_w`` from narrow mode), and
``clk_dsp`` runs on it meanwhile, with the input closed and every slot
idle.

We cannot keep ``clk_dsp`` on the source in force once the selection has
flipped. The new source raises its enable on its own clock, from a
selection and an old enable that it sampled two cycles before. If the
selection went back at once, the old source could raise its enable again
before the new one has risen, and both gates would then be open. The
selection therefore changes only while the switch is settled, with one
source alone enabled and seen so by mode control. If ``sys_narrow`` asks
for the new mode again while the switch is going back, mode control flips
the selection forward once the switch has settled and finishes the change.

A request made while packets run waits for them to end, and can be
withdrawn at any time before the acknowledge, so it never hangs the block.

The sample input stays closed after the change until ``sys_smp_narrow``,
the controller's statement of which clock it launches ``smp_*`` on, equals
the new selection. The same holds after ``rst_sys_n``, which selects
``clk_w``. Beats launched on the old clock and captured on the new one are
therefore never decoded.

Both sources must run during a change, because each enable falls on its own
clock. Reports in the FIFO keep draining on ``clk_sys`` throughout.

The 4.34 ns minimum phase
-------------------------

The target is read as a property of the switching sequence: no phase of
``clk_dsp`` that the switch makes is shorter than 4.34 ns. The switchover
simulation checks it on the RTL and on the netlist without delays, where a
runt from the sequence shows as a short phase. ``clk_w``'s own half period
is 4.3403 ns, only 0.3 ps above the target, so duty-cycle distortion in the
cells of the clock path is a timing matter. It is held by the pulse-width
checks of sign-off timing and kept small by building both source paths from
the same cells. With extracted delays the switch output's low phase in wide
mode is 4.2706 ns at the slow corner, because the OR and the test mux fall
more slowly than they rise, so the simulation with SDF fails a short phase
only where it differs from ``clk_w``'s own phase at the same point.


Resets
======

``rst_sys_n`` resets the whole block. It selects ``clk_w`` and holds the
sample side in reset until the switch shows ``clk_w`` alone enabled.

``rst_dsp_n`` resets the sample side: lanes, steering, busy table,
configuration decoder, report merge and the FIFO's write side. On the read
side it is first synchronized into ``clk_sys`` (two stages), and the read
pointer and ``rpt_valid`` are then cleared on a ``clk_sys`` edge, so
``rpt_valid`` only ever changes on ``clk_sys``. ``rpt_data`` holds its
value. The write pointer's synchronizer has three stages, one more, so the read side
is in reset before the write pointer's jump can reach it. Reports not yet
read are lost.

If ``rst_dsp_n`` is asserted during a mode change, mode control treats the
sample side as idle and closed, and holds it in reset until the change has
finished.

Both resets are asynchronous in assertion. Only the raw ports reach the
synchronizers' first stages, and each domain is released by a reset
synchronizer on its own clock. While any part is in reset its port accepts
nothing: the sample bus is ignored and ``rpt_valid`` is low. In test mode
(``scan_mode`` high) every synchronizer output follows its reset port, so
shifting never resets the block.

Every lane register behind a clock gate that needs a start value has an
asynchronous, level-sensitive reset, so in silicon the lanes leave reset in
the same state however the reset begins, with or without a clock edge.
Simulators differ when the sample side's reset synchronizer starts
asserted, so that the lanes' ``rst_n`` is low from time zero and never
falls. A four-state simulator still clears those registers, since it takes
the step from X to 0 as a falling edge, but a two-state simulator started
from random values sees no edge and keeps them. Each lane clock gate is
therefore held open while ``rst_n`` is low, and every register behind it
sees clock edges in reset (run ``reset_start``). The 32 registers without a
reset behind the gates hold timing state, data, addresses and pipeline
values that a start or a pass start loads before anything reads them, so
their values after reset do not matter.

Minimum lengths
---------------

================ ========= ==================================================================
Reset            Minimum   Derivation
================ ========= ==================================================================
``rst_sys_n``    250 ns    switch enables cleared on both sources and seen by the other
                           source's two-stage synchronizer: 2 x 34.72 ns of ``clk_n``, plus
                           the ``clk_sys`` synchronizer (3 x 20 ns), rounded up with margin
``rst_dsp_n``    250 ns    ``clk_sys`` reset synchronizer (3 x 20 ns), read pointer cleared,
                           and its jump through the two-stage ``clk_dsp`` synchronizer at
                           narrow rate (3 x 34.72 ns) before the write side is released
================ ========= ==================================================================

After a reset ends, the sample side needs three ``clk_dsp`` cycles and the
report side three ``clk_sys`` cycles before their ports accept transfers.
A beat sent earlier is ignored.


Cycle budget of the per-symbol loop
===================================

For SF10 with the lane's other slot idle:

========================================================= =============
Step                                                      Cycles
========================================================= =============
wait for the ring word holding the last look-ahead sample up to 576
three passes: load 1,024 points with pipeline fill        3 x 1,060
three passes: 10 stages of 512 butterflies, drain 12      3 x 5,240
loop update (divide, update, report)                      about 40
total                                                     about 19,540
========================================================= =============

The limit is 23,000 cycles from the symbol's last sample to the updated
state reaching the resampler. With contention the second slot waits for one
more service, about 39,000 cycles. The ring's spare quarter symbol is 512
samples, or 58,982 cycles, so both slots keep their windows in the ring.

The directed run measures ``FIGURE loop_cycles`` from the port beat that
carries a symbol's last look-ahead sample to the ``clk_sys`` edge at which
that symbol's report first shows on ``rpt_data`` with ``rpt_valid`` high. It counts the port registers, the merge, the FIFO and its
crossing as well, which the schedule leaves room for.


Clocks and modes
================

========= ===================== ============ ========== ================================
Clock     Source                Period (ns)  Setup unc. Sinks
========= ===================== ============ ========== ================================
clk_w     port                  8.680556     0.260      clock switch
clk_n     port                  34.722222    1.042      clock switch
clk_dsp   switch output         as source    as source  lanes, sample side, FIFO write
clk_sys   port                  20.0         0.600      FIFO read, report out, mode control
scan_clk  port                  40.0         1.200      every scan flop in shift
========= ===================== ============ ========== ================================

Hold uncertainty is 50 ps for every clock. The port clocks are asynchronous
to each other.

======= ============== ============================================= ==========================
Mode    clk_dsp        Held                                          Timed clocks
======= ============== ============================================= ==========================
wide    clk_w          clk_n stopped at its gate's output,           clk_w clk_n clk_dsp clk_sys
                       scan_mode 0, scan_en 0
narrow  clk_n          clk_w stopped at its gate's output,           clk_w clk_n clk_dsp clk_sys
                       scan_mode 0, scan_en 0
shift   scan_clk       scan_mode 1, scan_en 1; clk_w, clk_n and          scan_clk
                       clk_sys reach only the switch gates and
                       test muxes
======= ============== ============================================= ==========================

In each functional mode the unused source is stopped at its own gate's
output and the enables are left free, so the active gate keeps its
clock-gating checks.


Floorplan
=========

``FFT_WIDTH`` is 13. At 15 bits the first synthesis gave 33,787 cells
(467,426 um2) without ABC's buffers, and the placed lane held about 40,950
cells with scan, tie cells and repair buffers, far above the 18,000 of the
first estimate. The narrowest accepted width comes nearest to it.

The lane core is sized for 52% utilization (standard cells and macros over
the core) on the routed lane. With about 340,000 um2 of cells from
synthesis, 25% growth for scan, hold delays, tree and repair, and four
macros of 784.48 x 191.34 um (600,400 um2), the core needs about 1.97 mm2,
or 2,040 by 967 um. The lane with its margin is about 2,060 by 990 um. The
first synthesis and placement correct these figures, and the run records
give the numbers in force.

The two ring macros sit in the inner half of the lane, one at the top facing
down and one at the bottom facing up. The two FFT banks sit the same way in
the outer half. The band between the rows holds the writer, resampler and
dechirp on the inner side, and the butterfly, twiddles, energies and loop on
the outer side. Lane pins are on the inner edge, the clock pin at its
middle.

The block is 4,807.20 by 2,484.72 um, set by the lane outline: two lanes,
a 300 um spine and 25 um edges across, and two lanes, a 40 um channel, a
230 um strip and a 29 um edge up. The lanes stand in two columns either
side of the spine, the right column mirrored so that all lane pins face
the spine. A strip 230 um high along the north edge holds the sample
input registers, the configuration decoder, the FIFO, the report output,
the clock switch and the reset synchronizers.

The lane's abstract blocks every routing layer over the lane, so the top's
wires have only the spine, the strip and the channels. About 600 nets cross
the tap level, which a 150 um spine (about 420 usable vertical tracks) could
not carry, and a 180 um strip left 35 um above the FIFO for the report
output. Both were widened for that reason (run ``top_04``).

Any part of the block outside the lanes that holds no logic is a plain
channel, and no plain channel may be wider than 50 um. This covers the
channels between the lanes of a column and between a lane and the die edge,
and also every empty stretch of the spine and the strip.
``make channel-widths`` measures them on the routed top. The die is divided
into 1 um squares from its lower left corner, and a square is marked when a
lane, a macro or a logic cell overlaps it. Every cell is logic except fill
and decap cells (LEF class CORE SPACER), antenna diodes (CORE ANTENNACELL)
and tap cells (CORE WELLTAP). The width of the widest plain channel is the
side of the largest square of unmarked squares, given with its lower left
corner. Outlines are rounded outwards to the grid and the die inwards, so a
gap can read up to 2 um short (the 39.90 um between the lane rows reads 39
um). The check also gives the largest such square in each region: the west
and east edges, the south edge and the channel between the lanes of each
column, the spine below, at and above the report merge (the rows that the
merge's own cells span), and the strip.

The report merge, with its skid buffers about 5,800 cells, is centred on
the tap level and fills the spine between the lane rows' report pins, so
that only the merged words run north.

The ``clk_dsp`` trunk runs from the switch down the spine to a tap halfway
between the lane rows, and branches to the four lane clock pins, so the
lanes see equal trunk delay. ``clk_w`` and ``clk_n`` enter on adjacent
pins beside the switch with matched input buffers.

===== ================ ============================================================
Level Signal layers    Power
===== ================ ============================================================
lane  Metal1 to Metal5 Metal1 rails, Metal5 straps across the macros' Metal4 pins,
                       TopMetal1 straps, supply pins on TopMetal1
top   Metal1 to        TopMetal2 straps joining the lanes' TopMetal1 pins, own
      TopMetal1        rails and straps in the strip and spine
===== ================ ============================================================

The 3% static IR drop limit is shared as 2.0% inside a lane and 1.0% in the
top.


Clock tree
==========

The lane's 0.6 ns skew covers every sink, the SRAM clock pins included. We
split it into the registers' spread after the tree (0.25 ns), the SRAM lead
(0.20 ns) and a margin of 0.15 ns. Across the block the 0.8 ns adds the
difference between the four lanes' trunk arrivals, which the top's trunk
keeps under 0.1 ns.

Each lane has one free branch and four gated ones (FFT engine, front end,
two slots), with 300 to 1,200 registers each. The tree builder balances the
gated branches only coarsely and left the FFT engine's branch 0.45 ns early.
So after the tree the flow finds each branch's root, the highest tree cell
that drives that branch alone, and puts delay cells ahead of the early roots
until every branch's mean arrival is within about 0.04 ns of the latest.

A clock gate sees the clock near the root of its branch, about 1.6 ns
before the registers, so its enable has that much less time than a
register's input. Since the gates stay open in reset, ``rst_n`` is one of
their enables, and its port budget counts from the registers' clock. The
flow therefore gives each gate's ``rst_n`` input a buffer of its own on the
port net, off the reset tree that reaches every flop, and drives any enable
wire longer than 50 um from a strong buffer beside the enable logic (run
``lane_13``).

The SRAM inputs ask for 0.85 ns of hold at the slow corner at the slews the
lane gives them (1.05 ns at the sharpest), against 0.4 ns of clock-to-output
from their registers. Each macro's clock pin is taken from its own branch
higher up the tree, so that it sees the clock about 0.20 ns before the mean
register. That buys 0.20 ns of hold on every SRAM input and the same setup
on the read paths, which are the lane's longest. The remaining 0.25 ns or so
is one delay cell per input, placed by hold repair.

Wire model
----------

The flow estimates wires with the figures of the kit's OpenRCX rules, which
sign-off extracts with, in place of the platform's correlated ones. A
minimum-width wire on Metal2 to Metal5 has 0.44 ohm/um, and the extraction
gives Via1 to Via4 20 ohm each. Clock nets before routing use 0.6 ohm/um and
0.13 fF/um. On the lane the tree's long nets run on Metal3 and Metal4 with a
via pair every 200 um or so, which adds 0.1 to 0.2 ohm/um. The capacitance
is the extracted figure of the ``clk_dsp`` port net of run ``lane_11``
(934 um, 0.114 pF, with the tree's double spacing). The platform's own clock
figure, 2.49 ohm/um, made the long nets to the clock gates read up to
0.33 ns slow, and the tree was balanced against that error (run
``lane_12``). Signal wires keep the platform's average of 2.07 ohm/um before
global routing. It reads setup about 0.5 ns worse than extraction, which is
the safe side, and hold is repaired again after global routing, where the
layer figures apply.


Memories
========

=========== ================================ ================================ =============
Instances   Macro                            Use                              Clock
=========== ================================ ================================ =============
2 per lane  RM_IHPSG13_1P_512x64_c2_bm_bist  slot ring, five samples a word   clk_dsp
2 per lane  RM_IHPSG13_1P_512x64_c2_bm_bist  FFT banks A and B                clk_dsp
1 in top    RM_IHPSG13_2P_256x32_c2_bm_bist  report FIFO, 128 word pairs      write clk_dsp,
                                                                              read clk_sys
=========== ================================ ================================ =============

The single-port macro's read data arrives 6.4 to 6.6 ns after its clock at
the slow corner, so every macro output is captured by a register beside its
pins, and every input is driven from a register. Every write is a whole
word, so the bit mask is tied high. BIST inputs are tied off and ``A_DLY``
(``B_DLY``) is tied high. The macros' inputs need up to 1.05 ns of hold at
the slow corner, which the lane meets with an early macro clock within its
skew budget and one delay cell on each input (Clock tree).


Test
====

Every flip-flop except the clock switch's enables is on a scan chain. The
switch's synchronizers in the ``clk_w`` and ``clk_n`` domains receive
``scan_clk`` through their own test muxes and join the ``clk_dsp`` chain. Each
lane has four chains on its own scan ports. The top has one chain of
``clk_dsp`` registers (``scan_in[16]``) and one of ``clk_sys`` registers
(``scan_in[17]``). Lane ``i``'s chains use ``scan_in[4i+3:4i]``. No chain
ends on a synchronizer's first stage. Clock gates take ``scan_en`` on their
test enable. Scan shifts at 25 MHz.


Release 1.1
===========

Release 1.1 adds the refused start's channel, SF code and drop count to the
event report (``interface.rst``, Event report). Release 1.0 is signed off, so
the change is made as an ECO on its routed top, and ``make signoff`` still
rebuilds release 1.0 exactly. The released RTL, testbench, model and cases
are not edited. The changes to them are patches in ``eco/``, which ``make
eco-sources`` applies to a copy in ``build/eco/src``, where the patched model
writes the cases. The lanes, their views, the ports, the pin order, the SDCs
and every mode are those of release 1.0.

The patched top is synthesized as the release was (``make eco-synth``), and
so is the patched event queue alone. ``flow/eco/cones.py`` simulates the
released final netlist and the patched one on the same random register
values and finds the registers that are new (103) or whose next state
changed (``word_data[24:14]``). The new queue registers take their cones from
the queue synthesized alone, gate by gate, so they read only the slot
table's new registers, ``event_valid`` and the queue's pop, and never the
merge's arbitration nets. The pop is taken as the inverse of the released
net that toggles ``read_index[0]``, through one new inverter. The slot
table's seven new registers take the released ``command_channel`` and
``command_data[51:50]`` nets as they are. A changed ``word_data`` bit keeps its
released last gate, whose output now feeds an ``sg13g2_a21o_1`` that adds the
pop and the head field bit, so the arbitration that selects it is unchanged.

``flow/eco/eco.tcl`` then works on the released ``6_final.odb``:

1. It removes the fill.
2. It creates the cells and registers, as scan flops with a tie cell where
   the RTL has no reset, and ``read_copy`` and ``write_copy`` on the reset
   net of ``read_index``. A released net that takes several new loads feeds
   them through one new buffer.
3. It places every new cell that reads a released net beside that net's
   driver, each term gate beside its register, and the rest in a fence in
   the spine just above the merge region (x 2,254 to 2,553 um, y 1,446 to
   1,750 um, where the release fills under a third of the rows), and
   legalizes them around the released cells, which are locked. In the fence
   each new register follows the cells of its own cone, and the cells fill
   tiles of 60 um by four rows to a third of their length, tile after tile
   back and forth from the fence's bottom edge. A cone and its register then
   lie within a tile or two. Laid along whole rows of the fence, as in the
   first recorded run, a cone spread over 300 um and its nets carried up to
   115 fF.
4. It groups the new registers by place, eight to a new ``sg13g2_buf_16``
   leaf on the nearest level-5 ``clk_dsp`` net with room, except a branch
   that clocks ``read_index``, whose launch would come later.
5. It stitches the new registers into the ``clk_dsp`` chain after
   ``u_slot_table.event_slot[0]`` through a link buffer, with a scan enable
   buffer of their own, and writes the chain list for the scan shift test.
6. It splits new nets over eight loads, repairs slew, capacitance, fanout,
   setup and hold on the new cells with the released nets ``dont_touch``,
   returns any released cell that repair resized to its master, and sizes
   up two released gates on the merge's worst paths where the row beside
   them is free.
7. It removes the wires of every net with a new or moved pin, routes every
   net globally in one pass, routes the removed nets in detail, repairs
   antennas with diodes after detailed routing, fills, and checks that no
   released cell moved. Global routing of every net repeats exactly at a
   fixed thread count; the incremental mode of the first recorded runs
   (started before the edits, ended after them) gave a different set of
   guides in each of three runs from one placement.

``make eco-final`` writes the final report, netlist and GDS as the flow does.

Release 1.2
===========

Release 1.2 implements the lane again from the same RTL to cut its power,
and leaves everything else as release 1.1 has it. The RTL, testbench, model,
cases and ``eco/`` patches are the released ones, release 1.1's routed top
(``6_final.odb`` SHA-1 ``d4950554``) is kept byte for byte, and only the
top's GDS is written again with the new lane's. The function is release
1.1's exactly.

Target
------

The lane took 33.31 mW on the workload in sign-off's power check of lane run
``lane_14`` (typical corner, wide mode, the testbench's sustained workload on
``u_lane0``), and the block 143.77 mW. Half the lane's power was in its clock
network: 876 ``sg13g2_buf_16`` tree buffers took 14.4 mW, and the 3,852 flops'
clock pins another 10.8 mW, although most slot and free-branch registers hold
their value in most cycles through a feedback multiplexer. The goal is
28.3 mW, 15% below 33.31 mW, set in ``signoff/str_lane_lp.toml`` before the
first trial and measured by the same check on the same bench, corner and
mode. Every other limit of the lane stands as for release 1.0, and the block
is judged again with the new lane.

The analysis behind the measures is run record ``power_01``. Its estimates,
in order of the measures below, are 5.8 mW from clock gates, 3.2 mW from a
leaf level rebuilt for them and 6.7 mW from clock buffers sized for their
load, against 5.0 mW needed.

Clock gates from synthesis
--------------------------

Yosys ``clockgate`` runs just before flip-flop mapping
(``flow/str_lane_lp/synth.tcl``). Every group of at least eight registers on
one clock and one enable gets one ``sg13g2_slgcp_1`` in place of its
feedback multiplexers, and its ``SCE`` is tied to ``scan_en`` as the RTL's
gates are, so shift clocks every flop. A gate costs about 2.8 uW plus
1.7 uW for each unit of its enable's duty, and saves about 5.1 uW per
register in the cycles it is shut. A group of eight therefore pays for its
gate up to an enable duty of 0.89, and every group of eight or more has a
duty under 0.42 in the workload. Smaller groups would add eight gates for
0.08 mW, so N is 8. Eight is also the kit's fanout limit, so the smallest
group needs no buffer after its gate.

Some registers keep their clock, and their enables stay multiplexers:

- the port registers (``u_ports``), whose clock shows in the lane's timing
  views, and no register takes its enable from a port directly, since every
  port but ``rst_n`` and ``scan_en`` is registered;
- the resampler's one-cycle loop (``phase``, ``carry``, ``offset``,
  ``head``, ``running``, ``points_left``, ``count``, ``in_flight``, ``tail``,
  ``read_last``), so that no gate-to-gate skew enters that loop;
- the FFT's bank-to-bank stages (``bank_*``, ``held_*``, ``operand_*``,
  ``pending_*``, ``even_point``, ``capture*``), which sit under the engine's
  RTL gate alone;
- registers whose synchronous reset overrides their enable (29 of them),
  which ``clockgate`` leaves as they are. A register whose reset acts only
  under its enable is gated, since the gate then opens on that reset too.

The trial synthesis gives 54 gates over 1,584 registers, 21 of the 54 on
the free branch of ``clk_dsp`` and the rest behind the RTL's FFT-engine,
front-end and slot gates.

Frozen boundary
---------------

The top's database holds release 1.0's lane abstract and was closed against
its timing views, and it can take no new buffer or diode. The lane therefore
keeps release 1.0's outline, pins, pin order, obstructions and macro places,
and every cell on a port's path keeps its released master, place and
orientation. ``flow/str_lane_lp/boundary_capture.tcl`` reads these from
release 1.0's routed lane: for each input the hold delay on the port net and
the port buffer behind it, for each output the port buffer and any hold
delay ahead of it, the 106 port registers, the buffer of ``scan_en``, and the
buffer of ``rst_n`` with the four buffers that bring ``rst_n`` to the RTL
gates' enables. ``boundary.tcl`` builds them in the new netlist once the
macros are placed, fixed, with the port's loads behind them, and
``freeze.tcl`` makes them and their nets untouchable before global
placement. A scan port's cells join once its chain is stitched, and an
output's first cell stays touchable, because repair cannot buffer a net that
has an untouchable load. The two ``sg13g2_buf_16`` on the ``clk_dsp`` port
net come from the tree and take their released names, masters and places
right after it is built. ``boundary_check.tcl`` compares every one of these
cells with release 1.0's on the final lane.

The cells hold, but the wires between them are routed anew, and the views
follow the wires. A pin's capacitance in the views is its net's extracted
capacitance, which depends on the wires beside, below and above the net as
well as on its own. Trial ``lane_lp_03`` laid release 1.0's wires shape for
shape on every net between boundary cells and ports: the same 500 um output
wire of ``rpt_data[27]`` then extracts at 49.5 fF against release 1.0's
93.5 fF, and inputs still move by up to 4 fF. A lane implemented again
cannot therefore hold its pin capacitances within 0.6 fF of release 1.0's,
nor the output arcs that depend on them, and the top's sign-off with the
new views and flat timing across both levels decide instead whether the top
still closes.

Clock tree
----------

The tree is built of ``sg13g2_buf_8`` and smaller, with the released
``sg13g2_buf_16`` root and no dummy loads. After the tree,
``flow/str_lane_lp/cts.tcl`` brings every branch to one arrival, the mean
that release 1.0's port registers saw (the boundary file's clock target,
2.600 ns at the slow corner with placement wires), because a port register's
arrival shows one for one in the lane's timing views:

1. The free branch, which holds the port registers, loses the tree builder's
   delay buffers below its root while it is late, and gains delay cells
   after its root while it is early.
2. A gated branch that is late takes its gate's clock from higher up the
   tree, so the gate sits one level ahead of its registers and its enable
   keeps most of the period. One that is early gets delay cells ahead of its
   root. The RTL's four gates go first, then the gates behind them. A
   late branch whose gate moves up past its root and is then early takes
   its delay cells ahead of the gate, and a delay cell that moves none of
   the branch's registers stops the flow.
3. Each SRAM clock pin moves up its branch until it sees the clock 0.20 ns
   before the registers' target, the released lead on which the macros'
   input hold rests.
4. Each port register takes its clock from the net of the free branch within
   120 um that puts it nearest its own released arrival.

Steps 2 to 4 leave behind the buffers that served only a moved gate, SRAM or
register, 45 cells in run ``lane_lp_02`` (0.75 mW), so the script takes out
every tree buffer and delay cell that drives nothing, with any chain above
it, after step 3 and again after step 4. The lane's clock-tree check fails on
any tree cell that reaches no sink (``make lane-lp-clock-tree``).

Routing
-------

Antenna repair after global routing runs with the boundary's nets
touchable, so that it can add jumpers, and any diode it puts on one of them
is taken out again, since that would be a new cell on a port net. The
router's own repair after detailed routing stops with a segmentation fault
on this lane, so ``flow/str_lane_lp/antenna_eco.tcl`` puts a diode beside
each violated pin, routes those nets again, and repeats up to three times.

The router's checker does not see all the metal on two kinds of net. An SRAM
input carries the macro's own metal, which its LEF gives as the pin's
``ANTENNAMAXAREACAR`` (61.6 on ``A_ADDR[4]``) and which the checker ignores.
A lane input carries the top's metal, which the lane never sees. The step
therefore adds the macro's ratio to the checker's cumulative ratio on every
macro input net, and the top's metal on each lane input while no diode or
driver of the top is joined through the layers so far. The top's share is
read from release 1.1's top by ``flow/str_lane_lp/top_port_metal.tcl``, with
each lane input given a gate of 1 um2, and stands in
``flow/str_lane_lp/top_port_metal.txt`` (``make lane-lp-top-metal`` writes
it again and compares). The step divides the top's metal by the lane's own
gate area on the net, which overstates the ratio, because the top's net also
joins the other lanes' gates. A macro pin over 200 gets a diode beside it. A lane input over
200 stops the flow, because its net is frozen.

Acceptance
----------

Release 1.0's views first had to hold within 0.6 fF per pin capacitance and
within the smaller of 30 ps and the top's flat slack per pin arc. Trial
``lane_lp_03`` showed that no lane routed anew can keep them (Frozen
boundary above, design review P4), so both rules were withdrawn as gates.
What they protected is checked directly on the final databases:

- ``str_top_lp`` reaches ``SIGNOFF PASS`` with the new lane's LEF, Liberty
  and report, in every mode at slow and fast. This includes slew,
  capacitance and fanout of the top's cells that drive lane pins.
- Flat timing across both levels meets in every mode at slow, typical and
  fast, with setup and hold of at least 0 ns. ``make lp-pin-groups``
  reports the worst flat setup and hold through each group of lane pins
  (sample and configuration inputs, report outputs and handshake,
  ``rst_n`` as recovery and removal, scan pins) against release 1.1's.
- The clock-tree script meets across both levels, and the lane's own check
  holds every sink in the window that release 1.1's flat clock report leaves
  the lane (``scripts/boundary.mk``), with no tree cell lacking a sink.
- The LEF equals release 1.0's, and every boundary cell is as released.
- The strict antenna deck finds nothing in the whole block's GDS.

``make lane-lp-views`` and ``make lane-lp-arcs`` still compare every pin
capacitance and arc with release 1.0's, as reports. Their tables are in the
integration notes, since the SoC receives the lane's views.

The withdrawn rules were tried first. Run ``lane_lp_02`` differed from
release 1.0's views in 152 of 378 capacitance figures by more than 0.6 fF
and in 113 pin and corner arcs by more than their bound, and with release
1.0's wires laid on every boundary net but ``clk_dsp`` (trial
``lane_lp_03``) 115 and 101 still did. The lane of release 1.2 (run
``lane_lp_04``) differs in 147 capacitance figures and 158 arcs, with
``rpt_data`` outputs by up to 75 fF and ``rst_n``'s arcs by up to 1.23 ns,
and meets every check above: ``str_top_lp`` passes its sign-off and
``--release`` (runs ``top_lp_03`` and ``release_1_2_signoff``), flat timing
has +0.727 ns of setup and +0.070 ns of hold, every pin group keeps positive
slack, the clock-tree script meets with 0.620 ns of block skew, and the
strict deck on the block's GDS has no failing item (run ``checks_08``).


Release 1.3
===========

Release 1.3 mends two faults of the released function and leaves the rest
as release 1.2 has it.

- The overrun flag was judged once, at the grant, so samples that arrived
  during the service and overwrote ring words that the early pass still had
  to read left it clear. It is now judged up to the launch of the late pass
  (Report formatter).
- A mode request withdrawn after mode control had flipped its selection
  still moved ``sys_narrow_ack``, and a second change then brought it back
  with the sample input closed throughout. The selection now goes back once
  the switch has settled, the acknowledge never moves, and starts are taken
  again within a stated time (Mode control, and ``interface.rst``, Mode
  select).

The released RTL, testbench, model and cases are not edited. The repairs
are patches in ``eco/repair``, which ``make repair-sources`` applies after
release 1.1's patches to a copy in ``build/repair/src``, where the repaired
model writes the cases. Both levels change, so each has a sign-off
configuration of its own (``signoff/str_lane_repair.toml`` and
``signoff/str_top_repair.toml``) with the locked limits, a ``[frozen]``
table and goals set before the first trial.

Lane
----

The scheduler's change adds a 14-bit multiplexer, a comparator and a few
gates, which would have to be threaded into a lane whose clock gates and
boundary were built by release 1.2's flow. The lane is therefore built
again by that flow from the repaired RTL (``make lane-repair``), with the
boundary frozen as before. The one difference is that its antenna step may
put a diode on a net of the boundary (``LANE_BOUNDARY_DIODES``). In the
first trial (run ``lane_repair_01``) the router took ``rst_n``'s port net to
one reset gate buffer on Metal3, at a ratio of 216.6, where global routing
had estimated it under 200, and the step may not touch the boundary
otherwise. A diode changes no cell of the port's path and the LEF carries no
antenna values, so the top sees only its capacitance on the pin, which the
top's sign-off and flat timing judge with the new views. The boundary check
lists such a diode apart. The lane's power may be at most 20.5 mW on the
workload, 5% over release 1.2's 19.50 mW.

Top
---

Mode control's change is an ECO on release 1.1's routed top, kept by
release 1.2. ``flow/eco/cones.py --rebuild`` finds the five registers whose
next state changed (``input_open``, ``select_narrow``, ``state[1]``,
``state[4]`` and ``sys_narrow_ack``) and builds each next state whole from
the repaired synthesis, with released nets of equal value as leaves. The
seven released gates that are then left without a load are removed. No
register is added, so the scan chains are release 1.1's.
``flow/repair/top_eco.tcl`` places the 16 new cells beside mode control with
every released cell locked, routes every net globally in one pass, routes
the changed nets in detail, fills and writes the database, and the flow's
final step writes the GDS with the repaired lane. The goals bound the
cells added (100), removed (50), resized and moved (none), the nets routed
again (400) and wide setup at the slow corner (+0.240 ns, as for release
1.1).

Channels
--------

The plain channel target is measured on every region outside the lanes
(Floorplan). The floorplan of every release leaves the spine below the
report merge, part of the spine above it and most of the north strip
without logic, so the widest plain channel is 299 um against 50 um. The
miss stands in ``signoff/pending``. Meeting the target needs a new
floorplan of the top, narrower in the spine and the strip, which an ECO
cannot give.


Release 1.4
===========

Release 1.4 stops each slot's ``ahead`` at 8,191 and marks the count as
lost beyond it (Slot timing state), so that every report whose window may
have been overwritten carries the overrun flag, whatever the number of
samples sent (Report formatter). The rest is as release 1.3 has it.

The patches are in ``eco/count``, which ``make count-sources`` applies
after those of releases 1.1 and 1.3 to a copy in ``build/count/src``, where
the patched model writes the cases. ``signoff/str_lane_count.toml`` and
``signoff/str_top_count.toml`` hold the locked limits, a ``[frozen]`` table
and goals set before the first trial.

Only the lane's RTL changes: each slot gains the ``lost`` register and a
comparator on ``ahead``, and the scheduler an OR with ``lost`` on each side
of its overrun test. The lane is built again from the patched RTL by release
1.2's flow, as release 1.3's was (``make lane-count``), with the boundary
frozen, the same antenna step, and the power bound of release 1.3
(20.5 mW).

The top's own RTL is release 1.3's, so release 1.3's routed top is kept
whole. ``make count-top`` runs the flow's final report and GDS on release
1.3's filled database with the new lane's views, and takes routed timing
in every mode. The top's ``[frozen]`` table keeps its netlist, clock tree,
placement and every wire against release 1.3's final DEF, since sign-off
refuses a start database equal to the final one, and its goals allow no
cell added, removed, resized or moved and no net routed again.
