# Llucmajor-SLC

Llucmajor-SLC is the four-channel spillover canceller of a 60 GHz FMCW radar
transceiver. For each receiver it subtracts an estimate made by an 8-tap
complex FIR filter on the delayed transmit replica and adapts the taps by
recursive least squares. The block `slc` is hardened flat on IHP SG13G2 at
133 MHz, with six SRAM macros and an AHB-Lite settings port, at `LANES` = 2.

Release 1.4 is run r16 on commit 09b7c6c, a new layout for the RTL,
constraint and view changes of design review rows R26 to R32. `make signoff
SIGNOFF_FLAGS=--record` on that build ended `SIGNOFF PASS` for `slc-l2`
(runs/r16_release.rst), but one own check fails: full-load power is
50.673 mW against the project's release target of 50.256 mW
(signoff/pending), so release 1.4 is not signed off. Partial and idle power
keep their limits and targets. `signoff run --release` was not run on this
build. The commits after 09b7c6c change only documents, run records,
runs/signoff.csv and signoff/pending. `LANES` = 4 is not delivered and
misses the repeated-profile rule.

![routed layout](runs/r16_routed.png)

## Targets and results

Figures at `LANES` = 2 from run r16 (runs/r16_release.rst) on commit
09b7c6c, from the sign-off command's whole run and the project's own checks
on the same build. The bench at `LANES` 1 and 4 is from its design and bench checks
on commit dcbb69f, whose bench, RTL and vectors equal 09b7c6c's.

| Target | Limit | Measured |
| --- | --- | --- |
| sample-set interval x lanes | at most 32 cycles | 16 x 2 = 32 |
| latency over the interval | at most 12 cycles | 21 - 16 = 5 |
| bench runs, RTL and both netlists | every run passes | 16 of 16 at LANES 2, 11 of 11 at LANES 1; at LANES 4 `boundary` fails (13 of 14) |
| mutants | 85% and 70% | 30 of 30 and 15 of 20 |
| coverage | 90% of lines and branches | 99.4% and 91.6% |
| func setup, slow, extracted | at least 0 | +0.0023 ns |
| hold, both modes, slow and fast | at least 0 | met, worst +0.048 ns (fast) |
| shift setup | at least 0 | met, +2.78 ns |
| recovery and removal of `hresetn` at the response registers | at least 0 | timed by both; removal +0.134 ns at fast in sign-off (own check +0.142 ns) |
| slew, capacitance, fanout | the kit's limits | none over |
| clock slew at register clock pins, typical | at most 150 ps | 147.9 ps |
| routing, antennas | none | no router violation, no antenna |
| DRC, the kit's deck with its extra rules | no marker | no marker (density not checked by the deck) |
| LVS | clean | clean |
| static IR drop, full-load window | 3% per rail | 0.075% (VDD), 0.090% (VSS) |
| equivalence, crossings, structure | pass | pass |
| memory pins behind no asynchronous reset | none | none (99 on the RTL of r15) |
| standard cells | 32,000 planned, at most 96,000 | 72,380 without buffers and ties (78,065 synthesized) |
| utilization | 52% | 51.98% after scan replacement |
| die | 3:2, fixed at RTL freeze | 2,154.60 x 1,436.40 um |
| flops behind clock gates | at least 90% | 97.00% (8,232 of 8,487) |
| core_clk insertion delay | at most 2.7 ns | 2.560 ns |
| core_clk skew over the registers | at most 0.6 ns | 0.363 ns |
| power, full load (typical) | none; release target not above 50.256 mW | 50.67 mW of standard cells from gate-level activity, over the target (signoff/pending); the sign-off command reads 51.36 mW with the macros |
| partial power, of full load | at most 45%; release target 42% | 40.9% (20.746 mW) |
| idle power, of full load | at most 15%; release target 12% | 10.7% (5.421 mW) |
| scan shift, eight chains | every chain shifts | pass, 96 bits through each (1,200 x 6, 1,194 and 93 flops) |
| four-state run after reset | no control output unknown | pass |

Release 1.3 (r15) read 50.004 mW, 39.9% and 9.5% for the three power
figures. Release 1.4 is a new layout for RTL changes: the memory pins move
only at clock edges when `core_rst_n` falls, bus writes to a word of an
update in flight are held until the update has written it back, and the
late updates at `LANES` = 4 are mended. The release of `hresetn` is now
timed at the AHB response registers, and the Liberty models are timed on
their own corner's parasitics (runs/r16_release.rst).

The skew is over the registers. The SRAM clock pins are fed ahead of their
capture registers by design (1.448 to 1.650 ns in r16, against 2.197 to
2.560 ns at the registers), so that the read paths gain the time that their
address paths can give, and they are reported apart.

## Status

Closed: specification, interface, review table, reference model and
vectors, RTL of every unit (frozen at d2dc4b2; later changes name their
reason in their commits), testbench, constraints for `func` and `shift`, the
flow to GDS with scan stitching, the designed clock tree with its clock slew
repair, routing, the three ECO rounds on the routed database, the hand-off
views with their read-back, the power reports from gate-level activity of
the routed netlist, the own checks, CI through global placement, the power
targets of release 1.2, and the bench runs of design review rows R21 and
R22. Release 1.4 closes design review rows R26 to R32: memory pins that
change only at clock edges at a core reset, held bus writes during an
update, the late updates at `LANES` = 4 (late taps, a late update before
the next load, an early chirp after a late update on another profile), the
timed release of `hresetn`, and timing models on corner parasitics. At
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
- A core reset that falls inside the setup window of a `core_clk` edge is
  shown by no run or check. The memory pins are then safe only if the reset
  reaches the wrappers' copies and the strobes' clear before any change from
  an asynchronously cleared register reaches the pin registers, which rests
  on the reset tree and is not timed (doc/verification.rst, Known misses).
- The setup margin of r16 is 2 ps, on the replica input `rep_tvalid` to
  `rep_data_q`; r15 had 39 ps.
- A held bus write can take up to 233 `hclk` cycles (522 at `LANES` = 4).
  The hold bound of 640 cycles at `LANES` = 4 is measured with margin (560
  at most), not derived, and the model's 150-cycle threshold for a held tap
  write rests on measured taps-ready times.
- No release has been repeated on a machine about half as fast. The
  time-outs were tripled for release 1.2.
- Five mutants survive. No legal stimulus at `LANES` = 2 tells them apart
  (doc/verification.rst), but the reason for `kind != OP_MATRIX` rests in
  part on margins measured in the runs, and that for `pf_start` on reading
  alone.
- At `LANES` = 2 the `corereset` run stops the tap commit after five words
  only while no bus slot falls among them, which holds for its vectors and
  was checked by a probe. The `latewrite` run sees only one of the two orders
  that the interface allows; the other is accepted as the model computes it.
- At `LANES` = 2 the `corereset`, `latewrite` and `heldwrite` runs follow
  the `reload` run in one simulation, since the sign-off command takes twelve
  runs.
- The design is twice the planned size (r01); the RLS engine is 2.8 times its
  estimate. The LANES 4 mend adds 228 cells at `LANES` = 2, where its logic
  is constant.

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
threads (`FLOW_THREADS`). In r16a its stages from synthesis to GDS took
about 70 minutes on this machine, most of it in detailed routing and the
three ECO rounds, and the whole sign-off run of r16 147 minutes, set by
two of the kit's extra DRC decks (extra0 and extra4, about two hours each
on one core, runs/r13_power.rst). The own checks took about 60 minutes
alongside it, with a CI run on the same machine for part of the time. The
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
