# Llucmajor-SLC

Llucmajor-SLC is the four-channel spillover canceller of a 60 GHz FMCW radar
transceiver. For each receiver it subtracts an estimate made by an 8-tap
complex FIR filter on the delayed transmit replica and adapts the taps by
recursive least squares. The block `slc` is hardened flat on IHP SG13G2 at
133 MHz, with six SRAM macros and an AHB-Lite settings port, at `LANES` = 2.

The block is signed off at release 1.1, run r12 on commit f1c2486: one
`make signoff SIGNOFF_FLAGS=--record` in a checkout of that commit ended
`SIGNOFF PASS` for `slc-l2` with every own check passing, and `signoff run
--release` on the same build passed too. The build's stages up to the first
ECO round had been made earlier from identical inputs (runs/r12_release.rst),
so that run did not start from an empty build folder. That PASS holds on the
build that r12 records. A repeat of `make signoff` from a clean checkout of
83c168a with an empty build folder, on a machine about half as fast, rebuilt
every stage to r12's figures but ended `SIGNOFF FAIL`: the kit's extra DRC
deck `extra4.drc` had not finished when the command's time-out of 180
minutes ran out, and every other check of the command passed. The own power
check that followed stopped without a figure, because the Verilator build
of the routed netlist's model reached its own time-out of 40 minutes. The
commits after
f1c2486 change only comments, documents and runs/signoff.csv. Because two
RTL files have new comments, a build of a later commit repeats the flow from
synthesis. `LANES` = 4 is not delivered and misses the
repeated-profile rule.

![routed layout](runs/r12_routed.png)

## Targets and results

Figures at `LANES` = 2 from run r12 (runs/r12_release.rst) on commit
f1c2486, from the sign-off command's whole run and the project's own checks
on the same build.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| sample-set interval x lanes | at most 32 cycles | 16 x 2 = 32 | r12, f1c2486 |
| latency over the interval | at most 12 cycles | 21 - 16 = 5 | r12, f1c2486 |
| bench runs, RTL and both netlists | every run passes | 16 of 16 at LANES 2, 8 of 8 at LANES 1; at LANES 4 `boundary` fails | r12, f1c2486 |
| mutants | 85% and 70% | 28 of 30 and 16 of 20 | r12, f1c2486 |
| coverage | 90% of lines and branches | 99.5% and 91.3% | r12, f1c2486 |
| func setup, slow, extracted | at least 0 | +0.0108 ns | r12, f1c2486 |
| hold, both modes, slow and fast | at least 0 | met, worst +0.043 ns (fast) | r12, f1c2486 |
| shift setup | at least 0 | met, +6.07 ns | r12, f1c2486 |
| slew, capacitance, fanout | the kit's limits | none over | r12, f1c2486 |
| clock slew at register clock pins, typical | at most 150 ps | 93.9 ps | r12, f1c2486 |
| routing, antennas | none | no router violation, no antenna | r12, f1c2486 |
| DRC, the kit's deck with its extra rules | no marker | no marker (density not checked by the deck) | r12, f1c2486 |
| LVS | clean | clean | r12, f1c2486 |
| static IR drop, full-load window | 3% per rail | 0.083% (VDD), 0.128% (VSS) | r12, f1c2486 |
| equivalence, crossings, structure | pass | pass | r12, f1c2486 |
| standard cells | 32,000 planned, at most 96,000 | 71,742 without buffers and ties (77,328 synthesized) | r12, f1c2486 |
| utilization | 52% | 51.66% after scan replacement | r12, f1c2486 |
| die | 3:2, fixed at RTL freeze | 2,154.60 x 1,436.40 um | r12, f1c2486 |
| flops behind clock gates | at least 90% | 95.51% | r12, f1c2486 |
| core_clk insertion delay | at most 2.7 ns | 2.514 ns | r12, f1c2486 |
| core_clk skew over the registers | at most 0.6 ns | 0.456 ns | r12, f1c2486 |
| power, full load (typical) | none | 50.26 mW of standard cells from gate-level activity; the sign-off command reads 50.94 mW with the macros | r12, f1c2486 |
| idle and partial power | at most 15% and 45% of full | 14.6% and 44.3% | r12, f1c2486 |
| scan shift, eight chains | every chain shifts | pass, 96 bits through each | r12, f1c2486 |
| four-state run after reset | no control output unknown | pass | r12, f1c2486 |

