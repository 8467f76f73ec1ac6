r04: placement of the frozen-candidate RTL
===========================================

The flow ran again on commit ed48fcc (``make place ci-flow
ci-floorplan-check early``, 8 threads), after the fix of the bus crossing
for short core resets. The crossing gained one synchronizer, so the netlist
barely moved: 63,319 logic cells, 8,326 flops and 9,369 buffers, 1,161,267
um2 of cells after scan replacement, 51.87% utilization on the same die of
2,154.60 by 1,436.40 um.

=====================  ===========  ===========  ===========  ===========
Stage                  func WNS     func TNS     shift WNS    hold WNS
=====================  ===========  ===========  ===========  ===========
r03 detailed           -0.334       -1.695       +2.073       -0.525
r04 global             -0.719       -43.61       +2.588       -0.331
r04 detailed           -0.278       -1.488       +2.584       -0.332
=====================  ===========  ===========  ===========  ===========

The worst paths are again the partial products of the RLS multipliers::

  -0.278  u_rls/u_mac/g_multiplier[3].b[23] -> u_rls/u_mac/g_multiplier[3].part_high[33]
  -0.244  u_rls/u_mac/g_multiplier[3].b[23] -> u_rls/u_mac/g_multiplier[3].part_high[30]

The placement is the same design as r03 but for the crossing, so the 56 ps
between the two runs is the spread of placement and repair, not a gain. The
global-route estimate shows no overflow (Metal2 48%, Metal3 52%). The CI
check found no unconstrained endpoint, every supply pin connected and all 68
clock gates placed; the floorplan check passed and failed as intended on the
shifted macro; the early sign-off run passed lock, sdc, constrained and
exceptions. Hold, the clock tree and routing were not run.

.. image:: r04_placed.png
