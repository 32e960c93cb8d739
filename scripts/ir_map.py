#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import textwrap
import zlib
from pathlib import Path

import numpy

# 5x7 glyphs, one byte a column, top row in bit 0
GLYPHS = {
    " ": "0000000000", "%": "2313086462", "(": "001c224100", ")": "0041221c00", ",": "0050300000",
    "-": "0808080808", ".": "0060600000", "/": "2010080402", ":": "0036360000", "=": "1414141414",
    "0": "3e5149453e", "1": "00427f4000", "2": "4261514946", "3": "2141454b31",
    "4": "1814127f10", "5": "2745454539", "6": "3c4a494930", "7": "0171090503", "8": "3649494936",
    "9": "064949291e", "A": "7e1111117e", "B": "7f49494936", "C": "3e41414122", "D": "7f4141221c",
    "E": "7f49494941", "F": "7f09090101", "G": "3e41415132", "H": "7f0808087f", "I": "00417f4100",
    "J": "2040413f01", "K": "7f08142241", "L": "7f40404040", "M": "7f0204027f", "N": "7f0408107f",
    "O": "3e4141413e", "P": "7f09090906", "Q": "3e4151215e", "R": "7f09192946", "S": "4649494931",
    "T": "01017f0101", "U": "3f4040403f", "V": "1f2040201f", "W": "7f2018207f", "X": "6314081463",
    "Y": "0304780403", "Z": "6151494543", "a": "2054545478", "b": "7f48444438", "c": "3844444420",
    "d": "384444487f", "e": "3854545418", "f": "087e090102", "g": "0c5252523e", "h": "7f08040478",
    "i": "00447d4000", "j": "2040443d00", "k": "007f102844", "l": "00417f4000", "m": "7c04180478",
    "n": "7c08040478", "o": "3844444438", "p": "7c14141408", "q": "081414187c", "r": "7c08040408",
    "s": "4854545420", "t": "043f444020", "u": "3c4040207c", "v": "1c2040201c", "w": "3c4030403c",
    "x": "4428102844", "y": "0c5050503c", "z": "4464544c44", "_": "4040404040", "+": "08083e0808",
    "[": "007f414100", "]": "0041417f00", "*": "082a1c2a08", "#": "147f147f14", "'": "0005030000",
    "!": "00005f0000", "?": "0201510906", ";": "0056360000", "<": "0008142241", ">": "4122140800",
}

# colour scale from no drop to the limit, then one colour beyond it
SCALE = [(0.0, (48, 18, 59)), (0.25, (40, 120, 240)), (0.5, (30, 200, 140)), (0.75, (240, 200, 40)),
         (1.0, (220, 40, 20))]
OVER = (255, 255, 255)
EMPTY = (235, 235, 235)
OUTLINE = (0, 0, 0)


def colours(values):
    stops = numpy.array([stop for stop, _ in SCALE])
    table = numpy.array([rgb for _, rgb in SCALE], dtype=float)
    clipped = numpy.clip(values, 0.0, 1.0)
    image = numpy.stack([numpy.interp(clipped, stops, table[:, channel]) for channel in range(3)], axis=-1)
    image[values > 1.0] = OVER
    return image.astype(numpy.uint8)


def draw_text(image, x, y, text, size, colour=(0, 0, 0)):
    for char in text:
        glyph = GLYPHS.get(char, GLYPHS["?"])
        for column in range(5):
            bits = int(glyph[2 * column:2 * column + 2], 16)
            for row in range(7):
                if bits >> row & 1:
                    top, left = y + row * size, x + column * size
                    image[top:top + size, left:left + size] = colour
        x += 6 * size
    return x


