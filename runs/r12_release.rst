r12: gated stream registers, clock slew and a second ECO round
==============================================================

r12 is the build of commit f1c2486 at ``LANES`` = 2, every stage at 6
threads. Its stages up to the first ECO round were built from the same
scripts at e48bfa5 (r12a below); the second ECO round, the final stage and
the GDS were built at f1c2486, and every stage's stamp matches that commit.

Power from the routed netlist's own activity
--------------------------------------------

The power reports now take the toggles and high time of every net from a
gate-level Verilator run of the routed netlist (doc/power.rst). On r09 they
read idle at 17.3% and partial load at 45.5% of full load, so both ratios
missed. In the idle window 6.2 of 9.1 mW came from the 587 registers outside
any clock gate and from the leaf buffers of the ``clock_free`` trees that
clock only them. The largest groups were the RX sample registers (128, 0.735
mW in idle), the replica data register (32) and the shadow write data of the
tap banks (32).

Commit eef6229 puts these registers behind clock gates: the four RX sample
registers and the replica data and profile registers on gates enabled by
``TVALID`` at the port, the shadow write data and index on a gate enabled by
the two registered valids that can write them, and the replica's delay,
profile and chirp flag on the existing chirp-start gate. 208 registers leave
the free clock, and 95.51% of the flops are now behind a gate (93.04% in
r10). The bench passes 16 of 16 runs at ``LANES`` 2 and 8 of 8 at ``LANES``
1, and at ``LANES`` 4 only the listed ``boundary`` run fails with the same
first difference. Mutants and coverage pass with the same six survivors.

Clock slew
----------

In r10 ten register clock pins on one free leaf net saw a 183.67 ps edge at
the typical corner. That net was a buf_8 driving the ``capture_en`` flops of
matrix 0 and 2 and other free registers over 810 um. The clock tree stage
(e48bfa5) now reads the slow corner's estimate at every register clock pin
once the tree is built, and halves any clock net whose registers see more
than 0.18 ns, by place, with a copy of its driver where the driver's input
net has room. In r12 this took three rounds::

  clock slew round 0: 6 nets over 0.18 ns
  clock slew round 1: 2 nets over 0.18 ns
  clock slew round 2: 0 nets over 0.18 ns
  clock nets halved for slew: 8

The worst register clock pin of the final database then reads 0.135 ns with
the typical Liberty views on the flow's own extraction, against 0.203 ns for
r10 the same way.

The second ECO round
--------------------

The first ECO round repairs on extraction, but times the nets that it
changes on global-route estimates. In r12 it took setup from -0.564 to
-0.054 ns on its estimate, and the extraction after rerouting read -0.115
ns on three endpoints::

  -0.115 u_rls/u_recip/remainder[1]$_DFFE_PP_/Q -> u_rls/u_recip/remainder[11]$_DFFE_PP_/D
  -0.105 u_fir/job_step[1]$_DFFE_PN0P_/Q -> u_fir/g_lane[1].u_lane/sample_q[23]$_DFFE_PN0P_/D
  -0.025 u_rls/u_recip/remainder[1]$_DFFE_PP_/Q -> u_rls/u_recip/remainder[12]$_DFFE_PP_/D

On the worst path a ``buf_1`` left by placement repair drives 8 loads with a
0.48 ns edge. A second round of the same script on the first round's
database (f1c2486) sizes against that extraction. Run with its
``repair_design`` as well, it stopped twice with RSZ-0074, because the
guides that the first round leaves miss a few pins that its pin swaps moved
(EST-0026 on five nets); routing every net globally again first, and
estimating from placement, stopped the same way. The second round therefore
sizes only::

  0*  |  0 | 0 | 0 | 0 | 0 | +0.0% | -0.115 | ... | 3 | u_rls/u_recip/remainder\[11\]
  final | 0 | 3 | 0 | 0 | 2 | +0.0% |  0.016 | ... | 0 | u_rls/u_recip/remainder\[12\]

Three cells were resized and two pins swapped, and the round's own
extraction after rerouting reads +0.011 ns.

The net of ``u_rls/mwdata[44]`` has 6 loads and 4 antenna diodes that the
first round's antenna repair added, so OpenSTA counts a fanout of 10 against
8. Sign-off does not count the diodes, and its electrical check passes.

Stages
------

