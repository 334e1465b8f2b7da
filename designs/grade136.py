# ==============================================================================
# grade136.py
# Design files of the 136.08 MHz grade
# ==============================================================================

# Writes designs/vtsel_line_136.json and designs/vtsel_top_136.json from the
# level's own design file, with sys_clk at 7.349 ns and nothing else changed.
# The sign-off command gives the workload run the first clock's period, so the
# grade's power runs need their own design files. With --check the committed
# files are compared with fresh ones and nothing is written.

import argparse
import json
import re
import sys

PERIOD_NS = 7.349

SOURCES = {"designs/vtsel_line_136.json": "designs/vtsel_line.json",
           "designs/vtsel_top_136.json":  "design.json"}

SYS_CLK = re.compile(r'\{"port": "sys_clk", "period_ns": [0-9.]+, "target_ns": [0-9.]+\}')


def fail(message):
    sys.exit(f"grade136: FAIL, {message}")


def grade_text(source):
    with open(source) as handle:
        text = handle.read()

    graded, count = SYS_CLK.subn(
        f'{{"port": "sys_clk", "period_ns": {PERIOD_NS}, "target_ns": {PERIOD_NS}}}', text)
    if count != 1:
        fail(f"{source}: {count} sys_clk entries, expected 1")

    # Only sys_clk's period and target may differ, and it must stay the first clock
    before = json.loads(text)
    after = json.loads(graded)
    if after["clocks"][0]["port"] != "sys_clk":
        fail(f"{source}: sys_clk is not the first clock")
    after_clock = after["clocks"][0]
    before_clock = before["clocks"][0]
    if after_clock["period_ns"] != PERIOD_NS or after_clock["target_ns"] != PERIOD_NS:
        fail(f"{source}: sys_clk not set to {PERIOD_NS} ns")
    after["clocks"][0] = before_clock
    if after != before:
        fail(f"{source}: more than sys_clk changed")

    return graded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    stale = []
    for target, source in SOURCES.items():
        graded = grade_text(source)

        if args.check:
            try:
                with open(target) as handle:
                    committed = handle.read()
            except OSError as error:
                fail(f"{target}: {error.strerror}")
            if committed != graded:
                stale.append(target)
        else:
            with open(target, "w") as handle:
                handle.write(graded)
            print(f"grade136: wrote {target} from {source}")

    if stale:
        fail(f"{', '.join(stale)} differ from their sources, run python3 designs/grade136.py")
    if args.check:
        print("grade136: PASS, both design files equal their sources but for sys_clk")


if __name__ == "__main__":
    main()
