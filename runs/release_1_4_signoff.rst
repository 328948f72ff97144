Release 1.4 sign-off runs
=========================

``signoff run --release`` of both configurations on the databases of runs
``lane_count_01`` and ``top_count_01``, with the record that their own
``--record`` runs had just written and the lock beside the checkout::

   taskset -c 0-7 signoff run signoff/str_lane_count.toml --release --out build/signoff/str_lane_count.release
   taskset -c 8-11 signoff run signoff/str_top_count.toml --release --out build/signoff/str_top_count.release

The top's run read the lane's verdict from the lane's ``--record`` run
(``build/signoff/str_lane_count``). Both passed, beside the project's
checks of ``checks_10``::

   PASS  frozen       4 of 4 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS str_lane_count: 31 passed; not applicable: rebuilt, levels, faults

   PASS  frozen       21 of 21 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS str_top_count: 32 passed; not applicable: rebuilt, faults

The lane's goals hold its power on the workload, 19.54 mW against 20.5 mW.
The top's ``frozen`` check holds its ports, netlist, clock tree, placement,
base layers, pins, pin order, outline and every metal and via layer to
release 1.3's final DEF, and its goals hold it to no cell added, removed,
resized or moved, no net routed again, and +0.727 ns of wide setup at the
slow corner. Neither run listed a fault, and the kit's extra DRC rules were
not run, as in every release of over 10,000 cells.

A clean ``make signoff`` from a fresh clone, which would rebuild all five
releases and judge release 1.4 again, was not run for release 1.4.
