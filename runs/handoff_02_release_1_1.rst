Hand-off run 2: release 1.1
===========================

Release 1.1 is an ECO of the top alone, so its hand-off is release 1.0's
with the top taken from the ECO's database and its whole sign-off run
(``eco_01``) and the lane left as it was (lane run 14). ``make handoff`` had
release 1.0's folders written into ``scripts/handoff/collect.py``. They are
now parameters of the target, with release 1.0's as defaults, and ``make
eco-handoff`` sets them for release 1.1:

=========================== ========================================== ==============================================
Variable                    Release 1.0 (``make handoff``)             Release 1.1 (``make eco-handoff``)
=========================== ========================================== ==============================================
``HANDOFF``                 ``build/handoff``                          ``build/handoff_1_1``
``HANDOFF_TOP``             ``build/str_top/results/.../base``         ``build/eco/flow/results/.../eco``
``HANDOFF_TOP_SIGNOFF``     ``build/signoff/str_top``                  ``build/signoff/str_top_eco``
``HANDOFF_SOURCES``         the checkout                               ``build/eco/src`` (patched RTL and cases)
``HANDOFF_RELEASE``         1.0                                        1.1
``HANDOFF_COMMIT``          ``HEAD``                                   ``HEAD``
=========================== ========================================== ==============================================

The top's SPEF folder follows ``HANDOFF_TOP_SIGNOFF``. The switchover test
takes the release's RTL and cases from ``HANDOFF_SOURCES`` into the same
places in ``switchover/``, so ``designs/str_top.json`` still lists them, and
the README gives the command with ``--release 1.1``. The README now names
the release, the top's and lane's databases and both sign-off folders. It
also lists the files of the hand-off that differ from the stated commit,
rather than saying only that the tree had changes.

Both targets ran on cores 12 to 14 after sign-off of ``eco_01`` had written
its report::

    make eco-handoff HANDOFF_CPUS=12-14
    make smp-arcs-check SMP_VIEWS=build/handoff_1_1 SMP_CHECK=build/eco/checks/smp_arcs \
        TOP_SIGNOFF=build/signoff/str_top_eco TOP_NETLIST=build/signoff/str_top_eco/layout/final.v CHECK_CPUS=12-14
    make handoff HANDOFF_CPUS=12-14

Result
======

::

    handoff: 169 views in build/handoff_1_1, 52 checked against sign-off
    handoff: 141 views in build/handoff, 91 checked against sign-off

=============================== ===================== =====================
Figure                          Release 1.0           Release 1.1
=============================== ===================== =====================
folder                          ``build/handoff``     ``build/handoff_1_1``
top sign-off                    ``top_08``, PASS      ``eco_01``, FAIL
files (views, logs, README)     160 (335 MB)          188 (340 MB)
comparisons with sign-off       91                    52
antenna diodes in top netlists  536                   540
time                            3.0 min               3.1 min
=============================== ===================== =====================

The 28 extra files of release 1.1 are the cases that the patched model
writes. Release 1.1's sign-off verdict is FAIL on two of the ECO's own goals
(nets routed again and wide setup at the slow corner, run ``eco_01``), and
its README says so in the verdict table. Every other check of that run
passed.

Release 1.1's 52 comparisons are the top's database and GDS, the lane's GDS,
LEF and three Liberty views, the three mode SDCs and the 38 patched RTL
files against the ECO's sign-off, and the lane's GDS and three mode SDCs
against the lane's. Release 1.0 has 39 more, because the lane's sign-off read
the checkout's RTL and the top's read ``designs/str_top.json``. Release
1.1 hands over the patched RTL, and the ECO's sign-off read
``designs/str_top_eco.json``, so those are not compared.

Between the two folders, 111 files are the same. The top's LEF and pin order
are among them, since the ECO keeps the outline, ports and pins. The top's
GDS, netlists, SPEF and all nine Liberty views differ, as do the resolved
top SDCs, whose port delays now hang on other reference registers, since
the ECO's new registers moved the mean clock arrival. The sample bus's
delays in wide and narrow mode, for example, count from
``u_report_merge.g_lane[3].u_skid.g_entry[0].word[25]`` instead of
``u_slot_table.lane_smp_iq[4]``. The four patched RTL files and three case files
differ in ``switchover/``.

