# Llucmajor-SLC

Llucmajor-SLC is the four-channel spillover canceller of a 60 GHz FMCW radar
transceiver. For each receiver it subtracts an estimate made by an 8-tap
complex FIR filter on the delayed transmit replica and adapts the taps by
recursive least squares. The block `slc` is hardened flat on IHP SG13G2 at
133 MHz, with six SRAM macros and an AHB-Lite settings port, at `LANES` = 2.

**The block is not signed off.** The latest whole sign-off run is run r10 on
commit 83ec937. Setup and hold are met in both modes at every corner, but its whole
sign-off run ends `SIGNOFF FAIL` on the clock slew at 10 register clock pins,
and the clock tree misses the block's insertion delay and skew limits. The
last release is 1.0, run r09 on commit a2f14bc (`SIGNOFF OPEN` on setup).
`LANES` = 4 is not delivered and misses the repeated-profile rule.

![routed layout](runs/r10_routed.png)

## Targets and results

Figures at `LANES` = 2 from run r10 (runs/r10_closure.rst) on commit 83ec937,
from the sign-off command's whole run and the project's own checks on the
same build.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| sample-set interval x lanes | at most 32 cycles | 16 x 2 = 32 | r10, 83ec937 |
| latency over the interval | at most 12 cycles | 21 - 16 = 5 | r10, 83ec937 |
| bench runs, RTL and both netlists | every run passes | 16 of 16 at LANES 2, 8 of 8 at LANES 1; at LANES 4 `boundary` fails | r10, 83ec937 |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 16 of 20 | r10, 83ec937 |
| coverage | 90% of lines and branches | 99.5% and 91.9% | r10, 83ec937 |
| func setup, slow, extracted | at least 0 | +0.0435 ns | r10, 83ec937 |
| hold, both modes, slow and fast | at least 0 | met, worst +0.032 ns (fast) | r10, 83ec937 |
| shift setup | at least 0 | met | r10, 83ec937 |
| slew, capacitance, fanout | the kit's limits | none over | r10, 83ec937 |
| clock slew at register clock pins, typical | at most 150 ps | **183.67 ps**, 10 of 8,433 pins | r10, 83ec937 |
| routing, antennas | none | no router violation, no antenna | r10, 83ec937 |
| DRC, the kit's deck with its extra rules | no marker | no marker (density not checked by the deck) | r10, 83ec937 |
| LVS | clean | clean | r10, 83ec937 |
| static IR drop, full-load window | 3% per rail | 0.094% (VDD), 0.094% (VSS) | r10, 83ec937 |
| equivalence, crossings, structure | pass | pass | r10, 83ec937 |
| standard cells | 32,000 planned, at most 96,000 | 63,299 logic cells (77,341 with synthesis buffers and ties) | r10, 83ec937 |
| utilization | 52% | 51.67% after scan replacement | r10, 83ec937 |
| die | 3:2, fixed at RTL freeze | 2,154.60 x 1,436.40 um | r10, 83ec937 |
| flops behind clock gates | at least 90% | 93.04% | r10, 83ec937 |
| core_clk insertion delay | at most 2.7 ns | **2.852 ns** | r10, 83ec937 |
| core_clk skew over the registers | at most 0.6 ns | **0.667 ns** | r10, 83ec937 |
| idle and partial power | at most 15% and 45% of full | 5.2% and 34.4% of 189.5 mW (typical, propagated activity; the sign-off command reads 52.2 mW from the netlist run) | r10, 83ec937 |
| scan shift, eight chains | every chain shifts | pass, 96 bits through each | r10, 83ec937 |
| four-state run after reset | no control output unknown | pass | r10, 83ec937 |

The skew is over the registers. The SRAM clock pins are fed 0.9 to 1.2 ns
ahead of their capture registers by design (1.403 to 1.613 ns in r10), so
that the read paths gain the time that their address paths can give, and
they are reported apart.

## Status

Closed: specification, interface, review table, reference model and
vectors, RTL of every unit (frozen at d2dc4b2; later changes name their
reason in their commits), testbench, constraints for `func` and `shift`, the
flow to GDS with scan stitching, the designed clock tree, routing, the ECO
stage on the routed database, the hand-off views with their read-back, the
power reports, the own checks, and CI through global placement. At `LANES`
1 and 2 a chirp that repeats the profile of the one before starts from the
taps of its last update (design review R16). Setup at the slow corner, open
in release 1.0, is met in r10: the RLS multipliers end their partial stage in
carry-save form, and the global placer no longer splits a multiplier across a
matrix macro.

Open, each with its figure in signoff/pending or in runs/r10_closure.rst:

- Clock slew at the registers' clock pins is 183.67 ps against 150 ps at the
  typical corner on 10 pins, at the far end of one free-register leaf net
  that spans 810 um.
- The core_clk insertion delay (2.852 ns) and skew (0.667 ns) of r10 are over
  their limits, because the small gate cell of `u_k_gate` drove a long net.
  Commit d6a36f4 puts a buf_8 at the output of such gates; its build r11,
  judged only for timing, electrical and clocks, reads 2.431 and 0.419 ns
  and meets setup and hold, but leaves one SRAM `A_REN` pin over its slew
  limit (runs/r10_closure.rst).
- The power ratios rest on activity that the timer propagates from the
  registers of an RTL run. Reports from a gate-level run of the routed
  netlist are not done yet.
- At `LANES` = 4 the `boundary` run fails: a late update reaches the next
  chirp of its profile at set E, not at set 0, so 480 outputs differ (R16).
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
| `make vectors` | regenerates tests/cases from the reference model |
| `make model-test`, `make tone-test` | the model's own checks |
| `make unit-test` | the AHB reset-window unit bench |
| `make check-negative`, `make check-negative-power-scan` | the own checks on bad inputs |

`build/` is a scratch folder and is not committed. The flow runs at 6
threads (`FLOW_THREADS`). In r10 its stages from global routing to GDS took
about 40 minutes, and the whole sign-off run about 117 minutes, most of it
in two of the kit's extra DRC decks.

## Documents

- doc/specification.rst: the design, its arithmetic, timing, floorplan, clock tree and scan.
- doc/interface.rst: ports, streams, registers, bus responses and resets.
- doc/design_review.rst: the review findings and the tests that cover them.
- doc/verification.rst: the reference model, the bench runs, the vector format and the own checks.
- doc/power.rst: full, partial and idle power by group.
- doc/integration.rst: views, outline, pins, power, clocks, resets and constraints for the chip.
- runs/runs.rst: the run table and records.
