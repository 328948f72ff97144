ECO run 1: release 1.1 on the released top
==========================================

Release 1.1 adds the refused start's channel, SF code and drop count to the
event report. It is built by ``make eco`` on top run 8, the routed top of
release 1.0, with lane run 14's views untouched. The patched RTL (``eco/``)
was synthesized as the release was, ``flow/eco/cones.py`` found what differs
from the released netlist, and ``flow/eco/eco.tcl`` placed, clocked,
stitched, repaired and routed only that. Six trial routes came before the
one recorded here. Each was judged by sign-off's ``frozen``, ``equiv`` and
``slack`` checks on its own (``--only``), and each fix below went into the
next trial.

What the patch is
=================

``cones.py`` simulates both netlists on 8,192 random values of the same
registers and inputs. It found 103 new registers (56 ``entry_start``, 32
``drop_count``, 4 each of ``read_copy`` and ``write_copy``, 5
``event_channel`` and 2 ``event_sf``) and 11 registers whose next state
changed, ``word_data[24:14]``, each of which differs from its released
function by exactly the pop and one head field bit. Synthesis of the patched
top names three merged registers differently from the release
(``last_grant[1:0]`` for ``source[1:0]``, and one bit of the FIFO's write
pair), and ``make eco-cones`` states those pairs, which the tool then checks.

::

    registers: 103 added, 11 changed, 3 renamed
    enable: the inverse of released net _1141_
    cells: 587 copied or inverters, 103 registers, 11 changed D pins

Trials
======

The first trial took every patched net whose values equal a released net's
from the release. It reused the merge's own arbitration nets (``grant``,
``hold`` and others) for the copies of the indices, and those nets gained
long wires to the new cells. Wide setup at the slow corner fell to
-1.043 ns, with even the unchanged ``word_data[29]`` at -0.787 ns::

    fail setup/wide/slow_1p08V_125C: -1.0429 ns (at least 0), ... to u_report_merge.word_data[22]$_DFFE_PP_/D

From the second trial on, the queue's new cones come from the patched queue
synthesized alone, so they read only ``event_valid``, the slot table's new
registers and the pop, never the arbitration. The second trial still lost
0.74 ns, because the term gate of each changed ``word_data`` bit was placed
among the queue's cells, and the released last gate then drove 84 fF. The
term gates were pinned beside their registers. In the third trial the new
cells spread over the north strip, since the global placer moves them to the
emptiest rows, and the scan segment started at ``read_index[0]``, whose Q net
begins the worst paths and grew by 15 fF. In the fourth trial a fence in
the spine above the merge region held the new cells, but the inverter that
takes the pop sat in the fence, so the released ``_1141_`` net grew to
114 fF (-0.400 ns), the released scan-enable net drove 103 new pins
(4.24 ns slew), and four new nets drove up to 15 loads, since the copied
cones skip synthesis's buffers.

Every new cell that reads a released net now sits beside that net's driver,
the scan enable and the new chain segment get a buffer of their own, and
nets over eight loads are split into groups of eight. The fifth trial passed
sign-off's slack and electrical checks with +0.075 ns (``word_data[18]``,
which the term gate lengthens by 0.18 ns). Its ``word_data[29]``, which the
ECO does not touch, had lost 36 ps to a later launch clock, because a new
clock leaf hung on the level-5 net that clocks ``read_index``. From the sixth
trial on, no new leaf hangs on a branch that clocks ``read_index``, and two
released gates on these paths are sized up in place, where the row beside
them is free: ``_3277_`` (``sg13g2_nand2_1`` to ``_2``), which drives 97 fF
after the queue's not-empty compare on every ``word_data`` path, and
``_5328_`` (``sg13g2_nor3_1`` to ``_2``), which drives ``word_data[18]``'s
37 fF wire. The script stops if a new size would overlap a cell.

The sixth trial read +0.637 ns, and its goals below were set from it. That
figure was wrong. Incremental global routing had been started at the repair
step, after the edits, so it routed only the nets changed after that point,
and the 890 new nets had no wires. The detailed router reported no
violation, and ``--only slack`` timed the new nets without parasitics. The
first whole sign-off run showed it in three checks, and each fix went into
the next route:

- ``grid``: 762,954 supply pins on no net. The released nets were
  ``dont_touch`` during repair, and ``global_connect`` left the new cells and
  the fill off VDD and VSS. The ``dont_touch`` is now lifted before fill.
- ``antenna``: ``command_data[51]`` reached a ratio of 208.29 on Metal2 at the
  new ``event_sf[1]``. Routed nets are now checked and repaired with diodes
  (one diode, then four once every net was routed). Repair before detailed
  routing found nothing and left a released clock buffer's pin without
  access (DRT-1231), so it is not done.
