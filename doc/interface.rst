Llucmajor-SLC interface
=======================

The ``slc`` block has two clock domains. The sample streams run on ``core_clk``
(133 MHz) and the AHB-Lite settings port runs on ``hclk`` (100 MHz), which is
asynchronous to ``core_clk``. Arithmetic formats, the cancellation and the
adaptation are defined in the specification. This document gives what is seen
at the ports and registers.

Ports
-----

==================================  =====  ===  ========  =====================================
Port                                Width  Dir  Clock     Function
==================================  =====  ===  ========  =====================================
``core_clk``                        1      in             sample clock, 7.52 ns
``core_rst_n``                      1      in             ``core_clk`` domain reset, active low
``rx0_tvalid`` .. ``rx3_tvalid``    1      in   core_clk  receiver sample valid
``rx0_tdata`` .. ``rx3_tdata``      32     in   core_clk  receiver sample, I in [15:0], Q in [31:16]
``rep_tvalid``                      1      in   core_clk  replica beat valid
``rep_tdata``                       32     in   core_clk  transmit replica sample, I in [15:0], Q in [31:16]
``rep_tuser``                       3      in   core_clk  [0] chirp start, [2:1] profile ID
``out0_tvalid`` .. ``out3_tvalid``  1      out  core_clk  cancelled sample valid
``out0_tdata`` .. ``out3_tdata``    32     out  core_clk  cancelled sample, I in [15:0], Q in [31:16]
``hclk``                            1      in             bus clock, 10 ns
``hresetn``                         1      in             ``hclk`` domain reset, active low
``hsel``                            1      in   hclk      slave select
``haddr``                           16     in   hclk      byte address
``htrans``                          2      in   hclk      transfer type
``hwrite``                          1      in   hclk      write
``hsize``                           3      in   hclk      transfer size
``hready``                          1      in   hclk      previous transfer done
``hwdata``                          32     in   hclk      write data
``hrdata``                          32     out  hclk      read data
``hreadyout``                       1      out  hclk      transfer done
``hresp``                           1      out  hclk      error response
``scan_en``                         1      in             scan shift enable, 0 in functional mode
``scan_mode``                       1      in             test mode, 0 in functional mode
``scan_in``                         8      in             scan chain inputs
``scan_out``                        8      out            scan chain outputs
==================================  =====  ===  ========  =====================================

Every sample is Q1.15 two's complement. Every output is registered.

Streams
-------

All streams are AXI4-Stream with TVALID only. There is no TREADY, so the block
accepts every beat that arrives while ``core_clk`` is out of reset, and drops
the beats that its settings say to drop. The core reset is released through a
two-stage synchronizer, so beats at the first two rising edges of ``core_clk``
after ``core_rst_n`` rises are dropped, and beats are taken from the third.

A replica beat is either a sample beat (``rep_tuser[0]`` = 0) or a chirp-start
beat (``rep_tuser[0]`` = 1). A sample beat carries a replica sample in
``rep_tdata``, and ``rep_tuser[2:1]`` is ignored. A chirp-start beat carries no
sample; it ends the current chirp and names the profile of the next one in
``rep_tuser[2:1]``. ``rep_tdata`` is ignored.

A sample set is one replica sample beat and the RX beats that pair with it.
With ``LANES`` lanes the sample-set interval is T = 32 / ``LANES`` cycles
(16 at ``LANES`` = 2). The sources must keep to these rules:

* each stream carries at most one beat every T cycles;
* an RX beat pairs with the most recent replica sample beat, including one in
  the same cycle, and arrives at most T - 1 cycles after it;
* no RX beat arrives between a chirp-start beat and the next replica sample
  beat;
* the first replica sample beat after a chirp-start beat comes at least 128
  cycles after it (a beat that comes earlier, but not less than 16 cycles
  after it, is accepted, see Chirp boundary);
* two chirp-start beats are at least 128 cycles apart.

Each RX beat on an enabled channel gives exactly one beat on the output of the
same channel, at most T + 12 cycles after the RX beat (28 cycles at
``LANES`` = 2). Outputs of one channel leave in the order of their RX beats.
The outputs of different channels are independent. An RX beat on a disabled
channel is dropped and gives no output. RX beats before the first replica
sample beat after a ``core_clk`` reset are dropped.

Chirp boundary
--------------

A chirp-start beat does the following:

* the sample-set count restarts, so the next replica sample beat starts set 0;
* the delay setting written since the last chirp-start beat takes effect, and
  if it changed, the tap line is reloaded from the delay memory;
* each adaptation update that has not reached its commit point becomes late
  (specification, section Update timing), and it still commits after the
  swap;
* the taps of the named profile are loaded into the shadow bank once any tap
  commit in progress has ended, and at ``LANES`` = 4 once a late update of an
  earlier chirp-start beat has committed, and the shadow bank is copied into
  the active bank on one edge once the load is complete and the last job of
  the old chirp has left the FIR array.

