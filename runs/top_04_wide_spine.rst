Top run 4: a 300 um spine and a 230 um strip
=============================================

Run 3 could not route the top globally. The lane's abstract blocks Metal1 to
TopMetal1 over the whole lane, so the top's wires have only the spine, the
strip and the channels. With the 150 um spine about 600 nets crossed the tap
level against some 420 vertical tracks, and above the report FIFO the
180 um strip left 35 um for the report output registers and the FIFO's pins.

Change
======

The spine is now 300 um wide and the strip 230 um high (``config.mk`` and
``floorplan.tcl``). Every channel, the lane rows and the 25 um and 29 um
edges stay as they were. The die grows from 4,657.44 by 2,434.74 um to
4,807.20 by 2,484.72 um, 5.3% more area. The merge region at the same 65%
fill is now 624 um tall instead of 1,285 um, so the merge's own wires
shrink as well::

   Floorplan: lanes 2228.64 x 1092.84 um, spine 300.00 um, edge gap 24.96 um, bottom gap 28.98 um, strip from y = 2254.56 um
   Region report_merge: 5559 instances in 165 rows, x 2253.60 to 2553.60 um, y 831.60 to 1455.30 um (tap at 1141.77 um)

Results
=======

The clock tree and the chains by leaf are those of run 3. One iteration of
global routing on the tree's database, with the flow's layer adjustments,
left a total overflow of 8 where run 3's had 47,080, and the flow's global
routing then ended with none.

================================== ================ ================
Stage (flow's view)                Run 3, 150 um    Run 4, 300 um
================================== ================ ================
placed setup, ideal clocks, wide   +0.06 ns         +1.667 ns
hold buffers after the tree        464              537
setup after the tree               +0.030 ns        +0.388 ns
global routing overflow            not converged    0 (4 extra iterations)
hold buffers at global routing     not reached      19
antenna violations at global route not reached      56, then 5, then 0
detailed routing                   not reached      0 violations, 11 min
================================== ================ ================

The placed figures of run 4 in each mode (slow corner, ideal clocks) were
+1.667 ns wide, +3.804 ns narrow and +1.211 ns shift, with the lanes' input
hold of -0.643 ns that the balanced tree then removes. ``signoff run
--early`` on this placed database gave SIGNOFF PARTIAL with lock, sdc,
constrained and exceptions passing.

Timing at global routing was judged one corner a session, as sign-off does,
with each mode's own SDC and global-routing parasitics:

====== =============== =============== =============== ===============
Mode   Setup slow (ns) Hold slow (ns)  Setup fast (ns) Hold fast (ns)
====== =============== =============== =============== ===============
wide   +0.493          +0.232          +4.237          +0.151
narrow +1.494          +0.232          +5.222          +0.151
shift  +1.285          -0.030          +5.290          -0.027
====== =============== =============== =============== ===============

Shift missed hold on two scan inputs, ``u_clock_switch.u_other_n.stage[0]``
(the chain's hop from the ``clk_w`` to the ``clk_n`` synchronizers) and
``u_sample_input.capture_data[0]`` (the head of chain 16). The flow's wide
constraints leave both without a hold check, because outside shift they
carry nothing, so repair never saw them. Run 5 gives each such pin one delay
cell.

Not checked
===========

The routed database of this run was not finished or judged by sign-off. It
was replaced by run 5, which differs only in the four scan delay cells.
