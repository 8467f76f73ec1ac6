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
     - serious, open at ``LANES`` = 4
     - No update is discarded. At ``LANES`` = 1 and 2 an update starts u at
       the replica beat of its set and the error joins later. A late update
       commits as soon as its taps are ready and the swap has landed, and its
       taps are copied into the active bank before the first job of its
       channel in a set that is not early, so the new chirp starts from them
       at set 0. At ``LANES`` = 4 the one multiplier is about 91% busy, the
       old schedule stays and the taps arrive at set E (listed as open).
     - ``boundary`` at every ``LANES``, failing at 4; assertions
       ``late_before_load`` and ``late_before_job``
   * - R17
     - At ``LANES`` = 2 the matrix commit of the update before starts at its
       commit point, up to 64 cycles before the replica beat of the next
       snapshot set, and runs on for up to 70 cycles after it. With u started
       at that beat it takes multiplier cycles and rows from u, so the late
       taps would reach the active bank after set 0 of the next chirp.
     - serious
     - At ``LANES`` = 1 and 2 the matrix commit is queued as soon as the taps
       are ready, before the commit point, so it ends before the next update
       starts. The tap commit keeps its commit point. Giving u priority over
       the matrix commit was not taken, because both share the one bank of
       u and k at these ``LANES`` and a second bank would add about 1,100
       flops to a frozen outline. Measured margin 17 cycles at ``LANES`` = 2
       and 33 at 1.
     - ``boundary`` at ``LANES`` = 1 and 2 with every chirp-start beat T after
       the last replica beat; assertion ``late_before_job``, seen to fire on
       a copy of the RTL whose late updates wait for their commit point
   * - R18
     - Sample beats of a new chirp from 16 cycles after its chirp-start beat,
       with a late update of the same profile. Copying its taps into the
       active bank as soon as they are ready gives the early sets a third
       candidate bank, which the expected outputs cannot hold, and a check
       on the first job of the channel fires on a stream that the interface
       accepts.
     - moderate
     - Each job slot records whether its set is early, and the copy of a
       late update waits for the first job of a set that is not early. Early
       sets keep the old or the loaded bank, and the assertion judges only
       jobs of sets that are not early.
     - ``boundary`` at ``LANES`` = 1 and 2, whose last chirp takes its first
       sample 32 cycles after its chirp-start beat and follows a chirp of the
       same profile that ends on the snapshot of channel 3. It fails at
       ``LANES`` = 2 on a copy whose late copy ignores the early flag (out3
       differs in that chirp). Assertion ``late_before_job`` in every run
   * - R19
     - The unit interface gave a late update the apply set E and carried the
       stamp of the RX beat with the window, so the change built from it
       would still apply the taps at set E, and the commit point would need
       the RX beat before it is known.
     - moderate
     - The snapshot is split into ``snap_start`` at the replica beat and the
       join of error, stamp and late flag on ``snap_valid``. A late update
       at ``LANES`` = 1 and 2 passes ``rls_apply_now`` to the handoff, which
       then copies without the set compare. The specification and the
       interface document state the new rules for ``LANES`` = 1 and 2 and
       keep the old ones for 4.
     - ``boundary`` and ``rxphase`` at ``LANES`` = 1 and 2; assertions
       ``error_joins_start`` and ``snapshot_started``
   * - R20
     - A channel is disabled from set n + 1 to beyond set n + E + 127 after
       an update that is not late. Its next job gives a set distance of 128
       or more, so the copy waits another 128 sets while the model applies
       the taps from set n + E.
     - moderate
     - The copy of a late update needs no set compare. For an update that is
       not late the handoff marks the replica beat of set n + E for the
       channel, and each job slot records when it is filled whether the mark
       was set, so the copy is due at the first job of a later set however
       long the channel was disabled.
     - ``settings``: channel 0 disabled from the set after its update to 135
       sets past n + E, seen to fail on the RTL before the fix; assertion
       ``target_slot_due``
   * - R21
     - ``core_rst_n`` falls after four of the eight tap words of a commit, or
       during a matrix commit. The memories keep what was written, while the
       specification said that the update is discarded.
     - minor
     - The specification now states that the tap and matrix words of that
       channel and profile are undefined after such a reset until software
       writes them again. At ``LANES`` = 1 and 2 this also covers the matrix
       commit that now runs before the commit point.
     - ``corereset`` at every ``LANES``: ``core_rst_n`` after four tap words
       of a commit and in a matrix commit, both in running traffic with
       adaptation on, then the undefined words rewritten, an access in the
       first ``hclk`` cycle after the release, and every output and the
       profile read back against the model
   * - R22
     - Software writes a tap word of the profile of the chirp that has just
       ended while its late update is still in flight, and the update either
       builds on the written value or overwrites it.
     - minor
     - The interface lists this case as order free and tells software to wait
       for the count of the late updates, or for the next chirp-start beat.
       A write that comes after the update's tap prefetch is held until its
       tap commit has ended (R26), so the second outcome keeps the written
       value.
     - ``latewrite`` at every ``LANES``: Q of a tap word written just after
       the chirp-start beat, read back as one of the two outcomes, and the
       next chirp of the profile checked against the model for that outcome.
       The RTL gives the update on the written value, and the other outcome
       is accepted only as the model computes it
   * - R23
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
   * - R24
     - The clock gates added for idle power (commit eef6229) were reviewed
       the same way. The write gate of the tap banks' shadow port takes the
       OR of two registered valids, one of them from the RLS engine, and the
       specification's rule that each enable comes from one register, with
       its one exception for the stream sample registers, did not cover it.
       The timing budget table still gave every gate enable as a registered
       copy.
     - minor
     - The two valids never come in the same cycle (assertion
       ``single_writer``) and the gate opens exactly when the old register
       enable did, so the function is unchanged. The specification now names
       both exceptions and gives their setup slack.
     - bench runs at ``LANES`` 1, 2 and 4 on eef6229; setup and hold of the
       six new gate enables in the sign-off timing of r12
   * - R25
     - The control gate of the RLS engine and the padding below the gates
       were read the same way, by a reviewer outside the change, through
       an abort in each k state, a snapshot strobe in the first cycle after
       the gate closes, a chirp start while the engine is idle, a core reset
       in mid-update, scan shift, two banks at ``LANES`` = 4, and setup and
       hold of the enables against the earlier gate clock. No case failed.
       An abort in the sum step fits the 10-cycle hold with no cycle to
       spare, and a gate whose name holds a bracket, such as the FIR lane
       gates, keeps its padding ahead because the stage search matches
       names as patterns (16 gates in r13).
     - minor
     - None for function. The hold is exact and any later change to the
       reciprocal's timing would trip the assertion. The bracket case lost
       only power, and the stage search now compares names exactly (commit
       3856e1a). The same commit found that the step read the enable's
       slack in ns as if in seconds, so the 0.6 ns kept had never bound; the
       slack is now read in ns.
     - assertion ``control_closed`` in every RTL run, seen to fire in 9 runs
       with ``snap_start`` left out of the enable; sign-off timing of r13;
       ``make unit-test`` abandons an update at each of 3,320 points, and
       fails at the 32 sum-step points with the hold cut to 9 cycles; it
       also sends each snapshot strobe from two cycles before the gate
       closes to three after (384 points at ``LANES`` = 2, 96 at 4), and
       fails with that strobe left out of the enable; assertion
       ``start_apart_from_abandon`` for an abort with ``snap_start``; the
       padding step's stages and enable slack in the clock tree stage of
       r15
   * - R26
     - At ``LANES`` = 2 channel 1 adapts alone with m = 10, and software
       writes I and then Q of entry 13 of its matrix (P(1, 6)) so that the Q
       write reaches the memory 26 cycles after the replica beat of the
       snapshot set. The engine reads the entry for row 1 of u before the
       write, for row 6 after it, and once more in the read-modify-write of
       the matrix commit, which then overwrites the written value. The taps
       and the matrix differ by a few LSB from both orders. A tap write
       between the tap prefetch and the tap commit is lost in the same way.
     - moderate
     - The u step reads every entry once and keeps the entries right of the
       diagonal in a pair buffer of 16 words until their conjugate use, and
       the prefetch reads every tap once. A write that lands after that read
       sets a skip flag of the word, and the commit leaves the word as the
       bus wrote it, so the update comes first. A write before the read is
       read by the update. No write is held (R33).
     - ``heldwrite`` at every ``LANES``: a raced write of entry 35 checked
       for the order read back, entry 34 after the u step and tap 0 after
       the prefetch checked as update first, every output and the channel's
       taps and matrix read back against the model; a copy of the RTL whose
       commits ignore the skip flags fails it
   * - R27
     - At ``LANES`` = 4 channel 0 ends a chirp on a late update of the
       profile of the next chirp, and the update of set 15 of that chirp
       commits before channel 0 has a job in set E or later, because the
       stream pauses or the channel has no beats. The handoff held one
       shadow segment and one pending copy per channel, so the new taps
       overwrote the late ones word by word and re-armed the copy. A job in
       the commit took a mix of both, a later job took the new taps seven
       sets early, and the late taps were lost.
     - serious
     - Channels 0 and 1, whose next snapshots come before set E, keep the
       taps of a late update in a late segment with its own pending copy.
       The copy lands before the first job in set E or later, and when the
       shadow copy is due at the same job the newer taps win. The model
       applies the taps of two waiting updates in the same way.
     - ``latetaps`` at ``LANES`` = 4, which failed at set 32 of its second
       chirp before the fix
   * - R28
     - At ``LANES`` = 4 a chirp-start beat comes 128 cycles after the one
       that made an update late, before that update's commit point. The
       update waited for its commit point and wrote the tap memory after the
       load of that beat, so the next chirp of its profile started from the
       taps before it, and no assertion saw it.
     - serious
     - A late update commits as soon as its taps are ready and the swap has
       landed, at every ``LANES``. One that is still live at the next
       chirp-start beat is held. The engine may then read and commit its
       taps in that swap window, and the load waits for it. The model commits such an
       update before the load. Assertion ``late_before_load`` in the handoff
       now checks that no load read meets a held late update.
     - ``lateload`` at ``LANES`` = 4, which failed at set 0 of its third
       chirp before the fix; assertion ``late_before_load``, seen to fire in
       that run on a copy of the earlier RTL with the assertion added, and
       assertion ``held_taps_ready``
   * - R29
     - At ``LANES`` = 4 the first sample beat of a chirp comes 37 cycles
       after the chirp-start beat that made channel 0 late. The snapshot of
       set 15 then comes 165 cycles after the late one, and its u step waited
       for the whole matrix commit of the late update on the same memory, so
       its taps were not ready at its commit point. The abort dropped that
       update and the one of channel 1 in the other bank.
     - serious
     - A matrix commit pauses while the other bank reads another profile of
       the same memory for u, and u waits only until the operations in flight
       have written back. The late update also commits as soon as its taps
       are ready (R28). On the profile of the late update, R34.
     - ``earlychirp`` at ``LANES`` = 4, in which assertion
       ``commit_taps_ready`` fired before the fix
   * - R30
     - At ``LANES`` = 2 ``core_rst_n`` falls a few hundred ps before the
       edge at which channel c writes a matrix word of profile 3. The
       synchronized reset cleared the engine's memory port registers at
       once, and as each enable fell the profile store switched that
       macro's address, write and data to the bus side inside the macro's
       setup window, so the write could land on another word. A profile
       load could turn into a write of the last bus data in the same way.
     - serious
     - No register in front of a macro's enable, write, address or data pin
       has an asynchronous reset. Strobes are cleared by the synchronized
       reset at clock edges, and each memory wrapper holds its enable low
       from the first edge at which a clocked copy of the reset is set, so
       the access that the pins hold ends whole and none starts after it.
     - own check ``check-macro-pins`` on the synthesized netlist, which
       listed 99 registers before the fix and misses on a netlist with one
       strobe back on the reset; ``corereset`` at every ``LANES``
   * - R31
     - ``hresetn`` is released late in an ``hclk`` cycle. The response
       registers, which take the port directly, miss recovery at the
       intended edge and stay in reset one more cycle, so the first transfer
       gets a zero-wait OKAY while ``h_open`` is still low and nothing is
       carried out. The constraints bounded ``hresetn`` only by a maximum
       delay from the port, with no hold check.
     - moderate
     - ``hresetn`` is constrained as an AHB-Lite input (5.5 ns, released in
       step with ``hclk`` as AHB-Lite requires), so recovery and removal are
       timed at the two registers, and the integration notes give the chip
       that budget.
     - own check ``check-reset-release``, which missed 8 untimed releases
       with the earlier constraints; sign-off timing, recovery and removal
   * - R32
     - The hand-off Liberty models were both timed on the typical extraction
       of the final database, while sign-off scales the capacitance by 1.12
       at slow and 0.88 at fast. Chip timing with the slow model was
       optimistic for setup and with the fast model for hold.
     - moderate
     - Each model is written in its own session on its own corner's
       parasitics, the last ECO round's extraction scaled as sign-off scales
       it.
     - ``make views`` and its read-back in the release run
   * - R33
     - The fix of R26 as first made held a write of Q to a word of an update
       in flight until the update had written the word back. At
       ``LANES`` = 2, with channel 2 adapting and the Q write of entry 33
       three cycles after the replica beat of its snapshot set, ``hreadyout``
       stayed low for 159 ``hclk`` cycles (up to 233, and 522 at
       ``LANES`` = 4), against 40 for every transfer, and no other master
       reached the bus for up to 2.3 us.
     - moderate
     - The fix of R26 as it stands: no write is held, and the order comes
       from the read-once u step and the skip flags of the commits. Every
       transfer completes within 40 ``hclk`` cycles again.
     - the bench's 40-cycle bound on every transfer, which ``heldwrite``
       failed on the RTL with the holds at every ``LANES`` (161, 49 and 44
       ``hclk`` cycles at ``LANES`` = 2); assertion ``bus_wait_bound``
   * - R34
     - At ``LANES`` = 4 a chirp of profile p ends on the snapshot of channel
       0 at set 79, the chirp-start beat of profile p comes 9 cycles after
       its RX beat t, and the first sample beat 31 cycles later. The update
       of set 15 must read the matrix that the late update writes, so its u
       step waited for that matrix commit, and its taps were not ready at
       its commit point t + 352. With the assertion off, channel 0 was
       cancelled from set 47 with taps of neither order.
     - serious
     - u follows the late matrix commit entry by entry and takes each P'
       value from a forwarding window of 16 words as the commit writes it,
       and the tap operations of a late update that is not held yield the
       multiplier to the matrix commit. ``LANES`` 1 and 2 are unchanged.
     - ``earlysame`` at ``LANES`` = 4, four early chirps on the profile of
       the late update, which fired ``commit_taps_ready`` before the fix,
       without the window and without the yield; assertion
       ``forward_matches``
   * - R35
     - At ``LANES`` = 2 a chirp ends on the snapshot of channel 0 at set 79,
       whose RX beat comes in cycle t, and the chirp-start beat comes at
       t + 76. The tap prefetch of the late update waits for the swap, its
       matrix commit starts later, and its last matrix word is written at
       t + 248, after the bound of t + 240 that the specification gave and
       that ``matrix_commit_ends`` checked. Outputs and memories were right.
     - minor
     - The bound is t + 240 or 135 cycles after the swap, whichever is
       later, derived from the prefetch, tap and matrix commit lengths; the
       120-cycle swap bound puts it at the chirp-start beat plus 255, before
       the next update can start. The assertion checks that bound.
     - ``latefetch`` at ``LANES`` 1 and 2, which fired the old assertion at
       t + 248 and t + 244, over every bus-slot phase; the assertion fired
       with the swap bound at 132
   * - R36
     - At ``LANES`` = 4 a chirp of profile 2 ends on the snapshot of channel
       0 at set 79, whose RX beat comes in cycle t, and two early chirps of
       profile 2 follow, each with its chirp-start beat T after the late RX
       beat and its first sample beat 16 and then 17 cycles later. In the
       second, software writes Q of matrix entry 20 of channel 0 and profile
       2 after the late update has read it, and the write lands at t + 170,
       before the late matrix commit starts. The update of set 15 follows
       that commit, reads entry 20 from memory at t + 251, and
       ``commit_taps_ready`` fires at its commit point t + 337. Without the
       write the margin was 1 cycle. A probe sweep of such chirps with no
       bus write fired the assertion in 19 of 512 sequences, where a bus slot
       had moved the commit's issues onto the parity of its writes and a late
       matrix commit took 106 cycles.
     - serious
     - The forwarding window takes a word that the commit leaves to a bus
       write from the commit's read, when the write landed before it, and
       from the write data otherwise, so a bus write costs u no memory
       cycle. At ``LANES`` = 4 the matrix commit issues only on the parity
       of its first issue. ``LANES`` 1 and 2 are unchanged.
     - ``earlywrite``, ``earlyfollow`` and ``earlyskip`` at ``LANES`` = 4.
       All three fire ``commit_taps_ready`` on the RTL before the fix.
       ``earlyfollow`` and ``earlyskip`` also fire it with the window change
       alone and with the parity change alone, ``earlyfollow`` without the
       write data path and ``earlyskip`` without the commit-read path
