Llucmajor-SLC specification
===========================

Llucmajor-SLC cancels the TX-to-RX spillover of a 60 GHz FMCW radar with two
transmitters and four receivers. For each receiver it subtracts an estimate
made by an 8-tap complex FIR filter on the delayed transmit replica, and it
adapts the taps of each channel by recursive least squares (RLS). The block
``slc`` is hardened flat on IHP SG13G2 at 133 MHz with about 32,000 standard
cells and six SRAM macros. Ports, streams, registers and resets are given in
the interface document of this design (Llucmajor-SLC interface).

Main figures
------------

===============================  ===========================================
Item                             Value
===============================  ===========================================
``core_clk``                     133 MHz, 7.52 ns
``hclk``                         100 MHz, asynchronous to ``core_clk``
channels                         4, each 8 complex taps
FIR lanes ``LANES``              1, 2 or 4 (2 at plan); 3 fails elaboration
sample-set interval T            32 / ``LANES`` cycles
latency, RX beat to output       at most T + 12 cycles
update rate                      each channel once every 64 sets
tap application delay E          8 x ``LANES`` sets (256 cycles at full rate)
commit point                     192 cycles after the RX beat of the snapshot
profiles                         4
===============================  ===========================================

Notation
--------

All arithmetic is two's complement on integers. A value in Qa.b has a integer
bits, sign included, and b fraction bits. Complex values have I and Q parts
of the same format and every operation acts on both parts.

Two narrowing operations are used:

* rnd(v, s) = floor((v + 2^(s-1)) / 2^s), rounding half up, for s >= 1;
* satN(v) clamps v to [-2^(N-1), 2^(N-1) - 1].

Every narrowing rounds half up and then saturates. Sums of products are kept
exact until their one narrowing.

Cancellation
------------

Replica samples are numbered k = 0, 1, 2, ... in the order of the replica
sample beats since the last ``core_clk`` reset, and r(k) is sample k.
R(j) is r(j) for j >= 0 and zero for j < 0. The tap line gives each set k a
window x_k[0..7] of Q1.15 samples:

* x_k[0] = R(k - D), where D is the delay in effect (D = 0 uses the sample of
  the set itself);
* x_k[i] = x_(k-1)[i-1] for i = 1 to 7;
* after a ``core_clk`` reset every entry of the line is zero.

When a chirp-start beat changes D, the line is reloaded for the next sample s
(s = the number of replica sample beats so far): x_s[i] = R(s - D - i) if
D + i <= 256, and zero otherwise, for i = 1 to 7. The delay memory holds only
the last 256 samples, so older samples read as zero. Without a change of D the
line runs on across chirps. The reload takes seven reads and ends within 16
cycles of the chirp-start beat. Jobs of the old chirp read a copy of the line
taken at the chirp-start beat, so their windows are those of their own sets
even when they run after the reload has started.

Channel c has active taps a_c[0..7] in Q2.14. For the RX sample d (Q1.15) of
channel c in set k, the estimate and the cancelled output are

* y = sum over i of a_c[i] x_k[i], exact, in Q6.29
  (I: a_I x_I - a_Q x_Q, Q: a_I x_Q + a_Q x_I);
* out = sat16(rnd(d x 2^14 - y, 14)), in Q1.15.

Each output sample is also the a priori error e of that set, which the
adaptation uses.

Taps are stored in Q2.22 (24 bits) and applied in Q2.14. The conversion is
a = sat16(rnd(w, 8)).

Adaptation
----------

Sets are counted from n = 0 at the first replica sample beat after a
chirp-start beat. Channel c takes an update snapshot at the sets where
n mod 64 = 16c + 15, when all of these hold for set n:

* a chirp-start beat has been seen since the last ``core_clk`` reset;
* the channel and its adaptation are enabled in the settings of set n;
* the RX beat of channel c for set n was accepted.

Otherwise the slot is skipped and the adaptation state is left untouched. The
snapshot holds the window x = x_n[0..7], the error e = out of that beat, the
profile p of the chirp, the forgetting shift m of set n, the taps w[0..7]
(Q2.22) of tap words p x 32 + c x 8 + i, and the matrix P of channel c and
profile p.

The replica sample beat of set n already fixes x, p, m and the first two
conditions, and steps 1 to 5 below do not need e. At ``LANES`` = 1 and 2 the
update therefore starts at that beat and e joins it later. When the RX beat
of channel c for set n is not accepted, the update is abandoned before it
writes anything, which leaves the same state as a skipped slot. At
``LANES`` = 4 the update starts when the job of the snapshot beat has left
the FIR array.

The first condition protects a profile that software preloads after a
``core_clk`` reset while chirps go on: until a chirp-start beat has loaded the
banks, the active taps are zero and no update is taken, whatever the settings
say. Sets between a chirp-start beat and its swap cannot take a snapshot
either. The first replica sample beat comes at least T after the chirp-start
beat, so set 15 comes at least 16 T cycles after it, which is 128 cycles at
``LANES`` = 4 and more at lower ``LANES``, and the swap lands within 120.

P is the Hermitian 8 by 8 inverse correlation matrix. Its upper triangle is
stored in Q4.20 as 36 entries. Entry e(i, j) for i <= j is
e = 8i - i(i-1)/2 + (j - i), so row 0 holds entries 0 to 7, row 1 entries 8 to
14, and so on to entry 35 for (7, 7). Below the diagonal P(i, j) = conj P(j, i).
The diagonal is real: the Q part of a diagonal entry is read as zero.

