Reference model and test vectors
================================

The reference model of ``slc`` is a Python program in ``model/`` that uses the
standard library only. It takes the stimulus of a run cycle by cycle, as the
ports see it, and computes each sample set and each adaptation update with
Python integers, following the specification (sections Notation,
Cancellation, Adaptation, Update timing and Chirp boundary) and the interface
document. The narrowing operations rnd, satN and L are written once in
``model/arith.py`` and every step of the update calls them.

``make vectors`` writes the test vectors of every run into ``tests/cases/``
and prints the output power of each workload chirp. ``make model-test`` runs
the self-check of the model, and ``make tone-test`` the steady-tone check of
the adaptation. Each takes a few seconds at most, and the seeds are fixed, so
the vectors are reproduced bit for bit.

Model
-----

===========================  ==================================================
File                         Content
===========================  ==================================================
``model/arith.py``           narrowing, tap conversion, cancellation, update
``model/block.py``           cycle model of the block, bus targets, history
``model/stimulus.py``        stimulus builder, replica and spillover source
``model/runs.py``            the runs
``model/vectors.py``         writes every run, prints the convergence
``model/replay.py``          recomputes a run from its ``stim.txt``
``model/test_model.py``      self-check
``model/test_tone.py``       steady-tone check of the adaptation
``model/vectors.mk``         targets ``vectors``, ``model-test`` and
                             ``tone-test``
===========================  ==================================================

The builder feeds each stimulus line to the model as it writes it, so the
expected value of an ``R`` line is the model state at that point of the
stimulus. ``model/replay.py`` parses ``stim.txt`` alone and must reproduce
``expect.txt``, ``history.txt`` and every ``R`` value. The self-check replays
every committed run, so vectors that no longer match the model fail it.

Some checks take their expected value from a requirement instead of the
model, because a model that follows the design can share its faults. These
are the ``UPDATES`` count and the tap and matrix readback of the boundary runs,
the outputs at the start of their chirps, and the power and matrix bounds of
the tone run. Where the model disagrees, the generator writes a line
``# model gives`` with the model's own line before the check, ``make
vectors`` prints the number of such checks, and the replay compares the
model's line. The bench reads only the requirement, so such a check fails
until the design meets it.

The model keeps this state:

* the replica sample count k, the samples, the tap line and the delay in
  effect, with the reload on a change of D at a chirp-start beat;
* the registers, with CTRL taken over at each replica sample beat and DELAY at
  each chirp-start beat;
* the chirp state, the profile, the set count n and the settings of the
  current set;
* the active bank of each channel (Q2.14) and the bank before the last
  chirp-start beat;
* the tap memory and the four matrix memories as pairs of 24-bit integers,
  with an unwritten word marked unknown;
* the updates in flight with their commit cycle, the committed taps waiting
  for set n + E, and the ``UPDATES`` counters.

Within one cycle the model first commits the updates whose commit cycle has
come, then takes the replica beat, then the RX beats in channel order. An
update whose commit cycle equals the cycle of a chirp-start beat therefore
commits, and the profile load of that beat reads its taps.

Interpretations
---------------

The model settles the following points, on which the RTL must agree.

#. ``STATUS.in_chirp`` is set by the first chirp-start beat after reset and
   stays set, since no event ends a chirp other than the next chirp-start
   beat. ``STATUS.profile`` is the profile of the last chirp-start beat. The
   runs read ``STATUS`` only 128 or more cycles after a chirp-start beat.
#. The alternative output of an early beat is computed with the bank that was
   active when the chirp-start beat came, which excludes committed taps whose
   set n + E had not been reached. It is given for every RX beat of a set
   whose replica sample beat came less than 128 cycles after the chirp-start
   beat, and it is written only when it differs from the new-bank value.
#. Committed taps are applied at the first job of the channel in a set
   s >= n + E. When the channel has no job in set n + E (disabled channel or
   missing beat), they are applied at its next job, however many sets later.
   When the taps of two updates wait and both sets have begun, that job
   takes the newer taps, and the older ones are never applied. At
   ``LANES`` = 4 this pairs a late update (from set E) with the next update
   of channels 0 and 1.
#. At ``LANES`` = 4 a late update that has not reached its commit point when
   the next chirp-start beat comes commits before the load of that beat, so
   the load reads its taps. It also commits before the next snapshot of its
   channel and profile, whose update builds on its taps and matrix.
#. The memory write buffer is one register. It is loaded by each write of an
   I half and is left unchanged by a write of a Q half, so a write of Q to
   another word of the same memory uses the last I written. The bus run
   contains one such sequence.
#. The read buffer follows the interface text literally: a write does not
   touch it. The bus run rewrites a word between the read of its I half and
   the read of its Q half, which must return the old Q, and then reads Q of
   another word, which must come from the memory. The first memory read
   after a ``B`` window reads an I half, because the background reads leave
   the read buffer in an unknown state.
#. A DELAY write of the value already in effect causes no reload.
#. In the reload, the window entry with D + i = 256 reads sample s - 256,
   which is the sample that the write of sample s replaces.
#. A core reset leaves undefined the tap and matrix words of every update in
   flight and of every update whose commit point lies less than 256 cycles
   before the reset. This is wider than the interface requires, because the
   model does not know where the engine's matrix commit stands. After the
   reset the read buffer is empty, so the next read of Q reads the memory,
   and the write buffer holds the last I written.
#. A raced write (see Stimulus rules) has two outcomes. Either it lands
   before the update reads the word, and the update builds on the written
   value, or it lands after that read, and the word keeps the written value
   while the update goes on with the value it read. The model is run once for
   each outcome from the write on.

Stimulus rules
--------------

A bus line takes an unknown number of core cycles while the streams are idle,
and the model counts only stream cycles. The model therefore refuses a
stimulus in which the outcome could depend on that time. Each rule below
stops the generator with an error when it is broken.

* No ``W``, ``H``, ``R`` or ``E`` line may come between a snapshot and a
  chirp-start beat that comes before its commit point.
* A bus access to a tap or matrix word, or a read of ``UPDATES``, must not
  fall within 512 cycles after a snapshot that writes that word, unless the
  update was discarded, the access is a raced write (below), or it is a
  write that comes 150 or more cycles after the snapshot of the one update
  of that word, which is not late. By then the engine has read the word in
  its u step or its tap prefetch, so the write lands after that read. The
  model applies such a write after the update's commit, and the stimulus
  gives its Q half as an ``H`` line, as it does for a raced write.
* A tap memory write and a ``STATUS`` read must come 128 or more cycles after
  the last chirp-start beat, and no bus line may come between a chirp-start
  beat and an early sample beat.
* No bus line may come between a replica sample beat and the RX beats of its
  set.
* The stream rules of the interface document hold: one beat every T cycles
  on each stream, RX beats within T - 1 cycles of their replica beat, none
  between a chirp-start beat and the next sample beat, chirp-start beats 128
  or more cycles apart, and the first sample beat 16 or more cycles after a
  chirp-start beat.
* No tap or matrix word is used before the stimulus has written it, because
  memory contents are not defined after power-up. After a core reset this
  holds again for the words that the reset leaves undefined.
* A raced write is a write of Q whose I half was written before the
  snapshot. It goes to a tap word of a late update within 48 cycles of the RX
  beat of its snapshot, or to a matrix entry of an update that is not late
  within 150 cycles of it, and it can land before or after the engine reads
  the word. A run has at most one raced write.

Runs
----

The bench runs each folder at the ``LANES`` in its name (T = 16 at
``LANES`` = 2, 8 at 4 and 32 at 1). Cycles count stream cycles only, without
the time taken by the bus lines.

==============  ======  =========  ========  =========  =========  ======================================
Run             Cycles  Bus lines  RX beats  Committed  Restarted  Content
==============  ======  =========  ========  =========  =========  ======================================
l2/workload     48,476  807        11,584    180        0          full load, four channels adapting,
                                                                   12 chirps of 240 sets alternating
                                                                   profiles 1 and 2, 16 sets before the
                                                                   first chirp start, readback
l2/bus          3,928   785        800       12         0          every register, error responses,
                                                                   words of the five memories including
                                                                   unused ones, both buffers, a
                                                                   rewrite between the reads of I and
                                                                   Q, a ``B`` window during adaptation
