Hand-off run 3: release 1.1 from ECO run 2
==========================================

Run ``handoff_02`` wrote release 1.1's views from ECO run 1. ECO run 2
(``eco_02``) replaced that database, so ``make eco-handoff`` wrote
``build/handoff_1_1`` again from the ECO's new database and its whole
sign-off run, with the lane of lane run 14 as before. The targets and
scripts are those of ``handoff_02``. Both ran from commit ``7967bb5`` with
no uncommitted change, on cores 12 to 14, after ``eco_02``'s sign-off had
written its report::

    make eco-handoff HANDOFF_CPUS=12-14
    make smp-arcs-check SMP_VIEWS=build/handoff_1_1 SMP_CHECK=build/eco/checks/smp_arcs \
        TOP_SIGNOFF=build/signoff/str_top_eco TOP_NETLIST=build/signoff/str_top_eco/layout/final.v CHECK_CPUS=12-14

Result
======

::

    handoff: 169 views in build/handoff_1_1, 52 checked against sign-off

=============================== ===================== ===================== =====================
Figure                          Release 1.0           Release 1.1           Release 1.1
                                (``handoff_02``)      (``handoff_02``)      (this run)
=============================== ===================== ===================== =====================
top database                    ``top_08``            ``eco_01``            ``eco_02``
top sign-off verdict            PASS                  FAIL                  OPEN
files (views, logs, README)     160 (335 MB)          188 (340 MB)          188 (339 MB)
comparisons with sign-off       91                    52                    52
antenna diodes in top netlists  536                   540                   548
time                            3.0 min               3.1 min               5.9 min
=============================== ===================== ===================== =====================

The folder's README names commit ``7967bb5`` with no file that differs from
it, the ECO's database and both sign-off folders, and gives the top's
verdict as OPEN, with the open item in ``signoff/pending`` (the nets goal).
The run took longer than ``handoff_02`` because the ECO's project checks
shared the machine.

Sample-bus arcs
===============

====== ======= ================== ================== ================ ================
Mode   Corner  Setup, 1.0 (ns)    Setup, 1.1 (ns)    Hold, 1.0 (ns)   Hold, 1.1 (ns)
====== ======= ================== ================== ================ ================
wide   slow    -3.046 to -2.835   -3.062 to -2.851   3.469 to 3.634   3.486 to 3.651
wide   fast    -1.317 to -1.261   -1.325 to -1.269   1.515 to 1.566   1.524 to 1.575
narrow slow    -3.029 to -2.818   -3.044 to -2.833   3.449 to 3.614   3.466 to 3.631
narrow fast    -1.312 to -1.256   -1.320 to -1.264   1.508 to 1.559   1.517 to 1.568
====== ======= ================== ================== ================ ================

The slow arcs are those of ``handoff_02`` to the picosecond, and the fast
arcs moved by 1 to 2 ps towards release 1.0's. As before, every pin of one view
moves by the same amount, so the change is in the ``clk_dsp`` latency to the
capture registers and not in the data paths.

``make smp-arcs-check`` agreed on all 528 comparisons in 9.0 minutes from an
empty ``build/eco/checks/smp_arcs``::

    smp_arcs_check wide slow: agree, 132 checks within 0.010 ns, largest difference +0.0003 ns
    smp_arcs_check narrow slow: agree, 132 checks within 0.010 ns, largest difference +0.0003 ns
    smp_arcs_check wide fast: agree, 132 checks within 0.010 ns, largest difference +0.0002 ns
    smp_arcs_check narrow fast: agree, 132 checks within 0.010 ns, largest difference +0.0003 ns

====== ======= ============ ============ ============ ============
Mode   Corner  Setup, flat  Setup, view  Hold, flat   Hold, view
====== ======= ============ ============ ============ ============
wide   slow    +3.412       +3.353       +0.628       +0.568
narrow slow    +18.273      +18.215      +0.628       +0.570
wide   fast    +4.353       +4.328       +0.376       +0.351
narrow fast    +19.213      +19.189      +0.376       +0.352
====== ======= ============ ============ ============ ============

Slacks are in ns, the worst of the 33 pins, at ``smp_valid`` for setup and
``smp_data[26]`` (slow) or ``smp_data[30]`` (fast) for hold, as in both
earlier runs.

Not checked
===========

- The switchover test was not run from the hand-off folder. The project's
  ``make eco-switchover`` targets simulate the patched RTL and netlists in
  the checkout (``checks_05``).
- Release 1.1's sign-off is OPEN, so the folder is not a signed-off release.
- The typical corner of the arcs against flat timing, the shift views and
  every other arc of the views, as in run ``views_01``.
