r02: first placement at 7.52 ns
================================

The flow ran from synthesis to detailed placement on the RTL of commit
07dccd9 at ``LANES`` = 2 (``make place ci-flow ci-floorplan-check``, 8
threads, 9 min 23 s). The die is 2,148.93 by 1,432.62 um, sized from
1,149,025 um2 of cells after scan replacement and 403,738 um2 of macros at
52%. Utilization after scan replacement is 51.74%, and 55% after timing
repair.

=====================  ===========  ===========  ===========  ===========
Stage                  func WNS     func TNS     shift WNS    hold WNS
=====================  ===========  ===========  ===========  ===========
global placement       -1.427       -45.19       +2.686       -0.536
detailed placement     -0.057       -0.126       +2.697       -0.536
=====================  ===========  ===========  ===========  ===========

At global placement the worst paths were the partial products of the RLS
multipliers::

  -1.427  u_rls/u_mac/g_multiplier[0].a[8] -> u_rls/u_mac/g_multiplier[0].part_high[35]

Timing repair after detailed placement strung chains of 30 and more buffers
onto some of these paths. The detail stage removes them (309 buffers this
run) and repairs again without rebuffering, which left 5 endpoints and a
worst slack of -0.057 ns, all inside the RLS engine::

  -0.057  u_rls/u_mac/g_multiplier[1].a[6] -> u_rls/u_mac/g_multiplier[1].part_low[34]
  -0.027  u_rls/stage_op[95] -> u_rls/u_mac/lane_q[48]

That is within the target of -0.38 ns for this step. Shift mode is met. Hold
is not repaired before the clock tree. A global route after detailed
placement estimated no overflow (Metal2 48%, Metal3 51%).

The early sign-off run on the globally placed database
(``signoff run signoff/slc.toml --early``) passed lock, sdc, constrained and
exceptions. The floorplan check passed, and failed as intended on the case
with matrix 2 moved 40 um east.

The power grid differs from the plan: Metal5 straps over the rows blocked
the via stacks from the Metal1 rails to TopMetal1, because Metal5 runs in the
same direction as the rails. Metal5 straps are therefore drawn only in a
grid over each SRAM, across its Metal4 supply pins, and the rails connect
straight to the TopMetal1 straps at a pitch of 75.6 um. IR drop has not been
analysed yet.

Not run: clock tree, hold repair, routing, scan stitching and IR drop.

.. image:: r02_placed.png