l2/partial      20,568  132        2,432     0          0          channels 0 and 1 enabled, adaptation
                                                                   off, a short phase with beats on the
                                                                   disabled channels
l2/idle         15,000  7          0         0          0          no beats, quiet bus, reads at the end
l2/chirp        5,207   567        932       9          0          beats before the first replica
                                                                   sample, first sample and all RX beats
                                                                   in one cycle, chirp starts at
                                                                   t + 100, t + 191, t + 192, t + 193 and
                                                                   t + 300, repeated and changed
                                                                   profiles, early sets from 16 and 40
                                                                   cycles, nonzero Q on the diagonal
l2/rxphase      4,933   403        633       8          0          RX beats at offsets 0 and T - 3 to
                                                                   T - 1 in changing mixes, a missing
                                                                   beat at a snapshot set, chirp starts
                                                                   at t + 191 and t + 192 after a late
                                                                   beat
l2/settings     14,053  962        2,712     19         4          enables changed within a chirp
                                                                   (channel 2 disabled with adaptation
                                                                   on), channel 0 disabled from the
                                                                   set after its update to 135 sets
                                                                   past n + E, delays 3, 10, 0, 255, 1, 1,
                                                                   taps near +2 and -2, half-LSB cases,
                                                                   full-scale samples, junk matrices
                                                                   with m = 0, 15 and 1
l2/boundary     23,912  1,090      5,340     82         0          16 chirps of 16 to 256 sets, one of
                                                                   them on profile 2 between chirps of
                                                                   profile 1, every chirp start exactly
                                                                   T after the last replica beat, every
                                                                   first sample exactly 128 cycles after
                                                                   it except in the last chirp, which
                                                                   starts 32 cycles after it on the
                                                                   profile of a late update, RX beats at
                                                                   0 and T - 1, all channels adapting
l2/reload       8,552   84         1,824     0          0          eight changes of D (12, 0, 3, 40, 1,
                                                                   200, 255, 7) at chirp starts exactly T
                                                                   after a last set whose RX beats come
                                                                   at T - 1 or T - 2
l2/tone         49,880  643        12,288    192        8          a steady tone (1/16 of the sample
                                                                   rate) on one chirp of 3,072 sets,
                                                                   P = 2 I, m = 4, all channels adapting
l2/corereset    4,562   1,771      860       6          0          ``core_rst_n`` in running traffic
                                                                   after four tap words of channel 1 and
                                                                   in the matrix commit of channel 2,
                                                                   each followed by an access in the
                                                                   first ``hclk`` cycle, the rewrite of
                                                                   the undefined words and the readback
                                                                   of profile 1, then chirps of 80 and 24
                                                                   sets
l2/latewrite    4,528   862        736       11         0          Q of tap 2 of channel 3, profile 1,
                                                                   written just after the chirp-start
                                                                   beat that makes its update late, then
                                                                   a chirp of profile 2, the readback of
                                                                   the word, and a chirp of 80 sets of
                                                                   profile 1
l2/heldwrite    4,933   370        928       4          1          channel 1 adapting alone on profile 1
                                                                   with m = 10 at full rate, entry 35 of
                                                                   its matrix written just after the RX
                                                                   beat of set 31, entry 34 and tap 0
                                                                   150 cycles after those of sets 95 and
                                                                   159, and the readback of its taps and
                                                                   matrix
l2/latefetch    11,280  1,499      1,996     28         0          all channels adapting at full rate,
                                                                   a chirp of 80 sets that ends on the
                                                                   snapshot of channel 0 at set 79 with
                                                                   the chirp start at t + 76, 16 chirps
                                                                   of 16 sets with it at t + 79, the
                                                                   readback of channel 0 in a chirp of
                                                                   profile 2, both profiles at the end
l4/workload     7,260   807        2,944     42         1          6 chirps of 120 sets
l4/boundary     10,440  936        4,216     65         0          11 chirps of 48 to 256 sets, one on
                                                                   profile 2
l4/reload       4,848   84         1,824     0          0          as ``l2/reload``
l4/corereset    3,093   1,947      983       6          0          as ``l2/corereset``, the second reset
                                                                   40 cycles after the commit point
l4/latewrite    3,056   862        736       11         0          as ``l2/latewrite``
l4/heldwrite    3,165   370        964       4          1          as ``l2/heldwrite``, entry 35
                                                                   written 24 cycles after the RX beat
l4/latetaps     5,137   405        1,836     29         0          six chirps of profile 1 that end on
                                                                   the snapshot of channel 0, a pause
                                                                   after set 31 and channel 0 without
                                                                   beats or disabled from set 32
l4/lateload     3,160   803        960       15         0          chirps of profile 2 with a chirp of
                                                                   profile 3 or 2 without sets between,
                                                                   each chirp start 128 cycles apart
l4/earlychirp   3,341   803        1,216     19         0          early first samples 37 and 16 cycles
                                                                   after the chirp start that makes
                                                                   channel 0 late, on another profile
l4/earlysame    4,678   403        1,856     29         0          early first samples 43, 31, 16 and
                                                                   17 cycles after the chirp start that
                                                                   makes channel 0 late, on the same
                                                                   profile
l4/earlywrite   3,326   395        1,216     19         0          early first samples 16 and 17 cycles
                                                                   after the chirp start on the same
                                                                   profile, a raced write of matrix
                                                                   entry 20 in the second
l4/earlyfollow  6,032   395        2,176     34         0          the same twice at other bus-slot
                                                                   phases, the write in the second part
                                                                   48 cycles later
l4/earlyskip    6,032   395        2,176     34         0          as ``l4/earlyfollow``, the write as
                                                                   in ``l4/earlywrite``
l1/workload     11,868  807        1,344     20         0          4 chirps of 80 sets
l1/boundary     29,880  1,024      3,480     54         0          12 chirps of 16 to 256 sets, one on
                                                                   profile 2, early sets in the last as
                                                                   in ``l2/boundary``
l1/reload       11,404  84         1,248     0          0          as ``l2/reload`` with 24 sets a delay
l1/corereset    7,634   1,595      816       6          0          as ``l2/corereset``
l1/latewrite    7,472   862        736       11         0          as ``l2/latewrite``
l1/heldwrite    8,485   370        908       4          1          as ``l2/heldwrite``
l1/latefetch    18,175  1,499      1,860     28         0          as ``l2/latefetch``, the first chirp
                                                                   start at t + 72
==============  ======  =========  ========  =========  =========  ======================================

The boundary runs check that the last update of every chirp commits and
reaches the next chirp of the profile. A chirp of 64 sets ends on the
snapshot of channel 3, and chirps of 16, 32 and 48 sets end on those of
channels 0, 1 and 2, so the chirp-start beat comes 1 to T cycles after the RX
beat of the last snapshot. Chirps a few sets longer move the chirp-start beat
to between about 50 cycles after that RX beat and just past its commit
point. A chirp on profile 2 between two chirps of profile 1 sends a late
update of profile 1 to the tap memory only. ``UPDATES`` must count every
snapshot as committed and none as restarted. At least 600 cycles after the
last snapshot of channel 3 of the profile the bench reads back its eight
taps and the matrix entries 0, 9 and 35, which must equal the result of that
update. The outputs of the first E sets of each chirp after the first of its
profile must equal the cancellation with the stored taps of the last update
of each channel of that profile, rounded to Q2.14. The readback is left out
of a chirp in which a late update could meet it, because no bus line may
come between a snapshot and a chirp-start beat before its commit point.

The reload runs compare every output with the model, including the jobs of
the last set that still run when the line is reloaded for the new D.

The corereset runs drop ``core_rst_n`` twice while the streams run and every
channel adapts. With t the cycle of the RX beat of a snapshot, the tap commit
starts at the commit point t + 192, and its eight words reach the memory at
the edges of cycles t + 194 to t + 201, one a cycle, or one cycle later after
a bus slot. The first reset falls in the cycle before the edge of t + 198 of
the snapshot of channel 1. A word that the memory pins hold at the fall
still lands at that edge, and the commit stops there. The second reset falls
in the matrix commit of channel 2, 165 cycles after its RX beat at
``LANES`` = 1 and 2 and 232 at 4. The bench has no internal names, because
it also runs on the netlists, so these points were confirmed on the RTL by a
probe bound into a separate build. It printed every write to the words of
profile 1 and the fall of ``core_rst_n``:

