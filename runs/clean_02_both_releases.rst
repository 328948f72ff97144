Clean run 2: make signoff of both releases from a fresh clone
=============================================================

``make signoff`` builds release 1.0 from the checkout and then release
1.1's ECO on it, and runs sign-off and the project's checks on each. This
run did so once, in a fresh clone of commit ``697b4dd`` with no ``build/``,
with a copy of the lock folder beside the clone, so that sign-off's
``lock`` check compared the locked files (``PASS lock`` at every level,
where ``clean_01`` had N/A)::

    $ git clone main clone && cd clone
    $ make signoff FLOW_CPUS=8-14 STR_TOP_CPUS=8-14

It ran on seven cores (8 to 14), started at 03:14:53 and ended with status
0 at 06:21:32, after 3 h 7 min (11,199 s), with no step failed. The lane and
the top of release 1.0 took 2 h 4 min with their sign-off runs and checks,
and release 1.1's steps 62 minutes. Cores 0 to 7 carried other runs of this
session for part of the time (the ECO's checks and release run, and a CI
trial).

Release 1.0
===========

The lane's and the top's final databases are those of the release, byte for
byte: ``6_final.odb`` SHA-1 ``2d0124fd`` for the lane and ``42cc9bba`` for
the top::

    SIGNOFF PASS str_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS str_top: 31 passed; not applicable: frozen, rebuilt, faults

Every project check passed with release 1.0's figures: flat setup +0.240 ns
in wide mode at the slow corner and hold +0.095 ns at the fast corner, the
lane's and the top's clock trees met, 4 of 4 lane chains and 18 of 18 top
chains, the switchover with 144 passed on RTL (4.3403 ns) and 272 passed
with extracted delays (4.2706 ns), the four-state runs with 3 passed each,
a routed lane utilization of 51.20% and a widest channel of 39.90 um.

Release 1.1
===========

The ECO built from the rebuilt release 1.0 the database that was signed
off, byte for byte: ``6_final.odb`` SHA-1 ``d4950554``, ``6_final.v``
``30c34e46`` and ``6_final.sdc`` ``b2b13b6b`` as in ``eco_03``, and a GDS
that differs from ``eco_03``'s only in the dates of its header records
(with them cleared, both hash to ``afd6d259``). Its log shows the same
108,966 guides and nine antenna diodes.

Its whole sign-off run passed with the figures of ``eco_03`` (wide setup at
the slow corner +0.727 ns, hold +0.093 ns, 1,251 nets routed again), and
every project check of ``make signoff`` passed: flat timing (wide setup
+0.727 ns slow, hold +0.080 ns fast), the clock trees, the switchover with
extracted delays (272 passed, 4.2706 ns), a widest channel of 39.90 um, 18
of 18 chains, the four-state runs on RTL and netlists (3 passed each) and
the RTL switchover (144 passed, 4.3403 ns)::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS str_top_eco: 32 passed; not applicable: rebuilt, faults

Release 1.1 as declared is therefore rebuilt exactly by ``make signoff``.

Not run
=======

- Flat timing at the typical corner, which joined ``make flat-timing``
  after this commit (``ea80615``); ``checks_06`` ran it on both releases.
- The netlist switchover without delays, the late-enable run, the strict
  antenna deck and the hand-off, none of which ``make signoff`` runs; they
  ran on the same ECO database in ``checks_06`` and ``handoff_04``.
- ``signoff --release`` from this build.
