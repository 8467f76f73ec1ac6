r13: idle and partial power recovered
=====================================

r13 is a build of the flow inputs of commit 9a897a1 at ``LANES`` = 2, every
stage at 6 threads, from an empty build folder. It was made in a working copy
of 9645c5e that held the ``slc_rls.sv`` and ``power_ratio.tcl`` of 9a897a1,
so every input of the flow and of the own checks equals that commit's. The
flow took 83 minutes and the power check 18.

Where the power was
-------------------

The breakdown of r12 was rebuilt first. ``make signoff`` from 83c168a with an
empty build folder gave the same reports as r12 to the microwatt (50.256,
22.282 and 7.336 mW), and ``make power-breakdown`` on them gave:

=============================================  =========  ========  ========
Kind (mW), r12                                 Instances  Idle      Partial
=============================================  =========  ========  ========
clock buffer feeding only ungated registers    154        2.502     2.502
clock buffer above the clock gates             286        2.283     2.283
register without a clock gate                  379        2.169     2.174
clock gate                                     116        0.234     0.286
register behind a clock gate                   8,054      0.071     4.762
clock buffer below a clock gate                2,760      0.036     2.161
logic                                          74,103     0.027     8.101
=============================================  =========  ========  ========

In the partial window the FIR array takes 14.84 mW (7.79 of logic, 4.37 of
gated registers and 2.00 of gated tree), which is the work of the two enabled
channels. The rest of its excess over half load is the same always-running
clock as in idle: the ungated control registers of ``u_rls`` (1.107 mW), their
share of the free trees (0.625 mW) and the buffers above the gates.

Levers
------

**Padding below the gates (9645c5e).** Of the 286 buffers above the gates,
most were the ``sg13g2_buf_2`` stages that balance each gated subtree, placed
ahead of the gate and so running in every cycle. The clock tree stage now
moves each gate's stages below it, as far as the setup slack at its ``GATE``
pin allows with 0.6 ns kept. On r12's placement this moved 161 stages at 68
gates; the buffers on ungated clock nets fell from 456 to 295, and their power
at the clock's own activity from 4.766 to 4.229 mW (placement parasitics,
typical corner). The registers' latency read 2.238 to 2.709 ns against r12's
2.259 to 2.709 ns in the same report. In r13 the stage moved 174 stages at 66
gates::

  padding stages moved below their gates: 174 at 66 gates

**The engine's control registers behind a gate (9a897a1).** 191 of the 193
``u_rls`` registers on the free clock now sit behind ``u_control_gate``. The
enable and its 10-cycle hold are in the specification's clock tree section.
The free registers fall from 379 to 193, and 97.71% of the flops are behind a
gate (95.51% in r12).

A third step was tried and dropped. After the move, subtrees whose gate now
drove one stage in place of its net were up to 0.16 ns early, and a round that
added stages back took the latest register of ``u_regs/u_committed_gate`` to
2.812 ns in the stage report, against the 2.7 ns limit, while the tree
builder's own estimate read 2.43 ns for it. The round was removed; without it
the spread rose by 0.02 ns only.

No unit gate above the leaf gates was built. The two levers above met the
targets, and a second gate stage would have cost part of the 0.19 ns left
under the insertion limit.

Results
-------

From ``make check-power`` on r13::

  run         cells (mW) macros (mW)    of full    limit   target
  workload        50.092      0.624     100.0%          50.256 mW
  partial         20.025      0.077      40.0%    45.0%    42.0%
  idle             4.863      0.001       9.7%    15.0%    12.0%

=============================================  =========  ========  ========
Kind (mW), r13                                 Instances  Idle      Partial
=============================================  =========  ========  ========
clock buffer feeding only ungated registers    116        1.664     1.664
clock buffer above the clock gates             100        1.717     1.717
register without a clock gate                  193        1.110     1.117
clock gate                                     116        0.230     0.281
register behind a clock gate                   8,245      0.066     4.789
clock buffer below a clock gate                3,058      0.037     2.391
logic                                          74,254     0.028     8.056
=============================================  =========  ========  ========

