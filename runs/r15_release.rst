r15: release 1.3
================

r15 is the build of commit 2a3c4c2 at ``LANES`` = 2, every stage at 6
threads, made by ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
that commit with an empty build folder, followed by ``signoff run
--release`` on the same build. It differs from r14 in the clock tree
stage's padding step, in a third ECO round and in a margin for the second,
and it brings the new bench runs of R21 and R22, the control gate's unit
cases and an assertion between the FIR array and the RLS engine.
The flow took 91 minutes and the sign-off command 119, both with the
stopped build r15b and two ECO trials sharing the machine for part of that
time. The own checks ran in the same build folder beside the sign-off run,
once the flow had ended, and ``make signoff`` then found their results up to
date where make tracks them and repeated the rest.

The padding step
----------------

The padding step of the clock tree stage moves each gate's balancing
stages below the gate. It found a gate's stages with ``string match`` on a
pattern built from the gate's name, and the database names of gates inside
generate blocks hold escaped brackets (``u_fir/g_lane\[0\].u_lane/...``),
which a glob pattern reads as a character class. The 16 gates and clones of
the FIR lanes, slots and sample ports therefore kept their stages ahead of
the gate, where they run in every cycle. The stages are now found by exact
name (commit 3856e1a).

The same step read the setup slack at each gate's ``GATE`` pin with
``get_property ... slack_max`` and multiplied it by 1e9, as if it were in
seconds. The property is in ns, so every gate moved its whole chain, and
the 0.6 ns that the step keeps never bound. In r13 and r14 this moved the
stages of ``u_control_gate`` past that margin, and repair after the tree
restored it, so sign-off saw no miss. The slack is now read in ns. The
stage prints one line a gate::

  gate u_fir/g_slot\[3\].u_slot_gate/u_cell_0: 6 stages of 0.108 ns, enable slack 6.198 ns, 6 moved
  gate u_rls/u_control_gate/u_cell_1: 4 stages of 0.107 ns, enable slack 0.708 ns, 1 moved
  gate u_rls/u_control_gate/u_cell_2: 1 stages of 0.115 ns, enable slack 0.518 ns, 0 moved
  padding stages moved below their gates: 209 at 79 gates