def draw_box(image, x0, y0, x1, y1, colour, thickness=1):
    height, width, _ = image.shape
    x0, x1 = max(0, min(x0, x1)), min(width - 1, max(x0, x1))
    y0, y1 = max(0, min(y0, y1)), min(height - 1, max(y0, y1))
    image[y0:y0 + thickness, x0:x1 + 1] = colour
    image[y1 - thickness + 1:y1 + 1, x0:x1 + 1] = colour
    image[y0:y1 + 1, x0:x0 + thickness] = colour
    image[y0:y1 + 1, x1 - thickness + 1:x1 + 1] = colour


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def read_macros(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            if re.search(r"CLASS BLOCK", body):
                width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
                sizes[name] = (float(width), float(height))
    die = None
    units = None
    macros = []
    section = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = float(match.group(3)) / units, float(match.group(4)) / units
                    macros.append((match.group(1), x, y, x + width, y + height))
    if units is None or die is None or len(die) != 4:
        raise ValueError(f"{def_path} has no units or die area")
    if not section:
        raise ValueError(f"{def_path} has no COMPONENTS section")
    return [value / units for value in die], macros


def read_voltages(path):
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header[3:6]] != ["X location", "Y location", "Voltage"]:
            raise ValueError(f"{path} has no voltage header")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise ValueError(f"{path}:{number}: unread line")
            names.append(row[0])
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            volts.append(float(row[5]))
    if not volts:
        raise ValueError(f"{path} holds no voltages")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(volts)


def read_bumps(path, rail):
    points = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 4:
            raise ValueError(f"unread bump line: {line}")
        if fields[0] == rail:
            points.append((float(fields[2]), float(fields[3])))
    if not points:
        raise ValueError(f"no {rail} feed points in {path}")
    return numpy.array(points)


