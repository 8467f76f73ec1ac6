# Llucmajor-SLC

Llucmajor-SLC is the four-channel spillover canceller of a 60 GHz FMCW radar
transceiver. For each receiver it subtracts an estimate made by an 8-tap
complex FIR filter on the delayed transmit replica and adapts the taps by
recursive least squares. The block `slc` is hardened flat on IHP SG13G2 at
133 MHz, with six SRAM macros and an AHB-Lite settings port. It is routed to
GDS but not signed off: setup at the slow corner, the electrical limits, the
clock skew and one bench run are still open.

![routed layout](runs/r08_routed.png)

## Targets and results

Figures at `LANES` = 2. The layout figures come from run r08 (runs/runs.rst)
on commit 415a96c, whose RTL is the frozen RTL of commit d2dc4b2; the scan
figure is from the same build at commit b8daa79. Bench figures come from the
sign-off command's bench check in that run.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| sample-set interval x lanes | at most 32 cycles | 16 x 2 = 32 | r08, 415a96c |
| latency over the interval | at most 12 cycles | 21 - 16 = 5 | r08, 415a96c |
| bench runs | every run passes | 11 of 12 at LANES 2; `boundary` fails at LANES 1, 2 and 4 | r08, 415a96c |
| mutants, coverage | 26 of 30 and 14 of 20; 90% | not judged while `boundary` fails; last judged 28/30, 15/20 and passed (381838f) | r08, 415a96c |
| func setup, slow, extracted | at least 0 | -0.680 ns, 146 endpoints, TNS -34.12 ns | r08, 415a96c |
| hold, both modes, slow and fast | at least 0 | met | r08, 415a96c |
| shift setup | at least 0 | met | r08, 415a96c |
| slew, capacitance, fanout | the kit's limits | 33, 44 and 25 pins over at slow | r08, 415a96c |
| routing, antennas | none | no router violation, no antenna | r08, 415a96c |
| DRC, the kit's deck with its extra rules | no marker | no marker | r08, 415a96c |
| LVS | clean | clean | r08, 415a96c |
| static IR drop | 3% per rail | passes | r08, 415a96c |
| equivalence, crossings, structure | pass | pass | r08, 415a96c |
| standard cells | 32,000 planned, at most 96,000 | 63,563 logic cells | r08, 415a96c |
| utilization | 52% | 51.89% after scan replacement | r08, 415a96c |
| die | 3:2 | 2,154.60 x 1,436.40 um | r08, 415a96c |
| flops behind clock gates | at least 90% | 93.25% | r08, 415a96c |
| core_clk insertion delay | at most 2.7 ns | 2.467 ns | r08, 415a96c |
| core_clk skew | at most 0.6 ns | 0.943 ns | r08, 415a96c |
| idle and partial power | at most 15% and 45% of full | 3.6% and 27.5% of 231.7 mW (typical) | r08, 415a96c |
| scan shift, eight chains | every chain shifts | pass | r08, b8daa79 |
| four-state run after reset | no control output unknown | pass | r08, 415a96c |

## Status

Closed: specification, interface, review table, reference model and
vectors, RTL of every unit at full size (frozen at d2dc4b2, see the
specification), testbench, constraints for `func` and `shift`, the flow to
GDS with scan stitching, the designed clock tree, routing and antenna repair,
the hand-off views, the own checks, and CI through global placement.

Open, each with its figure in signoff/pending:

- Setup at the slow corner misses by 0.680 ns on the RLS MAC's operand and
  accumulator paths.
- 33 slew, 44 capacitance and 25 fanout pins over the kit's limits: SRAM data
  pins on long wires, the delay line's capture flop, and the first clock
  buffer below the cloned tap bank gates.
- The `core_clk` skew is 0.943 ns against 0.6 ns.
- runs/signoff.csv, the sign-off record of the main figures, is not written
  yet: a `--record` run did not fit after the 95-minute whole run.
- At `LANES` = 4 the `boundary` run fails: a late update reaches the next
  chirp of its profile at set E, not at set 0, so 480 outputs differ (design
  review R16). `LANES` = 1 and 2 meet the requirement.
- The design is twice the planned size (r01); the RLS engine is 2.8 times its
  estimate.

## Use

The project needs the installed `signoff` command (the sign-off tool of this
machine), OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 kit at
`$PDK_ROOT`, Yosys with its built-in `read_slang`, OpenROAD, KLayout,
Verilator, Icarus Verilog and Python 3.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: lock, design, bench, mutants and coverage at LANES 2, design and bench at LANES 1 and 4, the flow to the stitched placement with its checks, the early sign-off run and the floorplan check |
| `make signoff` | the flow from synthesis to GDS, the whole sign-off run, the hand-off views and the own checks; the flow takes about 75 minutes at 8 threads and the sign-off run about 95 minutes, most of it in two of the kit's extra DRC decks |
| `make views` | GDS, LEF, Liberty at slow and fast, netlist, SPEF and SDC in build/flow/views |
| `make vectors` | regenerates tests/cases from the reference model |
| `make model-test`, `make tone-test` | the model's own checks |
| `make check-negative`, `make check-negative-power-scan` | the own checks on bad inputs |

`build/` is a scratch folder and is not committed.

## Documents

- doc/specification.rst: the design, its arithmetic, timing, floorplan, clock tree and scan.
- doc/interface.rst: ports, streams, registers, bus responses and resets.
- doc/design_review.rst: the review findings and the tests that cover them.
- doc/verification.rst: the reference model, the bench runs, the vector format and the own checks.
- doc/integration.rst: outline, pins, views, power, clocks and constraints for the chip.
- runs/runs.rst: the run table and records.
