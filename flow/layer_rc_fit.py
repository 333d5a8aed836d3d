#!/usr/bin/env python3
"""Per-layer wire capacitance and resistance fitted to a routed layout's extraction.

Reads the routed DEF and one extracted SPEF of the same database (build/drb_chip/final.def and
final_slow.spef by default) and fits, by least squares over every signal net longer than 50 um,
the capacitance per um of Metal2 to Metal5 and the resistance per um of each layer with one
resistance per cut. The SPEF's capacitance unit carries the corner's scale, so the figures are
the nominal ones. flow/setup.tcl takes its estimate RC from this fit.
"""

import argparse
import collections
import re

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
POINT = re.compile(r"\(\s*([\d*]+)\s+([\d*]+)[^)]*\)")


def spef_nets(path):
    names, caps, resistances = {}, {}, {}
    in_map = False
    net = None
    in_res = False
    with open(path) as file:
        for line in file:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map and line.startswith("*") and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
                continue
            if line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                net = names.get(fields[1], fields[1].replace("\\", ""))
                caps[net] = float(fields[2])
                resistances[net] = 0.0
                in_res = False
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END"):
                in_res = False
            elif in_res:
                fields = line.split()
                if len(fields) == 4:
                    resistances[net] += float(fields[3])
    return caps, resistances


def def_routes(path):
    lengths = collections.defaultdict(lambda: collections.defaultdict(float))
    cuts = collections.Counter()
    units = 1000
    in_nets = False
    net = None
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                continue
            match = re.search(r"(ROUTED|NEW)\s+(\S+)", text)
            if not match:
                continue
            layer = match.group(2)
            points = POINT.findall(text)
            if re.search(r"\)\s+Via\w*", text):
                cuts[net] += 1
            last = None
            for x, y in points:
                if last is None:
                    last = (int(x), int(y))
                    continue
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                lengths[net][layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                last = point
    return lengths, cuts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/drb_chip/final.def")
    parser.add_argument("--spef", default="build/drb_chip/final_slow.spef")
    options = parser.parse_args()

    caps, resistances = spef_nets(options.spef)
    lengths, cuts = def_routes(options.def_path)
    nets = [net for net in lengths if net in caps and sum(lengths[net].values()) > 50.0]
    if not nets:
        raise SystemExit("layer_rc_fit: no routed net found in both files")
    wires = numpy.array([[lengths[net].get(layer, 0.0) for layer in LAYERS] for net in nets])

    fitted_caps = numpy.linalg.lstsq(wires, numpy.array([caps[net] for net in nets]), rcond=None)[0]
    with_cuts = numpy.column_stack([wires, [cuts[net] for net in nets]])
    fitted_res = numpy.linalg.lstsq(with_cuts, numpy.array([resistances[net] for net in nets]), rcond=None)[0]

    print(f"{len(nets)} nets")
    for layer, cap, res in zip(LAYERS, fitted_caps, fitted_res):
        print(f"{layer}: {cap:.4g} pF/um, {res:.4g} ohm/um")
    print(f"cut: {fitted_res[-1]:.4g} ohm")


if __name__ == "__main__":
    main()
