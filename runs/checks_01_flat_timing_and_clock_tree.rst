Checks run 1: flat timing, the clk_dsp tree and the floorplan figures
=====================================================================

This is the first run of the project's own timing and floorplan scripts on
the routed lane and the routed top:

================================= ============================ ==========================================
Script                            Target                       Measures
================================= ============================ ==========================================
``scripts/flat_timing.tcl``       ``make flat-timing``         setup and hold of both levels linked flat,
                                                               every mode at slow and fast, and the worst
                                                               paths across the lane boundary
``scripts/clock_tree.tcl``        ``make clock-tree``,         clk_dsp insertion from the block port,
                                  ``make lane-clock-tree``     skew in each lane and across the block
``scripts/clock_modes.tcl``       ``make clock-tree``          wide against narrow insertion at the 33
                                                               sample-bus capture registers
``scripts/floorplan_figures.tcl`` ``make lane-utilization``,   lane utilization, plain channel widths
                                  ``make channel-widths``
================================= ============================ ==========================================

Both sta scripts read their design through ``scripts/sta_levels.tcl``: the
kit's Liberty of one corner (cells and both SRAMs), the top's netlist linked
to the lane's through ``u_lane0`` to ``u_lane3``, the SPEF of each level
(``read_spef -path u_laneN`` for each lane copy) and the mode's SDC as it is
read after the tree. Netlists and SPEF are those of each level's signoff run
(``layout/final.v`` and ``parasitics/CORNER.spef``), so the slow corner gets
the high RC and the fast corner the low one. One session takes about 1.5
minutes at the top on two threads.

Databases
=========

The lane is the lane flow's routed database of commit ``dba98d5``
(``final.stamp`` ``67c9e127``, ``6_final.odb`` md5 ``1d6ed6ee``). The top is
that of top run 4 on this lane's views (``final.stamp`` ``700cc2cb``,
``6_final.odb`` md5 ``69f7c69e``). Both were extracted by ``signoff run
--only parasitics``.

Earlier databases served to develop the scripts and appear below where they
showed something: the lane of run 10 (``final.stamp`` ``8cf1aaa1``), on which
``signoff run --only slack,clocks`` gave the sign-off figures quoted, two
trial clock trees of the top (placed and unextracted, the first on the
stand-in lane views and balanced to their 1.0 ns lane latency, the second on
the routed lane's views), and a first routed top (``final.stamp``
``c47dffcc``).

Four things found on the way
============================

The mode SDCs stop the source clock at the switch output
(``set_sense -stop_propagation`` on ``u_clock_switch.u_mux_dsp.u_cell/X``)
and also define clk_dsp there. OpenSTA then finds no path from the master to
the generated clock's source and drops clk_dsp's source latency::

    Warning 1062: generated clock clk_dsp source pin u_clock_switch.u_mux_dsp.u_cell/X
    missing paths from master clock clk_w.

Every clk_dsp arrival then starts at the mux output, which leaves the port
buffer, the gate, the OR and the mux out of the insertion (0.45 ns at the
slow corner on the routed top). A clock defined on a pin already stops the
clocks that reach it, so the stop adds nothing there. ``clock_tree.tcl``
leaves the constraints as they are and adds its own copy of clk_dsp from a
second clock on the port, which carries the whole latency. Sign-off reads
the same SDC with the same timer, so we expect its clk_dsp latency at the
top to be short by the same amount.

The kit in ``$PDK_ROOT`` holds revision 0.1.4 of the cell Liberty, while
signoff reads the flow platform's copy, revision 0.1.3. With 0.1.3 the flat
script gives exactly signoff's slack on the lane of run 10, so the two read
the design alike, but the kit's own views make that lane slower:

================================== ================= ================= =====================
Lane of run 10, wide mode          Kit (0.1.4)       Platform (0.1.3)  signoff (0.1.3)
================================== ================= ================= =====================
setup WNS, slow                    +0.304 ns         +0.580 ns         +0.580 ns
hold WNS, slow                     +0.019 ns         +0.096 ns         +0.096 ns
hold WNS, fast                     -0.047 ns (28)    -0.005 ns (2)     -0.005 ns (2)
register clock skew, slow          0.611 ns          0.617 ns          0.617 ns
================================== ================= ================= =====================

We keep the kit's files in the scripts, since the flow closes against them.

The flow's ``6_final.v`` leaves out the antenna diodes that its
``6_final.spef`` connects, so 8 nets come out partly annotated. The scripts
stop on any loaded net that lacks parasitics in whole or in part, and read
signoff's ``layout/final.v``, which has the diodes, instead.

On the first routed top the scripts stopped on 36 trunk and root nets, and
signoff's extraction check failed on the same nets. Their buffers had the
names of the nets they drive (``clk_dsp_gated`` and 41 more), so OpenSTA read
a SPEF node such as ``*8931:41`` of the net ``clk_dsp_gated`` as pin ``41``
of the instance of that name::

    Warning 1652: slow_1p08V_125C.spef line 789971, pin clk_dsp_gated:41 not found.

The top flow now names the buffers apart, and the final top reads with every
loaded net annotated.

Results
=======