Release 1.2 is not made yet. Run r13 (runs/r13_power.rst) is a build of the
flow inputs of commit 9a897a1, which moves each clock gate's balancing stages
below the gate and puts the RLS engine's control registers behind a gate. Its
figures, from the project's own checks and a sign-off run without DRC and the
bench checks:

| Target | Limit, release target | r13, 9a897a1 | r12, f1c2486 |
| --- | --- | --- | --- |
| full load, standard cells | at most 50.256 mW | 50.092 mW | 50.256 mW |
| partial load, of full | 45%, target 42% | 40.0% | 44.3% |
| idle, of full | 15%, target 12% | 9.7% | 14.6% |
| flops behind clock gates | at least 90% | 97.71% | 95.51% |
| core_clk insertion delay, skew | 2.7 ns, 0.6 ns | 2.528 ns, 0.392 ns | 2.514 ns, 0.456 ns |
| func setup at slow, hold at fast | at least 0 | +0.0012 ns, +0.043 ns | +0.0108 ns, +0.043 ns |
| slew, capacitance, fanout | the kit's limits | A_REN of u_matrix_ram3 0.6023 ns against 0.5952 | none over |
| DRC | no marker | not run | no marker |

The skew is over the registers. The SRAM clock pins are fed 0.9 to 1.2 ns
ahead of their capture registers by design (1.392 to 1.592 ns in r12), so
that the read paths gain the time that their address paths can give, and
they are reported apart.

## Status

Closed: specification, interface, review table, reference model and
vectors, RTL of every unit (frozen at d2dc4b2; later changes name their
reason in their commits), testbench, constraints for `func` and `shift`, the
flow to GDS with scan stitching, the designed clock tree with its clock slew
repair, routing, the two ECO rounds on the routed database, the hand-off
views with their read-back, the power reports from gate-level activity of
the routed netlist, the own checks, and CI through global placement. At
`LANES` 1 and 2 a chirp that repeats the profile of the one before starts
from the taps of its last update (design review R16).

Open, each with its figure in signoff/pending or in the run records:

- At `LANES` = 4 the `boundary` run fails: a late update reaches the next
  chirp of its profile at set E, not at set 0, so 480 outputs differ (R16).
- Release 1.2: r13 meets the power targets of the release, but its
  electrical check fails on the read enable of `u_matrix_ram3` (1.2% over
  its slew limit, in signoff/pending), and no whole sign-off run or release
  run has been made on a clean checkout of 9a897a1 or a later commit.
- On a machine about half as fast as the one that ran r12, the sign-off
  command's DRC and the own power check's model build run past their
  time-outs, so release 1.1 does not yet pass there.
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
| `make ci` | the test command: lock, design, bench, mutants and coverage at LANES 2, design and bench at LANES 1 and 4, the unit bench, the flow to the stitched placement with its checks, the early sign-off run and the floorplan check |
| `make signoff` | the flow from synthesis to GDS, the whole sign-off run, the hand-off views, the power reports and the own checks; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make views` | GDS, LEF, Liberty at slow and fast, netlist, SPEF and the SDC of each mode in build/flow/views, each read back once |
| `make power-views` | the full, partial and idle power reports beside the views |
| `make power-breakdown` | the power of every instance of each power run, by kind and unit |
| `make vectors` | regenerates tests/cases from the reference model |
| `make model-test`, `make tone-test` | the model's own checks |
| `make unit-test` | the AHB reset-window unit bench and the RLS control-gate hold bench |
| `make check-negative`, `make check-negative-power-scan` | the own checks on bad inputs |

`build/` is a scratch folder and is not committed. The flow runs at 6
threads (`FLOW_THREADS`). In r12 its stages from synthesis to GDS took
about 85 minutes, most of it in detailed routing and the two ECO rounds, and
the whole sign-off run about 107 minutes, most of it in two of the
kit's extra DRC decks (extra0 and extra4, about two hours each on one core,
runs/r13_power.rst). The sign-off configuration triples every time-out, and
the own power check's time-outs leave the same room, so that both finish on a
machine about half as fast. r13's flow took 83 minutes and its power check 18.

## Documents

- doc/specification.rst: the design, its arithmetic, timing, floorplan, clock tree and scan.
- doc/interface.rst: ports, streams, registers, bus responses and resets.
- doc/design_review.rst: the review findings and the tests that cover them.
- doc/verification.rst: the reference model, the bench runs, the vector format and the own checks.
- doc/power.rst: full, partial and idle power by group.
- doc/integration.rst: views, outline, pins, power, clocks, resets and constraints for the chip.
- runs/runs.rst: the run table and records.
