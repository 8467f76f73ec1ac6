# Llucmajor-SLC

Llucmajor-SLC is the four-channel spillover canceller of a 60 GHz FMCW radar
transceiver. For each receiver it subtracts an estimate made by an 8-tap
complex FIR filter on the delayed transmit replica and adapts the taps by
recursive least squares. The block `slc` is hardened flat on IHP SG13G2 at
133 MHz, with six SRAM macros and an AHB-Lite settings port, at `LANES` = 2.

Release 1.6 is run r18 on commit 68ff605, built from an empty build folder
in a fresh clone (runs/r18_release.rst). `make signoff SIGNOFF_FLAGS=--record`
on that build ends `SIGNOFF PASS slc-l2: 29 passed`, with setup +0.049 ns at
slow and no DRC marker. Every own check passed but one: utilization after
scan replacement is 53.56% against 52% within one point (signoff/pending),
so release 1.6 is not signed off. `LANES` = 4 is not delivered and misses
the repeated-profile rule.

![routed layout](runs/r18_routed.png)

## Targets and results

Figures at `LANES` = 2 from run r18 (runs/r18_release.rst) on commit
68ff605, from the sign-off command's whole run and the project's own checks
on the same build.

| Target | Limit | Measured |
| --- | --- | --- |
| sample-set interval x lanes | at most 32 cycles | 16 x 2 = 32 |
| latency over the interval | at most 12 cycles | 21 - 16 = 5 |
| bench runs, RTL and both netlists | every run passes | 16 of 16 at LANES 2, 12 of 12 at LANES 1; at LANES 4 `boundary` fails (15 of 16); netlists of r18 in its sign-off run |
| every bus transfer | within 40 `hclk` cycles of its address phase | checked by the bench on every transfer of every run at `LANES` 1, 2 and 4 |
| mutants | 85% and 70% | 30 of 30 and 15 of 20 |
| coverage | 90% of lines and branches | 99.3% and 91.7% (sign-off run of r18) |
| func setup, slow, extracted | at least 0 | +0.049 ns |
| hold, both modes, slow and fast | at least 0 | met, worst +0.053 ns (fast) |
| shift setup | at least 0 | met, +4.44 ns |
| recovery and removal of `hresetn` at the response registers | at least 0 | timed by both; removal +0.154 ns at fast in sign-off (own check +0.155 ns) |
| slew, capacitance, fanout | the kit's limits | none over |
| clock slew at register clock pins, typical | at most 150 ps | 74.6 ps |
| routing, antennas | none | no router violation, no antenna |
| DRC, the kit's deck with its extra rules | no marker | no marker (862 rules) |
| LVS | clean | clean |
| static IR drop, full-load window | 3% per rail | 0.077% (VDD), 0.079% (VSS) |
| equivalence, crossings, structure | pass | pass |
| memory pins behind no asynchronous reset | none | none |
| standard cells | 32,000 planned, at most 96,000 | 75,068 without buffers and ties (81,073 synthesized) |
| utilization | 52% | 53.56% after scan replacement, over by 0.56 point (signoff/pending) |
| die | 3:2, fixed at RTL freeze | 2,154.60 x 1,436.40 um |
| flops behind clock gates | at least 90% | 97.61% (9,104 of 9,327) |
| core_clk insertion delay | at most 2.7 ns | 2.537 ns |
| core_clk skew over the registers | at most 0.6 ns | 0.359 ns |
| power, full load (typical) | none; release target not above 50.256 mW | 50.181 mW of standard cells from gate-level activity; the sign-off command reads 50.71 mW with the macros |
| partial power, of full load | at most 45%; release target 42% | 39.3% (19.715 mW) |
| idle power, of full load | at most 15%; release target 12% | 9.6% (4.806 mW) |
| scan shift, eight chains | every chain shifts | pass, 96 bits through each (1,320 x 6, 1,314 and 93 flops) |
| four-state run after reset | no control output unknown | pass |

Release 1.5 (r17) read 50.030 mW, 39.4% and 9.5% for the three power
figures and 53.50% for utilization, and release 1.4 (r16) 50.673 mW, 40.9%,
10.7% and 51.98%. Since release 1.5 the u step reads each stored matrix
entry once, through a pair buffer of 16 words, and the commits leave a word
that the bus wrote after the update read it. The pair buffer and the skip
flags add 834 flops. Ties shared by up to six pins take back 33,800 um2, but
utilization stays over.

The skew is over the registers. The SRAM clock pins are fed ahead of their
capture registers by design (1.411 to 1.696 ns in r18, against 2.178 to
2.537 ns at the registers), so that the read paths gain the time that their
address paths can give, and they are reported apart.

## Status

