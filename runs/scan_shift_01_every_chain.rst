Scan shift through every chain on the netlists
==============================================

The block has 18 scan chains: four in each lane (``scan_in[4i+3:4i]`` of
``u_lane0`` to ``u_lane3``), one of ``clk_dsp`` registers on ``scan_in[16]``
and one of ``clk_sys`` registers on ``scan_in[17]``. In shift mode
(``scan_mode`` and ``scan_en`` high) ``scan_clk`` reaches every chain through
the clock switch's test mux and the ``clk_sys`` test mux, and every reset
synchronizer's output follows its reset port. The tester holds both resets
high, so shifting through a synchronizer's stages must never reset the logic
behind it (design review R11). These are the first runs of
``scripts/scan_shift`` on netlists, in Icarus Verilog 13 with the kit's cell
models and the SRAM models built with ``FUNCTIONAL``.

The check
=========

``scripts/scan_shift/run.sh`` copies the netlists and the flow's chain
reports (``scan_chains.txt``) into ``build/scan_shift/LEVEL/inputs`` before
it reads them. The testbench holds ``scan_mode``, ``scan_en``, ``rst_sys_n``
and ``rst_dsp_n`` high, keeps ``clk_w``, ``clk_n`` and ``clk_sys`` low, and
clocks ``scan_clk`` at 25 MHz. All chains shift at once, each with its own
pseudo-random stream. A chain that the report gives N flops gets random bits
for N + 128 cycles and zeros after that, and the run ends once the longest
chain's random bits have come out again (2,122 cycles for the lane, 3,832
for the top). From cycle N + 64 on, its ``scan_out`` must never be X or Z,
and it must repeat ``scan_in`` exactly at one delay, which is searched from 0
up to N + 64. That delay is the chain's length and is printed. The chain
fails if no delay matches, if the length is zero, or if it differs from the
report's count.

Each bit of the stream flips with a probability of 1/8. At 1/2 the top took
5 min 28 s on a core shared with other jobs, because the random data keeps
the lanes' logic busy. At 1/8 it takes 2 to 3 minutes, and a cut, swapped,
short or long chain is caught just the same.

Icarus and the kit's models
---------------------------

The kit's cells have no delays in Icarus, so a clock edge reaches the flops
behind more buffers or a clock gate a few delta cycles after the rest. Such a
flop then takes its chain neighbour's new Q on the same edge, and a bit is
lost. With the models as shipped, the lane's final netlist gave:

.. code-block:: text

   PASS chain 0: length 964, report 964, 1094 bits compared
   PASS chain 1: length 965, report 965, 1093 bits compared
   FAIL chain 2: length 964, report 965, 0 unknown bits
   FAIL chain 3: length 964, report 965, 0 unknown bits

Chains 2 and 3 repeated the pattern perfectly one cycle early, so only the
comparison with the report caught it. The script now writes a run-time copy
of the models (``build/scan_shift/LEVEL/sg13g2_stdcell.v``) in which every
flop and latch output has 1 ns of delay, and checks that the edit took.

Results
=======

Lane netlists were ``build/str_lane/results/ihp-sg13g2/str_lane/base/6_final.v``
(MD5 ``9a95c29d``), the routed lane, and ``4_cts.v`` written with
``write_verilog`` from a copy of the lane's ``4_cts.odb``. No top
``6_final.v`` existed, so the top ran on netlists written the same way from
copies of its ``3_place.odb`` (``3_place.v``, MD5 ``18c0190f``) and its
``4_cts.odb`` (``4_cts.v``, MD5 ``8a9437c3``), each with the chain report
written beside it. The placement used stand-in lane views. After the tree,
``scan_restitch.tcl`` orders the same 1,991 flops by leaf net, so the two
netlists have the same chain lengths but different chains. Their four lane
instances take the routed lane's netlist. The repository was at
``41ae997`` with uncommitted flow changes in the working tree.

============================== ========================================== ============ =========
Netlist                        Chain lengths                              Result       Time
============================== ========================================== ============ =========
lane, ``6_final.v``            0 to 3: 964, 965, 965, 965                 4 passed     12 s
lane, ``4_cts.v``              as above                                   4 passed     25 s
top ``3_place.v`` with four    0 to 15: 964, 965, 965, 965 in each lane,  18 passed    2 min 17 s
lane ``6_final.v``             16: 1,820, 17: 171
top ``4_cts.v`` as written     none                                       fails to     1 s
                                                                          compile
