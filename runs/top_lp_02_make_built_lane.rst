Top run lp_02: release 1.1's top with release 1.2's lane
========================================================

Release 1.1's routed top (``6_final.odb`` SHA-1 ``d4950554``, unchanged),
with the make-built lane of run ``lane_lp_02`` (``6_final.odb`` SHA-1
``2cbb3d14``, ``SIGNOFF PASS``). ``make lp-top-gds`` wrote the top's GDS
again with that lane's GDS, and the top was signed off with ``--record``
(``signoff run signoff/str_top_lp.toml`` with the variables of ``make
lp-top-signoff``)::

   PASS  frozen       22 of 22 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS str_top_lp: 31 passed; not applicable: rebuilt, faults, record

Its figures equal those of the trial with lane ``lane_lp_01`` (run
``top_lp_01``): block power 91.74 mW against 143.77 mW for release 1.1, of
which the four lanes take 81.22 mW and the top's own cells 10.52 mW; setup
+0.727 ns (wide, slow), hold +0.093 ns (fast), IR drop 0.21%. The plan's
figure of about 124 mW for the block counted only the goal's 15% on each
lane.

``make lp-flat-timing`` and ``make lp-clock-tree`` on this run met in every
mode and corner:

================================ =========================== ===========================
Check                            release 1.1 (``checks_06``) release 1.2 lane
================================ =========================== ===========================
flat setup, slow                 +0.727 ns                   +0.727 ns
flat hold, fast                  +0.080 ns                   +0.092 ns
clk_dsp insertion, slow          4.445 / 4.425 ns            4.445 / 4.425 ns
lane skew, slow / fast           0.414 / 0.192 ns            0.378 / 0.142 ns
block skew, slow / fast          0.620 / 0.281 ns            0.620 / 0.266 ns
wide against narrow, slow        0.020 ns                    0.020 ns
================================ =========================== ===========================

Not run on it: the scan shift through all 18 chains, the four-state runs on
the netlists, the switchover on RTL, netlist and with extracted delays, the
strict antenna deck on the new GDS, the hand-off views and the sample-bus arc
comparison. Release 1.2 is not declared, since the per-pin arcs and pin
capacitances miss (``signoff/pending``) and these checks and the clean
rebuild are still to come.
