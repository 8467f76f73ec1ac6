Llucmajor-SLC power
===================

Power is reported at the typical corner (1.20 V, 25 C) on the routed block,
with the parasitics that the final stage extracts, from the activity of three
bench runs on the routed netlist. ``make check-power`` writes the reports and
``make power-views`` copies them beside the hand-off views as
``power_full.txt``, ``power_partial.txt`` and ``power_idle.txt``. The figures
below come from run r16, release 1.4 (commit 09b7c6c), with the gate-level
netlist of that build (``6_1_final.v``).

Activity
--------

The testbench ``tb/slc_tb.sv`` drives the routed netlist in Verilator 5.046,
with the kit's cell models and SRAM models. Fill and decap cells are left out
of the simulated copy, and ``scan_en``, ``scan_mode`` and ``scan_in`` are held
at 0 by the bench. Every net of the netlist is read once the simulation has
settled at each time step, and its toggles and high time are counted over the
window of the run (``checks/power_activity.cpp``). A net that changes and
changes back within one time step is not counted, since a zero-delay model
gives such glitches no width. The bench checks its outputs as usual, and a run
whose error count in the window is not 0 stops the check.

OpenSTA sets the activity of every pin of each net from these counts. The
share that OpenSTA actually uses is read back from each pin:

=================================================  =========  ========
Pins of the 91,196 nets                            Pins       Share
=================================================  =========  ========
activity from the simulation                       293,682    99.54%
clock activity of OpenSTA on ungated clock nets    802        0.27%
no activity (SRAM outputs and their registers)     544        0.18%
total                                              295,028
=================================================  =========  ========

On the ungated clock nets OpenSTA keeps the clock's own activity, two
transitions per period, which equals the simulated count to within 1%; the
report fails if any other pin differs from its net's count by more than 1%.
OpenSTA propagates activity only from roots and register outputs, so the 272
nets driven by the SRAM data outputs, which have a clock arc and no register
model, keep no activity whatever is set on them. Their switching power and the
input power of the 272 capture registers are missing from the figures (0.055
mW at full load, see below).

Macro figures come from the SRAM macros' typical Liberty views, which hold no
measured data, so they are estimates. They are reported apart and left out of
the shares.

Full load
---------

The ``workload`` run, all four channels enabled and adapting, from 100 to
400 us (39,894 ``core_clk`` cycles).

=================  ==========  ===========  =========  =========
Group (mW)         Internal    Switching    Leakage    Total
=================  ==========  ===========  =========  =========
clock network      6.492       5.144        0.002      11.638
registers          14.038      1.930        0.006      15.974
combinational      7.571       15.481       0.010      23.061
memories           0.623       0.000        0.001      0.624
total              28.722      22.556       0.019      51.296
=================  ==========  ===========  =========  =========

Standard cells take 50.673 mW, 0.417 mW over the release target of
50.256 mW (below). r15 read 50.004 mW. Combinational logic takes 0.441 mW
more, registers 0.103 and the clock network 0.124. The new logic of r16 is
the bus write holds, the synchronous clears in front of the memory pins,
the logic of the ``LANES`` = 4 mend that synthesis did not fold away at
``LANES`` = 2 (228 cells), and the 33 buffers that the third ECO round made
``buf_4``. The share of each was not measured.

Partial load
------------

The ``partial`` run, two receivers enabled and adaptation frozen, from 30 to
160 us (17,287 cycles).

=================  ==========  ===========  =========  =========
Group (mW)         Internal    Switching    Leakage    Total
=================  ==========  ===========  =========  =========
clock network      3.419       2.810        0.002      6.232
registers          5.538       0.633        0.006      6.177
combinational      2.795       5.532        0.010      8.337
memories           0.076       0.000        0.001      0.077
total              11.829      8.976        0.018      20.823
=================  ==========  ===========  =========  =========

Standard cells take 20.746 mW, 40.9% of full load against a limit of 45%
and the release target of 42%. The FIR array takes 15.015 mW of it, the
work of the two enabled channels.
The multiplier inputs of the disabled channels' slots hold still: the
assertions ``operand_live`` (FIR array), ``operand_hold`` (each FIR lane) and
``operands_live`` (RLS engine) check in every cycle of the RTL runs that the
operand registers load only for a live job.

Idle
----

The ``idle`` run, no valid samples and the bus quiet, from 10 to 110 us
(13,298 cycles).

=================  ==========  ===========  =========  =========
Group (mW)         Internal    Switching    Leakage    Total
=================  ==========  ===========  =========  =========
clock network      2.028       1.835        0.002      3.866
registers          1.513       0.011        0.006      1.529
combinational      0.007       0.010        0.009      0.027
memories           0.000       0.000        0.001      0.001
total              3.548       1.856        0.018      5.422
=================  ==========  ===========  =========  =========

