# Llucmajor-SLC

Llucmajor-SLC is the four-channel spillover canceller of a 60 GHz FMCW radar
transceiver. For each receiver it subtracts an estimate made by an 8-tap
complex FIR filter on the delayed transmit replica and adapts the taps by
recursive least squares. The block `slc` is hardened flat on IHP SG13G2 at
133 MHz, with six SRAM macros and an AHB-Lite settings port, at `LANES` = 2.

**The block is not signed off.** Release 1.0 is run r09 on commit a2f14bc
(tag `v1.0`): its whole sign-off run ends `SIGNOFF OPEN`, with setup at the slow
corner 0.239 ns short on 10 endpoints as the one open item of the delivered
build. `LANES` = 4 is not delivered and misses the repeated-profile rule.

![routed layout](runs/r09_routed.png)

## Targets and results

Figures at `LANES` = 2 from run r09 (runs/r09_release.rst) on commit a2f14bc,
from the sign-off command's whole run and the project's own checks on the
same build.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| sample-set interval x lanes | at most 32 cycles | 16 x 2 = 32 | r09, a2f14bc |
| latency over the interval | at most 12 cycles | 21 - 16 = 5 | r09, a2f14bc |
| bench runs, RTL and both netlists | every run passes | 16 of 16 at LANES 2, 8 of 8 at LANES 1; at LANES 4 `boundary` fails | r09, a2f14bc |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 16 of 20 | r09, a2f14bc |
| coverage | 90% of lines and branches | 99.5% and 91.9% | r09, a2f14bc |
| func setup, slow, extracted | at least 0 | **-0.239 ns**, 10 of 17,178 endpoints, TNS -0.823 ns | r09, a2f14bc |
| hold, both modes, slow and fast | at least 0 | met | r09, a2f14bc |
| shift setup | at least 0 | met | r09, a2f14bc |
| slew, capacitance, fanout | the kit's limits | none over | r09, a2f14bc |
| routing, antennas | none | no router violation, no antenna | r09, a2f14bc |
| DRC, the kit's deck with its extra rules | no marker | no marker (density not checked by the deck) | r09, a2f14bc |
| LVS | clean | clean | r09, a2f14bc |
| static IR drop | 3% per rail | 0.070% (VDD), 0.069% (VSS) | r09, a2f14bc |
| equivalence, crossings, structure | pass | pass | r09, a2f14bc |
| standard cells | 32,000 planned, at most 96,000 | 63,280 logic cells (80,851 with synthesis buffers and ties) | r09, a2f14bc |
| utilization | 52% | 52.07% after scan replacement | r09, a2f14bc |
| die | 3:2, fixed at RTL freeze | 2,154.60 x 1,436.40 um | r09, a2f14bc |
| flops behind clock gates | at least 90% | 92.99% | r09, a2f14bc |
| core_clk insertion delay | at most 2.7 ns | 2.570 ns | r09, a2f14bc |
| core_clk skew | at most 0.6 ns | 0.454 ns | r09, a2f14bc |
| idle and partial power | at most 15% and 45% of full | 4.1% and 28.9% of 234.0 mW (typical) | r09, a2f14bc |
| scan shift, eight chains | every chain shifts | pass, 96 bits through each | r09, a2f14bc |
| four-state run after reset | no control output unknown | pass | r09, a2f14bc |

## Status

Closed: specification, interface, review table, reference model and
vectors, RTL of every unit (frozen at d2dc4b2; later changes name their
reason in their commits), testbench, constraints for `func` and `shift`, the
flow to GDS with scan stitching, the designed and balanced clock tree,
routing, the ECO stage on the routed database, the hand-off views with their
read-back, the power reports, the own checks, and CI through global
placement. At `LANES` 1 and 2 a chirp that repeats the profile of the one
before starts from the taps of its last update (design review R16).

Open, each with its figure in signoff/pending:

- Setup at the slow corner misses by 0.239 ns on 10 endpoints, all in the
  one-cycle 24 by 12 partial products of the RLS multipliers. Three attempts
  are recorded in runs/r09_release.rst; the fix left is a further multiplier
  stage, which moves the engine schedule by a cycle.
- At `LANES` = 4 the `boundary` run fails: a late update reaches the next
  chirp of its profile at set E, not at set 0, so 480 outputs differ (R16).
- The design is twice the planned size (r01); the RLS engine is 2.8 times its
  estimate.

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
| `make vectors` | regenerates tests/cases from the reference model |
| `make model-test`, `make tone-test` | the model's own checks |
| `make unit-test` | the AHB reset-window unit bench |
| `make check-negative`, `make check-negative-power-scan` | the own checks on bad inputs |

`build/` is a scratch folder and is not committed. At 8 threads the flow's
stages took about 75 minutes from synthesis to GDS in r09, and the whole sign-off
run about 108 minutes, most of it in two of the kit's extra DRC
decks.

## Documents

- doc/specification.rst: the design, its arithmetic, timing, floorplan, clock tree and scan.
- doc/interface.rst: ports, streams, registers, bus responses and resets.
- doc/design_review.rst: the review findings and the tests that cover them.
- doc/verification.rst: the reference model, the bench runs, the vector format and the own checks.
- doc/power.rst: full, partial and idle power by group.
- doc/integration.rst: views, outline, pins, power, clocks, resets and constraints for the chip.
- runs/runs.rst: the run table and records.
