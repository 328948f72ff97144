==========================
Ventotene-STR interfaces
==========================

This document gives everything that can be seen at the block's ports and at
the lane ports, fully enough to verify the block from. Bit fields are
written ``[high:low]``. Signed fields are two's complement.


Top ports
=========

All ports are on the north edge, west to east: ``scan_mode``, ``scan_en``,
``scan_in[0..17]``, ``rst_sys_n``, ``rst_dsp_n``, ``smp_valid``,
``smp_data[0..31]``, ``scan_clk``, ``clk_n``, ``clk_w``, ``clk_sys``,
``rpt_ready``, ``rpt_valid``, ``rpt_data[0..63]``, ``sys_narrow``,
``sys_smp_narrow``, ``sys_narrow_ack``, ``scan_out[0..17]``.

================== ===== ==== ============================================= =====================================
Port               Dir   Bits Timing                                        Use
================== ===== ==== ============================================= =====================================
``clk_w``          in    1                                                  115.2 MHz, wide source
``clk_n``          in    1                                                  28.8 MHz, narrow source
``clk_sys``        in    1                                                  50 MHz fabric clock
``scan_clk``       in    1                                                  25 MHz shift clock
``rst_sys_n``      in    1    asynchronous, 250 ns minimum                  block reset
``rst_dsp_n``      in    1    asynchronous, 250 ns minimum                  sample side reset
``smp_valid``      in    1    clk_dsp, 0.3 to 3.5 ns wide, 0.3 to 13.9 ns   beat strobe
                              narrow
``smp_data``       in    32   as ``smp_valid``                              beat
``rpt_valid``      out   1    clk_sys, 0.2 to 9.0 ns                        report valid
``rpt_data``       out   64   clk_sys, 0.2 to 9.0 ns                        report
``rpt_ready``      in    1    clk_sys, 0.2 to 9.0 ns                        report accepted
``sys_narrow``     in    1    clk_sys, 0.2 to 9.0 ns                        requested mode, 1 for narrow
``sys_narrow_ack`` out   1    clk_sys, 0.2 to 9.0 ns                        mode in force
``sys_smp_narrow`` in    1    clk_sys, 0.2 to 9.0 ns                        clock the controller launches
                                                                            ``smp_*`` on, 1 for ``clk_n``
``scan_mode``      in    1    static                                        test mode
``scan_en``        in    1    static in each mode                           shift enable
``scan_in``        in    18   scan_clk                                      chain inputs
``scan_out``       out   18   scan_clk                                      chain outputs
================== ===== ==== ============================================= =====================================

``clk_dsp`` is not a port. The controller launches ``smp_*`` on the clock
that it states on ``sys_smp_narrow`` and reads ``sys_narrow_ack`` to learn
which clock the block samples on.

Pin order
---------

Every port is on the north edge, in the baseband controller's order from
west to east. The table is written by ``scripts/pin_order.tcl`` from the
routed top, where ``flow/str_top/pins.tcl`` placed the pins, and the
hand-off carries the same order as ``str_top_pins.csv``.

Every pin is on Metal4, 0.3 by 1.0 um, with its outer edge on the north
edge at y = 2484.720 um. x is the pin centre from the west edge of the die.

========== =================================== ====== ==================== =============================
Order      Port                                Dir    x (um)               Group
========== =================================== ====== ==================== =============================
1          ``scan_mode``                       input  2071.680             scan control and chain inputs
2          ``scan_en``                         input  2076.480             scan control and chain inputs
3 to 20    ``scan_in[0]`` to ``scan_in[17]``   input  2081.280 to 2162.880 scan control and chain inputs
21         ``rst_sys_n``                       input  2183.040             resets
22         ``rst_dsp_n``                       input  2187.840             resets
23         ``smp_valid``                       input  2208.000             sample bus
24 to 55   ``smp_data[0]`` to ``smp_data[31]`` input  2212.800 to 2361.600 sample bus
56         ``scan_clk``                        input  2381.280             scan clock
57         ``clk_n``                           input  2401.440             source clocks
58         ``clk_w``                           input  2406.240             source clocks
59         ``clk_sys``                         input  2426.400             fabric clock
60         ``rpt_ready``                       input  2446.080             report bus
61         ``rpt_valid``                       output 2450.880             report bus
62 to 125  ``rpt_data[0]`` to ``rpt_data[63]`` output 2455.680 to 2758.080 report bus
126        ``sys_narrow``                      input  2778.240             mode select
127        ``sys_smp_narrow``                  input  2783.040             mode select
128        ``sys_narrow_ack``                  output 2787.840             mode select
129 to 146 ``scan_out[0]`` to ``scan_out[17]`` output 2808.000 to 2889.600 chain outputs
========== =================================== ====== ==================== =============================


