r03: placement after the snapshot window fix
=============================================

The flow ran again from synthesis to detailed placement on commit 9edac0d
(``make place ci-flow ci-floorplan-check``, 8 threads). That commit fixes the
snapshot window index in the FIR array. Before it, entries 4 to 7 of the
window were dropped by synthesis, so r02 had measured a design without the
logic behind them.

==================  ==========  ==========
Figure              r02         r03
==================  ==========  ==========
logic cells         62,767      63,345
flops               8,196       8,324
buffers             9,267       9,392
cell area (um2)     1,149,025   1,160,933
die (um)            2,148.93 x  2,154.60 x
                    1,432.62    1,436.40
utilization         51.74%      51.86%
==================  ==========  ==========

=====================  ===========  ===========  ===========  ===========
Stage                  func WNS     func TNS     shift WNS    hold WNS
=====================  ===========  ===========  ===========  ===========
global placement       -0.791       -34.85       +2.069       -0.517
detailed placement     -0.334       -1.695       +2.073       -0.525
=====================  ===========  ===========  ===========  ===========

At global placement the radix-4 reciprocal's remainder loop was worst::

  -0.791  u_rls/u_recip/remainder[1] -> u_rls/u_recip/remainder[5]

After repair at detailed placement every failing endpoint is a partial
product of the RLS multipliers, one stage of a 24 by 24-bit product::

  -0.334  u_rls/u_mac/g_multiplier[3].a[3] -> u_rls/u_mac/g_multiplier[3].part_high[33]
  -0.044  u_rls/u_mac/g_multiplier[1].b[17] -> u_rls/u_mac/g_multiplier[1].part_high[30]

The worst slack is inside the target of -0.38 ns for this step, with 46 ps
to spare, and shift mode is met. The margin is thin: the partial-product
stage of the engine's multiplier is the first candidate for another register
stage when the clock tree and routing add their delay. The global-route
estimate after detailed placement shows no overflow (Metal2 48%, Metal3
51%). The floorplan check passed and failed as intended on the shifted
macro. Hold, the clock tree and routing were not run.

.. image:: r03_placed.png
