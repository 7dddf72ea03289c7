#!/usr/bin/env python3
# ============================================================================
# release_table.py : figures of builds and of committed run records side by side
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ["grout_bank", "grout_engine", "grout_dir"]
GRADES = [("937.5 MHz", ""), ("1066.7 MHz", "_1067")]
POWER_GROUPS = [
    ("total", "power_mw"),
    ("macros", "macro_power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("leakage", "leakage_power_mw"),
]
SLACKS = [
    ("setup SS", "setup_slack_func_SS_ns"),
    ("hold SS", "hold_slack_func_SS_ns"),
    ("hold FF", "hold_slack_func_FF_ns"),
]


class Missing(Exception):
    pass


def read_report(build, config):
    path = build / "signoff" / config / "report.json"
    if not path.is_file():
        raise Missing(f"no report {path}")
    return json.loads(path.read_text())


def figure(report, key):
    if key not in report["figures"]:
        raise Missing(f"no figure {key} in {report['name']}")
    return report["figures"][key]


def rail_drops(report):
    drops = {}
    for item in report["checks"]["ir"]["items"]:
        match = re.match(r"drop/(\w+)$", item["name"])
        value = re.match(r"([0-9.]+) %", item["text"])
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    if set(drops) != {"VDD", "VSS"}:
        raise Missing(f"no drop per rail in {report['name']}")
    return drops


def read_targets(build, grade):
    path = build / "checks" / f"final-{grade}" / "targets.txt"
    if not path.is_file():
        raise Missing(f"no targets {path}")
    rows = {}
    pattern = re.compile(r"^(grout_\w+|flat)\s+(?:\d+\s+)?(\d+)\s+(\d+)\s+([0-9.]+)%\s+([0-9.]+)"
                         r"\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)%")
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            name, cells, slvt, slvt_share, area, hold, hold_area, hold_share = match.groups()
            rows[name] = {
                "cells": int(cells), "slvt": float(slvt_share), "area": float(area),
                "hold": int(hold), "hold_area": float(hold_area), "hold_share": float(hold_share),
            }
    if set(rows) != set(LEVELS) | {"flat"}:
        raise Missing(f"cell table incomplete in {path}")
    return rows


def read_flat(build, grade):
    path = build / "checks" / f"final-{grade}" / "flat" / "timing.joint.txt"
    if not path.is_file():
        raise Missing(f"no flat timing {path}")
    slacks = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^(setup|hold)\s+(slow|fast)\s+(-?[0-9.]+)", line)
        if match:
            slacks[f"{match.group(1)} {'SS' if match.group(2) == 'slow' else 'FF'}"] = float(match.group(3))
    if len(slacks) != 3:
        raise Missing(f"flat slacks incomplete in {path}")
    return slacks


def read_clock(build, grade):
    figures = {}
    for corner, tag in (("SS", "slow"), ("FF", "fast")):
        path = build / "checks" / f"final-{grade}" / "flat" / f"clock.func.{tag}.txt"
        if not path.is_file():
            raise Missing(f"no clock report {path}")
        text = path.read_text()
        match = re.search(r"^clk\s+\d+\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)", text, re.M)
        pair = re.search(r"worst boundary pair ([0-9.]+) ps", text)
        if not match or not pair:
            raise Missing(f"insertion delay, skew or boundary pair missing in {path}")
        figures[corner] = tuple(float(value) for value in match.groups()) + (float(pair.group(1)),)
    return figures


def read_record(path, label, keys):
    """Columns headed LABEL in the tables of a committed run record, by title
    and by the first KEYS cells of each row, so that a build that no longer
    exists can still be set beside a new one."""
    if not path.is_file():
        raise Missing(f"no record {path}")
    lines = path.read_text().splitlines()
    tables = {}
    index = 0
    while index < len(lines) - 4:
        title, blank, rule, header = lines[index:index + 4]
        if blank == "" and re.fullmatch(r"=+( =+)+", rule) and lines[index + 4] == rule:
            starts = [match.start() for match in re.finditer(r"=+", rule)]
            def cells(line):
                return [line[start:end].strip() for start, end in zip(starts, starts[1:] + [None])]
            names = cells(header)
            if label in names:
                column = names.index(label)
                rows = {}
                index += 5
                while index < len(lines) and lines[index] != rule:
                    row = cells(lines[index])
                    rows[tuple(row[:keys])] = row[column]
                    index += 1
                tables[title] = rows
        index += 1
    return tables


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "", rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines += [rule, ""]
    return "\n".join(lines)


def merged(records, builds, title, header, rows):
    """The table with each record's column set before the builds' columns.
    A row that a record lacks fails the table."""
    keys = len(header) - len(builds)
    labels = []
    columns = []
    for label, path in records:
        tables = read_record(path, label, keys)
        if title not in tables:
            raise Missing(f"no table '{title}' with a column {label} in {path}")
        column = []
        for row in rows:
            key = tuple(row[:keys])
            if key not in tables[title]:
                raise Missing(f"no row {' / '.join(key)} in '{title}' of {path}")
            column.append(tables[title][key])
        labels.append(label)
        columns.append(column)
    header = header[:keys] + labels + header[keys:]
    rows = [row[:keys] + [column[number] for column in columns] + row[keys:]
            for number, row in enumerate(rows)]
    return table(title, header, rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", action="append", required=True, metavar="LABEL=DIR")
    parser.add_argument("--record", action="append", default=[], metavar="LABEL=FILE",
                        help="a column of a committed run record, set before the builds")
    arguments = parser.parse_args()
    builds = []
    for entry in arguments.build:
        label, _, folder = entry.partition("=")
        builds.append((label, Path(folder)))
    records = []
    for entry in arguments.record:
        label, _, path = entry.partition("=")
        records.append((label, Path(path)))

    out = []
    try:
        rows = []
        for grade, suffix in GRADES:
            for level in LEVELS:
                for group, key in POWER_GROUPS:
                    row = [grade, level, group]
                    for _, build in builds:
                        row.append(f"{figure(read_report(build, level + suffix), key):.2f}")
                    rows.append(row)
        out.append(merged(records, builds, "Power at TT on the workload window, mW.", ["grade", "level", "group"] +
                         [label for label, _ in builds], rows))

        rows = []
        for grade, suffix in GRADES:
            for level in LEVELS:
                for rail in ("VDD", "VSS"):
                    row = [grade, level, rail]
                    for _, build in builds:
                        row.append(f"{rail_drops(read_report(build, level + suffix))[rail]:.2f}%")
                    rows.append(row)
        out.append(merged(records, builds, "Static IR drop per rail.", ["grade", "level", "rail"] + [label for label, _ in builds], rows))

        rows = []
        for grade, suffix in GRADES:
            for level in LEVELS:
                for name, key in SLACKS:
                    row = [grade, level, name]
                    for _, build in builds:
                        row.append(f"{1000 * figure(read_report(build, level + suffix), key):+.1f}")
                    rows.append(row)
            for name in ("setup SS", "hold SS", "hold FF"):
                row = [grade, "flat", name]
                for _, build in builds:
                    row.append(f"{read_flat(build, '1067' if suffix else '937')[name]:+.1f}")
                rows.append(row)
        out.append(merged(records, builds, "Worst slack, ps.", ["grade", "level", "check"] + [label for label, _ in builds], rows))

        rows = []
        for level in LEVELS + ["flat"]:
            for name, key, form in (("cells", "cells", "{:d}"), ("cell area um2", "area", "{:.1f}"),
                                    ("SLVT share", "slvt", "{:.2f}%"), ("hold cells", "hold", "{:d}"),
                                    ("hold cell area um2", "hold_area", "{:.1f}"),
                                    ("hold cell share", "hold_share", "{:.2f}%")):
                row = [level, name]
                for _, build in builds:
                    row.append(form.format(read_targets(build, "1067")[level][key]))
                rows.append(row)
            if level != "flat":
                row = [level, "utilization"]
                for _, build in builds:
                    row.append(f"{figure(read_report(build, level), 'utilisation_pct'):.1f}%")
                rows.append(row)
        out.append(merged(records, builds, "Cells of the final netlists.", ["level", "figure"] + [label for label, _ in builds], rows))

        rows = []
        for grade, suffix in GRADES:
            for name in ("SS", "FF"):
                for index, item in enumerate(("earliest", "latest", "skew", "worst boundary pair")):
                    row = [grade, name, item]
                    for _, build in builds:
                        row.append(f"{read_clock(build, '1067' if suffix else '937')[name][index]:.1f}")
                    rows.append(row)
        out.append(merged(records, builds, "Flat clock arrivals and skew, ps.", ["grade", "corner", "figure"] +
                         [label for label, _ in builds], rows))
    except Missing as error:
        print(f"RELEASE TABLE FAIL: {error}", file=sys.stderr)
        return 1

    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
