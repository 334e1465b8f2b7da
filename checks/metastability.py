#!/usr/bin/env python3
# ==============================================================================
# metastability.py
# Flip-flop resolution time constant and window, by ngspice
# ==============================================================================

import argparse
import concurrent.futures
import json
import math
import os
import re
import shutil
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
SPICEINIT = os.path.join(KIT, "libs.tech", "ngspice", ".spiceinit")
CELL_NETLIST = os.path.join(KIT, "libs.ref", "sg13g2_stdcell", "spice", "sg13g2_stdcell.spice")

CORNER = "mos_ss"
SUPPLY = 1.08
TEMPERATURE = 125
SLEW = 0.15e-9
WIRE = 2.4e-15
# The second edge is held until the end, since a falling clock would open the
# master again and cut a long resolution short
CLOCK_EDGE = 3e-9
STOP = 8e-9
STEP = "5p"
# At the default tolerances the solver's own error stands for an offset of
# about 1e-16 s, which flattened the delays near the balance point
OPTIONS = "reltol=1e-7 abstol=1e-16 vntol=1e-11 method=gear"

# Offsets from the balance point, in seconds, sampled on both sides. The fit
# takes the span where the latch's own gain sets the delay, above the
# simulator's noise floor and below the flop's ordinary setup range.
DEPTHS = [10 ** (-k / 2) for k in range(22, 41)]
FIT_LOW = 1e-18
FIT_HIGH = 1e-14
FIT_MIN_R2 = 0.999

# Each cell with its scan controls tied off, its load and its clock driver
CELLS = {
    "sg13g2_sdfrbpq_1": {
        "first": "x1 q clk d rb 0 0 vdd 0 sg13g2_sdfrbpq_1",
        "load": "xload q2 clk q vdd 0 0 vdd 0 sg13g2_sdfrbpq_1",
        "clock": "vclk clk 0 pwl({rising})",
    },
    "sg13g2_dfrbpq_1": {
        "first": "x1 q clk d rb vdd 0 sg13g2_dfrbpq_1",
        "load": "xload q2 clk q vdd vdd 0 sg13g2_dfrbpq_1",
        "clock": "vclk clkn 0 pwl({falling})\nxinv clk clkn vdd 0 sg13g2_inv_1",
    },
}


def clock_wave(rising):
    low, high = (0.0, SUPPLY) if rising else (SUPPLY, 0.0)
    points = [(0.0, low)]
    points += [(1e-9 - SLEW / 2, low), (1e-9 + SLEW / 2, high), (2e-9 - SLEW / 2, high), (2e-9 + SLEW / 2, low)]
    points += [(CLOCK_EDGE - SLEW / 2, low), (CLOCK_EDGE + SLEW / 2, high)]
    return " ".join(f"{t:.6e} {v:g}" for t, v in points)


def deck(cell, edge, offset):
    arrival = CLOCK_EDGE - offset
    ramp = f"{arrival - SLEW / 2:.17e} {{}} {arrival + SLEW / 2:.17e} {{}}"
    if edge == "release":
        data = f"vd d 0 {SUPPLY}\nvrb rb 0 pwl(0 0 {ramp.format(0, SUPPLY)})"
    else:
        before, after = (0.0, SUPPLY) if edge == "rise" else (SUPPLY, 0.0)
        data = f"vd d 0 pwl(0 {before} {ramp.format(before, after)})\nvrb rb 0 {SUPPLY}"
    setup = CELLS[cell]
    clock = setup["clock"].format(rising=clock_wave(True), falling=clock_wave(False))
    return f"""* {cell} metastability, {edge} data, offset {offset:.17e}
.lib cornerMOSlv.lib {CORNER}
.include {CELL_NETLIST}
.temp {TEMPERATURE}
.option {OPTIONS}

vdd vdd 0 {SUPPLY}
{clock}
{data}
{setup["first"]}
{setup["load"]}
cwire q 0 {WIRE:g}
bsplit split 0 v=abs(v(x1.net4)-v(x1.net6))

.control
set num_threads=1
tran {STEP} {STOP:g}
meas tran tclk when v(clk)={SUPPLY / 2} rise=2
meas tran tq when v(q)={SUPPLY / 2} cross=last
meas tran tsplit when v(split)={SUPPLY / 2} cross=last
let qend = v(q)[length(v(q)) - 1]
print qend
.endc
.end
"""


