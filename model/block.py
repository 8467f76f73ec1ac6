from arith import (TAPS, ENTRIES, applied_tap, cancel, out_of_range, pack16, pack24, sat,
                   sign_extend, unpack16, update)

CHANNELS = 4
COMMIT_DELAY = 192
SWAP_WINDOW = 128
RELOAD_CYCLES = 16
ID_VALUE = 0x05C10100
TAP_MEMORY = 4

# at these lane counts the engine starts u at the replica beat of the
# snapshot set, so a late update is in the active bank before set 0
EARLY_START_LANES = (1, 2)

# a bus access to a word that an update may still write races with the
# engine, so it is refused for this many cycles after the snapshot. the
# matrix write-back ends well inside it.
ENGINE_GUARD = 512

# a tap write that starts up to this many cycles after the snapshot of a late
# update races it. it lands before or after the engine's tap prefetch
RACE_WINDOW = 48

# after a core reset the words of every update within this many cycles of its
# commit point are undefined, which covers the matrix commit at LANES = 4
COMMIT_TAIL = 256

# a bus write to a word of an update in flight lands in its turn, and the
# update works on the value it read. the engine has read every matrix entry in
# its u step and every tap in its prefetch before the taps are ready, at most
# 129 cycles after the snapshot at LANES = 1 and 2 and 145 at 4, so a write that
# starts later lands after the update's read, and the commit leaves its word
ENGINE_READ_BY = 150


class StimulusError(Exception):
    pass


# the order of a raced write and its update is free, so the caller runs the
# model once for each outcome: 0 when the write lands before the update reads
# the word, 1 when it lands after that read
class RaceWrite(Exception):
    pass


class Update:
    def __init__(self, cycle, channel, profile, set_index, taps, matrix, restart):
        self.cycle = cycle
        self.commit = cycle + COMMIT_DELAY
        self.channel = channel
        self.profile = profile
        self.set_index = set_index
        self.taps = taps
        self.matrix = matrix
        self.restart = restart
        self.late = False
        self.bus_crossed = False
        self.inputs = None
        self.read_taps = None
        self.after = []

    def tap_steps(self):
        window, error, stored, shift = self.inputs
        return update(window, error, [(0, 0)] * TAPS, stored, shift)[0]

    # a write that lands before the u step reads the entry
    def reread(self, entry_index, value):
        window, error, stored, shift = self.inputs
        stored = list(stored)
        stored[entry_index] = value
        self.taps, self.matrix = update(window, error, self.read_taps, stored, shift)
        self.restart = out_of_range(window, stored)
        self.inputs = (window, error, stored, shift)

    def words(self):
        taps = [(TAP_MEMORY, self.profile * 32 + self.channel * 8 + i) for i in range(TAPS)]
        matrix = [(self.channel, self.profile * 64 + e) for e in range(ENTRIES)]
        return taps + matrix


def decode(address):
    if address < 0x14:
        return ("register", address & ~3, 0)
    if 0x1000 <= address < 0x1800:
        return (TAP_MEMORY, (address >> 3) & 0xFF, (address >> 2) & 1)
    if 0x2000 <= address < 0x4000:
        return ((address - 0x2000) >> 11, (address >> 3) & 0xFF, (address >> 2) & 1)
    return None


