====
Runs
====

Every run that decided something, with its record. Timing is the placed level
at the slow corner (1.08 V, 125 C) in wide mode, with ideal clocks, 5% OCV and
the specified uncertainty, so the hold column shows misses (on the lane, its
SRAM inputs) that repair after the tree removes. Utilization counts standard
cells and macros over the core, after placement or after global routing and
its repair. Overflow is that of global routing where the run reached it, else
the share of overflowed tiles in global placement's estimate. For the lane,
the RTL column gives ``FFT_WIDTH`` and whether the lane's timing changes were
in.

================================ =========== ============= ================ === ============= ========================== ====================== ==============================================
Run                              RTL         Stage reached WNS (ns)         TNS Hold (ns)     Overflow                   DRC                    Area
================================ =========== ============= ================ === ============= ========================== ====================== ==============================================
`lane_01_first_outline`_         width 15    placement     +0.573           0   -0.590        18.8% of tiles (placement) not run                core 2,040.00 x 967.68 um, 59.6% placed
`lane_02_resized_core`_          width 15    global route  +0.472           0   -0.591        0                          not run                core 2,201.76 x 1,047.06 um, 54.3% routed
`lane_03_core_for_52`_           width 15    global route  +0.268           0   -0.584        0                          not run                core 2,260.32 x 1,069.74 um, 51.7% routed
`top_01_placement`_              top         placement     -2.972           -44 -0.417        36.9% of tiles (placement) not run                top die 4,761.12 x 2,434.74 um, stand-in lanes
`lane_04_retimed_rtl`_           retimed, 15 global route  +0.927           0   -0.596        0                          not run                core 2,260.32 x 1,069.74 um, 52.5% routed
`lane_05_fft_width_13`_          retimed, 13 global route  +1.153           0   -0.590        0                          not run                core 2,304.96 x 1,069.74 um, 49.3% routed
`lane_06_core_for_width_13`_     retimed, 13 global route  +1.174           0   -0.587        0                          not run                core 2,208.48 x 1,069.74 um, 51.6% routed
`top_02_merge_region`_           top         placement     +0.147           0   -0.510        33.5% of tiles (placement) not run                top die 4,657.44 x 2,434.74 um, stand-in lanes
`lane_07_early_sram_clock`_      retimed, 13 global route  +1.174           0   -0.587        0                          not run                core 2,208.48 x 1,069.74 um, 51.4% routed
`lane_08_chains_by_clock`_       retimed, 13 global route  +1.185           0   -0.587        0                          not run                core 2,208.48 x 1,069.74 um, 51.1% routed
`lane_09_routed`_                retimed, 13 GDS, sign-off +0.574 (signoff) 0   -0.007 (fast) 0                          router 0, deck partial core 2,208.48 x 1,069.74 um, 51.3% routed
`top_03_clock_trunk`_            top         global route  +0.030 (tree)    0   +0.150 (tree) not converged              not run                top die 4,657.44 x 2,434.74 um, lane views
`top_04_wide_spine`_             top         route         +0.493 (grt)     0   -0.030 shift  0                          router 0               top die 4,807.20 x 2,484.72 um, lane views
`top_05_routed`_                 top         GDS, sign-off +0.770 (signoff) 0   +0.091 (fast) 0                          router 0, TM2.bR 2     top die 4,807.20 x 2,484.72 um, 85.0% routed
`top_06_routed_clean`_           top         GDS, sign-off +0.824 (signoff) 0   +0.052 (fast) 0                          router 0, deck clean   top die 4,807.20 x 2,484.72 um, 85.0% routed
`lane_10_hold_after_extraction`_ retimed, 13 GDS, timing   +0.580 (signoff) 0   -0.005 (fast) 0                          router 0, not run      core 2,208.48 x 1,069.74 um, 51.3% routed
`lane_11_signed_off_but_rtl`_    retimed, 13 GDS, sign-off +1.258 (signoff) 0   +0.043 (fast) 0                          router 0, deck clean   core 2,208.48 x 1,069.74 um, 51.4% routed
`lane_12_branch_balance_trial`_  retimed, 13 route (trial) +1.177 (RCX)     0   +0.100 (fast) 0                          router 0, not run      skew 0.520 ns against 0.746, scratch only
`lane_13_gate_enable_paths`_     gates open  GDS, timing   -0.298 (signoff) n/a +0.092 (fast) 0                          router 0, not run      core 2,208.48 x 1,069.74 um, stopped in sign-off
`lane_14_clean_rebuild`_         gates open  GDS, sign-off +1.134 (signoff) 0   +0.096 (fast) 0                          router 0, deck clean   core 2,208.48 x 1,069.74 um, 51.2% routed
`top_07_clean_run_flat_hold`_    top         GDS, sign-off +0.272 (signoff) 0   +0.102 (fast) 0                          router 0, deck clean   top die 4,807.20 x 2,484.72 um, flat hold -0.024
`top_08_sample_hold_repair`_     top         GDS, sign-off +0.240 (signoff) 0   +0.096 (fast) 0                          router 0, deck clean   top die 4,807.20 x 2,484.72 um, 85.0% routed
`eco_01_release_1_1`_            release 1.1 ECO, sign-off +0.055 (signoff) 0   +0.096 (fast) 0                          router 0, deck clean   top die 4,807.20 x 2,484.72 um, 890 cells added
`eco_02_release_1_1_tiles`_      release 1.1 ECO, sign-off +0.578 (signoff) 0   +0.098 (fast) 0                          router 0, deck clean   top die 4,807.20 x 2,484.72 um, 890 cells added
`eco_03_repeatable_route`_       release 1.1 ECO, sign-off +0.727 (signoff) 0   +0.093 (fast) 0                          router 0, deck clean   top die 4,807.20 x 2,484.72 um, 890 cells added
`lane_lp_01_clock_gates`_        gates (1.2) GDS, sign-off +0.936 (signoff) 0   +0.096 (fast) 0                          router 0, deck clean   core 2,208.48 x 1,069.74 um, 49.9%, 20.30 mW
`top_lp_01_trial_lane`_          top, 1.2    GDS, sign-off +0.727 (signoff) 0   +0.093 (fast) 0                          router 0, deck clean   release 1.1 top, lane lp_01, block 91.74 mW
`lane_lp_02_make_built`_         gates (1.2) GDS, sign-off +0.936 (signoff) 0   +0.096 (fast) 0                          router 0, deck clean   make-built, SIGNOFF PASS, 20.30 mW
`top_lp_02_make_built_lane`_     top, 1.2    GDS, sign-off +0.727 (signoff) 0   +0.093 (fast) 0                          router 0, deck clean   SIGNOFF PASS, block 91.74 mW
`lane_lp_03_boundary_routes`_    gates (1.2) views         not run          -   not run       0                          router 0, not run      lp_02 with release 1.0's boundary wires (trial)
`lane_lp_04_dead_cells`_         gates (1.2) GDS, sign-off +0.391 (signoff) 0   +0.070 (fast) 0                          router 0, deck clean   release 1.2's lane, SIGNOFF PASS, 19.50 mW
`top_lp_03_lane_lp_04`_          top, 1.2    GDS, sign-off +0.727 (signoff) 0   +0.093 (fast) 0                          router 0, deck clean   release 1.2, SIGNOFF PASS, block 88.53 mW
`lane_repair_01_antenna`_        repair, 1.3 route         not run          -   not run       0                          router 0, not run      stopped on rst_n at 216.6 (Metal3, boundary net)
`lane_repair_02_routed`_         repair, 1.3 GDS, sign-off +0.907 (signoff) 0   +0.079 (fast) 0                          router 0, deck clean   release 1.3's lane, SIGNOFF PASS, 19.62 mW
`top_repair_01_eco`_             top, 1.3    ECO, sign-off +0.727 (signoff) 0   +0.093 (fast) 0                          router 0, deck clean   16 cells added, 7 removed, block 89.01 mW
`lane_count_01_routed`_          count, 1.4  GDS, sign-off +0.673 (signoff) 0   +0.116 (fast) 0                          router 0, deck clean   release 1.4's lane, SIGNOFF PASS, 19.54 mW
`top_count_01_kept`_             top, 1.4    GDS, sign-off +0.727 (signoff) 0   +0.094 (fast) 0                          router 0, deck clean   release 1.3's top kept, block 88.67 mW
================================ =========== ============= ================ === ============= ========================== ====================== ==============================================

