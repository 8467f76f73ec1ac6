Llucmajor-SLC integration notes
===============================

The ``slc`` block is delivered as one flat hard macro for the chip's top
level, built at ``LANES`` = 2 (16 cycles a sample set, 72,000 logic cells and
six SRAM macros). This page gives what the chip needs to place, power, clock
and constrain it. Figures come from run r18 on commit 68ff605 (release 1.6).

Views
-----

``make views`` writes the hand-off views to ``build/flow/views`` from the
final database, and ``make power-views`` adds the power reports:

=======================  ========================================================
File                     Content
=======================  ========================================================
``slc.gds``              layout, SRAM and cell layouts merged
``slc.lef``              abstract: outline, signal pins, TopMetal1 supply straps
                         as pins, obstructions up to TopMetal1
``slc_slow.lib``         timing model at slow, 1.08 V, 125 C
``slc_fast.lib``         timing model at fast, 1.32 V, -40 C
``slc.v``                routed netlist
``slc.spef``             parasitics extracted with the kit's typical rules
``slc_func.sdc``         the ``func`` constraints as applied to the routed block
``slc_shift.sdc``        the ``shift`` constraints
``power_full.txt``       power at the typical corner, sustained workload
``power_partial.txt``    two receivers enabled, adaptation frozen
``power_idle.txt``       no valid samples, bus quiet
``readback_*.txt``       each view as read back by the tool that takes it
=======================  ========================================================

Each timing model is written in a session with only its own corner loaded,
because with both loaded the fast model takes the slow clock-to-output times.
Each is timed on the parasitics of its corner: the extraction of the final
wiring by the last ECO round, with the capacitance scaled by 1.12 at slow and
0.88 at fast, as sign-off scales it.
The models carry the block's clock insertion delay inside their arcs, so the
chip must time them with propagated clocks. Under ideal clocks the timer
takes that delay out again (an output read 0.16 ns from the clock instead of
2.5 ns). The read-back gave:

========  ======================================================================
Tool      Read back (r18)
========  ======================================================================
KLayout   top cell ``slc``, 2,154.60 x 1,436.40 um; 9,810 TopMetal1 and 69,432
          Metal5 shapes, no shape on TopMetal2
OpenROAD  LEF: 412 signal pins, ``VDD`` and ``VSS`` on TopMetal1 only
OpenSTA   slow model, 2,919,234 um2, 431 pins: ``out0_tdata`` 2.97 ns from the
          clock pin against the 4.12 ns that the 3.4 ns output budget leaves;
          ``rx0_tdata`` has 5.97 ns of slack with its 3.0 ns input budget;
          ``hrdata`` 1.97 ns against 5.0 ns; ``hwdata`` 3.83 ns of slack
OpenSTA   fast model: ``out0_tdata`` 1.25 ns, ``hrdata`` 0.75 ns
========  ======================================================================

The exact lines are in ``readback_gds.txt``, ``readback_slow.txt`` and
``readback_fast.txt``, which every ``make views`` rewrites.

Outline and pins
----------------

================  ==========================================================
Item              Value
================  ==========================================================
die               2,154.60 by 1,436.40 um (3:2), fixed at RTL freeze
west edge         ``rx0`` to ``rx3`` streams, from the decimators, on Metal3
east edge         ``out0`` to ``out3`` streams, to the range FFT, on Metal3
south edge        replica stream, ``core_clk`` and ``core_rst_n`` at the
                  southwest corner, ``scan_en``, ``scan_mode``, scan chains
                  0 to 6, on Metal2
north edge        AHB-Lite port, ``hclk``, ``hresetn``, scan chain 7, on
                  Metal2
signal layers     Metal2 to TopMetal1; nothing on TopMetal2
================  ==========================================================

Power
-----

