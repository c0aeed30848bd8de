# IR-drop maps of the supply rails

import argparse
import csv
import json
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# 5x7 glyphs, one hex byte a row, bit 4 leftmost
GLYPHS = {
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E",
    "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808",
    "8": "0E11110E11110E", "9": "0E11110F01020C", "A": "0E1111111F1111", "B": "1E11111E11111E",
    "C": "0E11101010110E", "D": "1C12111111121C", "E": "1F10101E10101F", "F": "1F10101E101010",
    "G": "0E11101711110F", "H": "1111111F111111", "I": "0E04040404040E", "J": "0702020202120C",
    "K": "11121418141211", "L": "1010101010101F", "M": "111B1515111111", "N": "11111915131111",
    "O": "0E11111111110E", "P": "1E11111E101010", "Q": "0E11111115120D", "R": "1E11111E141211",
    "S": "0F10100E01011E", "T": "1F040404040404", "U": "1111111111110E", "V": "111111110A0A04",
    "W": "1111111515150A", "X": "11110A040A1111", "Y": "1111110A040404", "Z": "1F01020408101F",
    "m": "00001A15151111", ".": "00000000000C0C", "%": "18190204081303", "_": "0000000000001F",
    "-": "0000001F000000", ":": "000C0C000C0C00", "(": "02040808080402", ")": "08040202020408",
    "=": "00001F001F0000", ",": "00000000000C08", "/": "01010204081010", " ": "00000000000000",
}

# Colour scale from no drop to the worst
SCALE = np.array([
    [48, 18, 59], [70, 107, 227], [41, 187, 236], [49, 242, 153],
    [163, 252, 60], [237, 208, 58], [251, 128, 34], [210, 49, 5], [122, 4, 3],
], dtype=float)
EMPTY = (235, 235, 235)
TEXT = (20, 20, 20)


def colours(fractions):
    position = np.clip(fractions, 0.0, 1.0) * (len(SCALE) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(SCALE) - 1)
    weight = (position - low)[..., None]
    return (SCALE[low] * (1 - weight) + SCALE[high] * weight).astype(np.uint8)