The swap takes place between 34 and 120 cycles after the chirp-start beat. A
replica sample beat that comes less than 128 cycles after the chirp-start beat
is accepted and sets ``STATUS.early``. Each of its sets is cancelled with the
bank that is active when its job starts, which can be the old or the new one.
A sample beat at 128 cycles or later always meets the new bank. The tap line
reload ends within 16 cycles of the chirp-start beat. The jobs of the old
chirp that are still running or waiting then read a copy of the line taken at
the chirp-start beat, so the reload never changes their windows.

When the new chirp names the profile of the old one, it starts from the taps
of the last update of each channel. At ``LANES`` = 1 and 2 this includes a
late update, whose taps are in the active bank before the first job of its
channel in the new chirp, so they cancel set 0. At ``LANES`` = 4 the taps of
a late update are applied from set E = 32 of the new chirp up to set n + 31,
where n is the set of the next update of that channel, and sets 0 to 31 of
that channel use the taps that the load read. When the new chirp names
another profile, the taps of a late update reach only the tap memory, and the
next load of their profile reads them, even when its chirp-start beat comes
128 cycles after the one that made the update late.

An adaptation update whose RX beat is not accepted (specification, section
Adaptation) changes neither the taps, nor the matrix, nor ``UPDATES``.

Before the first chirp-start beat after a ``core_clk`` reset the active bank
holds zeros, no update is taken whatever ``CTRL`` says, and the outputs equal
the RX samples. A profile that software preloads in this time therefore
changes only through updates of chirps that start after it.

Address map
-----------

``haddr[15:0]`` is a byte address. Only aligned 32-bit transfers
(``hsize`` = 2, ``haddr[1:0]`` = 0) are accepted.

=================  ========================================================
Address            Target
=================  ========================================================
0x0000 .. 0x0013   registers
0x1000 .. 0x17FF   tap memory, 256 words of 48 bits
0x2000 .. 0x27FF   matrix memory of channel 0
0x2800 .. 0x2FFF   matrix memory of channel 1
0x3000 .. 0x37FF   matrix memory of channel 2
0x3800 .. 0x3FFF   matrix memory of channel 3
=================  ========================================================

Within a memory region, ``haddr[10:3]`` is the word and ``haddr[2]`` selects
the half: 0 for I (word bits [23:0]) and 1 for Q (word bits [47:24]). A read
returns the half sign-extended to 32 bits. A write uses ``hwdata[23:0]``.

A memory write of I goes to a write buffer and changes no memory. A write
of Q writes the word that it addresses with Q from ``hwdata`` and I from the
write buffer, in one memory write. Software therefore writes I and then Q of
each word.

A memory read of I reads the whole word, returns I, and latches Q in a read
buffer. A read of Q returns the read buffer if the last read of I addressed
the same word of the same memory, and otherwise reads the word. Software that
reads I and then Q of a word gets both halves of one stored value, even when
an update rewrites the word between the two reads.

The memory layouts are:

=============  ===========================================  =============
Memory         Word address                                 Content
=============  ===========================================  =============
tap            profile x 32 + channel x 8 + tap (0 .. 127)  Q2.22 tap
matrix c       profile x 64 + entry (entry 0 .. 35)         Q4.20 entry
=============  ===========================================  =============

Words 128 to 255 of the tap memory and entries 36 to 63 of each matrix profile
are not used by the block and can be read and written freely. Memory contents
are not cleared by reset, so software must preload every profile it uses.
The diagonal entries of a matrix must be preloaded below 4.0 (0x400000 in the
I half), because an update that reads a larger or negative one restarts the
matrix (specification, section Adaptation).

Registers
---------

===========  =======  ===========  ============================================
Address      Name     Access       Fields
===========  =======  ===========  ============================================
0x0000       ID       read-only    [31:16] 0x05C1, [15:8] version 0x01,
                                   [7:0] ``LANES``
0x0004       CTRL     read/write   [3:0] channel enable, [7:4] adaptation
                                   enable, [11:8] forgetting shift m
0x0008       DELAY    read/write   [7:0] replica delay D in samples
0x000C       STATUS   see fields   [0] early (write 1 to clear; an early beat
                                   in the cycle of the clear leaves it set),
                                   [1] in chirp (read-only), [5:4] profile of
                                   the current chirp (read-only)
0x0010       UPDATES  read-only    [15:0] committed updates,
                                   [31:16] restarted updates
===========  =======  ===========  ============================================

Unlisted bits read as zero and ignore writes. Every register resets to zero
with ``core_rst_n``, except ID. The counters in UPDATES wrap. Every update
counts as committed, late ones when they commit. An update that found its
matrix out of range and restarted it (specification, section Adaptation)
counts as committed and as restarted.

A register read returns the last value written. Writes of CTRL take effect at
the next replica sample beat, so every set runs with one setting throughout,
and the RX beats of a set are judged by the channel enables of that set. A
write of DELAY takes effect at the next chirp-start beat.

Bus responses
-------------

The slave inserts wait states with ``hreadyout`` low and answers with OKAY or
with the two-cycle ERROR response. A transfer gets ERROR when:

