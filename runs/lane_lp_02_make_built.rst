Lane run lp_02: release 1.2's lane built by make
================================================

``make lane-lp`` and ``make lane-lp-abstract`` built release 1.2's lane from
an empty build folder in a separate checkout, on seven cores with eight
threads. The checkout was made at commit ``5d95fcc`` and moved to ``3390692``,
which changes only the tree hook, before the tree step. Together they carry
the two fixes that run ``lane_lp_01`` needed by a script (the output register
nets' names and the clock root's supplies). The flow took 50 minutes from
synthesis to views, beside other runs. ``flow/common/stage.sh`` later found
every stage's stamp equal to the committed inputs of ``3390692``, so the
build is what ``make`` gives from the repository.

Its layout is the trial's: 37,098 cells, the same 53 diodes from
``antenna_eco.tcl`` (51, then 2, then no violation), and boundary checks with
the same figures, apart from the two fixed items.

================================ ======================================================
Check                            Result
================================ ======================================================
boundary cells (P1)              met, 305 cells and every port net as released
LEF against release 1.0's (P1)   identical (119 pins)
pin capacitances (P1)            152 figures off by more than 0.6 fF, as in ``lane_lp_01``
per-pin arcs (P2)                113 pin and corner misses of the 30 ps bound, as in
                                 ``lane_lp_01``
utilization                      49.89%
================================ ======================================================

Sign-off
--------

``signoff run signoff/str_lane_lp.toml --record`` on it (``6_final.odb``
SHA-1 ``2cbb3d14``), with the lock beside the checkout::

   PASS  frozen       4 of 4 items passed
   PASS  slack        63 of 63 items passed
   PASS  power        3 of 3 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS str_lane_lp: 30 passed; not applicable: rebuilt, levels, faults, record

The figures equal the trial's: 20.30 mW on the workload (clock 8.65,
sequential 7.38, combinational 2.43, macro 1.84 mW), against the goal of
28.3 mW and release 1.0's 33.31 mW (39% less). Setup +0.936 / +15.779 /
+18.788 ns at the slow corner in wide, narrow and shift mode, hold +0.343 /
+0.202 / +0.096 ns at slow, typical and fast, clock skew 0.295 ns, IR drop
0.39%, utilization 49.89%. The figures went into ``runs/signoff.csv``.

The lane is signed off by the command, but release 1.2 is not declared: the
project's per-pin arc and pin capacitance checks against release 1.0's views
miss (``signoff/pending``), and the top and the clean rebuild are still to
come.
