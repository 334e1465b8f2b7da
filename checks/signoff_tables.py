# ==============================================================================
# signoff_tables.py
# Results tables of the own sign-off checks document
# ==============================================================================

import argparse
import hashlib
import json
import os
import re
import sys

LEVELS          = ["vtsel_line", "vtsel_top"]
MODES           = ["func", "func136", "shift", "capture"]
SIGNOFF_CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CHECK_CORNERS   = ["slow_1p08V_125C", "fast_1p32V_m40C"]
LAYOUT_FILES    = ["final.def", "final.gds", "final.v"]
VIEW_CORNERS    = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

# scan_out[0] to scan_out[31] are the partition copies' chains, 8 a copy
PARTITION_SCAN_PORTS = 32

NUMBER = r"-?\d+(?:\.\d+)?"
CORNER_NAMES = "|".join(SIGNOFF_CORNERS)
SLACK_FIGURE = re.compile(rf"^(setup|hold)_slack_([a-z0-9]+)_({CORNER_NAMES})_ns$")
SLACK_ITEM   = re.compile(rf"^[a-z_]+/([a-z0-9]+)/({CORNER_NAMES})$")

# Synthesis names a register after its signal with a cell suffix such as
# $_DFF_PP0_ appended
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_")


class InputError(Exception):
    pass


