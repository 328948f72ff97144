ECO run 3: release 1.1 on a repeatable route
============================================

Run ``clean_01`` found that the ECO did not repeat: from one placement,
incremental global routing gave 108,914, 108,925 and 108,966 route guides at
eight threads, so ``make signoff`` did not rebuild the database of
``eco_02``. This run makes the ECO repeat exactly and signs it off. It
changes two things in ``flow/eco/eco.tcl`` (commits ``551970e`` and
``7e91bd6``) and nothing in the patch, the cones or the placement rules.

Cause
=====

1. Global routing now runs once, after every edit, over every net, in place
   of ``global_route -start_incremental`` before the edits and
   ``-end_incremental`` after them, the cure that ``clean_01`` tried.
2. That alone did not repeat. Two builds of ``make eco`` from empty ECO
   folders, one in the working checkout and one in a second clone in another
   folder, gave other databases (SHA-1 ``d28fc1fc`` and ``0a637d6b``), with
   108,938 and 108,948 guides, and antenna repair found six nets in one and
   five in the other. Four sessions of the ECO script, stopped after global
   routing, showed where. Two from one checkout, and one at one thread, gave
   guides of the same shapes, but 18 and 77 nets named
   ``eco_fanout_net_*`` held other guides under the same name. The session
   from the other clone differed in the shapes of 318 nets. The script split
   fanout over eight loads net by net in the order of ``lsort -unique`` on
   the nets' odb handles, whose text holds the object's address, so the
   order followed the memory layout: the buffers took other names and were
   created in another order, and global routing saw the nets in another
   order. The two trial runs of ``clean_01`` ran from one checkout, which
   hid this.
3. The nets are now split in the order of their names. Four sessions again
   (two from one checkout, one from the other clone, one at one thread)
   wrote identical guide files (SHA-1 ``4540b85c``).

Whether the incremental mode would also repeat with the second change was
not tried.

Repeat
======

``make eco`` twice from release 1.0's database (``6_final.odb``, SHA-1
``42cc9bba``), each from an empty ECO folder at eight threads: one in the
working checkout on cores 0 to 3, started 02:32, and one in a second clone
in another folder on cores 4 to 7, started 02:45, while the first was still
routing. Both took 16 to 17 minutes, with synthesis:

=================================== ================ ================
File                                First build      Second build
=================================== ================ ================
``6_1_fill.odb``, ``6_final.odb``   ``d4950554``     ``d4950554``
``6_final.v``                       ``30c34e46``     ``30c34e46``
``6_final.sdc``                     ``b2b13b6b``     ``b2b13b6b``
``6_final.gds``                     ``93ac6fb8``     ``64902648``
``6_final.gds``, dates cleared      ``afd6d259``     ``afd6d259``
=================================== ================ ================

The two GDS files differ only in the dates of the library's and the 351
cells' header records: with those cleared, their 9,795,798 records hash
alike (a short Python reading of the records). Both builds logged 108,966
guides, one round of antenna repair (five nets, nine diodes) and a clean
second check.

The nets bound
==============

Before this run's whole sign-off, the ``nets_rerouted`` bound was taken
again from the trial of ``clean_01``, the whole global route in a scratch
copy (``6_1_fill.odb`` ``8652b344``), whose sign-off figure was 1,248:

- the new nets of the patched netlist, exactly: 890 (10,782 nets in the
  trial's DEF against 9,892 in release 1.0's, none removed);
- the released nets whose wires that trial changed: 1,248 less 890, 358,
  29 of them with a new pin, with a fifth of room: 358 x 1.2 = 429.6,
  taken as 430.

The bound is 1,320 (``signoff/str_top_eco.toml``, commit ``de39a4f``). The
first bound, 200, came from ``eco_01``'s trial, which had left the new nets
without wires, so it counted 164 released nets with a fifth of room. That
trial predates the change to the naming order, so this run's wires differ
from it: by the same DEF comparison as below, the trial changed 359 released
nets and this run 362, 341 of them in both, and 208 released nets have other
wires in the two. The bound was not changed after the run. ``eco_01``'s and
``eco_02``'s misses stand in their records.

Result
======

``signoff run signoff/str_top_eco.toml --record`` on cores 0 to 7 (24
minutes), after a first whole run that failed only on the pending row of
the nets goal, which the goal now met (``nothing fails under the pending
row``); the row went, and the run was repeated::

    PASS  frozen       5 of 5 items passed, 215 s
    PASS  equiv        6 of 6 items passed, 131 s
    PASS  slack        60 of 60 items passed, 374 s
    PASS  drc          3 of 3 items passed, 1388 s
    PASS  mutants      2 of 2 items passed, 1441 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS str_top_eco: 31 passed; not applicable: rebuilt, faults, record

