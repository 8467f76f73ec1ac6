r09: closure run and release 1.0
================================

r09 is the build of commit a2f14bc at ``LANES`` = 2, 8 threads throughout,
and the run of release 1.0. Its stages were built in one checkout while the
scripts landed (up to detailed placement at a42e32c, the clock tree at
ea3700a, global and detailed routing at 4ca94ee, the ECO stage, finish and
GDS at a655451). ``make signoff SIGNOFF_FLAGS=--record`` at a2f14bc then
found the inputs of every stage unchanged by content and went on to the
whole sign-off run, the views and the own checks. The one RTL change after
a42e32c only moves two declarations, and the synthesized netlist kept its
checksum.

What changed against r08, by class:

* Function. At ``LANES`` 1 and 2 an update starts u at the replica beat of
  its set, and a late update is copied into the active bank before the first
  job of its channel, so the ``boundary`` run passes (R16 to R22). A channel
  disabled for 128 sets takes its taps on time (R20). The AHB slave no longer
  moves the held request in the reset window of R23.
* Setup. The MAC controls are registered a stage early and the accumulate is
  one carry-save row and one add. The r08 worst group (``stage_op`` to the
  accumulators, -0.680 ns) now passes.
* Electrical. Each memory's capture registers and pin drivers sit in the row
  at its pins, the scan ports have port buffers, and the placement and
  repair use wire figures fitted to the sign-off extraction of r08.
* Skew. Every clock net is split to a fanout of 8, and every gated and free
  subtree is padded to one target latency.
* Record. runs/signoff.csv is written by this run.

Stages
------

=====================================  ========  =========  ========  =========
Stage (slow corner, func)              WNS (ns)  TNS (ns)   Hold      Overflow
=====================================  ========  =========  ========  =========
detailed placement, ideal clocks       +0.008    0          -0.468
clock tree, placement parasitics       +0.001    0          +0.183
global route estimate                  -2.256    -103.6     +0.167    0
ECO stage, before, own extraction      -2.186    -17.45     +0.184
ECO stage, after, own extraction       -0.239    -0.823     +0.189
sign-off, extracted                    -0.239    -0.823     met
=====================================  ========  =========  ========  =========

The first global route ended with one overflowed gcell on Metal5 below
matrix 1, where the memory registers now stand in their rows::

  Metal5          759621        162338           21.37%             1 /  0 /  1
  [ERROR GRT-0116] Global routing finished with congestion.

Metal5 usage was 21%, so its adjustment went from 0.15 to 0.1, and the next
global route had no overflow. Detailed routing ended with no violation and
no antenna.

The routed design read 2.2 ns worse than the placement estimate on the
partial products of the RLS multipliers (``g_multiplier[0].b[20]`` to
``part_high[34]``), more than r08 lost there. The ECO stage, which repairs
against its own extraction (the same figure as sign-off to the picosecond),
sized 66 cells and added 63, and left 10 endpoints at -0.239 ns::

  before  func   slow       -2.186    -17.446      0.184      0.000
  after   func   slow       -0.239     -0.823      0.189      0.000
  before  func       26      0     14      5      4     (setup, hold, slew, cap, fanout)
  after   func       10      0      0      0      0

The stage first failed three times on its scan input buffers: an odb edit
before the parasitics estimate (EST-0104), an odb edit after it (EST-0005)
and ``insert_buffer`` on a single load (a floating point exception). The
buffers are now added after the repairs, where no estimate follows.

Setup, three attempts
---------------------

========================================  ==========================================
Attempt                                   Result
========================================  ==========================================
MAC controls registered from stage 5,     the r08 accumulate paths (-0.680 ns, 82 of
accumulate as carry-save and one add      146 endpoints) pass; global placement
                                          -0.511 ns, now on the partial products
