Lane run lp_04: no dead tree cells, antennas with the macros' and the top's metal
=================================================================================

Run ``lane_lp_02`` left two faults in release 1.2's lane. 45 clock tree cells
drove nothing (36 ``sg13g2_buf_16`` delay buffers and 9 ``sg13g2_buf_8``
leaf buffers, 0.75 mW), and the strict antenna deck failed on the block's GDS
at one SRAM address net. This run is ``make lane-lp`` at commit ``9feaa1d``,
which fixes both in the flow, from the placed lane of ``lane_lp_02`` (the
stages up to placement were unchanged and stayed up to date).

.. image:: lane_lp_04_routed.png
   :width: 640

Dead tree cells
---------------

The cells all came from the tree hook, ``4_1_cts.odb`` of ``lane_lp_02``
already held 18 buffers with no load and the chains above them. The hook
moves a gate's or an SRAM's clock pin up the tree and a port register to
another free-branch net, and the buffers that served only that pin were left
behind. ``cts.tcl`` now takes out every tree buffer and delay cell that drives
nothing, with any chain above it, once after the SRAM clocks move and once
after the port registers move::

   Clock tree: 39 cells without a sink taken out after the gates and SRAMs moved
   Port registers: 59 clock connections moved
   Clock tree: 6 cells without a sink taken out after the port registers moved

The lane's clock-tree check now fails on any tree cell that reaches no sink
(``scripts/clock_dead_cells.tcl`` in ``make lane-lp-clock-tree``). On
``lane_lp_02``'s sign-off netlist it failed as it must, with the 45 cells
listed and ``clock_tree lane dead cells: 45, MISS``. On this run it gives
``clk_dsp tree: 1268 cells, 3856 of 3856 sinks reached`` and ``clock_tree
lane dead cells: 0``. ``make lane-lp-clock-tree-dead-bad`` cuts one leaf
buffer's output in release 1.0's netlist and passes only if the check then
lists that buffer.

Antennas
--------

The router's checker passed ``net7909`` (``place7910`` to ``A_ADDR[4]`` of
``u_fft.u_bank_b.u_macro``) at a cumulative ratio of 159.7 on Metal3, and the
strict deck failed it at 221.7. The difference is the macro's own metal: the
SRAM's LEF gives the pin ``ANTENNAPARTIALMETALAREA 12.1979 LAYER Metal2`` and
``ANTENNAMAXAREACAR 61.63754 LAYER Metal2``, and OpenROAD's
``check_antennas`` uses neither (its Metal2 ratio of 133.14 is the routed
wire alone, 26.7 um2 over the pin's gate of 0.20085 um2). The deck read
194.2 on Metal2 and 221.7 on Metal3, the checker's figures plus 61.6.

``antenna_eco.tcl`` now reads ``ANTENNAMAXAREACAR`` for every macro pin from
the LEFs and adds it to the checker's cumulative ratio on every macro input
net, at each layer where no diode or driver is joined. It also adds, on each
lane input, the top's metal that no diode or driver of the top protects,
read by layer from release 1.1's top by ``flow/str_lane_lp/top_port_metal.tcl``.
Only ``scan_en`` carries any (5.71 um2 on Metal3 at ``u_lane0``, over a gate
of 1 um2 given to each lane input); every other lane input meets a diode or
driver of the top at its own pin layer. The table stands in
``flow/str_lane_lp/top_port_metal.txt``, and ``make lane-lp-top-metal``
writes it again from the top and compares. That target failed once, as it
must, while the committed table still lacked ``clk_dsp``, which the first
version of the script skipped as a clock pin (``> clk_dsp Metal3 0.00``).

Tried first on a copy of ``lane_lp_02``'s routed database, the step named
exactly the net that the deck failed::

   Antenna: u_fft.u_bank_b.u_macro/A_ADDR[4] on Metal3 at 221.4 with 61.6 of the macro's or the top's metal

In this run it found the same net and put a diode beside the pin, beside
the checker's own 41 pin violations. Two more rounds followed, each for one
pin whose new route was still over (the last on ``read_word[66]`` at
203.4)::

   Antenna: u_fft.u_bank_b.u_macro/A_ADDR[4] on Metal3 at 221.8 with 61.6 of the macro's or the top's metal
   Antenna round 1: 42 diodes
   Antenna round 2: 1 diodes
   Antenna round 3: 1 diodes
   Antennas: highest ratio with the macros' or the top's metal 179.7 (u_fft.u_bank_b.u_macro/A_CLK on Metal3)
   Antennas: 44 diodes after detailed routing, no violation left

The strict deck on the block's GDS with this lane (``make
lp-antenna-strict``) then passed: ``PASS strict deck: 22 items, 0 failing
(Ant.b ratios up to 220 stand)``, the largest ratio 200.9, against 10
failing items with ``lane_lp_02``.

Result
------

``6_final.odb`` SHA-1 ``eddffc93``, 37,051 cells. The flow took 31 minutes
from the tree to the GDS on cores 0 to 7 with eight threads.

=============================== ==================== ====================
Figure                          ``lane_lp_02``       ``lane_lp_04``
=============================== ==================== ====================
tree cells reaching no sink     45 (0.747 mW)        0
power on the workload           20.30 mW             19.50 mW
clock group                     8.65 mW              7.85 mW
setup, wide, slow               +0.936 ns            +0.391 ns
hold, fast                      +0.096 ns            +0.070 ns
lane skew, slow (window check)  0.378 ns             0.372 ns
utilization                     49.89%               49.81%
antenna diodes after routing    53                   44
strict deck on the block's GDS  10 items failing     0 failing
=============================== ==================== ====================

``signoff run signoff/str_lane_lp.toml --record`` gave ``SIGNOFF PASS
str_lane_lp: 30 passed; not applicable: rebuilt, levels, faults, record``,
with the goal of 28.3 mW met by sign-off's own power check (typical corner,
wide mode, the workload on ``u_lane0``). The figures are in
``runs/signoff.csv`` (commit ``152eef8``), and the before-and-after tables
against ``lane_14`` in ``lane_lp_04_before_after.rst``.

Setup lost 0.545 ns at the worst endpoint, the recovery check from ``rst_n``
to ``u_scheduler.resample_start``, whose reset tree behind the frozen
``rst_n`` buffer was built again. It still has 0.391 ns, and flat timing
through ``rst_n`` is compared with release 1.1's in ``checks_08``.

The other lane checks on this database: ``make lane-lp-boundary-check``
(``met, 305 cells and every port net as released``), ``make
lane-lp-utilization`` (49.81%, limit 52%), ``make lane-lp-clock-tree``
(window met at slow, typical and fast, 0.29 ns to spare late at slow, lane
skew 0.372, 0.226 and 0.135 ns). The placed lane and its scan check are
``lane_lp_02``'s.
