Top run 3: clock trunk, balanced trees and chains by leaf
=========================================================

The first top run on the lane's own views (lane run 9's abstract:
``str_lane.lef`` and the slow, typical and fast Liberty, each written in its
own session), from synthesis through the clock tree to global routing, with
the 150 um spine and 180 um strip of run 2. Synthesis gave 5,359 cells with
ABC's buffers, and the die stayed 4,657.44 by 2,434.74 um. Global routing
did not converge, which run 4 resolves.

Placement
=========

Placement failed at legalization on one repair buffer that repair had left
over ``u_lane3``, 163 um from the merge region and level with it::

   [INFO DPL-0035]  place5209
   [ERROR DPL-0036] Detailed placement failed.

``region_members.tcl`` adopted such cells only within 100 um of a region.
It now reaches 240 um, the legalizer's own reach of 500 sites, and placement
passed (8,787 cells, repair's worst slack +0.06 ns).

Clock tree
==========

``clock_trunk.tcl`` builds the ``clk_dsp`` trunk before the tree builder
runs. Six buffers run from beside the switch down the spine's centre line
to a tap halfway between the lane rows (y 1,141.8 um). One feed buffer at
the tap drives a branch buffer level with each lane row, and each branch
buffer drives that row's two lane clock pins, 75 um to either side, so the
four lanes see the same cells and wire. Two more buffers at the tap start
the top's own trees, one for the free registers (``clk_dsp_top``, 564 sinks)
and one for the 36 clock gates and the FIFO's write clock (``clk_dsp_gated``).
The tree builder gets only the top's tree nets (``-clk_nets``, 43 nets),
as one plain string, since it splits the list at spaces and the database
names escape their brackets (``CTS-0056`` otherwise).

Two behaviours of the tree builder needed handling. It moves the driving
buffer of a root net to the middle of its sinks, which put ``clk_dsp_top``
over ``u_lane1`` and made the legalizer move it 790 um, so
``clock_balance.tcl`` puts both roots back at the tap. And the placement
regions had to go before the tree, because the legalizer keeps every cell
outside a group out of a region and the trunk runs through the merge's.

``clock_balance.tcl`` then sets the insertion at the slow corner. The lane's
Liberty view gives its tree from pin to register as 1.870 to 2.640 ns, so
the top's registers aim at the lane pins' arrival plus 2.255 ns. Delay
cells go in one at a time ahead of a root buffer, where they drive only
the next cell. A first version put them after the root buffer, where one
``sg13g2_dlygate4sd3_1`` on the 566 um branch wire took 1.45 ns instead of
0.6. The ``clk_sys``, ``clk_w`` and ``clk_n`` trees get the insertion that
``clk_dsp`` has below its test mux, since in shift all of them run from
``scan_clk`` and meet on the chains and at the ports.

Hold repair then put in 1,214 buffers and broke setup by 2.36 ns, because
legalizing them in the full spine moved cells up to 304 um. At the fast
corner (one corner a session, placement wires) 1,116 endpoints were under
the 0.15 ns margin, 970 of them scan inputs. Of the scan links inside one
leaf net of the tree none was under the margin (0 of 340), of those between
leaves 969 of 1,538. ``scan_restitch.tcl`` therefore stitches the two top
chains again once the tree exists, one leaf at a time, nearest leaf next,
with synchronizer stages kept together and the switch synchronizers left at
the tail of chain 16::

   Scan chain 16: 1820 flops, links across leaves 1479 before, 439 now
   Scan chain 17: 171 flops, links across leaves 131 before, 47 now

========================================== =============== ===============
After the tree (flow's view, both corners) Placement order Leaf order
========================================== =============== ===============
endpoints under the 0.15 ns hold margin    1,148           450
hold buffers                               1,214           464
largest legalizing move                    304 um          117 um
setup after repair                         -2.357 ns       +0.030 ns
========================================== =============== ===============

Global routing
==============

Global routing ran 30 extra iterations, then dropped the clock nets'
non-default rules and ran 30 more without removing the overflow, and was
stopped. The congestion report put most of the overflow over the lanes,
where the lane's abstract blocks every layer from Metal1 to TopMetal1, and
in the spine between y 1,100 and 1,500 um. Nets pushed out of a full spine
have nowhere else to go. Above the report FIFO, which fills 137 of the
strip's 180 um, the strip overflowed horizontally.

The demand was counted on the tree's database as nets whose pins lie on both
sides of a horizontal line across the spine: 667 at the tap level and 586
at y 1,500 um, from 409 distinct sources (``scan_en``'s buffer tree alone
crosses the tap 56 times). The spine holds about 420 vertical tracks after
the layer adjustments. Lower adjustments alone were judged with one
iteration of global routing on the same database:

============================================== ================
Layer adjustments (Metal2, Metal3, higher)     Total overflow
============================================== ================
0.65, 0.5, 0.15 (the flow's)                   47,080
0.3, 0.3, 0.1                                  27,960
0.15, 0.15, 0.05                               19,546
============================================== ================

Even with almost no reserve the overflow stayed, so the floorplan changes
in run 4 rather than the routing settings.

Not checked
===========

Detailed routing, sign-off timing and the shift mode were not run on this
floorplan. The lane's abstract could leave TopMetal1 open between its
supply straps, since the lane routes no signal there. That would give the
top vertical tracks over the lanes, but it is a change to the lane's views
and was not tried.
