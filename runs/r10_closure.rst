r10: setup closed on the multipliers and the matrix channels
==========================================================

r10 is the build of commit 83ec937 at ``LANES`` = 2, with synthesis at 8
threads (its stage does not depend on the count) and every later stage at 6.
Its stages were built in one checkout: up to global routing at 8883e6a, the
later stages at the same scripts, and the whole sign-off run with
``--record`` at 83ec937, whose only changes after 8883e6a are documents, the
sign-off power window and the pending list.

Why routing cost 2.2 ns in r09
------------------------------

The worst r09 paths read +0.001 ns after the clock tree and -2.256 ns at
global route. The 20 worst paths were compared net by net on the r09
databases (clock tree with placement parasitics, global route, and the
routed database with the ECO stage's extraction). Cells, sizes and positions
were the same at all three stages. The paths fall into two groups:

* Nine paths from ``g_multiplier[0].b[20]`` to ``part_high[27..35]`` lost 1.8
  to 2.6 ns, and the routed extraction kept the loss.
* The other eleven lost 0.6 to 0.7 ns at global route and came back to
  +0.003 to +0.153 ns once routed. On their ordinary nets the wire
  capacitance was 2.564 pF estimated at placement, 3.332 pF at global route
  and 2.508 pF extracted, so the global-route estimate is pessimistic there
  and the placement figures are right.

On the worst path, five nets crossed ``u_matrix_ram2``::

  net (u_rls/u_mac/)   driver   fo   hpwl  placement est  guide  routed  C cts / grt / routed (pF)
  net35161             buf_1     8    236            261    914     858  0.047 / 0.168 / 0.162
  _05789_              inv_1     2    184            184    778     762  0.033 / 0.139 / 0.157
  _05890_              a21o_1    2    201            201    670     626  0.036 / 0.119 / 0.118
  net27647             buf_8     2    187            187    533     533  0.034 / 0.095 / 0.130
  _05904_              nand2_2   2    201            201    533     535  0.036 / 0.094 / 0.127
  guides of all five reach x 619.2 to 640.8; ram2 spans x 10.08 to 606.56, halo to 626.56

Of the 2.756 ns lost on that path, the drivers of these five nets took 1.621
ns from their load, the next cells 0.599 ns from the slow edges, and the
wires themselves 0.195 ns. Capacitance per micron was the same in the
estimate and the guides (0.180 and 0.179 fF/um), so all of it is length.
Global placement had put 488 cells of multiplier 0, with ``part_high[27..35]``,
in the 63 um channel between ``u_matrix_ram2`` and ``u_matrix_ram0``, and the
rest south of ram2. The Steiner estimate draws each crossing straight over
the macro, about 190 um, but the SRAM obstructs Metal1 to Metal4 and carries
the Metal5 strap grid, so the router went round the macro's east end. Density
was not the cause: the multipliers' 20 um bins averaged 0.47 against 0.54
for the design, and global routing had no overflow near them.

The fix at placement is a blockage over both matrix channels during global
placement only. Fully blocked (3679fd5, r10c below), the channels sent every
memory net of their pair out through the open end, and global routing
overflowed at both mouths::

  Metal3          418033        255246           61.06%             1 /  0 / 12
  Metal5          813117        183749           22.60%             2 /  0 / 86
  Total          2172954        689961           31.75%             4 /  2 / 107

All 107 overflowed gcells lay within 100 um of the two channel mouths.
Lower layer adjustments (Metal3 0.4, Metal5 0) gave 152. A region adjustment
of 0 at the mouths made the router count 28 times the tracks on Metal2 to
Metal4 and ended with 2,073, and with ``-allow_congestion`` the antenna
reroutes had not ended after 50 minutes. These were stopped, and none is in
the flow. A partial blockage of 40% (8883e6a) keeps the multipliers out of
the channels and lets memory-side logic in: global routing then has no
overflow.

The partial products
--------------------

A trial synthesis of one multiplier with the flow's ABC script showed where
its time went. The 24 by 12 and 24 by 13 products of r09 ended in a carry
chain that was mapped as a ripple of nand gates. Splitting ``b`` into four
6-bit slices (73367d4) kept that final chain in each slice, and in the full
flow it read worse at global placement (r10a). Each multiplier now forms its
24 Baugh-Wooley rows and reduces them by seven levels of 3:2 rows to a
carry-save pair, which the partial stage registers. The product stage adds
the pair, so the engine schedule is unchanged. In the trial the register to
register slack against 7.52 ns went from 2.123 ns (r09 form) to 3.584 ns.
``u_rls`` synthesizes to 468,826 um2 against 482,180 um2 in r09, with 64
more flops.

The bench passes at ``LANES`` 1 and 2, and at ``LANES`` 4 only ``boundary``
fails, with the same first difference as before (``out2`` at 91,871.840 ns),
which is the listed R16 miss. Mutants catch 28 of 30 and 16 of 20 with the
same six survivors, and coverage is 99.5% of lines and 91.9% of branches.

Stages
------

========================================  ========  =========  ========  =========
Stage (slow corner, func)                 WNS (ns)  TNS (ns)   Hold      Overflow
========================================  ========  =========  ========  =========
r10a global placement, four slices        -0.393    -10.09     -0.511
r10b global placement, unsigned slices    -1.211    -50.13     -0.508
r10c global placement, channels blocked   -0.326    -5.167     -0.515
r10c detailed placement                   +0.056    0          -0.461
r10c clock tree                           +0.010    0          +0.139
r10c global route                         n/a       n/a        n/a       107
r10 global placement                      -0.289    -0.289     -0.514
r10 detailed placement                    +0.016    0          -0.461
r10 clock tree                            +0.001    0          +0.145
r10 global route estimate                 -0.595    -47.55     +0.141    0
r10 ECO stage, before, own extraction     -0.285    -3.028     +0.064
r10 ECO stage, after, own extraction      +0.043    0          +0.060
========================================  ========  =========  ========  =========

r10b ran on a working copy in which the slices were unsigned and the sign of
``b`` was taken off the top slice as a correction term; it was not
committed. Placement stages use ideal clocks, later stages propagated ones.
Detailed routing ended with no violation and no antenna. The ECO stage
resized 12 cells and added 64, none of them on the multipliers; the worst
path before it was in the reciprocal unit (``u_recip/remainder[1]`` to
``remainder[9]``). The finish report now reads the ECO stage's extraction
scaled by corner, and shows the same +0.043 ns.

Clock tree, a miss
------------------

On the routed design with the slow extraction, the registers see 2.185 to
2.852 ns, a mean of 2.496 ns and a spread of 0.667 ns, against limits of
2.7 and 0.6 ns. Two subtrees are late::

  subtree                                   flops  root in   mean    max
  u_rls/u_k_gate/u_cell                       384    1.520  2.819  2.852
  u_rls/u_mac/u_partial_odd_gate/u_cell        74    1.575  2.712  2.737
  u_rls/u_mac/u_bias_gate/u_cell               75    1.865  2.636  2.663

r09 read 2.661 and 0.481 ns on the same measure. On the latest register
(``u_rls/k_bank[6]``) the gate cell, the size-1 ``sg13g2_slgcp_1``, drove
0.082 pF to a tree root placed a few hundred um away and took 0.537 ns with a
0.520 ns edge, and the buf_8 after it 0.340 ns::

     2    0.082    0.520    0.537    9.414 ^ u_rls/u_k_gate/u_cell/GCLK (sg13g2_slgcp_1)
     8    0.154    0.153    0.340    9.754 ^ clkbuf_0_u_rls/k_clk/X (sg13g2_buf_8)

A first trial that cloned every gate once more for each strip of at most 64
registers made the estimate after the tree worse (2.878 ns), and was dropped.
The fix, a buf_8 at the output of each gate whose gated net spans 60 um or
more, went into r11.

Sign-off
--------

The whole run (``build/signoff/full``, with ``--record``, 117 minutes) ended
``SIGNOFF FAIL`` for ``slc-l2``: 28 checks passed and clocks failed. The
clock slew row was added to the pending list while the run was going, so the
run did not count it::

  PASS  lock, design, size, structure, bench, antenna, equiv, crossings,
        placement, coverage, grid, parasitics, electrical, slack, corners,
        macros, power, routing, gatesim, exceptions, constrained, sdc, rtl,
        ir, lvs, mutants, drc, goals
  FAIL  clocks  slew/func/typ_1p20V_25C: 183.67 ps (at most 150),
                u_rls/en_partial_even$_DFF_PN0_/CLK; 10 of 8433 pins over
  N/A   frozen, rebuilt, levels, faults; record (18 figures written to
        runs/signoff.csv)

Setup at slow is +0.0435 ns and hold +0.032 ns at the fast corner. DRC ran
the kit's 862 rules with its extra decks and found no marker in 6,817 s; the
deck did not check density. Power on the full-load window is 52.24 mW.

Setup and hold are met in both modes at every corner, and no pin is over a
slew, capacitance or fanout limit. Bench 16 of 16 runs and gatesim 24 of 24.
IR drop is 0.094% on each rail on the full-load window. The 10 pins hang on
one free-register leaf net in quadrant 2
(``clknet_3_3__leaf_clock_free_2_net``), a buf_8 driving 8 loads over 810 um,
among them the ``capture_en`` flops of matrix 0 and 2 in the channel rows.
It is on the pending list.

Own checks on the same build::

  gating        93.04% of flops behind clock gates (at least 90%)      pass
  clocktree     insertion delay 2.852 ns (2.7), skew 0.667 ns (0.6)   miss
  utilization   51.67% after scan replacement, die ratio 1.5000        pass
  xprop         no control output unknown after reset                  pass
  scan          eight chains, 1,192 x 6, 1,188 and 93, 96 bits each   pass
  power         full 189.5 mW, partial 34.4%, idle 5.2% (typical)     pass

r11: gate output buffers
------------------------

r11 is commit d6a36f4, the r10 build from the clock tree on with a buf_8 at
the output of 13 clock gates. It was judged with the sign-off command's
timing, electrical and clock checks only (``--only
clocks,slack,electrical,corners,parasitics``); DRC, LVS and the other checks
were not run on it.

========================================  ========  =========  ========  =========
Stage (slow corner, func)                 WNS (ns)  TNS (ns)   Hold      Overflow
========================================  ========  =========  ========  =========
clock tree, placement parasitics          +0.010    0          +0.107
global route estimate                     -0.566    -49.06     +0.153    0
ECO stage, before, own extraction         -0.185    -1.053     +0.117
ECO stage, after, own extraction          +0.050    0          +0.119
========================================  ========  =========  ========  =========

The own clock tree check reads 2.431 ns of insertion delay and 0.419 ns of
skew, and passes. Sign-off's slack, corners and parasitics pass. The clock
slew at the same 10 register clock pins is 188.8 ps, since the free leaf net
is unchanged, and electrical fails on one pin, ``u_matrix_ram0`` ``A_REN`` at
0.6268 ns against 0.5952 ns at the slow corner, which the ECO stage left over
(one slew pin after its repair).

Not done
--------

* The clock slew on the free leaf net and the ``A_REN`` slew of r11 need a
  change from the clock tree and in the ECO stage's repair, and then a whole
  sign-off run; ``signoff run --release`` was not run.
* The power ratios rest on the timer's propagated activity; reports from a
  gate-level run of the routed netlist are not done.

===================  ==============  ==============
Figure               r09             r10
===================  ==============  ==============
setup, func, slow    -0.239 ns, 10   +0.0435 ns
hold, worst          met             +0.032 ns
clock slew, typical  met             183.67 ps, 10
insertion delay      2.661 ns        2.852 ns
core_clk skew        0.481 ns        0.667 ns
synthesized cells    80,851          77,341
utilization          52.07%          51.67%
===================  ==============  ==============

The r09 clock figures are its routed database measured the r10 way, with
the ECO stage's extraction scaled for the slow corner.