Full load fell by 0.164 mW: the gated stages cost more below a gate that is
open most of the time (6.542 to 7.842 mW below the gates), and the engine's
registers and the ungated trees gave more back.

Own checks on r13: gating 97.71%, insertion delay 2.528 ns and skew 0.392 ns
(0.7 and 0.6), utilization 51.74%, scan shifts through chains of 1,193 x 6,
1,187 and 93, xprop passes. The power check, changed to hold the release
targets as well, was seen to fail on r12's reports::

  power: miss partial 44.3% > target 42%, idle 14.6% > target 12%

Stages
------

========================================  ========  =========  ========  =========
Stage (slow corner, func)                 WNS (ns)  TNS (ns)   Hold      Overflow
========================================  ========  =========  ========  =========
global placement                          +0.009    0          -0.503
detailed placement                        +0.033    0          -0.454
clock tree, placement parasitics          +0.001    0          +0.132
global route estimate                     -0.631    -36.25     +0.138    0
ECO round 1, before, own extraction       -0.342    -1.384     +0.130
ECO round 1, after                        -0.027    -0.033     +0.129
ECO round 2, after                        +0.001    0          +0.129
========================================  ========  =========  ========  =========

The first ECO round added 100 cells and resized 20, the second resized 3.
Neither left a router violation or an antenna.

Sign-off
--------

The sign-off command was run on r13 with every check but drc, bench,
coverage, mutants and the project checks (``--only``, 24 checks)::

  FAIL  electrical   17 of 19 items passed, 169 s
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_store/u_matrix_ram3/u_macro/A_REN 0.6023 ns (at most 0.5952)
  SIGNOFF FAIL slc-l2 (not signed off): 23 passed; failed: electrical; not run: bench, coverage, mutants, frozen, drc, rebuilt, levels, goals, faults, record

Setup at slow is +0.0012 ns and hold +0.043 ns at fast, and the command's
power reads 50.779 mW (r12: 50.943). LVS, IR drop, equivalence, the RTL match
and gate-level simulation pass. The read enable of ``u_matrix_ram3`` is 1.2%
over its slew limit. The first ECO round's ``repair_design`` works on
global-route estimates with a 30% margin, and the second round does not run
it, so nothing repaired the pin once extracted. The net is driven by an
``sg13g2_nor2_2`` at (1842, 1232) um that also feeds the ``capture_en``
register 130 um further east, so the drive or the placement of that gate is
the place to fix it. It stands in signoff/pending.
The bench, mutants and coverage were run on the RTL of 9a897a1 (16 of 16,
8 of 8, LANES 4 with its listed miss, mutants 29 of 30 and 16 of 20, coverage
99.52% and 91.33%).

The kit's extra DRC rules
-------------------------

The sign-off command cuts the kit's extra deck into six parts and runs them on
one core each. extra0 and extra4 were run alone on r12's GDS with KLayout's
own profile (``profile(30)``), one core each and side by side with a flow.
extra0 (179 rules) took 7,025 s, 5,073 s of it in 30 calls of the deck's
enclosure helper (``enclosed``). extra4 (LU.c and LU.c1, the latch-up tie
rules) took 7,223 s, 6,515 s of it in three calls of one universal ``drc``
expression with overlap and touch filters. Both run flat over the whole die,
so their time follows the core's area and its tap and contact count rather
than any one region of the layout. The sign-off configuration now triples
every time-out (``patience = 3``).

Not done
--------

* No whole sign-off run and no ``signoff run --release`` were made on r13 or
  on a clean checkout of 9a897a1, so release 1.2 is not made. DRC was not run
  on r13.
* The ``A_REN`` slew of ``u_matrix_ram3`` (1.2% over) is open.
* The stage search of the padding step matches gate names as patterns, so
  16 gates and clones whose names hold brackets (the FIR lane and slot gates
  among them) keep their padding ahead in r13. This loses power only.
* The hold count of ``u_control_gate`` is exact for an abort in k's sum step,
  and the top bench never leaves a gap after such an abort, so only the
  assertion and a unit bench that was not committed exercised the count.
