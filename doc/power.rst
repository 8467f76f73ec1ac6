Llucmajor-SLC power
===================

Power is reported at the typical corner (1.20 V, 25 C) on the routed block,
with the parasitics that the final stage extracts, from the activity of three
bench runs. ``make check-power`` writes the reports and ``make power-views``
copies them beside the hand-off views as ``power_full.txt``,
``power_partial.txt`` and ``power_idle.txt``. The figures below come from run
r09 (commit a2f14bc).

Every register, primary input, clock-gate pin and SRAM pin takes its activity
from a SAIF file that a Verilator run of the bench writes over the window of
each run. OpenSTA propagates activity from these pins to the combinational
nets and the clock buffers, so 10,533 of the 298,994 pins (3.5%) are
annotated from the simulation and the rest are propagated. All 8,369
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
clock network      6.883       5.188        0.002      12.073
registers          46.059      1.921        0.006      47.986
combinational      72.965      100.990      0.010      173.965
memories           0.623       0.000        0.001      0.624
total              126.530     108.099      0.019      234.648
=================  ==========  ===========  =========  =========

Standard cells take 234.023 mW.

Partial load
------------

The ``partial`` run, two receivers enabled and adaptation frozen, from 30 to
160 us (17,287 cycles).

=================  ==========  ===========  =========  =========
Group (mW)         Internal    Switching    Leakage    Total
=================  ==========  ===========  =========  =========
clock network      4.442       3.271        0.002      7.715
registers          12.737      0.609        0.006      13.352
combinational      18.755      27.801       0.010      46.566
memories           0.076       0.000        0.001      0.077
total              36.011      31.681       0.019      67.711
=================  ==========  ===========  =========  =========

Standard cells take 67.634 mW, 28.9% of full load against a limit of 45%.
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
clock network      3.219       2.383        0.002      5.604
registers          3.430       0.013        0.006      3.449
combinational      0.012       0.473        0.010      0.495
memories           0.000       0.000        0.001      0.001
total              6.660       2.869        0.018      9.548
=================  ==========  ===========  =========  =========

Standard cells take 9.547 mW, 4.1% of full load against a limit of 15%. Most
of it is the clock network up to the clock gates, which runs in every cycle.

Clock gating
------------

``make check-gating`` counts the flops whose clock comes from the ``GCLK`` of
a clock gate: 92.99% on the placed database of r09, against at least 90%.