Sample bus
==========

A beat is transferred in every ``clk_dsp`` cycle with ``smp_valid`` high
while the input is open. The input is open when the sample side is out of
reset, no mode change has closed it, and ``sys_smp_narrow`` equals
``sys_narrow_ack``. Beats at other times are ignored without trace.

=============== ========== =========================================================
Beat            Bits       Field
=============== ========== =========================================================
any             [31:30]    kind: 0 sample, 1 configuration, 2 and 3 ignored
sample          [29]       reserved, 0
sample          [28:24]    channel
sample          [23:12]    reserved, 0
sample          [11:6]     I, signed
sample          [5:0]      Q, signed
configuration   [29:28]    beat index within the packet, 0 to 3
configuration   [27:0]     payload
=============== ========== =========================================================

Configuration packets
---------------------

Beat 0 of a packet carries the opcode in payload ``[27:24]`` and the slot
number in ``[23:21]``.

======= ======== ===== ======= ==========================================================
Opcode  Name     Beats Beat    Payload fields
======= ======== ===== ======= ==========================================================
1       start    3     0       ``[20:16]`` channel, ``[15:14]`` SF code (SF = 7 + code)
                       1       ``[27:16]`` window offset in samples (below 4 taken as 4),
                               ``[15:0]`` initial fraction, units of 2^-16 sample
                       2       ``[21:0]`` rate ratio, unsigned Q2.20, 1.0 to below 3.0
2       stop     1     0       slot only
3       gains    1     0       ``[7:4]`` kp, ``[3:0]`` ki, for every slot; slot ignored
======= ======== ===== ======= ==========================================================

Payload bits that the table does not list are ignored.

A beat with index 0 begins a new packet and discards any unfinished one. A
beat with index ``i > 0`` is taken only if it directly follows beat ``i-1``
of the same packet among the configuration beats. Otherwise it and the
unfinished packet are discarded. Sample beats may come between the beats
of a packet. A beat 0 with an opcode other than 1, 2 or 3 is discarded. Beats of kind 2
and 3 are ignored and do not break a packet. The window offset must be
below ``2560 - 2^(SF+1) - 8``, otherwise the packet's reports are
undefined. A
rate ratio outside 0x100000 to 0x2FFFFF is clamped into that range. A packet
acts in the cycle after its last beat is captured. A lane sees commands and
samples in the order of their beats, so a sample beat that follows a start
reaches the new packet, and one that follows a stop does not.

A start for a slot whose busy bit is set, or any start while a mode change
is requested, is refused and gives an event report. While a change is
requested the reason is 2, even for a busy slot. A stop for an idle slot
does nothing, nor does a further stop for a slot whose first stop has not
yet taken effect or whose last symbol has not yet been served. A stop removes
the slot from steering at once, so a sample beat in the cycle after the
stop's beat is no longer given to the slot.

A stop that takes effect at once and discards the current symbol
(specification, Slot life cycle), such as a stop that directly follows a
start, leaves the slot busy for 10 ``clk_dsp`` cycles after the stop acts.
A start for the slot that acts in those cycles is refused with reason 1, and
one that acts 11 or more cycles after the stop is taken.


Reports
=======

Each report is 64 bits. ``rpt_data[31:0]`` is word 0 and ``rpt_data[63:32]``
is word 1. A report is transferred in each ``clk_sys`` cycle where
``rpt_valid`` and ``rpt_ready`` are both high. ``rpt_data`` is stable while
``rpt_valid`` is high and ``rpt_ready`` low. With reports waiting in the
FIFO and ``rpt_ready`` held high, one report is transferred every five
``clk_sys`` cycles.