========================================  ========  =========  ========  =========
Stage (slow corner, func)                 WNS (ns)  TNS (ns)   Hold      Overflow
========================================  ========  =========  ========  =========
global placement                          -0.022    -0.045     -0.505
detailed placement                        +0.010    0          -0.474
clock tree, placement parasitics          +0.003    0          +0.154
global route estimate                     -0.670    -58.60     +0.139    0
ECO round 1, before, own extraction       -0.564    -1.176     +0.136
ECO round 1, after (r12a)                 -0.115    -0.244     +0.181
ECO round 2, after (r12)                  +0.011    0          +0.181
========================================  ========  =========  ========  =========

Hold before the clock tree is with ideal clocks and before hold repair. At
the fast corner the worst hold after both ECO rounds is +0.043 ns. The
first round left no router violation and no antenna, and so did the second.

The global-route estimate was 0.08 ns worse than r10's, and the first ECO
round ended 0.16 ns below r10's, on paths in the reciprocal and the FIR
lanes that were not critical in r10.

r12a
----

r12a is the r12 build with the first ECO round only (e48bfa5, then c4ffc5d
for the pending list). Its whole sign-off run was started and stopped after
about 16 minutes, once the second round had met setup. By then slack was
open on the listed -0.115 ns, clocks, power, LVS, IR drop and every other
finished check passed, and electrical failed only because its pending row
(the diode fanout) had nothing under it. DRC had not finished.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` was run in a checkout of f1c2486
whose stage stamps all matched, so the flow kept every stage and the sign-off
command's whole run (``build/signoff/full``, 107 minutes, 6,460 s of it in
DRC) ended::

  PASS  drc          3 of 3 items passed, 6460 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS slc-l2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The hand-off views and the own checks that the same make runs after it gave
``9 passed, 0 failed``. ``signoff run --release`` on the same build
(``build/signoff/release``, 20 minutes) ended::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS slc-l2: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run compared its figures with runs/signoff.csv as an earlier
``--only`` run with ``--record`` on the same build had written it, and the
whole run then wrote the same values. In release mode the command leaves out
the kit's extra DRC rules for a design of over 10,000 cells, and the whole
run included them.

Setup at slow is +0.0108 ns, and hold is met in both modes at every corner
(worst +0.043 ns at fast). The clock slew at the registers is 93.9 ps at the
typical corner, and no pin is over a slew, capacitance or fanout limit (the
``A_REN`` pin of ``u_matrix_ram0``, which r11 left over, reads 0.4535 ns
against 0.5952 ns). DRC found no marker, LVS is clean, and the static IR drop
is 0.083% on ``VDD`` and 0.128% on ``VSS`` at the full-load power of 50.94 mW.

Own checks on the same build::

  gating        95.51% of flops behind clock gates (at least 90%)      pass
  clocktree     insertion delay 2.514 ns (2.7), skew 0.456 ns (0.6)   pass
  utilization   51.66% after scan replacement, die ratio 1.5000        pass
  xprop         no control output unknown after reset                  pass
  scan          eight chains, 1,192 x 6, 1,188 and 93, 96 bits each   pass
  power         full 50.256 mW, partial 44.3%, idle 14.6% (typical)   pass

===================  ==============  ==============
Figure               r10             r12
===================  ==============  ==============
setup, func, slow    +0.0435 ns      +0.0108 ns
hold, worst          +0.032 ns       +0.043 ns
clock slew, typical  183.67 ps, 10   93.9 ps
insertion delay      2.852 ns        2.514 ns
core_clk skew        0.667 ns        0.456 ns
flops behind gates   93.04%          95.51%
idle, partial        not measured    14.6%, 44.3%
sign-off power       52.24 mW        50.94 mW
synthesized cells    77,341          77,328
===================  ==============  ==============

r10's power ratios were read from propagated activity only, so they are not
compared here; on r09's netlist the gate-level reports read 17.3% and 45.5%.

Not done
--------

* Both power ratios are met with little margin (0.4 and 0.7 points). The
  ``u_rls`` control registers and the free clock trees are the largest part
  of idle power left.
* The second ECO round cannot run ``repair_design`` on the first round's
  database (RSZ-0074); it was not needed in r12.
* ``LANES`` = 4 still misses the repeated-profile rule (R16), as listed.