Booth mapping (``SYNTH_ARGS = -booth``)   -2.557 ns at global placement; rejected
and wrapped operators                     ABC aborted on whole modules (return code
(``SYNTH_WRAPPED_OPERATORS``)             134), left unmapped; rejected
placement, wire figures and tree          +0.001 ns at the clock tree, -0.239 ns
against extraction, post-route ECO        routed after the ECO
========================================  ==========================================

What is left is the one-cycle 24 by 12 partial product of each RLS
multiplier. The fix is a further register stage in the multiplier, which
moves every later step of the engine schedule by one cycle; it is not made.

Clock tree
----------

Latency at the slow corner on the routed design with its extraction, by
subtree (gate or clone at its clock pin, or free root), in ns::

  r08   114 subtrees, means 1.524 to 2.407; flops min 1.524 mean 2.116 max 2.467 spread 0.943
  r09   104 subtrees, means 2.208 to 2.570; flops min 2.116 mean 2.357 max 2.570 spread 0.454

  r09 subtree                                  flops  root in    min   mean    max
  u_fir/u_acc_gate/u_cell                         72    1.495  2.196  2.208  2.215
  u_rls/u_mac/u_product_even_gate/u_cell          96    1.553  2.241  2.256  2.281
  ...
  u_rls/u_mac/u_accu_gate/u_cell                  70    1.594  2.514  2.524  2.536
  u_regs/u_write_gate/u_cell_3                     2    2.154  2.570  2.570  2.570
  clock_free_0                                   241    1.506  2.116  2.299  2.353
  clock_free_2                                   267    1.556  2.330  2.369  2.490

No clock cell drives more than 8 loads. The SRAM clock pins see 1.322 to
1.491 ns, about a nanosecond ahead of their capture registers.

Sign-off
--------

The whole run (``build/signoff/full``, 108 minutes) ended ``SIGNOFF OPEN``
for ``slc-l2``: 28 checks passed, slack is open on its pending row, and the
record was written::

  PASS  lock, design, size, structure, bench, crossings, coverage, placement,
        equiv, parasitics, electrical, corners, antenna, grid, clocks,
        constrained, exceptions, sdc, macros, gatesim, routing, power, rtl,
        ir, lvs, mutants, drc, goals
  OPEN  slack   setup/func/slow -0.23878 ns, 10 of 17,178 endpoints, 0.8225 ns
                in all, g_multiplier[0].b[16] to part_high[34]
  N/A   frozen, rebuilt, levels, faults; record (18 figures written to
        runs/signoff.csv)

Bench 16 of 16 runs and gatesim 24 of 24. Mutants caught 28 of 30 and 16 of
20, coverage 99.5% of lines and 91.9% of branches. IR drop 0.070% on VDD and
0.069% on VSS. DRC ran the kit's 862 rules with its extra decks and found no
marker in 6,512 s; the deck did not check density. Hold is met in both modes
at every corner, and no pin is over a slew, capacitance or fanout limit.
``signoff run --release`` was not run, since the verdict is not PASS.

Own checks on the same build::

  gating        92.99% of flops behind clock gates (at least 90%)      pass
  clocktree     insertion delay 2.570 ns (2.7), skew 0.454 ns (0.6)   pass
  utilization   52.07% after scan replacement, die ratio 1.5000        pass
  xprop         no control output unknown after reset                  pass
  scan          eight chains, 1,183 x 6, 1,178 and 93, 96 bits each   pass
  power         full 234.0 mW, partial 28.9%, idle 4.1% (typical)     pass

``make signoff`` closed with ``9 passed, 0 failed``.

=====================  ==============  ==============
Figure                 r08             r09
=====================  ==============  ==============
setup, func, slow      -0.680 ns, 146  -0.239 ns, 10
slew, cap, fanout      33, 44, 25      0, 0, 0
core_clk skew          0.943 ns        0.454 ns
insertion delay        2.467 ns        2.570 ns
boundary at LANES 2    fails           passes
utilization            51.89%          52.07%
=====================  ==============  ==============