Closed: specification, interface, review table, reference model and
vectors, RTL of every unit (frozen at d2dc4b2; later changes name their
reason in their commits), testbench, constraints for `func` and `shift`, the
flow to GDS with scan stitching, the designed clock tree with its clock slew
repair, routing, the three ECO rounds on the routed database, the hand-off
views with their read-back, the power reports from gate-level activity of
the routed netlist, the own checks, CI through global placement, and the
power targets. Design review rows R21 to R36 have their runs. Bus writes
that meet an update are not held (R33). At `LANES` = 4 an early chirp on the
profile of a late update gets its next update at its commit point, also with
a bus write to the late matrix and with bus slots during the matrix commit
(R34, R36: `earlysame`, `earlywrite`, `earlyfollow`, `earlyskip`). At
`LANES` 1 and 2 the matrix write of a late update has a bound that its
assertion checks (R35, `latefetch`), and a chirp that repeats the profile of
the one before starts from the taps of its last update (R16).

Open, each with its figure in signoff/pending or in the run records:

- Utilization after scan replacement is 53.56% against 52% within one point.
  The read-once u step needs its pair buffer of 16 words and the skip flags
  of the commits (834 flops), and the outline is fixed at RTL freeze.
- At `LANES` = 4 the `boundary` run fails: a late update reaches the next
  chirp of its profile at set E, not at set 0, so 480 outputs differ (R16).
  After an early chirp on the profile of a late update the least margin of
  the taps at the commit point was 3 cycles over 12,800 swept early chirps
  that are not kept as runs, and 6 in the kept runs. A bus write to that
  matrix costs none of it.
- A core reset that falls inside the setup window of a `core_clk` edge is
  shown by no run or check. The memory pins are then safe only if the reset
  reaches the wrappers' copies and the strobes' clear before any change from
  an asynchronously cleared register reaches the pin registers, which rests
  on the reset tree and is not timed (doc/verification.rst, Known misses).
- The kit's extra DRC decks run on one core each and end close to their
  time-out on this machine. In the sign-off run of r18 extra4 took 10,565 s
  and extra0 9,830 s of the 10,800 s that each is given, and the DRC check
  ended 11,318 s into the run (r17, on an earlier machine, 5,833 s). A
  slower machine can fail DRC on the time-out.
- Five mutants survive. No legal stimulus at `LANES` = 2 tells them apart
  (doc/verification.rst), but the reason for `kind != OP_MATRIX` rests in
  part on margins measured in the runs, and that for `pf_start` on reading
  alone.
- At `LANES` = 2 the `corereset` run stops the tap commit after five words
  only while no bus slot falls among them, which holds for its vectors and
  was checked by a probe. The `latewrite` run sees only one of the two orders
  that the interface allows; the other is accepted as the model computes it.
- At `LANES` = 2 the `corereset`, `latewrite`, `heldwrite` and `latefetch`
  runs follow the `reload` run in one simulation, and at `LANES` = 4 the
  `latewrite` and `heldwrite` runs do, since the sign-off command takes
  twelve runs.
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
| `make ci` | the test command: lock, design, bench, mutants and coverage at LANES 2, design and bench at LANES 1 and 4, the unit bench, the flow to the stitched placement with its checks, the macro pin and reset release checks on the synthesized netlist, the early sign-off run and the floorplan check |
| `make signoff` | the flow from synthesis to GDS, the whole sign-off run, the hand-off views, the power reports and the own checks; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make views` | GDS, LEF, Liberty at slow and fast, netlist, SPEF and the SDC of each mode in build/flow/views, each read back once |
| `make power-views` | the full, partial and idle power reports beside the views |
| `make power-breakdown` | the power of every instance of each power run, by kind and unit |
| `make vectors` | regenerates tests/cases from the reference model |
| `make model-test`, `make tone-test` | the model's own checks |
| `make unit-test` | the AHB reset-window unit bench and the RLS control-gate bench at `LANES` 2 and 4 |
| `make check-negative`, `make check-negative-power-scan` | the own checks on bad inputs |

`build/` is a scratch folder and is not committed. The flow runs at 6
threads (`FLOW_THREADS`). In r18 its stages from synthesis to GDS took 215
minutes on this machine with a second build of the flow beside them (r17,
with bench simulations beside it, took 109), most of it in detailed routing
(77 minutes) and the three ECO rounds (about 30 minutes each). The whole
sign-off run of r18 took 189 minutes, set by two of the kit's extra DRC
decks that run on one core each (runs/r13_power.rst), and the own checks
took 40 minutes after it. The sign-off configuration triples every
time-out, and the own power check's time-outs leave the same room, but the
extra4 deck of r18 came within 4 minutes of its time-out (see Status).

## Documents

- doc/specification.rst: the design, its arithmetic, timing, floorplan, clock tree and scan.
- doc/interface.rst: ports, streams, registers, bus responses and resets.
- doc/design_review.rst: the review findings and the tests that cover them.
- doc/verification.rst: the reference model, the bench runs, the vector format and the own checks.
- doc/power.rst: full, partial and idle power by group.
- doc/integration.rst: views, outline, pins, power, clocks, resets and constraints for the chip.
- runs/runs.rst: the run table and records.
