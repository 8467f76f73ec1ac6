import random

from arith import ENTRIES, TAPS, entry
from block import CHANNELS, ENGINE_GUARD, ENGINE_READ_BY, TAP_MEMORY
from stimulus import (Scene, Stimulus, aligned_set, chirp, chirp_start, earliest_set,
                      memory_address, q420, sample_set, sets_until, snapshot_cycle, wait_until,
                      word_set)

ENGINE_IDLE = 600
DELTA = 3.5
ALL = 0xF


def all_channels(offset=0):
    return {channel: offset for channel in range(CHANNELS)}


def spread_offsets(rng, interval):
    return {channel: rng.randrange(interval) for channel in range(CHANNELS)}


def ctrl_value(enable, adapt, shift):
    return enable | adapt << 4 | shift << 8


def random_word(rng):
    return (rng.randrange(1 << 24) - (1 << 23), rng.randrange(1 << 24) - (1 << 23))


def small_taps(rng, size=0.2):
    return [[(q420(size * (2 * rng.random() - 1)) << 2, q420(size * (2 * rng.random() - 1)) << 2)
             for _ in range(TAPS)] for _ in range(CHANNELS)]


def true_taps(scene, profile):
    banks = []
    for taps in scene.paths[profile]:
        banks.append([(round(tap.real * (1 << 22)), round(tap.imag * (1 << 22))) for tap in taps])
    return banks


def readback(stimulus, profiles, channels, entries=(0, 7, 35)):
    for profile in profiles:
        for channel in channels:
            for i in (0, 3, 7):
                stimulus.read_word(TAP_MEMORY, profile * 32 + channel * 8 + i)
            for e in entries:
                stimulus.read_word(channel, profile * 64 + e)


def settle(stimulus):
    stimulus.idle(ENGINE_IDLE)


def workload(lanes, chirps, sets, seed, shift=4, delay=5, before=16):
    rng = random.Random(seed)
    stimulus = Stimulus(lanes)
    scene = Scene(rng, delay)
    profiles = (1, 2)
    for profile in profiles:
        scene.spillover(profile)

    stimulus.phase("preload")
    stimulus.read(0x0000)
    for profile in profiles:
        stimulus.preload(profile, range(CHANNELS), delta=DELTA)
    stimulus.write(0x0008, delay)
    stimulus.write(0x0004, ctrl_value(ALL, ALL, shift))
    stimulus.read(0x0004)
    stimulus.read(0x0008)

    # sets before the first chirp start run with a zero bank
    stimulus.phase("before-chirp")
    stimulus.idle(4)
    offsets = spread_offsets(rng, stimulus.interval)
    for _ in range(before):
        sample_set(stimulus, scene, profiles[0], offsets)

    stimulus.phase("chirps")
    for number in range(chirps):
        profile = profiles[number % 2]
        chirp(stimulus, scene, profile, sets, spread_offsets(rng, stimulus.interval))

    settle(stimulus)
    stimulus.phase("readback")
    stimulus.read(0x0010)
    stimulus.read(0x000C)
    readback(stimulus, profiles, range(CHANNELS))
    return stimulus


def bus(lanes, seed):
    rng = random.Random(seed)
    stimulus = Stimulus(lanes)

    stimulus.phase("registers")
    for address in (0x0000, 0x0004, 0x0008, 0x000C, 0x0010):
        stimulus.read(address)
    stimulus.write(0x0004, 0xFFFFFFFF)
    stimulus.read(0x0004)
    stimulus.write(0x0004, 0x00000A5C)
    stimulus.read(0x0004)
    stimulus.write(0x0008, 0x123456FF)
    stimulus.read(0x0008)
    stimulus.write(0x0008, 0x00000000)
    stimulus.read(0x0008)
    stimulus.write(0x000C, 0xFFFFFFFF)
    stimulus.read(0x000C)
    stimulus.write(0x0004, 0)

    stimulus.phase("errors")
    for address, write in ((0x0014, 0), (0x0014, 1), (0x0FFC, 0), (0x0800, 1), (0x1800, 0),
                           (0x1FFC, 1), (0x4000, 0), (0x4004, 1), (0x8000, 0), (0xFFFC, 1),
                           (0x0000, 1), (0x0010, 1)):
        stimulus.error(address, write)
    stimulus.read(0x0000)
    stimulus.read(0x0010)

    # hwdata[31:24] carries junk that the block must ignore
    stimulus.phase("memories")
    words = {TAP_MEMORY: (0, 1, 31, 32, 63, 64, 95, 96, 127, 128, 129, 200, 254, 255)}
    for memory in range(4):
        words[memory] = (0, 1, 35, 36, 63, 64, 99, 100, 127, 128, 191, 192, 227, 255)
    for memory, chosen in words.items():
        for word in chosen:
            value = random_word(rng)
            junk = rng.randrange(256) << 24
            stimulus.write(memory_address(memory, word, 0), (value[0] & 0xFFFFFF) | junk)
            stimulus.write(memory_address(memory, word, 1), (value[1] & 0xFFFFFF) | junk)
    for memory, chosen in words.items():
        for word in chosen:
            stimulus.read_word(memory, word)

    stimulus.phase("buffers")
    stimulus.read(memory_address(2, 100, 1))
    stimulus.read(memory_address(2, 99, 0))
    stimulus.read(memory_address(2, 100, 1))
    stimulus.read(memory_address(1, 64, 0))
    stimulus.read(memory_address(3, 64, 1))
    stimulus.read(memory_address(3, 64, 0))
    stimulus.write(memory_address(TAP_MEMORY, 160, 0), 0x00123456)
    stimulus.write(memory_address(TAP_MEMORY, 161, 1), 0x00ABCDEF)
    stimulus.write(memory_address(TAP_MEMORY, 162, 1), 0x00000001)
    stimulus.read_word(TAP_MEMORY, 161)
    stimulus.read_word(TAP_MEMORY, 162)

    # a rewrite between the two reads leaves the old Q in the read buffer
    for memory, word, other in ((TAP_MEMORY, 161, 162), (3, 64, 100)):
        stimulus.read(memory_address(memory, word, 0))
        stimulus.write_word(memory, word, (0x5A5A5A, 0x3C3C3C))
        stimulus.read(memory_address(memory, word, 1))
        stimulus.read(memory_address(memory, other, 1))
        stimulus.read(memory_address(memory, word, 1))
        stimulus.read_word(memory, word)

    stimulus.phase("adaptation")
    scene = Scene(rng, 2)
    scene.spillover(0)
    stimulus.preload(0, range(CHANNELS), delta=DELTA)
    stimulus.write(0x0008, 2)
    stimulus.write(0x0004, ctrl_value(ALL, ALL, 4))
    chirp(stimulus, scene, 0, 0, {})
    watched = [(TAP_MEMORY, i) for i in range(8)] + [(TAP_MEMORY, 13), (TAP_MEMORY, 31)]
    watched += [(0, 0), (0, 1), (0, 8), (0, 35), (1, 0), (1, 35), (2, 5), (3, 35)]
    watched += [(TAP_MEMORY, 128), (0, 36), (3, 255)]
    stimulus.background(watched)
    offsets = spread_offsets(rng, stimulus.interval)
    for _ in range(200):
        sample_set(stimulus, scene, 0, offsets)
    settle(stimulus)

    stimulus.phase("readback")
    stimulus.read(0x0010)
    stimulus.read(0x000C)
    readback(stimulus, (0,), range(CHANNELS))
    for memory, word in watched:
        stimulus.read_word(memory, word)
    return stimulus


