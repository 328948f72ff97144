Top run 7: the clean make signoff at 31801e1, flat shift hold missed
====================================================================

The first ``make signoff`` from a clean checkout (commit ``31801e1``, empty
build folder, eight threads for the lane and four for the top). It built the
lane (run 14), the lane's views one corner a session, and the top on them,
then ran ``signoff`` at both levels and the project's own checks. The top's
flow took 25 minutes (06:28 to 06:53) and its ``signoff`` run 31 minutes.
The whole target ended at 07:50 with two steps failed.

.. code-block:: text

   SIGNOFF PASS str_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  gatesim      24 of 25 items passed, 1316 s
           fail pending/*: nothing fails under the pending row str_top:gatesim: remove the row
   FAIL  record       16 of 18 items passed, 0 s
           fail excepted_endpoints: 1076, recorded as 1074 (within 0.02)
           fail setup_slack_ns: 0.27228, recorded as 0.82358 (within 0.174)
   SIGNOFF FAIL str_top (not signed off): 28 passed; failed: gatesim, record
   flat top shift slow hold: WNS -0.024 ns, TNS -0.161 ns, 14 failing endpoints
   flat_timing top shift slow: MISS, hold WNS -0.024 ns

Every check of the design passed at both levels. Gatesim now passes from
all of its random start states, so its pending row had to go. The record
failed because the top's figures moved from those of run 6, which is
expected after the constraint and lane changes, and needs a new record.

Constraints: clk_dsp's source latency
=====================================

This is the first top whose sign-off SDCs stop the source clocks at the
loads of the switch output rather than on it (commit ``b133098``). Until
then OpenSTA dropped ``clk_dsp``'s source latency:

.. code-block:: text

   [WARNING STA-1062] generated clock clk_dsp source pin u_clock_switch.u_mux_dsp.u_cell/X missing paths from master clock clk_w.

Sign-off's timing of this run has no such warning, and the clock script
finds the switch output 0.592 ns after ``clk_w`` at the slow corner. The
warning stays in the flow's own logs only, since the flow's SDC stops
``clk_w`` on the switch output on purpose (``flow/str_top/flow.sdc``).

Flat shift hold
===============

The 14 failing endpoints are the sample bus's capture registers, from the
``smp_data`` ports, in shift mode at the slow corner:

.. code-block:: text

   4.268 ^ u_lane0/u_loop.time_delta[7]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
   0.300    4.568 v input external delay
   0.088    4.661 v input2027/X (sg13g2_buf_1)
            4.662 v u_sample_input.capture_data[26]$_DFF_P_/D
   ...
   4.868 ^ u_sample_input.capture_data[26]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
  -0.232    4.686   library hold time
           -0.024   slack (VIOLATED)

The sample budget counts from the mean clock arrival at the block's
registers. Flat, 15,408 of the 17,216 registers are in the lanes, so the
reference pin is a lane register, while the top's own sign-off, which sees
the lanes as views, finds its reference among the top's registers. The same
path therefore reads 0.13 ns worse flat than in the top's sign-off, in every
mode:

========================================= ============= =============
``smp_data`` hold, slow corner            Top sign-off  Flat
========================================= ============= =============
wide                                      +0.197 ns     +0.067 ns
shift                                     +0.103 ns     -0.024 ns
========================================= ============= =============

Shift starts lower because the scan clock's port buffer (``buf_1``, 0.5 ns)
lies on the part of the tree that the input delay's reference and the
capture register share, and OpenSTA credits no reconvergence for an input
delay. The flow times only wide mode and repairs to a hold margin of
0.15 ns, so it left these paths alone.

Fix
===

The top's flow SDC (commit ``2b87cbb``) repairs the sample bus against a
minimum input delay 0.25 ns below the budget, which should leave about
0.2 ns flat in shift. The sample bus has 3.99 ns of setup to spare at the
slow corner. The sign-off SDCs keep the budget as specified. Top run 8 is
the rebuilt top.

Other figures
=============

============================ =============== ===============
Figure (sign-off, extracted) Run 6           Run 7
============================ =============== ===============
setup WNS, slow, wide        +0.824 ns       +0.272 ns
setup WNS, slow, narrow      +1.222 ns       +1.688 ns
setup WNS, slow, shift       +1.207 ns       +1.405 ns
hold WNS, slow               +0.224 ns       +0.103 ns (shift)
hold WNS, fast               +0.052 ns       +0.102 ns
static IR drop               0.15%           0.17%
utilization                  85.0%           85.0%
============================ =============== ===============

The worst setup path of run 7 runs from the event queue's
``u_report_merge.u_events.read_index[0]`` through the merge's round robin
and grant to ``u_report_merge.word_data[29]``, met by 0.272 ns
(``sta.tsv`` of sign-off's wide mode at the slow corner). Sign-off's
``setup.rpt`` lists the recovery checks from the sample side's reset
synchronizer first, through a chain of ``buf_1`` cells that placement repair
built (slews up to 0.99 ns), but those have more slack. This paragraph first
named the recovery check as the worst path, which was wrong.