class Block:
    def __init__(self, lanes):
        self.lanes = lanes
        self.interval = 32 // lanes
        self.apply_offset = 8 * lanes
        # the update has started this many cycles after its snapshot
        self.update_start = 0 if lanes in EARLY_START_LANES else self.interval + 16
        self.cycle = 0

        # registers
        self.ctrl = 0
        self.delay_setting = 0
        self.early = 0
        self.in_chirp = 0
        self.profile = 0
        self.committed = 0
        self.restarted = 0
        # every update commits, so this stays zero; the vector listing prints it
        self.discarded = 0

        # settings of the current set
        self.enable = 0
        self.adapt = 0
        self.shift = 0
        self.delay = 0

        # replica and tap line
        self.replica = []
        self.line = [(0, 0)] * TAPS
        self.window = None
        self.sample_seen = False
        self.set_cycle = None
        self.set_index = -1
        self.set_early = False

        # chirp and banks
        self.chirp_seen = False
        self.chirp_cycle = None
        self.chirp_count = 0
        self.active = [[(0, 0)] * TAPS for _ in range(CHANNELS)]
        self.previous = None
        self.loaded = None
        self.applications = {}

        # memories, None until written
        self.memories = [[None] * 256 for _ in range(5)]
        self.pending = []
        self.recent = []
        self.write_buffer = None
        self.read_buffer = None
        self.log = []

        # source-rule bookkeeping
        self.last_replica = None
        self.last_rx = [None] * CHANNELS
        self.bus_in_set = False
        self.bus_since_chirp = False

        # outcome of a raced write, None until the caller forks the model
        self.outcome = None
        self.raced = False
        self.last_met = False

        # results
        self.expect = []
        self.outputs = []
        self.window_start = None
        self.window_words = []
        self.history = []

    def fail(self, message):
        raise StimulusError("cycle %d: %s" % (self.cycle, message))

    # streams

    def step(self, replica, rx):
        t = self.cycle
        self.commit_due(t)
        if replica is not None:
            user, data = replica
            if self.last_replica is not None and t - self.last_replica < self.interval:
                self.fail("replica beats closer than T")
            self.last_replica = t
            if user & 1:
                self.chirp_start(t, (user >> 1) & 3)
            else:
                self.sample(t, unpack16(data))
        for channel in range(CHANNELS):
            if channel in rx:
                self.receive(t, channel, unpack16(rx[channel]))
        self.cycle += 1

    def idle(self, count):
        for _ in range(count):
            self.commit_due(self.cycle)
            self.cycle += 1

    def commit_due(self, t):
        while self.pending and self.pending[0].commit <= t:
            self.commit(self.pending.pop(0))

    def commit(self, job):
        base = job.profile * 32 + job.channel * 8
        for i, tap in enumerate(job.taps):
            self.store(TAP_MEMORY, base + i, tap, True)
        for e, value in enumerate(job.matrix):
            self.store(job.channel, job.profile * 64 + e, value, True)
        for memory, word, value in job.after:
            self.store(memory, word, value)
        self.committed += 1
        self.restarted += job.restart
        taps = [applied_tap(w) for w in job.taps]

        if not job.late:
            self.applications.setdefault(job.channel, []).append(
                (job.set_index + self.apply_offset, taps))
        elif self.lanes in EARLY_START_LANES:
            if job.profile == self.profile:
                self.active[job.channel] = taps
        elif job.profile == self.profile:
            self.applications.setdefault(job.channel, []).append((self.apply_offset, taps))

    def chirp_start(self, t, profile):
        if self.chirp_seen and t - self.chirp_cycle < SWAP_WINDOW:
            self.fail("chirp-start beats closer than 128 cycles")

        # a late update of an earlier chirp start reaches the memory before this load
        for job in [job for job in self.pending if job.late]:
            self.pending.remove(job)
            self.commit(job)
        for job in self.pending:
            if job.bus_crossed:
                self.fail("bus transfer between a snapshot and a chirp start before its commit")
            job.late = True
        self.applications = {}

        if self.delay_setting != self.delay:
            self.delay = self.delay_setting
            s = len(self.replica)
            for j in range(TAPS - 1):
                if self.delay + j + 1 <= 256:
                    self.line[j] = self.sample_at(s - self.delay - 1 - j)
                else:
                    self.line[j] = (0, 0)

        self.previous = [list(bank) for bank in self.active]
        self.active = []
        for channel in range(CHANNELS):
            words = [self.fetch(TAP_MEMORY, profile * 32 + channel * 8 + i) for i in range(TAPS)]
            self.active.append([applied_tap(w) for w in words])
        self.loaded = [list(bank) for bank in self.active]

        self.chirp_seen = True
        self.chirp_cycle = t
        self.chirp_count += 1
        self.in_chirp = 1
        self.profile = profile

        # late updates commit after the load has read the tap memory
        if self.lanes in EARLY_START_LANES:
            while self.pending:
                self.commit(self.pending.pop(0))
        self.window = None
        self.set_index = -1
        self.bus_since_chirp = False

    def sample_at(self, index):
        if index < 0:
            return (0, 0)
        return self.replica[index]

    def sample(self, t, value):
        if self.chirp_seen and t - self.chirp_cycle < RELOAD_CYCLES:
            self.fail("sample beat during the tap line reload")
        self.enable = self.ctrl & 0xF
        self.adapt = (self.ctrl >> 4) & 0xF
        self.shift = (self.ctrl >> 8) & 0xF

        k = len(self.replica)
        self.replica.append(value)
        self.line = [self.sample_at(k - self.delay)] + self.line[:TAPS - 1]
        self.window = list(self.line)
        self.set_index += 1
        self.set_cycle = t
        self.sample_seen = True
        self.set_early = self.chirp_seen and t - self.chirp_cycle < SWAP_WINDOW
        if self.set_early:
            if self.bus_since_chirp:
                self.fail("bus transfer between a chirp start and an early sample beat")
            self.early = 1
        self.bus_in_set = False

    def receive(self, t, channel, value):
        if self.last_rx[channel] is not None and t - self.last_rx[channel] < self.interval:
            self.fail("rx%d beats closer than T" % channel)
        self.last_rx[channel] = t
        if not self.sample_seen:
            self.expect.append("D %d" % channel)
            return
        if self.window is None:
            self.fail("rx%d beat between a chirp start and its first sample" % channel)
        if t - self.set_cycle > self.interval - 1:
            self.fail("rx%d beat more than T - 1 cycles after its replica beat" % channel)
        if self.bus_in_set:
            self.fail("bus transfer between a replica beat and its rx beats")
        if not (self.enable >> channel) & 1:
            self.expect.append("D %d" % channel)
            return

        # the newest taps whose apply set has begun, in the order of their commits
        pending = self.applications.get(channel, [])
        due = [taps for start, taps in pending if self.set_index >= start]
        if due:
            self.active[channel] = due[-1]
            self.applications[channel] = [item for item in pending if self.set_index < item[0]]

        # early sets meet the old bank or the loaded one, never a late update's taps
        bank = self.loaded[channel] if self.set_early else self.active[channel]
        out = cancel(value, bank, self.window)
        line = "O %d %08x" % (channel, pack16(out))
        if self.set_early:
            other = cancel(value, self.previous[channel], self.window)
            if other != out:
                line += " %08x" % pack16(other)
        self.expect.append(line)
        self.outputs.append((self.chirp_count, channel, value, out))

        if (self.chirp_seen and (self.adapt >> channel) & 1
                and self.set_index % 64 == 16 * channel + 15):
            if self.set_early:
                self.fail("snapshot of an early set")
            self.snapshot(t, channel, out)

    def snapshot(self, t, channel, error):
        p = self.profile

        # an update of this channel and profile still in flight is late, and
        # the engine writes it back before this update reads the taps and matrix
        for job in [job for job in self.pending if job.channel == channel and job.profile == p]:
            self.pending.remove(job)
            self.commit(job)
        taps = [self.fetch(TAP_MEMORY, p * 32 + channel * 8 + i) for i in range(TAPS)]
        stored = [self.fetch(channel, p * 64 + e) for e in range(ENTRIES)]
        new_taps, new_matrix = update(self.window, error, taps, stored, self.shift)
        restart = out_of_range(self.window, stored)
        job = Update(t, channel, p, self.set_index, new_taps, new_matrix, restart)
        job.inputs = (self.window, error, stored, self.shift)
        job.read_taps = taps
        self.pending.append(job)
        self.recent.append(job)

    # memories

    def fetch(self, memory, word):
        value = self.memories[memory][word]
        if value is None:
            self.fail("memory %d word %d used before it was written" % (memory, word))
        return value

    def store(self, memory, word, value, engine=False):
        self.memories[memory][word] = value
        self.log.append((self.cycle, memory, word, value, engine))

    # bus

    def bus_line(self, kind):
        self.close_window()
        if kind == "B":
            return
        for job in self.pending:
            job.bus_crossed = True
        self.bus_in_set = True
        self.bus_since_chirp = True
        self.recent = [job for job in self.recent if self.cycle - job.cycle < ENGINE_GUARD]

    def check_quiet(self, memory, word):
        for job in self.recent:
            if memory is None or (memory, word) in job.words():
                self.fail("bus access races an update of channel %d" % job.channel)

    # the update whose word a write meets after the engine has read it, or None
    # where the write must be refused. a late update reads its taps only after
    # the swap
    def meeting_job(self, memory, word):
        jobs = [job for job in self.recent if (memory, word) in job.words()]
        if len(jobs) != 1 or jobs[0].late or self.cycle - jobs[0].cycle < ENGINE_READ_BY:
            return None
        return jobs[0]

    # a write of Q that may land before or after the update reads its word: a tap
    # of a late update shortly after its snapshot, or a matrix entry of an update
    # that may not have read it yet
    def racing_job(self, address):
        target = decode(address)
        if target is None or target[0] == "register" or target[2] != 1 or self.write_buffer is None:
            return None
        memory, word, _ = target
        for job in self.recent:
            if (memory, word) not in job.words():
                continue
            if memory == TAP_MEMORY:
                if job.late and self.cycle - job.cycle <= RACE_WINDOW:
                    return job
            elif job in self.pending and not job.late and self.cycle - job.cycle < ENGINE_READ_BY:
                return job
        return None

    def race(self, job, address, data):
        memory, word, _ = decode(address)
        written = (self.write_buffer, sign_extend(data, 24))
        self.raced = True
        if memory != TAP_MEMORY:
            if self.outcome == 0:
                job.reread(word % 64, written)
            else:
                job.after.append((memory, word, written))
            return
        index = word % TAPS
        if self.outcome == 0:
            step = job.tap_steps()[index]
            built = (sat(written[0] + step[0], 24), sat(written[1] + step[1], 24))
            if job in self.pending:
                job.taps[index] = built
            else:
                self.store(TAP_MEMORY, word, built, True)
        elif job in self.pending:
            job.after.append((TAP_MEMORY, word, written))
        else:
            self.store(TAP_MEMORY, word, written)

    def write(self, address, data):
        job = self.racing_job(address)
        if job is not None and self.outcome is None:
            raise RaceWrite()
        if job is not None and self.raced:
            self.fail("a second raced write, the bench follows one")
        self.bus_line("W")
        self.last_met = job is not None
        if job is not None:
            self.race(job, address, data)
            return
        target = decode(address)
        if target is None or target[0] == "register" and address in (0x00, 0x10):
            self.fail("write to %04x must be an E line" % address)
        memory, word, half = target
        if memory == "register":
            if address == 0x04:
                self.ctrl = data & 0xFFF
            elif address == 0x08:
                self.delay_setting = data & 0xFF
            elif address == 0x0C and data & 1:
                self.early = 0
            return
        met = self.meeting_job(memory, word)
        if met is None:
            self.check_quiet(memory, word)
        if memory == TAP_MEMORY and self.chirp_seen and self.cycle - self.chirp_cycle < SWAP_WINDOW:
            self.fail("tap write during the profile load")
        if half == 0:
            self.write_buffer = sign_extend(data, 24)
            return
        if self.write_buffer is None:
            self.fail("write of Q without I")
        value = (self.write_buffer, sign_extend(data, 24))
        self.last_met = met is not None
        if met in self.pending:
            met.after.append((memory, word, value))
            return
        self.store(memory, word, value)

    def read(self, address):
        self.bus_line("R")
        target = decode(address)
        if target is None:
            self.fail("read of %04x must be an E line" % address)
        memory, word, half = target
        if memory == "register":
            return self.register(address)
        self.check_quiet(memory, word)
        if half == 0:
            value = self.fetch(memory, word)
            self.read_buffer = (memory, word, value[1])
            return value[0] & 0xFFFFFFFF
        if self.read_buffer == "unknown":
            self.fail("read of Q after background reads")
        if self.read_buffer is not None and self.read_buffer[:2] == (memory, word):
            return self.read_buffer[2] & 0xFFFFFFFF
        return self.fetch(memory, word)[1] & 0xFFFFFFFF

    def register(self, address):
        if address == 0x00:
            return ID_VALUE | self.lanes
        if address == 0x04:
            return self.ctrl
        if address == 0x08:
            return self.delay_setting
        if address == 0x0C:
            if self.chirp_seen and self.cycle - self.chirp_cycle < SWAP_WINDOW:
                self.fail("STATUS read during the profile load")
            return self.early | self.in_chirp << 1 | self.profile << 4
        self.check_quiet(None, None)
        return (self.committed & 0xFFFF) | (self.restarted & 0xFFFF) << 16

    def error(self, address, write):
        self.bus_line("E")
        target = decode(address)
        legal = target is not None and not (write and target[0] == "register"
                                             and address in (0x00, 0x10))
        if legal:
            self.fail("%04x is a legal target" % address)

    # words that an update may have written in part are left undefined
    def core_reset(self, cycles, address, write):
        self.close_window()
        target = decode(address)
        if target is None or write and target[0] == "register" and address in (0x00, 0x10):
            self.fail("the access after a core reset must have a legal target")
        undefined = set()
        for job in self.recent:
            if job in self.pending or self.cycle - job.commit < COMMIT_TAIL:
                undefined.update(job.words())
        kept = (self.memories, self.expect, self.outputs, self.history, self.log,
                self.chirp_count, self.outcome, self.raced, self.write_buffer)
        cycle = self.cycle + cycles
        self.__init__(self.lanes)
        (self.memories, self.expect, self.outputs, self.history, self.log,
         self.chirp_count, self.outcome, self.raced, self.write_buffer) = kept
        self.cycle = cycle
        for memory, word in sorted(undefined):
            self.memories[memory][word] = None
        return sorted(undefined)

    def background(self, words):
        self.bus_line("B")
        self.window_start = self.cycle
        self.window_words = words
        self.read_buffer = "unknown"

    def close_window(self):
        if self.window_start is None:
            return
        # engine writes shortly before the window may still be landing in it
        start = self.window_start - ENGINE_GUARD
        for memory, word in self.window_words:
            writes = [item for item in self.log if item[1] == memory and item[2] == word]
            settled = 0
            for index, item in enumerate(writes):
                if not item[4] or item[0] <= start:
                    settled = index
            values = [item[3] for item in writes[settled:]]
            for job in self.pending:
                if (memory, word) in job.words():
                    if memory == TAP_MEMORY:
                        values.append(job.taps[word % 8])
                    else:
                        values.append(job.matrix[word % 64])
            if not values:
                self.fail("history word %d/%d never written" % (memory, word))
            unique = []
            for value in values:
                if value not in unique:
                    unique.append(value)
            self.history.append("H %d %d %s" % (memory, word,
                                                " ".join("%012x" % pack24(v) for v in unique)))
        self.window_start = None

    def finish(self):
        self.close_window()
