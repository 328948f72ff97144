Views run 1: sample-bus arcs in the top's Liberty
=================================================

The top's Liberty views of release 1.0 (``make handoff`` on top run 8 and
lane run 14) carried no arc on ``smp_valid`` or ``smp_data``, so an SoC
timing run could not check the sample bus from them. This run finds the
cause, adds the arcs from sign-off timing and compares them with flat
timing of both levels. The views were written into a scratch folder
(``build/views_work``) from the same database, SPEF and SDCs as release
1.0's hand-off, and ``build/handoff`` was left as it was.

Cause
=====

A session with the commands of ``scripts/handoff/top_views.tcl``, the wide
SDC and the slow corner was run with ``sta::set_debug make_timing_model 3``. The tool finds
each sample pin's requirement, but against ``clk_dsp``, whose only source
is the clock switch's output::

    clock clk_dsp sources: u_clock_switch.u_mux_dsp.u_cell/X
    make_timing_model: smp_data[3] ^ hold -> clock clk_dsp ^ 3.291
    make_timing_model: smp_data[3] v setup -> clock clk_dsp ^ -3.157

and the model it writes has the pin without a timing group::

    pin("smp_valid") {
      direction : input;
      capacitance : 0.0168;
    }

``write_timing_model`` puts a check on the pins of its capture clock, and
none of ``clk_dsp``'s pins is a port of the model, so every sample-bus
check is dropped. The same session with ``create_generated_clock``
replaced by ``create_clock -add`` on the master's port gave arcs against
``clk_w``, with the values of the lines above. Those values are nominal,
though. The model's own path reports have the same ``hold5550`` delay
(0.5667 ns) in the min and the max path, and a capture latency of
4.2632 ns where the SDC's report of the same register gives 4.0501 ns
(0.95 x 4.2632). ``write_timing_model`` times its models without the SDC's
derates, and in the check below these arcs came out 0.242 to 0.263 ns
optimistic on all 132 comparisons of wide mode at the slow corner.

Fix
===

The arcs are measured in sign-off's own timing, and the views keep
everything else that ``write_timing_model`` writes.
``scripts/handoff/smp_arcs.tcl`` reads the database, the corner's SPEF and
the mode SDC unchanged (drivers and derates included) in an OpenROAD
session of its own. For each pin and data edge it takes the worst setup
path (late data delay less early clock latency plus setup time) and hold
path (late clock latency plus hold time less early data delay), finds the
port that ``clk_dsp`` is generated from, and writes a ``setup_rising`` and
a ``hold_rising`` group into the view. Its parameters are those of
``top_views.tcl`` (``DESIGN_DB``, ``SPEF``, ``MODE_SDC``, ``CORNER``,
``LANE_VIEWS``, ``LIBERTY``), so the ECO's top can use it as it stands.
``make top-views`` runs both scripts for every mode and corner, and ``make
handoff`` calls it. Both take the database and SPEF folder as
``HANDOFF_DB`` and ``HANDOFF_SPEF``, and ``make smp-arcs-check`` takes the
sign-off folder as ``TOP_SIGNOFF`` and the views as ``SMP_VIEWS``. ``scripts/handoff/collect.py`` now stops when a wide or
narrow view lacks either arc against ``clk_w`` or ``clk_n`` on any of the
33 pins, or a shift view against ``scan_clk``, and lists the arc ranges in
the hand-off README.

The first version counted the data delay from the port. The check's driver
then added its delay into the view's pin capacitance a second time, and
``smp_valid`` (16.8 fF) was off by 12 to 15 ps::

    smp_arcs_check wide slow: FAIL, 3 of 132 checks, smp_valid rise setup -0.0153 ns from flat; ...

The arcs now count both delays from the loads of their pin, since the
driver's delay into the pin is the SoC's. At the clock pin it is 6.2 to
8.1 ps at the slow corner. Apart from the 660 added lines (20 for each of
the 33 pins), the wide and narrow views are byte for byte those of release
1.0, and the shift views are the same files.

Arcs
====

========= ======= ======== =================== ================
Mode      Corner  Clock    Setup (ns)          Hold (ns)
========= ======= ======== =================== ================
wide      slow    clk_w    -3.046 to -2.835    3.469 to 3.634
wide      typical clk_w    -1.933 to -1.811    2.205 to 2.300
wide      fast    clk_w    -1.317 to -1.261    1.515 to 1.566
narrow    slow    clk_n    -3.029 to -2.818    3.449 to 3.614
narrow    typical clk_n    -1.923 to -1.801    2.194 to 2.289
narrow    fast    clk_n    -1.312 to -1.256    1.508 to 1.559
========= ======= ======== =================== ================

The largest setup arcs are those of ``smp_valid`` and ``smp_data[29]``,
within 1.6 ps of each other in every view. In wide mode at the slow corner
``smp_valid``'s arcs are -2.874 and -2.835 ns setup and 3.477 and 3.471 ns
hold (rise and fall), where ``write_timing_model`` gave -3.136, -3.093,
3.227 and 3.215 ns without the derates.

