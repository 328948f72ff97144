Release 1.2 sign-off runs
=========================

``signoff run --release`` of both configurations on the databases of runs
``lane_lp_04`` and ``top_lp_03``, with the record of commit ``2048e6f`` and
the lock beside the checkout::

   taskset -c 12-14 signoff run signoff/str_lane_lp.toml --release --out build/signoff/str_lane_lp.release
   taskset -c 8-14 signoff run signoff/str_top_lp.toml -D lp=build/lp \
       -D lane=build/str_lane_lp/results/ihp-sg13g2/str_lane/base \
       -D lane_signoff=build/signoff/str_lane_lp --out build/signoff/str_top_lp.release --release

Both passed, the lane in 58 minutes and the top in 24, beside the project's
checks and a clean rebuild::

   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS str_lane_lp: 31 passed; not applicable: rebuilt, levels, faults

   PASS  frozen       22 of 22 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS str_top_lp: 32 passed; not applicable: rebuilt, faults

The lane's goals include its power on the workload, 19.50 mW against
28.3 mW. The top's ``frozen`` check holds the top's database to release
1.1's, and its ``levels`` check reads the lane's own ``SIGNOFF PASS``.
Neither run listed a fault, so ``faults`` had nothing to judge, and the
kit's extra DRC rules were not run, as in every release of over 10,000
cells.