The forgetting factor is set by lambda^-1 = 1 + 2^-m. The scaling by
lambda^-1 is L(v) = sat24(v + rnd(v, m)) for m >= 1, and L(v) = v for m = 0.

An update computes, with every product exact before its narrowing:

1. u_i = sat24(rnd(sum over j of P(i, j) x_j, 15)), Q4.20, for i = 0 to 7.
   A product P x is (P_I x_I - P_Q x_Q) + j(P_I x_Q + P_Q x_I), and a product
   conj(P) x is (P_I x_I + P_Q x_Q) + j(P_I x_Q - P_Q x_I).
2. alpha = min(max(rnd(sum over i of (x_I,i u_I,i + x_Q,i u_Q,i), 11), 0),
   2^32 - 1), unsigned Q8.24.
3. g = 2^24 + alpha + rnd(alpha, m) for m >= 1, and g = 2^24 + alpha for
   m = 0. g is unsigned Q10.24 of 34 bits.
4. r = floor((2^47 - 1) / g), the reciprocal in Q1.23. Because g >= 2^24,
   r <= 2^23 - 1 and fits a signed 24-bit operand.
5. k_i = L(sat24(rnd(r u_i, 23))), Q4.20, on each part.
6. Taps: w'_i = sat24(w_i + rnd(conj(k_i) e, 13)), Q2.22, where
   conj(k) e = (k_I e_I + k_Q e_Q) + j(k_I e_Q - k_Q e_I).
7. Matrix, for i < j: P'(i, j) = L(sat24(P(i, j) - rnd(k_i conj(u_j), 20))),
   where k conj(u) = (k_I u_I + k_Q u_Q) + j(k_Q u_I - k_I u_Q). For i = j:
   the I part is L(sat24(P_I(i, i) - rnd(k_I,i u_I,i + k_Q,i u_Q,i, 20))) and
   the Q part is zero.

P must stay inside its range. A replica that does not excite every direction,
such as a steady tone, leaves P unreduced in the other directions, where each
update multiplies it by 1 + 2^-m. Unchecked, the diagonal saturates at 8, the
off-diagonal entries go on growing, x^H P x turns negative and the taps run to
the rails (about 600 updates from P = I at m = 8, and about 40 at m = 4). The
update therefore restarts the matrix when any of these holds:

* the I part of a diagonal entry read in step 1 is negative or at least 2^22
  (4.0);
* rnd(sum over i of (x_I,i u_I,i + x_Q,i u_Q,i), 11) in step 2 is negative.

