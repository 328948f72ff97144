Top run lp_01: release 1.1's top with the trial lane
====================================================

Release 1.1's routed top (``6_final.odb`` SHA-1 ``d4950554``, unchanged) was
signed off and checked with the views and netlist of trial lane run
``lane_lp_01``, to see what the new lane does to the block before the lane
is final. ``make lp-top-gds`` wrote the top's GDS again with the new lane's
(the DEF written from the database equals release 1.1's byte for byte), and
``make lp-top-signoff``, ``lp-flat-timing`` and ``lp-clock-tree`` ran on it.
This is a trial: the lane it reads is not signed off, and its own sign-off
run said FAIL on the two supply pins that were fixed afterwards.

Sign-off
--------

::

   PASS  frozen       22 of 22 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   FAIL  levels       0 of 1 items passed
           fail str_lane: build/signoff/str_lane_lp/report.json says FAIL
   SIGNOFF FAIL str_top_lp (not signed off): 30 passed; failed: levels, record

Every timing, layout and deck check passed, and the frozen check found no
change to the top (cells added, removed, resized and moved 0). ``levels``
failed on the trial lane's own verdict, and ``record`` because no figures of
``str_top_lp`` are recorded yet.

================================= =================== ===================
Figure                            release 1.1         with lane lp_01
                                  (``eco_03``)
================================= =================== ===================
block power (mW)                  143.77              91.74
lanes, four (mW)                  133.25              81.22
top's own cells (mW)              10.52               10.52
setup, slow, wide / narrow /      +0.727 / +1.798 /   +0.727 / +2.029 /
shift (ns)                        +1.309              +1.249
hold, slow / typical / fast (ns)  +0.350 / +0.199 /   +0.350 / +0.199 /
                                  +0.093              +0.093
IR drop                           0.21%               0.21%
================================= =================== ===================

Flat timing and the clock tree
------------------------------

Flat timing across both levels (``scripts/flat_timing.tcl``, the top's and
the lane's sign-off netlists and SPEF) met in every mode at slow, typical and
fast: worst setup +0.727 ns (wide, slow), worst hold +0.092 ns (fast, every
mode), against +0.727 and +0.080 ns for release 1.1 in run ``checks_06``.
Through the lane boundary the worst hold is +0.107 ns at fast. The clock-tree
script met at slow and fast: insertion 4.445 ns wide and 4.425 ns narrow at
slow, lane skew 0.378 ns, block skew 0.620 ns (0.266 ns at fast), and wide
against narrow 0.020 ns at the 33 sample-bus capture registers.

So the trial lane's arc changes (run ``lane_lp_01``), up to 232 ps on the
report outputs and 709 ps on ``rst_n``'s recovery arc, cost the block no
slack below release 1.1's in flat timing, which the specification names as
the deciding check beside the per-pin bound. The per-pin bound itself is
still missed.

Not run
-------

The scan shift through all 18 chains, the four-state runs on the netlists,
the switchover on RTL, netlist and with extracted delays, the strict antenna
deck on the new GDS, the hand-off views and the sample-bus arc comparison
were not run on this trial.
