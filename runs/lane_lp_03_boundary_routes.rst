Lane trial lp_03: release 1.0's wires on the boundary nets
==========================================================

Run ``lane_lp_02`` keeps every boundary cell where release 1.0 had it, but the
wires between those cells are routed anew, and 152 pin capacitance figures
and 113 pin and corner arcs miss their bounds against release 1.0's views.
This trial tests whether the boundary follows once the wires do as well.

``make lane-lp-routes-trial`` copies the routed lane of ``lane_lp_02`` (its
``5_2_route.odb``, after the antenna diodes) and runs
``flow/str_lane_lp/boundary_routes.tcl`` on it. Every net that joins only
boundary cells and ports, with the same pins as in release 1.0, takes release
1.0's wire shape for shape from its final DEF: 266 nets, the 117 port nets
among them. Four such nets have other pins in the new lane (two behind scan
inputs) and keep their own wires. The copied nets are held as special nets
while the router takes the nets in their way elsewhere (250 violations at
first, none after six iterations, about five minutes for the step), and then
become ordinary wires again, checked shape for shape. The lane then runs to its views, and the views and arcs checks report
on it. A first attempt by hand laid the port nets' wires as ordinary fixed
wires: the router moved 62 of the 117, so it does not keep such a wire.

Two trials ran: ``routes_trial`` with all 266 nets, and
``routes_clock_free`` with ``ROUTER_NETS=clk_dsp``, which leaves the
``clk_dsp`` net to the router and its non-default rule.

.. image:: lane_lp_03_boundary_routes.png

The routed ``routes_clock_free`` lane, the 313 boundary cells in violet.

============================================= ============ ============== ==================
Check (slow corner for the capacitances)      lane_lp_02   routes_trial   routes_clock_free
============================================= ============ ============== ==================
nets with release 1.0's wire                  0            266            265
pin capacitance figures over bound            152          118            115
largest input change (fF)                     +41.8 rst_n  +4.1           +4.1 cfg_data[4]
``rst_n`` (fF)                                +41.8        -2.1           -2.1
``clk_dsp`` (fF, bound 2.5)                   +1.2         +20.0          +1.7
largest output change (fF)                    -75.0        -45.5          -45.5 rpt_data[7]
pin and corner arcs over bound                113          138            101
input arcs over bound (``cfg_data``)          28           44             17
output arcs over bound (``rpt_data``)         54           54             55
``rst_n`` largest change (ps)                 +709         +711           +690
``scan_en`` largest change (ps)               +318         +193           +233
``clk_dsp`` minimum tree path (ps)            +67          +106           +68
============================================= ============ ============== ==================

Why the figures still move
--------------------------

A pin's capacitance in the views is its net's extracted capacitance, and that
depends on the wires around the net as much as on its own. The flow's
extraction of one ``rpt_data`` net with the same wire in both lanes shows it:

======================= ============= ============== ===================
Net (total, fF)         release 1.0   ``lane_lp_02``  ``routes_clock_free``
======================= ============= ============== ===================
``rpt_data[27]``        93.5          49.7           49.5
``rpt_data[7]``         142.4         80.1           96.9
``cfg_data[4]``         12.5          15.7           16.7
======================= ============= ============== ===================

``rpt_data[27]`` runs about 500 um on Metal5 from its output buffer to the
pin. With the same shapes it extracts at half release 1.0's capacitance, so
the difference comes from the wires beside, below and above it. The inputs' short wires move by up to 4 fF the same way. No
wire that the lane can choose for its own nets makes the figures agree within
0.6 fF, since they follow routing that is no longer there.

The copied wires did help where a net's own length had changed: ``rst_n``
came from +41.8 to -2.1 fF, and the ``cfg_data`` arcs from 28 to 17 misses
once the paths from the pins to the port registers were release 1.0's. With
the ``clk_dsp`` wire copied as well, its capacitance rose by 20 fF. Held as a
special net it loses its rule's wider spacing to other wires, an obstruction
of the extra spacing along it did not bring the figure back, and every clock
arrival in the lane moved later with it (``clk_dsp`` minimum tree path
+106 ps).

What still moves the arcs, in ``routes_clock_free``:

- ``rpt_data`` clock-to-output, up to 247 ps: the output nets' capacitance as
  above, and the port registers' ``Q`` nets, which also feed scan inputs and
  logic placed elsewhere;
- ``rst_n`` up to 690 ps and ``scan_en`` up to 233 ps: their trees behind the
  frozen buffers are built anew (behind ``input4440``, ``rst_n`` now passes
  an ``sg13g2_buf_8`` and a chain of eight ``sg13g2_buf_1``, against four
  stages in release 1.0);
- the port registers' clock, up to 59 ps on ``cfg_data`` setup, and
  ``clk_dsp``'s minimum tree path, 68 ps later.

Neither trial went into the flow. Release 1.2's lane stays run
``lane_lp_02``, and ``lane-lp-views`` and ``lane-lp-arcs`` stay open in
``signoff/pending``. Not run on the trials: sign-off, DRC and LVS, timing
beyond the views.
