#!/usr/bin/env python3
# ==============================================================================
# margin_table.py
# Margins by path class, read and compared
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "func136", "shift", "capture"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
KINDS = ["setup", "hold"]

# Rows of the comparison: check, mode and the classes shown, None for all.
# Recovery in capture is the setup check of the reset pin class.
COMPARED = [("setup", "func136", None)] + [("hold", mode, None) for mode in MODES] + [
    ("setup", "capture", ["reset_pins"])]

HEADING = re.compile(r"^# (setup|hold) at (\S+) (\S+), worst path of each endpoint by class, of (\d+) paths$")
COLUMNS = re.compile(r"^class\s+endpoints\s+misses\s+worst_ns\s+worst_path$")
ROW = re.compile(r"^(\w+)\s+(\d+)\s+(\d+)\s+(-?\d+\.\d{3})\s+(\S.* -> \S.*)$")
EMPTY = re.compile(r"^(\w+)\s+0\s+0\s+none\s+no path$")
UNOBSERVED = re.compile(r"^unobserved\s+(\d+)\s+-\s+(-?\d+\.\d{3})\s+D pins under SCE at 1, not judged$")
END = re.compile(r"^# end (setup|hold)$")


class ReportError(Exception):
    pass


def read_report(path, mode, corner):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    sections = {}
    kind = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if not line.strip():
            if kind is not None:
                raise ReportError(f"{where}: blank line inside the {kind} section")
            continue
        if kind is None:
            match = HEADING.match(line)
            if not match:
                raise ReportError(f"{where}: unparsed line '{line}'")
            kind = match.group(1)
            if (match.group(2), match.group(3)) != (mode, corner):
                raise ReportError(f"{where}: section of {match.group(2)} {match.group(3)}")
            if kind in sections:
                raise ReportError(f"{where}: second {kind} section")
            sections[kind] = {"classes": {}, "columns": False}
            continue
        section = sections[kind]
        if END.match(line):
            if END.match(line).group(1) != kind:
                raise ReportError(f"{where}: {kind} section closed as another")
            if not section["columns"] or not section["classes"]:
                raise ReportError(f"{where}: {kind} section without rows")
            kind = None
            continue
        if COLUMNS.match(line):
            section["columns"] = True
            continue
        if UNOBSERVED.match(line):
            continue
        match = ROW.match(line)
        if match:
            name, count, missed, worst = match.group(1), int(match.group(2)), int(match.group(3)), float(match.group(4))
            value = {"endpoints": count, "misses": missed, "worst": worst, "path": match.group(5)}
        elif EMPTY.match(line):
            name = EMPTY.match(line).group(1)
            value = None
        else:
            raise ReportError(f"{where}: unparsed line '{line}'")
        if name in section["classes"]:
            raise ReportError(f"{where}: class {name} twice")
        section["classes"][name] = value
    if kind is not None:
        raise ReportError(f"{path}: {kind} section not closed")
    for kind in KINDS:
        if kind not in sections:
            raise ReportError(f"{path}: no {kind} section")
    return {kind: sections[kind]["classes"] for kind in KINDS}


def read_folder(folder, modes=MODES):
    reports = {}
    for mode in modes:
        for corner in CORNERS:
            reports[mode, corner] = read_report(Path(folder) / f"margin_{mode}_{corner}.txt", mode, corner)
    names = None
    for (mode, corner), kinds in reports.items():
        for kind, classes in kinds.items():
            if names is None:
                names = list(classes)
            elif list(classes) != names:
                raise ReportError(f"{folder}: {kind} {mode} {corner} lists other classes than the rest")
    if "reset_pins" not in names:
        raise ReportError(f"{folder}: no reset pin class")
    return reports, names


def slack_text(value):
    return "no path" if value is None else f"{value['worst']:+.3f}"


def compare(before, after, labels, threshold):
    reports_before, names = before
    reports_after, names_after = after
    if names != names_after:
        raise ReportError("the two folders list different classes")
    rows = []
    losses = []
    for kind, mode, shown in COMPARED:
        for name in shown or names:
            pair = [(reports_before[mode, corner][kind][name], reports_after[mode, corner][kind][name])
                    for corner in CORNERS]
            if all(old is None and new is None for old, new in pair):
                rows.append([name, f"{kind} {mode}", "both", "no path", "no path", ""])
                continue
            for corner, (old, new) in zip(CORNERS, pair):
                if old is None or new is None:
                    change = "new" if old is None and new is not None else (
                        "gone" if new is None and old is not None else "")
                else:
                    delta = new["worst"] - old["worst"]
                    change = f"{delta:+.3f}"
                    if delta < -threshold:
                        losses.append((name, kind, mode, corner, old, new, delta))
                rows.append([name, f"{kind} {mode}", corner.split("_")[0], slack_text(old), slack_text(new), change])

    header = ["Class", "Check and mode", "Corner", f"{labels[0]} (ns)", f"{labels[1]} (ns)", "Change (ns)"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    print("\n".join(lines))
    print()
    print(f"Classes that lost more than {threshold:.3f} ns, worst path before and after:")
    for name, kind, mode, corner, old, new, delta in losses:
        print(f"{name} {kind} {mode} {corner} {delta:+.3f}")
        print(f"  {labels[0]}: {old['worst']:+.3f} {old['path']}")
        print(f"  {labels[1]}: {new['worst']:+.3f} {new['path']}")
    return losses


def main():
    parser = argparse.ArgumentParser(description="Margins by path class")
    parser.add_argument("folder", nargs="+", help="one folder to check, or two to compare")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    parser.add_argument("--threshold", type=float, default=0.05)
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES, help="modes a single folder must hold")
    args = parser.parse_args()
    if len(args.folder) > 2:
        parser.error("one or two folders")
    try:
        if len(args.folder) == 2 and args.modes != MODES:
            parser.error("a comparison reads every mode")
        folders = [read_folder(folder, args.modes) for folder in args.folder]
        if len(folders) == 1:
            reports, names = folders[0]
            print(f"margin reports read: {len(reports)} of mode and corner, {len(names)} classes each")
        else:
            compare(folders[0], folders[1], args.labels, args.threshold)
    except ReportError as error:
        print(f"FAIL margin report: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
