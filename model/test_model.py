import copy
import glob
import os
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

from arith import (applied_tap, cancel, entry, forget, reciprocal, restart_matrix, rnd, sat,
                   update)
from block import ENGINE_READ_BY, Block, RaceWrite, StimulusError
from replay import replay

ONE = 1 << 20


class Narrowing(unittest.TestCase):
    def test_round_half_up(self):
        self.assertEqual(rnd(3, 1), 2)
        self.assertEqual(rnd(-3, 1), -1)
        self.assertEqual(rnd(0x2000, 14), 1)
        self.assertEqual(rnd(-0x2000, 14), 0)
        self.assertEqual(rnd(0x1FFF, 14), 0)
        self.assertEqual(rnd(-0x2001, 14), -1)

    def test_saturation(self):
        self.assertEqual(sat(0x8000, 16), 0x7FFF)
        self.assertEqual(sat(-0x8001, 16), -0x8000)
        self.assertEqual(sat(1 << 23, 24), (1 << 23) - 1)
        self.assertEqual(sat(-5, 16), -5)

    def test_tap_conversion(self):
        self.assertEqual(applied_tap((0x80, -0x80)), (1, 0))
        self.assertEqual(applied_tap((0x17F, -0x180)), (1, -1))
        self.assertEqual(applied_tap((0x7FFF80, -0x800000)), (0x7FFF, -0x8000))

    def test_forgetting(self):
        self.assertEqual(forget(838861, 4), 891290)
        self.assertEqual(forget(-3, 1), -4)
        self.assertEqual(forget((1 << 23) - 1, 1), (1 << 23) - 1)
        self.assertEqual(forget(-77, 0), -77)


class Arithmetic(unittest.TestCase):
    def test_reciprocal(self):
        self.assertEqual(reciprocal(1 << 24), (1 << 23) - 1)
        self.assertEqual(reciprocal(5 << 22), 6710886)
        self.assertEqual(reciprocal((1 << 34) - 1), 8192)

    def test_entry_numbering(self):
        self.assertEqual([entry(0, 0), entry(0, 7), entry(1, 1), entry(1, 7), entry(2, 2),
                          entry(3, 3), entry(7, 7)], [0, 7, 8, 14, 15, 21, 35])
        numbers = sorted(entry(i, j) for i in range(8) for j in range(i, 8))
        self.assertEqual(numbers, list(range(36)))

    def test_fir_output(self):
        taps = [(0x4000, 0), (0, 0x2000)] + [(0, 0)] * 6
        window = [(0x1000, 0x0800), (0x0400, 0)] + [(0, 0)] * 6
        self.assertEqual(cancel((0x2000, 0x1000), taps, window), (0x1000, 0x0600))
        self.assertEqual(cancel((0x7FFF, 0), [(-0x8000, 0)] + [(0, 0)] * 7,
                                [(0x7FFF, 0)] + [(0, 0)] * 7), (0x7FFF, 0))

    def test_update(self):
        stored = [(0, 0)] * 36
        for i in range(8):
            stored[entry(i, i)] = (ONE, 0)
        window = [(0x4000, 0)] + [(0, 0)] * 7
        taps, matrix = update(window, (0x4000, 0), [(0, 0)] * 8, stored, 0)
        self.assertEqual(taps, [(838860, 0)] + [(0, 0)] * 7)
        self.assertEqual(matrix[0], (838861, 0))
        self.assertEqual(matrix[entry(1, 1)], (ONE, 0))
        self.assertEqual(matrix[entry(0, 5)], (0, 0))

    def test_restart_on_large_diagonal(self):
        stored = [(0, 0)] * 36
        for i in range(8):
            stored[entry(i, i)] = (ONE, 0)
        stored[entry(5, 5)] = (4 * ONE, 0)
        window = [(0x4000, 0)] + [(0, 0)] * 7
        old_taps = [(i, -i) for i in range(8)]
        taps, matrix = update(window, (0x4000, 0), old_taps, stored, 4)
        self.assertEqual(taps, old_taps)
        self.assertEqual(matrix, restart_matrix())
        stored[entry(5, 5)] = (4 * ONE - 1, 0)
        taps, matrix = update(window, (0x4000, 0), old_taps, stored, 4)
        self.assertNotEqual(taps, old_taps)
        self.assertEqual(restart_matrix()[entry(2, 2)], (ONE, 0))

    def test_restart_on_negative_alpha(self):
        stored = [(0, 0)] * 36
        for i in range(8):
            stored[entry(i, i)] = (ONE, 0)
        stored[entry(0, 1)] = (-3 * ONE, 0)
        window = [(0x4000, 0), (0x4000, 0)] + [(0, 0)] * 6
        taps, matrix = update(window, (0x1000, 0), [(0, 0)] * 8, stored, 4)
        self.assertEqual(taps, [(0, 0)] * 8)
        self.assertEqual(matrix, restart_matrix())

    def test_diagonal_q_ignored(self):
        stored = [(0, 0)] * 36
        for i in range(8):
            stored[entry(i, i)] = (ONE, 0x5A5A5A)
        window = [(0x4000, 0)] + [(0, 0)] * 7
        taps, matrix = update(window, (0x4000, 0), [(0, 0)] * 8, stored, 0)
        self.assertEqual(taps[0], (838860, 0))
        self.assertEqual(matrix[entry(1, 1)], (ONE, 0))


