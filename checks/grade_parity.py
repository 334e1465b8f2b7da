# ==============================================================================
# grade_parity.py
# Speed grade constraints, sign-off entries and hand-off against func
# ==============================================================================

# The grade's mode must time the same design as func: the same port delays in
# ns, the same exceptions and the same sign-off entries. Only the sys_clk
# period, its setup uncertainty and the bounds of one sys_clk period may
# differ. A file or line that cannot be read fails.

import argparse
import math
import os
import re
import sys
import tomllib

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def fail(message):
    print(f"FAIL {message}")
    return 1


def commands(path):
    """Commands of an SDC file, continuations joined, comments dropped"""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    result = []
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        result.append((number, line.split()))
    return result


def sys_period(path, lines):
    """Period of the create_clock that names sys_clk"""
    for number, words in lines:
        if words[0] == "create_clock" and "sys_clk" in words:
            if "-period" not in words:
                sys.exit(f"grade_parity: {path}:{number}: create_clock sys_clk without -period")
            value = words[words.index("-period") + 1]
            if not NUMBER.match(value):
                sys.exit(f"grade_parity: {path}:{number}: period {value!r} not understood")
            return float(value)
    sys.exit(f"grade_parity: {path}: no create_clock of sys_clk")


def sys_setup_uncertainty(words):
    return (words[0] == "set_clock_uncertainty" and "-setup" in words
            and any("sys_clk" in word for word in words))


# ------------------------------------------------------------------------------
# Constraints of one level
# ------------------------------------------------------------------------------
def compare_sdc(level, base_path, grade_path, base, grade):
    base_lines = commands(base_path)
    grade_lines = commands(grade_path)
    base_period = sys_period(base_path, base_lines)
    grade_period = sys_period(grade_path, grade_lines)
    failures = 0
    if len(base_lines) != len(grade_lines):
        return fail(f"{level}: {base} has {len(base_lines)} commands and {grade} {len(grade_lines)}"), grade_period

    for (base_number, base_words), (grade_number, grade_words) in zip(base_lines, grade_lines):
        where = f"{level} line {grade_number} of {os.path.basename(grade_path)}"

        # Setup uncertainty of sys_clk, 3% of the period rounded up to the ps
        if sys_setup_uncertainty(base_words) and sys_setup_uncertainty(grade_words):
            value = grade_words[grade_words.index("-setup") + 1]
            wanted = math.ceil(round(0.03 * grade_period * 1000, 6)) / 1000
            if not NUMBER.match(value) or abs(float(value) - wanted) > 1e-9:
                failures += fail(f"{where}: sys_clk setup uncertainty {value}, 3% of {grade_period} is {wanted:.3f}")
            continue

        if len(base_words) != len(grade_words):
            failures += fail(f"{where}: differs between {base} and {grade}: "
                             f"'{' '.join(base_words)}' and '{' '.join(grade_words)}'")
            continue
        for base_word, grade_word in zip(base_words, grade_words):
            if base_word == grade_word:
                if NUMBER.match(base_word) and float(base_word) == base_period and base_period != grade_period:
                    failures += fail(f"{where}: keeps the {base} period {base_word} in '{' '.join(grade_words)}'")
                continue
            scaled = (NUMBER.match(base_word) and NUMBER.match(grade_word)
                      and float(base_word) == base_period and float(grade_word) == grade_period)
            if not scaled:
                failures += fail(f"{where}: differs between {base} and {grade}: "
                                 f"'{' '.join(base_words)}' and '{' '.join(grade_words)}'")
                break
    if failures == 0:
        print(f"INFO {level}: {grade} equals {base} but for the sys_clk period "
              f"({base_period} to {grade_period} ns), its setup uncertainty and the bounds of one period")
    return failures, grade_period


# ------------------------------------------------------------------------------
# Sign-off entries
# ------------------------------------------------------------------------------
def entry_key(kind, entry):
    if kind == "crossing":
        return (entry.get("scheme"), tuple(entry.get("from", [])), tuple(entry.get("to", [])))
    return entry.get("name")


def entries(root, path):
    """Entries of a configuration and the files that it includes"""
    with open(os.path.join(root, path), "rb") as handle:
        data = tomllib.load(handle)
    found = {"crossing": [], "timing.port": [], "timing.clock": []}
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for kind, items in entries(root, include).items():
            found[kind] += items
    found["crossing"] += data.get("crossing", [])
    found["timing.port"] += data.get("timing", {}).get("port", [])
    found["timing.clock"] += data.get("timing", {}).get("clock", [])
    return found


def compare_signoff(root, path, base, grade):
    failures = 0
    for kind, items in entries(root, path).items():
        covered = set()
        for entry in items:
            modes = entry.get("modes")
            if modes is None or grade in modes:
                covered.add(entry_key(kind, entry))
        for entry in items:
            modes = entry.get("modes")
            if modes is not None and base in modes and entry_key(kind, entry) not in covered:
                failures += fail(f"{path}: [[{kind}]] {entry_key(kind, entry)} covers {base} and has no {grade} entry")
    if failures == 0:
        print(f"INFO {path}: every {base} entry has a {grade} entry")
    return failures


# ------------------------------------------------------------------------------
# Hand-off modes
# ------------------------------------------------------------------------------
def compare_handoff(root, path, grade):
    with open(os.path.join(root, path)) as handle:
        for line in handle:
            match = re.match(r"^HANDOFF_MODES\s*:?=\s*(.*)$", line.strip())
            if match:
                modes = match.group(1).split()
                if grade not in modes:
                    return fail(f"{path}: the hand-off modes ({' '.join(modes)}) leave out {grade}")
                print(f"INFO {path}: the hand-off writes {grade}")
                return 0
    sys.exit(f"grade_parity: {path}: no HANDOFF_MODES")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--base", default="func")
    parser.add_argument("--grade", default="func136")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--views", nargs="+", default=[])
    parser.add_argument("--signoff", nargs="+", default=[])
    parser.add_argument("--handoff")
    args = parser.parse_args()

    failures = 0
    grade_period = None
    for level in args.levels:
        base_path = os.path.join(args.root, "constraints", f"{level}.{args.base}.sdc")
        grade_path = os.path.join(args.root, "constraints", f"{level}.{args.grade}.sdc")
        for path in (base_path, grade_path):
            if not os.path.isfile(path):
                sys.exit(f"grade_parity: no file {path}")
        count, grade_period = compare_sdc(level, base_path, grade_path, args.base, args.grade)
        failures += count

    # The views' minimum period follows the period that they were written with
    for view in args.views:
        path = os.path.join(args.root, view)
        period = sys_period(path, commands(path))
        if grade_period is not None and period > grade_period:
            failures += fail(f"{view}: sys_clk at {period} ns, longer than the {grade_period} ns of "
                             f"{args.grade}, so the views' minimum period is not that of {args.grade}")
        else:
            print(f"INFO {view}: sys_clk at {period} ns")

    for path in args.signoff:
        failures += compare_signoff(args.root, path, args.base, args.grade)
    if args.handoff:
        failures += compare_handoff(args.root, args.handoff, args.grade)

    if failures:
        print(f"grade parity: {failures} faults")
        return 1
    print("grade parity: no fault")
    return 0


if __name__ == "__main__":
    sys.exit(main())
