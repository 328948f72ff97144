Lane run lp_01: clock gates from synthesis under the frozen boundary
===================================================================

The first whole trial of release 1.2's lane (``flow/str_lane_lp``): the same
RTL with 54 clock gates from Yosys ``clockgate`` (N = 8, run ``power_01``),
release 1.0's boundary cells fixed before placement, a tree of
``sg13g2_buf_8`` and smaller balanced to the released port registers'
arrival, and diodes after detailed routing from our own step. It meets the
power goal with room: sign-off's power check gives 20.30 mW against the goal
of 28.3 mW and release 1.0's 33.31 mW (lane run ``lane_14``). It is not
signed off. The boundary checks against release 1.0's views fail, and the
trial was not built by one ``make`` run from committed files: synthesis to
the tree ran from ``make lane-lp-cts``, but global routing, detailed routing,
the antenna step and the views were run stage by stage while their scripts
were being fixed (commits ``cd31840`` to ``46b5a51``), and two fixes (below,
commits ``5d95fcc`` and ``3390692``) were applied to its final database by a
script. The make-built run is next.

Trials before it
----------------

``trial0`` to ``trial2`` (scratch, not kept) each stopped at the tree:

- The macro placer refuses fixed standard cells in its area
  (``MPL-0050 Found fixed non-macro instance input4441``), so the boundary
  cells go in after macro placement (``POST_MACRO_PLACE_TCL``), not after the
  floorplan.
- An untouchable cell refuses its supply connection, which the power grid
  makes later (``PDN: 372 supply pins are not connected``), so the cells
  become untouchable only before global placement (``freeze.tcl``).
- Repair cannot buffer a net with an untouchable load (``RSZ-3006 Failed to
  insert buffer before loads for net u_fft.twiddle_index[5]``, where
  ``scan_out_3_buffer`` sat on the chain's last flop). An output path's first
  cell therefore stays touchable, and ``boundary_check.tcl`` checks it.
- ``freeze.tcl`` first skipped ``scan_en`` (matched as a scan port) and
  stopped walking at the port buffer; repair then made ``input4441`` a
  ``buf_8`` and the detailed placer's row check failed on it.
- The released tree builder's balance put every branch on the latest one:
  registers from 2.28 to 2.94 ns at the slow corner with placement wires,
  against release 1.0's port registers at a mean of 2.600 ns. The window that
  release 1.1's flat clock report leaves the lane ends at 2.936 ns (slow,
  extracted). The balance was rewritten to bring every branch to the port
  registers' released mean instead (specification, Release 1.2).
- Port registers given leaf buffers of their own, grouped by their released
  leaf net, came out 0.07 to 0.16 ns off their released arrivals, because
  the extra buffer stage had to be paid by a tap one level up, and few such
  nets lie within reach. Re-tapping each register directly was better and is
  kept.

The tree
--------

