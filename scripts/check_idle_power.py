#!/usr/bin/env python3
"""Idle standard-cell power against full load, from two of signoff's power reports."""

import argparse
import json
import math
import re
import sys

LIMIT_PCT = 15.0
RUN_TEXT = re.compile(r"^(\S+) mW on the run (\S+), mode (\S+), corner (\S+)$")


class Unusable(Exception):
    pass


def number(figures, name, path):
    value = figures.get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Unusable(f"{path}: figure {name} is missing or not a number ({value!r})")
    return float(value)


def cell_power(path, run):
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        raise Unusable(f"{path}: {error.strerror}")
    except ValueError as error:
        raise Unusable(f"{path}: not JSON ({error})")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict) \
            or not isinstance(report.get("figures"), dict):
        raise Unusable(f"{path}: no checks or figures")
    if report.get("top") != "drb_chip":
        raise Unusable(f"{path}: top is {report.get('top')!r}, not drb_chip")

    # the power check itself, and the run it measured
    power = report["checks"].get("power")
    if not isinstance(power, dict):
        raise Unusable(f"{path}: the power check did not run")
    if power.get("status") != "pass":
        failed = [f"{item.get('name')}: {item.get('text')}" for item in power.get("items", [])
                  if isinstance(item, dict) and item.get("status") != "pass"]
        raise Unusable(f"{path}: the power check is {power.get('status')!r}" +
                       (f" ({'; '.join(failed)})" if failed else ""))
    totals = [item for item in power.get("items", []) if isinstance(item, dict) and item.get("name") == "total"]
    if len(totals) != 1 or not isinstance(totals[0].get("text"), str):
        raise Unusable(f"{path}: the power check has no single 'total' item")
    match = RUN_TEXT.match(totals[0]["text"])
    if not match:
        raise Unusable(f"{path}: cannot read the total item {totals[0]['text']!r}")
    if match[2] != run:
        raise Unusable(f"{path}: measured the run {match[2]}, expected {run}")

    figures = report["figures"]
    total = number(figures, "power_mw", path)
    macros = number(figures, "macro_power_mw", path)
    pads = number(figures, "pad_power_mw", path)
    window = number(figures, "workload_ns", path)
    cells = total - macros - pads
    if total <= 0 or macros < 0 or pads < 0 or window <= 0 or cells <= 0:
        raise Unusable(f"{path}: implausible figures: power {total} mW, macros {macros} mW, "
                       f"pads {pads} mW, window {window} ns")
    print(f"{run:16} {path}: {total:.4g} mW in all, macros {macros:.4g}, pads {pads:.4g}, "
          f"cells {cells:.4g} mW over {window:.0f} ns (mode {match[3]}, corner {match[4]})")
    return cells, match[3], match[4]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--idle", required=True, help="report.json of the idle power run")
    parser.add_argument("--workload", required=True, help="report.json of the workload power run")
    parser.add_argument("--idle-run", default="test=idle")
    parser.add_argument("--workload-run", default="test=workload")
    options = parser.parse_args()

    try:
        idle, idle_mode, idle_corner = cell_power(options.idle, options.idle_run)
        load, load_mode, load_corner = cell_power(options.workload, options.workload_run)
        if (idle_mode, idle_corner) != (load_mode, load_corner):
            raise Unusable(f"the runs differ in mode or corner: {idle_mode} {idle_corner} "
                           f"against {load_mode} {load_corner}")
    except Unusable as error:
        print(f"FAIL  idle power check: {error}")
        return 1

    ratio = 100 * idle / load
    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    print(f"{verdict}  idle standard-cell power is {ratio:.1f}% of full load "
          f"({idle:.4g} of {load:.4g} mW, at most {LIMIT_PCT:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