def partial(lanes, seed, chirps=4, sets=300):
    rng = random.Random(seed)
    stimulus = Stimulus(lanes)
    scene = Scene(rng, 4)
    profiles = (0, 3)
    stimulus.phase("preload")
    for profile in profiles:
        scene.spillover(profile)
        stimulus.preload_taps(profile, true_taps(scene, profile))
    stimulus.write(0x0008, 4)
    stimulus.write(0x0004, ctrl_value(0x3, 0, 4))

    # beats of the disabled receivers are dropped
    stimulus.phase("drops")
    chirp(stimulus, scene, profiles[0], 8, all_channels(3))

    stimulus.phase("two-channels")
    for number in range(chirps):
        offsets = {0: rng.randrange(stimulus.interval), 1: rng.randrange(stimulus.interval)}
        chirp(stimulus, scene, profiles[number % 2], sets, offsets)

    settle(stimulus)
    stimulus.phase("readback")
    stimulus.read(0x0010)
    stimulus.read(0x0004)
    return stimulus


def idle(lanes, cycles=15000):
    stimulus = Stimulus(lanes)
    stimulus.phase("setup")
    stimulus.write(0x0004, ctrl_value(ALL, ALL, 4))
    stimulus.write(0x0008, 7)
    stimulus.phase("idle")
    stimulus.idle(cycles)
    stimulus.phase("readback")
    for address in (0x0000, 0x0004, 0x0008, 0x000C, 0x0010):
        stimulus.read(address)
    return stimulus


def chirp_at(stimulus, profile, cycle, data=0):
    wait_until(stimulus, cycle)
    chirp_start(stimulus, profile, data)
    if stimulus.block.chirp_cycle != cycle:
        raise ValueError("chirp start missed cycle %d" % cycle)


def sets(stimulus, scene, profile, count, offsets, user=0):
    for _ in range(count):
        aligned_set(stimulus, scene, profile, offsets, user)


def chirp_boundary(lanes, seed):
    rng = random.Random(seed)
    stimulus = Stimulus(lanes)
    interval = stimulus.interval
    scene = Scene(rng, 3, kind="chirp")
    for profile in (0, 1, 3):
        scene.spillover(profile)

    # the diagonal of channel 1 carries a Q part that the engine must ignore
    stimulus.phase("preload")
    banks = small_taps(rng)
    banks[0] = [(0, 0)] * TAPS
    banks[1] = [(0, 0)] * TAPS
    stimulus.preload_taps(0, banks)
    stimulus.preload_matrix(0, 0, DELTA)
    stimulus.preload_matrix(0, 1, DELTA, diagonal_q=0x5A5A5A - (1 << 24))
    stimulus.preload_taps(1, small_taps(rng))
    stimulus.preload_matrix(1, 0, DELTA)
    stimulus.preload_matrix(1, 1, DELTA, diagonal_q=0x123456)
    stimulus.preload_taps(3, true_taps(scene, 3))
    stimulus.write(0x0008, 3)
    stimulus.write(0x0004, ctrl_value(ALL, 0, 4))

    # rx beats before the first replica sample are dropped, then the first
    # replica sample and all four rx beats share one cycle
    stimulus.phase("first-beats")
    stimulus.cycle(None, {channel: rng.randrange(1 << 32) for channel in range(CHANNELS)})
    stimulus.idle(2 * interval)
    sample_set(stimulus, scene, 0, all_channels(0))
    sets(stimulus, scene, 0, 4, {0: 3, 1: 0, 2: interval - 1, 3: 7}, user=6)
    stimulus.write(0x0004, ctrl_value(ALL, 0x3, 4))

    # chirp start 100 cycles after the snapshot discards it
    stimulus.phase("discard-before")
    offsets = {0: 0, 1: 5, 2: 9, 3: interval - 1}
    chirp_start(stimulus, 0, 0xDEADBEEF)
    stimulus.idle(127)
    sets(stimulus, scene, 0, 16, offsets)
    snapshot = snapshot_cycle(stimulus, 0)
    sets_until(stimulus, scene, 0, offsets, snapshot + 100)

    # repeated profile, chirp start at t + 191 discards
    stimulus.phase("discard-191")
    chirp_at(stimulus, 0, snapshot + 100)
    stimulus.idle(127)
    offsets = {0: interval - 1, 1: 2, 2: 4, 3: 6}
    sets(stimulus, scene, 0, 16, offsets)
    snapshot = snapshot_cycle(stimulus, 0)
    sets_until(stimulus, scene, 0, offsets, snapshot + 191)

    # repeated profile, chirp start at t + 192 commits and the load sees the new taps
    stimulus.phase("commit-192")
    chirp_at(stimulus, 0, snapshot + 191, 0xFFFFFFFF)
    stimulus.idle(127)
    offsets = {0: 7, 1: 1, 2: 0, 3: 3}
    sets(stimulus, scene, 0, 16, offsets)
    snapshot = snapshot_cycle(stimulus, 0)
    sets_until(stimulus, scene, 0, offsets, snapshot + 192)

    # early beats meet the old or the new bank
    stimulus.phase("early")
    chirp_at(stimulus, 0, snapshot + 192)
    stimulus.idle(39)
    offsets = {0: 1, 1: 4, 2: 8, 3: 12}
    sets(stimulus, scene, 0, 32, offsets)
    snapshot = snapshot_cycle(stimulus, 1)
    sets_until(stimulus, scene, 0, offsets, snapshot + 300)

    # profile change, commit exactly at the chirp start into another profile
    stimulus.phase("profile-change")
    chirp_at(stimulus, 1, snapshot + 300)
    stimulus.idle(127)
    offsets = {0: 2, 1: interval - 2, 2: 5, 3: 0}
    sets(stimulus, scene, 1, 32, offsets)
    snapshot = snapshot_cycle(stimulus, 1)
    sets_until(stimulus, scene, 1, offsets, snapshot + 192)

    # first sample 16 cycles after the chirp start, no snapshot in this chirp
    stimulus.phase("early-16")
    chirp_at(stimulus, 3, snapshot + 192)
    stimulus.idle(15)
    sets(stimulus, scene, 3, 12, all_channels(interval - 1))

    stimulus.phase("commit-193")
    chirp_start(stimulus, 0)
    stimulus.idle(127)
    offsets = {0: 5, 1: 6, 2: 7, 3: 8}
    sets(stimulus, scene, 0, 16, offsets)
    snapshot = snapshot_cycle(stimulus, 0)
    sets_until(stimulus, scene, 0, offsets, snapshot + 193)

    stimulus.phase("last-chirp")
    chirp_at(stimulus, 0, snapshot + 193)
    stimulus.idle(127)
    sets(stimulus, scene, 0, 20, offsets)

    settle(stimulus)
    stimulus.phase("readback")
    stimulus.read(0x0010)
    stimulus.read(0x000C)
    stimulus.write(0x000C, 0x00000001)
    stimulus.read(0x000C)
    readback(stimulus, (0, 1), (0, 1), entries=(0, 1, 8, 14, 35))
    for i in range(TAPS):
        stimulus.read_word(TAP_MEMORY, i)
    return stimulus


