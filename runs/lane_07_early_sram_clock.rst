Lane run 7: early SRAM clocks
=============================

Run 6 again from its placement, with the lane's clock tree hook now moving
each SRAM's clock pin up its branch of the tree before timing repair. The
plan meets the SRAM input hold (up to 1.2 ns at the slow corner) with an
early macro clock and one delay cell per remaining input, but the stock tree
had clocked the windows late: it balanced them with delay buffers, so they
saw the clock 0.16 to 0.24 ns after the registers' mean.

The hook walks up from each ``A_CLK`` through buffers only, never through a
clock gate, until the net is 0.45 ns ahead of the registers' mean arrival:

.. code-block:: text

   SRAM clock u_fft.u_bank_a.u_macro: 2.634 ns before, 2.237 ns now on delaynet_18_clk_dsp, registers' mean 2.724 ns
   SRAM clock u_fft.u_bank_b.u_macro: 2.668 ns before, 2.259 ns now on delaynet_18_clk_dsp, registers' mean 2.724 ns
   SRAM clock u_window0.u_ring.u_macro: 2.882 ns before, 2.290 ns now on delaynet_27_clk_dsp, registers' mean 2.724 ns
   SRAM clock u_window1.u_ring.u_macro: 2.965 ns before, 2.273 ns now on delaynet_4_clk_dsp, registers' mean 2.724 ns

=================================== ============== ==============
After the tree (slow, flow's view)   Run 6          Run 7
=================================== ============== ==============
worst hold before repair             -0.913 ns      -0.390 ns
hold endpoints before repair         949            814
hold buffers after the tree          1,055          804
hold buffers after global routing    71             72
setup after repair                   +0.164 ns      +0.164 ns
utilization at global routing        51.6%          51.4%
=================================== ============== ==============

Of the 804 hold buffers, only 92 now drive SRAM inputs. The other endpoints
are mostly shift paths (464 buffers drive an ``SCD`` pin): a chain stitched
by location often steps between a flop behind one of the clock gates and a
free one, and the tree balances those branches only coarsely. Global routing
still left no overflow and no setup miss. Setup after the tree missed at
first on 2,986 endpoints (worst -2.493 ns), all ``scan_en`` into the test
enables, which repair closed as before.

Not run: detailed routing and sign-off. Ordering each chain's strips by clock
gate, so that shift paths stay within one branch, is still to be tried.
