"""Current through each supply bump, from sign-off's IR branch currents."""

import argparse
import csv
import re
import sys
from pathlib import Path

# Sign-off feeds a bump at points on the M9 straps under its pad, and
# counts each point as a 1.6 um square. The bumps lie on a 50 um grid that
# starts 25 um from the die's lower-left corner, and each pad is 16 um wide.
SOURCE_HALF_UM = 0.8
BUMP_PITCH_UM = 50.0
BUMP_OFFSET_UM = 25.0
BUMP_PAD_HALF_UM = 8.0


def inside(layer, x, y, source):
    return layer == source[0] and abs(x - source[1]) <= SOURCE_HALF_UM and abs(y - source[2]) <= SOURCE_HALF_UM


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", default="build/signoff/mdu/ir", help="sign-off's ir folder")
    parser.add_argument("--bumps", default="signoff/mdu.bumps.toml")
    args = parser.parse_args()
    sources = {}
    for net, points in re.findall(r"^sources\.(\w+) = (.*)$", Path(args.bumps).read_text(), re.M):
        sources[net] = [(layer, float(x), float(y)) for layer, x, y in re.findall(r'\["(\w+)", ([\d.]+), ([\d.]+)\]', points)]
    if not sources:
        sys.exit(f"bump currents: no sources in {args.bumps}")

    print(f"{'net':<4} {'bump':<10} {'centre (um)':<12}  {'points':>6} {'current (mA)':>12}")
    for net, points in sorted(sources.items()):
        table = Path(args.ir) / f"{net}.current.csv"
        if not table.is_file():
            sys.exit(f"bump currents: {table} is missing")

        # The table gives each branch's current from its Node0 to its Node1.
        # Every branch with one end in a source's box and the other outside
        # carries that source's current, counted away from the source.
        totals = [0.0] * len(points)
        with open(table) as rows:
            for branch in csv.DictReader(rows):
                ends = [(branch[f"Node{end} Layer"], float(branch[f"Node{end} X location"]), float(branch[f"Node{end} Y location"]))
                        for end in (0, 1)]
                current = float(branch["Current"])
                for index, source in enumerate(points):
                    first, second = inside(*ends[0], source), inside(*ends[1], source)
                    if first and not second:
                        totals[index] += current
                    elif second and not first:
                        totals[index] -= current
        # A supply's sources all drive current in or all take it out.
        if min(totals) < 0 < max(totals):
            sys.exit(f"bump currents: {net} has sources with current both ways, {min(totals):.3e} and {max(totals):.3e} A")
        totals = [abs(total) for total in totals]
        # Each point belongs to the bump whose centre is nearest on the grid.
        bumps = {}
        for index, (_, x, y) in enumerate(points):
            column = round((x - BUMP_OFFSET_UM) / BUMP_PITCH_UM)
            line = round((y - BUMP_OFFSET_UM) / BUMP_PITCH_UM)
            centre = (BUMP_OFFSET_UM + column * BUMP_PITCH_UM, BUMP_OFFSET_UM + line * BUMP_PITCH_UM)
            if abs(x - centre[0]) > BUMP_PAD_HALF_UM or abs(y - centre[1]) > BUMP_PAD_HALF_UM:
                sys.exit(f"bump currents: {net} source at {x}, {y} lies under no bump pad")
            bumps.setdefault((column, line), []).append(totals[index])
        for (column, line), currents in sorted(bumps.items()):
            x = BUMP_OFFSET_UM + column * BUMP_PITCH_UM
            y = BUMP_OFFSET_UM + line * BUMP_PITCH_UM
            print(f"{net:<4} bump_{column}_{line:<4} {x:5.0f}, {y:5.0f}  {len(currents):6d} {1e3 * sum(currents):12.2f}")
        print(f"{net:<4} {'all':<10} {'':12}  {len(points):6d} {1e3 * sum(totals):12.2f}")

if __name__ == "__main__":
    main()
