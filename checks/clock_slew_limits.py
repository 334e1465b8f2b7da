# ==============================================================================
# clock_slew_limits.py
# Clock path slew limits set in the constraints
# ==============================================================================

# Prints one line a limit (value, clock patterns and where it is set), and
# nothing more when the files set none. A command that names the clock path
# but cannot be read here (a variable for the value, an unknown object) fails,
# and so does a missing file.

import argparse
import os
import re
import sys


def commands(path):
    """Commands of a Tcl file, continuations joined, comments dropped"""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        for command in line.split(";"):
            command = command.strip()
            if command and not command.startswith("#"):
                yield number, command


def clock_patterns(words, where):
    """Clock names of -clock_path's objects"""
    text = " ".join(words)
    match = re.fullmatch(r"\[\s*all_clocks\s*\]", text)
    if match:
        return ["*"]
    match = re.fullmatch(r"\[\s*get_clocks\s+\{?([^\[\]{}$]+?)\}?\s*\]", text)
    if match:
        return match.group(1).split()
    sys.exit(f"clock_slew_limits: {where}: clocks '{text}' are not understood")


def scan(path, limits, seen):
    path = os.path.abspath(path)
    if path in seen:
        return
    seen.add(path)
    for number, command in commands(path):
        words = command.split()
        where = f"{path}:{number}"

        # Files that a constraint file sources are read too
        if words[0] == "source":
            if len(words) != 2 or "$" in words[1] or "[" in words[1]:
                sys.exit(f"clock_slew_limits: {where}: source of '{command}' cannot be followed")
            target = words[1]
            if not os.path.isabs(target):
                target = os.path.join(os.path.dirname(path), target)
            if not os.path.isfile(target):
                sys.exit(f"clock_slew_limits: {where}: sourced file {target} is missing")
            scan(target, limits, seen)
            continue

        if "set_max_transition" not in command:
            continue
        if words[0] != "set_max_transition":
            sys.exit(f"clock_slew_limits: {where}: '{command}' is not understood")
        if "-clock_path" not in words:
            continue
        rest = [word for word in words[1:] if word not in ("-clock_path", "-rise", "-fall")]
        if not rest or not re.fullmatch(r"[0-9.]+(e-?[0-9]+)?", rest[0]):
            sys.exit(f"clock_slew_limits: {where}: the value of '{command}' is not a number")
        limits.append((float(rest[0]), clock_patterns(rest[1:], where), where))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    limits = []
    seen = set()
    for path in options.files:
        if not os.path.isfile(path):
            sys.exit(f"clock_slew_limits: no constraint file {os.path.abspath(path)}")
        scan(path, limits, seen)
    for value, patterns, where in limits:
        print(f"{value} {' '.join(patterns)} {where}")
    print(f"{len(seen)} files read, {len(limits)} clock path limits: {' '.join(sorted(seen))}", file=sys.stderr)


if __name__ == "__main__":
    main()