The lane in force is that of lane run 14, built from a clean checkout by
``make signoff`` and judged by sign-off: the outline of run 6, the tree hook
of run 7 with run 13's gate-enable buffers, the scan chains of run 8 and the
wire model and branch balance that run 12 tried. It has 30,953 cells at
synthesis without ABC's buffers, and 40,127 cells after routing. The top of
release 1.0 is top run 8, on run 14's views, and release 1.1's top is ECO
run 3 on top run 8. Rows marked signoff give sign-off's
extracted figures; the other rows give placed timing, or the stage named.

Release 1.2 implements the lane again for power (specification, Release
1.2). Its measures were chosen from the analysis `power_01_lane_analysis`_ of
lane run 14, and `lane_lp_01_clock_gates`_ is its first whole trial, whose
row gives sign-off's figures and its power. `lane_lp_02_make_built`_ is the
same lane built by ``make``, signed off, and `lane_lp_02_before_after`_ sets
it against lane run 14 table by table. `lane_lp_03_boundary_routes`_ lays
release 1.0's wires on the boundary nets of that lane, a trial that stayed
out of the flow. `lane_lp_04_dead_cells`_ is the released lane: the tree hook
leaves no cell without a sink, and the antenna step counts the SRAM pins' own
metal and the top's metal on the lane inputs. `lane_lp_04_before_after`_ sets
it against lane run 14, and `top_lp_03_lane_lp_04`_ signs off release 1.1's
top with it.

