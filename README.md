# Llucmajor-SLC

Llucmajor-SLC is the four-channel spillover canceller of a 60 GHz FMCW radar
transceiver. For each receiver it subtracts an estimate made by an 8-tap
complex FIR filter on the delayed transmit replica and adapts the taps by
recursive least squares. The block `slc` is hardened flat on IHP SG13G2 at
133 MHz, with six SRAM macros and an AHB-Lite settings port, at `LANES` = 2.

The block is signed off at release 1.3, run r15 on commit 2a3c4c2: one
`make signoff SIGNOFF_FLAGS=--record` in a fresh clone of that commit with
an empty build folder ended `SIGNOFF PASS` for `slc-l2` with every own check
passing, and `signoff run --release` on the same build passed too
(runs/r15_release.rst). The commits after 2a3c4c2 change only documents,
run records and runs/signoff.csv. `LANES` = 4 is not delivered and misses
the repeated-profile rule.

![routed layout](runs/r15_routed.png)

## Targets and results

Figures at `LANES` = 2 from run r15 (runs/r15_release.rst) on commit
2a3c4c2, from the sign-off command's whole run and the project's own checks
on the same build. The bench at `LANES` 1 and 4 is from `make bench-lanes`
on commit 575af0a, whose bench, RTL and vectors equal 2a3c4c2's.

| Target | Limit | Measured |
| --- | --- | --- |
| sample-set interval x lanes | at most 32 cycles | 16 x 2 = 32 |
| latency over the interval | at most 12 cycles | 21 - 16 = 5 |
| bench runs, RTL and both netlists | every run passes | 16 of 16 at LANES 2, 10 of 10 at LANES 1; at LANES 4 `boundary` fails |
| mutants | 85% and 70% | 29 of 30 and 16 of 20 |
| coverage | 90% of lines and branches | 99.5% and 91.3% |
| func setup, slow, extracted | at least 0 | +0.0392 ns |
| hold, both modes, slow and fast | at least 0 | met, worst +0.038 ns (fast) |
| shift setup | at least 0 | met, +6.18 ns |
| slew, capacitance, fanout | the kit's limits | none over |
| clock slew at register clock pins, typical | at most 150 ps | 110.3 ps |
| routing, antennas | none | no router violation, no antenna |
| DRC, the kit's deck with its extra rules | no marker | no marker (density not checked by the deck) |
| LVS | clean | clean |
| static IR drop, full-load window | 3% per rail | 0.082% (VDD), 0.079% (VSS) |
| equivalence, crossings, structure | pass | pass |
| standard cells | 32,000 planned, at most 96,000 | 72,122 without buffers and ties (77,719 synthesized) |
| utilization | 52% | 51.74% after scan replacement |
| die | 3:2, fixed at RTL freeze | 2,154.60 x 1,436.40 um |
| flops behind clock gates | at least 90% | 97.71% |
| core_clk insertion delay | at most 2.7 ns | 2.535 ns |
| core_clk skew over the registers | at most 0.6 ns | 0.377 ns |
| power, full load (typical) | none; release target not above 50.256 mW | 50.00 mW of standard cells from gate-level activity; the sign-off command reads 50.69 mW with the macros |
| partial power, of full load | at most 45%; release target 42% | 39.9% (19.934 mW) |
| idle power, of full load | at most 15%; release target 12% | 9.5% (4.742 mW) |
| scan shift, eight chains | every chain shifts | pass, 96 bits through each |
| four-state run after reset | no control output unknown | pass |

Release 1.1 (r12) read 50.256 mW, 44.3% and 14.6% for the three power
figures, and release 1.2 (r14) 50.092 mW, 40.0% and 9.7%. Release 1.3 finds
the padding stages of the clock gates whose names hold brackets, so that 16
more gates move theirs below the gate, adds a third ECO round, and brings
bench runs for design review rows R21 and R22 (runs/r15_release.rst).

The skew is over the registers. The SRAM clock pins are fed ahead of their
capture registers by design (1.484 to 1.589 ns in r15, against 2.157 to
2.535 ns at the registers), so
that the read paths gain the time that their address paths can give, and
they are reported apart.

## Status

