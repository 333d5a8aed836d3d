#!/usr/bin/env python3
"""Current through each core supply pad's feed point, from a sign-off IR folder."""

import argparse
import csv
import re
from pathlib import Path

SOURCE = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')


def die_size(settings):
    match = re.search(r"^set die_size ([\d.]+)", Path(settings).read_text(), re.M)
    return float(match.group(1))


def sources(script, dbu):
    for line in Path(script).read_text().splitlines():
        if line.startswith("set ::so::sources"):
            return [(layer, *(int(value) / dbu for value in box)) for layer, *box in SOURCE.findall(line)]
    return []


def load(folder, net):
    """Current drawn from the net: the analysed power over the supply voltage."""
    power = re.search(r"^Total power\s*:\s*(\S+)", (folder / f"{net}.log").read_text(), re.M)
    volts = re.search(r'^set ::so::volts "(\S+)"', (folder / f"{net}.tcl").read_text(), re.M)
    if not power or not volts:
        return None
    return float(power.group(1)) / float(volts.group(1))


def edge(box, die):
    x = (box[1] + box[3]) / 2
    y = (box[2] + box[4]) / 2
    distances = {"west": x, "east": die - x, "south": y, "north": die - y}
    return min(distances, key=distances.get)


def inside(box, layer, x, y):
    tolerance = 1e-4
    return (layer == box[0] and box[1] - tolerance <= x <= box[3] + tolerance
            and box[2] - tolerance <= y <= box[4] + tolerance)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ir", help="the sign-off's ir folder, e.g. build/signoff/ir/ir")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings with the die size")
    parser.add_argument("--dbu", type=int, default=1000, help="database units per micron")
    args = parser.parse_args()
    die = die_size(args.settings)

    # A feed point's box is the pin that sign-off puts on the strap. Segments with exactly one
    # node in the box on its layer carry its current, vias down to the pad rail included.
    for net in ("VDD", "VSS"):
        boxes = sources(Path(args.ir) / f"{net}.tcl", args.dbu)
        amps = [0.0] * len(boxes)
        segments = [0] * len(boxes)
        with open(Path(args.ir) / f"{net}.current.csv", newline="") as handle:
            rows = csv.reader(handle)
            next(rows)
            for layer0, x0, y0, layer1, x1, y1, current in rows:
                x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
                for index, box in enumerate(boxes):
                    if inside(box, layer0, x0, y0) != inside(box, layer1, x1, y1):
                        amps[index] += abs(float(current))
                        segments[index] += 1

        total = sum(amps)
        for box, current, count in sorted(zip(boxes, amps, segments), key=lambda item: edge(item[0], die)):
            side = edge(box, die)
            share = 100.0 * current / total if total else 0.0
            print(f"{net} u_pad_{net.lower()}_{side:5s} {box[0]:9s} "
                  f"({box[1]:.2f} {box[2]:.2f} {box[3]:.2f} {box[4]:.2f})  "
                  f"{1000.0 * current:7.2f} mA  {share:5.1f}%  {count} segments")
        print(f"{net} total {1000.0 * total:.2f} mA")

        # The solver joins the shapes of a pad's own pin without a segment, so current that goes
        # from a feed point into that pin's other layers is missing above
        drawn = load(Path(args.ir), net)
        if drawn is not None:
            print(f"{net} load {1000.0 * drawn:.2f} mA, {1000.0 * (drawn - total):.2f} mA of it through pad pins")


if __name__ == "__main__":
    main()