def rx_phase(lanes, seed):
    rng = random.Random(seed)
    stimulus = Stimulus(lanes)
    last = stimulus.interval - 1
    scene = Scene(rng, 6)
    scene.spillover(2)

    stimulus.phase("preload")
    stimulus.preload(2, range(CHANNELS), small_taps(rng), delta=DELTA)
    stimulus.write(0x0008, 6)
    stimulus.write(0x0004, ctrl_value(ALL, ALL, 5))

    mixes = [{0: 0, 1: last - 2, 2: last - 1, 3: last},
             {0: last, 1: 0, 2: last - 2, 3: last - 1},
             {0: last - 1, 1: last, 2: 0, 3: last - 2},
             {0: last - 2, 1: last - 1, 2: last, 3: 0},
             all_channels(0), all_channels(last), all_channels(last - 1),
             {0: last, 1: last, 2: 0, 3: 0},
             {0: 0, 2: last - 1}, {1: last - 2, 3: last}, {0: last, 1: 0, 2: last, 3: 0}]

    # per chirp: offsets forced at the snapshot sets, None for a missing beat
    plans = [({15: last, 31: None, 47: last - 2, 63: last}, 3, 191),
             ({15: 0, 31: last - 2, 47: last - 1, 63: 0}, 2, 192),
             ({15: last - 1, 31: last}, None, None)]
    for number, (forced, channel, distance) in enumerate(plans):
        stimulus.phase("chirp-%d" % number)
        chirp_start(stimulus, 2)
        stimulus.idle(127)
        count = 16 * channel + 16 if channel is not None else 40
        for n in range(count):
            offsets = dict(rng.choice(mixes))
            snapshot_channel = (n % 64 - 15) // 16
            if n % 16 == 15 and n in forced:
                offsets[snapshot_channel] = forced[n]
                if forced[n] is None:
                    del offsets[snapshot_channel]
            aligned_set(stimulus, scene, 2, offsets)
        if channel is not None:
            snapshot = snapshot_cycle(stimulus, channel)
            sets_until(stimulus, scene, 2, all_channels(last), snapshot + distance)
            if stimulus.block.cycle != snapshot + distance:
                raise ValueError("chirp start missed")

    settle(stimulus)
    stimulus.phase("readback")
    stimulus.read(0x0010)
    readback(stimulus, (2,), range(CHANNELS))
    return stimulus