def draw_text(image, x, y, text, zoom=2):
    for character in text:
        if character != "m":
            character = character.upper()
        rows = GLYPHS.get(character, GLYPHS[" "])
        for row in range(7):
            bits = int(rows[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    top, left = y + row * zoom, x + column * zoom
                    image[top:top + zoom, left:left + zoom] = TEXT
        x += 6 * zoom


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def read_voltages(path):
    """Instance names, x and y in um and volts of every row of a voltage file."""
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        needed = ["Instance", "X location", "Y location", "Voltage"]
        if any(name not in header for name in needed):
            raise ValueError(f"{path}:1: header {header} lacks one of {needed}")
        index = [header.index(name) for name in needed]
        names, points = [], []
        for line, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise ValueError(f"{path}:{line}: {len(row)} fields, not {len(header)}")
            try:
                values = [float(row[column]) for column in index[1:]]
            except ValueError:
                values = []
            if len(values) != 3 or not all(math.isfinite(value) for value in values):
                raise ValueError(f"{path}:{line}: no number in {row}")
            points.append(values)
            names.append(row[index[0]].strip().replace("\\", ""))
    if not points:
        raise ValueError(f"{path}: no rows")
    return names, np.array(points)


def read_workload(folder):
    """The sign-off run whose activity gave the power, from its power and activity reports"""
    report_path = folder / "report.json"
    log_path = folder / "activity" / "run.log"
    for path in (report_path, log_path):
        if not path.is_file():
            raise ValueError(f"no {path}")
    try:
        report = json.loads(report_path.read_text())
        items = report["checks"]["power"]["items"]
    except (ValueError, KeyError, TypeError) as error:
        raise ValueError(f"{report_path}: no power check ({error})")
    total = next((item["text"] for item in items if item.get("name") == "total"), "")
    match = re.match(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)", total)
    if not match:
        raise ValueError(f"{report_path}: the power check states no run and corner ('{total}')")
    workload = {"power_mw": float(match.group(1)), "run": match.group(2), "mode": match.group(3), "corner": match.group(4)}

    # Blocks and passes that the bench reported in that run
    log = log_path.read_text()
    blocks = []
    passes = 0
    for block, _ in re.findall(r"\] block \d+ \(([^)]*)\) pass (\d) done", log):
        passes += 1
        if block not in blocks:
            blocks.append(block)
    clock = re.search(r"^SIGNOFF clock (\S+) ([\d.]+) (\d+)", log, flags=re.M)
    test = workload["run"].split(",")[0].removeprefix("test=")
    summary = re.search(rf"^\[\d+\] {re.escape(test)}: (?!all checks)(.+)$", log, flags=re.M)
    if not passes or not clock:
        raise ValueError(f"{log_path}: no finished pass or no clock count")
    workload.update(blocks=blocks, passes=passes, clock=clock.group(1), period_ns=float(clock.group(2)),
                    cycles=int(clock.group(3)), summary=summary.group(1) if summary else "",
                    netlist="SIGNOFF netlist" in log)
    return workload


def supply_of(corner):
    """Supply voltage in a corner name such as typ_1p20V_25C"""
    match = re.search(r"(\d+)p(\d+)V", corner)
    return float(f"{match.group(1)}.{match.group(2)}") if match else None


def draw_map(rail, names, points, extent, supply, ground, bin_um, zoom, subtitle):
    x, y, volts = points[:, 0], points[:, 1], points[:, 2]
    drops = volts if ground else supply - volts
    worst = int(np.argmax(drops))

    # Bin the worst drop in each square of the common extent
    left, bottom, right, top = extent
    columns = int((right - left) // bin_um) + 1
    rows = int((top - bottom) // bin_um) + 1
    column_of = ((x - left) // bin_um).astype(int)
    row_of = rows - 1 - ((y - bottom) // bin_um).astype(int)
    flat = np.full(rows * columns, -np.inf)
    np.maximum.at(flat, row_of * columns + column_of, drops)
    grid = flat.reshape(rows, columns)

    # Paint the map, the title and the colour bar
    millivolts = 1e3 * drops[worst]
    percent = 100.0 * drops[worst] / supply
    title = f"{rail} STATIC DROP  WORST {millivolts:.2f} mV ({percent:.2f}%) OF {supply:.2f} V"
    margin, title_height, bar_height = 16, 64, 56
    width = max(columns * zoom, 12 * max(len(title), len(subtitle)), 600) + 2 * margin
    height = rows * zoom + title_height + bar_height + margin
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    scale = max(drops[worst], 1e-12)
    cells = np.where(np.isfinite(grid)[..., None], colours(grid / scale), np.array(EMPTY, dtype=np.uint8))
    cells = np.repeat(np.repeat(cells, zoom, axis=0), zoom, axis=1)
    image[title_height:title_height + rows * zoom, margin:margin + columns * zoom] = cells
    image[title_height - 1, margin - 1:margin + columns * zoom + 1] = TEXT
    image[title_height + rows * zoom, margin - 1:margin + columns * zoom + 1] = TEXT
    image[title_height - 1:title_height + rows * zoom + 1, margin - 1] = TEXT
    image[title_height - 1:title_height + rows * zoom + 1, margin + columns * zoom] = TEXT
    draw_text(image, margin, 12, title)
    draw_text(image, margin, 34, subtitle)
    bar_top = title_height + rows * zoom + 12
    bar_width = 600
    image[bar_top:bar_top + 14, margin:margin + bar_width] = colours(np.linspace(0.0, 1.0, bar_width))[None, :, :]
    for fraction in (0.0, 0.5, 1.0):
        label = f"{fraction * millivolts:.2f} mV"
        at = margin + int(fraction * (bar_width - 1)) - int(fraction * len(label) * 12)
        draw_text(image, max(margin, at), bar_top + 22, label)
    return image, millivolts, percent, names[worst], x[worst], y[worst]


def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop of each rail from sign-off's voltage files.")
    parser.add_argument("ir_folder", help="sign-off's ir folder, holding NET.voltage.csv")
    parser.add_argument("out_folder", help="folder for the PNG maps")
    parser.add_argument("--rails", nargs="+", default=["VDD_SW", "VDD_AON", "VSS"])
    parser.add_argument("--ground", nargs="*", default=["VSS"], help="rails whose drop is their rise above 0 V")
    parser.add_argument("--signoff", help="sign-off's folder with report.json and activity/; default: the ir folder's parent")
    parser.add_argument("--supply", type=float, help="rail voltage; default: the power corner's")
    parser.add_argument("--bin", type=float, default=10.0, help="square of the map in um")
    parser.add_argument("--zoom", type=int, default=3, help="pixels a square")
    arguments = parser.parse_args()
    ir_folder = Path(arguments.ir_folder)

    # State the workload whose activity gave the currents
    signoff_folder = Path(arguments.signoff) if arguments.signoff else ir_folder.parent
    try:
        workload = read_workload(signoff_folder)
    except (ValueError, OSError) as error:
        print(f"IR map: FAIL: the workload is not known: {error}")
        sys.exit(1)
    where = "the final netlist" if workload["netlist"] else "the RTL"
    blocks = ", ".join(workload["blocks"])
    print(f"IR map: activity from sign-off's power run {workload['run']} on {where}: {workload['summary']}")
    print(f"IR map: {len(workload['blocks'])} blocks ({blocks}), {workload['passes']} passes, "
          f"{workload['cycles']} {workload['clock']} cycles at {workload['period_ns']:.3f} ns "
          f"({workload['cycles'] * workload['period_ns'] / 1e3:.1f} us)")
    print(f"IR map: power {workload['power_mw']:.1f} mW in mode {workload['mode']} at corner {workload['corner']}")
    supply = arguments.supply if arguments.supply is not None else supply_of(workload["corner"])
    if supply is None:
        print(f"IR map: FAIL: no supply voltage in corner {workload['corner']}; give --supply")
        sys.exit(1)
    subtitle = (f"ACTIVITY {workload['run']}  {len(workload['blocks'])} BLOCKS  {workload['passes']} PASSES  "
                f"{workload['corner']}  {workload['power_mw']:.1f} mW")

    # Read every rail first, so that the maps share one extent
    failed = []
    rails = {}
    for rail in arguments.rails:
        stem = re.sub(r"[^\w.!-]", "_", rail)
        path = ir_folder / f"{stem}.voltage.csv"
        print(f"IR map: reading {path}")
        if not path.is_file():
            print(f"IR map: FAIL: no {path}")
            failed.append(rail)
            continue
        try:
            names, points = read_voltages(path)
        except (ValueError, OSError) as error:
            print(f"IR map: FAIL: {error}")
            failed.append(rail)
            continue
        ground = rail in arguments.ground
        low, high = points[:, 2].min(), points[:, 2].max()
        if ground and (low < -1e-3 or high > supply / 2):
            print(f"IR map: FAIL: {path} holds {low:.4f} to {high:.4f} V, not a ground rail")
            failed.append(rail)
            continue
        if not ground and (high > supply + 1e-3 or low < supply / 2):
            print(f"IR map: FAIL: {path} holds {low:.4f} to {high:.4f} V, not a {supply:.2f} V rail; give --supply or --ground")
            failed.append(rail)
            continue
        rails[rail] = names, points, ground

        # Name the power that the rail's analysis carried
        log = path.with_name(f"{stem}.log")
        power = re.search(r"^Total power\s*:\s*(\S+) W", log.read_text(), flags=re.M) if log.is_file() else None
        if power:
            print(f"IR map: {rail} carries {1e3 * float(power.group(1)):.1f} mW of that power")
    if not rails:
        print("IR map: FAIL: no rail drawn")
        sys.exit(1)
    every = np.concatenate([points for _, points, _ in rails.values()])
    extent = (every[:, 0].min(), every[:, 1].min(), every[:, 0].max(), every[:, 1].max())

    # Draw each rail
    out_folder = Path(arguments.out_folder)
    out_folder.mkdir(parents=True, exist_ok=True)
    for rail, (names, points, ground) in rails.items():
        image, millivolts, percent, name, x, y = draw_map(rail, names, points, extent, supply, ground, arguments.bin,
                                                          arguments.zoom, subtitle)
        image_path = out_folder / f"ir_{rail}.png"
        write_png(image_path, image)
        print(f"IR map: {rail} worst drop {millivolts:.2f} mV ({percent:.3f}% of {supply:.2f} V, {1.25 * percent:.3f}% "
              f"at 1.25 x this power) at {name} ({x:.1f}, {y:.1f}) over {len(names)} rows")
        print(f"IR map: wrote {image_path}")
    if failed:
        print(f"IR map: FAIL: {len(failed)} of {len(arguments.rails)} rails not drawn ({', '.join(failed)})")
        sys.exit(1)
    print(f"IR map: PASS, {len(rails)} rails drawn")


if __name__ == "__main__":
    main()