- ``parasitics``: 890 of 10,750 loaded nets had no parasitics. Incremental
  global routing now starts before the first edit.

With every new net routed, the fence at half of each row kept two routing
violations through 20 iterations, so it was made taller (y = 1,446 to
1,750 um) and filled to a third of each row. That route converged.

================================ ========================= =========================
Trial                            Wide setup WNS, slow      Cause of the next change
================================ ========================= =========================
1, released nets reused by value -1.043 ns                 arbitration nets loaded
2, queue cones from the queue    -0.743 ns                 term gates far away
3, global placer, whole die      -0.007 ns                 cells in the north strip,
                                                           scan head on read_index
4, fence, grid order             -0.400 ns                 pop inverter far away,
                                                           scan enable, fanout
5, cells beside their drivers    +0.075 ns                 read_index clock 36 ps late
6, gates sized up in place       +0.637 ns, new nets       grid, antenna, parasitics
                                 unrouted                  in the whole run
7, recorded (eco_01)             +0.055 ns                 new drop_count paths
================================ ========================= =========================

Goals
=====

The ECO's goals in ``signoff/str_top_eco.toml`` were set from the sixth
trial before the first whole sign-off run: at most 950 cells added (890),
none removed or moved, at most 2 resized, at most 200 nets routed again
(164), and wide setup at the slow corner no worse than release 1.0's
+0.240 ns. The ECO removes no released cell, so the ``[frozen]`` table
excepts nothing. Because that trial had left the new nets unrouted, its
164 nets counted only the released nets that changed, and its slack left out
the new paths. The goals were not raised. Two of them are missed in the
recorded run and stand in ``signoff/pending``.

Result
======

``signoff run signoff/str_top_eco.toml --record`` on the recorded route
(23 minutes, eight jobs)::

    FAIL  goals        6 of 8 items passed, 0 s
            fail nets_rerouted: 1208 (at most 200)
            fail setup_slack_wide_slow_1p08V_125C_ns: 0.054942 (at least 0.24)
    SIGNOFF FAIL str_top_eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, faults, record

Every other check passed, among them equivalence with the resynthesized
patched RTL (2,098 registers' next states proved), ``rtl``, ``frozen``,
gatesim, DRC, LVS, antennas, crossings and the function checks. The worst
setup path is now new logic: from ``write_copy[0]`` through the drop-count
decode to ``drop_count[17]``, whose new nets carry 60 to 115 fF::

    2  79.4896 0.4150 0.6462  5.2778 u_report_merge.u_events.write_copy[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    8 115.2834 0.3065 0.4999  5.7777 eco_fanout_866/X (sg13g2_buf_2)
    4  62.4981 0.9601 0.9200  6.6977 eco_cell_61/Y (sg13g2_o21ai_1)
    2  56.8067 1.1099 1.3162 10.1498 eco_cell_101/Y (sg13g2_nand4_1)

The ECO's repair judged these paths on placement estimates, where they met
its 0.35 ns margin (a rerun at 0.6 ns found nothing to repair). The next
step is to repair the new cells again after incremental global routing, on
its parasitics, and to set the fence's cells closer together. The released
``word_data`` paths are at +0.492 ns (``word_data[29]``), 0.25 ns better
than in release 1.0.

========================================= ================ ================
Figure                                    Release 1.0      Release 1.1
                                          (``top_08``)     (``eco_01``)
========================================= ================ ================
cells added, removed, resized, moved      (start)          890, 0, 2, 0
nets routed again                                          1,208
placed cells                              10,231           11,125
cell area                                 227,350 um2      241,023 um2
registers                                 1,993            2,096
setup WNS, slow: wide, narrow, shift      +0.240, +1.798,  +0.055, +1.778,
                                          +1.393 ns        +1.188 ns
worst released path, wide, slow           +0.240 ns        +0.492 ns
                                          (word_data[29])  (word_data[29])
setup WNS, typical and fast, wide         +3.691, +4.275   +3.616, +4.270
hold WNS, slow, typical, fast             +0.389, +0.222,  +0.386, +0.222,
                                          +0.096 ns        +0.096 ns
static IR drop                            0.16% (1.95 mV)  0.23% (2.76 mV)
power, workload                           142.80 mW        143.78 mW
DRC, LVS                                  clean            clean
run time                                  top flow 20 min  ECO 12 min,
                                                           sign-off 23 min
========================================= ================ ================

Not done in this run: ``signoff --release`` on release 1.1 (it cannot pass
with the two goals missed), and a ``make signoff`` of both releases from a
clean checkout.

.. image:: eco_01_spine.png
   :width: 400

The spine around the merge region, with the ECO's new cells in purple above
it.