* it is not an aligned 32-bit transfer;
* its address is outside the map, or it writes ID or UPDATES;
* ``core_clk`` is in reset at any time during it, except that a transfer
  whose response is registered within two ``hclk`` cycles after
  ``core_rst_n`` falls can still end OKAY, because the core side has then
  already carried it out and the ``hclk`` side learns of the reset only
  through a synchronizer;
* the request handshake has not yet returned to idle on both sides after a
  reset of either domain.

Errors of the first two kinds are decided in the ``hclk`` domain and change
nothing. A transfer that gets ERROR because of a reset may or may not have
taken effect. Every other transfer crosses to ``core_clk``. A memory transfer
then waits for its memory, which the block leaves to the bus at least one
cycle in every 16 ``core_clk`` cycles, so the wait from the crossing to the
memory access is at most 16 ``core_clk`` cycles. Every transfer completes
within 40 ``hclk`` cycles of its address phase.

An update of channel c and profile p reads each matrix entry 0 to 35 of
profile p in matrix memory c once in its u step, and each of its eight taps
(tap words p x 32 + c x 8 + i) once in its tap prefetch. A write of Q to one
of these words lands as any other write, and the result is that of the write
and the update in one order. If the write lands before the update's read of
the word, the update works on the written value. If it lands after that
read, the update works on the value that it read, and its commit leaves the
word as written. In both cases the taps that the update applies to channel c
are its own new taps. The read-modify-write of the matrix commit reads each
entry again, which does not change the result. The same holds for an update
that restarts its matrix and for a late update. An update that is abandoned
or discarded by a reset writes nothing.

Where the bus and the block meet on one memory word in any other way, the
order is free. A read of a word of an update in flight returns the old or
the new value, and a write of tap words of the next profile between the
chirp-start beat and the swap can land before or after the profile load
reads them. Software writes a profile before it is used, or with adaptation
disabled, and waits for the count of the late updates or for the next
chirp-start beat before it writes the profile of the chirp that has just
ended.

Resets
------

``core_rst_n`` and ``hresetn`` are asserted asynchronously and released
through two-stage synchronizers in their own domains. ``hresetn`` must also
be released in step with ``hclk``, as AHB-Lite requires, because the two
response registers of the slave (``hreadyout`` and ``hresp``) take it
straight from the port. They therefore answer a transfer in the first
cycles after the release, while the rest of the slave is still held by the
synchronizer. In ``scan_mode`` the synchronizers are bypassed, and the ports
reset the flops directly.

The registers that drive the enable, write, address and data pins of the
memories are the exception. They have no asynchronous reset, and those that
need a value after reset are cleared by the synchronized ``core_rst_n`` at
``core_clk`` edges. Each memory wrapper also holds its enable low from the
first ``core_clk`` edge at which it sees the synchronized reset until the
edge after the release. The memory pins therefore change only at clock
edges, also when ``core_rst_n`` falls.

A reset of ``core_clk`` alone clears the datapath, the settings, both tap
banks, the tap line and the adaptation state. Stream beats during it are
dropped and the outputs stay low. The memories keep their contents. An
access that a memory's pins already hold when the reset falls is completed
at the next ``core_clk`` edge, and no other access starts until the release.
The tap and matrix words that can change are those of an update that is
writing (specification, section Update timing) and the word of a bus write
that the reset cuts, which can land although the write gets ERROR. The read
buffer is emptied, so the next read of Q reads the memory, and the write
buffer keeps the last I written. A bus transfer that overlaps the reset gets
ERROR, apart from the two-cycle window given under Bus responses. After its
release, core-side transfers get ERROR until the ``hclk`` side has seen the
core side running. After a reset of at least four ``hclk`` cycles, the core
side runs again five ``core_clk`` cycles after the release, or six when the
release misses the setup time of the first edge. Transfers whose address
phase comes more than three and at most five ``hclk`` cycles after that get
OKAY again, so at the rated clocks the window ends within ten ``hclk`` cycles
of the release.

A reset of ``hclk`` alone clears the AHB slave and its side of the handshake,
and the core runs on. A request that the core side had already taken completes
once, and its acknowledge is never taken as the answer to a later request. A
request that the core side had not yet seen is either carried out once, with
its own address, data and direction, or lost. The held address, data and
direction are not reset and stay unchanged from the request until the
``hclk`` side opens again, which it does only once the core side is idle.
The read and write buffers are left as they were, apart from the effect of a
request that the core side had already taken, which still completes.
During reset ``hreadyout`` is 1 and ``hresp`` is 0. Core-side transfers whose
address phase falls on the first six rising edges of ``hclk`` after the
release get ERROR, and so do later ones until the core side is idle.

Scan
----

In functional mode ``scan_mode`` and ``scan_en`` are held at 0. In shift mode
both are 1 and both clocks run at 50 MHz. ``scan_en`` opens every clock gate.
``scan_mode`` holds the memory enables low and bypasses the reset
synchronizers. There are eight chains: chains 0 to 6 hold the ``core_clk``
flops and chain 7 the ``hclk`` flops.
