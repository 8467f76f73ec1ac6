import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from arith import sign_extend
import copy

from block import CHANNELS, Block, RaceWrite
from stimulus import MODEL_GIVES, merge_outcomes


# a line that a requirement sets is compared as the model line in the comment
# before it
def content(path):
    if not os.path.exists(path):
        return []
    lines = []
    substitute = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith(MODEL_GIVES):
                substitute = line[len(MODEL_GIVES):].strip()
            elif not line.startswith("#"):
                lines.append(substitute or line)
                substitute = None
    return lines


def replay(folder, lanes):
    blocks = [Block(lanes)]
    history = content(os.path.join(folder, "history.txt"))
    watched = [(int(line.split()[1]), int(line.split()[2])) for line in history]
    problems = []
    for number, line in enumerate(content(os.path.join(folder, "stim.txt"))):
        fields = line.split()
        kind = fields[0]
        if kind == "I":
            for block in blocks:
                block.idle(int(fields[1]))
        elif kind == "C":
            valid, user, data, mask = (int(field, 16) for field in fields[1:5])
            rx = {channel: int(fields[5 + channel], 16)
                  for channel in range(CHANNELS) if (mask >> channel) & 1}
            for block in blocks:
                block.step((user, data) if valid else None, rx)
        elif kind in "WH":
            address, data = int(fields[1], 16), int(fields[2], 16)
            try:
                for block in blocks:
                    block.write(address, data)
            except RaceWrite:
                blocks = [blocks[0], copy.deepcopy(blocks[0])]
                for outcome, block in enumerate(blocks):
                    block.outcome = outcome
                    block.write(address, data)
            if kind != ("H" if blocks[0].last_met else "W"):
                problems.append("stim line %d: the model gives the write another kind than %s"
                                % (number, kind))
        elif kind in "RF":
            expect = [int(field, 16) for field in fields[2:-1]]
            mask = int(fields[-1], 16)
            values = [block.read(int(fields[1], 16)) & mask for block in blocks]
            wrong = values != expect if kind == "F" else any(value != expect[0] for value in values)
            if wrong:
                problems.append("stim line %d: read %s, file expects %s"
                                % (number, " ".join("%08x" % v for v in values),
                                   " ".join("%08x" % v for v in expect)))
        elif kind == "M":
            value = sign_extend(blocks[0].read(int(fields[1], 16)), 32)
            low, high = (sign_extend(int(field, 16), 32) for field in fields[2:4])
            if not low <= value <= high:
                problems.append("stim line %d: read %d, file bounds it to %d .. %d" % (number, value, low, high))
        elif kind == "E":
            for block in blocks:
                block.error(int(fields[1], 16), fields[2] == "1")
        elif kind == "X":
            for block in blocks:
                block.core_reset(int(fields[1]), int(fields[2], 16), fields[3] == "1")
        elif kind == "B":
            blocks[0].background(watched)
    for block in blocks:
        block.finish()

    expected = content(os.path.join(folder, "expect.txt"))
    lines = blocks[0].expect
    if len(blocks) > 1:
        lines = merge_outcomes(blocks[0].expect, blocks[1].expect)
    if lines != expected:
        index = next((i for i, (a, b) in enumerate(zip(lines, expected)) if a != b),
                     min(len(lines), len(expected)))
        problems.append("expect.txt differs from line %d on" % index)
    if blocks[0].history != history:
        problems.append("history.txt differs")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()
    failed = False
    for folder in arguments.folders:
        lanes = int(os.path.basename(os.path.dirname(os.path.normpath(folder)))[1:])
        problems = replay(folder, lanes)
        print("%-30s %s" % (folder, "ok" if not problems else "; ".join(problems)))
        failed |= bool(problems)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