# A check that ran a mode which the sign-off configuration lacks read other
# constraints than the run signed off
def same_modes(path, keys, modes):
    extra = sorted({key[0] for key in keys} - set(modes))
    if extra:
        raise InputError(f"{path}: mode {', '.join(extra)} is not in the run's sign-off configuration")


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
def read_lines(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read().splitlines()


def read_json(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path, encoding="utf-8") as handle:
        try:
            return json.load(handle)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: not JSON ({error})")


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{line_number}: '{text}' is not a number")


def parse_log(path, patterns, ignored=()):
    """Each line must match one pattern or an ignored form. Returns the
    matches by pattern name, the FAIL lines and the verdict."""
    found = {name: [] for name in patterns}
    failures = []
    verdict = None
    verdict_form = re.compile(r"^([a-z0-9-]+): (PASS|FAIL)(?:,.*)?$")
    for line_number, line in enumerate(read_lines(path), 1):
        text = line.rstrip()
        if not text.strip():
            continue
        match = verdict_form.match(text)
        if match and not text.startswith(("INFO", "RESULT", "FAIL")):
            verdict = match.group(2)
            continue
        if text.startswith("FAIL"):
            failures.append(text)
            continue
        for name, pattern in patterns.items():
            match = pattern.match(text)
            if match:
                found[name].append((line_number, match))
                break
        else:
            if not any(form.match(text) for form in ignored):
                raise InputError(f"{path}:{line_number}: unparsed line '{text}'")
    if verdict is None:
        raise InputError(f"{path}: no PASS or FAIL line at its end")
    return found, failures, verdict


SESSION_LINES = [re.compile(r"^mkdir -p \S+$"),
                 re.compile(r"^spef_merge: \d+ nets, \d+ joined at partition pins$"),
                 re.compile(r"^INFO constraints: \d+ port delays of \S+ count from .+$"),
                 re.compile(r"^INFO constraints: \d+ partition exceptions applied over \d+ copies$")]

PARASITICS = re.compile(r"^INFO parasitics (top|flat): every loaded driver annotated, "
                        r"(\d+) drivers without load left out$")


# ------------------------------------------------------------------------------
# Sign-off reports
# ------------------------------------------------------------------------------
def signoff_modes(folder, report):
    modes = set()
    timing = os.path.join(folder, "timing")
    if os.path.isdir(timing):
        modes |= {name for name in os.listdir(timing) if os.path.isdir(os.path.join(timing, name))}
    for key in report.get("figures", {}):
        match = SLACK_FIGURE.match(key)
        if match:
            modes.add(match.group(2))
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        match = SLACK_ITEM.match(item.get("name", ""))
        if match:
            modes.add(match.group(1))
    return modes


def read_signoff(build):
    result = {}
    for level in LEVELS:
        folder = os.path.join(build, "signoff", level)
        path = os.path.join(folder, "report.json")
        report = read_json(path)
        figures = report.get("figures")
        if not isinstance(figures, dict):
            raise InputError(f"{path}: no figures")
        modes = signoff_modes(folder, report)
        unknown = modes - set(MODES)
        if unknown:
            raise InputError(f"{path}: mode {', '.join(sorted(unknown))} has no place in the tables")
        slacks = {}
        for mode in modes:
            for corner in SIGNOFF_CORNERS:
                for check in ("setup", "hold"):
                    key = f"{check}_slack_{mode}_{corner}_ns"
                    value = figures.get(key)
                    if not isinstance(value, (int, float)) or isinstance(value, bool):
                        raise InputError(f"{path}: no figure {key}")
                    slacks[(mode, corner, check)] = float(value)
        result[level] = {"path": path, "report": report, "modes": modes, "slacks": slacks}
    return result


def run_modes(signoff):
    """The document's modes that this run's sign-off configuration holds, and
    those it does not"""
    present, absent = [], []
    for mode in MODES:
        levels = [level for level in LEVELS if mode in signoff[level]["modes"]]
        if len(levels) == len(LEVELS):
            present.append(mode)
        elif not levels:
            absent.append(mode)
        else:
            raise InputError(f"mode {mode} is signed off at {levels[0]} only")
    return present, absent


# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
def read_flat_timing(checks, modes):
    path = os.path.join(checks, "check-flat-timing.log")
    patterns = {
        "result": re.compile(rf"^RESULT mode (\S+)\s+corner (\S+)\s+setup_wns\s+({NUMBER}) "
                             rf"hold_wns\s+({NUMBER}) endpoints (\d+)$"),
        "endpoint": re.compile(r"^INFO (\S+) (\S+): worst (setup|hold) endpoint (\S+)$"),
        "unjudged": re.compile(rf"^INFO (\S+) (\S+): (\d+) D pins under SCE at 1 not judged, "
                               rf"their worst setup ({NUMBER}) and hold ({NUMBER}) ns$"),
        "parasitics": PARASITICS,
    }
    found, failures, verdict = parse_log(path, patterns, SESSION_LINES)

    sessions = {}
    for line_number, match in found["result"]:
        key = (match.group(1), match.group(2))
        sessions[key] = {"setup": number(match.group(3), path, line_number),
                         "hold": number(match.group(4), path, line_number),
                         "endpoints": int(match.group(5))}
    for _, match in found["endpoint"]:
        sessions.setdefault((match.group(1), match.group(2)), {})[match.group(3) + "_endpoint"] = match.group(4)
    unjudged = {}
    for line_number, match in found["unjudged"]:
        unjudged[(match.group(1), match.group(2))] = (int(match.group(3)),
                                                      number(match.group(4), path, line_number),
                                                      number(match.group(5), path, line_number))

    for mode in modes:
        for corner in CHECK_CORNERS:
            session = sessions.get((mode, corner))
            if not session or "setup" not in session:
                raise InputError(f"{path}: no RESULT line of {mode} {corner}")
            for check in ("setup", "hold"):
                if check + "_endpoint" not in session:
                    raise InputError(f"{path}: no worst {check} endpoint of {mode} {corner}")
                read_worst_path(checks, mode, corner, check, session[check], session[check + "_endpoint"])
    same_modes(path, sessions, modes)
    if "shift" in modes and not all(("shift", corner) in unjudged for corner in CHECK_CORNERS):
        raise InputError(f"{path}: no count of the shift D pins left unjudged")
    return {"sessions": sessions, "unjudged": unjudged, "failures": failures, "verdict": verdict,
            "parasitics": found["parasitics"]}


def read_worst_path(checks, mode, corner, check, slack, endpoint):
    path = os.path.join(checks, f"flat_{mode}_{corner}_{check}_worst.rpt")
    start = end = value = None
    for line_number, line in enumerate(read_lines(path), 1):
        match = re.match(r"^Startpoint: (\S+)", line)
        if match and start is None:
            start = match.group(1)
        match = re.match(r"^Endpoint: (\S+)", line)
        if match and end is None:
            end = match.group(1)
        match = re.match(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)\s*$", line)
        if match and value is None:
            value = number(match.group(1), path, line_number)
    if start is None or end is None or value is None:
        raise InputError(f"{path}: no startpoint, endpoint or slack")
    if abs(value - slack) > 0.0005:
        raise InputError(f"{path}: slack {value:.3f} where the log gives {slack:.3f}")
    if endpoint != end and not endpoint.startswith(end + "/"):
        raise InputError(f"{path}: endpoint {end} where the log gives {endpoint}")


CLOCK_ROW = re.compile(r"^RESULT (\S+) (\S+) (\S+)\s+(\S+)\s+(\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+"
                       r"(\d+\.\d+)\s+(\d+\.\d+)\s+(\S+)$")


def read_clock_tree(checks, modes):
    path = os.path.join(checks, "check-clock-tree.log")
    patterns = {
        "latency": re.compile(rf"^RESULT (\S+) (\S+) latency (.+?)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})$"),
        "pins": re.compile(r"^RESULT (\S+) (\S+) partition pins over \d+ copies: .+$"),
        "window": re.compile(rf"^RESULT (\S+) (\S+) window of the partition's constraints ({NUMBER}) to "
                             rf"({NUMBER}) ns, delivered ({NUMBER}) to ({NUMBER}) ns$"),
        "clock": CLOCK_ROW,
        "copy": re.compile(rf"^INFO (\S+) (\S+) window (\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+"
                           rf"({NUMBER})\s+({NUMBER})$"),
        "gates": re.compile(r"^INFO clock gates: (\d+), sinks behind them: (\d+)$"),
        "spares": re.compile(r"^INFO spare flops with a tied clock pin, not sinks: (\d+)$"),
        "sinks": re.compile(r"^INFO (sys_clk|scan_clk) sinks (in \S+|at the top): (\d+)$"),
        "parasitics": PARASITICS,
    }
    found, failures, verdict = parse_log(path, patterns, SESSION_LINES)

    clocks, latency, windows, copies = {}, {}, {}, {}
    for line_number, match in found["clock"]:
        mode, corner, clock = match.group(1), match.group(2), match.group(3)
        clocks.setdefault((mode, corner), []).append({
            "clock": clock, "sinks": int(match.group(5)),
            "insertion": number(match.group(6), path, line_number),
            "earliest": number(match.group(7), path, line_number),
            "skew": number(match.group(8), path, line_number),
            "derated": number(match.group(9), path, line_number)})
    for line_number, match in found["latency"]:
        latency[(match.group(1), match.group(2), match.group(3))] = (
            int(match.group(4)), *(number(match.group(column), path, line_number) for column in (5, 6, 7)))
    for line_number, match in found["window"]:
        windows[(match.group(1), match.group(2))] = tuple(number(match.group(column), path, line_number)
                                                          for column in (3, 4, 5, 6))
    for line_number, match in found["copy"]:
        copies.setdefault((match.group(1), match.group(2)), []).append(
            (match.group(3), *(number(match.group(column), path, line_number) for column in (4, 5, 6, 7, 8))))

    for mode in modes:
        for corner in CHECK_CORNERS:
            if (mode, corner) not in clocks:
                raise InputError(f"{path}: no clock of {mode} {corner}")
    same_modes(path, clocks, modes)
    if "capture" in modes:
        for corner in CHECK_CORNERS:
            if ("capture", corner) not in windows or ("capture", corner) not in copies:
                raise InputError(f"{path}: no capture window of {corner}")
    if "func" in modes and not found["gates"]:
        raise InputError(f"{path}: no count of the clock gates")

    gates = {corner: read_gates(checks, corner) for corner in CHECK_CORNERS} if "func" in modes else {}
    for corner, rows in gates.items():
        count, sinks = len(rows), sum(row[2] for row in rows)
        for line_number, match in found["gates"]:
            if (int(match.group(1)), int(match.group(2))) != (count, sinks):
                raise InputError(f"{path}:{line_number}: {match.group(1)} gates and {match.group(2)} sinks, "
                                 f"where clock_tree_{corner}.txt lists {count} and {sinks}")
    return {"clocks": clocks, "latency": latency, "windows": windows, "copies": copies, "gates": gates,
            "gate_count": int(found["gates"][0][1].group(1)) if found["gates"] else None,
            "failures": failures, "verdict": verdict}


def read_gates(checks, corner):
    path = os.path.join(checks, f"clock_tree_{corner}.txt")
    rows = []
    gate_row = re.compile(rf"^gate (\S+)\s+(\S+)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})$")
    for line_number, line in enumerate(read_lines(path), 1):
        if not line.startswith("gate ") or line.split()[1] == "gate":
            continue
        match = gate_row.match(line.rstrip())
        if not match:
            raise InputError(f"{path}:{line_number}: unparsed line '{line.rstrip()}'")
        rows.append((match.group(1), match.group(2), int(match.group(3)),
                     *(number(match.group(column), path, line_number) for column in (4, 5, 6))))
    if not rows:
        raise InputError(f"{path}: no clock gate listed")
    return rows


def read_clock_slew(checks, modes):
    path = os.path.join(checks, "check-clock-slew.log")
    patterns = {
        "result": re.compile(r"^RESULT mode (\S+)\s+corner (\S+)\s+pins (\d+) over (\d+) worst (\d+\.\d+) ns "
                             r"against (\d+\.\d+) ns at (\S+) \((\S+)\)$"),
        "files": re.compile(r"^INFO (\S+) (vtsel_top|vtsel_line): \d+ files read, (\d+) clock path limits: .+$"),
        "limits": re.compile(r"^INFO (\S+) (\S+): limits .+$"),
        "worst": re.compile(r"^INFO (\S+) (\S+): worst of (\S+) (\d+\.\d+) ns against (\d+\.\d+) ns at (\S+)$"),
        "parasitics": PARASITICS,
    }
    found, failures, verdict = parse_log(path, patterns, SESSION_LINES)
    sessions = {}
    for line_number, match in found["result"]:
        sessions[(match.group(1), match.group(2))] = {
            "pins": int(match.group(3)), "over": int(match.group(4)),
            "worst": number(match.group(5), path, line_number),
            "limit": number(match.group(6), path, line_number),
            "pin": match.group(7), "clock": match.group(8)}
    for mode in modes:
        for corner in CHECK_CORNERS:
            if (mode, corner) not in sessions:
                raise InputError(f"{path}: no RESULT line of {mode} {corner}")
    same_modes(path, sessions, modes)
    return {"sessions": sessions, "failures": failures, "verdict": verdict}


def read_utilization(checks):
    path = os.path.join(checks, "check-utilization.log")
    patterns = {
        "utilization": re.compile(r"^RESULT utilization (\d+\.\d+)% \(limit .+\), aspect (\d+\.\d+) \(limit .+\)$"),
        "channel": re.compile(r"^RESULT channel (\S+)\s+(\d+\.\d+) um$"),
        "cells": re.compile(r"^RESULT cells (\d+) \((\d+) um2\), SRAMs \d+ um2, fill and decap \d+ left out$"),
        "core": re.compile(r"^RESULT core .+$"),
        "channel_cells": re.compile(r"^RESULT every cell in the channels is .+$"),
        "level": re.compile(r"^(partition|top): \S+$"),
    }
    found, failures, verdict = parse_log(path, patterns)
    if len(found["utilization"]) != 1 or not found["channel"]:
        raise InputError(f"{path}: no utilization or channel figure")
    line_number, match = found["utilization"][0]
    widths = [number(match_channel.group(2), path, number_channel)
              for number_channel, match_channel in found["channel"]]
    return {"utilization": match.group(1), "aspect": match.group(2),
            "channels": (min(widths), max(widths)), "failures": failures, "verdict": verdict}


def read_tm2_spacing(checks):
    path = os.path.join(checks, "check-tm2-spacing.log")
    patterns = {
        "result": re.compile(r"^RESULT vtsel_top: (\d+) TopMetal2 shapes, (\d+) parts wider than (\d+\.\d+) um "
                             r"\(narrow side of their boxes \[([0-9., ]+)\] um\), (\d+) close pairs over a run "
                             r"of more than (\d+\.\d+) um, (\d+) with a wide line, (\d+) of two wide lines$"),
        "layout": re.compile(r"^layout: \S+$"),
    }
    found, failures, verdict = parse_log(path, patterns)
    if len(found["result"]) != 1:
        raise InputError(f"{path}: no RESULT line")
    match = found["result"][0][1]
    return {"shapes": int(match.group(1)), "widths": match.group(4), "pairs": int(match.group(5)),
            "run": match.group(6), "failures": failures, "verdict": verdict}


def read_scan_shift(checks):
    path = os.path.join(checks, "scan-shift-sim.log")
    patterns = {
        "chain": re.compile(r"^chain at scan_out\[\s*(\d+)\]:\s+(\d+) flops, (\d+) bits flushed$"),
        "summary": re.compile(r"^SCAN SHIFT (PASS|FAIL): (\d+) chains, (\d+) cycles$"),
        "inputs": re.compile(r"^(netlists|chains): +\S+( \S+)*$"),
    }
    found, failures, verdict = parse_log(path, patterns)
    if len(found["summary"]) != 1 or not found["chain"]:
        raise InputError(f"{path}: no chain lengths or SCAN SHIFT line")
    chains = {int(match.group(1)): int(match.group(2)) for _, match in found["chain"]}
    summary = found["summary"][0][1]
    if int(summary.group(2)) != len(chains):
        raise InputError(f"{path}: {summary.group(2)} chains counted, {len(chains)} listed")
    return {"chains": chains, "cycles": int(summary.group(3)), "failures": failures, "verdict": verdict}


# ------------------------------------------------------------------------------
# Other checks of make signoff and make handoff
# ------------------------------------------------------------------------------
def read_other_checks(build):
    rows = []

    path = os.path.join(build, "sram_activity", "workload.log")
    fills, verdict, ports = [], None, None
    for line_number, line in enumerate(read_lines(path), 1):
        if line.startswith("FILL "):
            match = re.match(r"^FILL (\S+)\s+(\S+)\s+(\d+) fills\s+(\d+) cut short by a reset\s+(\d+) errors$", line)
            if not match:
                raise InputError(f"{path}:{line_number}: unparsed line '{line}'")
            fills.append((int(match.group(3)), int(match.group(5))))
        elif line.startswith("sram-activity:"):
            match = re.match(r"^sram-activity: (PASS|FAIL), (\d+) ports and (\d+) stricter overhead read counts$", line)
            if not match:
                raise InputError(f"{path}:{line_number}: unparsed line '{line}'")
            verdict, ports = match.group(1), (match.group(2), match.group(3))
    if verdict is None or not fills:
        raise InputError(f"{path}: no sram-activity verdict or fill line")
    least = min(count for count, _ in fills)
    errors = sum(error for _, error in fills)
    rows.append(("sram-activity", verdict.lower(),
                 f"{ports[0]} ports and {ports[1]} overhead NORM counts; at least {least} fills on each of "
                 f"{len(fills)} partition write ports, {errors} fill errors"))

    texts, results = [], []
    for level in LEVELS:
        path = os.path.join(build, level, "spares_check.log")
        status = None
        for line_number, line in enumerate(read_lines(path), 1):
            match = re.match(r"^(PASS|FAIL) spares: (\d+) gates and (\d+) tie cells in (\d+) groups", line)
            if match:
                status = match.group(1)
                texts.append(f"{'partition' if level == 'vtsel_line' else 'top'} {match.group(2)} gates and "
                             f"{match.group(3)} tie cells in {match.group(4)} groups")
        if status is None:
            raise InputError(f"{path}: no PASS or FAIL spares line")
        results.append(status)
    rows.append(("spare check", "pass" if set(results) == {"PASS"} else "fail", ", ".join(texts)))

    texts, results = [], []
    for corner in VIEW_CORNERS:
        path = os.path.join(build, "vtsel_line", "view_modes", f"{corner}.txt")
        form = re.compile(r"^view modes (PASS|FAIL) \S+: (\d+) arcs compared with (.+?), (\d+) only in the merged "
                          rf"view, (\d+) failures; largest shortfall ({NUMBER}) ps \(tolerance {NUMBER}\), "
                          rf"largest excess ({NUMBER}) ps \(margin {NUMBER}\)"
                          rf"(?:, [\w\[\]]+ {NUMBER} ps \(margin {NUMBER}\))*$")
        matches = [form.match(line) for line in read_lines(path) if line.startswith("view modes ")]
        if len(matches) != 1 or not matches[0]:
            raise InputError(f"{path}: no view modes line that can be read")
        match = matches[0]
        results.append(match.group(1))
        texts.append((corner.split("_")[0], match.group(2), match.group(3), match.group(4),
                      match.group(6), match.group(7)))
    arcs = sorted({text[1] for text in texts})
    merged = sorted({text[3] for text in texts})
    rows.append(("check-view-modes", "pass" if set(results) == {"PASS"} else "fail",
                 f"{'/'.join(arcs)} arcs a corner against {series(texts[0][2].split(', '))}, {'/'.join(merged)} only in the merged "
                 f"view, largest excess " + ", ".join(f"{text[5]} ps ({text[0]})" for text in texts)
                 + ", largest shortfall " + "/".join(sorted({text[4] for text in texts})) + " ps"))

    path = os.path.join(build, "handoff", "check", "views.txt")
    texts, results = [], []
    for line in read_lines(path):
        match = re.match(r"^(PASS|FAIL) (vtsel_line|vtsel_top): (\d+) scan chains, (\d+) flops, each length as listed$",
                         line)
        if match:
            results.append(match.group(1))
            texts.append(f"{match.group(3)} chains of {int(match.group(4)):,} flops "
                         f"{'in the partition' if match.group(2) == 'vtsel_line' else 'at the top'}")
    if len(results) != len(LEVELS):
        raise InputError(f"{path}: no chain line of each level")
    rows.append(("hand-off chain trace", "pass" if set(results) == {"PASS"} else "fail", ", ".join(texts)))
    return rows


# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------
def layout_hashes(build, signoff):
    hashes = {}
    for level in LEVELS:
        for name in LAYOUT_FILES:
            path = os.path.join(build, level, name)
            if not os.path.isfile(path):
                raise InputError(f"missing file {path}")
            digest = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
            hashes[(level, name)] = digest.hexdigest()

    # The sign-off reports must have read these same layouts
    for level in LEVELS:
        inputs = signoff[level]["report"].get("inputs", {})
        for (owner, name), value in hashes.items():
            recorded = inputs.get(f"build/{owner}/{name}")
            if recorded is not None and recorded != value:
                raise InputError(f"{signoff[level]['path']}: build/{owner}/{name} was signed off at "
                                 f"{recorded[:16]}, the build holds {value[:16]}")
    return hashes


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def rst_table(header, lines, right=(), wrap=None):
    if wrap:
        lines = [row for line in lines for row in wrap_last(line, wrap)]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)

    def format_line(cells):
        text = [str(cell).rjust(width) if column in right else str(cell).ljust(width)
                for column, (cell, width) in enumerate(zip(cells, widths))]
        return "  ".join(text).rstrip()

    return "\n".join([rule, format_line(header), rule] + [format_line(line) for line in lines] + [rule])


