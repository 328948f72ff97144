Top run lp_03: release 1.1's top with lane lp_04
================================================

``make lp-top-gds`` wrote the top's GDS again on release 1.1's routed
database (``6_final.odb`` SHA-1 ``d4950554``, checked before and after) with
the lane of run ``lane_lp_04``. The DEF that the flow writes from that
database equals release 1.1's byte for byte, so only the lane's cells differ
in the GDS (``6_final.gds`` SHA-1 ``5fb14695``).

Sign-off
--------

``signoff run signoff/str_top_lp.toml --record`` with the new lane's LEF,
Liberty views and sign-off report (commit ``152eef8``, cores 11 to 14,
56 minutes beside a clean rebuild)::

   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
         note: timed by the project's Liberty views as given, not flat: str_lane
   PASS  power        5 of 5 items passed
         note: each str_lane counts with the 19.5 mW of its own run
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS str_top_lp: 31 passed; not applicable: rebuilt, faults, record

The electrical check covers slew, capacitance and fanout of every top cell
that drives a lane pin, with the new views' pin capacitances.

================================ ============== ============== ==============
Figure                           release 1.1    ``top_lp_02``  ``top_lp_03``
================================ ============== ============== ==============
lane run                         ``lane_14``    ``lane_lp_02`` ``lane_lp_04``
block power on the workload      143.77 mW      91.74 mW       88.53 mW
of which the four lanes          133.25 mW      81.22 mW       78.01 mW
setup, wide, slow                +0.727 ns      +0.727 ns      +0.727 ns
setup, narrow and shift, slow    +1.798, +1.309 +2.029, +1.249 +1.914, +1.307
hold, fast                       +0.093 ns      +0.093 ns      +0.093 ns
clock skew (sign-off)            0.264 ns       0.264 ns       0.264 ns
IR drop                          0.21%          0.21%          0.21%
================================ ============== ============== ==============

The worst setup and hold paths are the top's own and stay release 1.1's,
since the database is. Narrow and shift setup end on paths through lane pins
and move with the lane's views.
The block's power falls by 55.24 mW (38%) against release 1.1, all of it in
the lanes. The figures went into ``runs/signoff.csv`` (commit ``2048e6f``).

``signoff`` reads the lane through its views here, so the paths across the
lane's boundary are judged again in flat timing across both levels, with the
per-group table, in ``checks_08``.
