"""Current through each supply bump, from sign-off's IR branch currents."""

import argparse
import csv
import re
import sys
from pathlib import Path

# Sign-off feeds a bump at points on the M9 straps under its pad; its IR
# script (ir/NET.tcl) makes each point a 2 um square pin. The bumps lie on a
# 50 um grid that starts 25 um from the die's lower-left corner, and each pad
# is 16 um wide.
SOURCE_HALF_UM = 1.0
BUMP_PITCH_UM = 50.0
BUMP_OFFSET_UM = 25.0
BUMP_PAD_HALF_UM = 8.0


# The sum over a rail's sources must equal the rail's current, its power
# over the supply voltage, within this fraction.
BALANCE_TOLERANCE = 0.01


def inside(layer, x, y, source, half):
    return layer == source[0] and abs(x - source[1]) <= half + 1e-6 and abs(y - source[2]) <= half + 1e-6


def log_value(path, label):
    """A figure from the solver's report in ir/NET.log."""
    match = re.search(rf"^{label}\s*:\s*(\S+)", path.read_text(), re.M)
    if not match:
        sys.exit(f"bump currents: no '{label}' line in {path}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", default="build/signoff/mdu/ir", help="sign-off's ir folder")
    parser.add_argument("--bumps", default="signoff/mdu.bumps.toml")
    parser.add_argument("--source-half-um", type=float, default=SOURCE_HALF_UM,
                        help="half the side of each source square (a wrong value fails the balance)")
    args = parser.parse_args()
    sources = {}
    for net, points in re.findall(r"^sources\.(\w+) = (.*)$", Path(args.bumps).read_text(), re.M):
        sources[net] = [(layer, float(x), float(y)) for layer, x, y in re.findall(r'\["(\w+)", ([\d.]+), ([\d.]+)\]', points)]
    if not sources:
        sys.exit(f"bump currents: no sources in {args.bumps}")

    ir = Path(args.ir)
    power_logs = [ir / f"{net}.log" for net in sources]
    for path in power_logs:
        if not path.is_file():
            sys.exit(f"bump currents: {path} is missing")
    # The supply voltage is the power rail's; the ground rail's report gives 0 V.
    supply = max(log_value(path, "Supply voltage") for path in power_logs)
    if supply <= 0:
        sys.exit("bump currents: no rail reports a supply voltage")

    print(f"{'net':<4} {'bump':<10} {'centre (um)':<12}  {'points':>6} {'current (mA)':>12}")
    for net, points in sorted(sources.items()):
        table = ir / f"{net}.current.csv"
        if not table.is_file():
            sys.exit(f"bump currents: {table} is missing")

        # The table gives each branch's current as a magnitude, with no
        # direction. Every source is held at the rail's voltage, so all
        # current leaves a source (or, on ground, enters it) through the
        # branches with one end on its square and the other off it.
        totals = [0.0] * len(points)
        with open(table) as rows:
            for branch in csv.DictReader(rows):
                ends = [(branch[f"Node{end} Layer"], float(branch[f"Node{end} X location"]), float(branch[f"Node{end} Y location"]))
                        for end in (0, 1)]
                current = float(branch["Current"])
                if current < 0:
                    sys.exit(f"bump currents: {table} has a negative branch current, which this script does not read")
                for index, source in enumerate(points):
                    if inside(*ends[0], source, args.source_half_um) != inside(*ends[1], source, args.source_half_um):
                        totals[index] += current
        rail = log_value(ir / f"{net}.log", "Total power") / supply
        if abs(sum(totals) - rail) > BALANCE_TOLERANCE * rail:
            sys.exit(f"bump currents: {net} sources sum to {1e3 * sum(totals):.2f} mA, "
                     f"but the rail draws {1e3 * rail:.2f} mA ({ir / f'{net}.log'})")
        if min(totals) <= 0:
            sys.exit(f"bump currents: a {net} source carries no current")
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
        print(f"{net:<4} {'all':<10} {'':12}  {len(points):6d} {1e3 * sum(totals):12.2f}"
              f"  (rail {1e3 * rail:.2f} mA)")

if __name__ == "__main__":
    main()