top ``4_cts.v``, 35 instances  as for ``3_place.v``                       18 passed    2 min 12 s
renamed, with four lane
``6_final.v``
============================== ========================================== ============ =========

The top's ``4_cts.v`` is not legal Verilog. The tree's own cells
(``clk_dsp_trunk_0`` to ``_5``, ``clk_dsp_lanes*``, ``clk_dsp_gated``,
``clk_dsp_top``, the ``clk_w``, ``clk_n`` and ``clk_sys`` roots and their
``_delay_N`` cells, 35 in all) have the same names as the nets they drive,
because ``flow/str_top/clock_trunk.tcl`` and ``clock_balance.tcl`` name each
new net after its buffer. Icarus and Yosys both stop on it:

.. code-block:: text

   4_cts.v:20876: error: 'clk_dsp_trunk_1' has already been declared in this scope.
   4_cts.v:20858: ERROR: Cannot add cell `\clk_dsp_gated' because a signal with the same name was already created at 4_cts.v:8835.7-8835.20!

To check the chains anyway, a copy with ``_cell`` added to those 35 instance
names was simulated. The renaming changes no connection.

Every measured length equals the report's count, and no chain showed an
unknown bit after its flush. The lane's 3,859 scan flops are all on its four
chains, and the top's 1,991 on its two, with the switch's two enables left as
plain flops. Times include compiling and were taken with ``taskset -c 14`` on a
core that other jobs also used. The lane's run is ``make scan-shift-lane``
(``scripts/scan.mk``). ``make scan-shift-top`` reads the top's
``6_final.v`` and fails until it exists.

Failing demonstrations
======================

Each of these must fail, and did. The script exits with status 1 (``make``
with 2). The run without the output delay was made by hand with the script's
``iverilog`` and ``vvp`` commands and the kit's own model file.

=========================================================== ==============================================================
Input                                                       Result
=========================================================== ==============================================================
lane ``6_final.v`` with the first ``.SCD(...)`` in the      ``FAIL chain 2: scan_out repeats scan_in at no delay up to
file made ``.SCD()``, which cuts chain 2 before its 317th   1029, report 965, 1093 unknown bits``, 3 passed, 1 failed
flop (``sed -E '0,/\.SCD\([^)]*\)/s//.SCD()/'``)
top ``3_place.v``, ``--scan-mode 0``                        all 18 chains fail, 0 passed, 18 failed
kit's models without the output delay, lane ``6_final.v``   chains 2 and 3 one flop short, 2 passed, 2 failed
``make scan-shift-top`` with no top ``6_final.v``           ``ERROR: netlist ... does not exist``, 0 passed, 1 failed
=========================================================== ==============================================================

With ``--scan-mode 0`` the testbench drives every clock port from
``scan_clk`` and pulses both resets with ``scan_en`` low, so the clock switch
comes up on ``clk_w`` and every synchronizer releases as in function. Then it
raises ``scan_en`` and shifts. Within two cycles a shifted 0 reaches the
output of the ``clk_w`` reset synchronizer, which clears the switch's enable
and stops ``clk_dsp``, and the sample side's reset falls as well. After a few
cycles the top's chains read only 0, and the lanes' chains hold the unknown
state of their registers without a reset:

.. code-block:: text

   FAIL chain 0: scan_out repeats scan_in at no delay up to 1028, report 964, 2804 unknown bits
   FAIL chain 16: scan_out repeats scan_in at no delay up to 1884, report 1820, 0 unknown bits
   FAIL chain 17: scan_out repeats scan_in at no delay up to 235, report 171, 0 unknown bits

This is the R11 hazard, and the bypass in ``reset_sync`` is what keeps the
real run clean.

Not covered
===========

- The top's final netlist has not been simulated, since it does not exist
  yet. As long as the tree's cells and nets share names, its netlist will
  not compile either, and ``make scan-shift-top`` stays a miss.
- Shift only. Capture, and the switch's two enables, which are not on any
  chain, are not exercised.
- Zero-delay simulation, so hold on the shift paths rests on shift-mode
  timing in ``signoff``, not on this run.
- A lane hold ECO, if one is made, gives another lane netlist. Pass it as
  ``SCAN_LANE_NETLIST``.
