ECO run 2: release 1.1 with the new cones laid out in tiles
===========================================================

Run ``eco_01`` left the ECO's goal on wide setup at the slow corner missed:
+0.055 ns against release 1.0's +0.240 ns, on a new path from
``u_report_merge.u_events.write_copy[0]`` to ``drop_count[17]``. This run
changes only how ``flow/eco/eco.tcl`` lays out the new cells in the fence,
and the goal is now met at +0.578 ns. The patch, the cones, the clock leaves,
the scan segment and the routing steps are those of ``eco_01``.

Cause
=====

Every stage of the ``eco_01`` path was a small gate driving a long wire
(``eco_cell_101``, an ``sg13g2_nand4_1``, took 1.32 ns into 57 fF). The
script laid the fenced cells along whole rows of the 300 um fence, a third
of each row filled, in the order that ``cones.tcl`` lists them. That file
lists every combinational cell first and the 103 new registers last, so each
register sat rows away from its own cone, and a cone of ten gates stretched
across the fence's width. ``drop_count[17]``'s last net ran 280 um. Repair
judged these paths on placement estimates, where they met its 0.35 ns
margin, so it sized nothing.

Fix
===

In the fence each new register now follows the cells of its own fan-in
cone, cones in the order of their first copied cell, with the register's
tie cell after it. The cells fill tiles of 60 um by four rows to a third of
each row's length, and the tiles run back and forth across the fence from
its bottom edge, so a cone and its register lie within a tile or two. The
fill density stays at a third, since half the row had kept two routing
violations in an ``eco_01`` trial. ``make eco`` used 57 tiles::

    eco: 777 cells in 57 tiles of the fence
    eco: 925 nets routed again

Over the 918 signal nets of the ECO and the event queue, the summed
half-perimeter fell from 96,726 to 85,484 um, and the nets over 100 um from
358 to 286 (both databases, by a short OpenROAD query).

A trial also repaired the new cells again after incremental global routing,
on its parasitics, with a 0.4 ns margin and the released cells
``dont_touch``. It found no violation: its estimate put the worst path at
+2.146 ns, where sign-off's ``--only frozen,parasitics,slack`` on the same
trial gave +0.529 ns, because the released nets, routed before the session,
carry no global routes there. That step was left out, and the recorded run
differs from the trial only in it.

Result
======

``signoff run signoff/str_top_eco.toml --record -j 8`` on cores 0 to 7
(25 minutes)::

    PASS  slack        60 of 60 items passed, 228 s
    PASS  frozen       5 of 5 items passed, 256 s
    PASS  equiv        6 of 6 items passed, 44 s
    OPEN  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 1250 (at most 200) [open: ...]
    SIGNOFF OPEN str_top_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

The worst setup paths in wide mode at the slow corner are the released
arbitration paths again, from ``read_index[0]`` to ``word_data[29]``,
``[22]``, ``[9]``, ``[6]`` and ``[18]``, at +0.5776, +0.5957, +0.6505,
+0.7800 and +0.7918 ns. Each is better than in release 1.0 (+0.2404 ns for
``word_data[29]``), because of the two released gates sized up in place.
The worst new endpoint is ``entry_start[13]`` from ``read_copy[2]``, at
+1.323 ns, and the ``drop_count`` paths are above that.

The nets goal stays missed. Its bound of 200 came from a trial that had left
the new nets unrouted (``eco_01``), and ``nets_rerouted`` counts every new
net as well as every released net whose wires changed. A comparison of the
DEFs that the ``frozen`` check wrote gives 890 new nets and 362 released
nets that changed, 30 of them with a new pin. No route of this patch can
meet the bound, and the goal is not raised. It stands in
``signoff/pending``, so this run is OPEN and ``--release`` was not run.

========================================= ================ ================ ================
Figure                                    Release 1.0      Release 1.1      Release 1.1
                                          (``top_08``)     (``eco_01``)     (``eco_02``)
========================================= ================ ================ ================
cells added, removed, resized, moved      (start)          890, 0, 2, 0     890, 0, 2, 0
nets routed again                                          1,208            1,250
placed cells                              10,231           11,125           11,133
cell area                                 227,350 um2      241,023 um2      241,067 um2
wire length                               956,149 um       1,066,650 um     1,052,151 um
setup WNS, slow: wide, narrow, shift      +0.240, +1.798,  +0.055, +1.778,  +0.578, +1.798,
                                          +1.393 ns        +1.188 ns        +1.288 ns
worst new path, wide, slow                                 +0.055 ns        +1.323 ns
setup WNS, typical and fast, wide         +3.691, +4.275   +3.616, +4.270   +3.882, +4.272
hold WNS, slow, typical, fast             +0.389, +0.222,  +0.386, +0.222,  +0.382, +0.222,
                                          +0.096 ns        +0.096 ns        +0.098 ns
static IR drop                            0.16% (1.95 mV)  0.23% (2.76 mV)  0.21% (2.52 mV)
power, workload                           142.80 mW        143.78 mW        143.77 mW
equivalence, registers proved                              2,098            2,098
coverage, lines and branches                               94.7%, 92.1%     94.7%, 92.1%
mutants caught, all and control                            29/30, 16/20     29/30, 16/20
DRC, LVS                                  clean            clean            clean
run time                                  top flow 20 min  ECO 12 min,      ECO 13 min,
                                                           sign-off 23 min  sign-off 25 min
========================================= ================ ================ ================

Setup and hold in every mode and corner, sign-off's extracted figures in ns,
release 1.0 from its sign-off run of ``top_08`` and release 1.1 from this
run:

====== ======= ============ ============ ============ ============
Mode   Corner  Setup, 1.0   Setup, 1.1   Hold, 1.0    Hold, 1.1
====== ======= ============ ============ ============ ============
wide   slow    +0.240       +0.578       +0.389       +0.382
wide   typical +3.691       +3.882       +0.222       +0.222
wide   fast    +4.275       +4.272       +0.096       +0.098
narrow slow    +1.798       +1.798       +0.389       +0.382
narrow typical +4.136       +4.136       +0.222       +0.222
narrow fast    +5.471       +5.471       +0.096       +0.098
shift  slow    +1.393       +1.288       +0.350       +0.352
shift  typical +4.046       +3.981       +0.198       +0.199
shift  fast    +5.603       +5.564       +0.096       +0.098
====== ======= ============ ============ ============ ============

Shift mode lost 0.105 ns at the slow corner on its worst path, the
recovery of ``rst_sys_n`` through the released buffer chain to
``g_lane[2].u_skid.count[3]``. The new registers on that reset tree load
its buffers more (``place4629`` drives 306 fF against 280 fF, ``place4621``
147 fF against 137 fF), and the arrival is 0.101 ns later.

Antenna repair took two rounds after the first detailed route (seven nets,
then one), and the last check found none. Detailed routing ended with 0
violations each time.

Not done in this run: ``signoff --release`` on release 1.1, which cannot
pass with the nets goal open. Run ``clean_01`` later built the ECO again
from an empty build folder, to the same placement but other wires.

.. image:: eco_02_spine.png
   :width: 400

The spine around the merge region, with the ECO's new cells in purple. The
tiles show as columns in the fence above the merge region. The purple row
higher up, in the slot table, holds new cells beside released drivers: four
of the slot table's new event registers, load buffers and clock leaves.