def simulate(work, cell, edge, offset, count):
    path = os.path.join(work, f"{cell}_{edge}_{count:03d}.sp")
    with open(path, "w") as handle:
        handle.write(deck(cell, edge, offset))
    env = dict(os.environ, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
    result = subprocess.run(["ngspice", "-b", os.path.basename(path)], cwd=work, env=env,
                            capture_output=True, text=True, timeout=600)
    with open(path[:-3] + ".log", "w") as handle:
        handle.write(result.stdout + result.stderr)
    values = {}
    for name, value in re.findall(r"^(tclk|tq|tsplit|qend)\s*=\s*(\S+)", result.stdout, re.M):
        values[name] = float(value)
    if "tclk" not in values or "qend" not in values:
        raise RuntimeError(f"{path}: no clock edge or final Q in the output")
    return values


def characterize(work, cell, edge):
    count = 0
    new_level = 0.0 if edge == "fall" else SUPPLY

    def run(offset):
        nonlocal count
        count += 1
        values = simulate(work, cell, edge, offset, count)
        values["captured"] = abs(values["qend"] - new_level) < SUPPLY / 4
        return values

    # Balance point
    late, early = -0.5e-9, 1.0e-9
    if run(late)["captured"] or not run(early)["captured"]:
        raise RuntimeError(f"{cell} {edge}: the data edge is not bracketed by {late} and {early} s")
    while early - late > 1e-21:
        middle = (early + late) / 2
        if middle in (early, late):
            break
        if run(middle)["captured"]:
            early = middle
        else:
            late = middle
    balance = (early + late) / 2

    # Delays on both sides
    nominal = run(1.0e-9)
    nominal_delay = nominal["tq"] - nominal["tclk"]
    points = []
    for depth in DEPTHS:
        for side, sign in (("capture", 1), ("miss", -1)):
            values = run(balance + sign * depth)
            point = {"side": side, "depth": depth, "captured": values["captured"],
                     "split": values.get("tsplit", math.nan) - values["tclk"]}
            if values["captured"] and "tq" in values:
                point["delay"] = values["tq"] - values["tclk"]
            points.append(point)

    return {"cell": cell, "edge": edge, "balance": balance, "nominal_delay": nominal_delay,
            "points": points, "runs": count}


def line_fit(xs, ys):
    n = len(xs)
    mean_x = sum(xs) / n
    mean_y = sum(ys) / n
    sxx = sum((x - mean_x) ** 2 for x in xs)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys))
    slope = sxy / sxx
    intercept = mean_y - slope * mean_x
    residuals = [y - (intercept + slope * x) for x, y in zip(xs, ys)]
    total = sum((y - mean_y) ** 2 for y in ys)
    r2 = 1 - sum(r * r for r in residuals) / total
    return slope, intercept, r2, max(abs(r) for r in residuals)


def fit(result):
    # t = t0 - tau ln(depth), on Q for the capturing side and on the master's
    # split for both sides
    chosen = [p for p in result["points"] if FIT_LOW <= p["depth"] <= FIT_HIGH]
    fits = {}
    for name, side, key in (("q", "capture", "delay"), ("split_capture", "capture", "split"),
                            ("split_miss", "miss", "split")):
        rows = [p for p in chosen if p["side"] == side and math.isfinite(p.get(key, math.nan))]
        if side == "capture" and any(not p["captured"] for p in rows):
            raise RuntimeError(f"{result['cell']} {result['edge']}: a capturing offset missed")
        if side == "miss" and any(p["captured"] for p in rows):
            raise RuntimeError(f"{result['cell']} {result['edge']}: a missing offset captured")
        if len(rows) < 6:
            raise RuntimeError(f"{result['cell']} {result['edge']}: {len(rows)} points for the {name} fit")
        slope, intercept, r2, worst = line_fit([math.log(p["depth"]) for p in rows], [p[key] for p in rows])
        fits[name] = {"tau": -slope, "t0": intercept, "r2": r2, "worst_residual": worst, "points": len(rows)}

    # Window of the capturing side from Q, the missing side scaled by the
    # split's intercepts, both referred to the ordinary clock-to-Q
    tau = fits["q"]["tau"]
    capture = math.exp((fits["q"]["t0"] - result["nominal_delay"]) / tau)
    ratio = math.exp((fits["split_miss"]["t0"] - fits["split_capture"]["t0"]) / fits["split_capture"]["tau"])
    result.update({"fits": fits, "tau": tau, "window_capture": capture, "side_ratio": ratio,
                   "window": capture * (1 + ratio),
                   "fit_range": [FIT_LOW, FIT_HIGH]})
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cells", nargs="+", default=list(CELLS))
    args = parser.parse_args()

    if shutil.which("ngspice") is None:
        sys.exit("metastability: no ngspice on PATH")
    for path in (SPICEINIT, CELL_NETLIST):
        if not os.path.isfile(path):
            sys.exit(f"metastability: missing kit file {path}")
    os.makedirs(args.work, exist_ok=True)
    shutil.copy(SPICEINIT, os.path.join(args.work, ".spiceinit"))

    # One ngspice a thread
    started = time.time()
    jobs = [(cell, edge) for cell in args.cells for edge in ("rise", "fall", "release")]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(lambda job: characterize(args.work, *job), jobs))

    status = 0
    cells = {}
    for result in results:
        try:
            fit(result)
        except RuntimeError as error:
            print(f"FAIL {error}")
            status = 1
            continue
        for name, row in result["fits"].items():
            if row["r2"] < FIT_MIN_R2:
                print(f"FAIL {result['cell']} {result['edge']}: {name} fit R2 {row['r2']:.5f} below {FIT_MIN_R2}")
                status = 1
        print(f"{result['cell']:18s} {result['edge']:4s} tau {result['tau'] * 1e12:7.2f} ps  "
              f"window {result['window'] * 1e12:9.3e} ps  R2 {result['fits']['q']['r2']:.5f}  "
              f"tcq {result['nominal_delay'] * 1e12:6.1f} ps  sides {result['side_ratio']:.3f}")
        cells.setdefault(result["cell"], {})[result["edge"]] = {"tau": result["tau"], "window": result["window"]}

    summary = {
        "corner": {"models": f"cornerMOSlv.lib {CORNER}", "supply": SUPPLY, "temperature": TEMPERATURE},
        "load": f"one D input of the same cell and {WIRE * 1e15:g} fF of wire",
        "slew": SLEW,
        "seconds": round(time.time() - started),
        "results": results,
        "cells": cells,
    }
    with open(args.output, "w") as handle:
        json.dump(summary, handle, indent=1)
    return status


if __name__ == "__main__":
    sys.exit(main())
