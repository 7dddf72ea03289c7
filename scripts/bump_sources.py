#!/usr/bin/env python3
# ============================================================================
# bump_sources.py : IR feed points of the top from its bumps
# ============================================================================

import argparse
import os
import re
import sys
from fractions import Fraction

NANOMETRES = 1000

# The power grid starts with power, so VDD is the first M9 strap of a pitch
STRAP_ORDER = ("VDD", "VSS")

NUMBERS = ("bump_pitch", "bump_pad", "bump_x0", "bump_y0", "m9_width", "m9_spacing",
           "m9_pitch", "m9_offset", "bump_landings")
LISTS = ("bump_feeds", "bump_rails")


class RuleError(Exception):
    pass


class FloorplanError(Exception):
    pass


# ----------------------------------------------------------------------------
# Bump rule
# ----------------------------------------------------------------------------

def read_rule(path):
    values = {}
    with open(path) as rule_file:
        for number, line in enumerate(rule_file, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(\{[^{}]*\}|\S+)", text)
            if not match:
                raise RuleError(f"{path}:{number}: not a plain set line: {text}")
            name, value = match.groups()
            if name in values:
                raise RuleError(f"{path}:{number}: {name} is set twice")
            if name in NUMBERS:
                values[name] = to_number(path, number, value)
            elif name == "bump_feeds":
                values[name] = [to_number(path, number, item) for item in value.strip("{}").split()]
            elif name == "bump_rails":
                values[name] = value.strip("{}").split()
            else:
                raise RuleError(f"{path}:{number}: unknown name {name}")

    missing = [name for name in NUMBERS + LISTS if name not in values]
    if missing:
        raise RuleError(f"{path}: missing {', '.join(missing)}")
    if sorted(values["bump_rails"]) != sorted(STRAP_ORDER):
        raise RuleError(f"{path}: bump_rails must name VDD and VSS, not {values['bump_rails']}")
    if not values["bump_landings"].is_integer() or values["bump_landings"] < 1:
        raise RuleError(f"{path}: bump_landings must be a whole number of straps")
    if not values["bump_feeds"]:
        raise RuleError(f"{path}: bump_feeds is empty")
    return values


def to_number(path, number, text):
    try:
        return float(text)
    except ValueError:
        raise RuleError(f"{path}:{number}: {text} is not a number") from None


def nm(value):
    return round(value * NANOMETRES)


def um(value):
    text = f"{value / NANOMETRES:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

def feed_points(rule, die_width, die_height):
    pitch = nm(rule["bump_pitch"])
    half = nm(rule["bump_pad"] / 2.0)
    x0 = nm(rule["bump_x0"])
    y0 = nm(rule["bump_y0"])
    landings = int(rule["bump_landings"])
    feeds = [nm(offset) for offset in rule["bump_feeds"]]

    # Strap centres of each rail, whole straps on the die alone
    strap_half = nm(rule["m9_width"] / 2.0)
    strap_pitch = nm(rule["m9_pitch"])
    first = {
        "VDD": nm(rule["m9_offset"]),
        "VSS": nm(rule["m9_offset"] + rule["m9_width"] + rule["m9_spacing"]),
    }
    straps = {}
    for rail in STRAP_ORDER:
        centre = first[rail]
        straps[rail] = []
        while centre + strap_half <= die_width:
            if centre - strap_half >= 0:
                straps[rail].append(centre)
            centre += strap_pitch

    # Pads that fit on the die, as the power grid counts them
    columns = 0
    while x0 + columns * pitch + half <= die_width:
        columns += 1
    rows = 0
    while y0 + rows * pitch + half <= die_height:
        rows += 1
    if columns == 0 or rows == 0:
        raise RuleError(f"no pad fits on a die of {um(die_width)} x {um(die_height)} um")

    points = {rail: [] for rail in STRAP_ORDER}
    for row in range(rows):
        for column in range(columns):
            rail = rule["bump_rails"][(column + row) % 2]
            x = x0 + column * pitch
            y = y0 + row * pitch
            where = f"{rail} pad at ({um(x)}, {um(y)})"

            under = [centre for centre in straps[rail]
                     if max(centre - strap_half, x - half) < min(centre + strap_half, x + half)]
            if len(under) != landings:
                raise RuleError(f"{where} covers {len(under)} M9 straps of its rail, not {landings}")

            pad_points = []
            for centre in under:
                for offset in feeds:
                    point = (centre, y + offset)
                    if not (0 <= point[0] <= die_width and 0 <= point[1] <= die_height):
                        raise RuleError(f"{where}: feed point ({um(point[0])}, {um(point[1])}) is off the die")
                    if abs(point[0] - x) > half or abs(point[1] - y) > half:
                        raise RuleError(f"{where}: feed point ({um(point[0])}, {um(point[1])}) is off the pad")
                    pad_points.append(point)
            points[rail].append(pad_points)
    return points


# ----------------------------------------------------------------------------
# Floorplan outline
# ----------------------------------------------------------------------------

def statement_at(lines, start):
    """The statement that begins on lines[start], up to its semicolon"""
    parts = []
    for line in lines[start:]:
        parts.append(line.strip())
        if line.rstrip().endswith(";"):
            return " ".join(parts)
    return None


def read_outline(path):
    """Die of a DEF in nm, as (width, height), from UNITS and DIEAREA"""
    with open(path) as def_file:
        lines = def_file.readlines()
    units = []
    areas = []
    for number, line in enumerate(lines):
        words = line.split(None, 1)
        if not words or words[0] not in ("UNITS", "DIEAREA"):
            continue
        statement = statement_at(lines, number)
        where = f"{path}:{number + 1}"
        if statement is None:
            raise FloorplanError(f"{where}: {words[0]} has no closing semicolon")
        if words[0] == "UNITS":
            match = re.fullmatch(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", statement)
            if not match or int(match.group(1)) == 0:
                raise FloorplanError(f"{where}: unparsed UNITS line: {statement}")
            units.append(int(match.group(1)))
        else:
            match = re.fullmatch(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", statement)
            if not match:
                raise FloorplanError(f"{where}: unparsed DIEAREA line: {statement}")
            corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
            areas.append((where, corners))

    if len(units) != 1:
        raise FloorplanError(f"{path}: {len(units)} UNITS DISTANCE MICRONS lines, not one")
    if len(areas) != 1:
        raise FloorplanError(f"{path}: {len(areas)} DIEAREA lines, not one")

    # DIEAREA is a rectangle by two corners, or a polygon that must be one
    where, corners = areas[0]
    xs = sorted({x for x, _ in corners})
    ys = sorted({y for _, y in corners})
    rectangle = len(xs) == 2 and len(ys) == 2 and (
        len(corners) == 2 or sorted(corners) == sorted((x, y) for x in xs for y in ys))
    if not rectangle:
        raise FloorplanError(f"{where}: DIEAREA is not a rectangle: {corners}")
    if xs[0] != 0 or ys[0] != 0:
        raise FloorplanError(f"{where}: DIEAREA starts at ({xs[0]}, {ys[0]}), and the feed points are "
                             "placed from the origin")

    # The feed points are placed in whole nm, and a finer edge can't be compared exactly
    size = []
    for extent in (xs[1], ys[1]):
        value = Fraction(extent * NANOMETRES, units[0])
        if value.denominator != 1:
            raise FloorplanError(f"{where}: die edge {extent} at {units[0]} units per um is not a whole nm")
        size.append(int(value))
    return tuple(size)


def check_outline(path, die_width, die_height):
    width, height = read_outline(path)
    if (width, height) != (die_width, die_height):
        raise FloorplanError(f"die {um(die_width)} x {um(die_height)} um differs from the floorplan's "
                             f"{um(width)} x {um(height)} um in {path}")
    print(f"bump_sources: die {um(die_width)} x {um(die_height)} um agrees with {path}")


# ----------------------------------------------------------------------------
# Sources table
# ----------------------------------------------------------------------------

def sources_text(points, rule_path, die_width, die_height):
    lines = [
        "# " + "=" * 74,
        "# grout_dir.sources.toml : IR feed points of the top at its bumps",
        "# " + "=" * 74,
        f"# Generated by scripts/bump_sources.py from {rule_path} for the",
        f"# die of {um(die_width)} x {um(die_height)} um by make bump-sources. It must not be edited.",
        "",
        "[power.sources]",
    ]
    for rail in STRAP_ORDER:
        lines.append(f"{rail} = [")
        for pad_points in points[rail]:
            lines.append("    " + " ".join(f'["M9", {um(x)}, {um(y)}],' for x, y in pad_points))
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the top's IR feed points from its bump rule.")
    parser.add_argument("--rule", default="flow/grout_dir/bumps.tcl")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um")
    parser.add_argument("--floorplan", metavar="DEF",
                        help="fail unless this DEF's DIEAREA is the die given by --die")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if not arguments.out and not arguments.floorplan:
        parser.error("give --out, --floorplan or both")

    die_width, die_height = (nm(value) for value in arguments.die)
    try:
        if arguments.floorplan:
            check_outline(arguments.floorplan, die_width, die_height)
        rule = read_rule(arguments.rule)
        points = feed_points(rule, die_width, die_height)
    except (RuleError, FloorplanError, OSError) as error:
        sys.exit(f"bump_sources: error: {error}")
    if not arguments.out:
        return

    text = sources_text(points, arguments.rule, die_width, die_height)
    partial = arguments.out + ".partial"
    with open(partial, "w") as out_file:
        out_file.write(text)
    os.replace(partial, arguments.out)
    count = {rail: sum(len(pad_points) for pad_points in points[rail]) for rail in STRAP_ORDER}
    print(f"bump_sources: {arguments.out}: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS pads, "
          f"{count['VDD']} and {count['VSS']} feed points")


if __name__ == "__main__":
    main()
