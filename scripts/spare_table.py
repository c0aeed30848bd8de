#!/usr/bin/env python3
"""Print the integration notes' list of spare groups from placement's report.

Usage: python3 scripts/spare_table.py [build/falcon_siso/spare_cells.txt]

Placement writes spare_cells.txt into the build folder. This script turns
its group lines into the rows of the integration notes' csv-table (cells,
domain, placed for, x, y) and prints the totals that the notes and the
specification quote. It fails on a line that it cannot read, on a group
whose area it does not know, or on a report without its totals line.
"""
import re
import sys

AREAS = {
    "always_on_0": "south strip",
    "always_on_1": "north strip",
    "always_on_2": "column",
    "u_core": "u_core registers",
    "reach": "reach of registers",
}
GROUP = re.compile(r"^(g\d+)\s+(always_on|switched)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)"
                   r"\s+(\d+)\s+(\d+)\s+(\d+)$")
TOTAL = re.compile(r"^groups (\d+), logic cells (\d+), spare logic cells (\d+)$")


def area_name(area):
    if area in AREAS:
        return AREAS[area]
    if area.startswith("u_core.u_") and "." not in area[len("u_core."):]:
        return area[len("u_core."):]
    raise SystemExit(f"spare table: unknown area {area}")


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/falcon_siso/spare_cells.txt"
    rows, counts, totals, ties = [], {}, None, 0
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].startswith("group"):
        raise SystemExit(f"spare table: {path} has no header line")
    for line in lines[1:]:
        text = line.strip()
        match = GROUP.match(text)
        if match:
            group, domain, area, x, y, _gates, _flops, tie = match.groups()
            prefix = "u_aon" if domain == "always_on" else "u_core"
            kind = "always-on" if domain == "always_on" else "switched"
            name = area_name(area)
            rows.append(f"   ``{prefix}.spare_{group}_*``, {kind}, {name}, {x}, {y}")
            counts[(kind, name)] = counts.get((kind, name), 0) + 1
            ties += int(tie)
            continue
        match = TOTAL.match(text)
        if match:
            totals = tuple(int(v) for v in match.groups())
            break
        if text:
            raise SystemExit(f"spare table: cannot read line: {line}")
    if totals is None:
        raise SystemExit(f"spare table: {path} has no totals line")
    if totals[0] != len(rows):
        raise SystemExit(f"spare table: {len(rows)} group lines, totals say {totals[0]}")
    print("\n".join(rows))
    print()
    print(f"# {totals[0]} groups, {totals[2]} spare logic cells, {ties} tie cells, "
          f"{totals[1]} logic cells counted by placement")
    for (kind, name), count in sorted(counts.items()):
        print(f"# {kind:9} {name:20} {count}")


if __name__ == "__main__":
    main()
