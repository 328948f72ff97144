Lane run repair_01: the repaired RTL through release 1.2's flow, stopped at the antenna step
============================================================================================

This run is the first trial of release 1.3's lane: release 1.2's flow,
unchanged, on the repaired RTL (``make lane-repair``, the scheduler's
overrun watch added). Synthesis gave 35,432 cells against release 1.2's
35,367, and placement and the tree went as in release 1.2 (49% of the core
after the tree, worst setup +0.08 ns at the tree step against -0.01 ns).
Global routing repaired 41 antenna violations with 23 jumpers and 30
diodes and left none.

The antenna step after detailed routing then stopped::

   [INFO ANT-0002] Found 47 net violations.
   [INFO ANT-0001] Found 51 pin violations.
   Error: antenna_eco.tcl, 221 antenna violation on the boundary net rst_n at reset_gate_buf_3/A

``rst_n``'s port net feeds the input buffer and the four reset gate buffers,
all frozen at their release 1.0 places. The router had taken the run to
``reset_gate_buf_3`` on Metal3:

================ ===================== ================== =========
Layer            Partial ratio         Cumulative ratio   Limit
================ ===================== ================== =========
Metal2           0.73                  0.73               200
Metal3           215.87                216.59             200
Metal4           36.64                 253.23             200
Metal5           33.30                 286.54             200
================ ===================== ================== =========

Release 1.2's lane had routed the same net without a violation. Global
routing's estimate for it was under the limit, so its repair left the net
alone, and the step after detailed routing may not put a diode on a net of
the frozen boundary.

A second trial repaired antennas at global routing with a ratio margin of
30%. It found the same 41 violations and inserted the same 23 jumpers and
30 diodes, so it was stopped in detailed routing, and the margin was not
kept.

Fix
---

The repaired lane's antenna step may put a diode on a boundary net
(``LANE_BOUNDARY_DIODES=1``, set by ``make lane-repair`` only). A diode
changes no cell of the port's path, and the LEF carries no antenna values,
so the top sees only the diode's capacitance on the pin, which its
sign-off and flat timing judge with the new views. ``make
lane-lp-boundary-check`` lists a diode on a port net apart and still fails
on any other cell there. odb refuses a new pin on a net marked untouchable,
so the step clears that mark for the connection and sets it again. Release
1.2's lane runs the same step without the variable and is unchanged. Run
``lane_repair_02`` is the lane with this fix.
