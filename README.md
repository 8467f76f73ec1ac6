# Llucmajor-SLC

Llucmajor-SLC is the four-channel spillover canceller of a 60 GHz FMCW radar
transceiver. For each receiver it subtracts an estimate made by an 8-tap
complex FIR filter on the delayed transmit replica and adapts the taps by
recursive least squares. The block `slc` is hardened flat on IHP SG13G2 at
133 MHz, with six SRAM macros and an AHB-Lite settings port. It is not signed
off: this tree holds the RTL, its testbench and the flow through placement.

![placed layout](runs/r04_placed.png)

## Targets and results

Figures at `LANES` = 2. Runs r01 to r05 are recorded in runs/runs.rst. Bench
figures come from `signoff run signoff/slc.toml --only design,bench`.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| sample-set interval x lanes | at most 32 cycles | 16 x 2 = 32 | bench workload, ed48fcc |
| latency over the interval | at most 12 cycles | 21 - 16 = 5 | bench workload, ed48fcc |
| bench runs | every run passes | 8 of 8 at LANES 2, 2 of 2 at LANES 1 and 4 | bench, ed48fcc |
| mutants, all and control | 85% and 70% | 93% and 75% | mutants, ed48fcc |
| func setup WNS at placement, slow | at least -0.38 ns | -0.278 ns | r04, ed48fcc |
| shift setup WNS at placement, slow | at least 0 | +2.584 ns | r04, ed48fcc |
| global-route overflow at placement | none | none | r04, ed48fcc |
| standard cells | 32,000 planned, at most 96,000 | 63,319 logic, 9,369 buffers | r04, ed48fcc |
| utilization | 52% | 51.87% after scan replacement | r04, ed48fcc |
| die | 3:2 | 2,154.60 x 1,436.40 um | r04, ed48fcc |
| flops behind clock gates | at least 90% | not measured on the layout | |
| core_clk insertion delay, skew | 2.7 ns, 0.6 ns | 3.62 ns, 0.78 ns with a stock tree (trial) | r05, ed48fcc |
| hold, routing, DRC, LVS, IR drop, power ratios | | not run | |

## Status

Closed: specification, interface, review table, reference model and
vectors, RTL of every unit at full size, testbench, constraints for `func`
and `shift`, and the flow to detailed placement with the CI checks.

Open:

- The design is twice the planned size (r01). The RLS engine is 2.8 times its
  estimate. `LANES` = 1 would come nearer 32,000 cells but halves the sample
  rate that the requirements state, so `LANES` stays 2.
- The power grid has Metal5 straps only over the SRAMs (r02); IR drop has not
  been analysed.
- A first stock clock tree and global route (r05) miss the insertion delay
  and skew limits and leave func setup at -1.621 ns; the designed trunk,
  scan stitching, detailed routing, GDS and the whole sign-off run have not
  been done.
- The placement slack is not yet a sign-off result; it stands in
  signoff/pending, the one list of open items that the sign-off command
  accepts. Seven mutants survive (doc/verification.rst).

## Use

The project needs the installed `signoff` command (the sign-off tool of this
machine), OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 kit at
`$PDK_ROOT`, Yosys with its built-in `read_slang`, OpenROAD, Verilator and
Python 3.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: lock, design and bench checks at LANES 1, 2 and 4, the flow to global placement with its checks, the early sign-off run and the floorplan check |
| `make vectors` | regenerates tests/cases from the reference model |
| `make model-test` | the model's own checks |
| `make place` | synthesis to detailed placement in build/flow |

`build/` is a scratch folder and is not committed.

## Documents

- doc/specification.rst: the design, its arithmetic, timing, floorplan and clocking.
- doc/interface.rst: ports, streams, registers, bus responses and resets.
- doc/design_review.rst: the review findings and the tests that cover them.
- doc/verification.rst: the reference model, the bench runs and the vector format.
- doc/integration.rst: outline, pins, power, clocks and constraints for the chip.
- runs/runs.rst: the run table and records.