def pair_word(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def settings(lanes, seed):
    rng = random.Random(seed)
    stimulus = Stimulus(lanes)
    interval = stimulus.interval
    scene = Scene(rng, 3)
    scene.spillover(1)
    offsets = {0: 2, 1: 6, 2: 10, 3: interval - 2}

    stimulus.phase("preload")
    stimulus.preload(1, range(CHANNELS), small_taps(rng), delta=DELTA)
    stimulus.write(0x0008, 3)
    stimulus.write(0x0004, ctrl_value(ALL, ALL, 4))

    # enables change between sets in the middle of a chirp
    stimulus.phase("enables")
    chirp_start(stimulus, 1)
    stimulus.idle(127)
    sets(stimulus, scene, 1, 25, offsets)
    stimulus.write(0x0004, ctrl_value(ALL, 0xD, 4))
    sets(stimulus, scene, 1, 15, offsets)
    stimulus.write(0x0004, ctrl_value(0xB, 0xD, 4))
    sets(stimulus, scene, 1, 16, offsets)
    stimulus.write(0x0004, ctrl_value(ALL, 0xD, 4))
    sets(stimulus, scene, 1, 19, offsets)
    stimulus.write(0x0004, ctrl_value(0x7, 0xD, 4))
    sets(stimulus, scene, 1, 11, offsets)
    stimulus.write(0x0004, ctrl_value(ALL, 0xD, 4))
    sets(stimulus, scene, 1, 14, offsets)
    settle(stimulus)
    stimulus.read(0x0010)
    stimulus.read(0x0004)
    for channel in range(CHANNELS):
        for i in range(TAPS):
            stimulus.read_word(TAP_MEMORY, 32 + channel * 8 + i)
    for channel in (1, 2):
        for e in (0, 1, 9, 20, 35):
            stimulus.read_word(channel, 64 + e)

    # channel 0 is disabled from the set after its update until 135 sets past
    # its apply set, so its next job comes after the set tag has wrapped
    stimulus.phase("long-disable")
    stimulus.write(0x0004, ctrl_value(ALL, 0x1, 4))
    chirp_start(stimulus, 1)
    stimulus.idle(127)
    sets(stimulus, scene, 1, 16, offsets)
    stimulus.write(0x0004, ctrl_value(0xE, 0x1, 4))
    apply_set = 15 + stimulus.block.apply_offset
    sets(stimulus, scene, 1, apply_set + 135 - 16, offsets)
    stimulus.write(0x0004, ctrl_value(ALL, 0, 4))
    sets(stimulus, scene, 1, 12, offsets)
    settle(stimulus)
    stimulus.read(0x0010)
    for i in range(TAPS):
        stimulus.read_word(TAP_MEMORY, 32 + i)

    # delay changes at chirp starts, the last one writes the same value again
    stimulus.phase("delays")
    stimulus.write(0x0004, ctrl_value(ALL, 0, 4))
    for delay in (10, 0, 255, 1, 1):
        stimulus.write(0x0008, delay)
        stimulus.read(0x0008)
        scene.delay = delay
        chirp_start(stimulus, 1)
        stimulus.idle(127)
        sets(stimulus, scene, 1, 24, offsets)

    # taps near +2 and -2, half-LSB conversions, full-scale samples
    stimulus.phase("extremes")
    top = (1 << 23) - 1
    bottom = -(1 << 23)
    banks = [[(0x200000, 0)] + [(0, 0)] * 7,
             [(top, top), (0x7FFF80, 0x7FFF7F), (0x7FFF7F, bottom), (top, 0x7FFF80),
              (0x7FFF80, top), (top, top), (0x7FFF7F, 0x7FFF7F), (top, bottom)],
             [(bottom, bottom), (-0x7FFF80, -0x7FFF81), (-0x7FFF81, top), (bottom, -0x7FFF80),
              (-0x7FFF80, bottom), (bottom, bottom), (-0x7FFF7F, -0x7FFF7F), (bottom, top)],
             [(0x80, -0x80), (0x180, -0x180), (0x7F, -0x81), (0x17F, -0x17F),
              (0x81, -0x7F), (-0x180, 0x180), (0x280, -0x280), (0x7FFF80, -0x7FFF80)]]
    stimulus.preload_taps(3, banks)
    stimulus.write(0x0008, 0)
    scene.delay = 0
    chirp_start(stimulus, 3)
    stimulus.idle(127)
    replica = [(1, 1), (-1, -1), (1, -1), (-1, 1), (3, -3), (0x7FFF, 0x7FFF), (-0x8000, -0x8000),
               (0x7FFF, -0x8000), (-0x8000, 0x7FFF), (5, 7), (-0x8000, -0x8000),
               (-0x8000, -0x8000), (0x7FFF, 0x7FFF), (0x7FFF, 0x7FFF), (0x7FFF, 0x7FFF),
               (0x7FFF, 0x7FFF), (0x7FFF, 0x7FFF), (0x7FFF, 0x7FFF), (0x7FFF, 0x7FFF),
               (0x7FFF, 0x7FFF), (-0x8000, -0x8000), (-0x8000, -0x8000), (-0x8000, -0x8000),
               (-0x8000, -0x8000), (-0x8000, -0x8000), (-0x8000, -0x8000), (-0x8000, -0x8000),
               (-0x8000, -0x8000)]
    rx_values = [(0x7FFF, 0x7FFF), (-0x8000, -0x8000), (0, 0), (0x7FFF, -0x8000), (-0x8000, 0x7FFF)]
    for n in range(40):
        sample = replica[n] if n < len(replica) else (rng.randrange(65536) - 32768,
                                                      rng.randrange(65536) - 32768)
        rx_words = {}
        for channel in range(CHANNELS):
            value = rx_values[(n + channel) % len(rx_values)] if n % 3 else (
                rng.randrange(65536) - 32768, rng.randrange(65536) - 32768)
            rx_words[channel] = pair_word(*value)
        word_set(stimulus, scene, pair_word(*sample), rx_words, offsets)

    # junk matrices and taps with full-scale samples drive the saturations
    stimulus.phase("update-extremes")
    for channel in range(CHANNELS):
        for e in range(ENTRIES):
            stimulus.write_word(channel, 128 + e, random_word(rng))
    stimulus.preload_taps(2, [[random_word(rng) for _ in range(TAPS)] for _ in range(CHANNELS)])
    stimulus.write(0x0008, 2)
    scene.delay = 2
    for shift in (0, 15, 1):
        chirp_start(stimulus, 2)
        stimulus.write(0x0004, ctrl_value(ALL, ALL, shift))
        stimulus.idle(127)
        for n in range(80):
            rx_words = {channel: rng.randrange(1 << 32) for channel in range(CHANNELS)}
            word_set(stimulus, scene, rng.randrange(1 << 32), rx_words, offsets)

    settle(stimulus)
    stimulus.phase("readback")
    stimulus.read(0x0010)
    readback(stimulus, (2,), range(CHANNELS), entries=(0, 1, 8, 20, 35))
    return stimulus


def last_job(stimulus, channel, profile=None):
    jobs = [job for job in stimulus.block.recent
            if job.channel == channel and profile in (None, job.profile)]
    return jobs[-1] if jobs else None


def snapshot_count(length):
    return sum(1 for n in range(length) for channel in range(CHANNELS)
               if n % 64 == 16 * channel + 15)


def boundary(lanes, seed, plan, shift=4, delay=5, delta=1.0):
    rng = random.Random(seed)
    stimulus = Stimulus(lanes)
    interval = stimulus.interval
    last = interval - 1
    scene = Scene(rng, delay)
    profiles = sorted(set(chirp[0] for chirp in plan))
    for profile in profiles:
        scene.spillover(profile)

    stimulus.phase("preload")
    for profile in profiles:
        stimulus.preload(profile, range(CHANNELS), delta=delta)
    stimulus.write(0x0008, delay)
    stimulus.write(0x0004, ctrl_value(ALL, ALL, shift))

    # every chirp-start beat comes exactly T after the last replica beat. a
    # chirp of 64 sets ends on the snapshot of channel 3, shorter ones on that
    # of channel 0, 1 or 2, and longer ones move the chirp start towards the
    # commit point
    mixes = [all_channels(last), all_channels(0), {0: 0, 1: last, 2: 0, 3: last},
             {0: last, 1: 0, 2: last, 3: 0}]
    snapshots = 0
    latest = {}
    for number, (profile, length, *rest) in enumerate(plan):
        gap = rest[0] if rest else 128
        readback_set = -(-(ENGINE_IDLE - gap) // interval)
        stimulus.phase("chirp-%d-profile-%d-of-%d-sets" % (number, profile, length))
        offsets = mixes[number % len(mixes)]
        previous = latest.get((profile, 3))
        banks = {channel: latest[(profile, channel)].taps for channel in range(CHANNELS)
                 if (profile, channel) in latest}
        chirp_start(stimulus, profile)
        stimulus.idle(gap - 1)

        # no bus line may come between a snapshot and a chirp start before its
        # commit point, which rules out the readback in some short chirps
        late = [slot for slot in (15, 31, 47)
                if slot < readback_set and slot < length and (length - slot) * interval <= 192]
        for n in range(length):
            if n == readback_set and previous is not None and not late:
                base = profile * 32 + 3 * 8
                why = "taps of channel 3 from set %d of an earlier chirp" % previous.set_index
                for i in range(TAPS):
                    stimulus.require_word(TAP_MEMORY, base + i, previous.taps[i], why)
                for e in (0, 9, 35):
                    stimulus.require_word(3, profile * 64 + e, previous.matrix[e],
                                          "matrix of channel 3, entry %d" % e)
            expect_start = len(stimulus.block.expect)
            output_start = len(stimulus.block.outputs)
            sample_set(stimulus, scene, profile, offsets)

            # the chirp starts from the taps of the last update of each channel,
            # and early sets keep the old or the loaded bank
            if n < stimulus.block.apply_offset and banks and not stimulus.block.set_early:
                stimulus.require_outputs(expect_start, output_start, banks,
                                         "set %d of chirp %d" % (n, number))
        snapshots += snapshot_count(length)
        for channel in range(CHANNELS):
            job = last_job(stimulus, channel, profile)
            if job is not None:
                latest[(profile, channel)] = job

    settle(stimulus)
    stimulus.phase("readback")
    stimulus.require(0x0010, snapshots, why="every update commits")
    stimulus.read(0x000C)
    readback(stimulus, profiles, range(CHANNELS))
    return stimulus


def reload(lanes, seed, length=40):
    rng = random.Random(seed)
    stimulus = Stimulus(lanes)
    last = stimulus.interval - 1
    profile = 2
    scene = Scene(rng, 5)
    scene.spillover(profile)

    stimulus.phase("preload")
    stimulus.preload_taps(profile, true_taps(scene, profile))
    stimulus.write(0x0008, 5)
    stimulus.write(0x0004, ctrl_value(ALL, 0, 4))
    chirp_start(stimulus, profile)
    stimulus.idle(127)
    offsets = spread_offsets(rng, stimulus.interval)
    for _ in range(length):
        aligned_set(stimulus, scene, profile, offsets)

    # the jobs of the last set run into the gap in which the line is reloaded
    mixes = [all_channels(last), {0: 0, 1: last, 2: last, 3: last}, all_channels(last - 1)]
    for number, delay in enumerate((12, 0, 3, 40, 1, 200, 255, 7)):
        stimulus.phase("delay-%d" % delay)
        offsets = spread_offsets(rng, stimulus.interval)
        for n in range(length):
            if n == length // 2:
                stimulus.write(0x0008, delay)
                stimulus.read(0x0008)
            if n >= length - 2:
                offsets = mixes[number % len(mixes)]
            aligned_set(stimulus, scene, profile, offsets)
        chirp_start(stimulus, profile)
        scene.delay = delay
        stimulus.idle(127)
        for _ in range(12):
            aligned_set(stimulus, scene, profile, all_channels(last))

    stimulus.phase("readback")
    stimulus.read(0x0008)
    stimulus.read(0x0010)
    return stimulus


# bounds for a stable adaptation: 10 dB over the noise floor of the scene,
# and a matrix that never reaches the limits of Q4.20
NOISE_POWER = (2 ** 5) ** 2 / 3
MATRIX_LIMIT = (1 << 23) - 2


def tone(lanes, seed, shift=4, delta=2.0, blocks=12, judged=4, block_sets=256):
    rng = random.Random(seed)
    stimulus = Stimulus(lanes)
    profile = 0
    scene = Scene(rng, 4, kind="tone")
    scene.frequency = 0.0625
    scene.spillover(profile)

    stimulus.phase("preload")
    stimulus.preload(profile, range(CHANNELS), delta=delta)
    stimulus.write(0x0008, 4)
    stimulus.write(0x0004, ctrl_value(ALL, ALL, shift))

    # blocks before the judged ones converge
    stimulus.phase("tone")
    offsets = spread_offsets(rng, stimulus.interval)
    chirp_start(stimulus, profile)
    stimulus.idle(127)
    for number in range(blocks):
        for _ in range(block_sets):
            sample_set(stimulus, scene, profile, offsets)
        if number < blocks - judged:
            stimulus.power_limit(0, 0)
        else:
            stimulus.power_limit(ALL, int(10 * NOISE_POWER), "block %d" % number)

    settle(stimulus)
    stimulus.phase("readback")
    stimulus.read(0x0010)
    diagonal = [entry(i, i) for i in range(TAPS)]
    for channel in range(CHANNELS):
        for e in range(ENTRIES):
            why = "matrix of channel %d, entry %d" % (channel, e)
            low = 1 if e in diagonal else -MATRIX_LIMIT
            stimulus.bounded(memory_address(channel, profile * 64 + e, 0), low, MATRIX_LIMIT, why)
            stimulus.bounded(memory_address(channel, profile * 64 + e, 1), -MATRIX_LIMIT, MATRIX_LIMIT, why)
    return stimulus


# sets up to the given cycle, the last one cut short there, so that a core
# reset lands in running traffic
def traffic_until(stimulus, scene, profile, offsets, cycle):
    while True:
        start = earliest_set(stimulus, offsets)
        if start >= cycle:
            wait_until(stimulus, cycle)
            return
        wait_until(stimulus, start)
        data = scene.next_replica()
        beats = {}
        for channel, offset in offsets.items():
            beats.setdefault(offset, {})[channel] = scene.rx(profile, channel)
        for t in range(stimulus.interval):
            if stimulus.block.cycle == cycle:
                return
            stimulus.cycle((0, data) if t == 0 else None, beats.get(t))


def rewrite(stimulus, rng, words, delta):
    diagonal = [entry(i, i) for i in range(TAPS)]
    for memory, word in words:
        if memory == TAP_MEMORY:
            value = (q420(0.2 * (2 * rng.random() - 1)) << 2, q420(0.2 * (2 * rng.random() - 1)) << 2)
        elif word % 64 in diagonal:
            value = (q420(delta), 0)
        else:
            value = (0, 0)
        stimulus.write_word(memory, word, value)


def profile_readback(stimulus, profile):
    for word in range(32):
        stimulus.read_word(TAP_MEMORY, profile * 32 + word)
    for channel in range(CHANNELS):
        for e in range(ENTRIES):
            stimulus.read_word(channel, profile * 64 + e)


# the tap commit starts at the commit point t + 192 and its words reach the
# memory at the edges of t + 194 to t + 201, one a cycle unless a bus slot
# falls in between. a reset that falls in the cycle before the edge of t + 198
# lets the word of that edge land and stops the commit after five words. at
# LANES = 1 and 2 the matrix commit runs from the ready taps, 116 to 129
# cycles after the replica beat of the snapshot set, for at least 89 cycles,
# and at 4 from the commit point for 89 to 123 cycles
TAP_RESET = 192 + 6
MATRIX_RESET = {1: 165, 2: 165, 4: 192 + 40}


def core_reset(lanes, seed, shift=4, delay=5, delta=1.0):
    rng = random.Random(seed)
    stimulus = Stimulus(lanes)
    interval = stimulus.interval
    profile = 1
    scene = Scene(rng, delay)
    scene.spillover(profile)
    offsets = {0: interval - 1, 1: 0, 2: 0, 3: interval // 2}

    stimulus.phase("preload")
    stimulus.preload(profile, range(CHANNELS), small_taps(rng), delta=delta)
    stimulus.write(0x0008, delay)
    stimulus.write(0x0004, ctrl_value(ALL, ALL, shift))

    # reset after four of the eight tap words of channel 1
    stimulus.phase("tap-commit")
    chirp(stimulus, scene, profile, 32, offsets)
    snapshot = snapshot_cycle(stimulus, 1)
    traffic_until(stimulus, scene, profile, offsets, snapshot + TAP_RESET)
    undefined = stimulus.core_reset(6, 0x0008, True)

    stimulus.phase("rewrite-after-tap-commit")
    stimulus.read(0x0008)
    stimulus.read(0x0010)
    rewrite(stimulus, rng, undefined, delta)
    profile_readback(stimulus, profile)
    stimulus.write(0x0008, delay)
    stimulus.write(0x0004, ctrl_value(ALL, ALL, shift))

    # sets before the chirp start run on a zero bank
    stimulus.phase("restart")
    sets(stimulus, scene, profile, 6, offsets)
    chirp(stimulus, scene, profile, 48, offsets)

    # reset in the matrix commit of channel 2
    stimulus.phase("matrix-commit")
    snapshot = snapshot_cycle(stimulus, 2)
    traffic_until(stimulus, scene, profile, offsets, snapshot + MATRIX_RESET[lanes])
    undefined = stimulus.core_reset(9, 0x0004, False)

    stimulus.phase("rewrite-after-matrix-commit")
    stimulus.read(0x0004)
    rewrite(stimulus, rng, undefined, delta)
    profile_readback(stimulus, profile)
    stimulus.write(0x0008, delay)
    stimulus.write(0x0004, ctrl_value(ALL, ALL, shift))

    stimulus.phase("after-resets")
    sets(stimulus, scene, profile, 4, offsets)
    chirp(stimulus, scene, profile, 80, offsets)
    chirp(stimulus, scene, profile, 24, offsets)
    settle(stimulus)
    stimulus.phase("readback")
    stimulus.read(0x0010)
    stimulus.read(0x000C)
    profile_readback(stimulus, profile)
    return stimulus


# channel 3 ends chirp A with a late update of profile 1, the next chirp runs
# on profile 2, and right after its chirp-start beat software writes Q of a tap
# word of that update, whose I was written before chirp A
RACE_CHANNEL = 3
RACE_TAP = 2


def late_write(lanes, seed, shift=4, delay=5, delta=1.0):
    rng = random.Random(seed)
    stimulus = Stimulus(lanes)
    interval = stimulus.interval
    scene = Scene(rng, delay)
    for profile in (1, 2):
        scene.spillover(profile)
    offsets = {0: 2, 1: interval - 1, 2: 1, 3: 0}
    word = 32 + RACE_CHANNEL * 8 + RACE_TAP
    written = random_word(rng)

    stimulus.phase("preload")
    for profile in (1, 2):
        stimulus.preload(profile, range(CHANNELS), small_taps(rng), delta=delta)
    stimulus.write(0x0008, delay)
    stimulus.write(memory_address(TAP_MEMORY, word, 0), written[0] & 0xFFFFFF)
    stimulus.write(0x0004, ctrl_value(ALL, ALL, shift))

    stimulus.phase("chirp-a")
    chirp(stimulus, scene, 1, 64, offsets)

    stimulus.phase("race")
    chirp_start(stimulus, 2)
    stimulus.write(memory_address(TAP_MEMORY, word, 1), written[1] & 0xFFFFFF)
    stimulus.idle(127)
    sets(stimulus, scene, 2, 40, offsets)
    settle(stimulus)
    stimulus.read(0x0010)
    stimulus.read_word(TAP_MEMORY, word)
    for i in range(TAPS):
        stimulus.read_word(TAP_MEMORY, 32 + RACE_CHANNEL * 8 + i)

    # the next chirp of profile 1 loads the word as it was read back
    stimulus.phase("chirp-c")
    chirp(stimulus, scene, 1, 80, offsets)
    settle(stimulus)
    stimulus.phase("readback")
    stimulus.read(0x0010)
    readback(stimulus, (1, 2), range(CHANNELS))
    for i in range(32):
        stimulus.read_word(TAP_MEMORY, 32 + i)
    return stimulus


# channel 1 adapts alone on profile 1, and each write meets one of its
# updates. the I half of each word goes before the snapshot set, so that only
# the write of Q meets the update. entry 35 of the matrix, P(7, 7), which the u
# step reads last, is written just after the RX beat of set 31 and can land
# before that read. its value of 4.5 restarts the matrix of the update that
# reads it. entry 34 and tap 0, which the commits write late, are written after
# the updates of sets 95 and 159 have read them
WRITTEN_CHANNEL = 1
RACED_ENTRY = 35
LATER_ENTRY = 34
LATER_TAP = 0


def write_after_read(stimulus, scene, profile, offsets, memory, word, value, snapshot_set):
    sets(stimulus, scene, profile, snapshot_set - 1 - stimulus.block.set_index, offsets)
    stimulus.write(memory_address(memory, word, 0), value[0])
    sets(stimulus, scene, profile, 1, offsets)
    snapshot = snapshot_cycle(stimulus, WRITTEN_CHANNEL)
    sets_until(stimulus, scene, profile, offsets, snapshot + ENGINE_READ_BY)
    stimulus.write(memory_address(memory, word, 1), value[1])


def held_write(lanes, seed, shift=10, delay=5, delta=1.0):
    rng = random.Random(seed)
    stimulus = Stimulus(lanes)
    profile = 1
    scene = Scene(rng, delay)
    scene.spillover(profile)
    offsets = all_channels()
    raced_word = profile * 64 + RACED_ENTRY
    tap_word = profile * 32 + WRITTEN_CHANNEL * 8 + LATER_TAP

    stimulus.phase("preload")
    stimulus.preload(profile, range(CHANNELS), small_taps(rng), delta=delta)
    stimulus.write(0x0008, delay)
    stimulus.write(0x0004, ctrl_value(ALL, 1 << WRITTEN_CHANNEL, shift))

    stimulus.phase("raced-matrix-write")
    chirp_start(stimulus, profile)
    stimulus.idle(127)
    sets(stimulus, scene, profile, 31, offsets)
    stimulus.write(memory_address(WRITTEN_CHANNEL, raced_word, 0), q420(4.5))
    sets(stimulus, scene, profile, 1, offsets)
    snapshot = snapshot_cycle(stimulus, WRITTEN_CHANNEL)
    stimulus.idle(stimulus.block.update_start)
    stimulus.write(memory_address(WRITTEN_CHANNEL, raced_word, 1), 0)

    # the stream waits, so that the entry is read back before the update's taps apply
    wait_until(stimulus, snapshot + ENGINE_GUARD)
    stimulus.read_word(WRITTEN_CHANNEL, raced_word)
    stimulus.read(0x0010)
    for i in range(TAPS):
        stimulus.read_word(TAP_MEMORY, profile * 32 + WRITTEN_CHANNEL * 8 + i)

    stimulus.phase("matrix-write-after-read")
    write_after_read(stimulus, scene, profile, offsets, WRITTEN_CHANNEL, profile * 64 + LATER_ENTRY,
                     (q420(0.25), q420(-0.15)), 95)

    stimulus.phase("tap-write-after-read")
    tap = random_word(rng)
    write_after_read(stimulus, scene, profile, offsets, TAP_MEMORY, tap_word,
                     (tap[0] & 0xFFFFFF, tap[1] & 0xFFFFFF), 159)
    sets(stimulus, scene, profile, 64, offsets)
    settle(stimulus)

    stimulus.phase("readback")
    stimulus.read(0x0010)
    for i in range(TAPS):
        stimulus.read_word(TAP_MEMORY, profile * 32 + WRITTEN_CHANNEL * 8 + i)
    for e in range(ENTRIES):
        stimulus.read_word(WRITTEN_CHANNEL, profile * 64 + e)
    return stimulus


def missing_sets(stimulus, scene, profile, count, offsets, channel):
    others = {c: offset for c, offset in offsets.items() if c != channel}
    sets(stimulus, scene, profile, count, others)


# each chirp of profile 1 ends on the snapshot of channel 0 at set 79, so
# that channel's update of set 79 is late and the update of set 15 of the
# next chirp commits before the late taps have met a job of set E or later
def late_taps(lanes, seed, shift=4, delay=5, delta=1.0):
    rng = random.Random(seed)
    stimulus = Stimulus(lanes)
    scene = Scene(rng, delay)
    scene.spillover(1)
    offsets = all_channels(0)
    apply_set = stimulus.block.apply_offset

    stimulus.phase("preload")
    stimulus.preload(1, range(CHANNELS), small_taps(rng), delta=delta)
    stimulus.write(0x0008, delay)
    stimulus.write(0x0004, ctrl_value(ALL, ALL, shift))

    stimulus.phase("chirp-a")
    chirp(stimulus, scene, 1, 80, offsets)

    # set E comes one cycle after the commit point of the update of set 15
    stimulus.phase("pause")
    chirp(stimulus, scene, 1, apply_set, offsets)
    wait_until(stimulus, snapshot_cycle(stimulus, 0) + 193)
    sets(stimulus, scene, 1, 80 - apply_set, offsets)

    # channel 0 has no beat in the first 8 or 12 sets from set E
    for missing in (8, 12):
        stimulus.phase("missing-%d" % missing)
        chirp(stimulus, scene, 1, apply_set, offsets)
        missing_sets(stimulus, scene, 1, missing, offsets, 0)
        sets(stimulus, scene, 1, 80 - apply_set - missing, offsets)

    # the same sets with channel 0 disabled
    stimulus.phase("disabled-12")
    chirp(stimulus, scene, 1, apply_set, offsets)
    stimulus.write(0x0004, ctrl_value(ALL & ~1, ALL, shift))
    sets(stimulus, scene, 1, 12, offsets)
    stimulus.write(0x0004, ctrl_value(ALL, ALL, shift))
    sets(stimulus, scene, 1, 80 - apply_set - 12, offsets)

    stimulus.phase("last-chirp")
    chirp(stimulus, scene, 1, 64, offsets)
    settle(stimulus)
    stimulus.phase("readback")
    stimulus.read(0x0010)
    readback(stimulus, (1,), range(CHANNELS))
    return stimulus


# a late update of profile 2 waits through a chirp of profile 3 without sets,
# and the next chirp of profile 2 starts 128 cycles after that one
def late_load(lanes, seed, shift=4, delay=5, delta=1.0):
    rng = random.Random(seed)
    stimulus = Stimulus(lanes)
    scene = Scene(rng, delay)
    for profile in (2, 3):
        scene.spillover(profile)
    offsets = all_channels(0)

    stimulus.phase("preload")
    for profile in (2, 3):
        stimulus.preload(profile, range(CHANNELS), small_taps(rng), delta=delta)
    stimulus.write(0x0008, delay)
    stimulus.write(0x0004, ctrl_value(ALL, ALL, shift))

    stimulus.phase("chirp-a")
    chirp(stimulus, scene, 2, 80, offsets)

    for between in (3, 2):
        stimulus.phase("between-%d" % between)
        chirp_start(stimulus, between)
        stimulus.idle(127)
        stimulus.phase("chirp-after-%d" % between)
        chirp(stimulus, scene, 2, 80, offsets)

    settle(stimulus)
    stimulus.phase("readback")
    stimulus.read(0x0010)
    readback(stimulus, (2, 3), range(CHANNELS))
    return stimulus


# a late update of channel 0 meets a chirp whose first sample comes 37 cycles
# after its chirp-start beat, so set 15 of channel 0 is 157 cycles after the
# late snapshot
def early_chirp(lanes, seed, shift=4, delay=5, delta=1.0):
    rng = random.Random(seed)
    stimulus = Stimulus(lanes)
    scene = Scene(rng, delay)
    for profile in (0, 3):
        scene.spillover(profile)
    offsets = all_channels(0)

    stimulus.phase("preload")
    for profile in (0, 3):
        stimulus.preload(profile, range(CHANNELS), small_taps(rng), delta=delta)
    stimulus.write(0x0008, delay)
    stimulus.write(0x0004, ctrl_value(ALL, ALL, shift))

    stimulus.phase("chirp-a")
    chirp(stimulus, scene, 3, 80, offsets)

    stimulus.phase("early-37")
    chirp(stimulus, scene, 0, 80, offsets, gap=37)

    stimulus.phase("early-16")
    chirp(stimulus, scene, 3, 80, offsets, gap=16)

    stimulus.phase("last-chirp")
    chirp(stimulus, scene, 0, 64, offsets)
    settle(stimulus)
    stimulus.phase("readback")
    stimulus.read(0x0010)
    readback(stimulus, (0, 3), range(CHANNELS))
    return stimulus


# each chirp of profile 2 ends on the snapshot of channel 0 at set 79, and the
# next one starts early on the same profile, so the update of set 15 reads the
# taps and matrix that the late update of set 79 writes. with t the RX beat of
# set 79 the snapshot of set 15 comes at t + 171, t + 160, t + 144 and t + 147
def early_same(lanes, seed, shift=4, delay=5, delta=1.0):
    rng = random.Random(seed)
    stimulus = Stimulus(lanes)
    scene = Scene(rng, delay)
    scene.spillover(2)
    offsets = all_channels(0)

    stimulus.phase("preload")
    stimulus.preload(2, range(CHANNELS), small_taps(rng), delta=delta)
    stimulus.write(0x0008, delay)
    stimulus.write(0x0004, ctrl_value(ALL, ALL, shift))

    stimulus.phase("chirp-a")
    chirp(stimulus, scene, 2, 80, offsets)

    stimulus.phase("early-43")
    chirp(stimulus, scene, 2, 80, offsets, gap=43)

    # chirp start at t + 9
    stimulus.phase("early-31")
    stimulus.idle(1)
    chirp(stimulus, scene, 2, 80, offsets, gap=31)

    stimulus.phase("early-16")
    chirp(stimulus, scene, 2, 80, offsets, gap=16)

    # chirp start at t + 10, where the late tap operations must yield to the matrix commit
    stimulus.phase("early-17")
    stimulus.idle(2)
    chirp(stimulus, scene, 2, 80, offsets, gap=17)

    stimulus.phase("last-chirp")
    chirp(stimulus, scene, 2, 64, offsets)
    settle(stimulus)
    stimulus.phase("readback")
    stimulus.read(0x0010)
    readback(stimulus, (2,), range(CHANNELS))
    return stimulus


# each part runs a chirp of profile 2 that ends on the snapshot of channel 0 at
# set 79, then two early chirps of profile 2 whose chirp-start beats come T
# cycles after the late RX beat and whose first sample beats come 16 and 17
# cycles after them. the idle cycles before each part set the phase of the bus
# slot. in the last part a write of Q to a matrix entry of channel 0 starts the
# given number of cycles after the snapshot of set 15, while that update waits
# for the late matrix commit or follows it
def early_write(lanes, seed, phases, entry_index, lead, shift=4, delay=5, delta=1.0):
    rng = random.Random(seed)
    stimulus = Stimulus(lanes)
    scene = Scene(rng, delay)
    scene.spillover(2)
    offsets = all_channels(0)
    word = 2 * 64 + entry_index

    stimulus.phase("preload")
    stimulus.preload(2, range(CHANNELS), small_taps(rng), delta=delta)
    stimulus.write(memory_address(0, word, 0), q420(0.05))
    stimulus.write(0x0008, delay)
    stimulus.write(0x0004, ctrl_value(ALL, ALL, shift))

    for part, phase in enumerate(phases):
        stimulus.idle(phase)
        stimulus.phase("chirp-a-%d" % part)
        chirp(stimulus, scene, 2, 80, offsets)
        stimulus.phase("early-16-%d" % part)
        chirp(stimulus, scene, 2, 80, offsets, gap=16)
        stimulus.phase("early-17-%d" % part)
        if part < len(phases) - 1:
            chirp(stimulus, scene, 2, 80, offsets, gap=17)
            settle(stimulus)
            continue
        chirp(stimulus, scene, 2, 15, offsets, gap=17)
        aligned_set(stimulus, scene, 2, offsets)
        snapshot = snapshot_cycle(stimulus, 0)
        sets_until(stimulus, scene, 2, offsets, snapshot + lead)
        stimulus.write(memory_address(0, word, 1), q420(-0.04))
        while stimulus.block.set_index < 79:
            aligned_set(stimulus, scene, 2, offsets)

    stimulus.phase("last-chirp")
    chirp(stimulus, scene, 2, 64, offsets)
    settle(stimulus)
    stimulus.phase("readback")
    stimulus.read(0x0010)
    stimulus.read_word(0, word)
    readback(stimulus, (2,), range(CHANNELS))
    return stimulus


# each chirp of profile 1 ends on a snapshot of channel 0, and the chirp-start
# beat of the next chirp comes the given number of cycles after its RX beat,
# before the tap prefetch of that update has read the taps, so the prefetch
# waits for the swap. a following chirp of profile 1 takes the late taps from
# set 0, and in one of profile 2 the late update is read back from the memory.
# the idle cycles before the first chirp start set the phase of the bus slot
def late_fetch(lanes, seed, plan, lead, shift=4, delay=5, delta=1.0):
    rng = random.Random(seed)
    stimulus = Stimulus(lanes)
    last = stimulus.interval - 1
    scene = Scene(rng, delay)
    for profile in (1, 2):
        scene.spillover(profile)
    offsets = {0: 0, 1: last, 2: 3, 3: last // 2}
    readback_set = -(-ENGINE_IDLE // stimulus.interval)

    stimulus.phase("preload")
    for profile in (1, 2):
        stimulus.preload(profile, range(CHANNELS), small_taps(rng), delta=delta)
    stimulus.write(0x0008, delay)
    stimulus.write(0x0004, ctrl_value(ALL, ALL, shift))

    profile = 1
    stimulus.idle(lead)
    chirp_start(stimulus, profile)
    stimulus.idle(127)
    for distance, length, following in plan:
        stimulus.phase("set-%d-chirp-start-at-t-plus-%d" % (length - 1, distance))
        sets(stimulus, scene, profile, length, offsets)
        snapshot = snapshot_cycle(stimulus, 0)
        sets_until(stimulus, scene, profile, offsets, snapshot + distance)
        chirp_at(stimulus, following, snapshot + distance)
        stimulus.idle(127)
        if following == profile:
            continue
        stimulus.phase("readback-in-profile-%d" % following)
        sets(stimulus, scene, following, readback_set, offsets)
        for i in range(TAPS):
            stimulus.read_word(TAP_MEMORY, profile * 32 + i)
        for e in range(ENTRIES):
            stimulus.read_word(0, profile * 64 + e)
        sets(stimulus, scene, following, 64 - readback_set, offsets)
        chirp_start(stimulus, profile)
        stimulus.idle(127)

    stimulus.phase("last-chirp")
    sets(stimulus, scene, profile, 48, offsets)
    settle(stimulus)
    stimulus.phase("readback")
    stimulus.read(0x0010)
    for profile in (1, 2):
        profile_readback(stimulus, profile)
    return stimulus
