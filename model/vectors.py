import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import runs
from stimulus import power_report


# (profile, sets) of each chirp. 64 sets end on the snapshot of channel 3,
# 16, 32 and 48 on those of channels 0 to 2, and a few sets more move the
# chirp start towards the commit point. profile 2 runs between two chirps
# of profile 1, so a late update of profile 1 reaches the tap memory only.
# the last chirp takes its first sample 32 cycles after its chirp-start beat,
# so its early sets meet the late update of the chirp before.
BOUNDARY_L2 = [(1, 64), (1, 64), (1, 64), (1, 64), (1, 67), (1, 72), (1, 76), (1, 48),
               (1, 32), (1, 16), (1, 64), (2, 64), (1, 64), (1, 256), (1, 256),
               (1, 64, 32)]
BOUNDARY_L4 = [(1, 64), (1, 64), (1, 128), (1, 128), (1, 72), (1, 80), (1, 86), (1, 48),
               (2, 64), (1, 64), (1, 256)]
BOUNDARY_L1 = [(1, 64), (1, 64), (1, 64), (1, 66), (1, 68), (1, 48), (1, 32), (1, 16),
               (2, 64), (1, 64), (1, 256), (1, 64, 32)]

# (distance of the chirp-start beat from the late snapshot, sets of the chirp,
# profile of the next chirp). the chirps of 16 sets end on set 15, and with the
# beat at t + 79 each moves the phase of the bus slot back by one cycle, so one
# of them meets every phase. with the leads below the first late update meets
# the phase of the longest matrix commit, at LANES = 2 in the run that follows
# heldwrite
LATE_SCAN = [(79, 16, 1)] * 15 + [(79, 16, 2)]
LATE_FETCH_L2 = [(76, 80, 1)] + LATE_SCAN
LATE_FETCH_L1 = [(72, 80, 1)] + LATE_SCAN


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()

    plan = [
        ("l2/workload", lambda: runs.workload(2, chirps=12, sets=240, seed=2)),
        ("l2/bus", lambda: runs.bus(2, seed=7)),
        ("l2/partial", lambda: runs.partial(2, seed=5)),
        ("l2/idle", lambda: runs.idle(2)),
        ("l2/chirp", lambda: runs.chirp_boundary(2, seed=11)),
        ("l2/rxphase", lambda: runs.rx_phase(2, seed=13)),
        ("l2/settings", lambda: runs.settings(2, seed=17)),
        ("l2/boundary", lambda: runs.boundary(2, seed=29, plan=BOUNDARY_L2)),
        ("l2/reload", lambda: runs.reload(2, seed=31)),
        ("l2/tone", lambda: runs.tone(2, seed=37)),
        ("l4/workload", lambda: runs.workload(4, chirps=6, sets=120, seed=19)),
        ("l4/boundary", lambda: runs.boundary(4, seed=41, plan=BOUNDARY_L4)),
        ("l4/reload", lambda: runs.reload(4, seed=43)),
        ("l1/workload", lambda: runs.workload(1, chirps=4, sets=80, seed=23)),
        ("l1/boundary", lambda: runs.boundary(1, seed=47, plan=BOUNDARY_L1)),
        ("l1/reload", lambda: runs.reload(1, seed=53, length=24)),
        ("l2/corereset", lambda: runs.core_reset(2, seed=59)),
        ("l2/latewrite", lambda: runs.late_write(2, seed=61)),
        ("l1/corereset", lambda: runs.core_reset(1, seed=67)),
        ("l1/latewrite", lambda: runs.late_write(1, seed=71)),
        ("l4/corereset", lambda: runs.core_reset(4, seed=73)),
        ("l4/latewrite", lambda: runs.late_write(4, seed=79)),
        ("l2/heldwrite", lambda: runs.held_write(2, seed=83)),
        ("l1/heldwrite", lambda: runs.held_write(1, seed=89)),
        ("l2/latefetch", lambda: runs.late_fetch(2, seed=107, plan=LATE_FETCH_L2, lead=12)),
        ("l1/latefetch", lambda: runs.late_fetch(1, seed=109, plan=LATE_FETCH_L1, lead=15)),
        ("l4/heldwrite", lambda: runs.held_write(4, seed=97)),
        ("l4/latetaps", lambda: runs.late_taps(4, seed=83)),
        ("l4/lateload", lambda: runs.late_load(4, seed=89)),
        ("l4/earlychirp", lambda: runs.early_chirp(4, seed=97)),
        ("l4/earlysame", lambda: runs.early_same(4, seed=101)),
        ("l4/earlywrite", lambda: runs.early_write(4, seed=131, phases=(4,), entry_index=20, lead=17)),
        ("l4/earlyfollow", lambda: runs.early_write(4, seed=131, phases=(15, 14), entry_index=20, lead=65)),
        ("l4/earlyskip", lambda: runs.early_write(4, seed=131, phases=(15, 14), entry_index=20, lead=17)),
    ]
    for name, build in plan:
        if arguments.only and name not in arguments.only:
            continue
        stimulus = build()
        cycles = stimulus.save(os.path.join(arguments.out, name))
        block = stimulus.block
        print("%-12s %6d cycles %5d bus lines %6d rx beats %4d committed %3d restarted"
              % (name, cycles, sum(line[0] in "WHREM" for line in stimulus.lines),
                 len(block.expect), block.committed, block.restarted))
        if name.endswith("workload"):
            power_report(name, stimulus.block)
        if stimulus.departures:
            print("  %d checks where the model breaks a requirement, first: %s"
                  % (len(stimulus.departures), stimulus.departures[0]))


if __name__ == "__main__":
    main()
