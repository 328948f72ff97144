Release 1.3 sign-off runs
=========================

``signoff run --release`` of both configurations on the databases of runs
``lane_repair_02`` and ``top_repair_01``, with the record that their own
``--record`` runs had just written and the lock beside the checkout::

   taskset -c 0-7 signoff run signoff/str_lane_repair.toml --release --out build/signoff/str_lane_repair.release
   taskset -c 8-11 signoff run signoff/str_top_repair.toml --release --out build/signoff/str_top_repair.release

The top's run read the lane's verdict from the lane's ``--record`` run
(``build/signoff/str_lane_repair``). Both passed, beside the project's
checks of ``checks_09``::

   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS str_lane_repair: 31 passed; not applicable: rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS str_top_repair: 32 passed; not applicable: rebuilt, faults

The lane's goals hold its power on the workload, 19.62 mW against 20.5 mW.
The top's ``frozen`` check holds its ports, pins, pin order, outline and
placement to release 1.1's database, with the seven removed cells listed,
and its goals hold the ECO to 16 cells added, 7 removed, none resized or
moved, 111 nets routed again and +0.727 ns of wide setup at the slow
corner. Neither run listed a fault, and the kit's extra DRC rules were not
run, as in every release of over 10,000 cells.

A clean ``make signoff`` from a fresh clone, which would rebuild all four
releases and judge release 1.3 again, was not run for release 1.3.