# A simple table continues a row on lines whose first column is blank
def wrap_last(line, width):
    words = re.findall(r"\S+(?: (?:ns|ps|um|mW)\b[,;)]?)?", str(line[-1]))
    pieces, current = [], ""
    for word in words:
        if current and len(current) + 1 + len(word) > width:
            pieces.append(current)
            current = word
        else:
            current = f"{current} {word}".strip()
    pieces.append(current)
    rows = [tuple(line[:-1]) + (pieces[0],)]
    rows += [("",) * (len(line) - 1) + (piece,) for piece in pieces[1:]]
    return rows


def series(names):
    names = list(names)
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


def signed(value):
    return f"{value:+.3f}"


def plain(value):
    return f"{value:.3f}"


def pin_name(name):
    name = REGISTER_SUFFIX.sub("", name)
    instance, _, pin = name.rpartition("/")
    if instance and not re.match(r"^u_line\d+$", instance):
        return f"{instance} {pin}"
    return name


def check_result(verdict, failures):
    return "pass" if verdict == "PASS" and not failures else "fail"


def outcome_table(modes, flat, tree, slew, utilization, tm2, scan):
    lines = []

    parts = []
    for mode in modes:
        setup = min(flat["sessions"][(mode, corner)]["setup"] for corner in CHECK_CORNERS)
        hold = min(flat["sessions"][(mode, corner)]["hold"] for corner in CHECK_CORNERS)
        parts.append(f"{mode} setup {signed(setup)} ns and hold {signed(hold)} ns")
    lines.append(("check-flat-timing", check_result(flat["verdict"], flat["failures"]),
                  ", ".join(parts) + ", the worst of both corners"))

    parts = []
    slow = CHECK_CORNERS[0]
    for mode in modes:
        for row in tree["clocks"][(mode, slow)]:
            if row["clock"].startswith("rx_clk"):
                continue
            parts.append(f"{mode} {row['clock']} {plain(row['insertion'])} ns and {plain(row['skew'])} ns "
                         f"over {row['sinks']:,} sinks")
        rx = [row for row in tree["clocks"][(mode, slow)] if row["clock"].startswith("rx_clk")]
        if rx:
            parts.append(f"{mode} rx_clk at most {plain(max(row['insertion'] for row in rx))} ns and "
                         f"{plain(max(row['skew'] for row in rx))} ns over "
                         + "/".join(sorted({f'{row["sinks"]:,}' for row in rx})) + " sinks each")
    text = ", ".join(parts) + ", at the slow corner"
    if tree["gate_count"] is not None:
        text += f", {tree['gate_count']} clock gates listed"
    lines.append(("check-clock-tree", check_result(tree["verdict"], tree["failures"]), text))

    low, high = utilization["channels"]
    lines.append(("check-utilization", check_result(utilization["verdict"], utilization["failures"]),
                  f"{utilization['utilization']}%, aspect {utilization['aspect']}, channels "
                  f"{low:.2f} to {high:.2f} um"))

    lines.append(("check-tm2-spacing", check_result(tm2["verdict"], tm2["failures"]),
                  f"{tm2['shapes']} TopMetal2 shapes, widths {tm2['widths']} um, {tm2['pairs']} pairs closer "
                  f"than 5 um over a run of more than {float(tm2['run']):g} um"))

    parts = []
    for corner in CHECK_CORNERS:
        worst = max((slew["sessions"][(mode, corner)] for mode in modes), key=lambda entry: entry["worst"])
        over = sum(slew["sessions"][(mode, corner)]["over"] for mode in modes)
        parts.append(f"worst {plain(worst['worst'])} ns against {plain(worst['limit'])} ns "
                     f"({corner.split('_')[0]}), {over} pins over")
    lines.append(("check-clock-slew", check_result(slew["verdict"], slew["failures"]),
                  "; ".join(parts) + ", in " + series(modes)))

    chains = scan["chains"]
    partition = [length for port, length in chains.items() if port < PARTITION_SCAN_PORTS]
    top = [length for port, length in chains.items() if port >= PARTITION_SCAN_PORTS]
    lines.append(("scan-shift-sim", check_result(scan["verdict"], scan["failures"]),
                  f"{len(chains)} chains as listed ({min(partition)} to {max(partition)} flops in the "
                  f"partitions, {min(top)} to {max(top)} at the top), {scan['cycles']} cycles"))
    return rst_table(("Target", "Result", "Figures"), lines, wrap=66)