class Streams(unittest.TestCase):
    def test_before_first_chirp(self):
        block = Block(2)
        block.write(0x0004, 0x00F)
        block.step(None, {0: 0x12345678})
        block.idle(20)
        block.step((0, 0x40004000), {1: 0x0BAD0BAD})
        self.assertEqual(block.expect, ["D 0", "O 1 0bad0bad"])

    def test_reload_at_delay_255(self):
        block = Block(2)
        for k in range(300):
            block.step((0, k + 1), {})
            block.idle(15)
        for word in range(32):
            block.write(0x1000 + word * 8, 0)
            block.write(0x1004 + word * 8, 0)
        block.write(0x0008, 255)
        block.step((1, 0), {})
        block.idle(127)
        block.step((0, 0x7777), {})
        self.assertEqual(block.window[0], (300 - 255 + 1, 0))
        self.assertEqual(block.window[1], (300 - 256 + 1, 0))
        self.assertEqual(block.window[2:], [(0, 0)] * 6)


    def late_update(self, lanes):
        block = Block(lanes)
        for word in range(32):
            block.write(0x1000 + (32 + word) * 8, 0)
            block.write(0x1004 + (32 + word) * 8, 0)
        for e in range(36):
            value = ONE if e in [entry(i, i) for i in range(8)] else 0
            block.write(0x3800 + (64 + e) * 8, value)
            block.write(0x3804 + (64 + e) * 8, 0)
        block.write(0x0004, 0x488)
        block.step((3, 0), {})
        block.idle(127)
        for k in range(64):
            block.step((0, 0x10002000 + k), {3: 0x08000400})
            block.idle(block.interval - 1)

        # the chirp start comes T after the last replica beat, before the commit point
        job = block.pending[0]
        block.step((3, 0), {})
        self.assertTrue(job.late)
        block.idle(127)
        old = list(block.loaded[3])
        new = [applied_tap(w) for w in job.taps]
        self.assertNotEqual(old, new)
        history = []
        for k in range(8 * lanes + 1):
            block.step((0, 0x10002000 + k), {3: 0x08000400})
            history.append(block.active[3] == new)
            block.idle(block.interval - 1)
        block.idle(600)
        self.assertEqual(block.read(0x0010), 1)
        return history

    def adapting_block(self, count=16):
        block = Block(2)
        for word in range(32):
            block.write(0x1000 + word * 8, 0)
            block.write(0x1004 + word * 8, 0)
        for e in range(36):
            block.write(0x2000 + e * 8, ONE if e in [entry(i, i) for i in range(8)] else 0)
            block.write(0x2004 + e * 8, 0)
        block.write(0x0004, 0x411)
        block.step((1, 0), {})
        block.idle(127)
        self.adapting_sets(block, 0, count)
        return block

    def adapting_sets(self, block, first, count):
        for k in range(first, first + count):
            block.step((0, 0x10002000 + k), {0: 0x08000400})
            block.idle(block.interval - 1)

    # a matrix write just after the snapshot may land before the u step reads it
    def test_raced_matrix_write(self):
        block = self.adapting_block(15)
        block.write(0x2008, 0x40000)
        self.adapting_sets(block, 15, 1)
        with self.assertRaises(RaceWrite):
            block.write(0x200C, 0x1000)
        results = []
        for outcome in (0, 1):
            fork = copy.deepcopy(block)
            fork.outcome = outcome
            job = fork.pending[0]
            fork.write(0x200C, 0x1000)
            self.assertTrue(fork.last_met)
            fork.idle(200)
            self.assertNotIn(job, fork.pending)
            results.append((job.taps, fork.memories[0][1]))
        write_first, update_first = results
        self.assertNotEqual(write_first[0], update_first[0])
        self.assertNotEqual(write_first[1], (0x40000, 0x1000))
        self.assertEqual(update_first[1], (0x40000, 0x1000))

    # a matrix write after the u step lands after the read, and the commit leaves it
    def test_matrix_write_after_read(self):
        block = self.adapting_block()
        job = block.pending[0]
        block.idle(ENGINE_READ_BY)
        taps = list(job.taps)
        block.write(0x2008, 0x40000)
        block.write(0x200C, 0x1000)
        self.assertTrue(block.last_met)
        self.assertEqual(block.memories[0][1], (0, 0))
        block.idle(200)
        self.assertNotIn(job, block.pending)
        self.assertEqual(job.taps, taps)
        self.assertEqual(block.memories[0][1], (0x40000, 0x1000))

    # the model cannot time a tap write against the tap prefetch before 150 cycles
    def test_early_tap_write_refused(self):
        block = self.adapting_block()
        block.idle(40)
        with self.assertRaises(StimulusError):
            block.write(0x1000, 0x100)

    def test_late_update_from_set_0(self):
        for lanes in (1, 2):
            self.assertEqual(self.late_update(lanes), [True] * (8 * lanes + 1))

    def test_late_update_from_set_e(self):
        self.assertEqual(self.late_update(4), [False] * 32 + [True])

    # at LANES = 4 the next chirp-start beat can come before the commit point
    def test_late_update_before_next_load(self):
        block = Block(4)
        for word in range(32, 96):
            block.write(0x1000 + word * 8, 0)
            block.write(0x1004 + word * 8, 0)
        for e in range(36):
            value = ONE if e in [entry(i, i) for i in range(8)] else 0
            block.write(0x3800 + (64 + e) * 8, value)
            block.write(0x3804 + (64 + e) * 8, 0)
        block.write(0x0004, 0x488)
        block.step((3, 0), {})
        block.idle(127)
        for k in range(64):
            block.step((0, 0x10002000 + k), {3: 0x08000400})
            block.idle(block.interval - 1)
        job = block.pending[0]
        block.step((5, 0), {})
        block.idle(127)
        self.assertLess(block.cycle, job.commit)
        block.step((3, 0), {})
        self.assertEqual(block.loaded[3], [applied_tap(w) for w in job.taps])
        self.assertEqual(block.pending, [])

    # the taps of two waiting updates whose sets have both begun: the newer win
    def test_newer_taps_win(self):
        block = Block(4)
        for word in range(32):
            block.write(0x1000 + word * 8, 0)
            block.write(0x1004 + word * 8, 0)
        block.write(0x0004, 0x001)
        block.step((1, 0), {})
        block.idle(127)
        older = [(1, 0)] * 8
        newer = [(2, 0)] * 8
        block.applications[0] = [(2, older), (3, newer)]
        for k in range(5):
            block.step((0, 0x10002000 + k), {0: 0x08000400} if k != 2 else {})
            block.idle(block.interval - 1)
        self.assertEqual(block.active[0], newer)
        self.assertEqual(block.applications[0], [])


class Vectors(unittest.TestCase):
    def test_committed_cases(self):
        folders = sorted(glob.glob(os.path.join(HERE, "..", "tests", "cases", "l*", "*")))
        if not folders:
            self.fail("no generated cases to replay")
        for folder in folders:
            lanes = int(os.path.basename(os.path.dirname(folder))[1:])
            self.assertEqual(replay(folder, lanes), [], folder)


if __name__ == "__main__":
    unittest.main()
