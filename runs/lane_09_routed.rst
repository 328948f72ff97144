Lane run 9: the lane routed and judged
======================================

The first lane taken to GDS and through a whole sign-off run. Run 8's
database was routed first, with no router violation, and ``signoff run`` on
it found two faults of the flow:

.. code-block:: text

   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[3], scan_out[0], scan_out[1], scan_out[2]
   fail hold/wide/fast_1p32V_m40C: -0.063122 ns (at least 0), u_fft.u_peak.done$_DFF_PN0_/Q to u_fft.pass_done$_DFF_PN0_/D; 23 of 7980 endpoints miss

The flow buffers the ports before scan stitching, when the scan inputs drive
nothing and the scan outputs are tied low, so it gave them no buffer. The
stitcher now puts one beside each such pin. Hold had been repaired to
0.08 ns before routing, with estimated wires, and lost up to 0.14 ns at the
fast corner once extracted, so the flow now repairs to 0.15 ns. This run is
the current RTL and flow from synthesis to GDS (35 minutes, 16 of them in
detailed routing).

Results
=======

The RTL had gained 81 cells since run 8 (31,097 at synthesis without ABC's
8,137 buffers). ``make lane-check`` met every target at 48.7% placed, and
placed timing was +1.026 ns in wide mode.

================================= ============================================
Figure (sign-off, extracted)       Run 9
================================= ============================================
setup WNS, slow corner             +0.574 ns wide, +16.916 ns narrow, +19.924 ns shift
hold WNS                           +0.112 ns slow, +0.059 ns typical, -0.007 ns fast
utilization                        51.3% (40,223 cells)
router violations                  0
wire length                        1,924,042 um (Metal5 118,689 um)
clock latency and skew             2.430 ns, 0.606 ns
power (workload)                   34.3 mW, of which 17.5 mW in the clock
static IR drop                     0.38% (4.6 mV)
================================= ============================================

Hold repair after the tree found 565 endpoints and inserted 662 buffers, and
28 more after global routing, with 55 antenna diodes. Of sign-off's checks,
23 passed: design, bench, coverage, mutants, gatesim, size, structure, equiv,
crossings, placement, macros, grid, routing, antenna, power, ir, parasitics,
corners, clocks, electrical, sdc, constrained, exceptions and lvs. Three
items stay open:

- hold at the fast corner in each mode, -0.0066 ns on two endpoints, from
  ``u_fft.u_peak.best_energy[12]`` to ``u_scheduler.energy_late[12]``. The
  engine's gated clock and the scheduler's free one meet there.
- rtl, where 1,261 registers are reported different while equiv and gatesim
  pass on both netlists. The registers of unpacked arrays
  (``u_farrow.c0``, ``u_farrow.y``, ``u_fft.last_word``) are named by
  synthesis so that they don't pair with the RTL's.
- clock skew is 0.606 ns against the specification's 0.6 ns within a lane.
  Sign-off's own clock bar passed, so this rests on the project's insertion
  and skew script.

.. image:: lane_09_placement.png

Not run
=======

The kit's DRC deck on this GDS. On run 8's GDS, which differs only in the
scan port buffers and the hold buffers, every part of the deck but one
finished with no marker; the remaining part, a density deck, ran 93 minutes
without ending and was stopped. It was left out of this run to judge the rest
in time.
