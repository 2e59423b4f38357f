"""Draws the static IR drop of one supply net from the solver's voltage file as a heat map."""

import argparse
import csv
import math
import os
import sys

from layout_picture import write_png

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
MAP_LONG_SIDE = 840
EMPTY_COLOUR = (40, 40, 40)
MARK_COLOUR = (255, 255, 255)
BACKGROUND = (0, 0, 0)
TEXT_COLOUR = (230, 230, 230)

GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11111", "00010", "00100", "00010", "00001", "10001", "01110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    " ": ["00000"] * 7,
}
GLYPH_SCALE = 2


def fail(message):
    print(f"ir_map: {message}", file=sys.stderr)
    sys.exit(1)


def net_name(path):
    return os.path.basename(path).removesuffix(".voltage.csv")


def net_kind(path, given):
    if given:
        return given
    net = net_name(path).upper()
    if net.startswith(("VDD", "VCC")):
        return "power"
    if net.startswith(("VSS", "GND")):
        return "ground"
    fail(f"cannot tell from the name {net} whether it is a power or a ground net (give --net-kind)")


def read_drops(path, kind, supply, layer):
    """Drop in volts at each node: (x, y, drop, instance, terminal, layer)."""
    nodes = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: the header is {header}, expected {','.join(COLUMNS)}")
        for row in reader:
            if len(row) != len(COLUMNS):
                fail(f"{path}, line {reader.line_num}: {len(row)} fields instead of {len(COLUMNS)}")
            try:
                x, y, volts = (float(value) for value in row[3:6])
            except ValueError:
                fail(f"{path}, line {reader.line_num}: location or voltage is not a number")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                fail(f"{path}, line {reader.line_num}: location or voltage is not finite")
            if layer and row[2] != layer:
                continue
            drop = supply - volts if kind == "power" else volts
            # The database escapes brackets and slashes in instance names.
            nodes.append((x, y, drop, row[0].replace("\\", ""), row[1], row[2]))
    if not nodes:
        fail(f"{path} has no nodes" + (f" on layer {layer}" if layer else ""))
    return nodes