========================================= ================ ================ ================
Figure                                    Release 1.0      Release 1.1      Release 1.1
                                          (``top_08``)     (``eco_02``)     (this run)
========================================= ================ ================ ================
cells added, removed, resized, moved      (start)          890, 0, 2, 0     890, 0, 2, 0
nets routed again (bound)                                  1,250 (200)      1,251 (1,320)
placed cells                              10,231           11,133           11,130
antenna diodes added                                       12 (two rounds)  9 (one round)
cell area                                 227,350 um2      241,067 um2      241,050 um2
wire length                               956,149 um       1,052,151 um     1,052,296 um
setup WNS, slow: wide, narrow, shift      +0.240, +1.798,  +0.578, +1.798,  +0.727, +1.798,
                                          +1.393 ns        +1.288 ns        +1.309 ns
worst new endpoint, wide, slow                             +1.323 ns        +1.097 ns
hold WNS, wide: slow, typical, fast       +0.389, +0.222,  +0.382, +0.222,  +0.388, +0.222,
                                          +0.096 ns        +0.098 ns        +0.093 ns
static IR drop                            0.16% (1.95 mV)  0.21% (2.52 mV)  0.21% (2.52 mV)
power, workload                           142.80 mW        143.77 mW        143.77 mW
equivalence, registers proved                              2,098            2,098
coverage, lines and branches                               94.7%, 92.1%     94.7%, 92.1%
mutants caught, all and control                            29/30, 16/20     29/30, 16/20
DRC, LVS                                  clean            clean            clean
========================================= ================ ================ ================

Setup and hold in every mode and corner, sign-off's extracted figures in ns:

====== ======= ============ ============ ============ ============ ============ ============
Mode   Corner  Setup, 1.0   Setup,       Setup, this  Hold, 1.0    Hold,        Hold, this
                            ``eco_02``   run                       ``eco_02``   run
====== ======= ============ ============ ============ ============ ============ ============
wide   slow    +0.240       +0.578       +0.727       +0.389       +0.382       +0.388
wide   typical +3.691       +3.882       +3.905       +0.222       +0.222       +0.222
wide   fast    +4.275       +4.272       +4.273       +0.096       +0.098       +0.093
narrow slow    +1.798       +1.798       +1.798       +0.389       +0.382       +0.388
narrow typical +4.136       +4.136       +4.136       +0.222       +0.222       +0.222
narrow fast    +5.471       +5.471       +5.471       +0.096       +0.098       +0.093
shift  slow    +1.393       +1.288       +1.309       +0.350       +0.352       +0.350
shift  typical +4.046       +3.981       +3.997       +0.198       +0.199       +0.199
shift  fast    +5.603       +5.564       +5.576       +0.096       +0.098       +0.093
====== ======= ============ ============ ============ ============ ============ ============

The worst setup paths in wide mode at the slow corner are again the
released arbitration paths from ``u_report_merge.u_events.read_index[0]``
to ``word_data[29]``, ``[22]``, ``[9]``, ``[6]`` and ``[18]``, at +0.727,
+0.745, +0.804, +0.927 and +0.956 ns. The worst new endpoint is
``entry_start[13]`` from ``read_copy[2]`` at +1.097 ns. The worst hold at
the fast corner is the scan path into ``u_slot_table.lane_smp_iq[5]``
(``SCD``, from ``g_command[1].data[23]``) at +0.093 ns, where ``eco_02``
had +0.098 ns and ``clean_01``'s trial +0.080 ns.

Against ``eco_02``
==================

From the DEFs that the ``frozen`` checks of both runs wrote, compared as
sets of wire segments:

- Of release 1.0's 9,892 nets, 362 have other wires than in release 1.0
  here and 361 in ``eco_02``; 337 changed in both runs, 25 only here and 24
  only in ``eco_02``. Sign-off's figures (1,251 and 1,250, less the 890 new
  nets) count one fewer in each, and 30 of them have a new pin in both.
- 220 released nets have other wires here than in ``eco_02``, 18 of them
  clock nets of ``clk_dsp`` (leaf nets near the fence and ``clk_dsp_top``
  itself).
- Of the 890 new nets, all with the same names in both runs, 266 have the
  same wires.
- Antenna repair took one round here (five nets, nine diodes) and two in
  ``eco_02`` (seven nets and eleven diodes, then one and one).

.. image:: eco_03_spine.png
   :width: 400

The spine around the merge region, with the ECO's new cells in purple, as
in ``eco_02``: the tiles in the fence above the merge region, and the row in
the slot table with new cells beside released drivers.
