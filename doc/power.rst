Llucmajor-SLC power
===================

Power is reported at the typical corner (1.20 V, 25 C) on the routed block,
with the parasitics that the final stage extracts, from the activity of three
bench runs on the routed netlist. ``make check-power`` writes the reports and
``make power-views`` copies them beside the hand-off views as
``power_full.txt``, ``power_partial.txt`` and ``power_idle.txt``. The figures
below come from run r12 (commit f1c2486), with the gate-level netlist of that
build (``6_1_final.v``).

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
Pins of the 90,271 nets                            Pins       Share
=================================================  =========  ========
activity from the simulation                       290,428    99.33%
clock activity of OpenSTA on ungated clock nets    1,410      0.48%
no activity (SRAM outputs and their registers)     544        0.19%
total                                              292,382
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
clock network      6.496       5.220        0.002      11.718
registers          13.825      2.007        0.006      15.838
combinational      7.348       15.343       0.010      22.700
memories           0.623       0.000        0.001      0.624
total              28.291      22.569       0.018      50.879
=================  ==========  ===========  =========  =========

Standard cells take 50.256 mW.

Partial load
------------

The ``partial`` run, two receivers enabled and adaptation frozen, from 30 to
160 us (17,287 cycles).

=================  ==========  ===========  =========  =========
Group (mW)         Internal    Switching    Leakage    Total
=================  ==========  ===========  =========  =========
clock network      4.008       3.236        0.002      7.246
registers          6.261       0.668        0.006      6.935
combinational      2.614       5.477        0.009      8.101
memories           0.076       0.000        0.001      0.077
total              12.960      9.381        0.018      22.359
=================  ==========  ===========  =========  =========

Standard cells take 22.282 mW, 44.3% of full load against a limit of 45%.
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
clock network      2.784       2.283        0.002      5.069
registers          2.224       0.011        0.006      2.240
combinational      0.007       0.011        0.009      0.027
memories           0.000       0.000        0.001      0.001
total              5.014       2.305        0.018      7.337
=================  ==========  ===========  =========  =========

Standard cells take 7.336 mW, 14.6% of full load against a limit of 15%.

Limits
------

===========  ==========  =========  =========  =======
Run          Cells (mW)  Of full    Limit      Result
===========  ==========  =========  =========  =======
workload     50.256      100.0%
partial      22.282      44.3%      45%        met
idle         7.336       14.6%      15%        met
===========  ==========  =========  =========  =======

Run r13 (the flow inputs of commit 9a897a1, not yet a release) moves each
clock gate's balancing stages below the gate and puts the RLS engine's
control registers behind a gate. Its reports read:

===========  ==========  =========  =========  =========
Run          Cells (mW)  Of full    Limit      Target
===========  ==========  =========  =========  =========
workload     50.092      100.0%                50.256 mW
partial      20.025      40.0%      45%        42%
idle         4.863       9.7%       15%        12%
===========  ==========  =========  =========  =========

``make check-power`` holds these release targets beside the limits. The
breakdowns of r12 and r13 by kind are in runs/r13_power.rst. On r12 both
shares were met, with little margin. On r09, before the stream sample
registers and the shadow write port were gated, the same reports read 45.5%
and 17.3%. The earlier reports, which took the combinational and clock-buffer
activity from OpenSTA's propagation, gave 189.5 mW at full load on r10 and
shares of 34.4% and 5.2%, because propagation overstated the combinational
power about sixfold and made both shares look small.

What idle power is made of
--------------------------

``make power-breakdown`` sorts the power of every instance by kind and unit.
In the idle window of r12 the clock trees and the registers outside the
clock gates take almost all of it:

==============================================  =========  ========  =======
Kind                                            Instances  mW        Share
==============================================  =========  ========  =======
clock buffer feeding only ungated registers     154        2.502     34.1%
clock buffer above the clock gates              286        2.283     31.1%
register without a clock gate                   379        2.169     29.6%
clock gate                                      116        0.234     3.2%
register behind a clock gate                    8,054      0.071     1.0%
clock buffer below a clock gate                 2,760      0.036     0.5%
logic                                           74,103     0.027     0.4%
==============================================  =========  ========  =======

Of the 379 ungated registers, 193 are the control registers of ``u_rls``
(1.106 mW with their share of 0.625 mW of free-tree buffers). The free trees
still span the die, so gating 208 registers in r12 removed 22 of their leaf
buffers and left the trees' cost in idle at 2.5 mW. Gating the engine's
control registers is where further idle power would come from.

Comparison with the sign-off run
--------------------------------

``signoff/slc.toml`` gives the sign-off's power check the same window
(``[power]``: ``test=workload``, 100,000 to 400,000 ns). On r12 it reports
50.943 mW, of which 50.311 mW are standard cells (11.718 clock, 15.893
sequential, 22.700 combinational) and 0.632 mW macros.

===================  =========  =========  =========
Group (mW)           Sign-off   Reports    Difference
===================  =========  =========  =========
clock network        11.718     11.718     0.000
registers            15.893     15.838     -0.055
combinational        22.700     22.700     0.000
memories             0.632      0.624      -0.008
total                50.943     50.879     -0.064
===================  =========  =========  =========

Both use the typical Liberty views, extracted parasitics of the routed
database and activity from a zero-delay run of the same netlist and bench.
The difference lies in the registers and the macros, where the reports keep
no activity on the SRAM output nets and their capture registers. On r09 the
same comparison was made instance by instance, and every standard cell
agreed to rounding except the 272 SRAM capture registers (0.055 mW) and the
six macros (0.008 mW). On r12 only the group totals were compared.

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
