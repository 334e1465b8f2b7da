#!/usr/bin/env python3
# ============================================================================
# activity_limits.py
# Compares measured enable activity with upper limits
# ============================================================================
"""Reads the ACTIVITY lines of a run and one or more limits lists (NAME
MAX_PERCENT a line) and fails unless every listed probe was measured, is
never unknown and stays at or below its limit. A probe without a limit fails
too, so the lists stay in step, and a name may be limited only once.

Usage: activity_limits.py ACTIVITY_TXT LIMITS [LIMITS ...]"""

import re
import sys
from pathlib import Path

RESULT = re.compile(r"^ACTIVITY\s+(\w+)\s+(\d+) of\s+(\d+) cycles\s+([0-9.]+) % unknown (\d+)$")


def read_limits(path, limits):
    count = len(limits)
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"{path}:{number}: expected NAME MAX_PERCENT, read '{raw.strip()}'")
        if fields[0] in limits:
            sys.exit(f"{path}:{number}: probe '{fields[0]}' limited twice")
        limits[fields[0]] = float(fields[1])
    if len(limits) == count:
        sys.exit(f"{path}: no limits")


def read_results(path):
    results = {}
    for raw in Path(path).read_text().splitlines():
        match = RESULT.match(raw.strip())
        if not match:
            sys.exit(f"{path}: unparsed line '{raw.strip()}'")
        name, high, cycles, percent, unknown = match.groups()
        if int(cycles) == 0:
            sys.exit(f"{path}: probe {name} saw no clock edge")
        results[name] = (float(percent), int(unknown))
    return results


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    limits = {}
    for path in sys.argv[2:]:
        read_limits(path, limits)
    results = read_results(sys.argv[1])
    failed = 0
    for name in sorted(set(limits) | set(results)):
        if name not in results:
            print(f"FAIL {name}: not measured")
            failed += 1
        elif name not in limits:
            print(f"FAIL {name}: no limit")
            failed += 1
        else:
            percent, unknown = results[name]
            verdict = "PASS" if percent <= limits[name] and unknown == 0 else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict} {name}: {percent:.4f} % against at most {limits[name]} %, unknown {unknown}")
    print(f"activity limits: {'FAIL' if failed else 'PASS'}, {failed} of {len(set(limits) | set(results))} over or missing")
    sys.exit(1 if failed else 0)


main()