=========  ============================================  =======================
``LANES``  First reset                                   Second reset
=========  ============================================  =======================
1          words 40 to 44 at t + 194 to t + 198, no bus  16 of 36 entries of
           slot among them, word 44 at the first edge    channel 2 written
           after the fall, words 45 to 47 not written
2          as at 1                                       17 of 36 entries, the
                                                         last at the first edge
                                                         after the fall
4          words 40 to 43 at t + 194 to t + 197, a bus   12 of 36 entries, tap
           slot at t + 198, words 44 to 47 not written   commit complete
=========  ============================================  =======================

At ``LANES`` = 1 and 2 the matrix commit of channel 1 runs during the first
reset as well, and one of its entries lands at the first edge after the fall.

After each release the first access, a write of ``DELAY`` and then a read of
``CTRL``, comes in the first ``hclk`` cycle and must get ERROR, and the
register must then read zero, as must ``UPDATES`` after the first reset.
Software rewrites every word that the model holds undefined and reads back all
tap and matrix words of profile 1, which checks that the reset kept the
others. ``DELAY`` and ``CTRL`` are written again, a few sets run on the zero
bank before the first chirp-start beat, and the chirps after it adapt from the
rewritten words. Every output is compared with the model, and ``UPDATES`` and
the whole profile are read back at the end.

The latewrite runs race a bus write against a late update. Channel 3 ends a
chirp of 64 sets of profile 1 on its snapshot, with its RX beat at offset 0,
and the chirp-start beat of a chirp of profile 2 follows T later. The I half
of tap 2 of channel 3 (word 58) is written before the chirp and the Q half
at once after the chirp-start beat. The word reads back either as the update
built on the written value, if the write came before the engine read the
taps, or as written, if it came after that read. The engine reads the taps
only after the swap. The probe saw the write land 39 cycles before that read
at ``LANES`` = 1, 55 at 2 and 105 at 4, so the runs check the first outcome
exactly and accept the second only as the model computes it. After the readback the next chirp of profile 1
loads the word, and the outputs of channel 3 and its later taps must equal
the model's for the outcome that was read. The chirp of profile 2 between
them keeps the late update out of the active bank.

The heldwrite runs write three words of channel 1 while an update of the
channel is in flight (interface, section Bus responses). All RX beats come
with their replica beat, and only channel 1 adapts, with m = 10. The I half
of each word is written before the snapshot set, so that only the write of Q
meets the update. These three writes are ``H`` lines, and like every transfer
they must complete within 40 ``hclk`` cycles.

Q of entry 35 of profile 1 (P(7, 7), word 99) is written just after the RX
beat of set 31, the snapshot of channel 1, or T + 16 cycles after it at
``LANES`` = 4, once the update has started. The u step reads that entry
last, so the write can land before the read. Its value of 4.5 is above the
limit of 4.0, so the update that reads it restarts the matrix: the update of
set 31 if the write came first, and that of set 95 otherwise. The model
cannot time the write against the read, so it is a raced write. The stream
then stops until 512 cycles after the snapshot, and the entry, ``UPDATES``
and the eight taps of the channel are read back before the taps of the
update reach an output. The first of these reads fixes the outcome, and every
later read and output must follow it.

150 cycles after the RX beat of set 95 software writes Q of entry 34
(P(6, 7), word 98), and 150 cycles after that of set 159 Q of tap 0 (word
40). The engine has read each word by then, and its commits write them
later (table below), so each write lands between the read and the commit.
The update must work on the old value and leave the word as written, so the
outputs from set n + E use the update's own taps, the next update of the
channel builds on the written word, and the word reads back as written at
the end, together with all taps and entries of the channel.

A probe bound into a separate build of the RTL of release 1.4, which held
such writes until the update had written the word back and read each
off-diagonal entry twice, printed the engine's accesses to these words and
the cycle in which each write of Q reached the profile store, counted from
the RX beat of the snapshot. The cycle of the request is given, after which
a write waits at most 16 cycles.

=========  ===================  ====================  ======================
``LANES``  Entry 35             Entry 34              Tap 0
=========  ===================  ====================  ======================
1 and 2    request at 9, read   last read in u at 71  prefetch at 86 to 95,
           in u at 72 or 73     or 72, request at     request at 158,
                                158, written by the   written by the tap
                                matrix commit at 204  commit at 194 or 195
                                to 206
4          request at 33, read  last read in u at     prefetch at 94 to 101,
           in u at 80           79, request at 158,   request at 158,
                                written by the        written by the tap
                                matrix commit at 280  commit at 194
                                to 296
=========  ===================  ====================  ======================

The present u step reads every entry once, in the same rows, and the
prefetch and both commits keep their places, so the writes of entry 34 and
tap 0 still land between the read and the commit. A copy of the RTL whose
commits ignore the skip flags fails the run (failures below). The present RTL
reads entry 35 after its write lands, and the runs read back the first
outcome at every ``LANES``. The runs accept either outcome, since the
interface does not fix when the u step reads a given entry.

The latefetch runs make a chirp-start beat stop the tap prefetch of a late
update until the swap (specification, section Update timing). Every channel
adapts with m = 4 at full rate, and the RX beat of channel 0 comes with its
replica beat. The first chirp of profile 1 ends on the snapshot of channel 0
at set 79, and the chirp-start beat of the next chirp of profile 1 comes 76
cycles after its RX beat (72 at ``LANES`` = 1), with the first sample beat
128 cycles later. Sixteen chirps of 16 sets follow, each ending on the
snapshot of channel 0 at set 15 with the chirp-start beat 79 cycles after its
RX beat. Each moves the phase of the bus slot against the snapshot back by
one cycle, so one of them meets each of the 16 phases. The chirp after the
last of them runs on profile 2, and software reads back the taps and the
matrix of channel 0 of profile 1 in it. Every output is compared with the
model, so the late taps must cancel set 0 of each following chirp of profile
1, and ``UPDATES`` and both profiles are read back at the end. The probe saw
each swap 39 or 40 cycles after its chirp-start beat, the taps ready 25 or 26
cycles after the swap and the last matrix word 115 to 133 cycles after it, in
cycle t + 233 to t + 251. The first late update wrote its last word 133
cycles after the swap, in cycle t + 248 (t + 244 at ``LANES`` = 1), at the
phase of the longest matrix commit. That phase follows the bus lines before
it, which the model cannot time, so after a change of the stimulus ahead of
it only one of the sixteen chirps is sure to meet it.

The latetaps run sends six chirps of profile 1 at ``LANES`` = 4 with every RX
beat at offset 0. Each chirp but the last ends on the snapshot of channel 0
at set 79, and the chirp-start beat comes T after its RX beat, so the update
is late and its taps apply from set 32 of the next chirp. In the second
chirp the stream pauses after set 31, and set 32 comes one cycle after the
commit point of the update of set 15, inside its tap commit. In the next
three chirps channel 0 has no RX beat in the first 8 or 12 sets from set 32,
or is disabled by ``CTRL`` for those 12 sets. Channel 0 must use the late
taps from its first job in set 32 or later up to set 46, and the taps of the
update of set 15 from set 47.

The lateload run ends a chirp of profile 2 on the snapshot of channel 0. A
chirp-start beat of profile 3 without sample sets follows T later, and 128
cycles after it a chirp of profile 2, whose load must read the taps of the
late update. The run then repeats this with profile 2 for the chirp without
sets, whose set E never comes.

The earlychirp run ends a chirp of profile 3 on the snapshot of channel 0 and
starts a chirp of profile 0 T later whose first sample beat comes 37 cycles
after its chirp-start beat, so that the snapshot of channel 0 at set 15 comes
165 cycles after the RX beat of the late one. The next chirp does the same
with the profiles swapped and 16 cycles (144). Every update must commit, and
channel 0 uses the taps of set 15 from set 47.

The earlysame run does the same on one profile. Each chirp of profile 2 ends
on the snapshot of channel 0 at set 79, and the next chirp of profile 2
starts T, T + 1, T and T + 2 cycles after its RX beat, with the first
sample beat 43, 31, 16 and 17 cycles after the chirp-start beat. The snapshot
of channel 0 at set 15 then comes 171, 160, 144 and 147 cycles after the late
one. The update of
set 15 must build on the taps and matrix of the late update, commit at its
commit point and apply its taps from set 47. A last chirp of 64 sets starts
128 cycles after its chirp-start beat, and the run ends with the readback of
``UPDATES`` and of profile 2.

