Checks run 4: the project's checks on release 1.1
==================================================

Release 1.1 changes only the top, as an ECO on top run 8 (``eco_01``).
This run puts the project's own checks on the ECO's database
(``build/eco/flow/results/ihp-sg13g2/str_top/eco``, ``6_final.odb`` of SHA-256
``b5b5e76c``, the file that sign-off judged), on its whole sign-off run
(``build/signoff/str_top_eco``), on the patched RTL of ``make eco-sources``
and on lane run 14 as release 1.0 left it. Every check passed. The sign-off
run itself gave ``SIGNOFF FAIL`` on two ECO goals, 1,208 nets routed again
and wide setup at the slow corner of +0.055 ns against the release's
+0.240 ns (record ``eco_01``). Flat timing shows the same +0.055 ns below.

Changes to the checks
=====================

The switchover and four-state scripts took their RTL from
``designs/str_top.json`` alone. Both now read the design description named by
``DESIGN_JSON``, with that file as the default, and fail when one of its
files is missing. The scan shift script takes ``--out``, so the ECO's run
does not overwrite release 1.0's ``build/scan_shift/str_top``.

The switchover testbench required word 0 ``[24:0]`` and word 1 of an event
report to be 0, which every release 1.1 report breaks. It now compares each
event report with the oldest refusal not yet reported, since event reports
leave in the order of their refusals. ``run.sh --release 1.1`` (plusarg
``+release=1.1``) expects the refused start's channel and SF code in
``[24:18]``, and the default, release 1.0, expects 0 there. Both expect a
drop count of 0, ``[13:0]`` at 0 and word 1 at 0. Each refused start now
carries a channel and SF code of its own (channel 31 - n and SF code n / 3
for the n-th refusal, from 0), so that a stuck or swapped field shows.
Release 1.0 ignores a refused start's fields, and its runs give the same
figures as before (below).

The drop count stays 0 because this traffic never fills the event queue.
Refusals are at least 27 ``clk_dsp`` cycles apart, the merge grants the
event source at least every fifth grant, and at most 36 reports wait in the
128-report FIFO, so the merge always has room and the queue holds at most
one entry. The full queue is exercised by the release 1.1 bench cases
(``stop_start/queue_full`` and others), not by this simulation.

``flow/eco/eco.mk`` has a target for each check on release 1.1, with its
results under ``build/eco``. ``make eco-checks`` runs them all, and ``make
signoff`` runs all but the netlist switchover without delays after the
ECO's sign-off, as it does for release 1.0. Those that read the sign-off
folder come first, because a new sign-off run empties it.

Commands
========

The database and the sign-off folder were those of the run of ``signoff run
signoff/str_top_eco.toml --record`` in ``eco_01``, unchanged until the checks ended::

    $ make eco-checks CHECK_CPUS=12-14
    $ make eco-switchover-bad CHECK_CPUS=12-14

Release 1.0 was run again with the changed scripts on its own databases
(top run 8, lane run 14)::

    $ taskset -c 12-14 make switchover four-state scan-shift-top CHECK_CPUS=12-14
    $ taskset -c 12-14 scripts/switchover/run.sh --sdf --jobs 3 --top-signoff build/signoff/str_top \
          --lane-signoff build/signoff/str_lane --out build/switchover_sdf_release_1_0

Results
=======

Release 1.0's figures are those of ``checks_03`` and ``switchover_03_sdf``.
Release 1.1's come from this run.

=========================================== ======================== ========================
Figure                                      Release 1.0              Release 1.1
=========================================== ======================== ========================
flat setup WNS, slow: wide, narrow, shift   +0.240, +3.502, +1.385   +0.055, +3.502, +1.180
flat hold WNS, slow: wide, narrow, shift    +0.350, +0.350, +0.221   +0.350, +0.350, +0.218
flat setup WNS, fast: wide, narrow, shift   +4.353, +6.344, +5.612   +4.356, +6.344, +5.542
flat hold WNS, fast: wide, narrow, shift    +0.095, +0.095, +0.095   +0.080, +0.080, +0.079
clk_dsp insertion, slow, wide and narrow    4.434, 4.414 ns          4.452, 4.433 ns
clk_dsp insertion, fast, wide and narrow    1.896, 1.890 ns          1.911, 1.904 ns
skew within a lane, slow and fast           0.414, 0.192 ns          0.414, 0.192 ns
skew across the block, slow and fast        0.621, 0.277 ns          0.620, 0.287 ns
wide against narrow insertion, slow, fast   0.020, 0.007 ns          0.020, 0.007 ns
scan shift                                  18 of 18 chains          18 of 18 chains
scan chain lengths                          963 in each lane chain,  963 in each lane chain,
                                            1,820 and 171 at the     1,923 and 171 at the
                                            top                      top