def hash_table(hashes):
    lines = [(level, name, hashes[(level, name)][:16]) for level in LEVELS for name in LAYOUT_FILES]
    return rst_table(("Level", "File", "SHA-256 (first 16)"), lines)


def signoff_table(signoff, modes):
    lines = []
    for level in LEVELS:
        for mode in modes:
            for corner in SIGNOFF_CORNERS:
                slacks = signoff[level]["slacks"]
                lines.append((level, mode, corner, signed(slacks[(mode, corner, "setup")]),
                              signed(slacks[(mode, corner, "hold")])))
    return rst_table(("Level", "Mode", "Corner", "Setup ns", "Hold ns"), lines, {3, 4})


def flat_table(flat, modes):
    lines = []
    for mode in modes:
        for corner in CHECK_CORNERS:
            session = flat["sessions"][(mode, corner)]
            for check in ("setup", "hold"):
                lines.append((mode, corner, check, signed(session[check]), f"{session['endpoints']:,}",
                              pin_name(session[check + "_endpoint"])))
    return rst_table(("Mode", "Corner", "Check", "Slack ns", "Endpoints", "Worst endpoint"), lines, {3, 4})


def unjudged_table(flat):
    lines = [(mode, corner, f"{count:,}", signed(setup), signed(hold))
             for (mode, corner), (count, setup, hold) in sorted(flat["unjudged"].items(),
                                                                key=lambda item: (MODES.index(item[0][0]),
                                                                                  CHECK_CORNERS.index(item[0][1])))]
    return rst_table(("Mode", "Corner", "D pins", "Worst setup ns", "Worst hold ns"), lines, {2, 3, 4})


