#!/usr/bin/env python3
# ==============================================================================
# mtbf.py
# Synchronizer MTBF from settling times and flop metastability
# ==============================================================================

import argparse
import json
import math
import re
import sys

SECONDS_A_YEAR = 365.25 * 24 * 3600
LN10 = math.log(10)

HEADER = re.compile(r"^synchronizer\s+clock\s+period_ns\s+cell\s+settling_ns\s*$")
ROW = re.compile(r"^(\S+)\s+(\S+)\s+([0-9.]+)\s+(\S+)\s+(-?[0-9.]+)\s*$")


class Missing(Exception):
    pass


def read_rates(path):
    rates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split(None, 3)
            if len(fields) < 3 or fields[1] not in ("data", "release"):
                raise Missing(f"{path}:{number}: unparsed rate line: {line.rstrip()}")
            rates[fields[0]] = {"event": fields[1], "rate": float(fields[2]),
                                "bound": fields[3] if len(fields) > 3 else ""}
    if not rates:
        raise Missing(f"{path}: no rates")
    return rates


def read_grade(path):
    # The synchronizer table is the last block of the grade report
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Missing(f"grade report {path}: {error.strerror}")
    starts = [i for i, line in enumerate(lines) if HEADER.match(line)]
    if len(starts) != 1:
        raise Missing(f"grade report {path}: {len(starts)} synchronizer tables, not one")
    rows = []
    for line in lines[starts[0] + 1:]:
        if not line.strip():
            break
        match = ROW.match(line)
        if not match:
            raise Missing(f"grade report {path}: unparsed synchronizer line: {line}")
        name, clock, period, cell, settling = match.groups()
        rows.append({"name": name, "clock": clock, "period": float(period) * 1e-9, "cell": cell,
                     "settling": float(settling) * 1e-9})
    if not rows:
        raise Missing(f"grade report {path}: no synchronizer rows")
    return rows


def read_metastability(path):
    try:
        with open(path) as handle:
            summary = json.load(handle)
    except (OSError, ValueError) as error:
        raise Missing(f"metastability results {path}: {error}")
    corner = summary.get("corner", {})
    if corner.get("supply") != 1.08 or corner.get("temperature") != 125 or "mos_ss" not in corner.get("models", ""):
        raise Missing(f"metastability results {path}: not the slow corner ({corner})")
    cells = summary.get("cells")
    if not cells:
        raise Missing(f"metastability results {path}: no cell results")
    return cells


def log10_mtbf(settling, tau, window, clock_rate, data_rate):
    return settling / tau / LN10 - math.log10(window * clock_rate * data_rate)


def evaluate(rows, rates, cells):
    results = []
    for row in rows:
        base = row["name"].rsplit("/", 1)[-1]
        if base not in rates:
            raise Missing(f"{row['name']}: no input rate in the rate table")
        rate = rates[base]
        if row["cell"] not in cells:
            raise Missing(f"{row['name']}: first stage {row['cell']} was not characterized")
        edges = ("rise", "fall") if rate["event"] == "data" else ("release",)
        worst = None
        for edge in edges:
            if edge not in cells[row["cell"]]:
                raise Missing(f"{row['name']}: {row['cell']} has no {edge} result")
            figures = cells[row["cell"]][edge]
            value = log10_mtbf(row["settling"], figures["tau"], figures["window"], 1 / row["period"], rate["rate"])
            if worst is None or value < worst[0]:
                worst = (value, edge)
        results.append(dict(row, event=rate["event"], rate=rate["rate"], edge=worst[1],
                            log10_years=worst[0] - math.log10(SECONDS_A_YEAR)))
    return results


def combine(results):
    # 1 / MTBF summed over every synchronizer, in logarithms
    top = max(-r["log10_years"] for r in results)
    total = sum(10 ** (-r["log10_years"] - top) for r in results)
    return -(top + math.log10(total))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--metastability", required=True)
    parser.add_argument("--rates", required=True)
    parser.add_argument("--grade", action="append", required=True, metavar="NAME=REPORT")
    parser.add_argument("--limit-years", type=float, default=1000.0)
    args = parser.parse_args()

    try:
        cells = read_metastability(args.metastability)
        rates = read_rates(args.rates)
        grades = []
        for entry in args.grade:
            if "=" not in entry:
                raise Missing(f"grade {entry}: give NAME=REPORT")
            name, path = entry.split("=", 1)
            grades.append((name, path, evaluate(read_grade(path), rates, cells)))
    except Missing as error:
        print(f"FAIL mtbf: {error}")
        return 2

    # Cells
    print("First stage          edge      tau_ps   window_s")
    for cell in sorted(cells):
        for edge in sorted(cells[cell]):
            print(f"{cell:20s} {edge:8s} {cells[cell][edge]['tau'] * 1e12:7.2f}   {cells[cell][edge]['window']:.3e}")

    status = 0
    for name, path, results in grades:
        print()
        print(f"Grade {name} ({path})")
        print(f"{'synchronizer':32s} {'clock':10s} {'f_clk_MHz':>9s} {'event':8s} {'rate_Hz':>9s} "
              f"{'settling_ns':>11s} {'edge':8s} {'MTBF_years':>11s}")
        for r in results:
            print(f"{r['name']:32s} {r['clock']:10s} {1e-6 / r['period']:9.2f} {r['event']:8s} {r['rate']:9.3e} "
                  f"{r['settling'] * 1e9:11.3f} {r['edge']:8s} {'1e%+.1f' % r['log10_years']:>11s}")
        combined = combine(results)
        verdict = "PASS" if combined >= math.log10(args.limit_years) else "FAIL"
        print(f"{verdict} {name}: combined MTBF of {len(results)} synchronizers 1e{combined:+.1f} years, "
              f"limit {args.limit_years:g} years")
        if verdict == "FAIL":
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