Symbol report (kind 0)
----------------------

====== ======== ================================================================
Word   Bits     Field
====== ======== ================================================================
0      [31:30]  kind, 0
0      [29:27]  slot number
0      [26:25]  SF code
0      [24]     overrun: a sample of this symbol may have been overwritten
                before it was read (specification, Report formatter), so
                the peak bin and word 1 are not valid
0      [23:20]  reports of this lane dropped since its previous queued report,
                saturating at 15
0      [19:10]  symbol number in the packet, modulo 1,024
0      [9:0]    peak bin
1      [31:20]  timing discriminator ``e``, signed, -1024 to 1024
1      [19:0]   ``E_peak >> (2 * FFT_WIDTH - 20)``
====== ======== ================================================================

Event report (kind 1)
---------------------

An event report tells the controller that a start was refused, which
start it was, and how many later refusals could not be queued.

====== ======== ================================================================
Word   Bits     Field
====== ======== ================================================================
0      [31:30]  kind, 1
0      [29:27]  slot number of the refused start
0      [26:25]  reason: 1 slot busy, 2 mode change requested
0      [24:20]  channel of the refused start
0      [19:18]  SF code of the refused start
0      [17:14]  refusals dropped after this one because the event queue was
                full, saturating at 15
0      [13:0]   0
1      [31:0]   0
====== ======== ================================================================

The channel and SF code are the ones in beat 0 of the refused start packet
(payload ``[20:16]`` and ``[15:14]``). Release 1.0 sets word 0 ``[24:0]``
to 0 and gives no report at all for a refusal that finds the queue full.

Order
-----

The reports of one slot leave in symbol order. Reports of one lane leave in
the order the lane queued them. The order between lanes, and between a
lane and the event reports, is free: it follows the merge's round robin and
the lanes' timing. An event report leaves after every report that was already in the report
FIFO when its start beat was decoded. Its order against reports still in a
lane or in the merge is free. Event reports leave in the order of their
refusals.

The top queues up to eight event reports (``clk_dsp``, sample side). A
refusal that finds the queue full gives no report of its own. It is
counted instead in the newest queued report, the one of the last refusal
that was queued, whose count saturates at 15. That report is never at the
head of a full queue, so it always leaves after every drop that it
counts. For example, with the event queue empty, the FIFO full and
``rpt_ready`` held low throughout, eleven refusals give eight reports, and
the eighth carries a count of 3, even if no refusal follows once the reports
drain.

Where a refusal meets a queue operation in one ``clk_dsp`` cycle, the
outcome is exact:

=============================================== ==============================================
Case                                            Outcome
=============================================== ==============================================
refusal, queue not full                         queued with a count of 0
refusal, queue full                             newest entry's count plus 1, up to 15
refusal, queue full, head popped in that cycle  dropped and counted as above, since fullness
                                                is judged before the pop, which leaves seven
                                                entries
refusal and pop, queue neither full nor empty   both take effect
refusal into an empty queue                     the report can be granted from the next cycle
two refusals in one cycle, or in adjacent ones  cannot happen, because a start takes three
                                                beats
``rst_dsp_n`` or ``rst_sys_n`` asserted         queue emptied with its counts, and a refusal
                                                in that cycle is lost
=============================================== ==============================================

A reset of the sample side therefore loses the drops counted in queued
reports together with those reports, as it loses every report not yet
read.


Mode select
===========

``sys_narrow`` requests a mode and ``sys_narrow_ack`` shows the mode in
force, both on ``clk_sys``. After ``rst_sys_n`` the block is in wide mode
with ``sys_narrow_ack`` low.

1. The controller changes ``sys_narrow``. Within one ``clk_sys`` cycle and
   four ``clk_dsp`` cycles, every start is refused with an event report of reason 2,
   or counted in the newest queued report while eight are queued.
   Samples and stops still pass.