The earlywrite, earlyfollow and earlyskip runs end a chirp of profile 2 on the
snapshot of channel 0 at set 79 and start two early chirps of profile 2,
each T after the late RX beat, with the first sample beat 16 and then 17
cycles after the chirp-start beat. I of matrix entry 20 of channel 0 is
written after the preload. In the second early chirp Q of that entry is
written 17 cycles after the snapshot of set 15 (earlywrite, earlyskip) or 65
cycles after it (earlyfollow), while the stream goes on at full rate. The
write races the update of set 15. It lands before the late matrix commit
starts, so the commit leaves the entry and the window takes the commit's
read of it, or while the update of set 15 follows the commit, so the window
takes the write data. earlyfollow and earlyskip run the sequence twice, the
first time without the write, at the bus-slot phases where the RTL before
R36 and a copy with the window change alone miss the commit point, and where
a copy with the parity change alone misses it with the write. Every update
must commit, the outputs of channel 0 from set 47 must follow the outcome of
the race, and the runs end with the readback of ``UPDATES``, of entry 20 and
of profile 2.

The tone run leaves the first eight blocks of 256 sets to converge. In each of
the last four the mean output power of every channel must stay below 10 times
the noise power of the scene (3,413 LSB squared per part, -55 dB relative to
a full-scale part). The bench prints the power of every block in these units.
After the run every matrix entry of profile 0 is read back. Each part must lie
within +-(2^23 - 2), so that no entry sits at the saturation limit, and the I
part of each diagonal entry must be positive.

The resets run has no vectors. The bench generates its stimulus and checks
that every output equals its RX sample, which holds while the taps are zero,
and it models the registers and a set of scratch words outside every
profile. It covers:

* back-to-back transfers to registers and memory words, each address phase on
  the bus while the data phase before it waits;
* ``core_rst_n`` and ``hresetn`` each alone in the middle of random bus
  traffic, with the first access after the release refused;
* a one-cycle ``hresetn`` pulse that falls 2.1 ns after the second ``hclk``
  edge after the address phase of a read of I or a write of Q to a tap
  scratch word, which the core side has then taken and which waits for the
  profile load of a chirp-start beat. The access starts 0 to 31 ``core_clk``
  cycles after the beat, one cycle later at each of 32 points, so that at
  some points it still waits after the ``hclk`` side has settled. From the
  first edge after the release, reads of ``DELAY`` and of I of another
  scratch word follow each other until four get OKAY. A read whose address
  phase falls on the first six edges must get ERROR, none may get ERROR
  after the first OKAY, and each OKAY must return the read's own data. The
  cut write may or may not have landed. The bench prints the number of points
  at which the read at the seventh edge still got ERROR, 31 of 32 at
  ``LANES`` = 2 and all 32 at 1 and 4;
* ``hresetn`` and ``core_rst_n`` at a growing distance from the address phase
  of a memory write held off by an update or a tap load; during ``hresetn``
  the master drives the address of another scratch word, which must keep its
  value, since a request that the core side takes late carries its own
  address;
* ``core_rst_n`` pulses of 20, 12, 7 and 1.5 ns at a growing distance from the
  address phase of a ``CTRL`` write, after which ``CTRL`` must read zero and
  the next read must get its own data;
* early replica beats after a chirp-start beat, and ``STATUS.early``;
* ``hresetn`` asserted 0 to 35 ns after the edge that raises the request of a
  write, in steps of 0.5 ns, for writes of ``CTRL``, of ``DELAY``, of the Q
  half of a tap word and of the Q half of a matrix word (284 writes). After
  each release the target must hold its old or its new value, and the new one
  if the write got OKAY. Every register and word 0 of each memory must be
  unchanged. During the reset the master drives the address of another
  register and other write data.

The preload run has no vectors either. Its replica parts are uniform within
half scale, and each RX sample is the replica at D = 3 through an 8-tap path
of the bench's own (parts up to 6000 / 2^i in Q2.14), rounded, plus noise of
up to 3 LSB. The run goes through these steps:

#. A chirp of zero taps runs with every channel enabled, and the outputs must
   equal the RX samples.
#. ``core_rst_n`` is asserted in mid-chirp and released with the streams
   stopped. The replica then goes on without a chirp-start beat.
#. Software writes the path's taps into profile 0 and P = 0.5 I into its four
   matrices, and then enables every channel and its adaptation.
#. For 80 sets the bank is zero, so the outputs must equal the RX samples.
   ``UPDATES`` must then read zero, and every tap and matrix word of profile 0
   must read back as written.
#. A chirp-start beat of profile 0 follows. In its 100 sets every part of
   every output must stay within 64 LSB, and the mean power is printed.

The replica of the workloads is complex noise with parts uniform in
[-0.5, 0.5]. Each receiver sees an 8-tap spillover path of its own for each
profile, applied to the replica delayed by D, plus noise of up to 2^-10 in
each part. Tap i has a random phase and a magnitude of 0.36 to 0.6 times
2^-i. The matrices start at P = 3.5 I, below the limit of 4.0 that the
interface document sets for a preload, and the taps at zero, with m = 4. The
chirp run uses a swept complex sinusoid instead of noise.

The output power of ``l2/workload`` falls as the taps converge. The figures
are in dB relative to a full-scale part, for channels 0 to 3, and the RX power
is about -12 to -14 dB throughout.

=======  =======  =====  =====  =====  =====
Chirp    Profile  Ch 0   Ch 1   Ch 2   Ch 3
=======  =======  =====  =====  =====  =====
1        1        -12.1  -12.5  -14.4  -13.8
2        2        -12.7  -13.0  -15.3  -15.4
5        1        -20.8  -19.9  -24.5  -15.9
6        2        -23.4  -23.0  -21.6  -20.1
11       1        -38.0  -35.3  -36.2  -32.6
12       2        -35.2  -38.1  -39.0  -29.8
=======  =======  =====  =====  =====  =====

Test-vector format
------------------

Each run has a folder ``tests/cases/l<LANES>/<run>/``. Lines that start with
``#`` are comments. The first line of every file is
``# generated by model/vectors.py (make vectors); do not edit``.

``stim.txt`` holds driver events, which one driver process carries out in
order. Numbers are hexadecimal without prefix unless stated.

===============================================  ===========================================
Line                                             Meaning
===============================================  ===========================================
``I n``                                          n idle cycles (decimal n), every tvalid low
``C rv ru rdata mask rx0 rx1 rx2 rx3``           one cycle: ``rep_tvalid`` = rv,
                                                 ``rep_tuser`` = ru (0 to 7), ``rep_tdata`` =
                                                 rdata (8 digits), mask = RX tvalid bits (bit
                                                 c for ``rx<c>``), rx0 to rx3 = RX tdata (8
                                                 digits each, ignored where the mask bit is 0)
``W addr data``                                  blocking AHB write that expects OKAY
``R addr expect mask``                           blocking AHB read that expects OKAY and
                                                 (``hrdata`` & mask) == expect
``E addr write``                                 blocking aligned 32-bit AHB transfer (write
                                                 0 or 1, data 0) that must get ERROR
``M addr low high``                              blocking AHB read that expects OKAY and a
                                                 value from low to high (two's complement,
                                                 8 digits each)
``P mask limit``                                 end of a power window: for each channel
                                                 in mask (1 digit), the mean power of the
                                                 outputs of the RX beats since the last
                                                 ``P`` line must be at most limit (decimal,
                                                 LSB squared per part)
``B``                                            start of background readback
``X n addr write``                               ``core_rst_n`` low from the next cycle for
                                                 n cycles (decimal n), streams idle, then
                                                 released 2.1 ns after a rising edge of
                                                 ``hclk``. A transfer to addr (write 0 or 1,
                                                 data 0xA5) in the first ``hclk`` cycle
                                                 after the release must get ERROR, and
                                                 ``ID`` is then read until it gets OKAY,
                                                 within 60 ``hclk`` cycles
``H addr data``                                  blocking AHB write of Q to a word of an
                                                 update in flight, which expects OKAY