Insertion and skew are taken from the rising-edge arrivals without the OCV
derates, over every register clock pin on clk_dsp and the SRAM clock pins
(``A_CLK``, and the FIFO's write port). Clock gates are part of the tree and
are not counted. Each lane holds 3,859 registers and 4 SRAM pins, the top
1,808 registers and one SRAM pin.

============================ ========== ============= ============= ========
Lane alone                   Limit      Slow          Fast          Met
============================ ========== ============= ============= ========
utilization                  52%        51.37%                      yes
clk_dsp insertion            5.1 ns     2.854 ns      1.251 ns      yes
skew                         0.6 ns     **0.745 ns**  0.331 ns      no
setup WNS, wide              0 ns       +0.974 ns     +3.404 ns     yes
hold WNS, wide               0 ns       +0.199 ns     **-0.004 ns** no
============================ ========== ============= ============= ========

=================================== ========== ======================= ======================= ======
Routed top, lanes flat              Limit      Slow                    Fast                    Met
=================================== ========== ======================= ======================= ======
insertion from clk_w (clk_n)        5.1 ns     4.590 (4.594) ns        1.963 (1.963) ns        yes
skew in each lane                   0.6 ns     **0.744 ns**            0.328 to 0.329 ns       no
skew across the block               0.8 ns     0.778 ns                0.343 ns                yes
wide against narrow, capture regs   0.3 ns     0.004 ns                0.001 ns                yes
setup WNS, wide, narrow, shift      0 ns       +0.420, +3.278, +0.267  +4.237, +6.251, +5.206  yes
hold WNS, every mode                0 ns       +0.217, +0.217, +0.084  +0.002 ns               yes
hold across the lane boundary       0 ns       +0.596 ns               +0.194 ns               yes
widest plain channel                50 um      39.90 um                                        yes
=================================== ========== ======================= ======================= ======

Flat timing meets setup and hold in every mode at both corners. The worst
setup path of wide mode crosses the boundary: the release of the top's
clk_dsp reset synchronizer (``u_reset_control.u_sample_reset.stage[1]``)
through ``u_lane0``'s ``rst_n`` tree to ``u_fft.u_peak.best_energy[5]``,
timed for recovery with 0.420 ns to spare. In shift mode the worst is
``rst_sys_n`` into the lanes under its 8 ns bound (+0.267 ns). The lane's own
two fast-corner hold misses (-0.004 ns with the lane's SDC driving its clock
pin) meet hold in the top, where the top's tap drives that pin, with 2 ps to
spare.

Each lane misses its skew target, alone (0.745 ns) and in the top
(0.744 ns). Its registers by themselves spread over 0.707 ns, up to the
window read registers at the late end, and the SRAM clocks, set 0.40 ns
ahead of the registers' mean, widen that only a little::

    skew lane wide slow: 0.745 ns, from 2.108 ns at u_fft.u_bank_a.u_macro/A_CLK to 2.854 ns at u_window0.read_word[15]$_DFF_P_/CLK, limit 0.6 ns
      registers alone 0.707 ns (2.147 to 2.854 ns), SRAM clock pins 2.108, 2.108, 2.196, 2.190

So the lane's register tree itself has to be balanced more tightly before the
early SRAM clock fits in the 0.6 ns. The block's skew is the lanes' own plus
34 ps and stays under its 0.8 ns, with the top's own sinks at 3.81 to
4.41 ns beside the lanes' 3.82 to 4.59 ns. The 33 capture registers see the
clock at 4.31 to 4.34 ns in both modes, because both sources pass matched
cells to the same mux. The channels are 39.90 um between the lane rows,
28.98 um to the south edge and 24.96 um to the side edges.

The trial trees show how much the lane views matter. Wide mode, slow
corner, all three with the routed lanes under the instances:

=================================== ================== ================== ==================
Top                                 Trial, stand-in    Trial, lane views  Routed
=================================== ================== ================== ==================
insertion                           4.338 ns           3.653 ns           4.590 ns
skew across the block               1.573 ns           0.748 ns           0.778 ns
hold across the lane boundary       -0.448 ns          +0.523 ns          +0.596 ns
hold WNS                            -1.059 ns          -0.652 ns          +0.217 ns
=================================== ================== ================== ==================

With the stand-in views the trunk was balanced to 1.0 ns of lane latency
while the routed lane has about 2 to 2.7 ns, so the top's sinks ran 0.8 ns
ahead of the lanes' and the top's sample registers broke hold into each
lane's ``u_ports.sample_iq``. The trials had no top parasitics, so their
figures are estimates.

Seen to fail
============

================================= ===================================================== ==========================================
Script                            Input                                                 Result
================================= ===================================================== ==========================================
``flat_timing.tcl``               lane's netlist after the tree, routed lane's SPEF     stops: 35 drivers with part of their net
``flat_timing.tcl``               a SPEF file that does not exist                       stops: ``cannot read file``
``flat_timing.tcl``               lane of run 10, fast corner                           MISS, hold -0.047 ns, exit 1
``flat_timing.tcl``               top without its SPEF                                  figures, then MISS (no parasitics), exit 1
``clock_tree.tcl``                routed lane, slow corner                              MISS, skew 0.745 ns, exit 1
``clock_tree.tcl``                first routed top, signoff's netlist and SPEF          stops: 36 drivers with part of their net
``clock_tree.tcl``                ``CORNER=typical``                                    stops: corner is neither slow nor fast
``clock_modes.tcl``               wide file cut to five registers                       stops: the modes name different registers
``clock_modes.tcl``               an arrival that is not a number                       stops: cannot read the line
``floorplan_figures.tcl``         lane of run 10 with its core 100 um narrower          MISS, 53.78%, exit 1
``floorplan_figures.tcl``         first trial top, ``u_lane0`` moved 30 um east         MISS, 54.96 um to the west edge, exit 1
``floorplan_figures.tcl``         lane utilization asked of the top                     stops: not a lane
================================= ===================================================== ==========================================

Not run
=======

The lane alone was timed in wide mode only, since its narrow and shift modes
share the tree and only relax the period. Sign-off's own timing of the final
top was not run here, so the two top readings have not been compared.