def clock_table(tree, modes):
    lines = []
    for mode in modes:
        for corner in CHECK_CORNERS:
            for row in tree["clocks"][(mode, corner)]:
                lines.append((mode, corner, row["clock"], f"{row['sinks']:,}", plain(row["insertion"]),
                              plain(row["earliest"]), plain(row["skew"]), plain(row["derated"])))
    return rst_table(("Mode", "Corner", "Clock", "Sinks", "Insertion ns", "Earliest ns", "Skew ns", "Derated ns"),
                     lines, {3, 4, 5, 6, 7})


def window_table(tree):
    lines = []
    for corner in CHECK_CORNERS:
        low, high, _, _ = tree["windows"][("capture", corner)]
        for copy, rx, sys_clk, difference, early, late in tree["copies"][("capture", corner)]:
            lines.append((copy, corner, plain(rx), plain(sys_clk), signed(difference),
                          f"{signed(early)} to {signed(late)}", f"{signed(low)} to {signed(high)}"))
    return rst_table(("Copy", "Corner", "rx_clk ns", "sys_clk ns", "Difference ns", "With derates ns",
                      "Window ns"), lines, {2, 3, 4})


def gate_table(tree):
    lines = []
    for corner in CHECK_CORNERS:
        rows = tree["gates"][corner]
        clocks = sorted({row[1] for row in rows}, key=lambda name: (name != "sys_clk", name))
        for clock in clocks:
            group = [row for row in rows if row[1] == clock]
            lines.append((clock, corner, len(group), f"{sum(row[2] for row in group):,}",
                          f"{plain(min(row[3] for row in group))} to {plain(max(row[3] for row in group))}",
                          f"{plain(min(row[4] for row in group))} to {plain(max(row[5] for row in group))}"))
    return rst_table(("Clock", "Corner", "Gates", "Sinks", "Gate clock pin ns", "Sinks behind ns"), lines, {2, 3})