``F addr v0 v1 mask``                            blocking AHB read after a raced write that
                                                 expects OKAY and (``hrdata`` & mask) equal
                                                 to v0 (the write landed before the update
                                                 read the word) or v1 (it landed after that
                                                 read). The first ``F`` line
                                                 fixes the outcome, and later ones must give
                                                 its value
``N name``                                       start of a named phase, for messages only
===============================================  ===========================================

``C`` and ``I`` lines are driven on consecutive ``core_clk`` cycles, and
cycle t of a ``C`` line is the cycle in which its beats are on the ports.
During a ``W``, ``H``, ``R`` or ``E`` line the streams stay idle until the
transfer completes. Every transfer that gets OKAY must do so within 40
``hclk`` cycles of its address phase, and the bench stops at one that is not
done after 200. From a ``B`` line until the next ``W``, ``H``, ``R`` or
``E`` line, or the end of the stimulus, a second bench process reads every
word listed in
``history.txt`` over and over, I half then Q half, and checks that the pair
{Q, I} is one of the values listed for that word. The stream lines go on
meanwhile, cycle by cycle.

``expect.txt`` holds one line for each RX beat, in order within each channel,
while the channels may interleave. ``O ch data`` is an output beat, and
``O ch data alt`` gives a second acceptable value for an early beat.
``F ch v0 v1`` is an output beat whose value depends on a raced write:
v0 for the first outcome and v1 for the second. The first ``F`` line that the
bench meets, a read or an output beat, decides the outcome from the value
that the design gives, and every later one must agree with it.
``D ch`` is an RX beat that the block drops. The bench pairs the n-th RX beat
of a channel with the n-th line of that channel.

``history.txt`` exists only where the stimulus has a ``B`` line. Each line
``H memory word v0 v1 ...`` names a memory (0 to 3 for matrix 0 to 3, 4 for
taps), a decimal word number and the 48-bit words {Q[23:0], I[23:0]}, as 12
hexadecimal digits, that the word can hold during the window. The list holds
the value 512 cycles before the window, every value written since, and the
values of updates still in flight when the window ends.

Register and memory checks are ordinary ``R`` lines. The bench judges the
power windows after the last output and prints the power of each in dB
relative to a full-scale part.

Self-check
----------

``model/test_model.py`` checks hand-worked cases of the arithmetic and of the
cycle model, and then replays every committed run.

==========================  ===================================================
Case                        Expected
==========================  ===================================================
rounding                    rnd(3, 1) = 2, rnd(-3, 1) = -1,
                            rnd(0x2000, 14) = 1, rnd(-0x2000, 14) = 0
saturation                  sat16(0x8000) = 0x7FFF, sat16(-0x8001) = -0x8000
tap conversion              0x80 gives 1, -0x80 gives 0, 0x7FFF80 gives 0x7FFF
reciprocal                  r = 2^23 - 1 at g = 2^24, 6,710,886 at g = 5 x 2^22
entry numbering             e(0, 7) = 7, e(1, 1) = 8, e(2, 2) = 15, e(7, 7) = 35
FIR output                  d = (0x2000, 0x1000), a = (1, 0.5j),
                            x = (0x1000 + 0x800j, 0x400) gives (0x1000, 0x600)
update                      P = I, x0 = e = 0.5, m = 0: w'0 = 838,860,
                            P'(0, 0) = 838,861
forgetting                  L(838,861) = 891,290 at m = 4
streams                     RX beat before the first replica sample dropped,
                            bank zero before the first chirp start
reload                      at D = 255 the window holds R(s - 255),
                            R(s - 256) and six zeros
==========================  ===================================================

With the reciprocal numerator changed from 2^47 - 1 to 2^47, the reciprocal
case fails and so does the replay of ``l2/settings``, whose junk matrices
clamp alpha to zero in half of their updates.

``model/test_tone.py`` drives the update of ``model/arith.py`` directly for
one channel. The replica is a steady tone of 1/16 of the sample rate at half
scale, the spillover path is drawn as for the workloads, with noise of up to
2^-10 in each part, and each update takes the window and the a priori error of
every 64th sample. Blocks of 16 updates are judged. Once a block comes within
3 dB of the noise power (341 LSB squared per part), every later block must
stay within 6 dB of it, and the run must get there. No matrix entry may reach
the bounds of the tone run after any update. A noise replica, which excites
every direction, is the control.

=============================  ====  ==========  =======
Case                           m     P at start  Updates
=============================  ====  ==========  =======
slow forgetting, small start   8     2^-7 I      4,000
slow forgetting                8     0.5 I       2,000
fast forgetting                2     0.5 I       1,000
noise replica                  8     0.5 I       2,000
=============================  ====  ==========  =======

Without the matrix restart (specification, section Adaptation) the three tone
cases fail. At m = 8 from 0.5 I the first diagonal entry saturates at update
745 and the output power reaches 722,442,217 LSB squared per part in updates
752 to 767. From 2^-7 I the saturation comes at update 1,812, and at m = 2 the
run never converges. The noise replica passes with and without the restart.

Mutants and known gaps
----------------------

The mutants check of the sign-off command catches 30 of 30 mutants over all
modules and 15 of 20 in control logic at ``LANES`` = 2 on commit 68ff605 (a
run of the lock, design, bench, mutants and coverage checks), above both
bars, and proves nine more equivalent, among them
``reset_seen`` of two matrix wrappers stuck at 0, which acts only inside the
setup window of a reset (Known misses below), and the enable of one slot gate
of the pair buffer stuck at 1, since the slot loads only on its write.
``commit_landed`` stuck at 0 and the second stage of the ``pending``
synchronizer stuck at 0, survivors in the draw of r17's run on 0d12b2c, are
caught by ``heldwrite`` and by the ``hresetn`` pulse sweep of the resets run.
Five mutants survive, and none of them can change an output port under a
stimulus that keeps to the interface document at ``LANES`` = 2:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Mutant
     - Why no test catches it
   * - ``pf_start`` stuck at 1 as the load condition of ``pf_profile`` in
       the RLS engine
     - ``pf_profile`` and ``pf_channel`` then copy ``profile_k`` and
       ``channel_k`` in every cycle of the control clock instead of at the
       start of the tap prefetch, and they are read only for the tap skip
       flags while ``w_pre`` is set and the tap commit has not begun. Below ``LANES`` = 4 the engine has one bank,
       and ``profile_k`` and ``channel_k`` change only when the next update
       is accepted at the replica beat of its snapshot set, 16 T = 256 or
       more cycles after the one before. The tap commit of an update that is
       not late ends by its commit point, and a late one after the swap,
       which comes at most 120 cycles after the chirp-start beat, while the
       next snapshot set comes 128 + 16 T or more cycles after that beat.
       ``w_pre`` has therefore ended before the copy could differ.
   * - ``overdue`` in the RLS engine stuck at 0
     - Below ``LANES`` = 4 a late update is due by itself while it is live,
       and ``overdue`` clears with ``live``. An update that is not late sets
       the flag only when its commit point passes without a commit or an
       abort. That needs a chirp-start beat in the same cycle, after which
       the update is late, or a pending swap. A pending swap cannot meet it,
       because an update that is not late has seen no chirp-start beat since
       its snapshot set, which is set 15 or later of the chirp. Its commit
       point therefore comes 448 or more cycles after the last chirp-start
       beat, and the swap ends within 120 (interface, section Chirp
       boundary). Apart from ``due`` the flag feeds
       only the assertion ``control_closed``, which the mutants check leaves
       out.
   * - ``kind != OP_MATRIX`` in ``alive`` of the RLS engine stuck at 1
     - An abort then also drops the operations of a matrix commit in the
       pipeline, which the specification lets run on. Below ``LANES`` = 4 one
       update is in flight. Its matrix commit starts when its taps are ready,
       and from then on it can no longer be aborted, so only an abort of the
       next update can meet the commit. That update starts at the replica
       beat of the next snapshot set, 16 T = 256 or more cycles later, and is
       abandoned no earlier than the next replica or chirp-start beat, T
       later, or at its own commit point. The matrix commit ends before it
       starts (design review R17). A chirp-start beat can hold the tap
       prefetch back until the swap, 120 cycles after the beat at most, but
       the next snapshot set then comes 256 or more cycles after the beat
       and its abort 256 + T or more. The matrix commit of the held update
       ends 255 cycles after the beat at the latest (specification, section
       Update timing), and in the latefetch runs 172 cycles after it.
   * - ``u_wait != 0`` in the RLS engine stuck at 1
     - ``u_wait`` then wraps from 0 to 7 when the alpha operation of u cannot
       issue at 0, which delays it by eight cycles. Apart from an abort, which
       ends the tail first, the alpha operation waits only for ``alpha_full``,
       a k operation or a matrix commit. Below ``LANES`` = 4 the first two
       belong to the one update in flight and are idle during its tail, and
       the matrix commit of the update before has ended before u starts, as
       above. Only ``LANES`` = 4 reaches it, where the mutants check does not
       run.
   * - ``en_lane`` in the RLS engine stuck at 1
     - The lane register of ``slc_rls_mac`` then loads in every cycle. It is
       read only by the write of ``w_taps`` under ``en_tap_write`` and by
       ``v_i`` and ``v_q`` under ``en_n1``. Each of these enables is high only
       in the cycle after ``en_lane`` was high for the same operation one
       stage earlier, and the control gate is open while an update is live
       or a matrix commit is active. Every read therefore sees a load that
       the design makes as well, and the extra loads are overwritten before
       any read.

