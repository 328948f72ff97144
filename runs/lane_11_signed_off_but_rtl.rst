Lane run 11: hold after extraction met, every check but rtl passes
==================================================================

Run 10's database with two changes, from synthesis to GDS in 32 minutes
(commits ``1b94619`` and ``dba98d5``):

- ``flow/common/hold_fast.tcl`` repairs functional hold again after global
  routing, with the fast corner loaded alone and a 0.2 ns margin. It found
  237 endpoints under the margin and put in 108 buffers. Its first version,
  with ``scan_en`` held at 0 by case analysis, still found 1,567 endpoints,
  because the kit's Liberty keeps the scan inputs' hold checks whatever
  ``scan_en`` is, so the scan inputs are now taken out of that session.
- The resampler's Farrow filter keeps its I and Q terms in packed arrays of
  a signed type. Synthesis had renamed its unpacked arrays, so that sign-off's
  ``rtl`` check paired the wrong registers.

A whole ``signoff run signoff/str_lane.toml --record`` on the routed lane
gives ``SIGNOFF OPEN``: 27 checks pass and ``rtl`` stays open.

================================= ====================== =======================
Figure (sign-off, extracted)       Run 9                  Run 11
================================= ====================== =======================
setup WNS, slow, wide              +0.574 ns              +1.258 ns
setup WNS, slow, narrow and shift  +16.916, +19.924 ns    +16.179, +19.188 ns
hold WNS, slow                     +0.112 ns              +0.281 ns
hold WNS, typical                  +0.059 ns              +0.151 ns
hold WNS, fast                     -0.007 ns (2 paths)    +0.043 ns
utilization                        51.3% (40,223 cells)   51.4% (40,367 cells)
router violations                  0                      0
DRC (kit deck, main rules)         not run                clean
LVS                                passed                 passed
clock latency and skew             2.430 ns, 0.606 ns     2.561 ns, 0.714 ns
power (workload)                   34.3 mW                33.0 mW
static IR drop                     0.38%                  0.36% (4.3 mV)
coverage, lines and branches       pass                   93.4%, 90.7%
mutants, all and control           30/30, 17/20           30/30, 17/20
================================= ====================== =======================

The DRC run leaves out the kit's extra rules, as a release run does above
10,000 cells (``[decks] extra_rules = false``). It took 13 minutes.

The ``rtl`` check now fails on four registers of the FFT's pass settings:

.. code-block:: text

   fail registers: 1245 of 3875 registers' next states differ from the RTL:
     u_fft.last_word, u_fft.low_mask, u_fft.sf_code, u_fft.twiddle_step,
     u_farrow.product3[10] and 1240 more

Of these, four differ, and 1,241 that they feed stay unproved. ``equiv`` and
``gatesim`` pass on both netlists. The cause is not found yet.

The clock skew that sign-off reports rose to 0.714 ns, over the 0.6 ns that
the specification allows within a lane. The project's own skew figure is in
the checks records.

.. image:: lane_11_routed.png
