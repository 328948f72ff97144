Lane run 12: balancing the clock branches (trial, not in the flow)
==================================================================

Lane run 11 misses the specification's 0.6 ns skew within a lane: the
project's clock script finds 0.745 ns at the slow corner, and the registers
alone spread over 0.707 ns. This trial found the cause and a fix on a scratch
copy of run 11's placement. The fix is not in the flow yet, so no committed
database carries it.

Cause
=====

Register arrivals by clock branch on run 11's routed lane (slow corner,
wide mode, without OCV derates):

=================================== ========= ======== ======== ========
Branch                              Registers Min (ns) Mean     Max
=================================== ========= ======== ======== ========
free ``clk_dsp``                    1,059     2.635    2.780    2.814
``u_fft.u_clock_gate``              1,219     2.101    2.240    2.276
``u_gate_front``                    931       2.501    2.635    2.655
``u_gate_slot0``, ``u_gate_slot1``  325 each  2.466    2.611    2.669
=================================== ========= ======== ======== ========

Inside a branch the spread is 0.16 to 0.2 ns, so the skew is the FFT
engine's branch arriving 0.54 ns before the free one. The platform models
clock wires at 2.49 ohm/um, while the extracted trunks come out near
0.55 ohm/um (the ``clk_dsp`` port net is 934 um of Metal3, 513 ohm and
0.114 pF). The free branch starts with its balancing buffers at the port,
and the gated branches hang 925 um away below ``clkbuf_0_clk_dsp``, so the
estimate put the gates late and the tree builder balanced against that. The
same error made hold look better than extraction found it in run 10.
Re-estimating run 11's tree with a clock wire of 0.6 ohm/um and 0.13 fF/um
puts every branch's mean within 0.05 ns of the extracted one.

Trial
=====

After the tree, the hook sets that clock wire, finds each branch's root
(the highest tree cell that drives only that branch) and puts delay cells
ahead of each early root until its mean arrival meets the latest branch's.
The SRAM lead of 0.40 ns is unchanged. On this lane it added six cells. The
trial ran from run 11's ``3_place.odb`` through the tree, global routing
with the fast-corner hold repair, and detailed routing, and was judged on
OpenRCX extraction with ``scripts/clock_tree.tcl``:

============================ ================= =================
Routed, extracted            Run 11            Trial
============================ ================= =================
skew, slow (registers alone) 0.746 (0.713)     0.520 (0.259)
skew, fast                   0.329 ns          0.241 ns
setup WNS, slow, wide        +1.154 ns         +1.177 ns
hold WNS, slow and fast      +0.161, +0.015 ns +0.345, +0.100 ns
worst SRAM input hold, slow  met               +0.34 ns
cells (without fill)         40,367            40,334
router violations            0                 0
============================ ================= =================

Global-route parasitics overstate the trunks in the same way, so at that
stage the trial read 0.657 ns of skew and a fast hold of -0.046 ns on a scan
input, both gone once extracted. Judging this change needs extracted wires.

Not run: sign-off, the GDS, DRC and LVS, the lane's views and the top on
them. The lane's earliest register edge moves from 2.10 to 2.57 ns, so the
top's clock balance must be redone on new views.
