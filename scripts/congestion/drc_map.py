#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drc_map.py  Detailed-routing violations by type, layer, square and module
# -----------------------------------------------------------------------------
# Reads the detailed router's violation report (reports/.../5_route_drc.rpt)
# and prints the count by type and layer, a map of counts per square, the share
# that falls in a given region, and the modules whose nets or cells are named
# most often. A line that it does not know stops it with exit 1, and so does a
# report with no violation record in it.
#
# Run as: python3 scripts/congestion/drc_map.py REPORT [--square 20]
#         [--region x0,y0,x1,y1] [--width W --height H]
import argparse
import collections
import re
import sys

VIOLATION = re.compile(r"^violation type:\s*(.+?)\s*$")
SOURCES = re.compile(r"^\s*srcs:\s*(.*?)\s*$")
BBOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")
CONGESTION = re.compile(r"^\s*congestion information:")


def parse(path):
    records = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            m = VIOLATION.match(line)
            if m:
                current = {"type": m.group(1), "srcs": [], "box": None, "layer": None}
                records.append(current)
                continue
            if current is None:
                sys.exit(f"drc_map: line {number} before any violation record: {line.rstrip()}")
            m = SOURCES.match(line)
            if m:
                current["srcs"] = m.group(1).split()
                continue
            m = BBOX.match(line)
            if m:
                x0, y0, x1, y1 = (float(v) for v in m.group(1, 2, 3, 4))
                current["box"] = ((x0 + x1) / 2, (y0 + y1) / 2)
                current["layer"] = m.group(5)
                continue
            if CONGESTION.match(line):
                continue
            sys.exit(f"drc_map: unparsed line {number}: {line.rstrip()}")
    if not records:
        sys.exit(f"drc_map: no violation record in {path}")
    for index, record in enumerate(records):
        if record["box"] is None:
            sys.exit(f"drc_map: violation record {index + 1} ({record['type']}) has no bbox line")
    return records


def module_of(source):
    # Sources read net:NAME, inst:NAME, obs:NAME or a plain name.
    name = source.split(":", 1)[-1]
    parts = name.split("/")
    if len(parts) < 2:
        return "(top)"
    return "/".join(re.sub(r"\[\d+\]", "[*]", p) for p in parts[:2] if p)[:60]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--square", type=float, default=20.0)
    parser.add_argument("--region", default="105,95,220,184",
                        help="x0,y0,x1,y1 in um (default: the intersection unit)")
    parser.add_argument("--width", type=float, default=219.456)
    parser.add_argument("--height", type=float, default=183.600)
    args = parser.parse_args()
    records = parse(args.report)

    print(f"violations: {len(records)}")
    by_type = collections.Counter((r["type"], r["layer"]) for r in records)
    layers = sorted({r["layer"] for r in records}, key=lambda s: (len(s), s))
    types = sorted({r["type"] for r in records})
    print("\nby type and layer")
    print(f"{'type':<28}" + "".join(f"{l:>7}" for l in layers) + f"{'all':>8}")
    for t in types:
        row = [by_type[(t, l)] for l in layers]
        print(f"{t[:27]:<28}" + "".join(f"{v:>7}" for v in row) + f"{sum(row):>8}")

    s = args.square
    nx = int(args.width // s) + 1
    ny = int(args.height // s) + 1
    grid = collections.Counter()
    for r in records:
        x, y = r["box"]
        grid[(int(x // s), int(y // s))] += 1
    print(f"\ncount per {s:g} um square, rows from the top, columns from x = 0")
    print("     " + "".join(f"{int(i * s):>6}" for i in range(nx)))
    for j in range(ny - 1, -1, -1):
        print(f"{int(j * s):>4} " + "".join(f"{grid[(i, j)]:>6}" for i in range(nx)))

    x0, y0, x1, y1 = (float(v) for v in args.region.split(","))
    inside = sum(1 for r in records if x0 <= r["box"][0] < x1 and y0 <= r["box"][1] < y1)
    share_area = (min(x1, args.width) - x0) * (min(y1, args.height) - y0) / (args.width * args.height)
    print(f"\nin region x {x0:g}-{x1:g}, y {y0:g}-{y1:g} um ({100 * share_area:.1f}% of the die): "
          f"{inside} ({100 * inside / len(records):.1f}%)")

    modules = collections.Counter()
    for r in records:
        for m in {module_of(src) for src in r["srcs"]}:
            modules[m] += 1
    print("\nmodules named most often (a violation counts once for each module it names)")
    for m, c in modules.most_common(15):
        print(f"{c:>8}  {m}")


if __name__ == "__main__":
    main()