A restarting update keeps the taps (w' = w) and writes P' = 2^20 I, that is
1.0 on the diagonal and zero elsewhere, Q parts included. It takes the same
cycles as any other update and counts as committed. A matrix that passes the
check has every diagonal entry below 4, and L raises it to at most 6, so no
entry of P' saturates. Software must preload diagonal entries below 4.0,
since a larger one is restarted at the first update. A replica that stays a
steady tone restarts the matrix about every 2^m ln 4 updates, and each
restart costs one tap update, which does not disturb a converged
cancellation.

The model of this design (model/) computes exactly these steps.

Update timing
-------------

Let t be the cycle in which the RX beat of the snapshot was on the port. The
commit point is cycle t + 192. Every update commits: it writes w' to the tap
memory and P' to the matrix memory of channel c, and counts in ``UPDATES``
as committed. At ``LANES`` = 1 and 2 the matrix write starts as soon as the
taps are ready, which is before the commit point, and writes its last word in
cycle t + 240 at the latest, before the next update can start. A chirp-start
beat in cycle s that comes before the taps are ready can stop the tap
prefetch until the swap, in cycle w (section Chirp boundary). The prefetch
then issues its eight reads from cycle w on, within nine cycles since one of
them can meet a bus slot. The tap step decides its eight operations from four
cycles after the last read, and the last new tap is ready seven cycles after
the last of them, in cycle w + 26 at the latest. The matrix commit takes at
most 109 cycles from there (section RLS engine). An update whose taps are
ready only after such a swap therefore writes its last matrix word by cycle
t + 240 or w + 135, whichever is later, and an assertion in the RTL checks
both bounds. The swap comes at most 120 cycles after the chirp-start beat
(interface, section Chirp boundary), so that word is written by s + 255. The
next update of any channel starts at the replica beat of a set 15, at least
16 + 15 T cycles after s (256 at ``LANES`` = 2 and 496 at 1), so the matrix
write of a late update also ends before it. At ``LANES`` = 4 the matrix
memory is written from the commit onwards. A bus read of a matrix word of the update before
its matrix write has ended may return the old or the new value. A core reset discards every update in
flight without counting it. If the reset comes while an update writes either
memory, the words that it has written stay, and the word whose write the
memory pins already hold is written at the next ``core_clk`` edge. No other
word changes (interface, section Resets). The tap and matrix words of that
channel and profile are therefore undefined until software writes them
again.

An update commits at its commit point, unless a chirp-start beat is on the
port in a cycle before it. The update is then late. The profile load of that
beat always reads the tap memory as it was before the late update, because a
late update commits only after the swap.

A late update commits in the first cycle in which its taps are ready and the
swap has landed, without waiting for its commit point. At ``LANES`` = 1 and
2, if the chirp that is then running has the update's profile, the rounded
taps are also copied into channel c of the active bank before the first job
of channel c of a set that is not early, so the jobs of channel c use them
from set 0 of that chirp. Otherwise only the tap memory is written, and the
next load of the profile reads the taps.

At ``LANES`` = 4 the taps of a late update are applied to channel c from set
E of the chirp that is running when it commits, if that chirp has the
update's profile, and up to set n + E - 1 of the next update of channel c in
that chirp. Set E comes at least (E + 1) T = 256 + T cycles after the
chirp-start beat, after every late commit. Channels 0 and 1 take their next
snapshots at sets 15 and 31, before set E, and when the stream pauses or the
channel has no job from set E on, that update can commit before the late
taps have reached a job. The handoff therefore keeps the late taps of these
two channels in a segment of their own. If the late taps and those of the
next update are both due at one job, the newer taps are applied.

At ``LANES`` = 4 the taps of a late update can be ready only after the next
chirp-start beat, which may come 128 cycles after the one that made the
update late. Such an update is held. It commits after that beat, in its
swap window, and the profile load of that beat waits for it, so the load
reads the new taps. At ``LANES`` = 1 and 2 a late update commits long before the
next chirp-start beat. At every ``LANES`` a late update is in the tap memory
before the next load reads it, and an assertion in the RTL checks that.

The taps of an update of set n that is not late are applied to channel c,
rounded to Q2.14, from the job of set n + E on, where E = 8 x ``LANES``. Jobs
of sets up to n + E - 1 use the taps that were active before. If a
chirp-start beat comes before set n + E, the taps are not applied to the old
chirp, but the tap memory holds them for the next load.

A chirp that shares the profile of the one before must start from the taps of
the last update of each channel. At ``LANES`` = 1 and 2 this holds for late
updates as well, with the bound below. At ``LANES`` = 4 the taps of a late
update reach the new chirp at set E and not at set 0, so that configuration
misses the requirement. Its one multiplier is about 91% busy and the update
before still holds it when the replica beat of the snapshot set comes, so u
cannot start there without displacing that update.

The bound for a late update at ``LANES`` = 1 and 2 is derived from the
replica beat of set n. The chirp-start beat comes at least T after it, and
the first sample beat that is not early at least 128 cycles after the
chirp-start beat. Its RX beat is accepted one cycle later at the earliest, so
the first job of channel c that must use the late taps waits in its slot no
earlier than T + 130 cycles after the replica beat (146 at ``LANES`` = 2, 162
at 1). The taps of the update must be in the shadow bank by then, after the
tap commit and the apply pulse. The least margin measured between that point
and the slot of the first such job was 17 cycles at ``LANES`` = 2 and 33 at
1, over the boundary and workload runs. An assertion in the RTL
checks that no job of a set that is not early meets a late update of the
running profile that has not reached the shadow bank. The copy into the
active bank then holds that job back for two cycles, as any copy does.

The commit point and E are fixed so that the outputs are exact whatever the
engine's internal schedule. At full rate the tap commit ends near cycle
t + 202, while the job of set n + E starts no earlier than 256 - T + 1 cycles
after t, which leaves at least 23 cycles at ``LANES`` = 1. Within a chirp
the next update of channel c reads P no earlier than 64 T cycles after t,
long after the matrix commit ends. After a chirp-start beat it can come
sooner, and at ``LANES`` = 4 it then reads each entry of P only once the
matrix commit has written it or left it to a bus write (section RLS engine).

Chirp boundary
--------------

At a chirp-start beat the handoff waits for any tap commit in progress (at
most 12 cycles), then reads the 32 tap words of the next profile into the
shadow bank, rounding each to Q2.14. This takes 32 reads plus two cycles of
read latency and at most two bus slots, about 40 cycles. The old chirp's last
job has left the FIR array by then, because its RX beats came before the
chirp-start beat and leave within T + 12 cycles. The swap therefore lands
about 40 to 60 cycles after the chirp-start beat (39 at the earliest in the
latefetch runs), inside the bound of 34 to 120
cycles that the interface gives and well inside the 128 cycles that the chirp
sequencer guarantees. The worst case pairs a commit that started one
cycle before the chirp-start beat with two bus slots. From the chirp-start
beat to the swap the engine starts no tap commit and issues no tap prefetch
read, so the load owns the tap memory once the commit in progress has ended.
Late updates wait for the swap.

A held late update at ``LANES`` = 4 (Update timing) is the exception. The
load waits for it, and meanwhile the engine may read and commit its taps.
Its taps are ready by its commit point, which an assertion in the RTL
checks, and that point is at most 63 cycles after a chirp-start beat that
comes 128 cycles after the one that made it late. With the tap commit and
the load the swap then lands at most about 115 cycles after the chirp-start
beat, and it landed 79 cycles after it in the ``lateload`` run.

At ``LANES`` = 1 and 2 the tap commit of a
late update of the new chirp's profile writes the channel's shadow segment,
and the segment is copied into the active bank before the first job of that
channel whose set is not early. Each job slot records whether its set is
early for this purpose.

A sample beat that comes less than 128 cycles after the chirp-start beat is
accepted, sets ``STATUS.early``, and its jobs use the bank that is active
when they start, which is the old bank or the loaded one, never with the
taps of a late update. The reference model gives both candidate outputs for
such sets.

Throughput and latency
----------------------

A channel's job is its 8 complex products for one set, spread over the lanes,
so it takes 8 / ``LANES`` cycles. Jobs run in the order of their RX beats,
lower channel first on a tie. With four RX beats in one cycle the last job
ends T cycles later. The pipeline after the job (two-stage multiply, lane sum,
subtract, round and saturate, output register) takes at most 12 cycles, so
each output leaves at most T + 12 cycles after its RX beat.

Every job carries the tag of its set and reads the tap line at offset 0 or 1.
The line holds the window of the newest set and one older sample, so a job
that starts after the next replica beat has shifted the line still reads its
own set's samples. A job starts at most T - 1 + 12 cycles after its replica
beat, so it never sees two shifts.

RLS engine
----------

The engine has one complex multiply-accumulate of four real 24 by 24-bit
multipliers at every ``LANES``, and a reciprocal unit. Real-valued products
(the diagonal of P, alpha, the scaling of k and the diagonal of the matrix
update) go two to a cycle. An update needs about 108 multiply cycles:

=================  ========  ==========================================
Step               Cycles    Work
=================  ========  ==========================================
u = P x            60        56 complex products, 8 real-by-complex
alpha              4         16 real products
reciprocal         12        two quotient bits a cycle
k                  4         16 real products
taps               8         8 complex products
matrix             32        28 complex products, 8 real pairs
=================  ========  ==========================================

An operation decided in cycle i reads its memory in cycle i + 1, has the data
in i + 3 and loads the operand registers at the end of i + 3. The partial
products follow in i + 4, the products in i + 5 and the complex sum and
accumulation in i + 6. In the partial stage each multiplier forms its 24
Baugh-Wooley rows and reduces them by seven levels of 3:2 rows to a
carry-save pair, with no carry chain, and the product stage adds the pair.
The narrowing stages end in i + 7 (u, w' and alpha), i + 8 and i + 9 (k and
P'), and P' is written in i + 10, or a cycle later in a bus slot.

The u step takes 64 operations and at most 73 cycles without contention, and
it reads every stored entry once. Row i takes the entries left of the
diagonal first, then reads those right of it and the diagonal last, whose
operation also carries the alpha term of row i - 1. An entry (i, j) right of
the diagonal is read for row i and is needed again, conjugated, for row j, so
the read also fills a pair buffer of 16 words, in which a slot is freed in
row j before that row fills new ones. At most 16 entries are kept at once,
after rows 3 and 4. A conjugated entry needs no memory cycle. From alpha to the last new tap takes 40 cycles,
because the gain operations start three cycles before the reciprocal ends.
The tap commit writes eight words from its start P, so the apply
signal comes at P + 10, or P + 11 with a bus slot. The matrix commit is 36
read-modify-writes on the single-port memory, at most one every other cycle,
and takes 89 to 109 cycles. At ``LANES`` = 4 it issues only in cycles of the
parity of its first issue. Its reads then fall on one parity and its writes,
nine cycles later, on the other. An issue that a bus slot or a gain
operation blocks moves to the next cycle of the same parity. Had it moved by
one cycle, the later issues would meet the writes of the operations before
them, and the commit would lose a cycle at each of them. A commit that pauses for u on another profile (below) takes
longer, up to 179 cycles in the ``earlychirp`` run.

At ``LANES`` = 1 and 2 the engine holds one update at a time and starts it
at the replica beat of the snapshot set, about two cycles after the tap line
has shifted. The window, channel, profile, set and forgetting shift come
with that start. The error, the stamp of the RX beat and the late flag join
when the snapshot job has left the FIR array, at most T + 15 cycles after the
RX beat, and the tap step waits for them. An update whose RX beat is not
accepted is abandoned when the next replica beat or chirp-start beat reaches
the FIR array. In a steady stream that is about T cycles after its replica
beat, while u is still being computed. If the stream pauses, the update
waits for its error until then, which holds no other work because the
engine has no other update. The abandon clears the update as a front abort
does, and the matrix commit of the update before runs on. At ``LANES`` = 2 an update has a
slot of 16 T = 256 cycles. The taps of an update that is not late were
ready 111 or 112 cycles after the replica beat of the snapshot set in every
run of the testbench at ``LANES`` 1 and 2, so the least margin at the commit
point was 79 cycles. The matrix commit is queued at that point, not at the
commit point, so it ends before the replica beat of the next snapshot set.

At ``LANES`` = 4 the update starts when the snapshot job has produced its
output, and from there to its last new tap took 109 to 143 cycles in the
runs of the testbench, apart from the early chirps below. The slot is
128 cycles and an update needs about 117 multiplier cycles, so
consecutive updates overlap: the matrix commit of one channel runs while the
next channel computes u from its own matrix memory. The multiplier serves the
gain and tap operations first, then the matrix commit, then u. The tap
operations of a late update that is not held are the exception. They take
only the cycles in which the matrix commit cannot issue, since those taps have
no commit point. A one-entry
read-ahead buffer keeps u reading while the multiplier is taken, and a
one-deep queue holds the next matrix commit. Apart from those early chirps,
the least margin measured at the commit point was 36 cycles, in the
``latetaps`` run. The taps must be ready at the commit point, and
an assertion in the RTL checks that. An early chirp on the profile of a late
update is the tightest case (below).

A chirp whose first sample beat is early can bring the next snapshot of a
late channel as soon as 137 cycles after the late snapshot, while the matrix
commit of the late update writes the same memory. When the two updates have
different profiles, the matrix commit pauses while the other bank reads that
memory for u, and u waits only until the operations in flight have written
back. In the ``earlychirp`` run the taps of such an update were ready 60
cycles or more before its commit point.

On the same profile u must read the new P. It reads nothing while the late
update has not committed or its matrix commit waits in the queue. It then
follows the matrix commit. The commit reads and writes each entry on the
single port, one entry every other cycle, so the port is busy throughout the
commit. Each value that the commit writes therefore also goes into a window of
16 words, placed by the position of its entry in the read order of u, and u
takes the entry from there without a memory cycle. The window takes an entry
only while it lies less than 15 places ahead of the next entry that u reads.
An entry that the window does not hold is read from memory once the commit
has written it, in a cycle in which the commit neither reads nor writes that
memory, or after the commit. A bus write to the matrix costs u no memory
cycle. An entry that the commit leaves to a bus write goes into the window
with the value that the commit read, if the write landed before that read,
and a write that lands later, or while the entry waits in the window, puts
its own data there. u may take an entry in the cycle in which a write lands
on it, and then works on the written value, as a write that lands before
the read requires (interface, section Bus responses). u and the commit share
the multiplier, u in the cycles between the commit's issues and alone after
the commit.

With every channel adapting at full rate, sequences of early chirps of 80
sets were run through the testbench with a probe on the engine. Their
chirp-start beats came T to T + 7 cycles after the late RX beat of channel 0
and their first sample beats 16 to 40 cycles after the chirp-start beat, in
rising and in falling order, over the 16 phases of the bus slot, with the RX
beats in step with the replica and spread over T. In all 12,800 early chirps
the taps of the next update of channel 0 were ready at least 3 cycles before
its commit point. The tightest cases have a first sample beat 16 to 18
cycles after the chirp-start beat. Over every other phase of the bus slot
and chirp-start beats T, T + 1, T + 2 and T + 4 cycles after the late RX
beat, every third first sample beat from 41 to 127 cycles after the
chirp-start beat left at least 13 cycles, and chirps that end on the
snapshot of channel 1, 2 or 3 left at least 32 cycles to the next update of
that channel. These sequences are not kept as runs. In the ``earlysame`` run the
margins of the four early chirps were 28, 26, 10 and 11 cycles. The
``earlywrite`` run left 7 cycles in the early chirp where its bus write
lands. The ``earlyfollow`` and ``earlyskip`` runs left 14 cycles in the
second early chirp of their first part, and 6 in that of their second part,
where the bus write lands. Should the taps miss
the commit point, the assertion ``commit_taps_ready`` fires, and without it
the abort at the commit point drops that update and the one in the other
bank.

Profile store and memories
--------------------------

=========================  ===================================  ======  ============
Instance                   Macro                                Words   Orientation
=========================  ===================================  ======  ============
delay line                 ``RM_IHPSG13_1P_256x32_c2_bm_bist``  256     MX
matrix 0, 1                ``RM_IHPSG13_1P_256x48_c2_bm_bist``  144     R0
matrix 2, 3                ``RM_IHPSG13_1P_256x48_c2_bm_bist``  144     MX
taps                       ``RM_IHPSG13_1P_256x48_c2_bm_bist``  128     MX
=========================  ===================================  ======  ============

The bit masks are tied high, the BIST inputs are tied off with ``A_BIST_EN``
low, and ``A_DLY`` is tied high. The clock-to-output is 5.3 ns at the slow
corner, so every read is captured by a register at the macro pins with no
logic in between, and a read issued in cycle t gives its data in cycle t + 2.

Each of the five profile memories is shared by the RLS engine, the handoff
and the bus, in that order of priority. One cycle in every 16 is a bus slot in
which neither the engine nor the handoff may access any memory, so a bus
access waits at most 16 cycles.

An update reads each matrix entry of its channel and profile once in the u
step and again in the read-modify-write of its matrix commit, and each of its
taps once in the prefetch before the tap commit. At ``LANES`` = 4 the u step
can take an entry from the window of the matrix commit before it (section RLS
engine), and that take counts as its read. A bus write is never held
for an update. A write that lands before the update's first read of the word
is read by the update. For a write that lands after it, the engine sets a
skip flag of the word, and the commit leaves the word as the bus wrote it, so
the update works on the values it read and the write replaces its result.
The taps that the update applies to the banks are its own. The store reports
each granted bus write on ``bus_landing``, and a write granted in the cycle
in which the engine decides a commit write to the same word, which the
memory therefore takes first, counts as well. The matrix flags are kept for
each bank from the update's start, copied for the matrix commit when it
starts, and cleared when the bank takes its next snapshot. The tap flags are
kept from the tap prefetch to the end of the tap commit. An abandoned update
writes nothing, so its flags go unused.

Unit interfaces
---------------

The units are connected as in this table. All signals are on ``core_clk``
unless stated. A pulse is high for one cycle.

``slc_regs`` to the datapath and engine carries the written settings
``cfg_channel_enable[3:0]``, ``cfg_adapt_enable[3:0]``,
``cfg_forget_shift[3:0]`` and ``cfg_delay[7:0]``. ``slc_replica`` takes them
over at replica sample beats (the delay at chirp-start beats).

``slc_replica`` and ``slc_fir`` give ``slc_regs`` the pulse
``status_early_set`` and the levels ``status_in_chirp`` and
``status_profile[1:0]``. ``slc_rls`` gives the pulses ``update_committed``
and ``update_restarted``, the latter with the first for an update that
restarted its matrix.

``slc_replica`` gives ``slc_fir`` and ``slc_handoff`` the pulse
``rx_set_begin`` in the cycle in which a replica sample beat is in its port
register, with the set number ``rx_set_index[7:0]``, and the level
``rx_set_early``, which marks the set of an RX beat accepted in that cycle as
early. ``slc_fir`` keeps the mark with each job slot and gives it to
``slc_handoff`` as ``slot_early[3:0]``.

The snapshot from ``slc_fir`` to ``slc_rls``:

=========================  =====  ===========================================
Signal                     Width  Meaning
=========================  =====  ===========================================
``snap_start``             1      pulse, start of an update at ``LANES`` = 1
                                  and 2, at the replica beat of its set
``snap_abandon``           1      pulse, the RX beat of the started update
                                  was not accepted
``snap_valid``             1      pulse, a whole snapshot at ``LANES`` = 4,
                                  the error of the started update at 1 and 2
``snap_late``              1      with ``snap_valid``: a chirp-start beat has
                                  already come after the RX beat
``snap_channel``           2      channel c
``snap_profile``           2      profile p of the chirp
``snap_set``               8      set n, modulo 256
``snap_stamp``             8      ``cycle_count`` when the RX beat was on the
                                  port
``snap_forget_shift``      4      m of set n
``snap_window``            8x32   x_n[0..7], I in [15:0], Q in [31:16]
``snap_error``             32     e, the output sample
``cycle_count``            8      free-running cycle counter
``chirp_start``            1      pulse, the cycle after a chirp-start beat
                                  was on the port
=========================  =====  ===========================================

At ``LANES`` = 1 and 2 ``snap_channel``, ``snap_profile``, ``snap_set``,
``snap_forget_shift`` and ``snap_window`` are valid with ``snap_start``, and
``snap_stamp``, ``snap_late`` and ``snap_error`` with ``snap_valid``. At
``LANES`` = 4 all of them are valid with ``snap_valid``.

The engine commits an update in the cycle in which ``cycle_count`` equals
``snap_stamp`` + 192 modulo 256, unless ``chirp_start`` has been high in any
cycle since the RX beat, that cycle included, or ``snap_late`` came with it.
Such a late update commits in the first cycle in which its taps are ready,
no other commit is running and neither ``chirp_start`` nor ``swap_pending``
is high. At ``LANES`` = 4 a late update that is still live at the next
``chirp_start`` is held, and it commits while ``swap_pending`` is high.

From ``slc_rls`` to ``slc_handoff``:

=========================  =====  ===========================================
Signal                     Width  Meaning
=========================  =====  ===========================================
``rls_tap_valid``          1      one new tap, eight in a commit
``rls_tap_channel``        2      channel
``rls_tap_profile``        2      profile of the update
``rls_tap_late``           1      the update is late
``rls_tap_index``          3      tap
``rls_tap_data``           48     w', I in [23:0], Q in [47:24]
``rls_tap_apply``          1      pulse after the eighth tap
``rls_apply_set``          8      n + E modulo 256, or for a late update 0
                                  at ``LANES`` = 1 and 2 and E at 4
``rls_apply_now``          1      with ``rls_tap_apply``: copy at once
``rls_commit_busy``        1      a tap commit is in progress, or at
                                  ``LANES`` = 4 a late update is held
``rls_late_live``          1      a late update has not committed yet
``rls_late_channel``       2      its channel
``rls_late_profile``       2      its profile
``rls_late_held``          1      a held late update has not committed yet
=========================  =====  ===========================================

``slc_handoff`` returns ``swap_pending``, high from the cycle after
``chirp_start`` until the swap.

The handoff rounds the new taps into the channel's segment of the shadow bank
and copies that segment into the active bank before the first job of the
channel in set ``rls_apply_set`` or a later one, if ``rls_tap_profile`` is
the profile of the current chirp. The handoff marks the replica beat of that
set for each channel with a pending copy, and a job slot records when it is
filled (``slot_accept[3:0]`` from ``slc_fir``) whether the mark was set. A
channel that was disabled for 128 sets or more therefore takes the taps at its
next job. With
``rls_apply_now`` at ``LANES`` = 1 and 2 the copy is made as soon as no job
of the channel is running. At ``LANES`` = 4 the late taps of channels 0 and 1
go to a late segment of the channel (``rls_tap_late``), which is copied
before the first job in set E or later, unless the shadow segment is due at
the same job. A chirp-start beat cancels a pending copy. The
``rls_late_live``, ``rls_late_channel`` and ``rls_late_profile`` signals and
``rls_late_held`` below ``LANES`` = 4 serve only the assertions on late
updates.

``slc_profile_store`` has one port for each requester. The engine drives, for
each memory (matrix 0 to 3 and taps), ``enable``, ``write``, ``address[7:0]``
and ``wdata[47:0]``, and the handoff drives ``enable`` and ``address[7:0]`` of
the tap memory. Read data come back on one ``rdata[47:0]`` for each memory,
two cycles after the read. ``bus_slot`` is high in the bus slot and
``bus_slot_next`` in the cycle before it; in a bus slot the engine's and the
handoff's enables must be low. The bus port from ``slc_regs`` is a level
request (``bus_request``, ``bus_memory[2:0]`` with 0 to 3 for the matrix
memories and 4 for taps, ``bus_word[7:0]``, ``bus_write``,
``bus_wdata[47:0]``) held until the pulse ``bus_done``, which comes with
``bus_rdata[47:0]`` for a read. The store drives ``bus_landing[4:0]``, one
bit for each memory, high in the cycle in which a bus write to it is
granted, and the engine reads it with ``bus_word[7:0]``.

Every unit receives ``scan_en``, which opens its clock gates, and the memory
wrappers receive ``scan_mode`` and the synchronized core reset.

Memory pins at reset
--------------------

The synchronized core reset is asserted at any time within a cycle. If it
cleared a register behind a macro's enable, write or address pin at once,
the pins would change inside the macro's setup window, and the macro could
write another word than the one addressed. The pins therefore change only at
``core_clk`` edges:

* No register whose output reaches an enable, write, read or address pin,
  or the select of a multiplexer in front of one, has an asynchronous reset.
  This covers the engine's and the handoff's port registers, ``tc_run``, the
  bus request and grant, the replica's sample flag, write pointer and read
  port, and the bus copy of the crossing.
* The enables, write strobes and read strobes among them are cleared by the
  synchronized reset at clock edges. Those behind a clock gate that can be
  closed in reset run on the free clock. The addresses have no reset.
* Each memory wrapper copies the synchronized reset into a flop on the free
  clock, without a reset of its own, and ANDs its inverse into the macro
  enable. From the first edge that sees the reset no access starts,
  whatever the other registers take at that edge. In ``scan_mode`` the copy
  is held at 0, since ``scan_mode`` holds the enable low itself and the
  bypassed reset would leave the flop without a clocked path in shift
  timing.

An access whose pins are set when the reset falls is thus completed whole at
the next edge. The write data have no asynchronous reset either.
``make check-macro-pins`` traces the fan-in cone of every macro input but
the clocks on the synthesized netlist and fails if a register in it has its
asynchronous set or reset in use, or if a port in it is not held by case
analysis.

Clocks and clock gating
-----------------------

``core_clk`` enters at the southwest corner beside the ADC clock divider, far
from the output registers and the profile memories. The limits are an
insertion delay of 2.7 ns and a skew of 0.6 ns over all registers at the slow
corner, and port registers stay within 0.3 ns of the mean arrival.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``slc_clock_gate``, with the
test enable on ``scan_en``. At least 90% of the flops sit behind a gate. Each
enable comes straight from a register and is computed a cycle ahead, because
the gate sees the clock earlier than the leaves it drives. There are two
exceptions. The sample registers of the RX and replica streams are gated by
``TVALID`` straight from the port, so that they hold still between beats and
while the streams are idle. The write data and index of the tap banks' shadow
port are gated by the OR of the two registered valids that can write them,
the load from the tap memory and the engine's tap output, which never come in
the same cycle. On the extraction of r12's first ECO round the setup slack
of these enables at the slow corner is 1.68 to 2.49 ns for the four RX
gates, 0.82 ns for the replica gate and 3.43 ns for the shadow write gate,
and their hold slack at the fast corner is at least 0.37 ns. ``hclk`` has
its own small tree from its port in the north.

The control registers of the RLS engine (the bank flags, the sequencers of
u, k, the prefetch and both commits, the pipeline valids and enables, the
skip flags and the memory addresses, 272 flops at ``LANES`` = 2) sit behind
one gate,
``u_control_gate``. Its enable is the OR of ``control_awake`` and the three
snapshot strobes ``snap_start``, ``snap_valid`` and ``snap_abandon``, all
register outputs, the strobes from the FIR array. ``control_awake`` is set
while any bank is live or any sequencer runs, and stays set for 10 cycles
after the last such cycle. The longest tail is an abort while k is in its
sum step: the reciprocal has already started and raises ``soon`` 9 cycles
later, which the pipeline's busy flag takes and drops in the 10th. Once the
hold has run out every gated register keeps its value, and the assertion
``control_closed`` checks in every cycle of the RTL runs that no load
condition of these registers holds while the gate is closed. In the
synthesized netlist 12 flops of the engine stay on the free clock, the
memory port strobes among them. The reciprocal's step counter and its
``active`` and ``soon`` flags run on their own. ``c_hold_last`` copies the
last flag of the operation pipeline, which has no reset, so behind the gate
it would differ from its earlier value after a core reset until the engine
woke. It is read only together with ``c_hold``, so no output would change,
but it stays on the free clock to keep its value as before. The enables and
write strobes of the memory ports and ``tc_run``, which holds off the
handoff's profile load, reach the macro pins and are cleared by the core
reset at clock edges (section Memory pins at reset). Behind the gate, which
is closed while the engine sleeps, they would miss that clear.

The tree is built in flow/cts.tcl in these steps:

#. Trunk. ``sg13g2_buf_16`` cells stand at the port, at the turn on the west
   edge level with the middle of the die, and in the middle. A buffer stage
   costs about 0.14 ns at the slow corner, while a millimetre of Metal4 and
   above costs a few tens of picoseconds, so the trunk has only these three
   stages.
#. H. Two arm buffers east and west of the middle feed a tap buffer in the
   middle of each quadrant. The trunk and arm nets are routed at double width
   and spacing, and every clock net is routed on Metal4 to TopMetal1.
#. Sinks. Every clock gate hangs on the tap of its quadrant. A gate whose
   registers lie in several quadrants is cloned once for each further
   quadrant, and the clone takes that quadrant's registers, the gate's enable
   and its test enable. Without this a bank segment spread across the die
   needed over a nanosecond of subtree. Free registers hang on a second root
   at each tap.
#. Trees. The tool's tree builder buffers each tap net, each gated net and
   the ``hclk`` net, with clusters of eight for the fanout limit of the kit.
#. Memories. Each SRAM clock pin joins the clock net of its capture gate, so
   a read launches one gate delay and one subtree ahead of its capture
   register. The address and write paths give up that time from their slack.
#. Fanout. Every clock net with more than eight loads is split by location
   into groups of eight at most, by a copy of its driver where the net above
   has room and by a ``sg13g2_buf_8`` for each group elsewhere. An SRAM clock
   pin stays on its capture gate's net.
#. Gate outputs. A gate whose gated net spans 60 um or more drives it
   through a ``sg13g2_buf_8`` beside the gate, since the small gate cell
   gave a slow edge into a long net.
#. Clock slew. A clock net whose registers see an edge over 0.18 ns in the
   slow corner's placement estimate is halved by location, in up to three
   rounds, which keeps the registers' clock edges under 150 ps at the
   typical corner once routed.
#. Balance. The mean latency of every subtree (each gate and clone at its
   clock pin, and each free root) is measured after legalization, and
   ``sg13g2_buf_2`` stages are added ahead of its root until it reaches one
   target, 0.2 ns below the latest subtree's mean. The first round fills 70%
   of each gap and the second the rest, with the delay that a stage showed
   once legalized. Padding every subtree up to the deepest one would put the
   insertion delay at the limit.
#. Padding below the gates. A stage ahead of a gate runs in every cycle,
   while a stage between the gate and its registers stops with them. The
   padding of each gate therefore moves below the gate, as many stages as
   the setup slack of its enable allows with 0.6 ns kept. The gate then
   sees the clock earlier by the stages moved, which its enable pays for.
   The capture gates keep their padding ahead of them, because their SRAM
   clock pins hang on the gate's clock net.

The figures of each run are in runs/.

Timing budget
-------------

=============================================  ==================================
Path                                           Budget at the slow corner
=============================================  ==================================
memory read to capture register                5.62 ns derated, 0.22 ns
                                               uncertainty, about 0.1 ns setup,
                                               so about 1.4 ns of wire and skew
capture register to engine operand register    one cycle, with mux and isolation,
                                               the select's bank indexes
                                               registered a stage ahead
16 by 16 and 24 by 24 multiplies               two and three registered stages
RX input                                       3.0 ns outside, 4.2 ns inside
replica input                                  3.8 ns outside, 3.4 ns inside
outputs                                        3.4 ns outside, 3.9 ns inside
AHB-Lite                                       5.5 ns in, 5.0 ns out, of 10 ns,
                                               ``hresetn`` in with recovery and
                                               removal
swap select, gate enables                      registered copies, one cycle
stream sample gates                            TVALID inside the RX and
                                               replica budgets above
crossings and ``core_rst_n``                   at most 7.52 ns, no hold check
=============================================  ==================================

Floorplan
---------

The die is a 3:2 rectangle at 52% utilization, counting standard cells after
scan insertion and the macros over the core. The plan estimated 660,000 um2
of cells and 404,000 um2 of macros, a die near 1,750 by 1,170 um. At RTL
freeze synthesis measured 1,161,686 um2 of cells after scan replacement and
the macros take 403,738 um2, which at 52% gives the fixed outline of 2,154.60
by 1,436.40 um, with the core 10.08 um in from the sides and 11.34 um from
the top and bottom.

The matrix memories sit in the north half as two facing pairs. Matrix 0 is
flush with the north edge at the northwest corner and matrix 2 lies below it,
turned to face it across a channel of about 100 um that holds both macros'
capture and write registers. Matrix 1 and 3 form the same pair at the
northeast corner. The AHB pins, the bus interface and the RLS engine sit
between the pairs under the middle of the north edge. The delay memory lies on
the south edge left of centre with the replica pins west of it, and the tap
memory lies on the south edge right of centre under the shadow bank. The FIR
array fills the middle band from the RX input registers at the west edge to
the output registers at the east edge. Halos are at least 20 um, and no logic
is placed in a halo.

During global placement each matrix channel is a partial blockage of 40%.
Open, it took part of a multiplier whose other cells lay beyond the lower
macro, and each net between them went round the macro's end, since an SRAM
leaves only TopMetal1 free over it. Fully blocked, it sent every memory net of
the pair out through the open end, which overflowed in global routing.

The power grid uses Metal1 rails, Metal5 straps over the memories, which
cross their supply pins on Metal4, and TopMetal1 straps at a pitch of 75.6 um,
which are the block's supply pins. Metal5 runs in the same direction as the
rails, and straps on it over the rows would block the via stacks from the
rails to TopMetal1. The rails therefore connect straight to TopMetal1.
Nothing is drawn on TopMetal2, which belongs to the chip. IR drop is judged
with sources at the crossings of the TopMetal1 straps with chip TopMetal2
straps at a pitch of 75.6 um, against 3% per rail.

RTL freeze
----------

The RTL is frozen from commit d2dc4b2. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

Test
----

Full scan on eight chains at 50 MHz. Chains 0 to 6 hold the ``core_clk``
flops and chain 7 the ``hclk`` flops, so no chain changes clock and no lockup
latch is needed. Chains are stitched by placement, and none ends on a
synchronizer's first stage.

Every flop is replaced by its scan twin before the power grid is built, and
the chains are stitched after global placement (flow/scan_stitch.tcl). The
``core_clk`` flops are split by x into seven strips of equal count. Within a
strip they run in six columns, up the first and down the next, so that each
chain starts and ends at the south edge near its ports. A chain that would
end on a synchronizer's first stage has that flop moved one place up.

=====  ==========  ======
Chain  Clock       Flops
=====  ==========  ======
0-5    core_clk    1,319
6      core_clk    1,314
7      hclk        93
=====  ==========  ======

Stitching comes after ``buffer_ports``, so each ``scan_out`` gets its port
buffer in the stitching stage and each ``scan_in`` in the ECO stage on the
routed database.

In ``scan_mode`` the reset synchronizers are bypassed from the reset ports and
the SRAM enables are held low.