2. Once every slot is idle, the block closes its sample input, switches
   ``clk_dsp`` and changes ``sys_narrow_ack`` to equal ``sys_narrow``.
   Beats that arrive after the input has closed, starts included, are
   ignored without an event report.
3. The controller moves its ``smp_*`` launch to the new clock and then sets
   ``sys_smp_narrow`` equal to ``sys_narrow_ack``. The input opens within
   one ``clk_sys`` cycle and four ``clk_dsp`` cycles after that.

If ``sys_narrow`` returns to ``sys_narrow_ack`` before ``sys_narrow_ack``
has moved, nothing changes. ``sys_narrow_ack`` keeps its value, ``clk_dsp``
ends on the source in force, and starts are taken again within 7
``clk_sys`` cycles, 9 cycles of the source in force and 6 cycles of the
other source after the return. At nominal periods that is 426.5 ns in wide
mode and 504.6 ns in narrow mode. Until then starts are refused as in step
1, or ignored while the input is closed. The value of ``sys_narrow`` on the
``clk_sys`` edge at which ``sys_narrow_ack`` would move decides, so a
return launched on that edge is too late and asks for a change back. If
``sys_narrow`` changes again before that edge, the request stands.

Both ``clk_w`` and ``clk_n`` must run throughout a change. Reports keep
flowing on ``clk_sys``.

How long a change takes depends on the slots. Counted from the later of the
change of ``sys_narrow`` and the moment every slot is idle,
``sys_narrow_ack`` follows within the bounds below. The ports do not show
that moment, but it can be bounded for each slot. A slot is idle at the
latest when its packet's last report first shows on ``rpt_data`` with
``rpt_valid`` high. After a stop that takes effect at once and discards the
current symbol, the slot is idle at the end of the busy time given in
Configuration packets, if that comes later. If the last report was
dropped, the next report of its lane, which counts the drop, takes its
place. A request that comes
less than 3 ``clk_sys`` cycles and 3 cycles of the source in use after the
previous acknowledge, or less than 3 ``clk_sys`` cycles after starts are
taken again following a withdrawal, first waits for that handshake to
clear, so it gets the longer bound.

================== ================================ ==================
Change             Bound                            At nominal periods
================== ================================ ==================
wide to narrow     7 clk_sys, 7 clk_w and 3 clk_n   304.9 ns
narrow to wide     7 clk_sys, 7 clk_n and 3 clk_w   409.1 ns
to narrow, at once 10 clk_sys, 10 clk_w and 3 clk_n 391.0 ns
to wide, at once   10 clk_sys, 10 clk_n and 3 clk_w 573.3 ns
================== ================================ ==================

The bound follows the handshake through its synchronizers, each level
arriving just after an edge. Mode control takes the request on a
``clk_sys`` edge (1). The sample side sees it through two stages, and its
refusal and closed registers follow (4 cycles of the source in use). Mode
control sees the close through two stages and flips its selection (3
``clk_sys``). The old source drops its enable after two stages (3 of the
old source), the new one raises its own once it has seen that through two
stages (3 of the new source), and mode control sees the new enable through
two stages and moves ``sys_narrow_ack`` (3 ``clk_sys``). Right after a
change, the request also waits while the sample side's refusal, its close
and mode control's copy of it fall, which adds 3 ``clk_sys`` cycles and 3
cycles of the source in use.

The time until starts are taken again after a withdrawal follows the same
handshake. A return that mode control sees before it flips its selection
only drops the request (1 ``clk_sys``), after which the sample side's
refusal and close fall (3 of the source in force). The longest case is a
return launched on the edge at which the selection flips. The switch then
completes as above (3 of the source in force, 3 of the other source and 3
``clk_sys``), the selection flips back and the switch returns (3 of the
other source, 3 of the source in force and 3 ``clk_sys``), mode control
drops the request on the next edge (1 ``clk_sys``), and the refusal and
close fall (3 of the source in force). A request made again while the
switch returns finds the input still closed, so mode control only waits
for the switch and then switches forward again. That takes at most 6
``clk_sys`` cycles and 6 cycles of each source. At nominal periods that is
380.4 ns, inside the at-once bounds, but it counts 6 ``clk_n`` cycles where
the bound to narrow mode counts 3.