Release 1.3 repairs the overrun flag in the lane and a withdrawn mode
request in the top (specification, Release 1.3). `lane_repair_01_antenna`_
is the repaired RTL through release 1.2's flow, which stopped on an antenna
violation of ``rst_n``'s port net, and `lane_repair_02_routed`_ is the
released lane, with a diode allowed on the boundary. `top_repair_01_eco`_
is the ECO on release 1.1's top, `checks_09_release_1_3`_ the project's
checks on both, and `release_1_3_signoff`_ the ``--release`` runs.

Release 1.4 stops each slot's sample count at 8,191 (specification,
Release 1.4). `lane_count_01_routed`_ is the patched RTL through release
1.2's flow, after a fix to its clock-tree step, `top_count_01_kept`_ is
release 1.3's top kept whole over that lane, `checks_10_release_1_4`_ the
project's checks on both, and `release_1_4_signoff`_ the ``--release`` runs.

From top run 3 on, the top uses the lane's own views. Its rows give the flow's
figures after the tree (run 3), the slow corner at global routing in wide mode
with the worst hold of any mode (run 4), and sign-off's extracted figures,
the worst of every mode and corner (run 5 on). Top utilization counts the
lanes and the FIFO.

.. _lane_01_first_outline: lane_01_first_outline.rst
.. _lane_02_resized_core: lane_02_resized_core.rst
.. _lane_03_core_for_52: lane_03_core_for_52.rst
.. _top_01_placement: top_01_placement.rst
.. _lane_04_retimed_rtl: lane_04_retimed_rtl.rst
.. _lane_05_fft_width_13: lane_05_fft_width_13.rst
.. _lane_06_core_for_width_13: lane_06_core_for_width_13.rst
.. _top_02_merge_region: top_02_merge_region.rst
.. _lane_07_early_sram_clock: lane_07_early_sram_clock.rst
.. _lane_08_chains_by_clock: lane_08_chains_by_clock.rst
.. _lane_09_routed: lane_09_routed.rst
.. _top_03_clock_trunk: top_03_clock_trunk.rst
.. _top_04_wide_spine: top_04_wide_spine.rst
.. _top_05_routed: top_05_routed.rst
.. _top_06_routed_clean: top_06_routed_clean.rst
.. _lane_10_hold_after_extraction: lane_10_hold_after_extraction.rst
.. _lane_11_signed_off_but_rtl: lane_11_signed_off_but_rtl.rst
.. _lane_12_branch_balance_trial: lane_12_branch_balance_trial.rst
.. _lane_13_gate_enable_paths: lane_13_gate_enable_paths.rst
.. _lane_14_clean_rebuild: lane_14_clean_rebuild.rst
.. _top_07_clean_run_flat_hold: top_07_clean_run_flat_hold.rst
.. _top_08_sample_hold_repair: top_08_sample_hold_repair.rst
.. _eco_01_release_1_1: eco_01_release_1_1.rst
.. _eco_02_release_1_1_tiles: eco_02_release_1_1_tiles.rst
.. _eco_03_repeatable_route: eco_03_repeatable_route.rst

