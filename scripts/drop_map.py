#!/usr/bin/env python3
"""Where each rail's static drop falls at the top, read from the files that sign-off's ir check
writes (NET.voltage.csv: the voltage at each cell's Metal1 supply pin; NET.current.csv: the
current in each resistor of the grid's model).

For each rail it prints the worst point, and splits its drop into
  - local rail: the worst point's voltage against the best point on the same row, which is where
    that row's Metal1 rail meets the rail's TopMetal1 (VDD_AON and VSS only; the partitions' pins
    are single points, so VDD_LANE has none),
  - trunk: along each TopMetal1 trunk from the edge strap nearest the worst point to its height,
    the sum of current x length over the trunk's summed strap width times TopMetal1's sheet
    resistance, with the currents read from the current file,
  - the rest: the edge straps, the TopMetal2 straps across the partitions and the via arrays,
    taken as the worst drop less the local rail and the share of the trunk nearest the worst point
    in x (the trunks feed the point in parallel, so this is one path's split, not a sum).
A missing file, an empty one or a line that does not parse stops it with an error.

    drop_map.py --ir DIR --volts 1.2 --trunk VDD_LANE:50:260:175 ... --edge VDD_LANE:21.34:2712.94 ...
"""
import argparse
import csv
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--ir", required=True, help="sign-off's ir folder")
parser.add_argument("--volts", type=float, default=1.2)
parser.add_argument("--rs", type=float, default=0.021, help="TopMetal1 ohms per square")
parser.add_argument("--trunk", action="append", default=[],
                    help="NET:XMIN:XMAX:WIDTH, a trunk's x range (um) and summed strap width (um)")
parser.add_argument("--edge", action="append", default=[],
                    help="NET:SOUTH:NORTH, the y of the rail's south and north edge straps (um)")
args = parser.parse_args()


def fail(text):
    print(f"drop_map: {text}", file=sys.stderr)
    sys.exit(1)


def rows(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        count = 0
        for line in reader:
            count += 1
            yield line
        if count == 0:
            fail(f"{path} has no lines")


trunks = {}
for spec in args.trunk:
    try:
        net, x0, x1, width = spec.split(":")
        trunks.setdefault(net, []).append((float(x0), float(x1), float(width)))
    except ValueError:
        fail(f"unreadable --trunk {spec}")
edges = {}
for spec in args.edge:
    try:
        net, low, high = spec.split(":")
        edges[net] = (float(low), float(high))
    except ValueError:
        fail(f"unreadable --edge {spec}")

for net in ("VDD_LANE", "VDD_AON", "VSS"):
    ground = net == "VSS"
    points = []
    for line in rows(os.path.join(args.ir, f"{net}.voltage.csv")):
        try:
            points.append((line[0], float(line[3]), float(line[4]), float(line[5])))
        except (IndexError, ValueError):
            fail(f"{net}.voltage.csv: unparsed line {line}")
    drop = (lambda v: v) if ground else (lambda v: args.volts - v)
    worst = max(points, key=lambda p: drop(p[3]))
    name, wx, wy, wv = worst
    worst_mv = drop(wv) * 1000
    print(f"{net}: worst {worst_mv:.2f} mV ({worst_mv / args.volts / 10:.3f}%) at {name} ({wx:.2f}, {wy:.2f})")

    local_mv = 0.0
    row = [p for p in points if abs(p[2] - wy) < 0.01]
    if len(row) > 1:
        best = min(row, key=lambda p: drop(p[3]))
        local_mv = worst_mv - drop(best[3]) * 1000
        print(f"  local rail: {local_mv:.2f} mV, from the row's best point {best[0]} ({best[1]:.2f}, {best[2]:.2f}) "
              f"at {drop(best[3]) * 1000:.2f} mV")

    # currents in the TopMetal1 trunks, vertical segments only
    segments = {index: [] for index in range(len(trunks.get(net, [])))}
    for line in rows(os.path.join(args.ir, f"{net}.current.csv")):
        try:
            if line[0] != "TopMetal1" or line[3] != "TopMetal1" or line[1] != line[4]:
                continue
            x = float(line[1])
            y0, y1 = sorted((float(line[2]), float(line[5])))
            current = abs(float(line[6]))
        except (IndexError, ValueError):
            fail(f"{net}.current.csv: unparsed line {line}")
        for index, (x0, x1, _) in enumerate(trunks.get(net, [])):
            if x0 <= x <= x1:
                segments[index].append((y0, y1, current))
    if net not in edges:
        fail(f"{net}: no --edge given")
    south, north = edges[net]
    edge = south if wy - south < north - wy else north
    trunk_mv = []
    for index, (x0, x1, width) in enumerate(trunks.get(net, [])):
        if not segments[index]:
            fail(f"{net}: no TopMetal1 current between x {x0} and {x1}")
        # current x length, summed in 5 um steps from the edge strap to the worst point's height
        step = 5.0
        low, high = sorted((edge, wy))
        amp_um = 0.0
        y = low + step / 2
        while y < high:
            amp_um += sum(c for y0, y1, c in segments[index] if y0 < y <= y1) * step
            y += step
        mv = args.rs * amp_um * 1000 / width
        trunk_mv.append(mv)
        print(f"  trunk x {x0:.0f} to {x1:.0f}, {width:.0f} um: {mv:.2f} mV from the edge strap at y {edge:.0f} "
              f"({amp_um * 1000:.0f} mA um)")
    if trunk_mv:
        spans = trunks[net]
        nearest = min(range(len(spans)), key=lambda k: abs(wx - (spans[k][0] + spans[k][1]) / 2))
        rest = worst_mv - local_mv - trunk_mv[nearest]
        print(f"  rest (edge straps, straps across, vias): {rest:.2f} mV after the trunk nearest the worst point "
              f"(x {spans[nearest][0]:.0f} to {spans[nearest][1]:.0f})")