def drop_colour(share):
    # dark blue at no drop, through green and yellow, to red at the worst
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 150, 200)), (0.6, (60, 190, 80)), (0.8, (240, 210, 40)), (1.0, (230, 40, 30))]
    share = max(0.0, min(1.0, share))
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True, help="NET.voltage.csv of the sign-off IR check")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
    parser.add_argument("--net-kind", choices=["power", "ground"], help="by default from the net name")
    parser.add_argument("--layer", help="only nodes on this layer, for example M1")
    parser.add_argument("--die", help="WIDTH,HEIGHT in um, by default the nodes' extent")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    if arguments.supply <= 0 or arguments.bin <= 0:
        fail("--supply and --bin must be positive")
    if not os.path.isfile(arguments.csv) or os.path.getsize(arguments.csv) == 0:
        fail(f"{arguments.csv} is missing or empty")
    kind = net_kind(arguments.csv, arguments.net_kind)
    nodes = read_drops(arguments.csv, kind, arguments.supply, arguments.layer)

    # die and bins
    if arguments.die:
        try:
            die_width, die_height = (float(value) for value in arguments.die.split(","))
        except ValueError:
            fail(f"--die {arguments.die} is not WIDTH,HEIGHT")
    else:
        die_width = max(node[0] for node in nodes)
        die_height = max(node[1] for node in nodes)
    outside = [node for node in nodes if not (0 <= node[0] <= die_width and 0 <= node[1] <= die_height)]
    if outside:
        fail(f"{len(outside)} nodes lie outside the die, the first at ({outside[0][0]:g}, {outside[0][1]:g})")
    columns = max(1, math.ceil(die_width / arguments.bin))
    rows = max(1, math.ceil(die_height / arguments.bin))

    def bin_of(x, y):
        return min(int(x / arguments.bin), columns - 1), min(int(y / arguments.bin), rows - 1)

    worst_in_bin = {}
    for x, y, drop, *_ in nodes:
        key = bin_of(x, y)
        worst_in_bin[key] = max(drop, worst_in_bin.get(key, drop))

    worst = max(nodes, key=lambda node: node[2])
    worst_drop = worst[2]
    # Without any drop the scale still needs a top, so it is 1 mV.
    scale_top = worst_drop if worst_drop > 0 else 1e-3
    worst_key = bin_of(worst[0], worst[1])

    # picture layout
    pixels_per_bin = max(1, MAP_LONG_SIDE // max(columns, rows))
    map_width = columns * pixels_per_bin
    map_height = rows * pixels_per_bin
    label = f"{scale_top * 1e3:.1f} mV"
    glyph_width = 6 * GLYPH_SCALE
    glyph_height = 7 * GLYPH_SCALE
    margin = 10
    bar_left = map_width + 2 * margin
    bar_width = 20
    width = bar_left + max(bar_width, len(label) * glyph_width) + margin
    bar_top = margin + glyph_height + 6
    bar_bottom = max(bar_top + 20, map_height - glyph_height - 6)
    height = max(map_height, bar_bottom + glyph_height + 6)
    pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def paint(left, top, right, bottom, colour):
        line = bytes(colour) * (right - left)
        for py in range(top, bottom):
            start = (py * width + left) * 3
            pixels[start:start + len(line)] = line

    def text(left, top, string):
        for index, character in enumerate(string):
            for glyph_row, bits in enumerate(GLYPHS[character]):
                for glyph_column, bit in enumerate(bits):
                    if bit == "1":
                        x = left + index * glyph_width + glyph_column * GLYPH_SCALE
                        y = top + glyph_row * GLYPH_SCALE
                        paint(x, y, x + GLYPH_SCALE, y + GLYPH_SCALE, TEXT_COLOUR)

    # map, north up
    paint(0, 0, map_width, map_height, EMPTY_COLOUR)
    for (column, row), drop in worst_in_bin.items():
        left = column * pixels_per_bin
        top = (rows - 1 - row) * pixels_per_bin
        paint(left, top, left + pixels_per_bin, top + pixels_per_bin, drop_colour(drop / scale_top))

    # worst bin marked by a frame around it
    frame = max(2, pixels_per_bin)
    left = worst_key[0] * pixels_per_bin - frame
    top = (rows - 1 - worst_key[1]) * pixels_per_bin - frame
    right = left + pixels_per_bin + 2 * frame
    bottom = top + pixels_per_bin + 2 * frame
    for edge in ((left, top, right, top + 1), (left, bottom - 1, right, bottom),
                 (left, top, left + 1, bottom), (right - 1, top, right, bottom)):
        paint(max(0, edge[0]), max(0, edge[1]), min(map_width, edge[2]), min(map_height, edge[3]), MARK_COLOUR)

    # scale bar, 0 at the bottom
    for py in range(bar_top, bar_bottom):
        share = (bar_bottom - 1 - py) / max(1, bar_bottom - bar_top - 1)
        paint(bar_left, py, bar_left + bar_width, py + 1, drop_colour(share))
    text(bar_left, margin, label)
    text(bar_left, bar_bottom + 6, "0")

    try:
        write_png(arguments.output, pixels, width, height)
    except OSError as error:
        fail(f"cannot write {arguments.output}: {error}")
    if not os.path.isfile(arguments.output) or os.path.getsize(arguments.output) == 0:
        fail(f"{arguments.output} was not written")

    print(f"{net_name(arguments.csv)} ({kind}, {arguments.supply:g} V): worst drop {worst_drop * 1e3:.2f} mV, "
          f"{100 * worst_drop / arguments.supply:.2f}% of the supply, at ({worst[0]:g}, {worst[1]:g}) um, "
          f"{worst[3]}/{worst[4]} on {worst[5]}")
    print(f"{arguments.output}: {width} x {height} px, {len(nodes)} nodes in {len(worst_in_bin)} of {columns} x {rows} bins "
          f"of {arguments.bin:g} um, scale 0 to {scale_top * 1e3:.2f} mV")


if __name__ == "__main__":
    main()
