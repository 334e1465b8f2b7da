#!/usr/bin/env python3
# ==============================================================================
# drop_clock_slew_limit.py
# Deliberate test bug: a mode's clock path limits removed
# ==============================================================================
"""Removes every set_max_transition -clock_path command, with its continued
lines, from the constraint files given. A file that holds none is an error,
since the fault would then plant nothing."""

import sys
from pathlib import Path

if len(sys.argv) < 2:
    sys.exit("usage: drop_clock_slew_limit.py SDC...")

for name in sys.argv[1:]:
    path = Path(name)
    lines = path.read_text().splitlines(keepends=True)
    kept = []
    dropped = 0
    index = 0
    while index < len(lines):
        command = [lines[index]]
        while command[-1].rstrip("\n").endswith("\\") and index + len(command) < len(lines):
            command.append(lines[index + len(command)])
        text = "".join(command)
        if text.lstrip().startswith("set_max_transition") and "-clock_path" in text:
            dropped += 1
        else:
            kept.extend(command)
        index += len(command)
    if dropped == 0:
        sys.exit(f"drop_clock_slew_limit: {path} sets no clock path limit to drop")
    path.write_text("".join(kept))
    print(f"drop_clock_slew_limit: {dropped} clock path limits dropped from {path}")