Closed: specification, interface, review table, reference model and
vectors, RTL of every unit (frozen at d2dc4b2; later changes name their
reason in their commits), testbench, constraints for `func` and `shift`, the
flow to GDS with scan stitching, the designed clock tree with its clock slew
repair, routing, the three ECO rounds on the routed database, the hand-off
views with their read-back, the power reports from gate-level activity of
the routed netlist, the own checks, CI through global placement, and the
power targets of release 1.2, held in 1.3 (partial 39.9% and idle 9.5% of
full load), and the bench runs of design review rows R21 and R22. At
`LANES` 1 and 2 a chirp that repeats the profile of the one before starts
from the taps of its last update (design review R16).

Open, each with its figure in signoff/pending or in the run records:

- At `LANES` = 4 the `boundary` run fails: a late update reaches the next
  chirp of its profile at set E, not at set 0, so 480 outputs differ (R16).
- At `LANES` = 4 an early chirp on the profile of a late update, whose
  snapshot of channel 0 at set 15 comes before the late commit point, is not
  run. The model and the engine disagree on the taps and matrix that such an
  update reads, and its taps miss the commit point (doc/verification.rst,
  Known misses).
- No release has been repeated on a machine about half as fast. Both
  time-outs were tripled for release 1.2, and r15's DRC took 119
  minutes here.
- Five mutants survive. No legal stimulus at `LANES` = 2 tells them apart
  (doc/verification.rst), but the reason for `kind != OP_MATRIX` rests in
  part on margins measured in the runs, not on the RTL alone.
- At `LANES` = 2 the `corereset` run stops the tap commit after five words
  only while no bus slot falls among them, which holds for its vectors and
  was checked by a probe. The `latewrite` run sees only one of the two orders
  that the interface allows; the other is accepted as the model computes it.
- At `LANES` = 2 the `corereset`, `latewrite` and `heldwrite` runs follow
  the `reload` run in one simulation, since the sign-off command takes twelve
  runs.
- The design is twice the planned size (r01); the RLS engine is 2.8 times its
  estimate.

Releases are named by commit in the release list of runs/runs.rst.

## Use

The project needs the installed `signoff` command (the sign-off tool of this
machine), OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 kit at
`$PDK_ROOT`, Yosys with its built-in `read_slang`, OpenROAD, KLayout,
Verilator, Icarus Verilog and Python 3.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: lock, design, bench, mutants and coverage at LANES 2, design and bench at LANES 1 and 4, the unit bench, the flow to the stitched placement with its checks, the macro pin check on the synthesized netlist, the early sign-off run and the floorplan check |
| `make signoff` | the flow from synthesis to GDS, the whole sign-off run, the hand-off views, the power reports and the own checks; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make views` | GDS, LEF, Liberty at slow and fast, netlist, SPEF and the SDC of each mode in build/flow/views, each read back once |
| `make power-views` | the full, partial and idle power reports beside the views |
| `make power-breakdown` | the power of every instance of each power run, by kind and unit |
| `make vectors` | regenerates tests/cases from the reference model |
| `make model-test`, `make tone-test` | the model's own checks |
| `make unit-test` | the AHB reset-window unit bench and the RLS control-gate bench at `LANES` 2 and 4 |
| `make check-negative`, `make check-negative-power-scan` | the own checks on bad inputs |

`build/` is a scratch folder and is not committed. The flow runs at 6
threads (`FLOW_THREADS`). In r15 its stages from synthesis to GDS took
91 minutes, most of it in detailed routing and the three ECO rounds,
and the whole sign-off run 119 minutes (both with another build beside them
for part of the time), set by two of the kit's extra DRC
decks (extra0 and extra4, about two hours each on one core,
runs/r13_power.rst). The own checks took about 35 minutes alongside it. The
sign-off configuration triples every time-out, and the own power check's
time-outs leave the same room, so that both should finish on a machine
about half as fast.

## Documents

- doc/specification.rst: the design, its arithmetic, timing, floorplan, clock tree and scan.
- doc/interface.rst: ports, streams, registers, bus responses and resets.
- doc/design_review.rst: the review findings and the tests that cover them.
- doc/verification.rst: the reference model, the bench runs, the vector format and the own checks.
- doc/power.rst: full, partial and idle power by group.
- doc/integration.rst: views, outline, pins, power, clocks, resets and constraints for the chip.
- runs/runs.rst: the run table and records.