The reasons of the four older survivors, and that of ``capture_en``, were
also checked by simulation on 9a897a1. A copy of the RTL, not kept, with
monitors added ran the twelve runs at ``LANES`` = 2, and the
condition that each mutant needs never arose. The capture register of none
of the six memory wrappers differed from one loaded at every edge, a set
``overdue`` always came with a late, live and joined update, the alpha
operation always issued when ``u_wait`` reached 0, and ``en_tap_write`` and
``en_n1`` always followed ``en_lane``. A front abort came in four cycles
(one in ``rxphase`` and three in ``preload``), none of them during a matrix
commit. The matrix commit ended at most 221 cycles after its update started,
35 cycles before the next could start, and the swap ended at most 50 cycles
after a chirp-start beat, well inside the 120 used above. A probe of the
present RTL found one update of the twelve runs whose tap prefetch waited for
a swap, in the boundary run, and 17 in each latefetch run. The reason for
``pf_start`` rests on the reading above alone.

Known misses
------------

The boundary run fails at ``LANES`` = 4, because there the taps of a late
update reach the next chirp of its profile at set E and not at set 0
(specification, section Update timing). 480 outputs differ from those that
the stored taps give: 64 of channel 0, 160 of channel 2 and 256 of channel 3,
all in sets 0 to 31. The model applies the taps at set E as well at that
``LANES``, so the expected values of these outputs come from the requirement.
The configuration is named after ``LANES`` (``slc-l4``), so the open item
covers that build alone.

The memory pins change only at clock edges when ``core_rst_n`` falls
(specification, section Memory pins at reset), but no run or check shows the
case in which the synchronized reset falls inside the setup window of an
edge. The wrapper's copy of the reset can then act one edge late, and the
access at the next edge is safe only if the reset reaches that copy and the
strobes' synchronous clear before any change from an asynchronously cleared
register reaches the pin registers. That order rests on the reset tree and
is not timed. Register simulation cannot show it, and the ``corereset`` run
drops the reset between edges.

After an early chirp on the profile of a late update at ``LANES`` = 4, the
least margin of the next update at its commit point is 6 cycles in the kept
runs and was 3 cycles over the probe sweep in the specification (section RLS
engine), which is not kept as runs. No proof bounds it. The bench stalls the
stream while it carries out a bus transfer, so no kept run has a bus write
that lands between the late update's read of the entry and the snapshot of
set 15 while the sets run at full rate. Such a write takes the window's
commit-read path, which earlywrite and earlyskip cover with writes that land
after that snapshot and before the late commit starts. A run keeps one raced
write, so none has two bus writes in one follow. The window takes an entry
only while it lies less than 15 places ahead of u, and an entry outside that
range still costs u a memory read during the commit. In 570 probe runs, not
kept, each with a bus write of one of 18 entries that starts at one of 15
points from 1 to 113 cycles after the snapshot of set 15, u read no entry
from memory during the late commit, but no proof shows that it cannot.

How each new check was seen to fail:

=============================  ====================================================
Check                          Failure seen
=============================  ====================================================
``l2/boundary``                RTL and model with updates discarded at the chirp
                               start: ``UPDATES`` reads 0x0005002B for 0x00000030,
                               and the taps of channel 3 read back as preloaded
``l4/boundary``                RTL at ``LANES`` = 4, which keeps the schedule that
                               applies a late update at set E: 480 outputs differ
``l4/latetaps``                RTL before R27: out0 gives f073fa7c for ea51f821 at
                               set 32 of the second chirp, at 52,482 ns, and the
                               RTL with R28 and R29 alone fails the same way
``l4/lateload``                RTL before R28: out0 gives 11660031 for 126500e2
                               at set 0 of the third chirp, at 93,767 ns
``late_before_load``           the RTL before R28 with the held flag and the
                               assertion added: it fires in the lateload run at
                               92,755 ns
``held_taps_ready``            copy of the RTL whose tap prefetch waits for the
                               swap even while the load waits for a held
                               update: the assertion fires in the lateload run
                               at 93,162 ns
``l4/earlychirp``              RTL before R29: assertion ``commit_taps_ready``
                               fires at 94,402 ns, and the RTL whose matrix commit
                               does not pause fails the same way
``l4/earlysame``               RTL without the window, whose u reads each entry
                               from memory once the matrix commit has written
                               it: ``commit_taps_ready`` fires in the second
                               early chirp at 56,810 ns, and the RTL whose u
                               waits for the whole matrix commit fires in the
                               first at 51,756 ns. The RTL with the window but
                               without the yield of the late tap operations
                               fires in the fourth early chirp, whose chirp
                               start comes T + 2 cycles after the late RX beat
                               and its first sample 17 cycles after that, at
                               66,699 ns
``l4/earlywrite``              RTL before R36: ``commit_taps_ready`` fires at
                               56,644 ns, where u reads entry 20 from memory
                               while it follows the late matrix commit. The
                               same stimulus without the write passes with
                               1 cycle of margin (probe)
``l4/earlyfollow``,            RTL before R36 and the copy with the window change
``l4/earlyskip``               alone: ``commit_taps_ready`` fires at 56,727 ns in
                               the first part, which has no bus write. The copy
                               with the parity change alone fires at 76,994 ns
                               in the second. Without the window's write-data
                               path earlyfollow fires there and earlyskip
                               passes, and without its commit-read path the
                               reverse
raced ``F`` output beat        earlywrite with the values of its first ``F``
                               output line changed: the bench fails on the
                               output that matches neither outcome
``forward_matches``            copy of the RTL whose window places an entry by
                               its number instead of its read order: fires in
                               the earlysame run at 50,854 ns
``matrix_port_shared``         copy of the RTL whose u also reads in a cycle in
                               which the matrix commit writes that memory: fires
                               in the earlysame run at 50,403 ns
``u_reads_written``            copy of the RTL whose u does not wait for an older
                               update of its matrix: fires in the earlysame run
                               at 55,449 ns, and a copy whose u ignores the count
                               of written entries at 55,531 ns
``matrix_commit_ends``         an RTL copy with the bound at t + 200: fires in 10
                               of the 12 runs at ``LANES`` = 2, all but idle and
                               partial.
                               A copy with the bound after the swap at 132
                               cycles: fires in ``l2/latefetch`` and, at
                               107,923 ns, in ``l1/latefetch``, both at the
                               first late update, which writes its last word
                               133 cycles after the swap. At 133 cycles every
                               run passes
``l2/latefetch``               RTL whose assertion bounds every update by
                               t + 240 alone: ``matrix_commit_ends`` fires at
                               the last matrix word of the update of set 79, in
                               cycle t + 248, and ``l1/latefetch`` fails the
                               same way at 107,923 ns (t + 244). With that
                               assertion removed both runs pass
``l2/settings``                RTL before the fix of R20, whose copy waited for a
                               set distance below 128: channel 0 gives 0A2A105B
                               for 0978136A at its first set after the long
                               disable, at 92,962 ns
``target_slot_due``            copy of the RTL whose slots take the mark only from
                               the set after n + E: the assertion fires in the
                               workload run at 93,026 ns
