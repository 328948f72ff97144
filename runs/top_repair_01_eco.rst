Top run repair_01: mode control repaired by ECO on release 1.1's top
====================================================================

``make repair-top`` on release 1.1's routed top (``6_final.odb`` SHA-1
``d4950554``), with the repaired RTL synthesized as release 1.1's was and
the lane of run ``lane_repair_02``. The goals in
``signoff/str_top_repair.toml`` were set before the first trial.

.. image:: top_repair_01_channels.png
   :width: 640

The picture shows the routed top with the plain squares over 50 um
outlined (``make repair-channel-picture``, Channels below).

Cones
-----

``flow/eco/cones.py --rebuild 'u_mode_control.*'`` compared the repaired
synthesis with the released netlist. Mode control keeps its 16 registers
and their names, with the one-hot ``state[0..4]``::

   renamed: _7482_ is the released u_report_fifo.write_pair[6]$_DFFE_PN0P_
   registers: 0 added, 5 changed, 1 renamed
   rebuilt: 5 registers, 12 released nets reused, 7 released cells removed

The changed registers are ``input_open``, ``select_narrow``, ``state[1]``,
``state[4]`` and ``sys_narrow_ack``. Their next-state logic came whole from
the repaired synthesis, 16 cells, and the seven released gates that then
drove nothing (``_3669_`` to ``_3672_``, ``_3750_``, ``_3761_``,
``_6336_``) were removed. The renamed register is one that synthesis merged
under another name, and it is paired by function. Release 1.1's own cones
file is unchanged by the new options (the same bytes, SHA-1 ``2322f0db``).

Route
-----

The first trial stopped at global routing. Its timing read +3.29 ns of
setup and -0.135 ns of hold, which the release alone also gives once any
one net has lost its wire: the nets that keep theirs are then estimated
with almost no load. The script now gives released nets the release's
parasitics and each rerouted net its global-route wire load, and then reads
the release's own figures::

   repair: 16 cells added, 7 removed, 30 nets routed again
   repair: slow corner at global route, setup WNS +0.280 ns, hold WNS +0.384 ns
   repair: fast corner at global route, setup WNS +4.293 ns, hold WNS +0.101 ns
   repair: detailed route (3.5 min)

Overflow lists the same two gcells as release 1.1's own route. Detailed
routing ended with no violation and no antenna violation, and no buffer or
diode was added. ``make repair-top`` took 6 minutes, and three builds gave
the same database (``6_final.odb`` SHA-1 ``8753bae7``, the GDS with this
lane ``4dea51cb``).

Sign-off
--------

``signoff run signoff/str_top_repair.toml --record`` on cores 8 to 14
(24 minutes)::

   PASS  equiv        6 of 6 items passed, 113 s
   PASS  frozen       6 of 6 items passed, 200 s
   PASS  slack        60 of 60 items passed, 279 s
   PASS  power        5 of 5 items passed, 589 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS str_top_repair: 31 passed; not applicable: rebuilt, faults, record

========================================= ================ ==================
Figure                                    release 1.2      release 1.3
========================================= ================ ==================
top run                                   ``top_lp_03``    ``top_repair_01``
lane run                                  ``lane_lp_04``   ``lane_repair_02``
cells added, removed (goal 100, 50)       (890, 0)         16, 7
cells resized, moved (goal 0, 0)          (2, 0)           0, 0
nets routed again (goal 400)              (1,251)          111
setup, wide, slow (goal +0.240 ns)        +0.727 ns        +0.727 ns
setup, narrow and shift, slow             +1.914, +1.307   +1.473, +1.249
hold, fast                                +0.093 ns        +0.093 ns
block power on the workload               88.53 mW         89.01 mW
IR drop                                   0.21%            0.21%
========================================= ================ ==================

The figures in brackets are release 1.1's ECO against release 1.0. The
worst setup and hold paths are the top's own and stay release 1.1's. The
narrow and shift figures end on paths through lane pins and move with the
lane's views. The block's power rises by 0.48 mW with the lane's 0.12 mW
four times. The figures went into ``runs/signoff.csv``.

Channels
--------

``make repair-channel-widths``::

   spine below the merge         2253.60  2553.60     0.00   827.82   299 um  (2254, 0), over 50 um
   spine above the merge         2253.60  2553.60  1655.64  2254.56    94 um  (2399, 1913), over 50 um
   north strip                      0.00  4807.20  2254.56  2484.72   229 um  (0, 2255), over 50 um
   FIGURE channel_width_max_um 299.00

The ECO keeps release 1.1's floorplan, so the miss is that of every release
and stays in ``signoff/pending``.
