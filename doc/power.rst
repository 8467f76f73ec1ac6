Llucmajor-SLC power
===================

Power is reported at the typical corner (1.20 V, 25 C) on the routed block,
with the parasitics that the final stage extracts, from the activity of three
bench runs on the routed netlist. ``make check-power`` writes the reports and
``make power-views`` copies them beside the hand-off views as
``power_full.txt``, ``power_partial.txt`` and ``power_idle.txt``. The figures
below come from run r18, release 1.6 (commit 68ff605), with the gate-level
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
Pins of the 90,814 nets                            Pins       Share
=================================================  =========  ========
activity from the simulation                       304,139    99.55%
clock activity of OpenSTA on ungated clock nets    818        0.27%
no activity (SRAM outputs and their registers)     544        0.18%
total                                              305,501
=================================================  =========  ========

On the ungated clock nets OpenSTA keeps the clock's own activity, two
transitions per period, which equals the simulated count to within 1%; the
report fails if any other pin differs from its net's count by more than 1%.
OpenSTA propagates activity only from roots and register outputs, so the 272
nets driven by the SRAM data outputs, which have a clock arc and no register
model, keep no activity whatever is set on them. Their switching power and the
input power of the 272 capture registers are missing from the figures (0.055
mW at full load on r14, see below).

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
clock network      6.149       4.742        0.002      10.894
registers          14.305      1.857        0.007      16.168
combinational      7.388       15.721       0.010      23.119
memories           0.480       0.000        0.001      0.481
total              28.321      22.321       0.019      50.661
=================  ==========  ===========  =========  =========

Standard cells take 50.181 mW, within the release target of 50.256 mW
(below). r17 read 50.030 mW. Against it the clock network takes 0.113 mW
more, the registers 0.056 mW less and combinational logic 0.093 mW more.
r18 adds six flops, the registered select indexes of the RLS engine, and is
a new layout. The share of each was not measured. r16 read 50.673 mW. r17
had 834 more flops than r16 (the u step's pair buffer and the skip flags,
behind clock gates) and 32 fewer on the free clock (the bus write holds are
gone), and its u step reads the matrix memory 36 times for each update
instead of 64.

Partial load
------------

The ``partial`` run, two receivers enabled and adaptation frozen, from 30 to
160 us (17,287 cycles).

=================  ==========  ===========  =========  =========
Group (mW)         Internal    Switching    Leakage    Total
=================  ==========  ===========  =========  =========
clock network      3.091       2.527        0.002      5.620
registers          5.355       0.625        0.006      5.986
combinational      2.632       5.467        0.010      8.109
memories           0.076       0.000        0.001      0.077
total              11.154      8.619        0.019      19.792
=================  ==========  ===========  =========  =========

Standard cells take 19.715 mW, 39.3% of full load against a limit of 45%
and the release target of 42%. In r17 the FIR array took 14.604 mW of 19.735
mW, the work of the two enabled channels.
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
clock network      1.808       1.622        0.002      3.432
registers          1.330       0.013        0.006      1.349
combinational      0.005       0.010        0.010      0.025
memories           0.000       0.000        0.001      0.001
total              3.143       1.645        0.019      4.807
=================  ==========  ===========  =========  =========

Standard cells take 4.806 mW, 9.6% of full load against a limit of 15% and
the release target of 12%.

Limits
------

=============  ==========  ==========  =========  =========
Run            r18 (mW)    Of full     Limit      Target
=============  ==========  ==========  =========  =========
workload       50.181      100.0%                 50.256 mW
partial        19.715      39.3%       45%        42%
idle           4.806       9.6%        15%        12%
=============  ==========  ==========  =========  =========

Release 1.1 (r12) read 50.256, 22.282 and 7.336 mW, so 44.3% and 14.6%.
Two changes of r13 brought the ratios down. Each clock gate's balancing
stages were moved below the gate, and the RLS engine's control registers
were put behind a gate of their own (``u_control_gate``, specification,
clock tree section). r14 added only a buffer at one SRAM read enable and
read 50.092 mW, 40.0% and 9.7%. In r15 the padding step also finds the
stages of the 16 gates whose names hold brackets, which moves 35 more stages
below their gates, and idle falls by 0.120 mW to 4.742 mW. r16 read
50.673 mW, 40.9% and 10.7%, over the full-load target, with the bus write
holds and the other registers that r16 put on the free clock. r17 read
50.030 mW, 39.4% and 9.5%, and r18 reads 50.181 mW, 39.3% and 9.6%.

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
In the idle window of r17 the clock trees and the registers outside the
clock gates take almost all of it:

==============================================  =========  ========  =======
Kind                                            Instances  mW        Share
==============================================  =========  ========  =======
clock buffer above the clock gates              78         1.623     34.0%
clock buffer feeding only ungated registers     100        1.440     30.2%
register without a clock gate                   223        1.279     26.8%
clock gate                                      143        0.282     5.9%
register behind a clock gate                    9,098      0.068     1.4%
clock buffer below a clock gate                 3,294      0.041     0.9%
logic                                           76,527     0.025     0.5%
==============================================  =========  ========  =======

Of the 223 registers left on the free clock, those of ``u_handoff`` take
0.386 mW, ``u_replica`` 0.280, ``u_fir`` 0.207 and ``u_rls`` 0.103 mW, and
2.109 mW of the tree buffers are shared between units. Most of them are
the memory port strobes and reset copies, which must clear at clock edges
while their unit's gate may be closed (specification, section Memory pins
at reset). r16 had 255 such registers, among them the 32 bus write holds
that r17 no longer has. In r12, before the control registers of ``u_rls`` were gated, there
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
a clock gate: 97.61% (9,104 of 9,327 behind 93 gates) on the synthesized
netlist and the placed database of r18, against at least 90%.