Records of the project's own checks, which judge the routed levels rather
than build them: `checks_01_flat_timing_and_clock_tree`_,
`scan_shift_01_every_chain`_, `switchover_01`_, `switchover_02_netlist`_,
`switchover_03_sdf`_, `antenna_01_strict_deck`_, `checks_03_clean_signoff`_ and, for release 1.1,
`checks_04_release_1_1`_ (on ECO run 1), `checks_05_release_1_1`_ (on ECO run 2)
and `checks_06_release_1_1`_ (on ECO run 3), and for release 1.2
`checks_07_release_1_2`_ (release 1.1's top with lane run ``lane_lp_02``) and
`checks_08_release_1_2`_ (with lane run ``lane_lp_04``), with
`release_1_2_signoff`_ for its ``--release`` runs.
`clean_01_both_releases`_ and `clean_02_both_releases`_ run ``make signoff`` of both
releases from an empty build folder, and `clean_03_three_releases`_ and
`clean_04_three_releases`_ of all three.
`views_01_sample_bus_arcs`_ adds the sample bus's arcs to the top's Liberty
views and compares them with flat timing, `handoff_02_release_1_1`_
writes the hand-off views of both releases, and `handoff_03_release_1_1`_
and `handoff_04_release_1_1`_ write release 1.1's again from ECO runs 2 and 3.
`handoff_05_repeatable`_ writes one build's hand-off twice.

.. _checks_01_flat_timing_and_clock_tree: checks_01_flat_timing_and_clock_tree.rst
.. _scan_shift_01_every_chain: scan_shift_01_every_chain.rst
.. _switchover_01: switchover_01.rst
.. _switchover_02_netlist: switchover_02_netlist.rst
.. _switchover_03_sdf: switchover_03_sdf.rst
.. _antenna_01_strict_deck: antenna_01_strict_deck.rst
.. _checks_03_clean_signoff: checks_03_clean_signoff.rst
.. _views_01_sample_bus_arcs: views_01_sample_bus_arcs.rst
.. _handoff_02_release_1_1: handoff_02_release_1_1.rst
.. _checks_04_release_1_1: checks_04_release_1_1.rst
.. _checks_05_release_1_1: checks_05_release_1_1.rst
.. _clean_01_both_releases: clean_01_both_releases.rst
.. _handoff_03_release_1_1: handoff_03_release_1_1.rst
.. _checks_06_release_1_1: checks_06_release_1_1.rst
.. _handoff_04_release_1_1: handoff_04_release_1_1.rst
.. _clean_02_both_releases: clean_02_both_releases.rst
.. _checks_07_release_1_2: checks_07_release_1_2.rst
.. _clean_03_three_releases: clean_03_three_releases.rst
.. _lane_lp_01_clock_gates: lane_lp_01_clock_gates.rst
.. _power_01_lane_analysis: power_01_lane_analysis.rst
.. _top_lp_01_trial_lane: top_lp_01_trial_lane.rst
.. _lane_lp_02_make_built: lane_lp_02_make_built.rst
.. _top_lp_02_make_built_lane: top_lp_02_make_built_lane.rst
.. _lane_lp_02_before_after: lane_lp_02_before_after.rst
.. _lane_lp_03_boundary_routes: lane_lp_03_boundary_routes.rst
.. _lane_lp_04_dead_cells: lane_lp_04_dead_cells.rst
.. _lane_lp_04_before_after: lane_lp_04_before_after.rst
.. _top_lp_03_lane_lp_04: top_lp_03_lane_lp_04.rst
.. _checks_08_release_1_2: checks_08_release_1_2.rst
.. _release_1_2_signoff: release_1_2_signoff.rst
.. _clean_04_three_releases: clean_04_three_releases.rst
.. _handoff_05_repeatable: handoff_05_repeatable.rst
.. _lane_repair_01_antenna: lane_repair_01_antenna.rst
.. _lane_repair_02_routed: lane_repair_02_routed.rst
.. _top_repair_01_eco: top_repair_01_eco.rst
.. _checks_09_release_1_3: checks_09_release_1_3.rst
.. _release_1_3_signoff: release_1_3_signoff.rst
.. _lane_count_01_routed: lane_count_01_routed.rst
.. _top_count_01_kept: top_count_01_kept.rst
.. _checks_10_release_1_4: checks_10_release_1_4.rst
.. _release_1_4_signoff: release_1_4_signoff.rst
