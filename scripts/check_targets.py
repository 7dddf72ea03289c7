#!/usr/bin/env python3
# ============================================================================
# check_targets.py : utilization, channels, SLVT share and hold buffers
# ============================================================================

import argparse
import glob
import os
import re
import sys

PARTITIONS = {"u_bank0": "grout_bank", "u_bank1": "grout_bank", "u_bank2": "grout_bank",
              "u_bank3": "grout_bank", "u_engine": "grout_engine"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HOLD_BUFFER = re.compile(r"^hold[0-9]+$")


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------

def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_def(path):
    design = {"components": {}, "rows": [], "units": 1000.0}
    in_components = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(line.split()[3])
            elif line.startswith("ROW "):
                design["rows"].append(line.split())
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                pending += line
                if ";" not in line:
                    continue
                words = pending.split()
                pending = ""
                name, master = words[1], words[2]
                location = None
                orientation = None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED"):
                        location = (float(words[index + 2]), float(words[index + 3]))
                        orientation = words[index + 5]
                design["components"][name.replace("\\", "")] = (master, location, orientation)
    return design


def core_area(design, sizes):
    # Rows are one site high and abut, so their bounding box is the core
    units = design["units"]
    xs = []
    ys = []
    for row in design["rows"]:
        site_width, site_height = sizes[row[2]]
        x, y = float(row[3]) / units, float(row[4]) / units
        count_x = int(row[7])
        count_y = int(row[9])
        xs += [x, x + count_x * site_width]
        ys += [y, y + count_y * site_height]
    return (max(xs) - min(xs)) * (max(ys) - min(ys))


# ----------------------------------------------------------------------------
# Figures of one level
# ----------------------------------------------------------------------------

def cell_figures(design, sizes):
    figures = {"cells": 0, "slvt": 0, "cell_area": 0.0, "hold_area": 0.0, "hold": 0, "blocks": {}}
    for name, (master, location, orientation) in design["components"].items():
        if name in PARTITIONS:
            figures["blocks"][name] = master
            continue
        if "_ASAP7_" not in master or PHYSICAL_ONLY.match(master):
            continue
        width, height = sizes[master]
        figures["cells"] += 1
        figures["cell_area"] += width * height
        if master.endswith("_SL"):
            figures["slvt"] += 1
        if HOLD_BUFFER.match(name):
            figures["hold"] += 1
            figures["hold_area"] += width * height
    return figures


def utilization(design, sizes):
    used = 0.0
    for master, location, orientation in design["components"].values():
        width, height = sizes[master]
        used += width * height
    return used / core_area(design, sizes)


def boxes_of_partitions(design, sizes):
    units = design["units"]
    boxes = {}
    for name, (master, location, orientation) in design["components"].items():
        if name not in PARTITIONS or location is None:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = location[0] / units, location[1] / units
        boxes[name] = (x, y, x + width, y + height)
    return boxes


# A channel is the gap between two partitions that face each other with no
# third one between them
def channels(boxes):
    found = []
    names = sorted(boxes)
    for first in names:
        for second in names:
            if first >= second:
                continue
            for axis in (0, 1):
                other = 1 - axis
                low = max(boxes[first][other], boxes[second][other])
                high = min(boxes[first][other + 2], boxes[second][other + 2])
                if high - low <= 0:
                    continue
                lower, upper = sorted((first, second), key=lambda name: boxes[name][axis])
                start = boxes[lower][axis + 2]
                end = boxes[upper][axis]
                if end - start <= 0:
                    continue
                between = [name for name in names if name not in (lower, upper)
                           and boxes[name][axis] < end and boxes[name][axis + 2] > start
                           and boxes[name][other] < high and boxes[name][other + 2] > low]
                if not between:
                    found.append((lower, upper, "x" if axis == 0 else "y", end - start))
    return found


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--floorplan", nargs=2, action="append", default=[], metavar=("LEVEL", "DEF"))
    parser.add_argument("--layout", nargs=2, action="append", default=[], metavar=("LEVEL", "DEF"))
    parser.add_argument("--utilization", type=float, default=0.54)
    parser.add_argument("--utilization-tolerance", type=float, default=0.01)
    parser.add_argument("--channel-limit", type=float, default=12.0)
    parser.add_argument("--slvt-limit", type=float, default=0.25)
    parser.add_argument("--hold-limit", type=float, default=0.10)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    kit_lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    kit_lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    kit_lefs += [os.path.join(platform, name + ".lef") for name in ("fakeram_256x128", "fakeregfile_64x64")]
    sizes = read_sizes(kit_lefs + arguments.lef)

    lines = []
    misses = []

    def say(text):
        print(text)
        lines.append(text)

    # Starting utilization of the partitions
    say("# starting utilization, cells and macros over the core")
    for level, path in arguments.floorplan:
        value = utilization(read_def(path), sizes)
        say(f"{level:<13} {value * 100:6.2f} %   {path}")
        if abs(value - arguments.utilization) > arguments.utilization_tolerance:
            misses.append(f"{level} starting utilization {value * 100:.2f} % is not "
                          f"{arguments.utilization * 100:g} +- {arguments.utilization_tolerance * 100:g} %")

    # Cells of each level
    figures = {}
    designs = {}
    for level, path in arguments.layout:
        designs[level] = read_def(path)
        figures[level] = cell_figures(designs[level], sizes)

    say("")
    say("# standard cells by level, taps, fill and decap left out")
    say(f"{'level':<13} {'copies':>6} {'cells':>8} {'SLVT':>7} {'share':>7} "
        f"{'cell um2':>10} {'hold':>6} {'hold um2':>9} {'share':>7}")
    copies = {level: 1 for level in figures}
    if "grout_dir" in figures:
        for instance, master in figures["grout_dir"]["blocks"].items():
            copies[master] = sum(1 for value in figures["grout_dir"]["blocks"].values() if value == master)
    total = {"cells": 0, "slvt": 0, "cell_area": 0.0, "hold_area": 0.0, "hold": 0}
    for level, figure in figures.items():
        slvt_share = figure["slvt"] / max(figure["cells"], 1)
        hold_share = figure["hold_area"] / max(figure["cell_area"], 1e-9)
        say(f"{level:<13} {copies[level]:>6} {figure['cells']:>8} {figure['slvt']:>7} {slvt_share * 100:6.2f}% "
            f"{figure['cell_area']:>10.1f} {figure['hold']:>6} {figure['hold_area']:>9.1f} {hold_share * 100:6.2f}%")
        for key in total:
            total[key] += copies[level] * figure[key]
        if slvt_share > arguments.slvt_limit:
            misses.append(f"{level} SLVT share {slvt_share * 100:.2f} % is over {arguments.slvt_limit * 100:g} %")
        if hold_share >= arguments.hold_limit:
            misses.append(f"{level} hold buffer area {hold_share * 100:.2f} % is not under {arguments.hold_limit * 100:g} %")
    if "grout_dir" in figures and len(figures) == 3:
        slvt_share = total["slvt"] / max(total["cells"], 1)
        hold_share = total["hold_area"] / max(total["cell_area"], 1e-9)
        say(f"{'flat':<13} {'':>6} {total['cells']:>8} {total['slvt']:>7} {slvt_share * 100:6.2f}% "
            f"{total['cell_area']:>10.1f} {total['hold']:>6} {total['hold_area']:>9.1f} {hold_share * 100:6.2f}%")
        if slvt_share > arguments.slvt_limit:
            misses.append(f"flat SLVT share {slvt_share * 100:.2f} % is over {arguments.slvt_limit * 100:g} %")
        if hold_share >= arguments.hold_limit:
            misses.append(f"flat hold buffer area {hold_share * 100:.2f} % is not under {arguments.hold_limit * 100:g} %")

    # Channels between the partitions of the top
    if "grout_dir" in designs:
        boxes = boxes_of_partitions(designs["grout_dir"], sizes)
        say("")
        say("# top channels between facing partitions")
        if len(boxes) != len(PARTITIONS):
            misses.append(f"{len(boxes)} of {len(PARTITIONS)} partitions are placed in the top")
        for lower, upper, axis, width in channels(boxes):
            say(f"{lower:<9} {upper:<9} along {axis} {width:7.2f} um")
            if width > arguments.channel_limit + 1e-3:
                misses.append(f"channel between {lower} and {upper} is {width:.2f} um, over {arguments.channel_limit} um")

    say("")
    for miss in misses:
        say(f"MISS {miss}")
    say("TARGETS FAIL" if misses else "TARGETS PASS")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