four-state, RTL and netlists                3 passed each            3 passed each
switchover, RTL                             144 passed, 4.3403 ns,   144 passed, 4.3403 ns,
                                            36 of 36 reports         36 of 36 reports
switchover, netlists without delays         80 passed, 4.3403 ns,    144 passed, 4.3403 ns,
                                            36 of 36 (``checks_03``) 36 of 36 reports
switchover, extracted delays, shortest      4.2706 and 4.3099 ns,    4.2706 and 4.3099 ns,
phase at the switch output, slow and fast   272 passed, 36 of 36     272 passed, 36 of 36
shortest phase at the lane pins, slow       4.2889 to 4.2895 ns      4.2889 to 4.2896 ns
shortest phase at the lane pins, fast       4.3081 to 4.3083 ns      4.3077 to 4.3090 ns
widest plain channel                        39.90 um                 39.90 um
=========================================== ======================== ========================

The release 1.0 RTL figure is that of the changed testbench, which checks
the four lane pins as well as the switch output (18 checks a phase). The
netlist figure of ``checks_03`` is that of the testbench before the lane
pins were checked.

The worst setup path at the slow corner in wide mode is new logic, from
``u_report_merge.u_events.write_copy[0]`` to ``drop_count[17]`` (sign-off's
``timing/wide/slow_1p08V_125C/sta.tsv``), which ``eco_01`` discusses. It is
within the specification's limit of 0 ns, but not within the ECO's goal.
Hold at the fast corner fell from +0.095 to +0.080 ns. The worst hold path
is now ``u_lane0/u_ports.stat_active[0]`` to
``u_slot_table.active_seen[0]``, whose capture clock arrives at 1.975 ns
against 1.941 ns in release 1.0::

    flat top wide fast hold: WNS +0.080 ns, TNS 0.000 ns, 0 failing endpoints
    boundary wide fast hold: WNS +0.080 ns

The switch output keeps its 0.596 ns from ``clk_w`` at the slow corner, and
every ``clk_dsp`` sink is about 0.02 ns later than in release 1.0, so the
extra delay is in the tree below the switch, which now carries the ECO's
new leaves. At the fast corner the latest sink is a new register,
``u_report_merge.u_events.write_copy[1]`` at 1.911 ns. Chain 16 grew by the
103 new registers, which the ECO stitched into the ``clk_dsp`` chain.

The timed switchover gave the same handshake as release 1.0 at both
corners: 720 or 740 ns to ``sys_narrow_ack`` for the change to narrow and
2,160 or 2,180 ns for the change to wide, with 4 or 5 and 12 or 13 reports
drained meanwhile. It took 21 min 24 s on three cores, the netlist run without
delays 55 min 19 s, and ``make eco-checks`` as a whole 1 h 35 min.

Failing input
=============

``make eco-switchover-bad`` runs phase 0 of the patched RTL with release
1.0's expectation. Every event report then differs in its channel and SF
code, and the target passed because the run failed::

    ERROR at 410190.300 ns: event report 0000000043f00000, expected 0000000042000000 (slot 0, reason 1,
        channel 31, SF code 0, release 1.0)
    FAIL event_reports: 12 received, 12 missing, 0 extra
    eco-switchover-bad: failed on the event reports, as it must

The released RTL with ``--release 1.1`` failed in the same way, on its
zero fields (``event report 0000000042000000, expected 0000000043f00000``),
in a trial run without a target.

Release 1.0 with the changed scripts
====================================

On top run 8 and lane run 14 the changed scripts gave release 1.0's
figures: 144 passed on the RTL with a shortest phase of 4.3403 ns and 36 of
36 reports in each phase, 3 passed in the four-state run, 18 of 18 chains
through the top (chain 16 at 1,820), and with extracted delays 272 passed
with 4.2706 ns slow and 4.3099 ns fast at the switch output, as in
``switchover_03_sdf``. The timed run took 24 min 16 s, beside the ECO's
sign-off on other cores.

Not run
=======

- The lane's clock tree and utilization, since the lane is release 1.0's.
- ``switchover-sdf-late``, the strict antenna deck and the sample-bus arcs
  of the top's Liberty views (``smp-arcs-check``) on release 1.1.
- Release 1.0's netlist switchover without delays with the changed
  testbench, and release 1.0's four-state netlist run.
- A drop count other than 0, which this simulation cannot reach.
- A ``make signoff`` from a clean checkout with the release 1.1 steps.
