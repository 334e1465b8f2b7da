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

# Offsets from the balance point that the fit takes, in seconds: deep enough
# for the latch's small-signal pole alone, above the simulator's noise floor
FIT_LOW = 1e-19
FIT_HIGH = 1e-14
FIT_POINTS = 8
FIT_LEFT_OUT = 2
FIT_MIN_R2 = 0.999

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
            if len(fields) < 3 or fields[1] not in ("data", "release") \
                    or not re.fullmatch(r"[0-9.]+(e[-+]?[0-9]+)?", fields[2]) or fields[0] in rates:
                raise Missing(f"{path}:{number}: unparsed rate line: {line.rstrip()}")
            rates[fields[0]] = {"event": fields[1], "rate": float(fields[2])}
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
    if not summary.get("results"):
        raise Missing(f"metastability results {path}: no cell results")
    cells = {}
    for result in summary["results"]:
        cells.setdefault(result["cell"], {})[result["edge"]] = fit(result)
    return cells


def fit(result):
    # t = t0 - tau ln(depth) on the master latch's split, one tau for both
    # sides. A point whose Q ended on the other side is left out.
    name = f"{result['cell']} {result['edge']}"
    sides = {}
    left_out = 0
    for point in result["points"]:
        if not FIT_LOW <= point["depth"] <= FIT_HIGH:
            continue
        if point["captured"] != (point["side"] == "capture") or "split" not in point:
            left_out += 1
            continue
        sides.setdefault(point["side"], []).append(point)
    if left_out > FIT_LEFT_OUT or any(len(sides.get(side, [])) < FIT_POINTS for side in ("capture", "miss")):
        raise Missing(f"{name}: {left_out} points off their side, too few left to fit")

    sxx = sxy = 0.0
    means = {}
    for side, points in sides.items():
        xs = [math.log(p["depth"]) for p in points]
        ys = [p["split"] for p in points]
        mean_x, mean_y = sum(xs) / len(xs), sum(ys) / len(ys)
        means[side] = (mean_x, mean_y)
        sxx += sum((x - mean_x) ** 2 for x in xs)
        sxy += sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys))
    tau = -sxy / sxx
    t0 = {side: mean_y + tau * mean_x for side, (mean_x, mean_y) in means.items()}
    residuals = [p["split"] - (t0[side] - tau * math.log(p["depth"])) for side, points in sides.items() for p in points]
    everything = [p["split"] for points in sides.values() for p in points]
    mean = sum(everything) / len(everything)
    r2 = 1 - sum(r * r for r in residuals) / sum((y - mean) ** 2 for y in everything)
    if r2 < FIT_MIN_R2:
        raise Missing(f"{name}: fit R2 {r2:.5f} below {FIT_MIN_R2}")

    # Q follows the split by at most the largest lag seen, and the window is
    # referred to the ordinary clock-to-Q
    lags = [p["delay"] - p["split"] for p in sides["capture"] if "delay" in p]
    if not lags:
        raise Missing(f"{name}: no Q delay on the capturing side")
    lag = max(lags)
    windows = {side: math.exp((t0[side] + lag - result["nominal_delay"]) / tau) for side in t0}
    return {"tau": tau, "window": sum(windows.values()), "windows": windows, "r2": r2,
            "worst_residual": max(abs(r) for r in residuals), "lag": lag, "left_out": left_out,
            "points": sum(len(points) for points in sides.values()), "nominal": result["nominal_delay"]}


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


def scientific(log_value):
    exponent = math.floor(log_value)
    return f"{10 ** (log_value - exponent):.2f}e{exponent:+03d}"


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
    except (KeyError, TypeError, ValueError) as error:
        print(f"FAIL mtbf: unreadable input ({error!r})")
        return 2

    # Cells
    print(f"Fit from {FIT_LOW:g} to {FIT_HIGH:g} s off the balance point")
    print(f"{'first stage':20s} {'edge':8s} {'tau_ps':>7s} {'window_s':>10s} {'tcq_ps':>7s} {'lag_ps':>7s} "
          f"{'points':>6s} {'R2':>8s} {'resid_ps':>8s}")
    for cell in sorted(cells):
        for edge in sorted(cells[cell]):
            f = cells[cell][edge]
            print(f"{cell:20s} {edge:8s} {f['tau'] * 1e12:7.2f} {f['window']:10.3e} {f['nominal'] * 1e12:7.1f} "
                  f"{f['lag'] * 1e12:7.1f} {f['points']:6d} {f['r2']:8.6f} {f['worst_residual'] * 1e12:8.2f}")

    status = 0
    for name, path, results in grades:
        print()
        print(f"Grade {name} ({path})")
        print(f"{'synchronizer':32s} {'clock':10s} {'f_clk_MHz':>9s} {'event':8s} {'rate_Hz':>9s} "
              f"{'settling_ns':>11s} {'edge':8s} {'MTBF_years':>11s}")
        for r in results:
            print(f"{r['name']:32s} {r['clock']:10s} {1e-6 / r['period']:9.2f} {r['event']:8s} {r['rate']:9.3e} "
                  f"{r['settling'] * 1e9:11.3f} {r['edge']:8s} {scientific(r['log10_years']):>11s}")
        combined = combine(results)
        verdict = "PASS" if combined >= math.log10(args.limit_years) else "FAIL"
        print(f"{verdict} {name}: combined MTBF of {len(results)} synchronizers {scientific(combined)} years, "
              f"limit {args.limit_years:g} years")
        if verdict == "FAIL":
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
