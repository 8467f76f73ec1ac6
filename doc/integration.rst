Llucmajor-SLC integration notes
===============================

The ``slc`` block is delivered as one flat hard macro for the chip's top
level. This page lists what the chip needs to know to place, power, clock and
constrain it. The outline is fixed since RTL freeze; the figures of the
routed block are in runs/runs.rst.

``make views`` writes the hand-off views to ``build/flow/views``:

===================  ========================================================
File                 Content
===================  ========================================================
``slc.gds``          layout, SRAM and cell layouts merged
``slc.lef``          abstract, pins and obstructions
``slc_slow.lib``     timing model at slow, 1.08 V, 125 C
``slc_fast.lib``     timing model at fast, 1.32 V, -40 C
``slc.v``            routed netlist
``slc.spef``         parasitics extracted with the kit's typical rules
``slc.sdc``          the ``func`` constraints as applied to the routed block
===================  ========================================================

Each timing model is written in a session with only its own corner loaded,
because with both loaded the fast model takes the slow clock-to-output times.

Outline and pins
----------------

================  ==========================================================
Item              Value
================  ==========================================================
die               2,154.60 by 1,436.40 um (3:2), fixed at RTL freeze
west edge         ``rx0`` to ``rx3`` streams, from the decimators
east edge         ``out0`` to ``out3`` streams, to the range FFT
south edge        replica stream, ``core_clk`` and ``core_rst_n`` at the
                  southwest corner, ``scan_en``, ``scan_mode``, scan chains
                  0 to 6
north edge        AHB-Lite port, ``hclk``, ``hresetn``, scan chain 7
signal layers     Metal2 to TopMetal1; nothing on TopMetal2
================  ==========================================================

Power
-----

The supply pins are the TopMetal1 straps at a pitch of 75.6 um. The chip's
TopMetal2 straps cross them and feed the block through vias at the
crossings. The IR drop limit of 3% per rail is the block's share; the
chip's own drop comes on top of it.

Clocks and resets
-----------------

``core_clk`` (7.52 ns) and ``hclk`` (10 ns) are asynchronous. The port
timing assumes the clock arrives at the block pin with the latency that the
block's own tree adds to it, so port budgets are given against the mean
clock arrival at the registers (see the constraints). ``core_rst_n`` and
``hresetn`` are asserted asynchronously and released through synchronizers
inside the block. ``hresetn`` must be released in step with ``hclk``, as
AMBA requires, because the AHB response registers leave reset with the port.

Constraints
-----------

constraints/slc_func.sdc and constraints/slc_shift.sdc hold the block's
modes. The input and output delays are the budgets of the specification:
RX 3.0 ns, replica 3.8 ns, outputs 3.4 ns, AHB-Lite 5.5 ns in and 5.0 ns out.
Every crossing between the clocks and both reset inputs are bounded by
``set_max_delay -ignore_clock_latency`` of 7.52 ns without a hold check.

Test
----

In functional mode ``scan_mode`` and ``scan_en`` must be held at 0. Eight
chains are stitched: ``scan_in[0]`` to ``scan_in[6]`` and ``scan_out[0]`` to
``scan_out[6]`` on the south edge carry the ``core_clk`` chains of 1,178 to
1,183 flops, and ``scan_in[7]`` and ``scan_out[7]`` on the north edge the
``hclk`` chain of 93 flops. Shift runs at 50 MHz with both clocks and
``scan_mode`` and ``scan_en`` high; the reset synchronizers are then bypassed
from the reset ports and the SRAM enables are held low.
