#!/usr/bin/env python3
"""Prints an RST table of figures from two or more sign-off reports (report.json), side by side.

    compare_reports.py --column "release 1.0" A/report.json --column "run C" B/report.json

A report that is missing or unreadable, or that lacks a figure of the list, stops it with an error,
unless --missing gives the text to print in its place, for a report of a run that left checks out
(signoff run --only). --omit leaves a figure of the list out.
"""
import argparse
import json
import sys

FIGURES = [
    ("die_width_um", "Die width, um", "{:.2f}"),
    ("die_height_um", "Die height, um", "{:.2f}"),
    ("die_area_um2", "Die area, mm2", "mm2"),
    ("utilisation_pct", "Utilization, cells and macros over core, %", "{:.1f}"),
    ("placed_cells", "Placed cells", "{:.0f}"),
    ("cell_area_um2", "Standard cell area, um2", "{:.0f}"),
    ("wire_length_um", "Wire length, um", "{:.0f}"),
    ("wire_length_TopMetal1_um", "Signal wire on TopMetal1, um", "{:.0f}"),
    ("router_violations", "Router violations", "{:.0f}"),
    ("drc_violations", "DRC violations", "{:.0f}"),
    ("power_mw", "Power with the lanes, mW", "{:.2f}"),
    ("ir_drop_pct", "Worst static drop, %", "{:.3f}"),
]
for mode in ("func", "func_iso", "shift", "bist"):
    for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
        for side in ("setup", "hold"):
            FIGURES.append((f"{side}_slack_{mode}_{corner}_ns", f"{side.capitalize()} slack {mode} {corner.split('_')[0]}, ns", "{:+.3f}"))
FIGURES += [
    ("clock_skew_ns", "Clock skew, ns", "{:.3f}"),
    ("clock_latency_ns", "Clock latency, ns", "{:.3f}"),
    ("clock_arrival_clk_pix_func_fast_1p32V_m40C_ns", "clk_pix mean arrival fast, ns", "{:.3f}"),
    ("clock_arrival_clk_cfg_func_fast_1p32V_m40C_ns", "clk_cfg mean arrival fast, ns", "{:.3f}"),
    ("clock_arrival_clk_pix_func_slow_1p08V_125C_ns", "clk_pix mean arrival slow, ns", "{:.3f}"),
    ("clock_arrival_clk_cfg_func_slow_1p08V_125C_ns", "clk_cfg mean arrival slow, ns", "{:.3f}"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--column", nargs=2, action="append", required=True, metavar=("NAME", "REPORT"))
parser.add_argument("--missing", help="text for a figure that a report lacks, in place of an error")
parser.add_argument("--omit", action="append", default=[], metavar="FIGURE",
                    help="a figure of the list to leave out, such as one that a partial run measured otherwise")
args = parser.parse_args()

columns = []
for name, path in args.column:
    try:
        with open(path) as file:
            figures = json.load(file)["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"compare_reports: {path}: {error}", file=sys.stderr)
        sys.exit(1)
    columns.append((name, figures))

print(".. list-table::")
print("   :header-rows: 1")
print()
print("   * - Figure")
for name, _ in columns:
    print(f"     - {name}")
unknown = [key for key in args.omit if key not in [figure[0] for figure in FIGURES]]
if unknown:
    print(f"compare_reports: --omit names no figure of the list: {', '.join(unknown)}", file=sys.stderr)
    sys.exit(1)
for key, label, style in FIGURES:
    if key in args.omit:
        continue
    print(f"   * - {label}")
    for name, figures in columns:
        if key not in figures:
            if args.missing is not None:
                print(f"     - {args.missing}")
                continue
            print(f"compare_reports: {name} has no figure {key}", file=sys.stderr)
            sys.exit(1)
        value = figures[key]
        text = f"{value / 1e6:.3f}" if style == "mm2" else style.format(value)
        print(f"     - {text}")