Every other place in flow/ and checks/ that matches a name made at run
time was read. The scan check compared synchronizer names from the
synthesized netlist with a glob pattern too, and now compares them exactly;
no such name holds a bracket today, so its result is unchanged. The clock
tree check and the flow's CI check pass names to ``get_pins``, whose
patterns take an escaped bracket literally: on r14's clock tree database
3,000 register names with brackets each gave exactly one pin. The other
matches use fixed patterns (``rebuffer*``, ``*matrix_ram0/*``) or exact
lookups (``findInst``, ``sta::find_pin``).

The step was judged at the clock tree stage on r14's detailed placement,
whose stages up to there r15 repeats exactly. The figures come from
runs/r15_clock_step.tcl on each ``4_1_cts.odb``, with placement parasitics,
and from ``make check-clocktree`` run on the same databases:

==================================================  ==============  ==============
Clock tree stage                                    r14             r15
==================================================  ==============  ==============
stages moved below their gates                      174 at 66       209 at 79
padding stages ahead of a gate, below a gate        79, 183         44, 218
buffers ahead of the gates (113 gates)              220             185
their power at clock activity, typical              3.335 mW        3.216 mW
buffers below the gates                             3,036           3,071
their power at clock activity, typical              12.715 mW       12.765 mW
register insertion delay, skew (slow)               2.649, 0.371    2.649, 0.368
worst gate enable setup slack after the stage       1.032 ns        1.032 ns
stage report, setup WNS at slow                     +0.001 ns       -0.002 ns
==================================================  ==============  ==============

The trial build, continued through two ECO rounds, read 50.004 mW full
load, 39.9% partial and 9.5% idle in its own power check, as r15 does. r15's
stages up to the first ECO round repeated the trial's exactly, and its
second and third rounds wrote the same reports as the trial of those rounds
below.

The second ECO round
--------------------

A first release build of commit 575af0a (r15a) ended the second ECO round
at -0.017 ns::

  after   func   slow       -0.017     -0.017      0.120      0.000
  after   worst func setup at slow -0.017: u_rls/u_recip/remainder[0]$_DFFE_PP_/Q -> u_rls/u_recip/remainder[12]$_DFFE_PP_/D

The round had sized two cells and reached +0.011 ns, but it times the nets
that it changes on global-route estimates, and once rerouted the extraction
read 28 ps worse. r14 had ended at +0.001 ns on a different path. The
sign-off run of r15a was stopped. The second round now repairs to a margin
of 0.04 ns, and a third round, the same script on the second round's
database, repairs what is left against the extraction, or copies the
database through. A build of 05a6539 with the margin alone (r15b) was
stopped in its flow when the third round was added.

Run on the trial build, the second round with the margin reached +0.021 ns
on its estimates and again read -0.017 ns once rerouted, on the same path.
The third round started from that extraction, resized five cells and
swapped pins on three, and the extraction then read +0.039 ns::

  after   func   slow        0.039      0.000      0.120      0.000
  after   worst func setup at slow 0.039: u_rls/u_recip/remainder[1]$_DFFE_PP_/Q -> u_rls/u_recip/remainder[12]$_DFFE_PP_/D
  cells added 0, resized 5, removed 0; nets rerouted 26

=====================  ======================  ===============  =============
r15 ECO round          cells added, resized    setup WNS after  hold WNS fast
=====================  ======================  ===============  =============
1                      101, 20                 -0.100 ns        +0.038 ns
2 (0.04 ns margin)     0, 4                    -0.017 ns        +0.038 ns
3                      0, 5                    +0.039 ns        +0.038 ns
=====================  ======================  ===============  =============

Each figure is the round's own extraction after rerouting, slow corner, func.
r14 ended its second round at +0.001 ns.

New bench runs
--------------

Two bench runs cover the design review rows that had none (doc/verification.rst
gives their stimulus and the probe that placed their events):

* ``corereset`` (R21) drops ``core_rst_n`` after four of the eight tap
  words of channel 1's commit and again in channel 2's matrix commit, both
  in running traffic with every channel adapting. After each release an
  access in the first ``hclk`` cycle must get ERROR, the undefined words are
  written again, and every output and the whole profile are read back
  against the model.
* ``latewrite`` (R22) writes the Q half of a tap word of channel 3 just
  after the chirp-start beat that makes its update late. The readback must
  give one of the two outcomes that the interface allows, and the next chirp
  of the profile is checked against the model for that outcome. The RTL
  always gives the update built on the written value, so the other outcome
  is accepted only as the model computes it.

The sign-off command takes at most twelve bench runs, and ``LANES`` = 2 had
twelve, so there both runs follow the reload run in one simulation
(``+test=reload +then=corereset:latewrite``), each after a reset of both
domains. At ``LANES`` 1 and 4 they stand alone. Each new check was seen to
fail once:

==============================  ==================================================
Check                           First failure seen
==============================  ==================================================
corereset                       RTL copy whose tap commit registers ignore the
                                reset: ``control_closed`` fires from the first
                                reset, and with assertions let through out1 gives
                                c8f60394 for cda80b53
access after the release        bench copy that starts it 20 ``hclk`` cycles late:
                                OKAY where ERROR is expected
latewrite readback              both values of the first ``F`` line raised by one:
                                the read of 11d0 gives 001ed6c0 and is refused
latewrite outputs               the two outcomes swapped in expect.txt: out3 gives
                                cec2f64e for e46406dc
runs after reload               one expected line changed: out1 gives 25a60fa5 for
                                f5a60fa5; a missing run and ``resets`` are refused
unit bench, gate closing        copy of ``slc_rls`` without ``snap_abandon`` in the
                                gate's enable: 128 strobe points fail, each on
                                ``control_closed``
``start_apart_from_abandon``    small bench of ``slc_fir`` with a chirp-start beat
                                in the cycle after a snapshot set's replica beat:
                                fires once at 357 ns
==============================  ==================================================

The unit bench of the RLS engine's control gate now also sends each
snapshot strobe from two cycles before the gate closes to three after, at
384 points at ``LANES`` = 2 and 96 at 4. An abort in the same cycle as
``snap_start`` needs replica beats in consecutive cycles, which the stream
rules forbid; the engine has no guard for it, and the new assertion in the
FIR array states that it never happens.

No legal stimulus at ``LANES`` = 2 tells any of the five surviving mutants
apart. ``en_lane`` stuck at 1 was analysed for the first time, and the
reasons for the other four were read again against the RTL and made exact
(doc/verification.rst). The reason for ``kind != OP_MATRIX`` rests in part
on margins measured in the runs (127 cycles from the tap prefetch to the end
of the matrix commit, against a bound of about 12 cycles more).

On commit 575af0a, ``make bench`` gave 16 of 16 at ``LANES`` = 2, mutants
29 of 30 and 16 of 20 with the same five survivors, coverage 99.523% of
lines and 91.333% of branches, unchanged; ``make bench-lanes`` gave 10 of
10 at ``LANES`` = 1 and 9 of 10 at 4, where only ``boundary`` fails.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran the sign-off command's whole
configuration on r15. DRC with the kit's extra decks set its length::

  PASS  slack        39 of 39 items passed, 327 s
  PASS  electrical   19 of 19 items passed, 325 s
  PASS  mutants      2 of 2 items passed, 921 s
  PASS  lvs          11 of 11 items passed, 968 s
  PASS  drc          3 of 3 items passed, 7156 s
  SIGNOFF PASS slc-l2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================================  ================  ================
Figure                                        r14               r15
============================================  ================  ================
func setup, slow                              +0.0013 ns        +0.0392 ns
hold, fast                                    +0.043 ns         +0.038 ns
shift setup, slow                             +6.19 ns          +6.18 ns
clock slew at register pins, typical          107.7 ps          110.3 ps
IR drop, VDD and VSS                          0.082%, 0.079%    0.082%, 0.079%
power, sign-off command, with macros          50.779 mW         50.691 mW
cells without buffers and ties                72,122            72,122
mutants                                       29/30, 16/20      29/30, 16/20
coverage, lines and branches                  99.5%, 91.3%      99.5%, 91.3%
============================================  ================  ================

Setup at slow is now on ``u_rls/u_recip/remainder[1]`` to ``remainder[12]``,
and hold at fast on ``u_replica/rep_data_q[17]`` to the delay SRAM's
``A_DIN[17]``. No slew, capacitance or fanout pin is over its limit.
``--record`` renewed runs/signoff.csv.

The own checks, from their result files in the build::

  run         cells (mW) macros (mW)    of full    limit   target
  workload        50.004      0.624     100.0%          50.256 mW
  partial         19.934      0.077      39.9%    45.0%    42.0%
  idle             4.742      0.001       9.5%    15.0%    12.0%

  1_synth.v: pass 97.71%, at least 90%
  core_clk insertion delay 2.535 ns, limit 2.700
  core_clk skew 0.377 ns, limit 0.600
  utilization 51.74%, target 52% within 1 point

The scan shift passes through chains of 1,193 x 6, 1,187 and 93, and the
four-state run leaves no control output unknown. In the idle window the
buffers above the gates take 1.602 mW, against 1.717 in r14
(doc/power.rst).

=========================================  ==============  ==============  ==============
Figure                                     r14             r15             target
=========================================  ==============  ==============  ==============
full load, standard cells                  50.092 mW       50.004 mW       50.256 mW
partial, of full load                      40.0%           39.9%           42%
idle, of full load                         9.7%            9.5%            12%
flops behind clock gates                   97.71%          97.71%
insertion delay, skew (ns)                 2.528, 0.391    2.535, 0.377
=========================================  ==============  ==============  ==============

The release run, ``signoff run --release`` on the same build, was started by
hand once the whole run had written runs/signoff.csv, and ran beside the
last own checks of ``make signoff``, which ended ``9 passed, 0 failed``::

  PASS  gatesim      24 of 24 items passed, 516 s
  PASS  drc          3 of 3 items passed, 863 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS slc-l2: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 16 minutes. In release mode the command leaves out the kit's extra
DRC rules for a design of over 10,000 cells; the whole run included them.

Not done
--------

* ``LANES`` = 4 keeps its ``boundary`` miss (signoff/pending).
* The five mutant survivors stay, each with its reason in
  doc/verification.rst; the reason for ``kind != OP_MATRIX`` rests in part
  on measured margins.
* The ``corereset`` run's four tap words hold for its vectors only, as
  checked once by a probe, and the ``latewrite`` run never sees the second
  order on the design.
* The release was not repeated on a slower machine.
* The instance-by-instance comparison of the own power reports with the
  sign-off command's power was made on r14 and not repeated on r15.