``late_before_job``            copy of the RTL at ``LANES`` = 2 whose late updates
                               wait for their commit point: the assertion fires
                               in the boundary run at 95,643 ns
``abandoned_wrote_nothing``    copy of the RTL at ``LANES`` = 2 that treats an
                               abandon as the join of the error: the assertion
                               fires in the rxphase run at 50,628 ns, where the
                               RX beat of a snapshot set is missing
``l2/tone``                    RTL and model without the matrix restart: 0 dB
                               from block 8 against a limit of -55 dB, and matrix
                               entries at -8,388,608
``make tone-test``             model without the matrix restart, as above
preload run                    copy of the RTL without the chirp-start condition
                               of the snapshot: ``UPDATES`` reads 4 and tap word
                               0 reads 0xEE63C01749F9 for 0xEFBF00156E00
``l2/reload``                  copy of the RTL whose old-chirp jobs read the live
                               tap line: 19 outputs differ, the first on channels
                               1 to 3 of the last set before a change of D
``hresetn`` sweep              copy of the RTL that resets the held write data:
                               ``CTRL`` reads 0 after a write of 0x2E4 over 0x20F
                               with the reset 20.5 ns after the request edge
``hresetn`` pulse              copy of the RTL whose ``hclk`` copy of the core
                               side's pending level (``pending_seen``) is held at
                               0: 18 of the 32 points fail at ``LANES`` = 2 (17
                               at 1 and 19 at 4), each on a read that gets the
                               response of the cut access, first at 94,473 ns,
                               where ``DELAY`` gives 00000000 for 000000f9 after
                               a cut write. A probe bound into the same build at
                               ``LANES`` = 2 saw the cut access answered 53 to
                               119 ns after the synchronized ``hresetn`` rose at
                               these points, and 14 to 62 ns, or before it rose,
                               at the others. No other part of the resets run
                               fails at ``LANES`` = 2, and at 1 the sweep of
                               held-off writes fails at two points as well
``l2/corereset``               copy of the RTL whose tap commit registers ignore
                               ``core_rst_n``: the assertion ``control_closed``
                               fires from the first reset on, and with the
                               assertions let through out1 gives c8f60394 for
                               cda80b53 in set 0 of the first chirp after the
                               reset, and every channel differs from then on
``X`` access                   copy of the bench that starts the access 20 ``hclk``
                               cycles after the release: the write of ``DELAY``
                               gets OKAY where ERROR is expected, ``DELAY`` then
                               reads 000000A5 for 0, and the read of ``CTRL`` after
                               the second reset also gets OKAY
``latewrite`` read             both values of the first ``F`` line raised by one:
                               the read of 11d0 gives 001ed6c0, the model's first
                               outcome, and the bench refuses it
``latewrite`` outputs          the two values of every ``F`` line of expect.txt
                               swapped: the readback gives the first outcome, and
                               out3 gives cec2f64e for cec1f664 in set 0 of the
                               next chirp of profile 1
40-cycle bound                 the RTL, which holds a write of Q to a word of an
                               update in flight until the update has written the
                               word back: in the sign-off bench the three ``H``
                               lines get OKAY after 161, 49 and 44 ``hclk``
                               cycles against a limit of 40 in ``l1/heldwrite``
                               and ``l2/heldwrite``, and after 200, 106 and 45 in
                               ``l4/heldwrite``, and every other check of these
                               runs passes, with the second outcome of the race
``l2/heldwrite``               copy of the RTL without the holds, whose commits
                               still write every word: the race gives the first
                               outcome, whose reads and outputs pass, and then 57
                               outputs of channel 1 from set 175, the first with
                               the taps of the update of set 159, and 79 reads
                               of the final readback fail, out1 first giving
                               f51ae505 for f51de501. A copy of the present RTL
                               whose matrix commit ignores the writes that land
                               while it runs (``commit_landed`` held at 0) fails
                               in the same outputs and reads, since the write
                               of entry 34 lands during the matrix commit of
                               the update of set 95
``bus_wait_bound``             copy of the RTL with the bound at 4 cycles: the
                               assertion fires in bus, resets and the run that
                               follows reload
skip flags                     copy of the RTL whose commits ignore the skip
                               flags: ``l2/heldwrite`` fails after its raced
                               write, out1 giving f51ae505 for f51de501
``queued_bank_kept``           copy of the RTL whose queued matrix commit starts
                               only in the first 16 of every 256 cycles: the
                               assertion fires in bus, tone and the run that
                               follows reload, and ``matrix_commit_ends`` first
                               in seven other runs
``H`` lines                    the ``H`` line of entry 35 in ``l2/heldwrite``
                               made a ``W``: the replay of the model reports the
                               kind
``+then`` runs                 one O line of ``l2/latewrite`` changed from
                               25a60fa5 to f5a60fa5: the run that follows reload
                               fails with out1 giving 25a60fa5 for f5a60fa5; a
                               following run named ``nosuch`` fails on its
                               missing stim file, and ``resets`` is refused
=============================  ====================================================

Other gaps of the bench: Verilator is two-state, so the bench's checks for
unknown values do nothing there; the resets run uses zero taps only (the
preload run has a core reset with taps in use); the
bus master never issues BUSY or SEQ transfers; STATUS bit 1 is never read;
and the stimulus is not checked against the stream rules by the bench
itself (the model refuses stimulus that breaks them).

The sign-off command takes at most twelve bench runs, and ``LANES`` = 2
already has twelve. There the corereset, latewrite, heldwrite and latefetch
runs follow the reload run in the same simulation
(``+test=reload +then=corereset:latewrite:heldwrite:latefetch``), each after a reset of
both domains, so that they keep their own vectors and checks while the reload
run is unchanged. A following run loads its own stim and expect files and its
own power windows, and the resets and preload runs cannot follow another run.
At ``LANES`` = 4 the earlywrite, earlyfollow and earlyskip runs brought the
count to fourteen, so there the latewrite and heldwrite runs follow the
reload run (``+test=reload +then=latewrite:heldwrite``). The corereset run
stays alone at 4, because its count of tap words below depends on the phase
of the bus slot, and latefetch has no run at 4. At ``LANES`` = 1 these runs
stand alone.

At ``LANES`` = 1 and 2 the first reset of the corereset runs stops the tap
commit after five words only while no bus slot falls among them, and at 4 the
slot at t + 198 stops it after four. The phase of the bus slot follows the
bus lines before the reset, which the model cannot time, so a change of the
stimulus ahead of the reset can change the count by one. The probe was run
on the delivered vectors alone.

In the latewrite runs the RTL always gives the first outcome. The second, in
which the write lands after the engine's tap prefetch, is accepted as the
model computes it but is never seen on the design.

Checks on the netlist and the layout
------------------------------------

The sign-off command judges the bench on the RTL and both netlists, the
crossings, timing, the layout and the power of the workload. The checks
below measure what it does not. Each writes ``build/checks/NAME.txt``, whose
last line is ``NAME: pass`` or ``NAME: miss`` with the figure, and
checks/verdict.sh fails the make target on a miss or on a result file that is
missing or has no verdict. ``make signoff`` runs them after the sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What it measures
   * - ``check-xprop``
     - a four-state Icarus run of the RTL from an all-X start, both resets
       pulsed and every input at a known idle value for 400 ``core_clk``
       cycles; no ``out*_tvalid``, ``hreadyout``, ``hresp`` or ``scan_out``
       bit may be X or Z
   * - ``check-gating``
     - the share of flops whose clock comes through buffers from the ``GCLK``
       of an ``sg13g2_slgcp_1``, at least 90%, on the synthesized netlist and
       the placed database
   * - ``check-clocktree``
     - ``core_clk`` insertion delay (the largest latency from the port to a
       register clock pin) at most 2.7 ns and skew (the largest less the
       smallest) at most 0.6 ns, slow corner, on the final database with its
       extracted parasitics
   * - ``check-utilization``
     - standard cells after scan replacement plus macros over the core, 52%
       within one point, and a die of 3:2 within 0.5%
   * - ``check-reset-release``
     - every register that a reset port clears without a synchronizer
       (``hreadyout`` and ``hresp``, from ``hresetn``) has its recovery and
       removal checks timed from the port against its clock, with no path
       delay or false path, and met at slow and fast; on the final database
       with its extraction, and in CI on the synthesized netlist
   * - ``check-power``
     - standard-cell power at the typical corner on the final database, from
       the activity of the ``workload``, ``partial`` and ``idle`` runs on the
       routed netlist, each with no bench error in its window; idle at most
       15% and partial at most 45% of full load
   * - ``check-scan``
     - traces every chain from ``scan_in`` to ``scan_out`` on the final
       netlist and shifts a pattern through all eight in an Icarus gate-level
       run at 50 MHz; every chain must give the pattern after exactly its
       length, hold only flops of its clock and not end on a synchronizer's
       first stage
   * - ``check-macro-pins``
     - the fan-in cone of every input pin but the clocks of the six SRAM
       macros (enable, write, read, address, data, and the BIST, mask and
       delay pins, which are tied) on the synthesized netlist, stopped at
       registers and ports; every register in it must have its asynchronous
       set and reset held inactive by a tie cell, and every port in it must
       be held by case analysis in the ``func`` constraints

