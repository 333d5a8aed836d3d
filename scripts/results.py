#!/usr/bin/env python3
"""Writes doc/results.rst from the reports of one sign-off run in build/."""

import argparse
import collections
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from check_idle_power import Unusable, cell_power  # noqa: E402

MODES = ["func", "mbist", "shift"]
CORNERS = [("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
MACROS = ["ring A reorder (west)", "ring B retransmit (west)", "ring B reorder (east)",
          "ring A retransmit (east)", "sequence table", "host-in queue", "host-out queue"]


def load(path):
    try:
        with open(path) as file:
            return json.load(file)
    except (OSError, ValueError) as error:
        raise Unusable(f"{path}: {error}")


def figure(report, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise Unusable(f"sign-off report has no figure {name}")
    return float(value)


def items(report, check):
    entry = report["checks"].get(check)
    if not isinstance(entry, dict):
        raise Unusable(f"sign-off report has no check {check}")
    return entry.get("items", [])


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def timing(report):
    rows = []
    for mode in MODES:
        for short, corner in CORNERS:
            setup = figure(report, f"setup_slack_{mode}_{corner}_ns")
            hold = figure(report, f"hold_slack_{mode}_{corner}_ns")
            rows.append([mode, corner, f"{setup:+.3f}", "0" if setup >= 0 else "negative",
                         f"{hold:+.3f}", "0" if hold >= 0 else "negative"])
    return table(["Mode", "Corner", "Setup WNS (ns)", "Setup TNS", "Hold WNS (ns)", "Hold TNS"], rows)


def skews(report):
    worst = {}
    pattern = re.compile(r"^port_skew/(\w+)/(\w+)/(\w+)$")
    value = re.compile(r"^([0-9.]+) ns \(at most ([0-9.]+)\)")
    for item in items(report, "clocks"):
        match = pattern.match(item["name"])
        if not match:
            continue
        number = value.match(item["text"])
        if not number:
            raise Unusable(f"cannot read clocks item {item['name']}: {item['text']}")
        key = (match[1], match[3])
        skew = float(number[1])
        if key not in worst or skew > worst[key][0]:
            worst[key] = (skew, float(number[2]), match[2], item["status"])
    if not worst:
        raise Unusable("the clocks check has no port_skew items")
    rows = [[mode, clock, f"{skew:.3f}", f"{bar:.1f}", corner, status]
            for (mode, clock), (skew, bar, corner, status) in sorted(worst.items())]
    return table(["Mode", "Clock", "Worst port skew (ns)", "Bar (ns)", "At corner", "Verdict"], rows)


def margins(build):
    values = collections.OrderedDict()
    for mode in ["func", "shift"]:
        for short, _ in CORNERS:
            path = build / "drb_chip" / f"port_margins_{mode}_{short}.txt"
            try:
                lines = path.read_text().splitlines()
            except OSError as error:
                raise Unusable(f"{path}: {error.strerror}")
            if not lines:
                raise Unusable(f"{path}: empty")
            for line in lines:
                fields = line.split("\t")
                if len(fields) != 5:
                    raise Unusable(f"{path}: cannot read {line!r}")
                values.setdefault((fields[0], fields[2]), {})[fields[1]] = (float(fields[3]), float(fields[4]))
    rows = []
    for (mode, interface), corners in values.items():
        row = [interface, mode]
        for short, _ in CORNERS:
            if short not in corners:
                raise Unusable(f"no {short} margins for {interface} in {mode}")
            setup, hold = corners[short]
            row += [f"{setup:+.3f}", f"{hold:+.3f}"]
        rows.append(row)
    return table(["Interface", "Mode", "Slow setup", "Slow hold", "Typ setup", "Typ hold",
                  "Fast setup", "Fast hold"], rows)


def mbist(report, build):
    cycles = figure(report, "bench_mbist_cycles")
    text = f"MBIST of all seven macros in one run takes {cycles:,.0f} core cycles (bench, test=mbist, " \
        "on the RTL; the limit is 20,000)."
    if "gatesim" in report["checks"]:
        gatesim = {item["name"]: item["status"] for item in items(report, "gatesim")
                   if item["name"].split("/")[-1].split(",")[0] == "test=mbist"}
        if not gatesim:
            raise Unusable("the gatesim check has no test=mbist items")
        text += " Sign-off's gatesim check runs the same test on " + " and ".join(
            f"the {name.split('/')[0]} netlist ({status})" for name, status in sorted(gatesim.items())) + "."
    else:
        text += " The reports read here do not include sign-off's gatesim check, which runs the same test on " \
            "the synthesized and the final netlist."
    lines = [text, ""]
    rows = []
    stuck = re.compile(r"^macro (\d) stuck: .*\(fail flags (\S+), (\d+) cycles\)")
    for label in ["rtl", "netlist"]:
        for index in range(7):
            path = build / "checks" / f"mbist_fault_{index}" / f"{label}.log"
            if not path.exists():
                continue
            found = [stuck.match(line) for line in path.read_text().splitlines()]
            found = [match for match in found if match]
            verdict = "pass" if re.search(r"^CHECK PASS", path.read_text(), re.M) else "fail"
            if len(found) != 1:
                raise Unusable(f"{path}: no single 'macro N stuck' line")
            rows.append([label, found[0][1], MACROS[index], found[0][2], found[0][3], verdict])
    if not rows:
        raise Unusable("no MBIST fault check logs under build/checks")
    lines.append("With bit 5 of one macro's read data held at 0, exactly that macro must read as failed "
                 "over SPI (make check-mbist-fault, in Icarus). The netlist runs take the final netlist with "
                 "the registers' clock-to-output delays at the slow corner and no other delay (testbench "
                 "README, section MBIST fault check on the netlist). The fail flags are MBIST_RESULT bits 6 "
                 "to 0, macro 6 first.")
    lines.append("")
    lines.append(table(["Netlist", "Macro", "Role", "Fail flags", "Cycles", "Verdict"], rows))
    return "\n".join(lines)


def scan(build):
    path = build / "drb_chip" / "scan_chains.txt"
    counts = collections.Counter()
    try:
        for line in path.read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            counts[int(line.split()[0])] += 1
    except (OSError, ValueError, IndexError) as error:
        raise Unusable(f"{path}: {error}")
    if len(counts) != 8:
        raise Unusable(f"{path}: {len(counts)} chains, not 8")
    shortest, longest = min(counts.values()), max(counts.values())
    rows = [[chain, f"hin_data[{chain}]", f"hout_data[{chain}]", counts[chain]] for chain in sorted(counts)]
    spread = 100.0 * (longest - shortest) / longest
    return table(["Chain", "Scan in", "Scan out", "Flip-flops"], rows) + \
        f"\nThe chains hold {sum(counts.values()):,} flip-flops, {shortest} to {longest} each " \
        f"(spread {spread:.2f}%, limit 5%).\n"


def power(build):
    rows = []
    for short, corner in CORNERS:
        suffix = "" if short == "typ" else f"_{short}"
        idle, _, idle_corner = cell_power(build / "signoff" / f"power_idle{suffix}" / "report.json", "test=idle")
        full, _, full_corner = cell_power(build / "signoff" / f"power_workload{suffix}" / "report.json",
                                          "test=workload")
        if idle_corner != corner or full_corner != corner:
            raise Unusable(f"power runs for {short} measured {idle_corner} and {full_corner}")
        rows.append([corner, f"{idle:.2f}", f"{full:.2f}", f"{100 * idle / full:.1f}"])
    return table(["Corner", "Idle (mW)", "Full load (mW)", "Idle / full load (%)"], rows)


def ir(report):
    rows = []
    pattern = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+)")
    for item in items(report, "ir"):
        if not item["name"].startswith("drop/"):
            continue
        match = pattern.match(item["text"])
        if not match:
            raise Unusable(f"cannot read ir item {item['name']}: {item['text']}")
        rows.append([item["name"].split("/")[1], match[1], match[3], match[2], item["status"]])
    if not rows:
        raise Unusable("the ir check has no drop items")
    return table(["Rail", "Drop (%)", "Drop (mV)", "Limit (%)", "Verdict"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", type=pathlib.Path)
    parser.add_argument("--run", required=True, help="the run's name in runs/runs.rst, e.g. 'run 23'")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", default="doc/results.rst", type=pathlib.Path)
    parser.add_argument("--report", action="append", type=pathlib.Path,
                        help="report.json of a sign-off run (repeatable; default build/signoff/full)")
    options = parser.parse_args()

    try:
        paths = options.report or [options.build / "signoff" / "full" / "report.json"]
        report = {"checks": {}, "figures": {}}
        verdicts = []
        for path in paths:
            part = load(path)
            if part.get("top") != "drb_chip":
                raise Unusable(f"{path} is not a report of drb_chip")
            report["checks"].update(part["checks"])
            report["figures"].update(part["figures"])
            verdicts.append(f"``{part.get('verdict')}`` in {path.parent.name}")
        text = f"""Results
=======

.. Generated by scripts/results.py from the reports of {options.run}; do not edit by hand.

These are the figures of {options.run} (commit {options.commit}). They come from that run's
sign-off reports and from the power, interface and MBIST runs that ``make results`` makes on
its build folder. The sign-off reports read here gave
{", ".join(verdicts)} (the run's record in runs/ has the whole verdict). Timing is sign-off's,
with its own extraction and 5% OCV at every corner, 0.22 ns setup and 50 ps hold
uncertainty on the core clock.

Timing
------

Worst slack over every path of each mode, as the slack check reports it. TNS is 0 wherever the
worst slack is not negative.

{timing(report)}
Port skew is the distance of the registers at the ports from their clock's mean arrival,
the worst over the three corners.

{skews(report)}
Interfaces at the pins
----------------------

Worst setup and hold margins in ns against each interface's budget (doc/interface.rst and
doc/integration.rst), from a session of flow/port_margins.tcl for each mode and corner on the
same database and sign-off's parasitics. The scan pins are timed in shift against the tester
timing.

{margins(options.build)}
MBIST
-----

{mbist(report, options.build)}
Scan
----

{scan(options.build)}
The shift simulation through every chain on the final netlist is ``make check-scan-shift``,
and the tester timing of the shift mode is in doc/integration.rst.

Idle power
----------

Standard-cell power, without pads and macros, of the idle test against the full-load
workload, each from a ``signoff`` power run on the final layout at its corner.

{power(options.build)}
Static IR drop
--------------

The grid is fed at all eight core supply pads, at one point on each pad's strap to the
core ring.

{ir(report)}"""
    except Unusable as error:
        print(f"FAIL  results: {error}")
        return 1
    options.out.write_text(text)
    print(f"results: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
