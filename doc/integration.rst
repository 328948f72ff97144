=================
Integration notes
=================

Ventotene-STR is delivered as one hard block with four lane partitions
inside. The chip sees only the top's ports, all on the north edge against
the baseband controller. This note lists what the chip team must provide
and keep to.

Clocks
======

``clk_w`` (115.2 MHz) and ``clk_n`` (28.8 MHz) come from the two ADC chains
and are asynchronous to each other and to ``clk_sys`` (50 MHz).
``scan_clk`` (25 MHz) is used only in shift. Both ``clk_w`` and ``clk_n``
must run whenever ``sys_narrow`` differs from ``sys_narrow_ack``, because
the switch's enables fall on their own clocks. A mode change with one
source stopped waits until it runs again.

The block's sample clock ``clk_dsp`` is made inside and is not a port. The
controller launches ``smp_*`` on ``clk_w`` in wide mode and on ``clk_n`` in
narrow mode, and tells the block which one on ``sys_smp_narrow``. The
sample bus budget (``interface.rst``, Top ports) counts from the mean
arrival of ``clk_dsp`` at the capture registers, and the insertion delay of
that clock is within 0.3 ns in the two modes, so one latency figure serves
both.

Mode change
===========

The controller's sequence for a change is:

1. Set ``sys_narrow`` to the new mode. Starts are refused from then on,
   with event reports of reason 2.
2. Stop the running packets as usual, or let them end.
3. Wait for ``sys_narrow_ack`` to equal ``sys_narrow``.
4. Launch ``smp_*`` on the new clock and set ``sys_smp_narrow`` to the new
   mode. The input opens about three ``clk_dsp`` cycles later.

Reports keep flowing on ``clk_sys`` throughout.

Resets
======

Both resets are asynchronous and must be held for at least 250 ns.
``rst_sys_n`` returns the block to wide mode. ``rst_dsp_n`` clears every
slot and the report FIFO but keeps the mode. In test mode (``scan_mode``
high) the internal reset synchronizers are bypassed.

Reports
=======

The report bus is a plain valid/ready interface on ``clk_sys``. Reports are
never stalled inside the lanes: when the path is full they are dropped and
counted, and the count arrives in the lane's next report. Reports of
different slots may arrive in any order. The controller should sort them by
the slot field.

Pin order
=========

The north-edge pin order is set in ``flow/str_top/pins.tcl`` and is part of
the hand-off. ``clk_w`` and ``clk_n`` sit on adjacent pins beside the clock
switch.

Outline and clock latency
=========================

The block is 4,807.20 by 2,484.72 um, with its core from (5.28, 7.56) to
(4,801.92, 2,477.16) um. It routes up to TopMetal1 and brings its supply
on TopMetal2. At the slow corner ``clk_dsp`` reaches its sinks 3.69 to
4.44 ns after an edge at the ``clk_w`` or ``clk_n`` pin, and 1.56 to 1.90 ns
at the fast corner (run ``checks_02``). The sample-bus capture registers see
it at 4.24 ns (slow) in both modes.

The mode SDCs create ``clk_dsp`` on the switch output and also stop the
source clock there. OpenSTA then gives ``clk_dsp`` no source latency
(warning 1062), so a report of ``clk_dsp`` latency from these SDCs starts at
the switch output, 0.57 ns after the pin at the slow corner. Timing between
registers and the port budgets are not affected, since both ends move
together.

Hand-off views
==============

``make handoff`` collects, in ``build/handoff``, the top's GDS, netlist and
SPEF, its LEF and its Liberty at the slow, typical and fast corners (each
written in a session of its own), the three mode SDCs, and the same views
of the lane. The pin order is in ``flow/str_top/pins.tcl``, and the
switchover test in ``scripts/switchover``.