Resets
======

=============== ========================================================================
Reset           Effect seen at the ports
=============== ========================================================================
``rst_sys_n``   Everything is reset. ``rpt_valid`` and ``sys_narrow_ack`` fall at once.
                The FIFO's reports are lost. ``rpt_data`` keeps the value it has at
                assertion until the first report after release is fetched, when word 0
                may change one ``clk_sys`` cycle before ``rpt_valid`` rises. After
                release the block is in wide mode with every slot idle, and the input
                opens once ``sys_smp_narrow`` is low.
``rst_dsp_n``   Every slot, the steering, the decoder and the FIFO are reset. Reports
                not yet read are lost. ``rpt_valid`` falls on a ``clk_sys`` edge two to
                three cycles after assertion. ``rpt_data`` keeps the value it has after
                that edge until the read side leaves reset, two ``clk_sys`` edges after
                release. ``sys_narrow_ack`` and the mode are kept. A mode change in
                progress completes with the sample side held in reset.
=============== ========================================================================

Beats during a reset, and in the three ``clk_dsp`` cycles after its
release, are ignored. After ``rst_sys_n`` is released the input opens
within 16 ``clk_sys`` cycles once ``sys_smp_narrow`` is low, because the
clock switch must settle on ``clk_w`` first. ``rpt_valid`` stays low during a reset and for three
``clk_sys`` cycles after its release.


Where requests meet
===================

=================================================== ====================================================
Case                                                Outcome
=================================================== ====================================================
sample beat for a channel that two slots take       both slots receive the sample in the same cycle
start to a slot whose busy bit is set               refused, event report reason 1
start while a mode change is requested              refused, event report reason 2
refused start while eight event reports are queued  no report, counted in the newest queued one
start and stop for one slot in consecutive packets  the stop finds the slot busy and stops it
configuration beat while the input is closed        ignored, an unfinished packet stays unfinished
reports from four lanes ready in one cycle          one at a time, round robin; order free
report queue full in a lane                         report dropped and counted in the next one
FIFO full                                           merge waits, lanes' queues fill, then lanes drop
``rpt_ready`` low for long                          as FIFO full, no report is repeated
=================================================== ====================================================


Lane ports
==========

Every lane port but ``rst_n`` and ``scan_en`` is registered on both sides of
the boundary.

=============== ===== ==== ===================================================================
Port            Dir   Bits Use
=============== ===== ==== ===================================================================
``clk_dsp``     in    1    lane clock, ``scan_clk`` in shift
``rst_n``       in    1    reset, released by the top's ``clk_dsp`` synchronizer
``smp_valid``   in    2    sample strobe per slot
``smp_iq``      in    12   sample, I in ``[11:6]``
``cfg_valid``   in    1    configuration command
``cfg_slot``    in    1    slot of the command
``cfg_data``    in    54   command, below
``rpt_valid``   out   1    report word valid
``rpt_data``    out   32   report word, word 0 first
``rpt_ready``   in    1    permission to present report words
``stat_active`` out   2    slot busy
``scan_en``     in    1    shift enable
``scan_in``     in    4    chain inputs
``scan_out``    out   4    chain outputs
=============== ===== ==== ===================================================================

``cfg_data`` fields:

=========== =========================================================
Bits        Field
=========== =========================================================
[53:52]     command: 1 start, 2 stop, 3 gains
[51:50]     start: SF code
[49:38]     start: window offset, at least 4
[37:22]     start: initial fraction, units of 2^-16 sample
[21:0]      start: rate ratio, Q2.20, already clamped
[7:4]       gains: kp
[3:0]       gains: ki
=========== =========================================================

Word 0 of a lane report carries the slot within the lane in bit 27 and
zeros in bits ``[29:28]``, where the top writes the lane number.

The lane presents a report word (``rpt_valid`` high) only in a cycle after it
has sampled ``rpt_ready`` high. The top takes every word presented. It keeps
``rpt_ready`` low while fewer than four entries of its skid buffer are free,
which covers the two registers on each side of the boundary.