def latency_table(tree):
    lines = []
    for group in ("sys_clk gated", "sys_clk ungated"):
        cells = [group]
        for corner in CHECK_CORNERS:
            entry = tree["latency"].get(("func", corner, group))
            if entry is None:
                raise InputError(f"check-clock-tree.log: no latency of {group} at {corner}")
            if len(cells) == 1:
                cells.append(f"{entry[0]:,}")
            cells.append(", ".join(plain(value) for value in entry[1:]))
        lines.append(cells)
    return rst_table(("Group", "Sinks", "Slow ns", "Fast ns"), lines, {1})


def slew_table(slew, modes):
    lines = []
    for mode in modes:
        for corner in CHECK_CORNERS:
            entry = slew["sessions"][(mode, corner)]
            lines.append((mode, corner, f"{entry['pins']:,}", entry["over"], plain(entry["worst"]),
                          plain(entry["limit"]), f"{entry['pin']} ({entry['clock']})"))
    return rst_table(("Mode", "Corner", "Clock pins", "Over", "Worst ns", "Limit ns", "Worst pin"),
                     lines, {2, 3, 4, 5})


def other_table(rows):
    return rst_table(("Check", "Result", "Figures"), rows, wrap=66)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Results tables of the own sign-off checks document from a "
                                                 "run's build folder")
    parser.add_argument("--build", required=True, help="build folder of a make signoff run")
    arguments = parser.parse_args()

    build = arguments.build
    checks = os.path.join(build, "checks")
    try:
        if not os.path.isdir(build):
            raise InputError(f"missing folder {build}")
        signoff = read_signoff(build)
        modes, absent = run_modes(signoff)
        if "func" not in modes:
            raise InputError("the sign-off configuration of the run holds no func mode")
        hashes = layout_hashes(build, signoff)
        flat = read_flat_timing(checks, modes)
        tree = read_clock_tree(checks, modes)
        slew = read_clock_slew(checks, modes)
        utilization = read_utilization(checks)
        tm2 = read_tm2_spacing(checks)
        scan = read_scan_shift(checks)
        others = read_other_checks(build)
    except InputError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    print(f".. Printed by checks/signoff_tables.py --build {build}")
    for mode in absent:
        print(f"\nMode {mode} is left out of the tables, since the sign-off configuration of this run "
              f"holds no such mode at either level.")
    tables = [hash_table(hashes),
              outcome_table(modes, flat, tree, slew, utilization, tm2, scan),
              signoff_table(signoff, modes),
              flat_table(flat, modes),
              unjudged_table(flat),
              clock_table(tree, modes),
              window_table(tree) if "capture" in modes else None,
              gate_table(tree),
              latency_table(tree),
              slew_table(slew, modes),
              other_table(others)]
    print()
    print("\n\n".join(table for table in tables if table is not None))
    return 0


if __name__ == "__main__":
    sys.exit(main())