The tree builder put 3 delay buffers below the free branch's root, which the
balance took out (port registers' mean 2.592 ns against 2.600 ns). The four
RTL gates and seven late added gates took their clock from higher up the
tree, and early branches took 1 to 3 small delay cells each (120 in all,
mostly ``buf_2`` on gated branches). The SRAM clock pins moved to 2.33 to
2.41 ns, and 59 port registers were re-tapped::

   Clock branch free: port registers' mean 2.592 ns against 2.600 ns, 3 delay buffers taken out, added
   Clock branch u_gate_slot1.u_cell: 135 registers, mean 2.973 ns before, 2.578 ns now, gate clocked from delaynet_123_clk_dsp
   Port registers: 59 clock connections moved
   Clock tree: registers from 2.385 to 2.733 ns, port registers' largest change from release 1.0 -0.047 ns

At this stage 98 of the 106 port registers were within 30 ps of their
released arrival (slow corner, placement wires). The estimate of
``make lane-lp-power-estimate`` on the tree gave 26.0 mW against 33.47 mW for
release 1.0's tree by the same script, which came within 0.5% of sign-off on
release 1.0. It takes the gates' enable duty from the tool's own
propagation, which overstates it, so it read high.

Routing and antennas
--------------------

Global routing had no overflow and +0.16 ns of setup slack. Its antenna
repair put five diodes on ``rst_n``'s port net, which release 1.0 routed
without one, so ``antennas.tcl`` takes diodes off the boundary's nets again,
and detailed routing left ``rst_n`` clean. The router's repair after detailed
routing then stopped with a segmentation fault in
``grt::RepairAntennas::setDiodeLoc``, on the flow's database and in a session
of its own, with the boundary's cells touchable or not (48 nets, 51 pins). It
is left off (``SKIP_ANTENNA_REPAIR_POST_DRT``), and ``antenna_eco.tcl`` puts a
diode beside each violated pin, routes those nets again globally and in
detail, and checks: 51 diodes, then 2, then no violation. A first version
without the incremental global route left all 48 nets violated, since the
router never wired the new pins.

Fixed by a script on this trial's database, and in the scripts for the next run:

- An output port register's net kept the port's name. The written netlist
  joined it to the port, and sign-off's structure check found 35 loops
  through the output paths and 35 nets with fighting drivers. ``boundary.tcl``
  now renames it ``<port>_register``. The 35 nets of ``6_final.odb`` were
  renamed by a script and ``6_final.v`` written again.
- The clock root's two cells became untouchable before ``global_connect``,
  so their supplies were on no net (sign-off's ``grid`` and ``ir`` failed).
  ``cts.tcl`` now connects them first. On the trial the supplies were
  connected by a script, and ``signoff --only grid,ir`` then passed ``grid``.

Sign-off and the boundary checks
--------------------------------

``signoff run signoff/str_lane_lp.toml`` on the trial (before the supply
fix): 28 passed, failed ``grid`` and ``ir`` (the two root cells), with the
power goal met::

   PASS  slack        63 of 63 items passed
   PASS  power        3 of 3 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF FAIL str_lane_lp (not signed off): 28 passed; failed: grid, ir

=================================== ==================== ====================
Figure                              lane_14 (release 1.0) lp_01
=================================== ==================== ====================
power (mW)                          33.31                20.30
clock (mW)                          16.54                8.65
sequential (mW)                     12.46                7.38
combinational (mW)                  2.47                 2.43
macro (mW)                          1.84                 1.84
cells at synthesis, without buffers 30,953               28,257
cells placed and routed             40,127               37,098
cell area (um2)                     609,268              578,166
utilization                         51.20%               49.89%
clock gates                         4                    58
setup, slow, wide / narrow / shift  +1.134 / +16.543 /   +0.936 / +15.779 /
(ns)                                +19.552              +18.788
hold, slow / typical / fast (ns)    +0.350 / +0.212 /    +0.343 / +0.202 /
                                    +0.096               +0.096
clock latency, skew (ns)            2.494, 0.291         2.550, 0.295
wire length (um)                    1,920,658            1,776,538
=================================== ==================== ====================

The project's boundary checks on the trial:

================================ ======================================================
Check                            Result
================================ ======================================================
boundary cells (P1)              met, 305 cells and every port net as released
LEF against release 1.0's (P1)   identical (119 pins)
pin capacitances (P1)            152 of 378 figures off by more than 0.6 fF: inputs
                                 by about 0.7 fF (median), ``rst_n`` +41.8 fF, the
                                 ``rpt_data`` outputs by up to 75 fF
per-pin arcs (P2)                113 pin and corner misses of the 30 ps bound
lane clock window (P3)           met at slow, typical and fast (0.28 ns to spare late
                                 at slow), lane skew 0.378 / 0.232 / 0.142 ns
utilization                      49.89%
================================ ======================================================

The arcs show where the boundary still moves. Input setup and hold arcs
change by 13.7 ps at the median and up to 83 ps (28 ``cfg_data`` pin-corner
misses, where a port register's clock came out up to 47 ps off). The
``rpt_data`` outputs' clock-to-output is up to 232 ps earlier at the slow
corner: the port registers keep their cells and places, but their ``Q`` nets
now feed other scan inputs and logic at other places. ``rst_n``'s recovery
arc is 709 ps later and ``scan_en``'s 318 ps, since their trees behind the
frozen buffers are built anew (``scan_en`` also reaches the 54 new gates),
and the scan ports end on other flops. ``clk_dsp``'s minimum tree path is
67 ps later, as the earliest sinks are later than release 1.0's. The pin
capacitances follow the port nets' wires, which are routed anew between the
frozen cells.

What is left
------------

- The make-built run of these scripts, and its sign-off.
- The arcs and pin capacitances against release 1.0's: the port nets'
  wires, the port registers' ``Q`` loads and clock arrivals, and the
  ``rst_n`` and ``scan_en`` trees would have to be held as released, or the
  bound read again. Both checks stand in ``signoff/pending``.
- The top's sign-off with the new lane, and every check across both levels.
