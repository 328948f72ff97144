Lane run 10: fast-corner hold after extraction
==============================================

The lane was rebuilt from synthesis to GDS on a new build machine, with one
change to run 9: the SRAM clock pins are moved up the tree until they lead the
registers' mean arrival by 0.40 ns rather than 0.45 ns, to bring the lane's
skew back under 0.6 ns. The flow ran in 20 minutes on eight threads.

Sign-off timing on the routed lane (``signoff run --only timing``) passed
every item but one, the same as in run 9:

.. code-block:: text

   fail hold/wide/fast_1p32V_m40C: -0.005173 ns (at least 0),
     u_fft.u_peak.best_energy[12]$_DFFE_PN0P_/Q to u_scheduler.energy_late[12]$_DFFE_PP_/D;
     2 of 7980 endpoints miss, by 0.01005 ns in all

Setup was +0.580 ns in wide mode (+0.574 ns in run 9).

Cause
=====

The flow had repaired hold to 0.15 ns on that endpoint. The same path read
in the flow's database after global routing, with the fast corner loaded
alone, still showed +0.16 ns, so mixing corners in one session was not the
cause. The clock paths differ:

================================== ============================ ============
Arrival at the fast corner         estimated after global route sign-off
================================== ============================ ============
``clk_dsp`` port, launch branch    0.19 ns                      0.085 ns
engine gate output                 0.60 ns                      0.417 ns
launching register                 1.11 ns                      0.906 ns
capturing register                 1.27 ns                      1.187 ns
================================== ============================ ============

The port net from ``clk_dsp`` to the tree's root buffer is long, and the
estimate gives it 0.21 pF and 0.19 ns where extraction finds 0.14 pF and
0.085 ns. Paths that leave the root buffer's side of the tree and end on the
register branch's side lose that difference in hold.

Tries that did not work
=======================

A metal-only ECO on the routed database, with the fast corner alone and
extracted wires, found 37 endpoints under a 0.05 ns margin and inserted 31
delay cells. Detailed routing then could not read back its own wires: first
``DRT-1010`` (a non-orthogonal wire) on nets at the SRAM pins and ports,
whose paths hold an extended point, and with those 1,476 nets unrouted, the
first iteration ended at 235,339 violations with connectivity breaks. The ECO
was dropped.

A second hold repair after global routing at 0.25 ns and the fast corner
alone found 3,338 endpoints under the margin, most of them scan inputs, and
was stopped after 1,800 buffers.

Fix
===

After global routing, ``flow/common/hold_fast.tcl`` loads the fast corner
alone, holds ``scan_en`` at 0, and repairs functional hold to 0.2 ns. At that
margin 217 endpoints are under it. Shift paths keep the flow's 0.15 ns.
Run 11 carries it.

Not run: DRC, LVS and the other sign-off checks on this database, which run
11 replaces.