def main():
    parser = argparse.ArgumentParser(description="map of one rail's static drop over the layout")
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--rail", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--png", required=True)
    parser.add_argument("--worst")
    parser.add_argument("--grid")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--bin", type=float, default=2.0, help="map cell in um")
    parser.add_argument("--points", type=int, default=20)
    args = parser.parse_args()

    try:
        names, xs, ys, volts = read_voltages(args.voltages)
        die, macros = read_macros(args.def_file, args.lef)
        bumps = read_bumps(args.bumps, args.rail)
    except (OSError, ValueError, StopIteration) as error:
        print(f"ir_map: {error}", file=sys.stderr)
        return 1
    drops = (args.supply - volts if args.rail == "VDD" else volts) * 1e3
    limit = args.supply * args.limit_pct / 100 * 1e3

    # worst points and separate hot spots
    order = numpy.argsort(-drops)
    lines = [f"rail {args.rail}, {len(drops)} instance terminals from {args.voltages}",
             f"worst drop {drops[order[0]]:.2f} mV ({drops[order[0]] / args.supply / 10:.2f}%), "
             f"average {drops.mean():.3f} mV, limit {limit:.1f} mV ({args.limit_pct}%)",
             f"{len(bumps)} feed points", "",
             "drop_mV  x_um     y_um     nearest_feed_um  instance"]

    def nearest_feed(x, y):
        return float(numpy.min(numpy.hypot(bumps[:, 0] - x, bumps[:, 1] - y)))

    for index in order[:args.points]:
        lines.append(f"{drops[index]:7.2f}  {xs[index]:7.2f}  {ys[index]:7.2f}  {nearest_feed(xs[index], ys[index]):15.1f}"
                     f"  {names[index]}")
    lines += ["", "hot spots at least 20 um apart", "drop_mV  x_um     y_um     nearest_feed_um  instance"]
    spots = []
    for index in order:
        if len(spots) == 10:
            break
        if all(numpy.hypot(xs[index] - xs[other], ys[index] - ys[other]) >= 20 for other in spots):
            spots.append(index)
            lines.append(f"{drops[index]:7.2f}  {xs[index]:7.2f}  {ys[index]:7.2f}  "
                         f"{nearest_feed(xs[index], ys[index]):15.1f}  {names[index]}")
    if args.worst:
        Path(args.worst).write_text("\n".join(lines) + "\n")

    # worst drop in each cell of the map
    columns = int(numpy.ceil((die[2] - die[0]) / args.bin))
    rows = int(numpy.ceil((die[3] - die[1]) / args.bin))
    cell_x = numpy.clip(((xs - die[0]) / args.bin).astype(int), 0, columns - 1)
    cell_y = numpy.clip(((ys - die[1]) / args.bin).astype(int), 0, rows - 1)
    grid = numpy.full((rows, columns), numpy.nan)
    flat = grid.reshape(-1)
    cells = cell_y * columns + cell_x
    worst_first = numpy.argsort(drops)
    flat[cells[worst_first]] = drops[worst_first]
    if args.grid:
        with open(args.grid, "w") as handle:
            handle.write("x_um,y_um,worst_drop_mV\n")
            for row, column in zip(*numpy.nonzero(~numpy.isnan(grid))):
                handle.write(f"{die[0] + (column + 0.5) * args.bin:.1f},{die[1] + (row + 0.5) * args.bin:.1f},"
                             f"{grid[row, column]:.3f}\n")

    # picture, north up
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    pixel_x = numpy.minimum((numpy.arange(args.width) / scale / args.bin).astype(int), columns - 1)
    pixel_y = numpy.minimum((numpy.arange(height)[::-1] / scale / args.bin).astype(int), rows - 1)
    values = grid[numpy.ix_(pixel_y, pixel_x)]
    layout = colours(numpy.nan_to_num(values / limit))
    layout[numpy.isnan(values)] = EMPTY

    def to_pixel(x, y):
        return int(round((x - die[0]) * scale)), int(round((die[3] - y) * scale))

    for _, x0, y0, x1, y1 in macros:
        left, top = to_pixel(x0, y1)
        right, bottom = to_pixel(x1, y0)
        draw_box(layout, left, top, right, bottom, OUTLINE, max(1, args.width // 700))
    mark = max(2, args.width // 300)
    for x, y in bumps:
        px, py = to_pixel(x, y)
        layout[max(0, py - mark // 2):py + mark // 2 + 1, max(0, px - mark // 2):px + mark // 2 + 1] = OUTLINE
    worst_x, worst_y = to_pixel(xs[order[0]], ys[order[0]])
    draw_box(layout, worst_x - 3 * mark, worst_y - 3 * mark, worst_x + 3 * mark, worst_y + 3 * mark, OVER,
             max(1, mark // 2))

    text = max(1, args.width // 500)
    margin = 10 * text
    bar = 12 * text
    title = args.title or f"{args.rail} drop"
    title += f", worst {drops[order[0]]:.1f} mV ({drops[order[0]] / args.supply / 10:.2f}%)"
    title_lines = textwrap.wrap(title, args.width // (6 * text))
    head = len(title_lines) * 9 * text + 2 * text
    image = numpy.full((margin + head + height + 2 * bar + 8 * text, args.width + 2 * margin, 3), 255, dtype=numpy.uint8)
    for number, line in enumerate(title_lines):
        draw_text(image, margin, margin // 2 + number * 9 * text, line, text)
    image[margin + head:margin + head + height, margin:margin + args.width] = layout
    top = margin + head + height + 2 * text
    ramp = colours(numpy.linspace(0.0, 1.0, args.width // 2))
    image[top:top + bar // 2, margin:margin + args.width // 2] = ramp[numpy.newaxis, :, :]
    for step in range(4):
        value = limit * step / 3
        x = margin + int((args.width // 2 - 1) * step / 3)
        image[top:top + bar // 2 + 2 * text, x:x + text] = OUTLINE
        draw_text(image, max(0, x - 6 * text), top + bar // 2 + 3 * text, f"{value:.0f}", text)
    draw_text(image, margin + args.width // 2 + 8 * text, top, "mV, feed points black, over limit white", text)
    write_png(args.png, image)
    print("\n".join(lines[:2]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
