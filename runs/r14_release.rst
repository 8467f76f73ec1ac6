r14: release 1.2
================

r14 is the build of commit c5e4f32 at ``LANES`` = 2, every stage at 6
threads, made by ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
that commit with an empty build folder, followed by ``signoff run
--release`` on the same build. Its flow inputs differ from r13's only in
the ECO script, so every stage up to the routed database repeated r13's
figures exactly. The flow took 53 minutes, the sign-off command 104 and
the own checks 21.

The read enable of u_matrix_ram3
--------------------------------

In r13 the read enable ``A_REN`` of ``u_matrix_ram3`` reached 0.6023 ns
against its limit of 0.5952 ns at the slow corner in both modes. The net is
driven by an ``sg13g2_nor2_2`` (0.45 ns at its output), which also feeds the
``capture_en`` register 130 um away. The first ECO round's
``repair_design`` buffers by global-route estimates, which read the net
under its limit, and the second round does not run it.

Both ECO rounds now read the extraction's slew at the worst 200 pins of
each corner once the repairs are done, and give every data input within
10% of its limit a ``sg13g2_buf_4`` of its own, placed beside the pin and
outside the macro's halo. In r14 this found one pin::

  eco: slew at u_store/u_matrix_ram3/u_macro/A_REN (slow 0.60 0.60), sg13g2_buf_4 slew_buffer_1 beside it

The first version of the step read the extraction again before the check.
Over the nets that ``repair_design`` had just split, that restored the
whole original wire, and a trial of the first round put 20 buffers on false
slews of 2.5 to 3.2 ns before it was stopped. The step now keeps the
estimates of the repaired nets.

=========================================  ===========  ===========
ECO report, slow corner, func              r13          r14
=========================================  ===========  ===========
round 1, cells added, resized              100, 20      101, 20
round 1, after, setup WNS                  -0.027 ns    -0.027 ns
round 2, after, setup WNS                  +0.001 ns    +0.001 ns
round 2, after, hold WNS at fast           +0.043 ns    +0.043 ns
slew pins over, in-session extraction      1            0
=========================================  ===========  ===========

A rebuild of r13's ECO stages with the step (working copy of cdde6de, same
stamps as r14) was run through the sign-off command's electrical, slack,
clocks, routing, antenna and placement checks first. Every slew pin passed,
and electrical failed only on the pending row for this pin, which the
command asked to remove, so the row was taken out of signoff/pending.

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
ECO round 2, after                        +0.001    0          +0.130
========================================  ========  =========  ========  =========

Neither ECO round left a router violation or an antenna.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran the sign-off command's whole
configuration on r14. Its DRC check, with the kit's extra decks, took 104
minutes and set the run's length::

  PASS  electrical   19 of 19 items passed, 206 s
  PASS  slack        39 of 39 items passed, 207 s
  PASS  mutants      2 of 2 items passed, 702 s
  PASS  lvs          11 of 11 items passed, 809 s
  PASS  drc          3 of 3 items passed, 6230 s
  SIGNOFF PASS slc-l2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================================  ================  ================
Figure                                        r12               r14
============================================  ================  ================
func setup, slow                              +0.0108 ns        +0.0013 ns
hold, fast                                    +0.043 ns         +0.043 ns
shift setup, slow                             +6.07 ns          +6.19 ns
clock slew at register pins, typical          93.9 ps           107.7 ps
IR drop, VDD and VSS                          0.083%, 0.128%    0.082%, 0.079%
power, sign-off command, with macros          50.943 mW         50.779 mW
cells without buffers and ties                71,742            72,122
mutants                                       28/30, 16/20      29/30, 16/20
coverage, lines and branches                  99.5%, 91.3%      99.5%, 91.3%
============================================  ================  ================

The slowest register clock pin at the typical corner is
``u_rls/set_bank[3]`` at 107.7 ps, against 150. Setup at slow has 1.3 ps
to spare on ``u_rls/mac_feedback`` to ``u_rls/u_mac/lane_q[44]``, as in
r13. ``--record`` renewed runs/signoff.csv with the run's 18 figures.

Power and own checks
--------------------

The own checks that ``make signoff`` runs after the command ended
``9 passed, 0 failed``::

  run         cells (mW) macros (mW)    of full    limit   target
  workload        50.092      0.624     100.0%          50.256 mW
  partial         20.025      0.077      40.0%    45.0%    42.0%
  idle             4.862      0.001       9.7%    15.0%    12.0%

  1_synth.v: 8245 of 8438 flops behind 77 clock gates, 97.71%
  core_clk insertion delay 2.528 ns, limit 2.700
  core_clk skew 0.391 ns, limit 0.600
  utilization 51.74%, target 52% within 1 point

The scan shift passes through chains of 1,193 x 6, 1,187 and 93, and the
four-state run leaves no control output unknown. The power check took 17
minutes, 7 of them for the Verilator model at ``-j 8``. Its reports equal
those of the ECO trial byte for byte, and the breakdown by kind is r13's
but for idle, 4.862 against 4.863 mW (doc/power.rst).

=========================================  ==============  ==============  ==============
Figure                                     r12             r14             target
=========================================  ==============  ==============  ==============
full load, standard cells                  50.256 mW       50.092 mW       50.256 mW
partial, of full load                      44.3%           40.0%           42%
idle, of full load                         14.6%           9.7%            12%
flops behind clock gates                   95.51%          97.71%
insertion delay, skew (ns)                 2.514, 0.456    2.528, 0.391
=========================================  ==============  ==============  ==============

The release run, ``signoff run --release`` on the same build, ended::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS slc-l2: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 13 minutes and compared its figures with the runs/signoff.csv that
the whole run had just written. In release mode the command leaves out the
kit's extra DRC rules for a design of over 10,000 cells; the whole run
included them.

The control gate's hold
-----------------------

The hold count of ``u_control_gate`` is exact for an update abandoned in
k's sum step, and the block bench never abandons one there. A unit bench
(``make unit-test``, doc/verification.rst) now abandons an update at 3,320
points and passes. Copies of the RTL with the hold cut to 9 cycles fail at
the 32 sum-step points, where ``control_closed`` fires because
``pipe_busy`` cannot fall once the gate has shut. This bench changes no
input of the flow.

Not done
--------

* The stage search of the padding step matches gate names as patterns, so
  16 gates and clones whose names hold brackets (the FIR lane and slot gates
  among them) keep their padding ahead, as in r13. This loses power only
  and was left, because a change to the clock tree stage would have needed
  another trial ahead of the release run.
* R21 and R22 still have no tests, the five mutant survivors of r13 remain,
  and ``LANES`` = 4 keeps its ``boundary`` miss.