The supply pins are the vertical TopMetal1 straps, 2.2 um wide at a pitch of
75.6 um, ``VDD`` and ``VSS`` alternating. The IR analysis assumes horizontal
chip TopMetal2 straps at the same pitch of 75.6 um over the whole block, with
a via stack at every crossing of a block strap with a chip strap of its
supply: 532 feed points for ``VDD`` and 551 for ``VSS`` (signoff/slc.power.toml,
written by flow/power_sources.tcl). The static drop limit of 3% per rail is
the block's share, and the chip's own drop adds to it. Nothing of the block
is drawn on TopMetal2, which is left free for the chip.

Clocks and resets
-----------------

``core_clk`` (7.52 ns) enters at the southwest corner and ``hclk`` (10 ns) on
the north edge; the two are asynchronous. The ``core_clk`` insertion delay
from the pin to the registers is 2.178 to 2.537 ns (mean 2.342 ns) at the
slow corner in r18, with the ECO stage's extraction, and the SRAM clock pins
see 1.411 to 1.696 ns. The chip balances its other ``core_clk`` sinks
against the mean. ``hclk`` reaches its registers after 0.755 to 0.932 ns. The port
timing assumes the clock arrives at the block pin with the latency that the
block's own tree adds to it, so port budgets are given against the mean
clock arrival at the registers (see the constraints). ``core_rst_n`` and
``hresetn`` are asserted asynchronously and released through synchronizers
inside the block. ``hresetn`` must also be released in step with ``hclk``, as
AHB-Lite requires, because the two AHB response registers leave reset with
the port. Its release has the budget of an AHB-Lite input: at the block pin
it comes at most 5.5 ns and at least 0 ns after the ``hclk`` edge, counted
like the other AHB-Lite inputs. The timing models carry that release as a
setup and a hold arc of ``hresetn`` against ``hclk``.

Each reset acts alone. ``core_rst_n`` clears the datapath, the settings, the
tap banks and the RLS state, drops stream beats and holds the outputs
invalid, while the AHB slave answers core-side transfers with ERROR.
``hresetn`` clears the AHB slave and its side of the crossing while the core
runs on; a request in flight completes or is lost as a whole. The interface
document gives the details, and the bench tests each reset in mid-traffic
with an access in the first cycle after it ends.

Constraints
-----------

constraints/slc_func.sdc and constraints/slc_shift.sdc hold the block's
modes. The input and output delays are the budgets of the specification:
RX 3.0 ns, replica 3.8 ns, outputs 3.4 ns, AHB-Lite 5.5 ns in and 5.0 ns out.
Every crossing between the clocks and the ``core_rst_n`` input are bounded by
``set_max_delay -ignore_clock_latency`` of 7.52 ns without a hold check.
``hresetn`` is timed as an AHB-Lite input, so its release meets recovery and
removal at the response registers.

Chirp sequencer
---------------

The block relies on the chirp sequencer for two timing rules of the
interface document. At least 128 ``core_clk`` cycles pass from a chirp-start
beat to the first sample beat of the new chirp, and within them the last
update's taps are written back, the next profile is loaded and the banks
swap. A sample beat from 16 cycles after the chirp-start beat is accepted
but meets the old bank and sets ``STATUS.early``. Two chirp-start beats are
at least 128 cycles apart. At ``LANES`` = 2, the build delivered, a chirp
that repeats the profile of the one before starts from the taps of its last
update; the least margin measured was 17 cycles.

Test
----

In functional mode ``scan_mode`` and ``scan_en`` must be held at 0. Eight
chains are stitched: ``scan_in[0]`` to ``scan_in[6]`` and ``scan_out[0]`` to
``scan_out[6]`` on the south edge carry the ``core_clk`` chains of 1,314 to
1,319 flops, and ``scan_in[7]`` and ``scan_out[7]`` on the north edge the
``hclk`` chain of 93 flops. Shift runs at 50 MHz with both clocks and
``scan_mode`` and ``scan_en`` high; the reset synchronizers are then bypassed
from the reset ports and the SRAM enables are held low.
