Llucmajor-SLC power
===================

Power is reported at the typical corner (1.20 V, 25 C) on the routed block,
with the parasitics that the final stage extracts, from the activity of three
bench runs. ``make check-power`` writes the reports and ``make power-views``
copies them beside the hand-off views as ``power_full.txt``,
``power_partial.txt`` and ``power_idle.txt``. The figures below come from run
r10 (commit 83ec937).

Every register, primary input, clock-gate pin and SRAM pin takes its activity
from a SAIF file that a Verilator run of the bench writes over the window of
each run. OpenSTA propagates activity from these pins to the combinational
nets and the clock buffers, so 10,609 of the 293,654 pins (3.6%) are
annotated from the simulation and the rest are propagated. All 8,433
registers and 238 inputs are annotated. The memory figures come from the
SRAM macros' typical Liberty views, which hold no measured data, so they are
estimates, as is the share that they add to the totals.

Full load
---------

The ``workload`` run, all four channels enabled and adapting, from 100 to
400 us (39,894 ``core_clk`` cycles).

=================  ==========  ===========  =========  =========
Group (mW)         Internal    Switching    Leakage    Total
=================  ==========  ===========  =========  =========
clock network      7.066       5.313        0.002      12.380
registers          44.331      1.960        0.006      46.297
combinational      51.589      79.182       0.009      130.780
memories           0.623       0.000        0.001      0.624
total              103.600     86.454       0.018      190.080
=================  ==========  ===========  =========  =========

Standard cells take 189.458 mW.

Partial load
------------

The ``partial`` run, two receivers enabled and adaptation frozen, from 30 to
160 us (17,287 cycles).

=================  ==========  ===========  =========  =========
Group (mW)         Internal    Switching    Leakage    Total
=================  ==========  ===========  =========  =========
clock network      4.620       3.393        0.002      8.015
registers          12.735      0.654        0.006      13.394
combinational      16.835      26.899       0.009      43.743
memories           0.076       0.000        0.001      0.077
total              34.264      30.945       0.018      65.228
=================  ==========  ===========  =========  =========

Standard cells take 65.152 mW, 34.4% of full load against a limit of 45%.
The multiplier inputs of the disabled channels' slots hold still: the
assertions ``operand_live`` (FIR array), ``operand_hold`` (each FIR lane) and
``operands_live`` (RLS engine) check in every cycle that the operand
registers load only for a live job, and none fired in this run.

Idle
----

The ``idle`` run, no valid samples and the bus quiet, from 10 to 110 us
(13,298 cycles).

=================  ==========  ===========  =========  =========
Group (mW)         Internal    Switching    Leakage    Total
=================  ==========  ===========  =========  =========
clock network      3.404       2.507        0.002      5.913
registers          3.430       0.013        0.006      3.449
combinational      0.012       0.470        0.009      0.491
memories           0.000       0.000        0.001      0.001
total              6.846       2.990        0.018      9.854
=================  ==========  ===========  =========  =========

Standard cells take 9.853 mW, 5.2% of full load against a limit of 15%. Most
of it is the clock network up to the clock gates, which runs in every cycle.

Clock gating
------------

``make check-gating`` counts the flops whose clock comes from the ``GCLK`` of
a clock gate: 93.04% on the placed database of r10, against at least 90%.

Sign-off figure and open work
-----------------------------

The sign-off command's power check simulates the final netlist in the
``workload`` run over the same window, 100 to 400 us, with every pin
annotated, and reads 52.24 mW at the typical corner in r10. The static IR
drop is judged on that figure. By group the two full-load figures compare as
follows:

===============  ================  ==============
Group (mW)       Propagated (own)  Netlist run
===============  ================  ==============
clock network    12.380            12.380
registers        46.297            16.714
combinational    130.780           22.512
memories         0.624             0.632
===============  ================  ==============

The clock network, whose activity is exact in both, agrees. The registers
and the combinational logic differ, because the timer propagates activity
from the register outputs through the logic, while the netlist run counts
the toggles of every net without cell delays. The difference has not been
analysed net by net. The ratios above therefore rest on propagated activity.
Reports that take the activity of every net from a gate-level run of the
routed netlist over each window are not done yet.
