Llucmajor-SLC design review
===========================

The plan was reviewed against the requirements and the locked limits before
any design work, by working concrete cases through it. Each finding below has
its failing case, its severity, the fix that is now part of the specification
(or the reason for none), and the test or run that covers it. Bench runs are
named by their plusarg.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - At ``LANES`` = 4 an update has 128 cycles, but 36 matrix reads, the
       reciprocal and 72 matrix accesses in series already take 138, so
       snapshots pile up. A second multiplier would also break the single
       time-shared MAC of the requirements.
     - serious
     - One complex MAC at every ``LANES``, real products two to a cycle
       (about 108 MAC cycles), and consecutive updates overlapped on their
       own matrix memories. A fixed commit point (192 cycles after the RX
       beat) and application delay (E = 8 x ``LANES`` sets) keep the outputs
       exact whatever the schedule.
     - ``workload`` at ``LANES`` = 4 with all channels adapting, against the
       model; RTL assertions that the taps are ready at the commit point and
       that no snapshot finds the engine unable to take it
   * - R2
     - Swapping the banks on the edge that accepts the first sample of the new
       chirp needs a select from ``rep_tvalid`` to 1,024 flops in 3.4 ns, or
       swaps one edge late so that channel 0 starts on the old profile.
     - serious
     - The swap happens inside the gap once the load is done and the old
       chirp's jobs have drained, both internal events, through registered
       select copies. An early sample sets ``STATUS.early``.
     - ``chirp``: first replica sample and all RX beats in one cycle, first
       sample at exactly 128 cycles, an early sample
   * - R3
     - With all RX beats at replica +13 of 16, the jobs of channels 1 to 3
       start after the next replica beat has shifted the tap line and use a
       window one sample off.
     - serious
     - Each job carries its set tag and reads the nine-entry line at offset
       0 or 1. A job starts at most T - 1 + 12 cycles after its replica beat,
       so it sees one shift at most.
     - ``rxphase``: RX beats at replica +0 and +13 to +15
   * - R4
     - A chirp start one cycle into a tap commit ran tap commit, matrix
       commit and load in series, 139 cycles against the guaranteed 128.
     - serious
     - Updates that have not reached their commit point do not hold up the
       load (they commit after the swap, see R16), and the load starts when
       the tap commit ends without waiting for the matrix commit, which uses
       other memories. Worst case about 60 cycles.
     - ``chirp``: chirp-start beats before, at and after the commit point,
       repeated profile, first sample at 128 cycles
   * - R5
     - A matrix write waits behind an update, ``hresetn`` pulses, and a read
       in the first cycle after release raises the request again. The old
       write's acknowledge is taken as the read's answer.
     - serious
     - The core side copies the request when it takes it, the ``hclk`` side
       keeps its held request data through reset, and core-side transfers
       get ERROR after a reset of either domain until the handshake is idle
       on both sides.
     - ``resets``: ``hresetn`` during a held-off matrix write and during the
       acknowledge phase, then a read and a write in the first cycles after
       release
   * - R6
     - Channel 3 is disabled at set 40 with its adaptation left on. The
       update at set 63 runs on a stale error, corrupts the tap memory and P,
       and toggles the engine's operands for a disabled channel.
     - moderate
     - A snapshot needs the channel enabled, its adaptation enabled and the
       RX beat of that set accepted. Otherwise the slot is skipped with the
       operands held.
     - ``settings``: the disable sequence, then tap and matrix readback; RTL
       assertion on the multiplier operands
   * - R7
     - The delay changes from 3 to 10 at a chirp start, and the tap line,
       which takes one sample a set, uses the old window for eight sets. A
       full refill at D = 255 also needs samples older than the memory holds.
     - moderate
     - On a change of D the tap line is reloaded from the delay memory in the
       gap, and samples older than 256 read as zero.
     - ``settings``: D changes 3 to 10, 0 to 255 and 255 to 1, and D = 0, 1,
       255
   * - R8
     - The handoff's 32 reads and the matrix commit's 72 accesses take
       priority over the bus, so a bus access can wait 32 cycles or more.
     - moderate
     - One cycle in every 16 is a bus slot on every memory.
     - RTL assertion (bus wait at most 16 cycles) in every run; ``bus`` and
       ``chirp`` with reads across chirp boundaries
   * - R9
     - A 48-bit readback takes two transfers about 100 ns apart, and an
       update between them gives the old I with the new Q.
     - moderate
     - The read of I latches the whole word and the read of Q returns the
       latched half.
     - ``bus``: background readback during adaptation, each pair checked
       against the values that the model committed
   * - R10
     - The locked ``cells`` figure lets synthesis reach 1.5 times its value,
       which was judged too kind.
     - serious, no change
     - The synthesis settings alone move the count by half, so a tight
       locked bar would stop a correct design. The size is held at the first
       synthesis, where ``LANES`` is chosen to come nearest 32,000 cells.
     - first synthesis, cell count by unit in the run records
   * - R11
     - The limits have no bound on clock latency or skew.
     - moderate, no change
     - The sign-off figures are the mean arrival and spread of the
       registers, while the targets are the largest insertion delay and the
       skew over every register. The project's own script measures those on
       the routed design at the slow corner.
     - insertion-delay and skew script, seen to fail once on a tree built
       with a long trunk
   * - R12
     - A bus write raises its request, the first core-side synchronizer
       stage takes it, and ``hresetn`` falls. If the reset cleared the held
       address and data, the core would copy zeros and write a word nobody
       addressed.
     - serious, no change
     - Already covered by the fix of R5: the held address, data and
       direction have no reset and cannot change while the request is up or
       the ``hclk`` side is closed, and that side reopens only once the core
       side is idle. An assertion now checks that they hold still.
     - ``resets``: ``hresetn`` swept across the data phase of register and
       memory writes, with guard words; assertion ``held_request_still``
   * - R13
     - All RX beats of the last set come T - 1 cycles after its replica beat
       and the chirp-start beat follows at once with a new D. The reload
       rewrites the tap line while the jobs of that set still run.
     - serious, no change
     - Already handled: jobs of the old chirp read a copy of the line taken
       at the chirp-start beat. The interface now states that the first
       sample beat comes at least 16 cycles after the chirp-start beat, which
       the reload needs at ``LANES`` = 4.
     - ``reload`` at every ``LANES``; assertions ``held_line_outlived`` and
       ``sample_after_reload``
   * - R14
     - After a ``core_clk`` reset in mid-chirp, software preloads a profile
       and enables adaptation before any chirp start. An update on zero
       active taps would add the whole spillover to the stored taps.
     - serious, no change
     - Already handled: no snapshot is taken before the first chirp-start
       beat after the reset, and set 15 of a chirp comes at least 16 T cycles
       after its chirp-start beat, after the swap.
     - ``preload``; assertion ``snapshot_set_late``
   * - R15
     - With a steady tone, P grows by 1 + 2^-m per update in the directions
       the replica does not excite. The diagonal saturates, x^H P x turns
       negative and the taps run to the rails: the model diverges after
       about 600 updates from P = I at m = 8 and 40 at m = 4.
     - serious
     - An update that reads a diagonal entry outside [0, 4) or finds alpha
       negative keeps the taps and writes P = I. A matrix that passes the
       check cannot saturate. ``UPDATES[31:16]`` counts the restarts.
     - ``tone``, and the steady-tone self-check of the model; assertion
       ``diagonal_bounded``
   * - R16
     - Chirps of 64 sets with a repeated profile. Channel 3 snapshots at the
       last set, the chirp-start beat comes T later, and the update was
       discarded, so channel 3 never adapted. The requirement asks that the
       next chirp start from that update's taps.
     - serious, partly open
     - No update is discarded. An update that a chirp start overtakes
       commits after the swap, and its taps reach the next chirp of its
       profile at set E. Starting from them at set 0 needs u to begin at the
       replica beat of the snapshot set (enough at ``LANES`` = 1 and 2), and
       is out of reach of the one multiplier at ``LANES`` = 4.
     - ``boundary`` at every ``LANES``; assertion ``late_before_load``
   * - R17
     - ``hresetn`` falls while a write waits for the core with its request
       up and the next transfer waits in its address phase. In the r08
       netlist at the slow corner the port sets ``hreadyout`` after 0.26 ns,
       but the synchronized reset clears ``h_open`` and ``h_req`` only after
       1.19 ns. An ``hclk`` edge in between accepts the waiting transfer and
       loads its address into the held request that the core side may still
       be copying, so the write could land at the wrong address.
     - serious
     - ``h_start`` also needs ``h_req`` low. Outside this window ``h_req`` is
       always low while ``hreadyout`` is high, so normal transfers are
       unchanged. Register simulation cannot show the window, because both
       resets act at once there.
     - ``make unit-test``: ``hresetn`` falls 0.1 to 2.0 ns before an edge
       with the synchronized reset 1.0 ns late; it failed at 10 of 20 points
       before the fix. Assertion ``held_request_still``
