Power analysis 1: where the released lane's power goes
======================================================

Release 1.2 must bring the lane from 33.31 mW to 28.3 mW on the released
workload, so at least 5.0 mW has to go. Before any trial we took release
1.0's lane apart by unit, by clock branch and by enable, to choose the
measures and the smallest register group that takes a clock gate. The lane
is that of lane run 14 (``6_final.odb`` SHA-1 ``2d0124fd``), as its clean
rebuild in ``build/signoff/str_lane`` gives it: the sign-off power run at the
typical corner in wide mode, with the activity of the testbench's sustained
workload on ``u_lane0``.

Every table below is printed by ``scripts/power/lane_power.py``, which reads
the sign-off run's ``power/instances.tsv``, ``activity/activity.tcl``,
``layout/final.v`` and ``report.json``, the synthesized netlist, the cell
Liberty at the typical corner, and a trial synthesis with clock gates. The
trial is ``flow/str_lane_lp/synth.tcl`` with ``CLOCK_GATE_MIN_REGISTERS=8``,
the synthesis that ``make lane-lp-synth`` writes to ``build/str_lane_lp``
(54 new ``sg13g2_slgcp_1`` cells beside the RTL's four). The script takes 9 s on one core:

.. code-block:: text

   taskset -c 12 scripts/power/lane_power.py

Sign-off's split
================

The script sorts every instance into sign-off's four groups and stops if any
group misses sign-off's figure by more than 5 uW:

Groups against sign-off (mW)

============= ======== ===========
group         sign-off this script
============= ======== ===========
clock           16.537      16.537
sequential      12.462      12.462
combinational    2.470       2.470
macro            1.844       1.844
total           33.312      33.312
============= ======== ===========

A cell belongs to the clock group when it sits on the clock network, traced
from ``clk_dsp`` through buffers, inverters and the gates' ``CLK`` to
``GCLK`` arc. That takes in the tree's buffers and delay cells, the four RTL
gates, and 400 dummy loads (``clkload*``) whose outputs are left open. A cell's switching power is that of the net it drives, so a leaf
buffer carries the charge of its registers' clock pins, while the internal
power of a register's clock pin stays with the register (sequential). The
four SRAMs are the macro group, and antenna diodes on clock nets are loads.

By unit and by branch
=====================

Cells that synthesis left without a hierarchical name (ABC's ``_NNNNN_``
gates and the flow's ``place``, ``hold`` and ``fanout`` buffers) hold all
2.47 mW of combinational power. Each is shared out over the units of the
registers, macros and output ports that its output reaches, a load on
another unnamed cell counting as that cell's own share. The last column
shares each clock cell's power equally over the sinks below it.

Power by unit (mW)

=========================== ====== ========== ============= ===== ====== =================
unit                        clock  sequential combinational macro total  tree to its sinks
=========================== ====== ========== ============= ===== ====== =================
u_fft                        0.000      4.461         1.991 0.000  6.452             4.268
u_loop                       0.000      1.662         0.001 0.000  1.664             2.489
u_report                     0.000      1.086         0.000 0.000  1.086             1.537
u_slot1                      0.000      0.879         0.005 0.000  0.885             1.122
u_slot0                      0.000      0.824         0.003 0.000  0.827             1.547
u_window1                    0.000      0.779         0.032 0.000  0.811             1.337
u_window0                    0.000      0.744         0.023 0.000  0.767             1.420
u_scheduler                  0.000      0.758         0.001 0.000  0.758             1.207
u_farrow                     0.000      0.380         0.196 0.000  0.576             0.331
u_ports                      0.000      0.491         0.008 0.000  0.499             0.659
u_resampler                  0.000      0.232         0.058 0.000  0.290             0.326
u_dechirp                    0.000      0.126         0.127 0.000  0.254             0.107
u_chirp                      0.000      0.040         0.024 0.000  0.064             0.035
clock tree                  16.537      0.000         0.000 0.000 16.537             0.000
SRAM macros                  0.000      0.000         0.000 1.844  1.844             0.000
tree cells reaching no sink  0.000      0.000         0.000 0.000  0.000             0.150
total                       16.537     12.462         2.470 1.844 33.312            16.537
=========================== ====== ========== ============= ===== ====== =================

Cells without a unit in their name (2.470 mW) are shared out by the endpoints they reach. Rows under 0.5 uW are left out of the body, not of the total.

Power by clock branch (mW)

======================== ========= ========== ====== ========== ============= ===== ======
branch                   registers clock duty clock  sequential combinational macro total 
======================== ========= ========== ====== ========== ============= ===== ======
free clk_dsp                  1059      1.000  7.370      4.597         0.018 0.030 12.015
FFT engine gate               1212      0.577  4.247      4.452         1.991 1.814 12.504
front-end gate                 931      0.117  0.643      0.778         0.405 0.000  1.827
slot 0 gate                    325      0.903  2.196      1.273         0.023 0.000  3.492
slot 1 gate                    325      0.969  1.622      1.362         0.032 0.000  3.016
trunk ahead of the gates         0             0.458      0.000         0.000 0.000  0.458
total                         3852            16.537     12.462         2.470 1.844 33.312
======================== ========= ========== ====== ========== ============= ===== ======

Combinational cells are shared out by the registers they feed, and an output port counts for the free branch. Rows under 0.5 uW are left out of the body, not of the total.

Half of the lane's power is in the clock tree, and another 10.8 mW is the
internal power of the registers' clock pins (see the fit below), so clocking
costs about 27.3 of the 33.3 mW. The free branch and the FFT engine's branch
take 12 mW each, the free one mostly in its tree because it runs every cycle.
The slot gates are open 90% and 97% of the time, since both slots stay busy
throughout the workload.

Clock tree
==========

Clock tree by kind (mW)

============ ===== ===================================================================== ======== ========= ======
kind         cells masters                                                               internal switching total 
============ ===== ===================================================================== ======== ========= ======
leaf buffer    625 625 buf_16                                                               6.849     2.365  9.214
upper buffer   251 251 buf_16                                                               2.738     2.457  5.195
clock gate       4 4 slgcp_1                                                                0.011     0.010  0.022
delay cell      60 57 buf_16, 2 buf_2, 1 dlygate4sd1_1                                      0.902     0.231  1.133
dummy load     400 111 inv_4, 89 inv_1, 79 inv_2, 73 buf_8, 41 buf_16, 6 inv_8, 1 inv_16    0.972     0.000  0.972
total         1340                                                                         11.473     5.064 16.537
============ ===== ===================================================================== ======== ========= ======

Internal includes the leakage, which is below 1 uW per kind. Switching is that of the nets the cells drive.

Clock tree by branch

======================== ========= ====== ============ ============= =========== =========== =========== ====== ===========
branch                   registers macros leaf buffers upper buffers clock gates delay cells dummy loads mW     uW per sink
======================== ========= ====== ============ ============= =========== =========== =========== ====== ===========
free clk_dsp                  1059      2          184            66           0          34         144  7.370        6.95
FFT engine gate               1212      2          193            69           1          10         125  4.247        3.50
front-end gate                 931      0          141            65           1           0          75  0.643        0.69
slot 0 gate                    325      0           61            31           1           1          41  2.196        6.76
slot 1 gate                    325      0           46            15           1           0          15  1.622        4.99
trunk ahead of the gates         0      0            0             5           0          15           0  0.458
total                         3852      4          625           251           4          60         400 16.537
======================== ========= ====== ============ ============= =========== =========== =========== ====== ===========

The trunk holds the cells that feed more than one branch.

Every one of the 876 tree buffers is a ``buf_16``. A leaf buffer drives three
to eight sinks, about 23 fF, and spends about 16.5 uW of internal power at
the full clock rate, half as much as the clock pins of the eight registers it
feeds. The 400 dummy loads cost 0.97 mW and the 60 delay cells of the branch
balance and SRAM lead 1.13 mW. Nine ``buf_16`` cells reach no sink at all and
cost 0.15 mW: each delay chain to a window macro runs on for three buffers
past the macro's tap, and the FFT engine's branch has a stub of three buffers
(``clkbuf_0_u_fft.engine_clk`` and its two children) with nothing on it.

Registers with an enable
========================

The synthesized netlist holds 2,087 registers with an enable
(``$_DFFE_*``, ``$_SDFFE_*``, ``$_SDFFCE_*``). The trial's groups come from its
gates: a gate's ``GCLK`` net names its registers and its ``GATE`` net the
enable. We took an enable's duty from the activity wherever the final
netlist has the trial's enable net (12 of the 54 groups). For the others, and
for every register outside the trial's groups, the script traces the final
netlist: in the logic ahead of a register's ``D`` pin (at most six levels and
16 inputs, buffers and inverters looked through) it computes where ``D``
equals ``Q`` for both values of ``Q``, and looks for one net whose function is
the complement of that hold condition. A multiplexer with ``Q`` on one input
gives its select this way, and so do ABC's merged forms of it. Where only a
wider net exists (a counter bit changes on its enable and its carry
together), the widest net that covers every change is taken and marked
covering, so its duty is an upper bound. A group takes the net that more
than half of its registers agree on.

The duty was found for 1,988 of the 2,087 registers and for 81 of the 97
groups, 49 of them among the trial's 54. Port registers (``u_ports``), the
resampler's one-cycle loop and the FFT's bank-to-bank stages are kept
ungated, as the trial's list shows, and ``clockgate`` does not take the 29
registers whose synchronous reset overrides their enable (``$_SDFFE_``).

Registers with an enable

=============== ========= =========== ===== ==== ================= ===== ==========
branch          registers trial gates gated kept reset over enable other duty found
=============== ========= =========== ===== ==== ================= ===== ==========
free clk_dsp          818          21   767   32                 1    18        804
FFT engine gate       503           9   146  356                 0     1        465
front-end gate        332           8   291   40                 0     1        320
slot 0 gate           217           8   190    0                14    13        200
slot 1 gate           217           8   190    0                14    13        199
total                2087          54  1584  428                29    46       1988
=============== ========= =========== ===== ==== ================= ===== ==========

Enable groups

===== =============== ================= ===================== ================================ ========= ====== =========================
group branch          gate or status    enable                units                            registers duty   duty from                
===== =============== ================= ===================== ================================ ========= ====== =========================
    1 FFT engine gate _62726_           pass_start            u_fft                                   16 0.0006 net
    2 FFT engine gate _62727_           no single net         u_fft                                   10        not found
    3 FFT engine gate _62728_           !_30372_              u_fft                                   11 0.0043 traced 10 of 11, exact
    4 FFT engine gate _62729_           cone too wide         u_fft                                    9        not found
    5 FFT engine gate _62730_           cone too wide         u_fft                                    9        not found
    6 FFT engine gate _62731_           _30261_               u_fft                                    9 0.4199 traced 8 of 9, covering
    7 FFT engine gate _62732_           _30194_               u_fft                                   36 0.0019 traced 36 of 36, exact
    8 FFT engine gate _62733_           u_fft.energy_valid[1] u_fft                                   37 0.0524 net
    9 FFT engine gate _62734_           cone too wide         u_fft                                    9        not found
   10 front-end gate  _62735_           !_29583_              u_chirp                                 21 0.1054 traced 16 of 21, covering
   11 front-end gate  _62736_           pass_start            u_resampler                             12 0.0006 net
   12 front-end gate  _62737_           u_resampler.setup[0]  u_resampler                              9 0.0006 net
   13 front-end gate  _62738_           !_28422_              u_resampler                              9 0.0447 traced 9 of 9, covering
   14 front-end gate  _62739_           _28374_               u_resampler                             60 0.0112 traced 60 of 60, exact
   15 front-end gate  _62740_           _28343_               u_resampler                             60 0.0112 traced 60 of 60, exact
   16 front-end gate  _62741_           _28308_               u_resampler                             60 0.0111 traced 60 of 60, exact
   17 front-end gate  _62742_           _28161_               u_resampler                             60 0.0106 traced 60 of 60, exact
   18 slot 1 gate     _62743_           !_27603_              u_window1                                9 0.0097 traced 8 of 9, covering
   19 slot 1 gate     _62744_           !_27624_              u_window1                               12 0.0097 traced 12 of 12, exact
   20 slot 1 gate     _62745_           !_27605_              u_window1                               12 0.0097 traced 12 of 12, exact
   21 slot 1 gate     _62746_           _27586_               u_window1                               12 0.0097 traced 12 of 12, exact
   22 slot 1 gate     _62747_           _27570_               u_window1                               12 0.0097 traced 12 of 12, exact
   23 slot 1 gate     _62748_           _27254_               u_window1                               69 0.0097 traced 69 of 69, exact
   24 free clk_dsp    _62749_           !_27177_              u_scheduler                             30 0.0002 traced 30 of 30, exact
   25 free clk_dsp    _62750_           _27141_               u_scheduler                             26 0.0002 traced 26 of 26, exact
   26 free clk_dsp    _62751_           _27079_               u_scheduler                             26 0.0002 traced 26 of 26, exact
   27 slot 1 gate     _62752_           !_26624_              u_slot1                                 50 0.0002 traced 50 of 50, exact
   28 slot 1 gate     _62753_           !_26638_              u_slot1                                 14 0.0485 traced 14 of 14, exact
   29 slot 0 gate     _62754_           !_26070_              u_slot0                                 50 0.0000 traced 50 of 50, exact
   30 slot 0 gate     _62755_           !_26073_              u_slot0                                 14 0.0217 traced 14 of 14, covering
   31 free clk_dsp    _62756_           !_25853_              u_report                                60 0.0001 traced 60 of 60, exact
   32 free clk_dsp    _62757_           !_25715_              u_report                                60 0.0000 traced 60 of 60, exact
   33 free clk_dsp    _62758_           !_25576_              u_report                                60 0.0000 traced 60 of 60, exact
   34 free clk_dsp    _62759_           !_25342_              u_report                                60 0.0000 traced 60 of 60, exact
   35 free clk_dsp    _62760_           !_25278_              u_loop                                   8 0.0000 traced 8 of 8, exact
   36 free clk_dsp    _62761_           u_loop.prepare[0]     u_loop                                  28 0.0002 net
   37 free clk_dsp    _62762_           loop_start            u_loop                                  61 0.0002 net
   38 free clk_dsp    _62763_           u_loop.divide_done    u_loop                                  12 0.0002 net
   39 free clk_dsp    _62764_           u_loop.stage[0]       u_loop                                  75 0.0002 net
   40 free clk_dsp    _62765_           u_loop.stage[1]       u_loop                                  47 0.0002 net
   41 free clk_dsp    _62766_           u_loop.stage[2]       u_loop                                  54 0.0002 net
   42 free clk_dsp    _62767_           u_loop.stage[4]       u_loop                                  12 0.0002 net
   43 free clk_dsp    _62768_           u_loop.stage[3]       u_loop                                  13 0.0002 net
   44 slot 0 gate     _62769_           !_22441_              u_window0                                9 0.0043 traced 8 of 9, covering
   45 free clk_dsp    _62770_           !_00090_              u_scheduler                             68 0.4158 traced 67 of 68, covering
   46 slot 0 gate     _62771_           !_22511_              u_window0                               12 0.0043 traced 12 of 12, exact
   47 slot 0 gate     _62772_           !_22469_              u_window0                               12 0.0043 traced 12 of 12, exact
   48 slot 0 gate     _62773_           _22445_               u_window0                               12 0.0043 traced 12 of 12, exact
   49 slot 0 gate     _62774_           _22380_               u_window0                               12 0.0043 traced 12 of 12, exact
   50 free clk_dsp    _62775_           _22324_               u_loop                                  15 0.0022 traced 15 of 15, exact
   51 free clk_dsp    _62776_           _22078_               u_loop                                  11 0.0022 traced 11 of 11, exact
   52 free clk_dsp    _62777_           _22073_               u_loop                                  31 0.0024 traced 30 of 31, covering
   53 free clk_dsp    _62778_           no single net         u_scheduler                             10        not found
   54 slot 0 gate     _62779_           _21998_               u_window0                               69 0.0043 traced 69 of 69, exact
   55 FFT engine gate kept              _16754_               u_fft                                   52 0.2259 traced 52 of 52, exact
   56 FFT engine gate kept              _16740_               u_fft                                   52 0.1897 traced 52 of 52, exact
   57 FFT engine gate kept              !_30210_              u_fft                                   52 0.1816 traced 52 of 52, exact
   58 FFT engine gate kept              _30255_               u_fft                                   52 0.1816 traced 52 of 52, exact
   59 FFT engine gate kept              !_21703_              u_fft                                   52 0.4157 traced 52 of 52, exact
   60 FFT engine gate kept              _30376_               u_fft                                   26 0.0524 traced 26 of 26, exact
   61 FFT engine gate kept              _16758_               u_fft                                   26 0.1816 traced 26 of 26, exact
   62 FFT engine gate kept              !_16732_              u_fft                                   26 0.1816 traced 26 of 26, exact
   63 FFT engine gate kept              !_21714_              u_fft                                    9 0.4519 traced 9 of 9, exact
   64 FFT engine gate kept              !_21709_              u_fft                                    9 0.3795 traced 9 of 9, exact
   65 FFT engine gate not in trial      no single net         u_fft                                    1        not found
   66 free clk_dsp    kept              !_11680_              u_ports                                 32 0.0004 traced 32 of 32, exact
   67 free clk_dsp    not in trial      no single net         u_scheduler 2, u_fft 1, u_loop 1         4        not found
   68 free clk_dsp    not in trial      loop_done             u_report                                 4 0.0002 traced 4 of 4, covering
   69 free clk_dsp    not in trial      _26015_               u_report                                 2 0.0004 traced 2 of 2, exact
   70 free clk_dsp    not in trial      !_25336_              u_report                                 2 0.0002 traced 2 of 2, covering
   71 free clk_dsp    not in trial      _26566_               u_scheduler                              2 0.0006 traced 2 of 2, exact
   72 free clk_dsp    reset over enable _22073_               u_loop                                   1 0.0024 traced 1 of 1, exact
   73 free clk_dsp    not in trial      !_30513_              u_report                                 1 0.0000 traced 1 of 1, exact
   74 free clk_dsp    not in trial      _26010_               u_report                                 1 0.0002 traced 1 of 1, exact
   75 free clk_dsp    not in trial      !_30514_              u_report                                 1 0.0001 traced 1 of 1, exact
   76 free clk_dsp    not in trial      !_11680_              u_report                                 1 0.0004 traced 1 of 1, exact
   77 front-end gate  kept              !_28664_              u_resampler                             20 0.1054 traced 20 of 20, covering
   78 front-end gate  kept              no single net         u_resampler                             12        not found
   79 front-end gate  kept              !_28459_              u_resampler                              7 0.1054 traced 7 of 7, covering
   80 front-end gate  not in trial      pass_start            u_chirp                                  1 0.0006 traced 1 of 1, exact
   81 front-end gate  kept              !_29400_              u_resampler                              1 0.1054 traced 1 of 1, exact
   82 slot 0 gate     reset over enable no single net         u_slot0                                 10        not found
   83 slot 0 gate     not in trial      no single net         u_slot0                                  5        not found
   84 slot 0 gate     reset over enable !_26070_              u_slot0                                  4 0.0000 traced 4 of 4, exact
   85 slot 0 gate     not in trial      !_22509_              u_window0                                3 0.0217 traced 3 of 3, covering
   86 slot 0 gate     not in trial      _21944_               u_slot0                                  2 0.0000 traced 2 of 2, exact
   87 slot 0 gate     not in trial      no hold found         u_slot0                                  1        not found
   88 slot 0 gate     not in trial      !command_slot         u_slot0                                  1 0.9660 traced 1 of 1, covering
   89 slot 0 gate     not in trial      cone too wide         u_window0                                1        not found
   90 slot 1 gate     reset over enable no single net         u_slot1                                 10        not found
   91 slot 1 gate     not in trial      no single net         u_slot1 5, u_window1 1                   6        not found
   92 slot 1 gate     reset over enable !_26624_              u_slot1                                  4 0.0002 traced 4 of 4, exact
   93 slot 1 gate     not in trial      !_21972_              u_slot1                                  2 0.0000 traced 2 of 2, exact
   94 slot 1 gate     not in trial      !_27622_              u_window1                                2 0.0483 traced 2 of 2, covering
   95 slot 1 gate     not in trial      no hold found         u_slot1                                  1        not found
   96 slot 1 gate     not in trial      command_slot          u_slot1                                  1 0.0340 traced 1 of 1, covering
   97 slot 1 gate     not in trial      cone too wide         u_window1                                1        not found
===== =============== ================= ===================== ================================ ========= ====== =========================

Duty is the share of time the enable is asserted over the whole workload.

Registers whose enable duty was not found

=============== ============================================= ===== =====================
branch          registers                                     count reason               
=============== ============================================= ===== =====================
FFT engine gate u_fft.load_count[0,1,4,5,6,7,8,9]$_DFFE_PN0P_     8 no single net
FFT engine gate u_fft.load_count[3:2]$_DFFE_PN0P_                 2 outvoted in its group
FFT engine gate u_fft.read_count[8:0]$_DFFE_PN0P_                 9 cone too wide
FFT engine gate u_fft.write_count[8:0]$_DFFE_PN0P_                9 cone too wide
FFT engine gate u_fft.u_peak.word_count[8:0]$_DFFE_PN0P_          9 cone too wide
free clk_dsp    u_scheduler.point_count[9:0]$_DFFE_PN0P_         10 no single net
FFT engine gate u_fft.loading$_DFFE_PN0P_                         1 no single net
free clk_dsp    u_fft.pass_busy$_DFFE_PN0P_                       1 no single net
free clk_dsp    u_loop.u_divider.second_half$_DFFE_PN0P_          1 no single net
free clk_dsp    u_scheduler.front_enable$_DFFE_PN0P_              1 no single net
free clk_dsp    u_scheduler.older$_DFFE_PN0P_                     1 no single net
front-end gate  u_resampler.head[1:0]$_DFFE_PN0P_                 2 no single net
front-end gate  u_resampler.points_left[7:1]$_DFFE_PN0P_          7 no single net
front-end gate  u_resampler.running$_DFFE_PN0P_                   1 no single net
front-end gate  u_resampler.tail[1:0]$_DFFE_PN0P_                 2 no single net
slot 0 gate     u_slot0.number[9:0]$_SDFFE_PP0P_                 10 no single net
slot 0 gate     u_slot0.last_symbol$_DFFE_PN0P_                   1 no single net
slot 0 gate     u_slot0.request$_DFFE_PN0P_                       1 no single net
slot 0 gate     u_slot0.serving$_DFFE_PN0P_                       1 no single net
slot 0 gate     u_slot0.settle[2:1]$_DFFE_PN0P_                   2 no single net
slot 0 gate     u_slot0.settle[0]$_DFFE_PN0P_                     1 no hold found
slot 0 gate     u_window0.holding$_DFFE_PN0P_                     1 cone too wide
slot 1 gate     u_slot1.number[9:0]$_SDFFE_PP0P_                 10 no single net
slot 1 gate     u_slot1.last_symbol$_DFFE_PN0P_                   1 no single net
slot 1 gate     u_slot1.request$_DFFE_PN0P_                       1 no single net
slot 1 gate     u_slot1.serving$_DFFE_PN0P_                       1 no single net
slot 1 gate     u_slot1.settle[2:1]$_DFFE_PN0P_                   2 no single net
slot 1 gate     u_window1.fill_level[0]$_DFFE_PN0P_               1 no single net
slot 1 gate     u_slot1.settle[0]$_DFFE_PN0P_                     1 no hold found
slot 1 gate     u_window1.holding$_DFFE_PN0P_                     1 cone too wide
=============== ============================================= ===== =====================

The four trial groups on the FFT engine's counters (37 registers) and the
scheduler's ``point_count`` group have no duty, and they are left out of
every saving below. Group 45 (the scheduler's service registers, enable
``state == IDLE && request != 0``) only has a covering net, the idle state,
so its duty of 0.42 is an upper bound.

What gating saves and costs
===========================

A register behind a shut gate saves its clock pin's internal power and its
share of the leaf net. To get the clock pin's share in the terms that
sign-off uses, we fitted every register's internal power as a cost per clock
toggle plus a cost per ``Q`` toggle. The fitted 0.0188 pJ per clock toggle is
well above the Liberty table's mean (0.0106 pJ), probably because the timer
adds the unconditioned table to those conditioned on the register's state.
We take the fit, since it is what sign-off's figures contain. Each
register's clock-pin power is its own internal power less the fitted cost of
its ``Q`` toggles. The leaf wire per load comes from the leaf buffers'
switching power less their loads' pin capacitance. The gate's figures come
from the Liberty tables, and they match sign-off's figures for the RTL's four
gates within 4%.

Clock power per register and per gate, free branch at 115.2 MHz

============================================== =============================== ====
item                                           basis                           uW  
============================================== =============================== ====
register clock pin, internal                   0.0188 pJ per toggle (fit)      4.30
register Q, internal                           0.0529 pJ per toggle (fit)
register clock pin and leaf wire               2.94 + 1.96 fF                  0.81
gate CLK pin, internal                         0.0073 pJ per toggle            1.68
gate CLK pin and leaf wire                     4.98 + 1.96 fF                  1.15
gate GCLK, internal, per unit of passing share 0.0075 pJ per toggle at 8 loads 1.72
gate leakage                                                                   0.00
============================================== =============================== ====

The fit over 3852 registers leaves 0.39 uW rms, and their clock pins take 10.762 mW in all. Leaf wire per load by branch: FFT engine gate 2.01 fF, free clk_dsp 1.96 fF, front-end gate 2.06 fF, slot 0 gate 2.05 fF, slot 1 gate 2.50 fF

Internal power of the RTL's gates, sign-off against the model

========================= ============== =========== ========
gate                      GCLK load (fF) sign-off uW model uW
========================= ============== =========== ========
u_fft.u_clock_gate.u_cell           38.4        2.76     2.67
u_gate_front.u_cell                 17.9        1.94     1.87
u_gate_slot0.u_cell                 19.1        3.30     3.19
u_gate_slot1.u_cell                 20.1        3.39     3.31
========================= ============== =========== ========

A new gate under the FFT engine's or the front end's gate only sees clock
edges while that gate is open. We take each enable to be asserted only
while its branch runs, so a gate there passes ``duty / branch duty`` of the
branch's edges. That is the smaller of the two extreme savings. The feedback
multiplexers that gating removes are counted where the ``D`` pin is driven by
a ``mux2`` with ``Q`` on one input (374 registers, 0.036 mW in all), and
ABC's merged forms are not counted.

For n registers on the free branch with enable duty d (all figures in uW,
estimates):

.. code-block:: text

   saving   = n x (4.30 + 0.81) x (1 - d)            clock pins and leaf net
   gate     = 1.68 + 1.15 + 1.72 x d                 CLK pin, its leaf load, GCLK
   n at break-even = (2.83 + 1.72 d) / (5.11 (1 - d))

Break-even group size on the free branch, gate cost at 8 registers (uW)

=========== =================== ========= ========== ========= ============== ====================
enable duty saving per register gate cost break-even with tree gate with tree break-even with tree
=========== =================== ========= ========== ========= ============== ====================
      0.001                5.11      2.83       0.55      7.99           5.71                 0.72
      0.010                5.06      2.85       0.56      7.92           5.73                 0.72
      0.050                4.86      2.91       0.60      7.60           5.80                 0.76
      0.100                4.60      3.00       0.65      7.20           5.88                 0.82
      0.200                4.09      3.17       0.78      6.40           6.06                 0.95
      0.300                3.58      3.34       0.93      5.60           6.23                 1.11
      0.500                2.56      3.69       1.44      4.00           6.57                 1.64
      0.700                1.53      4.03       2.63      2.40           6.92                 2.88
      0.900                0.51      4.37       8.56      0.80           7.26                 9.08
=========== =================== ========= ========== ========= ============== ====================

With tree adds the leaf buffers' internal power per full-rate sink of the free branch (2.88 uW), which a register behind a gate saves in the cycles the gate is shut and the gate itself costs as a new sink.

Gains by the smallest group that takes a gate

== ===== ========= ================ ==============
N  gates registers gates alone (mW) with tree (mW)
== ===== ========= ================ ==============
 1    64      1563            5.875          9.082
 2    57      1556            5.867          9.077
 3    51      1544            5.822          9.016
 4    50      1541            5.812          9.001
 6    49      1537            5.791          8.972
 8    49      1537            5.791          8.972
12    41      1462            5.572          8.642
16    26      1274            4.805          7.446
24    24      1237            4.759          7.377
32    19      1096            4.063          6.289
== ===== ========= ================ ==============

Groups of 8 and more are the trial's; smaller ones are those traced in the final netlist.

A gate pays for itself with one register while the enable is low in more
than 80% of the cycles, and a group of 8 still breaks even with its enable
asserted 89% of the time. Every group of 8 or more with a duty found has a
duty of 0.42 or less in the workload. Going below 8 would add eight gates for
0.08 mW (0.2% of the lane), each with an enable path of its own to time, so
we keep **N = 8**, which the trial already used. A group of 8 is also the
kit's fanout limit, so it needs no buffer after its gate.

The three measures
==================

1. Clock gates from synthesis: the saving and cost above, summed over the
   groups of 8 and more that have a duty.
2. The tree rebuilt for the gated structure: a rebuilt tree needs leaf
   buffers for the sinks that run at the full rate. We scale each branch's
   leaf-buffer internal power by its full-rate sinks after gating, counting
   each new gate once and each gated register by its passing share. The
   upper levels are taken as they are, since they span the lane whatever
   the sink count, and so are the delay cells and dummy loads.
3. Sizing for power: each leaf and upper buffer gets the smallest ``buf``
   whose output transition at its load stays within 0.10 ns at the typical
   corner (input slew 0.1 ns), working from the leaves up so that a parent
   sees its children's smaller pins. Its internal power scales with the
   Liberty energy at the new size and load. The leaf buffers' savings are
   scaled by what measure 2 leaves at the full rate.

Measures 1 and 2 by branch, groups of 8 and more (estimate, mW)

=============== ===== ========= =============== ===================== ========= ================ =========
branch          sinks new gates gated registers full-rate sinks after measure 1 leaf buffers now measure 2
=============== ===== ========= =============== ===================== ========= ================ =========
free clk_dsp     1061        20             757                 352.5     3.687            3.061     2.044
FFT engine gate  1214         5             109                1120.1     0.290            1.852     0.143
front-end gate    931         8             291                 693.1     0.140            0.276     0.070
slot 0 gate       325         8             190                 143.9     0.806            0.918     0.512
slot 1 gate       325         8             190                 145.0     0.868            0.743     0.411
total            3856        49            1537                           5.791            6.849     3.180
=============== ===== ========= =============== ===================== ========= ================ =========

Full-rate sinks after counts each new gate once and each gated register by its passing share.

Measure 3, leaf and upper buffers sized for 0.10 ns at the typical corner (estimate, mW)

======================== ====================================== =========
branch                   buffers after                          measure 3
======================== ====================================== =========
free clk_dsp             13 buf_1, 207 buf_2, 27 buf_4, 3 buf_8     2.373
FFT engine gate          11 buf_1, 220 buf_2, 28 buf_4, 3 buf_8     2.374
front-end gate           16 buf_1, 169 buf_2, 21 buf_4              0.342
slot 0 gate              15 buf_1, 73 buf_2, 3 buf_4, 1 buf_8       0.953
slot 1 gate              1 buf_1, 42 buf_2, 16 buf_4, 2 buf_8       0.602
trunk ahead of the gates 2 buf_2, 1 buf_4, 2 buf_8                  0.063
total                                                               6.708
======================== ====================================== =========

Savings of leaf buffers are scaled by the full-rate share that measure 2 leaves; delay cells and dummy loads keep their size.

Estimate against the goal (mW)

=========================================== ====== ==========
step                                        saving lane after
=========================================== ====== ==========
released lane (lane_14)                                33.312
measure 1, clock gates from synthesis        5.791     27.521
measure 2, tree rebuilt at the leaf level    3.180     24.340
measure 3, clock buffers sized for the slew  6.708     17.633
goal                                         5.012     28.300
=========================================== ====== ==========

Every figure below the first row is an estimate. A group of 8 breaks even up to an enable duty of 0.89 on the free branch.

By this estimate the gates alone reach 27.5 mW, 0.8 mW under the goal, and
the free branch gives two thirds of it: 757 of its 1,059 registers go behind
gates, and all but 68 of them behind gates that open less than 0.3% of the
time. The rebuilt tree and the sizing leave a wide margin, though measure 3
is the weakest figure of the three.

Not done and not checked
========================

- Every saving is an estimate from release 1.0's activity. Gating changes the
  activity of the enables and the ``D`` pins, and the new lane's own sign-off
  power run is the measure.
- Measure 3 takes each buffer's transition from the Liberty tables at its
  pin, without the wire's resistance, and does not estimate insertion delay
  or skew. Smaller buffers lengthen the lane's insertion, so the lane's sink
  window at each corner and flat timing across both levels decide how much
  of it is allowed. The dummy loads, the delay cells and the nine buffers
  that reach no sink (0.15 mW) could also go or shrink, and are not counted.
- The upper tree levels are kept whole in measure 2, which understates it.
- 99 registers (five trial groups among them) have no duty and save nothing
  in the estimate. Covering nets give upper bounds on duty, which also
  understates the saving.
- Groups below 8 are those traced in the final netlist, which splits
  counters by bit, so the rows of the N table under 8 are rough.
- The workload is wide mode with both slots of every lane busy. Narrow mode,
  idle slots and other traffic were not analysed.
- Timing of the new enable paths, area, hold at the SRAM inputs, the lane's
  boundary (LEF, pin capacitances and arcs) and IR drop are not part of this
  analysis.

A missing or malformed input stops the script with a non-zero exit, and so
does a split that does not reproduce sign-off's. Each of these fails (run
with the bad inputs in a scratch folder):

.. code-block:: text

   $ head -1000 build/signoff/str_lane/power/instances.tsv > short.tsv
   $ scripts/power/lane_power.py --instances short.tsv
   lane_power: 39392 instances of the netlist have no power, first ANTENNA_1
   $ scripts/power/lane_power.py --activity broken.tcl       # line 5000 cut short
   lane_power: broken.tcl:5000: unparsed line: set "::so::activity(_37289_.B)" {1.0e6}
   $ scripts/power/lane_power.py --report clock_16.json      # clock_power_mw set to 16.0
   lane_power: clock power 16.537 mW does not reproduce sign-off's 16.000 mW
   $ scripts/power/lane_power.py --trial missing.v
   lane_power: cannot read missing.v: No such file or directory