The rerun of release 1.0 wrote the same nine Liberty views as run
``views_01``, byte for byte. Against the folder of the first hand-off run it
differs only in the six wide and narrow views, which now carry the
sample-bus arcs, their six logs, the README, and the two switchover scripts
that differ from the commit and are named in the README.

Sample-bus arcs
===============

====== ======= ================== ================== ================ ================
Mode   Corner  Setup, 1.0 (ns)    Setup, 1.1 (ns)    Hold, 1.0 (ns)   Hold, 1.1 (ns)
====== ======= ================== ================== ================ ================
wide   slow    -3.046 to -2.835   -3.062 to -2.851   3.469 to 3.634   3.486 to 3.651
wide   fast    -1.317 to -1.261   -1.327 to -1.271   1.515 to 1.566   1.525 to 1.576
narrow slow    -3.029 to -2.818   -3.044 to -2.833   3.449 to 3.614   3.466 to 3.631
narrow fast    -1.312 to -1.256   -1.321 to -1.265   1.508 to 1.559   1.519 to 1.570
====== ======= ================== ================== ================ ================

Every pin moved by the same amount: setup by -15.4 ps and hold by +17.0 ps
at slow, -12.4 and +13.7 ps at typical, and -9.5 and +10.5 ps at fast, in
both modes. The data paths did not change. The ``clk_dsp`` latency from the
clock pins to the sample-bus capture registers rose by about 16 ps nominal
at slow, with the 5% derates giving the two figures. Where the ECO added
that latency was not traced. The shift views' arcs are
``write_timing_model``'s and are left out here.

For the controller, in wide mode at the slow corner, a sample-bus bit may
now change at its pin between 3.701 ns and 11.271 ns after the ``clk_w``
edge, against 3.684 ns and 11.255 ns in release 1.0 (same uncertainties
as the integration notes use).

Against flat timing
===================

``make smp-arcs-check`` on release 1.1's views, with the ECO's sign-off
netlist and SPEF and release 1.0's lane, agreed on all 528 comparisons::

    smp_arcs_check wide slow: agree, 132 checks within 0.010 ns, largest difference +0.0003 ns
    smp_arcs_check narrow slow: agree, 132 checks within 0.010 ns, largest difference +0.0003 ns
    smp_arcs_check wide fast: agree, 132 checks within 0.010 ns, largest difference +0.0002 ns
    smp_arcs_check narrow fast: agree, 132 checks within 0.010 ns, largest difference +0.0003 ns

====== ======= ============ ============ ============ ============ ========
Mode   Corner  Setup, flat  Setup, view  Hold, flat   Hold, view   Credit
====== ======= ============ ============ ============ ============ ========
wide   slow    +3.417       +3.358       +0.624       +0.564       0.060
narrow slow    +18.278      +18.220      +0.624       +0.566       0.058
wide   fast    +4.356       +4.331       +0.372       +0.348       0.025
narrow fast    +19.216      +19.192      +0.372       +0.349       0.024
====== ======= ============ ============ ============ ============ ========

Slacks are in ns, the worst of the 33 pins, at the same pins as in release
1.0 (setup at ``smp_valid``, hold at ``smp_data[26]`` at slow and
``smp_data[30]`` at fast). The worst flat slacks moved by at most 5 ps from
run ``views_01`` (wide fast hold, +0.377 to +0.372 ns), although the arcs
moved by 10 to 17 ps. Flat timing launches the bus from the mean ``clk_dsp``
arrival, which moved as well, about 15 ps later at slow and 6 ps at fast.
The check took 6.4 minutes from an empty ``build/eco/checks/smp_arcs``.

Not checked
===========

- The switchover test was not run from either hand-off folder. Release
  1.1's patched RTL and netlists are simulated by the project's own
  ``make eco-switchover`` targets in the checkout.
- Release 1.1's sign-off is not a pass, so the folder is not a signed-off
  release. It must be written again after the next whole sign-off run of
  ``str_top_eco``, which empties ``build/signoff/str_top_eco``.
- Both READMEs state their commit with uncommitted changes to
  ``scripts/switchover/run.sh`` and ``scripts/switchover/switchover_tb.sv``.
  The ``--release`` option that release 1.1's command needs is among them.
- The typical corner of the arcs against flat timing, the shift views and
  every other arc of the views, as in run ``views_01``.
