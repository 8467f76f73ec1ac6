r17: release 1.5
================

r17 is the build of commit 0d12b2c at ``LANES`` = 2, every flow stage at 6
threads, in a fresh clone with an empty build folder. ``make flow-gds``
took 109 minutes with bench simulations on the same machine, and ``make
signoff SIGNOFF_FLAGS=--record`` followed on the same build (104 minutes for
the sign-off run). The own checks
ran in the same build folder beside the sign-off run once the flow had
ended.

Changes since r16
-----------------

Bus writes during an update (R26, R33)
  r16 held a write of Q to a word of an update in flight until the update
  had written the word back, so ``hreadyout`` stayed low for up to 233
  ``hclk`` cycles (522 at ``LANES`` = 4). The engine's u step now reads
  every stored matrix entry once: row i takes the entries left of the
  diagonal first from a pair buffer of 16 words, then reads those right of
  it, which fill the buffer, and the diagonal last. A bus write that lands
  after the update has read the word sets a skip flag, and the matrix or tap
  commit leaves that word as the bus wrote it. No write is held, and the
  bench's 40-cycle bound on every transfer, which the reworked ``heldwrite``
  failed on r16's RTL (161, 49 and 44 ``hclk`` cycles at ``LANES`` = 2),
  passes. The pair buffer, the flags and their read multiplexer add 834
  flops and 61,500 um2 to the synthesized netlist.

Ties
  Most ties held the reset pin of a scan flop without reset, one tie cell
  for each pin, 5,610 in all. Up to six pins in name order now share a tie
  (946 cells for 5,607 pins), which takes back 33,800 um2. Five shared ties
  drove BIST pins of two matrix macros with a slew over the fast limit
  (0.50 ns against 0.38 ns at ``A_BIST_ADDR[1]`` of matrix 3); the first ECO
  round's slew step put a ``sg13g2_buf_4`` beside each of them, and no slew
  is over after it.

Utilization
  After scan replacement the standard cells and macros fill 53.50% of the
  core (utilization check), against 52% within one point. Without the
  shared ties it read 54.62%. The outline is fixed at RTL freeze, so the
  miss stands in signoff/pending.

Stages
------

===============  ===========  ==========  ===========  ==========
Stage            setup WNS    setup TNS   hold WNS     overflow
===============  ===========  ==========  ===========  ==========
global place     -0.219       -0.224      -0.530       n/a
detailed place   +0.008       0           -0.488       n/a
clock tree       +0.010       0           +0.160       n/a
global route     -0.623       -53.90      +0.177       0
ECO, round 1     -0.013       -0.013      +0.177       0
ECO, round 2     +0.043       0           +0.177       0
ECO, round 3     +0.078       0           +0.177       0
===============  ===========  ==========  ===========  ==========

The ECO figures are the rounds' own extractions at slow in functional mode
(reports 5_3 to 5_5); r16 ended its third round at +0.002 ns.

Later commits
-------------

The commits after 0d12b2c change the RTL only in logic that exists at
``LANES`` = 4 (the follow logic of the u step on the matrix of a late
update, the bus-write paths of its window and the issue parity of the
matrix commit) and in registers that only the assertions read (the bound of
``matrix_commit_ends``). The sign-off command's equivalence check, run with
the RTL of b728cde against r17's synthesized netlist, proved 166 of 166
outputs, 9,321 of 9,321 registers' next states, clocks and resets, and
1,244 of 1,244 macro inputs equal.

For 78abbc6 (design review R36) the RTL was synthesized anew at ``LANES`` =
2 in a clean clone, and the sign-off command's ``equiv`` check compared
r17's final database with that netlist:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 78 s
   outputs    166 of 166 outputs proved equal to the synthesised netlist
   registers  9321 of 9321 registers' next states proved equal to the synthesised netlist
   clocks     9321 of 9321 registers' clocks and edges proved equal to the synthesised netlist
   resets     9321 of 9321 registers' resets and sets proved equal to the synthesised netlist
   macros     1244 of 1244 macro inputs proved equal to the synthesised netlist

Its ``rtl`` check, which compares r17's final netlist with the RTL itself,
passed 7 of 7 items in 200 s: 166 of 166 outputs, and 9,251 of 9,284
registers' next states by proof, with 33 of 29,192 compare points resting on
64 random runs of 20,000 cycles without a difference. The same check on
3aa4311, whose RTL differs from 78abbc6 in comments only, gave the same
figures. The delivered netlist therefore stays r17's, and no layout was run
for R36.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ended::

  PASS  drc          3 of 3 items passed, 5833 s
  SIGNOFF PASS slc-l2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  signoff: check-utilization failed
  10 passed, 1 failed

=========================================  ==============  ==============
Figure                                     r16             r17
=========================================  ==============  ==============
setup at slow, func                        +0.0023 ns      +0.078 ns
hold, worst (fast)                         +0.048 ns       +0.044 ns
shift setup at slow                        +2.78 ns        +3.09 ns
removal of ``hresetn`` at fast             +0.134 ns       +0.228 ns
clock slew at register pins, typical       147.9 ps        92.7 ps
IR drop, VDD and VSS                       0.075, 0.090%   0.078, 0.079%
power with the macros (sign-off)           51.36 mW        50.56 mW
synthesized cells                          78,065          80,344
mutants, all and control                   30/30, 15/20    29/30, 14/20
coverage, lines and branches               99.42, 91.58%   99.24, 91.22%
DRC with the extra decks                   8,824 s, clean  5,833 s, clean
=========================================  ==============  ==============

The worst setup path is ``u_rls/u_mac/g_multiplier[1].part_carry[9]`` to
``product_q[43]``. The mutants of r17's run are drawn from 0d12b2c, whose
bench did not yet write a matrix word while the matrix commit runs, so
``commit_landed`` stuck at 0 survived there; on 495a514 the new
``heldwrite`` catches it (29 of 30 and 15 of 20). The survivor in all
modules, the second stage of the ``pending`` synchronizer of the bus
crossing stuck at 0, is new in this draw.

``signoff run --release`` then ran on the same build in 17 minutes and
ended::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS slc-l2: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks
----------

=========================  =========================================
Check                      r17
=========================  =========================================
power                      50.030 mW full load, partial 39.4%, idle
                           9.5% (r16: 50.673 mW, 40.9%, 10.7%)
gating                     97.61% (9,098 of 9,321 behind 93 gates)
clock tree                 insertion 2.522 ns, skew 0.406 ns
utilization                53.50%, miss (52% within one point)
scan                       1,319 x 6, 1,314 and 93, 96 bits each
macro pins                 pass, 261 registers at the cones' starts
reset release              8 checks met, removal +0.227 ns at fast
xprop                      pass
=========================  =========================================

Not done or not checked
-----------------------

No run repeats r17 on a slower machine. The utilization
target is missed and listed. At ``LANES`` = 4 the forwarding window adds
about 864 flops, whose area and power were not measured, since that
configuration is not laid out.
