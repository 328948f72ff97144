Antenna run 1: the strict deck on the routed top
================================================

Sign-off's antenna check reads the lane as its abstract, which carries no
antenna values, so a net that crosses a lane's edge is judged only in the
GDS. The kit's deck passes most such nets, because it takes a driver that
only a higher metal joins as the gate's diode. ``make antenna-strict``
(``scripts/antenna/strict.sh``) runs a copy of the kit's deck that holds
every net to Ant.b and counts a layer only while no diffusion is joined up
to it. The deck and the script are described in ``doc/verification.rst``
(Antennas across the lane edge).

Results
=======

=================================== ========================= ============= ==========
GDS                                 Command                   Items         Time
=================================== ========================= ============= ==========
top run 7 (clean ``make signoff``   the deck by hand, one     0 in every    23 min
at ``31801e1``)                     thread                    category
top run 8 (``2b87cbb``, the top of  ``make antenna-strict``,  0             22 min
the clean run at ``f608db8``)       one thread
=================================== ========================= ============= ==========

.. code-block:: text

   strict deck on .../str_top/results/ihp-sg13g2/str_top/base/6_final.gds (str_top), 1 threads
   klayout took 1339 s
   PASS strict deck: 0 items, 0 failing (Ant.b ratios up to 220 stand)

The top's flow puts an ``sg13g2_antennanp`` beside each lane input and each
gate that a lane output drives, so nothing was left to fix in the flow.

Bad input
=========

``make antenna-strict-bad`` runs the same script on three small layouts
built from kit cells at run time. The strict deck flags an inverter input
on 400 um of Metal2 whose driver joins only through Metal3 (24 items,
ratio 331.8), which the kit's deck passes, and passes the same nets with an
``sg13g2_antennanp`` on the wire. A ratio of 209.4 is listed without
failing. The target takes 11 s.
