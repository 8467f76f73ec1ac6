r18: release 1.6
================

r18 is the build of commit 68ff605 at ``LANES`` = 2, every flow stage at 6
threads, in a fresh clone with an empty build folder, followed by ``make
signoff SIGNOFF_FLAGS=--record`` on the same build. r18a is the build of
731ac89 in the same way, to the end of the flow.

Cause
-----

A clean build of 731ac89 missed setup in sign-off::

  slc-l2:slack:setup/func/slow_1p08V_125C: -0.054582 ns (at least 0),
  u_rls/stage_op[45]$_DFFE_PP_/Q to u_rls/u_mac/g_multiplier[2].b[6]$_DFFE_PP_/D

The RTL of 731ac89 is proved equal to r17's netlist, but synthesized anew it
gives another netlist (80,631 cells against r17's 80,344), and so another
layout. r18a repeated the miss here: its third ECO round ended at -0.055 ns
on the same path (report 5_5_eco)::

  before  worst func setup at slow -0.345: u_rls/stage_op[45]$_DFFE_PP_/Q -> u_rls/u_mac/g_multiplier[2].b[7]$_DFFE_PP_/D
  after   worst func setup at slow -0.055: u_rls/stage_op[45]$_DFFE_PP_/Q -> u_rls/u_mac/g_multiplier[2].b[6]$_DFFE_PP_/D

Bit 45 of ``stage_op`` is bit 0 of the operation kind in stage 3. The path
on the first round's database and extraction, at slow:

============================================  =========  ===================
Part                                          Arrival    Cells
============================================  =========  ===================
clock to Q of ``stage_op[45]``                2.733 ns
decode of the kind into the u bank index      3.992 ns   seven gates
fanout of the index to the bank multiplexer   6.075 ns   five buffers, fanout
                                                         8 each
bank multiplexer                              6.718 ns   four gates
wire to the multiplier operand                9.240 ns   ``buf_1`` at 0.185
                                                         pF, ``nand2_2`` at
                                                         0.107 pF
operand select to ``b[7]``                    9.397 ns   required 9.095 ns
============================================  =========  ===================

The ECO rounds size cells and swap pins only. The second round made the path
worse (-0.302 to -0.345 ns), and the third, which gives weak buffers a
``buf_4``, left -0.055 ns.

Fix
---

The u and x bank indexes of stage 3 (``u_index``, ``x_index_b``) are
registered from stage 2, on ``pipe_clk`` with the enable of ``stage_op[3]``
(``stage_valid[2]``). Both registers load from the same operation at the
same edges as ``stage_op[3]``, so each equals its old decode of
``stage_op[3]`` in every cycle, and the bank multiplexer's select starts at a
register. The cost is six flops.

Stages
------

===============  ===============  ===============
Stage            r18a (731ac89)   r18 (68ff605)
===============  ===============  ===============
global place     +0.035           -0.331
detailed place   -0.085           +0.039
clock tree       +0.002           +0.003
global route     -0.619           -0.631
ECO, round 1     -0.302           -0.054
ECO, round 2     -0.345           +0.043
ECO, round 3     -0.055           +0.049
===============  ===============  ===============

Setup WNS at slow in ``func`` mode. The ECO figures are the rounds' own
extractions (reports 5_3 to 5_5). Global-route overflow was 0 in both.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran the sign-off command on the r18
build. The first run, with the own checks beside it, was stopped before
DRC had ended, after release 1.6 was first recorded. The second run used the same build folder from a new clone of 3c551eb, whose
RTL, scripts and configuration are those of 68ff605. Every flow stage was
kept by its stamp, and the sign-off command and then the own checks ran
again from the start. The sign-off command ends::

  PASS  lvs          11 of 11 items passed, 1494 s
  PASS  drc          3 of 3 items passed, 11318 s
          note: density was not checked
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS slc-l2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC ran 862 rules of the kit's deck with its extra rules and found no
marker. Each extra deck runs on one core, and two of them set the run's
length::

  extra0  KLayout DRC run for maximum ruleSet completed in 9830.18 seconds
  extra4  KLayout DRC run for maximum ruleSet completed in 10564.57 seconds

extra4 came within 236 s of its time-out of 10,800 s.

==========================================  ==============  ==============
Figure                                      r17             r18
==========================================  ==============  ==============
setup at slow, func                         +0.078 ns       +0.049 ns
hold, worst (fast)                          +0.044 ns       +0.053 ns
shift setup at slow                         +3.09 ns        +4.44 ns
removal of ``hresetn`` at fast              +0.228 ns       +0.154 ns
clock slew at register pins, typical        92.7 ps         74.6 ps
IR drop, VDD and VSS                        0.078, 0.079%   0.077, 0.079%
power with the macros (sign-off)            50.56 mW        50.71 mW
synthesized cells                           80,344          81,073
mutants, all and control                    29/30, 14/20    30/30, 15/20
coverage, lines and branches                99.24, 91.22%   99.31, 91.69%
DRC with the extra decks                    5,833 s, clean  11,318 s, clean
==========================================  ==============  ==============

The worst setup path of r18 is ``u_fir/g_lane[1].u_lane/tap_q[1]`` to
``iq_high_q[20]``. On the third round's database and extraction a probe
listed the worst 40 endpoints at slow. The operand select of the RLS engine
now starts at a register, and its worst endpoint has +0.133 ns, from the bank
bit of stage 3 (``u_rls/stage_op[35]``) to
``u_rls/u_mac/g_multiplier[1].b[9]``. The pair-buffer select follows at
+0.193 ns (``u_rls/pair_index3[1]`` to ``g_multiplier[3].a[9]``). The
mutants check has the same five survivors as the CI dry runs of 731ac89 and
proves nine mutants equivalent.

Own checks
----------

=========================  =========================================
Check                      r18
=========================  =========================================
power                      50.181 mW full load, partial 39.3%, idle
                           9.6% (r17: 50.030 mW, 39.4%, 9.5%)
gating                     97.61% (9,104 of 9,327 behind 93 gates)
clock tree                 insertion 2.537 ns, skew 0.359 ns
utilization                53.56%, miss (52% within one point)
scan                       1,320 x 6, 1,314 and 93, 96 bits each
macro pins                 pass, 261 registers at the cones' starts
reset release              8 checks met, removal +0.155 ns at fast
xprop                      pass
views                      read back, ``out0_tdata`` 2.97 ns at slow
=========================  =========================================

Both runs of the own checks gave these figures. The second ended ``make
signoff`` with ``10 passed, 1 failed``, the miss being ``check-utilization``.

CI dry runs with an empty HOME on clean clones passed 8 of 8 steps in 26
minutes each, with this build beside them: one of 68ff605, and one of
68ff605 with the utilization row of signoff/pending as it now reads.
runs/signoff.csv is the record of the second run. Setup, hold and power
read the same as in the first run.

Notes
-----

- The third ECO round of r18 was started twice: its first session was
  stopped with the make that ran it, and ``make flow-gds`` then ran the round
  again from the second round's database, which its stamp had kept.
- The shift-mode setup figures of the ECO reports do not match a fresh
  session. On the first round's database and extraction of r18a a fresh
  session reads +2.691 ns at slow, while the round's own session reads
  -0.453 ns after it and the second round's reads +0.374 ns before it (r18:
  -0.460 and +0.441 ns). This was not looked into further. Sign-off times
  shift mode in a session of its own.
