# ==============================================================================
# grade_power.py
# Power and IR drop verdicts of the grade's sign-off runs
# ==============================================================================

import argparse
import json
import sys

CHECKS  = ("power", "ir")
FIGURES = ("power_mw", "sequential_power_mw", "clock_power_mw", "macro_power_mw", "ir_drop_pct")


def level_result(folder):
    try:
        with open(f"{folder}/report.json") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return [f"{folder}/report.json unreadable ({error})"], None

    # A check left out or not applicable is no pass
    faults = []
    for check in CHECKS:
        status = report.get("checks", {}).get(check, {}).get("status", "not run")
        if status != "pass":
            faults.append(f"{check} {status}")

    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        faults.append(f"no {', '.join(missing)}")

    return faults, (report.get("name", folder), figures)


# The sign-off command does not take a block's power from a run made with
# --only, so the partition's grade power reaches the top as a setting.
def write_macro_power(folder, macro, path):
    faults, result = level_result(folder)
    if faults:
        print(f"grade-power: FAIL {folder}: {'; '.join(faults)}, no power for {macro}")
        return False

    power = result[1]["power_mw"]
    with open(path, "w") as handle:
        handle.write(f"# Written by checks/grade_power.py from {folder}/report.json\n")
        handle.write(f"[power]\nmacro_mw.{macro} = {power:.6f}\n")
    print(f"grade-power: {macro} counts {power:.3f} mW a copy ({path})")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--macro")
    parser.add_argument("--write")
    args = parser.parse_args()

    if args.write:
        if not args.macro or len(args.folders) != 1:
            sys.exit("grade-power: FAIL, --write needs --macro and one folder")
        sys.exit(0 if write_macro_power(args.folders[0], args.macro, args.write) else 1)

    failed = False
    for folder in args.folders:
        faults, result = level_result(folder)
        if faults:
            failed = True
            print(f"grade-power: FAIL {folder}: {'; '.join(faults)}")
            continue

        name, figures = result
        print(f"grade-power: PASS {name}: " + " ".join(f"{key}={figures[key]:.5g}" for key in FIGURES))

    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
