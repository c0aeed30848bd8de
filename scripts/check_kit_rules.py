#!/usr/bin/env python3
"""Kit rules that sign-off leaves out, on the final GDS

Sign-off runs the kit's main DRC deck on the whole layout, leaves the extra
rules (sg13g2_maximal.drc) out on a design of this size, and judges
antennas only by the router's check, which counts no wire or gate inside a
memory. This check runs:

- the kit's run_drc.py (main deck and extra rules, density left out) on
  windows cut out of the GDS, named in a windows file;
- a stricter copy of the kit's antenna deck on the whole GDS, in which a
  diode counts only from the metal layer that joins it and the diode flag
  no longer lifts the limit.

In the windows, markers within EDGE um of a window's edge, where the cut
leaves slivers and broken enclosures, and markers wholly inside a memory's
outline (the kit's own layout, a black box to sign-off) are counted apart
and do not fail the check. Every other marker fails it. Antenna markers
count wherever they lie, inside a memory too, since a memory's input gates
are what the rule protects; those whose ratio is at most --antenna-slack
are listed without failing. A deck that can't run, or a report
that can't be read, fails the check.
"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
MACRO_PREFIX = "RM_IHPSG13_"
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


def read_windows(path):
    """Windows as (name, x1, y1, x2, y2) in um, one a line: NAME X1 Y1 X2 Y2"""
    windows = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"kit rules: {path}:{number}: expected NAME X1 Y1 X2 Y2, read '{line}'")
            name = fields[0]
            x1, y1, x2, y2 = (float(value) for value in fields[1:])
            if x2 <= x1 or y2 <= y1:
                raise SystemExit(f"kit rules: {path}:{number}: empty window {name}")
            windows.append((name, x1, y1, x2, y2))
    if not windows:
        raise SystemExit(f"kit rules: no window in {path}")
    return windows


def macro_boxes(layout, top):
    """Outlines of the memories placed in the top cell, in um"""
    boxes = []
    for instance in top.each_inst():
        if instance.cell.name.startswith(MACRO_PREFIX):
            box = instance.dbbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    return boxes


def cut_window(layout, top, window, path):
    """Write the window's part of the top cell as a GDS of its own"""
    name, x1, y1, x2, y2 = window
    box = db.DBox(x1, y1, x2, y2).to_itype(layout.dbu)
    clip = layout.clip(top.cell_index(), box)
    cell = layout.cell(clip)
    cell.name = f"window_{name}"
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.add_cell(clip)
    layout.write(path, options)
    return cell.name


def marker_points(item):
    """Corner points of an item's first geometric value, in um"""
    points = []
    for value in item.iter("value"):
        text = value.text or ""
        if re.match(r"\s*(polygon|edge-pair|edge|box|path)", text):
            pairs = re.findall(rf"({NUMBER}),({NUMBER})", text)
            points = [(float(x), float(y)) for x, y in pairs]
            break
    return points


# The cumulative ratio that each antenna rule of the kit's deck judges
RATIO_OF_RULE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def marker_ratio(category, item):
    """The cumulative ratio that an antenna marker's rule judges, or None"""
    values = {}
    for value in item.iter("value"):
        match = re.fullmatch(rf"\s*\[#(\w+)\]\s*float:\s*({NUMBER})\s*", value.text or "")
        if match:
            values[match.group(1)] = float(match.group(2))
    layer = category.split("_", 1)[1] if "_" in category else ""
    name = RATIO_OF_RULE.get(layer)
    if name is None or name not in values:
        return None
    return values[name]


def read_report(path):
    """Each marker of a KLayout report: (category, points, item)"""
    if not os.path.isfile(path):
        raise RuntimeError(f"no report {path}")
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    if items is None:
        raise RuntimeError(f"report {path} has no items section")
    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        if not category:
            raise RuntimeError(f"report {path} has an item without a category")
        markers.append((category, marker_points(item), item))
    return markers


def inside(points, box, margin=0.0):
    x1, y1, x2, y2 = box
    return bool(points) and all(x1 + margin <= x <= x2 - margin and y1 + margin <= y <= y2 - margin for x, y in points)


def run(command, log_path, timeout, allowed=(0,)):
    """Run a command with its output in a log; a time-out or another status raises"""
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode not in allowed:
        raise RuntimeError(f"{' '.join(command[:4])} ... ended with status {result.returncode}, log {log_path}")
    return time.time() - start


def completed(log_path, text):
    """Whether a deck's log says that the deck ran to its end"""
    if not os.path.isfile(log_path):
        return False
    with open(log_path, errors="replace") as file:
        return text in file.read()


