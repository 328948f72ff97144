Hand-off run 4: release 1.1's views from ECO run 3
==================================================

ECO run 3 (``eco_03``) replaced the database that ``handoff_03`` held, so
``make eco-handoff`` wrote release 1.1's views again, from the ECO's
database (``6_final.odb`` ``d4950554``) and its whole sign-off run, which
passed. The sample bus's arcs in the top's Liberty views were compared with
flat timing again, on the ECO's netlist and SPEF, from an empty folder::

    make eco-handoff HANDOFF_CPUS=7
    make smp-arcs-check SMP_VIEWS=build/handoff_1_1 SMP_CHECK=build/eco/checks/smp_arcs \
        TOP_SIGNOFF=build/signoff/str_top_eco TOP_NETLIST=build/signoff/str_top_eco/layout/final.v CHECK_CPUS=7

Result
======

::

    handoff: 169 views in build/handoff_1_1, 52 checked against sign-off

=============================== ===================== ===================== =====================
Figure                          Release 1.0           Release 1.1           Release 1.1
                                (``handoff_02``)      (``handoff_03``)      (this run)
=============================== ===================== ===================== =====================
top database                    ``top_08``            ``eco_02``            ``eco_03``
top sign-off verdict            PASS                  OPEN                  PASS
files (views, logs, README)     160 (335 MB)          188 (339 MB)          188 (339 MB)
comparisons with sign-off       91                    52                    52
antenna diodes in top netlists  536                   548                   545
time                            3.0 min               5.9 min               2.9 min
=============================== ===================== ===================== =====================

The folder's README names commit ``d0df17c`` with no file that differs
from it, and gives both levels' verdicts as PASS.

Sample-bus arcs
===============

====== ======= ================== ================== ================ ================
Mode   Corner  Setup, 1.0 (ns)    Setup, 1.1 (ns)    Hold, 1.0 (ns)   Hold, 1.1 (ns)
====== ======= ================== ================== ================ ================
wide   slow    -3.046 to -2.835   -3.065 to -2.854   3.469 to 3.634   3.489 to 3.654
wide   typical -1.933 to -1.811   -1.947 to -1.825   2.205 to 2.300   2.220 to 2.315
wide   fast    -1.317 to -1.261   -1.328 to -1.272   1.515 to 1.566   1.526 to 1.577
narrow slow    -3.029 to -2.818   -3.047 to -2.837   3.449 to 3.614   3.470 to 3.635
narrow typical -1.923 to -1.801   -1.937 to -1.815   2.194 to 2.289   2.209 to 2.304
narrow fast    -1.312 to -1.256   -1.322 to -1.266   1.508 to 1.559   1.520 to 1.571
====== ======= ================== ================== ================ ================

Against release 1.0 every pin of one view moves by the same amount: setup
18.8 to 18.9 ps lower and hold 20.8 to 20.9 ps higher at the slow corner,
14.2 and 15.7 ps at typical, and 10.4 and 11.5 ps at fast, in both modes.
``clk_dsp`` reaches the capture registers that much later, 3 to 4 ps later
than in ``handoff_03``. The wide window at the slow corner becomes 3.704 ns
to 11.274 ns after the ``clk_w`` edge.

``make smp-arcs-check`` agreed on all 528 comparisons in 12 minutes::

    smp_arcs_check wide slow: agree, 132 checks within 0.010 ns, largest difference +0.0003 ns
    smp_arcs_check narrow slow: agree, 132 checks within 0.010 ns, largest difference +0.0003 ns
    smp_arcs_check wide fast: agree, 132 checks within 0.010 ns, largest difference +0.0002 ns
    smp_arcs_check narrow fast: agree, 132 checks within 0.010 ns, largest difference +0.0003 ns

====== ======= ============ ============ ============ ============
Mode   Corner  Setup, flat  Setup, view  Hold, flat   Hold, view
====== ======= ============ ============ ============ ============
wide   slow    +3.415       +3.356       +0.625       +0.565
narrow slow    +18.276      +18.218      +0.625       +0.567
wide   fast    +4.355       +4.330       +0.373       +0.349
narrow fast    +19.215      +19.192      +0.373       +0.349
====== ======= ============ ============ ============ ============

Slacks are in ns, the worst of the 33 pins, at ``smp_valid`` for setup and
``smp_data[26]`` (slow) or ``smp_data[30]`` (fast) for hold. The views are
the more pessimistic by the derate credit on the shared ``clk_dsp`` trunk,
which the check takes off (``doc/integration.rst``, Sample bus in the timing models).

Not run
=======

- The typical corner's arcs against flat timing, which the check does not
  compare.