Against flat timing
===================

``make smp-arcs-check`` runs ``scripts/handoff/smp_arcs_flat.tcl`` in sta on
the netlists and SPEF of both levels (``scripts/sta_levels.tcl``, as ``make
flat-timing``), for wide and narrow at slow and fast. It keeps the worst
setup and hold slack of each pin and data edge, the launch time, and the
clock reconvergence credit, read as the difference to the same paths with
``sta::set_crpr_enabled 0``. ``scripts/handoff/smp_arcs_check.tcl`` then
links the view alone in a wrapper, with a ``sg13g2_buf_4`` on each input,
the SDC's derates and uncertainties, and input delays on the port clock at
flat timing's launch times. These are the specified delays after the
reference register of the mean ``clk_dsp`` arrival. Flat timing credits
back the derate on the trunk that this register shares with the capture
registers, which no model can hold, so the view's slack is compared with
flat slack less the credit. The tolerance is 10 ps, above the 0.3 ps left
by the driver model and below the 12 to 15 ps and 0.25 ns errors above.

====== ======= ============ ============ ============ ============ ======== ==========
Mode   Corner  Setup, flat  Setup, view  Hold, flat   Hold, view   Credit   Largest
                                                                            difference
====== ======= ============ ============ ============ ============ ======== ==========
wide   slow    +3.418       +3.359       +0.626       +0.566       0.060    +0.0003
narrow slow    +18.279      +18.221      +0.626       +0.568       0.058    +0.0003
wide   fast    +4.353       +4.328       +0.377       +0.353       0.025    +0.0002
narrow fast    +19.213      +19.189      +0.377       +0.353       0.024    +0.0003
====== ======= ============ ============ ============ ============ ======== ==========

Slacks are in ns, the worst of the 33 pins (setup at ``smp_valid``, hold at
``smp_data[26]`` at slow and ``smp_data[30]`` at fast). Each view agreed on
all 132 comparisons::

    smp_arcs_check wide slow: agree, 132 checks within 0.010 ns, largest difference +0.0003 ns
    smp_arcs_check narrow slow: agree, 132 checks within 0.010 ns, largest difference +0.0003 ns
    smp_arcs_check wide fast: agree, 132 checks within 0.010 ns, largest difference +0.0002 ns
    smp_arcs_check narrow fast: agree, 132 checks within 0.010 ns, largest difference +0.0003 ns

On release 1.0's views the check fails on every pin, for example::

    smp_arcs_check wide slow: FAIL, 132 of 132 checks, smp_valid has no setup arc for a rise edge against clk_w; ...

Three edited copies of the new views failed as they must: ``smp_data[5]``'s
rising setup arc 0.2 ns larger in wide slow, ``smp_data[7]`` without its
hold group in narrow fast, and ``smp_valid`` removed from wide fast::

    smp_arcs_check wide slow: FAIL, 1 of 132 checks, smp_data[5] rise setup -0.2001 ns from flat
    smp_arcs_check wide fast: FAIL, no pin smp_valid in build/views_work/bad/str_top_wide_fast.lib
    smp_arcs_check narrow fast: FAIL, 2 of 132 checks, smp_data[7] has no hold arc for a rise edge against clk_n; ...

The commands were::

    make handoff HANDOFF=build/views_work/handoff HANDOFF_CPUS=12-14
    make smp-arcs-check SMP_VIEWS=build/views_work/handoff SMP_CHECK=build/views_work/final_check CHECK_CPUS=12-14
    make smp-arcs-check SMP_VIEWS=build/views_work/bad SMP_CHECK=build/views_work/check CHECK_CPUS=12-14

One ``smp_arcs.tcl`` session takes 12 s on one core (450 MB), and the hand-off
with its 15 view sessions 2.6 minutes. A flat session of the check takes 1.5
to 1.8 minutes on two threads and a view session under a second, so ``make
smp-arcs-check`` took 6.0 minutes from an empty folder and about a second
with the flat tables kept.

Not checked
===========

- The typical corner, which the flat scripts do not read.
- The shift views' sample-bus arcs, which are ``write_timing_model``'s
  against ``scan_clk`` without the derates, and every other arc of the
  views.
- The arcs hold for a ``sg13g2_buf_4``'s slew at the clock and sample pins.
  How much a slower SoC driver moves them was not measured.
- ``write_timing_model`` drops the bounds from ``rst_dsp_n`` and
  ``scan_in[0]`` to ``scan_in[16]`` to ``clk_dsp`` registers for the same
  reason. They are ``set_max_delay`` bounds of asynchronous or static ports
  and were not added.
- ``build/handoff`` still holds release 1.0's views, and the ECO's top has
  not been run.