def check_windows(args, layout, top, macros, summary):
    failures = 0
    for window in read_windows(args.windows):
        name, x1, y1, x2, y2 = window
        folder = os.path.join(args.out, f"window_{name}")
        os.makedirs(folder, exist_ok=True)
        for old in os.listdir(folder):
            os.remove(os.path.join(folder, old))
        gds = os.path.join(folder, f"{name}.gds")
        cell = cut_window(layout, top, window, gds)
        # run_drc.py ends with status 1 when it finds markers
        seconds = run([args.python, os.path.join(DECKS, "run_drc.py"), f"--path={gds}", f"--topcell={cell}",
                       f"--run_dir={folder}", "--no_density", "--mp=1"],
                      os.path.join(folder, "run_drc.log"), args.timeout, allowed=(0, 1))
        stem = os.path.join(folder, f"{name}_{cell}")
        for log, text in ((f"{stem}_main.log", "KLayout DRC run for tables 'main' completed"),
                          (f"{stem}_sg13g2_maximal.log", "KLayout DRC run for maximum ruleSet completed")):
            if not completed(log, text):
                raise RuntimeError(f"window {name}: {log} does not say '{text}'")
        reports = [f"{stem}_full.lyrdb"]
        counted = {}
        edge = 0
        macro = 0
        for report in reports:
            for category, points, item in read_report(report):
                if not points:
                    raise RuntimeError(f"window {name}: a {category} marker in {report} has no readable place")
                if not inside(points, (x1, y1, x2, y2), args.edge):
                    edge += 1
                elif any(inside(points, box) for box in macros):
                    macro += 1
                else:
                    counted.setdefault(category, []).append(points[0])
        total = sum(len(places) for places in counted.values())
        failures += total
        line = (f"window {name} ({x1:.2f}, {y1:.2f}) to ({x2:.2f}, {y2:.2f}): {total} markers counted, "
                f"{edge} within {args.edge} um of the edge, {macro} inside a memory, "
                f"{len(reports)} reports, {seconds:.0f} s")
        print(line)
        summary.append(line)
        for category, places in sorted(counted.items()):
            shown = "; ".join(f"({x:.3f}, {y:.3f})" for x, y in places[:5])
            more = f" and {len(places) - 5} more" if len(places) > 5 else ""
            line = f"  {category}: {len(places)} at {shown}{more}"
            print(line)
            summary.append(line)
    return failures


def strict_antenna_deck(path):
    """The kit's antenna deck, with a diode counted only from the metal that joins it"""
    folder = os.path.join(DECKS, "rule_decks")
    with open(os.path.join(folder, "antenna.drc")) as file:
        text = file.read()
    replacements = [
        ("area(d) > 0.16 ? 1 : 0", "0"),
        ("{ var =>", '{ "d" => diode, var =>'),
    ]
    for old, new in replacements:
        if old not in text:
            raise RuntimeError(f"the kit's antenna deck has no '{old}' to change")
        text = text.replace(old, new)
    text, count = re.subn(r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0), text)
    if count == 0:
        raise RuntimeError("the kit's antenna deck has no 'area(#{var})' to change")
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{folder}'", text, flags=re.M)
    if count == 0:
        raise RuntimeError("the kit's antenna deck has no script_dir line to change")
    with open(path, "w") as file:
        file.write(text)


def check_antennas(args, macros, summary):
    folder = os.path.join(args.out, "antenna")
    os.makedirs(folder, exist_ok=True)
    deck = os.path.join(folder, "strict_antenna.drc")
    report = os.path.join(folder, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    strict_antenna_deck(deck)
    log = os.path.join(folder, "antenna.log")
    seconds = run(["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={report}", "-rd", f"threads={args.threads}"], log, args.timeout)
    if not completed(log, "Executing rule Ant.i"):
        raise RuntimeError(f"the antenna deck's log {log} does not reach its last rule, Ant.i")
    counted = []
    slack = []
    macro = 0
    for category, points, item in read_report(report):
        ratio = marker_ratio(category, item)
        if points and any(inside(points, box) for box in macros):
            # A memory's input gates lie inside its outline, and they are what the rule protects
            macro += 1
        if category.startswith(("Ant.b", "Ant.d")) and ratio is not None and ratio <= args.antenna_slack:
            slack.append((category, points[0] if points else None, ratio))
        else:
            counted.append((category, points[0] if points else None, ratio))
    line = (f"antenna (strict copy of the kit's deck) on the whole GDS: {len(counted)} markers counted, "
            f"{len(slack)} at a ratio of at most {args.antenna_slack}, {macro} of them on gates inside a memory, "
            f"{seconds:.0f} s")
    print(line)
    summary.append(line)
    for category, place, ratio in counted + slack:
        where = f"({place[0]:.3f}, {place[1]:.3f})" if place else "(no place)"
        shown = f", ratio {ratio:.1f}" if ratio is not None else ""
        line = f"  {category} at {where}{shown}"
        print(line)
        summary.append(line)
    return len(counted)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--windows", help="windows file for the kit's main deck and extra rules")
    parser.add_argument("--antenna", action="store_true", help="run the strict antenna deck on the whole GDS")
    parser.add_argument("--edge", type=float, default=1.0, help="um at a window's edge whose markers are not counted")
    parser.add_argument("--antenna-slack", type=float, default=220.0,
                        help="highest cumulative ratio listed without failing (the limit is 200)")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=7200.0, help="seconds for each deck run")
    parser.add_argument("--python", default=os.environ.get("PYTHON_EXE", sys.executable))
    args = parser.parse_args()
    if not args.windows and not args.antenna:
        parser.error("nothing to check: give --windows, --antenna or both")
    # KLayout reads relative paths from the deck's folder, so give it full ones
    args.gds = os.path.abspath(args.gds)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    summary = []
    try:
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.cell(args.top)
        if top is None:
            raise RuntimeError(f"{args.gds} has no cell {args.top}")
        macros = macro_boxes(layout, top)
        summary.append(f"kit rules on {args.gds} ({args.top}), {len(macros)} memories")
        failures = 0
        if args.windows:
            failures += check_windows(args, layout, top, macros, summary)
        if args.antenna:
            failures += check_antennas(args, macros, summary)
    except (RuntimeError, subprocess.TimeoutExpired, ElementTree.ParseError, OSError) as error:
        summary.append(f"kit rules: FAIL, the check could not run: {error}")
        print(summary[-1])
        failures = None
    verdict = "PASS" if failures == 0 else "FAIL"
    if failures:
        summary.append(f"kit rules: FAIL, {failures} markers counted")
    elif failures == 0:
        summary.append("kit rules: PASS, no marker counted")
    print(summary[-1])
    with open(os.path.join(args.out, "summary.txt"), "w") as file:
        file.write("\n".join(summary) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
