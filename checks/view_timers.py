# ==============================================================================
# view_timers.py
# Top endpoint slacks by timer and partition view
# ==============================================================================

# Reads the files of view_timers.tcl, one for each timer, view, mode and
# corner, and compares each endpoint's slack with that of the reference
# timer and view. A missing file or an unreadable line stops it.

import argparse
import os
import sys


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"view_timers: no {path}")
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in ("max", "min"):
                sys.exit(f"view_timers: {path}:{number}: not understood")
            slacks[(fields[0], fields[2])] = float(fields[1])
    if not any(side == "max" for side, _ in slacks) or not any(side == "min" for side, _ in slacks):
        sys.exit(f"view_timers: {path}: setup or hold paths missing")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--runs", nargs="+", required=True, metavar="TIMER:VIEW")
    parser.add_argument("--threshold", type=float, default=0.0005, help="ns counted as a change")
    options = parser.parse_args()

    reference = options.runs[0]
    lines = [f"worst setup and hold slack in ns; changes against {reference} in ps, endpoint by endpoint"]
    for mode in options.modes:
        for corner in options.corners:
            base = read(os.path.join(options.dir, f"{reference.replace(':', '_')}_{mode}_{corner}.txt"))
            for run in options.runs:
                slacks = read(os.path.join(options.dir, f"{run.replace(':', '_')}_{mode}_{corner}.txt"))
                setup = min(value for (side, _), value in slacks.items() if side == "max")
                hold = min(value for (side, _), value in slacks.items() if side == "min")
                common = set(base) & set(slacks)
                changes = sorted(((slacks[key] - base[key]) * 1000, key) for key in common)
                changed = [item for item in changes if abs(item[0]) > options.threshold * 1000]
                text = (f"{mode:5s} {corner:15s} {run:16s} setup {setup:+.4f} hold {hold:+.4f} "
                        f"endpoints {len(slacks)}, {len(set(base) ^ set(slacks))} not in both, "
                        f"{len(changed)} changed")
                if changed:
                    low, high = changes[0], changes[-1]
                    text += (f", from {low[0]:+.1f} ({low[1][0]} {low[1][1]}) "
                             f"to {high[0]:+.1f} ({high[1][0]} {high[1][1]})")
                lines.append(text)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