``check-macro-pins`` takes the sequential cells, their asynchronous pins,
the macros' clock pins and the tie cells from the Liberty files, and the
ports held by case analysis from the ``func`` constraints, which gives
``scan_mode`` and ``scan_en``. It lists every register and port that breaks
the rule (specification, section Memory pins at reset) with the number of
macro pins it reaches, and it fails when the netlist is missing, cannot be
read or holds no macro. It takes a few seconds, and ``make ci`` runs it on
the netlist of the flow's synthesis.

Icarus cannot parse the RTL's concurrent assertions, nor four loops that
index a packed array by the loop variable, so the xprop run reads a copy
under ``build/`` with the assertions blanked and those loops unrolled, and
says so in its result. The power check runs the bench on the routed netlist in
Verilator and counts the toggles and high time of every net over a window of
each run (doc/power.rst). Verilator 5.046 leaves the delayed signals of
``$recrem`` in the kit's flop models undriven, which would hold every flop in
reset, so checks/power_cells.sv binds a copy of ``RESET_B`` onto them. Its own
tracing is not used, because tracing the netlist's nets makes the bench's
forked tasks trip an internal error in V3Localize. The kit's flop models switch in zero time, so behind the clock tree a flop whose
clock passes more buffers than its neighbour's took the neighbour's new
value; the scan simulation therefore reads a copy of the netlist whose scan
flops are replaced by checks/scan_flop.sv, the same function with a
clock-to-Q delay of 100 ps.

Two unit benches cover what register simulation of the whole block cannot
show. In the netlist ``hresetn`` reaches the AHB response registers about
0.9 ns before the synchronized reset reaches the rest of the slave (design
review R23), while in RTL both act at once. ``make unit-test`` (in CI) drives
``slc_ahb`` in Icarus with the synchronized reset 1.0 ns late, presents a
transfer during the wait state of a write, drops ``hresetn`` 0.1 to 2.0 ns
before an ``hclk`` edge, and fails if ``h_start`` is ever high with the
request up. It failed at 10 of 20 points on the RTL before the fix.

The control gate of the RLS engine stays open for ``CONTROL_HOLD`` cycles
after the last busy cycle, and an update abandoned in k's sum step needs
all ten of them (design review R25). The block bench never abandons an
update there. The second unit bench drives ``slc_rls`` alone in Verilator,
with a memory model of two cycles' read latency. At ``LANES`` = 2 it
abandons an update at every cycle from one after ``snap_start`` to four
cycles after k starts to wait for the error, in each of the 16 phases of
the bus slot, once on a sample beat and once on a chirp-start beat. For
each point it fails if any engine assertion fires, if the gate is not
closed and the engine idle afterwards, if the abandoned update wrote
anything, or if the next update does not commit at its commit point with
the reference update's memory contents. The delivered RTL passes at 3,320
points. Copies of the RTL with the hold lowered fail: at 9 cycles the 32
sum-step points (``control_closed`` fires, since ``pipe_busy`` cannot fall
once the gate has shut), at 8 cycles 64 points, and one more reciprocal
cycle for each cycle less.

The same bench sends a snapshot strobe at every cycle from two before the
gate closes to three after it, where cycle 0 is the first with
``control_awake`` low. The gate is closed first by a committed update and,
below ``LANES`` = 4, by an update abandoned in k's sum step, in each of the
16 phases. Each strobe that the gate's enable takes is sent where it can
meet a closed gate:

* ``snap_start`` at ``LANES`` = 2, which starts the checked update.
* ``snap_abandon`` at ``LANES`` = 2 with no update in flight, followed by a
  checked update at the next phase. The FIR array never sends such an
  abort, but the enable takes it.
* ``snap_valid`` at ``LANES`` = 4, where it brings the whole snapshot.
  Below that it only joins a live update, while the gate is open. ``make
  unit-test`` therefore builds the bench a second time at ``LANES`` = 4, and
  that build leaves out the abort points.

The checked update must match the reference update, and the reference must
match the same update run with ``scan_en`` high, which holds every clock
gate of the engine open. The delivered RTL passes at 384 points at
``LANES`` = 2 and 96 at ``LANES`` = 4, and ``make unit-test`` takes about
35 s. Copies of ``slc_rls`` with one strobe left out of the gate's enable,
and one with the hold at 9 cycles, gave these results:

======================  ======================================================
Copy                    Result
======================  ======================================================
no ``snap_abandon``     the 3,320 abort points pass, and the 128 strobe points
                        of ``snap_abandon`` from cycle 0 on fail, each as one
                        firing of ``control_closed``
no ``snap_valid``       passes at ``LANES`` = 2, and at ``LANES`` = 4 the
                        reference update is not accepted and all 96 points
                        fail
no ``snap_start``       the reference update is not accepted and every point
                        fails at ``LANES`` = 2, and ``LANES`` = 4 passes
hold of 9 cycles        the 32 sum-step abort points fail, and 128 strobe
                        points after the sum-step abort (``snap_start`` from
                        cycle 1, ``snap_abandon`` at every cycle but 0), and
                        ``LANES`` = 4 passes
======================  ======================================================

With the hold at 9 cycles a strobe in cycle 0 passes, because it gives the
gate the edge that the shorter hold lacks. The hold is checked by the abort
points and by the later strobes.

An abort in the same cycle as ``snap_start`` is left out of the unit bench,
because the FIR array cannot produce one. ``snap_start`` comes two cycles
after the replica sample beat that starts the update, and ``snap_abandon``
one cycle after the next replica beat, while the replica stream carries at
most one beat every T cycles. The engine has no guard for the case, in
which its accept would win over the abort and keep the bank live. The
assertion ``start_apart_from_abandon`` in ``slc_fir`` states that the two
never come together. It fired once in a bench that is not kept, which drove
``slc_fir`` alone at ``LANES`` = 2 with a chirp-start beat in the cycle after
the replica beat of a snapshot set, and it was silent there with the two
beats 16 cycles apart and in the block bench at ``LANES`` = 2.

Each check was seen to fail on a bad input, and ``make check-negative`` and
``make check-negative-power-scan`` repeat this:

=======================  ========================================================
Check                    Bad input and result
=======================  ========================================================
``check-xprop``          a copy of the RTL without the reset of ``out_valid``:
                         4 of 7 control outputs unknown
``check-gating``         the ``u_rls`` registers moved onto the ungated clock:
                         55.60%
``check-clocktree``      four delay cells ahead of one leaf net: insertion delay
                         5.915 ns, skew 3.076 ns
``check-utilization``    the die 5% wider: ratio 1.5750
``check-reset-release``  the constraints with ``hresetn`` bounded by
                         ``set_max_delay`` and no hold check: 8 untimed
``check-power``          the idle run given the workload's activity: idle 100%;
                         an idle window whose record counts 3 bench errors:
                         the report stops
``check-scan``           one scan data pin left open: chain broken; one scan
                         enable tied low: shift length wrong
``check-macro-pins``     the synthesized netlist with ``RESET_B`` of
                         ``u_rls/tap_write`` on the core reset: 1 register
                         reported, reaching 2 pins of the tap memory
floorplan check (CI)     one scan data pin left open: chain 3 has no successor;
                         utilization of 53.51% with no utilization row in
                         signoff/pending: fails (with the row it reports the
                         miss as open, as the sign-off command treats its rows)
=======================  ========================================================
