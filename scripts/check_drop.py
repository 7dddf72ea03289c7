#!/usr/bin/env python3
# ============================================================================
# check_drop.py : the top's static drop at 1066.7 MHz against its target
# ============================================================================
#
# Reads the static drop of each rail from a sign-off run's report.json
# (its IR check's items drop/VDD and drop/VSS) and holds each to --limit
# percent of the supply. A missing run, check or rail, a rail whose text
# does not parse and a run whose IR check did not run all fail.

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
FIGURE = re.compile(r"^\s*([0-9]+(?:\.[0-9]+)?)\s*%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="report.json of the sign-off run")
    parser.add_argument("--limit", required=True, type=float, help="percent of the supply per rail")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = ["# static drop per rail from %s, limit %.2f%%" % (args.run, args.limit)]
    misses = []
    try:
        with open(args.run) as handle:
            run = json.load(handle)
        items = {item["name"]: item for item in run["checks"]["ir"]["items"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        items = {}
        misses.append("no IR check in %s (%s)" % (args.run, error))

    for rail in RAILS if items else ():
        item = items.get("drop/" + rail)
        if item is None:
            misses.append("%s: no drop/%s item" % (rail, rail))
            continue
        match = FIGURE.match(item.get("text", ""))
        if not match:
            misses.append("%s: unparsed text %r" % (rail, item.get("text")))
            continue
        value = float(match.group(1))
        lines.append("%-4s %7.4f%%  %s" % (rail, value, item.get("text", "")))
        if value > args.limit:
            misses.append("%s drop %.4f%% over %.2f%%" % (rail, value, args.limit))

    for miss in misses:
        lines.append("MISS " + miss)
    lines.append("DROP FAIL: %d misses" % len(misses) if misses else "DROP PASS")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
