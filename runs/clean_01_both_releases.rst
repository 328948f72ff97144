Clean run 1: make signoff of both releases from an empty build folder
=====================================================================

``make signoff`` builds release 1.0 from the checkout and then release
1.1's ECO on it. This run did so in a fresh clone with no ``build/``. The
clone had no lock folder beside it, so sign-off's ``lock`` check had
nothing to compare and says so (N/A). Release 1.0 ran at commit ``68f7505``
with the release 1.1 steps left out, on cores 8 to 14. Release 1.1's steps
of ``make signoff`` then ran in the same clone and build at commit
``7b93b18``, on cores 0 to 7, and every step ended without error after 71
minutes. The changes from ``68f7505`` to ``7b93b18`` touch only
``flow/eco/``, documents, run records and ``signoff/pending``::

    $ git clone main repo && cd repo
    $ make signoff FLOW_CPUS=8-14 STR_TOP_CPUS=8-14 ECO_SIGNOFF_STEPS=
    $ git pull
    $ for step in eco-signoff eco-flat-timing eco-clock-tree eco-switchover-sdf eco-channel-widths \
          eco-scan-shift eco-four-state eco-four-state-netlist eco-switchover; do \
          make $step STR_TOP_CPUS=0-7 CHECK_CPUS=0-7; done

The loop is the list that ``make signoff`` runs after release 1.0
(``ECO_SIGNOFF_STEPS`` in ``flow/eco/eco.mk``), in its order.

Release 1.0
===========

Every step passed, and the make ended with status 0 after 2 h 24 min on
seven cores. The lane's and the top's final databases are those of the
release, byte for byte (``6_final.odb`` SHA-1 ``2d0124fd`` for the lane and
``42cc9bba`` for the top), so release 1.0 is rebuilt exactly::

    SIGNOFF PASS str_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS str_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The project's checks gave release 1.0's figures: flat setup +0.240 ns in
wide mode at the slow corner, the clock trees met, 18 of 18 chains, the
switchover with 144 passed on RTL (4.3403 ns) and 272 passed with extracted
delays (4.2706 ns), the four-state runs with 3 passed each, a routed lane
utilization of 51.20% and a widest channel of 39.90 um.

Release 1.1
===========

The ECO started from the rebuilt release 1.0, synthesized the same patched
netlist (it differs only in the source paths of its attributes), wrote the
same ``cones.tcl`` and placed every new cell exactly as ``eco_02`` did. Its
routed database differs from ``eco_02``'s. Incremental global routing gave
108,914 route guides here against 108,966 in ``eco_02``, from the same
placement and the same eight threads, and a third run of ``make
eco-route`` in the working build gave 108,925. The detailed router then
follows different guides, and the antenna diodes land elsewhere. So the ECO
is rebuilt to the same placement and the same verdict, but not to the same
wires.

``signoff run signoff/str_top_eco.toml`` on this database::

    OPEN  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 1256 (at most 200) [open: ...]
    SIGNOFF OPEN str_top_eco (not signed off): 30 passed; open: goals; not applicable: lock, rebuilt, faults

=========================================== ========================== ==========================
Figure                                      ``eco_02``, ``checks_05``  This run
=========================================== ========================== ==========================
cells added, removed, resized, moved        890, 0, 2, 0               890, 0, 2, 0
nets routed again                           1,250                      1,256
placed cells                                11,133                     11,128
setup WNS, slow: wide, narrow, shift        +0.578, +1.798, +1.288     +0.571, +1.798, +1.239
hold WNS, sign-off, worst                   +0.098                     +0.095
flat setup WNS, slow: wide, narrow, shift   +0.578, +3.502, +1.280     +0.571, +3.502, +1.231
flat hold WNS, fast, every mode             +0.082                     +0.070
clk_dsp skew across the block, slow, fast   0.620, 0.287 ns            0.620, 0.293 ns
static IR drop                              0.21%                      0.21%
scan shift                                  18 of 18, chain 16 1,923   18 of 18, chain 16 1,923
four-state, RTL and netlists                3 passed each              3 passed each
switchover, RTL                             144 passed, 4.3403 ns      144 passed, 4.3403 ns
switchover, extracted delays                272 passed, 4.2706 and     272 passed, 4.2706 and
                                            4.3099 ns                  4.3099 ns
widest plain channel                        39.90 um                   39.90 um
=========================================== ========================== ==========================

Release 1.1's figures in the README stay those of ``eco_02`` and
``checks_05``, the database that the hand-off (``handoff_03``) holds. The
ECO's incremental global routing is the one step of ``make signoff`` that
does not repeat exactly.

A trial of the cure followed. With ``flow/eco/eco.tcl`` changed in a scratch
copy to route every net globally after the edits (``global_route`` in place
of ``-start_incremental`` and ``-end_incremental``), two runs of ``make
eco-route`` at the same time, on cores 0 to 6 and 7 to 13, gave the same
108,903 guides, the same routing and antenna rounds, and byte-identical
``6_1_fill.odb`` files (SHA-1 ``8652b344``). Sign-off's ``--only
frozen,parasitics,slack`` on one of them passed, with wide setup at the slow
corner +0.699 ns, hold +0.080 ns at the fast corner (the sample-bus path
into ``u_slot_table.lane_smp_iq[5]``) and 1,248 nets routed again. The
change is not in the checkout, since the ECO would then need its whole
sign-off run, project checks and hand-off again.

Not run
=======

- The netlist switchover without delays, the late-enable run, the strict
  antenna deck and the hand-off on this run's ECO database, none of which
  ``make signoff`` runs.
- ``signoff --release`` of either release from this build.
