# ==============================================================================
# power_table.py
# Power tables of a level from its sign-off output
# ==============================================================================

import argparse
import csv
import json
import math
import os
import re
import sys

STANDARD_CELL = re.compile(r"^sg13g2_")
CLOCK_GATE    = re.compile(r"^sg13g2_s?lgcp_")
PHYSICAL_CELL = re.compile(r"^sg13g2_(fill|decap|antennanp)")

# Synthesis names a register after its signal, with the bit and a cell suffix
# such as $_DFFE_PP0P_ appended
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$")
TRAILING_INDEX  = re.compile(r"(\[\d+\])+$")
SCOPE_INDEX     = re.compile(r"(\[\d+\])+(?=[./])")

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_LINES     = [re.compile(r"^GROUP (sequential|clock) (\S+)$"),
                   re.compile(r"^CLOCK \S+ \S+ \d+$"),
                   re.compile(r"^SCRIPT FINISHED$")]
FIGURES         = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                   "sequential_power_mw", "clock_power_mw", "combinational_power_mw",
                   "macro_power_mw"]

# Sums from the instances must meet report.json's figures within floating
# point rounding. A lost cell that only leaks (about 0.04 nW) passes unseen.
TOLERANCE_MW = 1e-6
SMALLEST_MW  = 0.0005


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
def need_file(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    return path


def read_report(folder):
    path = need_file(os.path.join(folder, "report.json"))
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")

    power = report.get("checks", {}).get("power")
    if power is None or "power" in report.get("not_run", []):
        raise InputError(f"{path}: the power check did not run")
    if power.get("status") != "pass":
        raise InputError(f"{path}: the power check reads {power.get('status')}, not pass")

    figures = {}
    for name in FIGURES:
        value = report.get("figures", {}).get(name)
        if not isinstance(value, (int, float)):
            raise InputError(f"{path}: no figure {name}")
        figures[name] = float(value)
    return report.get("top"), figures


def read_instances(folder):
    path = need_file(os.path.join(folder, "power", "instances.tsv"))
    instances = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != INSTANCE_HEADER:
            raise InputError(f"{path}:1: unparsed header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(INSTANCE_HEADER):
                raise InputError(f"{path}:{number}: unparsed line {row}")
            name, cell = row[0], row[1]
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in row[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line {row}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise InputError(f"{path}:{number}: a figure that is not a number {row}")
            if name in instances:
                raise InputError(f"{path}:{number}: instance {name} listed twice")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-12:
                raise InputError(f"{path}:{number}: {name} parts do not add up to its total")
            instances[name] = {"cell": cell, "internal": internal, "switching": switching,
                               "leakage": leakage, "total": total}
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def read_groups(folder, instances):
    path = need_file(os.path.join(folder, "power", "clocks.log"))
    groups = {}
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            match = next((pattern.match(line) for pattern in CLOCK_LINES if pattern.match(line)), None)
            if match is None:
                raise InputError(f"{path}:{number}: unparsed line '{line}'")
            if line == "SCRIPT FINISHED":
                finished = True
            if not line.startswith("GROUP"):
                continue
            group, name = match.group(1), match.group(2)
            if name not in instances:
                raise InputError(f"{path}:{number}: {name} is not in instances.tsv")
            if groups.get(name, group) != group:
                raise InputError(f"{path}:{number}: {name} is in both groups")
            groups[name] = group
    if not finished:
        raise InputError(f"{path}: ends before SCRIPT FINISHED")
    return groups


# A partition's figure comes from its own sign-off folder, by default the one
# beside the level's folder that is named after the partition
def find_partitions(folder, cells, given):
    parent = os.path.dirname(os.path.abspath(folder))
    candidates = given or [os.path.join(parent, cell) for cell in sorted(cells)
                           if os.path.isdir(os.path.join(parent, cell))]
    found = {}
    for candidate in candidates:
        path = need_file(os.path.join(candidate, "report.json"))
        try:
            with open(path) as handle:
                top = json.load(handle).get("top")
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: not JSON ({error})")
        if top not in cells:
            raise InputError(f"{candidate} signs off {top}, which {folder} does not hold")
        if top in found:
            raise InputError(f"{found[top][0]} and {candidate} both sign off {top}")
        found[top] = (candidate, read_report(candidate)[1])
    return found


# ------------------------------------------------------------------------------
# Grouping
# ------------------------------------------------------------------------------
def register_bank(name):
    stem = TRAILING_INDEX.sub("", REGISTER_SUFFIX.sub("", name))
    return SCOPE_INDEX.sub("[*]", stem)


def register_block(name):
    scopes = re.split(r"[./]", name)
    return scopes[0] if len(scopes) > 1 else "(top level)"


def add(table, key, power, count=1):
    entry = table.setdefault(key, [0, 0.0])
    entry[0] += count
    entry[1] += power


def analyse(folder, partition_folders):
    level, figures = read_report(folder)
    instances = read_instances(folder)
    groups = read_groups(folder, instances)

    macro_cells = {item["cell"] for item in instances.values() if not STANDARD_CELL.match(item["cell"])}
    partitions = find_partitions(folder, macro_cells, partition_folders)

    # The sign-off buckets, checked against report.json below
    buckets = {"sequential": 0.0, "clock": 0.0, "combinational": 0.0, "macro": 0.0,
               "internal": 0.0, "switching": 0.0, "leakage": 0.0}
    rows, memories, blocks, banks = {}, {}, {}, {}

    for name, item in instances.items():
        cell, power = item["cell"], item["total"]
        group = groups.get(name)

        if not STANDARD_CELL.match(cell):
            if cell in partitions:
                # Sign-off counts a partition by its own run in the total and the
                # macro figure, but not in the internal, switching and leakage parts
                power = partitions[cell][1]["power_mw"]
                add(memories, ("partition", name), power)
            else:
                for part in ("internal", "switching", "leakage"):
                    buckets[part] += item[part]
                add(memories, ("SRAM", name), power)
            buckets["macro"] += power
            continue

        for part in ("internal", "switching", "leakage"):
            buckets[part] += item[part]
        bucket = group if group else "combinational"
        buckets[bucket] += power

        if CLOCK_GATE.match(cell):
            add(rows, "clock gates", power)
        elif group == "sequential":
            add(rows, "sequential (flip-flops)", power)
            add(blocks, register_block(name), power)
            add(banks, register_bank(name), power)
        elif group == "clock":
            add(rows, "clock tree", power)
        elif PHYSICAL_CELL.match(cell):
            add(rows, "physical cells (antenna, fill)", power)
        else:
            add(rows, "combinational", power)

    for cell in macro_cells - set(partitions):
        if all(item["total"] == 0.0 for item in instances.values() if item["cell"] == cell):
            raise InputError(f"{folder}: {cell} reads 0 W and no sign-off folder of it was found")

    own = sum(entry[1] for entry in rows.values()) + \
        sum(entry[1] for key, entry in memories.items() if key[0] == "SRAM")
    total = own + sum(entry[1] for key, entry in memories.items() if key[0] == "partition")

    checks = [("power_mw", total), ("sequential_power_mw", buckets["sequential"]),
              ("clock_power_mw", buckets["clock"]),
              ("combinational_power_mw", buckets["combinational"]),
              ("macro_power_mw", buckets["macro"]),
              ("internal_power_mw", buckets["internal"]),
              ("switching_power_mw", buckets["switching"]),
              ("leakage_power_mw", buckets["leakage"])]
    for figure, value in checks:
        if abs(value - figures[figure]) > TOLERANCE_MW:
            raise InputError(f"{folder}: {figure} adds up to {value:.6f} mW from the "
                             f"instances, report.json gives {figures[figure]:.6f} mW")

    return {"level": level, "rows": rows, "memories": memories, "blocks": blocks,
            "banks": banks, "own": own, "total": total,
            "partitions": {cell: path for cell, (path, _) in partitions.items()}}


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
ROW_ORDER = ["sequential (flip-flops)", "clock tree", "clock gates", "combinational",
             "physical cells (antenna, fill)"]


def milliwatts(value):
    if value != 0.0 and abs(value) < SMALLEST_MW:
        return "< 0.001"
    return f"{value:,.3f}"


def share(value, total):
    if value != 0.0 and abs(100.0 * value / total) < 0.05:
        return "< 0.1%"
    return f"{100.0 * value / total:.1f}%"


def rst_table(header, lines, right):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)

    def format_line(cells):
        text = [str(cell).rjust(width) if column in right else str(cell).ljust(width)
                for column, (cell, width) in enumerate(zip(cells, widths))]
        return "  ".join(text).rstrip()

    return "\n".join([rule, format_line(header), rule] + [format_line(line) for line in lines] + [rule])


def group_lines(result):
    lines = []
    total = result["total"]
    for name in ROW_ORDER:
        if name in result["rows"] and (name != ROW_ORDER[-1] or result["rows"][name][1] != 0.0):
            count, power = result["rows"][name]
            lines.append((name, f"{count:,}", milliwatts(power), share(power, total)))
    for kind in ("SRAM", "partition"):
        for key in sorted(key for key in result["memories"] if key[0] == kind):
            count, power = result["memories"][key]
            lines.append((f"{kind} {key[1]}", f"{count:,}", milliwatts(power), share(power, total)))
    if result["partitions"]:
        lines.append(("own cells and SRAMs", "", milliwatts(result["own"]), share(result["own"], total)))
    lines.append(("total", "", milliwatts(total), share(total, total)))
    return lines


def largest(table, count):
    order = sorted(table.items(), key=lambda item: (-item[1][1], item[0]))
    return order[:count] if count > 0 else order


def register_lines(table, count, total):
    return [(name, f"{flops:,}", milliwatts(power), share(power, total))
            for name, (flops, power) in largest(table, count)]


def level_tables(result, banks, blocks):
    total = result["total"]
    text = [rst_table(("Group", "Instances", "mW", "Share"), group_lines(result), {1, 2, 3})]
    if result["blocks"]:
        text.append(rst_table(("Block", "Flip-flops", "mW", "Share"),
                              register_lines(result["blocks"], blocks, total), {1, 2, 3}))
        text.append(rst_table(("Register bank", "Flip-flops", "mW", "Share"),
                              register_lines(result["banks"], banks, total), {1, 2, 3}))
    return "\n\n".join(text)


def compare_table(before, after, labels, banks):
    def figures(result):
        values = {name: entry[1] for name, entry in result["rows"].items()
                  if name != ROW_ORDER[-1] or entry[1] != 0.0}
        values.update({f"{kind} {name}": entry[1] for (kind, name), entry in result["memories"].items()})
        if result["partitions"]:
            values["own cells and SRAMs"] = result["own"]
        values["total"] = result["total"]
        return values

    first, second = figures(before), figures(after)
    names = [name for name in ROW_ORDER if name in first or name in second]
    names += sorted(name for name in set(first) | set(second)
                    if name.startswith("SRAM ") and name not in names)
    names += sorted(name for name in set(first) | set(second)
                    if name.startswith("partition ") and name not in names)
    names += [name for name in ("own cells and SRAMs", "total") if name in first or name in second]

    bank_names = [name for name, _ in largest(before["banks"], banks)]
    bank_names += [name for name, _ in largest(after["banks"], banks) if name not in bank_names]
    for name in bank_names:
        names.append(f"register bank {name}")
        first[names[-1]] = before["banks"].get(name, [0, 0.0])[1]
        second[names[-1]] = after["banks"].get(name, [0, 0.0])[1]

    # A group that one run lacks has no instances there, so it reads 0
    lines = []
    for name in names:
        old, new = first.get(name), second.get(name)
        if name in ROW_ORDER:
            old, new = old or 0.0, new or 0.0
        change = "" if old is None or new is None else f"{new - old:+,.3f}"
        lines.append((name, "" if old is None else milliwatts(old),
                      "" if new is None else milliwatts(new), change))
    return rst_table(("Group", f"{labels[0]} mW", f"{labels[1]} mW", "Change mW"), lines, {1, 2, 3})


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Power tables of a level from its sign-off output folder")
    parser.add_argument("folder", nargs="?", help="sign-off output folder of one level")
    parser.add_argument("--partition", nargs="*", default=[],
                        help="sign-off folders of the partitions (default: beside the folder)")
    parser.add_argument("--banks", type=int, default=8, help="largest register banks listed")
    parser.add_argument("--blocks", type=int, default=0, help="largest blocks listed, 0 for all")
    parser.add_argument("--compare", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="two sign-off folders of one level, for a before and after table")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    arguments = parser.parse_args()

    if bool(arguments.folder) == bool(arguments.compare):
        parser.error("give either one folder or --compare BEFORE AFTER")

    if arguments.compare and arguments.partition:
        parser.error("--compare takes each run's partitions from beside its own folders")

    try:
        if arguments.compare:
            before, after = (analyse(folder, arguments.partition) for folder in arguments.compare)
            if before["level"] != after["level"]:
                raise InputError(f"the folders sign off {before['level']} and {after['level']}")
            print(compare_table(before, after, arguments.labels, arguments.banks))
        else:
            print(level_tables(analyse(arguments.folder, arguments.partition),
                               arguments.banks, arguments.blocks))
    except InputError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