Standard cells take 5.421 mW, 10.7% of full load against a limit of 15% and
the release target of 12%.

Limits
------

=============  ==========  ==========  =========  =========
Run            r16 (mW)    Of full     Limit      Target
=============  ==========  ==========  =========  =========
workload       50.673      100.0%                 50.256 mW, missed
partial        20.746      40.9%       45%        42%
idle           5.421       10.7%       15%        12%
=============  ==========  ==========  =========  =========

Release 1.1 (r12) read 50.256, 22.282 and 7.336 mW, so 44.3% and 14.6%.
Two changes of r13 brought the ratios down. Each clock gate's balancing
stages were moved below the gate, and the RLS engine's control registers
were put behind a gate of their own (``u_control_gate``, specification,
clock tree section). r14 added only a buffer at one SRAM read enable and
read 50.092 mW, 40.0% and 9.7%. In r15 the padding step also finds the
stages of the 16 gates whose names hold brackets, which moves 35 more stages
below their gates, and idle falls by 0.120 mW to 4.742 mW. r16 reads
50.673 mW, 40.9% and 10.7%: the new layout misses the full-load target, and
``make check-power`` fails on it (signoff/pending).

``make check-power`` holds these release targets beside the limits. The
breakdowns of r12 and r13 by kind are in runs/r13_power.rst. On r09, before
the stream sample registers and the shadow write port were gated, the same reports read 45.5%
and 17.3%. The earlier reports, which took the combinational and clock-buffer
activity from OpenSTA's propagation, gave 189.5 mW at full load on r10 and
shares of 34.4% and 5.2%, because propagation overstated the combinational
power about sixfold and made both shares look small.

What idle power is made of
--------------------------

``make power-breakdown`` sorts the power of every instance by kind and unit.
In the idle window of r16 the clock trees and the registers outside the
clock gates take almost all of it:

==============================================  =========  ========  =======
Kind                                            Instances  mW        Share
==============================================  =========  ========  =======
clock buffer feeding only ungated registers     131        1.974     36.4%
clock buffer above the clock gates              68         1.608     29.7%
register without a clock gate                   255        1.462     27.0%
clock gate                                      117        0.232     4.3%
register behind a clock gate                    8,232      0.067     1.2%
clock buffer below a clock gate                 3,139      0.039     0.7%
logic                                           74,729     0.026     0.5%
==============================================  =========  ========  =======

Of the 255 registers left on the free clock, those of ``u_handoff`` take
0.384 mW, ``u_rls`` 0.286, ``u_replica`` 0.281 and ``u_fir`` 0.209 mW, and
1.257 mW of their tree buffers are shared between units. r15 had 193 such
registers (1.110 mW). The 62 more are mostly the memory port strobes, the bus
write holds and the reset copies of r16, which must clear at clock edges
while their unit's gate may be closed (specification, section Memory pins
at reset); they and their tree add 0.666 mW to idle. In r12, before the control registers of ``u_rls`` were gated, there
were 379 free registers and they took 2.169 mW, with 2.502 mW of free-tree
buffers and 2.283 mW of buffers above the gates. The free trees still span
the die, so grouping the remaining free registers by unit, or a unit gate
above the leaf gates, is where further idle power would come from.

Comparison with the sign-off run
--------------------------------

``signoff/slc.toml`` gives the sign-off's power check the same window
(``[power]``: ``test=workload``, 100,000 to 400,000 ns). On r15 it reports
50.691 mW with the macros, against 50.628 mW in the reports. On r14 it
reported 50.779 mW, of which 50.147 mW were standard cells and 0.632 mW
macros, against 50.715 mW in the reports.

Both use the typical Liberty views, extracted parasitics of the routed
database and activity from a zero-delay run of the same netlist and bench.
The difference lies in the registers and the macros, where the reports keep
no activity on the SRAM output nets and their capture registers. On r14 the
two instance tables were compared instance by instance. Of the 428,022
instances, 277 differed by more than 1%: the 272 SRAM capture registers
(0.055 mW more in sign-off) and five of the six macros (0.007 mW), 0.062 mW
in all. On r15 the difference is 0.063 mW, and the instances were not
compared.

Run times
---------

On the 15-core machine, with two sign-off runs going at the same time, the
whole check took 23 minutes on r12: the Verilator model of the netlist, the
three runs and the three OpenSTA reports. The model is rebuilt only when the
netlist, the bench or the models change.

Clock gating
------------

``make check-gating`` counts the flops whose clock comes from the ``GCLK`` of
a clock gate: 95.51% (8,054 of 8,433 behind 76 gates) on the synthesized
netlist and the placed database of r12, against at least 90%.
